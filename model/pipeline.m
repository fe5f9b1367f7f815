-- -----------------------------------------------------------------------------
-- pipeline.m : four-phase frame pipeline of mpcp_dba, cycle by cycle
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

-- Two LLIDs with the full window table exceed the run time, so the model is
-- run at two sizes: 1, two LLIDs without window bookings, and 2, one LLID
-- with discovery and software bookings.
const
  SIZE             : 1;
  LLID_COUNT       : 3 - SIZE;
  BOOKINGS         : SIZE = 2;
  WINDOW_COUNT     : 2;
  TIME_RANGE       : 32;   -- 2^32 TQ in the design
  HALF_RANGE       : 16;
  HORIZON          : 8;    -- 2^26 TQ in the design
  LEAD             : 1;
  GUARD            : 1;
  OVERHEAD         : 1;    -- laser on, sync, laser off and one REPORT frame
  SLA_WINDOW       : 1;
  REPORT_MAX       : 2;
  DISCOVERY_LENGTH : 2;    -- GATE length plus the largest round trip
  BOOKING_LENGTH   : 2;
  SILENT_LIMIT     : 2;

  -- Planted faults for the self-test
  --   1  stage A selects the first entry whose end, not end plus guard, is after C
  --   2  a poll is not cancelled by a write of its residuals
  --   3  no horizon on grants
  --   4  the silent sweep is not cancelled by the ingest's write
  --   5  the room test counts for every entry (the plan's first rule)
  --   6  a poll survives the retirement of its LLID
  --   7  a software booking is checked against next-free only
  --   8  a poll is not dropped while a REPORT of its LLID is in the path
  BUG              : 0;

type
  Llid     : 0..LLID_COUNT-1;
  Entry    : 0..WINDOW_COUNT-1;
  Time     : 0..TIME_RANGE-1;            -- offset from the allocator's current time
  Distance : 0..2*TIME_RANGE;
  Phase    : 0..3;
  Report   : 0..REPORT_MAX;
  Residual : 0..REPORT_MAX;
  Length   : 0..HALF_RANGE;

  LlidState : enum { L_FREE, L_PENDING, L_REGISTERED };

  RegWord : record
    state  : LlidState;
    silent : 0..SILENT_LIMIT-1;
  end;

  Window : record
    valid     : boolean;
    discovery : boolean;
    start     : Time;
    finish    : Time;
  end;

  -- REPORT path, E0 to E3
  Front : record
    valid      : boolean;
    llid       : Llid;
    report     : Report;
    registered : boolean;
    reassigned : boolean;
  end;

  RequestKind : enum { R_REPORT, R_REGISTER, R_DISCOVERY, R_BOOKING, R_POLL };

  -- allocator slot, from the load to stage B
  Slot : record
    valid      : boolean;
    kind       : RequestKind;
    llid       : Llid;
    length     : Length;
    reassigned : boolean;
    booking    : Time;
    refused    : boolean;
    start      : Time;
  end;

  PollRead : record
    valid      : boolean;
    llid       : Llid;
    registered : boolean;
    reassigned : boolean;
  end;

  PollWrite : record
    valid      : boolean;
    llid       : Llid;
    reassigned : boolean;
    residual   : Residual;
    cancelled  : boolean;
    stale      : boolean;
  end;

  Request : record
    valid      : boolean;
    llid       : Llid;
    length     : Length;
    reassigned : boolean;
    start      : Time;
  end;

  Sweep : record
    valid      : boolean;
    llid       : Llid;
    word       : RegWord;
    cancelled  : boolean;
    stale      : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  phase         : Phase;
  ticked        : boolean;                    -- time advanced at the last edge

  reg_state     : array [Llid] of RegWord;
  queue_rpt     : array [Llid] of Residual;
  window        : array [Entry] of Window;
  next_free     : Time;

  front         : Front;
  slot_a        : Slot;
  slot_b        : Slot;
  hist_a        : Request;                    -- slot A grant history write at E7
  hist_b        : Request;                    -- slot B grant history write at phase 1

  poll_next     : Llid;
  poll_read     : PollRead;
  poll_write    : PollWrite;
  poll_request  : Request;
  reg_request   : Request;
  disc_request  : boolean;
  book_request  : Request;
  sweep         : Sweep;
  sweep_next    : Llid;
  clear_llid    : Request;                    -- reg_ctrl clear at phase 2

  last_finish   : Distance;                   -- end of the latest burst

-- -----------------------------------------------------------------------------
-- Time
-- -----------------------------------------------------------------------------

function signed(t : Time) : -HALF_RANGE..HALF_RANGE-1;
begin
  if t < HALF_RANGE then return t; end;
  return t - TIME_RANGE;
end;

function add(t : Time; d : 0..2*HALF_RANGE) : Time;
begin
  return (t + d) % TIME_RANGE;
end;

-- Every time is held as its offset from the allocator's current time, so the
-- design's compare of two offsets taken modulo the range is a signed compare.
function after(a : Time; b : Time) : boolean;
begin
  return signed(a) > signed(b);
end;

function later(a : Time; b : Time) : Time;
begin
  if after(a, b) then return a; end;
  return b;
end;

procedure shift(var t : Time);
begin
  t := (t + TIME_RANGE - 1) % TIME_RANGE;
end;

-- -----------------------------------------------------------------------------
-- Window table
-- -----------------------------------------------------------------------------

function window_count() : 0..WINDOW_COUNT;
var n : 0..WINDOW_COUNT;
begin
  n := 0;
  for e : Entry do
    if window[e].valid then n := n + 1; end;
  end;
  return n;
end;

-- entries are kept sorted by start with the valid ones first
procedure insert_window(start : Time; length : Length; discovery : boolean);
var w : Window; moved : Window;
begin
  w.valid := true;
  w.discovery := discovery;
  w.start := start;
  w.finish := add(start, length);
  for e : Entry do
    if !window[e].valid then
      window[e] := w;
      return;
    end;
    if after(window[e].start, w.start) then
      moved := window[e];
      window[e] := w;
      w := moved;
    end;
  end;
  error "window table overflow";
end;

-- Each slot B removes the earliest window once its end has passed.  The lead
-- must be at least the guard, or a burst could be placed within the guard of a
-- window that has just been removed.
procedure expire_windows();
var expired : boolean;
begin
  expired := window[0].valid & !after(window[0].finish, 0);
  cover "window expired" !BOOKINGS | expired;
  if expired then
    assert !after(add(window[0].finish, GUARD), LEAD) "window expired while a burst could still reach its guard";
    for e : Entry do
      if e < WINDOW_COUNT - 1 then
        window[e] := window[e + 1];
      end;
    end;
    window[WINDOW_COUNT - 1].valid := false;
    undefine window[WINDOW_COUNT - 1].discovery;
    undefine window[WINDOW_COUNT - 1].start;
    undefine window[WINDOW_COUNT - 1].finish;
  end;
  assert !window[0].valid | after(window[0].finish, 0) "passed window left in the table";
end;

-- -----------------------------------------------------------------------------
-- Placement, stage A and stage B together
-- -----------------------------------------------------------------------------

-- Start of a burst of the given length.  C is the later of the next-free time
-- and the current time plus the lead.  Entry j is the first whose end plus
-- guard is after C.  The burst starts at C when there is no such entry or the
-- room before j holds it, else after the first entry m >= j whose gap to the
-- next entry holds the length plus two guards.
function room_before(e : Entry; candidate : Time; length : Length) : boolean;
begin
  return !after(add(candidate, length + GUARD), window[e].start);
end;

function gap_after(e : Entry; length : Length) : boolean;
begin
  if e = WINDOW_COUNT - 1 then return true; end;
  if !window[e + 1].valid then return true; end;
  return !after(add(window[e].finish, length + 2 * GUARD), window[e + 1].start);
end;

function place(length : Length; var start : Time) : boolean;
var
  candidate : Time;
  j         : 0..WINDOW_COUNT;
  found     : boolean;
  ends      : boolean;
  path      : 0..3;       -- at C, before a window, in a gap, after the last
  second    : boolean;
begin
  candidate := later(next_free, LEAD);
  start := candidate;
  path := 0;
  second := false;

  if BUG = 5 then
    found := false;
    for e : Entry do
      if !found & window[e].valid & after(window[e].finish, candidate) then
        if room_before(e, candidate, length) then
          found := true;
        elsif gap_after(e, length) then
          found := true;
          start := add(window[e].finish, GUARD);
        end;
      end;
    end;
  else
    found := false;
    j := WINDOW_COUNT;
    for e : Entry do
      if !found & window[e].valid then
        if BUG = 1 then
          ends := after(window[e].finish, candidate);
        else
          ends := after(add(window[e].finish, GUARD), candidate);
        end;
        if ends then
          found := true;
          j := e;
        end;
      end;
    end;

    if found then
      if room_before(j, candidate, length) then
        path := 1;
      else
        found := false;
        for e : Entry do
          if !found & e >= j & gap_after(e, length) then
            found := true;
            start := add(window[e].finish, GUARD);
            path := 3;
            if e < WINDOW_COUNT - 1 then
              if window[e + 1].valid then path := 2; end;
            end;
            second := e > j;
          end;
        end;
      end;
    end;
  end;

  cover "burst placed before a window" !BOOKINGS | path = 1;
  cover "burst placed in the gap between two windows" !BOOKINGS | path = 2;
  cover "burst placed after the last window" !BOOKINGS | path = 3;
  cover "burst placed past two windows" !BOOKINGS | second;

  if BUG != 3 & after(add(start, length), HORIZON) then
    cover "request refused beyond the horizon" true;
    return false;
  end;
  return true;
end;

-- Software booking.  Next-free alone can lag the current time by up to a frame,
-- so a booking is refused before C, not only before next-free.  It is also
-- refused near another window, beyond the horizon, or when it would take the
-- entry kept for discovery.
function booking_fits(start : Time) : boolean;
begin
  if window_count() + 1 >= WINDOW_COUNT then return false; end;
  if BUG = 7 then
    if after(next_free, start) then return false; end;
  elsif after(later(next_free, LEAD), start) then
    return false;
  end;
  if after(add(start, BOOKING_LENGTH), HORIZON) then return false; end;
  for e : Entry do
    if window[e].valid then
      if after(add(window[e].finish, GUARD), start)
       & after(add(start, BOOKING_LENGTH + GUARD), window[e].start) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- -----------------------------------------------------------------------------
-- Checks on every burst and window that is issued
-- -----------------------------------------------------------------------------

procedure check_interval(start : Time; length : Length; is_window : boolean);
var distance : Distance;
begin
  distance := start;
  assert signed(start) >= 0 "interval starts in the past";
  if !isundefined(last_finish) then
    assert distance >= last_finish + GUARD "interval overlaps an earlier burst plus guard";
  end;
  for e : Entry do
    if window[e].valid then
      assert !after(add(window[e].finish, GUARD), start)
           | !after(add(start, length + GUARD), window[e].start)
        "interval overlaps a reserved window plus guard";
    end;
  end;
  if !is_window then
    last_finish := distance + length;
  end;
end;

-- A REPORT that found its LLID registered at E1 is granted even when the MAC's
-- REGISTER_REQ makes the LLID pending again before E6.  The ONU ignores the
-- GATE, and no other ONU can hold the LLID.
procedure check_owner(l : Llid; reassigned : boolean; kind : RequestKind);
begin
  assert !reassigned "grant issued to an LLID that has changed owner";
  switch kind
  case R_REGISTER:
    assert reg_state[l].state = L_PENDING "registration grant for an LLID that is not pending";
  case R_REPORT:
    assert reg_state[l].state != L_FREE "REPORT grant for a free LLID";
  else
    assert reg_state[l].state = L_REGISTERED "poll grant for an LLID that is not registered";
  endswitch;
end;

-- Every request in flight for an LLID that is assigned again is marked, so a
-- grant for the old owner can be found.
procedure reassign(l : Llid);
begin
  if front.valid & front.llid = l then front.reassigned := true; end;
  if poll_read.valid & poll_read.llid = l then poll_read.reassigned := true; end;
  if poll_write.valid & poll_write.llid = l then poll_write.reassigned := true; end;
  if poll_request.valid & poll_request.llid = l then poll_request.reassigned := true; end;
  if hist_a.valid & hist_a.llid = l then hist_a.reassigned := true; end;
  if hist_b.valid & hist_b.llid = l then hist_b.reassigned := true; end;
  if slot_a.valid & slot_a.llid = l then slot_a.reassigned := true; end;
  if slot_b.valid & slot_b.kind != R_DISCOVERY & slot_b.kind != R_BOOKING & slot_b.llid = l then
    slot_b.reassigned := true;
  end;
end;

-- A poll whose LLID is retired, refused or assigned before its request reaches
-- slot B is dropped, because its registration read is no longer true.
procedure drop_polls(l : Llid);
begin
  if BUG = 6 then return; end;
  cover "waiting poll dropped when its LLID changes state"
    poll_request.valid & poll_request.llid = l;
  if poll_read.valid & poll_read.llid = l then
    undefine poll_read;
    poll_read.valid := false;
  end;
  if poll_write.valid & poll_write.llid = l then
    undefine poll_write;
    poll_write.valid := false;
  end;
  if poll_request.valid & poll_request.llid = l then
    undefine poll_request;
    poll_request.valid := false;
  end;
end;

-- The grant history word holds the last grant of its LLID.  Its contents are
-- not kept; a write for an old owner after the clear is the fault to find.
procedure check_history(h : Request);
begin
  assert !h.reassigned | (clear_llid.valid & clear_llid.llid = h.llid)
    "grant history of a reassigned LLID written for its old owner";
end;

-- -----------------------------------------------------------------------------
-- Slots
-- -----------------------------------------------------------------------------

procedure stage_a(var s : Slot);
var start : Time;
begin
  if !s.valid then return; end;
  if s.kind = R_BOOKING then
    s.refused := !booking_fits(s.booking);
    s.start := s.booking;
  else
    s.refused := !place(s.length, start);
    s.start := start;
  end;
  if s.refused then undefine s.start; end;
end;

procedure stage_b(var s : Slot; var hist : Request);
begin
  undefine hist;
  hist.valid := false;
  if !s.valid then return; end;
  cover "time advanced between stage A and stage B" ticked;
  cover "discovery window inserted" !BOOKINGS | (s.kind = R_DISCOVERY & !s.refused);
  cover "software booking inserted" !BOOKINGS | (s.kind = R_BOOKING & !s.refused);
  cover "software booking refused" !BOOKINGS | (s.kind = R_BOOKING & s.refused);
  if !s.refused then
    switch s.kind
    case R_DISCOVERY:
      check_interval(s.start, s.length, true);
      insert_window(s.start, s.length, true);
    case R_BOOKING:
      check_interval(s.start, s.length, true);
      insert_window(s.start, s.length, false);
    else
      check_owner(s.llid, s.reassigned, s.kind);
      check_interval(s.start, s.length, false);
      next_free := add(s.start, s.length + GUARD);
      hist.valid := true;
      hist.llid := s.llid;
      hist.reassigned := s.reassigned;
    endswitch;
  end;
  undefine s;
  s.valid := false;
end;

-- -----------------------------------------------------------------------------
-- One core clock edge
-- -----------------------------------------------------------------------------

function in_report_path(l : Llid) : boolean;
begin
  return front.valid & front.llid = l;
end;

procedure advance_time();
begin
  shift(next_free);
  for e : Entry do
    if window[e].valid then
      shift(window[e].start);
      shift(window[e].finish);
    end;
  end;
  if slot_a.valid & !isundefined(slot_a.start) then shift(slot_a.start); end;
  if slot_b.valid & !isundefined(slot_b.start) then shift(slot_b.start); end;
  if slot_b.valid & slot_b.kind = R_BOOKING then shift(slot_b.booking); end;
  if book_request.valid then shift(book_request.start); end;
  if !isundefined(last_finish) then
    if last_finish + GUARD <= 1 then
      undefine last_finish;
    else
      last_finish := last_finish - 1;
    end;
  end;
end;

-- reg_ctrl actions at phase 0
const
  RC_IDLE   : 0;
  RC_SWEEP  : 1;
  RC_ASSIGN : 2;
  RC_RENEW  : 3;
  RC_ACK    : 4;
  RC_REFUSE : 5;

type
  RegAction : 0..5;

procedure edge(tick      : boolean;
               report    : 0..LLID_COUNT;     -- LLID_COUNT: no REPORT
               value     : Report;
               action    : RegAction;
               target    : Llid;
               poll      : boolean;
               discovery : boolean;
               booking   : 0..HORIZON;
               write     : 0..LLID_COUNT);    -- LLID_COUNT: no configuration write
var
  grant : Residual;
begin
  switch phase

  -- ---------------------------------------------------------------------------
  case 0:
    -- slot B stage B, next-free clamp and window expiry
    stage_b(slot_b, hist_b);
    cover "next-free raised by the clamp" after(LEAD, next_free);
    next_free := later(next_free, LEAD);
    expire_windows();

    -- sweep write, unless the ingest wrote the word since the read
    if sweep.valid then
      if sweep.cancelled & BUG != 4 then
        cover "sweep write cancelled by the ingest" true;
      else
        assert !sweep.stale "sweep overwrote a newer ingest write";
        if sweep.word.state != L_FREE then
          if sweep.word.silent + 1 = SILENT_LIMIT then
            cover "LLID retired by the silent sweep" true;
            reg_state[sweep.llid].state := L_FREE;
            undefine reg_state[sweep.llid].silent;
            drop_polls(sweep.llid);
          else
            reg_state[sweep.llid].silent := sweep.word.silent + 1;
          end;
        end;
      end;
      undefine sweep;
      sweep.valid := false;
    else
      switch action
      case RC_SWEEP:
        sweep.valid := true;
        sweep.llid := sweep_next;
        sweep.word := reg_state[sweep_next];
        sweep.cancelled := false;
        sweep.stale := false;
        sweep_next := (sweep_next + 1) % LLID_COUNT;
      case RC_ASSIGN:
        reg_state[target].state := L_PENDING;
        reg_state[target].silent := 0;
        drop_polls(target);
        reassign(target);
        reg_request.valid := true;
        reg_request.llid := target;
        reg_request.length := OVERHEAD;
        reg_request.reassigned := false;
        clear_llid.valid := true;
        clear_llid.llid := target;
      case RC_RENEW:
        reg_state[target].state := L_PENDING;
        reg_state[target].silent := 0;
        drop_polls(target);
        reg_request.valid := true;
        reg_request.llid := target;
        reg_request.length := OVERHEAD;
        reg_request.reassigned := false;
      case RC_ACK:
        reg_state[target].state := L_REGISTERED;
      case RC_REFUSE:
        reg_state[target].state := L_FREE;
        undefine reg_state[target].silent;
        drop_polls(target);
      else
      endswitch;
    end;

    -- sizer residual write and slot A load for the REPORT that reached E4
    if front.valid then
      cover "REPORT from an unregistered LLID dropped" !front.registered;
      if front.registered then
        grant := front.report;
        if grant > SLA_WINDOW then grant := SLA_WINDOW; end;
        queue_rpt[front.llid] := front.report - grant;
        slot_a.valid := true;
        slot_a.kind := R_REPORT;
        slot_a.llid := front.llid;
        slot_a.length := OVERHEAD + grant;
        slot_a.reassigned := front.reassigned;
      end;
      undefine front;
      front.valid := false;
    end;

    -- poll read moves on to its residual read
    if poll_read.valid then
      if poll_read.registered then
        poll_write.valid := true;
        poll_write.llid := poll_read.llid;
        poll_write.reassigned := poll_read.reassigned;
        poll_write.cancelled := false;
        poll_write.stale := false;
      end;
      undefine poll_read;
      poll_read.valid := false;
    end;

    -- accept slot
    if report < LLID_COUNT then
      front.valid := true;
      front.llid := report;
      front.report := value;
      front.reassigned := false;
      if poll_write.valid & poll_write.llid = report then
        poll_write.stale := true;
      end;
    end;

    -- poll visit, grant history read
    if poll then
      poll_read.valid := true;
      poll_read.llid := poll_next;
      poll_read.reassigned := false;
    end;
    poll_next := (poll_next + 1) % LLID_COUNT;

  -- ---------------------------------------------------------------------------
  case 1:
    -- registration and SLA read for E1
    if front.valid then
      front.registered := reg_state[front.llid].state = L_REGISTERED;
    end;

    -- poll residual read
    if poll_write.valid then
      poll_write.residual := queue_rpt[poll_write.llid];
    end;

    -- slot A stage A
    stage_a(slot_a);

    -- slot B grant history write
    if hist_b.valid then
      check_history(hist_b);
    end;
    undefine hist_b;
    hist_b.valid := false;

    -- software booking
    if booking > 0 then
      book_request.valid := true;
      book_request.start := booking;
    end;

  -- ---------------------------------------------------------------------------
  case 2:
    -- slot A stage B
    stage_b(slot_a, hist_a);

    -- poll registration and SLA read
    if poll_read.valid then
      poll_read.registered := reg_state[poll_read.llid].state = L_REGISTERED;
    end;

    -- reg_ctrl clear of the residual and grant history of an assigned LLID,
    -- or else a configuration write of a residual
    if clear_llid.valid then
      queue_rpt[clear_llid.llid] := 0;
      if poll_write.valid & poll_write.llid = clear_llid.llid then
        poll_write.cancelled := true;
        poll_write.stale := true;
      end;
      undefine clear_llid;
      clear_llid.valid := false;
    elsif write < LLID_COUNT then
      queue_rpt[write] := 0;
      if poll_write.valid & poll_write.llid = write then
        if BUG != 2 then poll_write.cancelled := true; end;
        poll_write.stale := true;
      end;
    end;

    -- slot B load: registration, discovery, booking, poll
    if reg_request.valid then
      slot_b.valid := true;
      slot_b.kind := R_REGISTER;
      slot_b.llid := reg_request.llid;
      slot_b.length := reg_request.length;
      slot_b.reassigned := reg_request.reassigned;
      undefine reg_request;
      reg_request.valid := false;
    elsif disc_request then
      slot_b.valid := true;
      slot_b.kind := R_DISCOVERY;
      slot_b.length := DISCOVERY_LENGTH;
      disc_request := false;
    elsif book_request.valid then
      slot_b.valid := true;
      slot_b.kind := R_BOOKING;
      slot_b.length := BOOKING_LENGTH;
      slot_b.booking := book_request.start;
      undefine book_request;
      book_request.valid := false;
    elsif poll_request.valid then
      slot_b.valid := true;
      slot_b.kind := R_POLL;
      slot_b.llid := poll_request.llid;
      slot_b.length := poll_request.length;
      slot_b.reassigned := poll_request.reassigned;
      undefine poll_request;
      poll_request.valid := false;
    end;

  -- ---------------------------------------------------------------------------
  case 3:
    -- ingest: caps registered, masked write of the registration word
    if front.valid & front.registered then
      reg_state[front.llid].silent := 0;
      if sweep.valid & sweep.llid = front.llid then
        sweep.cancelled := true;
        sweep.stale := true;
      end;
    end;

    -- slot B stage A
    stage_a(slot_b);

    -- slot A grant history write
    if hist_a.valid then
      check_history(hist_a);
    end;
    undefine hist_a;
    hist_a.valid := false;

    -- discovery timer.  A waiting booking holds the timer off, because the
    -- discovery period is far longer than a frame.
    if discovery & !disc_request & !book_request.valid
       & !(exists e : Entry do window[e].valid & window[e].discovery end)
       & !(slot_b.valid & slot_b.kind = R_DISCOVERY) then
      disc_request := true;
    end;

    -- poll write-back, unless the word was written since its read, a REPORT
    -- of the LLID is in the path or the poll request is still waiting
    if poll_write.valid then
      if poll_write.cancelled | (BUG != 8 & in_report_path(poll_write.llid)) | poll_request.valid then
        cover "poll cancelled by a clear since its read" poll_write.cancelled;
        cover "poll dropped while its LLID is in the REPORT path" in_report_path(poll_write.llid);
        cover "poll held back by a waiting poll request" !BOOKINGS | poll_request.valid;
      else
        cover "poll beside a REPORT of another LLID" BOOKINGS | front.valid;
        assert !poll_write.stale "poll committed on a superseded residual";
        assert !poll_request.valid "poll request overrun";
        grant := poll_write.residual;
        if grant > SLA_WINDOW then grant := SLA_WINDOW; end;
        queue_rpt[poll_write.llid] := poll_write.residual - grant;
        poll_request.valid := true;
        poll_request.llid := poll_write.llid;
        poll_request.length := OVERHEAD + grant;
        poll_request.reassigned := poll_write.reassigned;
      end;
      undefine poll_write;
      poll_write.valid := false;
    end;
  endswitch;

  phase := (phase + 1) % 4;
  ticked := tick;
  if tick then
    advance_time();
  end;
end;

-- -----------------------------------------------------------------------------
-- Rules
-- -----------------------------------------------------------------------------

-- The time register advances at most once in two core cycles (16 ns TQ
-- against an 8.7 ns cycle).

-- input: 0 none, else a REPORT from LLID (input-1)/2, empty or with a backlog
-- action: 0 idle, 1 sweep, else assign, renew, acknowledge or refuse an LLID.
-- A renewal is the REGISTER sent again to a known MAC.  One registration
-- descriptor is in flight at a time.
ruleset tick : boolean; input : 0..2*LLID_COUNT; action : 0..1+4*LLID_COUNT; poll : boolean do
  rule "phase 0 edge"
    phase = 0 & (tick -> !ticked)
    & (action >= 2 -> !sweep.valid & !reg_request.valid
                       & !(slot_b.valid & slot_b.kind = R_REGISTER))
    & (action >= 2 & (action - 2) % 4 = 0 ->
         reg_state[(action - 2) / 4].state = L_FREE & !clear_llid.valid)
    & (action >= 2 & (action - 2) % 4 = 1 ->
         reg_state[(action - 2) / 4].state != L_FREE)
    & (action >= 2 & (action - 2) % 4 >= 2 ->
         reg_state[(action - 2) / 4].state = L_PENDING)
    & (action = 1 -> !sweep.valid)
  ==>
  var report : 0..LLID_COUNT; value : Report; kind : RegAction; target : Llid;
  begin
    if input = 0 then
      report := LLID_COUNT;
      value := 0;
    else
      report := (input - 1) / 2;
      value := ((input - 1) % 2) * REPORT_MAX;
    end;
    target := 0;
    if action = 0 then
      kind := RC_IDLE;
    elsif action = 1 then
      kind := RC_SWEEP;
    else
      target := (action - 2) / 4;
      kind := RC_ASSIGN + (action - 2) % 4;
    end;
    edge(tick, report, value, kind, target, poll, false, 0, LLID_COUNT);
  end;
end;

-- booking: 0 none, else a software booking starting that far ahead.  Software
-- books one window at a time.
ruleset tick : boolean; booking : 0..HORIZON do
  rule "phase 1 edge"
    phase = 1 & (tick -> !ticked)
    & (booking > 0 -> BOOKINGS & !book_request.valid
         & !(slot_b.valid & slot_b.kind = R_BOOKING)
         & !(exists e : Entry do window[e].valid & !window[e].discovery end))
  ==>
  begin
    edge(tick, LLID_COUNT, 0, RC_IDLE, 0, false, false, booking, LLID_COUNT);
  end;
end;

ruleset tick : boolean; write : 0..LLID_COUNT do
  rule "phase 2 edge"
    phase = 2 & (tick -> !ticked) & (write < LLID_COUNT -> !clear_llid.valid)
  ==>
  begin
    edge(tick, LLID_COUNT, 0, RC_IDLE, 0, false, false, 0, write);
  end;
end;

ruleset tick : boolean; discovery : boolean do
  rule "phase 3 edge"
    phase = 3 & (tick -> !ticked) & (discovery -> BOOKINGS)
  ==>
  begin
    edge(tick, LLID_COUNT, 0, RC_IDLE, 0, false, discovery, 0, LLID_COUNT);
  end;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate
begin
  phase := 0;
  ticked := false;
  for l : Llid do
    reg_state[l].state := L_FREE;
    undefine reg_state[l].silent;
    queue_rpt[l] := 0;
  end;
  for e : Entry do
    window[e].valid := false;
    undefine window[e].discovery;
    undefine window[e].start;
    undefine window[e].finish;
  end;
  next_free := LEAD;

  undefine front;         front.valid := false;
  undefine slot_a;        slot_a.valid := false;
  undefine slot_b;        slot_b.valid := false;
  undefine hist_a;        hist_a.valid := false;
  undefine hist_b;        hist_b.valid := false;
  poll_next := 0;
  undefine poll_read;     poll_read.valid := false;
  undefine poll_write;    poll_write.valid := false;
  undefine poll_request;  poll_request.valid := false;
  undefine reg_request;   reg_request.valid := false;
  disc_request := false;
  undefine book_request;  book_request.valid := false;
  undefine sweep;         sweep.valid := false;
  sweep_next := 0;
  undefine clear_llid;    clear_llid.valid := false;
  undefine last_finish;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "next-free stays within the horizon"
  signed(next_free) >= -4 & signed(next_free) <= HORIZON + GUARD;

invariant "windows are sorted and disjoint"
  forall e : Entry do
    e = WINDOW_COUNT - 1 | !window[e].valid | !window[e + 1].valid
    | !after(add(window[e].finish, GUARD), window[e + 1].start)
  end;

liveness "every slot B request is served"
  !poll_request.valid & !reg_request.valid & !disc_request & !book_request.valid;

-- -----------------------------------------------------------------------------
-- registration_b.m : registration with the second search of revision B
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  PORT_COUNT      : 2;
  MAC_COUNT       : 5;
  LLID_COUNT      : 5;
  WAY_COUNT       : 2;
  INDEX_COUNT     : 3;
  PLACE_COUNT     : 6;
  RELOCATE_LIMIT  : 3;    -- 16 in the design
  QUEUE_DEPTH     : 1;
  DOWN_DEPTH      : 2;
  UP_DEPTH        : 1;
  SILENT_LIMIT    : 2;    -- sweep epochs without a REPORT before retirement
  ONU_TIMEOUT     : 2;    -- epochs without a GATE before an ONU deregisters
  QUARANTINE      : 2;    -- epochs a retired LLID stays bound to its MAC

  -- Planted faults for the self-test
  --   1  the second search reloads the mover from the queue head
  --   2  the second search takes the places in the first search's order
  --   3  no second search, a dead end refuses the ONU
  --   4  the first search moves each occupant before the path is complete
  BUG             : 0;

type
  Port     : 0..PORT_COUNT-1;
  Mac      : 0..MAC_COUNT-1;
  Llid     : 0..LLID_COUNT-1;
  Way      : 0..WAY_COUNT-1;
  Index    : 0..INDEX_COUNT-1;
  Place    : 0..PLACE_COUNT-1;
  PathSize : 0..RELOCATE_LIMIT+1;
  Path     : array [0..RELOCATE_LIMIT] of Place;
  WalkEnd  : enum { WALK_PLACED, WALK_BOUND, WALK_CLOSED };

  OnuState : enum { ONU_IDLE, ONU_WAIT_REGISTER, ONU_WAIT_GRANT, ONU_REGISTERED };
  Onu : record
    state    : OnuState;
    llid     : Llid;
    watchdog : 0..ONU_TIMEOUT;
  end;

  DownKind : enum { D_DISCOVERY, D_REGISTER, D_DEREGISTER, D_GATE };
  Down : record
    kind : DownKind;
    mac  : Mac;
    llid : Llid;
    old  : boolean;
  end;
  DownFifo : record
    count : 0..DOWN_DEPTH;
    entry : array [0..DOWN_DEPTH-1] of Down;
  end;

  UpKind : enum { U_REGISTER_REQ, U_REGISTER_ACK, U_REFUSE_ACK, U_REPORT };
  Up : record
    kind : UpKind;
    mac  : Mac;
    llid : Llid;
    old  : boolean;
  end;
  UpFifo : record
    count : 0..UP_DEPTH;
    entry : array [0..UP_DEPTH-1] of Up;
  end;

  AddressWord : record
    valid : boolean;
    mac   : Mac;
    llid  : Llid;
  end;

  LlidState : enum { L_FREE, L_PENDING, L_REGISTERED, L_RETIRED };
  RegWord : record
    state  : LlidState;
    place  : Place;
    silent : 0..SILENT_LIMIT+QUARANTINE;
    second : boolean;     -- model only: placed by a second search
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  onu       : array [Port] of Onu;
  down      : array [Port] of DownFifo;
  up        : array [Port] of UpFifo;

  address   : array [Place] of AddressWord;
  reg_state : array [Llid] of RegWord;
  residual  : array [Llid] of Mac;          -- owner of the stored residual
  polled    : array [Llid] of boolean;
  discovery : boolean;

  queue_count : 0..QUEUE_DEPTH;
  queue       : array [0..QUEUE_DEPTH-1] of Up;
  busy        : boolean;
  work        : Up;

-- -----------------------------------------------------------------------------
-- MAC addresses and hashes
-- -----------------------------------------------------------------------------

-- The ONUs have MACs 0 and 4.  MACs 1 to 3 belong to ONUs that have left the
-- fibre and are found only in the table at the start.  MAC 4's entry at the
-- start is from a registration that its ONU has since dropped.
function onu_mac(p : Port) : Mac;
begin
  if p = 0 then return 0; end;
  return 4;
end;

-- Hashes (h0, h1): MAC 0 (0, 1), MAC 1 (0, 0), MAC 2 (0, 1), MAC 3 (1, 0) and
-- MAC 4 (1, 2).  MAC 1 has two places only.  No other MAC reaches index 2, so
-- a walk that gets to MAC 4 always finds a free place there.
function first_hash(m : Mac) : Index;
begin
  if m <= 2 then return 0; end;
  return 1;
end;

function second_hash(m : Mac) : Index;
begin
  switch m
  case 0, 2: return 1;
  case 1, 3: return 0;
  else return 2;
  endswitch;
end;

-- place k of a MAC: (way 0, first hash), (way 1, first hash), (way 0, second), (way 1, second),
-- or the same places from the last when reverse
function place_of(m : Mac; k : 0..3; reverse : boolean) : Place;
var way : Way; index : Index; order : 0..3;
begin
  if reverse then order := 3 - k; else order := k; end;
  way := order % 2;
  if order < 2 then index := first_hash(m); else index := second_hash(m); end;
  return index * WAY_COUNT + way;
end;

-- -----------------------------------------------------------------------------
-- Channels
-- -----------------------------------------------------------------------------

function down_room(p : Port; n : 0..2) : boolean;
begin
  return down[p].count + n <= DOWN_DEPTH;
end;

procedure down_push(p : Port; kind : DownKind; m : Mac; l : Llid; use_mac : boolean; use_llid : boolean);
var d : Down;
begin
  assert down[p].count < DOWN_DEPTH "downstream queue overflow";
  d.kind := kind;
  d.old := false;
  if use_mac then d.mac := m; else undefine d.mac; end;
  if use_llid then d.llid := l; else undefine d.llid; end;
  down[p].entry[down[p].count] := d;
  down[p].count := down[p].count + 1;
end;

procedure down_pop(p : Port);
begin
  for i : 0..DOWN_DEPTH-1 do
    if i + 1 < down[p].count then
      down[p].entry[i] := down[p].entry[i + 1];
    end;
  end;
  down[p].count := down[p].count - 1;
  undefine down[p].entry[down[p].count];
end;

procedure up_push(p : Port; kind : UpKind; m : Mac; l : Llid; use_mac : boolean; use_llid : boolean);
var u : Up;
begin
  assert up[p].count < UP_DEPTH "upstream queue overflow";
  u.kind := kind;
  u.old := false;
  if use_mac then u.mac := m; else undefine u.mac; end;
  if use_llid then u.llid := l; else undefine u.llid; end;
  up[p].entry[up[p].count] := u;
  up[p].count := up[p].count + 1;
end;

procedure up_pop(p : Port);
begin
  for i : 0..UP_DEPTH-1 do
    if i + 1 < up[p].count then
      up[p].entry[i] := up[p].entry[i + 1];
    end;
  end;
  up[p].count := up[p].count - 1;
  undefine up[p].entry[up[p].count];
end;

-- REGISTER and its forms go to the ONU that owns the destination MAC
function port_of_mac(m : Mac; var p : Port) : boolean;
begin
  for q : Port do
    if onu_mac(q) = m then
      p := q;
      return true;
    end;
  end;
  return false;
end;

-- A GATE reaches every ONU.  Only ONUs that can hold the LLID by the time it
-- arrives are given a copy, which the others would discard anyway.
function gate_reaches(q : Port; l : Llid) : boolean;
begin
  switch onu[q].state
  case ONU_WAIT_REGISTER:
    return true;
  case ONU_WAIT_GRANT, ONU_REGISTERED:
    return onu[q].llid = l;
  else
    return false;
  endswitch;
end;

function gate_room(l : Llid) : boolean;
begin
  for q : Port do
    if gate_reaches(q, l) & !down_room(q, 1) then return false; end;
  end;
  return true;
end;

procedure send_gate(l : Llid);
begin
  for q : Port do
    if gate_reaches(q, l) then
      down_push(q, D_GATE, 0, l, false, true);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Address table
-- -----------------------------------------------------------------------------

function find_mac(m : Mac; var where : Place) : boolean;
begin
  for k : 0..3 do
    if address[place_of(m, k, false)].valid & address[place_of(m, k, false)].mac = m then
      where := place_of(m, k, false);
      return true;
    end;
  end;
  return false;
end;

-- anywhere in the table, for the lookup check
function held_mac(m : Mac; var where : Place) : boolean;
begin
  for w : Place do
    if address[w].valid & address[w].mac = m then
      where := w;
      return true;
    end;
  end;
  return false;
end;

function free_llid(var l : Llid) : boolean;
begin
  for x : Llid do
    if reg_state[x].state = L_FREE then
      l := x;
      return true;
    end;
  end;
  return false;
end;

procedure move_word(source : Place; target : Place);
begin
  address[target] := address[source];
  reg_state[address[target].llid].place := target;
  address[source].valid := false;
  undefine address[source].mac;
  undefine address[source].llid;
end;

-- One walk of the search.  It finds the whole path and the free place at its
-- end, and moves nothing.
function walk(first : Mac; reverse : boolean; var path : Path; var length : PathSize;
              var target : Place) : WalkEnd;
var
  mover   : Mac;
  found   : boolean;
  on_path : boolean;
  chosen  : boolean;
begin
  length := 0;
  mover := first;
  found := false;

  while !found & length <= RELOCATE_LIMIT do
    for k : 0..3 do
      if !found & !address[place_of(mover, k, reverse)].valid then
        found := true;
        target := place_of(mover, k, reverse);
      end;
    end;
    if !found then
      if length = RELOCATE_LIMIT then
        return WALK_BOUND;
      end;
      chosen := false;
      for k : 0..3 do
        on_path := false;
        for i : 0..RELOCATE_LIMIT do
          if i < length & path[i] = place_of(mover, k, reverse) then on_path := true; end;
        end;
        if !chosen & !on_path then
          chosen := true;
          path[length] := place_of(mover, k, reverse);
        end;
      end;
      if !chosen then
        return WALK_CLOSED;
      end;
      mover := address[path[length]].mac;
      length := length + 1;
    end;
  end;
  return WALK_PLACED;
end;

-- Planted fault 4: the walk moves each occupant into its place as it goes,
-- so a dead end leaves the table changed.
function walk_moving(m : Mac; l : Llid; var length : PathSize) : WalkEnd;
var
  path       : Path;
  mover      : Mac;
  mover_llid : Llid;
  victim     : Place;
  carry      : AddressWord;
  on_path    : boolean;
  chosen     : boolean;
begin
  length := 0;
  mover := m;
  mover_llid := l;
  while length <= RELOCATE_LIMIT do
    for k : 0..3 do
      if !address[place_of(mover, k, false)].valid then
        address[place_of(mover, k, false)].valid := true;
        address[place_of(mover, k, false)].mac := mover;
        address[place_of(mover, k, false)].llid := mover_llid;
        reg_state[mover_llid].place := place_of(mover, k, false);
        return WALK_PLACED;
      end;
    end;
    if length = RELOCATE_LIMIT then
      return WALK_BOUND;
    end;
    chosen := false;
    for k : 0..3 do
      on_path := false;
      for i : 0..RELOCATE_LIMIT do
        if i < length & path[i] = place_of(mover, k, false) then on_path := true; end;
      end;
      if !chosen & !on_path then
        chosen := true;
        victim := place_of(mover, k, false);
      end;
    end;
    if !chosen then
      return WALK_CLOSED;
    end;
    path[length] := victim;
    carry := address[victim];
    address[victim].mac := mover;
    address[victim].llid := mover_llid;
    reg_state[mover_llid].place := victim;
    mover := carry.mac;
    mover_llid := carry.llid;
    length := length + 1;
  end;
  return WALK_BOUND;
end;

-- The mover of the second walk takes the new MAC's held hashes.  Planted
-- fault 1 takes the queue head's instead, which is the next descriptor once
-- the search has popped its own.
function restart_mac(m : Mac) : Mac;
begin
  if BUG = 1 & queue_count > 0 then
    return queue[0].mac;
  end;
  return m;
end;

-- A walk that ends at the move bound or at a closed mover is made once more
-- from the start with each mover's places in the reverse order.  Only the
-- walk that succeeds moves occupants, from the free end of its path.
function insert_mac(m : Mac; l : Llid; var second : boolean) : boolean;
var
  path   : Path;
  length : PathSize;
  target : Place;
  first  : WalkEnd;
  again  : WalkEnd;
begin
  second := false;
  if BUG = 4 then
    first := walk_moving(m, l, length);
    if first = WALK_PLACED then
      return true;
    end;
  else
    first := walk(m, false, path, length, target);
  end;

  if first != WALK_PLACED then
    if BUG = 3 then
      return false;
    end;
    cover "second search after a dead end" true;
    again := walk(restart_mac(m), BUG != 2, path, length, target);
    if again != WALK_PLACED then
      return false;
    end;
    cover "first search ends at the move bound, second places the ONU" first = WALK_BOUND;
    cover "first search ends at a closed mover, second places the ONU" first = WALK_CLOSED;
    second := true;
  end;

  cover "relocation" length > 0;
  for i := RELOCATE_LIMIT to 0 by -1 do
    if i < length then
      move_word(path[i], target);
      target := path[i];
    end;
  end;
  address[target].valid := true;
  address[target].mac := m;
  address[target].llid := l;
  reg_state[l].place := target;
  return true;
end;

procedure release_llid(l : Llid);
var where : Place;
begin
  where := reg_state[l].place;
  address[where].valid := false;
  undefine address[where].mac;
  undefine address[where].llid;
  reg_state[l].state := L_FREE;
  undefine reg_state[l].place;
  undefine reg_state[l].silent;
  undefine reg_state[l].second;
  polled[l] := false;
end;

procedure clear_residual(l : Llid);
begin
  undefine residual[l];
end;

-- -----------------------------------------------------------------------------
-- reg_ctrl
-- -----------------------------------------------------------------------------

procedure send_register(m : Mac; l : Llid);
var p : Port;
begin
  if port_of_mac(m, p) then
    down_push(p, D_REGISTER, m, l, true, true);
  end;
  send_gate(l);
end;

-- room for a REGISTER and its grant on every port they can reach
function answer_room() : boolean;
begin
  for q : Port do
    if !down_room(q, 2) then return false; end;
  end;
  return true;
end;

procedure register_request(m : Mac);
var where : Place; anywhere : Place; l : Llid; placed : boolean; found : boolean; second : boolean;
begin
  found := find_mac(m, where);
  if held_mac(m, anywhere) then
    assert found & where = anywhere "a MAC's next REGISTER_REQ finds it with its LLID";
  end;

  if found then
    l := address[where].llid;
    -- a known MAC keeps its LLID, residuals and grant history
    cover "REGISTER_REQ finds a MAC placed by the second search" reg_state[l].second;
    reg_state[l].second := false;
    cover "REGISTER_REQ from a pending MAC" reg_state[l].state = L_PENDING;
    cover "REGISTER_REQ from a registered MAC" reg_state[l].state = L_REGISTERED;
    cover "retired LLID taken back by its MAC" reg_state[l].state = L_RETIRED;
    if reg_state[l].state = L_FREE then
      error "address table entry for a free LLID";
    end;
    reg_state[l].state := L_PENDING;
    reg_state[l].silent := 0;
    polled[l] := false;
    send_register(m, l);
    return;
  end;

  -- never refused here: five MACs hold at most five LLIDs
  if !free_llid(l) then
    return;
  end;

  placed := insert_mac(m, l, second);
  if !placed then
    cover "refused for lack of a place" true;
    return;
  end;

  reg_state[l].state := L_PENDING;
  reg_state[l].silent := 0;
  reg_state[l].second := second;
  polled[l] := false;
  clear_residual(l);
  send_register(m, l);
end;

procedure register_ack(l : Llid);
begin
  if reg_state[l].state = L_PENDING then
    reg_state[l].state := L_REGISTERED;
    reg_state[l].silent := 0;
  else
    cover "REGISTER_ACK for an LLID that is not pending" true;
  end;
end;

procedure retire_llid(l : Llid);
var m : Mac; p : Port;
begin
  m := address[reg_state[l].place].mac;
  reg_state[l].state := L_RETIRED;
  reg_state[l].silent := 0;
  if port_of_mac(m, p) then
    down_push(p, D_DEREGISTER, m, l, true, true);
  end;
end;

-- A refusal can be older than a later REGISTER that the same ONU accepted, so
-- it retires the LLID instead of freeing it.
procedure refuse_ack(l : Llid);
begin
  if reg_state[l].state = L_PENDING | reg_state[l].state = L_REGISTERED then
    cover "refusal ACK for a pending LLID" true;
    retire_llid(l);
  end;
end;

-- -----------------------------------------------------------------------------
-- Rules: ONU side
-- -----------------------------------------------------------------------------

ruleset p : Port do
  rule "downstream frame lost"
    down[p].count > 0
  ==>
  begin
    down_pop(p);
  end;

  rule "upstream frame lost"
    up[p].count > 0
  ==>
  begin
    up_pop(p);
  end;
end;

-- ONU receive; every (state, frame) pair is listed and the rest are errors
ruleset p : Port; refuse : boolean do
  rule "onu receive"
    down[p].count > 0 & up[p].count < UP_DEPTH
    & (refuse -> (down[p].entry[0].kind = D_GATE & onu[p].state = ONU_WAIT_GRANT))
  ==>
  var d : Down; o : Onu;
  begin
    d := down[p].entry[0];
    o := onu[p];
    down_pop(p);

    switch d.kind
    case D_DISCOVERY:
      if o.state = ONU_IDLE then
        up_push(p, U_REGISTER_REQ, onu_mac(p), 0, true, false);
        onu[p].state := ONU_WAIT_REGISTER;
      end;

    case D_REGISTER:
      if d.mac = onu_mac(p) then
        switch o.state
        case ONU_WAIT_REGISTER:
          onu[p].state := ONU_WAIT_GRANT;
          onu[p].llid := d.llid;
        case ONU_IDLE:
        case ONU_WAIT_GRANT, ONU_REGISTERED:
          if o.llid != d.llid then
            error "second REGISTER names another LLID";
          end;
          cover "second REGISTER at the ONU" true;
        else
          error "REGISTER not expected in this ONU state";
        endswitch;
      end;

    case D_DEREGISTER:
      if d.mac = onu_mac(p) then
        switch o.state
        case ONU_WAIT_GRANT, ONU_REGISTERED:
          if o.llid != d.llid then
            error "deregistration names another LLID";
          end;
          cover "deregistration while waiting for the grant" o.state = ONU_WAIT_GRANT;
          onu[p].state := ONU_IDLE;
          undefine onu[p].llid;
          undefine onu[p].watchdog;
        case ONU_IDLE, ONU_WAIT_REGISTER:
        else
          error "deregistration not expected in this ONU state";
        endswitch;
      end;

    case D_GATE:
      if (o.state = ONU_WAIT_GRANT | o.state = ONU_REGISTERED) & o.llid = d.llid then
        if o.state = ONU_WAIT_GRANT then
          if refuse then
            up_push(p, U_REFUSE_ACK, onu_mac(p), o.llid, true, true);
            onu[p].state := ONU_IDLE;
            undefine onu[p].llid;
          else
            up_push(p, U_REGISTER_ACK, onu_mac(p), o.llid, true, true);
            onu[p].state := ONU_REGISTERED;
            onu[p].watchdog := 0;
          end;
        else
          up_push(p, U_REPORT, onu_mac(p), o.llid, true, true);
          onu[p].watchdog := 0;
        end;
      end;
    endswitch;
  end;
end;

-- -----------------------------------------------------------------------------
-- Rules: OLT side
-- -----------------------------------------------------------------------------

-- Receive accept.  rx_ready is raised only while the descriptor queue has room,
-- because nothing after the accept slot may stall.
ruleset p : Port do
  rule "olt accept"
    up[p].count > 0 & queue_count < QUEUE_DEPTH
  ==>
  var u : Up;
  begin
    u := up[p].entry[0];
    up_pop(p);
    u.old := false;

    if u.kind = U_REPORT then
      switch reg_state[u.llid].state
      case L_REGISTERED:
        reg_state[u.llid].silent := 0;
        residual[u.llid] := address[reg_state[u.llid].place].mac;
      case L_PENDING, L_RETIRED:
        cover "REPORT from a pending LLID" reg_state[u.llid].state = L_PENDING;
        cover "REPORT from a retired LLID" reg_state[u.llid].state = L_RETIRED;
      else
        error "REPORT from a free LLID";
      endswitch;
    else
      queue[queue_count] := u;
      queue_count := queue_count + 1;
      cover "reg_ctrl busy with a full queue" busy & queue_count = QUEUE_DEPTH;
    end;
  end;
end;

rule "reg_ctrl start"
  !busy & queue_count > 0
==>
begin
  busy := true;
  work := queue[0];
  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < queue_count then queue[i] := queue[i + 1]; end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

rule "reg_ctrl finish"
  busy & answer_room()
==>
begin
  switch work.kind
  case U_REGISTER_REQ:
    register_request(work.mac);
  case U_REGISTER_ACK:
    register_ack(work.llid);
  case U_REFUSE_ACK:
    refuse_ack(work.llid);
  else
    error "descriptor type not expected by reg_ctrl";
  endswitch;
  busy := false;
  undefine work;
end;

rule "discovery window"
  !discovery & forall q : Port do down_room(q, 1) end
==>
begin
  discovery := true;
  for q : Port do
    down_push(q, D_DISCOVERY, 0, 0, false, false);
  end;
end;

ruleset l : Llid do
  rule "poll"
    reg_state[l].state = L_REGISTERED & !polled[l] & gate_room(l)
  ==>
  begin
    polled[l] := true;
    send_gate(l);
  end;
end;

-- Sweep epoch.  Frames in flight at an epoch boundary must be delivered or lost
-- within the next epoch, because a round trip is far shorter than an epoch.
rule "epoch"
  !busy & queue_count = 0
  & forall q : Port do
      (forall i : 0..DOWN_DEPTH-1 do i >= down[q].count | !down[q].entry[i].old end)
    & (forall i : 0..UP_DEPTH-1 do i >= up[q].count | !up[q].entry[i].old end)
    end
  & forall q : Port do down_room(q, 1) end
==>
begin
  for q : Port do
    for i : 0..DOWN_DEPTH-1 do
      if i < down[q].count then down[q].entry[i].old := true; end;
    end;
    for i : 0..UP_DEPTH-1 do
      if i < up[q].count then up[q].entry[i].old := true; end;
    end;
  end;

  -- silent sweep and quarantine
  for l : Llid do
    switch reg_state[l].state
    case L_PENDING, L_REGISTERED:
      reg_state[l].silent := reg_state[l].silent + 1;
      if reg_state[l].silent = SILENT_LIMIT then
        retire_llid(l);
      end;
    case L_RETIRED:
      reg_state[l].silent := reg_state[l].silent + 1;
      if reg_state[l].silent = QUARANTINE then
        release_llid(l);
      end;
    else
    endswitch;
    polled[l] := false;
  end;
  discovery := false;

  -- ONU timers
  for q : Port do
    switch onu[q].state
    case ONU_WAIT_REGISTER, ONU_WAIT_GRANT:
      onu[q].state := ONU_IDLE;
      undefine onu[q].llid;
    case ONU_REGISTERED:
      onu[q].watchdog := onu[q].watchdog + 1;
      if onu[q].watchdog = ONU_TIMEOUT then
        onu[q].state := ONU_IDLE;
        undefine onu[q].llid;
        undefine onu[q].watchdog;
      end;
    else
    endswitch;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

procedure place_departed(m : Mac; l : Llid; where : Place);
begin
  address[where].valid := true;
  address[where].mac := m;
  address[where].llid := l;
  reg_state[l].state := L_RETIRED;
  reg_state[l].place := where;
  reg_state[l].silent := QUARANTINE - 1;
  reg_state[l].second := false;
end;

-- Each start fills the four places of MAC 0 with MACs 1 to 4 on LLIDs 2, 3, 4
-- and 1 (place = index x 2 + way), quarantined in their last epoch.  MAC 0's
-- first search ends at the move bound in start 1 (movers 1, 3 and 2) and at
-- the closed MAC 1 in start 2.  In both the second search moves MAC 4 to
-- index 2 and places MAC 0 at (way 1, index 1).  In start 3 both searches end
-- without a place.  The entries are released at the first epoch, because a
-- longer stay repeats the same searches on the same tables and multiplies the
-- states.
ruleset start : 1..3 do
  startstate
  begin
    for p : Port do
      onu[p].state := ONU_IDLE;
      undefine onu[p].llid;
      undefine onu[p].watchdog;
      down[p].count := 0;
      undefine down[p].entry;
      up[p].count := 0;
      undefine up[p].entry;
    end;
    for w : Place do
      address[w].valid := false;
      undefine address[w].mac;
      undefine address[w].llid;
    end;
    for l : Llid do
      reg_state[l].state := L_FREE;
      undefine reg_state[l].place;
      undefine reg_state[l].silent;
      undefine reg_state[l].second;
      undefine residual[l];
      polled[l] := false;
    end;
    discovery := false;
    queue_count := 0;
    undefine queue;
    busy := false;
    undefine work;

    if start = 1 then
      place_departed(1, 2, 0);
      place_departed(3, 4, 1);
      place_departed(2, 3, 2);
      place_departed(4, 1, 3);
    elsif start = 2 then
      place_departed(2, 3, 0);
      place_departed(1, 2, 1);
      place_departed(3, 4, 2);
      place_departed(4, 1, 3);
    else
      place_departed(2, 3, 0);
      place_departed(1, 2, 1);
      place_departed(4, 1, 2);
      place_departed(3, 4, 3);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "table place and LLID point at each other"
  (forall a : Place do
     !address[a].valid
     | (reg_state[address[a].llid].state != L_FREE & reg_state[address[a].llid].place = a)
   end)
  & (forall l : Llid do
     reg_state[l].state = L_FREE
     | (address[reg_state[l].place].valid & address[reg_state[l].place].llid = l)
   end);

invariant "one place per MAC"
  forall a : Place do forall b : Place do
    a = b | !address[a].valid | !address[b].valid | address[a].mac != address[b].mac
  end end;

invariant "one ONU per LLID"
  forall p : Port do forall q : Port do
    p = q
    | !(onu[p].state = ONU_WAIT_GRANT | onu[p].state = ONU_REGISTERED)
    | !(onu[q].state = ONU_WAIT_GRANT | onu[q].state = ONU_REGISTERED)
    | onu[p].llid != onu[q].llid
  end end;

invariant "a registered ONU holds its own LLID at the OLT"
  forall p : Port do
    onu[p].state != ONU_REGISTERED
    | (reg_state[onu[p].llid].state != L_FREE
       & address[reg_state[onu[p].llid].place].mac = onu_mac(p))
  end;

invariant "the OLT and the ONU name the same LLID"
  forall p : Port do forall l : Llid do
    onu[p].state != ONU_REGISTERED
    | reg_state[l].state != L_REGISTERED
    | address[reg_state[l].place].mac != onu_mac(p)
    | onu[p].llid = l
  end end;

invariant "residual belongs to the LLID's owner"
  forall l : Llid do
    isundefined(residual[l])
    | reg_state[l].state = L_FREE
    | address[reg_state[l].place].mac = residual[l]
  end;

liveness "every ONU can register"
  forall p : Port do
    (onu[p].state = ONU_REGISTERED
       & reg_state[onu[p].llid].state = L_REGISTERED
       & address[reg_state[onu[p].llid].place].mac = onu_mac(p))
  end;

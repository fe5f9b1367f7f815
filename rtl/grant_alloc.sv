// -----------------------------------------------------------------------------
// grant_alloc.sv : two-stage grant placement and next-free time
// -----------------------------------------------------------------------------
module grant_alloc
(
    input  logic        clk,
    input  logic        clk_free,
    input  logic        rst_n,
    input  logic [1:0]  phase,
    input  logic [31:0] now,
    output logic        clk_en,

    // settings
    input  logic [15:0] guard,
    input  logic [15:0] lead,
    input  logic [31:0] book_start,
    input  logic [31:0] book_end,

    // slot A request, valid in the phase-1 cycle
    input  logic        sa_valid,
    input  logic [8:0]  sa_llid,
    input  logic [15:0] sa_len,
    input  logic [15:0] sa_rtt,
    input  logic        sa_rate_10g,
    input  logic [15:0] sa_arrival,

    // slot B request, valid in the phase-3 cycle
    input  logic        sb_valid,
    input  logic [2:0]  sb_kind,
    input  logic [8:0]  sb_llid,
    input  logic [16:0] sb_len,
    input  logic [15:0] sb_rtt,
    input  logic        sb_rate_10g,

    // window table
    output logic        win_active,
    output logic [28:0] win_after_bound,
    output logic [28:0] win_room_bound,
    output logic [17:0] win_gap_need,
    input  logic        win_use_candidate,
    input  logic [31:0] win_end,
    input  logic        win_full,
    input  logic        win_last_free,
    output logic        win_insert,
    output logic [28:0] win_insert_start,
    output logic [31:0] win_insert_end,

    // placed descriptor to gate_build
    output logic        place_valid,
    output logic [2:0]  place_kind,
    output logic [8:0]  place_llid,
    output logic [31:0] place_start,
    output logic [15:0] place_length,
    output logic [15:0] place_rtt,
    output logic        place_rate_10g,

    // u_grant_hist writes: slot B at phase 1, slot A at phase 3
    output logic        al_gh_req,
    output logic [8:0]  al_gh_addr,
    output logic [63:0] al_gh_wdata,
    output logic [63:0] al_gh_wmask,

    // returns to grant_merge, booking result, poll hold-off
    output logic        alloc_release,
    output logic        alloc_rg_end,
    output logic        book_done,
    output logic        book_refused,
    output logic        nf_far,

    output logic        ev_grant_refused,
    output logic        ev_poll_sent,
    output logic        ev_book_refused,
    output logic        ev_disc_skipped
);

    localparam logic [2:0] KIND_REPORT     = 3'd0;
    localparam logic [2:0] KIND_POLL       = 3'd1;
    localparam logic [2:0] KIND_REGISTER   = 3'd2;
    localparam logic [2:0] KIND_DISCOVERY  = 3'd3;
    localparam logic [2:0] KIND_DEREGISTER = 3'd4;
    localparam logic [2:0] KIND_BOOKING    = 3'd5;

    localparam logic [31:0] HORIZON = 32'h0400_0000;

    // Time a lies before time b, modulo 2^32.
    function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
        return signed'(a - b) < 32'sd0;
    endfunction

    // ---------------------------------------------------------------------------
    // Next-free time, on the free-running clock
    // ---------------------------------------------------------------------------
    logic [31:0] next_free;
    logic        next_free_loaded;
    logic [31:0] now_plus_lead;
    logic [31:0] horizon;
    logic        next_free_later;
    logic [31:0] grant_candidate;
    logic        move_next_free;
    logic [31:0] placed_next_free;
    logic [15:0] lead_last;

    // The NF raise that ends a slot B takes the LEAD of its stage A, one edge
    // earlier, so that a write between the two cannot mix two values.
    always_ff @(posedge clk_free) begin
        lead_last     <= lead;
        now_plus_lead <= now + {16'd0, (phase == 2'd3) ? lead_last : lead};
    end

    assign horizon         = now + HORIZON;
    assign next_free_later = ~earlier(next_free, now_plus_lead);
    assign grant_candidate = next_free_later ? next_free : now_plus_lead;

    // Every phase-0 edge ends a slot B, so NF is raised there whether or not
    // the slot held a request. The first edge after reset loads the time.
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            next_free_loaded <= 1'b0;
            nf_far           <= 1'b0;
        end else begin
            next_free_loaded <= 1'b1;
            nf_far           <= next_free_loaded & earlier(horizon, next_free);
        end
    end

    always_ff @(posedge clk_free) begin
        if (!next_free_loaded) begin
            next_free <= now;
        end else if (move_next_free) begin
            next_free <= placed_next_free;
        end else if (phase == 2'd0) begin
            next_free <= grant_candidate;
        end
    end

    // ---------------------------------------------------------------------------
    // Stage A: request select and window bounds
    // ---------------------------------------------------------------------------
    logic        request_valid;
    logic        request_booking;
    logic [2:0]  request_kind;
    logic [8:0]  request_llid;
    logic [16:0] request_reserve;
    logic [15:0] request_rtt;
    logic        request_rate_10g;
    logic [31:0] guard_time;
    logic [31:0] reserve_time;

    assign request_valid    = phase[0] & (phase[1] ? sb_valid : sa_valid);
    assign request_kind     = phase[1] ? sb_kind : KIND_REPORT;
    assign request_booking  = phase[1] & (sb_kind == KIND_BOOKING);
    assign request_llid     = phase[1] ? sb_llid : sa_llid;
    assign request_reserve  = phase[1] ? sb_len : {1'b0, sa_len};
    assign request_rtt      = phase[1] ? sb_rtt : sa_rtt;
    assign request_rate_10g = phase[1] ? sb_rate_10g : sa_rate_10g;
    assign guard_time       = {16'd0, guard};
    assign reserve_time     = {15'd0, request_reserve};

    // The bounds are formed from NF and from now + LEAD side by side and
    // picked afterwards, so the per-entry compares do not wait for the later
    // of the two and an adder in series. The table orders times by their low
    // 29 bits.
    logic [28:0] free_after_bound;
    logic [28:0] lead_after_bound;
    logic [31:0] free_room_bound;
    logic [31:0] lead_room_bound;
    logic [28:0] book_after_bound;
    logic [28:0] book_room_bound;
    logic [31:0] grant_room_bound;

    assign free_after_bound = next_free[28:0] - guard_time[28:0];
    assign lead_after_bound = now_plus_lead[28:0] - guard_time[28:0];
    assign free_room_bound  = next_free + reserve_time + guard_time;
    assign lead_room_bound  = now_plus_lead + reserve_time + guard_time;
    assign book_after_bound = book_start[28:0] - guard_time[28:0];
    assign book_room_bound  = book_end[28:0] + guard_time[28:0];
    assign grant_room_bound = next_free_later ? free_room_bound : lead_room_bound;

    always_comb begin
        if (request_booking) begin
            win_after_bound = book_after_bound;
            win_room_bound  = book_room_bound;
        end else if (next_free_later) begin
            win_after_bound = free_after_bound;
            win_room_bound  = grant_room_bound[28:0];
        end else begin
            win_after_bound = lead_after_bound;
            win_room_bound  = grant_room_bound[28:0];
        end
    end

    logic [17:0] length_guard;
    logic [31:0] candidate;
    logic [31:0] candidate_end;
    logic [31:0] length_horizon;
    logic [31:0] gap_horizon;
    logic        candidate_beyond;
    logic        book_bad;

    assign length_guard   = {1'b0, request_reserve} + {2'd0, guard};
    assign win_gap_need   = {1'b0, request_reserve} + {1'b0, guard, 1'b0};
    assign candidate      = request_booking ? book_start : grant_candidate;
    assign candidate_end  = request_booking ? book_end : grant_candidate + reserve_time;
    assign length_horizon = horizon - reserve_time;
    assign gap_horizon    = length_horizon - guard_time;

    // A grant at C is beyond the horizon when C + L lies after now + 2^26.
    assign candidate_beyond = earlier(length_horizon, grant_candidate);

    assign book_bad = ~earlier(book_start, book_end) | earlier(horizon, book_end) | earlier(book_start, grant_candidate);

    // ---------------------------------------------------------------------------
    // Stage A registers
    // ---------------------------------------------------------------------------
    logic        lookup_valid;
    logic [2:0]  lookup_kind;
    logic [8:0]  lookup_llid;
    logic [15:0] lookup_length;
    logic [15:0] lookup_rtt;
    logic        lookup_rate_10g;
    logic [15:0] lookup_arrival;
    logic [31:0] lookup_candidate;
    logic [31:0] lookup_candidate_end;
    logic [31:0] lookup_next_free;
    logic [15:0] lookup_guard;
    logic [17:0] lookup_length_guard;
    logic [17:0] lookup_gap_need;
    logic [31:0] lookup_gap_horizon;
    logic        lookup_beyond;
    logic        lookup_book_bad;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= request_valid;
        end
    end

    always_ff @(posedge clk) begin
        lookup_kind          <= request_kind;
        lookup_llid          <= request_llid;
        lookup_length        <= request_reserve[15:0];
        lookup_rtt           <= request_rtt;
        lookup_rate_10g      <= request_rate_10g;
        lookup_arrival       <= sa_arrival;
        lookup_candidate     <= candidate;
        lookup_candidate_end <= candidate_end;
        lookup_next_free     <= grant_room_bound;
        lookup_guard         <= guard;
        lookup_length_guard  <= length_guard;
        lookup_gap_need      <= win_gap_need;
        lookup_gap_horizon   <= gap_horizon;
        lookup_beyond        <= candidate_beyond;
        lookup_book_bad      <= book_bad;
    end

    // ---------------------------------------------------------------------------
    // Stage B: start, next-free time and outcome
    // ---------------------------------------------------------------------------
    logic        is_grant;
    logic        is_discovery;
    logic        is_booking;
    logic        is_deregister;
    logic [31:0] gap_start;
    logic [31:0] gap_stop;
    logic [31:0] gap_next_free;
    logic        gap_beyond;
    logic [31:0] placed_start;
    logic [31:0] placed_stop;
    logic        beyond;
    logic        grant_placed;
    logic        discovery_placed;
    logic        discovery_skipped;
    logic        booking_refused;
    logic        refused;

    assign is_grant      = (lookup_kind == KIND_REPORT) | (lookup_kind == KIND_POLL) | (lookup_kind == KIND_REGISTER);
    assign is_discovery  = lookup_kind == KIND_DISCOVERY;
    assign is_booking    = lookup_kind == KIND_BOOKING;
    assign is_deregister = lookup_kind == KIND_DEREGISTER;

    // GUARD is taken from stage A with the other sums, so that a write between
    // the two stages cannot place the start and NF with different values.
    assign gap_start     = win_end + {16'd0, lookup_guard};
    assign gap_stop      = win_end + {14'd0, lookup_length_guard};
    assign gap_next_free = win_end + {14'd0, lookup_gap_need};
    assign gap_beyond    = earlier(lookup_gap_horizon, win_end);

    assign placed_start     = win_use_candidate ? lookup_candidate : gap_start;
    assign placed_stop      = win_use_candidate ? lookup_candidate_end : gap_stop;
    assign placed_next_free = win_use_candidate ? lookup_next_free : gap_next_free;
    assign beyond           = win_use_candidate ? lookup_beyond : gap_beyond;

    assign discovery_skipped = is_discovery & win_full;
    assign grant_placed      = is_grant & ~beyond;
    assign discovery_placed  = is_discovery & ~win_full & ~beyond;
    assign booking_refused   = is_booking & (lookup_book_bad | ~win_use_candidate | win_last_free);
    assign refused           = (is_grant | (is_discovery & ~win_full)) & beyond;

    assign move_next_free   = lookup_valid & grant_placed;
    assign win_insert       = lookup_valid & (discovery_placed | (is_booking & ~booking_refused));
    assign win_insert_start = placed_start[28:0];
    assign win_insert_end   = placed_stop;
    assign win_active       = request_valid | (lookup_valid & (is_discovery | is_booking));

    // ---------------------------------------------------------------------------
    // Stage B registers
    // ---------------------------------------------------------------------------
    logic        result_valid;
    logic        history_write;
    logic        history_arrival;
    logic [15:0] place_arrival;
    logic        history_kind;

    // Registration grants leave the history word as reg_ctrl cleared it.
    assign history_kind = (lookup_kind == KIND_REPORT) | (lookup_kind == KIND_POLL);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid     <= 1'b0;
            place_valid      <= 1'b0;
            history_write    <= 1'b0;
            history_arrival  <= 1'b0;
            alloc_release    <= 1'b0;
            alloc_rg_end     <= 1'b0;
            book_done        <= 1'b0;
            book_refused     <= 1'b0;
            ev_grant_refused <= 1'b0;
            ev_poll_sent     <= 1'b0;
            ev_book_refused  <= 1'b0;
            ev_disc_skipped  <= 1'b0;
        end else begin
            result_valid     <= lookup_valid;
            place_valid      <= lookup_valid & (grant_placed | discovery_placed | is_deregister);
            history_write    <= lookup_valid & grant_placed & history_kind;
            history_arrival  <= lookup_valid & (lookup_kind == KIND_REPORT);
            alloc_release    <= lookup_valid & (refused | discovery_skipped);
            alloc_rg_end     <= lookup_valid & (lookup_kind == KIND_REGISTER) & beyond;
            book_done        <= lookup_valid & is_booking;
            book_refused     <= lookup_valid & booking_refused;
            ev_grant_refused <= lookup_valid & refused;
            ev_poll_sent     <= lookup_valid & (lookup_kind == KIND_POLL) & ~beyond;
            ev_book_refused  <= lookup_valid & booking_refused;
            ev_disc_skipped  <= lookup_valid & discovery_skipped;
        end
    end

    always_ff @(posedge clk) begin
        place_kind     <= lookup_kind;
        place_llid     <= lookup_llid;
        place_start    <= is_deregister ? 32'd0 : placed_start;
        place_length   <= is_discovery ? lookup_length - lookup_rtt : (is_deregister ? 16'd0 : lookup_length);
        place_rtt      <= (is_discovery | is_deregister) ? 16'd0 : lookup_rtt;
        place_rate_10g <= lookup_rate_10g;
        place_arrival  <= lookup_arrival;
    end

    assign al_gh_req   = history_write;
    assign al_gh_addr  = place_llid;
    assign al_gh_wdata = {place_start, place_length, place_arrival};
    assign al_gh_wmask = {48'hFFFF_FFFF_FFFF, {16{history_arrival}}};

    assign clk_en = sa_valid | sb_valid | lookup_valid | result_valid;

    // ---------------------------------------------------------------------------
    // Invariants
    // ---------------------------------------------------------------------------
    start_after_candidate: assert property (@(posedge clk) !(lookup_valid && (grant_placed || discovery_placed))
                                                          || !earlier(placed_start, lookup_candidate));
    insert_in_slot_b:      assert property (@(posedge clk) !win_insert || phase == 2'd0);

endmodule

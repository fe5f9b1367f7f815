// -----------------------------------------------------------------------------
// resv_windows.sv : sorted reserved window table and placement compares
// -----------------------------------------------------------------------------
module resv_windows #(
    parameter int RESERVED_WINDOWS = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  phase,
    input  logic [31:0] now,
    output logic        clk_en,

    // stage A operands from grant_alloc
    input  logic        win_active,
    input  logic [28:0] win_after_bound,
    input  logic [28:0] win_room_bound,
    input  logic [17:0] win_gap_need,

    // stage B pick and insert
    output logic        win_use_candidate,
    output logic [31:0] win_end,
    output logic        win_full,
    output logic        win_last_free,
    input  logic        win_insert,
    input  logic [28:0] win_insert_start,
    input  logic [31:0] win_insert_end,

    output logic [5:0]  windows_used
);

    localparam int N = RESERVED_WINDOWS;

    localparam logic [5:0] FULL_COUNT = 6'(N);
    localparam logic [5:0] LAST_COUNT = 6'(N - 1);

    // Every stored time and every bound lies within 2^27 TQ of the current
    // time, because windows and grants end at most 2^26 TQ after it and a
    // window leaves once its end has passed. Signed differences of 29 bits
    // therefore order them exactly, and window starts are kept in 29 bits.
    localparam int ORDER_BITS = 29;

    typedef logic [ORDER_BITS-1:0] order_t;

    // Time a lies before time b.
    function automatic logic earlier(input order_t a, input order_t b);
        order_t difference;
        difference = a - b;
        return difference[ORDER_BITS-1];
    endfunction

    function automatic logic earlier_time(input logic [31:0] a, input logic [31:0] b);
        return signed'(a - b) < 32'sd0;
    endfunction

    // ---------------------------------------------------------------------------
    // Table
    // ---------------------------------------------------------------------------
    // Valid entries are packed from index 0 and sorted by start. Ends are
    // sorted as well because the windows are disjoint.
    logic [N-1:0]       valid;
    logic [N-1:0][28:0] window_start;
    logic [N-1:0][31:0] window_end;
    logic [5:0]         count;

    // ---------------------------------------------------------------------------
    // Stage A: three compares per entry
    // ---------------------------------------------------------------------------
    // The bounds from grant_alloc already hold the guard, so the table keeps
    // plain start and end times and a change of GUARD needs no table update.
    logic [N-1:0] ends_after;
    logic [N-1:0] room_before;
    logic [N-1:0] gap_fits;

    for (genvar i = 0; i < N; i++) begin : g_compare
        assign ends_after[i]  = valid[i] & earlier(win_after_bound, window_end[i][28:0]);
        assign room_before[i] = valid[i] & ~earlier(window_start[i], win_room_bound);

        if (i < N - 1) begin : g_gap
            order_t gap;
            logic   gap_large;

            assign gap         = window_start[i+1] - window_end[i][28:0];
            assign gap_large   = |gap[28:18];
            assign gap_fits[i] = valid[i] & (~valid[i+1] | gap_large | (gap[17:0] >= win_gap_need));
        end else begin : g_last
            assign gap_fits[i] = valid[i];
        end
    end

    logic [N-1:0] ends_after_q;
    logic [N-1:0] room_before_q;
    logic [N-1:0] gap_fits_q;

    always_ff @(posedge clk) begin
        ends_after_q  <= ends_after;
        room_before_q <= room_before;
        gap_fits_q    <= gap_fits;
    end

    // ---------------------------------------------------------------------------
    // Stage B: first entry j after C, first fitting gap m from j on
    // ---------------------------------------------------------------------------
    logic [N-1:0] from_first;
    logic [N-1:0] first_after;
    logic [N-1:0] gap_candidates;
    logic [N-2:0] gap_seen;
    logic [N-1:0] gap_first;
    logic         found;
    logic         room_ok;

    for (genvar i = 0; i < N; i++) begin : g_prefix
        assign from_first[i] = |ends_after_q[i:0];
    end

    for (genvar i = 0; i < N - 1; i++) begin : g_gap_prefix
        assign gap_seen[i] = |gap_candidates[i:0];
    end

    assign first_after    = ends_after_q & ~{from_first[N-2:0], 1'b0};
    assign gap_candidates = from_first & gap_fits_q;
    assign gap_first      = gap_candidates & ~{gap_seen, 1'b0};

    assign found             = from_first[N-1];
    assign room_ok           = |(first_after & room_before_q);
    assign win_use_candidate = ~found | room_ok;

    for (genvar b = 0; b < 32; b++) begin : g_end_bit
        logic [N-1:0] column;

        for (genvar i = 0; i < N; i++) begin : g_entry
            assign column[i] = window_end[i][b];
        end

        assign win_end[b] = |(column & gap_first);
    end

    // ---------------------------------------------------------------------------
    // Expiry and insert position
    // ---------------------------------------------------------------------------
    // Expiry removes entry 0 at the end of a slot B once its end has passed.
    // Several windows can pass together only when they are shorter than a
    // frame, and they then leave over consecutive frames.
    logic       expire;
    logic       insert;
    logic [5:0] count_kept;

    assign expire     = (phase == 2'd0) & valid[0] & ~earlier_time(now, window_end[0]);
    assign insert     = win_insert;
    assign count_kept = count - {5'd0, expire};

    assign win_full      = count_kept == FULL_COUNT;
    assign win_last_free = count_kept >= LAST_COUNT;

    // Place index N appends after the last valid entry.
    logic [N:0]   first_free;
    logic [N:0]   place;
    logic [N-1:0] target;

    assign first_free[0] = ~valid[0];
    for (genvar i = 1; i < N; i++) begin : g_free
        assign first_free[i] = valid[i-1] & ~valid[i];
    end
    assign first_free[N] = valid[N-1];

    always_comb begin
        if (!win_use_candidate) begin
            place = {gap_first, 1'b0};
        end else if (found) begin
            place = {1'b0, first_after};
        end else begin
            place = first_free;
        end
    end

    // With an expiry in the same update every kept entry moves down by one,
    // so the new window lands one place lower.
    assign target = expire ? (place[N:1] | {{(N-1){1'b0}}, place[0]}) : place[N-1:0];

    // ---------------------------------------------------------------------------
    // Table update
    // ---------------------------------------------------------------------------
    logic [N-1:0] take_new;
    logic [N-1:0] take_next;
    logic [N-1:0] next_valid;

    for (genvar i = 0; i < N; i++) begin : g_move
        logic below;

        assign below        = ~|target[i:0];
        assign take_new[i]  = insert & target[i];
        assign take_next[i] = expire & (~insert | below);

        if (i == 0) begin : g_head
            assign next_valid[i] = take_new[i] | (take_next[i] ? valid[i+1] : valid[i]);

            always_ff @(posedge clk) begin
                if (take_new[i]) begin
                    window_start[i] <= win_insert_start;
                    window_end[i]   <= win_insert_end;
                end else if (take_next[i]) begin
                    window_start[i] <= window_start[i+1];
                    window_end[i]   <= window_end[i+1];
                end
            end
        end else if (i == N - 1) begin : g_tail
            logic take_prev;

            assign take_prev     = ~expire & insert & ~below & ~target[i];
            assign next_valid[i] = take_new[i] | (~take_next[i] & (take_prev ? valid[i-1] : valid[i]));

            always_ff @(posedge clk) begin
                if (take_new[i]) begin
                    window_start[i] <= win_insert_start;
                    window_end[i]   <= win_insert_end;
                end else if (take_prev) begin
                    window_start[i] <= window_start[i-1];
                    window_end[i]   <= window_end[i-1];
                end
            end
        end else begin : g_body
            logic take_prev;

            assign take_prev     = ~expire & insert & ~below & ~target[i];
            assign next_valid[i] = take_new[i] | (take_next[i] ? valid[i+1] : (take_prev ? valid[i-1] : valid[i]));

            always_ff @(posedge clk) begin
                if (take_new[i]) begin
                    window_start[i] <= win_insert_start;
                    window_end[i]   <= win_insert_end;
                end else if (take_next[i]) begin
                    window_start[i] <= window_start[i+1];
                    window_end[i]   <= window_end[i+1];
                end else if (take_prev) begin
                    window_start[i] <= window_start[i-1];
                    window_end[i]   <= window_end[i-1];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            count <= '0;
        end else begin
            valid <= next_valid;
            count <= count_kept + {5'd0, insert};
        end
    end

    // The table changes only on an insert or an expiry, and the compare
    // registers load only behind a request, so the clock is enabled for those
    // cycles alone. An insert is announced by win_active in its stage B.
    assign windows_used = count;
    assign clk_en       = win_active | expire;

    // ---------------------------------------------------------------------------
    // Invariants
    // ---------------------------------------------------------------------------
    table_count: assert property (@(posedge clk) count == 6'($countones(valid)));
    insert_slot: assert property (@(posedge clk) !insert || phase == 2'd0);
    insert_room: assert property (@(posedge clk) !insert || count_kept < FULL_COUNT);

    for (genvar i = 0; i < N; i++) begin : g_check
        order_t      length;
        logic [31:0] end_offset;
        order_t      start_offset;

        assign length       = window_end[i][28:0] - window_start[i];
        assign end_offset   = window_end[i] - now + 32'h0800_0000;
        assign start_offset = window_start[i] - now[28:0] + 29'h0800_0000;

        // A discovery window may be empty, since DISC_LENGTH and DISC_RTT
        // may both be 0.
        window_order: assert property (@(posedge clk) !valid[i] || !length[ORDER_BITS-1]);

        // range on which the 29-bit compares rely
        window_range: assert property (@(posedge clk) !valid[i] || (end_offset < 32'h1000_0000 && start_offset < 29'h1000_0000));

        if (i < N - 1) begin : g_pair
            packed_valid: assert property (@(posedge clk) !valid[i+1] || valid[i]);
            disjoint:     assert property (@(posedge clk) !valid[i+1] || !earlier(window_start[i+1], window_end[i][28:0]));
        end
    end

endmodule

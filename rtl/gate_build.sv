// -----------------------------------------------------------------------------
// gate_build.sv : transmit queue, ONU time base and late drop
// -----------------------------------------------------------------------------
module gate_build
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic [31:0]  now,
    input  logic [15:0]  onu_min_lead,
    output logic         clk_en,

    // placed descriptor from grant_alloc, held for the cycle after stage B
    input  logic         place_valid,
    input  logic [2:0]   place_kind,
    input  logic [8:0]   place_llid,
    input  logic [31:0]  place_start,
    input  logic [15:0]  place_length,
    input  logic [15:0]  place_rtt,
    input  logic         place_rate_10g,

    // MAC address of the one registration descriptor in flight
    input  logic [47:0]  rg_mac,

    // MAC transmit
    output logic         tx_valid,
    input  logic         tx_ready,
    output logic [127:0] tx_data,

    // returns to grant_merge
    output logic         gate_release,
    output logic         gate_rg_end,

    output logic         ev_gate_sent,
    output logic         ev_gate_late
);

    localparam logic [2:0] KIND_REPORT     = 3'd0;
    localparam logic [2:0] KIND_POLL       = 3'd1;
    localparam logic [2:0] KIND_REGISTER   = 3'd2;
    localparam logic [2:0] KIND_DISCOVERY  = 3'd3;
    localparam logic [2:0] KIND_DEREGISTER = 3'd4;

    localparam logic [3:0]  TYPE_GATE      = 4'h2;
    localparam logic [3:0]  TYPE_REGISTER  = 4'h5;
    localparam logic [15:0] DISCOVERY_LLID = 16'h7FFE;

    localparam int DEPTH = 8;

    // Time a lies before time b, modulo 2^32.
    function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
        return signed'(a - b) < 32'sd0;
    endfunction

    // ---------------------------------------------------------------------------
    // Queue
    // ---------------------------------------------------------------------------
    // Entries keep the OLT start and the round-trip time, so the late check
    // and the ONU time base are both formed once, at the queue head.
    logic [DEPTH-1:0][2:0]  queue_kind;
    logic [DEPTH-1:0][8:0]  queue_llid;
    logic [DEPTH-1:0][31:0] queue_start;
    logic [DEPTH-1:0][15:0] queue_length;
    logic [DEPTH-1:0][15:0] queue_rtt;
    logic [DEPTH-1:0]       queue_rate_10g;
    logic [2:0]             write_index;
    logic [2:0]             read_index;
    logic [3:0]             used;

    logic        head_valid;
    logic        tx_free;
    logic        take;
    logic        late;
    logic        tx_load;
    logic        drop;
    logic        enqueue;
    logic        dequeue;

    // candidate for the transmit register: queue head, else the new descriptor
    logic        candidate_valid;
    logic [2:0]  candidate_kind;
    logic [8:0]  candidate_llid;
    logic [31:0] candidate_start;
    logic [15:0] candidate_length;
    logic [15:0] candidate_rtt;
    logic        candidate_rate_10g;
    logic [31:0] late_bound;

    assign head_valid      = used != 4'd0;
    assign candidate_valid = head_valid | place_valid;

    always_comb begin
        if (head_valid) begin
            candidate_kind     = queue_kind[read_index];
            candidate_llid     = queue_llid[read_index];
            candidate_start    = queue_start[read_index];
            candidate_length   = queue_length[read_index];
            candidate_rtt      = queue_rtt[read_index];
            candidate_rate_10g = queue_rate_10g[read_index];
        end else begin
            candidate_kind     = place_kind;
            candidate_llid     = place_llid;
            candidate_start    = place_start;
            candidate_length   = place_length;
            candidate_rtt      = place_rtt;
            candidate_rate_10g = place_rate_10g;
        end
    end

    // ---------------------------------------------------------------------------
    // Late drop
    // ---------------------------------------------------------------------------
    assign late_bound = now + {16'd0, onu_min_lead};
    assign late       = (candidate_kind != KIND_DEREGISTER) & earlier(candidate_start, late_bound);

    assign tx_free = ~tx_valid | tx_ready;
    assign take    = tx_free & candidate_valid;
    assign tx_load = take & ~late;
    assign drop    = take & late;
    assign dequeue = take & head_valid;
    assign enqueue = place_valid & (head_valid | ~tx_free);

    always_ff @(posedge clk) begin
        if (enqueue) begin
            queue_kind[write_index]     <= place_kind;
            queue_llid[write_index]     <= place_llid;
            queue_start[write_index]    <= place_start;
            queue_length[write_index]   <= place_length;
            queue_rtt[write_index]      <= place_rtt;
            queue_rate_10g[write_index] <= place_rate_10g;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            used        <= '0;
        end else begin
            write_index <= write_index + {2'd0, enqueue};
            read_index  <= read_index + {2'd0, dequeue};
            used        <= used + {3'd0, enqueue} - {3'd0, dequeue};
        end
    end

    // ---------------------------------------------------------------------------
    // Transmit register
    // ---------------------------------------------------------------------------
    logic [2:0]  tx_kind;
    logic [8:0]  tx_llid;
    logic [31:0] tx_start;
    logic [15:0] tx_length;
    logic        tx_rate_10g;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_valid <= 1'b0;
        end else begin
            tx_valid <= tx_load | (tx_valid & ~tx_ready);
        end
    end

    always_ff @(posedge clk) begin
        if (tx_load) begin
            tx_kind     <= candidate_kind;
            tx_llid     <= candidate_llid;
            tx_start    <= candidate_start - {16'd0, candidate_rtt};
            tx_length   <= candidate_length;
            tx_rate_10g <= candidate_rate_10g;
        end
    end

    // ---------------------------------------------------------------------------
    // Descriptor format
    // ---------------------------------------------------------------------------
    logic        is_register;
    logic        is_deregister;
    logic        is_discovery;
    logic        force_report;
    logic [1:0]  kind_field;
    logic [11:0] flags;
    logic [15:0] llid_field;
    logic [47:0] mac_field;

    assign is_deregister = tx_kind == KIND_DEREGISTER;
    assign is_register   = (tx_kind == KIND_REGISTER) | is_deregister;
    assign is_discovery  = tx_kind == KIND_DISCOVERY;
    assign force_report  = (tx_kind == KIND_REPORT) | (tx_kind == KIND_POLL);
    assign kind_field    = is_deregister ? 2'd2 : tx_kind[1:0];
    assign flags         = {6'd0, is_deregister, tx_rate_10g, kind_field, force_report, is_discovery};
    assign llid_field    = is_discovery ? DISCOVERY_LLID : {7'd0, tx_llid};
    assign mac_field     = is_register ? rg_mac : 48'd0;

    assign tx_data = tx_valid ? {is_register ? TYPE_REGISTER : TYPE_GATE, flags, llid_field, tx_start, tx_length, mac_field}
                              : 128'd0;

    // ---------------------------------------------------------------------------
    // Returns and events
    // ---------------------------------------------------------------------------
    logic candidate_register;

    assign candidate_register = candidate_kind == KIND_REGISTER;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_release <= 1'b0;
            gate_rg_end  <= 1'b0;
            ev_gate_sent <= 1'b0;
            ev_gate_late <= 1'b0;
        end else begin
            gate_release <= take;
            gate_rg_end  <= (drop & candidate_register) | (tx_valid & tx_ready & is_register);
            ev_gate_sent <= tx_valid & tx_ready;
            ev_gate_late <= drop;
        end
    end

    assign clk_en = place_valid | head_valid | tx_valid | gate_release | gate_rg_end | ev_gate_sent | ev_gate_late;

    // ---------------------------------------------------------------------------
    // Invariants
    // ---------------------------------------------------------------------------
    queue_room: assert property (@(posedge clk) !enqueue || used < 4'(DEPTH));
    queue_size: assert property (@(posedge clk) used <= 4'(DEPTH));

endmodule

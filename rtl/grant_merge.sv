// -----------------------------------------------------------------------------
// grant_merge.sv : slot B arbitration and transmit credits
// -----------------------------------------------------------------------------
module grant_merge
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  phase,
    output logic        clk_en,

    // settings
    input  logic [15:0] disc_length,
    input  logic [15:0] disc_rtt,

    // receive credits
    output logic        credit_ok,
    input  logic        rx_accept,
    input  logic        credit_release,

    // registration and deregistration messages
    input  logic        rg_req_valid,
    output logic        rg_req_ready,
    input  logic        rg_req_kind,
    input  logic [8:0]  rg_req_llid,
    input  logic [15:0] rg_req_len,
    input  logic [15:0] rg_req_rtt,
    input  logic        rg_req_rate_10g,
    input  logic [47:0] rg_req_mac,

    // discovery windows
    input  logic        disc_req_valid,
    output logic        disc_req_ready,

    // software window booking
    input  logic        book_req,

    // polls
    input  logic        poll_claim,
    output logic        poll_claim_ok,
    input  logic        poll_valid,
    input  logic [8:0]  poll_llid,
    input  logic [15:0] poll_len,
    input  logic [15:0] poll_rtt,
    input  logic        poll_rate_10g,

    // slot B request, valid in the phase-3 cycle
    output logic        sb_valid,
    output logic [2:0]  sb_kind,
    output logic [8:0]  sb_llid,
    output logic [16:0] sb_len,
    output logic [15:0] sb_rtt,
    output logic        sb_rate_10g,

    // MAC address of the registration descriptor in flight
    output logic [47:0] rg_mac,

    // credit and MAC returns
    input  logic        alloc_release,
    input  logic        alloc_rg_end,
    input  logic        gate_release,
    input  logic        gate_rg_end
);

    localparam logic [2:0] KIND_POLL       = 3'd1;
    localparam logic [2:0] KIND_REGISTER   = 3'd2;
    localparam logic [2:0] KIND_DISCOVERY  = 3'd3;
    localparam logic [2:0] KIND_DEREGISTER = 3'd4;
    localparam logic [2:0] KIND_BOOKING    = 3'd5;

    localparam logic [3:0] CREDITS = 4'd8;

    localparam logic [1:0] CLAIM_IDLE = 2'd0;
    localparam logic [1:0] CLAIM_WAIT = 2'd1;
    localparam logic [1:0] CLAIM_TURN = 2'd2;

    logic [3:0] credits;
    logic [1:0] claim_state;
    logic       rg_busy;
    logic       book_armed;

    // ---------------------------------------------------------------------------
    // Slot B arbitration
    // ---------------------------------------------------------------------------
    // A claimed poll owns the slot B of the frame after its claim. Otherwise
    // the highest pending request takes the slot, and a lower one waits even
    // while the higher one waits for a credit or for the MAC register.
    logic load_slot;
    logic poll_turn;
    logic credit_free;
    logic book_pending;
    logic take_rg;
    logic take_disc;
    logic take_book;
    logic take_poll;
    logic cancel_poll;
    logic claim_taken;

    assign load_slot    = phase == 2'd2;
    assign poll_turn    = claim_state == CLAIM_TURN;
    assign credit_free  = credits != 4'd0;
    assign book_pending = book_req & book_armed;

    assign take_rg     = load_slot & ~poll_turn & rg_req_valid & credit_free & ~rg_busy;
    assign take_disc   = load_slot & ~poll_turn & ~rg_req_valid & disc_req_valid & credit_free;
    assign take_book   = load_slot & ~poll_turn & ~rg_req_valid & ~disc_req_valid & book_pending;
    assign take_poll   = load_slot & poll_turn & poll_valid;
    assign cancel_poll = load_slot & poll_turn & ~poll_valid;

    assign rg_req_ready   = take_rg;
    assign disc_req_ready = take_disc;

    // One credit is left for the receive port, which may accept in the same
    // phase-0 cycle.
    assign poll_claim_ok = (phase == 2'd0) & (claim_state == CLAIM_IDLE) & ~rg_req_valid & ~disc_req_valid
                         & ~book_pending & (credits >= 4'd2);
    assign claim_taken   = poll_claim & poll_claim_ok;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            claim_state <= CLAIM_IDLE;
        end else if (claim_taken) begin
            claim_state <= CLAIM_WAIT;
        end else if (load_slot && claim_state == CLAIM_WAIT) begin
            claim_state <= CLAIM_TURN;
        end else if (load_slot) begin
            claim_state <= CLAIM_IDLE;
        end
    end

    // ---------------------------------------------------------------------------
    // Slot B register
    // ---------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sb_valid <= 1'b0;
        end else begin
            sb_valid <= take_rg | take_disc | take_book | take_poll;
        end
    end

    always_ff @(posedge clk) begin
        if (take_rg) begin
            sb_kind     <= rg_req_kind ? KIND_DEREGISTER : KIND_REGISTER;
            sb_llid     <= rg_req_llid;
            sb_len      <= {1'b0, rg_req_len};
            sb_rtt      <= rg_req_rtt;
            sb_rate_10g <= rg_req_rate_10g;
        end else if (take_disc) begin
            // A discovery request carries DISC_RTT in its RTT field, so that
            // the GATE announces the placed length less DISC_RTT.
            sb_kind     <= KIND_DISCOVERY;
            sb_llid     <= '0;
            sb_len      <= {1'b0, disc_length} + {1'b0, disc_rtt};
            sb_rtt      <= disc_rtt;
            sb_rate_10g <= 1'b0;
        end else if (take_book) begin
            sb_kind     <= KIND_BOOKING;
            sb_llid     <= '0;
            sb_len      <= '0;
            sb_rtt      <= '0;
            sb_rate_10g <= 1'b0;
        end else begin
            sb_kind     <= KIND_POLL;
            sb_llid     <= poll_llid;
            sb_len      <= {1'b0, poll_len};
            sb_rtt      <= poll_rtt;
            sb_rate_10g <= poll_rate_10g;
        end
    end

    // ---------------------------------------------------------------------------
    // Registration MAC and booking handshake
    // ---------------------------------------------------------------------------
    // Only one registration descriptor is in flight at a time, so its MAC
    // address is held here until it has been handed over, dropped or refused,
    // and the transmit queue carries no MAC field.
    always_ff @(posedge clk) begin
        if (take_rg) begin
            rg_mac <= rg_req_mac;
        end
    end

    // A booking is taken once per rising book_req.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rg_busy    <= 1'b0;
            book_armed <= 1'b1;
        end else begin
            rg_busy    <= take_rg | (rg_busy & ~alloc_rg_end & ~gate_rg_end);
            book_armed <= ~take_book & (book_armed | ~book_req);
        end
    end

    // ---------------------------------------------------------------------------
    // Credits
    // ---------------------------------------------------------------------------
    logic [2:0] credits_taken;
    logic [2:0] credits_returned;

    assign credits_taken    = {2'd0, rx_accept} + {2'd0, claim_taken} + {2'd0, take_rg | take_disc};
    assign credits_returned = {2'd0, credit_release} + {2'd0, alloc_release} + {2'd0, gate_release}
                            + {2'd0, cancel_poll};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= CREDITS;
        end else begin
            credits <= credits + {1'b0, credits_returned} - {1'b0, credits_taken};
        end
    end

    assign credit_ok = credit_free;

    assign clk_en = sb_valid | (credits != CREDITS) | (claim_state != CLAIM_IDLE) | rg_busy | ~book_armed
                  | rx_accept | poll_claim | rg_req_valid | disc_req_valid | book_req;

    // ---------------------------------------------------------------------------
    // Invariants
    // ---------------------------------------------------------------------------
    credit_bound:   assert property (@(posedge clk) credits <= CREDITS);
    credit_enough:  assert property (@(posedge clk) {1'b0, credits_taken} <= credits + {1'b0, credits_returned});
    one_rg_in_flight: assert property (@(posedge clk) !take_rg || !rg_busy);

endmodule

// -----------------------------------------------------------------------------
// rx_ingest.sv : receive descriptor accept and decode
// -----------------------------------------------------------------------------
module rx_ingest
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic [1:0]   phase,
    input  logic         init_done,
    output logic         clk_en,

    // MAC receive
    input  logic         rx_valid,
    output logic         rx_ready,
    // Only flag bit 0 and the low halves of the two times are used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [159:0] rx_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // credits
    input  logic         credit_ok,
    output logic         rx_accept,
    output logic         credit_release,

    // registration queue
    input  logic [2:0]   regq_free,
    output logic         regq_push,
    output logic         regq_type,
    output logic [8:0]   regq_llid,
    output logic [47:0]  regq_mac,
    output logic [15:0]  regq_rtt,
    output logic         regq_rate_10g,
    output logic         regq_ack,

    // u_reg_state and u_sla
    output logic         ing_rs_req,
    output logic         ing_rs_we,
    output logic [8:0]   ing_rs_addr,
    output logic [31:0]  ing_rs_wdata,
    output logic [31:0]  ing_rs_wmask,
    output logic         ing_sla_req,
    output logic [8:0]   ing_sla_addr,
    input  logic [31:0]  rs_rdata,

    // REPORT to the sizer
    output logic         report_ok,
    output logic [8:0]   report_llid,
    output logic [63:0]  report_queues,
    output logic [15:0]  report_rtt,
    output logic [15:0]  report_arrival,

    // REPORT in flight, for the poll
    output logic         rpt_busy_a,
    output logic [8:0]   rpt_llid_a,

    output logic         ev_rx_dropped
);

    localparam logic [1:0] PHASE_0 = 2'd0;
    localparam logic [1:0] PHASE_1 = 2'd1;
    localparam logic [1:0] PHASE_3 = 2'd3;

    localparam logic [3:0] TYPE_REPORT       = 4'h3;
    localparam logic [3:0] TYPE_REGISTER_REQ = 4'h4;
    localparam logic [3:0] TYPE_REGISTER_ACK = 4'h6;

    // u_reg_state word
    localparam int RS_REGISTERED = 31;
    localparam int RS_SILENT_MSB = 28;
    localparam int RS_RTT_MSB    = 25;
    localparam int RS_RTT_LSB    = 10;

    // -------------------------------------------------------------------------
    // Accept slot
    // -------------------------------------------------------------------------
    logic accept;

    assign rx_ready  = (phase == PHASE_0) && init_done && credit_ok && (regq_free != 3'd0);
    assign accept    = rx_valid && rx_ready;
    assign rx_accept = accept;

    // -------------------------------------------------------------------------
    // Descriptor register
    // -------------------------------------------------------------------------
    logic        desc_valid;
    logic        is_report;
    logic        is_req;
    logic        is_ack;
    logic        llid_ok;
    logic        ack_flag;
    logic [8:0]  llid;
    logic [15:0] arrival;
    logic [15:0] timestamp;
    logic [15:0] rtt;
    logic [63:0] payload;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_valid <= 1'b0;
        end else if (accept) begin
            desc_valid <= 1'b1;
        end else if (phase == PHASE_3) begin
            desc_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            is_report <= rx_data[159:156] == TYPE_REPORT;
            is_req    <= rx_data[159:156] == TYPE_REGISTER_REQ;
            is_ack    <= rx_data[159:156] == TYPE_REGISTER_ACK;
            llid_ok   <= rx_data[143:137] == 7'd0;
            ack_flag  <= rx_data[144];
            llid      <= rx_data[136:128];
            arrival   <= rx_data[111:96];
            timestamp <= rx_data[79:64];
            payload   <= rx_data[63:0];
        end
    end

    // Only the low 16 bits of the round-trip time are kept.
    assign rtt = arrival - timestamp;

    // -------------------------------------------------------------------------
    // Registration descriptors, pushed at the end of phase 1
    // -------------------------------------------------------------------------
    assign regq_push     = desc_valid && (phase == PHASE_1) && (is_req || (is_ack && llid_ok));
    assign regq_type     = is_ack;
    assign regq_llid     = llid;
    assign regq_mac      = payload[63:16];
    assign regq_rtt      = rtt;
    assign regq_rate_10g = payload[1];
    assign regq_ack      = ack_flag;

    // -------------------------------------------------------------------------
    // State read at phase 1, silent count and round-trip time write at phase 3
    // -------------------------------------------------------------------------
    logic report_live;

    assign report_live = desc_valid && is_report && llid_ok;
    assign report_ok   = report_live && (phase == PHASE_3) && rs_rdata[RS_REGISTERED];

    assign ing_rs_req   = (report_live && (phase == PHASE_1)) || report_ok;
    assign ing_rs_we    = phase == PHASE_3;
    assign ing_rs_addr  = llid;
    assign ing_sla_req  = report_live && (phase == PHASE_1);
    assign ing_sla_addr = llid;

    always_comb begin
        ing_rs_wdata                           = '0;
        ing_rs_wdata[RS_RTT_MSB:RS_RTT_LSB]    = rtt;
        ing_rs_wmask                           = '0;
        ing_rs_wmask[RS_SILENT_MSB:RS_RTT_LSB] = '1;
    end

    // -------------------------------------------------------------------------
    // Drops and credit return
    // -------------------------------------------------------------------------
    // Every accepted descriptor that does not become a REPORT grant returns its
    // credit here, registration descriptors included.
    logic work_end;

    assign work_end = desc_valid && (phase == PHASE_3) && !report_ok;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_release <= 1'b0;
            ev_rx_dropped  <= 1'b0;
        end else begin
            credit_release <= work_end;
            ev_rx_dropped  <= work_end && !is_req && !(is_ack && llid_ok);
        end
    end

    // -------------------------------------------------------------------------
    // To the sizer and the poll
    // -------------------------------------------------------------------------
    assign report_llid    = llid;
    assign report_queues  = payload;
    assign report_rtt     = rtt;
    assign report_arrival = arrival;

    assign rpt_busy_a = report_live;
    assign rpt_llid_a = llid;

    assign clk_en = accept || desc_valid || credit_release || ev_rx_dropped;

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------
    regq_room: assert property (@(posedge clk) !regq_push || regq_free != 3'd0);

endmodule

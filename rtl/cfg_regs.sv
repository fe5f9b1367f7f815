// -----------------------------------------------------------------------------
// cfg_regs.sv : core registers, counters and indirect table access
// -----------------------------------------------------------------------------
module cfg_regs
(
    input  logic        clk,
    input  logic        rst_n,
    output logic        clk_en,

    // bridge, core side
    input  logic        cr_req,
    input  logic        cr_write,
    // Byte address of a word access, bits 1:0 are zero.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] cr_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] cr_wdata,
    output logic        cr_ack,
    output logic [31:0] cr_rdata,
    output logic        cr_err,

    // settings
    output logic        discovery_enable,
    output logic        poll_enable,
    output logic        sweep_enable,
    output logic [15:0] guard,
    output logic [15:0] lead,
    output logic [15:0] onu_min_lead,
    output logic [15:0] ovh_1g,
    output logic [15:0] ovh_10g,
    output logic [15:0] base_len_1g,
    output logic [15:0] base_len_10g,
    output logic [15:0] reg_length,
    output logic [31:0] disc_period,
    output logic [15:0] disc_length,
    output logic [15:0] disc_rtt,
    output logic [15:0] sweep_frames,
    output logic [2:0]  silent_limit,

    // software window booking
    output logic        book_req,
    output logic [31:0] book_start,
    output logic [31:0] book_end,
    input  logic        book_done,
    input  logic        book_refused,
    input  logic [5:0]  windows_used,

    // events
    input  logic        ev_rx_report,
    input  logic        ev_rx_dropped,
    input  logic        ev_ack_dropped,
    input  logic        ev_gate_sent,
    input  logic        ev_gate_late,
    input  logic        ev_grant_refused,
    input  logic        ev_reg_refused,
    input  logic        ev_reg_completed,
    input  logic        ev_llid_retired,
    input  logic        ev_disc_skipped,
    input  logic        ev_book_refused,
    input  logic        ev_poll_sent,
    output logic        irq,

    // indirect table access through mem_sched
    output logic        cfg_mem_req,
    output logic [2:0]  cfg_mem_table,
    output logic        cfg_mem_we,
    output logic [8:0]  cfg_mem_addr,
    output logic [63:0] cfg_mem_wdata,
    input  logic        cfg_mem_ack,
    input  logic [31:0] rs_rdata,
    input  logic [31:0] sla_rdata,
    input  logic [63:0] qr_rdata,
    input  logic [63:0] gh_rdata,
    input  logic [63:0] aw0_rdata,
    input  logic [63:0] aw1_rdata
);

    localparam logic [2:0] TABLE_REG_STATE  = 3'd0;
    localparam logic [2:0] TABLE_SLA        = 3'd1;
    localparam logic [2:0] TABLE_QUEUE_RPT  = 3'd2;
    localparam logic [2:0] TABLE_GRANT_HIST = 3'd3;
    localparam logic [2:0] TABLE_ADDR_WAY0  = 3'd4;
    localparam logic [2:0] TABLE_ADDR_WAY1  = 3'd5;

    // -------------------------------------------------------------------------
    // Register offsets, word address
    // -------------------------------------------------------------------------
    localparam logic [9:0] ADDR_CTRL           = 10'h004;
    localparam logic [9:0] ADDR_GUARD          = 10'h005;
    localparam logic [9:0] ADDR_LEAD           = 10'h006;
    localparam logic [9:0] ADDR_ONU_MIN_LEAD   = 10'h007;
    localparam logic [9:0] ADDR_OVERHEAD_1G    = 10'h008;
    localparam logic [9:0] ADDR_OVERHEAD_10G   = 10'h009;
    localparam logic [9:0] ADDR_REPORT_TIME    = 10'h00A;
    localparam logic [9:0] ADDR_REG_LENGTH     = 10'h00B;
    localparam logic [9:0] ADDR_DISC_PERIOD    = 10'h00C;
    localparam logic [9:0] ADDR_DISC_LENGTH    = 10'h00D;
    localparam logic [9:0] ADDR_DISC_RTT       = 10'h00E;
    localparam logic [9:0] ADDR_SWEEP          = 10'h00F;
    localparam logic [9:0] ADDR_BOOK_START     = 10'h010;
    localparam logic [9:0] ADDR_BOOK_END       = 10'h011;
    localparam logic [9:0] ADDR_BOOK_CMD       = 10'h012;
    localparam logic [9:0] ADDR_BOOK_STATUS    = 10'h013;
    localparam logic [9:0] ADDR_IND_SELECT     = 10'h014;
    localparam logic [9:0] ADDR_IND_CMD        = 10'h015;
    localparam logic [9:0] ADDR_IND_DATA_LO    = 10'h016;
    localparam logic [9:0] ADDR_IND_DATA_HI    = 10'h017;
    localparam logic [9:0] ADDR_WINDOWS_USED   = 10'h018;
    localparam logic [9:0] ADDR_COUNTER_FIRST  = 10'h020;
    localparam logic [9:0] ADDR_IRQ_STATUS     = 10'h030;
    localparam logic [9:0] ADDR_IRQ_ENABLE     = 10'h031;

    localparam int COUNTERS = 11;

    // -------------------------------------------------------------------------
    // Access decode
    // -------------------------------------------------------------------------
    // cr_req stays high until the edge after cr_ack, so an access starts only
    // while no answer is pending.
    logic       ind_busy;
    logic       start;
    logic       write;
    logic [9:0] word;

    assign start = cr_req && !cr_ack && !ind_busy;
    assign write = start && cr_write;
    assign word  = cr_addr[11:2];

    // -------------------------------------------------------------------------
    // Settings
    // -------------------------------------------------------------------------
    logic [2:0]  ctrl;
    logic [31:0] overhead_1g;
    logic [31:0] overhead_10g;
    logic [15:0] report_time;
    logic [18:0] sweep;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl         <= 3'd0;
            guard        <= 16'h0040;
            lead         <= 16'h0400;
            onu_min_lead <= 16'h0100;
            overhead_1g  <= 32'h0040_2020;
            overhead_10g <= 32'h0080_2020;
            report_time  <= 16'h052A;
            reg_length   <= 16'h0100;
            disc_period  <= 32'h0010_0000;
            disc_length  <= 16'h0400;
            disc_rtt     <= 16'h30D4;
            sweep        <= 19'h7_0400;
            book_start   <= 32'd0;
            book_end     <= 32'd0;
        end else if (write) begin
            case (word)
                ADDR_CTRL:         ctrl         <= cr_wdata[2:0];
                ADDR_GUARD:        guard        <= cr_wdata[15:0];
                ADDR_LEAD:         lead         <= cr_wdata[15:0];
                ADDR_ONU_MIN_LEAD: onu_min_lead <= cr_wdata[15:0];
                ADDR_OVERHEAD_1G:  overhead_1g  <= cr_wdata;
                ADDR_OVERHEAD_10G: overhead_10g <= cr_wdata;
                ADDR_REPORT_TIME:  report_time  <= cr_wdata[15:0];
                ADDR_REG_LENGTH:   reg_length   <= cr_wdata[15:0];
                ADDR_DISC_PERIOD:  disc_period  <= cr_wdata;
                ADDR_DISC_LENGTH:  disc_length  <= cr_wdata[15:0];
                ADDR_DISC_RTT:     disc_rtt     <= cr_wdata[15:0];
                ADDR_SWEEP:        sweep        <= cr_wdata[18:0];
                ADDR_BOOK_START:   book_start   <= cr_wdata;
                ADDR_BOOK_END:     book_end     <= cr_wdata;
                default:           ;
            endcase
        end
    end

    assign discovery_enable = ctrl[0];
    assign poll_enable      = ctrl[1];
    assign sweep_enable     = ctrl[2];
    assign sweep_frames     = sweep[15:0];
    assign silent_limit     = sweep[18:16];

    // -------------------------------------------------------------------------
    // Burst overhead and grant base per rate class
    // -------------------------------------------------------------------------
    // O is laser on + laser off + sync, and the base of a REPORT or poll grant
    // is O + R. Software keeps O + R below 65535. Both are registers, loaded
    // with their fields, so the sizer starts from flip-flops.
    function automatic logic [15:0] overhead_sum(input logic [31:0] fields);
        return {8'd0, fields[7:0]} + {8'd0, fields[15:8]} + fields[31:16];
    endfunction

    logic        overhead_write;
    logic [31:0] next_overhead_1g;
    logic [31:0] next_overhead_10g;
    logic [15:0] next_report_time;
    logic [15:0] next_ovh_1g;
    logic [15:0] next_ovh_10g;

    assign overhead_write    = write && (word == ADDR_OVERHEAD_1G || word == ADDR_OVERHEAD_10G
                                         || word == ADDR_REPORT_TIME);
    assign next_overhead_1g  = (word == ADDR_OVERHEAD_1G)  ? cr_wdata       : overhead_1g;
    assign next_overhead_10g = (word == ADDR_OVERHEAD_10G) ? cr_wdata       : overhead_10g;
    assign next_report_time  = (word == ADDR_REPORT_TIME)  ? cr_wdata[15:0] : report_time;
    assign next_ovh_1g       = overhead_sum(next_overhead_1g);
    assign next_ovh_10g      = overhead_sum(next_overhead_10g);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ovh_1g       <= 16'h0080;
            ovh_10g      <= 16'h00C0;
            base_len_1g  <= 16'h00AA;
            base_len_10g <= 16'h00C5;
        end else if (overhead_write) begin
            ovh_1g       <= next_ovh_1g;
            ovh_10g      <= next_ovh_10g;
            base_len_1g  <= next_ovh_1g + {8'd0, next_report_time[7:0]};
            base_len_10g <= next_ovh_10g + {8'd0, next_report_time[15:8]};
        end
    end

    // -------------------------------------------------------------------------
    // Window booking
    // -------------------------------------------------------------------------
    logic book_accepted;
    logic book_rejected;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            book_req      <= 1'b0;
            book_accepted <= 1'b0;
            book_rejected <= 1'b0;
        end else if (book_req) begin
            if (book_done || book_refused) begin
                book_req      <= 1'b0;
                book_accepted <= !book_refused;
                book_rejected <= book_refused;
            end
        end else if (write && word == ADDR_BOOK_CMD && cr_wdata[0]) begin
            book_req      <= 1'b1;
            book_accepted <= 1'b0;
            book_rejected <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Event counters
    // -------------------------------------------------------------------------
    // A write clears a counter. An event in the same cycle is still counted.
    logic [31:0] counter [COUNTERS];
    logic [1:0]  events [COUNTERS];

    assign events[0]  = {1'b0, ev_rx_report};
    assign events[1]  = {ev_rx_dropped & ev_ack_dropped, ev_rx_dropped ^ ev_ack_dropped};
    assign events[2]  = {1'b0, ev_gate_sent};
    assign events[3]  = {1'b0, ev_gate_late};
    assign events[4]  = {1'b0, ev_grant_refused};
    assign events[5]  = {1'b0, ev_reg_refused};
    assign events[6]  = {1'b0, ev_reg_completed};
    assign events[7]  = {1'b0, ev_llid_retired};
    assign events[8]  = {1'b0, ev_disc_skipped};
    assign events[9]  = {1'b0, ev_book_refused};
    assign events[10] = {1'b0, ev_poll_sent};

    // The increments are formed from the counters alone and the events only
    // select them, so the carry chains start at the counter flip-flops.
    logic [32:0] plus_one [COUNTERS];
    logic [32:0] plus_two [COUNTERS];
    logic [32:0] counter_sum [COUNTERS];

    always_comb begin
        for (int i = 0; i < COUNTERS; i++) begin
            plus_one[i]    = {1'b0, counter[i]} + 33'd1;
            plus_two[i]    = {{1'b0, counter[i][31:1]} + 32'd1, counter[i][0]};
            counter_sum[i] = events[i][1] ? plus_two[i] : plus_one[i];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < COUNTERS; i++) begin
                counter[i] <= '0;
            end
        end else begin
            for (int i = 0; i < COUNTERS; i++) begin
                if (write && word == ADDR_COUNTER_FIRST + 10'(i)) begin
                    counter[i] <= {30'd0, events[i]};
                end else if (events[i] != 2'd0) begin
                    counter[i] <= counter_sum[i][32] ? '1 : counter_sum[i][31:0];
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Interrupt
    // -------------------------------------------------------------------------
    // An event sets its status bit even in the cycle of a write that clears it.
    logic [5:0] irq_status;
    logic [5:0] irq_enable;
    logic [5:0] irq_events;

    assign irq_events = {ev_disc_skipped, ev_llid_retired, ev_gate_late,
                         ev_grant_refused, ev_book_refused, ev_reg_refused};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
            irq_enable <= '0;
            irq        <= 1'b0;
        end else begin
            if (write && word == ADDR_IRQ_STATUS) begin
                irq_status <= (irq_status & ~cr_wdata[5:0]) | irq_events;
            end else begin
                irq_status <= irq_status | irq_events;
            end
            if (write && word == ADDR_IRQ_ENABLE) begin
                irq_enable <= cr_wdata[5:0];
            end
            irq <= |(irq_status & irq_enable);
        end
    end

    // -------------------------------------------------------------------------
    // Indirect table access
    // -------------------------------------------------------------------------
    // A read is captured from the table's capture row two cycles after
    // mem_sched takes the request. The address table is read only.
    typedef enum logic [1:0] {
        IND_IDLE,
        IND_REQUEST,
        IND_WAIT,
        IND_CAPTURE
    } ind_state_t;

    ind_state_t  ind_state;
    logic [2:0]  ind_table;
    logic [8:0]  ind_index;
    logic        ind_write;
    logic [31:0] ind_data_lo;
    logic [31:0] ind_data_hi;
    logic        ind_cmd;
    logic        ind_cmd_bad;
    logic        ind_done;
    logic [31:0] table_lo;
    logic [31:0] table_hi;

    // Command 1 and 3 read, 2 writes, 0 does nothing.
    logic ind_cmd_write;

    assign ind_cmd       = write && word == ADDR_IND_CMD && cr_wdata[1:0] != 2'b00;
    assign ind_cmd_write = cr_wdata[1:0] == 2'b10;
    assign ind_cmd_bad   = ind_table > TABLE_ADDR_WAY1 || (ind_cmd_write && ind_table >= TABLE_ADDR_WAY0);
    assign ind_busy    = ind_state != IND_IDLE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ind_state <= IND_IDLE;
        end else begin
            case (ind_state)
                IND_IDLE: begin
                    if (ind_cmd && !ind_cmd_bad) begin
                        ind_state <= IND_REQUEST;
                    end
                end
                IND_REQUEST: begin
                    if (cfg_mem_ack) begin
                        ind_state <= ind_write ? IND_IDLE : IND_WAIT;
                    end
                end
                IND_WAIT: begin
                    ind_state <= IND_CAPTURE;
                end
                default: begin
                    ind_state <= IND_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (ind_cmd) begin
            ind_write <= ind_cmd_write;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ind_table   <= '0;
            ind_index   <= '0;
            ind_data_lo <= '0;
            ind_data_hi <= '0;
        end else if (ind_state == IND_CAPTURE) begin
            ind_data_lo <= table_lo;
            if (ind_table >= TABLE_QUEUE_RPT) begin
                ind_data_hi <= table_hi;
            end
        end else if (write) begin
            case (word)
                ADDR_IND_SELECT: begin
                    ind_table <= cr_wdata[18:16];
                    ind_index <= cr_wdata[8:0];
                end
                ADDR_IND_DATA_LO: ind_data_lo <= cr_wdata;
                ADDR_IND_DATA_HI: ind_data_hi <= cr_wdata;
                default:          ;
            endcase
        end
    end

    always_comb begin
        case (ind_table)
            TABLE_REG_STATE:  table_lo = rs_rdata;
            TABLE_SLA:        table_lo = sla_rdata;
            TABLE_QUEUE_RPT:  table_lo = qr_rdata[31:0];
            TABLE_GRANT_HIST: table_lo = gh_rdata[31:0];
            TABLE_ADDR_WAY0:  table_lo = aw0_rdata[31:0];
            default:          table_lo = aw1_rdata[31:0];
        endcase
    end

    always_comb begin
        case (ind_table)
            TABLE_QUEUE_RPT:  table_hi = qr_rdata[63:32];
            TABLE_GRANT_HIST: table_hi = gh_rdata[63:32];
            TABLE_ADDR_WAY0:  table_hi = aw0_rdata[63:32];
            default:          table_hi = aw1_rdata[63:32];
        endcase
    end

    assign cfg_mem_req   = ind_state == IND_REQUEST;
    assign cfg_mem_table = ind_table;
    assign cfg_mem_we    = ind_write;
    assign cfg_mem_addr  = ind_index;
    assign cfg_mem_wdata = {ind_data_hi, ind_data_lo};

    assign ind_done = (ind_state == IND_CAPTURE) || (ind_state == IND_REQUEST && cfg_mem_ack && ind_write);

    // -------------------------------------------------------------------------
    // Read data and response
    // -------------------------------------------------------------------------
    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        case (word)
            ADDR_CTRL:         read_value = {29'd0, ctrl};
            ADDR_GUARD:        read_value = {16'd0, guard};
            ADDR_LEAD:         read_value = {16'd0, lead};
            ADDR_ONU_MIN_LEAD: read_value = {16'd0, onu_min_lead};
            ADDR_OVERHEAD_1G:  read_value = overhead_1g;
            ADDR_OVERHEAD_10G: read_value = overhead_10g;
            ADDR_REPORT_TIME:  read_value = {16'd0, report_time};
            ADDR_REG_LENGTH:   read_value = {16'd0, reg_length};
            ADDR_DISC_PERIOD:  read_value = disc_period;
            ADDR_DISC_LENGTH:  read_value = {16'd0, disc_length};
            ADDR_DISC_RTT:     read_value = {16'd0, disc_rtt};
            ADDR_SWEEP:        read_value = {13'd0, sweep};
            ADDR_BOOK_START:   read_value = book_start;
            ADDR_BOOK_END:     read_value = book_end;
            ADDR_BOOK_STATUS:  read_value = {29'd0, book_rejected, book_accepted, book_req};
            ADDR_IND_SELECT:   read_value = {13'd0, ind_table, 7'd0, ind_index};
            ADDR_IND_DATA_LO:  read_value = ind_data_lo;
            ADDR_IND_DATA_HI:  read_value = ind_data_hi;
            ADDR_WINDOWS_USED: read_value = {26'd0, windows_used};
            ADDR_IRQ_STATUS:   read_value = {26'd0, irq_status};
            ADDR_IRQ_ENABLE:   read_value = {26'd0, irq_enable};
            default: begin
                for (int i = 0; i < COUNTERS; i++) begin
                    if (word == ADDR_COUNTER_FIRST + 10'(i)) begin
                        read_value = counter[i];
                    end
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cr_ack <= 1'b0;
            cr_err <= 1'b0;
        end else begin
            cr_ack <= ind_done || (start && !ind_cmd) || (ind_cmd && ind_cmd_bad);
            cr_err <= ind_cmd && ind_cmd_bad;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            cr_rdata <= cr_write ? 32'd0 : read_value;
        end
    end

    // -------------------------------------------------------------------------
    // Clock enable
    // -------------------------------------------------------------------------
    logic any_event;

    assign any_event = ev_rx_report | ev_rx_dropped | ev_ack_dropped | ev_gate_sent | ev_gate_late
                     | ev_grant_refused | ev_reg_refused | ev_reg_completed | ev_llid_retired
                     | ev_disc_skipped | ev_book_refused | ev_poll_sent | book_done | book_refused;

    assign clk_en = cr_req | cr_ack | ind_busy | any_event | (irq != |(irq_status & irq_enable));

endmodule

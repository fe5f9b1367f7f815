// -----------------------------------------------------------------------------
// reg_ctrl.sv : discovery, address table, LLID assignment, silent sweep
// -----------------------------------------------------------------------------

module reg_ctrl (
    input  logic        clk,
    input  logic        clk_free,
    input  logic        rst_n,
    input  logic [1:0]  phase,
    input  logic [31:0] now,
    output logic        clk_en,

    // settings
    input  logic        discovery_enable,
    input  logic        sweep_enable,
    input  logic [15:0] reg_length,
    input  logic [15:0] ovh_1g,
    input  logic [15:0] ovh_10g,
    input  logic [31:0] disc_period,
    input  logic [15:0] sweep_frames,
    input  logic [2:0]  silent_limit,

    // registration queue
    input  logic        regq_push,
    input  logic        regq_type,
    input  logic [8:0]  regq_llid,
    input  logic [47:0] regq_mac,
    input  logic [15:0] regq_rtt,
    input  logic        regq_rate_10g,
    input  logic        regq_ack,
    output logic [2:0]  regq_free,

    // registration state, phase 0
    output logic        rc_rs_req,
    output logic        rc_rs_we,
    output logic [8:0]  rc_rs_addr,
    output logic [31:0] rc_rs_wdata,
    output logic [31:0] rc_rs_wmask,
    // The round-trip time field is never read here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] rs_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        rs_wr_seen,
    input  logic [8:0]  rs_wr_seen_addr,

    // residual and grant history clears, phase 2
    output logic        rc_qr_clr,
    output logic        rc_gh_clr,
    output logic [8:0]  rc_clr_addr,

    // address table
    output logic        rc_aw0_req,
    output logic        rc_aw0_we,
    output logic [8:0]  rc_aw0_addr,
    output logic [63:0] rc_aw0_wdata,
    output logic        rc_aw1_req,
    output logic        rc_aw1_we,
    output logic [8:0]  rc_aw1_addr,
    output logic [63:0] rc_aw1_wdata,
    // Bits 62:57 of an address word are always zero.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] aw0_rdata,
    input  logic [63:0] aw1_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        aw_idle,

    // slot B messages
    output logic        rg_req_valid,
    input  logic        rg_req_ready,
    output logic        rg_req_kind,
    output logic [8:0]  rg_req_llid,
    output logic [15:0] rg_req_len,
    output logic [15:0] rg_req_rtt,
    output logic        rg_req_rate_10g,
    output logic [47:0] rg_req_mac,
    output logic        disc_req_valid,
    input  logic        disc_req_ready,

    // events
    output logic        ev_reg_refused,
    output logic        ev_reg_completed,
    output logic        ev_llid_retired,
    output logic        ev_ack_dropped
);

    localparam logic [1:0] PHASE_0 = 2'd0;
    localparam logic [1:0] PHASE_1 = 2'd1;
    localparam logic [1:0] PHASE_2 = 2'd2;
    localparam logic [1:0] PHASE_3 = 2'd3;

    localparam int RS_REGISTERED = 31;
    localparam int RS_PENDING    = 30;
    localparam int RS_RATE_10G   = 29;
    localparam int RS_SILENT_MSB = 28;
    localparam int RS_SILENT_LSB = 26;
    localparam int RS_RTT_MSB    = 25;
    localparam int RS_RTT_LSB    = 10;
    localparam int RS_WAY        = 9;
    localparam int RS_INDEX_MSB  = 8;

    localparam int QUEUE_DEPTH    = 4;
    localparam int RELOCATE_LIMIT = 16;

    localparam logic [1:0] RS_WRITE_FULL   = 2'd0;
    localparam logic [1:0] RS_WRITE_PLACE  = 2'd1;
    localparam logic [1:0] RS_WRITE_SILENT = 2'd2;
    localparam logic [1:0] RS_WRITE_STATE  = 2'd3;

    localparam logic [1:0] JOB_REQUEST = 2'd0;
    localparam logic [1:0] JOB_ACK     = 2'd1;
    localparam logic [1:0] JOB_SWEEP   = 2'd2;

    typedef enum logic [4:0] {
        ST_IDLE,
        ST_WALK_FIRST,
        ST_WALK_SECOND,
        ST_WALK_DATA0,
        ST_WALK_DATA1,
        ST_SEARCH_SKIP,
        ST_SEARCH_READ,
        ST_SEARCH_CHECK,
        ST_MOVE_READ,
        ST_MOVE_WRITE,
        ST_PLACE_WRITE,
        ST_PLACE_CLEAR,
        ST_REREG_WRITE,
        ST_RMW_READ,
        ST_RMW_CHECK,
        ST_RMW_WRITE,
        ST_RMW_COMMIT,
        ST_PLACE_CHECK,
        ST_MESSAGE
    } state_t;

    state_t state;
    state_t state_next;

    // -------------------------------------------------------------------------
    // Job registers
    // -------------------------------------------------------------------------

    logic [1:0]  job_kind;
    logic [8:0]  job_llid;
    logic [47:0] job_mac;
    logic [15:0] job_rtt;
    logic        job_rate;
    logic        job_ack;
    logic        job_release;
    logic        job_retire;
    logic        job_way;
    logic [8:0]  job_index;

    // -------------------------------------------------------------------------
    // Registration queue
    // -------------------------------------------------------------------------

    logic [1:0]  queue_head;
    logic [1:0]  queue_tail;
    logic [2:0]  queue_count;
    logic        queue_pop;
    logic        queue_empty;

    logic        queue_type [QUEUE_DEPTH];
    logic [8:0]  queue_llid [QUEUE_DEPTH];
    logic [47:0] queue_mac  [QUEUE_DEPTH];
    logic [15:0] queue_rtt  [QUEUE_DEPTH];
    logic        queue_rate [QUEUE_DEPTH];
    logic        queue_ack  [QUEUE_DEPTH];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
        end else begin
            if (regq_push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + {2'd0, regq_push} - {2'd0, queue_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (regq_push) begin
            queue_type[queue_tail] <= regq_type;
            queue_llid[queue_tail] <= regq_llid;
            queue_mac[queue_tail]  <= regq_mac;
            queue_rtt[queue_tail]  <= regq_rtt;
            queue_rate[queue_tail] <= regq_rate_10g;
            queue_ack[queue_tail]  <= regq_ack;
        end
    end

    assign queue_empty = queue_count == 3'd0;
    assign regq_free   = 3'(QUEUE_DEPTH) - queue_count;

    // -------------------------------------------------------------------------
    // Lowest free LLID
    // -------------------------------------------------------------------------
    // Every LLID below free_hint is pending, registered or quarantined, and a
    // group of 32 LLIDs marked full has none free. The search reads
    // u_reg_state from free_hint upward and skips full groups, so it usually
    // ends at its first read. A software write of a state word may free an
    // LLID, so it lowers the hint and clears the group mark as a release does.

    logic [9:0]  free_hint;
    logic [15:0] group_full;
    logic        llid_take;
    logic        take_advance;
    logic        llid_release;
    logic        search_pass;
    logic        search_skip;
    logic        free_none;
    logic        rs_wrote;
    logic        config_write;

    assign free_none    = free_hint[9];
    assign config_write = rs_wr_seen & (phase == PHASE_1) & ~rs_wrote;
    assign take_advance = llid_take & ((state == ST_SEARCH_CHECK) | (free_hint == {1'b0, job_llid}));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_hint  <= '0;
            group_full <= '0;
        end else if (config_write) begin
            if ({1'b0, rs_wr_seen_addr} < free_hint) begin
                free_hint <= {1'b0, rs_wr_seen_addr};
            end
            group_full[rs_wr_seen_addr[8:5]] <= 1'b0;
        end else if (take_advance || search_pass) begin
            free_hint <= free_hint + 10'd1;
            if (free_hint[4:0] == 5'd31) begin
                group_full[free_hint[8:5]] <= 1'b1;
            end
        end else if (search_skip) begin
            free_hint <= {free_hint[9:5] + 5'd1, 5'd0};
        end else if (llid_release) begin
            if ({1'b0, job_llid} < free_hint) begin
                free_hint <= {1'b0, job_llid};
            end
            group_full[job_llid[8:5]] <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Discovery timer
    // -------------------------------------------------------------------------

    logic        discovery_enable_q;
    logic        disc_pending;
    logic [31:0] disc_base;
    logic [31:0] disc_elapsed;
    logic        disc_start;
    logic        disc_fire;

    assign disc_elapsed = now - disc_base;
    assign disc_start   = discovery_enable & ~discovery_enable_q;
    assign disc_fire    = discovery_enable & discovery_enable_q & (disc_elapsed >= disc_period);

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            discovery_enable_q <= 1'b0;
            disc_pending       <= 1'b0;
        end else begin
            discovery_enable_q <= discovery_enable;
            if (!discovery_enable) begin
                disc_pending <= 1'b0;
            end else if (disc_start || disc_fire) begin
                disc_pending <= 1'b1;
            end else if (disc_req_ready) begin
                disc_pending <= 1'b0;
            end
        end
    end

    // The period restarts from the time of each request, so a jump of the
    // time register costs at most one early or late window. The base loads
    // only at a request, so it runs on the gated clock.
    always_ff @(posedge clk) begin
        if (disc_start || disc_fire) begin
            disc_base <= now;
        end
    end

    assign disc_req_valid = disc_pending;

    // -------------------------------------------------------------------------
    // Silent sweep timer
    // -------------------------------------------------------------------------
    // The frame timer runs on the free clock, so the gated clock of the unit
    // is needed only for the visits themselves.

    logic [15:0] sweep_timer;
    logic [8:0]  sweep_index;
    logic        sweep_due;
    logic        sweep_tick;
    logic        sweep_wrap;
    logic        sweep_start;
    logic        last_from_queue;

    assign sweep_tick = sweep_enable & (phase == PHASE_3);
    assign sweep_wrap = ({1'b0, sweep_timer} + 17'd1) >= {1'b0, sweep_frames};

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            sweep_timer <= '0;
            sweep_due   <= 1'b0;
        end else if (!sweep_enable) begin
            sweep_timer <= '0;
            sweep_due   <= 1'b0;
        end else begin
            if (sweep_tick) begin
                sweep_timer <= sweep_wrap ? 16'd0 : sweep_timer + 16'd1;
            end
            sweep_due <= (sweep_due & ~sweep_start) | (sweep_tick & sweep_wrap);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_index <= '0;
        end else if (sweep_start) begin
            sweep_index <= sweep_index + 9'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Job selection
    // -------------------------------------------------------------------------

    logic [1:0]  head_kind;
    logic        head_is_ack;

    assign head_is_ack = queue_type[queue_head];
    assign head_kind   = head_is_ack ? JOB_ACK : JOB_REQUEST;
    assign sweep_start = (state == ST_IDLE) & sweep_due & (queue_empty | last_from_queue);
    assign queue_pop   = (state == ST_IDLE) & ~queue_empty & ~sweep_start;

    // -------------------------------------------------------------------------
    // Hashes
    // -------------------------------------------------------------------------

    logic [8:0]  head_h0;
    logic [8:0]  head_h1;
    logic [47:0] victim_mac;
    logic [8:0]  victim_h0;
    logic [8:0]  victim_h1;

    mac_hash u_hash_head (
        .mac (queue_mac[queue_head]),
        .h0  (head_h0),
        .h1  (head_h1)
    );

    mac_hash u_hash_victim (
        .mac (victim_mac),
        .h0  (victim_h0),
        .h1  (victim_h1)
    );

    // -------------------------------------------------------------------------
    // Relocation walk
    // -------------------------------------------------------------------------
    // The walk moves nothing. It records the places whose occupants must move,
    // and the moves are made afterwards from the free end of the path, so a
    // refusal leaves the table as it was. A mover's places are taken in the
    // order (way 0, h0), (way 1, h0), (way 0, h1), (way 1, h1).

    logic [8:0]  mover_h0;
    logic [8:0]  mover_h1;
    logic [8:0]  next_h0;
    logic [8:0]  next_h1;
    logic [4:0]  walk_length;
    logic        path_way   [RELOCATE_LIMIT];
    logic [8:0]  path_index [RELOCATE_LIMIT];
    logic [3:0]  on_path;
    logic [3:0]  on_path_next;
    logic [1:0]  victim_slot;
    logic        victim_none;
    logic [1:0]  bucket0_valid;
    logic [3:0]  place_valid;
    logic        place_free;
    logic [1:0]  free_slot;
    logic        lookup_free;
    logic        found_first;
    logic        found_first_way;
    logic [8:0]  found_first_llid;
    logic        match_w0;
    logic        match_w1;
    logic        step0;
    logic        found;
    logic [8:0]  found_llid;
    logic        walk_limit;
    logic [3:0]  move_index;

    always_comb begin
        on_path_next = '0;
        for (int slot = 0; slot < 4; slot++) begin
            for (int entry = 0; entry < RELOCATE_LIMIT; entry++) begin
                if ((5'(entry) < walk_length)
                    && (path_way[entry] == slot[0])
                    && (path_index[entry] == (slot[1] ? mover_h1 : mover_h0))) begin
                    on_path_next[slot] = 1'b1;
                end
            end
        end
    end

    always_comb begin
        victim_slot = 2'd3;
        if (!on_path[0]) begin
            victim_slot = 2'd0;
        end else if (!on_path[1]) begin
            victim_slot = 2'd1;
        end else if (!on_path[2]) begin
            victim_slot = 2'd2;
        end
    end

    assign victim_none = &on_path;
    assign victim_mac  = victim_slot[0] ? aw1_rdata[47:0] : aw0_rdata[47:0];

    assign place_valid = {aw1_rdata[63], aw0_rdata[63], bucket0_valid};
    assign place_free  = ~&place_valid;

    always_comb begin
        free_slot = 2'd3;
        if (!place_valid[0]) begin
            free_slot = 2'd0;
        end else if (!place_valid[1]) begin
            free_slot = 2'd1;
        end else if (!place_valid[2]) begin
            free_slot = 2'd2;
        end
    end

    // Only the first step looks for the new MAC itself.
    assign match_w0   = aw0_rdata[63] & (aw0_rdata[47:0] == job_mac);
    assign match_w1   = aw1_rdata[63] & (aw1_rdata[47:0] == job_mac);
    assign step0      = walk_length == 5'd0;
    assign found      = step0 & (found_first | match_w0 | match_w1);
    assign found_llid = found_first ? found_first_llid
                      : match_w0    ? aw0_rdata[56:48]
                                    : aw1_rdata[56:48];
    assign walk_limit = walk_length == 5'(RELOCATE_LIMIT);

    // -------------------------------------------------------------------------
    // Registration state word fields
    // -------------------------------------------------------------------------

    logic        rs_pending;
    logic        rs_live;
    logic        rs_quarantined;
    logic        rs_occupied;
    logic [3:0]  rs_silent_next;
    logic [3:0]  rs_silent_limit;
    logic        rs_silent_over;

    assign rs_pending      = rs_rdata[RS_PENDING];
    assign rs_live         = rs_rdata[RS_REGISTERED] | rs_rdata[RS_PENDING];
    assign rs_quarantined  = ~rs_live & (|rs_rdata[RS_SILENT_MSB:RS_SILENT_LSB]);
    assign rs_occupied     = rs_live | rs_quarantined;
    assign rs_silent_next  = {1'b0, rs_rdata[RS_SILENT_MSB:RS_SILENT_LSB]} + 4'd1;

    // A retirement leaves a count of 1, so a quarantine ends at the visit that
    // would raise the count past SILENT_LIMIT, one step later than a retirement.
    assign rs_silent_limit = {1'b0, silent_limit} + {3'd0, rs_quarantined};
    assign rs_silent_over  = rs_silent_next >= rs_silent_limit;

    // -------------------------------------------------------------------------
    // Step conditions
    // -------------------------------------------------------------------------

    logic at_phase0;
    logic at_phase1;
    logic at_phase2;
    logic at_phase3;
    logic path_push;
    logic walk_read;
    logic search_free;
    logic walk_resume;
    logic walk_refuse;
    logic search_refuse;
    logic rs_cancel;
    logic release_commit;
    logic retire_commit;
    logic place_owned;

    assign at_phase0 = phase == PHASE_0;
    assign at_phase1 = phase == PHASE_1;
    assign at_phase2 = phase == PHASE_2;
    assign at_phase3 = phase == PHASE_3;

    assign path_push     = (state == ST_WALK_DATA1) & ~found & ~place_free
                         & (step0 | (~walk_limit & ~victim_none));
    assign walk_read     = path_push & ~step0;
    assign walk_refuse   = (state == ST_WALK_DATA1) & ~step0 & ~place_free
                         & (walk_limit | victim_none);
    assign search_skip   = (state == ST_SEARCH_SKIP) & ~free_none & group_full[free_hint[8:5]];
    assign search_refuse = (state == ST_SEARCH_SKIP) & free_none;
    assign search_pass   = (state == ST_SEARCH_CHECK) & at_phase2 & rs_occupied;
    assign search_free   = (state == ST_SEARCH_CHECK) & at_phase2 & ~rs_occupied;
    assign walk_resume   = search_free & ~lookup_free;
    assign llid_take     = ((state == ST_WALK_DATA1) & ~step0 & place_free)
                         | (search_free & lookup_free);

    // A released LLID gives up its place only if the place still names it,
    // so a state word written by software cannot clear another ONU's place.
    // A retired LLID keeps its place through the quarantine, and the place is
    // read only for the MAC of the Deregistration.
    assign place_owned    = job_way ? (aw1_rdata[63] & (aw1_rdata[56:48] == job_llid))
                                    : (aw0_rdata[63] & (aw0_rdata[56:48] == job_llid));
    assign release_commit = (state == ST_RMW_COMMIT) & ~rs_cancel & job_release;
    assign retire_commit  = (state == ST_RMW_COMMIT) & ~rs_cancel & job_retire;
    assign llid_release   = release_commit;

    // -------------------------------------------------------------------------
    // Next state
    // -------------------------------------------------------------------------

    always_comb begin
        state_next = state;
        case (state)
            ST_IDLE: begin
                if (sweep_start) begin
                    state_next = ST_RMW_READ;
                end else if (queue_pop) begin
                    state_next = head_is_ack ? ST_RMW_READ : ST_WALK_FIRST;
                end
            end
            ST_WALK_FIRST: begin
                state_next = ST_WALK_SECOND;
            end
            ST_WALK_SECOND: begin
                state_next = ST_WALK_DATA0;
            end
            ST_WALK_DATA0: begin
                state_next = ST_WALK_DATA1;
            end
            ST_WALK_DATA1: begin
                if (found) begin
                    state_next = ST_REREG_WRITE;
                end else if (step0) begin
                    state_next = ST_SEARCH_SKIP;
                end else if (place_free) begin
                    state_next = ST_MOVE_READ;
                end else if (walk_refuse) begin
                    state_next = ST_IDLE;
                end else begin
                    state_next = ST_WALK_FIRST;
                end
            end
            ST_SEARCH_SKIP: begin
                if (search_refuse) begin
                    state_next = ST_IDLE;
                end else if (!search_skip) begin
                    state_next = ST_SEARCH_READ;
                end
            end
            ST_SEARCH_READ: begin
                if (at_phase3) begin
                    state_next = ST_SEARCH_CHECK;
                end
            end
            ST_SEARCH_CHECK: begin
                if (search_pass) begin
                    state_next = ST_SEARCH_SKIP;
                end else if (search_free) begin
                    state_next = lookup_free ? ST_PLACE_WRITE : ST_WALK_FIRST;
                end
            end
            ST_MOVE_READ: begin
                if (at_phase0) begin
                    state_next = ST_MOVE_WRITE;
                end
            end
            ST_MOVE_WRITE: begin
                if (at_phase3) begin
                    state_next = (move_index == 4'd0) ? ST_PLACE_WRITE : ST_MOVE_READ;
                end
            end
            ST_PLACE_WRITE: begin
                if (at_phase3) begin
                    state_next = ST_PLACE_CLEAR;
                end
            end
            ST_PLACE_CLEAR: begin
                if (at_phase1) begin
                    state_next = ST_MESSAGE;
                end
            end
            ST_REREG_WRITE: begin
                if (at_phase3) begin
                    state_next = ST_MESSAGE;
                end
            end
            ST_RMW_READ: begin
                if (at_phase3) begin
                    state_next = ST_RMW_CHECK;
                end
            end
            ST_RMW_CHECK: begin
                if (at_phase2) begin
                    if (job_kind == JOB_ACK) begin
                        state_next = rs_pending ? ST_RMW_WRITE : ST_IDLE;
                    end else begin
                        state_next = rs_occupied ? ST_RMW_WRITE : ST_IDLE;
                    end
                end
            end
            ST_RMW_WRITE: begin
                state_next = ST_RMW_COMMIT;
            end
            ST_RMW_COMMIT: begin
                if (rs_cancel) begin
                    state_next = (job_kind == JOB_ACK) ? ST_RMW_READ : ST_IDLE;
                end else if (release_commit || retire_commit) begin
                    state_next = ST_PLACE_CHECK;
                end else begin
                    state_next = ST_IDLE;
                end
            end
            ST_PLACE_CHECK: begin
                if (at_phase3) begin
                    state_next = job_retire ? ST_MESSAGE : ST_IDLE;
                end
            end
            ST_MESSAGE: begin
                if (rg_req_ready) begin
                    state_next = ST_IDLE;
                end
            end
            default: begin
                state_next = ST_IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_IDLE;
        end else begin
            state <= state_next;
        end
    end

    // -------------------------------------------------------------------------
    // Walk registers
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        case (state)
            ST_IDLE: begin
                mover_h0    <= head_h0;
                mover_h1    <= head_h1;
                walk_length <= '0;
            end
            ST_WALK_FIRST: begin
                on_path <= on_path_next;
            end
            ST_WALK_DATA0: begin
                bucket0_valid    <= {aw1_rdata[63], aw0_rdata[63]};
                found_first      <= match_w0 | match_w1;
                found_first_way  <= ~match_w0;
                found_first_llid <= match_w0 ? aw0_rdata[56:48] : aw1_rdata[56:48];
                next_h0          <= victim_h0;
                next_h1          <= victim_h1;
            end
            ST_WALK_DATA1: begin
                if (path_push) begin
                    path_way[walk_length[3:0]]   <= victim_slot[0];
                    path_index[walk_length[3:0]] <= victim_slot[1] ? mover_h1 : mover_h0;
                    walk_length                  <= walk_length + 5'd1;
                    mover_h0                     <= victim_slot[1] ? victim_h0 : next_h0;
                    mover_h1                     <= victim_slot[1] ? victim_h1 : next_h1;
                end
                if (step0) begin
                    lookup_free <= place_free;
                end
                move_index <= walk_length[3:0] - 4'd1;
            end
            ST_MOVE_WRITE: begin
                if (at_phase3) begin
                    move_index <= move_index - 4'd1;
                end
            end
            default: begin
            end
        endcase
    end

    // -------------------------------------------------------------------------
    // Job register updates
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        case (state)
            ST_IDLE: begin
                if (sweep_start) begin
                    job_kind <= JOB_SWEEP;
                    job_llid <= sweep_index;
                end else if (queue_pop) begin
                    job_kind <= head_kind;
                    job_llid <= queue_llid[queue_head];
                    job_mac  <= queue_mac[queue_head];
                    job_rtt  <= queue_rtt[queue_head];
                    job_rate <= queue_rate[queue_head];
                    job_ack  <= queue_ack[queue_head];
                end
            end
            ST_WALK_DATA1: begin
                if (found) begin
                    job_llid  <= found_llid;
                    job_way   <= found_first ? found_first_way : ~match_w0;
                    job_index <= found_first ? mover_h0 : mover_h1;
                end else if (place_free) begin
                    job_way   <= free_slot[0];
                    job_index <= free_slot[1] ? mover_h1 : mover_h0;
                end
            end
            ST_SEARCH_CHECK: begin
                if (search_free) begin
                    job_llid <= free_hint[8:0];
                end
            end
            ST_MOVE_WRITE: begin
                if (at_phase3) begin
                    job_way   <= path_way[move_index];
                    job_index <= path_index[move_index];
                end
            end
            ST_RMW_CHECK: begin
                if (at_phase2) begin
                    job_way   <= rs_rdata[RS_WAY];
                    job_index <= rs_rdata[RS_INDEX_MSB:0];
                    job_rate  <= rs_rdata[RS_RATE_10G];
                    // A refusal can answer an older REGISTER than the one the
                    // ONU has taken, so it retires the LLID into quarantine
                    // like the sweep instead of freeing it.
                    if (job_kind == JOB_ACK) begin
                        job_release <= 1'b0;
                        job_retire  <= ~job_ack;
                    end else begin
                        job_release <= rs_silent_over & rs_quarantined;
                        job_retire  <= rs_silent_over & rs_live;
                    end
                end
            end
            ST_PLACE_CHECK: begin
                if (at_phase3) begin
                    job_mac <= place_owned ? (job_way ? aw1_rdata[47:0] : aw0_rdata[47:0]) : 48'd0;
                end
            end
            default: begin
            end
        endcase
    end

    // -------------------------------------------------------------------------
    // Address table requests
    // -------------------------------------------------------------------------

    logic        aw0_req_q;
    logic        aw1_req_q;
    logic        aw_we_q;
    logic [8:0]  aw_addr_q;
    logic [57:0] aw_word_q;
    logic        aw0_req_next;
    logic        aw1_req_next;

    always_comb begin
        aw0_req_next = 1'b0;
        aw1_req_next = 1'b0;
        case (state)
            ST_IDLE: begin
                aw0_req_next = queue_pop & ~head_is_ack;
                aw1_req_next = queue_pop & ~head_is_ack;
            end
            ST_WALK_FIRST: begin
                aw0_req_next = 1'b1;
                aw1_req_next = 1'b1;
            end
            ST_WALK_DATA1: begin
                aw0_req_next = walk_read;
                aw1_req_next = walk_read;
            end
            ST_SEARCH_CHECK: begin
                aw0_req_next = walk_resume;
                aw1_req_next = walk_resume;
            end
            ST_MOVE_READ: begin
                aw0_req_next = at_phase0 & ~path_way[move_index];
                aw1_req_next = at_phase0 & path_way[move_index];
            end
            ST_MOVE_WRITE,
            ST_PLACE_WRITE: begin
                aw0_req_next = at_phase3 & ~job_way;
                aw1_req_next = at_phase3 & job_way;
            end
            ST_PLACE_CHECK: begin
                aw0_req_next = at_phase3 & job_release & place_owned & ~job_way;
                aw1_req_next = at_phase3 & job_release & place_owned & job_way;
            end
            ST_RMW_COMMIT: begin
                aw0_req_next = (release_commit | retire_commit) & ~job_way;
                aw1_req_next = (release_commit | retire_commit) & job_way;
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aw0_req_q <= 1'b0;
            aw1_req_q <= 1'b0;
            aw_we_q   <= 1'b0;
            aw_addr_q <= '0;
            aw_idle   <= 1'b1;
        end else begin
            aw0_req_q <= aw0_req_next;
            aw1_req_q <= aw1_req_next;
            aw_idle   <= (state_next == ST_IDLE) & ~aw0_req_next & ~aw1_req_next;
            case (state)
                ST_IDLE: begin
                    aw_we_q   <= 1'b0;
                    aw_addr_q <= head_h0;
                end
                ST_WALK_FIRST: begin
                    aw_we_q   <= 1'b0;
                    aw_addr_q <= mover_h1;
                end
                ST_WALK_DATA1: begin
                    aw_we_q   <= 1'b0;
                    aw_addr_q <= victim_slot[1] ? victim_h0 : next_h0;
                end
                ST_SEARCH_CHECK: begin
                    aw_we_q   <= 1'b0;
                    aw_addr_q <= mover_h0;
                end
                ST_MOVE_READ: begin
                    aw_we_q   <= 1'b0;
                    aw_addr_q <= path_index[move_index];
                end
                ST_MOVE_WRITE,
                ST_PLACE_WRITE,
                ST_PLACE_CHECK: begin
                    aw_we_q   <= 1'b1;
                    aw_addr_q <= job_index;
                end
                ST_RMW_COMMIT: begin
                    aw_we_q   <= 1'b0;
                    aw_addr_q <= job_index;
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        case (state)
            ST_MOVE_WRITE: begin
                aw_word_q <= path_way[move_index] ? {aw1_rdata[63], aw1_rdata[56:0]}
                                                  : {aw0_rdata[63], aw0_rdata[56:0]};
            end
            ST_PLACE_WRITE: begin
                aw_word_q <= {1'b1, job_llid, job_mac};
            end
            ST_PLACE_CHECK: begin
                aw_word_q <= '0;
            end
            default: begin
            end
        endcase
    end

    assign rc_aw0_req   = aw0_req_q;
    assign rc_aw1_req   = aw1_req_q;
    assign rc_aw0_we    = aw_we_q;
    assign rc_aw1_we    = aw_we_q;
    assign rc_aw0_addr  = aw_addr_q;
    assign rc_aw1_addr  = aw_addr_q;
    assign rc_aw0_wdata = {aw_word_q[57], 6'd0, aw_word_q[56:0]};
    assign rc_aw1_wdata = {aw_word_q[57], 6'd0, aw_word_q[56:0]};

    // -------------------------------------------------------------------------
    // Registration state requests
    // -------------------------------------------------------------------------

    logic        rs_req_q;
    logic        rs_we_q;
    logic [8:0]  rs_addr_q;
    logic [31:0] rs_wdata_q;
    logic [1:0]  rs_write_kind;
    logic        rs_cancellable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rs_req_q       <= 1'b0;
            rs_we_q        <= 1'b0;
            rs_addr_q      <= '0;
            rs_write_kind  <= RS_WRITE_FULL;
            rs_cancellable <= 1'b0;
        end else begin
            rs_req_q <= 1'b0;
            case (state)
                ST_SEARCH_READ: begin
                    if (at_phase3) begin
                        rs_req_q       <= 1'b1;
                        rs_we_q        <= 1'b0;
                        rs_addr_q      <= free_hint[8:0];
                        rs_cancellable <= 1'b0;
                    end
                end
                ST_RMW_READ: begin
                    if (at_phase3) begin
                        rs_req_q       <= 1'b1;
                        rs_we_q        <= 1'b0;
                        rs_addr_q      <= job_llid;
                        rs_cancellable <= 1'b0;
                    end
                end
                ST_MOVE_WRITE: begin
                    if (at_phase3) begin
                        rs_req_q       <= 1'b1;
                        rs_we_q        <= 1'b1;
                        rs_addr_q      <= path_way[move_index] ? aw1_rdata[56:48] : aw0_rdata[56:48];
                        rs_write_kind  <= RS_WRITE_PLACE;
                        rs_cancellable <= 1'b0;
                    end
                end
                ST_PLACE_WRITE: begin
                    if (at_phase3) begin
                        rs_req_q       <= 1'b1;
                        rs_we_q        <= 1'b1;
                        rs_addr_q      <= job_llid;
                        rs_write_kind  <= RS_WRITE_FULL;
                        rs_cancellable <= 1'b0;
                    end
                end
                ST_REREG_WRITE: begin
                    if (at_phase3) begin
                        rs_req_q       <= 1'b1;
                        rs_we_q        <= 1'b1;
                        rs_addr_q      <= job_llid;
                        rs_write_kind  <= RS_WRITE_FULL;
                        rs_cancellable <= 1'b0;
                    end
                end
                ST_RMW_CHECK: begin
                    if (at_phase2) begin
                        rs_we_q        <= 1'b1;
                        rs_cancellable <= 1'b1;
                        if ((job_kind == JOB_ACK) && job_ack) begin
                            rs_write_kind <= RS_WRITE_STATE;
                        end else if ((job_kind == JOB_SWEEP) && !rs_silent_over) begin
                            rs_write_kind <= RS_WRITE_SILENT;
                        end else if (rs_live) begin
                            rs_write_kind <= RS_WRITE_STATE;
                        end else begin
                            rs_write_kind <= RS_WRITE_FULL;
                        end
                    end
                end
                ST_RMW_WRITE: begin
                    rs_req_q <= 1'b1;
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        case (state)
            ST_MOVE_WRITE: begin
                rs_wdata_q                 <= '0;
                rs_wdata_q[RS_WAY]         <= job_way;
                rs_wdata_q[RS_INDEX_MSB:0] <= job_index;
            end
            ST_PLACE_WRITE,
            ST_REREG_WRITE: begin
                rs_wdata_q                        <= '0;
                rs_wdata_q[RS_PENDING]            <= 1'b1;
                rs_wdata_q[RS_RATE_10G]           <= job_rate;
                rs_wdata_q[RS_RTT_MSB:RS_RTT_LSB] <= job_rtt;
                rs_wdata_q[RS_WAY]                <= job_way;
                rs_wdata_q[RS_INDEX_MSB:0]        <= job_index;
            end
            ST_RMW_CHECK: begin
                rs_wdata_q <= '0;
                if ((job_kind == JOB_ACK) && job_ack) begin
                    rs_wdata_q[RS_REGISTERED] <= 1'b1;
                end else if ((job_kind == JOB_SWEEP) && !rs_silent_over) begin
                    rs_wdata_q[RS_SILENT_MSB:RS_SILENT_LSB] <= rs_silent_next[2:0];
                end else if (rs_live) begin
                    rs_wdata_q[RS_SILENT_LSB] <= 1'b1;
                end
            end
            default: begin
            end
        endcase
    end

    // A REPORT's silent count clear at phase 3 lands between the sweep's read
    // and its write, and wins: the write is withdrawn in the cycle it is
    // offered, and the LLID waits for the next round of the sweep.
    assign rs_cancel = rs_req_q & rs_we_q & rs_cancellable & rs_wr_seen
                     & (rs_wr_seen_addr == rs_addr_q);

    assign rc_rs_req   = rs_req_q & ~rs_cancel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rs_wrote <= 1'b0;
        end else begin
            rs_wrote <= rc_rs_req & rs_we_q;
        end
    end
    assign rc_rs_we    = rs_we_q;
    assign rc_rs_addr  = rs_addr_q;
    assign rc_rs_wdata = rs_wdata_q;

    always_comb begin
        rc_rs_wmask = '0;
        case (rs_write_kind)
            RS_WRITE_FULL:   rc_rs_wmask = '1;
            RS_WRITE_PLACE:  rc_rs_wmask[RS_WAY:0] = '1;
            RS_WRITE_SILENT: rc_rs_wmask[RS_SILENT_MSB:RS_SILENT_LSB] = '1;
            default: begin
                rc_rs_wmask[RS_REGISTERED:RS_PENDING]     = '1;
                rc_rs_wmask[RS_SILENT_MSB:RS_SILENT_LSB] = '1;
            end
        endcase
    end

    // -------------------------------------------------------------------------
    // Clears and messages
    // -------------------------------------------------------------------------

    logic        clr_q;
    logic [8:0]  clr_addr_q;
    logic        message_start;

    assign message_start = (state_next == ST_MESSAGE) & (state != ST_MESSAGE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clr_q        <= 1'b0;
            rg_req_valid <= 1'b0;
        end else begin
            clr_q <= (state == ST_PLACE_CLEAR) & at_phase1;
            if (message_start) begin
                rg_req_valid <= 1'b1;
            end else if (rg_req_ready) begin
                rg_req_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == ST_PLACE_CLEAR) begin
            clr_addr_q <= job_llid;
        end
        if (message_start) begin
            rg_req_kind <= state == ST_PLACE_CHECK;
            rg_req_len  <= (state == ST_PLACE_CHECK) ? 16'd0
                         : reg_length + (job_rate ? ovh_10g : ovh_1g);
        end
    end

    assign rc_qr_clr   = clr_q;
    assign rc_gh_clr   = clr_q;
    assign rc_clr_addr = clr_addr_q;

    assign rg_req_llid     = job_llid;
    assign rg_req_mac      = job_mac;
    assign rg_req_rtt      = job_rtt;
    assign rg_req_rate_10g = job_rate;

    // -------------------------------------------------------------------------
    // Events
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_reg_refused   <= 1'b0;
            ev_reg_completed <= 1'b0;
            ev_llid_retired  <= 1'b0;
            ev_ack_dropped   <= 1'b0;
            last_from_queue  <= 1'b0;
        end else begin
            ev_reg_refused   <= walk_refuse | search_refuse;
            ev_reg_completed <= (state == ST_RMW_COMMIT) & ~rs_cancel & (job_kind == JOB_ACK) & ~job_retire;
            ev_llid_retired  <= retire_commit;
            ev_ack_dropped   <= (state == ST_RMW_CHECK) & at_phase2 & (job_kind == JOB_ACK) & ~rs_pending;
            if (sweep_start) begin
                last_from_queue <= 1'b0;
            end else if (queue_pop) begin
                last_from_queue <= 1'b1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Clock enable
    // -------------------------------------------------------------------------

    assign clk_en = regq_push
                  | disc_start
                  | disc_fire
                  | ~queue_empty
                  | (state != ST_IDLE)
                  | sweep_due
                  | (rs_wr_seen & (phase == PHASE_1))
                  | rs_req_q
                  | aw0_req_q
                  | aw1_req_q
                  | clr_q
                  | rg_req_valid
                  | ev_reg_refused
                  | ev_reg_completed
                  | ev_llid_retired
                  | ev_ack_dropped;

    // -------------------------------------------------------------------------
    // Invariants
    // -------------------------------------------------------------------------

    rs_in_phase0:   assert property (@(posedge clk) !rc_rs_req || at_phase0);
    clear_phase2:   assert property (@(posedge clk) !clr_q || at_phase2);
    lent_when_idle: assert property (@(posedge clk) !aw_idle || !(aw0_req_q || aw1_req_q));
    queue_room:     assert property (@(posedge clk) !regq_push || (queue_count != 3'(QUEUE_DEPTH)));
    take_is_free:   assert property (@(posedge clk) !llid_take || !free_none);

endmodule

--- a/tb/mpcp_dba_bench.sv
+++ b/tb/mpcp_dba_bench.sv
@@ -829,16 +829,16 @@
           fail($sformatf("counter %s reads %0d, expected %0d%s", counter_name(i), data, sb.m.count[i],
                          sb.m.count_slack[i] > 0 ? $sformatf(" to %0d", sb.m.count[i] + sb.m.count_slack[i]) : ""));
       end
-      reg_expect(R_IRQ_STATUS, {26'b0, sb.m.irq_status}, 32'h0000_003F, "IRQ_STATUS at the end of the run");
+      reg_expect(R_IRQ_STATUS, {25'b0, sb.m.irq_status}, IRQ_BITS, "IRQ_STATUS at the end of the run");
 
       // Interrupt line against the enabled status bits
-      reg_write(R_IRQ_ENABLE, 32'h3F);
+      reg_write(R_IRQ_ENABLE, IRQ_BITS);
       wait_fabric(12);
       if (vif.cfg_irq !== (sb.m.irq_status != 0))
         fail($sformatf("cfg_irq is %b with IRQ_STATUS %02h enabled", vif.cfg_irq, sb.m.irq_status));
-      reg_write(R_IRQ_STATUS, 32'h3F);
+      reg_write(R_IRQ_STATUS, IRQ_BITS);
       wait_fabric(12);
-      reg_expect(R_IRQ_STATUS, 32'h0, 32'h0000_003F, "IRQ_STATUS after clearing");
+      reg_expect(R_IRQ_STATUS, 32'h0, IRQ_BITS, "IRQ_STATUS after clearing");
       if (vif.cfg_irq !== 1'b0) fail("cfg_irq still high after IRQ_STATUS was cleared");
       reg_write(R_IRQ_ENABLE, 32'h0);
 
--- a/tb/mpcp_dba_ref.sv
+++ b/tb/mpcp_dba_ref.sv
@@ -63,7 +63,7 @@
   localparam bit [11:0] R_IRQ_STATUS     = 12'h0C0;
   localparam bit [11:0] R_IRQ_ENABLE     = 12'h0C4;
 
-  localparam bit [31:0] ID_VALUE         = 32'h4D50_0100;
+  localparam bit [31:0] ID_VALUE         = 32'h4D50_0101;
 
   localparam int        CTRL_DISCOVERY   = 0;
   localparam int        CTRL_POLL        = 1;
@@ -100,6 +100,9 @@
   localparam int        IRQ_GATE_LATE     = 3;
   localparam int        IRQ_LLID_RETIRED  = 4;
   localparam int        IRQ_DISC_SKIPPED  = 5;
+  localparam int        IRQ_REG_COMPLETED = 6;
+  localparam bit [31:0] IRQ_BITS          = 32'h0000_007F;
+  localparam bit [31:0] IRQ_COMPLETED_BIT = 32'h0000_0040;
 
   function automatic string counter_name(int index);
     case (index)
@@ -302,7 +305,7 @@
     // Counters
     longint     count      [CNT_COUNT];
     longint     count_slack[CNT_COUNT];
-    bit [5:0]   irq_status;
+    bit [6:0]   irq_status;
 
     function new();
       core_reset(0);
@@ -362,14 +365,14 @@
         R_SWEEP:                                    return 32'h0007_FFFF;
         R_IND_SELECT:                               return 32'h0007_01FF;
         R_IND_DATA_LO, R_IND_DATA_HI:               return 32'hFFFF_FFFF;
-        R_IRQ_ENABLE:                               return 32'h0000_003F;
+        R_IRQ_ENABLE:                               return IRQ_BITS;
         default:                                    return 32'h0000_0000;
       endcase
     endfunction
 
     function void write_setting(bit [11:0] addr, bit [31:0] data);
       if (regs.exists(addr)) regs[addr] = data & write_mask(addr);
-      if (addr == R_IRQ_STATUS) irq_status &= ~data[5:0];
+      if (addr == R_IRQ_STATUS) irq_status &= ~data[6:0];
       if (addr >= R_COUNTERS && addr < R_COUNTERS + 4 * CNT_COUNT && addr[1:0] == 0) begin
         count[(addr - R_COUNTERS) / 4]       = 0;
         count_slack[(addr - R_COUNTERS) / 4] = 0;
@@ -717,6 +720,7 @@
         reg_state[llid][31] = 1'b1;
         reg_state[llid][30] = 1'b0;
         bump(CNT_REG_COMPLETED);
+        raise_irq(IRQ_REG_COMPLETED);
       end else begin
         retire(llid);
       end
--- a/tb/mpcp_dba_runs.sv
+++ b/tb/mpcp_dba_runs.sv
@@ -13,8 +13,31 @@
 
   class dba_runs extends dba_bench;
 
+    // An LLID that software makes pending for acknowledges of its own
+    localparam int        ACK_LLID      = 40;
+    localparam bit [63:0] ACK_PENDING   = 64'h0000_0000_4000_0000;
+
+    // An idle registration controller writes an acknowledged state word, and
+    // raises REG_COMPLETED, within three frames of the acceptance. cfg_irq
+    // then has five fabric cycles.
+    localparam int        ACK_CYCLES    = 12;
+    localparam real       FABRIC_NS     = 20.0;
+
+    // Sweep of an acknowledge against a clearing write. The acknowledge is
+    // queued at a fabric edge, SWEEP_GAP or more falling core edges ahead of
+    // its presentation, and the write starts SWEEP_DELAY fabric cycles after
+    // that edge. With a gap of one less than a multiple of four, each step
+    // back in the frame phase of that edge moves the acceptance one cycle
+    // later.
+    localparam int        SWEEP_STEPS   = 16;
+    localparam int        SWEEP_GAP     = 3;
+    localparam int        SWEEP_DELAY   = 6;
+
+    realtime core_rise_at;
+
     function new(virtual mpcp_dba_if bench_if, string name, real period);
       super.new(bench_if, name, period);
+      core_rise_at = 0.0;
     endfunction
 
     // Selected by +test=NAME; the last line printed is the verdict.
@@ -291,6 +314,16 @@
       llid_first = first.llid;
       if (llid_first != 0 || !sb.m.is_registered(0)) fail($sformatf("first ONU holds LLID %0d", llid_first));
 
+      // REG_COMPLETED from the first acknowledge, not enabled, kept by a
+      // write of 0 and cleared by a write of 1
+      reg_expect(R_IRQ_STATUS, IRQ_COMPLETED_BIT, IRQ_COMPLETED_BIT, "REG_COMPLETED after an acknowledge");
+      wait_fabric(6);
+      if (vif.cfg_irq !== 1'b0) fail("cfg_irq high with only REG_COMPLETED set, which is not enabled");
+      reg_write(R_IRQ_STATUS, IRQ_BITS & ~IRQ_COMPLETED_BIT);
+      reg_expect(R_IRQ_STATUS, IRQ_COMPLETED_BIT, IRQ_BITS, "REG_COMPLETED after a write of 0 to it");
+      reg_write(R_IRQ_STATUS, IRQ_COMPLETED_BIT);
+      reg_expect(R_IRQ_STATUS, 32'h0, IRQ_BITS, "REG_COMPLETED after a write of 1 to it");
+
       // Window 2: groups A and B, with one refusal by the ONU
       foreach (group_a[i]) group_a[i].joins = 1'b1;
       for (int i = 0; i < 4; i++) group_b[i].joins = 1'b1;
@@ -354,6 +387,7 @@
       // A REPORT from a pending LLID, and acknowledges for LLIDs that are not
       // pending, are dropped
       ctrl_set(1'b0, 1'b0, 1'b0);
+      reg_write(R_IRQ_STATUS, IRQ_COMPLETED_BIT);
       dropped_before = int'(sb.m.count[CNT_RX_DROPPED]);
       send_report(group_d[1].llid, queues_of(500, 0, 0, 0), group_d[1].rtt, 4);
       d = report_desc(100, '0);
@@ -365,6 +399,7 @@
       wait_rx_idle(2000);
       wait_cycles(100);
       if (sb.m.count[CNT_RX_DROPPED] != dropped_before + 3) fail("three dropped descriptors expected");
+      reg_expect(R_IRQ_STATUS, 32'h0, IRQ_COMPLETED_BIT, "REG_COMPLETED after dropped acknowledges");
 
       // The sweep at silent limit 1 retires LLID 0, whose residuals are not
       // empty. While it is quarantined (the sweep stopped), its MAC registers
@@ -643,6 +678,7 @@
       // REPORT, a second REGISTER_REQ and its acknowledge. Both requests are
       // answered with its LLID and the REPORT of the pending LLID is dropped.
       onu.ack_mode     = 2;
+      reg_write(R_IRQ_STATUS, IRQ_COMPLETED_BIT);
       dropped_before   = int'(sb.m.count[CNT_RX_DROPPED]);
       completed_before = int'(sb.m.count[CNT_REG_COMPLETED]);
       grants_before    = sb.report_grants;
@@ -657,6 +693,8 @@
         fail("the REPORT of a pending LLID was not dropped");
       if (sb.m.count[CNT_REG_COMPLETED] != completed_before + 1 || !sb.m.is_registered(onu.llid))
         fail("the LLID is not registered after the renewals");
+      reg_expect(R_IRQ_STATUS, IRQ_COMPLETED_BIT, IRQ_COMPLETED_BIT,
+                 "REG_COMPLETED after an acknowledge of a renewal");
 
       // Case T-18, rule M-16: a REPORT, and in the next frame a REGISTER_REQ
       // of the same ONU. The REPORT's GATE goes out, then the REGISTER.
@@ -680,6 +718,7 @@
       refusing = hashed_onu(9'h194, 9'h197, 161);
       other    = hashed_onu(9'h198, 9'h19B, 162);
       llid     = sb.m.lowest_free_llid();
+      reg_write(R_IRQ_STATUS, IRQ_COMPLETED_BIT);
       dropped_before = int'(sb.m.count[CNT_RX_DROPPED]);
       push_rx(register_req_desc(refusing), 0, 1'b1, refusing.rtt);
       push_rx(register_req_desc(refusing), 0, 1'b1, refusing.rtt);
@@ -694,6 +733,7 @@
       if (!sb.m.is_quarantined(llid) || sb.refusal_dereg[llid])
         fail("the refused LLID was not retired with a Deregistration");
       ind_expect(TBL_REG_STATE, llid, REG_STATE_MASK, "state of a refused LLID");
+      reg_expect(R_IRQ_STATUS, 32'h0, IRQ_COMPLETED_BIT, "REG_COMPLETED after a refusing acknowledge");
     endtask
 
     // LLID search: reuse after a software release, and the end of the free
@@ -1304,6 +1344,13 @@
       wait_cycles(3000);
       foreach (onu_list[i]) onu_list[i].joins = 1'b0;
 
+      // REG_COMPLETED from an acknowledge of an LLID that software made
+      // pending, since the ONUs' acknowledges come after the reset
+      ind_write(TBL_REG_STATE, ACK_LLID, ACK_PENDING);
+      push_rx(register_ack_desc(ACK_LLID, 48'h02_5A_00_00_00_40, 1'b1), 0, 1'b1, 16'd100);
+      wait_rx_idle(1000);
+      wait_cycles(32);
+
       // Traffic with a partly stalled transmit side
       tx_ready_mode    = 1;
       tx_ready_percent = 60;
@@ -1312,7 +1359,18 @@
         llid = 100 + int'(rng.range(0, 3));
         send_report(llid, random_queues(800), 16'(llid * 7), int'(rng.range(0, 3)));
       end
-      wait_cycles(600);
+      begin
+        longint traffic_start;
+        traffic_start = cycle;
+
+        // REG_COMPLETED enabled, so that the reset must clear the bit and
+        // cfg_irq
+        reg_expect(R_IRQ_STATUS, IRQ_COMPLETED_BIT, IRQ_COMPLETED_BIT, "REG_COMPLETED before the core reset");
+        reg_write(R_IRQ_ENABLE, IRQ_COMPLETED_BIT);
+        wait_fabric(6);
+        if (vif.cfg_irq !== 1'b1) fail("cfg_irq low with REG_COMPLETED set and enabled before the core reset");
+        while (cycle - traffic_start < 600) @(posedge vif.core_clk);
+      end
 
       // A core access in flight when the reset comes may end either way
       old_access_done = 1'b0;
@@ -1360,6 +1418,8 @@
       // Registers at reset values, discovery off, tables clear
       foreach (sb.m.regs[addr]) reg_expect(addr, sb.m.regs[addr], sb.m.write_mask(addr), "setting after core reset");
       reg_expect(R_WINDOWS_USED, 32'h0, 32'h3F, "windows after core reset");
+      reg_expect(R_IRQ_STATUS, 32'h0, IRQ_BITS, "IRQ_STATUS after core reset");
+      if (vif.cfg_irq !== 1'b0) fail("cfg_irq high after a core reset");
       for (int llid = 100; llid < 104; llid += 3) begin
         ind_expect(TBL_REG_STATE, llid, '1, "state after core reset");
         ind_expect(TBL_SLA, llid, '1, "SLA after core reset");
@@ -1511,6 +1571,13 @@
       end
       ctrl_set(1'b1, 1'b1, 1'b0);
 
+      // From here REG_COMPLETED, set by that ONU's acknowledge, is the only
+      // enabled bit, and it must hold cfg_irq through the fabric resets
+      reg_expect(R_IRQ_STATUS, IRQ_COMPLETED_BIT | 32'h2, IRQ_COMPLETED_BIT | 32'h2,
+                 "REG_COMPLETED and BOOK_REFUSED before the fabric resets");
+      reg_write(R_IRQ_STATUS, 32'h2);
+      reg_write(R_IRQ_ENABLE, IRQ_COMPLETED_BIT);
+
       // Background traffic for the whole run
       for (int i = 0; i < 1500; i++) begin
         int llid;
@@ -1544,6 +1611,19 @@
         vif.fabric_rst_n = 1'b1;
         ahb_transfer(1'b0, R_STATUS, '0, 3'd2, 1'b1, data, error, aborted);
         if (error || data !== 32'h1) fail($sformatf("STATUS read after a fabric reset gave %08h", data));
+
+        // IRQ_STATUS read in the first cycle after the release: the core
+        // keeps REG_COMPLETED and cfg_irq returns
+        #(1.3);
+        vif.fabric_rst_n = 1'b0;
+        wait_fabric(2);
+        @(negedge vif.fabric_clk);
+        vif.fabric_rst_n = 1'b1;
+        ahb_transfer(1'b0, R_IRQ_STATUS, '0, 3'd2, 1'b1, data, error, aborted);
+        if (error || aborted || !data[IRQ_REG_COMPLETED])
+          fail($sformatf("IRQ_STATUS read in the first cycle after a fabric reset gave %08h", data));
+        wait_fabric(5);
+        if (vif.cfg_irq !== 1'b1) fail("cfg_irq did not return with REG_COMPLETED after a fabric reset");
       end
 
       // Accesses cut at each point of the bridge handshake
@@ -1795,7 +1875,7 @@
       reg_expect(R_BOOK_STATUS, 32'h0, 32'h7, "BOOK_STATUS reset value");
       reg_expect(R_WINDOWS_USED, 32'h0, 32'h3F, "WINDOWS_USED reset value");
       for (int i = 0; i < CNT_COUNT; i++) reg_expect(R_COUNTERS + 12'(4 * i), 32'h0, '1, counter_name(i));
-      reg_expect(R_IRQ_STATUS, 32'h0, 32'h3F, "IRQ_STATUS reset value");
+      reg_expect(R_IRQ_STATUS, 32'h0, IRQ_BITS, "IRQ_STATUS reset value");
 
       // Read back of every writable field; CTRL alone, since it starts work
       foreach (sb.m.regs[addr]) begin
@@ -1937,7 +2017,7 @@
 
       // Interrupt enable, status and line
       book(now64 + 9000, now64 + 8000, BOOK_BAD_INTERVAL, "refused booking");
-      reg_expect(R_IRQ_STATUS, 32'h2, 32'h3F, "IRQ_STATUS after a refused booking");
+      reg_expect(R_IRQ_STATUS, 32'h2, IRQ_BITS, "IRQ_STATUS after a refused booking");
       wait_fabric(10);
       if (vif.cfg_irq !== 1'b0) fail("cfg_irq high with no interrupt enabled");
       reg_write(R_IRQ_ENABLE, 32'h1);
@@ -1947,14 +2027,184 @@
       wait_fabric(10);
       if (vif.cfg_irq !== 1'b1) fail("cfg_irq low with an enabled status bit set");
       reg_write(R_IRQ_STATUS, 32'h1);
-      reg_expect(R_IRQ_STATUS, 32'h2, 32'h3F, "IRQ_STATUS after clearing another bit");
+      reg_expect(R_IRQ_STATUS, 32'h2, IRQ_BITS, "IRQ_STATUS after clearing another bit");
       reg_write(R_IRQ_STATUS, 32'h2);
       wait_fabric(10);
       if (vif.cfg_irq !== 1'b0) fail("cfg_irq high after its status bit was cleared");
       reg_write(R_IRQ_ENABLE, 32'h0);
+
+      // REG_COMPLETED from an acknowledge of a pending LLID, and not from
+      // one that refuses or one for an LLID that is not pending
+      ind_write(TBL_REG_STATE, ACK_LLID + 1, ACK_PENDING);
+      push_rx(register_ack_desc(ACK_LLID + 1, 48'h02_5A_00_00_00_41, 1'b0), 0, 1'b1, 16'd100);
+      push_rx(register_ack_desc(ACK_LLID + 2, 48'h02_5A_00_00_00_42, 1'b1), 4, 1'b1, 16'd100);
+      wait_rx_idle(1000);
+      wait_cycles(100);
+      reg_expect(R_IRQ_STATUS, 32'h1 << IRQ_LLID_RETIRED, IRQ_BITS,
+                 "IRQ_STATUS after a refusing and a dropped acknowledge");
+      reg_write(R_IRQ_STATUS, IRQ_BITS);
+      irq_after_ack("REG_COMPLETED alone enabled");
+      reg_expect(R_IRQ_STATUS, IRQ_COMPLETED_BIT, IRQ_BITS, "IRQ_STATUS after an acknowledge");
+      reg_write(R_IRQ_ENABLE, IRQ_BITS & ~IRQ_COMPLETED_BIT);
+      wait_fabric(10);
+      if (vif.cfg_irq !== 1'b0) fail("cfg_irq high with REG_COMPLETED set and every other bit enabled");
+      reg_write(R_IRQ_STATUS, IRQ_BITS & ~IRQ_COMPLETED_BIT);
+      reg_expect(R_IRQ_STATUS, IRQ_COMPLETED_BIT, IRQ_BITS, "REG_COMPLETED after a write of 0 to it");
+      reg_write(R_IRQ_ENABLE, IRQ_COMPLETED_BIT);
+      wait_fabric(10);
+      if (vif.cfg_irq !== 1'b1) fail("cfg_irq low with REG_COMPLETED set and enabled");
+      reg_write(R_IRQ_STATUS, IRQ_COMPLETED_BIT);
+      wait_fabric(10);
+      if (vif.cfg_irq !== 1'b0) fail("cfg_irq high after REG_COMPLETED was cleared");
+      reg_expect(R_IRQ_STATUS, 32'h0, IRQ_BITS, "REG_COMPLETED after a write of 1 to it");
+      reg_write(R_IRQ_ENABLE, 32'h0);
+      clear_against_ack_sweep();
       finish_run();
     endtask
 
+    // cfg_irq with REG_COMPLETED alone enabled, after an acknowledge and
+    // with the bus idle, so that no access clocks the register block
+    task irq_after_ack(string what);
+      longint  accepts_before;
+      realtime accepted_at;
+      realtime limit_ns;
+      ind_write(TBL_REG_STATE, ACK_LLID, ACK_PENDING);
+      reg_write(R_IRQ_ENABLE, IRQ_COMPLETED_BIT);
+      wait_fabric(10);
+      if (vif.cfg_irq !== 1'b0) fail($sformatf("%s: cfg_irq high before the acknowledge", what));
+      accepts_before = rx_accepts;
+      push_rx(register_ack_desc(ACK_LLID, 48'h02_5A_00_00_00_40, 1'b1), 0, 1'b1, 16'd100);
+      for (int i = 0; i < 100 && rx_accepts == accepts_before; i++) @(posedge vif.core_clk);
+      accepted_at = $realtime;
+      limit_ns    = real'(ACK_CYCLES) * period_ns + 5.0 * FABRIC_NS;
+      while (vif.cfg_irq !== 1'b1 && $realtime - accepted_at < limit_ns) @(posedge vif.fabric_clk);
+      if (vif.cfg_irq !== 1'b1)
+        fail($sformatf("%s: cfg_irq still low %0.1f ns after the acknowledge", what, $realtime - accepted_at));
+      else
+        $display("RUN %s: cfg_irq %0.1f ns after the acknowledge was taken", test_name, $realtime - accepted_at);
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // Acknowledge against a clearing write
+    // ---------------------------------------------------------------------------
+    // An acknowledge is stepped one core cycle at a time across a write that
+    // clears REG_COMPLETED, and then across a write of the REG_COMPLETED
+    // counter. Each register keeps an event of the write's own cycle, so the
+    // bit and the counter must end alike at every step. The second write of
+    // a pair starts a whole number of both clock periods after the first, so
+    // that every edge falls as it did, and the steps must pass from a cleared
+    // bit to a kept one exactly once.
+    task clear_against_ack_sweep();
+      bit      status_kept  [SWEEP_STEPS];
+      bit      counter_kept [SWEEP_STEPS];
+      realtime first_rise;
+      longint  period_ps;
+      longint  repeat_falls;
+      int      changes;
+      string   steps;
+
+      fork
+        forever begin
+          @(posedge vif.core_clk);
+          core_rise_at = $realtime;
+        end
+      join_none
+      @(posedge vif.core_clk);
+      first_rise = $realtime;
+      @(posedge vif.core_clk);
+      period_ps    = longint'(($realtime - first_rise) * 1000.0);
+      repeat_falls = 0;
+      for (longint n = 1; n <= 20000 && repeat_falls == 0; n++) begin
+        longint span_ps;
+        span_ps = n * longint'(FABRIC_NS * 1000.0);
+        if (span_ps % period_ps == 0 && (span_ps / period_ps) % 4 == 0) repeat_falls = n;
+      end
+      if (repeat_falls == 0) begin
+        fail($sformatf("no whole number of frames and fabric cycles in 20000 with a core period of %0d ps", period_ps));
+        return;
+      end
+
+      for (int k = 0; k < SWEEP_STEPS; k++) begin
+        realtime first_at;
+        realtime first_offset;
+        longint  first_cycle;
+        int      gap;
+        int      phase;
+        gap   = SWEEP_GAP + 4 * (k / 4);
+        phase = (4 - k % 4) % 4;
+        ind_write(TBL_REG_STATE, ACK_LLID, ACK_PENDING);
+        align_fabric(phase);
+        first_at     = $realtime;
+        first_offset = $realtime - core_rise_at;
+        first_cycle  = cycle;
+        clear_against_ack(R_IRQ_STATUS, IRQ_COMPLETED_BIT, gap, status_kept[k]);
+
+        ind_write(TBL_REG_STATE, ACK_LLID, ACK_PENDING);
+        if ($realtime > first_at + real'(repeat_falls) * FABRIC_NS - FABRIC_NS) begin
+          fail($sformatf("step %0d took longer than %0d fabric cycles", k, repeat_falls));
+          return;
+        end
+        #(first_at + real'(repeat_falls) * FABRIC_NS - $realtime - FABRIC_NS / 4.0);
+        @(negedge vif.fabric_clk);
+        if ($realtime - first_at - real'(repeat_falls) * FABRIC_NS > 0.0005 ||
+            first_at + real'(repeat_falls) * FABRIC_NS - $realtime > 0.0005 ||
+            ($realtime - core_rise_at) - first_offset > 0.0005 || first_offset - ($realtime - core_rise_at) > 0.0005 ||
+            (cycle - first_cycle) % 4 != 0)
+          fail($sformatf("step %0d: the counter's write does not start at the phase of the bit's write", k));
+        clear_against_ack(R_COUNTERS + 12'(4 * CNT_REG_COMPLETED), 32'h0, gap, counter_kept[k]);
+        if (status_kept[k] != counter_kept[k])
+          fail($sformatf("step %0d: an acknowledge against a clearing write leaves REG_COMPLETED %0d, its counter %0d",
+                         k, status_kept[k], counter_kept[k]));
+      end
+
+      changes = 0;
+      steps   = "";
+      for (int k = 0; k < SWEEP_STEPS; k++) begin
+        steps = {steps, status_kept[k] ? "1" : "0"};
+        if (k > 0 && status_kept[k] != status_kept[k - 1]) changes++;
+      end
+      $display("RUN %s: REG_COMPLETED kept at steps %s", test_name, steps);
+      if (status_kept[0] || !status_kept[SWEEP_STEPS - 1] || changes != 1)
+        fail($sformatf("the acknowledge did not pass the clearing write once: %s", steps));
+    endtask
+
+    // The next falling fabric edge 1.5 to 2.5 ns after a rising core edge,
+    // clear of both core edges, where that core edge is of the given phase
+    // of the frame
+    task align_fabric(int phase);
+      for (int tries = 0; tries < 400; tries++) begin
+        realtime offset;
+        @(negedge vif.fabric_clk);
+        offset = $realtime - core_rise_at;
+        if (offset >= 1.5 && offset < 2.5 && last_ready_cycle >= 0 && int'((cycle - last_ready_cycle) % 4) == phase)
+          return;
+      end
+      fail($sformatf("no fabric edge at phase %0d of the frame", phase));
+    endtask
+
+    // A write of value to addr that starts some fabric cycles after an
+    // acknowledge is queued; returns whether the register holds the event
+    // once both have passed
+    task clear_against_ack(bit [11:0] addr, bit [31:0] value, int gap, output bit kept);
+      bit [31:0] data;
+      bit        error;
+      bit        aborted;
+      push_rx(register_ack_desc(ACK_LLID, 48'h02_5A_00_00_00_40, 1'b1), gap, 1'b1, 16'd100);
+      repeat (SWEEP_DELAY) @(negedge vif.fabric_clk);
+      ahb_transfer(1'b1, addr, value, 3'd2, 1'b1, data, error, aborted);
+      if (error || aborted) fail($sformatf("write of %08h to %03h ended with ERROR", value, addr));
+      sb.m.write_setting(addr, value);
+      wait_cycles(64);
+      reg_read(addr, data);
+      if (addr == R_IRQ_STATUS) begin
+        kept = data[IRQ_REG_COMPLETED];
+      end else begin
+        kept = data != 0;
+        if (data > 1) fail($sformatf("REG_COMPLETED counts %0d after one acknowledge", data));
+      end
+      reg_write(addr, value);
+    endtask
+
   endclass
 
 endpackage

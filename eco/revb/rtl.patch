diff --git a/rtl/cfg_ahb.sv b/rtl/cfg_ahb.sv
index 54df581..160d052 100644
--- a/rtl/cfg_ahb.sv
+++ b/rtl/cfg_ahb.sv
@@ -32,7 +32,7 @@ module cfg_ahb (
     input  logic        fabric_status_valid
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h4D50_0100;
+    localparam logic [31:0] ID_VALUE = 32'h4D50_0101;
 
     // Bit 2 is high in every wait state, so it drives cfg_hreadyout low.
     typedef enum logic [2:0] {
diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index b0277e0..c4dbfc6 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -294,11 +294,11 @@ module cfg_regs
     // Interrupt
     // -------------------------------------------------------------------------
     // An event sets its status bit even in the cycle of a write that clears it.
-    logic [5:0] irq_status;
-    logic [5:0] irq_enable;
-    logic [5:0] irq_events;
+    logic [6:0] irq_status;
+    logic [6:0] irq_enable;
+    logic [6:0] irq_events;
 
-    assign irq_events = {ev_disc_skipped, ev_llid_retired, ev_gate_late,
+    assign irq_events = {ev_reg_completed, ev_disc_skipped, ev_llid_retired, ev_gate_late,
                          ev_grant_refused, ev_book_refused, ev_reg_refused};
 
     always_ff @(posedge clk or negedge rst_n) begin
@@ -308,12 +308,12 @@ module cfg_regs
             irq        <= 1'b0;
         end else begin
             if (write && word == ADDR_IRQ_STATUS) begin
-                irq_status <= (irq_status & ~cr_wdata[5:0]) | irq_events;
+                irq_status <= (irq_status & ~cr_wdata[6:0]) | irq_events;
             end else begin
                 irq_status <= irq_status | irq_events;
             end
             if (write && word == ADDR_IRQ_ENABLE) begin
-                irq_enable <= cr_wdata[5:0];
+                irq_enable <= cr_wdata[6:0];
             end
             irq <= |(irq_status & irq_enable);
         end
@@ -461,8 +461,8 @@ module cfg_regs
             ADDR_IND_DATA_LO:  read_value = ind_data_lo;
             ADDR_IND_DATA_HI:  read_value = ind_data_hi;
             ADDR_WINDOWS_USED: read_value = {26'd0, windows_used};
-            ADDR_IRQ_STATUS:   read_value = {26'd0, irq_status};
-            ADDR_IRQ_ENABLE:   read_value = {26'd0, irq_enable};
+            ADDR_IRQ_STATUS:   read_value = {25'd0, irq_status};
+            ADDR_IRQ_ENABLE:   read_value = {25'd0, irq_enable};
             default: begin
                 for (int i = 0; i < COUNTERS; i++) begin
                     if (word == ADDR_COUNTER_FIRST + 10'(i)) begin

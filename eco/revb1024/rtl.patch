diff -ruN a/rtl/cfg_ahb.sv b/rtl/cfg_ahb.sv
--- a/rtl/cfg_ahb.sv
+++ b/rtl/cfg_ahb.sv
@@ -32,7 +32,7 @@
     input  logic        fabric_status_valid
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h4D50_0200;
+    localparam logic [31:0] ID_VALUE = 32'h4D50_0201;
 
     // Bit 2 is high in every wait state, so it drives cfg_hreadyout low.
     typedef enum logic [2:0] {
diff -ruN a/rtl/reg_ctrl.sv b/rtl/reg_ctrl.sv
--- a/rtl/reg_ctrl.sv
+++ b/rtl/reg_ctrl.sv
@@ -129,7 +129,8 @@
         ST_RMW_WRITE,
         ST_RMW_COMMIT,
         ST_PLACE_CHECK,
-        ST_MESSAGE
+        ST_MESSAGE,
+        ST_RESTART
     } state_t;
 
     state_t state;
@@ -367,7 +368,10 @@
     // The walk moves nothing. It records the places whose occupants must move,
     // and the moves are made afterwards from the free end of the path, so a
     // refusal leaves the table as it was. A mover's places are taken in the
-    // order (way 0, h0), (way 1, h0), (way 0, h1), (way 1, h1).
+    // order (way 0, h0), (way 1, h0), (way 0, h1), (way 1, h1). A walk that
+    // fails is made once more from the new MAC's places, with every mover's
+    // places taken in the reverse order. The first step overwrites the mover's
+    // hashes, so the new MAC's are held for that restart.
 
     logic [9:0]  mover_h0;
     logic [9:0]  mover_h1;
@@ -395,6 +399,9 @@
     logic [9:0]  found_llid;
     logic        walk_limit;
     logic [3:0]  move_index;
+    logic        second_walk;
+    logic [9:0]  held_h0;
+    logic [9:0]  held_h1;
 
     always_comb begin
         on_path_next = '0;
@@ -410,13 +417,24 @@
     end
 
     always_comb begin
-        victim_slot = 2'd3;
-        if (!on_path[0]) begin
+        if (second_walk) begin
             victim_slot = 2'd0;
-        end else if (!on_path[1]) begin
-            victim_slot = 2'd1;
-        end else if (!on_path[2]) begin
-            victim_slot = 2'd2;
+            if (!on_path[3]) begin
+                victim_slot = 2'd3;
+            end else if (!on_path[2]) begin
+                victim_slot = 2'd2;
+            end else if (!on_path[1]) begin
+                victim_slot = 2'd1;
+            end
+        end else begin
+            victim_slot = 2'd3;
+            if (!on_path[0]) begin
+                victim_slot = 2'd0;
+            end else if (!on_path[1]) begin
+                victim_slot = 2'd1;
+            end else if (!on_path[2]) begin
+                victim_slot = 2'd2;
+            end
         end
     end
 
@@ -427,13 +445,24 @@
     assign place_free  = ~&place_valid;
 
     always_comb begin
-        free_slot = 2'd3;
-        if (!place_valid[0]) begin
+        if (second_walk) begin
             free_slot = 2'd0;
-        end else if (!place_valid[1]) begin
-            free_slot = 2'd1;
-        end else if (!place_valid[2]) begin
-            free_slot = 2'd2;
+            if (!place_valid[3]) begin
+                free_slot = 2'd3;
+            end else if (!place_valid[2]) begin
+                free_slot = 2'd2;
+            end else if (!place_valid[1]) begin
+                free_slot = 2'd1;
+            end
+        end else begin
+            free_slot = 2'd3;
+            if (!place_valid[0]) begin
+                free_slot = 2'd0;
+            end else if (!place_valid[1]) begin
+                free_slot = 2'd1;
+            end else if (!place_valid[2]) begin
+                free_slot = 2'd2;
+            end
         end
     end
 
@@ -548,7 +577,7 @@
                 end else if (place_free) begin
                     state_next = ST_MOVE_READ;
                 end else if (walk_refuse) begin
-                    state_next = ST_IDLE;
+                    state_next = second_walk ? ST_IDLE : ST_RESTART;
                 end else begin
                     state_next = ST_WALK_FIRST;
                 end
@@ -633,6 +662,9 @@
                     state_next = ST_IDLE;
                 end
             end
+            ST_RESTART: begin
+                state_next = ST_WALK_FIRST;
+            end
             default: begin
                 state_next = ST_IDLE;
             end
@@ -656,7 +688,16 @@
             ST_IDLE: begin
                 mover_h0    <= head_h0;
                 mover_h1    <= head_h1;
+                held_h0     <= head_h0;
+                held_h1     <= head_h1;
+                walk_length <= '0;
+                second_walk <= 1'b0;
+            end
+            ST_RESTART: begin
+                mover_h0    <= held_h0;
+                mover_h1    <= held_h1;
                 walk_length <= '0;
+                second_walk <= 1'b1;
             end
             ST_WALK_FIRST: begin
                 on_path <= on_path_next;
@@ -779,7 +820,8 @@
                 aw0_req_next = queue_pop & ~head_is_ack;
                 aw1_req_next = queue_pop & ~head_is_ack;
             end
-            ST_WALK_FIRST: begin
+            ST_WALK_FIRST,
+            ST_RESTART: begin
                 aw0_req_next = 1'b1;
                 aw1_req_next = 1'b1;
             end
@@ -841,6 +883,10 @@
                     aw_we_q   <= 1'b0;
                     aw_addr_q <= mover_h0;
                 end
+                ST_RESTART: begin
+                    aw_we_q   <= 1'b0;
+                    aw_addr_q <= held_h0;
+                end
                 ST_MOVE_READ: begin
                     aw_we_q   <= 1'b0;
                     aw_addr_q <= path_index[move_index];
@@ -1094,7 +1140,7 @@
             ev_ack_dropped   <= 1'b0;
             last_from_queue  <= 1'b0;
         end else begin
-            ev_reg_refused   <= walk_refuse | search_refuse;
+            ev_reg_refused   <= (walk_refuse & second_walk) | search_refuse;
             ev_reg_completed <= (state == ST_RMW_COMMIT) & ~rs_cancel & (job_kind == JOB_ACK) & ~job_retire;
             ev_llid_retired  <= retire_commit;
             ev_ack_dropped   <= (state == ST_RMW_CHECK) & at_phase2 & (job_kind == JOB_ACK) & ~rs_pending;

diff -ruN a/tb/mpcp_dba_bench.sv b/tb/mpcp_dba_bench.sv
--- a/tb/mpcp_dba_bench.sv
+++ b/tb/mpcp_dba_bench.sv
@@ -23,6 +23,14 @@
   localparam int        POLL_ROUND     = LLIDS * 8;
   localparam longint    POLL_SLACK_TQ  = 12400;
 
+  // Longest registration, from one job taken off the registration queue to
+  // the next: a first walk failing after 16 steps, a second placing after 16
+  // moves, the free-LLID search ending at its first read and slot B free.
+  // While the queue is full, rx_ready is high again in the first phase-0
+  // cycle after the next job is taken.
+  localparam int        REG_JOB_CYCLES   = 225;
+  localparam int        READY_GAP_CYCLES = 228;
+
   // ---------------------------------------------------------------------------
   // ONU model
   // ---------------------------------------------------------------------------
@@ -37,6 +45,7 @@
     bit         joins;
     int         ack_mode;
     int         registers_seen;
+    longint     register_cycle;
 
     function new(bit [47:0] mac_value, bit rate_value, bit [15:0] rtt_value);
       mac            = mac_value;
@@ -47,6 +56,7 @@
       joins          = 1'b0;
       ack_mode       = 0;
       registers_seen = 0;
+      register_cycle = 0;
     endfunction
   endclass
 
@@ -130,6 +140,14 @@
     onu_t         onus      [$];
     scheduled_t   scheduled [$];
 
+    // Accepted REGISTER_REQs by MAC, with the walks and moves that the model
+    // gives them, and the longest wait between two rx_ready cycles
+    longint       request_cycle [bit [47:0]];
+    int           request_walks [bit [47:0]];
+    int           request_moves [bit [47:0]];
+    bit           measure_ready_gap;
+    longint       longest_ready_gap;
+
     // Configuration bus
     bit           ahb_dp_active;
     bit           ahb_dp_read;
@@ -176,6 +194,8 @@
       aim_offset         = -24;
       aim_low            = -24;
       aim_high           = 8;
+      measure_ready_gap  = 1'b0;
+      longest_ready_gap  = 0;
       ahb_dp_active      = 1'b0;
       ahb_dp_read        = 1'b0;
       write_t_lo         = 0;
@@ -377,6 +397,7 @@
         end else if (d.kind_type == TX_REGISTER && !d.flags[FLAG_DEREG] && d.mac == onu.mac) begin
           onu.llid = int'(d.llid);
           onu.registers_seen++;
+          onu.register_cycle = cycle;
           if (onu.ack_mode != 2) begin
             at = to64(d.start + 32'(onu.rtt), now64) + 8;
             reply           = register_ack_desc(int'(d.llid), onu.mac, onu.ack_mode == 0);
@@ -440,6 +461,8 @@
       if (vif.rx_ready === 1'b1) begin
         if (last_ready_cycle > core_release_cycle && ((cycle - last_ready_cycle) % 4) != 0)
           fail($sformatf("rx_ready high %0d cycles after the previous ready cycle", cycle - last_ready_cycle));
+        if (measure_ready_gap && last_ready_cycle > core_release_cycle && cycle - last_ready_cycle > longest_ready_gap)
+          longest_ready_gap = cycle - last_ready_cycle;
         last_ready_cycle = cycle;
         if (!vif.rx_valid) ready_idle_cycles++;
       end
@@ -455,6 +478,11 @@
           report_accept_cycles.push_back(cycle);
           if (measure_latency) pending_latency.push_back(cycle);
         end
+        if (d.kind_type == RX_REG_REQ) begin
+          request_cycle[d.payload[63:16]] = cycle;
+          request_walks[d.payload[63:16]] = sb.m.last_walks;
+          request_moves[d.payload[63:16]] = sb.m.last_moves;
+        end
       end
     endfunction
 
diff -ruN a/tb/mpcp_dba_ref.sv b/tb/mpcp_dba_ref.sv
--- a/tb/mpcp_dba_ref.sv
+++ b/tb/mpcp_dba_ref.sv
@@ -64,7 +64,7 @@
   localparam bit [11:0] R_IRQ_STATUS     = 12'h0C0;
   localparam bit [11:0] R_IRQ_ENABLE     = 12'h0C4;
 
-  localparam bit [31:0] ID_VALUE         = 32'h4D50_0200;
+  localparam bit [31:0] ID_VALUE         = 32'h4D50_0201;
 
   localparam int        CTRL_DISCOVERY   = 0;
   localparam int        CTRL_POLL        = 1;
@@ -295,6 +295,10 @@
     bit [47:0]  llid_mac   [LLIDS];
     longint     last_start [LLIDS];
 
+    // Walks and moves of the latest REGISTER_REQ
+    int         last_walks;
+    int         last_moves;
+
     // Allocator
     longint     next_free;
     window_t    windows [$];
@@ -341,6 +345,8 @@
         last_start[i]  = now - 64'h1_0000_0000;
       end
       mac_llid.delete();
+      last_walks = 0;
+      last_moves = 0;
       next_free  = now;
       windows.delete();
       for (int i = 0; i < CNT_COUNT; i++) begin
@@ -563,6 +569,17 @@
       index[3] = hash1(mac);
     endfunction
 
+    // A second walk takes every mover's places in the reverse order.
+    function void walk_places(bit [47:0] mac, bit reverse, output int way [4], output int index [4]);
+      int forward_way   [4];
+      int forward_index [4];
+      places_of(mac, forward_way, forward_index);
+      for (int p = 0; p < 4; p++) begin
+        way[p]   = forward_way[reverse ? 3 - p : p];
+        index[p] = forward_index[reverse ? 3 - p : p];
+      end
+    endfunction
+
     function bit place_valid(int way, int index);
       return addr_way[way][index][63];
     endfunction
@@ -573,12 +590,13 @@
       reg_state[llid][9:0] = 10'(index);
     endfunction
 
-    // Relocation walk: each mover takes the first free one of its places,
-    // else displaces the occupant of its first place not yet on the path.
+    // Relocation walk: each mover takes the first free one of its places in
+    // the walk's order, else displaces the occupant of its first place not
+    // yet on the path.
     // The moves are made once a free place is found; the walk fails after
     // MAX_MOVES moves or when every place of a mover is on the path. Returns
     // the place left for the new MAC.
-    function bit make_room(bit [47:0] mac, output int way, output int index);
+    function bit make_room(bit [47:0] mac, bit reverse, output int way, output int index);
       int        path_way   [$];
       int        path_index [$];
       bit [47:0] mover;
@@ -587,7 +605,7 @@
         int place_way   [4];
         int place_index [4];
         int chosen;
-        places_of(mover, place_way, place_index);
+        walk_places(mover, reverse, place_way, place_index);
         if (moves > 0) begin
           for (int p = 0; p < 4; p++) begin
             if (!place_valid(place_way[p], place_index[p])) begin
@@ -595,6 +613,7 @@
               int to_index;
               to_way   = place_way[p];
               to_index = place_index[p];
+              last_moves = path_way.size();
               for (int k = path_way.size() - 1; k >= 0; k--) begin
                 bit [63:0] word;
                 word = addr_way[path_way[k]][path_index[k]];
@@ -639,6 +658,8 @@
       int           way;
       int           index;
       bit           found;
+      last_walks = 0;
+      last_moves = 0;
       if (mac_llid.exists(mac)) begin
         outcome.result = REG_RESEND;
         outcome.llid   = mac_llid[mac];
@@ -665,7 +686,17 @@
           found = 1;
         end
       end
-      if (!found) found = make_room(mac, way, index);
+
+      // A failed walk changes nothing, so the second starts from the same
+      // table, with the places in the reverse order.
+      if (!found) begin
+        last_walks = 1;
+        found      = make_room(mac, 1'b0, way, index);
+        if (!found) begin
+          last_walks = 2;
+          found      = make_room(mac, 1'b1, way, index);
+        end
+      end
       if (!found) begin
         outcome.result = REG_REFUSED_NO_PLACE;
         bump(CNT_REG_REFUSED);
diff -ruN a/tb/mpcp_dba_runs.sv b/tb/mpcp_dba_runs.sv
--- a/tb/mpcp_dba_runs.sv
+++ b/tb/mpcp_dba_runs.sv
@@ -447,6 +447,7 @@
       relocation_cases();
       renewal_cases();
       llid_search_cases();
+      second_walk_cases();
       finish_run();
     endtask
 
@@ -459,6 +460,37 @@
       return onu;
     endfunction
 
+    // Index values of even parity, one for each number below 512, because
+    // both hashes of a MAC have the parity of its chunks
+    function bit [9:0] bucket(int number);
+      return {number[8:0], ^number[8:0]};
+    endfunction
+
+    // Requests at the longest walks, on buckets from number first up. The
+    // first walk of every request runs along nine full buckets, each with a
+    // MAC on both hashes of it in way 0 and a MAC on it and the next in way
+    // 1, and fails after 16 steps. The second starts at way 1 of the
+    // request's h1 and runs along a chain of the request's own, made the same
+    // way, to its empty 17th bucket after 16 moves. The chains must be
+    // registered in their order before the requests.
+    function void longest_walks(int first, int count, output onu_t chains [$], output onu_t requests [$]);
+      chains.delete();
+      requests.delete();
+      for (int k = 0; k < 9; k++) begin
+        chains.push_back(hashed_onu(bucket(first + k), bucket(first + k), 2000 + 2 * (first + k)));
+        chains.push_back(hashed_onu(bucket(first + k), bucket(first + k + (k < 8)), 2001 + 2 * (first + k)));
+      end
+      for (int j = 0; j < count; j++) begin
+        int chain;
+        chain = first + 9 + 17 * j;
+        for (int k = 0; k < 16; k++) begin
+          chains.push_back(hashed_onu(bucket(chain + k), bucket(chain + k), 2000 + 2 * (chain + k)));
+          chains.push_back(hashed_onu(bucket(chain + k), bucket(chain + k + 1), 2001 + 2 * (chain + k)));
+        end
+        requests.push_back(hashed_onu(bucket(first), bucket(chain), 3000 + chain));
+      end
+    endfunction
+
     task register_onus(onu_t list [$]);
       foreach (list[i]) push_rx(register_req_desc(list[i]), 4, 1'b1, list[i].rtt);
       wait_registrations(40000);
@@ -577,8 +609,10 @@
       check_address_table(macs);
 
       // A chain of nine buckets, each with one ONU on both hashes of it and
-      // one on it and the next bucket. A MAC on the first bucket needs 18
-      // moves and is refused; one on the fourth needs 12.
+      // one on it and the next bucket. A MAC on the fourth bucket needs 12
+      // moves. A MAC on the first bucket then needs 18 moves in its first
+      // walk, and its second, which goes by way 1, comes to the MAC placed on
+      // the fourth bucket, whose places are all on the path, so it is refused.
       for (int k = 0; k < 9; k++) begin
         chain.push_back(hashed_onu(buckets[k], buckets[k], 120 + 2 * k));
         chain.push_back(hashed_onu(buckets[k], buckets[k + 1], 121 + 2 * k));
@@ -591,13 +625,15 @@
       macs.push_back(refused.mac);
       macs.push_back(long_walk.mac);
       group.delete();
-      group.push_back(refused);
       group.push_back(long_walk);
+      group.push_back(refused);
       register_onus(group);
-      if (sb.m.count[CNT_REG_REFUSED] != refused_before + 1 || refused.registers_seen != 0)
-        fail("the MAC that needs 18 moves was not refused");
-      if (long_walk.registers_seen != 1 || sb.m.addr_way[0][buckets[9]][47:0] != chain[17].mac)
-        fail("the MAC that needs 12 moves was not placed by the walk");
+      if (long_walk.registers_seen != 1 || sb.m.addr_way[0][buckets[9]][47:0] != chain[17].mac ||
+          request_walks[long_walk.mac] != 1 || request_moves[long_walk.mac] != 12)
+        fail("the MAC that needs 12 moves was not placed by the first walk");
+      if (sb.m.count[CNT_REG_REFUSED] != refused_before + 1 || refused.registers_seen != 0 ||
+          request_walks[refused.mac] != 2)
+        fail("the MAC that needs 18 moves was not refused after both walks");
       check_address_table(macs);
 
       // Software reads an empty address table place while the controller
@@ -622,6 +658,257 @@
       check_address_table(macs);
     endtask
 
+    // Four MACs on one pair of indexes take its four places, so a fifth on
+    // the same pair has no free place at any number of moves. Both its walks
+    // fail, REG_REFUSED counts it once and the table is left as it was, and
+    // its retry is refused in the same way.
+    task both_walks_refused_case(bit [9:0] first_index, bit [9:0] second_index);
+      onu_t      group [$];
+      onu_t      fifth;
+      bit [47:0] macs [$];
+      bit [31:0] refused_before;
+
+      for (int i = 0; i < 4; i++) group.push_back(hashed_onu(first_index, second_index, 190 + i));
+      fifth = hashed_onu(first_index, second_index, 194);
+      foreach (group[i]) macs.push_back(group[i].mac);
+      macs.push_back(fifth.mac);
+      register_onus(group);
+      for (int attempt = 0; attempt < 2; attempt++) begin
+        reg_read(R_COUNTERS + 12'(4 * CNT_REG_REFUSED), refused_before);
+        push_rx(register_req_desc(fifth), 0, 1'b1, fifth.rtt);
+        wait_registrations(8000);
+        reg_expect(R_COUNTERS + 12'(4 * CNT_REG_REFUSED), refused_before + 1, '1,
+                   "REG_REFUSED after a refusal of both walks");
+        if (fifth.registers_seen != 0 || request_walks[fifth.mac] != 2)
+          fail("the fifth MAC on a full pair of indexes was not refused after both walks");
+        check_address_table(macs);
+      end
+    endtask
+
+    // A second walk whose mover finds way 1 of its h0 free and its h1 full.
+    // A walk never leaves a place free before a MAC's place in the order of
+    // its walk, so the place is freed by a release: software puts the LLID
+    // that holds it into quarantine at its last count, and one round of the
+    // sweep releases it. The request's first walk ends in a closed pair of
+    // MACs with equal hashes, and its second moves the mover there.
+    task reverse_free_case(bit [9:0] first_index, bit [9:0] second_index, bit [9:0] trap_index);
+      onu_t      group [$];
+      onu_t      freed;
+      onu_t      mover;
+      onu_t      request;
+      bit [47:0] macs [$];
+      bit [31:0] state;
+
+      group.push_back(hashed_onu(first_index, first_index, 200));
+      freed = hashed_onu(first_index, first_index, 201);
+      group.push_back(freed);
+      group.push_back(hashed_onu(second_index, second_index, 202));
+      mover = hashed_onu(first_index, second_index, 203);
+      group.push_back(mover);
+      group.push_back(hashed_onu(trap_index, trap_index, 204));
+      group.push_back(hashed_onu(trap_index, trap_index, 205));
+      request = hashed_onu(trap_index, second_index, 206);
+      foreach (group[i]) macs.push_back(group[i].mac);
+      macs.push_back(request.mac);
+      register_onus(group);
+      if (sb.m.addr_way[1][first_index][47:0] != freed.mac || sb.m.addr_way[1][second_index][47:0] != mover.mac)
+        fail("the mover of the reverse free case is not in way 1 of its h1");
+
+      state        = sb.m.reg_state[freed.llid];
+      state[31:30] = 2'b00;
+      state[28:26] = 3'd7;
+      ind_write(TBL_REG_STATE, freed.llid, {32'b0, state});
+      reg_write(R_SWEEP, {13'b0, 3'd7, 16'd2});
+      ctrl_set(1'b0, 1'b0, 1'b1);
+      wait_cycles(LLIDS * 8 + 200);
+      ctrl_set(1'b0, 1'b0, 1'b0);
+      sb.m.release_llid(freed.llid);
+      check_address_table(macs);
+
+      group.delete();
+      group.push_back(request);
+      register_onus(group);
+      if (request.registers_seen != 1 || request_walks[request.mac] != 2 || request_moves[request.mac] != 1 ||
+          sb.m.addr_way[1][first_index][47:0] != mover.mac)
+        fail("the second walk did not move its mover to way 1 of its h0");
+      check_address_table(macs);
+    endtask
+
+    // The decimal numbers of a line, in their order
+    function void numbers_of(string line, output int numbers [$]);
+      int value;
+      bit digits;
+      numbers.delete();
+      value  = 0;
+      digits = 1'b0;
+      for (int i = 0; i <= line.len(); i++) begin
+        if (i < line.len() && line[i] >= "0" && line[i] <= "9") begin
+          value  = 10 * value + int'(line[i] - "0");
+          digits = 1'b1;
+        end else if (digits) begin
+          numbers.push_back(value);
+          value  = 0;
+          digits = 1'b0;
+        end
+      end
+    endfunction
+
+    // The fill of the refusal-rate model named in the data file, from an
+    // empty table. Its last ONU is placed by the second walk, at the place
+    // that the model's header gives. A renewal of a MAC with equal hashes is
+    // queued behind it, so that the queue head holds other hashes when the
+    // walk restarts, and the ONU's own renewal must then find it with its
+    // LLID. The MACs with equal hashes have two places, both at their one
+    // index, and are found again there. The cases that need places of their
+    // own follow, on indexes that the fill does not use.
+    task second_walk_cases();
+      string     path;
+      int        file;
+      string     line;
+      int        numbers [$];
+      int        want_way;
+      int        want_index;
+      int        onu_number;
+      onu_t      fill  [$];
+      onu_t      equal [$];
+      onu_t      last;
+      bit [47:0] macs  [$];
+      bit [63:0] table_before [2][LLIDS];
+      bit        used  [LLIDS];
+      bit [9:0]  spare [$];
+      bit [31:0] refused;
+      longint    release_cycle;
+      int        llid;
+      int        seen_before;
+
+      path = "tests/cases/revb1024_fill_seed1.txt";
+      file = $fopen(path, "r");
+      if (file == 0) begin
+        fail($sformatf("cannot read %s", path));
+        return;
+      end
+      want_way   = -1;
+      want_index = -1;
+      while ($fgets(line, file) > 0) begin
+        bit [47:0] mac;
+        bit        marked;
+        onu_t      onu;
+
+        // The model's line gives the fill, seed, LLIDs, ONU, way and index.
+        if (line.substr(0, 6) == "# fill ") begin
+          numbers_of(line, numbers);
+          if (numbers.size() != 6) fail($sformatf("unreadable header in %s: %s", path, line));
+          else begin
+            onu_number = numbers[3];
+            want_way   = numbers[4];
+            want_index = numbers[5];
+          end
+          continue;
+        end
+        if (line.len() == 0 || line[0] == "#") continue;
+        if ($sscanf(line, "%h", mac) != 1) begin
+          fail($sformatf("unreadable MAC in %s: %s", path, line));
+          continue;
+        end
+        marked = 1'b0;
+        for (int i = 12; i < line.len(); i++) marked |= line[i] == "#";
+        onu = add_onu(mac, mac[0], 16'(100 + mac[9:0]));
+        onu.ack_mode = 2;
+        fill.push_back(onu);
+        if ((hash0(mac) == hash1(mac)) != marked)
+          fail($sformatf("MAC %012h is marked for equal hashes in %s, and its hashes are %03h and %03h", mac, path,
+                         hash0(mac), hash1(mac)));
+        if (hash0(mac) == hash1(mac)) equal.push_back(onu);
+      end
+      $fclose(file);
+      if (want_way < 0 || fill.size() != onu_number || equal.size() == 0) begin
+        fail($sformatf("%s holds %0d MACs, %0d with equal hashes, for ONU %0d", path, fill.size(), equal.size(),
+                       onu_number));
+        return;
+      end
+      last = fill.pop_back();
+
+      // The last search of the LLID cases reads up to the end of the table,
+      // long after its request has gone quiet, so its refusal is awaited
+      // before the reset clears the count.
+      refused = 0;
+      for (int tries = 0; tries < 1000 && refused != sb.m.count[CNT_REG_REFUSED]; tries++)
+        reg_read(R_COUNTERS + 12'(4 * CNT_REG_REFUSED), refused);
+      if (refused != sb.m.count[CNT_REG_REFUSED])
+        fail($sformatf("REG_REFUSED reads %0d before the fill, expected %0d", refused, sb.m.count[CNT_REG_REFUSED]));
+
+      // An empty table, and grants short enough to stay near the time
+      core_reset_pulse(11, 1.3);
+      release_cycle = cycle;
+      wait_core_ready(release_cycle, 1'b1);
+      reg_write(R_REG_LENGTH, 32'h0000_0010);
+      reg_write(R_GUARD, 32'h0000_0008);
+      reg_write(R_OVERHEAD_1G, 32'h0004_0404);
+      reg_write(R_OVERHEAD_10G, 32'h0004_0404);
+      foreach (fill[i]) push_rx(register_req_desc(fill[i]), 0, 1'b1, fill[i].rtt);
+      wait_registrations(120000);
+      foreach (fill[i])
+        if (fill[i].registers_seen != 1)
+          fail($sformatf("ONU %0d of the fill got %0d REGISTERs", i + 1, fill[i].registers_seen));
+
+      table_before = sb.m.addr_way;
+      push_rx(register_req_desc(last), 0, 1'b1, last.rtt);
+      push_rx(register_req_desc(equal[0]), 0, 1'b1, equal[0].rtt);
+      wait_registrations(8000);
+      if (last.registers_seen != 1)
+        fail($sformatf("ONU %0d of the fill got %0d REGISTERs", onu_number, last.registers_seen));
+      else if (request_walks[last.mac] != 2 || sb.m.reg_state[last.llid][10] != want_way[0] ||
+               sb.m.reg_state[last.llid][9:0] != 10'(want_index))
+        fail($sformatf("ONU %0d of the fill was not placed by the second walk at way %0d, index %0d", onu_number,
+                       want_way, want_index));
+      if (equal[0].registers_seen != 2) fail("a renewal queued behind a second walk got no REGISTER");
+
+      // Every place that the second walk changed, and the MACs with equal
+      // hashes
+      for (int way = 0; way < 2; way++)
+        for (int index = 0; index < LLIDS; index++)
+          if (sb.m.addr_way[way][index] != table_before[way][index])
+            ind_expect(way == 0 ? TBL_ADDR_WAY0 : TBL_ADDR_WAY1, index, '1, "place changed by the second walk");
+      foreach (equal[i]) macs.push_back(equal[i].mac);
+      macs.push_back(last.mac);
+      check_address_table(macs);
+
+      llid        = last.llid;
+      seen_before = last.registers_seen;
+      push_rx(register_req_desc(last), 0, 1'b1, last.rtt);
+      wait_registrations(8000);
+      if (last.registers_seen != seen_before + 1 || last.llid != llid)
+        fail($sformatf("the ONU placed by the second walk renewed to LLID %0d, it holds LLID %0d", last.llid, llid));
+
+      foreach (equal[i]) begin
+        llid        = equal[i].llid;
+        seen_before = equal[i].registers_seen;
+        push_rx(register_req_desc(equal[i]), 0, 1'b1, equal[i].rtt);
+        wait_registrations(8000);
+        if (equal[i].registers_seen != seen_before + 1 || equal[i].llid != llid)
+          fail($sformatf("MAC %012h with equal hashes renewed to LLID %0d, it holds LLID %0d", equal[i].mac,
+                         equal[i].llid, llid));
+      end
+      check_address_table(macs);
+
+      // Indexes that no MAC of the fill uses, and that no walk can reach
+      foreach (used[index]) used[index] = 1'b0;
+      foreach (fill[i]) begin
+        used[hash0(fill[i].mac)] = 1'b1;
+        used[hash1(fill[i].mac)] = 1'b1;
+      end
+      used[hash0(last.mac)] = 1'b1;
+      used[hash1(last.mac)] = 1'b1;
+      for (int number = 0; number < 512 && spare.size() < 5; number++)
+        if (!used[bucket(number)]) spare.push_back(bucket(number));
+      if (spare.size() < 5) begin
+        fail("fewer than five indexes of even parity are unused by the fill");
+        return;
+      end
+      both_walks_refused_case(spare[0], spare[1]);
+      reverse_free_case(spare[2], spare[3], spare[4]);
+    endtask
+
     // REGISTER_REQs from a MAC that holds an LLID, against its REPORTs and
     // acknowledges
     task renewal_cases();
@@ -1282,9 +1569,67 @@
       wait_rx_idle(20000);
       tx_ready_mode = 0;
       drain(4000);
+      longest_walk_burst(rtts);
       finish_run();
     endtask
 
+    // Six requests at the longest walks, back to back between REPORTs. The
+    // registration queue fills, so the last request and the REPORTs behind
+    // it wait for rx_ready until each next job is taken, and a request waits
+    // for the four ahead of it in the queue and the one in progress.
+    task longest_walk_burst(bit [15:0] rtts [10]);
+      onu_t      chains   [$];
+      onu_t      requests [$];
+      bit [47:0] macs     [$];
+      bit [31:0] refused_before;
+      longint    latency;
+      longint    longest_latency;
+
+      ctrl_set(1'b0, 1'b0, 1'b0);
+      drain(4000);
+      reg_write(R_REG_LENGTH, 32'h0000_0010);
+      longest_walks(64, 6, chains, requests);
+      register_onus(chains);
+      reg_read(R_COUNTERS + 12'(4 * CNT_REG_REFUSED), refused_before);
+
+      measure_ready_gap = 1'b1;
+      longest_ready_gap = 0;
+      for (int i = 0; i < 4; i++) send_report(1 + i, random_queues(500), rtts[1 + i], 0);
+      foreach (requests[i]) push_rx(register_req_desc(requests[i]), 0, 1'b1, requests[i].rtt);
+      for (int i = 0; i < 12; i++) send_report(1 + i % 6, random_queues(500), rtts[1 + i % 6], 0);
+      wait_registrations(4000 + 8 * REG_JOB_CYCLES);
+      drain(4000);
+      measure_ready_gap = 1'b0;
+
+      longest_latency = 0;
+      foreach (requests[i]) begin
+        macs.push_back(requests[i].mac);
+        if (requests[i].registers_seen != 1 || request_walks[requests[i].mac] != 2 ||
+            request_moves[requests[i].mac] != 16) begin
+          fail($sformatf("request %0d at the longest walks: %0d REGISTERs, %0d walks, %0d moves", i,
+                         requests[i].registers_seen, request_walks[requests[i].mac], request_moves[requests[i].mac]));
+          continue;
+        end
+        latency = requests[i].register_cycle - request_cycle[requests[i].mac];
+        if (latency > longest_latency) longest_latency = latency;
+      end
+      if (longest_latency > 5 * REG_JOB_CYCLES + 16)
+        fail($sformatf("a request at the longest walks got its REGISTER %0d cycles after its acceptance, bound %0d",
+                       longest_latency, 5 * REG_JOB_CYCLES + 16));
+      if (longest_ready_gap > READY_GAP_CYCLES)
+        fail($sformatf("rx_ready stayed low for %0d cycles behind a full registration queue, the bound is %0d",
+                       longest_ready_gap, READY_GAP_CYCLES));
+      $display("FIGURE registration_ready_gap_cycles %0d", longest_ready_gap);
+      $display("FIGURE registration_answer_cycles %0d", longest_latency);
+      reg_expect(R_COUNTERS + 12'(4 * CNT_REG_REFUSED), refused_before, '1, "REG_REFUSED after placing second walks");
+
+      // The requests, and the first, a middle and the last mover of each
+      // second walk. The last takes way 1 of the empty bucket, where the
+      // first walk's order would take way 0.
+      foreach (chains[i]) if (i >= 18 && (i - 18) % 32 inside {1, 15, 31}) macs.push_back(chains[i].mac);
+      check_address_table(macs);
+    endtask
+
     // ---------------------------------------------------------------------------
     // reset_core: a core reset alone in mid-traffic
     // ---------------------------------------------------------------------------
@@ -1418,9 +1763,56 @@
       end
       upper_registration_cases();
       clear_edge_cases();
+      second_walk_core_reset();
       finish_run();
     endtask
 
+    // A core reset in the second walk of a request at the longest walks,
+    // with an access in the first fabric cycle after the release. Nothing of
+    // the request is left, and the chains and the request, made again, give
+    // the same second walk.
+    task second_walk_core_reset();
+      onu_t      chains   [$];
+      onu_t      requests [$];
+      bit [47:0] macs     [$];
+      longint    release_cycle;
+      bit [31:0] data;
+      bit        error;
+      bit        aborted;
+
+      longest_walks(300, 1, chains, requests);
+      foreach (chains[i]) macs.push_back(chains[i].mac);
+      macs.push_back(requests[0].mac);
+      reg_write(R_REG_LENGTH, 32'h0000_0010);
+      register_onus(chains);
+
+      // The second walk takes its steps from about 80 to 150 cycles after
+      // the acceptance.
+      push_rx(register_req_desc(requests[0]), 0, 1'b1, requests[0].rtt);
+      wait_rx_idle(1000);
+      while (cycle < request_cycle[requests[0].mac] + 110) @(posedge vif.core_clk);
+      if (requests[0].registers_seen != 0) fail("the request at the longest walks was answered before its second walk");
+      core_reset_pulse(9, 2.3);
+      release_cycle = cycle;
+      @(negedge vif.fabric_clk);
+      ahb_transfer(1'b0, R_GUARD, '0, 3'd2, 1'b1, data, error, aborted);
+      if (!error) fail("core register answered OKAY in the first cycle after a core reset in a second walk");
+      wait_core_ready(release_cycle, 1'b1);
+      wait_cycles(400);
+      if (requests[0].registers_seen != 0) fail("a REGISTER came for a request whose second walk a core reset cut");
+      reg_expect(R_COUNTERS + 12'(4 * CNT_REG_REFUSED), 32'h0, '1, "REG_REFUSED after a core reset in a second walk");
+      check_address_table(macs);
+
+      reg_write(R_REG_LENGTH, 32'h0000_0010);
+      register_onus(chains);
+      push_rx(register_req_desc(requests[0]), 0, 1'b1, requests[0].rtt);
+      wait_registrations(4000);
+      if (requests[0].registers_seen != 1 || request_walks[requests[0].mac] != 2 ||
+          request_moves[requests[0].mac] != 16)
+        fail("the request at the longest walks was not placed by its second walk after a core reset");
+      check_address_table(macs);
+    endtask
+
     // ---------------------------------------------------------------------------
     // reset_fabric: fabric resets alone while the core schedules
     // ---------------------------------------------------------------------------
@@ -1563,9 +1955,74 @@
       if (tx_handshakes == gates_before) fail("the core stopped scheduling during the fabric resets");
 
       wait_rx_idle(40000);
+      second_walk_fabric_reset();
       finish_run();
     endtask
 
+    // A fabric reset in the second walk of a request at the longest walks.
+    // A read of the request's final place is held in the core until the end
+    // of the registration job when the reset cuts it. The same read, in the
+    // first cycle after the release, waits for the old one and gives the
+    // place as the second walk left it.
+    task second_walk_fabric_reset();
+      onu_t      chains   [$];
+      onu_t      requests [$];
+      bit [47:0] macs     [$];
+      bit [31:0] data;
+      bit [31:0] low;
+      bit [31:0] high;
+      bit        error;
+      bit        aborted;
+      bit [9:0]  place;
+
+      ctrl_set(1'b0, 1'b0, 1'b0);
+      drain(4000);
+      longest_walks(300, 1, chains, requests);
+      foreach (chains[i]) macs.push_back(chains[i].mac);
+      macs.push_back(requests[0].mac);
+      reg_write(R_REG_LENGTH, 32'h0000_0010);
+      register_onus(chains);
+      place = hash1(requests[0].mac);
+      reg_write(R_IND_SELECT, {13'b0, 3'(TBL_ADDR_WAY1), 6'b0, place});
+
+      push_rx(register_req_desc(requests[0]), 0, 1'b1, requests[0].rtt);
+      wait_rx_idle(1000);
+      while (cycle < request_cycle[requests[0].mac] + 90) @(posedge vif.core_clk);
+      old_access_done = 1'b0;
+      fork
+        begin
+          bit [31:0] rdata;
+          bit        rerror;
+          bit        raborted;
+          ahb_transfer(1'b1, R_IND_CMD, 32'h1, 3'd2, 1'b0, rdata, rerror, raborted);
+          old_access_done = 1'b1;
+        end
+      join_none
+      wait_fabric(5);
+      if (old_access_done) fail("the address table read was not held in the core during a second walk");
+      #(1.7);
+      vif.fabric_rst_n = 1'b0;
+      while (!old_access_done) @(posedge vif.fabric_clk);
+      wait_fabric(2);
+      @(negedge vif.fabric_clk);
+      vif.fabric_rst_n = 1'b1;
+      ahb_transfer(1'b1, R_IND_CMD, 32'h1, 3'd2, 1'b1, data, error, aborted);
+      if (error || aborted) fail("address table read in the first cycle after a fabric reset ended with ERROR");
+      reg_read(R_IND_DATA_LO, low);
+      reg_read(R_IND_DATA_HI, high);
+      sb.m.write_setting(R_IND_DATA_LO, low);
+      sb.m.write_setting(R_IND_DATA_HI, high);
+      if ({high, low} !== sb.m.addr_way[1][place])
+        fail($sformatf("way 1 word %0d read after a fabric reset in a second walk gives %016h, expected %016h", place,
+                       {high, low}, sb.m.addr_way[1][place]));
+
+      wait_registrations(4000);
+      if (requests[0].registers_seen != 1 || request_walks[requests[0].mac] != 2 ||
+          request_moves[requests[0].mac] != 16)
+        fail("the request at the longest walks was not placed by its second walk across a fabric reset");
+      check_address_table(macs);
+    endtask
+
     // ---------------------------------------------------------------------------
     // idle: PON dark, nothing registered, discovery enabled
     // ---------------------------------------------------------------------------

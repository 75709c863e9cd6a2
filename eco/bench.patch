--- a/tb/rpc_tb.sv
+++ b/tb/rpc_tb.sv
@@ -74,6 +74,7 @@
   localparam int PROFILE_BANK = 3;
   localparam int PROFILE_NEAR = 4;
   localparam int PROFILE_WORST = 5;
+  localparam int PROFILE_PRIORITY = 6;
 
   localparam logic [47:0] BROADCAST = 48'hffff_ffff_ffff;
   localparam logic [63:0] ENTRY_MASK = 64'h00ff_ffff_ffff_ffff;
@@ -655,6 +656,7 @@
     logic [47:0] source;
     logic [11:0] vid;
     bit is_tagged;
+    bit vlan_tagged;
     bit loopback;
     logic [5:0] source_pool;
     bit broadcast;
@@ -681,6 +683,10 @@
     loopback = descriptor[1];
     source_pool = descriptor[7:2];
     broadcast = destination == BROADCAST;
+
+    // A tag with VLAN ID 0 carries priority only, so the frame is untagged
+    // for the VLAN mask and the VLAN mirror rules.
+    vlan_tagged = is_tagged && vid != 12'd0;
     multicast = destination[40] && !broadcast;
     hit = 1'b0;
     hit_pool = '0;
@@ -716,7 +722,7 @@
       address_vector = (hit ? (64'h1 << hit_pool) : 64'h0) | flag_value(UC_PROMISC);
 
     // VLAN mask
-    if (is_tagged) begin
+    if (vlan_tagged) begin
       mask = '0;
       for (int i = 0; i < vlan_count; i++) begin
         entry = table_value(T_VLAN_ID, port, i);
@@ -749,7 +755,7 @@
       if (control[31]) begin
         case (control[1:0])
           2'd0: matched = vector[match[21:16]];
-          2'd1: matched = is_tagged && vid == match[11:0];
+          2'd1: matched = vlan_tagged && vid == match[11:0];
           2'd2: matched = source == {mac_high[15:0], mac_low[31:0]};
           default: matched = 1'b0;
         endcase
@@ -784,7 +790,7 @@
     case (table_code)
       T_FILTER: return key_port == port && unicast && index % 256 == int'(set_of(destination));
       T_OVERFLOW: return key_port == port && unicast;
-      T_VLAN_ID, T_VLAN_POOLS: return key_port == port && descriptor[0];
+      T_VLAN_ID, T_VLAN_POOLS: return key_port == port && descriptor[0] && descriptor[27:16] != 12'd0;
       T_BITMAP: return is_group(destination) && index == int'(bin_of(destination));
       default: return 1'b1;
     endcase
@@ -988,6 +994,11 @@
   int vlan_used [PORTS];
   logic [16:0] programmed [$];
 
+  // priority-tag traffic: a unicast hit, a hit with VLAN bypass, a hit on
+  // a pool of VLAN 0's entry, and a group of the port's own bank
+  logic [47:0] priority_macs [PORTS][4];
+  longint priority_frames [PORTS];
+
   function automatic logic [127:0] make_descriptor(logic [47:0] destination, logic [47:0] source, bit is_tagged,
                                                    logic [11:0] vid, bit loopback, logic [5:0] source_pool);
     logic [127:0] d;
@@ -1042,6 +1053,38 @@
     return mac;
   endfunction
 
+  // Nearly half the frames carry a priority tag, the rest a VLAN tag of
+  // the port's table or none.
+  function automatic logic [127:0] priority_descriptor(int port);
+    logic [47:0] destination;
+    logic [47:0] source;
+    logic [11:0] vid;
+    bit is_tagged;
+    int choice;
+
+    choice = random_below(100);
+    if (choice < 40)
+      destination = priority_macs[port][random_below(3)];
+    else if (choice < 55)
+      destination = priority_macs[port][3];
+    else if (choice < 85)
+      destination = BROADCAST;
+    else
+      destination = random_unicast(1'b0);
+
+    choice = random_below(100);
+    is_tagged = choice < 70;
+    vid = '0;
+    if (choice >= 45 && choice < 70)
+      vid = traffic_vids[port][random_below(traffic_vids[port].size())];
+    else if (choice >= 85)
+      vid = 12'(random_below(4096));
+    if (is_tagged && vid == 12'd0)
+      priority_frames[port]++;
+    source = random_below(100) < 20 ? mirror_source : random_unicast(1'b0);
+    return make_descriptor(destination, source, is_tagged, vid, random_below(100) < 25, pick_pool());
+  endfunction
+
   function automatic logic [127:0] generate_descriptor(int port);
     logic [47:0] destination;
     logic [47:0] source;
@@ -1050,6 +1093,8 @@
     bit loopback;
     int choice;
 
+    if (profile[port] == PROFILE_PRIORITY)
+      return priority_descriptor(port);
     choice = random_below(100);
     case (profile[port])
       PROFILE_GROUP: destination = group_mac;
@@ -2403,12 +2448,15 @@
       fail("mc_worst: no result was checked");
   endtask
 
+  // Every pool flag and mirror word is clocked through a gate of its own,
+  // which the reset must open, so each of them is read back. A third of
+  // the other words are.
   task automatic check_tables_cleared(input string label);
     logic [31:0] data;
     int checked;
     checked = 0;
     foreach (programmed[i]) begin
-      if (i % 3 != 0)
+      if (i % 3 != 0 && programmed[i] < entry_address(T_FLAG, 0, 0))
         continue;
       reg_read(programmed[i], data);
       if (data != 0)
@@ -3580,6 +3628,162 @@
     file_mode = 1'b0;
   endtask
 
+  // priority-tagged frames
+  function automatic logic [63:0] pool_bit(int pool);
+    return 64'h1 << pool;
+  endfunction
+
+  function automatic void expect_lookup(int port, logic [127:0] descriptor, logic [63:0] pools, int primary);
+    file_result_t expected;
+    queue_lookup(port, descriptor);
+    expected.pools = pools;
+    expected.primary = 6'(primary);
+    file_expect[port].push_back(expected);
+  endfunction
+
+  // VLAN 0's entry and VLAN_PROMISC hold pools outside UNTAGGED_ACCEPT and
+  // below its lowest, so a frame that took its priority tag for VLAN 0 would
+  // get another vector and another primary pool. The mirror rules match
+  // VLAN 0, a real VLAN, pool 33 and a source MAC, the last two written with
+  // VLAN ID 0.
+  task automatic test_priority_tag();
+    logic [63:0] accept;
+    logic [63:0] promiscuous;
+    logic [63:0] uc_pools;
+    logic [63:0] vector;
+    logic [47:0] hit_mac;
+    logic [47:0] bypass_mac;
+    logic [47:0] member_mac;
+    logic [47:0] group;
+    logic [47:0] other;
+    logic [11:0] vid;
+    int bypass_pool;
+    int member_pool;
+    strict_latency = 1'b1;
+    for (int i = 0; i < BINS; i++)
+      bin_taken[i] = 1'b0;
+
+    // flags and mirror rules
+    accept = pool_bit(12) | pool_bit(33) | pool_bit(47);
+    promiscuous = pool_bit(9);
+    uc_pools = pool_bit(20);
+    mirror_source = random_unicast(1'b0);
+    common_vid = 12'(1 + random_below(4095));
+    write_flag(UC_PROMISC, uc_pools);
+    write_flag(MC_PROMISC, '0);
+    write_flag(BC_ACCEPT, '1);
+    write_flag(UNTAGGED_ACCEPT, accept);
+    write_flag(VLAN_PROMISC, promiscuous);
+    write_mirror(0, 1'b1, 1, 6'd60, '0, 12'd0, '0);
+    write_mirror(1, 1'b1, 1, 6'd61, '0, common_vid, '0);
+    write_mirror(2, 1'b1, 0, 6'd50, 6'd33, 12'd0, '0);
+    write_mirror(3, 1'b1, 2, 6'd55, '0, 12'd0, mirror_source);
+
+    // VLAN 0 valid at entry 2 under an invalid VLAN 0 at entry 1
+    for (int p = 0; p < port_count; p++) begin
+      traffic_vids[p].delete();
+      traffic_vids[p].push_back(common_vid);
+      for (int k = 0; k < 2; k++) begin
+        do
+          vid = 12'(1 + random_below(4095));
+        while (vid == common_vid || (k == 1 && vid == traffic_vids[p][1]));
+        traffic_vids[p].push_back(vid);
+      end
+      write_entry(T_VLAN_ID, p, 0, {32'h0, 1'b1, 19'h0, common_vid});
+      write_entry(T_VLAN_POOLS, p, 0, pool_bit(12) | pool_bit(25));
+      write_entry(T_VLAN_ID, p, 1, {32'h0, 1'b0, 31'h0});
+      write_entry(T_VLAN_POOLS, p, 1, pool_bit(62));
+      write_entry(T_VLAN_ID, p, 2, {32'h0, 1'b1, 31'h0});
+      write_entry(T_VLAN_POOLS, p, 2, pool_bit(4 + p) | pool_bit(20));
+      write_entry(T_VLAN_ID, p, 3, {32'h0, 1'b1, 19'h0, traffic_vids[p][1]});
+      write_entry(T_VLAN_POOLS, p, 3, pool_bit(36 + p));
+    end
+
+    // filter entries in ways 0 to 2 and one group in the port's bank
+    for (int p = 0; p < port_count; p++) begin
+      for (int k = 0; k < 3; k++)
+        priority_macs[p][k] = random_unicast(1'b0);
+      write_entry(T_FILTER, p, int'(set_of(priority_macs[p][0])), mac_entry(priority_macs[p][0], 6'd47, 1'b1, 1'b0));
+      write_entry(T_FILTER, p, 256 + int'(set_of(priority_macs[p][1])), mac_entry(priority_macs[p][1], 6'(40 + p), 1'b1, 1'b1));
+      write_entry(T_FILTER, p, 512 + int'(set_of(priority_macs[p][2])), mac_entry(priority_macs[p][2], 6'(4 + p), 1'b1, 1'b0));
+      priority_macs[p][3] = group_in_bank(p);
+      bin_taken[bin_of(priority_macs[p][3])] = 1'b1;
+      write_entry(T_BITMAP, 0, int'(bin_of(priority_macs[p][3])), pool_bit(20) | pool_bit(33) | pool_bit(63));
+    end
+    note($sformatf("VLAN 0 and VLAN %0d programmed on every port, UNTAGGED_ACCEPT %016h", common_vid, accept));
+
+    // Lookups with their results stated here as well as by the model. The
+    // comments give the result of reading the tag as VLAN 0.
+    reset_measurement();
+    measure_on = 1'b1;
+    for (int p = 0; p < port_count; p++) begin
+      hit_mac = priority_macs[p][0];
+      bypass_mac = priority_macs[p][1];
+      member_mac = priority_macs[p][2];
+      group = priority_macs[p][3];
+      other = random_unicast(1'b0);
+      bypass_pool = 40 + p;
+      member_pool = 4 + p;
+
+      // broadcast, VLAN 0 would give the member pool, 9, 20 and 60
+      expect_lookup(p, make_descriptor(BROADCAST, other, 1'b1, 12'd0, 1'b0, '0), accept | pool_bit(50), 12);
+      expect_lookup(p, make_descriptor(BROADCAST, other, 1'b0, 12'd0, 1'b0, '0), accept | pool_bit(50), 12);
+      vector = promiscuous | pool_bit(12) | pool_bit(25) | pool_bit(61);
+      expect_lookup(p, make_descriptor(BROADCAST, other, 1'b1, common_vid, 1'b0, '0), vector, 9);
+      expect_lookup(p, make_descriptor(BROADCAST, other, 1'b1, traffic_vids[p][1], 1'b0, '0), promiscuous | pool_bit(36 + p), 9);
+      expect_lookup(p, make_descriptor(BROADCAST, other, 1'b1, traffic_vids[p][2], 1'b0, '0), promiscuous, 9);
+
+      // unicast hits, VLAN 0 would give 20 and 60; 20, 60 and the bypass
+      // pool; and the member pool, 20, 55 and 60
+      expect_lookup(p, make_descriptor(hit_mac, other, 1'b1, 12'd0, 1'b0, '0), pool_bit(47), 47);
+      expect_lookup(p, make_descriptor(bypass_mac, other, 1'b1, 12'd0, 1'b0, '0), pool_bit(bypass_pool), bypass_pool);
+      expect_lookup(p, make_descriptor(member_mac, mirror_source, 1'b1, 12'd0, 1'b0, '0), pool_bit(55), 55);
+      expect_lookup(p, make_descriptor(member_mac, other, 1'b0, 12'd0, 1'b0, '0), '0, 0);
+      expect_lookup(p, make_descriptor(hit_mac, other, 1'b1, common_vid, 1'b0, '0), pool_bit(61), 61);
+      expect_lookup(p, make_descriptor(other, other, 1'b1, 12'd0, 1'b0, '0), '0, 0);
+      expect_lookup(p, make_descriptor(bypass_mac, other, 1'b1, traffic_vids[p][2], 1'b0, '0), pool_bit(bypass_pool), bypass_pool);
+
+      // group, VLAN 0 would give 20 and 60
+      expect_lookup(p, make_descriptor(group, other, 1'b1, 12'd0, 1'b0, '0), pool_bit(33) | pool_bit(50), 33);
+
+      // loopback pruning, where pool 33 leaves the vector and rule 2 with it
+      vector = pool_bit(33) | pool_bit(47) | pool_bit(50) | pool_bit(55);
+      expect_lookup(p, make_descriptor(BROADCAST, mirror_source, 1'b1, 12'd0, 1'b1, 6'd12), vector, 33);
+      expect_lookup(p, make_descriptor(BROADCAST, other, 1'b1, 12'd0, 1'b1, 6'd33), pool_bit(12) | pool_bit(47), 12);
+      expect_lookup(p, make_descriptor(BROADCAST, other, 1'b1, 12'd0, 1'b1, 6'(member_pool)), accept | pool_bit(50), 12);
+    end
+    file_mode = 1'b1;
+    run_lookups("priority_tag lookups with stated results");
+    file_mode = 1'b0;
+    for (int p = 0; p < port_count; p++)
+      if (file_expect[p].size() > 0)
+        fail($sformatf("port %0d: %0d stated results never seen", p, file_expect[p].size()));
+
+    // mixed traffic on all four ports at the full rate
+    hot_pools.delete();
+    for (int i = 0; i < pool_count; i++)
+      if (accept[i])
+        hot_pools.push_back(6'(i));
+    for (int p = 0; p < port_count; p++) begin
+      hot_pools.push_back(6'(4 + p));
+      hot_pools.push_back(6'(40 + p));
+      priority_frames[p] = 0;
+    end
+    start_traffic(PROFILE_PRIORITY, 0, 1, 2, random_below(3));
+    wait_cycles(1500);
+    drain();
+    measure_on = 1'b0;
+    print_intervals("priority_tag");
+    check_intervals("priority_tag", real'(ISSUE_INTERVAL), 1'b1);
+    for (int p = 0; p < port_count; p++)
+      if (priority_frames[p] < 150)
+        fail($sformatf("priority_tag: port %0d sent only %0d priority-tagged frames", p, priority_frames[p]));
+    note($sformatf("priority-tagged frames in the traffic: %0d %0d %0d %0d",
+                   priority_frames[0], priority_frames[1], priority_frames[2], priority_frames[3]));
+    if (measured_latency_max > RESULT_LATENCY)
+      fail($sformatf("priority_tag: latency %0d over %0d", measured_latency_max, RESULT_LATENCY));
+  endtask
+
   task automatic test_mc_random();
     longint end_cycle;
     strict_latency = 1'b0;
@@ -3633,6 +3837,7 @@
       "overflow_commit": test_overflow_commit();
       "registers": test_registers();
       "directed": test_directed();
+      "priority_tag": test_priority_tag();
       default: begin
         $display("BENCH FAIL %s: unknown test", test_name);
         $fatal(1, "rpc_tb unknown test");

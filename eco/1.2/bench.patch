--- a/tb/rpc_tb.sv
+++ b/tb/rpc_tb.sv
@@ -76,6 +76,25 @@
   localparam int PROFILE_WORST = 5;
   localparam int PROFILE_PRIORITY = 6;
 
+  // The policy reads the flag words at E6 and each mirror rule's
+  // MIRROR_CTRL word at E7. A lookup that waits for its bitmap row reads
+  // both later by its wait.
+  localparam int FLAG_READ_EDGE = 6;
+  localparam int MIRROR_CONTROL_READ_EDGE = 7;
+
+  // mirror write sweeps
+  localparam int SWEEP_EDGES = 12;
+  localparam logic [47:0] SWEEP_DESTINATION = 48'h0011_2233_4455;
+  localparam logic [47:0] SWEEP_SOURCE = 48'h0a0b_0c0d_0e0f;
+  localparam logic [47:0] SWEEP_OTHER_SOURCE = 48'h0a0b_0c0d_0e1f;
+  localparam logic [11:0] SWEEP_VID = 12'h123;
+
+  // lookups a port offers in a bank conflict round, and the waits that
+  // the rounds must show
+  localparam int WAIT_STREAM = 20;
+  localparam int WAIT_LEAST = 3;
+  localparam int EXPOSED_LEAST = 8;
+
   localparam logic [47:0] BROADCAST = 48'hffff_ffff_ffff;
   localparam logic [63:0] ENTRY_MASK = 64'h00ff_ffff_ffff_ffff;
 
@@ -971,6 +990,9 @@
   logic [63:0] probe_old;
   logic [63:0] probe_new;
   int probe_outcome [int];
+  longint probe_accept [int];
+  int probe_wait [int];
+  int probe_port [int];
 
   // traffic tables
   logic [47:0] unicast_macs [PORTS][$];
@@ -999,6 +1021,17 @@
   logic [47:0] priority_macs [PORTS][4];
   longint priority_frames [PORTS];
 
+  // mirror write sweeps: lookups of a round, the write's handshake delay
+  // and landing edge, and what the rounds have judged
+  logic [127:0] round_lookups [PORTS][$];
+  int sweep_handshake = 0;
+  int sweep_landing = -1;
+  int sweep_old_last;
+  int sweep_new_first;
+  bit sweep_seen [2 * SWEEP_EDGES + 1];
+  int sweep_exposed;
+  int sweep_wait_max;
+
   function automatic logic [127:0] make_descriptor(logic [47:0] destination, logic [47:0] source, bit is_tagged,
                                                    logic [11:0] vid, bit loopback, logic [5:0] source_pool);
     logic [127:0] d;
@@ -1213,6 +1246,9 @@
                      port, item.data, item.accept, pools, primary, expected_pools, expected_primary));
 
     if (item.probe >= 0) begin
+      probe_accept[item.probe] = item.accept;
+      probe_wait[item.probe] = latency - RESULT_LATENCY;
+      probe_port[item.probe] = port;
       set_spans(item.accept, cycle);
       override.delete();
       override[probe_key] = probe_old;
@@ -3784,6 +3820,339 @@
       fail($sformatf("priority_tag: latency %0d over %0d", measured_latency_max, RESULT_LATENCY));
   endtask
 
+  // mirror rule writes under matching traffic
+  function automatic logic [127:0] sweep_descriptor(logic [47:0] destination, logic [47:0] source);
+    return make_descriptor(destination, source, 1'b1, SWEEP_VID, 1'b0, '0);
+  endfunction
+
+  function automatic void clear_round_lookups();
+    for (int p = 0; p < PORTS; p++)
+      round_lookups[p].delete();
+  endfunction
+
+  function automatic logic [31:0] mirror_control(bit enable, int kind, int destination);
+    return {enable, 17'h0, 6'(destination), 6'h0, 2'(kind)};
+  endfunction
+
+  // Offer one write of a word at a known axi_clk edge while the ports take
+  // the lookups in round_lookups, the first of each port accepted
+  // first_offset edges from the write's handshake, and judge every result.
+  // With sweep_landing known, a lookup must see the new value exactly when
+  // its read edge, delayed by its wait, falls after the edge where the
+  // write lands, and the old value otherwise.
+  task automatic write_round(input int key, input logic [31:0] value, input int first_offset, input int read_edge,
+                             input string label);
+    register_t target;
+    logic [63:0] old_value;
+    logic [63:0] new_value;
+    longint offer;
+    longint handshake;
+    send_t item;
+    access_t result;
+    undo_t undo;
+    int probes;
+    int offset;
+    int wait_edges;
+    int port;
+    int old_count;
+    int new_count;
+    bit expect_new;
+    int lead;
+
+    target = decode(key_address(key));
+    old_value = shadow_get(key);
+    new_value = {32'h0, value} & target.mask;
+    if (old_value == new_value)
+      fail($sformatf("%s: the write leaves %05h at %08h", label, key_address(key), old_value[31:0]));
+    probe_outcome.delete();
+    probe_accept.delete();
+    probe_wait.delete();
+    probe_port.delete();
+    probe_key = key;
+    probe_old = old_value;
+    probe_new = new_value;
+
+    // queue the lookups, then offer the write
+    @(posedge axi_clk);
+    lead = SWEEP_EDGES - first_offset + 4;
+    offer = cycle + lead + lead % 2;
+    handshake = offer + sweep_handshake;
+    probes = 0;
+    for (int p = 0; p < port_count; p++)
+      for (int i = 0; i < round_lookups[p].size(); i++) begin
+        item.data = round_lookups[p][i];
+        item.release_at = handshake + first_offset - 1;
+        item.probe = probes;
+        send_queue[p].push_back(item);
+        probes++;
+      end
+    while (cycle < offer)
+      @(posedge axi_clk);
+    reg_access(1'b1, 1'b1, key_address(key), value, 4'hf, result, undo);
+    if (result.response != OKAY)
+      fail($sformatf("%s: write %05h answered %0d", label, key_address(key), result.response));
+    if (result.take != handshake)
+      fail($sformatf("%s: write handshake %0d cycles after its offer, expected %0d", label, result.take - offer, sweep_handshake));
+    drain();
+
+    // judge each lookup by its accept and its wait
+    old_count = 0;
+    new_count = 0;
+    for (int id = 0; id < probes; id++) begin
+      if (!probe_outcome.exists(id)) begin
+        fail($sformatf("%s: lookup %0d of the round has no result", label, id));
+        continue;
+      end
+      offset = int'(probe_accept[id] - result.take);
+      wait_edges = probe_wait[id];
+      port = probe_port[id];
+      if (probe_outcome[id] == 0) begin
+        fail($sformatf("%s: lookup on port %0d accepted %0d edges from the handshake (wait %0d) matched neither %08h nor %08h",
+                       label, port, offset, wait_edges, old_value[31:0], new_value[31:0]));
+        continue;
+      end
+      if (probe_outcome[id] == 3) begin
+        fail($sformatf("%s: %08h and %08h give the same result, so the lookup on port %0d shows nothing",
+                       label, old_value[31:0], new_value[31:0], port));
+        continue;
+      end
+      if (probe_outcome[id] == 1)
+        old_count++;
+      else
+        new_count++;
+      if (offset >= -SWEEP_EDGES && offset <= SWEEP_EDGES)
+        sweep_seen[offset + SWEEP_EDGES] = 1'b1;
+      if (wait_edges > 0 && offset + read_edge <= sweep_landing && offset + read_edge + wait_edges > sweep_landing)
+        sweep_exposed++;
+      if (wait_edges > sweep_wait_max)
+        sweep_wait_max = wait_edges;
+      if (sweep_landing < 0) begin
+        if (probe_outcome[id] == 1 && offset > sweep_old_last)
+          sweep_old_last = offset;
+        if (probe_outcome[id] == 2 && offset < sweep_new_first)
+          sweep_new_first = offset;
+        continue;
+      end
+      expect_new = offset + read_edge + wait_edges > sweep_landing;
+      if (expect_new != (probe_outcome[id] == 2))
+        fail($sformatf("%s: lookup on port %0d accepted %0d edges from the handshake (wait %0d) saw the %s value %08h, but a read at E%0d of a write landing %0d edges after the handshake gives the %s one",
+                       label, port, offset, wait_edges, expect_new ? "old" : "new", expect_new ? old_value[31:0] : new_value[31:0],
+                       read_edge + wait_edges, sweep_landing, expect_new ? "new" : "old"));
+    end
+    if (old_count == 0 || new_count == 0)
+      fail($sformatf("%s: %0d old and %0d new results, the round never crossed the write", label, old_count, new_count));
+    note($sformatf("%s: %08h to %08h, lookups from %0d edges, %0d old and %0d new",
+                   label, old_value[31:0], new_value[31:0], first_offset, old_count, new_count));
+  endtask
+
+  // Fill port 0's round with unicast lookups every third cycle, from
+  // first_offset to the end of the window, their source MACs alternating.
+  function automatic void stream_round(logic [47:0] first_source, logic [47:0] second_source, int first_offset);
+    clear_round_lookups();
+    for (int offset = first_offset; offset <= SWEEP_EDGES; offset += ISSUE_INTERVAL)
+      round_lookups[0].push_back(sweep_descriptor(SWEEP_DESTINATION,
+                                                  ((offset - first_offset) / ISSUE_INTERVAL) % 2 == 0 ? first_source : second_source));
+  endfunction
+
+  function automatic void sweep_start();
+    for (int i = 0; i <= 2 * SWEEP_EDGES; i++)
+      sweep_seen[i] = 1'b0;
+    sweep_exposed = 0;
+    sweep_wait_max = 0;
+  endfunction
+
+  function automatic void sweep_coverage(string label);
+    for (int i = 0; i <= 2 * SWEEP_EDGES; i++)
+      if (!sweep_seen[i])
+        fail($sformatf("%s: no lookup judged at %0d edges from the handshake", label, i - SWEEP_EDGES));
+  endfunction
+
+  // Find the handshake delay of a write and the edge where a pool flag
+  // write lands. UC_PROMISC's low word is toggled under the unicast
+  // lookups, which read it at E6, and the switch from old to new results
+  // over the three phases gives the landing edge.
+  task automatic sweep_calibrate();
+    access_t result;
+    undo_t undo;
+    int key;
+    key = make_key(T_FLAG, 0, 2 * UC_PROMISC);
+    @(posedge axi_clk);
+    reg_access(1'b1, 1'b1, entry_address(T_FLAG, 0, 2 * UC_PROMISC), 32'h0000_0020, 4'hf, result, undo);
+    sweep_handshake = int'(result.take - result.offer);
+    note($sformatf("a register write is taken %0d cycles after its offer", sweep_handshake));
+
+    sweep_landing = -1;
+    sweep_old_last = -100;
+    sweep_new_first = 100;
+    sweep_start();
+    for (int round = 0; round < 2 * ISSUE_INTERVAL; round++) begin
+      stream_round(SWEEP_SOURCE, SWEEP_SOURCE, -SWEEP_EDGES + round % ISSUE_INTERVAL);
+      write_round(key, round % 2 == 0 ? 32'h0000_00a0 : 32'h0000_0020, -SWEEP_EDGES + round % ISSUE_INTERVAL, FLAG_READ_EDGE,
+                  "UC_PROMISC write");
+    end
+    sweep_coverage("UC_PROMISC write");
+    if (sweep_old_last + 1 != sweep_new_first) begin
+      fail($sformatf("UC_PROMISC write: old results up to %0d edges and new ones from %0d edges after the handshake",
+                     sweep_old_last, sweep_new_first));
+      return;
+    end
+    sweep_landing = sweep_new_first + FLAG_READ_EDGE - 1;
+    note($sformatf("a pool flag write lands %0d edges after its handshake, seen first by a lookup accepted %0d edges after it",
+                   sweep_landing, sweep_new_first));
+  endtask
+
+  // Program UC_PROMISC as pool 5 alone and VLAN_PROMISC as every pool, so
+  // that a sweep lookup gets pool 5 and whatever the rule adds.
+  task automatic sweep_setup();
+    strict_latency = 1'b1;
+    for (int i = 0; i < BINS; i++)
+      bin_taken[i] = 1'b0;
+    for (int rule = 0; rule < 4; rule++)
+      write_mirror(rule, 1'b0, 0, '0, '0, '0, '0);
+    write_flag(UC_PROMISC, pool_bit(5));
+    write_flag(VLAN_PROMISC, '1);
+  endtask
+
+  // Sweep a rule's MIRROR_CTRL between its programmed value and 0 under
+  // one port's matching unicast lookups.
+  task automatic control_sweep(input int rule, input string label);
+    logic [63:0] programmed_control;
+    int key;
+    key = make_key(T_MIRROR, 0, 4 * rule);
+    programmed_control = shadow_get(key);
+    sweep_start();
+    for (int round = 0; round < 2 * ISSUE_INTERVAL; round++) begin
+      stream_round(SWEEP_SOURCE, SWEEP_SOURCE, -SWEEP_EDGES + round % ISSUE_INTERVAL);
+      write_round(key, round % 2 == 0 ? 32'h0 : programmed_control[31:0], -SWEEP_EDGES + round % ISSUE_INTERVAL, MIRROR_CONTROL_READ_EDGE,
+                  label);
+    end
+    sweep_coverage(label);
+  endtask
+
+  // A write of 0 to an enabled VLAN rule, as in the failing example:
+  // results {5, 40} with primary 5 before and {5} after, never {0, 5}.
+  task automatic test_mirror_vlan();
+    sweep_setup();
+    write_mirror(0, 1'b1, 1, 6'd40, '0, SWEEP_VID, '0);
+    sweep_calibrate();
+    if (sweep_landing < 0)
+      return;
+    control_sweep(0, "VLAN rule 0 MIRROR_CTRL");
+  endtask
+
+  task automatic test_mirror_smac();
+    sweep_setup();
+    write_mirror(2, 1'b1, 2, 6'd40, '0, '0, SWEEP_SOURCE);
+    sweep_calibrate();
+    if (sweep_landing < 0)
+      return;
+    control_sweep(2, "source-MAC rule 2 MIRROR_CTRL");
+  endtask
+
+  // Rule 1 goes round kinds 1, 2 and 0, each with its own destination, and
+  // each step is swept forth and back. Its MIRROR_MATCH holds the sweep
+  // VLAN ID and pool 5, and its MAC is the sweep source, which every second
+  // lookup carries, so every kind matches some lookups and kind 2 misses
+  // the others.
+  task automatic test_mirror_kind();
+    logic [31:0] controls [3];
+    logic [63:0] previous;
+    int key;
+    int first_offset;
+    sweep_setup();
+    write_mirror(1, 1'b1, 1, 6'd40, 6'd5, SWEEP_VID, SWEEP_SOURCE);
+    sweep_calibrate();
+    if (sweep_landing < 0)
+      return;
+
+    controls[0] = mirror_control(1'b1, 2, 41);
+    controls[1] = mirror_control(1'b1, 0, 42);
+    controls[2] = mirror_control(1'b1, 1, 40);
+    key = make_key(T_MIRROR, 0, 4);
+    sweep_start();
+    for (int step = 0; step < 3; step++) begin
+      previous = shadow_get(key);
+      for (int round = 0; round < 4 * ISSUE_INTERVAL; round++) begin
+        first_offset = -SWEEP_EDGES + (round / 2) % ISSUE_INTERVAL;
+        if (round < 2 * ISSUE_INTERVAL)
+          stream_round(SWEEP_SOURCE, SWEEP_OTHER_SOURCE, first_offset);
+        else
+          stream_round(SWEEP_OTHER_SOURCE, SWEEP_SOURCE, first_offset);
+        write_round(key, round % 2 == 0 ? controls[step] : previous[31:0], first_offset, MIRROR_CONTROL_READ_EDGE,
+                    $sformatf("rule 1 MIRROR_CTRL step %0d", step));
+      end
+      stream_round(SWEEP_SOURCE, SWEEP_OTHER_SOURCE, -SWEEP_EDGES);
+      write_round(key, controls[step], -SWEEP_EDGES, MIRROR_CONTROL_READ_EDGE, $sformatf("rule 1 MIRROR_CTRL step %0d", step));
+    end
+    sweep_coverage("rule 1 MIRROR_CTRL kinds");
+  endtask
+
+  // Four ports in step, each alternating two bins of its own in one bank,
+  // so that no request is answered from the bank's last row and the
+  // lookups wait for the bank by different amounts, while VLAN rule 3 is
+  // switched off and on. The lookups start well ahead of the window, so
+  // that the queues are full when the write lands.
+  task automatic test_mirror_wait();
+    logic [47:0] groups [PORTS][2];
+    logic [63:0] programmed_control;
+    int bank;
+    int bin;
+    int key;
+    int first_offset;
+    sweep_setup();
+    write_mirror(3, 1'b1, 1, 6'd40, '0, SWEEP_VID, '0);
+    sweep_calibrate();
+    if (sweep_landing < 0)
+      return;
+    strict_latency = 1'b0;
+
+    bank = random_below(4);
+    for (int p = 0; p < PORTS; p++)
+      for (int k = 0; k < 2; k++) begin
+        do begin
+          groups[p][k] = group_in_bank(bank);
+          bin = int'(bin_of(groups[p][k]));
+        end while (bin_taken[bin]);
+        bin_taken[bin] = 1'b1;
+        write_entry(T_BITMAP, 0, bin, pool_bit(5) | pool_bit(8 + p));
+      end
+    note($sformatf("eight distinct bins of bank %0d", bank));
+
+    key = make_key(T_MIRROR, 0, 12);
+    programmed_control = shadow_get(key);
+    sweep_start();
+    for (int round = 0; round < 4 * ISSUE_INTERVAL; round++) begin
+      first_offset = -3 * SWEEP_EDGES + (round / 2) % (2 * ISSUE_INTERVAL);
+      clear_round_lookups();
+      for (int p = 0; p < PORTS; p++)
+        for (int i = 0; i < WAIT_STREAM; i++)
+          round_lookups[p].push_back(sweep_descriptor(groups[p][i % 2], SWEEP_SOURCE));
+      write_round(key, round % 2 == 0 ? 32'h0 : programmed_control[31:0], first_offset, MIRROR_CONTROL_READ_EDGE,
+                  "VLAN rule 3 MIRROR_CTRL under bank conflicts");
+    end
+    sweep_coverage("VLAN rule 3 MIRROR_CTRL under bank conflicts");
+    note($sformatf("longest wait %0d cycles, %0d lookups read the rule after the write only because of their wait",
+                   sweep_wait_max, sweep_exposed));
+    if (sweep_wait_max < WAIT_LEAST)
+      fail($sformatf("mirror_wait: the longest wait was %0d cycles, under %0d", sweep_wait_max, WAIT_LEAST));
+    if (sweep_exposed < EXPOSED_LEAST)
+      fail($sformatf("mirror_wait: only %0d lookups waited across the write, under %0d", sweep_exposed, EXPOSED_LEAST));
+  endtask
+
+  // The cases of releases 1.1 and 1.2 in one run, each sweep from every
+  // rule disabled, so that the bench keeps to twelve runs.
+  task automatic test_release_cases();
+    test_priority_tag();
+    drain();
+    test_mirror_vlan();
+    drain();
+    test_mirror_smac();
+    drain();
+    test_mirror_kind();
+    drain();
+    test_mirror_wait();
+  endtask
+
   task automatic test_mc_random();
     longint end_cycle;
     strict_latency = 1'b0;
@@ -3838,6 +4207,11 @@
       "registers": test_registers();
       "directed": test_directed();
       "priority_tag": test_priority_tag();
+      "mirror_vlan": test_mirror_vlan();
+      "mirror_smac": test_mirror_smac();
+      "mirror_kind": test_mirror_kind();
+      "mirror_wait": test_mirror_wait();
+      "release_cases": test_release_cases();
       default: begin
         $display("BENCH FAIL %s: unknown test", test_name);
         $fatal(1, "rpc_tb unknown test");

--- a/rtl/rpc_policy.sv
+++ b/rtl/rpc_policy.sv
@@ -52,7 +52,10 @@
   localparam int POINTER_BITS = $clog2(LOOKUP_DEPTH);
   localparam int COUNT_BITS = $clog2(LOOKUP_DEPTH + 1);
 
+  // The source-MAC compares take the top bits, so that every older field
+  // keeps its place in the entry registers.
   typedef struct packed {
+    logic [3:0]  smac_match;
     logic [1:0]  kind;
     logic        hit;
     logic [5:0]  pool;
@@ -61,10 +64,11 @@
     logic [63:0] vlan_pools;
     logic        loopback;
     logic [5:0]  src_pool;
-    logic [3:0]  other_match;
+    logic [3:0]  vlan_match;
   } lookup_t;
 
-  logic [3:0]              arriving_match;
+  logic [3:0]              arriving_vlan;
+  logic [3:0]              arriving_smac;
   lookup_t                 entry [LOOKUP_DEPTH];
   lookup_t                 head;
   logic [POINTER_BITS-1:0] write_pointer;
@@ -83,7 +87,8 @@
 
   logic                    e6_valid;
   logic [63:0]             e6_vector;
-  logic [3:0]              e6_other_match;
+  logic [3:0]              e6_vlan_match;
+  logic [3:0]              e6_smac_match;
   logic                    e6_unicast_hit;
   logic [5:0]              e6_pool;
 
@@ -100,16 +105,15 @@
   logic [7:0][2:0]         group_lowest;
   logic [5:0]              lowest;
 
-  // Match the VLAN and source-MAC mirror rules as the lookup is written, so
-  // that the VLAN ID and source MAC need no room in the buffer.
+  // Compare the VLAN ID and the source MAC with every rule's MIRROR_MATCH
+  // and MIRROR_MAC words as the lookup is written (E5), so that neither needs
+  // room in the buffer. Both compares are kept whatever the rule's kind: the
+  // rule's MIRROR_CTRL word (enable, kind, destination) is applied whole at
+  // E7, in one place.
   always_comb begin
     for (int r = 0; r < MIRROR_RULES; r++) begin
-      arriving_match[r] = 1'b0;
-      if (mirror_kind[r] == MIRROR_VLAN) begin
-        arriving_match[r] = mirror_enable[r] & lkp_tagged & (lkp_vid == mirror_vid[r]);
-      end else if (mirror_kind[r] == MIRROR_SMAC) begin
-        arriving_match[r] = mirror_enable[r] & (lkp_smac == mirror_mac[r]);
-      end
+      arriving_vlan[r] = lkp_tagged & (lkp_vid == mirror_vid[r]);
+      arriving_smac[r] = lkp_smac == mirror_mac[r];
     end
   end
 
@@ -118,6 +122,7 @@
     for (int i = 0; i < LOOKUP_DEPTH; i++) begin
       if (lkp_valid && write_pointer == POINTER_BITS'(i)) begin
         entry[i] <= '{
+          smac_match:  arriving_smac,
           kind:        lkp_kind,
           hit:         lkp_hit,
           pool:        lkp_pool,
@@ -126,7 +131,7 @@
           vlan_pools:  lkp_vlan_pools,
           loopback:    lkp_loopback,
           src_pool:    lkp_src_pool,
-          other_match: arriving_match
+          vlan_match:  arriving_vlan
         };
       end
     end
@@ -190,17 +195,21 @@
 
   always_ff @(posedge clk) begin
     e6_vector <= pruned;
-    e6_other_match <= head.other_match;
+    e6_vlan_match <= head.vlan_match;
+    e6_smac_match <= head.smac_match;
     e6_unicast_hit <= unicast_hit;
     e6_pool <= head.pool;
   end
 
-  // add the mirror destinations
+  // add the mirror destinations, with each rule's enable, kind and
+  // destination taken together from its MIRROR_CTRL word
   always_comb begin
     mirrored = e6_vector;
     pool_kept = e6_vector[e6_pool];
     for (int r = 0; r < MIRROR_RULES; r++) begin
-      rule_match[r] = e6_other_match[r] | (mirror_enable[r] & (mirror_kind[r] == MIRROR_POOL) & e6_vector[mirror_pool[r]]);
+      rule_match[r] = mirror_enable[r] & (((mirror_kind[r] == MIRROR_POOL) & e6_vector[mirror_pool[r]])
+                                         | ((mirror_kind[r] == MIRROR_VLAN) & e6_vlan_match[r])
+                                         | ((mirror_kind[r] == MIRROR_SMAC) & e6_smac_match[r]));
       for (int i = 0; i < 64; i++) begin
         mirrored[i] = mirrored[i] | (rule_match[r] & (mirror_dest[r] == 6'(i)));
       end

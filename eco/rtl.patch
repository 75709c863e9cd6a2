--- a/rtl/rpc_port_result.sv
+++ b/rtl/rpc_port_result.sv
@@ -48,6 +48,7 @@
   logic [47:0] smac_e3;
   logic [11:0] vid_e3;
   logic        tagged_e3;
+  logic        vlan_tagged;
   logic        loopback_e3;
   logic [5:0]  src_pool_e3;
 
@@ -114,6 +115,11 @@
     end
   end
 
+  // A tag with VLAN ID 0 carries priority only, so the frame is classified
+  // as untagged. The VLAN ID is taken from its E3 register to keep the
+  // compare off the VLAN match and pool vector paths.
+  assign vlan_tagged = tagged_e3 & (vid_e3 != 12'd0);
+
   // register the result at the boundary
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -129,7 +135,7 @@
         lkp_kind <= kind_e3;
         lkp_hit <= hit_e3;
         lkp_bypass <= bypass_e3;
-        lkp_tagged <= tagged_e3;
+        lkp_tagged <= vlan_tagged;
         lkp_loopback <= loopback_e3;
       end
     end

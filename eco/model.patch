--- a/model/rpc_model.py
+++ b/model/rpc_model.py
@@ -35,6 +35,8 @@
 MIRROR_VLAN = 1
 MIRROR_SMAC = 2
 
+NULL_VID = 0
+
 WORD_MASK = 0xFFFF_FFFF
 POOL_MASK = (1 << POOLS) - 1
 MAC_MASK = (1 << 48) - 1
@@ -343,6 +345,11 @@
                     vlan_pools = tables.vlan_pools[index]
                     break
 
+        # A tag with the null VLAN ID carries priority only, so the frame is
+        # classified as untagged. The VLAN match still runs on the tag flag
+        # alone, and a VID 0 entry's vector is passed on but not used.
+        vlan_tagged = descriptor.tagged and descriptor.vid != NULL_VID
+
         hit = hit_entry is not None
         if not hit:
             hit_entry = 0
@@ -351,7 +358,7 @@
             hit=hit,
             pool=(hit_entry >> 48) & 0x3F,
             bypass=bool(hit_entry & ENTRY_BYPASS),
-            tagged=descriptor.tagged,
+            tagged=vlan_tagged,
             vid=descriptor.vid,
             vlan_pools=vlan_pools,
             loopback=descriptor.loopback,
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -62,6 +62,12 @@
     return classifier
 
 
+# the tree under test
+def test_model_comes_from_this_tree():
+    assert Path(rpc.__file__).resolve().parent == ROOT / "model"
+    assert Path(gen_cases.__file__).resolve().parent == ROOT / "model"
+
+
 # hashes, worked by hand from the formulas
 @pytest.mark.parametrize(
     "mac, expected",
@@ -227,6 +233,73 @@
     assert lookup.hit and lookup.bypass and lookup.pool == 20
 
 
+# priority-tagged frames
+def test_priority_tagged_frame_takes_untagged_accept(model):
+    add_unicast(model, 0, MAC_A, 20)
+    add_vlan(model, 0, 0, 0, pool_set(20, 21))
+    write_flag(model, "uc_promisc", pool_set(22, 23))
+    write_flag(model, "untagged_accept", pool_set(22))
+    write_flag(model, "vlan_promisc", pool_set(23))
+    # release 1.0 gave pools 20 and 23, primary 20
+    assert classify(model, dmac=MAC_A, tagged=True, vid=0) == rpc.Result(pool_set(22), 22)
+    assert classify(model, dmac=MAC_A, vid=0) == rpc.Result(pool_set(22), 22)
+    assert classify(model, dmac=MAC_A, tagged=True, vid=100) == rpc.Result(pool_set(23), 23)
+
+
+def test_priority_tagged_lookup_at_boundary(model):
+    add_vlan(model, 2, 5, 0, pool_set(40))
+    lookup = model.lookup(2, Descriptor(dmac=BROADCAST, tagged=True, vid=0, pcp=6).pack())
+    assert not lookup.tagged
+    assert lookup.vid == 0
+    assert lookup.vlan_pools == pool_set(40)
+    lookup = model.lookup(2, Descriptor(dmac=BROADCAST, vid=0).pack())
+    assert not lookup.tagged and lookup.vlan_pools == 0
+    lookup = model.lookup(2, Descriptor(dmac=BROADCAST, tagged=True, vid=1).pack())
+    assert lookup.tagged and lookup.vlan_pools == 0
+
+
+def test_mirror_rules_on_priority_tagged_frames(model):
+    write_flag(model, "bc_accept", pool_set(1, 2))
+    write_flag(model, "untagged_accept", pool_set(1))
+    write_flag(model, "vlan_promisc", pool_set(2))
+    add_vlan(model, 0, 0, 200, pool_set(3))
+    add_mirror(model, 0, rpc.MIRROR_VLAN, destination=40, vid=0)
+    add_mirror(model, 1, rpc.MIRROR_VLAN, destination=41, vid=200)
+    add_mirror(model, 2, rpc.MIRROR_POOL, destination=42, pool=1, vid=0)
+    add_mirror(model, 3, rpc.MIRROR_SMAC, destination=43, mac=SOURCE, vid=0)
+
+    # release 1.0 gave pools 2, 40 and 43, primary 2
+    result = classify(model, dmac=BROADCAST, smac=SOURCE, tagged=True, vid=0)
+    assert result == rpc.Result(pool_set(1, 42, 43), 1)
+    assert classify(model, dmac=BROADCAST, tagged=True, vid=0) == rpc.Result(pool_set(1, 42), 1)
+    assert classify(model, dmac=BROADCAST, vid=0) == rpc.Result(pool_set(1, 42), 1)
+
+    # the kind-1 rule on VLAN 200 still matches a tagged frame of VLAN 200
+    assert classify(model, dmac=BROADCAST, tagged=True, vid=200) == rpc.Result(pool_set(2, 41), 2)
+    assert classify(model, dmac=BROADCAST, vid=200) == rpc.Result(pool_set(1, 42), 1)
+
+
+def test_priority_tagged_unicast_bypass(model):
+    add_unicast(model, 1, MAC_B, 30, bypass=True)
+    add_vlan(model, 1, 0, 0, pool_set(31))
+    write_flag(model, "uc_promisc", pool_set(31))
+    write_flag(model, "untagged_accept", 0)
+    write_flag(model, "vlan_promisc", pool_set(32))
+    assert classify(model, 1, dmac=MAC_B, tagged=True, vid=0) == rpc.Result(pool_set(30), 30)
+    assert classify(model, 1, dmac=MAC_B, tagged=True, vid=5) == rpc.Result(pool_set(30), 30)
+    assert classify(model, 1, dmac=MAC_C, tagged=True, vid=0) == rpc.Result(0, 0)
+
+
+def test_priority_tagged_loopback(model):
+    write_flag(model, "bc_accept", ALL_POOLS)
+    write_flag(model, "untagged_accept", pool_set(6, 7))
+    add_vlan(model, 3, 0, 0, pool_set(8, 9))
+    result = classify(model, 3, dmac=BROADCAST, tagged=True, vid=0, loopback=True, src_pool=6)
+    assert result == rpc.Result(pool_set(7), 7)
+    result = classify(model, 3, dmac=BROADCAST, tagged=True, vid=0, loopback=True, src_pool=8)
+    assert result == rpc.Result(pool_set(6, 7), 6)
+
+
 # primary pool (R6)
 def test_primary_when_vlan_mask_removes_unicast_pool(model):
     add_unicast(model, 0, MAC_A, 5)

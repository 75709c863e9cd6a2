r09: top global route
=====================

The first pass of global routing overflowed on M6, first because hold buffers of the west inputs had been legalized into the horizontal channel, then because the global router counts too few M6 tracks over a partition. Both passes follow.

First pass
----------

Global routing of the top's tree (``build/t/top/4_cts.odb``, 40,960
standard cells) on M2 to M7, clock on M4 to M7, with a short probe of three
congestion iterations and ``-allow_congestion`` to see where the overflow
lies before a full stage.

Probe 1, every layer at 0.25
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   M6              841826        196614           23.36%             9 /  0 / 4440
   Total          5219232       1134407           21.74%            16 / 15 / 6708

Two thirds of the overflow was horizontal, over the west partitions and in
the west strip. The stage's hold repair had put BUFx2 hold buffers on the
west descriptor inputs, and the legalizer, which keeps the west strip for
its own group, moved them into the horizontal channel: ``desc0_data[124]``
runs from its pin at y = 125.1 um to a buffer at (4.9, 91.3) and back up to
the partition's pin, on M6, the only horizontal layer over a partition. 359
of the 520 west ports had a buffer more than 2 um from their pin row.

Fix: every buffer on a path from a west input joins the west strip group
after each repair (``keep_in_west_strip``, 430 buffers in the new tree
run), so that the legalizer keeps it beside its pin.

Probe 3, west strip fixed
~~~~~~~~~~~~~~~~~~~~~~~~~

::

   M6              841826        195385           23.21%             5 /  0 / 1901
   Total          5219229       1052916           20.17%            13 / 12 / 2387

What is left lies over the east partitions and the horizontal channel
(1,058 and 348), on long horizontal wires from the west partitions' east
pins to the top logic. Probe 2, taken before the fix with 0.05 on M6 and M7,
had cut the M6 overflow from 4,440 to 3,180. M6 and M7 now keep 0.10, since
their wires over the partitions reach no pin, and M2 to M5 keep 0.25.

.. list-table::
   :header-rows: 1

   * - run
     - adjustment M2-M5 / M6-M7
     - overflow M6
     - overflow total
   * - probe 1
     - 0.25 / 0.25
     - 4,440
     - 6,708
   * - probe 2
     - 0.25 / 0.05
     - 3,180
     - 4,326
   * - probe 3 (west strip fixed)
     - 0.25 / 0.25
     - 1,901
     - 2,387

Unchecked: the full stage with 0.25 and the fix was stopped at 24 of 50
extra iterations, still overflowing, and the stage with 0.10 on M6 and M7
has not finished. No detailed route, fill, GDS or sign-off has been run on
the top. If M6 still overflows, the west partitions' east pins need to be
spread in y, or the east partitions need a horizontal layer of their own
(their M5 is fully blocked in the abstract).

Second pass
-----------

Global routing of the top's tree (``build/t/top/4_cts.odb``, 40,960
standard cells, development views in ``build/t/views_dev``) on M2 to M7,
clock on M4 to M7. Probes ran three congestion iterations with
``-allow_congestion``. The stage itself is ``flow/rpc_top/global_route.tcl``
in ``build/t/top3`` (hold repair left out, see below) with
``FLOW_THREADS=6``.

Where the overflow was
~~~~~~~~~~~~~~~~~~~~~~

With 0.25 on M2 to M5 and 0.10 on M6 and M7 the probe left this::

   M6              987192        213841           21.66%             5 /  0 / 1129
   Total          5752402       1036859           18.02%            14 /  7 / 1414

Sorted by region from the congestion report, 460 of the horizontal
overflow lay over ``u_port1`` (north row, east column), 245 in the
horizontal channel under it and 97 over ``u_port3``. The west strip and
the west partitions held 222 together.

The demand is modest. Counting M6 guides that cross a vertical cut gives
the following numbers of wires per row of partitions.

.. list-table::
   :header-rows: 1

   * - cut x (um)
     - north row
     - horizontal channel
     - south row
   * - 80 (over the west partitions)
     - 54
     - 39
     - 90
   * - 175 (west edge of the east partitions)
     - 111
     - 96
     - 55
   * - 250 (middle of the east partitions)
     - 139
     - 129
     - 68
   * - 328 (east edge of the east partitions)
     - 264
     - 139
     - 165

Most of them carry the 299 east pins of each west partition onward. Of
the nets on ``u_port0``'s east pins, 177 first reach cells in the vertical
channel, 77 cells east of the cluster and 43 buffers in the horizontal
channel. The pins sit on M4 at a pitch of 0.096 um in three groups (12 pins at y = 3.3 to
4.4 um, 143 at 24.2 to 37.8 um and 144 at 39.1 to 52.9 um of the
partition's 75.6 um). In the north row the 287 main pins span 28.7 um,
which is 448 M6 tracks, so the wires fit with room to spare if every track
is usable.

The capacity is the problem. The congestion report gives 3 (at 0.10) or
4 (at 0) for nearly every gcell over a partition, against 8 (9 at 0) in
the gcell row at the partition's edge and 8.9 tracks (0.57 um gcell, 0.064 um pitch) in the
layout. A small test session with one partition in a 200 x 100 um die and
no power grid isolates the cause:

.. list-table::
   :header-rows: 1

   * - partition abstract
     - M6 resources
     - M7 resources
   * - as written (M1 to M5 obstructed)
     - 368,123
     - 543,750
   * - M5 obstruction removed
     - 545,487
     - 543,750
   * - supply pins removed
     - 368,123
     - 543,750

The global router takes more than half of the layer directly above a
block's top obstructed layer, even where the block has no pin. Over the
partitions that layer is M6, the only horizontal layer left to the top.
A reserve of 0.10 then rounds 4 tracks down to 3, which removed another
quarter of the capacity there (987,192 derated from 1,193,546).

The M6 straps were measured too. Removing all of them raised the M6
resources from 1,193,546 to 1,373,044, but the probe at 0.10 overflowed
by 1,659 against 1,414 with them, so the straps are not what limits the
routing and they were kept as they are (and the IR budget untouched).

The pass-through bus already runs on M7. Of the 947 repeaters on the
stage 1 nets the median lies 0.7 um and 90% within 1.0 um of their flop's
x, and the long vertical guides of those nets are on M7 (277), M5 (33, in
the vertical channel) and M3 (21).

Fix
~~~

M6 and M7 keep no reserve at global routing (``upper_route_adjustment``
0 in ``flow/rpc_top/backend.tcl``). The detailed router sees all 8.9 tracks
a gcell over the partitions, so the global router's 4 already hold back
more than half of them. M2 to M5 keep 0.25. Nothing else changed.

Probe with 0 on M6 and M7::

   M6             1193546        227638           19.07%             3 /  0 / 293
   Total          6176291       1031623           16.70%             9 /  7 / 372

Stage, 17 congestion iterations in 3 min 57 s::

   M6             1193546        188483           15.79%             0 /  0 /  0
   M7             1873618        248783           13.28%             0 /  0 /  0
   Total          6176291       1081412           17.51%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 700514 um

Timing and repair
~~~~~~~~~~~~~~~~~

The global-route parasitics moved the tree's skew, so the stage opened
with both corners missing::

   report: 5_1_grt_before_repair
   ss   setup WNS   -212.6 ps TNS   -20112.9 ps   hold WNS    -72.6 ps TNS    -2748.0 ps
   ff   setup WNS     55.3 ps TNS        0.0 ps   hold WNS    -73.7 ps TNS    -6144.1 ps

Setup repair reached +0.3 ps (``[INFO RSZ-0045] Inserted 38 buffers``,
241 cells resized). Hold repair in the stage as written did not finish.
After 570 passes in 11 minutes (FF hold TNS down to -2.95 ns, the worst
endpoint still at -56.5 ps on ``g_policy[0].u_policy.vlan_promisc[55]_reg/SI``)
it sat for more than ten minutes in one incremental route
(``RepairHold::makeHoldDelay`` calling ``GlobalRouter::updateDirtyRoutes``
and ``FastRouteCore::mazeRouteMSMD``, seen with gdb) and was stopped. A
second try with three congestion passes and ``-allow_congestion`` for the
incremental routes ran at about a fifth of the speed on two threads and was
stopped too. That variant is not in the flow.

To reach detailed routing in the time, the run in ``build/t/top3`` used a
copy of the stage without the hold repair, which legalizes and then routes
the repaired design again from scratch. That last route also ended with no
overflow::

   M6             1193546        190965           16.00%             0 /  0 /  0
   Total          6176178       1086507           17.59%             0 /  0 /  0

   report: 5_1_grt
   ss   setup WNS    -65.5 ps TNS     -459.8 ps   hold WNS    -43.2 ps TNS     -982.3 ps
   ff   setup WNS    196.2 ps TNS        0.0 ps   hold WNS    -54.7 ps TNS    -2934.6 ps

The fresh route cost setup 66 ps on seven AXI read-data registers
(``u_axil.xfer_rdata[18]_reg/D`` is the worst), which the repair had
timed on the incremental routes. The hold misses are scan shift paths in
``g_policy[0]`` (``vlan_promisc[11]_reg/SI`` at -54.8 ps) and other short
register-to-register paths.

Before and after
----------------

Overflow is the router's total, WNS and TNS are at SS, hold at FF. Area
counts standard cells without taps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - 4_cts
     - +6.4
     - 0
     - +14.2
     - n/a
     - n/a
     - 5,484.3
   * - probe, 0.25 on M6 and M7 (earlier run)
     - n/a
     - n/a
     - n/a
     - 2,387
     - n/a
     - 5,484.3
   * - probe, 0.10 on M6 and M7
     - n/a
     - n/a
     - n/a
     - 1,414
     - n/a
     - 5,484.3
   * - probe, 0 on M6 and M7
     - n/a
     - n/a
     - n/a
     - 372
     - n/a
     - 5,484.3
   * - 5_1_grt before repair
     - -212.6
     - -20,113
     - -73.7
     - 0
     - n/a
     - 5,484.3
   * - 5_1_grt after repair (no hold repair)
     - -65.5
     - -460
     - -54.7
     - 0
     - n/a
     - 5,525.9
   * - 5_route, first pass at 90% (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,321
     - 5,525.9

Detailed route
--------------

The first start of ``flow/rpc_top/route.tcl`` stopped at once::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The two options were removed from its ``detailed_route`` call, since the
script already sets the layers with ``set_routing_layers``. The second
start, at six threads, took 1 min 49 s for pin access and began its first
pass at 09:57::

   Completing 40% with 4797 violations.
   elapsed time = 00:05:44, memory = 12380.41 (MB).
   Completing 60% with 8688 violations.
   elapsed time = 00:11:10, memory = 13917.88 (MB).
   Completing 90% with 11321 violations.
   elapsed time = 00:17:58, memory = 14680.54 (MB).

Unchecked
---------

Detailed routing was stopped at the time limit after 18 minutes, still in
its first pass with 11,321 markers at 90%, so there is no routed database,
DRC count, fill, final stage, GDS or picture of the routed top.

Every figure here comes from the development views, whose partitions have
no clock insertion, and must be taken again on the partition's final
views. Hold was not repaired at global route (FF -54.7 ps, TNS -2.9 ns),
and the stage's hold repair has to be made to finish, for example by
repairing in rounds that are legalized and routed in between. The AXI
read-data paths need setup repair on the final routes. The global
router's reserve on M6 over a block follows from its own model, not from
the layout, so detailed routing over the east partitions is the check that
M6 really holds the wires. Where the first pass's markers lie, and
whether the later passes clear them, is not known. ``scripts/check_floorplan.py`` passes on
``3_place.odb`` of both ``build/rpc_top`` and ``build/t/top``. On
``build/t/top/4_cts.odb`` its scan-chain trace fails (chain 1 ends at
``htx_out_data[473]`` after 111 flops, 629 flops on no chain), which
comes from the tree stage and was not looked into. IR drop was not run.
The straps are unchanged, so it was not needed for this change.

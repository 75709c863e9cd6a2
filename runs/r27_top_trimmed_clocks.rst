r27: both revisions from synthesis with trimmed clock chains and sized fanout buffers
====================================================================================

This run lays out both revisions of the top again from synthesis, with
the flow of commit ``87b26de``, on the partition's final views in
``build/rpc_port/views`` (the flow's own default), at the Makefile's
pinned seven threads a stage and fourteen for detailed routing, side by
side. Before it, ``make final-rpc_port`` redid the partition's repair and
marker stages, whose inputs had changed since r18 (the ECO library).

Partition
---------

The partition's rerun of its repair, marker and final stages gave r18's
layout again: the repair database, the final netlist and DEF, and the
Liberty, LEF and netlist views are byte for byte r18's; the final GDS
equals r18's shape for shape (KLayout's layout comparison); the three
SPEF files differ from r18's in their date line alone, and the view SDC
in the order of two derate lines. r18's sign-off therefore stands for
the partition, and its stages now agree with the committed flow.

Diagnosis on r26 of revision B
------------------------------

*Clocks.* ``core_rst_n_reg`` came 48.9 ps after the port registers' mean
at SS (limit 47.15 ps). The tree builder's repair of long clock wires had
put a max-length buffer on the register's leaf, 101 um from the
register, and the register's own leaf buffer was fed from it. On r24's
tree database of revision B, timed as the tree stage times it, the
register stood 49.7 ps after the core flops' mean; on revision A's, 7.3
ps. In the same stage, revision B's AXI chain ended 18.3 ps over its
target and revision A's 6.1 ps short; at sign-off revision B's
``axi_clk`` flops came at 356.7 ps against the core flops' 332.2 ps.

*Slew.* ``net6938`` (64 loads, 25 um from its BUFx5) read 232 ps at
global route and 342 ps routed, over 97 um of M2 to M4 wire. On its
routes, a BUFx16f gave 287 ps and a BUFx12f 295 ps. Of the nets with 24
loads or more that global route put over 200 ps, the routed slew came
1.00 to 1.47 times the estimate on both revisions; repair_design's 25%
margin covers most but not that net.

Changes (commit ``87b26de``)
----------------------------

- The tree stage trims each legalized delay chain that is more than
  10 ps off its target: stages come out while it is over by more than
  half a stage, and the stage at the pin takes the closest of nine
  buffer cells (BUFx2, BUFx3 and BUFx4 in each flavour).
- Each far flop more than 20 ps off the core flops' mean has its own
  leaf fed from the level of its tree, through buffers only, that brings
  it nearest.
- Global route sizes each buffer that drives 24 loads or more on a net
  slower than 210 ps to a BUFx16f of its flavour, in each repair round
  and on the last routes.
- Revision B's floorplan reads only the header and PINS section of
  revision A's final DEF (``6_final_pins.def``), rewritten only when the
  pins change. Revision B's floorplan from it equals its floorplan from
  r19's DEF byte for byte.

Tree and global route
---------------------

Synthesis, floorplan and global placement of both revisions came out
byte for byte as before, and so did revision B's detailed placement.
Revision A's detailed placement did not: r24's had run at another thread
count, so revision A's layout is new from placement on, and revision B's
from its tree stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - delay chains trimmed
     - the result registers' chain, +12.5 to +1.6 ps
     - the AXI chain, +18.3 to +1.1 ps (one stage out, BUFx4 RVT at the pin)
   * - far flops, fed from another level
     - 16, none
     - 7, ``core_rst_n_reg`` from +49.9 to +12.8 ps
   * - fanout buffers sized, rounds 1, 2 and the last routes
     - 7, 1, 1
     - 5, 2, 0
   * - long wires split, rounds 1, 2 and the last routes
     - 262, 102, 42
     - 245, 112, 44
   * - global route: setup at SS, hold at FF
     - -17.5 ps, +9.2 ps
     - -19.4 ps, +8.2 ps
   * - pins over the slew limit at global route
     - 0
     - 0
   * - standard cells, cell area
     - 45,981, 6,104.4 um2
     - 46,738, 6,166.0 um2

Detailed route, ECO and final stage
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - router markers
     - 0
     - 0
   * - routed, before the ECO: setup at SS, hold at FF
     - -9.0 ps, -0.2 ps
     - -20.2 ps, -14.0 ps
   * - after Vt swaps
     - +25.2 ps, -0.2 ps
     - +25.2 ps, -14.0 ps
   * - incremental repair
     - 26 cells, 52 nets routed again, 0 markers, kept
     - 19 hold buffers, 38 nets routed again, 0 markers, kept
   * - final stage: setup at SS, hold at FF
     - +25.2 ps, +7.6 ps
     - +25.2 ps, +7.6 ps
   * - final stage: pins over the slew limit
     - 0
     - 0
   * - final stage: port registers' furthest from the mean at SS
     - 27.7 ps
     - 38.1 ps
   * - final stage: ``axi_clk`` mean at SS
     - 354.8 ps (clk 361.6 ps)
     - 362.3 ps (clk 358.5 ps)

Pictures: `revision A <images/rpc_top_r27.png>`_, `revision B
<images/rpc_top_b_r27.png>`_.

Sign-off and the project's checks
---------------------------------

Revision A ran ``signoff run signoff/rpc_top.toml --record`` and revision
B ``signoff run signoff/rpc_top_b.toml --record``, side by side at six
cores each. Their first attempt failed on ``levels``: the partition's
stream stage had written its GDS again (the same shapes, with new dates
in its header), which no partition run had judged, and the top's power
then left the partitions out (47.8 mW). The build's partition GDS was set
back to r18's file, which the partition's sign-off judged and which the
rerun's equals shape for shape, both tops were streamed again from it, and
the second attempt of each ends in SIGNOFF PASS: 30 checks on revision A,
31 on revision B. Its figures are the ones in ``runs/signoff.csv``. With
that table (commit ``b4bc4b9``), ``signoff run --release`` ends in SIGNOFF
PASS on both: 31 checks on revision A, 32 on revision B.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - setup at SS, TT, FF
     - +25.2, +186.0, +240.0 ps
     - +25.2, +180.6, +241.1 ps
   * - hold at SS, TT, FF
     - +17.3, +20.7, +7.6 ps
     - +10.3, +16.9, +7.6 ps
   * - slowest pin (limit 320 ps)
     - 262.4 ps at SS
     - 300.5 ps at SS
   * - port registers, furthest from the mean, SS, TT, FF (limit 47.15 ps)
     - 28.6, 25.9, 25.8 ps
     - 32.5, 36.7, 41.8 ps
   * - static IR drop, VSS and VDD
     - 1.43% (10.0 mV), 0.99% (6.9 mV)
     - 1.43% (10.0 mV), 0.99% (6.9 mV)
   * - power at the bench's workload, TT
     - 201.0 mW
     - 201.0 mW
   * - cell area, wire length
     - 6,106.3 um2, 631,793 um
     - 6,167.4 um2, 692,023 um
   * - DRC, LVS, routing
     - clean
     - clean

The project's own checks on the final layouts (``make check-clocks
check-flat-timing check-scan check-slvt check-xprop`` for revision A, the
same commands on revision B's files, and the pin and partition
comparisons):

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - clock report
     - PASS: ``clk`` 334.9 ps, ``axi_clk`` 332.8 ps, port registers within 28.6 ps
     - PASS: ``clk`` 332.0 ps, ``axi_clk`` 340.0 ps, port registers within 32.5 ps
   * - partitions' clock from their pins
     - 177.4 to 177.6 ps
     - 177.5 to 177.6 ps
   * - flat timing, SS
     - setup +24.9 ps, hold +17.3 ps
     - setup +24.9 ps, hold +10.3 ps
   * - flat timing, FF
     - setup +209.6 ps, hold +3.4 ps
     - setup +206.6 ps, hold +3.3 ps
   * - scan shift, SLVT share
     - PASS, 8.6%
     - PASS, 8.6%
   * - four-state simulation
     - PASS (832 samples, none unknown)
     - the same RTL
   * - pins and partitions against revision A
     -
     - PASS, PASS
   * - floorplan check
     - FAIL on the west strip buffers alone (83 at placement, 57 final)
     - FAIL on the west strip buffers alone (98 at placement, 68 final)

The hand-off was built by ``make handoff`` from these layouts; its
manifest is ``doc/handoff_manifest.tsv``.

r10: rpc_port strap pitch, detailed route and final
===================================================

This run takes the partition from a new floorplan to the final database,
its GDS and its views. The floorplan changed in one respect only, the pitch
of the M5 supply straps. Each stage ran on seven threads in
``build/rpc_port``.

Strap pitch
-----------

Of the 23 markers that r07's detailed route could not clear, 18 lay within
0.6 um of an M5 strap, 14 of them against the supply nets' own M3 and M4
shapes, most at the straps at x = 56.6 and 105.2 um under ways 2 and 3
(``5_route_drc.rpt-20.rpt``)::

   violation type: Short
       srcs: net:g_way\[1\].u_way.read_data\[28\] net:VSS
       bbox = (105.1350, 26.4430) - (105.1380, 26.4770) on Layer M3
   violation type: Metal Spacing
       srcs: net:_12387_ net:VSS
       bbox = (72.8250, 28.6030) - (72.8280, 28.6370) on Layer M3

Every M5 strap takes a stack from M2 to M5 at each rail, every 0.27 um, so
each strap pair blocks M3 tracks along its length and cuts one M4 track in
six at every row. At a pitch of 5.4 um the stacks stood in the way of the
east-west wires of the band under the SRAMs, where all of that traffic
runs. The straps now stand 10.8 um apart. The M1 and M2 rails then carry
each cell's current at most 5.4 um to a strap.

Two variants were taken to the end of the first detailed-route pass,
from the same netlist.

.. list-table::
   :header-rows: 1

   * - variant
     - global route SS WNS
     - hold FF
     - markers after the first pass
   * - r07: 5.4 um straps, 0.10 on M2 to M5
     - -23.9 ps
     - -6.3 ps
     - 17,609
   * - A: 10.8 um straps, 0.10 on M2 to M5
     - -10.6 ps
     - -8.2 ps
     - 14,514
   * - B: as A, with 0.30 on M2 and 0.20 on M3
     - -40.2 ps
     - -15.5 ps
     - not finished (3,591 at 30%, against 4,197 for A)

Variant B pushed wires off M2 at the cost of 30 ps of setup, so A was
kept.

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

Detailed route
--------------

The stage ran 21 rounds in 2 h 37 min, beside the top's route. Against
r07 the markers fell faster at first and then stopped higher.

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 3
     - 5
     - 10
     - 13
     - 17
     - 20
   * - r07, 5.4 um straps
     - 17,609
     - 7,808
     - 3,032
     - 1,410
     - 295
     - 87
     - 45
     - 23
   * - r10, 10.8 um straps
     - 14,514
     - 6,373
     - 1,890
     - 752
     - 140
     - 47
     - 44
     - 34

The 34 markers left (13 shorts, 8 spacing, 13 end-of-line) lie again at the
straps at x = 35.0, 56.6, 67.4 and 110.6 um, on pins of cells in the rows
under a via stack::

   Short  M4  x = 35.17 y = 27.27  net:g_way\[0\].u_way.read_data\[22\] net:VDD
   Short  M3  x = 56.54 y = 14.58  net:net2586 net:VSS
   Metal Spacing  M4  x = 110.58 y = 17.31  net:clknet_0_u_overflow.g_entry\[27\].g_used.entry_clk net:VSS

Halving the straps halved the number of stacks but not the trouble at each
one. The cause is the cells placed under a stack, which the next floorplan
must keep clear, for example with a placement blockage a few sites wide
under every strap.

The routing repair stage first routed the 28 nets of those markers again.
The router begins that run with its first pass over the whole block, and
the pass left 1,101 markers, so the run was stopped. The repair is off in
``flow/rpc_port/route_repair.tcl`` and the 34 markers go on to the GDS.

Timing
------

Extracted with the platform's rules, the routed partition misses setup at
SS by more than global routing showed, on the same two RTL paths as r07::

   Startpoint: dmac[46]_reg
   Endpoint: overflow_pool[4]_reg          -57.78   slack (VIOLATED)
   Startpoint: clearing_reg
   Endpoint: tbl_rsp_data[55]_reg          -52.25   slack (VIOLATED)

Hold misses at FF by 3.6 ps on ``desc_data`` inputs to the intake
registers. The RTL changes that follow are in the RTL freeze (README).

Figures
-------

=====================  =========  ==========  =========  ========  =======  ===========
stage                  WNS SS     TNS SS      hold FF    overflow  markers  utilization
=====================  =========  ==========  =========  ========  =======  ===========
placement              -12.8 ps   -13.6 ps    +0.2 ps    -         -        49.2%
clock tree             +7.5 ps    0.0 ps      -3.0 ps    -         -        51.3%
global route           -10.6 ps   -34.6 ps    -8.2 ps    0         -        51.6%
routed, extracted      -57.8 ps   -1,185.9 ps -3.6 ps    -         34       51.6%
=====================  =========  ==========  =========  ========  =======  ===========

Utilization counts standard cells, taps and macros against the core,
without fill. The views' clock insertion is 237.7 ps at SS and 148.8 ps at
FF (``max_clock_tree_path`` of the final Liberty views), over the cap of
200 ps that the design review set.

Sign-off
--------

``signoff run signoff/rpc_port.toml -j 4 --record`` ran three times on this
database. The first run judged a database whose routing patches had been
dropped by an extraction before the save, which gave thousands of
minimum-area and corner-spacing errors, and it failed ``structure`` on the
twelve descriptor bits that the classifier never reads. The second found the
GDS older than the database, because the stream rule depended on the DEF
through a rule without a recipe. After both fixes and an ``[[allow]]`` for
the unread bits, the third run gave::

   FAIL  routing      4 of 13 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M4.AUX.3: 6 of 'M4 may not bend' at (34.93, 27.00) in rpc_port ...
   FAIL  lvs          6 of 7 items passed
           fail shorts: 7 shorts: VDD to g_way[0].u_way.read_data[22] to g_way[1].u_way.read_data[44], ...
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.05778 ns (at least 0), dmac[46]_reg/QN to overflow_pool[4]_reg/D; 45 of 7452 endpoints miss
           fail hold/func/FF: -0.001113 ns (at least 0), desc_data[56] to intake_data[56]_reg/D; 13 of 7452 endpoints miss
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 58 pins over; worst intake_data[22]_reg/SI 0.4372 ns (at most 0.32)
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   SIGNOFF FAIL rpc_port (not signed off): 22 passed; failed: routing, drc, lvs, slack, electrical

Its main figures are in ``runs/signoff.csv``: 36.4 mW at the bench's
workload (31.8 mW of it in the macros), a static drop of 0.91% (6.4 mV),
clock insertion 238 ps, skew 40.0 ps, port skew 20.9 ps and clock slew
50.3 ps. The DRC deck ran on 36 of the die's 128 windows, as the command
draws them. The routing, DRC and LVS misses all come from the 34 markers.
The project's own checks on the final netlist passed: the scan shift through
all eight chains, ``scripts/check_floorplan.py`` on ``6_final.odb`` (51.6%,
with fill left out of the count) and the SLVT share (6.3%).

What failed or went unchecked
-----------------------------

The markers, the two RTL paths, the hold miss at the descriptor inputs and
the slew misses stand in ``signoff/pending``. The routing repair and the
repair of timing on the routed database are written but off, because each
ends in a detailed route that begins with a full first pass. The clock
insertion of 238 ps is over the design review's cap of 200 ps.

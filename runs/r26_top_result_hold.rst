r26: both revisions with result-register hold margin and split long wires
=========================================================================

This run takes r25's clock tree databases of both revisions (unchanged:
the clock tree stage's inputs are those of r25) through the global-route
stage of commit ``70d6065``, detailed routing, the ECO and the final
stage, on r18's partition views at seven threads a stage, side by side.
Revision A then went through a full sign-off, the project's checks and a
release run; revision B through its sign-off and ``make checks-b``.

Diagnosis on r25
----------------

*Hold.* r25's worst hold paths all end at the result registers. On
``res0_pools[22]_reg/D`` at FF, global route estimated +8.5 ps and the
routed, extracted top gave -14.7 ps:

.. list-table::
   :header-rows: 1

   * - Point
     - Global route
     - Routed
   * - launch clock at ``g_policy[0].u_policy.e7_vector[22]_reg/CLK``
     - 210.6 ps
     - 200.5 ps
   * - capture clock at ``res0_pools[22]_reg/CLK``
     - 260.2 ps
     - 268.8 ps
   * - data, clock pin to D
     - 71.3 ps
     - 66.6 ps

The result registers hang on a line tree of their own at the end of a
355 um branch with three repeaters, whose delay is mostly wire; the
launching registers hang on the tree builder's buffers. The branch's wires
came slower when routed (``clock_repeater_1_3/A`` at 151.3 ps against
137.6 ps) and the register tree faster. r25's clock report shows the
result registers up to 268.8 ps at FF against a mean of 207.6 ps.

Three ways out were timed on r25's final database, with STA alone: Vt
swaps on the branch's three delay buffers (L to SL) took hold at FF from
-18.2 ps to -13.3 ps, and with its leaves too to -11.8 ps; taking one
delay buffer out gave +0.7 ps, two gave -8.7 ps, because the paths out of
the result registers then miss. The paths into the result registers keep
217.9 ps of setup slack at SS (D) and 666.5 ps (SI), so the fix is hold
margin at global route: hold repair there now sees a hold uncertainty of
38 ps on the result registers' clock pins in place of the SDC's 8 ps, for
the repair alone (commit ``70d6065``).

*Slew.* r25's eight misses are partition input buffers fed over one wire
from the west strip: ``desc1_data[2]``'s net ran 156 um on M2 along the
horizontal channel from its BUFx6f at 1.3 um to the buffer at 164.4 um.
Of the 329 partition inputs whose driver stands over 100 um away, the
147 driven by BUFx6f arrived at 240 to 493 ps and those driven by BUFx16f
at about 60 ps. Sizing the 141 slowest drivers to BUFx16f on the same
routes took the worst from 392 ps to 374 ps at global route, so it is not
the driver. A repeater halfway, in whichever of the horizontal channel
and the north and south strips lies nearest the midpoint, took r25's
global route to 2 pins over the limit after one more global route. The
stage now splits such wires in each repair round and once more on the
last routes.

Global route
------------

The first attempt split in the two repair rounds alone and left
``desc1_data[105]`` at 398 ps (193 um from a repair buffer in the west
strip). The second split once more and routed everything again: setup
went from -13.2 ps to -49.1 ps on the AXI read data and logic pins came
to 334 ps, because a third full route moved other nets. The third, which
is the flow of commit ``70d6065``, routes only the split nets again, by an
incremental global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - west port repeaters removed, port buffers kept
     - 173, 664
     - 204, 734
   * - partition inputs buffered, first and second round
     - 595, 2
     - 578, 4
   * - long wires split, rounds 1, 2 and the last routes
     - 263, 116, 38
     - 241, 134, 39
   * - setup at SS, hold at FF
     - -13.2 ps, +12.3 ps
     - -15.0 ps, +8.6 ps
   * - pins over the slew limit
     - 0
     - 0
   * - standard cells, cell area
     - 45,076, 6,038.8 um2 (r25: 43,661, 5,874.5 um2)
     - 46,134, 6,122.5 um2 (r25: 44,590, 5,950.5 um2)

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
     - -6.9 ps, +2.4 ps
     - -13.5 ps, -4.8 ps
   * - after Vt swaps
     - +25.7 ps, +2.4 ps
     - +25.1 ps, -4.8 ps
   * - incremental repair
     - not needed
     - 80 hold buffers, 160 nets routed again, 0 markers, kept
   * - final: setup at SS, hold at FF
     - +25.7 ps, +2.4 ps
     - +25.1 ps, +7.5 ps
   * - pins over the slew limit in the flow's timing
     - 0
     - 21, at up to 342 ps

Revision A's hold at FF met without an incremental repair: the result
registers' paths, which r25 missed on 235 endpoints, are no longer among
the worst. Revision B's ECO kept its hold buffers: for the first time an
incremental repair routed clean in one pass.

Revision B's slew misses are one routed net, ``net6938``, 64 loads and
60 fF from a BUFx5, at up to 342 ps into 21 A2 pins; global routing had
estimated it within the limit. Two ECO attempts on it are not in the
flow: ``repair_design`` inside the incremental repair stopped on RSZ-0074
(a route to 1 of 2 pins) on a net that the hold buffers before it had
changed; sizing the net's driver (and one more, ``place9558``, at 316 ps)
to BUFx12f left 1 marker after the first routing pass, and the second pass
stopped on DRT-0218 (guides from the incremental global route miss pins),
so the ECO fell back to its Vt swaps. The flow's ECO is that of r25, and
revision B's final database is that of its first ECO.

Revision A: sign-off
--------------------

``signoff run signoff/rpc_top.toml``, with revision A's rows taken off the
pending list, ends::

   SIGNOFF FAIL rpc_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

``record`` compares with r25's figures in ``runs/signoff.csv``: cell area
6,038.8 against 5,874.5 um2, hold +2.4 against -18.2 ps and setup +25.7
against +4.0 ps. Every other check passes, slack and electrical among
them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +25.7 ps at SS, +181.1 ps at TT, +243.4 ps at FF; hold
       +12.0 ps at SS, +18.1 ps at TT, +2.4 ps at FF, in both modes
   * - electrical
     - passes
   * - clocks
     - passes: ``clk`` 332.1 ps at SS, ``axi_clk`` 332.7 ps, port skew
       38.2 ps, clock slew 27.0 ps
   * - ir, power
     - 1.43% (10.0 mV) at 200.7 mW
   * - drc, lvs, routing
     - pass, 0 markers
   * - equiv, rtl, gatesim, bench, coverage, mutants
     - pass

``runs/signoff.csv`` was written from this run's report
(``scripts/record_figures.py``), and ``signoff run signoff/rpc_top.toml
--release`` on the same database, with nothing of revision A on the
pending list, ends::

   SIGNOFF PASS rpc_top: 31 passed; not applicable: frozen, antenna, rebuilt

with the same figures (setup +25.7 ps, hold +2.4 ps, 200.7 mW, 6,038.8 um2
of cells, 630,612 um of wire). Revision A of the top is signed off.

The project's checks on revision A's final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clocks``
     - PASS: top insertion 332.1 ps (``clk``) and 332.7 ps (``axi_clk``)
       at SS, partitions 177.4 to 177.6 ps from their pins, port
       registers within 38.2 ps of the mean (limit 47.1 ps)
   * - ``make check-flat-timing``
     - PASS: SS setup +24.9 ps and hold +12.0 ps, FF setup +212.6 ps and
       hold +2.4 ps; 972 unannotated drivers, 964 without a net and 8
       no-load buffers
   * - ``make check-slvt``
     - PASS: 8.7% on the top
   * - ``make check-scan``
     - PASS on both levels
   * - ``scripts/check_floorplan.py`` on ``6_final.odb``
     - fails on the west strip buffers alone: 57 west ports meet their
       first buffer east of the strip (r22: 83); the twelve that the
       check lists are repair buffers (``wire*``) of desc1 inputs, up to
       92.3 um in

Revision B: sign-off and checks
-------------------------------

The first ``signoff run signoff/rpc_top_b.toml``, with revision B's rows
of r22 taken off the pending list and one row for the slew miss, ends::

   SIGNOFF FAIL rpc_top_b (not signed off): 27 passed; failed: equiv, rtl, clocks, record; open: electrical; not applicable: antenna, rebuilt

* ``equiv`` and ``rtl`` did not run: revision B's configuration still
  named the partitions' scan inputs as inserted ports, which revision A's
  configuration had replaced by holding them at 0 (``u_port0/scan_in*
  matches no port of the final netlist``). The configuration now holds
  them as revision A's does.
* ``clocks``: one port register, ``core_rst_n_reg``, 48.9 ps from the
  mean at SS against the limit of 47.15 ps (381.1 ps against 332.2 ps).
  Its own leaf buffer hangs on a max-length repair buffer of the clock
  net, ``max_length12787``, over a 34.5 fF wire, and its leaf's stage
  takes 67.3 ps; on revision A the leaf hangs on the tree's buffer
  directly and takes 36.2 ps. Open, in ``signoff/pending``.
* ``record``: ``runs/signoff.csv`` had no row of revision B.
* ``electrical``: as the flow found, on the pending list.
* Every other check passes: frozen (ports, logic and pin order against
  revision A's final database), slack in both modes at every corner
  (setup +25.1 ps at SS, hold +7.5 ps at FF), IR, DRC, LVS, routing,
  gatesim, bench, coverage, mutants, power (201.0 mW) and the goal on
  ``die_area_um2`` (72,729 um2).

The second run, with the configuration mended, a pending row for the
clock miss and ``--record``, which writes revision B's figures into
``runs/signoff.csv`` in place of comparing them, ends::

   SIGNOFF OPEN rpc_top_b (not signed off): 29 passed; open: clocks, electrical; not applicable: antenna, rebuilt, record

``equiv`` and ``rtl`` pass. Setup +25.1 ps at SS, +184.2 ps at TT and
+245.8 ps at FF; hold +7.7 ps at SS, +10.5 ps at TT and +7.5 ps at FF; IR
1.43% (10.0 mV); 201.0 mW; 46,214 placed cells of 6,128.4 um2; 690,187 um
of wire; 0 DRC markers.

The project's checks on revision B's final layout, run one by one with
the commands of ``make checks-b``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - pins against revision A (``scripts/compare_pins.py``)
     - PASS: 715 north, 576 south and 520 west pins unmoved, 284 east
       pins in order and at their offsets from the east edge
   * - partitions against the partition's GDS (``scripts/match_partitions.py``)
     - PASS: every ``rpc_port`` equals the partition GDS and stands where
       revision A places it
   * - flat timing
     - PASS: SS setup +24.9 ps and hold +7.7 ps, FF setup +212.2 ps and
       hold +3.3 ps
   * - clock report
     - FAIL: ``clk`` 332.2 ps, partitions 177.4 to 177.7 ps from their
       pins, but port registers up to 48.9 ps from the mean (limit
       47.1 ps) and ``axi_clk`` 356.7 ps (limit 350 ps); revision A's
       ``axi_clk`` is 332.7 ps
   * - scan shift
     - PASS
   * - SLVT share
     - PASS: 8.5%
   * - floorplan
     - fails on the west strip buffers alone: 98 ports at placement, 68
       on the final database

Both clock misses of revision B come from its clock tree stage, which is
r24's; neither is fixed here.

Layouts
-------

.. image:: images/rpc_top_r26.png

Revision A, routed (``flow/lib/layout_image.py``).

.. image:: images/rpc_top_b_r26.png

Revision B, routed.

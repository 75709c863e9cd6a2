r40: release 1.2 layouts of both revisions routed clean and repaired
===================================================================

This run went on in r39's build folder (a clean clone of ``568e753``,
brought to ``51cb996``; the host kept ``/var/cache``, so the folder and
its stage databases were there), in a fresh clone of the landed commit
linked to it. ``make eco12-rpc_top`` and ``make eco12-rpc_top_b`` resumed
from the saved stages: each stage's stamp hashes its inputs, so r39's
placement of revision A was kept, and revision B's placement, whose run
had stopped with the session, ran again. The rest of r39's
``make -j3 signoff`` (its second step on) was resumed by hand in the same
folder, at nice 19, with the same make targets as the Makefile's steps.

Routing of revision A
---------------------

Pass 0 (``5_eco12``, 2,203 s) left 4 markers after 20 rounds. Pass 1 moved
the 12 new cells within 1 um of them and routed 36 nets again: 1 marker
left. Passes 2 and 3 found no new cell within 1 um of that marker and
routed its one routed net again on the same guides, and each left the
same marker:

.. code-block:: text

   violation type: Short
       srcs: net:_04106_ net:_05990_
       bbox = (364.2880, 84.0210) - (364.3200, 84.3950) on Layer M7

``_05990_`` (``g_policy[0].u_policy.mirror_kind[5]``, which the edits give
eight new loads) ran on the M7 track at x 364.304 um, where the held net
``_04106_`` jogs from x 364.624 to 364.304 um for 0.32 um on its way north;
the same marker stood among the 4 of pass 0. The stage stopped after its
three marker passes.

Change (``6a8c10c``): a marker with no new cell within 1 um of it gives
every signal net in it, the held one too, new guides (the pins of each are
marked for the incremental global route that the pass runs anyway), and
they are routed again together; four marker passes, as many as the make
rule runs. ``_04106_`` is thus routed again although the edits do not touch
it, and counts among the nets routed again. Pass 3 run again from its saved
database with the change: 2 nets routed again, 0 markers, no other wire
changed; routing 4,356 s in all.

Since the change touches only the marker pass, which placement does not
run, revision A's placement was not run again: its stamp and the routing
stage's were written again by make and the placed database given a newer
date, and pass 3 ran by hand (``FLOW_ECO_PASS=3``, 7 threads, as the make
rule runs it). This layout is therefore not the one that a build from a
clean checkout makes: there the same marker, already in pass 0's report
with no new cell beside it, would take the change in pass 1. Revision B's
stages ran with the changes from its pass 1 and its repair round 1 on,
where they first act, so its layout is the one that the committed flow
makes.

Timing repair of revision A
---------------------------

Round 0 read 32 setup endpoints through the change and no hold miss. The
resizer (on the change's nets) started at -135.5 ps at SS, on policy 2's
``entry[2][87]``, and estimated +10.2 ps after 16 slew buffers, 12 size-ups
and 42 Vt changes (r38 on the earlier edits: -141.7 ps). Of the existing
cells, 4 took another Vt in place and none moved. Its routing (70 nets)
left no marker.

Round 1 read 5 setup endpoints (-35.8 ps by the resizer, on policy 0's
``entry[0][88]``) and repaired them by three Vt changes in place, which
leave every wire as it was. The router then stopped on a route of no net
(DRT-0626, ``Guide loading failed``) and the stage with it. Change
(``0da5f8e``): a round of Vt changes alone routes nothing. Round 1 ran
again by hand from its saved database; round 2 read no miss and wrote the
final reports.

What the router does not check
------------------------------

The first sign-off runs of that layout (``--record`` and ``--release``,
stopped once this was read) failed ``lvs`` on two items:

.. code-block:: text

   FAIL  lvs          5 of 7 items passed, 785 s
         fail wells: 1 n-wells reach no tap (fill every row): 328.563,78.84 um
         fail shorts: 3 shorts: _01304_ to eco12_p2_e1s1_0_y to g_policy[2].u_policy.head[79],
           _04065_ to eco12_p2_smac2_t2_y, net9583 to the inside of g_policy[1].u_policy.entry[3][88]_reg

- Wells: the edits destroy 138 cells and left their sites empty. In rows
  290 and 291 (y 78.57 to 79.11 um) removed cells had stood one above the
  other at x 325.458 to 325.836 um and 331.290 to 331.506 um, so the
  n-well that the two rows share was cut twice (the GDS's layer 1/0 there:
  317.628-325.458, 325.836-331.290 and 331.506-341.712 um), and its middle
  piece holds no tap cell. In the release 1.1 database the four cells
  ``_60015_``, ``_60024_``, ``_58239_`` and ``rebuffer13132`` stand there.
- Shorts: every net that a pass does not route is held as fixed special
  wiring, and the router checks no fixed shape against another, so a held
  wire over a new cell's pin or internal metal shows no marker. The stage's
  own search (below) found the three nets on M2: ``_04065_`` over the
  output pin of ``eco12_p2_smac2_last`` (a NOR3x2 after the repair),
  ``net9583`` over the internal M2 of the new flop
  ``g_policy[1].u_policy.entry[3][88]_reg``, and
  ``g_policy[2].u_policy.head[79]`` over the D pin of the new flop
  ``g_policy[2].u_policy.entry[1][87]_reg``.

Change (``a0f73dc``, ``flow/rpc_top/eco12_blind.tcl``): the round that
finds nothing to repair fills every run of empty sites in every row (the
row's orientation, the Vt of the cell west of it) and routes again every
net with a wire or via on M1, V1 or M2 over a shape of a cell that is new or
has a wider footprint than in release 1.1's netlist (other than a pin of
the same net), with new guides, then checks that none is left and hands
over to a session that times the result. Run on revision A's layout in a
scratch session first, it found the same three nets and 130 runs of empty
sites (984 sites). Round 2 ran again by hand from its saved database:
130 runs filled, the 3 nets routed again with 0 markers and no other wire
changed; round 3 read no miss.

.. code-block:: text

   nets routed again: 1227
   repairs: ...; round 2: 130 runs of empty sites filled, 3 nets over new or
     wider cells routed again, 0 markers
   worst through the change, func mode: setup 10.3 ps at SS, hold 13.0 ps at FF
   worst through the change, shift mode: setup 9067.3 ps at SS, hold 13.0 ps at FF
   misses left: 0
   run time: 2110 s placing, 4356 s routing, 2757 s timing and repairing in 4 rounds

.. code-block:: text

   cells added: 562 ... cells removed: 138 ... fill cells removed: 2811
   nets routed again: 1224
   router markers: 0
   other wires changed: 0
   repairs: round 0: 32 setup endpoints, 16 cells added, 7 moved to a larger
     master, 5 grown on their sites; ... 70 nets routed again; round 1:
     5 setup endpoints, 0 cells added, ... 0 nets routed again
   cells given another Vt in place: 34 (_58170_, _58247_, _58344_, _61404_,
     eco12_p0_e0s0_0, ...)
   worst through the change, func mode: setup 10.2 ps at SS, hold 13.0 ps at FF
   worst through the change, shift mode: setup 9067.2 ps at SS, hold 13.0 ps at FF
     func  into g_policy[0].u_policy (1051 registers)   26.0 / 13.2   10.6 / 13.0
     func  into g_policy[2].u_policy (499 registers)    25.2 / 13.6   10.2 / 13.0
   misses left: 0
   run time: 2110 s placing, 4356 s routing, 2228 s timing and repairing in 3 rounds

(``reports/eco_summary.txt`` of round 2 before the change below; the
policy rows give SS setup / FF hold before and after the change.) The stage's own count of cells added (562)
leaves out the 16 renamed registers that the sign-off's frozen check
counts.

.. image:: images/rpc_top_eco12_r40.png

.. image:: images/rpc_top_eco12_region_r40.png

Revision B
----------

Placement (``5_eco12_placed``, 3,343 s): the edits' 478 cells and 80
registers on fill, 184 / 158 / 160 / 81 under 0 / 1 / 2 / 3 or more M1/M2
wire shapes of other nets. Routing: pass 0 (1,250 nets) left 3 markers;
pass 1, already with the change above, moved the 4 new cells beside them
and gave new guides to the 4 nets of the markers with no new cell beside
them (``_04003_``, ``_26728_``, ``_27803_``, ``net7778``): 19 nets routed
again, 0 markers; 4,219 s in all. Repair round 0 read 52 setup endpoints;
the resizer started at -224.7 ps (policy 2's ``entry[1][88]``) and
estimated +10.9 ps; its routing (72 nets) left no marker. Round 1 read 6
setup endpoints and routed 11 nets.

Frozen tables and goals
-----------------------

Both release 1.2 configurations keep placement, clock tree, pins and
outline of release 1.1's final DEF. ``frozen.except`` names what the edits
rename, add and remove: the E6 registers renamed from ``e6_other_match`` to
``e6_vlan_match``, the new ``e6_smac_match`` registers and bits 86 to 89 of
each policy buffer entry (patterns), and the 138 removed cells of each
revision (names, as the edits script writes them). On revision A's placed
change the check passed with it (placement: 154 changes allowed, clock
tree: 112), and on its final database too. Its figures on the final
database, which are now the goals of ``signoff/rpc_top_eco12.toml``:

.. code-block:: text

   cells_added 578, cells_removed 154, cells_resized 7, cells_moved 0, nets_rerouted 1227

Releases 1.0 and 1.1 in this build
----------------------------------

.. code-block:: text

   SIGNOFF PASS rpc_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS rpc_top_b: 32 passed; not applicable: antenna, rebuilt
   check_floorplan: rpc_top: west strip buffers: FAIL (83)

Weaknesses
----------

- Revision A's routing and repair stages were resumed by hand from saved
  databases after each change, with stamps written again by make. A clean
  build would route its stuck marker's nets in pass 1 instead of pass 3,
  so its revision A would differ from this one; no clean build of release
  1.2 has run.
- A marker with no new cell beside it routes a held net again, so the
  change rewires one net (revision A) and up to four (revision B) that the
  edits do not touch; the goals count them.
- The repair gives existing cells SLVT masters (4 on revision A); the
  SLVT share stays within its limit (8.7% and 8.9%).
- The mending round searches M1, V1 and M2 only, and for overlaps, not
  spacing; revision B's sign-off found an M2 spacing fault that it did not.
- The timing of nets that the mending round routes again is read only
  through the change's paths by the stage; the sign-off found 5 slow pins
  on revision B.

Revision B's last round and goals
---------------------------------

Round 2 of revision B (run again by hand from its saved database with the
mending change) filled 129 runs of empty sites (977 sites) and routed again
39 nets over new or wider cells: 0 markers, no other wire changed, none
left over a cell; round 3 read no miss. Worst through the change: setup
+6.8 ps at SS, hold +4.3 ps at FF. Its frozen check passes; its figures,
now the goals of ``signoff/rpc_top_b_eco12.toml``:

.. code-block:: text

   cells_added 593, cells_removed 154, cells_resized 62, cells_moved 0, nets_rerouted 1317

Sign-off of the mended layouts (as far as it ran)
-------------------------------------------------

The four runs (``--record`` and ``--release`` on each revision, 4 jobs
each) ran beside the project's checks, the 1.0/1.1 sign-off steps of the
resumed build and a CI run. The kernel's out-of-memory killer stopped three
of them (revision A's both and revision B's ``--record``; the host has 48 GB
and the runs took 6 to 9 GB each), so they printed no verdict; only
revision B's release run was still going when this record was written
(07:50). Too many runs side by side: the next session runs them two at a
time. What they had printed:

.. code-block:: text

   rpc_top_eco12 --release: PASS lock, size, structure, crossings, design,
     frozen, placement, equiv, parasitics, electrical, slack, corners,
     lvs (7 of 7), coverage; then killed (out of memory)
   rpc_top_eco12 --record: PASS lock, size, structure, design, crossings;
     then killed (out of memory)
   rpc_top_b_eco12 --release:
   FAIL  electrical   11 of 13 items passed, 1669 s
         fail slew/func/SS: 5 pins over; worst _39049_/B 0.3226 ns (at most 0.32),
           bc_accept[53]_reg/SI 0.3224 ns (at most 0.32)
         fail slew/shift/SS: 5 pins over; ...
   FAIL  routing      5 of 7 items passed, 2990 s
         fail rules/Lef58EolKeepOut/M2: 3 ... clknet_leaf_173_clk_regs and scan_en_leaf_100_net at 328.311 21.816 um
         fail rules/Metal_Spacing/M2: 1 ... clknet_leaf_173_clk_regs and scan_en_leaf_100_net at 328.311 21.825 um

So revision A's lvs passes on the mended layout, and revision B is not
signed off: 5 pins 2.4 to 2.6 ps over the 320 ps slew limit at SS and an
M2 end-of-line and spacing fault between a clock leaf net and a scan-enable
leaf net. Neither fault has been traced to its cause in this run; both nets
of the routing fault and the slow pins' nets were not compared with the 39
nets that the mending round routed again.

Project checks on the release 1.2 layouts
-----------------------------------------

``make -k checks-eco12`` on the mended layouts of both revisions:

.. code-block:: text

   SCAN PASS (rpc_top: 6099 of 6099 scan flops on chains), SCAN PASS (revision B)
   XCHECK PASS
   slvt: rpc_top: SLVT share 8.7% ok; rpc_top_b: SLVT share 8.9% ok; rpc_port: 13.6% ok
   flat: A: SS setup +12.7 ps, SS hold +17.3 ps, FF setup +209.6 ps, FF hold +3.4 ps
   flat: B: SS setup +11.0 ps, SS hold +12.6 ps, FF setup +207.4 ps, FF hold +3.3 ps
   clocks: PASS (A: clk 335.2 ps, axi_clk 332.8 ps, port registers within 28.4 ps;
                 B: clk 332.6 ps, axi_clk 340.0 ps, port registers within 32.1 ps)
   check_floorplan: west strip buffers: FAIL (57) on A, FAIL (68) on B (the pending row)
   compare_pins: PASS; match_partitions: PASS

Not done in this run: the record and release runs' verdicts, revision B's
slew and M2 faults, the release 1.2 hand-off, release notes figures from
sign-off, and the 1.0/1.1 sign-off steps of the resumed build after its
second step.

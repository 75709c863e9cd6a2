r31: make signoff from a clean checkout, release 1.0 and release 1.1
===================================================================

This run is ``make -j3 signoff`` on a fresh clone of commit ``40214ec``,
in an empty build folder, with an empty HOME and the Makefile's pinned
thread counts (seven a stage, fourteen for the tops' detailed routes). It
rebuilt release 1.0 from its RTL (the partition, both revisions of the top
side by side, their sign-off, the project's checks and the hand-off), then
ran release 1.1 on release 1.0's final databases (the partition's ECO, both
tops timed and streamed on the ECO'd partition, the three release 1.1
sign-off runs, the project's checks on the release 1.1 layouts and the
release 1.1 hand-off). It started at 20:47 and ended at 00:56 (UTC), 4 h
09 min, with exit status 2: of its targets only the floorplan checks failed,
on the west strip row that stands in ``signoff/pending`` (revision A and B
of release 1.0 at placement, revision A of release 1.1 on its final
database).

The files were compared by ``scripts/compare_build.py``, whose rule is
r28's: databases, DEF, netlists, LEF and Liberty byte for byte, GDS record
by record apart from the dates in BGNLIB and BGNSTR, SPEF apart from its
``*DATE`` line, SDC in any line order.

Release 1.0
-----------

Against release 1.0's hand-off manifest (``doc/handoff_manifest.tsv``,
checksums of LEF, Liberty, netlist, DEF and SDC):

.. code-block:: text

   EQUAL  rpc_port/rpc_port.lef, rpc_port_ss.lib, rpc_port_tt.lib, rpc_port_ff.lib,
          rpc_port.v, rpc_port_func.sdc, rpc_port.def
   EQUAL  rpc_top/rpc_top.lef, rpc_top_func.sdc, rpc_top_shift.sdc
   DIFF   rpc_top/rpc_top_ss.lib, rpc_top_tt.lib, rpc_top_ff.lib, rpc_top.v, rpc_top.def
   EQUAL  rpc_top_b/rpc_top.lef, rpc_top_ss.lib, rpc_top_tt.lib, rpc_top_ff.lib,
          rpc_top.v, rpc_top_func.sdc, rpc_top_shift.sdc, rpc_top.def

The partition and revision B are release 1.0's. Revision A is not: its
abstract and mode SDCs are release 1.0's, but its netlist, DEF and the
timing views made from them differ, as they did in r30's rebuild of commit
``0346e85``. The manifest's GDS and SPEF checksums hold the stream's dates,
and release 1.0's own GDS and SPEF are not on this machine, so these were
compared with r30's rebuild only.

Against r30's rebuild, stage by stage, every file is equal: the partition
from synthesis through its final database, DEF, netlist, SDC, SPEF at three
corners, GDS (3,852,336 records) and views; both revisions of the top from
synthesis, floorplan, global placement and chain order, placement, tree,
global route, detailed route, the ECO stage's databases and routed SPEF,
to the final database, DEF, netlist, SPEF, GDS (15,828,167 records for
revision A, 14,990,199 for B) and layout picture. So this machine has now
built revision A twice, from two clones, identically at each stage, and
both builds differ from release 1.0's revision A, while the partition and
revision B equal release 1.0's in both.

One more repeat was tried: revision A's detailed route, run again on this
build's global-route database at seven threads instead of fourteen, wrote
its routed databases byte for byte (two earlier tries beside the build's
own stages were stopped by the out-of-memory killer, at 16 and 18 GB, and
the build's stages were not touched). The detailed route therefore does not
depend on the thread count, and on this machine no stage of revision A
varies. Revision A's committed picture of r27 and this build's differ in
2,751 of 1,280,000 pixels, spread over the logic east of the banks; the
picture shows where the wiring differs, not why. Release 1.0's
intermediate databases are not kept, so the first stage that differs from
release 1.0's is not known; the cause is not found.

Sign-off of release 1.0 in this build:

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run`` (from ``make signoff``)
     - Figures against ``runs/signoff.csv``
   * - ``rpc_port``
     - SIGNOFF PASS, 29 checks
     - equal to the table's (setup +4.6 ps, hold +6.5 ps, 38.3 mW, 0.79%, 3,005.2 um2, 217,856 um)
   * - ``rpc_top`` (revision A)
     - SIGNOFF PASS, 31 checks (``record`` passes: within its 2%)
     - setup +25.0 ps (table +25.2), hold +7.6 ps (+7.6), 201.0 mW, 1.43%, 6,106.2 um2 (6,106.3), 631,750 um (631,793)
   * - ``rpc_top_b`` (revision B)
     - SIGNOFF PASS, 32 checks
     - equal to the table's (+25.2 ps, +7.6 ps, 201.0 mW, 1.43%, 6,167.4 um2, 692,023 um)

After the build, ``make release-rpc_top`` on the same build folder ran
``signoff run --release`` on revision A's rebuild: SIGNOFF PASS, 31 checks,
as release 1.0's revision A in r28 (``record`` passes; ``rebuilt`` does not
apply, since the configuration lists no rebuilt view). The partition's and
revision B's release runs were not run again on this build; their layouts
are release 1.0's.

The project's checks of release 1.0 in this build:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - clock report
     - PASS: ``clk`` 334.7 ps, ``axi_clk`` 332.9 ps, port registers within 31.3 ps (release 1.0: 334.9, 332.8, 28.6)
     - PASS: 332.0 ps, 340.0 ps, within 32.5 ps (release 1.0's)
   * - partitions' clock from their pins
     - 177.4 to 177.6 ps
     - 177.5 to 177.6 ps
   * - flat timing, SS
     - setup +24.9 ps, hold +16.6 ps (release 1.0: +24.9, +17.3)
     - setup +24.9 ps, hold +10.3 ps (release 1.0's)
   * - flat timing, FF
     - setup +209.4 ps, hold +3.4 ps (release 1.0: +209.6, +3.4)
     - setup +206.6 ps, hold +3.3 ps (release 1.0's)
   * - scan shift, four-state simulation, SLVT share
     - PASS (and the partition's), XCHECK PASS, 8.6% (the partition 13.6%)
     - PASS, the same RTL, 8.6%
   * - pins and partitions against revision A
     -
     - PASS (2,095 pins, none moved), PASS
   * - floorplan check
     - FAIL on the west strip row alone (83 at placement); the partition's passes
     - FAIL on the west strip row alone (98 at placement)

The hand-off step wrote the 35 views of release 1.0 into ``build/handoff``;
its checksums are compared above.

Release 1.1
-----------

Every file of the release 1.1 stages equals r30's: the partition's ECO
synthesis, ECO database, final database, DEF, netlist, SDC, SPEF at three
corners, GDS (3,855,037 records), views (its LEF still release 1.0's byte for
byte), layout picture, ECO region picture and ECO reports
(``eco_summary.txt``, ``eco_paths_before.txt``, ``eco_paths_after.txt``); and
both tops' release 1.1 databases, DEF, netlists, SPEF, GDS (15,829,979 and
14,992,011 records) and pictures. Against r30's hand-off
(``doc/handoff_manifest_1.1.tsv`` until this run), every view is equal by
the rule above; the partition's view SDC has another order of four lines,
and its checksum is now release 1.0's.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``signoff run`` (from ``make signoff``)
     - Figures against ``runs/signoff.csv`` (r30's rows)
   * - ``rpc_port_eco``
     - SIGNOFF PASS, 31 checks
     - equal (setup +4.6 ps, hold +6.5 ps, 38.3 mW, 0.79%, 3,005.7 um2, 217,965 um)
   * - ``rpc_top_eco``
     - SIGNOFF PASS, 32 checks
     - equal (+24.7 ps, +7.6 ps, 201.0 mW, 1.43%, 6,106.2 um2, 631,750 um)
   * - ``rpc_top_b_eco``
     - SIGNOFF PASS, 32 checks
     - equal (+25.2 ps, +7.6 ps, 201.0 mW, 1.43%, 6,167.4 um2, 692,023 um)

A plain run counts one check more than r30's runs with ``--record`` (30 and
31), its ``record`` check, which compares the run with the table.

The project's checks on the release 1.1 layouts (``make checks-eco``) gave
r30's figures: flat timing on revision A +24.9 ps setup and +16.6 ps hold at
SS, +209.9 ps and +3.4 ps at FF; on revision B +24.9, +10.3, +206.6 and
+3.3 ps; clock report PASS on both (port registers within 31.3 and 32.5
ps); scan shift PASS on the partition and both tops; XCHECK PASS; SLVT
13.6%, 8.6% and 8.6%; revision B's pins and partitions against the ECO'd
partition PASS.

The floorplan target of ``checks-eco`` ran its three databases in one
recipe, so revision A's failing west strip row (57) ended it before
revision B's database was read. ``check-floorplan-eco`` now has one target
a database; run again on this build with ``make -k check-floorplan-eco``,
it read all three:

.. code-block:: text

   check_floorplan: rpc_port: every check passed
   check_floorplan: rpc_top: west strip buffers: FAIL (57)
   check_floorplan: rpc_top: west strip buffers: FAIL (68)

The release 1.1 hand-off of this build, which names commit ``40214ec``, is
now ``doc/handoff_manifest_1.1.tsv``; release 1.0's manifest stays as it
was.

What this run shows
-------------------

``make signoff`` from a clean checkout signs off every level and revision
of release 1.0 and release 1.1 with SIGNOFF PASS, and release 1.1's
layouts and figures repeat r30's exactly. Release 1.0's partition and
revision B repeat release 1.0 exactly. Release 1.0's revision A does not:
rebuilt on this machine it is a different layout of the same netlist of
synthesis, which signs off (release run too) with figures within 0.2 ps of release 1.0's
slack, and release 1.1's revision A is built on it (r30).

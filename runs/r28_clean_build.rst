r28: make signoff from a clean checkout, and the release runs
=============================================================

This run is ``make -j2 signoff`` on a fresh clone of commit ``ac7c959``,
with its own empty build folder and an empty HOME, at the Makefile's
pinned thread counts. It rebuilt every level from its RTL: the
partition's flow, its sign-off, both revisions of the top side by side
(revision B from revision A's placed pins and chain order), both tops'
sign-off, the project's checks and the hand-off views. It started at
03:57 and ended at 08:35 (UTC), 4 h 38 min, with exit status 1: of its
targets only ``check-floorplan-b`` failed, on the west strip row that
stands in ``signoff/pending``. ``signoff run --release`` ran on each level
and revision of the same build, each once that level's layout was written,
beside the build's other steps (``make release`` runs the same three).

Layouts
-------

Each stage's database, netlist and DEF was compared with the build folder
of the earlier runs as it was written. Every one came out byte for byte
equal to the layouts that sign-off judged before: the partition's to r18's, from
synthesis through the final DEF, netlist and Liberty and LEF views;
both revisions of the top to r27's, from synthesis through the final
database, netlist and DEF. The SPEF files differ from the earlier ones
in their date line alone, and the partition's view SDC in the order of
two derate lines. The three GDS files have the earlier sizes, and of
their records only the library header and each structure's header
differ, which hold the dates of the stream (152 structures in the
partition, 222 in revision A, 232 in revision B; read record by record).
The figures of r18 and r27 are therefore the figures of this build.

Sign-off and release runs
-------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - ``signoff run`` (from ``make signoff``)
     - ``signoff run --release``
   * - ``rpc_port``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - ``rpc_top`` (revision A)
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - ``rpc_top_b`` (revision B)
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks

Every figure that the runs wrote (``report.json``) equals its row in
``runs/signoff.csv``, the table that r18 and r27 recorded, to four
significant places at least: on revision A setup +25.2 ps at SS and hold
+7.6 ps at FF, 201.0 mW, IR drop 1.43%, 6,106.3 um2 of cells and 631,793
um of wire; on revision B +25.2 ps, +7.6 ps, 201.0 mW, 1.43%, 6,167.4 um2
and 692,023 um; on the partition +4.6 ps, +6.5 ps, 38.3 mW, 0.79%, 3,005.2
um2 and 217,856 um. The sign-off check that compares a run with that table
(2%) passed on every run. The partition's release run ran at one core
(``-j 1``) beside the tops' layouts, the tops' at six, each beside the other
runs of the build.

The project's checks
--------------------

``make signoff`` ran ``check-scan check-xprop check-slvt check-flat-timing
check-clocks checks-b``. The floorplan checks of the partition and of
revision A (``check-floorplan-rpc_port``, ``check-floorplan-rpc_top``),
which that list left out, ran by hand on the same build, and the Makefile
now has them in the list.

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
   * - scan shift
     - PASS (and the partition's)
     - PASS
   * - SLVT share
     - 8.6% (the partition 13.6%)
     - 8.6%
   * - four-state simulation
     - XCHECK PASS
     - the same RTL
   * - pins and partitions against revision A
     -
     - PASS (2,095 pins, none moved), PASS (four partitions equal to the partition's GDS)
   * - floorplan check
     - FAIL on the west strip buffers alone (83 at placement; 57 on the final database); the partition's passes
     - FAIL on the west strip buffers alone (98 at placement; 68 on the final database)

Hand-off
--------

``make handoff`` ran by hand on the same build while revision A's
sign-off ran, once both final databases stood, and wrote the 35 views of
the three levels; the hand-off step of ``make signoff`` then found them up
to date. ``doc/handoff_manifest.tsv`` is its manifest. Against the manifest
of r27's views, only the GDS files, the SPEF files (their date lines) and
the partition's SDC (the order of two derate lines) have new checksums.
The layout pictures that the build drew equal the committed ones byte for
byte.

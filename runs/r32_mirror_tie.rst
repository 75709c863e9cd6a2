r32: revision A's rebuild difference found, a mirroring tie in its placement
============================================================================

r30 and r31 rebuilt revision A of release 1.0 on this machine, twice alike,
and both differed from release 1.0's (netlist, DEF, Liberty views), while
the partition and revision B came out as released. This run finds why, sets
the cause in the flow and rebuilds revision A and release 1.1's revision A
from it.

The placement stage on one database
-----------------------------------

``flow/rpc_top/place.tcl`` of commit ``40214ec`` (release 1.0's) was run by
hand on r31's global placement database of revision A, with r31's partition
views, at seven threads, changing one thing at a time. Each output database
was compared byte for byte with r31's ``3_place.odb``.

.. list-table::
   :header-rows: 1

   * - Results folder given to the stage (``FLOW_RESULTS``)
     - Other change
     - Output
   * - ``build/rpc_top`` (make's own)
     -
     - equal to r31's
   * - ``build/rpc_top``
     - run from two other working folders, one path shorter and one longer
     - equal to r31's
   * - ``build/rpc_top``
     - the partition views' path absolute
     - equal to r31's
   * - ``bxild/rpc_top`` (a link, same length)
     -
     - equal to r31's
   * - ``/var/cache/.../rpc_top`` (absolute, longer)
     - none; run twice
     - differs, the same database both times
   * - the same absolute path
     - ``OMP_NUM_THREADS=3``; a 3,000-character variable in the environment
     - differs, the same database as above
   * - ``build_of_another_length/rpc_top`` (a link)
     -
     - differs, the same database as above

Every output that differs is one database, and its DEF differs from r31's
in two lines:

.. code-block:: text

   r31 (and r30):
       - scan_en_branch_0_30 BUFx12f_ASAP7_75t_R + PLACED ( 338850 172800 ) S ;
       - scan_en_branch_1_12 BUFx12f_ASAP7_75t_R + PLACED ( 338850 172530 ) N ;
   another path length:
       - scan_en_branch_0_30 BUFx12f_ASAP7_75t_R + PLACED ( 338850 172800 ) FS ;
       - scan_en_branch_1_12 BUFx12f_ASAP7_75t_R + PLACED ( 338850 172530 ) FN ;

``scan_en_branch_1_12`` drives ``scan_en_branch_0_30`` alone (a net of two
pins), the two stand at the same x in adjacent rows, and
``optimize_mirroring`` (``DPL-0020``, 14,406 instances mirrored in each run)
leaves them both unmirrored or both mirrored. Before that step the stage
uses its results path only to open the database and print its name, and a
path of the same length with other characters gives r31's pair, so the
length, not the path, decides: the order in which the step resolves the
tie follows the process's memory layout. That is read from these runs, not
from OpenROAD's source, which was not read.

The same change of path left the tree stage (``4_cts``, on r31's placement)
and the global-route stage (``5_1_grt``, on r31's tree) equal to r31's; r31
had found the detailed route equal at seven and fourteen threads.

Release 1.0's pair carried through
----------------------------------

The mirrored placement (FN, FS) was put in a build folder reached as
``build``, with r31's synthesis, floorplan and global placement and r31's
partition, and ``make build/rpc_top/6_final.odb`` then the views and the
stream took it through revision A's later stages. Each figure that r27
recorded for revision A came out again, where r31's had not:

.. list-table::
   :header-rows: 1

   * - Figure
     - r27 (release 1.0)
     - r31
     - FN, FS placement
   * - global route: cells, cell area
     - 45,981, 6,104.4 um2
     - 45,980, 6,104.3 um2
     - 45,981, 6,104.4 um2
   * - global route: setup at SS, hold at FF
     - -17.5 ps, +9.2 ps
     - -17.5 ps, +9.2 ps
     - -17.5 ps, +9.2 ps
   * - routed, before the ECO stage: setup, hold
     - -9.0 ps, -0.2 ps
     - -12.1 ps, -0.2 ps
     - -9.0 ps, -0.2 ps
   * - after Vt swaps: setup
     - +25.2 ps
     - +25.0 ps
     - +25.2 ps
   * - incremental repair
     - 26 cells, 52 nets routed again
     - 26 cells, 52 nets
     - 26 cells, 52 nets, 0 markers
   * - final stage: setup at SS, hold at FF
     - +25.2 ps, +7.6 ps
     - +25.0 ps, +7.6 ps
     - +25.2 ps, +7.6 ps

Against release 1.0's hand-off manifest (``doc/handoff_manifest.tsv``):

.. code-block:: text

   EQUAL  rpc_top/rpc_top.v     3ad27cc5b7733b805699dc5b7376d44f5bf68013d0950046e8eae073a0b37b1e
   EQUAL  rpc_top/rpc_top.def   c74c7b300b00f5434a8eb790321534a92cdab7b4994c71d901847a57a2ae6e44
   EQUAL  rpc_top/rpc_top.lef, rpc_top_ss.lib, rpc_top_tt.lib, rpc_top_ff.lib
   SIZE   rpc_top/rpc_top.gds   150,854,366 bytes, the manifest's (its checksum holds the stream's dates)

So revision A's flow rebuilds release 1.0's revision A byte for byte once
the pair is mirrored as release 1.0 has it, and nothing else of revision A
differs.

The change
----------

Commits ``e4deff6`` and ``d5cb17d``. The placement stage runs a second
session after ``place.tcl``, ``flow/rpc_top/mirror_ties.tcl``, which reads
the placed database, sets each listed cell to release 1.0's orientation
and writes the database and DEF again; a cell that is missing, stands
elsewhere, or has an orientation that is neither its entry's nor the
mirror of it stops the stage. Sourcing the file from ``place.tcl`` itself
was tried first: revision A then came out as release 1.0's, but revision
B's placement flipped a pair of its own,

.. code-block:: text

   release 1.0 (and r31):
       - _42697_ AND3x1_ASAP7_75t_R + PLACED ( 402138 129330 ) FN ;
       - _42698_ INVx1_ASAP7_75t_R + PLACED ( 402192 129060 ) FS ;
   place.tcl with one more line:
       - _42697_ AND3x1_ASAP7_75t_R + PLACED ( 402138 129330 ) N ;
       - _42698_ INVx1_ASAP7_75t_R + PLACED ( 402192 129060 ) S ;

so ``place.tcl`` is again release 1.0's byte for byte, and the list holds
revision B's pair as well. With the commit, the placement stage wrote
release 1.0's placement of revision A (it mirrored the pair) under make's
path and under the longer one (already mirrored there), and release 1.0's
placement of revision B (its pair already as listed); a session that
writes a database it has read and changed nothing in gives the same bytes.
The step stopped, as it should, on an entry with another location, a cell
name that is not in the design, and an orientation that is neither (three
runs on r31's placement).

These are the two ties that a run has shown. Others may act alike under a
memory layout that no run here has had; the stage writes nothing that
would show one, and the hand-off comparison is what finds it.

Release 1.0's revision A rebuilt, signed off and checked
--------------------------------------------------------

The build folder of these runs is r31's, with revision A's placement and
every later stage of revision A from the runs above, on a clone of commit
``d5cb17d``; r31's synthesis, floorplan and global placement of revision A,
the partition, its release 1.1 ECO and revision B of both releases were
copied into it (their inputs are unchanged, and their stamps kept them).
Revision B's placement stage, run again there by make with the new step,
wrote r31's database byte for byte, so none of revision B's later stages
ran. The tool versions are in ``build/tool_versions.txt`` (OpenROAD 26Q2,
OpenSTA 3.1.0, Yosys 0.69+post, KLayout 0.30.8, signoff 1.6d, glibc 2.41,
a 15-core AMD EPYC host).

``make handoff`` wrote release 1.0's 35 views, and
``scripts/compare_build.py manifest doc/handoff_manifest.tsv build/handoff``
found every LEF, Liberty, netlist, DEF and SDC of the three levels equal to
release 1.0's checksums (``compare: every file equal``). Revision A's GDS
has the manifest's 150,854,366 bytes and its SPEF files the manifest's
95,580,523 bytes (both checksums hold dates). Revision A's picture equals
``images/rpc_top_r27.png`` byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Release 1.0 (r27, r28)
   * - ``signoff run signoff/rpc_top.toml`` (``make signoff-rpc_top``)
     - SIGNOFF PASS, 31 checks (``record`` passes; not applicable: frozen,
       antenna, rebuilt)
     - SIGNOFF PASS, 31 checks (r28)
   * - its figures
     - setup +25.2, +186.0, +240.0 ps at SS, TT, FF; hold +17.3, +20.7,
       +7.6 ps; port registers within 28.6 ps; 201.0 mW; 1.43% (10.0 mV);
       6,106.3 um2; 631,793 um; 0 router markers
     - the same
   * - ``signoff run --release`` (``make release-rpc_top``)
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks (r28)
   * - flat timing, SS and FF
     - setup +24.9 ps, hold +17.3 ps; setup +209.6 ps, hold +3.4 ps
     - the same
   * - clock report
     - PASS: ``clk`` 334.9 ps, ``axi_clk`` 332.8 ps, port registers within
       28.6 ps; partitions 177.4 to 177.6 ps from their pins
     - the same
   * - scan shift, four-state simulation, SLVT share
     - PASS (and the partition's), XCHECK PASS, 8.6% (the partition 13.6%)
     - the same
   * - floorplan check
     - FAIL on the west strip row alone (83 at placement); the partition's
       passes
     - the same (the row in ``signoff/pending``)

Release 1.1's revision A on it
------------------------------

``make eco-rpc_top`` timed the rebuilt database on the ECO'd partition's
views and streamed it again with the ECO'd partition's GDS. Its netlist and
DEF are release 1.0's byte for byte (the top's logic does not change), and
its picture (``images/rpc_top_eco_r32.png``) equals release 1.0's. Its
views and GDS differ from r30's and r31's, which were built on the other
tie.

``signoff run signoff/rpc_top_eco.toml --record`` ended in SIGNOFF PASS,
31 checks (``record`` not applicable: it wrote the 14 figures of
``rpc_top_eco`` into ``runs/signoff.csv``), and ``make
release-rpc_top_eco`` then in SIGNOFF PASS, 32 checks. ``make checks-eco
check-pins-b check-partitions-b`` ran the project's release 1.1 checks on
both revisions, and revision B's pin and partition comparisons against the
rebuilt revision A of release 1.0 (revision B's files are r31's; its other
release 1.0 checks were not run again).

.. list-table::
   :header-rows: 1

   * - Figure
     - r32
     - r30 and r31 (on the other tie)
   * - ``[frozen]``: cells added, removed, resized, moved; nets routed again
     - 0, 0, 0, 0; 0
     - 0, 0, 0, 0; 0
   * - setup at SS, TT, FF
     - +25.2, +186.0, +240.0 ps
     - +24.7, +186.3, +240.6 ps
   * - hold at SS, TT, FF
     - +17.3, +20.7, +7.6 ps
     - +16.6, +20.2, +7.6 ps
   * - port registers from the mean, worst corner
     - 28.6 ps
     - 31.3 ps
   * - power, IR drop
     - 201.0 mW, 1.43% (10.0 mV)
     - 201.0 mW, 1.43%
   * - cell area, wire length
     - 6,106.3 um2, 631,793 um
     - 6,106.2 um2, 631,750 um
   * - flat timing, SS and FF
     - setup +24.9 ps, hold +17.3 ps; setup +209.8 ps, hold +3.4 ps
     - +24.9, +16.6; +209.9, +3.4 ps
   * - clock report
     - PASS: ``clk`` 334.9 ps, ``axi_clk`` 332.8 ps, port registers within
       28.6 ps; partitions 177.4 to 177.6 ps
     - PASS: 334.7, 332.9, within 31.3 ps
   * - scan shift, four-state simulation, SLVT share
     - PASS, XCHECK PASS, 8.6% (the ECO'd partition 13.6%)
     - the same
   * - revision B's pins and partitions against revision A
     - PASS (2,095 pins, none moved), PASS (four partitions equal to the
       ECO'd partition's GDS); the same against release 1.0's
     - the same
   * - floorplan check
     - FAIL on the west strip row alone (57 and 68 on the final databases);
       the ECO'd partition's passes
     - the same

``make handoff-eco`` wrote the release 1.1 hand-off again, and its manifest
is now ``doc/handoff_manifest_1.1.tsv`` (its first line names commit
``28e0c1e``, whose changes after ``d5cb17d`` touch no stage's input).
Against r31's manifest, only revision A's GDS, Liberty, netlist, SPEF and
DEF rows changed; its netlist and DEF rows now hold release 1.0's
checksums.

What stays open
---------------

- ``make signoff`` from a clean checkout of a commit with the tie step has
  not been run in one go; this run reused r31's stages where their inputs
  had not changed, and ran again every stage and sign-off run whose inputs
  the change touched. r33 then built release 1.0's layouts and hand-off
  from a clean checkout and found them equal to release 1.0's manifest.
- Ties that no run has shown may act alike on another machine or after a
  change to a script. The stage writes nothing that would show one; a
  comparison of the rebuild with the hand-off manifests finds it.
- The cause is read from the runs above; OpenROAD's source was not read.

Releases
========

This page gives, for each release, the figures of each level and revision
against the specification (*Specification of the receive pool classifier*),
the items that stand open in ``signoff/pending`` with their reasons, and the
known limits of the figures. Each figure names the run that made it; the
runs are recorded in ``runs/``.

Release 1.2
-----------

Release 1.2 makes every lookup use each flag word and each mirror rule
register (``MIRROR_CTRL``, ``MIRROR_MATCH``, ``MIRROR_MAC_LO``,
``MIRROR_MAC_HI``) as it stood at one edge (*Interface of the receive pool
classifier*, section Timing of table contents). Release 1.1's policy unit
took a VLAN or source-MAC rule's enable and kind when the lookup entered its
buffer and the rule's destination at E7, so a ``MIRROR_CTRL`` write between
the two could copy a frame to a pool that neither value of the register
names. In release 1.2 the buffer keeps each rule's raw VLAN ID and
source-MAC compares, and each rule register is applied whole at E7.
Latency (8 cycles) and issue rate (one descriptor every 3 cycles) stay as
they were (bench figures of the patched design, r35).

The change is an ECO on release 1.1's final databases of both revisions of
the top; the partition is release 1.1's. The RTL and testbench changes are
patches in ``eco/1.2/``, applied after release 1.1's to a copy
(``make eco12-sources``). ``scripts/eco12_edits.py`` turns the patched
synthesis into netlist edits on each revision's release 1.1 netlist, and
three scripted stages place the new cells on fill, route the touched nets
with every other wire held, and time and repair the change (paths through
it, and every pin's slew on the extracted wires) and check its wires with
the router's checker once every wire is given back, writing only
``build/rpc_top_eco12`` and ``build/rpc_top_b_eco12``. ``make
signoff-eco12`` runs them, and ``make signoff`` runs it after release 1.1.

What changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (r40, flow of ``a0f73dc``)
     - ``rpc_top`` (revision A)
     - ``rpc_top_b`` (revision B)
   * - cells and registers added by the edits
     - 466 and 80
     - 478 and 80
   * - cells removed, registers renamed
     - 138, 16
     - 138, 16
   * - kept by ``[frozen]``
     - placement, clock tree, pins, outline
     - placement, clock tree, pins, outline
   * - cells added, removed, resized, moved (goals: at most these)
     - 578, 154, 7, 0
     - 593, 154, 62, 0
   * - nets routed again (goal: at most this)
     - 1,227
     - 1,317
   * - worst through the change: setup at SS, hold at FF
     - +10.3 ps, +13.0 ps
     - +6.8 ps, +4.3 ps

The frozen check counts the 16 renamed registers among the cells added and
removed, and the repair's slew buffers (16 and 19) among those added. The
nets routed again include those of markers with no new cell beside them
(one net of revision A, up to four of B, that the edits do not touch) and
the nets that held wires over new cells (3 on A, 39 on B).

Status
~~~~~~

Release 1.2 is not released. No release 1.2 configuration is signed off,
and the release 1.2 hand-off (``make handoff-eco12``, manifest
``doc/handoff_manifest_1.2.tsv``) is not built; the released layouts are
release 1.1's (hand-off from commit ``28e0c1e``). The table above is r40's
layouts, which that host's build folder held and which are lost: revision
B's release run failed on 5 slow pins and one M2 spacing fault, and
revision A's runs were stopped by the host's memory before their verdict.
The repair stage reads every pin's slew and runs the router's checker over
the change since commit ``c62e294`` (r41); no layout of either revision has
been made with it yet.

Release 1.1
-----------

Release 1.1 corrects the classification of priority-tagged frames. In
IEEE 802.1Q, VLAN ID 0 is the null VLAN ID: a tag that holds it carries a
priority only, and the frame belongs to no VLAN. Release 1.0 classified such
a frame as a tagged frame of VLAN 0, so a VLAN ID entry holding VLAN ID 0
gave its mask and a kind-1 mirror rule with VLAN ID 0 matched it. Release
1.1 classifies it as an untagged frame (*Interface of the receive pool
classifier*, Classification, steps 5 and 8): its mask is ``UNTAGGED_ACCEPT``
and no kind-1 rule matches it. Mirror rules of kinds 0 and 2 are unchanged.

The change is an ECO on release 1.0's signed-off layouts. Release 1.0's RTL,
testbench and scripts stay as they are, so ``make signoff`` still rebuilds
and signs off release 1.0 in its own build folders; the tops' placement
stage has one step more, which sets the mirroring ties of r32 as release
1.0 has them, so that revision A rebuilds as release 1.0's on this machine. The RTL, model and test
changes are patches in ``eco/`` that ``make eco-sources`` applies to a copy
(``build/eco/src``), and the ECO's stages write only ``build/rpc_port_eco``,
``build/rpc_top_eco`` and ``build/rpc_top_b_eco``. ``make signoff-eco``
runs them on release 1.0's final databases, and ``make signoff`` runs them
after release 1.0.

Levels that change
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - What changes
     - Why
   * - ``rpc_port``
     - ``lkp_tagged`` takes the tagged flag only where the VLAN ID is not 0:
       three AND4 cells and one AO31 cell on fill sites, 17 nets routed again,
       no other cell or wire moved. Its abstract is release 1.0's byte for
       byte; its Liberty, netlist, SPEF and GDS are new.
     - The rule belongs where the flag leaves the partition, and the E3
       registers of the flag and the VLAN ID leave the new logic about 580 ps
       of slack at SS, off the VLAN compare and the pool vector read.
   * - ``rpc_top``, ``rpc_top_b``
     - Nothing of their netlists, placement or wiring. Each is timed on the
       ECO'd partition's views and streamed again with its GDS.
     - The policy unit already takes the VLAN mask and kind-1 matches from
       ``lkp_tagged``. A top that is not streamed again would still hold the
       release 1.0 partition.

Latency (8 cycles) and issue rate (one descriptor every 3 cycles) are those
of release 1.0 (bench figures of the patched design, r30).

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Layout
     - ``signoff run --record``
     - ``signoff run --release``
   * - ``rpc_port_eco``
     - r30: ECO of release 1.0's partition
     - SIGNOFF PASS, 30 checks (``record`` not applicable)
     - SIGNOFF PASS, 31 checks
   * - ``rpc_top_eco`` (revision A)
     - r32: release 1.0's database on the ECO'd views, GDS streamed again
       (r30's was built on a rebuild of revision A that was not release
       1.0's)
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
   * - ``rpc_top_b_eco`` (revision B)
     - r30: the same for revision B
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks

In r31, ``make signoff`` from a clean checkout ran the three
configurations without ``--record``: SIGNOFF PASS with 31, 32 and 32 checks
(the one more is ``record``, which compares the run with
``runs/signoff.csv``), on layouts equal to r30's. ``rpc_top_eco``'s row of
that table is r32's.

Each configuration includes the locked limits of its level, has its own
design file (``designs/*_eco.json``, on the patched sources) and a
``[frozen]`` table that starts from release 1.0's final database (the tops'
from its DEF). Its figures (r30; revision A's r32, the same):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rpc_port_eco``
     - ``rpc_top_eco``
     - ``rpc_top_b_eco``
   * - kept by ``[frozen]``
     - placement, clock tree, pins, outline
     - netlist, placement, clock tree, pins, outline
     - netlist, placement, clock tree, pins, outline
   * - cells added, removed, resized, moved
     - 4, 0, 0, 0 (goal: at most 4, 0, 0, 0)
     - 0, 0, 0, 0 (goal: 0)
     - 0, 0, 0, 0 (goal: 0)
   * - nets routed again
     - 17 (goal: at most 17)
     - 0 (goal: 0)
     - 0 (goal: 0)


Figures against the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``rpc_port`` 1.1
     - ``rpc_top`` 1.1
     - ``rpc_top_b`` 1.1
   * - Setup at SS, TT, FF
     - no negative slack
     - +4.6 ps at SS
     - +25.2, +186.0, +240.0 ps (r32)
     - +25.2, +180.6, +241.1 ps
   * - Hold at SS, TT, FF
     - no negative slack
     - +6.5 ps at FF
     - +17.3, +20.7, +7.6 ps (r32)
     - +10.3, +16.9, +7.6 ps
   * - Flat timing, setup at SS, hold at FF
     - no negative slack
     -
     - +24.9 ps, +3.4 ps
     - +24.9 ps, +3.3 ps
   * - Static IR drop
     - 1.5%
     - 0.79%
     - 1.43% (10.0 mV)
     - 1.43% (10.0 mV)
   * - Power at the bench's workload, TT
     -
     - 38.3 mW
     - 201.0 mW
     - 201.0 mW
   * - Port registers from the mean, worst corner
     - at most 47.15 ps
     -
     - 28.6 ps (r32)
     - 41.8 ps
   * - Cell area
     -
     - 3,005.7 um2
     - 6,106.3 um2 (r32)
     - 6,167.4 um2
   * - Wire length
     -
     - 217,965 um
     - 631,793 um (r32)
     - 692,023 um
   * - DRC, LVS, routing
     - clean
     - clean
     - clean, 0 markers
     - clean, 0 markers

The project's checks on the release 1.1 layouts (``make checks-eco``, r30;
revision A's r32):

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - flat timing, SS (one stitched SPEF)
     - setup +24.9 ps, hold +17.3 ps
     - setup +24.9 ps, hold +10.3 ps
   * - flat timing, FF
     - setup +209.8 ps, hold +3.4 ps
     - setup +206.6 ps, hold +3.3 ps
   * - clock report
     - PASS: ``clk`` 334.9 ps, ``axi_clk`` 332.8 ps, port registers within 28.6 ps
     - PASS: ``clk`` 332.0 ps, ``axi_clk`` 340.0 ps, port registers within 32.5 ps
   * - partitions' clock from their pins
     - 177.4 to 177.6 ps
     - 177.5 to 177.6 ps
   * - scan shift
     - PASS (and the ECO'd partition's)
     - PASS
   * - four-state simulation of the patched RTL
     - XCHECK PASS
     - the same RTL
   * - SLVT share
     - 8.6% (the ECO'd partition 13.6%)
     - 8.6%
   * - pins and partitions against revision A
     -
     - PASS (2,095 pins, none moved), PASS (four partitions equal to the
       ECO'd partition's GDS)
   * - floorplan check
     - FAIL on the west strip row alone (57 on the final database); the
       ECO'd partition's passes
     - FAIL on the west strip row alone (68 on the final database)



Metal-only view and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's base layers hold no spare cells, so this ECO adds cells and
changes the base layers. A metal-only version of the same change would have
needed three four-input AND gates (or NAND4 gates with an inverted OR) and
one AND-OR gate of the AO31 kind, all within about 15 um of the middle of the
change: the twelve VLAN ID registers, the flag register and the gate that
takes the flag lie in a box of 10.4 by 18.1 um at the partition's east edge,
and the placed cells sit 2.6 to 12.5 um from the centroid of their pins. The
paths through them keep over 580 ps of setup slack at SS, so distance, not
timing, bounds where a spare may sit.

For the next tape-out of each level, this plan is proposed (not built in
this release):

.. list-table::
   :header-rows: 1

   * - Level
     - Kinds in each cluster
     - Clusters and spread
   * - ``rpc_port``
     - 3 AND4x1, 1 OR4x1, 1 AO31x2, 1 AO22x1, 1 OAI21x1, 1 NAND2x1,
       1 NOR2x1, 2 INVx2, 1 BUFx2, 1 SDFHx1 (14 cells, all RVT)
     - 12, one at each point of a 25 um grid over the core that does not
       fall on an SRAM, so that any register is within about 18 um of one
   * - ``rpc_top``
     - the same kinds
     - 20, on a 30 um grid over the top's own rows, outside the partitions
       and SRAMs, so that any register is within about 21 um of one
   * - ``rpc_top_b``
     - the same kinds
     - the grid of revision A, each cluster moved with its row

Each cluster's inputs are tied, the cells are placed after global placement
and kept out of repair, and the flop is left free of a don't-touch, because
a fixed flop stops the clock tree builder. A cluster takes 1.62 um2, so the
12 partition clusters add 168 cells and 19.4 um2 (0.65% of the partition's
cell area of 3,005.2 um2), and the top's 20 add 32.4 um2 (0.53% of its
6,106.3 um2).

Open items and limits
~~~~~~~~~~~~~~~~~~~~~

* The floorplan check's west strip row stands in ``signoff/pending`` as in
  release 1.0, with the same figures on both revisions' release 1.1
  databases (57 and 68), which are release 1.0's.
* Revision A of release 1.0 did not rebuild as release 1.0's on this
  machine: r30 (``make -j2 signoff`` on a fresh clone of ``0346e85``) and
  r31 (``make -j3 signoff`` on a fresh clone of ``40214ec``) built it alike
  at every stage, with a netlist, DEF and Liberty other than release
  1.0's (setup +25.0 ps against +25.2 ps, 6,106.2 against 6,106.3 um2,
  631,750 against 631,793 um), while the partition and revision B equalled
  release 1.0's. r32 found the cause: the placement's mirroring step
  (``optimize_mirroring``) leaves a pair of scan-enable buffers that face
  each other to the order of its visit, which follows the process's memory
  layout, and this machine's runs took the pair N and S where release 1.0
  has FN and FS (a results path of another length flipped it as well).
  With the pair as release 1.0 has it, revision A's later stages rebuilt
  release 1.0's netlist, DEF, LEF, Liberty and mode SDCs byte for byte,
  its GDS at the manifest's size, its picture equal to r27's, and its
  sign-off (SIGNOFF PASS, 31 checks), release run and the project's checks
  read release 1.0's figures. The placement stage now sets that pair, and
  one of revision B that moved the same way, in a session of its own after
  the placement script (``flow/rpc_top/mirror_ties.tcl``), which stays
  release 1.0's byte for byte. Release 1.1's revision A was built again on
  the rebuilt release 1.0 database in r32; its netlist and DEF are release
  1.0's, and its figures are above.
* ``make signoff`` from a clean checkout of a commit with the tie step has
  not been run in one go. r33 built release 1.0's layouts and hand-off of
  all three levels from a clean checkout of ``f32f888`` and compared them
  with ``doc/handoff_manifest.tsv`` (every LEF, Liberty, netlist, DEF and SDC equal; GDS of the same sizes and
  equal record by record to r31's and r32's); its placement stage set
  revision A's pair and also revision B's, which came out the other way in
  that run. The sign-off runs of those files are r28's (partition and
  revision B) and r32's (revision A); release 1.1's are r31's (partition
  and revision B) and r32's (revision A), whose build reused r31's stages
  where their inputs had not changed.
* Ties that no run has shown may act alike on another machine or after a
  change to a script; the comparison of a rebuild with the hand-off
  manifests (``scripts/compare_build.py``) is what finds one.
* r31 ran ``make signoff`` from a clean checkout with release 1.1's stages:
  every level and revision of both releases ended in SIGNOFF PASS, and every
  release 1.1 file and figure equals r30's (GDS record by record apart from
  its dates, SPEF apart from its date line, the partition's view SDC in
  another order of four lines).

The hand-off of release 1.1 is ``make handoff-eco``, into
``build/handoff_1.1``, and its manifest is ``doc/handoff_manifest_1.1.tsv``,
whose first line names the commit that it was built from (r32's build; its
partition and revision B views are r31's, and revision A's are new). Release
1.0's manifest (``doc/handoff_manifest.tsv``) stays as it was, and r32's
rebuild of release 1.0 equals it.

Release 1.0
-----------

Status
~~~~~~

Release 1.0 is declared. ``make -j2 signoff`` from a clean checkout of
commit ``ac7c959``, with an empty build folder (run r28), rebuilt the
partition and both revisions of the top from their RTL and signed each
one off, and ``signoff run --release`` passes on each level and revision
of that build. r28's layouts equal the ones that r18 (the partition) and
r27 (both tops) made, stage for stage; their GDS files differ in the
dates of their headers alone. The figures below name the run that first
read them; r28 read the same.

Levels and revisions
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Layout run
     - ``signoff run``
     - ``signoff run --release``
   * - ``rpc_port``
     - r18, rebuilt equal in r28
     - SIGNOFF PASS, 29 checks (r18; r28)
     - SIGNOFF PASS, 29 checks (r26; r28)
   * - ``rpc_top`` (revision A)
     - r27, rebuilt equal in r28
     - SIGNOFF PASS, 30 checks (r27, with ``--record``); 31 checks (r28)
     - SIGNOFF PASS, 31 checks (r27, with ``--record``); 31 checks (r28)
   * - ``rpc_top_b`` (revision B)
     - r27, rebuilt equal in r28
     - SIGNOFF PASS, 31 checks (r27, with ``--record``); 32 checks (r28)
     - SIGNOFF PASS, 32 checks (r27; r28)

An earlier version of this table gave revision A's release run of r28 as 32
checks. r28's record gives 31, which agrees with the rule that the release
runs of this project show: a release run counts the same checks as a plain
run without ``--record`` (the release 1.1 partition's plain run with
``--record`` passed 30 checks with ``record`` not applicable, and its
release run 31; revision B's plain and release runs of r28 both passed 32).

Figures against the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``rpc_port`` (r18)
     - ``rpc_top`` (r27)
     - ``rpc_top_b`` (r27)
   * - Clock
     - 1.06 GHz (943 ps)
     - met
     - met
     - met
   * - Setup at SS, TT, FF
     - no negative slack
     - +4.6 ps at SS
     - +25.2, +186.0, +240.0 ps
     - +25.2, +180.6, +241.1 ps
   * - Hold at SS, TT, FF
     - no negative slack
     - +6.5 ps at FF
     - +17.3, +20.7, +7.6 ps
     - +10.3, +16.9, +7.6 ps
   * - Flat timing, setup at SS, hold at FF
     - no negative slack
     -
     - +24.9 ps, +3.4 ps
     - +24.9 ps, +3.3 ps
   * - Slew
     - 320 ps
     - met
     - met, slowest 262.4 ps
     - met, slowest 300.5 ps
   * - Static IR drop
     - 1.5%
     - 0.79%
     - 1.43% (10.0 mV)
     - 1.43% (10.0 mV)
   * - Power at the bench's workload, TT
     -
     - 38.3 mW
     - 201.0 mW
     - 201.0 mW
   * - Top clock insertion at SS
     - at most 350 ps
     -
     - 334.9 ps (``clk``), 332.8 ps (``axi_clk``)
     - 332.0 ps (``clk``), 340.0 ps (``axi_clk``)
   * - Port registers from the mean, worst corner
     - at most 47.15 ps
     - 32.8 ps
     - 28.6 ps (SS)
     - 41.8 ps (FF)
   * - Partition clock insertion from its pin, SS
     - at most 200 ps
     - 177 ps in the top
     - 177.4 to 177.6 ps
     - 177.5 to 177.6 ps
   * - Outline
     - at most 11,431 um2 (partition), 77,372 um2 (A), 72,729 um2 (B)
     - 11,430.7 um2
     - 77,371.5 um2
     - 72,728.9 um2
   * - Cell area
     -
     - 3,005.2 um2
     - 6,106.3 um2
     - 6,167.4 um2
   * - SLVT share
     - at most 25%
     - 13.6%
     - 8.6%
     - 8.6%
   * - DRC, LVS, routing
     - clean
     - clean
     - clean, 0 markers
     - clean, 0 markers

Open items
~~~~~~~~~~

The item below stands in ``signoff/pending`` with its figure.

* The project's floorplan check: west ports that meet their first buffer
  east of the west strip (83 on revision A and 98 on revision B at
  placement, 57 and 68 on the final databases). Every west port is
  buffered, and timing and slew meet on both revisions.

Nothing else is open for the release.

Known limits
~~~~~~~~~~~~

* Both SRAMs, ``fakeram_256x64`` and ``fakeregfile_64x64``, have a typical
  timing view only, which every corner reads, so every path that starts
  or ends at an SRAM is an estimate; their power is what their Liberty
  states, so power and IR drop are estimates too.
* The kit has one set of extraction rules, so the slow and the fast
  corner read the same parasitics.
* The kit has no LVS deck: sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device. It has no antenna rules.
* Sign-off's DRC runs the deck on a sample of the die's windows (159 of
  792 on revision A), drawn by its seed.
* Activity for power comes from a simulation without cell delays, so
  glitch power is left out.
* The partition's timing views in the top are Liberty views with scalar
  pin constraints at an ideal edge; flat timing (``make check-flat-timing``)
  is the figure of record for paths that cross the boundary.

r30: release 1.1 ECO on release 1.0's final databases
=====================================================

Release 1.1 classifies a priority-tagged frame (VLAN ID 0) as an untagged
frame (*Interface of the receive pool classifier*, Classification, steps 5
and 8). The rule belongs to the partition's boundary register ``lkp_tagged``,
which now takes the tagged flag only where the VLAN ID is not 0. Both come
from their E3 registers, so the new logic sits on a register-to-register
path of about 720 ps of slack at SS, away from the VLAN compare (E1) and the
pool vector read (E2). The top's logic reads ``lkp_tagged`` for the VLAN mask
and for kind-1 mirror rules, so it needs no change. Only the partition
changes, and both revisions of the top take the ECO'd partition's views and
GDS.

Release 1.0's layouts for this run come from ``make -j2 signoff`` on a fresh
clone of commit ``0346e85`` in an empty build folder, which rebuilt the
partition and both revisions of the top. The partition's LEF, Liberty at
SS, TT and FF, netlist, DEF and view SDC of that build have the checksums of
``doc/handoff_manifest.tsv``, and its sign-off run gave SIGNOFF PASS with 29
checks, as in release 1.0.

Partition
---------

``make eco-rpc_port`` runs ``flow/rpc_port/eco.tcl`` on
``build/rpc_port/6_final.odb`` with its extracted parasitics and writes
``build/rpc_port_eco``. The script finds the input of ``lkp_tagged``'s
next-state logic that the flag's QN reaches through buffers alone
(``_24659_/A2``), adds three AND4 cells on the twelve VLAN ID QN outputs
and one AO31 cell that ORs their AND with the flag's QN, and moves that input
onto the AO31's output. Each new cell takes the fill sites nearest the mean
of its pins whose M1 and M2 carry no wire of another net. A first placement
that ignored the wires (on the global-route database of the same build)
put the AO31 1.3 um from its pins, under three M2 wires, and the router
left three M2 shorts between the new nets and those wires.

.. code-block:: text

   eco: the tagged flag enters lkp_tagged's logic at _24659_/A2 on net _00079_
   eco: u_eco_vid_zero_low at 139.374 8.370 um, 2.623 um from its pins' centroid, under 0 wire shapes
   eco: u_eco_vid_zero_mid at 138.294 8.370 um, 5.926 um from its pins' centroid, under 0 wire shapes
   eco: u_eco_vid_zero_high at 140.778 10.260 um, 3.277 um from its pins' centroid, under 1 wire shapes
   eco: u_eco_not_vlan_tagged at 130.734 13.230 um, 12.480 um from its pins' centroid, under 0 wire shapes
   eco: 5 fill cells removed under the new cells
   eco: 4 cells changed, 17 nets to route again
   eco route: 17976 held wires compared, 0 changed, 17 nets routed, 0 without a wire
   eco: 0 markers on 17 routed nets, 0 other wires changed
   eco: through the new cells, setup 583.8 ps at SS, hold 66.1 ps at FF

The incremental global route gives the 17 touched nets guides, every other
wire is given back, and the detailed router routes the touched nets while
every other signal net is held as fixed wiring. The filler placer fills the
rest of the opened runs (8 fill cells). No repair ran: every path through
the new cells meets at the sign-off margins, and the stage stops if one
misses. The ECO'd abstract equals release 1.0's byte for byte, which the
views rule checks.

.. list-table:: The partition before and after
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells added, removed, resized, moved (sign-off's ``frozen``)
     -
     - 4, 0, 0, 0 (fill aside)
   * - Nets routed again
     -
     - 17 (12 VLAN ID nets, the flag's net, 4 new nets)
   * - Cell area
     - 3,005.2 um2
     - 3,005.7 um2
   * - Wire length
     - 217,856 um
     - 217,965 um
   * - Router markers
     - 0
     - 0
   * - Setup at SS, hold at FF (sign-off)
     - +4.6 ps, +6.5 ps
     - +4.6 ps, +6.5 ps
   * - Power at the bench's workload, TT
     - 38.3 mW
     - 38.3 mW
   * - Static IR drop
     - 0.79%
     - 0.79%

.. list-table:: Paths through the changed logic, from the ECO stage's reports (ps)
   :header-rows: 1

   * - From
     - To
     - Release 1.0, SS setup
     - Release 1.0, FF hold
     - Release 1.1, SS setup
     - Release 1.1, FF hold
   * - ``u_result.tagged_e3_reg``
     - ``lkp_tagged_reg/D``
     - 717.9
     - 44.2
     - 667.4
     - 66.1
   * - ``u_result.vid_e3[*]_reg`` (worst of 12)
     - ``lkp_tagged_reg/D``
     - no path
     - no path
     - 583.8
     - 89.0
   * - ``u_result.vid_e3[*]_reg`` (worst of 12)
     - any endpoint
     - 714.2
     - 12.0
     - 583.8
     - 14.8
   * - any register
     - ``lkp_tagged_reg/D``
     - 575.4
     - 32.7
     - 576.4
     - 32.7

The worst hold from the VLAN ID registers is to the ``lkp_vid`` boundary
registers, whose paths gained the new cells' input load and 2.8 ps. The
partition's Liberty views change only in the cell area (5,985.412 to
5,985.951 um2) and by at most 0.075 ps in a few arcs.

``signoff run signoff/rpc_port_eco.toml --record`` gave SIGNOFF PASS with
30 checks (``frozen`` and the goals on cells and nets among them) and wrote
the ``rpc_port_eco`` rows of ``runs/signoff.csv``. The planted fault that
drops the VLAN ID test fails the bench, as it must. A second run of the ECO
stage, which added the per-register rows above to its reports, wrote the
same database, DEF, netlist, Liberty and LEF byte for byte, and a GDS whose
records differ only in the library and structure headers. On that GDS the
release run and a second plain run both gave SIGNOFF PASS with 31 checks.

.. image:: images/rpc_port_eco_region_r30.png

Both revisions of the top
-------------------------

``make eco-rpc_top eco-rpc_top_b`` runs ``flow/rpc_top/eco_partition.tcl``
on each revision's release 1.0 database with the ECO'd partition's views,
writes its database, DEF and netlist again (the DEF and netlist equal
release 1.0's byte for byte), extracts and times it, and streams its GDS
with the ECO'd partition's GDS. The rule first checks that the ECO'd
abstract equals the one that the top was laid out on.

The first configurations started ``[frozen]`` from each revision's release
1.0 database, and sign-off stopped on it (``frozen.start is the final
layout itself``), since the release 1.1 database is that database written
again. They now start from release 1.0's final DEF, and ``frozen`` passes
with every figure at 0. The first runs also failed ``levels``: the
partition's sign-off run had judged the GDS of the ECO stage's first run,
and the second run streamed a GDS with new header dates. The partition's
sign-off ran again on the current GDS (SIGNOFF PASS, 31 checks).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Revision A, release 1.0 (r27)
     - Revision A, release 1.1
     - Revision B, release 1.0 (r27)
     - Revision B, release 1.1
   * - setup at SS, TT, FF
     - +25.2, +186.0, +240.0 ps
     - +24.7, +186.3, +240.6 ps
     - +25.2, +180.6, +241.1 ps
     - +25.2, +180.6, +241.1 ps
   * - hold at SS, TT, FF
     - +17.3, +20.7, +7.6 ps
     - +16.6, +20.2, +7.6 ps
     - +10.3, +16.9, +7.6 ps
     - +10.3, +16.9, +7.6 ps
   * - power, IR drop
     - 201.0 mW, 1.43%
     - 201.0 mW, 1.43%
     - 201.0 mW, 1.43%
     - 201.0 mW, 1.43%
   * - port registers from the mean, worst corner
     - 28.6 ps
     - 31.3 ps
     - 41.8 ps
     - 41.8 ps
   * - cell area, wire length
     - 6,106.3 um2, 631,793 um
     - 6,106.2 um2, 631,750 um
     - 6,167.4 um2, 692,023 um
     - 6,167.4 um2, 692,023 um
   * - ``signoff run``
     - SIGNOFF PASS, 30 checks (``--record``)
     - SIGNOFF PASS, 31 checks (``--record``)
     - SIGNOFF PASS, 31 checks (``--record``)
     - SIGNOFF PASS, 31 checks (``--record``)
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks

Revision B's figures are release 1.0's to the last digit. Revision A's are
not, because r30's rebuild of revision A is not release 1.0's: its global
route equals r27's (setup -17.5 ps at SS, hold +9.2 ps at FF, 102 and 42
wires split), but its routed database read -12.1 ps at SS before the ECO
stage, where r27's read -9.0 ps, at the same 14 threads, and its final
netlist and DEF do not have the checksums of ``doc/handoff_manifest.tsv``.
The top's ECO stage, run again on r30's routed database of revision A,
wrote its database byte for byte, and the detailed route, run again on r30's
global-route database at 14 threads, wrote its routed database byte for
byte too. Both stages repeat, so the difference lies upstream of the
detailed route, although the global route's figures equal r27's. The cause
is not found, and r30's revision A of release 1.0 was not signed off. Revision A of release 1.1 is timed and streamed from it. The
partition's and revision B's rebuilds have every checksum of the manifest
that was compared (netlist, DEF, LEF, Liberty, view SDC).

The project's checks (``make checks-eco``, then the floorplan checks of
both tops, which ``checks-eco`` has since gained) passed on both revisions
but for the floorplan check's west strip row:

.. code-block:: text

   flat: slow setup WNS 24.9 ps TNS 0.0 ps met        (A)
   flat: slow hold WNS 16.6 ps TNS 0.0 ps met         (A)
   flat: fast hold WNS 3.4 ps TNS 0.0 ps met          (A)
   flat: fast hold WNS 3.3 ps TNS 0.0 ps met          (B)
   clocks: clk top port registers: 1443, furthest 31.3 ps from the mean (limit 47.1) met   (A)
   compare_pins: PASS, every pin is where revision A puts it
   match_partitions: PASS, every rpc_port equals the partition GDS and stands where revision A places it
   check_floorplan: rpc_top: west strip buffers: FAIL (57)   (A; B 68)
   XCHECK PASS
   slvt: PASS

``make handoff-eco`` wrote the release 1.1 hand-off into
``build/handoff_1.1`` and its manifest, ``doc/handoff_manifest_1.1.tsv``.
Of its 35 views, the partition's abstract, revision A's abstract and both
mode SDCs, and revision B's abstract, DEF, netlist and both mode SDCs have
release 1.0's checksums.

.. image:: images/rpc_top_eco_r30.png

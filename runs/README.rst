Runs
====

Each run that decided something has a record in this folder. Figures are at
the SS corner for setup and the FF corner for hold, in ps. Placement figures
use ideal clocks. DRC and overflow are blank until a level is routed.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Outcome
   * - `r01 <r01_port_synth_depth16.rst>`_
     - rpc_port
     - synthesis
     -
     -
     -
     -
     -
     - 4,605 (mapped)
     - 11,315 cells at OVERFLOW_DEPTH 16; depth set to 32
   * - `r02 <r02_port_place.rst>`_
     - rpc_port
     - placement
     - -8.9
     - -17.4
     - -0.1
     -
     -
     - 2,543
     - within 5% of the period
   * - `r03 <r03_top_place.rst>`_
     - rpc_top
     - placement
     - -1.7
     - -2.2
     - +0.6
     -
     -
     - 4,977
     - within 5% of the period, on pre-tree partition views
   * - `r04 <r04_bench.rst>`_
     - rpc_top
     - RTL bench
     -
     -
     -
     -
     -
     -
     - reset_axi failed, AXI slave reset moved to its pin; 11 runs pass
   * - `r05 <r05_mutants.rst>`_
     - rpc_top
     - mutants, coverage
     -
     -
     -
     -
     -
     -
     - 25 of 30 mutants caught, coverage passed
   * - `r06 <r06_mutants_sharpened.rst>`_
     - both
     - mutants, coverage
     -
     -
     -
     -
     -
     -
     - rpc_top 29 of 30, rpc_port 30 of 30; coverage 99.7% and 100%
   * - `r07 <r07_port_backend.rst>`_
     - rpc_port
     - detailed route, stopped
     - -23.9
     - -81.8
     - -6.3
     - 0
     - 23
     -
     - intake registers moved to the west pins; SRAM clock buffers; 23 route violations left under the SRAMs
   * - `r08 <r08_top_clock_trees.rst>`_
     - rpc_top
     - clock tree
     - +6.4
     - 0
     - +14.2
     -
     -
     -
     - development views of the partition; stage trees and delayed AXI tree kept
   * - `r09 <r09_top_global_route.rst>`_
     - rpc_top
     - global route
     - -65.5
     - -460
     - -54.7
     - 0
     -
     -
     - M6 reserve removed over the partitions; hold repair unfinished
   * - `r10 <r10_port_route.rst>`_
     - rpc_port
     - sign-off run
     - -57.8
     - -1,185.9
     - -1.1
     - 0
     - 34
     - 2,809.8
     - M5 straps at 10.8 um; 34 markers left at the straps' via stacks; two RTL paths miss setup
   * - `r11 <r11_top_route.rst>`_
     - rpc_top
     - sign-off run
     - -52.6
     - -386.6
     - -4.2
     - 0
     - 0
     - 5,606.4
     - routed with no markers on the partition's global-route views; IR, slack, LVS and clocks fail
   * - `r12 <r12_port_floorplan.rst>`_
     - rpc_port
     - global route
     - -9.5
     - -9.5
     - -1.5
     - 0
     -
     - 2,937.5
     - 151.2 um; keep-outs under the strap stacks, chains grouped by clock, split clock leaves, two repair rounds
   * - `r13 <r13_port_route.rst>`_
     - rpc_port
     - sign-off run
     - -3.0
     - -3.6
     - +0.2
     - 0
     - 1
     - 2,937.5
     - 2 markers after 24 min of routing; Vt-swap ECO; routing, slack, slew and IR (1.77%) fail
   * - `r14 <r14_top_global_route.rst>`_
     - rpc_top
     - global route
     - -375.7
     - -49,494
     - -163.1
     - 0
     -
     -
     - new outline, grid, scan enable tree and clock roots; stopped in repair on a slow channel clock leaf
   * - `r15 <r15_port_vlan_strap.rst>`_
     - rpc_port
     - sign-off run
     - met
     -
     - -5.4
     - 0
     - 2
     -
     - strap over the VLAN SRAM and wider margins; slew clean, but hold, clock slew, IR and routing worse, so reverted
   * - `r16 <r16_port_straps.rst>`_
     - rpc_port
     - sign-off run
     - +4.6
     -
     - -3.0
     - 0
     - 0
     - 3,003
     - channel and VLAN straps, slew margin 40%; slew and routing clean, hold and VSS drop open
   * - `r17 <r17_top_trunk.rst>`_
     - rpc_top
     - global route
     - -294.0
     - -41,890
     - -154.8
     - 0
     -
     -
     - partitions' clock trunk; clock nets detoured out of the full horizontal channel, stopped
   * - `r18 <r18_port_intake.rst>`_
     - rpc_port
     - sign-off run
     - +4.6
     -
     - +6.5
     - 0
     - 0
     - 3,005
     - intake on its own clock leaves, marker stage; SIGNOFF PASS
   * - `r19 <r19_top_route.rst>`_
     - rpc_top
     - sign-off run
     - +10.7
     - 0
     - -4.5
     - 0
     - 2
     - 5,746
     - channels kept free, result line tree; LVS clean, drop, scan enable branches, one clock pin and hold open
   * - `r20 <r20_top_wide_m6.rst>`_
     - rpc_top
     - global route
     - -50.8
     - -1,021
     - -32.8
     - 0
     -
     -
     - M6 straps of twice the width for the drop; clock nets lost tracks, stopped
   * - `r21 <r21_top_fixes.rst>`_
     - rpc_top
     - ECO
     - -2.4
     -
     - -31.9
     - 0
     - 0
     -
     - insertion, trunk rule, scan enable, shift hold, wide M6 pair; result registers' clock 32 ps late; stopped
   * - `r21 <r21_top_fixes.rst>`_
     - rpc_top_b
     - final
     - +15.1
     - 0
     - -4.1
     - 0
     - 1
     -
     - its pins placed elsewhere than revision A's; pins now taken from revision A
   * - `r22 <r22_top_repeaters.rst>`_
     - rpc_top
     - sign-off run
     - -2.4
     - -2.4
     - -15.7
     - 0
     - 0
     -
     - repeated clock branches; far flops hung behind the wrong clock gate, function fails
   * - `r22 <r22_top_repeaters.rst>`_
     - rpc_top_b
     - sign-off run
     - +25.3
     - 0
     - -9.9
     - 0
     - 0
     -
     - pins as revision A's, marker routed clean; same function fault
   * - `r23 <r23_top_own_driver.rst>`_
     - rpc_top
     - global route (detailed route stopped)
     - -23.2
     - -46.3
     - +9.4
     - 0
     -
     -
     - far flops on copies of their own driver; partition inputs up to 707 ps found
   * - `r23 <r23_top_own_driver.rst>`_
     - rpc_top_b
     - global route (detailed route stopped)
     - -24.7
     -
     - +13.2
     - 0
     -
     -
     - chains stitched by its own placement; frozen logic cannot pass
   * - `r24 <r24_top_partition_inputs.rst>`_
     - rpc_top
     - sign-off, layout, deck and timing groups
     - -1.4
     -
     - -20.4
     - 0
     - 0
     - 5,905
     - partition inputs buffered; IR 1.43%, DRC, clocks and LVS pass; the ECO's second pass stopped on DRT-0218
   * - `r24 <r24_top_partition_inputs.rst>`_
     - rpc_top_b
     - global route (detailed route stopped)
     - -66.5
     - -400.6
     - +3.3
     - 0
     -
     -
     - west ports' repeaters back and forth across the cluster
   * - `r25 <r25_top_port_repeaters.rst>`_
     - rpc_top
     - sign-off
     - +4.0
     - 0
     - -18.2
     - 0
     - 0
     - 5,875
     - west ports' repeaters rebuilt; equiv, rtl, gatesim, IR, DRC and clocks pass; hold and slew open
   * - `r25 <r25_top_port_repeaters.rst>`_
     - rpc_top_b
     - global route (detailed route stopped)
     - -15.8
     - -62.1
     - +4.8
     - 0
     -
     -
     - desc paths to the east partitions met at global route
   * - `r26 <r26_top_result_hold.rst>`_
     - rpc_top
     - sign-off
     - +25.7
     - 0
     - +2.4
     - 0
     - 0
     - 6,039
     - hold margin at the result registers, long wires split; SIGNOFF PASS (release run, 31 checks)
   * - `r26 <r26_top_result_hold.rst>`_
     - rpc_top_b
     - sign-off
     - +25.1
     - 0
     - +7.5
     - 0
     - 0
     - 6,128
     - SIGNOFF OPEN: clocks (one port register, 48.9 ps) and electrical (one net, 342 ps); equiv, rtl, frozen pass
   * - `r27 <r27_top_trimmed_clocks.rst>`_
     - rpc_top
     - sign-off
     - +25.2
     - 0
     - +7.6
     - 0
     - 0
     - 6,106
     - from synthesis at the pinned thread counts, chains trimmed, fanout buffers sized; SIGNOFF PASS (30 checks)
   * - `r27 <r27_top_trimmed_clocks.rst>`_
     - rpc_top_b
     - sign-off
     - +25.2
     - 0
     - +7.6
     - 0
     - 0
     - 6,167
     - ``core_rst_n_reg`` fed one level up, AXI chain trimmed, ``net6938``'s buffer sized; SIGNOFF PASS (31 checks)
   * - `r28 <r28_clean_build.rst>`_
     - rpc_port
     - sign-off
     - +4.6
     - 0
     - +6.5
     - 0
     - 0
     - 3,005
     - ``make -j2 signoff`` from a clean checkout; r18's layout again; SIGNOFF PASS (29 checks), release run PASS (29)
   * - `r28 <r28_clean_build.rst>`_
     - rpc_top
     - sign-off
     - +25.2
     - 0
     - +7.6
     - 0
     - 0
     - 6,106
     - the same build; r27's layout again; SIGNOFF PASS (31 checks), release run PASS (31)
   * - `r28 <r28_clean_build.rst>`_
     - rpc_top_b
     - sign-off
     - +25.2
     - 0
     - +7.6
     - 0
     - 0
     - 6,167
     - the same build; r27's layout again; SIGNOFF PASS (32 checks), release run PASS (32)
   * - `r29 <r29_priority_tag_case.rst>`_
     - rpc_top (bench)
     - RTL
     -
     -
     -
     -
     -
     -
     - release 1.1's ``priority_tag`` case fails on release 1.0's RTL (first mismatch recorded) and passes on the patched RTL
   * - `r30 <r30_eco_priority_tag.rst>`_
     - rpc_port_eco
     - sign-off
     - +4.6
     - 0
     - +6.5
     - 0
     - 0
     - 3,006
     - release 1.1 ECO on release 1.0's database: 4 cells, 17 nets routed again; SIGNOFF PASS (30 checks, ``--record``), release run PASS (31)
   * - `r30 <r30_eco_priority_tag.rst>`_
     - rpc_top_eco
     - sign-off
     - +24.7
     - 0
     - +7.6
     - 0
     - 0
     - 6,106
     - r30's release 1.0 database of revision A on the ECO'd partition's views, GDS streamed again; SIGNOFF PASS (31 checks, ``--record``), release run PASS (32)
   * - `r30 <r30_eco_priority_tag.rst>`_
     - rpc_top_b_eco
     - sign-off
     - +25.2
     - 0
     - +7.6
     - 0
     - 0
     - 6,167
     - the same for revision B; SIGNOFF PASS (31 checks, ``--record``), release run PASS (32)
   * - `r31 <r31_clean_build_1_1.rst>`_
     - rpc_port
     - sign-off
     - +4.6
     - 0
     - +6.5
     - 0
     - 0
     - 3,005
     - ``make -j3 signoff`` from a clean checkout of ``40214ec``; release 1.0's partition again, every stage equal to r30's rebuild and its views to release 1.0's manifest; SIGNOFF PASS (29 checks)
   * - `r31 <r31_clean_build_1_1.rst>`_
     - rpc_top
     - sign-off
     - +25.0
     - 0
     - +7.6
     - 0
     - 0
     - 6,106
     - the same build; revision A equal to r30's rebuild stage by stage but not to release 1.0's (netlist, DEF, Liberty differ; detailed route thread-count independent); SIGNOFF PASS (31 checks), release run PASS (31)
   * - `r31 <r31_clean_build_1_1.rst>`_
     - rpc_top_b
     - sign-off
     - +25.2
     - 0
     - +7.6
     - 0
     - 0
     - 6,167
     - the same build; release 1.0's revision B again (manifest checksums equal); SIGNOFF PASS (32 checks)
   * - `r31 <r31_clean_build_1_1.rst>`_
     - rpc_port_eco
     - sign-off
     - +4.6
     - 0
     - +6.5
     - 0
     - 0
     - 3,006
     - the same build's release 1.1 stages; every file equal to r30's; SIGNOFF PASS (31 checks)
   * - `r31 <r31_clean_build_1_1.rst>`_
     - rpc_top_eco
     - sign-off
     - +24.7
     - 0
     - +7.6
     - 0
     - 0
     - 6,106
     - equal to r30's; SIGNOFF PASS (32 checks)
   * - `r31 <r31_clean_build_1_1.rst>`_
     - rpc_top_b_eco
     - sign-off
     - +25.2
     - 0
     - +7.6
     - 0
     - 0
     - 6,167
     - equal to r30's; SIGNOFF PASS (32 checks); floorplan check now reads all three release 1.1 databases (57 and 68 west strip buffers)
   * - `r32 <r32_mirror_tie.rst>`_
     - rpc_top
     - sign-off
     - +25.2
     - 0
     - +7.6
     - 0
     - 0
     - 6,106
     - cause of r30's and r31's revision A found: a mirroring tie of two scan-enable buffers in the placement, resolved by the process's memory layout; set as release 1.0 has it, revision A rebuilt equal to release 1.0's manifest; SIGNOFF PASS (31 checks), release run PASS (31)
   * - `r32 <r32_mirror_tie.rst>`_
     - rpc_top_eco
     - sign-off
     - +25.2
     - 0
     - +7.6
     - 0
     - 0
     - 6,106
     - release 1.1's revision A again, on the rebuilt release 1.0 database; SIGNOFF PASS (31 checks, ``--record``), release run PASS (32)
   * - `r33 <r33_clean_layouts.rst>`_
     - all three
     - hand-off
     -
     -
     -
     - 0
     - 0
     -
     - clean checkout of ``f32f888``: release 1.0's layouts and hand-off of the partition and both revisions; the tie step set both revisions' pairs; all 23 checksummed views equal release 1.0's manifest, GDS equal record by record
   * - `r34 <r34_clean_build_new_host.rst>`_
     - all
     - signed off, releases 1.0 and 1.1
     -
     -
     -
     -
     -
     -
     - SIGNOFF PASS on all six configurations on a new host; west strip row fails
   * - `r35 <r35_mirror_write_cases.rst>`_
     - rpc_top
     - bench
     -
     -
     -
     -
     -
     -
     - release_cases fails on release 1.1's RTL, passes on release 1.2's
   * - `r36 <r36_eco12_layout_attempt.rst>`_
     - rpc_top, rpc_top_b
     - ECO placement
     -
     -
     -
     -
     -
     -
     - netlist edits equal to the patched synthesis; routing killed for lack of memory
   * - `r37 <r37_eco12_layout.rst>`_
     - rpc_top, rpc_top_b
     - ECO placement and routing
     -
     -
     -
     -
     -
     -
     - first pass leaves 3 markers once new cells keep out of the channel mouth; second pass killed for lack of memory
   * - `r38 <r38_eco12_stages.rst>`_
     - rpc_top, rpc_top_b
     - ECO placement, routing, timing repair
     -
     -
     -
     -
     -
     -
     - both route clean (B after two passes that move cells beside markers); A's repair reached -30 ps in three rounds, five-round repair running
   * - `r39 <r39_eco12_match_rebuild.rst>`_
     - rpc_port, rpc_top, rpc_top_b
     - release 1.0 and 1.1 rebuilt from a clean checkout on a replaced host; release 1.2 ECO placement and routing
     -
     -
     -
     -
     - A: 5 (routing, round 14)
     -
     - source-MAC matches rebuilt for their inputs' arrival (the latest term passes one gate); A's first routing pass at 5 violations from its eighth round; no repair round yet
   * - `r40 <r40_eco12_layout.rst>`_
     - rpc_top, rpc_top_b
     - release 1.2 ECO routed, repaired and mended; sign-off
     - A: +10.3 (through the change)
     -
     - A: +13.0 (through the change)
     -
     - A: 0, B: 0 (routing)
     -
     - both route clean once a marker with no new cell beside it routes its nets on new guides; A's change meets timing in two repairs; its first sign-off failed lvs on an n-well island and three held wires over new cells, now mended by the repair stage
   * - `r41 <r41_eco12_stage_checks.rst>`_
     - rpc_port, rpc_top, rpc_top_b
     - release 1.0 and 1.1 rebuilt on a replaced host (partition signed off); release 1.2 repair stage given slew and router checks
     -
     -
     -
     -
     -
     -
     - the repair stage reads every pin's slew and runs the router's checker over the change (tile-line markers left out: 300 of 301 on the partition); no release 1.2 layout made yet

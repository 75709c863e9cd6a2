# Receive pool classifier

The receive pool classifier (VMDq filter) of a four-port 200GbE SR-IOV server
Ethernet controller picks, for every received frame, the set of virtual pools
that receive it and the primary pool that owns it. It is built in ASAP7 at
1.06 GHz as a partition `rpc_port`, which holds one port's unicast filter,
overflow bucket and VLAN table and is placed four times, and a top `rpc_top`
with the shared multicast bitmap, the pool policy, the AXI4-Lite register path
and the 576-bit transmit pass-through. The design holds 24 SRAMs.

![rpc_port routed (r18)](runs/images/rpc_port_r18.png)

![rpc_top routed (r27)](runs/images/rpc_top_r27.png)

![rpc_top_b routed (r27)](runs/images/rpc_top_b_r27.png)

## Release 1.2 (not released)

Release 1.2 is not released: no release 1.2 layout is signed off. The last
finished and signed-off layouts are release 1.1's, handed off from commit
`28e0c1e` ([doc/handoff_manifest_1.1.tsv](doc/handoff_manifest_1.1.tsv));
they still have the fault that release 1.2 mends.

![rpc_top release 1.2, the region of the change (r40)](runs/images/rpc_top_eco12_region_r40.png)

Release 1.2 makes every lookup use each flag word and each mirror rule
register as it stood at one edge (*Interface of the receive pool
classifier*, section Timing of table contents). Release 1.1's policy unit
took a VLAN or source-MAC rule's enable and kind when the lookup entered its
buffer (E5) and the rule's destination at E7, so a `MIRROR_CTRL` write
between the two could copy a frame to a pool that no value of the register
names. In release 1.2 the buffer keeps each rule's raw VLAN ID and
source-MAC compares, and `MIRROR_CTRL` is applied whole at E7. The RTL and
testbench changes are patches in `eco/1.2/`, applied after release 1.1's,
and the tops are changed on their release 1.1 databases; the partition
does not change.

Closed: the interface specification's edges, the RTL patch, the bench run
`release_cases`, which fails on release 1.1's RTL and passes on release
1.2's with a sustained interval of 3 cycles and a latency of 8 (r35), the
split-read fault of both release 1.2 configurations, and the netlist edits
of both revisions, equal by simulation to the patched RTL's synthesis (r36).

The layout of both revisions runs in three stages, each writing its
database and a state file for the next: placement of the new cells on fill
(`5_eco12_placed`), routing of the touched nets with every other wire held
(`5_eco12`, one pass a session; a pass that leaves markers moves the new
cells beside them, and gives the nets of a marker with no new cell beside
it new guides), and extraction with timing repair (`6_final`, one round a
session). Each round times the paths through the change and reads every
pin of the top against the 320 ps slew limit on the extracted wires; a net
with a slow pin gives its slow loads to a new buffer. The round that finds
nothing left to repair fills every empty site of the rows and routes again
each net over a new or wider cell's shapes, which the router does not check
while it holds the other nets; once that is timed, the router's checker
reads the change with every wire as it stands, and its markers go to a
marker pass.

Where release 1.2's layouts stand:

- r40 (flow of `a0f73dc`) laid out both revisions; that host's build folder
  was lost with it. Its figures: revision A +10.3 ps setup at SS and
  +13.0 ps hold at FF through the change, 578 cells added, 154 removed,
  7 resized, none moved, 1,227 nets routed again; revision B +6.8 and
  +4.3 ps, 593, 154, 62, 0 and 1,317. These are the goals in
  `signoff/rpc_top_eco12.toml` and `signoff/rpc_top_b_eco12.toml`. r40's
  revision A was resumed by hand from saved stages; its release run passed
  every check it reached (lvs, slack, electrical, equiv and frozen among
  them) before the host's memory stopped it. Revision B's release run
  failed `electrical` (5 pins up to 2.6 ps over 320 ps at SS) and `routing`
  (an M2 end-of-line and spacing fault between a clock leaf net and a
  scan-enable leaf net at x 328.3, y 21.8 um).
- The repair stage did not read a pin's slew, nor check the wires against
  each other once the held nets were given back; since commit `c62e294` it
  does both (r41). Neither of r40's faults was traced to its nets before
  its databases were lost.
- r41 started a rebuild on a replaced host from a clean checkout: the
  partition's releases 1.0 and 1.1 signed off again (SIGNOFF PASS, 29 and
  31 checks); both tops were still in their release 1.0 routing when the
  session ended. No release 1.2 layout made by the committed flow exists
  yet, so none is signed off, and the goals above are r40's, not yet those
  of such a layout. The whole chain takes more than eight hours on this
  kind of host (r34, r40).

Open: a release 1.2 layout of each revision made by the committed flow,
its `--record` and release sign-off, the project's checks on it
(`make checks-eco12`), the release 1.2 hand-off and its manifest, release
notes figures from those runs, and `make signoff` of releases 1.0, 1.1 and
1.2 in one go from a clean checkout. Figures of this section are r40's
(flow of `a0f73dc`) and r41's (commit `c62e294`).

r34, `make -j3 signoff` from a clean checkout of `2a278f2` on a new host,
signed off every level and revision of releases 1.0 and 1.1 again (SIGNOFF
PASS on all six configurations) and failed on the west strip row alone.

## Release 1.1

Release 1.1 classifies a priority-tagged frame (VLAN ID 0, the null VLAN ID
of IEEE 802.1Q) as an untagged frame, where release 1.0 took it as a tagged
frame of VLAN 0. It is an ECO on release 1.0's signed-off layouts, described
in [doc/release.rst](doc/release.rst) and recorded in r29 (the directed case)
and r30 (the ECO and its sign-off). Its partition and revision B figures
come from r30, which ran on a rebuild of release 1.0 from a fresh clone of
commit `0346e85`, with the release 1.1 stages of commits `050fb70` to
`ca5dc99`; r31, `make -j3 signoff` from a clean checkout of commit
`40214ec`, rebuilt release 1.0 and then release 1.1, and those files and
figures came out equal to r30's. Revision A's come from r32: this machine's
rebuilds of release 1.0's revision A (r30, r31) had taken a tie in the
placement's mirroring step the other way from release 1.0, so release 1.1's
revision A had been built on a layout that was not release 1.0's; r32 found
the tie, set it in the flow (commits `e4deff6` and `d5cb17d`), rebuilt
release 1.0's revision A with the flow of `d5cb17d` equal to its manifest
and built release 1.1's revision A on it again.

- `rpc_port` changes: `lkp_tagged` is cleared where the VLAN ID is 0, by
  three AND4 cells and one AO31 cell placed on fill sites beside the E3
  registers and 17 nets routed again, with every other cell and wire of
  release 1.0 in place. Its abstract is release 1.0's byte for byte.
- `rpc_top` and `rpc_top_b` do not change: each revision's release 1.0
  database is timed on the ECO'd partition's views and streamed again with
  the ECO'd partition's GDS.

![rpc_port release 1.1, the region of the ECO (r30)](runs/images/rpc_port_eco_region_r30.png)

| Target | Specification | `rpc_port` 1.1 | `rpc_top` 1.1 | `rpc_top_b` 1.1 |
|---|---|---|---|---|
| Sign-off (`signoff/*_eco.toml`) | SIGNOFF PASS | PASS, 30 checks with `--record`; release run PASS, 31; PASS, 31 in r31 | PASS, 31 checks with `--record`; release run PASS, 32 (r32) | PASS, 31 checks with `--record`; release run PASS, 32; PASS, 32 in r31 |
| Cells added, removed, moved; nets routed again (`[frozen]`) | the ECO's plan | 4, 0, 0; 17 | 0, 0, 0; 0 | 0, 0, 0; 0 |
| Setup at SS, hold at FF | no negative slack | +4.6 ps, +6.5 ps | +25.2 ps, +7.6 ps (r32) | +25.2 ps, +7.6 ps |
| Flat timing, setup at SS, hold at FF | no negative slack | | +24.9 ps, +3.4 ps (r32) | +24.9 ps, +3.3 ps |
| Power, IR drop | 1.5% | 38.3 mW, 0.79% | 201.0 mW, 1.43% | 201.0 mW, 1.43% |
| Latency, issue rate | 12 cycles, 3 cycles | 8, 3.0 | the same RTL | the same RTL |
| Paths through the new cells, SS setup and FF hold | no negative slack | +583.8 ps, +66.1 ps | | |

Release 1.0 is still built and signed off by `make signoff`, in its own
build folders, from the released RTL, testbench and scripts, which release
1.1 leaves as they are; the tops' placement stage has one step more, which
sets the mirroring ties that r32 found as release 1.0 has them
(`flow/rpc_top/mirror_ties.tcl`).

Closed for release 1.1: the corrected rule in the interface specification
and the integration notes, the patched model and its tests, the directed
`priority_tag` case (failing on release 1.0's RTL, r29), the scripted ECO,
the sign-off and release runs of all three release 1.1 configurations, the
project's checks on the release 1.1 layouts, the release 1.1 hand-off
([doc/handoff_manifest_1.1.tsv](doc/handoff_manifest_1.1.tsv), from r32's
build), and the rebuild of release 1.0: r31's `make signoff` from a clean
checkout signed off every level and revision of both releases and rebuilt
the partition and revision B equal to release 1.0's manifest, and r32 found
why revision A was not (a tie of two scan-enable buffers in the mirroring
step, resolved by the process's memory layout) and, with the tie set,
rebuilt revision A equal to release 1.0's manifest (netlist, DEF, LEF,
Liberty at three corners and both mode SDCs; GDS of the same size), its
picture equal to r27's byte for byte, its sign-off, release run and checks
with release 1.0's figures. Open:

- the floorplan check's west strip row, as in release 1.0 (57 and 68 on the
  final databases, in `signoff/pending`);
- `make signoff` from a clean checkout of a commit with the tie step has
  not been run in one go. r33 built release 1.0's layouts and hand-off of
  all three levels from a clean checkout of `f32f888` (the flow of
  `d5cb17d`) and compared them with release 1.0's manifest (every LEF, Liberty, netlist, DEF and SDC equal; GDS of the same sizes and
  equal record by record to r31's and r32's);
  its placement stage set revision A's pair and, this time, revision B's
  too, which had come out the other way. The sign-off runs of those files
  are r28's (partition, revision B) and r32's (revision A), and release
  1.1's are r31's (partition, revision B) and r32's (revision A), whose
  build reused r31's stages where their inputs had not changed;
- ties that no run has shown may act alike on another machine; the
  hand-off comparison (`scripts/compare_build.py`) is what would find one.

## Release 1.0: targets and results

Release 1.0 is described in [doc/release.rst](doc/release.rst). Its figures
come from run r28, `make -j2 signoff` from a clean checkout of commit
`ac7c959` with an empty build folder, which rebuilt every level from its RTL
and signed each one off (its exit status is 1, from the floorplan check's west
strip row alone). r28's layouts equal those that earlier runs made and
judged, stage for stage (the GDS files differ in their header dates alone):
the partition's equals r18's (the frozen RTL laid out at 151.2 by 75.6 um),
and both revisions of the top equal r27's. The figures below therefore name
r18 and r27, where they were first read, and r28 read the same. On this
machine revision A rebuilds equal to release 1.0's with the placement
stage's tie step only (r32); r30 and r31, without it, built it with one
mirroring tie the other way. Runs are recorded in [runs/](runs/README.rst).
Every SRAM timing figure is an estimate, because both macros have a typical
view only.

| Target | Specification | Measured | Run | Revision B |
|---|---|---|---|---|
| Sustained issue rate, every port | one descriptor every 3 cycles | 3.0 cycles | r04, r18 | the same RTL |
| Latency, accept to result | at most 12 cycles | 8 cycles | r04, r18 | the same RTL |
| Worst multicast wait | 19 cycles | 13 cycles in the directed case `mc_worst` | bench | the same RTL |
| `rpc_port` cells | about 15,500 (first synthesis) | 16,140 synthesized, 17,626 placed with taps | r18 | the same partition |
| `rpc_top` cells of its own | about 37,000 (first synthesis) | 37,069 synthesized, 46,007 in the final netlist (taps and fill aside) | r27 | the same synthesis; 46,757 |
| `OVERFLOW_DEPTH` | 8 to 32 | 32 | r01 | the same RTL |
| `rpc_port` outline | at most 11,431 um2 | 151.2 by 75.6 um, 11,430.7 um2 | r18 | the same partition |
| Partition utilization | 54% | 55.7% routed (fill left out) | r18 | the same partition |
| `rpc_port` sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; its release run passes too | r18; release run r26 | the same partition |
| `rpc_top` sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; its release run passes too (31 checks) | r27 | `rpc_top_b`: SIGNOFF PASS, 31 checks; its release run passes too (32 checks) (r27) |
| `rpc_port` setup, hold | no negative slack | +4.6 ps at SS, +6.5 ps at FF | r18 | the same partition |
| `rpc_top` setup, hold at sign-off | no negative slack | setup +25.2 ps at SS, +186.0 ps at TT, +240.0 ps at FF; hold +17.3 ps at SS, +20.7 ps at TT, +7.6 ps at FF | r27 | setup +25.2 ps at SS, +180.6 ps at TT, +241.1 ps at FF; hold +10.3 ps at SS, +16.9 ps at TT, +7.6 ps at FF (r27) |
| Flat timing, both levels, one stitched SPEF | no negative slack | setup +24.9 ps at SS and +209.6 ps at FF, hold +17.3 ps at SS and +3.4 ps at FF | r27 | setup +24.9 ps at SS and +206.6 ps at FF, hold +10.3 ps at SS and +3.3 ps at FF (r27) |
| Outline | about 2.4:1, at most 77,372 um2 | 431.568 by 179.28 um (2.41:1), frozen | r27 | 405.672 by 179.28 um, 72,728.9 um2 (r27) |
| Channels between partitions | at most 12 um | 11.7 and 10.8 um | r27 | the same cluster |
| SLVT share | at most 25% | `rpc_port` 13.6%, `rpc_top` 8.6% | r18, r27 | 8.6% (r27) |
| Static IR drop, partition | 1.5% | 0.79% at 38.3 mW | r18 | the same partition |
| Static IR drop, top, with each partition's power | 1.5% | 1.43% (10.0 mV), with a wide M6 pair at each partition row's middle | r27 | 1.43% (10.0 mV) (r27) |
| Partition clock | slew within 60 ps at TT, insertion at most 200 ps | slew 59.6 ps, port skew 32.8 ps, insertion 256 ps at SS alone and 177.4 to 177.6 ps from its pin in the top | r18, r27 | 177.5 to 177.6 ps from its pin (r27) |
| Top clock | insertion at most 350 ps at SS, partitions within 68 ps of the top's mean, port registers within 47 ps | clock report: 334.9 ps (`axi_clk` 332.8 ps), port registers within 28.6 ps; sign-off's port skew at most 28.6 ps (SS), 25.9 ps (TT), 25.8 ps (FF) | r27 | clock report: 332.0 ps (`axi_clk` 340.0 ps), port registers within 32.5 ps; sign-off's port skew at most 32.5, 36.7 and 41.8 ps (r27) |
| Slew | 320 ps | partition clean; top's slowest pin 262.4 ps | r18, r27 | slowest pin 300.5 ps at SS (r27) |
| Routing, DRC and LVS | clean | partition clean; top 0 router markers, DRC and LVS clean | r18, r27 | 0 router markers, DRC and LVS clean (r27) |
| Power at the bench's workload |  | `rpc_port` 38.3 mW, `rpc_top` 201.0 mW with its partitions | r18, r27 | 201.0 mW (r27) |
| Mutants | 85% of 30, 70% of 20 in control | `rpc_port` 30 of 30 and 17 of 20; `rpc_top` passes | r18, r27 | pass (r27) |
| Coverage of lines and branches | 90% | 99.7% (`rpc_top`), 100% (`rpc_port`) | r18, r19; passes in r27 | pass (r27) |
| Revision B | east edge 6% west, at most 72,729 um2 | laid out in r27 at 405.672 by 179.28 um (72,728.9 um2), its pins at revision A's places and its partitions equal to the partition's GDS (the project's pin and partition checks pass); signed off | r27 | see the column |

## Status

Closed: the specification and reference model, the full RTL of both levels
(frozen), the self-checking testbench with the directed multicast case, the
constraints of both levels and modes, and the partition: `signoff run
signoff/rpc_port.toml` ends in SIGNOFF PASS with 29 checks (r18), and
so does its release run (r26). Its
intake registers are clocked from leaves of their own at the mean arrival
that the descriptor budgets count from, its compare channels and VLAN pool
SRAM have extra straps, and a stage after the ECO routes the last markers'
nets again.

The top, revision A (r27): `signoff run signoff/rpc_top.toml` ends in
SIGNOFF PASS with 30 checks, so revision A is signed off, and so does
`signoff run --release` on it (31 checks). It has its designed clock trunk to the
partitions, gives the result registers and the pass-through stages line
trees of their own, trims each delay chain to its target, hangs each far
flop on a copy of its own clock driver fed from the level of its tree
nearest the mean, buffers every slow partition input at its pin, builds
the west ports' repeaters along their routes, repairs hold into the result
registers with 30 ps more margin at global route, splits every long slow
wire halfway and sizes the buffers of slow high-fanout nets. The project's
own checks on it pass: the clock report, flat timing at SS and FF, scan
shift through every chain, four-state simulation and the SLVT share
(8.6%). The floorplan check fails on one row, the west strip buffers (83
west ports at placement and 57 on the final database meet their first
buffer east of the strip), which stands in `signoff/pending`.

Revision B (r27): `signoff run signoff/rpc_top_b.toml` ends in SIGNOFF PASS
with 31 checks, so revision B is signed off, and so does its release run
(32 checks). r26's two open items are
closed: `core_rst_n_reg`'s leaf is fed one level up its tree (port skew at
SS 32.5 ps against 47.15 ps), and the BUFx5 of `net6938` became a BUFx16f
at global route (the slowest pin of the layout 300.5 ps against 320 ps).
The project's pin and partition comparisons, flat timing, the clock report
(`axi_clk` 340.0 ps against the plan's 350 ps), scan shift and the SLVT
share (8.6%) pass on it; the floorplan check fails on the west strip row
(98 at placement, 68 final), as on revision A.

The hand-off is built: `make handoff` writes every level's GDS, LEF,
Liberty at SS, TT and FF, final netlist, SPEF at each corner, SDC of each
mode and DEF into `build/handoff`, and its manifest with each view's size,
checksum and generator is [doc/handoff_manifest.tsv](doc/handoff_manifest.tsv),
from r28's clean build.

Release 1.0 (r28): `make -j2 signoff` from a clean checkout of commit
`ac7c959` rebuilt the partition and both revisions of the top from their RTL
into an empty build folder and ended with SIGNOFF PASS on all three (29, 31
and 32 checks; r27's 30 and 31 were runs with `--record`); `signoff run --release` on the same build passes on all
three too (29, 31 and 32 checks). The project's checks gave r27's figures
again, with the floorplan check's west strip row as the one failure, which
stands in `signoff/pending`. r28's list of checks left out the floorplan
checks of the partition (it passes) and of revision A (the same west strip
row, 83 at placement); they ran by hand on the same build, and the Makefile
now lists them. Open: the west strip row.

## RTL freeze

The RTL is frozen at commit `1983a76`. That commit made the last two changes
that the routed partition called for (r10): the overflow compare registers
each entry's hit, pool and flags at E1 and picks the lowest hit at E2, and the
table read-back register loads without waiting for the grant. The bench,
mutants and coverage of both levels pass on it. The layouts and sign-off run of
r10 and r11 were made from the RTL before it, at `9a0bc88`, and the next pass
lays out the frozen RTL. The frozen outline and its derivation from the
measured areas are in the plan (*Design of the receive pool classifier*,
Floorplan).

## Building and testing

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module, Python 3.11 with pytest, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
`make tool-versions` writes the version and a checksum of each of them, with
the host's C library, kernel and processor, to `build/tool_versions.txt`
(`make ci` and `make signoff` write it first). r31 and r32 ran with
OpenROAD 26Q2, OpenSTA 3.1.0, Yosys 0.69+post, KLayout 0.30.8, Icarus
Verilog 13.0, Verilator 5.046 and signoff 1.6d, on glibc 2.41 (Debian 13)
and a 15-core AMD EPYC host; the earlier runs did not record theirs.

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the reference model's tests and the build comparison's tests, `signoff run --only
lock,design,bench,coverage,mutants` on both levels and on the partition's
release 1.1 configuration (after `make eco-sources` and the patched model's
tests), the partition's flow through global
placement (which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), its legalization and the
floorplan and scan check, the top through its floorplan with the same check,
and `signoff run --early` on both levels.

The flow runs by stage, and a stage is redone only when the content of its
inputs changes. Every OpenROAD stage runs on seven threads, so that both levels
can run side by side, and repeats exactly at that count. One exception was
found and is mended: the mirroring step of revision A's placement resolved a
tie between two scan-enable buffers by an order that follows the process's
memory layout (a results path of another length mirrored the pair the other
way, and this machine's rebuilds took the other pair from release 1.0's), so
the stage now sets that pair as release 1.0 has it
(`flow/rpc_top/mirror_ties.tcl`, r32). Keep `BUILD` as the Makefile sets it
all the same, since a tie that no run has shown could act alike.

```
make place-rpc_port                            # synthesis, floorplan, scan, placement
make grt-views-rpc_port                        # clock tree, global route, views of it
make final-rpc_port signoff-rpc_port           # routing, repair, GDS, final views, sign-off
make final-rpc_top signoff-rpc_top             # the top, then its ECO on the final views
make check-scan check-xprop check-slvt check-flat-timing check-clocks
```

The top is placed, routed and repaired on the partition's final views, and
its ECO stage (`flow/rpc_top/eco.tcl`) stops if the final abstract differs
from the one that the top was laid out on. `make handoff` copies each level's views into `build/handoff`
with a manifest, `make maps-rpc_port maps-rpc_top` draws the routing usage
and drop maps, `make doc-pins` writes the pin table of the integration
notes, `make final-rpc_top_b` lays out revision B with its pins taken from
the PINS section of revision A's placed DEF (no later stage of revision A
moves a pin, and the pin check compares both final databases) and its scan
chains in revision A's order, so that both revisions can be laid out side by
side, `make check-pins-b check-partitions-b` compares
revision B with revision A, and `make checks-b` runs those and the flat
timing, clock, scan, SLVT and floorplan checks on revision B. `make -j2 signoff` runs the flows, sign-off and checks of
both levels and both revisions and the hand-off from a clean checkout, in
three steps (the layouts and the partition's sign-off, the tops' sign-off
and the project's checks, the hand-off); from a clean checkout it took
4 h 38 min in r28. `make release` runs `signoff run --release` on each
level and revision. With release 1.1's steps after them, `make -j3 signoff`
took 4 h 09 min from a clean checkout in r31. `scripts/compare_build.py`
compares a rebuild with an earlier build folder or with a hand-off manifest
by r28's rule (bytes; GDS record by record apart from its dates; SPEF apart
from its date line; SDC in any line order); its tests are in
`scripts/tests` and run in `make ci`.

Release 1.1 is built on release 1.0's final databases:

```
make eco-sources                               # patches in eco/ applied to a copy in build/eco/src
make eco-rpc_port signoff-rpc_port_eco         # partition ECO, its views and GDS, sign-off
make eco-rpc_top eco-rpc_top_b                 # both tops on the ECO'd partition, streamed again
make signoff-rpc_top_eco signoff-rpc_top_b_eco # their sign-off
make checks-eco handoff-eco                    # the project's checks and the release 1.1 hand-off
```

`make signoff-eco` runs these in order, and `make signoff` runs it after
release 1.0. `make release-eco` runs the release runs of the three release
1.1 configurations. No release 1.1 stage writes a folder of release 1.0.
Revision B's release 1.0 database is made only by `make final-rpc_top_b`,
which runs revision A's flow in a make of its own, so `make eco-rpc_top_b`
needs that built first (in r41 a make that named it beside revision A's
targets found no rule for it).

Release 1.2 changes both tops on their release 1.1 final databases:

```
make eco12-sources                             # release 1.1's patches, then eco/1.2/, in build/eco12/src
make synth-rpc_top_eco12                       # synthesis of the patched top
make eco12-rpc_top eco12-rpc_top_b             # netlist edits, layout stage, GDS and pictures
make signoff-rpc_top_eco12 signoff-rpc_top_b_eco12
make checks-eco12 handoff-eco12
```

The netlist edits come from `scripts/eco12_edits.py`, which reads a dump of
each revision's release 1.1 netlist and writes `build/REV_eco12/eco_edits.tcl`;
it stops unless every named register of the edited netlist has the next
state of the patched RTL's synthesis over 8,192 simulated cycles (the
sign-off's `equiv` check is the proof). `make signoff-eco12` runs these in
order, and `make signoff` runs it after release 1.1.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file; `rtl/models/` holds the SRAM models |
| `tb/` | the top testbench and the clock gate model for simulation |
| `model/`, `tests/` | the Python reference model, its tests and the directed cases for the bench |
| `flow/` | Yosys synthesis, the OpenROAD library and each level's stages, the SDC in `flow/constraints/`; `flow/eco/` and `flow/eco12/` hold release 1.1's and 1.2's rules |
| `designs/`, `signoff/` | the sign-off design files, configurations and locked limits; `*_eco` are release 1.1's, `*_eco12` release 1.2's |
| `eco/` | release 1.1's RTL, model and testbench changes, as patches to the released files; `eco/1.2/` release 1.2's, applied after them |
| `scripts/` | the project's own checks |
| `doc/` | the interface specification, the plan, the design review and integration notes |
| `runs/` | the table of runs, their records and layout pictures |

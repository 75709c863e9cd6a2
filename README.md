# Receive pool classifier

The receive pool classifier (VMDq filter) of a four-port 200GbE SR-IOV server
Ethernet controller picks, for every received frame, the set of virtual pools
that receive it and the primary pool that owns it. It is built in ASAP7 at
1.06 GHz as a partition `rpc_port`, which holds one port's unicast filter,
overflow bucket and VLAN table and is placed four times, and a top `rpc_top`
with the shared multicast bitmap, the pool policy, the AXI4-Lite register path
and the 576-bit transmit pass-through. The design holds 24 SRAMs.

![rpc_port routed (r18)](runs/images/rpc_port_r18.png)

![rpc_top routed (r25)](runs/images/rpc_top_r25.png)

## Targets and results

Partition figures come from commit `19eaa4d` and run r18, the frozen RTL laid
out at 151.2 by 75.6 um, which signs off. Top figures come from run r25 of
revision A: its clock tree stage at commit `649d1e6`, its global route at
commit `fd41a27` and everything after it at that commit, on r18's partition
views, at seven threads a stage, and its sign-off at commit `ed9d017`.
Revision B's column comes from run r22 at commit `5303c02`, whose sign-off
fails on function; the flow's fixes since (commits `6a3bc29`, `6f8dc1c`,
`649d1e6`, `d21706c`) took revision B to global route only, in r25. Runs are
recorded in [runs/](runs/README.rst). Every SRAM timing figure is an
estimate, because both macros have a typical view only.

| Target | Specification | Measured | Run | Revision B |
|---|---|---|---|---|
| Sustained issue rate, every port | one descriptor every 3 cycles | 3.0 cycles | r04, r18 | the same RTL |
| Latency, accept to result | at most 12 cycles | 8 cycles | r04, r18 | the same RTL |
| Worst multicast wait | 19 cycles | 13 cycles in the directed case `mc_worst` | bench | the same RTL |
| `rpc_port` cells | about 15,500 (first synthesis) | 16,140 synthesized, 17,626 placed with taps | r18 | the same partition |
| `rpc_top` cells of its own | about 37,000 (first synthesis) | 37,069 synthesized, 43,661 placed | r25 | the same synthesis |
| `OVERFLOW_DEPTH` | 8 to 32 | 32 | r01 | the same RTL |
| `rpc_port` outline | at most 11,431 um2 | 151.2 by 75.6 um, 11,430.7 um2 | r18 | the same partition |
| Partition utilization | 54% | 55.7% routed (fill left out) | r18 | the same partition |
| `rpc_port` sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | r18 | the same partition |
| `rpc_top` sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed; slack (hold) and electrical open | r25 | `rpc_top_b`: SIGNOFF FAIL (r22): equiv, gatesim and rtl on 13 gated registers hung behind another clock gate, fixed in the flow and not yet signed off; frozen logic, hold, slew |
| `rpc_port` setup, hold | no negative slack | +4.6 ps at SS, +6.5 ps at FF | r18 | the same partition |
| `rpc_top` setup, hold at sign-off | no negative slack | setup +4.0 ps at SS; hold -14.9 ps at SS and -18.2 ps at FF on the result registers (235 endpoints at FF) | r25 | setup met at SS; hold -9.9 ps at FF on 2 scan-shift endpoints (r22) |
| Flat timing, both levels, one stitched SPEF | no negative slack | setup +4.0 ps at SS and +181.5 ps at FF, hold -14.9 ps at SS and -18.2 ps at FF | r25 | setup -45.9 ps at SS on `desc3_data[5]` into the partition, hold +15.4 ps at SS (r22) |
| Outline | about 2.4:1, at most 77,372 um2 | 431.568 by 179.28 um (2.41:1), frozen | r25 | 405.672 by 179.28 um, 72,728.9 um2 (r22) |
| Channels between partitions | at most 12 um | 11.7 and 10.8 um, kept free of logic | r25 | the same cluster |
| SLVT share | at most 25% | `rpc_port` 13.6%, `rpc_top` 9.1% | r18, r25 | 9.5% (r22) |
| Static IR drop, partition | 1.5% | 0.79% at 38.3 mW | r18 | the same partition |
| Static IR drop, top, with each partition's power | 1.5% | 1.43% (10.0 mV), with a wide M6 pair at each partition row's middle | r24, r25 | not run: the workload fails on the final netlist (r22) |
| Partition clock | slew within 60 ps at TT, insertion at most 200 ps | slew 59.6 ps, port skew 32.8 ps, insertion 256 ps at SS alone and 177 ps from its pin in the top | r18, r19 | 177.3 ps from its pin (r22) |
| Top clock | insertion at most 350 ps at SS, partitions within 68 ps of the top's mean, port registers within 47 ps | clock report: 331.0 ps (`axi_clk` 333.1 ps), partitions 177.3 to 177.5 ps from their pins, port registers within 38.9 ps; sign-off's clocks check passes | r25 | clock report: 330.5 ps (`axi_clk` 332.3 ps), port registers within 32.0 ps (r22) |
| Slew | 320 ps | partition clean; top 8 pins at SS, worst 493 ps at a partition input's buffer across `u_port0` | r18, r25 | scan enable within the limit; 9 signal pins at up to 350 ps at SS (r22) |
| Routing, DRC and LVS | clean | partition clean; top 0 router markers, DRC and LVS clean | r18, r25 | 0 router markers after the ECO, LVS and routing pass; DRC not recorded (r22) |
| Power at the bench's workload |  | `rpc_port` 38.3 mW, `rpc_top` 200.5 mW with its partitions | r18, r25 | not run (r22) |
| Mutants | 85% of 30, 70% of 20 in control | `rpc_port` 30 of 30 and 17 of 20; `rpc_top` passes | r18, r25 | pass (r22) |
| Coverage of lines and branches | 90% | 99.7% (`rpc_top`), 100% (`rpc_port`) | r18, r19; passes in r25 | pass (r22) |
| Revision B | east edge 6% west, at most 72,729 um2 | laid out in r21 and r22 at 405.672 by 179.28 um (72,728.9 um2), r22's pins at revision A's places; not signed off | r21, r22 | see the column |

## Status

Closed: the specification and reference model, the full RTL of both levels
(frozen), the self-checking testbench with the directed multicast case, the
constraints of both levels and modes, and the partition: `signoff run
signoff/rpc_port.toml` ends in SIGNOFF PASS with 29 checks (r18). Its
intake registers are clocked from leaves of their own at the mean arrival
that the descriptor budgets count from, its compare channels and VLAN pool
SRAM have extra straps, and a stage after the ECO routes the last markers'
nets again.

The top (revision A, r25) has its designed clock trunk to the partitions,
keeps logic out of the channels, gives the result registers and the
pass-through stages line trees of their own, hangs each far flop on a copy
of its own clock driver, buffers every slow partition input at its pin and
builds the west ports' repeaters along their routes. Its sign-off passes
every check but two: IR (1.43%), DRC, LVS, routing, clocks, setup at every
corner, equivalence, the RTL comparison, gate-level simulation, the bench,
coverage, mutants and the rest. Open, each in `signoff/pending`: hold at
SS, TT and FF on the result registers against the policy registers
(-18.2 ps at FF on 235 endpoints), and 8 pins over the slew limit, where two
desc1 inputs cross `u_port0` from the west strip to their partition input
buffers with no row under them (493 ps). The ECO places the hold buffers,
but its routing of them leaves markers and is not kept. Flat timing finds
the same hold miss; the project's clock report, scan shift through every
chain and the SLVT share (9.1%) pass.
`signoff run signoff/rpc_top.toml` on r25 ends in SIGNOFF OPEN: 29 checks
passed, slack and electrical open.

Revision B: r22's layout is the last one routed and signed off (SIGNOFF
FAIL on function, since fixed in the flow). Its frozen-logic miss came from
stitching its own scan chains; it now stitches in revision A's order. r25
took it to global route with the west ports' repeaters rebuilt (setup
-15.8 ps, hold +4.8 ps); its detailed route was stopped, once by the
kernel for want of memory, and its database waits for the next run. The
hand-off manifest and release 1.0 are not done, and `make signoff` from a
clean checkout has not been run.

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

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the reference model's tests, `signoff run --only
lock,design,bench,mutants` on both levels, the partition's flow through global
placement (which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), its legalization and the
floorplan and scan check, the top through its floorplan with the same check,
and `signoff run --early` on both levels.

The flow runs by stage, and a stage is redone only when the content of its
inputs changes. Every OpenROAD stage runs on seven threads, so that both levels
can run side by side, and repeats exactly at that count.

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
revision A's final DEF and its scan chains in revision A's order, `make check-pins-b check-partitions-b` compares
revision B with revision A, and `make checks-b` runs those and the flat
timing, clock, scan, SLVT and floorplan checks on revision B. `make signoff` runs the flows, sign-off and checks of
both levels and both revisions and the hand-off from a clean checkout; it
takes hours and has not yet been run from a clean checkout.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file; `rtl/models/` holds the SRAM models |
| `tb/` | the top testbench and the clock gate model for simulation |
| `model/`, `tests/` | the Python reference model, its tests and the directed cases for the bench |
| `flow/` | Yosys synthesis, the OpenROAD library and each level's stages, the SDC in `flow/constraints/` |
| `designs/`, `signoff/` | the sign-off design files, configurations and locked limits |
| `scripts/` | the project's own checks |
| `doc/` | the interface specification, the plan, the design review and integration notes |
| `runs/` | the table of runs, their records and layout pictures |

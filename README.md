# Receive pool classifier

The receive pool classifier (VMDq filter) of a four-port 200GbE SR-IOV server
Ethernet controller picks, for every received frame, the set of virtual pools
that receive it and the primary pool that owns it. It is built in ASAP7 at
1.06 GHz as a partition `rpc_port`, which holds one port's unicast filter,
overflow bucket and VLAN table and is placed four times, and a top `rpc_top`
with the shared multicast bitmap, the pool policy, the AXI4-Lite register path
and the 576-bit transmit pass-through. The design holds 24 SRAMs.

![rpc_port routed](runs/images/rpc_port_routed.png)

## Targets and results

Figures come from commit `9a0bc88` (layouts, flow and the RTL before the
freeze) and the runs named in the last column, recorded in
[runs/](runs/README.rst). The partition's routed figures come from its full
sign-off run of r10; the top's come from its own stage reports (r11), since
its sign-off run has not been made. Every SRAM timing figure is an estimate,
because both macros have a typical view only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained issue rate, every port | one descriptor every 3 cycles | 3.0 cycles | r04, r10 |
| Latency, accept to result | at most 12 cycles | 8 cycles | r04, r10 |
| `rpc_port` cells | about 22,000 | 15,478 synthesized, 15,806 routed plus 1,781 taps | r01, r10 |
| `rpc_top` cells of its own | about 16,000 | 37,069 synthesized, 35,443 at global route plus 6,456 taps | r03, r11 |
| `OVERFLOW_DEPTH` | 8 to 32, nearest 22,000 cells | 32 | r01 |
| `rpc_port` setup, hold at sign-off | no negative slack | -57.8 ps at SS, -1.1 ps at FF | r10 |
| `rpc_top` setup, hold at global route | no negative slack | -51.5 ps at SS, -17.4 ps at FF | r11 |
| Partition utilization | 54% | 51.6% routed (fill left out) | r10 |
| Outline | about 2.4:1 | 431.568 by 179.28 um (2.41:1), frozen | r10 |
| Channels between partitions | at most 12 um | 11.7 and 10.8 um | r03 |
| SLVT share | at most 25% | 6.3% (`rpc_port` final), 8.8% (`rpc_top` at global route) | r10, r11 |
| Static IR drop, partition | 1.5% | 0.91% (6.4 mV) at 36.4 mW | r10 |
| Partition clock | skew at ports, slew within 60 ps | port skew 20.9 ps, skew 40.0 ps, slew 50.3 ps, insertion 238 ps | r10 |
| DRC and LVS, partition | clean | 6 DRC errors and 7 shorts, from 34 routing markers | r10 |
| Mutants | 85% of 30, 70% of 20 in control | `rpc_top` 29 of 30 and 20 of 20, `rpc_port` 30 of 30 and 16 of 20 | r06, r10 |
| Coverage of lines and branches | 90% | 99.7% (`rpc_top`), 100% (`rpc_port`) | r06, r10 |
| Revision B | east edge 6% west | not started | |

## Status

Closed: the specification and reference model, the full RTL of both levels,
the self-checking testbench (all eleven runs pass), constraints of both levels
and modes, the partition's full pass (clock tree, routing, GDS, hand-off
views) with a full sign-off run, and the top's clock trees, global route and
detailed route on the partition's views. The scan shift simulation passes
through every chain of the partition's final netlist and of the top's placed
netlist, and the four-state simulation finds no unknown control output after
reset. The RTL is frozen (below), and the outline is derived in the plan.

Open: the partition's sign-off run fails on routing, DRC, LVS, slack and slew
(r10). Its 34 routing markers lie at the via stacks of the M5 straps, and two
RTL paths miss setup at SS by 58 and 52 ps; the frozen RTL fixes both paths,
and the next floorplan must keep cells from under the stacks. The top's final
stage, GDS and sign-off run, flat timing across the hierarchy, the clock
report of the flat layout and the top's SLVT share on its final netlist have
not been run. The top misses setup by 51.5 ps and hold by 17.4 ps at global
route, and its clk port drives 45 fF unbuffered (a 192 ps edge); the ECO
that buffers it is written and checked on the clock-tree database but not
applied (r11). The clock insertion of both levels is over the caps of the
design review. Revision B has not started. Every miss stands in
`signoff/pending`. Nothing is signed off.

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

The top is placed and routed on the partition's views at global route, whose
pins and obstructions are those of the final abstract, and its ECO stage
(`flow/rpc_top/eco.tcl`) times and repairs it on the final views before the
final stage. `make signoff` runs all of the above from a clean checkout.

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

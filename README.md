# Receive pool classifier

The receive pool classifier (VMDq filter) of a four-port 200GbE SR-IOV server
Ethernet controller picks, for every received frame, the set of virtual pools
that receive it and the primary pool that owns it. It is built in ASAP7 at
1.06 GHz as a partition `rpc_port`, which holds one port's unicast filter,
overflow bucket and VLAN table and is placed four times, and a top `rpc_top`
with the shared multicast bitmap, the pool policy, the AXI4-Lite register path
and the 576-bit transmit pass-through. The design holds 24 SRAMs.

![rpc_top placed](runs/images/rpc_top_place.png)

## Targets and results

Figures come from commit `5291c11` (flow and RTL) and the runs named in the
last column, recorded in [runs/](runs/README.rst). Placement figures use ideal
clocks. No level has been routed or signed off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained issue rate, every port | one descriptor every 3 cycles | 3.0 cycles | r04 |
| Latency, accept to result | at most 12 cycles | 8 cycles | r04 |
| `rpc_port` cells | about 22,000 | 15,478 synthesized, 15,122 placed plus 1,781 taps | r01, r02 |
| `rpc_top` cells of its own | about 16,000 | 37,069 synthesized, 35,640 placed plus 6,456 taps | r03 |
| `OVERFLOW_DEPTH` | 8 to 32, nearest 22,000 cells | 32 | r01 |
| `rpc_port` placed setup at SS | trial: WNS no worse than -47 ps | -8.9 ps, TNS -17.4 ps | r02 |
| `rpc_top` placed setup at SS | trial: WNS no worse than -47 ps | -1.7 ps, TNS -2.2 ps | r03 |
| Partition utilization | 54% | 49.2% placed | r02 |
| Outline | about 2.4:1 | 431.6 by 179.3 um (2.41:1) | r03 |
| Channels between partitions | at most 12 um | 11.7 and 10.8 um | r03 |
| SLVT share | at most 25% | 6.8% (`rpc_port`), 8.7% (`rpc_top`) placed | r02, r03 |
| Mutants | 85% of 30, 70% of 20 in control | `rpc_top` 29 of 30 and 20 of 20, `rpc_port` 30 of 30 and 16 of 20 | r06 |
| Coverage of lines and branches | 90% | 99.7% (`rpc_top`), 100% (`rpc_port`) | r06 |
| Setup and hold, every mode and corner | no negative slack | not run (no clock tree yet) | |
| Static IR drop | 1.5% a level | not run | |
| DRC and LVS | clean | not run | |
| Revision B | east edge 6% west | not started | |

## Status

Closed: the specification and reference model, the full RTL of both levels,
the self-checking testbench (all eleven runs pass), constraints of both levels
and modes, and both levels synthesized at full size and placed on their
designed floorplans within 5% of the period at SS. The scan shift simulation
passes through every chain of both placed levels, and the four-state
simulation finds no unknown control output after reset.

Open: routing, GDS and hand-off views of both levels, the full sign-off
runs, the project's own checks that read final layouts (flat timing, clock
skew and insertion, SLVT share on final netlists), RTL freeze with the final
outline, and revision B. The partition has a clock tree and global route, and
its detailed route stopped at 23 violations under the SRAMs, which needs a
floorplan change (r07); the top has a clock tree and a
global route with no overflow, both built on development views of the
partition, with setup at -65.5 ps and hold at -54.7 ps after the route's
repair (r08, r09). The top's placed timing rests on views of a partition
without a clock tree (r03), and every SRAM timing figure is an estimate,
because both macros have a typical view only. The items that cannot be judged
yet stand in `signoff/pending`. Nothing is signed off.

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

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
[runs/](runs/README.rst). The routed figures come from the full sign-off runs
of both levels (r10, r11) and the project's own checks on the final
layouts. Every SRAM timing figure is an estimate, because both macros have a
typical view only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained issue rate, every port | one descriptor every 3 cycles | 3.0 cycles | r04, r10 |
| Latency, accept to result | at most 12 cycles | 8 cycles | r04, r10 |
| `rpc_port` cells | about 22,000 | 15,478 synthesized, 15,806 routed plus 1,781 taps | r01, r10 |
| `rpc_top` cells of its own | about 16,000 | 37,069 synthesized, 35,443 at global route plus 6,456 taps | r03, r11 |
| `OVERFLOW_DEPTH` | 8 to 32, nearest 22,000 cells | 32 | r01 |
| `rpc_port` setup, hold at sign-off | no negative slack | -57.8 ps at SS, -1.1 ps at FF | r10 |
| `rpc_top` setup, hold at sign-off | no negative slack | -52.6 ps at SS, -7.8 ps at SS, -4.2 ps at FF | r11 |
| Flat timing, both levels | no negative slack | setup -57.8 ps at SS, hold -29.6 ps at SS and -39.3 ps at FF | r11 |
| Partition utilization | 54% | 51.6% routed (fill left out) | r10 |
| Outline | about 2.4:1 | 431.568 by 179.28 um (2.41:1), frozen | r10 |
| Channels between partitions | at most 12 um | 11.7 and 10.8 um | r03 |
| SLVT share | at most 25% | 6.3% (`rpc_port`), 8.8% (`rpc_top`), final netlists | r10, r11 |
| Static IR drop, partition | 1.5% | 0.91% (6.4 mV) at 36.4 mW | r10 |
| Static IR drop, top, with each partition's 36.4 mW | 1.5% | VDD 19.7% (138 mV), VSS 3.3% | r11 |
| Partition clock | skew at ports, slew within 60 ps | port skew 20.9 ps, skew 40.0 ps, slew 50.3 ps, insertion 238 ps | r10 |
| DRC and LVS, partition | clean | 6 DRC errors and 7 shorts, from 34 routing markers | r10 |
| DRC and LVS, top | clean | DRC passes, LVS finds 3 shorts with no routing marker left | r11 |
| Power at the bench's workload | | `rpc_port` 36.4 mW, `rpc_top` 192.2 mW with its partitions | r10, r11 |
| Clocks, flat layout at SS | port registers within 47 ps of the mean | 64.9 ps; top insertion 492.5 ps, partitions 211 to 215 ps | r11 |
| Mutants | 85% of 30, 70% of 20 in control | `rpc_top` 29 of 30 and 20 of 20, `rpc_port` 30 of 30 and 16 of 20 | r06, r10 |
| Coverage of lines and branches | 90% | 99.7% (`rpc_top`), 100% (`rpc_port`) | r06, r10 |
| Revision B | east edge 6% west | not started | |

## Status

Closed: the specification and reference model, the full RTL of both levels,
the self-checking testbench (all eleven runs pass), constraints of both levels
and modes, and the first full pass of both levels: clock trees, routing, GDS,
the partition's hand-off views, and a full sign-off run of each level. The
project's own checks ran on the final layouts: the scan shift through every
chain of both final netlists, the four-state simulation, flat timing across
the hierarchy, the flat clock report, the SLVT share and the floorplan check.
The RTL is frozen (below), and the outline is derived in the plan.

Open: both sign-off runs fail. The partition fails routing, DRC, LVS, slack
and slew (r10). Its 34 routing markers lie at the via stacks of the M5
straps, and two RTL paths miss setup at SS by 58 and 52 ps; the frozen RTL
fixes both paths, and the next floorplan must keep cells from under the
stacks. The top (r11) fails IR drop (VDD 19.7%), setup (-52.6 ps) and hold
(-7.8 ps), slew on the scan enable pins, the skew of one port register, three
shorts in LVS, equivalence and RTL matching at the partitions' stitched scan
inputs and in 408 policy registers, and the partition's own verdict. Its clk
port drives 45 fF unbuffered; the ECO that buffers it is written and checked
on the clock-tree database but not applied. Flat timing misses hold across
the boundary by up to 39.3 ps. The clock insertion of both levels is over the
caps of the design review. Revision B has not started. Every miss stands in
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

r22: both revisions with repeated clock branches and revision B's pins from revision A
=======================================================================================

This run lays out both revisions again from their floorplans, side by side
on seven threads each, on r18's partition views, with commit ``03d710b``
and the keep-out change of commit ``5303c02``: the clk pin's branches get
repeaters at most 90 um apart, revision B places its pins from revision A's
final DEF (r19's, whose pins are r21's), and the ECO routes the last
markers' nets again.

Flow
----

The clock tree stage put one repeater on the partitions' branch (93.5 um),
three on the result registers' (354.8 um) and two on stage 2's (193.9 um).
The result registers' chain then took three delay stages (378.2 ps for a
target of 366.6 ps at placement). Global routing had no overflow on either
revision.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - setup, hold after global route
     - -41.5 ps, +1.2 ps
     - -39.9 ps, +12.4 ps
   * - router markers
     - 0
     - 1 (M5 spacing, ``s_axi_rdata[30]`` and VSS beside its pin)
   * - ECO: routed setup, hold
     - -27.8 ps, -15.7 ps
     - -18.5 ps, -9.9 ps
   * - ECO: after Vt swaps
     - -2.4 ps, -15.7 ps
     - +25.3 ps, -9.9 ps
   * - ECO: incremental repair
     - 265 cells, 529 nets; 8 then 16 markers; routing the markers' nets
       again stopped on DRT-0218; not kept
     - 140 cells, 280 nets; stopped on DRT-0218; not kept

Revision B's router marker lay under a keep-out box that covered its own
pin, so the ECO kept out of the marker's own box alone on M5, and its net
routed clean. The worst hold paths of both revisions are still the policy
registers into the result registers: with the repeaters, the result
registers' clock came to 267 ps at FF against 205 ps at the policy flop
that launches, each repeated segment taking 32 to 38 ps at FF once routed,
and the chain's three delay stages on top.

Sign-off
--------

``signoff run signoff/rpc_top.toml`` and ``signoff/rpc_top_b.toml`` on the
final databases. Both fail on function::

   FAIL  equiv    fail registers: 13 of 6019 registers' next states differ from the synthesised netlist:
                  g_policy[0].u_policy.mirror_pool[0]_reg, g_policy[0].u_policy.mirror_pool[10]_reg, ...
   FAIL  gatesim  fail final/test=workload,seed=1: ... BENCH FAIL workload: port 3 descriptor ...
   FAIL  rtl      fail registers: 416 of 5952 registers' next states differ from the RTL

Both runs were stopped in their DRC check, after these failures, to free
the machine for the next layout, so DRC, power and the verdict line were not
reached.

The registers named are the flops that the clock tree stage had hung on a
copy of the nearest leaf buffer of ``clk`` (16 in revision A, 5 in
revision B). That copy stood behind another clock gate or none, so the
flops, which the policy's write enable gates, took their D input on every
cycle. The cause is in the flow, not the netlist's logic: each such flop now
gets a copy of its own driver, fed from that driver's input, so that it
keeps its gate (``hang_on_own_leaf`` in ``flow/rpc_top/clocks.tcl``).

Other results of the same runs, which the next layout has to confirm:

* ``clocks`` passes on revision A and B; revision A's pending row for
  ``core_rst_n_reg``'s slew has nothing left under it. The project's clock
  report on revision B's flat layout: top insertion 330.5 ps for ``clk`` and
  332.3 ps for ``axi_clk`` (cap 350 ps), partitions 177.3 ps from their pins,
  port registers within 32.0 ps of the mean.
* ``electrical``: the scan enable tree meets the slew limit; revision A has
  two signal pins at 352 ps at SS (``place9005/A``, ``_58331_/A``),
  revision B nine at up to 350 ps at SS and 24 at up to 339 ps at FF.
* ``slack`` at sign-off: revision A setup -2.4 ps at SS
  (``u_bridge.access_addr[2]_reg`` to ``u_axil.xfer_rdata[16]_reg``), hold
  -15.7 ps at FF; revision B setup met, hold -9.9 ps at FF on two scan-shift
  endpoints (``u_htx.stage1_data[362]_reg`` to
  ``u_bitmap.g_queue[0].u_queue.mc_stall_reg/SI``).
* ``ir`` could not run on revision A, whose workload fails on the final
  netlist.
* Revision B's ``frozen`` check against revision A's final database: ports
  and pin order kept; logic changed in 4,754 cells, because revision B is
  buffered, repaired and sized again in its own run.
* Flat timing on revision B (the project's check on one stitched SPEF)
  reads setup -45.9 ps at SS, where sign-off on the partition's views meets
  setup: ``desc3_data[5]`` into ``u_port3/intake_data[5]_reg``, whose top
  net to the partition pin is one 54.5 fF wire driven by a BUFx6f, 310.7 ps
  through the partition's input hold buffer.

The project's other checks on revision B's final layout: scan shift
passes on all nine chains (2,677 bits each, 0 wrong), the SLVT share is
9.5%, and the floorplan check fails twice. Its east strip rule took 6% of
revision B's own width, so that the banks, which keep revision A's places,
reached into it; it now takes the share of the frozen outline, as the flow
does, and fails on a copy of the placement with one bank moved 12 um east::

   check_floorplan: rpc_top: east strip: FAIL (1)
       u_bitmap.g_bank\[3\].u_bank.u_sram.u_macro reaches 406.592 um

The other failure stands on both revisions: 83 (revision A) and 98
(revision B) of the west ports' buffers stand east of the west strip, up
to 70 um in::

   check_floorplan: rpc_top: west strip buffers: FAIL (98)
       desc1_data[10]'s buffer wire12585 stands at 69.822 um

.. image:: images/rpc_top_r22.png

Revision B:

.. image:: images/rpc_top_b_r22.png

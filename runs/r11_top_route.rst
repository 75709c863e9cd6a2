r11: rpc_top on the partition's views, routed to its final database
===================================================================

This run takes the top from synthesis to its final database and GDS in
``build/rpc_top``, on the partition of r10. The top was placed and routed on
the partition's views of its global route (``build/rpc_port/views_grt``),
whose pins and metal obstructions equal those of the final abstract (the two
LEFs differ only in implant layers). Stages ran on seven threads beside the
partition, and the second detailed route on fourteen.

Clock trees
-----------

With the partition's tree in its views (250 ps of insertion at SS), the
top's register tree is balanced against the partitions' own flops, so the
top's flops arrive at a mean of 559 ps at SS::

   clk: 5859 top registers
     SS late    min  518.7 max  633.3 mean  559.3 skew 114.7 ps
     SS ports   min  544.9 max  633.3, farthest  74.0 ps from the mean
   u_port3/clk   pin SS  265.7 FF  152.9, registers SS  516.0 FF  310.4
   u_port0/clk   pin SS  314.3 FF  180.6, registers SS  564.6 FF  338.2

The one port register outside 30 ps of the mean is ``core_rst_n_reg``
(636 ps), which sits in the north strip over ``u_port1`` on a late leaf.
The partitions' registers lie within 68 ps of the mean, as the budgets
require (``u_port3`` is the farthest, 43.3 ps early).

The clk port drives the two pass-through trees and the register tree
directly, 45 fF over the height of the die, which gives its net a 192 ps
edge at SS::

   3   45.06  192.56  108.41  108.41 ^ clk (in)

An ECO that drives each branch from a root buffer at the pin and trims the
trees back to their mean is written (``flow/rpc_top/eco.tcl``), and was
checked on the clock-tree database, where it took the port's delay from
108 ps to 8 ps and left the register mean at 561.5 ps. It is not applied in
this pass, for the reason under ECO below.

Global route
------------

Repair runs in two rounds, each legalized and routed again from scratch,
in place of the incremental hold repair that did not finish in r09. No
round overflowed::

   Total          6176287       1075549           17.41%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - step
     - WNS SS
     - TNS SS
     - hold FF
   * - clock tree stage
     - -22.2 ps
     - -92.3 ps
     - +13.2 ps
   * - global route, before repair
     - -159.0 ps
     - -8,485.4 ps
     - +0.2 ps
   * - after round 1
     - -158.9 ps
     - -1,753.3 ps
     - -3.4 ps
   * - after round 2
     - -51.5 ps
     - -1,222.5 ps
     - -17.4 ps

Before repair the worst path ran from the register bridge to the AXI read
data, through a 48 fF wire that the global router laid on a low layer
(386 ps in one OR4x1 stage). The worst paths after repair are in the
multicast request queues (``u_bitmap.g_queue[2].u_queue.entry_bin[0][9]_reg``
to ``count[1]_reg``, -51.5 ps), and hold misses are between AXI registers.

Detailed route
--------------

The first detailed route reached no markers in ten rounds (1 h 55 min)::

   18539 3978 3475 412 100 100 13 1 1 0
   route: 0 routing markers
   [ERROR DPL-0050] No fillers found for LVTN.

It then stopped in fill, before it saved its database, because the top's
fill list named the RVT fillers alone. The stage now fills every flavour
and writes the routed database before fill. The second route ran on
fourteen threads.
The second route followed the first exactly, round for round, in 1 h 39 min
with no marker left::

   18539 3978 3475 412 100 100 13 1 1 0
   route: 0 routing markers

ECO and final
-------------

The ECO stage read the routed top with the partition's final views and
timed it on global-route parasitics. Its repairs (the clock root buffers and
setup and hold repair) are off in this pass: each ends in a detailed route
that begins with a full first pass, which on the partition took 34 markers to
1,101 (r10). The final stage extracted the top with the platform's rules::

   report: 5_2_eco
   ss   setup WNS    -51.6 ps TNS    -1213.1 ps   hold WNS      6.4 ps
   ff   setup WNS    168.2 ps TNS        0.0 ps   hold WNS    -17.2 ps
   report: 6_final
   ss   setup WNS    -52.6 ps TNS     -386.6 ps   hold WNS     -7.8 ps
   ff   setup WNS    153.9 ps TNS        0.0 ps   hold WNS     -4.2 ps

The GDS holds the partition's own GDS for each copy (223 cells).

The project's own checks
------------------------

Flat timing in sta (``make check-flat-timing``: both final netlists linked,
the partition's SPEF read for each copy with ``-path``) gave::

   flat: slow setup WNS -57.8 ps TNS -5126.7 ps negative
   flat: slow hold WNS -29.6 ps TNS -5552.4 ps negative
   flat: fast setup WNS 286.1 ps TNS 0.0 ps met
   flat: fast hold WNS -39.3 ps TNS -4902.4 ps negative

The worst setup path is the partition's overflow path of r10. The worst hold
paths cross the boundary, from ``u_port3/lkp_tagged_reg`` to
``g_policy[3].u_policy.entry[2][75]_reg``, which the top times against the
partition's view with a better clock-to-output than flat timing finds. sta
also reported 1,141 drivers without parasitics in the flat session, not
looked into. The flat clock report (``scripts/clock_report.tcl`` at SS)::

   clocks: clk top: 5859 registers, insertion 492.5 ps (limit 350) over, arrivals 464.8 to 582.7 ps, skew 117.9 ps
   clocks: clk top port registers: 1442, furthest 64.9 ps from the mean (limit 47.1) over
   clocks: clk u_port0: 3507 registers, clk pin at 245.6 ps, insertion 210.8 ps (limit 200) over, skew 43.0 ps
   clocks: axi_clk top port registers: 115, furthest 2.3 ps from the mean (limit 94.3) met

The SLVT share of the final netlists is 6.3% for ``rpc_port`` and 8.8% for
``rpc_top`` (``make check-slvt``).

Sign-off
--------

``signoff run signoff/rpc_top.toml -j 8 --record`` on this database, with the
partition's run of r10 beside it::

   FAIL  slack        29 of 36 items passed
           fail setup/func/SS: -0.052563 ns (at least 0), u_bridge.access_addr[2]_reg/QN to u_axil.xfer_rdata[12]_reg/D; 34 of 13180 endpoints miss
           fail hold/func/SS: -0.007827 ns (at least 0), u_axil.xfer_rdata[29]_reg/QN to s_axi_rdata[29]_reg/D
           fail hold/func/FF: -0.004229 ns (at least 0), u_port3/lkp_vlan_pools[26] to g_policy[3].u_policy.entry[1][37]_reg/D
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 19.709 % (at most 1.5), 138 mV at delaybuf_34_clk (246.888, 94.5)
           fail drop/VSS: 3.2937 % (at most 1.5), 23.1 mV at u_port2 (81.204, 46.467)
   FAIL  clocks       11 of 16 items passed
           fail port_skew/func/SS/clk: 0.064757 ns (at most 0.04715), core_rst_n_reg/CLK at 0.5574, mean 0.4926
           fail slew/func/TT: 147.09 ps (at most 60), tbl_req_valid[2]_reg/CLK; 1 of 6019 pins over
   FAIL  electrical   1 of 13 items passed
           fail slew/func/SS: 6144 pins over; worst u_bitmap.g_row[1].entry_data[2][40]_reg/SE 284.2 ns (at most 0.32)
   FAIL  lvs          6 of 7 items passed
           fail shorts: 3 shorts: g_policy[2].u_policy.lkp_pool[2] to g_policy[2].u_policy.lkp_pool[3] to net11621 to net11623, ...
   FAIL  equiv        5 of 6 items passed
           fail macros: 8 of 1184 macro inputs differ from the synthesised netlist: u_port0/scan_in[0], ...
   FAIL  rtl          4 of 6 items passed
           fail registers: 408 of 5954 registers' next states differ from the RTL: g_policy[0].u_policy.e6_other_match[0], ...
   FAIL  macros       10 of 11 items passed
           fail lef/rpc_port: 11 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   FAIL  structure    4 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   SIGNOFF FAIL rpc_top (not signed off): 20 passed; failed: equiv, rtl, structure, macros, ir, lvs, slack, clocks, electrical, levels

The power check counts each partition at the 36.43 mW of its own run, so the
drop of review item S1 is now judged on the full current, and it fails. The
top draws 192.2 mW. The drop on VDD is six times that on VSS, with the worst
point at a clock buffer in the horizontal channel, which points at the VDD
grid's joins there. The structure misses (AXI address bits 1 and 0 unread,
bit 0 of each response constant) are by the specification and are now
allowed in the configuration. The scan shift simulation passed through all
nine chains of the final netlists (6,019 top flops and the partitions'
chains). The abstract differs from the final one only in implant
obstructions; the next pass places the top on the final abstract.

What failed or went unchecked
-----------------------------

The LVS shorts, the 408 registers that differ from the RTL and the VDD drop
are not diagnosed yet. The ECO's repairs and the clock root buffers were not
applied. The 1,141 drivers that flat timing found without parasitics were
not looked into. Every miss stands in ``signoff/pending``.

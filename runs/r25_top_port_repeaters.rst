r25: both revisions with the west ports' stray repeaters removed
=================================================================

This run takes r24's clock tree databases of both revisions through the
global-route stage of commit ``d21706c``, which keeps each west port's first
buffer, and the hold buffers before it, and removes every other buffer on
the port's path before routing, so that ``repair_design`` builds the path
again along its route. Revision A went on, with the setup repair of commit
``fd41a27`` (no pin swaps or gate clones at global route), through detailed
routing, the ECO, its final stage and a full sign-off. Revision B's
detailed route was stopped twice, see below, and it has no routed layout in
this run. Seven threads a run; the folders were copies of r24's with their
stamps' paths changed, so that make started at global route.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - west port repeaters removed, port buffers kept
     - 173, 664
     - 204, 734
   * - partition inputs buffered, first and second round
     - 595, 1
     - 578, 3 (with pin swaps: 578, 5)
   * - setup at SS, hold at FF
     - -14.6 ps, +8.5 ps
     - -15.8 ps, +4.8 ps (with pin swaps: +2.2 ps, +8.9 ps)
   * - worst setup endpoints
     - ``u_axil.xfer_rdata[20]_reg/D`` -14.6 ps, ``[17]`` -9.6 ps; the desc
       paths to the east partitions met
     -

Against r24 (-57.0 ps and -66.5 ps) the east partitions' desc paths now
meet setup at global route on both revisions. The first attempt on
revision A stopped in the first repair round on RSZ-0074 (a net's route
reached 2 of its 3 pins) after GRT-0304 warnings that routes could not be
restored from guides; the stage's setup repair now leaves out pin swaps and
gate clones, as the ECO's always did, and revision B's global route was run
again with it.

Revision B's first detailed route was stopped by the kernel for want of
memory (the process held 19.5 GB) while revision A's detailed route and a
sign-off DRC ran beside it; its second was stopped by hand to give revision
A's sign-off the machine. Its global-route database stands for the next
run.

Revision A: detailed route, ECO, sign-off
-----------------------------------------

Detailed routing ended with 0 markers. The ECO timed the routed top at
-24.2 ps of setup at SS and -18.2 ps of hold at FF; its Vt swaps took setup
to +4.0 ps. The incremental repair changed 376 cells and 745 nets; its first
routing pass left 13 markers, and its second, with the 255 nets within
0.5 um of them and new guides from an incremental global route for all
1,000, stopped on DRT-0218 on 179 nets whose pins the new guides missed
(``DRT-0215``: pin not covered by guide). So the Vt swaps alone went on.

The same ECO run again in a scratch folder, with guides drawn over each
net's pin box on every layer instead, grew to 36 GB and was stopped by the
kernel; that change was taken out again and is not in the flow.

``signoff run signoff/rpc_top.toml`` on the final database, first with the
pending list of r19 (SIGNOFF FAIL, 25 passed: the rows of ``ir``, ``drc`` and
``clocks`` had nothing under them, and ``record`` compared with r19's figures)
and again with the list and ``runs/signoff.csv`` brought up to date:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equiv, rtl, gatesim
     - pass: the far flops on copies of their own driver keep their clock
       gates (r22's 13 registers)
   * - ir
     - passes: 1.43% (10.0 mV) at 200.5 mW
   * - drc, lvs, routing
     - pass, 0 markers
   * - clocks
     - passes; clk insertion 333.1 ps at SS, port skew 38.9 ps, clock slew
       27.1 ps
   * - slack
     - setup +4.0 ps at SS, +157.6 ps at TT, +214.8 ps at FF; hold -14.9 ps
       at SS, -17.3 ps at TT and -18.2 ps at FF, on 235 endpoints at FF, the
       worst ``g_policy[3].u_policy.e6_other_match[0]_reg`` to
       ``res3_pools[56]_reg/SI``; open
   * - electrical
     - 8 pins over 320 ps at SS, the worst 493 ps at
       ``partition_input_017345/A``: ``desc1_data[2]``'s port buffer
       ``wire3287`` at (1.3, 100.2) um drives the wire across ``u_port0`` to
       the partition input's buffer at (164.4, 113.7) um, with no row
       between; open
   * - every other check
     - passes; frozen, antenna and rebuilt are not applicable

The project's own checks on the final layout: the clock report passes (top
insertion 331.0 ps for ``clk`` and 333.1 ps for ``axi_clk``, partitions
177.3 to 177.5 ps from their pins, port registers within 38.9 ps of the
mean); flat timing at SS meets setup (+4.0 ps) and misses hold (-14.9 ps on
36 endpoints, as sign-off finds), with every driver of a loaded net
annotated (972 unannotated drivers: 964 without a net and 8 no-load
buffers).

The second sign-off run, with the pending list and ``runs/signoff.csv``
brought up to date, ends::

   SIGNOFF OPEN rpc_top (not signed off): 29 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt

Scan shift through every chain (``make check-scan``) and the SLVT share
(``make check-slvt``: 9.1% on the top, 13.6% on the partition) pass on the
same layout.

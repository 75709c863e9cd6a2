r24: both revisions with buffered partition inputs
===================================================

This run lays out both revisions from their clock tree stage with commit
``649d1e6`` (each partition input slower than 100 ps gets a buffer at its
pin at global route; ``keep_in_west_strip`` takes only buffers within 20 um
of the strip) and revision B with its scan chains in revision A's order
(commit ``6f8dc1c``), side by side on seven threads each, on r18's
partition views. Revision A went on to its ECO, with the ECO library as it
stood then, uncommitted (its second pass gave new guides to the markers'
neighbours alone; commit ``fd41a27`` gives them to every net of the pass),
to its final stage and GDS, and through the layout, deck and timing groups
of sign-off. Revision B was stopped in detailed routing for r25.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - partition inputs buffered, first and second round
     - 596, 20
     - 582, 45
   * - setup, hold at FF after global route
     - -57.0 ps, +12.4 ps
     - -66.5 ps, +3.3 ps
   * - worst setup endpoints
     - ``u_axil.xfer_rdata[6]_reg/D``; ``u_port1/desc_data[123]`` -42.8 ps
     - ``u_port3/desc_data[110]`` -66.5 ps, ``u_port1/desc_data[105]`` -64.2 ps

With the partition inputs buffered, the paths from the west ports to the
east partitions show in the top's own timing, and they miss. Traced on the
global-route database of revision A, ``desc1_data[123]`` runs from its pin
at (0, 92.6) um to ``wire13043`` at (1.4, 92.6), to ``wire13042`` in the north
strip at (97.5, 171.2), back to ``wire6976`` in the west strip at
(1.8, 163.6), to ``wire17970`` at (74.6, 171.7) and to its partition input's
buffer at (164.4, 125.3): 444 ps from the pin to ``u_port1``. ``wire6976`` was
the port's own buffer, which legalization had put 71 um up the west strip
in the placement stage; the repeaters that repair built in front of it go
back and forth across the cluster. Revision B's ``desc3_data[110]`` does the
same between the south strip and the west strip.

Detailed route, ECO and sign-off of revision A
----------------------------------------------

Detailed routing ended with 0 markers. The ECO timed the routed top at
-114.0 ps of setup at SS (``desc3_data[40]`` into ``u_port3``, the same kind of
path) and -20.4 ps of hold at FF; its Vt swaps took setup to -30.6 ps. The
incremental repair changed 355 cells and 708 nets, whose first pass left
20 markers; the second pass, with the 368 nets within 0.5 um of them,
stopped on DRT-0218 on nets of the first pass, whose guides the
incremental global route had written back without routing them. The ECO
library now gives every net of the second pass guides of its own. The Vt
swaps alone went on.

``signoff run signoff/rpc_top.toml --only layout,decks,timing`` on that
layout (SIGNOFF FAIL, 11 passed; the function, logic and project groups
were not run):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ir
     - passes: 1.43% (10.0 mV) at 201.2 mW, with the wide M6 pairs at the
       partition rows' middles; its pending row has nothing under it
   * - drc
     - passes, 0 markers, with the trunk's spacing-only rule; its pending
       row has nothing under it
   * - clocks
     - passes, clk insertion 334.4 ps at SS, port skew 44.7 ps; its pending
       row has nothing under it
   * - lvs, routing, placement, grid, macros, power, parasitics, corners,
       sdc, constrained, exceptions
     - pass
   * - slack
     - setup -1.4 ps at SS on one endpoint (``u_bridge.wait_port[2]_reg`` to
       ``u_axil.xfer_rdata[17]_reg``); hold -20.4 ps at FF on 184 endpoints
       (``g_policy[2].u_policy.e7_valid_reg`` to ``res2_valid_reg``)
   * - electrical
     - 15 pins over 320 ps at SS, the worst 525 ps at
       ``partition_input_017378/A``: the stray repeaters' last wire now ends at
       the partition input's buffer

Sign-off's own extraction reads the east partitions' desc paths as met,
while the flow's extraction read them at -114 ps; the flow's
``5_2_routed.spef`` comes from the platform's rule file. Which of the two
is nearer was not looked into; sign-off's is the figure of record.

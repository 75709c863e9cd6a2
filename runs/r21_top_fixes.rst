r21: both revisions of the top with the flow's fixes for r19's open rows
========================================================================

This run lays out revision A and revision B of the top from their
floorplans, side by side on seven threads each (detailed routing on seven),
on r18's partition views (``TOP_VIEWS`` and ``TOP_FINAL_VIEWS`` set to a copy
of them). It carries the flow changes of commit ``ee5f396``, one for each
row that r19 left open:

* the register tree is delayed to the partitions' mean insertion, the middle
  of the view's min and max clock tree arcs (183 ps at SS), in place of the
  max arc (218 ps), the latest register;
* a delay stage that overshoots its target by more than the chain falls
  short is taken out, and a second pass starts from the step it measured;
* the partitions' trunk doubles its spacing only, at the minimum width;
* flops further than 40 um from their clock driver get a copy of the nearest
  leaf in the clock tree stage;
* the scan enable tree doubles its tile at each level up to one top branch,
  at most four branches a buffer above the first level;
* hold is repaired in the shift mode as well, at the clock tree, global
  route and ECO stages;
* a pair of 0.608 um M6 straps crosses each partition row at its middle.

The drop fix was chosen by solving the partitions' current alone (38.3 mW
each) on r19's floorplan with OpenROAD's grid analysis, sources on the M7
straps. That solve gave 1.82%, r19's sign-off figure, and then:

.. list-table::
   :header-rows: 1

   * - Grid over the partitions' middles
     - Drop
   * - r19: pairs of 0.288 um M6 straps every 5.4 um, one pair at the middle
     - 1.82%
   * - a 0.608 um pair at the middle, the 5.4 um pattern half a pitch away
     - 0.99%
   * - two more 0.288 um pairs 1.35 um either side of the middle
     - 1.21%
   * - M7 straps every 5.4 um in place of 10.8 um
     - 1.20%

The current climbs from the partition's M5 straps into the one M6 pair at
its middle; the wide pair gives it the largest crossing and takes M6 tracks
in two bands only.

Clock tree stage
----------------

Revision A::

   cts: partition flops at 359.0 ps, the register tree's flops at 332.5 ps
   cts: wire13104/A delayed by 1 more stages, its flops at 363.1 ps for 359.0 ps
   cts: clock_results_buffer/A delayed by 1 more stages, its flops at 389.0 ps for 366.6 ps
   cts: clkbuf_0_axi_clk/A delayed by 11 more stages, its flops at 356.5 ps for 366.6 ps
   cts: 16 flops far from their leaf on leaves of their own

(r19: partitions at 378.1 ps, the register tree delayed by two stages to
384.4 ps.) The scan enable tree came to 291 leaves and five levels of
branches; revision B's to 285 leaves.

Revision A
----------

Global routing had no overflow; setup -47.9 ps and hold -8.0 ps before
repair, -5.0 ps and +0.7 ps after. Detailed routing ended with 0 markers.
The ECO read the routed top at setup -26.1 ps at SS and hold -31.9 ps at FF,
and Vt swaps took setup to +12.4 ps. The hold misses are the policy
registers into the result registers, whose clock arrives through one delay
buffer that carries the whole feed from the repeater at (164.1, 132.8) to
the east edge at (428.3, 86.4)::

   22.62   50.12 ^ clock_repeater_1/Y (BUFx16f_ASAP7_75t_SL)
  192.07  242.19 ^ clock_results_delay_113118/Y (BUFx4_ASAP7_75t_L)
  ...
  -31.95   slack (VIOLATED)  g_policy[1].u_policy.e6_other_match[2]_reg to res0_pools[42]_reg/SI

The root's repeater stood halfway down the clk pin's column only, so the
result registers' branch ran 264 um east on one wire; r20's record found the
same feed at 213 ps. The ECO's hold repair changed 791 cells and 1,547 nets,
whose routing left 44 markers and then 97, so it would not have been kept;
the stage then stopped on a script error, because its script was edited
while it ran. The run went no further.

Revision B
----------

Global routing had no overflow; setup -87.5 ps before repair and -36.9 ps
after (the AXI read data registers, ``u_axil.xfer_rdata``), hold +9.1 ps.
Detailed routing ended with one marker, M5 spacing between
``s_axi_awaddr[9]`` and a VDD strap at (337.632, 179.019) beside its pin.
The ECO read setup -35.4 ps and hold -4.1 ps; Vt swaps took setup to
+15.1 ps; its repair of 7 cells routed with 2 markers and was not kept. The
final database read setup +15.1 ps and hold -4.1 ps at FF, 97.0%
utilization with fill.

Its pins were placed by the pin placer inside the same regions as revision
A's, and the AXI pins came out elsewhere: ``s_axi_awaddr[9]`` at x =
337.644 um against revision A's 338.700 um.

Decisions
---------

* The clk pin's branches get repeaters at most 90 um apart along their
  path, down the pin's column and then along the sink's row.
* Revision B places every pin from revision A's final DEF: north, south and
  west pins at the same coordinates, east pins at the same offset from the
  edge (``TOP_PIN_REFERENCE``). The project's pin comparison of r19's final
  DEF against revision B's new floorplan then read::

     compare_pins: north: 715 pins, 0 moved
     compare_pins: south: 576 pins, 0 moved
     compare_pins: west: 520 pins, 0 moved
     compare_pins: east: 284 pins, 0 out of order, 0 moved against the east edge
     compare_pins: PASS, every pin is where revision A puts it

* The ECO routes the router's last markers' nets again with keep-outs, and
  the ECO's own markers' nets once more when only markers stand in the way.
  On revision B's marker, whose pin lies under it, the nets were routed
  without a keep-out and left 3 markers; the ECO gives the wires back when
  that happens.

.. image:: images/rpc_top_b_r21.png

r02: placement of rpc_port
==========================

The partition was placed on a 158.1 by 75.6 um outline with the way SRAMs in
facing pairs along the north edge, the VLAN SRAM east of them, descriptor
pins on the west edge, result and table pins on the east edge, and clock,
reset and scan pins on the south edge. Scan flops were swapped in and
stitched into eight chains of 438 or 439 flops. Repair ran with SS and FF
loaded, at 8 threads.

.. image:: images/rpc_port_place.png
   :width: 600

The first placement at depth 32 missed by 43 ps on the path from
``desc_valid`` to ``desc_ready_reg``, where the ready register's next state
waits on the pin. Flat synthesis had also merged the four per-way key copies
into one register, which then drove all four compares across the SRAM row.
The flow now keeps the copies apart, and the placement converged at the
figures below.

.. code-block:: text

   ss   setup WNS     -8.9 ps TNS      -17.4 ps   hold WNS     12.0 ps
   ff   setup WNS     52.0 ps TNS        0.0 ps   hold WNS     -0.1 ps
   cells 15122 and taps 1781, cell area 2542.5 um2, utilization 49.2%
   vt L 34.8%  R 58.3%  SL 6.8%

Worst setup paths at SS:

.. code-block:: text

   desc_valid        -> desc_ready_reg          -8.92
   clearing_reg      -> tbl_rsp_data[10]_reg    -4.34
   clearing_reg      -> tbl_rsp_data[2]_reg     -4.13
   desc_data[25]     -> intake_data[25]_reg      0.89
   desc_ready_reg    -> desc_ready               3.47

The descriptor paths have only the 190 ps that the partition keeps from its
pins, so they stay the tightest. ``clearing_reg`` fans out to the read-back
multiplexer of every table and is a candidate for a register copy. Hold is
repaired later, after the tree. The utilization of 49.2% (placed cells,
taps and macros over the core) is below the 54% target, because the cell
count is below the plan's, so the outline is derived again at RTL freeze.

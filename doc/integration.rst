Integration notes
=================

You place the receive pool classifier as one hard block, ``rpc_top``, with its
four partitions inside. It takes descriptors from the four port parsers on the
west edge, returns results to the receive queue manager on the east edge, and
passes the host transmit bus from the north edge to the south edge. Two
revisions are delivered, which differ only in the position of the east edge.
The behaviour at the ports and the register map are given in *Interface of the
receive pool classifier*, and the port budgets in *Design of the receive pool
classifier*, section Budgets.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Port
     - Frequency
     - Relation
   * - ``clk``
     - 1.06 GHz
     - Core clock from the chip's clock generator.
   * - ``axi_clk``
     - 530 MHz
     - ``clk`` divided by two in the clock generator, with rising edges
       aligned with those of ``clk``. It drives the AXI4-Lite slave only.

The two clocks are synchronous, and the block times every transfer between
them by STA. You must therefore deliver both to the block's ports from one
source, with aligned rising edges and the same arrival. The insertion inside
the block is planned at most 350 ps at SS, and the Liberty views give its value for
each corner. In scan shift both clocks run at 10 ns.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 4 cycles
   * - ``axi_rst_n``
     - ``axi_clk``
     - 2 cycles

Both resets are active low and must be driven by registers on their own
clock. They are independent, so you can assert and release them in any order
or together. At power-up assert both. After ``rst_n`` is released, the block
clears its memories for 256 cycles of ``clk``. During that time it takes no
descriptor and answers every register access with SLVERR, so software can poll
``STATUS`` until the read returns OKAY. An ``axi_rst_n`` alone leaves traffic
and tables running.

After a core reset
------------------

A core reset empties every table and register, so the block drops every frame
until you program it again. ``STATUS[0]`` reads 1 to show this. The steps are:

1. Read ``STATUS`` until the response is OKAY, and check that bit 0 is set.
2. Write 1 to ``STATUS`` to clear bit 0.
3. Program ``UC_PROMISC``, ``MC_PROMISC``, ``BC_ACCEPT``, ``UNTAGGED_ACCEPT``
   and ``VLAN_PROMISC``. Note that an untagged frame reaches only the pools in
   ``UNTAGGED_ACCEPT``, which is zero after the reset.
4. Program each port's VLAN IDs and VLAN pool vectors, filter entries and
   overflow entries, then the multicast bins and the mirror rules.
5. Write each entry of a staged table as its lower word and then its upper
   word, and check that both responses are OKAY.

Read ``CAPABILITY`` for the overflow depth before you program overflow
entries. If ``STATUS[0]`` later reads 1 again, a core reset has taken place
and you must repeat these steps.

Address map
-----------

The slave decodes a 17-bit byte address, so it takes a 128 KB window, which
you map at a base aligned to 128 KB. Within the window each port has 16 KB at
0x4000 times the port number, and the shared registers are at 0x10000.
Addresses outside the registers of *Interface of the receive pool classifier*,
section Register map, are answered with SLVERR.

Pins and edges
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Ports
   * - West
     - ``desc0_*`` to ``desc3_*``, ordered north to south by port
   * - East
     - ``res0_*`` to ``res3_*``, the only pins that move in revision B
   * - North
     - ``htx_in_data``, ``htx_in_side``, clocks, resets and scan ports, with
       ``s_axi_*`` at the north-east
   * - South
     - ``htx_out_data``, ``htx_out_side``

The pass-through bus comes out two ``clk`` edges after it goes in. Its
registers have no reset, so it is undefined for two cycles after power-up.

The block routes signals on M1 to M7. Its supply straps run on M6 and M7 over
the whole die, and the chip's grid connects to the M7 straps.

Scan
----

The block has nine scan chains. Chains 0 to 7 are on ``clk`` and chain 8 is on
``axi_clk``, from ``scan_in[8:0]`` to ``scan_out[8:0]``. Hold ``scan_en`` at 1
to shift and at 0 in functional operation.

Partition instances
-------------------

``rpc_port`` is hardened once and placed four times, without a parameter
override.

.. list-table::
   :header-rows: 1

   * - Instance
     - Port
     - Position in the cluster
     - Orientation
   * - ``u_port0``
     - 0
     - north-west
     - R0
   * - ``u_port1``
     - 1
     - north-east
     - R0
   * - ``u_port2``
     - 2
     - south-west
     - MX
   * - ``u_port3``
     - 3
     - south-east
     - MX

Revision B
----------

Revision B, ``rpc_top_b``, moves the east edge west by 6% of the die width
(25.8 um for a 430 um die), to make room for the larger descriptor cache of the
receive queue manager. The north, south and west pins keep their coordinates.
The east pins keep their order and their offsets along the edge and move west
by the same 25.8 um. The partitions and every netlist are the same as in
revision A, so you can use revision A's timing budgets and behaviour for both.
Revision A keeps the full outline until the queue manager's floorplan is
approved.

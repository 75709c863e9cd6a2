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
source, with aligned rising edges and the same arrival. In scan shift both
clocks run at 10 ns.

The insertion delays below are the mean arrival at the registers,
measured on the routed layouts of runs r18 (partition) and r27 (top,
revision A), which the clean build of release 1.0 (r28) made again: the SS figure of the partition inside the top comes from the
project's clock report on the flat layout, every other figure from
sign-off at its corner. The top's insertion is planned at most 350 ps at
SS.

.. list-table::
   :header-rows: 1

   * - Clock and registers
     - SS
     - TT
     - FF
   * - ``clk``, the top's own registers
     - 335 ps
     - 265 ps
     - 229 ps
   * - ``clk``, each partition's registers from its ``clk`` pin
     - 177 ps
     -
     -
   * - ``clk``, each partition's registers from its ``clk`` pin, alone
     - 256 ps
     - 192 ps
     - 161 ps
   * - ``axi_clk``, the AXI slave's registers
     - 333 ps
     - 248 ps
     - 198 ps

On revision B (r27) the top's own ``clk`` registers come at 332, 261 and
225 ps, and the ``axi_clk`` registers at 340, 251 and 199 ps, at SS, TT
and FF.

The partition's figure alone is sign-off's, with the partition's own clock
port driven by a BUFx4 cell; inside the top its pin is driven by the
trunk's column buffer, which gives the lower figure. The partitions' clock
pins see 129 to 134 ps at SS from the top's ``clk`` port (132 to 137 ps
on revision B). The top's port registers lie within 28.6 ps of the mean
at every corner on revision A, and within 41.8 ps (at FF) on revision B.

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
descriptor and answers every access with SLVERR but a read of ``STATUS`` or
``CAPABILITY``, which is answered OKAY with ``STATUS[1]`` (clear busy) set.
An ``axi_rst_n`` alone leaves traffic and tables running.

After a core reset
------------------

A core reset empties every table and register, so the block drops every frame
until you program it again. ``STATUS[0]`` reads 1 to show this. The steps are:

1. Read ``STATUS`` until bit 1 reads 0, and check that bit 0 is set.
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

The table of every pin by edge, layer and offset follows, for both
revisions. It is generated from the final DEFs of run r27 by
``scripts/pin_table.py`` (``make doc-pins``), which wrote the same table as
from r22's and r26's; revision B's pins are revision A's with the east pins
moved with the edge, as the project's pin comparison checks on r27.

.. include:: pins.rst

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

Priority-tagged frames
----------------------

From release 1.1 a frame whose VLAN tag holds VLAN ID 0 is classified as an
untagged frame (*Interface of the receive pool classifier*, section
Classification). It reaches the pools in ``UNTAGGED_ACCEPT`` and matches no
VLAN mirror rule. The ports of ``rpc_top`` and the register map do not
change. At the partition boundary ``lkp_tagged`` is now low for such a
frame, while ``lkp_vid`` is 0 and ``lkp_vlan_pools`` can still carry the
vector of a VLAN ID entry that holds VLAN ID 0, so logic that reads these
pins must take the VLAN mask from ``lkp_tagged``. A VLAN ID entry or a VLAN
mirror rule that software writes with VLAN ID 0 has no effect on
classification. Give the pools that take priority-tagged frames in
``UNTAGGED_ACCEPT``.

Power and supply drop
---------------------

At the bench's workload, sign-off reads 38.3 mW for one partition (run r18)
and 201.0 mW for the whole block with its four partitions (run r27, on
either revision), at TT. The static drop inside the partition is 0.79% with its
own straps as ideal sources. For the whole block, with each partition's
power taken at its middle and the M7 straps as ideal sources, the drop is
1.43% (10.0 mV), within the limit of 1.5%.

Partition budgets
-----------------

The partition is timed alone against these budgets, counted from the mean
clock arrival at its registers. The top's paths to and from the partition
pins take the rest of the period.

.. list-table::
   :header-rows: 1

   * - Pins
     - Inside the partition
     - Outside
   * - ``desc_valid``, ``desc_data``
     - 190 ps
     - 753 ps
   * - ``desc_ready``
     - 189 ps
     - 754 ps
   * - every other pin, each with a register behind it
     - 377 ps (40%)
     - 566 ps (60%)

Timing views of the SRAMs
-------------------------

Both SRAMs (``fakeram_256x64`` and ``fakeregfile_64x64``) have a typical
view only, which every corner reads, so every path that starts or ends at
an SRAM is an estimate. The constraints give these cells 10% of derate in
place of the 5% that the standard cells get. In the partition this covers
the way reads into the compare and the VLAN pool reads; in the top it
covers the bitmap bank reads and writes.

Open items
----------

These items are open at the time of writing. Each one stands in the
project's pending list with its figure, or in the release notes.

* On both revisions some west ports meet their first buffer east of the
  west strip (57 on revision A, 68 on revision B, run r27); every west
  port is buffered in the top, and timing and slew meet on both.

Revision B
----------

Revision B, ``rpc_top_b``, moves the east edge west by 6% of the die width,
from 431.568 to 405.672 um (25.896 um), to make room for the larger
descriptor cache of the receive queue manager. The north, south and west pins
keep their coordinates. The east pins keep their order and their offsets
along the edge and move west by the same 25.896 um. The partitions, the RTL and the synthesised netlist are the same as in
revision A; the top is buffered and repaired again inside the narrower
outline, so its final netlist differs from revision A's in buffers and cell
sizes. You can use revision A's timing budgets and behaviour for both.
Revision B is signed off (run r27): sign-off finds setup +25.2 ps at SS
and hold +7.6 ps at FF, 201.0 mW at the bench's workload, and the
project's clock report the insertion of ``clk`` at 332.0 ps and of
``axi_clk`` at 340.0 ps at SS.
Revision A keeps the full outline until the queue manager's floorplan is
approved.

Interface of the receive pool classifier
========================================

The receive pool classifier takes one header descriptor a frame from each of
four port parsers and returns, for each descriptor, the set of virtual pools
that receive the frame and the pool that owns it. This page gives everything
that is seen at the ports of ``rpc_top`` and of the partition ``rpc_port``,
the register map, the table formats and the classification rules. You can
write a testbench or a driver from it alone.

All times are in cycles of ``clk`` unless stated otherwise. An edge is a
rising edge of ``clk``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``
     - in
     - Core clock, 1.06 GHz (0.943 ns).
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, ``clk`` divided by two (1.886 ns), rising edges aligned
       with rising edges of ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``. Minimum length 4 cycles
       of ``clk``.
   * - ``axi_rst_n``
     - in
     - AXI reset, active low, synchronous to ``axi_clk``. Minimum length 2
       cycles of ``axi_clk``.

The two resets are independent. The minimum lengths are derived in the plan
(see `Resets`_ below for what each one does).

Descriptor ports
----------------

Each port ``p`` (0 to 3) has a valid/ready input on the west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``descP_valid``
     - in
     - The parser offers a descriptor.
   * - ``descP_ready``
     - out
     - The port accepts a descriptor on an edge where ``descP_valid`` and
       ``descP_ready`` are both high.
   * - ``descP_data[127:0]``
     - in
     - The descriptor, stable while ``descP_valid`` is high and not accepted.

``descP_ready`` is a register output. It is low in the two cycles after an
accept, so a port accepts at most one descriptor every third cycle. It is
also low while the core is in reset, during the memory clear that follows a
core reset (256 cycles), and while the top asks the port to hold back
because its multicast queue is full (see `Multicast bank conflicts`_). It
never depends combinationally on ``descP_valid``. ``descP_valid`` may fall
before the descriptor is accepted, and the descriptor is then not taken.

Descriptor format
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - [127:80]
     - destination MAC
     - First octet in [127:120]. Bit 120 (the I/G bit of the first octet)
       marks a group address. All ones is broadcast.
   * - [79:32]
     - source MAC
     - Compared by source-MAC mirror rules.
   * - [31:28]
     - PCP and DEI
     - Not read. Priority is chosen by the queue manager, not by pool.
   * - [27:16]
     - VLAN ID
     - Matched against the VLAN table when the frame is tagged.
   * - [15:8]
     - parser status
     - Not read. The queue manager takes them from its own copy of the
       descriptor.
   * - [7:2]
     - source pool
     - The pool that sent a looped-back frame. Read only when bit 1 is set.
   * - [1]
     - loopback
     - The frame was looped back by the internal switch.
   * - [0]
     - tagged
     - The frame carries a VLAN tag. When clear, [31:16] are not read.

A MAC address aa:bb:cc:dd:ee:ff is held as the 48-bit value
0xaabbccddeeff, so the first octet is in the top bits.

Result ports
------------

Each port ``p`` has a result output on the east edge, without back-pressure.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``resP_valid``
     - out
     - A result is present for one cycle.
   * - ``resP_pools[63:0]``
     - out
     - Pool vector. Bit ``n`` set means pool ``n`` receives the frame. An
       empty vector tells the queue manager to drop the frame.
   * - ``resP_primary[5:0]``
     - out
     - The primary pool (see `Classification`_). Zero for an empty vector.

All three are register outputs. Results of a port leave in the order in
which its descriptors were accepted. A result leaves 8 cycles after its
descriptor is accepted (``resP_valid`` is high in the cycle after the eighth
edge that follows the accepting edge), and never more than 12 cycles after
it, unless several ports ask one multicast bank for distinct bins at the same
time (see `Multicast bank conflicts`_).

Transmit pass-through
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``htx_in_data[511:0]``, ``htx_in_side[63:0]``
     - in
     - Host transmit data and sideband, north edge.
   * - ``htx_out_data[511:0]``, ``htx_out_side[63:0]``
     - out
     - The same bits, two ``clk`` edges later, south edge.

The bus passes through two register stages on ``clk`` with no logic. The
registers have no reset, so the output is undefined for two cycles after
power-up.

AXI4-Lite slave
---------------

The register port is an AXI4-Lite slave on ``axi_clk`` with a 17-bit byte
address and 32-bit data. ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` are
ignored.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[16:0]``
     - in, out, in
     - Write address.
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - Write data.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - Write response.
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[16:0]``
     - in, out, in
     - Read address.
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     - out, in, out, out
     - Read data.

The slave can take a read and a write at the same edge. It carries out one
access at a time, a write before a read taken at the same edge, and answers
them in that order.
Every access that is taken gets exactly one response, OKAY (0) or SLVERR (2).
An access answered with SLVERR changes nothing, and a read answered with
SLVERR returns zero data.

An access gets SLVERR when:

- its address is not in the register map (this includes overflow entries at
  or above the overflow depth);
- it is a write whose ``s_axi_wstrb`` is not 4'b1111;
- the core is in reset when the access is taken, or it is clearing its
  memories and the access is not a read of ``STATUS`` or ``CAPABILITY``;
- it is an upper-word write of a table entry that does not match the staged
  lower word (see `Table writes`_);
- it is a write to a read-only register.

Register map
------------

Addresses are byte addresses. Each port has a window of 16 KB at
0x4000 * p, and the shared registers are in the window at 0x10000. The shared window
runs from 0x10000 to 0x1FFFF. Addresses outside the ranges below are
unmapped.

.. list-table:: Per-port window (base 0x4000 * p)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x0000 + 8 * i
     - filter entry ``i`` (0 to 1023)
     - staged
     - `Filter and overflow entry`_; way ``i[9:8]``, set ``i[7:0]``
   * - 0x2000 + 8 * i
     - overflow entry ``i`` (below the overflow depth)
     - staged
     - `Filter and overflow entry`_
   * - 0x2200 + 8 * i
     - VLAN pool vector ``i`` (0 to 63)
     - staged
     - 64-bit pool vector of VLAN entry ``i``
   * - 0x2400 + 4 * i
     - VLAN ID ``i`` (0 to 63)
     - read/write
     - [31] valid, [11:0] VLAN ID, other bits read as zero

.. list-table:: Shared window (base 0x10000)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x0000 + 8 * b
     - multicast bin ``b`` (0 to 1023)
     - staged
     - 64-bit pool vector; bank ``b[9:8]``, row ``b[7:0]``
   * - 0x2000
     - ``UC_PROMISC``
     - read/write, two words
     - pools that take every unicast frame
   * - 0x2008
     - ``MC_PROMISC``
     - read/write, two words
     - pools that take every multicast frame
   * - 0x2010
     - ``BC_ACCEPT``
     - read/write, two words
     - pools that take broadcast frames
   * - 0x2018
     - ``UNTAGGED_ACCEPT``
     - read/write, two words
     - pools that take untagged frames
   * - 0x2020
     - ``VLAN_PROMISC``
     - read/write, two words
     - pools that take tagged frames of any VLAN
   * - 0x2100 + 16 * r
     - ``MIRROR_CTRL`` of rule ``r`` (0 to 3)
     - read/write
     - [31] enable, [13:8] destination pool, [1:0] kind
   * - 0x2104 + 16 * r
     - ``MIRROR_MATCH``
     - read/write
     - [21:16] pool, [11:0] VLAN ID
   * - 0x2108 + 16 * r
     - ``MIRROR_MAC_LO``
     - read/write
     - source MAC [31:0]
   * - 0x210C + 16 * r
     - ``MIRROR_MAC_HI``
     - read/write
     - source MAC [47:32] in [15:0]
   * - 0x2200
     - ``STATUS``
     - [0] write 1 to clear, [1] read-only
     - [0] tables lost, [1] clear busy
   * - 0x2204
     - ``CAPABILITY``
     - read-only
     - [5:0] overflow depth

A register of two words keeps pools 31 to 0 in the word at the offset and
pools 63 to 32 in the word at offset + 4. Each word is written on its own.
Register bits that are not listed read as zero and ignore writes. All
registers and tables are zero after the clear, except ``STATUS[0]``, which is
set.

Table formats
-------------

Filter and overflow entry
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:56]
     - zero; written bits are dropped
   * - [55]
     - VLAN bypass: the entry's pool takes the frame whatever its VLAN
       membership
   * - [54]
     - valid
   * - [53:48]
     - pool
   * - [47:0]
     - MAC address

The lower word holds bits [31:0] and the upper word bits [63:32].

Table writes
~~~~~~~~~~~~

A staged table (filter, overflow, VLAN pool vector, multicast bin) is
written whole, because its single-port SRAMs have no write mask. You write
the lower word first. It is kept in one staging register in the core, with
the table and entry that it was written for, and the write is answered OKAY.
You then write the upper word of the same entry, which commits the whole
entry in one step and clears the staging register. A later lower-word write
replaces the staged word. An upper-word write gets SLVERR and commits
nothing if no lower word is staged or if the staged word belongs to another
table or entry. Such a refused write leaves the staged word in place. A core reset empties the staging register, and an AXI reset
leaves it as it is. Writes to other registers leave it as it is.

Reading either word of an entry reads the whole entry from its table and
returns that word. Reads do not use the staging register.

Classification
--------------

Each result is computed from the descriptor, the port's tables and the
shared tables. The unicast filter, the overflow bucket and the VLAN table are
the port's own. The multicast bitmap, the pool flags and the mirror rules are
shared by all ports.

1. The frame is **broadcast** if the destination MAC is all ones, **multicast**
   if bit 40 of the destination MAC is set and it is not broadcast, and
   **unicast** otherwise.
2. **Unicast filter.** The set index is the XOR of the six octets of the
   destination MAC. Entry ``way * 256 + set`` of each of the four ways is read,
   and a way hits if its entry is valid and its MAC equals the destination
   MAC. The overflow bucket is searched in parallel, and an overflow entry
   hits on the same rule. If several entries hit, the lowest way wins, then
   the lowest overflow entry, and a way hit wins over an overflow hit. The
   filter is consulted for unicast frames only.
3. **Multicast bitmap.** The bin is
   ``mac[9:0] ^ mac[19:10] ^ mac[29:20] ^ mac[39:30] ^ {2'b00, mac[47:40]}``
   of the destination MAC, and its row is a 64-bit pool vector. The bitmap is
   read for multicast frames only.
4. **Address vector** ``A``:

   - unicast: the hit entry's pool, if any, OR ``UC_PROMISC``;
   - multicast: the bin's row OR ``MC_PROMISC``;
   - broadcast: ``BC_ACCEPT``.
5. **VLAN mask** ``M``. A frame is tagged for classification when its
   tagged flag is set and its VLAN ID is not 0. VLAN ID 0 is the null VLAN
   ID of IEEE 802.1Q, so a frame whose tag holds it is priority-tagged,
   belongs to no VLAN and is classified as an untagged frame. For a tagged
   frame the VLAN ID is compared with the 64 VLAN ID entries, and the lowest
   valid entry that matches gives its pool vector. ``M`` is that vector (zero
   without a match) OR ``VLAN_PROMISC``. For an untagged or priority-tagged
   frame ``M`` is ``UNTAGGED_ACCEPT``, so the vector of a VLAN ID entry never
   enters it, even for an entry that holds VLAN ID 0. If a unicast hit entry
   has VLAN bypass set, its pool is added to ``M``. This is the rule of
   release 1.1. Release 1.0 took a priority-tagged frame as a tagged frame
   of VLAN 0, whose ``M`` was the vector of a valid entry holding VLAN ID 0
   OR ``VLAN_PROMISC``.
6. The vector is ``A & M``.
7. **Loopback pruning.** If the loopback flag is set, the source pool's bit is
   cleared.
8. **Mirror rules.** Each enabled rule adds its destination pool when it
   matches. Kind 0 matches when the vector after step 7 holds the rule's
   pool. Kind 1 matches a frame that is tagged as step 5 defines and whose
   VLAN ID equals the rule's, so a kind-1 rule with VLAN ID 0 never matches
   (in release 1.0 it matched priority-tagged frames). Kind 2 matches when
   the source MAC equals the rule's. Kinds 0 and 2 do not read the rule's
   VLAN ID, and a rule of either kind written with VLAN ID 0 matches as
   stated. Kind 3 never matches. Mirror copies are added after pruning, so
   a rule can deliver a looped-back frame to its source pool.
9. **Primary pool.** It is the hit entry's pool for a unicast hit whose bit is
   set in the final vector, and otherwise the lowest pool in the final vector
   (zero for an empty vector).

Timing of table contents
------------------------

A lookup reads each table at one edge: the filter ways one edge after the
accept (E1), the overflow bucket and the VLAN ID entries at E1, the VLAN pool
vector at E2, and the multicast row when its bank serves the bin (E3 without
a wait). It reads the shared flag words (``UC_PROMISC``, ``MC_PROMISC``,
``BC_ACCEPT``, ``UNTAGGED_ACCEPT`` and ``VLAN_PROMISC``) at E6. It reads each
mirror rule's ``MIRROR_MAC_LO``, ``MIRROR_MAC_HI`` and the VLAN ID of its
``MIRROR_MATCH`` at E5, when the lookup enters the policy's buffer, and its
``MIRROR_CTRL`` and the pool of its ``MIRROR_MATCH`` at E7, when the final
vector is formed. A lookup that waits in the buffer, for its own row or behind
a multicast lookup, reaches E6 and E7 later by its wait. Each register is used
whole as it stood at its edge, and a rule uses only the field of
``MIRROR_MATCH`` that its kind compares. A write takes effect before its
response is presented, so a descriptor accepted after the response sees it.

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - Requests
     - Outcome
   * - Lookup and commit of the same filter way entry
     - The commit takes an SRAM cycle that no lookup uses. A lookup sees the
       whole old or the whole new entry, by which reaches the SRAM first.
   * - Lookup and commit of the same overflow entry or VLAN ID entry
     - The compare registers the entry's pool and flags with its hit at E1.
       A commit that lands at an edge before the lookup's E1 edge is seen by
       it, and one that lands at E1 or later is not. Never a mix of the two.
   * - Lookup read and table write of one VLAN pool vector
     - The SRAM has a read and a write port. A read and a write of one word
       in the same cycle return the old word.
   * - Two ports on one multicast bin
     - One bank read answers every request for that bin that is waiting, and
       a repeat request is answered from the bank's last-row register.
   * - Two ports on distinct bins of one bank
     - The bank's round-robin arbiter serves one bin a cycle.
   * - Bitmap write and a lookup of that bin
     - The write takes a bank cycle that no lookup claims, or the next cycle
       after it has waited 16. It clears the bank's last-row register if that
       holds the bin. A lookup served before the write or in the same
       cycle sees the old row, one served after it the new one. A bitmap
       read takes its bank cycle in the same way.
   * - Lookup and a write of a flag word or a mirror rule register
     - The lookup uses the whole old or the whole new value, at the edge
       given above for that register. A write that lands at an edge before
       that edge is seen by the lookup, and one that lands at that edge or
       later is not.
   * - Register access and a reset or the clear
     - Answered with SLVERR; nothing changes.

Multicast bank conflicts
------------------------

Requests from all ports queue in front of the banks. While a port's queue
cannot take every request still in flight, the top holds that port's
``descP_ready`` low. With one multicast group on all ports, in step or not,
every port keeps one descriptor every third cycle and every result leaves
within 8 cycles. Distinct bins of one bank requested by several ports at once
are served one a cycle, so each result waits for the requests ahead of it.
In the worst case, four ports on four distinct bins of one bank in step,
each port accepts one descriptor every 4 cycles on average and every result
leaves within 19 cycles of its accept. The bound allows for two requests of
the same port ahead in its queue, three grants to other ports before each,
and one forced table write. The testbench case ``mc_worst``, which ends the
``mc_conflict`` run, checks this bound. It drives four ports in step on each
bank in turn, first with one bin for each port and then with two bins that
each port alternates, so that no request is answered from the last-row
register, while bitmap writes to rows of the same bank wait until they are
forced. The case fails if any result leaves more than 19 cycles after its
accept, or if no bitmap write was held back by the lookups.

Resets
------

A core reset (``rst_n``) stops every port, empties the pipelines of both
levels, clears every SRAM and flop table (256 cycles after the reset ends),
empties the staging register and sets ``STATUS[0]``. While the core is in
reset or clearing, every port holds ``descP_ready`` low and no result is
produced. The reset reaches the ports through registers: a port can still
accept a descriptor at the first three edges at which ``rst_n`` is low, and
``descP_ready`` is low from the fourth such edge until the clear ends. The
logic behind the port enters reset at that fourth edge, so no descriptor is
accepted while it is in reset. A descriptor accepted at one of those three
edges gets no result, and a result still in flight when ``rst_n`` falls may
be lost, but no result leaves wrong or out of order. Every port can accept a
descriptor again from the 260th edge after the first edge at which ``rst_n``
is high.

Every register access is answered with SLVERR while the core is in reset,
and every access but a read of ``STATUS`` or ``CAPABILITY`` while it is
clearing. An access that the core completed before its reset took effect can
still be answered OKAY, up to the third edge after ``rst_n`` first falls, and
the clear then undoes it. Every other access under way completes with SLVERR.

An AXI reset (``axi_rst_n``) resets the AXI4-Lite slave alone. From the first
``axi_clk`` edge at which ``axi_rst_n`` is low, the slave drives its valid and
ready outputs low. No transfer takes place at an edge at which ``axi_rst_n``
is low. Traffic, tables and ``STATUS`` are untouched. An access that was
handed to the core before the AXI reset completes there, and its response is
dropped. A write whose response an AXI reset drops may or may not have taken
effect, so read the resource back. After the AXI reset ends, the slave keeps
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low until the core
has finished that access.

Partition ``rpc_port``
----------------------

Each ``u_portP`` holds one port's filter, overflow bucket and VLAN table. Its
boundary is registered on both sides, except ``desc_valid`` and ``desc_data``,
which go straight to the intake register, and ``desc_ready``, which comes
straight from it.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and reset from the top's reset register.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - Eight scan chains.
   * - ``desc_valid``, ``desc_ready``, ``desc_data[127:0]``
     - in, out, in
     - Descriptor, as at the top.
   * - ``mc_valid``, ``mc_bin[9:0]``
     - out
     - Multicast request, registered at E1, for multicast frames only.
   * - ``mc_stall``
     - in
     - The top's queue for this port is full: ``desc_ready`` falls at the
       second edge after ``mc_stall`` rises.
   * - ``lkp_valid``
     - out
     - Lookup result, registered at E4, one for every accepted descriptor.
   * - ``lkp_kind[1:0]``
     - out
     - 0 unicast, 1 multicast, 2 broadcast.
   * - ``lkp_hit``, ``lkp_pool[5:0]``, ``lkp_bypass``
     - out
     - Unicast hit, its pool and its VLAN bypass flag.
   * - ``lkp_tagged``, ``lkp_vid[11:0]``
     - out
     - The frame is tagged for classification (step 5 of `Classification`_),
       and the VLAN ID of the descriptor. In release 1.1 ``lkp_tagged`` is
       low for a priority-tagged frame, whose ``lkp_vid`` is 0. In release
       1.0 it was the descriptor's tagged flag.
   * - ``lkp_vlan_pools[63:0]``
     - out
     - Vector of the lowest valid VLAN ID entry that matches the descriptor's
       VLAN ID when its tagged flag is set, and zero otherwise. A
       priority-tagged frame can match an entry that holds VLAN ID 0, so the
       vector can be nonzero while ``lkp_tagged`` is low. The top uses it only
       while ``lkp_tagged`` is high.
   * - ``lkp_loopback``, ``lkp_src_pool[5:0]``
     - out
     - Loopback flag and source pool.
   * - ``lkp_smac[47:0]``
     - out
     - Source MAC.
   * - ``tbl_req_valid``
     - in
     - Table access, one cycle; the next comes only after its response.
   * - ``tbl_req_write``, ``tbl_req_table[1:0]``, ``tbl_req_index[9:0]``,
       ``tbl_req_data[63:0]``
     - in
     - Write or read, table (0 filter, 1 overflow, 2 VLAN pool vector,
       3 VLAN ID), entry and whole entry.
   * - ``tbl_rsp_valid``, ``tbl_rsp_data[63:0]``
     - out
     - Response, one cycle: the entry read, or zero for a write.
   * - ``tbl_rsp_busy``
     - out
     - The partition is in reset or clearing its tables.

A VLAN ID entry is carried on ``tbl_req_data`` and ``tbl_rsp_data`` as
[31] valid and [11:0] VLAN ID. An index beyond a table's size is never sent.

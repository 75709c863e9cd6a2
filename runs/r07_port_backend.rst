r07: rpc_port back end, first run
=================================

This run takes the placed partition through the clock tree and global
routing into detailed routing, on the way to fill, extraction, the GDS and
the hand-off views. Two runs decided something: the first clock tree and the
first global route.

Clock tree
----------

The first tree put every SRAM clock pin on the nearest leaf of the register
tree. Each SRAM sits at the north edge, up to 47 um from that leaf, and its
clock pin loads 25 fF, so the pins saw up to 167 ps of slew and arrived 40
to 70 ps after the registers. Each SRAM clock pin now gets a BUFx8 of its
own beside the pin, fed by the branch that feeds the nearest leaf buffer, so
the macro is a sibling of that leaf.

The first tree also left the descriptor inputs 42 ps short at the slow
corner. The inputs keep 190 ps inside the partition, and the tree's latency
with its 5% derate takes about 35 ps of that, while placement had already
spent the rest::

  desc_valid -> input3365 (x 1.2) -> _26682_, _26683_, _26684_ (x 66) -> desc_ready_reg (x 21.6)
  desc_data[26] -> input3289 (x 1.2) -> _16136_ (x 127) -> intake_data[26]_reg (x 127)

The desc_ready gates sat between the stall register on the east edge and
the reset pin, and the VID bits of the intake register sat beside the VLAN
match, 125 um from their pins. Before the tree is built, every register on a
descriptor input path with under 40 ps of slack now moves to within 30 um of
the west pins when its own paths keep 60 ps, and the cells of the path move
to the register (58 paths, 19 registers moved).

Global route
------------

The platform's adjustment of 0.25 on M2 to M5 did not converge::

  M2    227324   102327   45.01%   7 /  1 / 4855
  M4    236276   107040   45.30%   7 /  2 / 7807
  [INFO GRT-0102] Start extra iteration 35/50

The SRAM LEFs block M1 to M4 over the whole macro, so the north half has
no horizontal track outside the compare channels, and the overflow lay in
edges of zero capacity over ways 1 to 3 and the VLAN pool. The router
converged at 0.10 in 7 rounds with M2 at 40% and M4 at 39% overall, and
at 0 in 6 rounds. The run uses 0.10.

Figures
-------

======================  =========  =========  =========  ========  =====  ===========
stage                   WNS SS     TNS SS     hold FF    overflow  DRC    utilization
======================  =========  =========  =========  ========  =====  ===========
placement               -8.9 ps    -17.4 ps   -0.1 ps    -         -      49.2%
first tree              -42.5 ps   -76.5 ps   6.3 ps     -         -      51.6%
tree, intake moved      4.9 ps     0.0 ps     1.2 ps     -         -      51.5%
global route, 0.25      -          -          -          14,693    -      -
global route, 0.10      -23.9 ps   -81.8 ps   -6.3 ps    0         -      51.8%
======================  =========  =========  =========  ========  =====  ===========

What failed or went unchecked
-----------------------------

The worst paths at global route are in the RTL:

- ``clearing_reg`` to ``tbl_rsp_data[*]_reg`` (-23.9 ps) runs through
  ``start = pending & ~clearing & granted`` in ``rtl/rpc_port_tables.sv``
  into the read-back selection of every table, a net of 30 loads after a
  fanout of 24.
- ``dmac[*]_reg`` to ``overflow_pool[*]_reg`` (-18.9 ps) is the compare of
  all 32 overflow entries on 48 bits and the pool select of the match, in
  one cycle, in ``rtl/rpc_overflow.sv``.

At global route the worst clock pin slew at the slow corner is 79.7 ps (at
``tbl_rsp_data[57]_reg/CLK``), over the 60 ps that the tree was built to.
The check at the typical corner is left to sign-off.

Detailed route
--------------

Detailed routing fell from 17,609 violations after the first round to 23
after round 17 and stayed at 23 through round 21, at up to 20 GB, so the run
was stopped before it wrote a database. The violations lay in the band under
ways 1 and 2 and under way 3 and the VLAN SRAM, where all east-west wiring of
the north half runs, because the SRAMs block M1 to M4. Route settings cannot
cure that. The floorplan needs a channel between ways 1 and 2, or less
east-west demand under the SRAMs (every way's 64 read bits now run to one
read-back multiplexer). The router now stops after 25 rounds and saves a
result with violations as ``5_route_markers.odb`` for an ECO, which is not
written yet. The final stage, the GDS, the views from the final database and
the sign-off run were not reached.

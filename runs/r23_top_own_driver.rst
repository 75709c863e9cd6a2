r23: both revisions with far flops on copies of their own clock driver
=======================================================================

This run lays out both revisions again from their clock tree stage, side by
side on seven threads each, on r18's partition views, with commit
``6a3bc29``: a flop that stands far from its clock leaf gets a copy of its
own driver, so that it keeps its clock gate. It was stopped in detailed
routing on both revisions, because what it showed at global route changed
the global-route stage and revision B's scan chains. Nothing of it was
signed off.

Clock tree and global route
---------------------------

The clock tree stage hung 16 flops of revision A and 7 of revision B on
copies of their own driver, among them the policy's gated mirror registers
that r22 had hung behind another clock gate. Global routing had no overflow
on either revision.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - setup at SS after global route
     - -23.2 ps
     - -24.7 ps
   * - hold at FF after global route
     - +9.4 ps
     - +13.2 ps
   * - far flops on copies of their own driver
     - 16
     - 7

Slow edges at the partition inputs
----------------------------------

The partition's Liberty views give each input a scalar setup and hold
constraint, taken at an ideal edge (``rpc_port_ss.lib``, ``desc_data[5]``:
setup ``-92.9`` ps, hold ``114.2`` ps, no slew index), and no slew limit. Neither
the top's repair nor its sign-off can therefore see a slow edge at a
partition pin; flat timing does. r22's flat setup miss on revision B
(``desc3_data[5]`` into ``u_port3``, -45.9 ps) is one: its last top net is one
wire of 53.6 fF and 7.2 kOhm (summed from r22's SPEF), and the partition's
input hold buffer behind the pin took 310.7 ps.

Read on r23's global-route database of revision A, with its global-route
parasitics: of the 872 signal inputs of the four partitions, 595 arrive
slower than 100 ps and the slowest at 707 ps (``u_port0/scan_in[1]``);
``u_port2/tbl_req_data[29]`` takes 654 ps and ``u_port3/desc_data[26]`` 548 ps.

The longest of these wires have one cause in the flow. ``keep_in_west_strip``
followed each west port's whole buffer path and put every buffer on it into
the west strip's EXCLUSIVE region, so that the repeaters of ports 1 and 3,
which run east to ``u_port1`` and ``u_port3``, were all legalized into the strip:
in r22's revision B, ``wire12439`` stands at 1.9 um and ``wire12438`` at 0.2 um,
and the latter drives the whole wire to ``u_port3``.

Fixes (commit ``649d1e6``):

* ``keep_in_west_strip`` takes only buffers within 20 um of the strip and
  follows a path no further than the first buffer that is not.
* The global-route stage gives every partition input slower than 100 ps a
  BUFx4 just outside the partition's edge at its pin, in each of its repair
  rounds, ahead of ``repair_design``, which then mends the slew at the
  buffer's input. On r23's global-route database this put 595 buffers in
  and left the slowest partition input at 84 ps (placement estimate, after
  legalization with at most 2.2 um of displacement).

``insert_buffer`` stopped the session twice on the way: without
``-buffer_name`` while naming the buffer, and with a location before the
detailed placer had run in the session (``dpl::Opendp::pointOffMacro``).
Buffers made directly in the database stopped ``repair_design`` on
EST-0104 (inconsistent parasitics state), also after a full global route.
The stage now runs ``detailed_placement`` once on the tree stage's legal
placement (0.0 um of displacement) and then names each buffer.

Revision B's scan chains
------------------------

r22's ``frozen`` check failed on revision B's logic at 4,754 cells, and the
first cells it names are scan flops whose SI input differs from revision
A's (``_65498_``: SI from ``_00106_`` in revision B, from ``_02324_`` in revision A).
Each revision stitched its chains by its own placement. The global placement
stage now writes each chain's order beside its database
(``3_1_global_chains.txt``), and revision B takes revision A's order
(``TOP_SCAN_REFERENCE``, commit ``6f8dc1c``). Checked on revision A's
``3_1_global.odb``:

* a reference with one flop renamed stops the stitch:
  ``scan: flop x_u_bridge.staged_lower\[19\]_reg of chain 3 in the chain
  order is not a scan flop of this clock, or is named twice``;
* revision A's own order stitches, and the order written again equals it;
* revision A's global placement, run again with the new stage, wrote the
  the same order byte for byte as the one traced from its database, and
  the same database, so that its placement stage was not redone.

The ECO's neighbours
--------------------

r22's ECO left 16 shorts on M2, each between a held net and a new hold
buffer's net, and routing the markers' nets again stopped on DRT-0218
(guides not connected to the design) on the held nets. Incremental global
routing writes guides back for every net, also for those that it did not
route, and a held net's guides then missed its pins. Nets to be routed
again now get guides of their own first: each is disconnected from one pin
and connected again, which makes the global router route it.

Tried on r22's routed revision A with two threads: routing every net within
0.5 um of the 265 new and resized cells with them (2,170 more nets, 2,699
in all) left 4,076, 1,346 and 1,301 markers after the router's first three
rounds, and the trial was stopped there. The ECO now routes the touched
nets alone first, as before, and only if markers are left routes them
again together with the nets within 0.5 um of each marker, with new guides.

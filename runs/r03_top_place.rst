r03: placement of rpc_top
=========================

The top was placed on a 431.6 by 179.3 um die (2.41:1) with the four
partitions as hardened blocks, read from views written from the placed
partition of r02. The cluster channels are 11.7 um and 10.8 um, the east
strip of revision B starts at 405.7 um and holds only standard cells, and the
two bank columns face each other across the crossbar.

.. image:: images/rpc_top_place.png
   :width: 600

.. code-block:: text

   ss   setup WNS     -1.7 ps TNS       -2.2 ps   hold WNS     28.6 ps
   ff   setup WNS    302.4 ps TNS        0.0 ps   hold WNS      0.6 ps
   cells 35640 and taps 6456, cell area 4976.6 um2
   synthesis 37069 cells (24279 logic, 6734 buffers, 6019 flops) against the planned 16000

Worst endpoints at SS: ``u_axil.xfer_rdata[19]_reg`` (-1.70),
``g_policy[2].u_policy.e6_vector[27]_reg`` (-0.47), and the bitmap queues'
counters and pointers (+0.4 to +6). The multicast request path of review R5
is registered in the top as planned: from ``u_port0/mc_bin[9]`` to
``g_queue[0].u_queue.input_bin[9]_reg`` the slack is +663 ps, and from that
register into bank 1's address pins +27.7 ps. ``desc1_ready`` and
``desc3_ready`` meet their 380 ps budget with +287 and +272 ps.

The partition views come from a placed partition without a clock tree, so
OpenSTA subtracts the partition's 178 ps clock path from every output arc.
Paths that start in a partition read up to 178 ps optimistic here, and the
figures must be read again on views from the routed partition. The top's cell
count is more than twice the estimate: each policy holds about 4,300 generic
cells, most of them in the mirror rules and their 48-bit source-MAC compares.

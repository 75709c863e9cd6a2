r01: first synthesis of rpc_port
================================

The partition was synthesized flat with Yosys at the SS corner, with the
overflow bucket at the plan's 16 entries, from commit 1facced's RTL.

.. code-block:: text

   logic           7022
   buffer          1642
   tie              104
   flop            2467
   clock_gate        80
   macro              5
   total          11315

The count is half of the planned 22,000 cells. Each overflow entry costs
about 280 mapped cells, so even the largest accepted depth cannot reach the
estimate. ``OVERFLOW_DEPTH`` was set to 32, the value nearest 22,000, in
commit 0ba53a2. The partition then synthesized to 15,478 cells (9,665 logic,
2,106 buffers, 104 ties, 3,507 flops, 96 clock gates, 18.4% SLVT), which r02
places. No logic was added to make up the difference.

r08: top clock trees on development views
==========================================

The top's clock trees were built on ``3_place.odb`` of ``rpc_top`` (35,551
standard cells, SS setup WNS +0.4 ps, FF hold +0.6 ps with ideal clocks)
with the partition's views of its placed database. Each run below is one
``flow/rpc_top/cts.tcl`` (or its tree half) in ``build/t/top``, eight threads.

Run 1, stock tree on the placed views
-------------------------------------

::

   [INFO CTS-0011]  Clock net "clk" for macros has 30 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 433 delay buffers
   ss   setup WNS  -1979.1 ps TNS  -208747.4 ps   hold WNS  -2238.5 ps

The placed partition has no tree, so its view gives the clock pin 756 fF
(the whole unbuffered clock net) and a max_clock_tree_path of 178 ps (SS)
and 0 ps (min), while its data arcs count from an ideal clock. The tree
builder clustered the four partition pins on one macro-tree leaf, which
then took 2.2 ns at SS, and balanced the register tree to it with 433
delay buffers, so the register tree reached 3.3 ns.

Fix for development only: a copy of the views in ``build/t/views_dev``
with the clock pin at 2 fF and the clock-tree arcs at 0, which agrees with
the ideal-clock arcs. Nothing was committed from it. The real fix is the
partition's final views, whose tree is built.

Run 2, development views, stock tree
------------------------------------

::

   cts: axi_clk delayed by 16 stages of 22.9 ps to 497.4 ps, clk at 455.1 ps
   ss   setup WNS    -45.8 ps TNS     -763.1 ps   hold WNS   -139.6 ps TNS   -79808.7 ps
   [ERROR RSZ-0060] Max buffer count reached.

axi_clk (161 flops) came out at 90 ps against 455 ps for clk, and the two
are timed together, so the AXI tree is now delayed at its root by a chain
of BUFx4 until its flops meet the mean of the core flops. Hold repair then
ran out of buffers (8,686) on ``htx_in`` to ``u_htx.stage1_*``. The 576
stage-1 flops form one line along the north edge, and the tree builder
hung them on leaves spanning up to 150 um behind repair buffers
(``wire11570``, 53 ps of wire), so they came about 100 ps late.

Runs 3 and 4, the pass-through stages apart
-------------------------------------------

Putting each stage behind a buffer of its own and letting the tree builder
balance it like a gated branch gave a mean of 587 ps, a skew of 134 ps and
ports up to 81 ps from the mean. Building binary trees along the lines and
naming the other trees with ``-clk_nets`` left the gated branches
unbalanced (skew 240 ps). Neither was kept.

Run 5, kept
-----------

The stage flops are taken off the clock before the tree builder runs, the
tree builder builds the rest (partitions, gates, core flops), and each
stage then gets a binary tree along its line (2 halves, 4 quarters, 24
leaves of 24 flops) fed from the clock port through a delay chain trimmed
to the mean of the core flops, measured again after legalization.

::

   cts: clock_stage1_buffer/A delayed by 5 stages of 25.4 ps, its flops at 427.0 ps for 437.9 ps
   cts: clock_stage2_buffer/A delayed by 3 stages of 25.4 ps, its flops at 430.9 ps for 437.9 ps
   cts: clkbuf_0_axi_clk/A delayed by 14 stages of 25.5 ps, its flops at 448.3 ps for 437.9 ps
   [INFO RSZ-0032] Inserted 2994 hold buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - TNS SS (ps)
     - hold FF (ps)
     - cells
     - clk mean / skew SS (ps)
     - port registers from the mean SS (ps)
   * - 3_place (ideal clocks)
     - +0.4
     - 0
     - +0.6
     - 35,551
     - n/a
     - n/a
   * - run 2 before repair
     - -45.8
     - -763
     - -119.9
     - 35.6k
     - 455 / 161
     - 68
   * - run 3 before repair
     - -63.6
     - -1,217
     - -120.6
     - 35.7k
     - 587 / 134
     - 81
   * - run 5 before repair
     - -31.3
     - -832
     - -79.0
     - 35.7k
     - 428 / 112
     - 42
   * - run 5 after repair
     - +6.4
     - 0
     - +14.2
     - 39,843
     - 427 / 111
     - 43

In run 5 each stage line lies within 3 ps, the banks within 27 ps of the
core mean, and axi_clk within 11 ps. The run took 3 min 17 s.

Unchecked: the skew that remains is in the core tree (399 to 470 ps near
the banks, 499 ps west of the vertical channel), and the partitions'
registers could not be placed against the top's, because the development
views carry no insertion delay. Every figure here must be taken again on
the partition's final views.

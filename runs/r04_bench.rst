r04: the top testbench on the RTL
=================================

The self-checking testbench was run through ``signoff run
signoff/rpc_top.toml --only lock,design,bench``. Its first runs on the
integrated RTL failed in ``reset_axi``:

.. code-block:: text

   BENCH FAIL reset_axi: response valid during the AXI reset (cycle 2369)
   BENCH FAIL reset_axi: 6 mismatches

The AXI4-Lite slave took its reset from the top's reset register, so an
access that completed on the first edge of an AXI reset still showed
``s_axi_bvalid`` or ``s_axi_rvalid`` high at the second edge. The slave now
takes ``axi_rst_n`` from its pin. The same runs found that the directed cases
had been written for an overflow depth of 16, and the model now takes the
depth from the RTL package.

After the fix every run passes:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 49 s
   figures: bench_sustained_interval_cycles=3 bench_latency_max_cycles=8

Release 1.0
===========

This page gives the figures of each level and revision against the
specification (*Specification of the receive pool classifier*), the items
that stand open in ``signoff/pending`` with their reasons, and the known
limits of the figures. Each figure names the run that made it; the runs are
recorded in ``runs/``.

Status
------

Release 1.0 is not declared. ``rpc_port`` and revision A of ``rpc_top``
pass sign-off in release runs; revision B, ``rpc_top_b``, is open on two
items, the hand-off views are not built, and ``make signoff`` has not been
run from a clean checkout.

Levels and revisions
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Layout run
     - ``signoff run``
     - ``signoff run --release``
   * - ``rpc_port``
     - r18
     - SIGNOFF PASS, 29 checks (r18)
     - SIGNOFF PASS, 29 checks (r26, at commit ``70d6065``)
   * - ``rpc_top`` (revision A)
     - r26
     - SIGNOFF FAIL on ``record`` alone, against r25's figures; 30 checks passed (r26, commit ``70d6065``)
     - SIGNOFF PASS, 31 checks (r26, with ``runs/signoff.csv`` of commit ``9f5b5b5``)
   * - ``rpc_top_b`` (revision B)
     - r26
     - SIGNOFF OPEN, 29 checks passed; clocks and electrical open (r26, run with ``--record``)
     - not run: two items are open, which the release bars fail

Figures against the specification
---------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``rpc_port`` (r18)
     - ``rpc_top`` (r26)
     - ``rpc_top_b`` (r26)
   * - Clock
     - 1.06 GHz (943 ps)
     - met
     - met
     - met
   * - Setup at SS, TT, FF
     - no negative slack
     - +4.6 ps at SS
     - +25.7, +181.1, +243.4 ps
     - +25.1, +184.2, +245.8 ps
   * - Hold at SS, TT, FF
     - no negative slack
     - +6.5 ps at FF
     - +12.0, +18.1, +2.4 ps
     - +7.7, +10.5, +7.5 ps
   * - Slew
     - 320 ps
     - met
     - met
     - 21 pins of one net, worst 342.3 ps at SS
   * - Static IR drop
     - 1.5%
     - 0.79%
     - 1.43% (10.0 mV)
     - 1.43% (10.0 mV)
   * - Power at the bench's workload, TT
     -
     - 38.3 mW
     - 200.7 mW
     - 201.0 mW
   * - Top clock insertion at SS
     - at most 350 ps
     -
     - 332.1 ps (``clk``), 332.7 ps (``axi_clk``)
     - 332.2 ps (``clk``); ``axi_clk`` 356.7 ps in the project's clock report
   * - Partition clock insertion from its pin, SS
     - at most 200 ps
     - 177 ps in the top
     - 177.4 to 177.6 ps
     - 177.4 to 177.7 ps
   * - Outline
     - at most 11,431 um2 (partition), 77,372 um2 (A), 72,729 um2 (B)
     - 11,430.7 um2
     - 77,371.5 um2
     - 72,728.9 um2
   * - Cell area
     -
     - 3,005.2 um2
     - 6,038.8 um2
     - 6,128.4 um2
   * - SLVT share
     - at most 25%
     - 13.6%
     - 8.7%
     - 8.5%
   * - DRC, LVS, routing
     - clean
     - clean
     - clean, 0 markers
     - clean, 0 markers

Open items
----------

Each item below stands in ``signoff/pending`` with its figure.

* ``rpc_top_b`` clocks: ``core_rst_n_reg`` 48.9 ps from the mean at SS
  against the limit of 47.15 ps; its own clock leaf hangs on a
  max-length repair buffer of the clock net over a 34.5 fF wire.
* ``rpc_top_b`` electrical: one routed net of 64 loads (60 fF) from a
  BUFx5, 21 pins at up to 342.3 ps at SS; two ECO repairs of it did not
  route clean.
* The project's clock report on revision B: ``axi_clk`` at 356.7 ps at SS
  against the plan's 350 ps, and the register above.
* The project's floorplan check: west ports that meet their first buffer
  east of the west strip (83 on revision A and 98 on revision B at
  placement).
* Not a pending row, but open for the release: the hand-off views and
  their manifest (``make handoff``), and ``make signoff`` from a clean
  checkout, which would also redo the partition from its repair stage,
  whose ECO library has changed since r18.

Known limits
------------

* Both SRAMs, ``fakeram_256x64`` and ``fakeregfile_64x64``, have a typical
  timing view only, which every corner reads, so every path that starts
  or ends at an SRAM is an estimate; their power is what their Liberty
  states, so power and IR drop are estimates too.
* The kit has one set of extraction rules, so the slow and the fast
  corner read the same parasitics.
* The kit has no LVS deck: sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device. It has no antenna rules.
* Sign-off's DRC runs the deck on a sample of the die's windows (159 of
  792 on revision A), drawn by its seed.
* Activity for power comes from a simulation without cell delays, so
  glitch power is left out.
* The partition's timing views in the top are Liberty views with scalar
  pin constraints at an ideal edge; flat timing (``make check-flat-timing``)
  is the figure of record for paths that cross the boundary.

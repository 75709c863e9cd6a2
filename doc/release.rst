Release 1.0
===========

This page gives the figures of each level and revision against the
specification (*Specification of the receive pool classifier*), the items
that stand open in ``signoff/pending`` with their reasons, and the known
limits of the figures. Each figure names the run that made it; the runs are
recorded in ``runs/``.

Status
------

Release 1.0 is not declared. ``rpc_port`` and both revisions of
``rpc_top`` pass sign-off, in release runs too, and the hand-off views are
built, but ``make
signoff`` has not been run from a clean checkout with an empty build
folder: the tops were rebuilt from synthesis by the committed flow (r27),
the partition only from its repair stage.

Levels and revisions
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Layout run
     - ``signoff run``
     - ``signoff run --release``
   * - ``rpc_port``
     - r18 (its repair, marker and final stages run again in r27, the same layout)
     - SIGNOFF PASS, 29 checks (r18)
     - SIGNOFF PASS, 29 checks (r26, at commit ``70d6065``)
   * - ``rpc_top`` (revision A)
     - r27
     - SIGNOFF PASS, 30 checks (r27, run with ``--record``)
     - SIGNOFF PASS, 31 checks (r27, with the ``runs/signoff.csv`` of commit ``b4bc4b9``)
   * - ``rpc_top_b`` (revision B)
     - r27
     - SIGNOFF PASS, 31 checks (r27, run with ``--record``)
     - SIGNOFF PASS, 32 checks (r27, with the ``runs/signoff.csv`` of commit ``b4bc4b9``)

Figures against the specification
---------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``rpc_port`` (r18)
     - ``rpc_top`` (r27)
     - ``rpc_top_b`` (r27)
   * - Clock
     - 1.06 GHz (943 ps)
     - met
     - met
     - met
   * - Setup at SS, TT, FF
     - no negative slack
     - +4.6 ps at SS
     - +25.2, +186.0, +240.0 ps
     - +25.2, +180.6, +241.1 ps
   * - Hold at SS, TT, FF
     - no negative slack
     - +6.5 ps at FF
     - +17.3, +20.7, +7.6 ps
     - +10.3, +16.9, +7.6 ps
   * - Flat timing, setup at SS, hold at FF
     - no negative slack
     -
     - +24.9 ps, +3.4 ps
     - +24.9 ps, +3.3 ps
   * - Slew
     - 320 ps
     - met
     - met, slowest 262.4 ps
     - met, slowest 300.5 ps
   * - Static IR drop
     - 1.5%
     - 0.79%
     - 1.43% (10.0 mV)
     - 1.43% (10.0 mV)
   * - Power at the bench's workload, TT
     -
     - 38.3 mW
     - 201.0 mW
     - 201.0 mW
   * - Top clock insertion at SS
     - at most 350 ps
     -
     - 334.9 ps (``clk``), 332.8 ps (``axi_clk``)
     - 332.0 ps (``clk``), 340.0 ps (``axi_clk``)
   * - Port registers from the mean, worst corner
     - at most 47.15 ps
     - 32.8 ps
     - 28.6 ps (SS)
     - 41.8 ps (FF)
   * - Partition clock insertion from its pin, SS
     - at most 200 ps
     - 177 ps in the top
     - 177.4 to 177.6 ps
     - 177.5 to 177.6 ps
   * - Outline
     - at most 11,431 um2 (partition), 77,372 um2 (A), 72,729 um2 (B)
     - 11,430.7 um2
     - 77,371.5 um2
     - 72,728.9 um2
   * - Cell area
     -
     - 3,005.2 um2
     - 6,106.3 um2
     - 6,167.4 um2
   * - SLVT share
     - at most 25%
     - 13.6%
     - 8.6%
     - 8.6%
   * - DRC, LVS, routing
     - clean
     - clean
     - clean, 0 markers
     - clean, 0 markers

Open items
----------

Each item below stands in ``signoff/pending`` with its figure, or is
named here as open for the release.

* The project's floorplan check: west ports that meet their first buffer
  east of the west strip (83 on revision A and 98 on revision B at
  placement, 57 and 68 on the final databases).
* Open for the release, not a pending row: ``make signoff`` from a clean
  checkout with an empty build folder. r27 reran the partition from its
  repair stage alone; its earlier stages, at the pinned thread count, may
  not give r18's layout again, and the partition would then need its
  sign-off again.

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

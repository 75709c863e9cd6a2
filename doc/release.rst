Releases
========

This page gives, for each release, the figures of each level and revision
against the specification (*Specification of the receive pool classifier*),
the items that stand open in ``signoff/pending`` with their reasons, and the
known limits of the figures. Each figure names the run that made it; the
runs are recorded in ``runs/``.

@@RELEASE_1_1@@

Release 1.0
-----------

Status
~~~~~~

Release 1.0 is declared. ``make -j2 signoff`` from a clean checkout of
commit ``ac7c959``, with an empty build folder (run r28), rebuilt the
partition and both revisions of the top from their RTL and signed each
one off, and ``signoff run --release`` passes on each level and revision
of that build. r28's layouts equal the ones that r18 (the partition) and
r27 (both tops) made, stage for stage; their GDS files differ in the
dates of their headers alone. The figures below name the run that first
read them; r28 read the same.

Levels and revisions
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Layout run
     - ``signoff run``
     - ``signoff run --release``
   * - ``rpc_port``
     - r18, rebuilt equal in r28
     - SIGNOFF PASS, 29 checks (r18; r28)
     - SIGNOFF PASS, 29 checks (r26; r28)
   * - ``rpc_top`` (revision A)
     - r27, rebuilt equal in r28
     - SIGNOFF PASS, 30 checks (r27, with ``--record``); 31 checks (r28)
     - SIGNOFF PASS, 31 checks (r27, with ``--record``); 31 checks (r28)
   * - ``rpc_top_b`` (revision B)
     - r27, rebuilt equal in r28
     - SIGNOFF PASS, 31 checks (r27, with ``--record``); 32 checks (r28)
     - SIGNOFF PASS, 32 checks (r27; r28)

An earlier version of this table gave revision A's release run of r28 as 32
checks. r28's record gives 31, which agrees with the rule that the release
runs of this project show: a release run counts the same checks as a plain
run without ``--record`` (the release 1.1 partition's plain run with
``--record`` passed 30 checks with ``record`` not applicable, and its
release run 31; revision B's plain and release runs of r28 both passed 32).

Figures against the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~

The item below stands in ``signoff/pending`` with its figure.

* The project's floorplan check: west ports that meet their first buffer
  east of the west strip (83 on revision A and 98 on revision B at
  placement, 57 and 68 on the final databases). Every west port is
  buffered, and timing and slew meet on both revisions.

Nothing else is open for the release.

Known limits
~~~~~~~~~~~~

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

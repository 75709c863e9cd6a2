r37: release 1.2 layout stage on both tops
==========================================

``make eco12-rpc_top`` and ``make eco12-rpc_top_b`` ran side by side in the
build of r34 (releases 1.0 and 1.1 from a clean checkout of ``2a278f2``),
with the tree brought to the commit named in each attempt; no stage of
release 1.0 or 1.1 was run again (their stamps were unchanged). Each layout
run took about 16 GB through its first routing pass, with 7 threads. No
attempt wrote a database: the stage writes one only once its routing is
clean.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Routing of the change
     - Result
   * - 1 (``ea5c972``)
     - first pass of 10 rounds over the 1,205 touched nets of revision A
       (1,247 of B), every other net held; second pass over the marked nets
       of the change alone, around keep-outs over the markers
     - A: 3,082 markers after the first round, 16 after the tenth; the
       second pass left 22. Stopped, with B in its first pass.
   * - 2 (first pass of 64 rounds)
     - as 1
     - A: 8 markers at the 13th round, then between 5 and 15 to the 27th.
       Stopped.
   * - 3 (``9aeed2a``)
     - first pass of 20 rounds; second pass over the touched nets and the
       signal nets within 0.5 um of a marker, with guides from incremental
       global routing, as the release 1.0 repair does
     - A: 8 markers after the first pass, 432 nets near them; the router
       stopped at once on 294 nets whose guides it found unconnected to
       their pins (DRT-0218). Stopped, with B in its first pass.
   * - 4
     - as 3, with guides for the second pass made as boxes over each net's
       pins, two gcells around, on M2 to M7, and a pin-layer guide over each
       pin's gcell (``box_guides``)
     - A: the same 8 markers after the first pass; the router accepted the
       guides of all but one net (one DRT-0218, 13 pins reported uncovered)
       and was killed by the kernel for lack of memory at 44 GB, routing
       1,637 nets at once. B stopped in its first pass to make room.
   * - 5 (revision A alone, by hand, in a folder outside the build)
     - as 4, with no new cell placed west of the partitions' east edge plus
       7 um (x 324.1 um)
     - A: first pass 2,919, 483, 319, 39, 20, 19, 19 markers, then 3 from
       the eighth round to the twentieth, none in the channel mouth: two M2
       shorts beside new cells under held M2 wires (x 338.2 um, y 131.9 um)
       and one at x 331.2 um, y 77.6 um. Stopped before its second pass,
       which was that of attempt 4.
   * - 6 (``918b60e``)
     - the keep-out of 5; a second pass over the nets of the markers and
       every signal net within 0.5 um of one, with box guides, every other
       net held, the first pass's too
     - A: the first pass as attempt 5 (the same 3 markers); the second pass
       gave 101 nets box guides, the router reported 53 of their pins
       uncovered (DRT-0215) and one net's guides unconnected (DRT-0218), and
       it was killed by the kernel at 49 GB. B, in its first pass, was
       stopped beside it to give it memory.

Every marker of attempts 1 to 3 on revision A lay in the mouth of the
channel between ``u_port1`` and ``u_port3`` (x 320.5 to 321.6 um, y 84.9 to
94.2 um, beside the partitions' east edge at x 317.1 um) but one at x 337.4
um. The nets in them are the outputs of the source-MAC compare cells of
policy unit 3, which stand in that mouth and which the change's new match
logic reads, and nets of other cells beside them.

``box_guides`` was tried alone on release 1.1's revision A database, by
hand: 150 nets with a pin in that mouth, their guides made so and their
wires routed again with every other net held, were accepted by the router
without DRT-0218 and came to 5 markers in 10 rounds (2,100 after the first);
60 such nets held and released first, as the first pass does to its
neighbours, were accepted too (19 markers after 3 rounds). Neither test was
meant to route clean: release 1.1's own nets of that mouth, routed again
alone, do not clear in 10 rounds either.

The scan shift simulation (``scripts/scan_shift.py``) of release 1.1's
revision A, run in this build as a measure of its time, passed in 23
minutes (9 chains, 6,019 flops). r36's shift simulation of an edited
netlist, stopped at 20 minutes, had not been given that long.

What the runs show
------------------

- The channel-mouth markers came from placement: new cells were put on free
  sites inside the channel (x 314.8 to 318.4 um), and their wires ran back
  east through the mouth. The keep-out moved every such marker away.
- The 3 markers left by the first pass with the keep-out lie beside new
  cells placed under three M1 or M2 wire shapes of other nets: the cell at
  x 338.1, y 131.8 um (1.7 um from its pins' centroid, the cost of each
  shape being 5 um of distance) and the cells at x 331.0 um, y 77.5 um. Of
  the 544 new cells of revision A, 204 stand under one or more such shapes,
  and the others of them routed clean.
- A second pass with box guides stopped the router twice on memory (44 and
  49 GB, 1,637 and 101 nets) and each time with some pins that it found
  uncovered, which the tests alone on the release 1.1 database did not
  show. Its cause was not found in this run.

Not done: the stage does not save its database between placement and
routing, so each attempt ran its 25 to 30 minutes of placement again. No
layout, picture, sign-off or check of release 1.2 exists yet.

r33: release 1.0's layouts from a clean checkout, with the tie step
===================================================================

This run builds release 1.0's layouts and hand-off from a fresh clone of
commit ``f32f888`` (the flow of ``d5cb17d``), in an empty build folder,
with an empty HOME and the Makefile's pinned thread counts:
``make tool-versions``, then ``make -j3 -k final-rpc_port final-rpc_top
final-rpc_top_b``, then ``make -j3 handoff``. It started at 05:29 and ended
at 07:26 (UTC), 1 h 57 min, with exit status 0. It runs no sign-off: each level's
sign-off reads these files, and r28 (partition, revision B) and r32
(revision A) signed off files equal to them.

The placement stage's tie step (``3_place_mirror_ties.log``):

.. code-block:: text

   rpc_top:    mirror ties: 2 cells mirrored to release 1.0's orientation, 0 already so
   rpc_top_b:  mirror ties: 2 cells mirrored to release 1.0's orientation, 0 already so

So in this run both revisions' placement scripts gave their pair the other
way from release 1.0, revision B's too (in r31's clean build and in r32,
revision B's came out as release 1.0's), and the step set both back.

Against release 1.0's hand-off manifest
(``scripts/compare_build.py manifest doc/handoff_manifest.tsv
build/handoff``), all 23 checksummed views are equal: the LEF, Liberty at
SS, TT and FF, netlist, DEF and SDC of the partition and of both revisions
(``compare: every file equal``). The GDS files have the manifest's sizes
(34,569,496, 150,854,366 and 141,055,988 bytes), and record by record,
apart from the dated headers, they equal r31's (partition, revision B:
3,852,336 and 14,990,199 records) and r32's (revision A: 15,828,689
records); revision A's SPEF equals r32's apart from its ``*DATE`` line.
Each stage database of revision A equals r32's (placement, tree, global
route, final) and of revision B r31's; the partition's final database
equals r31's. Both tops' pictures equal ``images/rpc_top_r27.png`` and
``images/rpc_top_b_r27.png`` byte for byte.

This is release 1.0 as released, from a clean checkout, on this machine.
Not run here: the sign-off runs, the project's checks and release 1.1's
stages; ``make signoff`` would run them on these same files, whose sign-off
is r28's (partition, revision B) and r32's (revision A), and release 1.1's
r31's (partition, revision B) and r32's (revision A).

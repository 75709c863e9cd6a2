r40: release 1.2 layouts of both revisions routed clean and repaired
===================================================================

This run went on in r39's build folder (a clean clone of ``568e753``,
brought to ``51cb996``; the host kept ``/var/cache``, so the folder and
its stage databases were there), in a fresh clone of the landed commit
linked to it. ``make eco12-rpc_top`` and ``make eco12-rpc_top_b`` resumed
from the saved stages: each stage's stamp hashes its inputs, so r39's
placement of revision A was kept, and revision B's placement, whose run
had stopped with the session, ran again. The rest of r39's
``make -j3 signoff`` (its second step on) was resumed by hand in the same
folder, at nice 19, with the same make targets as the Makefile's steps.

Routing of revision A
---------------------

Pass 0 (``5_eco12``, 2,203 s) left 4 markers after 20 rounds. Pass 1 moved
the 12 new cells within 1 um of them and routed 36 nets again: 1 marker
left. Passes 2 and 3 found no new cell within 1 um of that marker and
routed its one routed net again on the same guides, and each left the
same marker:

.. code-block:: text

   violation type: Short
       srcs: net:_04106_ net:_05990_
       bbox = (364.2880, 84.0210) - (364.3200, 84.3950) on Layer M7

``_05990_`` (``g_policy[0].u_policy.mirror_kind[5]``, which the edits give
eight new loads) ran on the M7 track at x 364.304 um, where the held net
``_04106_`` jogs from x 364.624 to 364.304 um for 0.32 um on its way north;
the same marker stood among the 4 of pass 0. The stage stopped after its
three marker passes.

Change (``6a8c10c``): a marker with no new cell within 1 um of it gives
every signal net in it, the held one too, new guides (the pins of each are
marked for the incremental global route that the pass runs anyway), and
they are routed again together; four marker passes, as many as the make
rule runs. ``_04106_`` is thus routed again although the edits do not touch
it, and counts among the nets routed again. Pass 3 run again from its saved
database with the change: 2 nets routed again, 0 markers, no other wire
changed; routing 4,356 s in all.

Since the change touches only the marker pass, which placement does not
run, revision A's placement was not run again: its stamp and the routing
stage's were written again by make and the placed database given a newer
date, and pass 3 ran by hand (``FLOW_ECO_PASS=3``, 7 threads, as the make
rule runs it). This layout is therefore not the one that a build from a
clean checkout makes: there the same marker, already in pass 0's report
with no new cell beside it, would take the change in pass 1. Revision B's
stages ran with the changes from its pass 1 and its repair round 1 on,
where they first act, so its layout is the one that the committed flow
makes.

Timing repair of revision A
---------------------------

Round 0 read 32 setup endpoints through the change and no hold miss. The
resizer (on the change's nets) started at -135.5 ps at SS, on policy 2's
``entry[2][87]``, and estimated +10.2 ps after 16 slew buffers, 12 size-ups
and 42 Vt changes (r38 on the earlier edits: -141.7 ps). Of the existing
cells, 4 took another Vt in place and none moved. Its routing (70 nets)
left no marker.

Round 1 read 5 setup endpoints (-35.8 ps by the resizer, on policy 0's
``entry[0][88]``) and repaired them by three Vt changes in place, which
leave every wire as it was. The router then stopped on a route of no net
(DRT-0626, ``Guide loading failed``) and the stage with it. Change
(``0da5f8e``): a round of Vt changes alone routes nothing. Round 1 ran
again by hand from its saved database; round 2 read no miss and wrote the
final reports.

.. code-block:: text

   cells added: 562 ... cells removed: 138 ... fill cells removed: 2811
   nets routed again: 1224
   router markers: 0
   other wires changed: 0
   repairs: round 0: 32 setup endpoints, 16 cells added, 7 moved to a larger
     master, 5 grown on their sites; ... 70 nets routed again; round 1:
     5 setup endpoints, 0 cells added, ... 0 nets routed again
   cells given another Vt in place: 34 (_58170_, _58247_, _58344_, _61404_,
     eco12_p0_e0s0_0, ...)
   worst through the change, func mode: setup 10.2 ps at SS, hold 13.0 ps at FF
   worst through the change, shift mode: setup 9067.2 ps at SS, hold 13.0 ps at FF
     func  into g_policy[0].u_policy (1051 registers)   26.0 / 13.2   10.6 / 13.0
     func  into g_policy[2].u_policy (499 registers)    25.2 / 13.6   10.2 / 13.0
   misses left: 0
   run time: 2110 s placing, 4356 s routing, 2228 s timing and repairing in 3 rounds

(``reports/eco_summary.txt``; the policy rows give SS setup / FF hold
before and after the change.) The stage's own count of cells added (562)
leaves out the 16 renamed registers that the sign-off's frozen check
counts.

.. image:: images/rpc_top_eco12_r40.png

.. image:: images/rpc_top_eco12_region_r40.png

Revision B
----------

Placement (``5_eco12_placed``, 3,343 s): the edits' 478 cells and 80
registers on fill, 184 / 158 / 160 / 81 under 0 / 1 / 2 / 3 or more M1/M2
wire shapes of other nets. Routing: pass 0 (1,250 nets) left 3 markers;
pass 1, already with the change above, moved the 4 new cells beside them
and gave new guides to the 4 nets of the markers with no new cell beside
them (``_04003_``, ``_26728_``, ``_27803_``, ``net7778``): 19 nets routed
again, 0 markers; 4,219 s in all. Repair round 0 read 52 setup endpoints;
the resizer started at -224.7 ps (policy 2's ``entry[1][88]``) and
estimated +10.9 ps; its routing (72 nets) left no marker. Round 1 read 6
setup endpoints and routed 11 nets.

Frozen tables and goals
-----------------------

Both release 1.2 configurations keep placement, clock tree, pins and
outline of release 1.1's final DEF. ``frozen.except`` names what the edits
rename, add and remove: the E6 registers renamed from ``e6_other_match`` to
``e6_vlan_match``, the new ``e6_smac_match`` registers and bits 86 to 89 of
each policy buffer entry (patterns), and the 138 removed cells of each
revision (names, as the edits script writes them). On revision A's placed
change the check passed with it (placement: 154 changes allowed, clock
tree: 112), and on its final database too. Its figures on the final
database, which are now the goals of ``signoff/rpc_top_eco12.toml``:

.. code-block:: text

   cells_added 578, cells_removed 154, cells_resized 7, cells_moved 0, nets_rerouted 1224

Releases 1.0 and 1.1 in this build
----------------------------------

.. code-block:: text

   SIGNOFF PASS rpc_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS rpc_top_b: 32 passed; not applicable: antenna, rebuilt
   check_floorplan: rpc_top: west strip buffers: FAIL (83)

Weaknesses
----------

- Revision A's routing and repair stages were resumed by hand from saved
  databases after each change, with stamps written again by make. A clean
  build would route its stuck marker's nets in pass 1 instead of pass 3,
  so its revision A would differ from this one; no clean build of release
  1.2 has run.
- A marker with no new cell beside it routes a held net again, so the
  change rewires one net (revision A) and up to four (revision B) that the
  edits do not touch; the goals count them.
- The repair gives existing cells SLVT masters (4 on revision A).

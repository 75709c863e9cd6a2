r41: the release 1.2 repair stage checks slew and routing as sign-off does; rebuild on a replaced host
=====================================================================================================

This run started on a replaced host (15 cores, 48 GB) with an empty
``/var/cache``: r39/r40's build folder, which held every release 1.0, 1.1
and 1.2 database, was gone. A fresh clone of commit ``9b96164`` was linked
to an empty build folder and built with the make targets that
``make signoff``'s steps name, with an empty HOME and the Makefile's pinned
thread counts, from 15:29 (UTC): ``make tool-versions``, then
``make -j3 -k eco-rpc_top eco-rpc_top_b synth-rpc_top_eco12``. Two of
those targets did not start: revision B's release 1.0 database has no rule
in a make that lays out revision A (``make signoff`` builds it in its own
step, ``final-rpc_top_b``), and the patched synthesis reads the release
1.1 partition's views, which that make had not yet written. Both were
started by hand at 17:10 (``make final-rpc_top_b && make eco-rpc_top_b``,
``make synth-rpc_top_eco12``), about 90 minutes after revision B could
have started. The clone was brought forward to commit ``c62e294`` (the
change below) before any release 1.2 layout stage ran; no input of a
release 1.0 or 1.1 stage differs between the two commits.

A CI run of commit ``260b9a5`` (``.ci/run`` on a fresh clone, empty
HOME) ran beside both revisions' release 1.0 detailed routes from 18:42 and
passed ("ci: every step passed", 19:23); the kernel's out-of-memory killer
stopped revision A's detailed route at 19:16 (18.8 GB resident; revision
B's route held about 18 GB). Revision A's routing stage started again at
19:26 from its global-routed database. Two detailed routes of the top and
any other large run do not fit in 48 GB.

Release 1.0 and 1.1 on this host
--------------------------------

The partition's final netlist has the checksum of release 1.0's hand-off
manifest (``0585ed82...``), and its release 1.1 netlist that of release
1.1's manifest (``9d21533d...``).

.. code-block:: text

   SIGNOFF PASS rpc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpc_port_eco: 31 passed; not applicable: antenna, rebuilt, levels

Where the rebuild stood at landing (20:20)
------------------------------------------

Both revisions were in their release 1.0 detailed route: revision A in
its second attempt, round 0 left 17,770 violations as in the first attempt;
revision B at its fourth round (18,049, 3,500, 2,742 violations after the
first three), with about 20 GB resident each. No top reached release 1.1
or any release 1.2 stage, and no top was signed off in this run. The
stages stop with the session. By r34 (5 h 43 min for releases 1.0 and 1.1
with their sign-off) and r40 (about 2.5 h of release 1.2 stages for each
revision, before its sign-off), the whole chain takes more than eight hours
on this kind of host.

What the repair stage did not check
-----------------------------------

r40's revision B was routed and timed clean by the release 1.2 stages, and
its release sign-off then failed ``electrical`` (5 pins 2.4 to 2.6 ps over
the 320 ps slew limit at SS) and ``routing`` (an M2 end-of-line keep-out
and a spacing fault between ``clknet_leaf_173_clk_regs`` and
``scan_en_leaf_100_net`` at x 328.311, y 21.816 um). r40's databases were
lost with the host, so neither fault could be traced on them in this run.
What the stage left unread is plain from its scripts:

- its timing reads the paths through the change (into and out of each new
  register, through each pin that the edits name) and never a pin's slew;
  ``repair_design`` runs only in a round that repairs setup, on the
  placement estimate of the change's wires, with no margin, and r40's
  revision B took 19 slew buffers from it;
- every net that a round does not route is held as fixed special wiring
  while the router runs, and the router checks no fixed shape against
  another; the stage's last look at the wires (the mending round) searched
  M1, V1 and M2 for overlaps with new cells, not spacing between wires.

Change (``c62e294``, ``flow/rpc_top/eco12.tcl`` and
``flow/rpc_top/eco12_blind.tcl``):

- Every round reads every pin of the top against the slew limit (320 ps,
  the cells' ``default_max_transition``) at SS on the extracted wires, in
  both modes. A pin over 310 ps on a net that the change routed, or over
  320 ps on any net, is a miss: its net's loads slower than 280 ps move to
  a new ``BUFx4`` placed on fill as the edits' cells are, which the round
  routes with the rest. A slow pin on a clock net is a miss that the stage
  does not repair, and the stage stops if a slow pin is left. The worst
  slew slack that the timer reads against each pin's own limit must agree
  with the pins read, or the stage stops. On the partition's routed
  database (``5_route``, global-route estimates, a 100 ps bar for the
  test), the pins read and ``report_check_types -max_slew`` gave the same
  worst pin, ``_20046_/B`` at 345.8 ps.
- Once the blind spots are mended and the result timed, the router's
  checker (``drt::check_drc``) reads the change with every wire as it
  stands: windows of 8 by 8 checker tiles that hold a wire of a net the
  change routed or a new cell, a row of adjacent windows at a time. Its
  markers go to the next round's marker pass, which routes their nets
  again together.
- The checker also reports markers on the lines between its tiles, and
  those lie on every seventh line of the global-routing grid whatever box
  it is given. On the partition's routed database (``5_route``), a check
  of the whole die gave 301 markers; 300 lay within 60 nm of such a line
  (on boxes from the origin, from 1.995 um and from 1 um, the same 113 of a
  60 um square), and the one that did not, a Metal Spacing marker between
  an SRAM and ``net4856`` at x 37.187, y 47.136 um, is the router's own last
  marker of that stage (``5_route_drc.rpt``). The stage leaves out markers
  within 60 nm of a tile line and counts them: on that database the stage's
  procedure kept exactly the router's marker (168 s, 15 windows, all
  17,977 nets).
- The stage's make rule allows 13 sessions (was 9), for the rounds that
  check and the marker passes that may follow.

Weaknesses
----------

- A real marker within 60 nm of a checker tile line is left out with the
  tile-edge markers; about 3% of the area along each axis lies so.
- Neither of r40's revision B faults has been traced to its nets: whether
  the slow pins' nets or the two nets of the M2 fault are among the nets
  that the mending round routed again is not known.
- The slew buffer goes between the driver and the slow loads where the
  edits' placement puts a cell with those pins, within 20 um of that
  point; a buffer placed beside the slow loads would see their slow edge
  at its own input. The next round's reading would show it.

r36: first layout run of release 1.2 on both tops (stopped)
===========================================================

``scripts/eco12_edits.py`` ran on dumps of r34's release 1.1 final
databases of both revisions. Every named register of each edited netlist
has the next state of the patched RTL's synthesis over 8,192 simulated
cycles (5,721 registers, 1,792 of them in the policy's buffer and its E6 to
E8 stages; 354 that read a register left unnamed by synthesis are left to
the sign-off's proof):

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells added
     - Registers added
     - Registers renamed
     - Cells removed
     - Pins moved
   * - A
     - 464
     - 80
     - 16
     - 138
     - 16
   * - B
     - 475
     - 80
     - 16
     - 138
     - 16

On an earlier global-route database of revision A, the edited netlist had
every one of its 6,099 scan flops on a chain (``scripts/scan_shift.py``,
structure; its shift simulation did not end within 20 minutes and was
stopped). The first version of the edits had moved a hold buffer of chain 7
with the functional loads of an old register, which broke the chain; the
script now keeps a load on the scan path when every pin that it reaches
through buffers and inverters is a scan input.

The layout stage (``flow/rpc_top/eco12.tcl``) then ran on both revisions
side by side, by hand with the commands of the make rules and the build's
release 1.0 and 1.1 folders taken from r34. Both placed every new cell on
fill sites (median 8.1 um from the pins' centroid on revision A, at most
25.2 um) and were killed for lack of memory in their detailed routing
(exit status 137), with 488 and 3,533 violations at 40% of the first round,
while a third session and two sign-off runs shared the host. No release 1.2
database, sign-off or check exists yet.

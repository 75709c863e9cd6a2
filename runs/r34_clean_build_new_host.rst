r34: make signoff of releases 1.0 and 1.1 from a clean checkout on a new host
=============================================================================

``make -j3 signoff`` ran on a fresh clone of commit ``2a278f2`` with an empty
build folder and an empty HOME, on a new host of the same kind (15 cores,
48 GB), from 20:06 to 01:49 (5 h 43 min). The release 1.1 partition ECO, the
release 1.1 tops and the partition's release 1.1 sign-off were started by
hand in the same build folder beside the earlier steps, with the same make
targets that the run's fourth step names, so that the release 1.2 work could
start from them; the fourth step then found them built.

.. code-block:: text

   SIGNOFF PASS rpc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpc_top_b: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS rpc_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS rpc_port_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rpc_top_b_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS rpc_top_eco: 32 passed; not applicable: antenna, rebuilt

The exit status was 2, from the floorplan check's west strip row alone
(``check-floorplan-b``, and 57 and 68 on the release 1.1 tops), as in r28
and r31. The build was not compared with the hand-off manifests in this
run, and its release runs were not started.

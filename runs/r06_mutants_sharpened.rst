r06: mutants after the sharpened bench
======================================

The survivors of r05 were answered with new tests in the ``registers``,
``mc_conflict``, ``workload`` and ``mc_random`` runs, written from the
specification. The RTL did not change.

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants, before
     - All mutants, after
     - Control mutants, after
     - Coverage (lines, branches)
   * - rpc_top
     - 25 of 30
     - 29 of 30
     - 20 of 20
     - 99.7%, 99.7%
   * - rpc_port
     - 26 of 30
     - 30 of 30
     - 16 of 20
     - 100%, 100%

The one uncovered top branch is the ``default`` arm of the AXI slave's phase
``case``, which no input reaches. The eleven runs take 10.8 s together.

The survivors left change nothing at the top's ports. Two only add reads of a
VLAN pool vector that no output uses, which the sign-off command's own
analysis did not finish on this design. One changes ``lkp_tagged`` only while
``lkp_valid`` is low, one raises the partition's hit for group frames, which
the policy ignores by frame kind, and one delays a table access by a cycle
without changing what a lookup sees.

A second draw (``--seed 2``) at the top catches 25 of 30 and would fail the
bar. Its survivors need more pressure on one multicast bank than the runs
apply (the queue's stall margin, the bank arbiter's turn, the policy buffer
when full), so that weakness stays listed.

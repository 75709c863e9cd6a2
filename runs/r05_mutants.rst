r05: first mutant and coverage run of rpc_top
=============================================

``signoff run signoff/rpc_top.toml --only mutants,coverage`` took 4 minutes
38 seconds at 4 cores.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 87 s
   FAIL  mutants      1 of 2 items passed, 276 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The control mutants passed. The five survivors are a stuck bit in one VLAN ID
entry, a stuck clock gate enable of another VLAN entry, a stuck read enable
of a VLAN pool SRAM, and two faults in the bitmap's merging of requests for
one bin. Each calls for a sharper bench test, and the item stays open in
``signoff/pending`` until the bench catches them.

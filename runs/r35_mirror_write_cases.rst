r35: mirror rule writes under traffic, on release 1.1 and release 1.2
=====================================================================

Release 1.2 makes every lookup use each flag word and each mirror rule
register as it stood at one edge (*Interface of the receive pool
classifier*, section Timing of table contents). Release 1.1's policy unit
formed a VLAN or source-MAC rule's match with the rule's enable and kind of
``MIRROR_CTRL`` when the lookup entered its buffer (E5), and added the rule's
destination, from the same register, at E7. A write that landed between the
two gave a copy to a pool that neither value of the register names.

The bench patch of release 1.2 (``eco/1.2/bench.patch``) adds four cases.
The design file of release 1.2 runs them, each from every rule disabled,
after release 1.1's ``priority_tag`` case in one run, ``+test=release_cases``,
because the sign-off's ``design`` check allows twelve bench runs; each case
can also be run alone by its name. Each one first finds the edge at which a register write lands, by toggling
a bit of ``UC_PROMISC`` (read at E6) under matching lookups: 5 edges after
the write's AW and W handshakes in every run. It then sweeps a rule write
over lookups accepted from 12 edges before the handshake to 12 after it,
checks each result against the bench's model with the register's old value
and with its new one, and requires the value that the stated read edge
gives, allowing for each lookup's wait in the buffer.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule and writes
   * - ``mirror_vlan``
     - Rule 0, kind 1 on VLAN ID 0x123 to pool 40, written to 0 and back, on
       tagged unicast traffic that only ``UC_PROMISC`` (pool 5) accepts
   * - ``mirror_smac``
     - Rule 2, kind 2 on the source MAC to pool 40, written to 0 and back
   * - ``mirror_kind``
     - Rule 1 cycled through kind 1 (pool 40), kind 2 (pool 41) and kind 0
       on pool 5 (pool 42), every second lookup carrying the rule's source
       MAC
   * - ``mirror_wait``
     - Rule 3, kind 1, switched off and on while all four ports alternate two
       bins of one bank, so that multicast lookups wait for their rows

Run on release 1.1
------------------

The release 1.2 testbench was built with Verilator 5.046 against release
1.1's RTL (``make eco-sources``, ``build/eco/src/rtl``), with the options and
cell models of the bench check's own build (the command of
``build/signoff/r35_bench_1_2/bench/build.log.cmd`` with the RTL folder
changed), and each case was started alone with ``+verilator+seed+1
+period_ns=0.943``. All four fail (exit status 1), ``mirror_kind`` and
``mirror_wait`` at the limit of 10 mismatches, and so does
``release_cases`` (at the first sweep, after ``priority_tag`` passes). The first mismatch of
``mirror_vlan`` is the lookup accepted at the write's handshake edge:

.. code-block:: text

   [778] mirror_vlan: a pool flag write lands 5 edges after its handshake, seen first by a lookup accepted 0 edges after it
   BENCH FAIL mirror_vlan: port 0 descriptor 0011223344550a0b0c0d0e0fb1237f15 accepted at 809: pools 0000000000000021 primary 0, expected pools 0000010000000020 primary 5 (cycle 818)
   BENCH FAIL mirror_vlan: VLAN rule 0 MIRROR_CTRL: lookup on port 0 accepted 0 edges from the handshake (wait 0) matched neither 80002801 nor 00000000 (cycle 835)

Pools 0 and 5 with primary pool 0 take the destination field of the
disabling value with the enable and kind of the old one. ``mirror_smac``
fails on the same lookup in the same way. ``mirror_kind`` first fails where
the new kind's destination (pool 41) was added to a match found under the
old kind (pools 5 and 41 where 5 and 40 were due), and ``mirror_wait`` on
lookups torn up to 5 edges before the handshake, for waits of up to 4
cycles:

.. code-block:: text

   BENCH FAIL mirror_kind: port 0 descriptor 0011223344550a0b0c0d0e1f51230985 accepted at 1034: pools 0000020000000020 primary 5, expected pools 0000010000000020 primary 5 (cycle 1043)
   BENCH FAIL mirror_wait: port 0 descriptor 051dc21f732f0a0b0c0d0e0ff1231bb9 accepted at 1052: pools 0000000000000121 primary 0, expected pools 0000010000000120 primary 5 (cycle 1065)
   BENCH FAIL release_cases: port 0 descriptor 0011223344550a0b0c0d0e0f912319c9 accepted at 4131: pools 0000000000000021 primary 0, expected pools 0000010000000020 primary 5 (cycle 4140)

Release 1.2
-----------

On release 1.2's sources (``make eco12-sources``), ``signoff run
signoff/rpc_top_eco12.toml --only lock,design,bench -j 4 --out
build/signoff/eco12_bench2`` passes the design file's checks and 16 of 16
bench items (the twelve runs and the bench's general checks) in 141 s, with
a sustained interval of 3 cycles and a latency of 8 cycles. In the sweep
under bank conflicts the longest wait was 4 cycles, and 48 lookups read the
new rule only because of their wait. With the four cases as runs of their
own (``build/signoff/r35_bench_1_2``), 20 of 20 items passed, and the
``design`` check failed on the count of runs (16, at most 12).

The fault ``tests/faults/eco12_split_read.patch`` puts the VLAN rule's
enable and kind back at E5 in release 1.2's policy. Planted by hand in a
copy, it failed ``mirror_vlan``, ``mirror_kind`` and ``mirror_wait``, while
``mirror_smac`` and the older runs passed. It is a ``[[fault]]`` of
both release 1.2 configurations, which the sign-off's ``faults`` check runs.
``tests/faults/eco12_vid_test_dropped.patch`` is release 1.1's fault on the
release 1.2 sources, and fails ``priority_tag``.

The reference model applies each register write at once and classifies a
lookup against one state of the registers, so it needs no change; its tests
passed on the release 1.2 sources (80 tests).

Not covered
-----------

- Writes to ``MIRROR_MATCH``, ``MIRROR_MAC_LO`` and ``MIRROR_MAC_HI`` under
  traffic, and kind 3, are not swept.
- Waits longer than 4 cycles are not reached. Forced bitmap writes can make
  them up to 11.
- Each rule appears in one run only, unicast lookups come from port 0 only,
  and each round has one write, so back-to-back writes are not tested.
- Where both kinds of a kind change match the lookup, a torn result of
  release 1.1 equals the new value. The runs then catch it only by the edge
  at which it appears.
- If the flag words and ``MIRROR_CTRL`` were both read one edge later, the
  runs would not see it, because the landing edge is measured on a flag
  word.

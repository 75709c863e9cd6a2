r29: the priority_tag case on release 1.0 and release 1.1
=========================================================

Release 1.1 classifies a frame whose tag holds VLAN ID 0 as an untagged
frame (*Interface of the receive pool classifier*, section Classification,
steps 5 and 8). The ECO's bench patch (``eco/bench.patch``) makes the
testbench's own classification follow that rule and adds the run
``+test=priority_tag``. The run programs on every port a valid VLAN ID
entry with VLAN ID 0 (pools 20 and 4 + the port number) under an invalid
one, ``UNTAGGED_ACCEPT`` of pools 12, 33 and 47 and ``VLAN_PROMISC`` of pool
9, and four mirror rules: kind 1 at VLAN ID 0 to pool 60, kind 1 at a real
VLAN ID to pool 61, and kind 0 on pool 33 (to pool 50) and kind 2 on a
source MAC (to pool 55), both written with VLAN ID 0. Each port then takes
16 lookups whose results the case states as well as the bench's model
(unicast hits with and without VLAN bypass, a group, broadcast, loopback),
followed by 1,500 cycles of mixed traffic at one descriptor every third
cycle on all four ports, of which 211 to 239 of each port's 500 were
priority-tagged.

Run on release 1.0
------------------

The release 1.1 testbench was built against the released RTL in ``rtl/``,
unpatched, with Verilator 5.046 and run alone. The clock gate cell
``ICGx1_ASAP7_75t_R`` was given a behavioural latch model of its own in
place of the kit's.

.. code-block:: text

   make eco-sources
   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --top-module rpc_tb -j 4 --Mdir OBJ -o bench \
       -Irtl icg_latch.sv rtl/rpc_pkg.sv $(ls rtl/*.sv | grep -v rpc_pkg.sv) \
       rtl/models/fakeram_256x64.v rtl/models/fakeregfile_64x64.v build/eco/src/tb/rpc_tb.sv
   OBJ/bench +test=priority_tag +period_ns=0.943

The first mismatch is the first stated lookup, a priority-tagged broadcast
frame on port 0:

.. code-block:: text

   BENCH FAIL priority_tag: port 0 descriptor ffffffffffffc4e4f38341b72000caf5 accepted at 1833: pools 1000000000100210 primary 4, expected pools 0004800200001000 primary 12 (cycle 1842)

Release 1.0 took the tag as VLAN 0, so its mask was VLAN 0's vector (pools
4 and 20) and ``VLAN_PROMISC`` (pool 9), and the kind-1 rule at VLAN ID 0
added pool 60. Release 1.1 gives ``UNTAGGED_ACCEPT`` (pools 12, 33 and 47),
to which the kind-0 rule on pool 33 adds pool 50, and primary pool 12. The
same lookup failed on every port, and the run stopped after 10 mismatches at
cycle 1857.

Release 1.1
-----------

On the ECO's RTL (``make eco-sources``) the case passes with the other
eleven runs in ``signoff run signoff/rpc_port_eco.toml --only
bench,coverage,mutants -j 4 --out build/signoff/h1_port_function`` and in
the same run of ``signoff/rpc_top_eco.toml`` (``build/signoff/h1_top_function``).
Its lookups keep an interval of 3.000 cycles on each port and a latency of 8.

.. list-table::
   :header-rows: 1

   * - Testbench
     - RTL of release 1.0
     - RTL of release 1.1
   * - release 1.0, 11 runs
     - 11 pass (``build/signoff/h1_released_bench``)
     - 4 fail on random priority-tagged frames: ``mc_conflict``,
       ``reset_core``, ``reset_axi``, ``registers``
       (``build/signoff/try_eco_bench``)
   * - release 1.1, 12 runs
     - ``priority_tag`` fails as above, and ``mc_conflict``, ``reset_axi``
       and ``registers`` fail, run alone
     - 12 pass (``h1_port_function``, ``h1_top_function``)

.. list-table:: Function checks of the ECO configurations
   :header-rows: 1

   * - Check
     - ``rpc_port_eco``
     - ``rpc_top_eco``
   * - bench
     - pass, 12 runs, 13.32 s of simulation
     - pass, 12 runs, 13.25 s of simulation
   * - coverage (lines, branches)
     - 100%, 100%
     - 99.7%, 99.7%
   * - mutants, all
     - 30 of 30
     - 29 of 30, 1 proved equivalent
   * - mutants, control
     - 17 of 20, 1 proved equivalent
     - 20 of 20

The first top run left a control survivor: rule 1's control word with the
reset taken out of its clock gate enable, so that the word kept its value
through a core reset. The reset runs read only every third programmed word
after the clear. They now read every pool flag and mirror word as well,
and ``reset_core`` catches it. The survivors that remain change nothing at
the top's ports: in the partition, ``lkp_tagged`` changed while
``lkp_valid`` is low, extra reads of the VLAN pool vector SRAM, and a table
access granted a cycle later, and at the top an extra read of one port's
VLAN pool vector SRAM. The ``priority_tag`` run takes 0.25 s of the
simulation time, and the eleven runs of release 1.0's testbench took 13.32 s
together in ``h1_released_bench``.

Gate-level simulation and the planted fault of the ECO configurations were
not run here.

Design review
=============

The plan was checked against the requirements by working concrete cases
through it, in normal operation, at its limits, under errors and mode changes,
and against its budgets. Only faults shown by a failing case were kept. The
plan was then fixed for each of them, and rows R1 to R9 give the result. The
revised plan was checked again in the same way, which gave rows S1 to S5.
The plan of the release 1.1 ECO (priority-tagged frames classified as
untagged) was checked in the same way before it was carried out, which gave
rows E1 to E6. Row E7 is a fault that the clean rebuilds of release 1.1
found in the flow itself. Row E8 is a fault of the released policy unit,
shown by a register write under traffic, that release 1.2 mends.

The last column names the bench run or the sign-off run that shows the fault
closed. The bench runs are those of the top-level testbench, and the model
tests are those of the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - One multicast group (33:33:00:00:00:01) on all four ports at full rate
       asks one single-port bank for four rows every three cycles. The queues
       fill, ``mc_stall`` slows each port to one descriptor every 4 to 4.3
       cycles and results take 13 to 14 cycles. Three ports at phases 0, 1
       and 2 on one bank keep it busy in every cycle, so a forced table write
       leaves a backlog that never drains.
     - One bank read answers every waiting request for the same bin. Each bank
       keeps the bin and row of its last read, cleared by a write to that bin,
       and answers repeats from them. Only distinct bins of one bank can lower
       the rate, and the plan states the rate and latency for that case. The
       top buffers lookup results for the worst wait.
     - Bench runs mc_group (in step and out of step, with table writes) and
       mc_conflict
   * - R2
     - high
     - After an odd number of accesses the request and acknowledge toggles are
       both 1. A core reset alone clears the core's copy, so the core replays
       the last write (an upper word could commit a half-reset staging pair)
       and the AXI side sees a stray acknowledge. An AXI reset alone returns
       the request to 0, which the core takes as a new request.
     - Each domain passes its reset state to the other through a register.
       Either reset resets both ends of each toggle pair, and a core in reset
       wins over an acknowledge. An access handed over before an AXI reset
       completes in the core and its response is dropped.
     - Bench runs reset_core, reset_axi and reset_both, after an odd and an
       even number of accesses, in each cycle of a transfer, with an access in
       the first cycle after the reset
   * - R3
     - high
     - The PDK's model of ``fakeram_256x64`` ORs a write into the old word.
       The clear after reset writes zero over X and leaves X, and a MAC moved
       from pool 5 to pool 2 is stored with pool 7. Every reset and table test
       fails on RTL and netlists.
     - The project has its own overwrite models of both macros, with the LEF's
       pins, named as the macros' models.
     - Bench runs registers and directed, the sign-off fault that plants an
       OR write in the model (the bench fails on it), and the four-state
       reset simulation of ``rpc_top``
   * - R4
     - high
     - No top area lay west of ``u_port0`` and ``u_port2``, so the 520 west
       ports met partition pins without a top buffer. Sign-off needs a buffer
       at each switching port, and one reached by a U-turn over the partition
       costs about 227 ps against the top's 186 ps.
     - A west strip of top rows about 3 um wide holds a buffer for each west
       port. The die grows to about 430 by 178 um and the revision B strip to
       about 25.8 um.
     - Electrical checks of ``rpc_top`` at sign-off, and the floorplan check
       of the west strip and its buffers
   * - R5
     - medium
     - The multicast bin ran from the partition's E1 register through wire,
       queue, arbiter and crossbar into its bank at E2. That took about 620 ps
       of the top's 566 ps and broke the registered boundary.
     - The bin is registered in the top at E2, captured by its bank at E3 and
       its row registered at E4. The latency stays 8 cycles, and one cycle of
       bank wait costs nothing.
     - Placed timing of ``rpc_top`` at SS, with the worst multicast request
       path in the run record
   * - R6
     - medium
     - A unicast hit on pool 5, tagged with VLAN 100, of which pool 5 is not a
       member while promiscuous pool 9 is. The vector is {9} but the primary
       pool was 5, which does not receive the frame. Pruning and mirroring
       gave the same fault.
     - The unicast pool is the primary pool only if its bit is set in the
       final vector, else the lowest pool of the vector is.
     - Model tests and bench run directed (unicast pool removed by the VLAN
       mask, removed by pruning, and joined by a mirror pool)
   * - R7
     - medium
     - A commit rewrites overflow entry 3 from MAC A with pool 5 to MAC B with
       pool 9 at the edge between a lookup's compare and its pool select, and
       a frame for A goes to pool 9.
     - The overflow compare registers the hit entry's pool and flags with its
       hit, so each flop entry is read at one edge.
     - Bench run overflow_commit, at every cycle offset around a lookup of the
       entry
   * - R8
     - medium
     - A core reset while software is idle empties every table. Later
       accesses get OKAY and every frame is dropped, with no error seen. An
       upper-word write after the clear commits half an entry.
     - A tables-lost status bit is set by a core reset and cleared by
       software, and an upper-word write with no staged lower word gets SLVERR
       and commits nothing.
     - Bench runs status and reset_core
   * - R9
     - medium
     - ``rst_n`` is asserted in the cycle after one in which ``desc_ready`` is
       high, with ``desc_valid`` high. ``desc_ready`` is still high at the
       first edge where the intake is in reset, so the parser sees a handshake
       and the descriptor is lost.
     - ``desc_ready`` is reset one distribution stage ahead of the intake.
     - Bench run reset_core, with the reset in each phase of the issue pattern
       and an assertion that no handshake occurs during reset
   * - S1
     - high
     - The top's drop analysis counted the top's own cells and macros only.
       The current of the four partitions, each with 14 mW of macros and its
       cells, was left out, so the top's 1.5% share was judged on too little
       current.
     - ``rpc_port`` stands in the top's power setting with its measured power
       from its own sign-off run.
     - IR drop of ``rpc_top`` at sign-off
   * - S2
     - high
     - Lower word of filter entry 5 written as A, lower word of entry 9 as B,
       then upper word of entry 5 as C. The staging register held B for entry
       9, so entry 5 was committed as C with B.
     - The upper word commits only if the staged word was written for the same
       table and entry. Otherwise it gets SLVERR and nothing is committed.
     - Model tests, bench run status
   * - S3
     - high
     - A bitmap write handed to the core just before an AXI reset waits 16
       cycles for its bank. The AXI slave leaves reset first and takes the
       next access, which is answered by the old access's acknowledge.
     - After an AXI reset the ready outputs stay low until the core reports
       that the old access has finished and its end of the toggle pair is
       back at its reset value.
     - Bench run reset_axi, with a bitmap write delayed by 16 cycles
   * - S4
     - medium
     - The tables-lost bit lay in the AXI domain. An AXI reset after a core
       reset cleared it, and software could no longer see that the tables
       were empty.
     - ``STATUS[0]`` lives in the core domain. A core reset sets it, writing 1
       clears it, and an AXI reset leaves it as it is.
     - Bench runs status, reset_axi and reset_both
   * - S5
     - medium
     - The port budgets counted from the ideal clock at the pins. The
       partition's clock insertion of up to 200 ps then came out of the 20%
       kept for ``desc_ready``, and insertion was missing from the top's port
       budgets.
     - Budgets count from the mean clock arrival at the registers. The
       partition keeps 189 ps beyond its own clock arrival for
       ``desc_ready``, and the top's tree balances each partition's clock pin
       against the insertion in its view. Each level has a cap on insertion
       (200 ps for ``rpc_port``, 350 ps for ``rpc_top``).
     - Placed timing of both levels at SS; routed timing of ``rpc_top`` at SS
       and FF with the partitions' final views
   * - E1
     - medium
     - Mirror rules of kind 0 (pool) and kind 2 (source MAC) are often written
       with a VLAN ID field of 0. A fix that tests the rule's VLAN ID, rather
       than the frame's, would stop them matching.
     - Only the frame's tagged flag changes. Kind 1 compares the VLAN ID of a
       tagged frame, so a kind-1 rule with VLAN ID 0 never matches, and the
       other kinds never read the VLAN ID.
     - Bench run priority_tag (kind-0 and kind-2 rules with VLAN ID 0 beside
       kind-1 rules with VLAN ID 0 and a real VLAN ID)
   * - E2
     - high
     - Each revision's release 1.0 GDS holds the release 1.0 partition. A top
       that is timed on the new views but not streamed again ships without
       the fix.
     - Each revision is streamed again with the ECO'd partition's GDS in a
       folder of its own.
     - Revision B's partition comparison against the ECO'd partition's GDS,
       and each revision's LVS on its new GDS (release 1.1 sign-off)
   * - E3
     - high
     - The tops' synthesis stamps hash the partition's Liberty. An ECO that
       writes its views over release 1.0's lays out both tops again and
       leaves release 1.0 unbuildable.
     - Every ECO stage reads release 1.0's final databases and writes only
       its own folders (``build/rpc_port_eco``, ``build/rpc_top_eco``,
       ``build/rpc_top_b_eco``). The released RTL, bench and scripts are not
       changed; the tops' placement stage gained one step after the released
       placement script, which sets two mirroring ties as release 1.0 has
       them (E7).
     - ``make signoff`` from a clean checkout, with release 1.0's stages
       equal to release 1.0's (r31: release 1.0's stages ran first and
       unchanged, and no release 1.1 stage wrote their folders; the partition
       and revision B equal release 1.0's manifest, revision A did not, for
       the tie of E7; r32: revision A rebuilt with the tie set equals release
       1.0's manifest)
   * - E4
     - medium
     - Hold repair at the flow's margin (12 ps) on the ECO'd partition, whose
       hold is +6.5 ps at FF, buffers paths across the partition and moves
       the input hold arcs of its Liberty.
     - The ECO runs no repair. It checks the paths through its new cells at
       the sign-off margins and stops if one misses, because a repair would
       change other cells and nets.
     - The ``cells_added``, ``cells_moved`` and ``nets_rerouted`` goals of the
       partition's release 1.1 configuration
   * - E5
     - low
     - A clean rebuild cannot equal release 1.0's manifest checksum for
       checksum. The GDS headers carry the stream date, the SPEF files their
       date line, and the partition's view SDC writes two derate lines in
       either order.
     - Equality is taken as the clean build of release 1.0 defined it:
       databases, DEF, netlists, LEF and Liberty byte for byte, GDS record by
       record apart from the header dates, SPEF apart from its date line, and
       SDC apart from line order.
     - ``make signoff`` from a clean checkout, compared with release 1.0's
       build in that way (r31, by ``scripts/compare_build.py``); r32's
       rebuild with the tie of E7 set, whose hand-off views of all three
       levels equal release 1.0's manifest in that way
   * - E6
     - medium
     - Sign-off draws its own mutants from the whole RTL, and the draw may
       miss the new VLAN ID test.
     - Each release 1.1 configuration plants a fault that drops the VLAN ID
       test from the result unit, and the bench must fail on it.
     - ``[[fault]]`` with ``tests/faults/eco_vid_test_dropped.patch`` in each
       release 1.1 configuration
   * - E7
     - medium
     - The mirroring step of the tops' placement (``optimize_mirroring``)
       resolves a tie between two cells that face each other by an order
       that follows the process's memory layout. With release 1.0's scripts
       and inputs, this machine's rebuilds of revision A took the other pair
       of orientations from release 1.0's (two scan-enable buffers), and
       every later stage of revision A followed it; a results path of
       another length, or one more line in revision B's placement script,
       flipped a pair in the same way.
     - The placement stage sets the pairs that runs have shown to release
       1.0's orientations in a session of its own after the placement
       script (``flow/rpc_top/mirror_ties.tcl``), which stops on a cell that
       is missing, moved or otherwise oriented. The placement script stays
       release 1.0's byte for byte. Ties that no run has shown are not
       covered.
     - r32: revision A rebuilt from the set pair equals release 1.0's
       netlist, DEF, LEF and Liberty checksums; revision B's placement
       equals release 1.0's with the step. r33 (clean checkout): the step
       set revision A's pair and revision B's, which came out the other
       way there, and all 23 checksummed views of the three levels equal release 1.0's manifest
   * - E8
     - high
     - The policy unit formed a VLAN or source-MAC mirror rule's match with
       the rule's enable and kind when the lookup entered its buffer (E5),
       and added the rule's destination, from the same ``MIRROR_CTRL`` word,
       at E7. A write of 0 to an enabled kind-1 rule that landed between the
       two gave pools 0 and 5 with primary pool 0, which neither value of
       the register names; a change of kind and a lookup waiting for its
       row were torn in the same way.
     - The buffer keeps each rule's raw VLAN ID and source-MAC compares, and
       the rule's enable, kind and destination are applied together at E7.
       The interface specification gives the edge at which each flag word
       and mirror rule register is read.
     - r35: ``release_cases`` fails on release 1.1's RTL and passes on
       release 1.2's; ``[[fault]]`` with
       ``tests/faults/eco12_split_read.patch`` in each release 1.2
       configuration

==========================================
T04 Mutant census and tests of release 1.5
==========================================

Run T04 draws the mutants of sign-off on the three revisions with the
default draw and with seeds 31, 32, 41 and 42, answers every survivor with a
test, an assertion or a proof, and draws again. Seeds 51 and 52 were drawn
for the first time after the tests were written. The RTL is that of the RTL
freeze (commit b18eefc) throughout, and every draw used signoff 1.6d,
Verilator 5.046 and ``-j 4``, each ``signoff run --only mutants`` with its own
``--out`` folder::

    $ signoff run signoff/CONFIG.toml --only mutants [--seed N] -j 4 --out build/census/TAG/CONFIG_SEED

1 Census before the tests
=========================

The draws of the census ran on commit 86d1946, whose testbench is that of
release 1.4. The following table gives the mutants caught in each group, as
sign-off counts them. Mutants proved equivalent by sign-off are replaced and
are not counted. The bars are 85 % of the 30 drawn over all modules and 70 %
of the 20 drawn in control logic.

=========== ======= =========== =========== ========= ==========
Revision    Draw    All         Control     Verdict   Time, s
=========== ======= =========== =========== ========= ==========
Base        default 28 of 30    19 of 20    pass      120
Base        31      28 of 30    20 of 20    pass      124
Base        32      24 of 30    18 of 20    fail      188
Base        41      28 of 30    20 of 20    pass      117
Base        42      25 of 30    20 of 20    fail      123
D-SACK      default 28 of 30    19 of 20    pass      130
D-SACK      31      29 of 30    20 of 20    pass      124
D-SACK      32      24 of 30    18 of 20    fail      205
D-SACK      41      28 of 30    20 of 20    pass      165
D-SACK      42      25 of 30    20 of 20    fail      131
Limit       default 28 of 30    19 of 20    pass      125
Limit       31      29 of 30    20 of 20    pass      133
Limit       32      24 of 30    18 of 20    fail      210
Limit       41      28 of 30    20 of 20    pass      169
Limit       42      25 of 30    20 of 20    fail      140
=========== ======= =========== =========== ========= ==========

Seeds 32 and 42 missed the bar of 26 of 30 on every revision. Seed 32 also
set aside mutant 94 (``state != STATE_SWEEP`` stuck at 1 in
``control.ready``) by sign-off's rule for changes that reach only a
register file's idle pins, without a proof, and drew another in its place.

Every survivor lies in logic that the three revisions share. The survivors
are listed in the following table, each with the draws that left it (draw and
number in the base; the D-SACK and limit revisions number a few of them one
higher). The reason was read from the mutant's netlist
(``mutants/mutated.v``) and from its last run (``mutants/runs/NUMBER.log``),
which passed in every case.

==== ============================================== ===================== ==================================================
Key  Change                                         Draws                 Why the bench missed it
==== ============================================== ===================== ==================================================
S1   Increment prefix of ``ag_count3``: the AND of  default 0             Counter 3 goes wrong only from 0x3C3FFF malformed
     bits 14 to 17 inverted                                               ranges; no run took more than a few hundred on one
                                                                          connection
S2   Same prefix, AND of bits 5 and 6 stuck at 0    default 22            Wrong from 127 malformed ranges on one connection
S3   Same prefix, AND of bits 10 to 17 stuck at 1   42:1                  Wrong from 0x3FF malformed ranges on one connection
S4   Prefix of ``ag_count0``: AND of bits 26 and    32:2                  Wrong only from 2^26 - 1 ranges on one connection
     27 inverted
S5   Prefix of ``ag_count0``: AND of bits 14 and    41:3                  Wrong from 0xFFFF ranges on one connection
     15 stuck at 0
S6   Prefix of counter 2 or 3 in                    32:25                 Wrong once bits 16 to 19 of counter 2 are set
     ``context4.write_data`` inverted
S7   Bank write enable ``clear_word | low_here``    default 101           Writes bank 6 on every slot, storing the word it
     stuck at 1 (slice 6)                                                 holds; no port shows it
S8   ``clear_word`` stuck at 1 in the same          32:1                  As S7
     enable (slice 6)
S9   ``mg_low_bank[11]`` stuck at 1 in the same     42:26                 As S7, for bank 11
     enable (slice 11)
S10  ``ag_valid`` stuck at 1 in context 1's write   32:22                 Rewrites context 1 on idle advancing cycles with
     enable                                                               the AG register's last slot; no port shows it
S11  ``scan_en`` inverted at the test pin of        42:6                  The write clock runs on every edge with the write
     context 4's write clock gate                                         enable low, which the model ignores
S12  ``core_reset.first_stage`` never reset         32:16                 The core leaves reset one edge earlier; no check
                                                                          times the release
S13  ``test_mode`` inverted in the core reset       42:15                 The core reset follows ``rst_n`` without the
     synchroniser's output select                                         synchroniser; no check times the release
S14  Bit 0 of the bank constant in                  32:4 (D-SACK 32:5)    Needs a block that runs to an open segment in the
     ``right_wrapped_bank``                                               window's last word above a base word in bank 15
S15  ``mg_mask_low_full`` stuck at 0                32:90                 Needs one range that fills the word above the top
                                                                          just after the whole window was received
S16  ``mg_first[0]`` stuck at 1 in the start word's 41:24                 Leaves bit S of the start word unforced, and bit S
     below-start mask                                                     is the range's own received segment
S17  ``ahead_passed[2]`` stuck at 1 in slice 2's    42:4                  Needs a range beyond the top in bank 2 directly
     ``set_low``                                                          behind another range of its connection
S18  ``ageing_valid`` stuck at 1 in the hazard      31:15 (D-SACK 31:14)  A bubble in AG still counts as a range ahead of the
     match                                                                same connection
S19  Bit 0 of ``below_ack`` stuck at 0 in the       31:14 (base, limit)   Needs a duplicate part whose length differs from the
     duplicate segment count                                              range's only in bit 0; the D-SACK tests reach it
S20  ``!acknowledge_sync`` stuck at 1 in the clear  32:102                Shows only with a host that lowers ``reg_req`` in
     of ``acknowledge_out``                                               the cycle in which ``reg_ack`` rose
==== ============================================== ===================== ==================================================

Three earlier survivors of other draws rest on argument or on a scratch run
(record T02). Under signoff 1.6d and this RTL they are seed 11's mutant 9
(``first_offset[5]`` stuck at 1 in the block test, called 8 there), seed 21's
mutant 108 (``!acknowledge_sync`` stuck at 1 in the port's ``accept``, called
104) and seed 21's mutant 25 (the reset of ``wb_valid`` lost, called 24).

2 Answers
=========

Each survivor got a test, an assertion or a proof, as the following table
shows. The tests come from the interface specification and sit in runs that
already existed, so the list of runs in ``design.json`` and the revisions'
lists are unchanged. The assertion and the proofs rest on the design plan.
The last column names the run or proof task that now fails with the mutant.

==== =========== ========================================================== ==========================
Key  Answer      Stimulus and check                                         Fails with the mutant
==== =========== ========================================================== ==========================
S1   Proof       ``counter_wrap``: each counter update equals the plain     ``counter_wrap`` task
                 sum modulo 2^32 for every old count and segment count      ``mutant_0``
                 (Yosys SAT, one step, every register free); the mutant is
                 made in counter 3's update alone
S2   Test        ``counter_carry`` in ``test=vectors``: connection 90 takes ``test=vectors``
                 163,882 ranges back to back (32,768 of 64 segments, then
                 131,112 malformed), with ``READ`` and the global counters
                 compared with the reference at seven stops and at the end
S3   Test        As S2, the stop after 1,025 malformed ranges                ``test=vectors``
S4   Proof       As S1, in counter 0's update alone                         ``counter_wrap`` task
                                                                            ``mutant_2``
S5   Test        As S2                                                      ``test=vectors``
S6   Test        As S2 (counters 1 and 2 carry into bit 20)                 ``test=vectors``
S7   Assertion   The register file model logs every write; the bench        every run
                 checks each bank and context write of every slot against
                 the write set of design plan 15.2 (the two mask banks, the
                 words passed since the stored retire point, all 16 banks
                 for ``INITIALISE``, the five context memories once per
                 slot) and the reset sweep, in every cycle of every run
S8   Assertion   As S7                                                      every run
S9   Assertion   As S7                                                      every run
S10  Assertion   As S7, context writes                                      every run
S11  Assertion   The model also reports a port clock edge with the port's   ``test=resets_both``
                 enable low, and the bench fails on it
S12  Test        ``release_edges`` in ``test=resets_core``: the clk edges   ``test=resets_core``
                 from the rise of ``rst_n`` to ``rng_ready``, ``ack_valid``
                 and ``reg_ack`` at four phases of the rise, now fixed in
                 interface specification 6.1
S13  Test        As S12                                                     ``test=resets_core``
S14  Test        ``run_to_wrapped_bank`` in ``test=review``: a block run to ``test=review``
                 an open segment in each bank of the next group above a
                 window whose base word is in bank 15, across 2^32
S15  Test        ``top_word_filled`` in ``test=review``: the whole window   ``test=review``
                 received, then the word above the top filled by one range
                 0, 3 or 6 cycles later, for a window at every bank
S16  Proof       ``start_word``: two steps of the original and mutated      not applicable
                 pipelines with every register free and shared free read
                 data; wherever the run search finds a block, its start
                 inputs are equal (the RB loads and the use of the left
                 edge rest on argument)
S17  Test        ``beyond_right_behind`` in ``test=review``: a range beyond ``test=review``
                 the top right behind another, in every bank, then the
                 range above its offset
S18  Proof       ``bubble_forward``: k-induction on the pipeline with       not applicable
                 context 0's word of one connection tracked from the
                 memory's own ports; the mutated match gives the same
                 window for every valid MG slot (base and D-SACK)
S19  Proof       ``segment_count``: SAT miter of the duplicate count with   not applicable
                 and without the change
S20  Proof       ``reg_port`` task ``registered_host``: with a host clocked not applicable
                 by ``reg_clk`` the clear term never decides (PASS); with
                 a free host it does (task ``acknowledge_hold``, FAIL)
==== =========== ========================================================== ==========================

The three earlier survivors were answered as follows. Seed 21's mutant 108
is proved by the ``reg_port`` task ``mutant`` with ``reg_rst_n`` low for its
minimum of 4 ``reg_clk`` edges, and found by ``short_reset`` with one edge.
Seed 11's mutant 9 is proved on the run search alone (``first_offset``)
under the rule of specification section 4.2 that the new acknowledgment is
never a range's first segment. The bench checks every ACK's acknowledgment
against the reference, but no proof shows that the pipeline meets the rule;
an attempt on two pipeline steps ended without a result that could be
explained, and was not kept. Seed 21's mutant 25 is proved (``lost_reset``)
for every slot flag and handshake output with ``rst_n`` low for its minimum,
and fails with a reset of one edge in test mode. The ACK contents and
``READ`` results of that mutant rest on an argument about the RB registers;
a comparison of two pipelines with shared read data did not decide within 15
minutes.

The seeded faults were as follows. Each new check failed once on a fault in
a scratch copy of the RTL that no other run caught, and on the mutant it is
for, with these lines::

    BENCH FAIL: READ of connection 90: READ_COUNT3 is 40, expected 131112 (1 candidate orders) [test vectors, ...]
    BENCH FAIL: READ of connection 90: READ_COUNT3 is 263169, expected 1025 [test vectors, at the 1,025 stop]
    BENCH FAIL: range #0 conn 82 [0, 51): bitmap banks {0 1 6} written at connection 82, expected {0 1} (A 0, retire word 0)
    BENCH FAIL: context memories 00010 (4 to 0) written at connection 127, expected all five
    BENCH FAIL: rng_ready first high after clk edge 140 from the rise of rst_n at phase 0.10, expected 139 [test resets_core]
    BENCH FAIL: ACK mismatch for range #27824 conn 18 [7157, 7158) ... right0 8128, expected 8127
    BENCH FAIL: ACK mismatch for range #27843 conn 19 [1024, 1088) ... ack 1024, expected 1088
    BENCH FAIL: ACK mismatch for range #28105 conn 20 [157, 167) ... left0 147, expected 157

The first is a counter 3 without its carry into bit 17, the fifth a core
reset synchroniser of three flops, and the ACK lines the mutants' own
changes written by hand (the window tests ran in ``test=edges`` then, and run
in ``test=review`` now, with the connections renumbered 121 to 123). The
write check also failed on a bank written once too often (``MALFORMED`` slots
writing the bank two past the low bank) and on a missing context write. The
mutant 101 and mutant 1 lines above are the mutants' own. The counter test's
stops split its back-to-back check, which this job added, into the stretches
between stops.

3 Resets provoked
=================

``withdrawn_reads`` in ``test=resets_port`` loads a connection's ``READ``
results with five distinct values and then, with range traffic running,
withdraws a read of one of them by ``reg_rst_n`` 1.3 ns and 6.1 ns into each
``reg_clk`` cycle 0 to 6 after the request rises, each reset exactly 4
``reg_clk`` cycles long (14 resets). Each round reads a different register
first, so the withdrawn read's data can be told apart, and a write to
``BASE`` follows in the first cycle after the reset ends. The resets fall, by
the port's sampling edges and the rise of ``reg_ack``, before the request is
taken (2), in transfer cycles 1 to 4 (8) and after the acknowledge (4). Both
changes of ``reg_rdata`` that section 2.4 of the specification allows
occurred::

    withdrawn reads: reg_rdata loaded 2 times on the next edge and 4 times with the first acknowledge

A new check in ``reg_sample`` requires each of them to deliver the withdrawn
read's value and allows no other change of ``reg_rdata`` outside a read's
acknowledge, beside the hold check of record T02. A seeded fault that loads
the wrong value on the next edge failed only this check::

    BENCH FAIL: reg_rdata changed from 0x7e570028 to 0x00000101 after a register reset withdrew a read of 0x00000001 [test resets_port, 22453.600 ns, ...]

The reset cases of the design plan (sections 6 and 7) and the checks that
cover them are listed in the following table. "Every run" means the check
acts in every run.

======================================================= ==================================== ================================================
Case                                                    Runs                                 Check
======================================================= ==================================== ================================================
Handshake outputs fall as soon as a reset asserts       every run                            ``rng_ready``, ``ack_valid`` and ``reg_ack`` low
                                                                                             5 ps after the reset falls and while it is low
``rst_n`` clears every core register and the map        registers, resets_core, resets_both  register values after the reset, ``ack_data``
                                                                                             change only on the first edge after it
Sweep, then ready; exact release time                   resets_core (``release_edges``),     ``rng_ready`` after clk edge 139, ``ack_valid``
                                                        resets_both, vectors                 after 147, ``reg_ack`` on the third ``reg_clk``
                                                                                             edge after edge 138; swept connections read
Acknowledge on its way completes; held requests served  resets_core, review                  ``CONNECTION`` and ``BASE`` held through the
after the sweep, also through a second core reset                                            reset; ``RANGES`` read as 0 after two sweeps
``reg_rst_n`` clears the request; a withdrawal is       resets_port, vectors                 read-back of the register map; the read is not
never missed                                                                                 completed; the value of each allowed change
Payload is one whole request                            resets_port                          ``BASE`` holds the old or the new value
An old command never acknowledges the next request      resets_port                          the next request is not answered early
Two-flop release of the register port                   resets_port                          acknowledge one ``reg_clk`` edge after a plain
                                                                                             read at the same phase
Test mode takes the resets from the pins                resets_both                          ``STATUS``, ``CONTROL``, ``BASE``, swept state
Both resets together, either first, at minimum length   resets_both                          ``BASE`` and ``CONTROL`` are 0, ``READ`` results
Access in the first cycle after each reset              resets_core, resets_port,            reads and writes raised at once and checked
                                                        resets_both
A core reset in each cycle of a register transfer       resets_core                          ``BASE`` holds 0 or the new value
A register reset in each cycle of a read's transfer     resets_port                          the two allowed ``reg_rdata`` changes and their
                                                                                             values
======================================================= ==================================== ================================================

Not covered: the edge on which ``rst_n`` clears an internal register is seen
only through the outputs, and the random start state is reached only by the
gate-level check of sign-off, which starts from three random states and from
all ones.

4 Draws after the tests
=======================

The draws were run again on commit 5587d4e, the release commit, whose
testbench holds every test of section 2. Seeds 51 and 52 had been drawn once
before, for the first time, on the testbench of commit a4f5ae8, after the
tests for the census survivors and before those of section 5; those first
scores stand in the "before" columns of their rows. Sign-off counts the
mutants caught in each group as follows.

=========== ======= =========== =========== ======= =========== =========== ======= ==========
Revision    Draw    All before  Ctrl before Verdict All after   Ctrl after  Verdict Time, s
=========== ======= =========== =========== ======= =========== =========== ======= ==========
Base        default 28 of 30    19 of 20    pass    29 of 30    20 of 20    pass    133
Base        31      28 of 30    20 of 20    pass    28 of 30    20 of 20    pass    205
Base        32      24 of 30    18 of 20    fail    29 of 30    19 of 20    pass    177
Base        41      28 of 30    20 of 20    pass    29 of 30    20 of 20    pass    144
Base        42      25 of 30    20 of 20    fail    30 of 30    20 of 20    pass    114
Base        51      26 of 30    20 of 20    pass    27 of 30    20 of 20    pass    168
Base        52      29 of 30    19 of 20    pass    29 of 30    20 of 20    pass    116
D-SACK      default 28 of 30    19 of 20    pass    29 of 30    20 of 20    pass    138
D-SACK      31      29 of 30    20 of 20    pass    29 of 30    20 of 20    pass    203
D-SACK      32      24 of 30    18 of 20    fail    29 of 30    19 of 20    pass    184
D-SACK      41      28 of 30    20 of 20    pass    29 of 30    20 of 20    pass    149
D-SACK      42      25 of 30    20 of 20    fail    30 of 30    20 of 20    pass    115
D-SACK      51      26 of 30    20 of 20    pass    27 of 30    20 of 20    pass    176
D-SACK      52      29 of 30    19 of 20    pass    29 of 30    20 of 20    pass    117
Limit       default 28 of 30    19 of 20    pass    29 of 30    20 of 20    pass    137
Limit       31      29 of 30    20 of 20    pass    28 of 30    20 of 20    pass    211
Limit       32      24 of 30    18 of 20    fail    29 of 30    19 of 20    pass    189
Limit       41      28 of 30    20 of 20    pass    29 of 30    20 of 20    pass    165
Limit       42      25 of 30    20 of 20    fail    30 of 30    20 of 20    pass    116
Limit       51      26 of 30    20 of 20    pass    27 of 30    20 of 20    pass    170
Limit       52      29 of 30    19 of 20    pass    29 of 30    20 of 20    pass    113
=========== ======= =========== =========== ======= =========== =========== ======= ==========

Every draw now passes both bars. Seed 31 of the base and limit revisions
lost one point against the census. Its mutant 14 (S19) was replaced as
proved equivalent in the census of the limit revision and in the draw at
commit a4f5ae8 of both, and stayed a survivor in the last draw, where
sign-off's own equivalence proof did not end within its time on a machine
that also ran a layout build. The project's proof ``segment_count`` decides
it in under a second. The D-SACK revision's bench catches it, because there
the same compare also drives the all-duplicate flag.

5 Seeds 51 and 52
=================

Seeds 51 and 52 were drawn for the first time after the tests for the census
survivors had been written, on commit a4f5ae8, and their survivors are
reported as found.

====== ======================================================== ========== ============================================
Draw   Change                                                   Revisions  Answer
====== ======================================================== ========== ============================================
51:6   Prefix AND of bits 16 to 19 of ``ag_count0`` stuck at 0  all three  Proof: ``counter_wrap`` task ``mutant_6``
                                                                           (wrong from 0xFFFFF ranges on one
                                                                           connection)
51:10  ``~match[1]`` stuck at 1 in bit 2 of the hazard select   all three  Proof: ``hazard_ahead`` task
       (``ahead``; the revisions number it 11)                             ``second_slot`` (PASS), seeded fault
                                                                           ``second_forced`` (FAIL)
51:26  Prefix AND of group bits 14 to 17 stuck at 1 in the      all three  Test: ``group_carry`` in ``test=review``,
       window group increment (``base_group_after_next``)                  a window entering a group whose bits 0 to
                                                                           k-1 are all ones, k = 1 to 21, with three
                                                                           patterns above, and the all-ones group
                                                                           across 2^32
51:27  Prefix AND of bits 27 to 30 of counter 1 inverted        all three  Proof: ``counter_wrap`` task ``mutant_27``
       (``context3.write_data``)                                           (wrong from 0x7FFFFFF segments)
52:16  Write gate enable stuck at 1 at slice 1's ``wen_in``     all three  Proof: ``write_gate`` (record T02); it
                                                                           proves the wrapper module, so it holds
                                                                           for every bank
52:104 ``low_next & ahead_passed[bank]`` stuck at 0 in slice    all three  Test: ``word_above_top`` in
       5's ``set_low`` (control)                                           ``test=review``, a range in the word above
                                                                           the old top right behind the range that
                                                                           passes its predecessor, for every bank,
                                                                           back to back
====== ======================================================== ========== ============================================

Both tests caught their mutant in the base draw (``26,all,caught,test=review``
and ``104,control,caught,test=review``). Their seeded faults, the mutants'
own changes written by hand, failed only ``test=review``::

    BENCH FAIL: ACK mismatch for range #3857 conn 124 [16777196, 16777226) ... right0 285212672, expected 16777216
    BENCH FAIL: ACK mismatch for range #3997 conn 125 [1515872610, 1515872620) ... right0 1515872620, expected 1515872640

6 Survivors left
================

Every survivor of the last draws has a proof, as listed below. None has a
test, for the reason given.

=============================== ============================================= ==================================================
Draws                           Change                                        Proof and what it leaves open
=============================== ============================================= ==================================================
default 0, 32:2, 51:6, 51:27    Counter increment prefix ANDs (S1, S4 and     ``counter_wrap`` fails with each. They show only
                                seed 51's two)                               after 2^20 to 2^26 ranges on one
                                                                              connection, 1.2 to 79 ms of the core, where the
                                                                              longest run simulates 0.39 ms
31:14                           Bit 0 of ``below_ack`` in the duplicate count ``segment_count`` proves it equivalent; sign-off's
                                (S19)                                         own proof did not end in time in the last draw
31:15 (D-SACK 31:14)            ``ageing_valid`` stuck at 1 in the hazard     ``bubble_forward``, under the assumption that every
                                match (S18)                                   slot taken before the first slot has entered AG
                                                                              after a core reset is an initialisation (the
                                                                              sweep), which the model does not contain
32:102                          ``!acknowledge_sync`` in the clear of         ``reg_port`` ``registered_host``: no change with a
                                ``acknowledge_out`` (S20)                     host clocked by ``reg_clk``. A host that lowers
                                                                              ``reg_req`` within the cycle in which ``reg_ack``
                                                                              rose would see ``reg_ack`` fall one cycle early,
                                                                              with the same values, order and count
41:24                           ``mg_first[0]`` stuck at 1 in the start       ``start_word``; the RB loads and the use of the
                                word's mask (S16)                             left edge only with a valid block rest on argument
51:10 (revisions 51:11)         ``~match[1]`` stuck at 1 in hazard bit 2      ``hazard_ahead`` ``second_slot``; the memory
                                                                              acknowledgment path through WB rests on a source
                                                                              text check
52:16                           Write gate enable stuck at 1 at slice 1's     ``write_gate``, for the wrapper module
                                ``wen_in``
=============================== ============================================= ==================================================

Seed 32's mutant 94 (``state != STATE_SWEEP`` stuck at 1 in
``control.ready``) was set aside by sign-off's rule in every draw of that
seed and has neither a test nor a proof of the project's. The three earlier
survivors of section 2 stay as stated there: mutant 9 of seed 11 proved
under its assumption, mutant 25 of seed 21 proved for the slot flags and
handshakes only.

7 Run times
===========

The following table gives each base run's ``clk`` cycles before (commit
86d1946) and after (commit 5587d4e), from the bench logs, and after at
1.0 ns. The watchdog of every run but vectors is 130,000 cycles; that of
vectors is 400,000.

============== ============= ============= ===============
Run            Before        After         After, 1.0 ns
============== ============= ============= ===============
workload       6,646         6,646         7,126
burst          7,284         7,284         7,576
random seed 1  12,854        12,854        11,826
random seed 2  10,745        10,745        11,596
edges          116,017       116,034       127,996
registers      31,901        101,264       106,706
review         21,646        40,617        46,034
resets_core    19,554        23,083        26,586
resets_port    15,507        21,340        24,866
resets_both    18,900        18,900        21,736
vectors        151,969       327,879       351,116
============== ============= ============= ===============

Sign-off's ``rtl_simulation_s`` for all runs of a configuration together rose
from 3.1 s to 9.2 s for the base (9.2 s at 1.0 ns) and to 12.5 s and 11.5 s
for the D-SACK and limit revisions, against the limit of 40 s. The figures
vary by about a third with the load of the machine. The edges run uses 98.5 %
of its watchdog at 1.0 ns, as before this job, so the window tests of section
2 went into the review run. ``make proofs`` runs its nine scripts side by
side; ``start_word`` takes about eight minutes alone, so CI starts the
proofs first and runs them beside the simulation steps.

8 Not checked
=============

* The D-SACK and limit revisions' benches at 1.0 ns are not a configuration
  of the project. Copies of their configurations outside the repository,
  with the clock at 1.0 ns, passed all 16 runs with latency 8 and
  1,000 Mrps on the testbench of the release commit (``signoff run ...
  --only bench``).
* The counter wrap at 2^32 and the four counter mutants above are reached
  only by the proof.
* The assumptions named in sections 2 and 6 are not proved.
* Sign-off's equivalence proofs that replace mutants depend on the load of
  the machine, so a draw's score can move by one between runs.
* Seeds other than those listed were not drawn.

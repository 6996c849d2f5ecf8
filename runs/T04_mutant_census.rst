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

=============================================
T05: verification of the 768-segment part
=============================================

The 768-segment part ``sack_768`` is the RTL with ``SACK_BANKS`` set to 12
(design plan, section 13). This record gives what was run to show that the
16-bank RTL is still release 1.5's, that the testbench checks the part at
its own depth, and how sign-off's mutant draws on the part were answered.

1 The 16-bank RTL
=================

At 16 banks every new line of the RTL lies in an ``ifdef SACK_BANKS`` block,
so the preprocessed source is release 1.5's. Three runs show it.

======================================= ===========================================================
Run                                     Result
======================================= ===========================================================
``make synth`` at 16 banks, compared    Netlist equal to R20's line for line once attributes and
with R20's ``1_synth.v``                the checkout path are left out (commits 28b9ce5, 3f57053)
Proof ``depth16``                       The flattened RTL equals release 1.5's (5587d4e): 30,955
                                        ``$equiv`` cells proved; a seeded fault (end bank from the
                                        start word) leaves 32 unproven
``make trace-depth16``                  Workload: 6,596 cycles, 5,251 ranges, 0 differing lines.
                                        Burst: 6,596 cycles, 6,000 ranges, 0 differing lines
======================================= ===========================================================

The revision patches ``eco/dsack/rtl.patch`` and ``eco/limit3/rtl.patch``
were rebased by a three-way merge. Only their line numbers and the context
line of the segment count's window constant changed, and both apply with no
fuzz or offset. The proofs that check the pipeline's source text read it at
16 banks through ``tests/cases/depth_source.py``. Two of them had stopped on
the new lines before that (``start_word`` on a register load written in both
branches, and the reader counts of ``mutant_proofs``), and all 11 proofs pass
now.

2 Testbench at both depths
==========================

The reference model (``model/sack_model.py``) and the testbench take the
depth from the same define. The base's 11 runs print at 16 banks exactly what
they printed before, and the revisions' runs print what they printed with
the old patches. The part's design file adds the run ``depth`` and reads
vector files generated at 768 segments (``tests/cases/*_768.hex``). The
register file write check follows the bank map from each connection's last
INITIALISE.

The run times are those of ``signoff run ... --only lock,design,bench -j 4``
at commit 0046ed5, and of the part at 99a85d5 after the mutant tests.

=================== ================ ===============
Configuration       Bench items      rtl_simulation_s
=================== ================ ===============
``sack``            15 of 15         10.0 s
``sack_768``        16 of 16         10.6 s
``sack_dsack``      16 of 16         12.8 s
``sack_limit3``     16 of 16         13.4 s
=================== ================ ===============

Each new check was seen to fail once on a seeded fault in a scratch copy
outside the repository, as the following table shows.

============================================== ==============================================================
Seeded fault (12-bank RTL of 28b9ce5)          Check that failed
============================================== ==============================================================
High mask bank set to the bank after the low   Register file write check, 11 of 12 runs
one, in the write enables only
Offset advanced mod 16 in place of mod 12      ACK and READ compares and the 768-segment vectors, 11 of 12
                                               runs
Group increment not wrapping at 2^26           Depth run, "R14 at bank offset 0, word 0 beside the first
                                               word" (model compare and write check off)
Acknowledgment search distance mod 16          Depth run, "R14 ... window filled to its top"
Window one word short                          Depth run, top 11 words above the wrap; edges example
                                               [768, 780); review R1i [774, 832)
INITIALISE not clearing the window             Depth run, "back from the far jump, old segments cleared"
Model depth one word too large                 25 model tests
============================================== ==============================================================

Coverage on the part: 670 of 670 lines and 231 of 231 branches, with the
one exclusion of ``signoff/sack_768.toml``.

3 Mutant draws
==============

Each draw ran with its own ``--out``, on the part's configuration. CI's draw
and seeds 31 and 32 ran first on the testbench of commit 69a466a merged with
the RTL of that time, in a scratch merge, and again on commit a929089, after
the test of section 4. Seeds 51 and 52 ran once, on a929089. The scores
below are a929089's, with the first run's in parentheses where they differ.

=========== ============ ============ ======================================================
Draw        All (of 30)  Control (20) Survivors
=========== ============ ============ ======================================================
CI's draw   28           20           0, 26
Seed 31     29 (28       20           15 (2 before the test of section 4)
            before)
Seed 32     29           19 (18       1, 99 (111 before the test); 93 set aside by rule
                         before)
Seed 51     28           20           5, 10
Seed 52     25 (below    19           4, 16, 18, 22, 24, 90
            the bar)
=========== ============ ============ ======================================================

4 Answers
=========

Every survivor of CI's draw and of seeds 31 and 32 has a test or a proof.

========== ============================================== =====================================================
Survivor   Change                                         Answer
========== ============================================== =====================================================
CI 0       Increment prefix of ``ag_count3`` inverted     Proof ``counter_wrap``, task ``mutant_0`` at 12
                                                          banks. The note equals the base's default mutant 0;
                                                          the bit was taken from the base's census (record
                                                          T04, S1), not traced in the part's netlist
CI 26      Bit 1 of ``4'(BANKS)`` inverted in the passed  Proof ``offset_passed``: the span order is kept for
           span test's distance                           every offset that is a bank number (seeded fault,
                                                          the constant less 2, fails)
31:2,      ``word_high_group_two_below`` compare          Test: the depth run's duplicate range right behind
32:111     inverted in ``high_beyond``                    the range that moves the window, with its words in
                                                          passed banks, near the retire point, far below it
                                                          and far beyond the top; ranges at the images one
                                                          window higher. Caught in both draws; the low-word
                                                          twin in ``low_beyond`` fails the run as well
31:15      ``ageing_valid`` stuck at 1 in the hazard      Proof ``bubble_forward`` at 12 banks, with the
                                                          forwarded offset tracked (control mutant and an
                                                          offset write fault fail)
32:1       Increment prefix of ``ag_count0`` inverted     Proof ``counter_wrap``, task ``mutant_2`` at 12
                                                          banks (the base's seed 32 mutant 2, S4)
32:99      ``!acknowledge_sync`` stuck at 1               Proof ``mutant_proofs`` ``registered_host``; the
                                                          register port is the same module at both depths
                                                          (the base's seed 32 mutant 102, S20)
========== ============================================== =====================================================

Seeds 51 and 52 are reported as found, and their scores above stand as
drawn. After the draws, tests and a proof were added for five of their eight
survivors, each seen to fail the part's bench (or its proof task) with the
mutant applied by hand to a scratch copy of the RTL. Where a survivor's note
did not tell which wire it changes, the wire was read from the mutated
netlist of the seed 52 draw.

========== ============================================== =====================================================
Survivor   Change                                         Answer, added after the draw
========== ============================================== =====================================================
51:5       Prefix AND of bits 16 to 19 of ``ag_count0``   Proof ``counter_wrap``, task ``mutant_6`` at 12
           stuck at 0 (the base's 51:6)                   banks
52:18      Bit 2 of the constant in ``ahead_high_distance Depth run: duplicates whose high word lies 9 and 11
           >= 4'(BANKS)`` inverted (12 taken as 8)        words above the retire point, behind moves of 10
                                                          and 12 words
52:90      ``ahead_high_distance < 4'(2 * BANKS - 16)``   Depth run: an accepted range crossing into the new
           stuck at 0                                     top word behind a move of 5 to 12 words, then a
                                                          range beside its end
52:22      Bit 2 of ``distance[3]`` inverted in the       Depth run: the right edge's nearest zero at all 12
           compare of banks 7 and 3 in ``right_select``   offsets, the full words across banks 11 to 0
52:4       Bit 9 of the keep test of the oldest block     Depth run: a full list whose oldest block starts
           against *A* stuck at 1                         505 to 511 segments above *A*, at three values of *A*
========== ============================================== =====================================================

Three more got proofs after that, with these results.

* 51:10, ``~match[1]`` stuck at 1 in the hazard's second slot (the base's
  51:10): ``mutant_proofs`` task ``second_slot_12`` passes with two copies of
  the offset window, whose every output is compared, and its control tasks
  ``any_slot_12`` and ``second_forced_12`` fail as expected. It assumes
  nothing of the offsets, because the window reads neither while the slot
  directly ahead is taken.
* 52:16, slice 1's write gate enable stuck at 1 at ``wen_in``. The existing
  ``write_gate`` proof modelled only the clock gate and did not cover it. Its
  new task ``wrapper`` reads the wrapper as written and shows that with
  ``scan_en`` low ``wen_in`` is high at every write clock edge, so the
  mutant changes no write; ``wrapper_scan_free`` and a seeded fault fail. It
  assumes that the macro samples ``wen_in`` only at that edge, as its model
  does.
* 52:24, bit 5 after the second subtraction in ``bank_at`` stuck at 1. The
  earlier argument that no stored offset reaches that subtraction was wrong:
  the sum is the offset (0 to 11) and a 5-bit distance, up to 42, and the
  second subtraction is taken from 24. The proof ``bank_at`` shows that the
  mutant changes an output of the window unit at every one of its eight
  calls, under the assumption that every offset is a bank number, and that
  the two calls that form a new offset are safe only under a further
  assumption that is not proved: that each stored or forwarded window lies
  0 to 12 words above its retire point, the invariant of design plan 4.5 at
  12 banks. In scratch copies of the RTL with the mutant in each of the six
  calls that place mask words, one at a time, the bench failed 5 to 11 of
  its 12 runs, mostly in the register file write check, and the depth run's
  new case ``word_far_above_retire`` (the mask word 15 to 24 words above the
  retire point, with offset and distance summing to 24 to 35, from context 0
  and from a forwarded slot) fails on each of the four calls that it can
  reach through the ACKs alone. Which call the draw mutated was not read
  from its netlist. If it is one of the two new-offset calls, the answer is
  the proof under that invariant.

No draw was run again with these tests at that time.
Seed 52's 25 of 30 lies below the bar of 26 for all mutants.

Seeds 51 and 52 were then drawn again on commit 7b70a3a, the commit from
which release 1.6 is built, with the tests and proofs above in place, each
with its own ``--out`` (``signoff run signoff/sack_768.toml --only mutants
--seed N -j 3``, 138 s and 158 s, beside the release build's early
stages):

=========== ============ ============ ======================================================
Draw        All (of 30)  Control (20) Survivors
=========== ============ ============ ======================================================
Seed 51     28           20           5, 10 (proved, as above)
Seed 52     28           20           16 (proved, as above), 24
=========== ============ ============ ======================================================

Both draws now lie above the bars. The seed 52 draw's note places mutant 24
in ``pipeline.window.source_new_offset``, one of the two calls that form a
new offset, where ``bank_at`` shows it harmless only if each stored or
forwarded window lies 0 to 12 words above its retire point. A later proof,
``window_near`` (``tests/cases/window_near``), shows that invariant by
induction over the slots in WB: a SAT task over the window unit and the
acknowledgment search connected as in the pipeline, with the stored and
forwarded rows free, and a source check of the pipeline's registers and
connections at 12 banks. Three seeded faults fail it. It leaves three
statements read from the source or the model and not proved: the control
takes no command or range before the reset sweep has written all 128 rows,
the hazard unit forwards only from valid slots, and the register file
returns the last row written to an address. The draws were not run again
after the proof, which changes no check that a draw runs.

5 Not run
=========

Gate-level simulation and the full sign-off of the part are in the part's
flow record. The bench was not run at 1.0 ns at 12 banks, since the part is
an 850 MHz part only.

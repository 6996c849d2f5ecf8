=============
Design review
=============

1 Findings
==========

Each finding against the Flagfish-SACK design plan is listed below with its
failing case, its severity, the fix now in the design and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lazy retirement. With 64 to 127 received and *A* = 0, the ranges
       [0, 64), [1088, 1100), [1024, 1030), [1030, 1088) arrive back to back
       on one connection. The third merge clears the words passed by the first
       and erases 1088 to 1099, so the fourth ACK splits [1024, 1100) in two.
     - High
     - Every merge clears every word that the slots ahead have passed, and
       the retire point travels with the MG register.
     - Bench run review, case R1, also with another connection between each
       pair. Murphi pipeline model
   * - R2
     - Context read before a write in flight. [10, 20), another connection,
       [30, 40) gives only [30, 40), since the block count is read stale.
       [0, 64), other, [1024, 1030), other, [1030, 1040) clears the new word
       again with a stale retire point.
     - High
     - The block count is kept beside the blocks. Every context field comes
       from the youngest slot of the connection in flight, or else from
       memory.
     - Bench run burst (distances 1 to 6) and run review, case R2. Murphi
       pipeline model
   * - R3
     - Range behind an initialisation. With *A* = 5000, INITIALISE to 0 is
       followed in the next slot by [0, 64). The range is dropped as duplicate
       and the ACK carries 0 instead of 64.
     - High
     - The INITIALISE slot carries its base, and the slot behind takes its
       window from it.
     - Bench run review, case R3, to a lower and a higher base, next slot and
       two slots later
   * - R4
     - Command during the sweep. A request held through a core reset
       initialises connection 100 to 5000 at cycle 3, and the sweep then
       zeroes connection 100.
     - High
     - The sweep is part of the core reset for both ports. No request is
       acknowledged and ``rng_ready`` stays low until it ends.
     - Bench run resets, and run review, case R4
   * - R5
     - One first-zero position per slice. With *A* = 0 and [10, 20), word 0
       must give *A'* = 0, left edge 10 and right edge 20 at once.
     - Medium
     - Each slice gives a full flag and three reductions, each from its own
       start bit.
     - Bench run edges (hole below the range) and run random
   * - R6
     - Unaligned base. INITIALISE to 10, then [10, 64) and [1024, 1030). Word
       0 never reads as full, and the second range is dropped as beyond the
       window.
     - Low
     - INITIALISE sets the bits of its base word below the base.
     - Bench run review, case R6
   * - R7
     - Scan. The ASAP7 scan flip-flops have no reset pin, so every
       asynchronously reset register would fall out of the chains.
     - Medium
     - Every flip-flop but the reset synchronisers' own is reset
       synchronously. Handshake outputs are also gated by the synchroniser
       output.
     - Scan shift simulation and chain count
   * - R8
     - Band density. At 6,000 to 7,000 um2 of cells, a 35 um band runs at 71
       to 83 % local density beside 390 west pins, while the channels are at
       22 %.
     - Medium
     - The band is 43 to 50 um, set by its cells at about 58 %. The channels
       are about 12 um, and ageing and counters move to strips above and
       below the bitmap block.
     - First placement run
   * - R9
     - IR budget at the typical corner only. 3 % is 21 mV at 0.70 V but
       18.9 mV at 0.63 V, where the macros draw 11 % more current. A grid at
       19 mV typical gives about 21 mV (3.35 %) at SS.
     - Medium
     - The limit is 3 % of the analysed supply, and the grid is sized for
       2 % at the typical corner.
     - Sign-off IR figure
   * - R10
     - Outline. 125 x 190 um at 5,000 um2 of cells is 45.9 % utilisation, and
       135 x 200 um has a ratio of 1.48.
     - Low
     - The outline follows from the cell and macro area over 0.48, set again
       from the first synthesis, with 2 um halos, and the die is 1.5 times as
       tall as it is wide.
     - Floorplan check in CI, which measures the die's ratio. ``make
       check-floorplan-test`` shows it failing on the ratio of release 1.8's
       die (run R23)
   * - R11
     - D-SACK edges. Later stages keep only 11-bit edges, so with
       *A* = 1,000,000 a duplicate range [5, 69) would leave with left edge
       1,001,477.
     - Medium
     - The new block is carried to FMT with 32-bit edges and inserted apart
       from the stored list.
     - Bench run review, case R11, in the D-SACK revision
   * - R12
     - Register reset during a command. A command stalled by ``ack_ready``
       low completes after ``reg_rst_n`` and acknowledges the next request.
     - High
     - A completion whose request was withdrawn is discarded, and no new
       request is taken until the old command has left the pipeline.
     - Bench run resets
   * - R13
     - Mixed payload. ``reg_rst_n`` asserts while the core takes a request.
       Payload flip-flops with a reset change under the core, which takes
       part of the request and part of the reset value.
     - High
     - The payload flip-flops have no reset and load only on accept, so the
       core takes a whole request or none.
     - Bench run resets and the crossing check
   * - R14
     - Window depth below 1,024. With 12 banks, segment *s* would sit in word
       floor(*s* / 64) mod 12. Word indices wrap at 2^26, which is not a
       multiple of 12, so across the sequence wrap the words 2^26 - 1 and 0
       fall in banks 3 and 0 instead of adjacent banks, and one bank would
       hold two words of the window. The same holds for 13 to 15 banks.
     - Medium
     - The depth stays at 1,024 segments (16 banks), the only depth from 768
       to 1,024 whose word count divides 2^26. The first synthesis gave
       32,403 cells at this depth, below the planned 50,000, so a smaller
       window would also move the cell count further from the plan.
     - Bench run edges (sequence wrap) and the first synthesis record

2 Closure at 1 GHz
==================

The closure plan for the 1 GHz grade (design plan, section 14), with the grade
in the targets (section 2) and in the interface specification (section 8),
was reviewed before the first build at 1.0 ns. The reviewer had the
requirements, the plan and the specification, and worked the cases on the
release 1.2 database timed at 1.0 ns with sign-off's parasitics. The findings
are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The grade is stated for every revision, but only the base is signed
       off at 1 GHz. The D-SACK revision has +29.6 ps at 1.176 ns, about
       -146 ps at 1.0 ns, and adds a 64-bit select at ``ag_new_left`` and
       ``ag_beyond``, which already miss by 106 and 77 ps on the base.
     - High
     - The 1 GHz grade is the base revision's only. The revisions are
       850 MHz parts, and their ECO stages time at 850 MHz.
     - Each revision's worst setup slack at 1.0 ns is recorded as a figure
       in the run record
   * - G2
     - Write clock skew on the macros rests on a false premise. The write
       clocks arrive with the launching flops (289.8 against 291.0 ps mean),
       and the 40 ps seen in the path report is the 5 % derate less
       reconvergence credit. 40 ps more takes the latest sink to 347.6 ps and
       the skew to 77.5 ps, and leaves 162 write data pins short of hold at
       FF, while the row word and full flag endpoints of C1 and C2 gain
       nothing.
     - High
     - Dropped from the plan. The third attempt takes the remaining
       structural paths instead (G3, G5).
     - Clock tree check and FF hold on each attempt
   * - G3
     - The C5 cause named the output port. No output port misses at 1.0 ns
       (``ack_valid`` +82.5 ps). The 16 register endpoints are the edge
       expansion from ``fm_ack`` (an 11-bit compare mapped to a chain of 10
       MAJ cells, then the 21-bit increment), and moving the output register
       to the pins would lengthen them.
     - Medium
     - C5 is the ACK assembly. The increment of the upper bits of *A'* and
       the edge compares move into AG and are registered, which is
       cycle-exact.
     - Placed report to ``ack_output.ack_data[*]/D``, make trace
   * - G4
     - A parallel-prefix counter may not survive synthesis, which sees the
       same logic either way (317 and 314 ps in an experiment). Counters 1
       and 2 are 7-bit adds, and 231 of the 318 C4 endpoints are list ageing
       from context 1 and 2, which the plan left to sizing without a figure.
     - Medium
     - The depth is checked on the new synthesis before placement. The
       ageing is judged at placement, and restructured in the third attempt
       if it still misses.
     - STA of the new netlist to ``context4/wdata_in[63]``, placed slack of
       the ageing endpoints
   * - G5
     - The C3 fix covers 41 of its 117 endpoints. 14 start at ``wb_base``
       (the window-edge loop into ``rb_ack`` and ``wb_base``, with
       ``wb_base[3]`` at fanout 22 and 33), 53 run from ``rb_first`` and
       ``rb_base`` into ``ag_new_left`` and ``ag_new_right`` (edge
       composition ending in a carry), and 5 end at ``ag_beyond``.
     - Medium
     - Each group has its own cause and fix in section 14.2.
     - Placed report of each group
   * - G6
     - The 5 % bar is judged with ideal clocks, which hide the derate of the
       propagated tree: 25.5 ps on ``wb_base`` into the bank write data and
       18.8 ps on ``rb_ack``. A placed -50 ps is about -70 to -76 ps after
       the tree.
     - Medium
     - The bar stays, and an attempt aims at -25 ps placed. Its slack after
       the tree is reported beside the placed figure.
     - Placed against clock tree slack in each attempt
   * - G7
     - The spare distance D = 22 um was derived from 260 ps of median slack
       at 1.176 ns. At 1.0 ns the median is at most 84 ps, less than one
       NOR2x1 stage over 8 um (30.3 ps) per stage of three.
     - Medium
     - D stays the target of both grades, since the spare plan is
       unchanged. Metal-only changes are planned at 850 MHz, and the limit
       revision's slack at 1.0 ns is recorded.
     - Spare check, limit revision's figure at 1.0 ns
   * - G8
     - The RTL changes after the freeze make a new base netlist and layout,
       so release 1.2 devices cannot be sorted to 1 GHz, and both revisions
       must be built again. The plan named no new freeze or release.
     - Medium
     - Section 14.4 names the new freeze, the new mask set of release 1.3
       and the rebuilt revisions.
     - make trace, make trace-dsack, make trace-limit3, the release run
   * - G9
     - The crossing and ``rst_n`` bounds stayed at 1176 ps, whose reason
       (one core cycle) is false at 1.0 ns.
     - Low
     - The bounds take the grade's period.
     - Sign-off ``constrained`` and ``exceptions`` in both grades
   * - G10
     - Section 11 has no 1 GHz budget. A register path has
       (1000 - 35) / 1.05 = 919 ps of nominal delay, and a macro read
       675 ps after its clock-to-output and setup, against 752 ps of C2
       logic today.
     - Low
     - Section 14.1 gives the 1 GHz budget.
     - Placed and routed slack of each attempt

3 Power and area recovery
=========================

The plan for release 1.4 (design plan, section 15) was reviewed while its
first full build ran. The reviewer had the requirements, the plan, the
specification and the changed RTL, flow scripts and constraints, and worked
the cases by simulation (a harness that checks, on every cycle, that a
skipped bank write would store the word already in the bank, with random
resets, initialisations, stalls and register commands, against the RTL
before the change), by the change proofs and by static timing on the
attempt's placed and clock tree databases. The findings are listed below in
the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The D-SACK revision's ``[frozen]`` exceptions name the base's tie
       cell ``_61879__1`` and the spare flops of run R18. The names come
       from synthesis and placement, and on the new base the tie that holds
       ACK bit 7 low is another cell, so the ``frozen`` check of the revision
       would count the removed tie as a frozen cell that moved.
     - Medium
     - The exceptions are taken from the new base's final database and the
       revision's ECO log once both exist, before the revision's sign-off.
     - ``frozen`` in the D-SACK sign-off of run R19
   * - P2
     - The plan said that the bank write enable does not wait for the
       context 0 read. Its clear decision does: outside a take-ahead the
       clear comes from the stored window, so each write gate's enable ends
       the context 0 read path, with the gate's clock 80 ps ahead of the
       macro clock that launches it and 52 ps of setup. After the tree of
       the enable-only build the write gate enable of bank 1 was the worst
       endpoint at -44.7 ps during repair, and in attempt A4 the three worst
       enables have +22.2 to +26.5 ps after the tree.
     - Low
     - The plan is corrected, and the 16 write gate enables join the
       context 0 read class C2. No earlier superset of the clear exists,
       since the words passed can be 0 to 16.
     - Sign-off setup at 1.0 ns, the path classes of run R19
   * - P3
     - The area section took the core and synthesis figures of the
       enable-only build, not of the build that carries the change, and the
       recovery it asks for did not follow from the figures: 55.25 % to
       55.0 % is 52 um2, and 92 um2 with the D-SACK revision's 0.19 points.
       The tie change leaves 24 ties, not 21.
     - Low
     - Figures taken from attempt A4 and recomputed.
     - Own utilisation check of the three revisions in run R19
   * - P4
     - The open item for the D-SACK revision's utilisation quotes the
       allowance of 55.33 % that the check no longer gives, and no row lists
       the base's 55.25 % of run R18, which the restored check now fails.
     - Low
     - The open items are rewritten from the own checks of run R19.
     - ``signoff/pending`` and the own checks of run R19

The cases below were worked through and showed no fault: skipped writes
against the bank contents over 36 random runs of 20,000 to 30,000 cycles,
and the port traces of the old and new RTL compared in the same runs (a
seeded fault in the enable gave 209 errors and 3,069 differing lines); core
resets of 4 to 7 cycles mid-traffic and the reset sweep, with no unknown
enable or bank word in a four-state run; ``INITIALISE`` mid-traffic, which
clears and writes all 16 banks; slots 1 to 4 ahead on one connection and the
read and write of one word on one edge, which the take-ahead select covers;
stalls with a range held in MG; scan shift, where the new enable is a subset
of the old on every cycle and the banks are not observed; the register port,
which reaches the banks only through the pipeline; the ageing, by the miter
and 3,000,000 random vectors against the old module; the tie's 64 loads,
which no Liberty or sign-off limit bounds (slew 76.4 ps at ``wmask_in[63]``);
the scan enable leaves (worst 175.9 ps of slew against 320 ps); and hold at
the bank pins after the tree (``wen_in`` +14.6 ps, ``wdata_in`` +23.2 ps at
FF). The reviewer noted that ``high_here`` is set for single-word ranges
too, which costs about one write on every second range (about 1 mW); it is
left as it is. No routed timing, sign-off run, bench run
or scan simulation was part of the review.

4 Tests of release 1.5
======================

The tests, assertions and proofs added for release 1.5 (record T04) were
reviewed by a reviewer with no part in them, who hunted two kinds of fault:
checks that cannot fail, and stimulus that does not reach its case. The
reviewer read the changes to the testbench, the register file model, the
proofs and the case table, ran the base bench and the proofs, and showed each
suspicion with a scratch copy: seeded faults in the RTL, the DUT's internal
state printed at each counted case, and proofs with their property or
assumption changed. The findings are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The case counter for a range held by a command slot counted what the
       bench offered. It was the last branch of the hold classifier, so the
       reset sweep and the cycles before the DUT's enable rose landed in it:
       of 797 counts in the base runs, 16 had a command in the slot, 231 were
       the sweep and 550 were the enable write still in flight.
     - Medium
     - Held ranges are classified from what the ports show, in order: core
       reset, the sweep (140 ``clk`` cycles from the rise of ``rst_n``), the
       enable still 0, an enable write raised and not acknowledged, an enable
       clear in flight, backpressure, and a command slot only while an
       ``INITIALISE`` or ``READ`` write is raised and not acknowledged. A
       residue bucket must stay at 0.
     - Case table of the design plan, section 12.1: 16 command slot counts
       in the base runs, residue 0
   * - V2
     - The register resets placed 0 to 6 ``reg_clk`` cycles after a read's
       request were all counted as resets within the transfer. At 0 the port
       had not yet sampled ``reg_req``, and at 5 and 6 ``reg_ack`` had
       already risen, so 6 of the 14 resets lay outside the transfer. The
       stimulus still covered cycles 1 to 4.
     - Low
     - All 14 resets stay. Each reset is labelled from its time against the
       port's sampling edges and the rise of ``reg_ack``: before the request
       is taken, in transfer cycles 1 to 4, in cycle 5 or later, or after
       the acknowledge. Core resets during a register transfer are labelled
       the same way.
     - ``resets_port`` printout and the case table
   * - V3
     - The counter carry test printed the bench's expected counter values in
       a line that read as the DUT's. The DUT's values were checked by the
       read-back, so no check was missing.
     - Low
     - The printout gives the values read back through the register port.
     - ``vectors`` run log
   * - V4
     - The design plan's section 12.1 gave 0.24 ms for the longest run; the
       vectors run now simulates 373 us at 1.176 ns.
     - Low
     - The figure is taken from the run: the vectors run, 318,168 ``clk``
       cycles and 0.374 ms at 1.176 ns.
     - Design plan, section 12.1

While the register port mutant of seed 32 was studied (record T04), it was
found that no run raised a request at the minimum spacing that section 2.4 of
the specification allows, since the host waited two ``reg_clk`` edges after
``reg_ack`` fell. The registers run now raises 13 requests each at the first
input change after ``reg_ack`` is seen low, and a seeded fault that ignores a
request arriving within two edges of the fall fails that run.

The following were worked through and showed no fault. The ``reg_rdata``
rule after a register reset was evaluated 13 to 615 times a run, and a
seeded fault that clears ``reg_rdata`` on the reset failed the
``resets_port`` run. A seeded fault that leaves the high mask bank unwritten
when its mask is empty failed the write check in the workload and edges runs.
The macro classification, the idle clock report and the first-edge allowance
after a core reset (used 4 times in ``resets_core`` and 10 times in
``resets_both``) were read and exercised. Every request counted as raised
during the sweep reached the core while the sweep ran. In the register port
proof with a host clocked by ``reg_clk``, the property replaced by "the
clear's other terms never hold" or by "``acknowledge_out`` never rises"
fails, so the host assumption leaves the decision reachable. In the lost
reset proof, "``ack_push`` never rises after reset" fails after 23 steps. The
first offset proof rests entirely on its assumption that the new
acknowledgment is never a range's first segment, which held for all 106,434
range slots of the base runs. The counter wrap proof's substitutions are
guarded and its property is the plain sum. The counter carry figures reach
bit 17 (0x2802A ranges, 0x20028 malformed), bit 20 (0x10001B segments) and
bit 16 (``STALLS``). The proof verdict reader and the case table script fail
on a missing verdict, a bad log and an empty folder. The window edge stimulus
reaches the banks it names.

The review did not cover the D-SACK and limit revisions' runs and their own
case counters, the mutant draws (record T04 gives them), the 1 GHz grade,
the other case classifiers beyond a reading, and the bank write and ageing
proofs beyond their verdicts.

5 The 768-segment derivative
============================

The derivative's plan (design plan, section 13, and interface specification,
section 4.6) was reviewed before its RTL was written by a reviewer with no
part in it, who got only the specification and the plan. The reviewer hunted
faults across the bank map at the word wrap, window jumps, the reset sweep,
mode changes, the floorplan and the budgets, and worked each case with
concrete words, banks and offsets. A Python enumeration of all 12 offsets
across the 2^26 word wrap found no bank shared by two words of a window, and
an INITIALISE directly ahead of a range, or two to four slots ahead, broke
nothing in the cases worked. No fault was shown in the timing, the static
drop, the area or the pins. The findings are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - Context column. Five upright context macros need 172 um with their
       halos, and the largest core whose die, 1.5 times as tall as it is
       wide, stays within the specification's 18,560 um2 is 106.9 x 162.5 um.
       A column holds at most four macros, so the five-macro column of the
       base cannot stand.
     - High
     - The twelve banks stand in four columns of three with the base's two
       channels. Contexts 0 to 3 form the context column facing the band,
       and context 4, which holds only counters 2 and 3, stands on top of
       bank column a (design plan 13.3). The die is the largest at 1.5:1
       within the cap, 111.186 x 166.860 um around a core of 106.866 x
       162.540 um
     - Floorplan check in CI (``make ci-place-768``) and the placement
       attempts A1 and A2 of design plan 13.3
   * - R16
     - Band width. Five macro columns, two channels and the halos take
       69.3 um as in the base, which leaves 37.7 um of a 107 um core for the
       band. Its row area falls from about 8,466 um2 to 6,070 um2 while
       most of its cells do not depend on the bank count, so its local
       density would rise from 58 % to between 72 % and 81 %.
     - Medium
     - No change of the band. It is 40.2 um wide, because only the context
       column stands west of the bitmap block, and the placed band holds
       16,696 cells of 2,319.6 um2 in 6,486.8 um2, 35.8 % of its rows,
       against 31.3 % in the base's band (R20). The 58 % of the plan was an
       estimate made before the first synthesis
     - Placement attempt A2, its density read from its placed database, and
       global route without overflow (design plan 13.3)
   * - R17
     - Offset beside the retire point. The plan called the first open bank of
       the acknowledgment search "the new *O*", while context 0 and the
       stage registers hold *O* as the bank of the *R* beside it. With
       *R* = 100, *O* = 4 and *A'* in word 103, carrying *O* = 7 beside
       *R* = 100 would make a range two slots behind clear banks 7 to 9 in
       place of 4 to 6 and put its word 103 in bank 10.
     - Medium
     - Each register and context 0 carry the *O* of their own *R*. The slot
       directly behind takes the word of *A'* as its *R* and the first open
       bank as its *O*, or the slot's own *O* when all 12 words are full.
       The stored and forwarded sources give (*O* + *Wb*\ (*A*) - *R*)
       mod 12 (design plan 13.2)
     - Bench runs depth and random at 12 banks, with the register file write
       check on the bank map; proof ``bubble_forward`` at 12 banks
   * - R18
     - No verification of the derivative. Every run, proof and trace was at
       16 banks. The examples of interface specification 4.3 fail at 768
       ([1000, 1030) lies beyond the window), the write check needs the bank
       map, which the reference model did not hold (after an INITIALISE to
       64, [64, 74) writes banks 0 and 1, not 1 and 2), and no case counted
       each offset at the word wrap.
     - Medium
     - ``signoff/sack_768.toml`` with its own bench runs: the vector files at
       768 segments, the write check with the map counted from each
       connection's last INITIALISE, and the run ``depth`` (design review
       R14 at each of the 12 offsets, the top at each distance from the
       wrap, a far jump and back, a burst across the wrap). The case table
       counts each offset at the wrap. The 16-bank RTL is proved equal to
       release 1.5's, with release 1.9's IN stage and register port
     - ``make function-768`` in CI, proofs ``depth16`` and ``counter_wrap``,
       ``make trace-depth16``
   * - R19
     - Offset at 16 banks. The plan said that at 16 banks the rule gives
       *O* = *R* mod 16 at every step, but the rule sets *O* to 0 at an
       INITIALISE. With ``BASE`` = 1,000,005, *R* mod 16 is 9, and a 16-bank
       design that reset *O* would give *A'* = 1,000,000 for
       [1,000,005, 1,000,010) in place of 1,000,010.
     - Low
     - At 16 banks the offset is not stored and an INITIALISE does not reset
       it. The 16-bank RTL is the released one (design plan 13.1)
     - Proof ``depth16``, ``make trace-depth16`` and the base bench
   * - R20
     - Command ahead of buffered ranges. With ``ack_ready`` low, ten ranges
       [0, 64) to [576, 640) are taken on connection 45, the last two into
       the input buffer. ``CONNECTION`` = 45, ``BASE`` = 0x40000000 and
       ``COMMAND`` = 1 are written, and ``ack_ready`` then rises. The ACKs of
       [512, 576) and [576, 640) carry A = 0x40000000, since the command took
       the slot ahead of the buffer head. A READ misses the same two ranges.
     - High
     - A command enters behind the ranges that the input buffer holds on the
       edge at which it is raised, and ahead of later ranges (design plan
       4.1), at one slot per command
     - Bench run registers, for INITIALISE and READ, at both grades, in
       both revisions and in ``sack_768``
   * - R21
     - Register reset against the payload gate. The register reset asserts
       within tens of picoseconds of the ``reg_clk`` edge on which a new
       request is accepted. If the payload gate's latch sees the reset and
       the request flip-flop does not, the request rises over the previous
       payload, and the core runs the previous request again without an
       acknowledge, for example an INITIALISE of ``CONNECTION`` in mid-traffic.
     - Low
     - The payload gate's enable leaves out the reset term, so the payload
       loads on every edge on which the request can rise (design plan 7)
     - Proof ``reset_payload``, which fails on the gate with the reset term
   * - R22
     - Register reset with a slow core clock. With ``clk`` at 9 ns and
       ``reg_clk`` at 10 ns, a write of 9 to ``CONNECTION`` is accepted and
       ``reg_rst_n`` falls. The host lowers ``reg_req`` on the next edge and
       leaves 77 on the bus. On the edge after that, the payload gate opens
       while the reset holds the request low, and the core, which takes the
       withdrawn request up to two ``clk`` cycles after it falls, writes 77.
     - Low
     - ``clk`` must run at least 2.5 times as fast as ``reg_clk``
       (interface specification, section 2.1, derived in design plan 7).
       The RTL is unchanged.
     - Proof ``reset_payload``: ``design`` passes at two ``clk`` edges per
       ``reg_clk`` period and ``below_bound`` fails at one

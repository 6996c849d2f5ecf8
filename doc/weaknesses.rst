==============================
Flagfish-SACK known weaknesses
==============================

1 Design state
==============

Release 1.9 of Flagfish-SACK (commit c3ed9e5, run R24) is signed off with
the release bars on all five configurations: the base revision at 850 MHz
and 1 GHz, the D-SACK and limit revisions at 850 MHz, and the 768-segment
part at 850 MHz. The weaknesses below remain open at that release, and each
names the run or record that its figures come from. Release 1.9 builds every
layout anew from synthesis on its 1.5:1 dies (record R24).

2 Timing, power and margins
===========================

2.1 Setup margin of the 1 GHz grade
-----------------------------------

The 1 GHz grade has 6.8 ps of setup slack at SS (run R24, 9.3 ps in R23),
on the path from the context 2 register file's read data into the context 1
register file's write data. The path starts at the register file's clock-to-output,
so the grade rests on the register file's typical-only timing model.

2.2 Revisions at 1.0 ns
-----------------------

The D-SACK revision met 1.0 ns by 2.5 ps and the limit revision by 3.2 ps in
run R19 (record R19, section 7). These are figures only, since both are
850 MHz parts, and they were not measured again on the layouts of R23 and
R24.

2.3 Margins of the 768-segment part
-----------------------------------

The part's utilisation of 53.63 % sits at the cap-bound outline, 1.4 points
below the limit, and its setup slack at SS is 29.4 ps (run R24, 51.9 ps in
R23). Its hold is 10.2 ps in both modes and its worst slew 288.2 ps.

2.4 Static drop estimates
-------------------------

The static drop rests on the macro model's Liberty power and on the 1.5 mW
(850 MHz) or 1.8 mW (1 GHz) that the specification adds for each macro.
Both are estimates.

2.5 Register file writes
------------------------

The context memories still write on every range, though context 0 stores an
unchanged word on 99.8 % of the trace workload's ranges (design plan,
section 15.2). The high mask word's bank is written on single-word ranges
too, which costs about 1 mW (record R19, section 10).

2.6 Hold of the limit revision
------------------------------

The limit revision keeps 6.6 ps of hold at FF in both modes (run R24), 0.6 ps
above the 6 ps that the block keeps for a top level, on the path from
``pipeline.wb_first[1]`` to ``pipeline.rb_first[1]``, against 10.1 ps in the
base. Its metal-only change cannot add buffers, so the base's post-route
stage repairs to its 10 ps margin to leave it room, and the change's wires
took 3.5 ps of it. Why that path lost hold was not traced.

2.7 Core clock for the register reset
-------------------------------------

A register reset keeps every request that the core takes whole only while
``clk`` runs at least 2.5 times as fast as ``reg_clk`` (interface
specification, section 2.1). With a slower ``clk`` the core can write data
that the host presented after lowering ``reg_req``, and the block does not
detect a slow clock. The bound's allowance for the crossing delay and the
clock skew is derived in design plan 7 and was not simulated with delays.
The proof ``reset_payload`` has no delays and passes with two ``clk`` edges
in every ``reg_clk`` period. The port was read for other flip-flops and gates
that follow the host while the reset holds the handshake low, and the
payload gate is the only one.

3 Revisions
===========

3.1 Frozen exceptions of the D-SACK revision
--------------------------------------------

The D-SACK revision's frozen exceptions name generated cells (the tie that
held ACK bit 7 low and the five spare flops). These change with each new
synthesis or placement of the base, and they were taken from R24's base
(design review, section 3, P1).

3.2 Spare flops of the revisions
--------------------------------

Each revision takes the free spare flops nearest to its logic, so the
choice follows the base's placement. In R24 the D-SACK revision takes
``spare_SDFHx1_0``, ``_3``, ``_5``, ``_6`` and ``_8`` and the limit revision
``spare_SDFHx1_9``, where in R23 both took ``spare_SDFHx1_8``. A revision with
both changes is not part of the release, and no check plans for one.

3.3 Structure matching of the limit change
------------------------------------------

The limit change finds the base nets it joins by their structure from named
registers (``eco/limit3/eco.tcl``). It reads both forms of
``CONTROL.ENABLE``'s load logic that synthesis has given, but another
synthesis may give a third. The stage stops on a structure it does not
recognise, and equivalence judges the result.

3.4 Sampling stage of LIMIT3
----------------------------

The limit revision's bench cannot tell at which stage ``LIMIT3`` is sampled
inside the window that the rule of interface specification, section 4.4,
leaves free.

3.5 Scan input of LIMIT3
------------------------

The limit change takes the spare flop nearest its logic and moves it to the
head of its chain's run of spares, without regard to the scan link that it
then inherits. That link runs about 130 um from
``pipeline.rb_end_first_zero[56]``, a size 1 flop, and its routed slew at SS
was 288.9 ps in R24's layout and 315.8 ps in R25's, against the 304 ps
target. The stage mends such a miss with a spare BUFx4 in a further round,
which costs another incremental route. The rounds mend input pins only: a
driver pin or a capacitance limit that the change breaks still fails the
stage.

4 Verification
==============

4.1 Mutant 0 of CI's draw
-------------------------

Mutant 0 of CI's draw (an AND of the counter 3 increment's prefix inverted)
still survives in sign-off's count, since it shows only after 3.9 million
malformed ranges on one connection. The counter wrap proof
(``tests/cases/counter_wrap``) fails with it, as with three more counter
mutants of other draws (record T04, section 6).

4.2 Assumptions of the proofs
-----------------------------

Every survivor of the draws of record T04 has a proof, and some proofs rest
on assumptions or arguments that are not proved (record T04, sections 2
and 6). The proofs and what each rests on are listed below.

* The first offset proof assumes that the new acknowledgment is never a
  range's first segment.
* The bubble forward proof assumes that every slot before the first one
  reaches AG after a core reset is an initialisation.
* The lost reset proof compares the slot flags and handshakes but not the
  ACK contents.
* The start word proof and the hazard proofs rest partly on a check of the
  source text.
* The register port proof of seed 32's mutant 102 assumes a host clocked by
  ``reg_clk``. A host that lowers ``reg_req`` within the cycle in which
  ``reg_ack`` rose would see ``reg_ack`` fall one cycle early.
* The register reset proof ``reset_payload`` lets the gate latch and the
  handshake flip-flops disagree on the asserting edge only, by at most that
  edge, with ``test_mode`` low. It models the skew on a copy of the port
  whose gate enable cone is duplicated by its ``run.sh``, not on the
  netlist.

Seed 32's mutant 94 is set aside by sign-off's rule and has no test or proof
of the project's.

4.3 Mutant scores that move with the load
-----------------------------------------

Sign-off replaces a mutant that its own equivalence proof decides within its
time, so a draw's score can move by one with the load of the machine (seed
31 in record T04, section 4).

4.4 Mutant draws of the 768-segment part
----------------------------------------

The part's seed 52 draw first caught 25 of 30 mutants, below the bar of 26.
Drawn again on the release 1.6 commit 7b70a3a, after the tests and proofs
for seven of the eight survivors of seeds 51 and 52, both catch 28 of 30 and
20 of 20. Seed 52's remaining survivor, mutant 24, lies in
``source_new_offset``, a call that forms a new offset. It is harmless if each
stored window lies 0 to 12 words above its retire point (proof ``bank_at``).
The proof ``window_near`` shows that invariant, but it rests on three
statements that were read and not proved: no command or range arrives before
the reset sweep ends, forwarding is only from valid slots, and the register
file returns the last row written (record T05, section 4).

4.5 Mutant 0 of the 768-segment part
------------------------------------

The part's mutant 0 of CI's draw was matched to the base's census bit by its
note, not traced in the part's mutated netlist (record T05).

4.6 Verilator class writes
--------------------------

Verilator 5.046 does not re-evaluate logic fed only by variables that class
methods write (``tests/cases/verilator_class_write``). The testbench
therefore writes every DUT pin from a module-level process, and other draws
of mutants run (record T02).

4.7 Run time of the edges run and the proofs
--------------------------------------------

The edges run uses 127,996 of its 130,000 watchdog cycles at 1.0 ns, so new
stimulus must go into other runs. The proof ``start_word`` takes about eight
minutes, so CI runs the proofs beside the simulation steps.

4.8 Reset assertion at other crossings
--------------------------------------

Beside the register port's payload gate, which the proof ``reset_payload``
covers, the RTL was read for flip-flops and clock gates that sample an
asynchronously asserted reset beside another flip-flop where the effect
leaves the reset domain. Two places were found and judged harmless by
reading, without a proof. A core reset that asserts on the edge on which the
core control raises ``acknowledge`` can leave it high for one ``clk`` cycle
while the state resets. The port's synchroniser may catch or miss that
pulse, and either outcome completes or withdraws the access as interface
section 6.2 allows. The input buffer's entry gates read the reset through
the transfer term, so an entry can be marked valid over old data for one
cycle, and the next edge clears it before it leaves the buffer.

5 Flow and sign-off
===================

5.1 Placement bar
-----------------

The placement bar (5 % of the period) no longer tells attempts apart,
because the placement stage repairs setup to zero. The tree and global route
stages did tell them apart (record R18, section 3). Attempt A1 was judged at
placement only.

5.2 Repair on its own estimate
------------------------------

Repair judges the nets it touches on its own estimate, which run D3 showed
11.7 ps optimistic on one net (record R17, section 7). In attempt A2 of
record R18, section 3, a gate clone that looked better on the estimate lost
54 ps once routed. The post-route stage therefore sizes only, and every ECO
stage fails on a miss of its floors on the extraction rather than repairing
it.

5.3 Non-default rule in the routing check
-----------------------------------------

Sign-off's routing check holds nets with a non-default rule to the LEF's
spacing, not to ``CLOCK_TRUNK``'s. The router's read-back (``make
route-readback``) is what checks the rule, on its first pass only.

5.4 Sampled DRC
---------------

The sign-off DRC runs on 50 of the die's 247 windows per draw, with four
draws on each configuration in R19. On the 768-segment part it runs on 41 of
204 windows, with four draws in R21a and four on the release 1.6 layout in
R21, which places every cell as R21a did. On the release 1.7 layout R22,
whose wiring is R21a's, only the default draw was run (record R22,
section 9). The register file has no layout, so DRC sees it as its LEF pins.

5.5 Repeatability on one thread
-------------------------------

The flow repeats because every repair and parasitic estimate runs on one
thread. At eight threads the part's global-route stage gave two results from
one clock tree database in separate runs, first seen as a slack 33 fs apart
at one move of ``repair_timing`` (record R22, section 1). The cause inside
OpenROAD was not found. The one-thread rule was shown to repeat on that
stage only, by two runs on one database and by the two builds of record
R22. Other stages may hold differences that these builds did not meet.

5.6 Stage databases between runs
--------------------------------

The stage databases are not equal byte for byte between runs that write
equal DEF, guides and views. Three runs of the part's global-route stage
wrote databases of 40,613,402 to 40,613,466 bytes, which differ first in a
count of 633 or 634 object numbers (record R22, section 4). In R23 the
difference reached the final databases: the development and release builds
wrote equal DEF, SPEF, GDS and views, but final databases 12 bytes apart in
the base and 45,514 bytes apart at equal size in the part, from the part's
global-route stage on (record R23, section 9).

5.7 Reference register of the SDC views
---------------------------------------

The SDC views name each clock's reference register as found with SS, TT and
FF loaded together. Sign-off finds its reference in each corner's own
session, so its register can differ from the view's by a few picoseconds of
arrival.

5.8 One mode in the repair
--------------------------

Hold is repaired in one session on the functional constraints with the test
pins free and the scan inputs timed. That set holds every hold path of the
shift mode but the scan outputs' port paths, which are only checked (at
least 54 ps of hold slack at FF on the part in run R23a), and it takes each
clock's reference register at
SS and FF together. The shift mode could not be given to the repair as a
second mode in OpenROAD 26Q2 (design plan, section 15.6). Each stage
therefore times both modes in separate sessions, and each ECO stage fails
below 6 ps in either mode, but a miss that only the shift session sees is
mended by the 10 ps repair margin, not by a repair that sees it.

5.9 Floors at the post-route stage
----------------------------------

The post-route stage times both modes on its extraction and records them,
but holds neither to the 6 ps floor. The ECO stage that follows it applies
the floor and repairs the miss, and failing the post-route stage would stop
the one stage that can mend it. The part's post-route stage of run R23
recorded -3.1 ps of shift hold at FF, which its ECO took to +10.1 ps.

5.10 Mode checks on estimates
-----------------------------

At the clock tree and global-route stages the mode sessions estimate the
parasitics themselves, from placement or from the global routes saved in
the database. At global route they read up to 5 ps less hold than the
stage's own session (run R23: the part's 10.2 against 14.9 ps at FF).
These figures are recorded only.

5.11 Thread count of a stage
----------------------------

``route_common.tcl`` takes the caller's thread count before ``load.tcl``
reads the flow variables, but ``load.tcl`` then sets the same variable from
the thread count of synthesis, which the variables carry. Every stage after
placement therefore runs at the synthesis count whatever ``THREADS`` says.
Both builds of run R23 ran at 8 threads throughout, so their results are not
affected. It was found during release 1.8 and is left for a later release,
since mending it changes an input of every stage.

Builds of one checkout at 4 threads gave R25's layout and, on another
machine, R24's at every stage, where two detailed routes from one
global-route database gave identical results. The layouts part at the tree
stage. Its database holds two repair buffers and their nets in either order
with equal DEF, and detailed routing differs from there (run R26). The order
follows neither the inputs nor the thread count alone, and its cause was not
found. A rebuild is therefore not assured to repeat the release layouts,
whatever ``THREADS`` says. Its default of 8 is the count of the release
builds.

5.12 Slew on the extraction
---------------------------

The ECO stages hold slew to 304 ps at SS and FF on the extraction. TT is
judged by sign-off only. The cause of the part's 315.5 ps of run R22 stays
in the flow: the placement repair builds nets of many loads, whose routed
resistance the global-route estimate misses by up to 115 ps of slew, and
the ECO mends them once extracted.

5.13 Launch column of the worst paths
-------------------------------------

The ``launch_ps`` column of ``make worst-paths`` gives the arrival at the
path's first point, which this OpenROAD reports at the launch flop's output
pin, not the launch clock's arrival. The hold buffer census reads the
clock arrival at the clock pin instead.

6 Source code
=============

6.1 Proof checkers
------------------

The proof checkers in ``tests/cases`` repeat the port lists and instance
wiring of the RTL units that they check, and their ``run.sh`` scripts share
their opening lines, and ``bubble_forward/run.sh`` holds the RTL lines whose
text it guards (``duplicates``). The clock ratio assumptions of
``reset_payload_check.sv`` repeat those of ``reg_port_check.sv``.

6.2 Prefix of the increments
----------------------------

The log-depth AND prefix of the new increments is written out in four RTL
files (the window, the acknowledgment search, the run search and the
pipeline's counters) rather than once in a common function. Moving it would
change the frozen RTL, so it stays for a later release.

6.3 Twelve-bank units
---------------------

The 12-bank units repeat parts of the 16-bank ones (the stored-window tests,
the group increments and the acknowledgment's carry select), and the
12-bank proof checkers repeat the window's port list (``duplicates``). The
16-bank units stay as released.

6.4 Chain walks
---------------

``flow/scripts/scan_order.tcl`` walks the chains with its own copy of
``test_tree.tcl``'s walk through buffers, and its centre and nearest-flop
loops have the shape of ``cts.tcl``'s and ``scan.tcl``'s. The Liberty copy
without the clock gate condition is written in ``route_common.tcl``,
``scripts/worst_paths.tcl`` and ``scripts/hold_buffers.tcl`` (``duplicates``).
Merging them changes an input of the clock tree stage, so it is left for a
later release.

7 Earlier releases
==================

7.1 Rebuilding releases 1.0 to 1.8
----------------------------------

Releases 1.0 to 1.8 build from their commits (release notes, section 10), but
not every check passes there, and none of them was rebuilt for a later
release. Their lock item compares the project with today's lock, whose
testbench holds a case that their own copies lack, so the lock item fails at
every one of them. Releases 1.0 to 1.2 also have no 1 GHz limits file. At
2525c45 (release 1.3) the D-SACK revision's own utilisation check fails as
it did in R18 (55.44 %), so that make ends with exit status 1. The
netlists, databases and views of releases 1.0 to 1.6 keep the checkout path in 89 net names and in
the source attributes, and their SDC views source the sign-off tool's SDC
file by its absolute path. Their files therefore differ between checkouts
at different paths, and they have no path check.

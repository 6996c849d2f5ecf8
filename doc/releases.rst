===========================
Flagfish-SACK release notes
===========================

1 Releases
==========

Flagfish-SACK is the selective-acknowledgment scoreboard of one 400GbE
analyzer port, one flat block ``sack`` in ASAP7. Each release is one commit
with the build of one run, signed off with the release bars. Releases 1.6
to 1.9 cover five configurations: the base revision ``sack`` at 850 MHz and at
1 GHz on one final database, the D-SACK revision ``sack_dsack`` and the
limit revision ``sack_limit3`` at 850 MHz on their own databases built on
the base, and the 768-segment part ``sack_768`` at 850 MHz on its own
outline.

The releases are listed below with the commit and the run of each.

======= ======= ==== ====================================================
Release Commit  Run  Content
======= ======= ==== ====================================================
1.0     9dca812 R15  Base and D-SACK revisions
1.1     8117aab R16  Post-route stages
1.2     d8d7ee8 R17  Spare cells and the limit revision (section 9)
1.3     2525c45 R18  The 1 GHz speed grade (section 8)
1.4     3b05ba9 R19  Power and area recovery (section 7)
1.5     5587d4e R20  Verification closed, rebuilt from an empty build
                     (section 6)
1.6     d89c312 R21  The 768-segment part (section 5)
1.7     7d22628 R22  One layout from any checkout (section 4)
1.8     7b96564 R23  Scan chains on the clock tree, hold in both modes
                     (section 3)
1.9     c3ed9e5 R24  Command order, register reset payload, die at
                     1.5:1 (section 2)
======= ======= ==== ====================================================

Every release from 1.3 to 1.7 gave the sign-off summary below with
``--release``. Releases 1.3 to 1.5 have no ``sack_768`` line. The summaries
of releases 1.8 and 1.9 are in sections 3 and 2.

::

   SIGNOFF PASS sack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_dsack: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_limit3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_768: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Release 1.9
=============

Release 1.9 is commit c3ed9e5 with the build of run R24 (record R24). It
mends two RTL faults in the base RTL, which both revisions and the part
share, and sizes the die at 1.5:1, so every configuration is built anew from
synthesis. Limits, uncertainties, margins and timing exceptions are
unchanged. All five configurations are signed off (``--release``, SIGNOFF
PASS), and ``signoff/pending`` is empty::

   SIGNOFF PASS sack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_dsack: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_limit3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_768: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2.1 Changes
-----------

* A register command enters the pipeline behind the ranges that the input
  buffer holds when it is raised, and ahead of every range taken later, at
  one slot per command (design plan, section 4.1, design review R20). Before,
  a command that met output backpressure overtook those ranges.
* The register port's payload clock gate is enabled without the reset term,
  so an asserting register reset can no longer raise the request to the core
  over the previous payload (design plan, section 7, design review R21). The
  proof ``reset_payload`` fails on the old form.
* The die, not the core, is 1.5 times as tall as it is wide: 121.500 x
  182.250 um in the base and 111.186 x 166.860 um in the part, where release
  1.8's were 1.482:1 and 1.481:1. Both die caps bind (design plan, sections
  9.1 and 13.3). The floorplan check measures the die.
* The post-route stage repairs hold whenever it is below its 10 ps margin,
  so that the limit revision's metal-only change, which cannot add buffers,
  keeps the 6 ps floor.
* The interface specification states seven behaviours that it left open
  (``ack_data`` after a core reset, the latency conditions, ``rng_ready``
  per command and after an ``ENABLE`` write, the length of a plain register
  access, ``reg_rdata`` at power-up, blocks above *A'* modulo 2^32 and
  ``BUSY``).

No ECO or metal change of an earlier release is retired: the D-SACK ECO and
the limit change run on the new base, with their exceptions naming the new
base's spares and tie cell.

After the release, the interface specification and the integration notes
were given a lower bound on ``clk`` of 2.5 times ``reg_clk``, within which a
register reset keeps every taken request whole (design review R22). The
RTL, the layouts and the sign-off are the release's.

Also after the release, the limit revision's metal-only change was given
further rounds, in which a spare BUFx4 mends an input pin of a changed net
over the slew target, and ``THREADS`` a default of 8, the count of the
release builds (record R25). In R24's layout the change passes in one round
with a final DEF equal to the one built before, so the release's layouts and
sign-off stand. R25's layout, built at 4 threads, passes in two.

2.2 Results
-----------

The table below gives the main figures of R24 beside R23's.

=========================== ================= =================
Figure                      ``sack``          ``sack_768``
=========================== ================= =================
Die, um                     122.040 x 180.900 111.942 x 165.780
                            / 121.500 x       / 111.186 x
                            182.250           166.860
Die ratio                   1.482 / 1.500     1.481 / 1.501
Setup at SS                 +9.3 / +6.8 ps    +51.9 / +29.4 ps
                            at 1 GHz
Hold at FF, func and shift  +10.2, +10.2 /    +10.7, +10.1 /
                            +10.1, +10.1 ps   +10.2, +10.2 ps
Worst slew                  288.4 / 288.4 ps  286.0 / 288.2 ps
Standard-cell area, um2     5,143.3 / 5,147.3 4,379.7 / 4,437.5
Placed cells                39,501 / 39,306   33,536 / 34,070
Hold buffers                712 / 642         833 / 870
Power at TT                 118.92 / 119.05   100.73 / 101.14
                            mW at 850 MHz     mW
=========================== ================= =================

The limit revision keeps 6.6 ps of hold at FF, against 10.2 ps in R23
(known weaknesses, section 2.6).

.. figure:: images/routed_768.png
   :width: 276px
   :alt: Routed 768-segment part of release 1.9: the band in the west, the context column, and four bitmap bank columns of three with context 4 on the first

   Figure 1. Routed 768-segment part, run R24

3 Release 1.8
=============

Release 1.8 is commit 7b96564 with the build of run R23, made from bed2ee5,
from which it differs only in the recorded figures (record R23). It changes
no RTL, testbench, constraint, floorplan or limit, and rebuilds every stage
from the clock tree on. All five configurations are signed off
(``--release``, SIGNOFF PASS), and ``signoff/pending`` is empty::

   SIGNOFF PASS sack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_dsack: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_limit3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_768: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3.1 Changes
-----------

* The clock tree stage orders the scan chains on the clock leaves before
  hold repair (``flow/scripts/scan_order.tcl``, design plan, section 8).
  Neighbours share a leaf on 3,472 of the base's 4,061 links, against 1,501.
* Every stage from the clock tree on times ``func`` and ``shift`` with their
  own constraints, each corner in a session of its own, and every ECO stage
  fails below 6 ps of hold in either mode on its extraction
  (``check_modes``).
* The ECO stages hold slew to 304 ps on the extraction
  (``eco_slew_target``).
* ``make hold-buffers`` classes the hold buffers by the endpoint they serve,
  among the own checks.

3.2 Results
-----------

The table below gives the main figures of R23 beside R22's.

=========================== ================= =================
Figure                      ``sack``          ``sack_768``
=========================== ================= =================
Hold buffers                1,902 / 712       1,828 / 833
Of them on scan inputs      1,410 / 271       1,175 / 240
Standard-cell area, um2     5,222.6 / 5,143.3 4,450.1 / 4,379.7
Placed cells                40,658 / 39,501   34,512 / 33,536
Hold at FF, func and shift  +10.2, +10.2 /    +7.7, +5.8 /
                            +10.2, +10.2 ps   +10.7, +10.1 ps
Worst slew                  289.1 / 288.4 ps  315.5 / 286.0 ps
Setup at SS                 +3.3 / +9.3 ps    +37.0 / +51.9 ps
                            at 1 GHz
Power at TT                 118.96 / 118.92   100.79 / 100.73
                            mW at 850 MHz     mW
=========================== ================= =================

The development build R23a, in a checkout of another length, gave the same
64 hand-off files. Release 1.7 builds from 7d22628 as section 10 describes.

4 Release 1.7
=============

Release 1.7 is commit 7d22628 with the build of run R22, made from a64da93,
from which it differs only in the part's recorded figures. It changes no
RTL, testbench, constraint, floorplan or limit, and rebuilds every layout.
It removes every absolute path of the machine from the netlists, views and
databases, and makes the flow repeat. All five configurations are signed
off (``--release``, SIGNOFF PASS), and ``signoff/pending`` is empty.

4.1 Cause
---------

Release 1.6's build R21 had routed two nets of the part otherwise than every
other build. Two builds of the part whose checkout paths differ in length
gave the same databases and guides, with the old names and with names free
of the path. R21's own clock tree database, run through global routing a
second time at eight threads, gave the other builds' guides, not its own.
The cause of R21's different routing is therefore a difference between runs
of OpenROAD at eight threads, which first shows inside ``repair_timing``,
and not the checkout path (record R22, section 1).

4.2 Fix
-------

Every ``repair_design``, ``repair_timing`` and ``estimate_parasitics`` runs
on one thread (``flow/scripts/load.tcl``). Yosys reads the RTL by its path
from the project root (``flow/scripts/yosys.sh``), and the synthesis stage
cuts Yosys's own install paths out of the netlist's attributes and title
(``flow/scripts/synth.tcl``). The SDC views are written with each clock's
reference register resolved on the layout (``flow/scripts/views_sdc.tcl``).
No netlist, view or database therefore holds a path of the machine. Every
generated name of synthesis is kept.

4.3 Path check
--------------

``make ci-paths`` (in CI) and ``make path-check`` (in ``make signoff``) fail
on any absolute path. The check's own test puts the checkout path into one
wire's name and must see it fail.

4.4 Release build
-----------------

A fresh clone of a64da93 in a checkout of 11 characters, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record``
once, without interruption and with nothing beside it (2 h 14 min, exit
status 0). All five ``--record`` runs passed, every own check passed, and
the path check passed 98 of 98 files. The clone was then brought to
7d22628, which commits the part's four changed figures in
``runs/signoff.csv``. ``make signoff THREADS=8 SIGNOFF_JOBS=3
SIGNOFF_ARGS=--release`` found every stage up to date and gave the summary
of section 1 for all five configurations.

The base at both grades and both revisions give every sign-off figure,
stage table and own check figure of R21. Their final DEF and SPEF equal
R21's once the checkout path is cut from R21's names. The D-SACK revision
has 391 ECO instances with its tree and placement frozen, and the limit
revision is metal-only on spares, on 13 masks (M1 to M7, V1 to V6).

4.5 The 768-segment part
------------------------

The part's wiring is that of its first layout R21a, and R21's figures came
from a routing that did not repeat. The part's figures that moved from R21
are given below (record R22, section 8).

========================================= ==================== ====================
Figure                                    R21 (release 1.6)    R22 (release 1.7)
========================================= ==================== ====================
Setup at SS, func                         +40.8 ps             +37.0 ps
Hold at FF, func and shift                +9.1 ps, +7.1 ps     +7.7 ps, +5.8 ps
Shift setup at SS                         +418.5 ps            +418.9 ps
Worst slew at SS and FF (limit 320 ps)    309.7 ps, 298.1 ps   307.9 ps, 315.5 ps
Clock insertion and skew (own check, SS)  287.1 ps, 51.1 ps    286.5 ps, 50.3 ps
Power on the workload at TT               100.787 mW           100.791 mW
Wire length                               378,457 um           378,478 um
========================================= ==================== ====================

In R22 the part has no overflow and no router violation, 34,512 placed
cells, a utilisation of 53.68 % and a static drop of 1.23 % at TT. All own
checks passed, and sign-off with ``--release`` gave SIGNOFF PASS, 29 passed,
with DRC, LVS, equivalence, gate simulation, coverage and mutants (record
R22, sections 6 and 8). The part's views are built by ``make views-768``
and are described in the integration notes, section 12.

4.6 Development build and CI
----------------------------

A development build at 9078fa5, which has the same layout inputs, in a
checkout of 9 characters gave the same hand-off files as the release build
for all five configurations (record R22, section 7). The files compared are
the synthesised netlist, the final and ODB-written DEF, the SPEF without its
date line, the GDS with its dates set to zero, and the LEF, Liberty,
netlist, SPEF and SDC views, 64 of 64 files, with the four final databases
equal byte for byte.

CI (``.ci/run`` on a clean clone with an empty HOME) passed all 10 steps,
the path check included, at 9078fa5, whose CI files are those of release
1.7, in 18 min 31 s beside the development build, and at 1b0717c, alone, in
17 min 31 s. The commits after 1b0717c change the record and the README
only.

5 Release 1.6
=============

Release 1.6 is commit d89c312 with the build of run R21. It adds the
768-segment part ``sack_768``, signed off at 850 MHz
(``signoff/sack_768.toml``) on its own outline, and changes no input of the
base's or the revisions' layouts in effect. The records are R21 for the
build, R21a for the part's floorplan and first layout, and T05 for the
part's verification.

5.1 The 768-segment part
------------------------

``sack_768`` is the base function with a 768-segment window, the low end
that the specification accepts (interface specification, section 4.6). It
has the base's ports, clocks (``clk``, ``reg_clk``), modes (``func``,
``shift``), register map, latency of 8 cycles and pin edges, and no D-SACK,
limit or 1 GHz variant. Its design file ``design_768.json`` sets
``SACK_BANKS=12``, and its sign-off configuration is
``signoff/sack_768.toml``, with the specification's limits in
``signoff/sack_768.limits.toml``.

Bank map
   2^26 words do not divide by 12, so a word's bank is not its index mod 12.
   Each connection keeps the bank offset of its retire point in context 0.
   The offset advances mod 12 with the window and is set to 0 by an
   INITIALISE. Each source of the window in the merge stage decodes the banks
   from its own retire point and offset (design plan, section 13). The
   12-bank units are ``rtl/sack_offset_window.sv``,
   ``sack_offset_ack_search.sv`` and ``sack_offset_run_search.sv``, and both
   depths use every other unit.

Base unchanged
   At 16 banks every new line lies in an ``ifdef SACK_BANKS`` block. The
   base's synthesised netlist equals R20's line for line once attributes and
   the checkout path are left out. The proof ``depth16`` shows the flattened
   RTL equal to release 1.5's, and ``make trace-depth16`` gives 0 differing
   lines over the workload and the same-connection burst (record T05,
   section 1). The revision patches rebase with line numbers and one context
   line changed.

Verification
   The model and the testbench take the depth from the same define. Every
   base run prints at 16 banks what it printed before. The part adds the run
   ``depth``, which covers design review R14 at every bank offset across the
   2^26 word wrap, a far jump, the top edge and bursts across the wrap.
   Coverage is 670 of 670 lines and 231 of 231 branches.

Floorplan
   The specification's die cap of 18,560 um2 binds. The core is
   107.622 x 161.460 um (die 18,557.7 um2). A column of five context memories
   does not fit, so the 12 banks stand in four columns of three and context 4
   stands on the first bank column (design plan, section 13.3). The five
   findings on the plan and their fixes are listed in the design review,
   section 5.

The part's frozen netlist, the 12-bank synthesis of 7b70a3a, has 29,938
standard cells and 3,610.2 um2 of cell area. Its outline is the largest
1.5:1 core within the die cap, a core of 107.622 x 161.460 um in a die of
111.942 x 165.780 um (18,557.7 um2), at 48.26 % with the macros.

5.2 Mutant draws on the part
----------------------------

The part's mutant scores are given below as caught of 30 (all mutants) and
of 20 (control logic). The bar is 26 of 30. Seeds 51 and 52 were drawn
again on 7b70a3a, after the new tests and proofs. Every survivor of CI's
draw and of seeds 31 and 32 has a test or a proof, and the answers to every
survivor are in record T05.

========== ====================== ======================
Draw       Caught                 Drawn again on 7b70a3a
========== ====================== ======================
CI's draw  28, 20
Seed 31    29, 20
Seed 32    29, 19
Seed 51    28, 20                 28, 20
Seed 52    25, 19 (below the bar) 28, 20
========== ====================== ======================

The release runs gave CI's 28 of 30 and 20 of 20 as well.

5.3 Release build
-----------------

A fresh clone of commit 7b70a3a with an empty build folder ran ``make
signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` once, without
interruption (2 h 23 min, exit status 0). The make builds the base and its
two revisions and, beside them, the part, and signs off the five
configurations side by side. It took 64 minutes to the base's views, with
the part's flow (44 minutes) beside it, 20 minutes for the D-SACK revision
and 15 for the limit revision, then 44 minutes for the five sign-off runs
and the own checks (no ``-j``). The clone was then brought to d89c312, which
commits the part's recorded figures, the proof ``window_near`` and
documents. ``make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--release``
found every stage up to date and gave the summary of section 1 for all five
configurations.

Every own check of the three revisions and of the part passed in both
makes. The base's, 1 GHz and revisions' 70 figures in ``runs/signoff.csv``,
their stage tables and own check logs, and their final DEF and SPEF equal
R20's, apart from the checkout path in 89 net names (record R21, section 3),
so R21 rebuilt those three layouts unchanged.

The part's figures from the release build are given below beside its first
layout R21a. R21's routing of the part did not repeat (section 4.1).

========================================= ========================= ====================
Figure                                    R21a (development build)  R21 (release)
========================================= ========================= ====================
Setup at SS, func                         +37.0 ps                  +40.8 ps
Hold at FF, func and shift                +7.7 ps, +5.8 ps          +9.1 ps, +7.1 ps
Clock insertion and skew (own check, SS)  286.5 ps, 50.3 ps         287.1 ps, 51.1 ps
Worst slew at SS                          307.9 ps                  309.7 ps
Power on the workload at TT               100.79 mW                 100.79 mW
Static drop at TT                         1.23 %                    1.23 %
Cells, synthesised and placed             29,938, 34,512            29,938, 34,512
Utilisation                               53.68 %                   53.68 %
========================================= ========================= ====================

Three more DRC draws on the part's release layout (``--only drc --seed``
161, 162 and 163, each with its own ``--out``) passed, three of three.

5.4 CI
------

``make test`` adds the part's bench, coverage and mutants (``make
function-768``) and its placement check (``make ci-place-768``, in the
background from the start). ``.ci/run`` on a clean clone with an empty HOME
passed all 9 steps at dcfb423 in 19 min 10 s, with a build of the part beside
it, at e5f2c45, alone, in 17 min 18 s, and at 6863c11 (release 1.6, with the
proof ``window_near``) in 13 min 25 s, with a detailed routing run of the
part beside it.

6 Release 1.5
=============

Release 1.5 is commit 5587d4e with the build of run R20. It closes the
verification of release 1.4 and changes no RTL, constraint, flow script or
layout. The base revision is signed off at both speed grades, 850 MHz
(``signoff/sack.toml``) and 1 GHz (``signoff/sack_1ghz.toml``), on one final
database, and the D-SACK and limit revisions are signed off at 850 MHz on
their own databases built on that base. The records are R20 for the build
and T04 for the verification.

6.1 Release build
-----------------

A fresh clone of the release commit with an empty build folder ran ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` once, without interruption, and
then ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on the same build,
which gave the summary of section 1 for the four configurations. The
``--record`` make took 2 h 55 min and the ``--release`` make, which found
every stage up to date, 57 min. Both ended with exit status 0, and every own
check of the three revisions passed.

``runs/signoff.csv`` from the ``--record`` runs is byte for byte that of
release 1.4. The stage tables, own check figures, worst-path lists, final
DEF and SPEF equal R19's, apart from 89 net names that carry the checkout's
path (record R20, section 3). Three more DRC draws on each configuration
(``--only drc --seed`` 141, 142 and 143, each with its own ``--out``) passed,
twelve of twelve. Six of them were run a second time after the first run
stopped on a full disk (record R20, section 2).

6.2 Mutant scores
-----------------

The mutant scores of sign-off's draws are given below as caught of 30 (all
mutants) and of 20 (control logic), before the tests (commit 86d1946, with
seeds 51 and 52 first drawn on a4f5ae8) and after them (the release commit).
The bars are 26 of 30 and 14 of 20. The three revisions gave the same scores
except where the table says otherwise.

========== ===================================== ===========================
Draw       Before                                After
========== ===================================== ===========================
CI's draw  28, 19                                29, 20
Seed 31    28, 20 (D-SACK and limit 29, 20)      28, 20 (D-SACK 29, 20)
Seed 32    24, 18 (below the bar)                29, 19
Seed 41    28, 20                                29, 20
Seed 42    25, 20 (below the bar)                30, 20
Seed 51    26, 20                                27, 20
Seed 52    29, 19                                29, 20
========== ===================================== ===========================

6.3 Tests and proofs
--------------------

Tested
   The counters carried into bit 17 or 20 and read back at seven points of a
   run of 163,882 back-to-back ranges. Every register file write checked in
   every cycle against the write set of the design plan, section 15.2, and no
   port clock edge with its enable low. The exact release time of the core
   reset, now fixed in the interface specification, section 6.1. Window
   tests at every bank: a run to the window's last word, the word above the
   top, ranges beyond the top behind another, and the window group carried
   into every bit. A register read withdrawn by ``reg_rst_n`` in each cycle
   of its transfer, where both allowed ``reg_rdata`` changes occur and their
   values are checked. Requests at the minimum spacing.

Proved rather than tested
   The four counter mutants that need 2^20 to 2^26 ranges on one connection
   (found by the counter wrap proof), the duplicate count mutant
   (equivalent), the hazard bubble and bit 2 mutants, the register port's
   acknowledge terms with a host clocked by ``reg_clk``, the start word mask
   and the write gate enable at the macro. The proofs run in CI (``make
   proofs``).

Listed
   The assumptions and arguments that those proofs rest on, seed 32's mutant
   94, which sign-off set aside, and CI's mutant 0, which no simulation
   reaches (known weaknesses, sections 4.1 and 4.2, and record T04).

6.4 Status and CI
-----------------

``signoff/pending`` was empty. The case coverage table of the design plan,
section 12.1, holds 181 cases of the interface specification, each reached
except a residue bucket that must stay at 0. The new tests are reviewed in
the design review, section 4.

CI (``.ci/run`` on a clean clone with an empty HOME) passed at 5587d4e in
18 min 51 s with the census draws beside it. It passed at 424d7de, the last
commit that changes a file that CI runs, in 16 min 8 s beside the release
build, at 13d8dd1 in 20 min 26 s beside six DRC draws, and at a7a9a8d,
alone, in 15 min 29 s. It starts the proofs first and runs them beside the
simulation steps.

7 Release 1.4
=============

Release 1.4 is commit 3b05ba9 with the build of run R19. It recovers power
and area on the same two grades.

7.1 Changes
-----------

The changes from release 1.3 are listed below.

* Each bitmap bank is written only where its clear decision is set or it
  holds a mask word of the range, in place of on every range. This gives
  2.46 writes per range in place of 16 on the workload, and 118.96 mW in
  place of 154.2 mW at 850 MHz (140.14 mW in place of 181.6 mW at 1 GHz).
  The change is proved by a Yosys SAT miter and keeps every port trace
  (design plan, section 15.2).
* The list ageing compares the late edge with the acknowledgment and the
  new block in parallel, in place of a subtraction followed by compares, and
  is proved equal to release 1.3's (design plan, section 15.4). The 1 GHz
  grade rested on it.
* The clock trees are built of BUFx12f, one tie of each value serves each
  register file, and the scan enable leaves are BUFx2. This gives 5,222.6 um2
  of cells in place of 5,500.4, and 54.08 % utilisation in place of 55.25 %
  (design plan, section 15.3).
* The utilisation check counts its 7 points from the specification's 48 %
  again (at most 55.0 %), as in release 1.2, and all three revisions lie
  within it (D-SACK 54.27 %).
* The shift constraints bound the crossings by one core cycle at the grade's
  period, as the functional ones do. CI now runs the proofs (``make
  proofs``).
* The RTL freeze moves to commit b18eefc, the last commit of this release
  that changes ``rtl/``, for the power report of record R19, section 1.

7.2 Release build
-----------------

At commit 3b05ba9, ``make -j2 signoff THREADS=8 SIGNOFF_ARGS=--release``
found every stage of the three revisions up to date and gave the summary of
section 1 for the four configurations, with the release bars. Every own
check of the three revisions passed, the worst-path lists of each at both
grades equal sign-off's figures (``runs/R19``), and the make ended with exit
status 0. A first run of that make, beside the DRC draws, lost the limit
revision's sign-off to the out-of-memory killer and was run again alone
(record R19, section 9). Three more DRC draws on each configuration
(``--only drc --seed`` 131, 132 and 133, each with its own ``--out``) passed
as well.

7.3 Figures against the release targets
---------------------------------------

The figures below against the targets of release 1.4 are those of the
``--record`` runs on the same build (``runs/signoff.csv``).

======================================== ============================ ================== ===========================================
Target of the release                    Bound                        Release 1.3 (R18)  Release 1.4 (R19)
======================================== ============================ ================== ===========================================
Power on the workload at TT, 850 MHz     At most 131 mW (15 % below   154.2 mW           118.96 mW (-22.9 %)
                                         R18)
Power on the workload at TT, 1 GHz       Reported                     181.6 mW           140.14 mW
Utilisation, base                        At most 55.0 %               55.25 %            54.08 %
Utilisation, D-SACK and limit revisions  At most 55.0 %               55.44 %, 55.25 %   54.27 %, 54.08 %
Setup at SS, 1 GHz grade, both modes     >= 0                         +6.3 ps            +3.3 ps (shift +211.0 ps)
Hold at FF, 1 GHz grade, both modes      >= 0                         +7.9 ps            +10.2 ps
D-SACK ECO instances                     At most 500                  374                391
Limit revision                           Metal-only                   11 masks           13 masks (M1 to M7, V1 to V6), no cell
                                                                                         added, removed, moved or resized
======================================== ============================ ================== ===========================================

7.4 Views
---------

The base revision ships in both grades from one set of views in
``build/flow/views``. Its ``sack_func.sdc`` and ``sack_shift.sdc`` take the
grade's period from ``CLK_PERIOD_PS`` (1176 or 1000 ps). The D-SACK
revision's views are in ``build/eco/flow/views`` and the limit revision's in
``build/limit3/flow/views`` (integration notes, section 2).

8 Release 1.3
=============

Release 1.3 is commit 2525c45 with the build of run R18. At that commit,
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` found every stage of the
three revisions up to date and gave the summary of section 1 for the four
configurations, with the release bars.

Every own check of the base and the limit revision passed, and the base's
worst-path lists at both grades equal sign-off's figures. Of the D-SACK
revision's own checks, the utilisation check failed (55.44 % against the
55.33 % it then allowed, record R18), so the make ended with exit status 1
and did not reach the D-SACK worst-path lists. Those were written afterwards
by hand (``runs/R18``). Every other own check of the D-SACK revision passed.
Three more DRC draws on each configuration (``--only drc --seed`` 121, 122
and 123, each with its own ``--out``) passed as well.

The base revision ships in both grades from one set of views in
``build/flow/views``, and its ``sack_func.sdc`` takes the grade's period
from ``CLK_PERIOD_PS`` (1176 or 1000 ps). The D-SACK revision's views are in
``build/eco/flow/views`` and the limit revision's in
``build/limit3/flow/views`` (integration notes, section 2).

9 Release 1.2
=============

Release 1.2 is commit d8d7ee8 with the build of run R17, and its base RTL
is frozen at 1f36bca (record R17).

Figure 2 shows the base's spare cells of release 1.2 (run R17), made by
``make spare-image``: 42 modules of small gates (cyan), 62 spare flops on
the clock branches (magenta) and the D-SACK revision's spares (yellow).
Figure 3 shows the limit revision of the same build, made by ``make
limit3-image``, with the 24 spares that its metal-only change wires up (red)
and the 52 nets that it changes (cyan). Figure 4 shows the D-SACK revision
of the same build, made by ``make dsack-image``, with the ECO's 353 cells
and five new registers marked in the west band.

.. figure:: images/spares.png
   :width: 300px
   :alt: Base revision of release 1.2: cells and macros without wiring, the 42 spare modules cyan, the 62 spare flops magenta and the D-SACK spares yellow

   Figure 2. Spare cells of the base revision, run R17

.. figure:: images/limit3_eco.png
   :width: 300px
   :alt: Limit revision of release 1.2: the 24 spares that the metal-only change uses marked red and its 52 changed nets cyan, in the west band

   Figure 3. Metal-only change of the limit revision, run R17

.. figure:: images/dsack_eco.png
   :width: 300px
   :alt: D-SACK revision of release 1.2: the ECO's 353 cells and five new registers marked in the west band

   Figure 4. ECO of the D-SACK revision, run R17

10 Building the earlier releases
================================

Releases 1.0 to 1.8 stay buildable from their commits (section 1). In a
clean clone, ``git checkout`` the commit, make ``build/`` an empty folder
(or a link to one), and run ``make signoff THREADS=8 SIGNOFF_ARGS=--release``.
That builds the release's revisions and applies the release bars against
the figures recorded in that commit. None of them was rebuilt for releases
1.8 and 1.9. Release 1.7 (7d22628) was built and signed off so in run R22, against
the lock that still holds.

Their lock item compares the project with today's lock, which holds the
specification's limits (``signoff/sack.limits.toml`` and
``signoff/sack_1ghz.limits.toml``) and the testbench. The testbench of
release 1.9 holds the ``registers`` case of design review R20, so the lock
item fails at every earlier commit, whose own testbench copy lacks it. The
other checks judge each release as before. The checks that fail at some of these
commits, and the checkout path that their files keep, are given in the known
weaknesses, section 7.1.

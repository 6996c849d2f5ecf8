==============================================
R21a First layout of the 768-segment part
==============================================

Run R21a takes the 768-segment part ``sack_768`` from its first synthesis to
its final database and views, with the base's stage scripts and the part's
settings (``flow/sack_768.mk``, ``make *-768``), in a development build
folder, on 8 threads pinned to CPUs 0 to 7. It decided the part's floorplan
(design plan, section 13.3). The release build of the part is run R21
(record R21), made after this record's sections 1 to 9.

1 Base unchanged
================

The settings are read by the scripts only where ``SACK_PART`` names the
part. A reference base build through detailed placement at f395d91 and the
same targets with the new scripts gave byte-identical databases from
``1_synth`` to ``3_3_place_dp``, and the same ORFS ``vars.tcl``. After the
12-bank RTL landed, the base's ``1_synth.v`` differs from R20's only in
source-line attributes (record T05, section 1).

2 Floorplan attempts
====================

The first synthesis of the 12-bank netlist gave 29,938 standard cells
(29,955 with the macros) and 3,610.2 um2 of cells. At 48 % the rule's die
would be 18,672 um2, above the specification's 18,560 um2, so the core is the
largest at 1.5:1 within the cap, 107.622 x 161.460 um (die 111.942 x
165.780 um, 18,557.7 um2). A column of five context memories (172 um with its
halos) does not fit, so the banks stand in four columns of three and one
context memory stands on bank column a. Two attempts were placed and judged
with ``make placed-timing-768`` (SS, placement parasitics, ideal clocks,
bar -58.8 ps).

======= ===================== ============ ============================================
Attempt On bank column a      Worst setup  Endpoints within 25, 50 and 100 ps
======= ===================== ============ ============================================
A1      Context 0             +5.9 ps      147, 513, 1,627
A2      Context 4             +4.3 ps      40, 354, 1,414
======= ===================== ============ ============================================

In A1 placement kept the window logic in the band, so the context 0 read ran
about 33 um west across the context column and back east to the channels.
Repair brings both attempts to about zero, so the counts of endpoints near
zero decided. A2 is the part's floorplan. Its placed database holds 31,182
cells and 3,498 taps (51.39 % of the core with the macros), 36 spare modules
and 61 spare flops, every logic cell within 19.56 um of a module, and 9 scan
chains of 3,680 flops. ``make ci-place-768`` passed on it.

3 Stages
========

The stage times and figures of A2 are given below. Setup is at SS and hold
at FF, from the flow's own timing at each stage.

================ ======== ========== ========= ======== ====== ======== ==========
Stage            Time     Setup, ps  Hold, ps  Overflow DRC    Cells    Area, um2
================ ======== ========== ========= ======== ====== ======== ==========
Synthesis        122 s                                         29,938   3,610.2
Placement        200 s    +4.3                                 31,182
Clock tree       532 s    +0.2       +9.9                      33,864   4,389.2
Global route     426 s    +31.9      +14.9     0               34,512   4,450.1
Detailed route   2,053 s  +37.0      +6.5               0      34,512   4,450.1
Post-route       63 s     +37.0      +6.5                      34,512   4,450.1
================ ======== ========== ========= ======== ====== ======== ==========

Global routing ended without overflow after two more iterations, with M3 at
47 % and M6 at 16 %, and its worst endpoint was ``ag_new_left``. Detailed
routing ended with no violation after 7 iterations and 378,478 um of wire.
The post-route stage left the database unchanged.

4 Sign-off and own checks
=========================

``signoff run signoff/sack_768.toml --only`` with the lock, design, bench,
structure, crossings, layout, timing, power and goal groups passed every one
of the 21 checks that it ran. Its main figures are given below.

=========================================== =============================
Figure                                      R21a
=========================================== =============================
Setup at SS, func                           +37.0 ps
Hold at FF, func and shift                  +7.7 ps, +5.8 ps
Shift setup at SS                           +418.9 ps
Clock arrival at SS, skew                   247.3 ps, 34.8 ps
Static IR drop at TT, 1.5 mW per macro      1.23 % (8.59 mV)
Power on the workload at TT                 100.79 mW (83.87 mW macros)
Placed cells, cell area                     34,512, 4,450.1 um2
Utilisation                                 53.68 %
Router violations                           0
=========================================== =============================

The own checks (``make own-checks-768``) all passed: 9 of 9 chains shift
(3,680 of 3,684 flops, the four reset synchroniser flops outside), no
unknown control output after reset, clock insertion 286.5 ps and skew
50.3 ps at SS with a clock slew of 91.6 ps, SLVT share 12.61 %, utilisation
53.68 %, idle power 6.56 % of full load, 0 route read-back violations and
every logic cell within 19.55 um of a spare module. The worst-path lists
equal sign-off's figures.

5 Open
======

The hold margin, 5.8 ps in shift and 7.7 ps in func, is below the base's
10.2 ps, since the post-route stage times only the functional constraints
with a 6 ps floor. The outline is at the cap, so netlist growth moves the
53.68 % towards the limit of 55 %. The floorplan check's branch for a binding
cap was exercised only on a scratch netlist, since the part's netlist lands
within 48 % +/- 0.5 at the cap. DRC, LVS, equivalence, gate simulation and
the full sign-off were run afterwards on the same database (section 6).

6 Full sign-off
===============

With the checkout at commit 5fb751b, every stage of the part's flow was up
to date, and ``signoff run signoff/sack_768.toml -j 8`` ran every check on
the final database. It passed 28 checks and failed one, ``record``, since
``runs/signoff.csv`` had no row for the part::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sack_768: run once with --record, and commit it

The same command with ``--record`` then gave (9 min 40 s)::

    SIGNOFF PASS sack_768: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the part's 17 figures to ``runs/signoff.csv``. Among its items:
equivalence proved 355 of 355 outputs and 3,647 of 3,647 register next
states against the synthesised netlist; LVS found no short and 0 of 34,957
nets open; the DRC deck ran 258 rules on 41 of the die's 204 windows, with
the 16 rules that stock blocks break too not judged; gate-level simulation
passed every run on the synthesised and the final netlist from three random
starts and all ones; the worst slew is 307.9 ps at SS (limit 320 ps); the
port skew of ``clk`` is 13.1 ps at SS (limit 58.8 ps); and the drop is
1.228 % on ``VDD`` at context 1 and 1.226 % on ``VSS`` at bank 11. Coverage
was 670 of 670 lines and 231 of 231 branches, and CI's mutant draw caught
28 of 30 and 20 of 20 (record T05).

7 DRC draws
===========

After the full sign-off, the DRC check ran with three more draws of 41 of
the die's 204 windows, ``signoff run signoff/sack_768.toml --only drc
--seed N`` with its own ``--out`` for N of 151, 152 and 153, three at a time
and with nothing else beside them but a CI run. Each passed 3 of 3 items
(516, 549 and 554 s), with 23,614 to 25,288 markers in the 17 rules that
stock blocks break too, which are not judged.

8 Release bars
==============

With the part's row in ``runs/signoff.csv`` committed, ``signoff run
signoff/sack_768.toml -j 4 --release`` on the same database, with the
checkout at commit a01d569 (every stage up to date), gave in 16 min 13 s::

    SIGNOFF PASS sack_768: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passing 19 of 19 items against the row. This is a
development build, not the release build of run R21.

9 Second build from an empty folder
===================================

A fresh clone at commit a01d569 with ``build/`` linked to an empty folder ran
``make views-768 THREADS=8`` in 54 min 36 s, with a CI run and a sign-off
run beside it, not pinned to CPUs. Its stage table (``flow/stages.txt``)
equals R21a's through global routing, and its detailed routing differs, as
the following table shows (setup at SS and hold at FF, in ps, from the flow's
own extraction).

=============== ============== ============== ================
Stage           R21a setup     Second setup   Hold, R21a and
                                              second
=============== ============== ============== ================
Clock tree      +0.2           +0.2           +9.9, +9.9
Global route    +31.9          +31.9          +14.9, +14.9
Detailed route  +37.0          +40.8          +6.5, +6.3
=============== ============== ============== ================

The cell counts and areas are equal, and the final DEF differs in its
wiring. The databases also differ in the net names that carry the checkout
path (record R20, section 3). The cause of the different routing was not
found; the base's routing had repeated across checkout paths in R20. The
release build will be the part's own figures, and its record check allows
2 % of the period on the slacks.


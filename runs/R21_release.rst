==============================================
R21 Release 1.6 rebuilt from an empty build
==============================================

Release 1.6 adds the 768-segment part ``sack_768`` beside the base revision
at its two grades and the D-SACK and limit revisions. Since release 1.5 the
base's synthesised netlist is unchanged but for source-line attributes
(record T05, section 1), so no input of its layout changes in effect. Run
R21 builds every result of the five configurations from commit 7b70a3a in
one make, from an empty build folder, signs them off, compares the base and
the revisions with run R20 (release 1.5) and the part with run R21a, its
development build.

1 Build
=======

A fresh clone of the repository was checked out at 7b70a3a in
``/work/rel16``, with ``build/`` a link to an empty folder, and ran::

    $ make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record

once, without interruption, from 14:18 to 16:41:29 UTC (2 h 23 min, 8,589 s),
and ended with exit status 0. ``SIGNOFF_JOBS=3`` gives each of the five
sign-off runs three cores, so that the five together use the machine's 15.
The part's flow (``make views-768``, 8 threads) ran beside the base's chain
(8 threads), neither pinned to CPUs. Beside the make ran, in its first
half hour, the two mutant draws of record T05, section 4 (three cores each,
one after the other, 5 min in all) and a 3 s proof, and from 15:43 to 15:53,
beside the limit revision's build, the three DRC draws of section 4; nothing
but file comparisons ran beside the sign-off runs and own checks.

The stage times (``logs/times.txt`` of each flow folder) were as follows.

=============================== ========== ==========
Stage                           R20, min   R21, min
=============================== ========== ==========
Synthesis to placement          5.2        5.5
Clock tree                      8.3        7.5
Global route                    11.3       9.1
Detailed route                  32.6       25.4
Post-route stage                16.5       13.3
Final database, GDS and views   4.5        3.5
D-SACK revision, all stages     22.3       19.8
Limit revision, all stages      20.1       15.3
=============================== ========== ==========

The part's flow took 43 min 37 s to its views (14:19:58 to 15:03:37 UTC), with
the following stage times beside R21a's (placement is global placement, scan
and detailed placement).

=============================== ========== ==========
Stage                           R21a, s    R21, s
=============================== ========== ==========
Synthesis                       122        119
Placement                       200        135
Clock tree                      532        499
Global route                    426        361
Detailed route                  2,053      1,401
Post-route stage                63         41
=============================== ========== ==========

2 Sign-off
==========

The ``--record`` runs of that make gave::

    SIGNOFF PASS sack: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sack_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sack_dsack: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sack_limit3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sack_768: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of the three revisions and of the part passed
(``[own-checks] all passed`` for each), and the worst-path lists equal
sign-off's figures. ``runs/signoff.csv`` changed only in four of the part's
17 figures (section 3); it was committed as d89c312.

The same clone was then brought to commit d89c312, which adds that file, the
proof ``window_near`` with its ``Makefile`` entry, and documents, none of them
an input of a layout stage, and ran::

    $ make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--release

from 16:42:12 UTC. It found every stage of the four flows up to date and gave,
with the release bars::

    SIGNOFF PASS sack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sack_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sack_dsack: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sack_limit3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sack_768: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passing 19 of 19 items on the base at both grades and on the
part, and 20 of 20 on each revision. The sign-off runs took 19 to 22 min each,
the mutant draw being the longest item. The make ended at 17:24:40 UTC
(42 min 35 s) with exit status 0, every own check passed again, and the
checkout was left unchanged.

3 Comparison with R20 and R21a
==============================

Every figure of the base at both grades and of the two revisions in
``runs/signoff.csv`` (70 figures) is unchanged from R20's. The stage table of
each of the three (``flow/stages.txt``) gives the same slack, hold, overflow,
DRC, cell and area figures at every stage, and only the stage times differ.
The final DEF and SPEF of the base, of the D-SACK revision and of the limit
revision equal R20's line for line once the checkout path (``/work/rel15``
and ``/work/rel16``, plain and escaped) is replaced by one word and the
SPEF's date line is left out. The own checks' logs of the three (scan,
four-state, clock tree, SLVT share, utilisation, idle power at both grades,
route read-back, spares, worst paths at both grades) equal R20's once the
same path is replaced and the lines with run times are left out.

The part's main figures are given below, beside those of R21a.

=========================================== ====================== ======================
Figure                                      R21a                   R21
=========================================== ====================== ======================
Setup at SS, func                           +37.0 ps               +40.8 ps
Hold at FF, func and shift                  +7.7 ps, +5.8 ps       +9.1 ps, +7.1 ps
Shift setup at SS                           +418.9 ps              +418.5 ps
Clock arrival at SS, skew (sign-off)        247.3 ps, 34.8 ps      247.3 ps, 35.2 ps
Port skew of ``clk`` at SS                  13.1 ps                13.9 ps
Worst slew at SS (limit 320 ps)             307.9 ps               309.7 ps
Static IR drop at TT                        1.23 % (8.59 mV)       1.23 % (8.59 mV)
Power on the workload at TT                 100.79 mW              100.79 mW (83.87 macros)
Synthesised and placed cells                29,938, 34,512         29,938, 34,512
Cell area                                   4,450.1 um2            4,450.1 um2
Utilisation                                 53.68 %                53.68 %
Wire length                                 378,478 um             378,457 um
Clock insertion and skew (own check, SS)    286.5 ps, 50.3 ps      287.1 ps, 51.1 ps
SLVT share, idle power                      12.61 %, 6.56 %        12.61 %, 6.56 %
Scan chains, spare distance                 9 of 9, 19.55 um       9 of 9, 19.55 um
=========================================== ====================== ======================

The part's stage table equals R21a's through global routing, and its
detailed route gives +40.8 ps of setup and +6.3 ps of hold in the flow's own
timing, which is what the second build of record R21a, section 9 gave (a
fresh clone at a01d569, also unpinned), and not R21a's +37.0 and +6.5. Two
builds from an empty folder in a fresh clone have therefore given the same
routing figures, and the development build, pinned to CPUs 0 to 7 in a
checkout that had been built before, the other. The final DEF of R21 and
that of R21a (its development folder, still on the machine) have equal
``PINS``, ``COMPONENTS`` and ``SPECIALNETS`` sections, so the two layouts
place every cell, pin and supply shape alike, and the views' LEF files are
equal once the checkout path is replaced; only the signal wiring of
``NETS`` differs.

After the release make, one more run narrowed the difference down. R21a's
global-route database (``5_1_grt.odb`` of its development folder) was put in
a copy of R21's part folder and ``make route-768 THREADS=8`` was run on it
in the release clone, unpinned: detailed routing gave +37.0 ps and +6.5 ps,
R21a's figures, in 1,232 s. Detailed routing therefore repeats from its
input, and pinning is not the cause. The two builds' clock tree databases
(``4_1_cts.odb``) write equal DEF files once the checkout path is replaced,
and so do their global-route databases, but the global-route guides (``write_guides``) of two nets,
``_07118_`` and ``net5593``, differ. No flow script, constraint or RTL file
changed between 5fb751b, at which every stage of R21a was up to date, and
7b70a3a. A last run put R21a's clock tree database in the same copy and ran
the global-route stage alone (262 s, stopped once detailed routing had
begun): its guides equal R21a's in every line, and its stage figures are
R21a's. Global routing therefore repeats from its input as well, and the two
builds part at the clock tree databases, whose DEF files differ only in the
checkout path that 89 net names carry. Whether those names or some content
that DEF does not show is the cause was not shown. The part's figures in
``runs/signoff.csv`` are now R21's.

The frozen netlist of the part, the synthesised netlist of 7b70a3a at 12
banks, has 29,938 standard cells and 3,610.2 um2 of cell area
(the part's utilisation check: 48.26 % of the core with the macros). Its
outline is the largest core at 1.5:1 within the specification's die cap,
107.622 x 161.460 um, in a die of 111.942 x 165.780 um (18,557.7 um2).

4 DRC draws
===========

Beside the limit revision's build, the DRC check ran on the part's final
database with three more draws of 41 of its 204 windows, ``signoff run
signoff/sack_768.toml --only drc --seed N -j 2`` with its own ``--out`` for N
of 161, 162 and 163, three at a time. Each passed 3 of 3 items (560 to 575 s),
with 23,940 to 25,185 markers in the 16 or 17 rules that stock blocks break
too, which are not judged. No new draw was run on the base or the revisions,
whose layouts equal R20's, on which twelve draws passed.

5 Not checked
=============

* The GDS files were not compared, since their headers carry the time of
  writing; the DEF and SPEF comparison stands in for them.
* The part's final DEF was not compared with that of the second build of
  record R21a, section 9, whose folder had been removed; its stage table
  and figures were compared (section 3).
* DRC samples windows; the register file has no layout, so DRC sees it as
  its LEF pins.
* Releases 1.0 to 1.5 were not rebuilt in this run apart from what release
  1.6 shares with them.

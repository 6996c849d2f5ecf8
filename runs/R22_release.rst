==============================================
R22 Release 1.7, one layout from any checkout
==============================================

Release 1.6 gave two routings of the 768-segment part from one commit: the
release build R21 had +40.8 ps of setup and the development build R21a
+37.0 ps, and their clock tree databases wrote equal DEF files but for the
checkout path that 89 net names carried. Release 1.7 finds the cause, removes
every machine path from the netlists, views and databases, makes the flow
repeat, and rebuilds and signs off all five configurations.

1 Cause
=======

1.1 Runs
--------

Each run below built the part from an empty build folder in a fresh clone,
with ``make route-768 THREADS=8``, and was stopped once the global-route
stage had written its database. Two runs ran side by side, not pinned to
CPUs. The checkout paths have 11 characters, as R21's ``/work/rel16`` has,
or 12, as R21a's ``/work/w_flow`` has.

=========== =========== ======= ======================================== =======
Run         Checkout    Commit  Names                                    Time, s
=========== =========== ======= ======================================== =======
C1          11 chars    4055aed With the checkout path (release 1.6)     892
C2          12 chars    4055aed With the checkout path (release 1.6)     897
C3          11 chars    f6df1bc Relative to the project root (section 2) 893
=========== =========== ======= ======================================== =======

The clock tree and global-route databases of each run were written as DEF
(``read_db``, ``write_def``) and the global-route guides with
``write_guides``. The checkout path, plain and with DEF's escaped slashes,
was replaced by one word before the files were compared, and for C3, whose
names hold no path, it was cut from the other run's files.

=================================== ============ ============ ===============
Files compared                      C1 and C2    C1 and C3    C1 and R21a
=================================== ============ ============ ===============
Clock tree database, DEF            equal        equal        equal
Global-route database, DEF          equal        equal        equal
Global-route guides                 equal        equal        equal
Stage table through global route    equal        equal        equal
=================================== ============ ============ ===============

Two builds whose checkout paths differ in length therefore gave the same
databases and guides, with the old names as with the new ones. The path in
the names does not part the builds. R21's own databases, compared in the
same way, write the same DEF at both stages, but 41 lines of its guides
differ from C1's, in the two nets ``_07118_`` and ``net5593`` that record
R21, section 3 found::

    93569a93570,93574    (net _07118_, R21 adds)
    > 33060 121980 33630 122550 M1
    > 33060 121980 33630 122550 M2
    ...
    325041d325041        (net net5593, C1 has)
    < 34200 119700 37050 120270 M2

The stage logs of C1 and R21 are equal up to the setup repair of the
global-route stage, where the worst slack at one move parts by 33 fs with
equal move counts::

    C1     327* | 0 | 258 | 38 | 5 | 20 | +0.1% | 24.254 | -14069.9 | ...
    R21    327* | 0 | 258 | 38 | 5 | 20 | +0.1% | 24.221 | -14069.9 | ...

1.2 The global-route stage run again
------------------------------------

The global-route stage alone was then run again on the clock tree databases
of C1 and of R21, each in a folder of its own, with the stage's command and
environment.

=========================== ======= ======= ==================================
Input database              Threads Time, s Guides
=========================== ======= ======= ==================================
R21's clock tree database   8       426     C1's, 41 lines from R21's own
R21's clock tree database   1       423     C1's
C1's clock tree database    1       426     C1's
=========================== ======= ======= ==================================

R21's clock tree database gave C1's guides in a second run at eight threads,
so one database gave two results in two runs of the same stage, and the
difference lies in the stage itself, not in its input. Of the seven runs of
that stage on the part at eight threads (R21a, its second build of record
R21a, section 9, R21, C1, C2, C3 and the run above), R21 gave its own
guides and the second build of R21a gave R21's routing figures (its folder
was gone, so its guides were not compared), and the other five gave C1's.
Every one of them had other work beside it. On one thread
the stage gave the common result from both databases, in the same time as
at eight threads. The cause is therefore a difference between runs of the
installed OpenROAD at eight threads, first seen in ``repair_timing``, and
not the checkout path, the order in which files are read, a hash of a name
or the placement, whose databases were equal.

The base's layout had repeated in R19, R20 and R21, through the same stages.

2 Fix
=====

The flow now repeats, and no file that it writes holds a machine path.

* **Repairs on one thread.** ``flow/scripts/load.tcl``, which every stage
  script sources, runs ``repair_design``, ``repair_timing`` and
  ``estimate_parasitics`` on one thread and restores the stage's thread count
  afterwards. Placement, the clock tree builder, global and detailed routing
  and extraction keep eight threads.
* **Sources relative to the project root.** ORFS runs Yosys through
  ``flow/scripts/yosys.sh`` (``YOSYS_EXE``), which starts it in the project
  root and gives it the source files by their path from there. A function's
  result is then named ``find_last_zero$func$rtl/sack_bank_slice.sv:151$13681``,
  and every ``src`` attribute gives ``rtl/...``.
* **Yosys's own paths.** Yosys names its map files by absolute path in the
  ``src`` attributes of mapped cells (``/usr/local/bin/../share/yosys/techmap.v``)
  and its compiler in the netlist's title comment, and ``write_verilog`` has no
  option to leave them out. ``flow/scripts/synth.tcl`` (``SYNTH_SCRIPT``)
  runs the stock script and then cuts every absolute path in an attribute or
  comment line of the netlist to its file name (179 paths in the part's
  netlist). Names and instance lines are not touched.
* **SDC views.** The views' ``sack_func.sdc`` and ``sack_shift.sdc`` were
  copies of the constraints, which source ``/opt/signoff/sdc.tcl``. They are
  now written by ``flow/scripts/views_sdc.tcl`` with each clock's reference
  register resolved on the layout at all three corners, so that they read
  without the helper. The release build's views were read by OpenSTA
  (``sta``) with the netlist view and SS SPEF of their layout and no helper.
  The part's ``sack_func.sdc`` gave +36.96 ps of setup and +26.82 ps of hold
  at SS, sign-off's figures. The base's ``sack_shift.sdc`` gave +1,021.5 ps
  and +41.25 ps, the same as the constraints themselves with the helper in
  that session; sign-off's shift setup of +387.0 ps ends at a register's D
  pin that the plain session does not time, which was not looked into.

The part's synthesised netlist of the fix equals release 1.6's once the
checkout path and the two Yosys paths are taken out of the old one, so every
name that synthesis generates is kept, and the later stages name their
cells and nets as before (``_07118_``, ``net5593``; the DEF comparisons of
sections 1.1 and 8 are equal once the path is cut). No ECO script, timing
exception, ``[frozen]`` entry or own check names a net that carried the
path, so none had to be rewritten, and the D-SACK revision's ``[frozen]``
exceptions, among them the tie cell ``_60641__1``, each still match a
change (section 6).

3 Own check
===========

``scripts/path_check.py`` fails on any file that holds the checkout or
build folder (plain, real or with DEF's escaped slashes) or a path that
starts at a common top-level folder (``/usr/``, ``/opt/``, ``/work/``,
``/var/``, ``/tmp/``, ``/home/`` and others), and on a missing file. CI runs
it on the synthesised netlists of the base, the D-SACK and limit revisions
and the part (``make ci-paths``), and ``make signoff`` on those, every view,
every final database, DEF, SPEF and GDS, and every stage database. Its test
``make path-check-test`` puts the checkout path into one wire's name of the
base's netlist and must see the check fail. On release 1.6's part (R21) the
check failed on its GDS (598 paths), netlist (215), SPEF (68 each), final
database (78) and both SDC views (``source /opt/signoff/sdc.tcl``), and passed
its LEF and Liberty views.

4 Development build
===================

A fresh clone at 9078fa5 in a checkout of 9 characters, with ``build/``
linked to an empty folder, ran ``make views-768 THREADS=8`` beside ``make
views dsack-views limit3-views THREADS=8``, as the first half of ``make
signoff`` does, from 19:00:47 to 20:21 UTC (4,848 s), with CI, the runs of
section 1.2 and a sign-off run beside it. Once the base's views were written,
``make limit3-views`` was started beside the D-SACK revision's stages, and
the first make later found the limit revision up to date. The clone was then
brought to a64da93, which changes the README and ``scripts/compare_builds.py``
only, so that its stages stay up to date for the release commit.

* The part's clock tree and global-route databases, and its guides, equal
  C3's (section 1.1); its clock tree database is equal to C3's byte for byte,
  and so are its synthesised netlist and placed database. The global-route
  stage run once more on this clock tree database (435 s, eight threads,
  repairs on one thread) gave the same guides.
* The part's stage table is R21a's at every stage: +37.0 ps of setup and
  +6.5 ps of hold in the flow's timing after detailed routing (R21 +40.8 and
  +6.3). A sign-off run on it (``signoff run signoff/sack_768.toml -j 3``,
  own ``--out``, 882 s) gave SIGNOFF PASS, 29 passed, with +37.0 ps of setup
  and +5.8 ps of hold in shift.
* The base's, the D-SACK revision's and the limit revision's stage tables
  equal R21's, and their final DEF and SPEF equal R21's line for line once
  the checkout path is cut from R21's names and the SPEF date line is left
  out.
* ``scripts/path_check.py`` passed on the part's and the base's netlists,
  views, final files and stage databases, 30 files each.

The global-route databases of the runs above are not equal byte for byte,
although they write equal DEF and guides: C3, the development build and its
second run of the stage wrote 40,613,438, 40,613,466 and 40,613,402 bytes,
and the last two differ first in a count of 633 or 634 in a list of object
numbers. The final databases of the two builds are compared in section 7.

5 Release build
===============

Old build folders were removed first (R20's, R21's, R21a's and the runs of
section 1, whose DEF and guides were kept). A fresh clone of a64da93 in a
checkout of 11 characters, with ``build/`` linked to an empty folder, ran::

    $ make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record

once, without interruption and with nothing beside it, from 20:22:19 to
22:35:56 UTC (2 h 14 min, 8,017 s), and ended with exit status 0. The
part's views were written at 21:02:54 (41 min), the base's at 21:21:45
(59 min), the D-SACK revision's at 21:40 and the limit revision's at
21:55:44. The stage times are given below beside R21's.

=============================== ========== ==========
Stage                           R21        R22
=============================== ========== ==========
Base clock tree                 452 s      543 s
Base global route               543 s      493 s
Base detailed route             1,520 s    1,327 s
Base post-route stage           795 s      673 s
Part clock tree                 499 s      370 s
Part global route               361 s      363 s
Part detailed route             1,401 s    1,231 s
D-SACK revision, all stages     19.8 min   18.1 min
Limit revision, all stages      15.3 min   15.9 min
=============================== ========== ==========

The clock tree stages run their repair on one thread now; the base's took
91 s longer and the part's 129 s less, with different work beside them in
the two runs.

6 Sign-off
==========

The ``--record`` runs of that make gave::

    SIGNOFF PASS sack: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sack_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sack_dsack: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sack_limit3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sack_768: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of the three revisions and of the part passed (``[own-checks]
all passed`` for each), and the path check passed 98 of 98 files: the four
synthesised netlists, the 44 views, the 16 final databases, DEF, SPEF and
GDS files, and the 34 databases of every stage, among which the four final
databases come a second time. ``runs/signoff.csv`` changed only in four of the part's 17
figures (section 8) and was committed as 7d22628. The clone was brought to
7d22628 and ran::

    $ make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--release

from 22:37:02 UTC. It found every stage of the four flows up to date and gave,
with the release bars::

    SIGNOFF PASS sack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sack_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sack_dsack: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sack_limit3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sack_768: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passing 19 of 19 items on the base at both grades and on the
part, and 20 of 20 on each revision. The sign-off runs, own checks and path
check ended at 23:16:59 UTC (39 min 57 s, exit status 0), every own check
passed again and the path check passed 98 of 98 files.

The D-SACK revision has 391 ECO instances (at most 500) and its frozen
items (clock tree, ports, pins, pin order, outline and placement) found 0
changes, with every ``except`` name matching a change. The limit revision
changes 54 of 41,264 nets and no cell, on 13 masks (M1 to M7 and V1 to V6,
``build/limit3/flow/reports/mask_layers.txt``), as in R21. CI's mutant draw
caught 29 of 30 and 20 of 20 on the base, the D-SACK and the limit revision,
and 28 of 30 and 20 of 20 on the part (bars 26 and 14). ``make
trace-depth16`` gave 0 differing lines over the workload (5,251 ranges) and
the same-connection burst (6,000 ranges).

7 Repeatability
===============

The development build (section 4, checkout of 9 characters) and the release
build (checkout of 11 characters) were compared file by file with ``make
compare-defs`` in each checkout and ``scripts/compare_builds.py``. A SPEF
is compared without its ``*DATE`` line. A GDS is read record by record, and
the 24 data bytes of each BGNLIB and BGNSTR record, which hold the dates of
change and of access, are set to zero (224 such records in each of the
base's and revisions' GDS files, 211 in the part's); every
other record, the library name, units and every structure's contents
included, is compared as it is. Every other file is compared byte for byte.

The result, with ``scripts/compare_builds.py`` run on the two build
folders, is given below for each configuration; the 1 GHz grade signs off
the base's files.

=================== ======= ======= =====================================
Configuration       Files   Equal   Final database, byte for byte
=================== ======= ======= =====================================
sack                16      16      equal
sack_dsack          16      16      equal
sack_limit3         16      16      equal
sack_768            16      16      equal
=================== ======= ======= =====================================

Each configuration's 16 files are the synthesised netlist, the final DEF,
the DEF that ``write_def`` writes from the final database, the final SPEF,
the final GDS, and the views (GDS, LEF, netlist, Liberty and SPEF at SS, TT
and FF, and both SDC files). All 64 are equal, and so are the four final
databases byte for byte. The earlier stage databases differ in a few bytes
that no written file shows (section 4), so that difference does not reach
the final databases. The comparison script was seen to fail on a copy of
the release build in which one budget of the part's ``sack_func.sdc`` view
was changed from 470 to 471 ps (63 of 64 files equal, exit status 1), and a
GDS whose first structure date was changed compared equal, while one with
another byte changed did not.

8 Comparison with R21
=====================

Every sign-off figure of the base at both grades and of the two revisions
(``report.json``, every figure but run times) equals R21's, and so do the 70
figures of ``runs/signoff.csv``, the stage tables and every own check figure
of the base (scan, four-state, clock tree, SLVT share, utilisation, idle
power at both grades, read-back, spares, worst paths at both grades). The
final DEF and SPEF of the three equal R21's line for line once the checkout
path is cut from R21's names and the SPEF's date line is left out. Their
layouts are therefore R21's, and R20's and R19's before it.

The part's placement, clock tree and global-route guides are R21a's and
every build's but R21's (section 1), and its detailed routing gives R21a's
figures. Its ``PINS``, ``COMPONENTS``, ``SPECIALNETS`` and ``VIAS`` sections
equal R21's, and only the signal wiring of ``NETS`` differs. Every figure
that moved is given below; each moved because R21's global route was the one
run that routed the nets ``_07118_`` and ``net5593`` otherwise (section 1).

=========================================== ====================== ======================
Figure                                      R21                    R22
=========================================== ====================== ======================
Setup at SS, func                           +40.8 ps               +37.0 ps
Setup at TT and FF, func                    +246.0 ps, +324.5 ps   +244.3 ps, +321.9 ps
Hold at FF, func and shift                  +9.1 ps, +7.1 ps       +7.7 ps, +5.8 ps
Hold at SS, func                            +26.1 ps               +26.8 ps
Shift setup at SS                           +418.5 ps              +418.9 ps
Clock arrival at SS, skew (sign-off)        247.3 ps, 35.2 ps      247.3 ps, 34.8 ps
Port skew of ``clk`` at SS                  13.9 ps                13.7 ps
Worst slew at SS, TT and FF (limit 320 ps)  309.7, 288.0, 298.1 ps 307.9, 298.2, 315.5 ps
Power on the workload at TT                 100.787 mW             100.791 mW
Wire length, vias                           378,457 um, 425,774    378,478 um, 426,050
Stock DRC markers (not judged)              23,815                 23,836
Clock insertion and skew (own check, SS)    287.1 ps, 51.1 ps      286.5 ps, 50.3 ps
Clock pin slew (own check)                  89.6 ps                91.6 ps
=========================================== ====================== ======================

Cells (29,938 synthesised, 34,512 placed), cell area (4,450.1 um2),
utilisation (53.68 %), static drop (1.23 %, 8.59 mV), SLVT share (12.61 %),
idle power (6.56 %), scan (9 of 9 chains), spares (19.55 um) and the bench
figures are unchanged. The shift hold of +5.8 ps is the path from the port
``scan_in[1]`` to the first flop of chain 1, held to the input budget's
minimum of 0. The worst slew at FF, 315.5 ps at ``_41148_/A2``, is now the
part's thinnest electrical margin.

9 Not checked
=============

* The cause inside OpenROAD of the two results at eight threads was not
  found. The one-thread rule was shown to repeat on the part's global-route
  stage (two runs on one database and the two builds); the other stages'
  repeats rest on the two builds alone.
* The stage databases before the final one differ between runs that write
  equal DEF and guides (section 4); their content beyond DEF was not
  decoded.
* DRC samples windows, and no draw beyond the default was run on the
  part's layout, whose wiring is R21a's, on which four draws passed.
* Releases 1.0 to 1.6 were not rebuilt.

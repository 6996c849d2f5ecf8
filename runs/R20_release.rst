==============================================
R20 Release 1.5 rebuilt from an empty build
==============================================

Release 1.5 changes the testbench, the register file's simulation model,
the proofs and the documents, and no RTL, constraint, flow script or
configuration that the layout reads. Run R20 builds every result of the
release from commit 5587d4e in one make, from an empty build folder, signs
off the four configurations and compares the layout's figures with those of
run R19 (release 1.4), which was built from the same inputs at the same
thread count.

1 Build
=======

A fresh clone of the repository was checked out at 5587d4e in
``/work/rel15``, with ``build/`` a link to an empty folder, and ran::

    $ make signoff THREADS=8 SIGNOFF_ARGS=--record

once, without interruption, from 03:26:45 to 06:22:14 UTC (2 h 55 min), and
ended with exit status 0. Its largest process held 11.3 GB. The first hour of
the base build shared the machine with a CI run, the coverage runs of the
design plan's case table and two bench runs, which take little memory, and
nothing ran beside the sign-off runs and own checks. The
stage times (``logs/times.txt``) were as follows, with those of R19, whose
base was built in one make as well but from two commits (record R19,
section 9).

=============================== ========== ==========
Stage                           R19, min   R20, min
=============================== ========== ==========
Synthesis to placement          4          5
Clock tree                      6          8
Global route                    7          11
Detailed route                  24         33
Post-route stage                12         17
Final database, GDS and views   4          4
D-SACK revision, all stages     20         22
Limit revision, all stages      17         20
=============================== ========== ==========

The revisions were built one after the other, since the make ran without
``-j``; in R19 they were built side by side.

2 Sign-off
==========

The ``--record`` runs of that make gave::

    SIGNOFF PASS sack: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sack_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sack_dsack: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sack_limit3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check of the three revisions passed (``[own-checks] all passed``
for each), and the worst-path lists of the base at both grades equal
sign-off's figures. The own checks' 20 figures of each revision (scan flops
and chains, the four-state check, insertion, skew and clock slew, SLVT
share, utilisation, idle power, the route read-back and the spare check)
equal those of R19's release run, and so do the worst-path lists, with the
checkout paths replaced by one word.

The same clone then ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
from 06:26 to 07:23:38 UTC. It found every stage of the three revisions up to
date and gave, with the release bars::

    SIGNOFF PASS sack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sack_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sack_dsack: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sack_limit3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check of the three revisions passed again with the same figures,
the worst-path lists equal sign-off's figures, and the make ended with exit
status 0. Nothing else ran on the machine during either make's sign-off
runs.

After the release make, the DRC check ran with three more draws of 50
windows on each configuration, ``signoff run CONFIG --only drc --seed N``
with its own ``--out`` for N of 141, 142 and 143, six at a time. The first
six to end passed (seed 141 on all four configurations, seed 142 on the base
at both grades). The other six stopped with no verdict when the machine's
disk filled (``OSError: [Errno 28] No space left on device``), because the
build folders of earlier releases and experiments were still on it; a CI run
beside them stopped as well. Those folders were removed, and the six draws
were run again with the same commands, each into its emptied ``--out``. All
six passed, so every one of the twelve draws passed (3 of 3 items each, 922
to 1,074 s a draw).

3 Comparison with R19
=====================

Every figure that the ``--record`` runs wrote to ``runs/signoff.csv`` (70
figures over the four configurations) equals R19's to the last digit; the
file is byte for byte the one of commit 3b05ba9. The stage table of each
revision (``flow/stages.txt``) gives the same slack, hold, overflow, DRC,
cell and area figures at every stage, and only the stage times differ. The
following table gives the main figures.

=================================== ====================== ======================
Figure                              R19                    R20
=================================== ====================== ======================
Setup at SS, 1.176 ns               +179.3 ps              +179.3 ps
Setup at SS, 1.0 ns                 +3.3 ps                +3.3 ps
Hold at FF                          +10.2 ps               +10.2 ps
D-SACK setup at SS, 1.176 ns        +178.5 ps              +178.5 ps
Limit setup at SS, 1.176 ns         +179.2 ps              +179.2 ps
Power, TT, 850 MHz and 1 GHz        118.96 mW, 140.14 mW   118.96 mW, 140.14 mW
Cells, synthesis and placed         33,987, 40,658         33,987, 40,658
Cell area                           5,222.6 um2            5,222.6 um2
Die                                 22,077 um2             22,077 um2
D-SACK cells                        41,043                 41,043
Clock insertion and skew, SS        264.9 ps, 34.3 ps      264.9 ps, 34.3 ps
Idle power, 850 MHz and 1 GHz       7.66 %, 7.54 %         7.66 %, 7.54 %
Wire length                         477,744 um             477,744 um
=================================== ====================== ======================

The final DEF and SPEF of the base and the final DEF of the D-SACK revision
were compared with R19's. They differ only in the SPEF's date line and in
the names of 89 nets of the base, which Yosys names after the function
whose result they carry, with the source file's absolute path (for example
``find_last_zero$func$/work/rel15/rtl/sack_bank_slice.sv:151$13673``). With
the two checkout paths replaced by one word, the files are equal. The binary
databases differ for the same names. The layout is therefore the same as
R19's, and the release make reproduced it.

4 Not checked
=============

* The GDS files were not compared, since their headers carry the time of
  writing; the DEF and SPEF comparison stands in for them.
* The limit revision's DEF was not compared with R19's; its figures in
  ``runs/signoff.csv`` and its stage table are equal.
* DRC samples 50 of the die's 247 windows a draw, and the register file has
  no layout, so DRC sees it as its LEF pins.
* Releases 1.0 to 1.4 were not rebuilt in this run.

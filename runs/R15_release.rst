=====================================
R15 Both revisions and release 1.0
=====================================

Run R15 built both revisions in one build folder from a clean clone of the
repository with an empty ``HOME`` and 8 threads, and ran the sign-off command
and the project's own checks on both. It is the release run of version 1.0.

How the run went
================

1. A clean clone of commit b0c2561 with an empty build folder ran ``make
   signoff THREADS=8 SIGNOFF_ARGS="--release --record"``. It built the base
   revision from synthesis to its views in 116 minutes (stage times below).
2. While the base ran, commits c089db7 (the D-SACK ECO fixes of run R14c)
   and de6b829 (the pending row closed) were pulled into the clone. They
   change only ``eco/``, ``signoff/sack_dsack.toml``, ``signoff/pending`` and
   ``runs/``, none of which the base stages read, so the base stages stayed
   up to date. Since the running ``make`` had read the older ``eco/eco.mk``,
   it was stopped once the base views were written and started again with
   the same command, which found every base stage up to date and built the
   D-SACK revision at commit c089db7 in 19 minutes.
3. The sign-off step then stopped at once::

       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   The figures were therefore recorded first, by ``signoff run
   signoff/sack.toml --record`` and ``signoff run signoff/sack_dsack.toml
   --record`` on the same build (each with its own ``--out``), and committed
   as ``runs/signoff.csv`` in 9dca812. The base revision's rows equal R12's.
4. At commit 9dca812, ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in
   the same clone found every stage up to date, ran the sign-off command with
   the release bars on both configurations and the own checks on both.

Stage figures
=============

The flow's own figures (ps, SS setup and FF hold), from the build's
``stages.txt``. The base stages equal R12's in every column but time.

============ ======== ======== ======== ========= ===== ========
Stage        Time, s  Setup    Hold FF  Overflow  DRC   Cells
============ ======== ======== ======== ========= ===== ========
4_1_cts      202      +0.8     +10.0    -         -     38,635
5_1_grt      388      +24.2    +14.7    0         -     39,418
5_2_route    2,814    +16.7    +6.9     -         0     39,418
5_3_eco      3,027    +19.0    +9.9     -         0     39,438
5_4_dsack    798      +10.8    +10.3    -         0     39,792
============ ======== ======== ======== ========= ===== ========

The D-SACK ECO repeated R14c exactly: 355 cells added, 0 moved, 0 resized,
1 removed, 630 nets rerouted, chain 0's spares stitched again as 6, 4, 7, 5,
and the route in four iterations (1,987, 75, 30, 0 violations). The timing
round found +10.8 ps of setup and +10.3 ps of hold and repaired nothing.

Sign-off
========

Recorded runs (step 3)::

    SIGNOFF PASS sack: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sack_dsack: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release runs (step 4), ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` at
commit 9dca812, where record compared each figure with ``runs/signoff.csv``
(19 of 19 items passed on the base)::

    SIGNOFF PASS sack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sack_dsack: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of both revisions passed in the same ``make`` (exit 0):

======================== ================ ================
Own check                Base revision    D-SACK revision
======================== ================ ================
Scan shift               9 of 9 chains,   9 of 9 chains,
                         3,816 of 3,820   3,816 of 3,820
Unknown control outputs  0                0
Clock insertion, skew    309.6, 38.7 ps   310.0, 39.0 ps
Clock-pin slew           92.3 ps          92.3 ps
SLVT share               13.07 %          13.84 %
Utilisation              53.60 %          53.79 %
Idle power               7.02 %           7.01 %
======================== ================ ================

Figures read from the recorded runs' folders: worst setup at SS +19.0 ps
(base) and +10.8 ps (revision), worst hold at FF +9.9 and +10.3 ps, shift
setup at SS +281.6 and +258.0 ps (``timing/MODE/CORNER/sta.tsv``); worst
slew at SS 312.7 ps at ``place7728/A`` and 315.5 ps at ``_48142_/A1``
(``max_slew.rpt``); static drop at TT 11.6 mV (1.66 %) on ``VDD`` in both
(``ir/VDD.voltage.csv``); ECO instances 360 against the goal of 500. The
revision's ``report.json`` gives ``cells_added`` 360 (the ECO's 355 cells and
the five spares under their new names), ``cells_removed`` 6 (the five old
spare names and the tie cell), ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 1,295. The ECO removed the wires of 630 nets; the other
665 are nets that the ECO did not touch and whose wires the router changed
while it repaired the new ones (not inspected net by net).

Worst paths
===========

``make dsack-checks`` ran ``scripts/worst_paths.tcl`` on the revision with
sign-off's per-corner SPEF. Its five worst setup paths at SS in mode
``func`` (ps)::

    slack  startpoint                         endpoint
     10.8  pipeline.rb_first[7]$_DFF_P_/QN    pipeline.ag_new_left[30]$_DFF_P_/D
     13.6  pipeline.rb_first[7]$_DFF_P_/QN    pipeline.ag_new_left[14]$_DFF_P_/D
     13.7  pipeline.rb_first[7]$_DFF_P_/QN    pipeline.ag_new_left[31]$_DFF_P_/D
     13.8  pipeline.rb_first[7]$_DFF_P_/QN    pipeline.ag_new_left[15]$_DFF_P_/D
     18.7  pipeline.wb_base[3]$_DFF_P_/QN     pipeline.rb_ack[5]$_SDFF_PP0_/D

The first four end at the new-block edge registers through the revision's
output multiplexers; the fifth, from ``wb_base`` to ``rb_ack``, is of the kind
that is worst in the base revision (+19.0 ps there). The worst hold path at
FF runs, as in the base, from
``pipeline.ag_base[15]`` to the context 0 register file's write data, at
+10.3 ps.

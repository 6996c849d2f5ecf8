=======================================================
R25 Limit revision at four threads: slew of a scan link
=======================================================

``make signoff`` at the Makefile's default of 4 threads, from a clean
checkout of 86a7b0e, stopped at the limit revision's metal-only change. The
new register's scan input was 11.8 ps over the 304 ps slew target on the
extraction. The release build of R24 ran at 8 threads and did not meet the
miss. The limit change now mends such a miss with a spare buffer in a
further round, and ``THREADS`` defaults to 8. Limits, margins, the RTL and
the base's stages are unchanged.

1 Failure
=========

A clone of 86a7b0e (checkout of 11 characters) ran ``make limit3-eco`` at
the default thread count, and the stage failed as reported::

   extracted: 1 slew and 0 capacitance violations, setup 182.7 ps at SS, hold 6.6 ps
   control.limit3$_SDFFE_PN0P_/SI        304.00  315.79  -11.79 (VIOLATED)
   [ERROR FLW-0213] the metal-only change is not accepted: 1 slew and 0 capacitance violations

A second clone ran ``make limit3-eco THREADS=8`` beside it (R25a). Its
limit change was accepted with no slew miss, and its figures are R24's.

2 Cause
=======

The change takes ``spare_SDFHx1_9`` for ``LIMIT3`` and moves it to the head
of chain 3's run of spares, so its scan input inherits the link from the
chain's last working flop, ``pipeline.rb_end_first_zero[56]``. That flop is
an ``SDFHx1`` at (23.9, 13.5) um and the new register stands at (30.8,
142.0) um, so a size 1 output drives about 130 um of wire. At 8 threads the
routed slew at the scan input was 288.9 ps and 273.0 ps at the driver.

The two builds ran the same stages from the same checkout and differed only
in the thread count. They were equal through global routing and differed
from detailed routing on. The table below gives the flow's slacks at the
1.0 ns period of the base's build.

=================== ===================== =====================
Stage               4 threads (R25)       8 threads (R25a)
=================== ===================== =====================
Global placement    equal wirelength      equal wirelength
Clock tree          -0.13 / +9.98 ps      -0.13 / +9.98 ps
Global route        -1.56 / +14.94 ps     -1.56 / +14.94 ps
Detailed route      +6.65 / +6.44 ps      +6.71 / +6.21 ps
Post-route ECO      +6.65 / +10.14 ps     +6.79 / +10.10 ps
Detailed route time 3,425 s               1,894 s
Limit change        FLW-0213, 315.79 ps   accepted
=================== ===================== =====================

The flow's stages run at the thread count of synthesis (known weakness
5.11), so a build that starts at 4 threads routes at 4 throughout.

3 Fix
=====

``eco/limit3/slew_rounds.sh`` runs the change in up to three rounds. A
round that leaves an input pin of a changed net over the slew target lists
it, and the next round makes the change again from the base with that pin
behind the free spare BUFx4 nearest its driver. The buffer's output counts
among the pins through the change, whose paths keep the 5 ps setup and
6 ps hold floors, and the buffer is listed with the spares used. The base's
stages and the D-SACK ECO are unchanged.

The round was first tried on R25a's layout with the scan input listed by
hand, and the buffer halfway along the wire. That left the driver's net at
255.6 ps, since the size 1 flop still drove half the wire. With the spare
nearest the driver (``spare_m08_BUFx4_0``, 2.4 um away) the figures were as
below, and the change was accepted with 276.0 ps of setup and 34.6 ps of
hold through the change, and 182.8 ps and 6.6 ps for the block.

========================================= ========= ================
Pin                                       No buffer Buffer by driver
========================================= ========= ================
``pipeline.rb_end_first_zero[56]/QN``     273.0 ps  58.7 ps
``control.limit3$_SDFFE_PN0P_/SI``        288.9 ps  104.3 ps
========================================= ========= ================

``THREADS`` defaults to 8 in the Makefile and ``flow/flow.mk``, the count
of the release builds. A later build at 4 threads gave R24's layout
(section 6), so the default does not assure it.

4 Results
=========

R25a pulled the fix (2842e2c) into its clone and ran ``make signoff
SIGNOFF_JOBS=2`` at the new default of 8 threads. Its limit change passed in
one round, and its final DEF was equal byte for byte to the one that the
same clone had built before the fix. All five configurations gave SIGNOFF
PASS (29, 29, 30, 30 and 29 items), every own check passed, and the path
check passed 98 of 98 files. Every sign-off slack equals R24's to 0.1 ps
(setup at SS +182.8 ps, +6.8 ps at 1 GHz, +145.9 ps D-SACK, +182.8 ps limit,
+29.4 ps part; hold at FF +10.1, +10.1, +6.6 and +10.2 ps)::

   SIGNOFF PASS sack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_dsack: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_limit3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_768: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

R25 pulled the fix into the 4-thread clone, at a commit whose code is
6880c8c's, and ran the base's views, the D-SACK revision and the limit
revision at ``THREADS=4``, with the part (``make views-768 THREADS=4``)
beside them. The base's stages were
those built before, since their inputs were unchanged. The limit change's
first round failed on the same pin with 315.79 ps. The second put
``spare_m08_BUFx4_0``, 2.4 um from the driver, ahead of the scan input and
was accepted::

   metal-only ECO: 25 spares used, 0 cells added, moved, resized or removed, 32 nets lose their wires, 56 nets changed
   through the change: setup 289.6 ps at SS, hold 35.9 ps at FF
   block: setup 182.7 ps at SS (base 182.7), hold 6.6 ps at FF (base 10.1)
   extracted: 0 slew and 0 capacitance violations, setup 182.7 ps at SS, hold 6.6 ps
   metal-only change accepted

The change used 24 spare gates (two of them BUFx4) and one spare flop, on
11 masks (M1 to M6, V1 to V5), against R24's 23 gates on 13 masks.

``make signoff THREADS=4 SIGNOFF_JOBS=3`` then ran on that build, and all
five configurations gave SIGNOFF PASS (29, 29, 30, 30 and 29 items), every
own check passed and the path check passed 98 of 98 files. CI (``.ci/run``,
clean clone, empty HOME) passed 10 of 10 steps at c10e896 in 1,794 s beside
these runs. The table below gives its sign-off slacks beside R25a's, which are R24's.

=========================== ====================== ======================
Figure                      4 threads (R25)        8 threads (R25a)
=========================== ====================== ======================
Setup at SS, base           +182.7 ps              +182.8 ps
Setup at SS, 1 GHz          +6.7 ps                +6.8 ps
Setup at SS, D-SACK         +145.4 ps              +145.9 ps
Setup at SS, limit          +182.7 ps              +182.8 ps
Setup at SS, part           +29.4 ps               +29.4 ps
Hold at FF, base and 1 GHz  +10.0 ps               +10.1 ps
Hold at FF, D-SACK          +9.8 ps                +10.1 ps
Hold at FF, limit           +6.6 ps                +6.6 ps
Hold at FF, part            +10.2 ps               +10.2 ps
Cells after the post-route  39,303                 39,306
=========================== ====================== ======================

The part's slacks are equal at both counts. Its databases at the two
counts were not compared.

5 Not run
=========

Both ``make signoff`` runs were started in the background without keeping
their exit codes. Their sign-off, own-check, worst-path and path-check logs
were read, and each ends in a pass.

The first attempt at R25's second round was stopped by the kernel's
out-of-memory killer during detailed routing, while R25a's five sign-off
runs held about 25 GB, and the round was run again alone. No release was
made, and R24's layouts remain release 1.9.

6 Later build
=============

A clean clone of 1bc2086, built with ``make limit3-eco THREADS=4`` on a
machine with 8 CPUs, gave R24's figures at every stage, from the tree
(-0.13 / +9.98 ps) and detailed routing (+6.71 / +6.21 ps) to the limit
change, which passed in one round. Two detailed routes there from one
global-route database gave identical DEF. That build was not repeated here.
R26 found where R24's and R25's layouts part, in the tree stage's database
order, which the thread count does not decide alone.

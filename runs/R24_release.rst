==========================================================================
R24 Release 1.9, command order, register reset payload and the die outline
==========================================================================

Release 1.8 let a register command that waited for output backpressure
enter the pipeline ahead of ranges already held in the input buffer, let an
asserting register reset raise the request to the core over the previous
payload, and made the core, not the die, 1.5 times as tall as it is wide.
Release 1.9 mends the two RTL faults at their cause in the base RTL, which
the revisions and the part share, sizes the die at 1.5:1, and rebuilds and
signs off all five configurations in one new run. Limits, uncertainties,
margins and timing exceptions are unchanged.

1 Command order
===============

The IN stage's slot select gave ``command_valid`` priority over the head of
the input buffer. With ``ack_ready`` low, a command raised while ranges
waited in the buffer took the next slot, so those ranges were processed on
the state that the command left. The testbench's ``registers`` run holds
the case for INITIALISE and READ, and on release 1.8's RTL it failed::

   BENCH FAIL: ACK mismatch for range #27 conn 45 [512, 576) taken at cycle 24418:
   ack 1073741824, expected 576

``sack_ingest`` now counts the ranges that the buffer holds in the cycle
after the command is raised, lets exactly those go first and holds ranges
taken later behind the command (design plan, section 4.1). At the full
range rate the buffer holds one range, so the command still costs one slot
and ``rng_ready`` falls for one cycle. The bench (``signoff run --only
lock,design,bench``) passed on the base at both grades, on both revisions and
on the part, with 850.3 Mranges/s and a latency of 8 cycles. ``make
function`` and the part's and revisions' function steps passed with
coverage and mutants. The revisions' testbench patches apply again without
offset. ``make trace`` and ``make trace-depth16`` gave 0 differing lines on
the workload (5,251 ranges) and the burst (6,000), since the trace bench
never raises a command over buffered ranges.

2 Register reset and the payload
================================

``accept`` in ``sack_reg_port`` held the register reset's synchronised
level, which falls asynchronously, and fed both the request flip-flop and
the enable of the payload clock gate. On the edge at which the reset
asserts, the gate latch could see the reset and the request flip-flop not,
and the request then rose for one ``reg_clk`` cycle over the previous
payload. The payload gate is now enabled by the same terms without the
reset, so the payload loads on every edge on which the request can rise.

The proof ``tests/cases/reset_payload`` gives the gate enable's cone its own
copy of the reset, lets either side see the asserting edge first, and
asserts that the core takes only the payload sampled when ``request`` rose.
Its four tasks ended as expected::

   reset_payload design (1 s): PASS, expected PASS
   reset_payload design_cover (3 s): PASS, expected PASS
   reset_payload old_gate (3 s): FAIL, expected FAIL
   reset_payload old_gate_aligned (1 s): PASS, expected PASS

In ``old_gate``, the form with the reset term, the handshake flip-flops lag
at the asserting edge and ``request`` rises while ``address`` still holds
0xd0 of the previous request, with the host presenting 0x80. The same copy
passes with the reset seen alike on both sides. The register port proof of
the mutant proofs passed its five tasks on the new RTL. The RTL was read for
the same pattern elsewhere; the two places found are harmless by reading and
are listed as known weakness 4.8.

3 Die outline
=============

``floorplan.tcl`` applied 1.5 to the core and added the 2.16 um margin, so
the dies of R23 were 122.040 x 180.900 um (1.482) and 111.942 x 165.780 um
(1.481). The core width now solves *w* (1.5 *w* + 2.16 um) = area at 48 %,
and the height is rounded up to the row (design plan, section 9.1). Both
caps bind, so the width steps down to the widest core whose die fits.

=================== ============================ ============================
Figure              ``sack``                     ``sack_768``
=================== ============================ ============================
Die, R23            122.040 x 180.900 um, 1.4823 111.942 x 165.780 um, 1.4809
Die, R24            121.500 x 182.250 um, 1.5000 111.186 x 166.860 um, 1.5007
Die area, R24       22,143.4 um2 (cap 22,170)    18,552.5 um2 (cap 18,560)
Core, R24           117.180 x 177.930 um         106.866 x 162.540 um
Synthesised, R24    48.36 %                      48.53 %
=================== ============================ ============================

The floorplan check now measures the die's ratio within 0.003, the rounding
to one row. ``make check-floorplan-test`` and ``check-floorplan-test-768``
require it to fail on its ratio line on a copy of the placed database with
R23's die::

   FAIL die ratio 1.4823, target 1.50, die 122.040 x 180.900 um
   FAIL die ratio 1.4809, target 1.50, die 111.942 x 165.780 um

Each copy also fails the 77 north pins, which lie above the shorter die, so
the test looks for the ratio line itself. The part's utilisation line now
passes by the check's branch for a binding cap.

4 Judgement at global route
===========================

The development build R24a ran in ``/work/main`` (a checkout of 10
characters) from synthesis at 978af53's RTL with af7403f's flow, the base
with ``make eco THREADS=8`` and the part with ``make eco-768 THREADS=8`` side
by side. Its global-route figures are given below beside R23a's. Setup is
timed at the flow's period, 1.0 ns for the base and 1.176 ns for the part.

================================ ========== ========== ========== ==========
Global route                     ``sack``   ``sack``   ``768``    ``768``
                                 R23a       R24a       R23a       R24a
================================ ========== ========== ========== ==========
Setup at SS (own session)        +5.7 ps    -1.6 ps    +58.4 ps   +15.1 ps
Hold at FF (own session)         +15.0 ps   +14.9 ps   +14.9 ps   +15.0 ps
Hold buffers                     706        632        820        869
Standard cells                   39,494     39,295     33,521     34,057
Area, um2                        5,142.7    5,146.5    4,378.1    4,436.4
================================ ========== ========== ========== ==========

The base's worst setup endpoints at global route are the context 1 register
file's write data (``wdata_in[31]``, -1.6 ps), the path family that R23's
1 GHz figure came from, where R23's post-route stage found -1.9 ps and ended
at +9.3 ps. With no overflow and setup within 2 ps, both went on to the
post-route stages. The part has 536 more cells than R23a at global route,
which was not traced.

5 Development build
===================

After detailed routing R24a's base had +6.7 ps of setup at 1.0 ns and 6.2 ps
of hold at FF in the post-route stage's sessions (``func`` 6.36 ps,
``shift`` 6.36 ps at FF), above the 6 ps floor, so that stage passed the
database on unchanged. The D-SACK ECO added 367 cells and removed the tie
cell ``_62176__1``, and took spares ``spare_SDFHx1_0``, ``_3``, ``_5``,
``_6`` and ``_8`` where R23 took ``_1``, ``_2``, ``_4``, ``_6`` and ``_8``.
Sign-off's frozen check failed on the old exception names and passed with
the new ones. The limit change took ``spare_SDFHx1_9`` (8.4 um from its pins,
against 8.9 um for ``_8``), and was refused::

   block: setup 182.7 ps at SS (base 182.7), hold 6.0 ps at FF (base 6.2)
   [ERROR FLW-0213] the metal-only change is not accepted: hold 6.0 ps, floor 6.0

A metal-only change cannot add buffers, so the base must leave it room. The
post-route stage now repairs hold whenever it is below the 10 ps repair
margin, not only below the 6 ps floor, and the frozen exceptions of both
revisions name the spares above (b1510f1). The part's post-route stage had
repaired 11 slew violations and ended at +29.4 ps of setup and 10.2 ps of
hold.

6 Release build
===============

A fresh clone of af7403f in ``/work/rel19`` (11 characters), with ``build/``
linked to an empty folder, started ``make signoff THREADS=8 SIGNOFF_JOBS=3
SIGNOFF_ARGS=--record`` at 18:24:28 UTC beside the development build. Its
synthesis, placement, clock tree and global route gave R24a's stage figures
exactly, and its synthesised netlist and placed database were equal to
R24a's byte for byte. It was stopped by hand at 20:12 UTC in the D-SACK
stage, once the development build had shown that the limit change would be
refused. The clone was brought to b1510f1, which changes the post-route
stage and the two revisions' exception lists and no earlier stage input,
and the same command ran again from 20:12:45 UTC. The stages found the
synthesis, placement, clock tree, global route and detailed route of both
layouts up to date by their inputs' content and built every stage from the
post-route stage on. It ended at 22:23:29 UTC (2 h 11 min,
with exit status 0, 3 h 59 min for the two parts). The base's post-route
stage found 6.2 ps of hold and added 10 hold buffers and one slew buffer
(1,388 s), and the limit change then kept 6.6 ps. All five ``--record``
runs gave SIGNOFF PASS (the base and the part 28 passed, the revisions 29,
with the record item not applicable), every own check passed, and the path
check passed 98 of 98 files.

The figures went to ``runs/signoff.csv`` in c3ed9e5. The clone was brought to
c3ed9e5 and ran ``make signoff THREADS=8 SIGNOFF_JOBS=3
SIGNOFF_ARGS=--release`` from 22:23:44 UTC. It found every
stage up to date, ended at 23:17:03 UTC (53 min) with exit status 0, and
every own check and the path check (98 of 98 files) passed again. The
summary was::

   SIGNOFF PASS sack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_dsack: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_limit3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sack_768: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

7 Figures beside R23
====================

The table gives sign-off's figures of R23 and R24 (``report.json``) and the
own checks' (``build/logs``). Setup is at SS, hold at FF.

======================== ================= ================= ================= ================= =================
Figure                   ``sack``          ``sack_1ghz``     ``sack_dsack``    ``sack_limit3``   ``sack_768``
======================== ================= ================= ================= ================= =================
Setup, ``func``          +185.3 / +182.8   +9.3 / +6.8       +161.4 / +145.9   +185.3 / +182.8   +51.9 / +29.4
Setup, ``shift``         +380.1 / +357.8   +204.1 / +181.8   +352.7 / +344.4   +216.5 / +274.7   +440.5 / +472.8
Hold, ``func``           +10.2 / +10.1     +10.2 / +10.1     +10.2 / +10.1     +10.2 / +6.6      +10.7 / +10.2
Hold, ``shift``          +10.2 / +10.1     +10.2 / +10.1     +10.2 / +10.1     +10.2 / +6.6      +10.1 / +10.2
Slew at SS               288.4 / 288.4     288.4 / 288.4     288.4 / 288.6     288.4 / 288.9     286.0 / 288.2
Slew at TT               260.9 / 267.3     260.9 / 267.3     274.2 / 267.3     260.9 / 267.3     269.8 / 267.2
Slew at FF               261.4 / 279.3     261.4 / 279.3     270.5 / 279.3     261.4 / 279.3     279.8 / 277.0
Cells, placed            39,501 / 39,306   the same          39,891 / 39,672   39,501 / 39,306   33,536 / 34,070
Cell area, um2           5,143.3 / 5,147.3 the same          5,184.3 / 5,186.8 5,143.3 / 5,147.3 4,379.7 / 4,437.5
Utilisation              53.69 / 53.56 %   the same          53.89 / 53.74 %   53.69 / 53.56 %   53.27 / 53.63 %
Power at TT, mW          118.92 / 119.05   140.09 / 140.25   119.01 / 119.14   118.92 / 119.05   100.73 / 101.14
Hold buffers             712 / 642         the same          712 / 642         712 / 642         833 / 870
Insertion, skew, ps      265.4, 31.5 /     the same          265.8, 31.5 /     265.4, 31.5 /     286.4, 49.3 /
                         288.7, 58.0                         289.3, 58.0       288.7, 58.0       296.6, 53.2
SLVT share               13.66 / 12.03 %   the same          14.49 / 12.83 %   13.66 / 12.03 %   12.51 / 12.58 %
Idle power               7.68 / 7.61 %     7.56 / 7.50 %     7.67 / 7.60 %     7.68 / 7.61 %     6.57 / 6.99 %
Static drop at TT        1.31 / 1.42 %     1.54 / 1.67 %     1.31 / 1.42 %     1.31 / 1.42 %     1.23 / 1.33 %
======================== ================= ================= ================= ================= =================

Every layout is new, from a new synthesis on a new outline, so the figures
move by placement. The falls of more than 2 ps are on these paths, which
were not traced further:

* ``sack_1ghz``, ``func``, -2.5 ps, from ``pipeline.context2``
  (``rdata_out[2]``) to ``pipeline.context1`` (``wdata_in[33]``), the
  family of R23's path, which starts at the register file's typical model.
* ``sack_dsack``, ``func``, -15.5 ps, from ``pipeline.rb_ack_before[3]``
  through the revision's delta cells to ``pipeline.ag_new_right[0]``.
* ``sack`` and ``sack_1ghz``, ``shift``, -22.3 ps, the register port's
  crossing from ``reg_port.address[0]`` into ``control.read_data[1]``,
  bounded by one core cycle without clock latency.
* ``sack_768``, ``func``, -22.5 ps, not looked up by path.
* ``sack_limit3``, hold, -3.6 ps in both modes, from ``pipeline.wb_first[1]``
  to ``pipeline.rb_first[1]`` (known weakness 2.6).

The base's clock skew rose from 31.5 to 58.0 ps at SS with the new
placement, within the 80 ps limit, and was not traced. Synthesis of the base
gives 34,756 cells against R23's 33,987 from RTL that adds three flip-flops and
a few gates, which was not traced either. The D-SACK ECO adds 372 instances
(R23 396), and the limit revision is metal-only on spares in 13 masks (M1 to
M7, V1 to V6). The trace comparison at 16 banks gave 0 differing lines on
the workload (5,251 ranges) and the burst (6,000).

8 Repeatability and CI
======================

R24a and R24 gave equal synthesised netlists and placed databases for the
base, and equal stage figures through global route. For the part, whose
stages all ran with the same inputs in both builds, ``scripts/compare_builds.py``
found 15 of 16 hand-off files equal and the final database equal byte for
byte. The ODB-written DEF was not made in R24a. The base and the revisions
were not compared beyond global route (section 9).

CI (``.ci/run`` on a clean clone of b1510f1 with an empty HOME, beside the
release build) passed 9 of 10 steps in 1,919 s. The proofs step failed on
``depth16``, which compares the 16-bank RTL with release 1.5's and therefore
met the new IN stage (``design: FAIL, expected PASS``). Its gold takes the
two changed files from the checkout since cbe1c52, where it passes and its
seeded fault still fails. At c3ed9e5, on a clean clone with an empty HOME,
it passed all 10 steps in 1,786 s (29 min 46 s), beside the ``--release``
run, and at e24af79, which adds documents only, in 1,417 s (23 min 37 s),
alone.

9 Not checked
=============

* The development build R24a was not rebuilt from the post-route stage on
  with b1510f1, so only the part's final layout, whose post-route stage
  repaired in both builds, was compared with the release build.
* The part's 536 extra cells at global route against R23a were not traced.
* The reset crossings of known weakness 4.8 were judged by reading only.
* No DRC draw beyond the default ran on any R24 layout.
* ``make check-floorplan-test`` and ``check-floorplan-test-768`` are not
  part of CI or ``make signoff``. They ran once, on R24a's placed databases,
  which equal R24's.
* ``make trace`` and ``trace-depth16`` ran in the development checkout only.

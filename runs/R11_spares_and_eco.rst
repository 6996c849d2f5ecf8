=====================================
R11 Full pass with spares and ECO
=====================================

Run R11 is ``make signoff`` from a clean checkout of commit b8c2db0 with
``SIGNOFF_ARGS=--record`` on 8 threads. It carries the spares for the D-SACK
revision, a slew and capacitance margin of 10 ps at global route and the ECO
stage after detailed routing. The ECO stage of b8c2db0 crashed in OpenSTA
while counting fanout violations::

    Signal 11 received
     2# sta::CheckFanouts::check(sta::Net const*, unsigned long, bool, ...)

Commit 19c8fad counts only slew and capacitance, and the run was resumed in
the same checkout at that commit. Every stage before the ECO stage was up to
date by the content of its inputs and was not run again.

Global routing converged with no overflow, and detailed routing ended with no
violation after 71 minutes. The extracted layout had no slew violation, so the
margin at global route removed what failed in R10, but setup missed by 5.2 ps
at SS. The ECO stage then repaired it::

    before repair: setup -5.2 ps at SS, hold 8.5 ps, 0 slew and capacitance violations
    [INFO RSZ-0038] Inserted 2 buffers in 3 nets.
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0032] Inserted 4 hold buffers.
    10 cells added or changed, 40459 nets rewired

The repaired database routed again with no violation after 65 minutes and
ended at +16.7 ps of setup at SS and +10.8 ps of hold at FF in the flow's own
figures. The run then reached sign-off::

    OPEN  electrical   11 of 13 items passed, 118 s
    FAIL  slack        48 of 49 items passed, 119 s
    PASS  lvs          7 of 7 items passed, 153 s
    PASS  ir           2 of 2 items passed, 442 s
    PASS  drc          3 of 3 items passed, 477 s
    SIGNOFF FAIL sack (not signed off): 25 passed; failed: equiv, slack; open: electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing item now passes at every corner in both modes. The slack check
failed only because ``signoff/pending`` still listed the setup miss of R10,
under which nothing fails, and that row is removed. The items that are not met
are::

    equiv     registers: 2 of 3854 registers' next states are undecided:
              spare_SDFHx1_3, spare_SDFHx1_7
    electrical slew/func/SS: 1 pins over; worst pipeline.rb_gate.gate_cell_70/SE
              0.321 ns (at most 0.32)

The undecided registers are two of the eight spare flops, which the
synthesised netlist does not have. All eight take D from the same tie cell
and differ only in their place in the scan chains, and the other six were
decided. The cause was not found in this run. The slew miss is 1 ps on the
scan enable at a clock gate, which the flow's own figures after the ECO stage
did not show.

The following table compares the main figures with R10.

============================== ================= ================= ===========
Figure                         R10               R11               Limit
============================== ================= ================= ===========
Setup slack, func, SS          -10.4 ps          +16.7 ps          >= 0
Hold slack, FF                 +7.3 ps           +10.8 ps          >= 0
Slew over 320 ps at SS         24 pins, 341 ps   1 pin, 321 ps     none
Router violations, DRC         0, 0              0, 0              0
Cells placed, cell area        39,238, 5,038 um2 39,425, 5,057 um2
Static IR drop, TT             2.82 %            2.82 %            <= 3 %
Power on the workload, TT      152.4 mW          152.4 mW
Clock skew (sign-off)          35 ps             36 ps
============================== ================= ================= ===========

The project's own checks all passed: 9 of 9 scan chains shift their exact
length with 3,814 of 3,818 flops scanned, no control output is unknown after
reset, the SLVT share is 12.8 %, the utilisation 53.6 % and idle power 6.9 %
of full load. The clock check read placement parasitics in this run (242 ps
of insertion, 35 ps of skew). Run again by hand on the same database with
the extracted SPEF, it gave 309.8 ps of insertion and 39.3 ps of skew at SS,
30.3 ps at TT and 27.1 ps at FF. ``flow/checks.mk`` now passes that SPEF by
default.

With that row removed (commit 671ebbe), the sign-off command was run again on
the same database::

    OPEN  equiv        5 of 6 items passed, 74 s
    OPEN  electrical   11 of 13 items passed, 126 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN sack (not signed off): 27 passed; open: equiv, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off DRC again ran on 50 of the die's 247 windows. The spares' room
after routing is in the design plan, section 9.2: 153 um2 free in the 20 x 20
um window, and the spare flops on two clock leaves of 11 and 15 pins. The
equivalence miss on two spare flops is the next work, together with the
1 ps slew miss on the scan enable.

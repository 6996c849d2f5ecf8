================================
R10 First full sign-off pass
================================

Run R10 is the first ``make signoff`` from a clean checkout (commit 1ed4b9b,
8 threads, empty ``HOME``). It built every stage from synthesis to GDS and the
hand-off views, ran ``signoff run signoff/sack.toml --record`` in full, and
then the project's own checks. The whole run took 100 minutes, of which
detailed routing took 59 and the sign-off command 12.

The sign-off command failed two checks and passed the rest::

    FAIL  electrical   11 of 13 items passed, 146 s
    FAIL  slack        47 of 48 items passed, 147 s
    PASS  lvs          7 of 7 items passed, 208 s
    PASS  power        4 of 4 items passed, 516 s
    PASS  ir           2 of 2 items passed, 696 s
    PASS  drc          3 of 3 items passed, 724 s
    SIGNOFF FAIL sack (not signed off): 26 passed; failed: slack, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

The items that failed were::

    setup/func/SS  -0.010389 ns, pipeline.wb_below_end[22]$_DFF_P_/QN to
                   pipeline.rb_end_first_zero[78]$_DFF_P_/D; 1 of 9430 endpoints miss
    slew/func/SS   24 pins over; worst _50908_/A2 0.3414 ns (at most 0.32)
    slew/shift/SS  the same 24 pins

The flow's own figures agree on the setup miss. Global routing ended with a
worst slack of +41.4 ps on estimated parasitics, and the extracted layout
gave -10.4 ps on the window-edge path into RB. The slew misses are on long nets that the
repair at global route had left just below the cells' limit of 320 ps, and
which extraction put up to 21 ps over it. Neither was repaired after
detailed routing, since the flow had no stage for it.

The following table gives the main figures of the run.

============================== ===================== ===========
Figure                         R10                   Limit
============================== ===================== ===========
Setup slack, func, SS          -10.4 ps (1 endpoint) >= 0
Hold slack, FF                 +7.3 ps               >= 0
Router violations, DRC         0, 0                  0
Cells placed, cell area        39,238, 5,038 um2
Utilisation (own check)        53.5 %                47.5 to 55 %
Clock insertion, skew (own)    242 ps, 35 ps         350, 80 ps
SLVT share (own check)         13.2 %                <= 32 %
Power on the workload, TT      152.4 mW
Static IR drop, TT             2.82 % (19.8 mV)      <= 3 %
Idle cell power (own check)    6.9 % of full load    <= 15 %
Scan chains shifted (own)      9 of 9, 3,806 flops
============================== ===================== ===========

Of the 152.4 mW, 130.5 mW is in the 21 macros, 6.2 mW each. The sign-off
adds the specification's 1.5 mW for each macro to the 4.7 mW that the
macro's Liberty view gives for the workload, and the worst drop lies at the
bank macros' supply pins. The grid was sized for 2 % at the typical corner
with 1.5 mW for each macro. With the power that the sign-off counts it reads
2.82 %, which is within the 3 % limit but above the sizing target.

The fix adds an ECO stage after detailed routing (``flow/scripts/eco.tcl``),
which reads the routing stage's parasitics and, where setup is below 5 ps,
hold below 6 ps or a slew, capacitance or fanout limit is broken, repairs the
routed database and routes it again. Global routing now repairs slew and
capacitance with a 10 ps margin. Run R11 carries both changes and the spares
for the D-SACK revision.

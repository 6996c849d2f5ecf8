=====================================
R14 D-SACK ECO routed and timed
=====================================

Runs R14a to R14c are the ECO stage of the D-SACK revision on the final
database of run R12, each followed by the revision's finish, GDS and views
and by ``signoff run signoff/sack_dsack.toml``. As in R13, each ran in a clone
whose ``build/flow/results`` linked R12's final database, GDS, SPEF and scan
chain list, with ``make -o finish dsack-views THREADS=7``. Runs D1 and D2 are
two diagnostic routes on R12's final database without any edit.

Cause of the route stops
========================

The stops of R13 came from the base database, not from the edits. D1 read
R12's final database, removed the fillers and ran the detailed router with
no net changed and no wire removed, for two iterations. Iteration 0 counted
818 violations, all spacing on M1 and M2::

    [INFO DRT-0199]   Number of violations = 818.
    Viol/Layer          M1     M2     M3
    Metal Spacing      257    558      3

Every one of them names a clock tree or gated clock net (``drc.rpt`` of D1:
747 name two nets and 67 a net and a cell; of the 1,565 net names, 820 are
clock nets and 667 ``VDD`` or ``VSS``; the cells are clock gates). The clock
nets carry the tree's double-spacing rule, and the first boxes of the report sit between
their pin vias and the supply rails at 18 nm, the layers' own spacing. The base route
had ended with 0 violations, so it had not applied the rule there. Read back
from the database, the router does, and from iteration 3 on it rips up the
nets near each violation. Several of R13's stopping pins lie beside such
boxes (``skid_data[162]`` and ``skid_data[22]`` next to the violations of
``ack_output.skid_clk_11``). D2 repeated D1 with the rule taken off the 302
nets that have it::

    lifted 302
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage therefore lifts the rule for its route and puts it back after
it (``eco/dsack/eco_common.tcl``). The clock wires are not drawn again, and
the new wires keep the layers' own spacing to them. Sign-off's routing check
notes that nets with a non-default rule are held to the LEF's spacing.

Runs
====

========= ======== ============================================================
Run       Commit   Change
========= ======== ============================================================
R14a      6b94124  the double-spacing rule lifted for the route
R14b      (below)  ACK bit 7 driven, output multiplexers placed at their
                   registers, timing round on the extracted route
R14c      c089db7  the spare runs stitched again with used spares first, the
                   shared route script, exact ``frozen.except`` names
========= ======== ============================================================

R14b ran from the working tree of R14a with the changes of its row, all of
which are in c089db7; it was not committed on its own.

R14a. The edits were those of R13 (354 cells added, 587 nets rerouted). The
route converged in four iterations, 10 minutes 23 seconds::

    double-spacing rule lifted from 302 nets for the route
    [INFO DRT-0199]   Number of violations = 1966.
    [INFO DRT-0199]   Number of violations = 88.
    [INFO DRT-0199]   Number of violations = 50.
    [INFO DRT-0199]   Number of violations = 0.

Placement parasitics gave +18.5 ps of setup, but the extracted route gave
-19.6 ps at ``pipeline.ag_new_right[1]`` (8 endpoints, -65.7 ps in all). The
delta's output multiplexer there (``dsack_cell_273``, AO22x2) had been placed
at the centre of its inputs, which include the select buffers: the base cell
before it (``_54522_``, NOR3x1) drove 10.0 fF with 142.8 ps of slew, against
3.6 fF and 79.6 ps in the base, where the same endpoint has +64.8 ps. The
revision's sign-off failed structure, slack, frozen, equiv, gatesim, rtl and
record: ``ack_data[7]`` was still tied low (the base drives it from a tie
cell through its port buffer), the clock tree check listed the renamed spares
and new registers, and equivalence left ``spare_SDFHx1_2``, ``4`` and ``6``
undecided, the unused spares whose QN fed a new register's scan input.

R14b. The tie cell is removed and an inverter on ``ACK_DATA[7]``'s QN drives
the port buffer, as bit 6 is driven. The 70 delta cells that drive a
register's D pin start at that register, which took the placement estimate
before sizing from +2.9 to +49.3 ps. A timing round (``eco_timing.tcl``)
reads the extracted route and would repair with new cells and changed nets
only; it found +10.5 ps of setup and +10.3 ps of hold and repaired nothing,
so its repair branch has not run in any run so far. The new registers took
the first spare of their clock in each chain (``spare_SDFHx1_1``, ``2``,
``4``, ``6`` and ``8``). Sign-off then passed slack, structure and gatesim
(24 of 24, the D-SACK vectors included) but left ``spare_SDFHx1_7``
undecided: in chain 0 the spares run 6, 7, 4, 5, so the unused 7 fed the new
register on 4. The frozen exceptions used bracket and question-mark patterns,
which the check takes literally.

R14c. Each run of spares at a chain end is stitched again with its used
spares first, reusing the links (and their hold buffers) between the spares:
chain 0 becomes 6, 4, 7, 5, with 5 still last. The other four runs already
had their used spare first.
The route again converged in four iterations (1,987, 75, 30 and 0
violations), and the timing round found +10.8 ps of setup and +10.3 ps of
hold. The revision's sign-off passed every check but record, which failed
only because ``runs/signoff.csv`` had no row for ``sack_dsack`` yet::

    SIGNOFF FAIL sack_dsack (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``make dsack-checks`` passed: 9 of 9 chains shifted (3,816 of 3,820 flops),
no control output unknown after reset, clock insertion 310.0 ps and skew
39.0 ps at SS with clock-pin slew 92.3 ps, SLVT share 13.84 %, utilisation
53.79 % and idle power 7.01 % of full load. Run R15 repeated R14c in a build
of both revisions (``runs/R15_release.rst``).

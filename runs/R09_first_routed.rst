=====================================
R09 First routed database
=====================================

Run R09 took the R07 placement through the clock tree, global and detailed
routing, fill, GDS and the timing views. Global routing kept the platform's
reserve on every layer except M6, which keeps its whole capacity, and the
router's resource table is consistent::

    Layer     Direction    Resources     Resources    Reduction (%)
    M4        Horizontal      569238        427150          24.96%
    M6        Horizontal      527400        527400           0.00%

The clock tree cloned each clock gate once for every group of at most 50
registers within 30 um and between the same macro columns, and put a buffer
ahead of each such group of the registers clocked straight from a port. Global
routing ended with no overflow, and detailed routing with no violation after
47 minutes on 8 threads.

The scripts of this run were the working copy after commit 9dabef1, not a
commit. Commit 25c3ef9 holds its clock tree and routing settings together
with the shift-mode hold constraints that the findings below called for.
Which setup and hold margins the run's repair used is not recorded.

Figures from the flow's stage table (setup at SS, hold at FF, in ps)::

    stage      time_s setup_ss  hold_ff  hold_ss  drc   cells  area_um2
    5_2_route    2796     11.1      2.1     22.6    0   38659    4995.2
    final          64     11.1      2.1     22.6    -   38659    4995.2

The sign-off command was run on this database with the slack check only. In
functional mode every corner met setup and hold (setup 11.1 ps at SS, hold
2.1 ps at FF), with a clock skew of 36 ps. Shift mode failed::

    removal/shift/SS  -0.04483 ns, rst_n to core_reset.first_stage$_DFF_PN0_/RESETN
    hold/shift/SS     -0.018988 ns, scan_in[7] to pipeline.slice[8].bitmap.row_word[16]$_DFF_P_/SI

The flow's constraints left the scan inputs without a minimum delay and cut
hold from rst_n, so neither path was repaired. The flow now reads the
functional constraints without that cut and adds the shift mode's minimum
input delays on the scan inputs and rst_n. The other checks (DRC, LVS,
power, IR, equivalence) were not run on this database.

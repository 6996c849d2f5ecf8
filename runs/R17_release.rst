==============================================================
R17 Spare cells, the limit revision and release 1.2
==============================================================

Release 1.1 had spares for one change only: 64 small gates in one cluster
among the RB and AG acknowledgment registers and ten scan flops beside five
registers, all placed for the D-SACK revision, which used none of the gates.
Run R17 spreads spare modules and spare flops over the whole base (design
plan, sections 9.6 and 9.7), proves them with a metal-only change, the
three-block limit of the limit revision (interface specification, section
4.5), and builds all three revisions as release 1.2. The base RTL is
unchanged (freeze at 1f36bca).

R17 is the release build in a clean clone (section 9). A development build,
R17a, ran ahead of it in a second clone, started from R16a's build folder,
and gave the same stage figures wherever both ran. R17a found the slew miss
of section 2. The limit change ran only in the release clone, which ran its
stage again after each fix of section 5.

1 Spare plan
============

``flow/scripts/spares.tcl`` runs in the scan stage after global placement.
It finds five regions from the macro columns and the rows (the band, the
north and south strips and the two slice channels), lays 42 modules on a
grid in them, and puts 62 spare ``SDFHx1`` on the 37 clock branches that
drive flops, one for each 100 flops that a branch has in a region where it
has 8 or more. A module holds 14 LVT cells (two NAND2x1, two NOR2x1,
AOI22x1, OAI22x1, XNOR2x1, AO22x1, two INVx1, BUFx2, BUFx4 and two tie
cells), 1.30 um2. The distance *D* = 22 um follows from the gates' SS delay
on 2\ *D* of wire against a third of the median endpoint's slack (plan,
section 9.7). The D-SACK spares keep their names and places.

The spares are 712 cells, 1.76 % of the final base's 40,409 cells (1.98 %
with the 89 D-SACK spares). By region in the final base:

=========== ======= =========== ============================
Region      Modules Spare flops Logic cells (placed database)
=========== ======= =========== ============================
Band        24      40          20,747
North strip 5       5           3,641
South strip 3       5           3,247
Channel 1   5       5           4,175
Channel 2   5       7           4,009
=========== ======= =========== ============================

The own check ``make spare-check`` (``scripts/spare_check.tcl``) reports
spares by kind, region and branch and the Manhattan distance from the
farthest logic cell to its nearest module, and fails if a region or a
branch with flops has no spare or that distance exceeds 22 um. It gave the
following results.

=================================== ======================================
Database                            Result
=================================== ======================================
R17 base, placed                    pass, 19.33 um
R17 base, final                     pass, 19.16 um (``output10841`` in the
                                    south strip, from module 28)
R17 D-SACK revision, final          pass, 19.16 um
R17 base before any spare           fails, 45 misses
(``make spare-check-test``)
R16 base, final (D-SACK spares      fails, 43 misses
only)
=================================== ======================================

The lines of the last run::

    spare_check: FAIL band holds 23445 logic cells and no spare module
    spare_check: FAIL north strip holds 3842 logic cells and no spare module
    ...
    spare_check: FAIL no spare module in .../rel6/flow/results/final.odb
    spare_check: FAIL, 43 misses in .../rel6/flow/results/final.odb

2 Base with the spares
======================

The outline is unchanged. Global route repair gave +28.5 ps of setup at SS
against R16's +39.2 ps, and the route +49.7 ps against +47.1 ps. After the
route one net, ``net10071`` (98 um, a BUFx3 driving five loads across the
band), was 0.5 ps over the 320 ps slew limit on the extraction
(``place10070/A``, 320.5 ps). The base's post-route stage then ran its
repair branch in a build for the first time: ``repair_design`` inserted one
buffer on another net and left ``net10071`` alone, since it judges a net by
its own wire estimate, and the stage failed on the miss::

    extracted: 1 slew and 0 capacitance violations, setup 49.6 ps at SS, hold 10.4 ps
    [ERROR FLW-0162] misses remain after the repair and its route: 1 slew and 0 capacitance violations

The stage now sizes up the driver of each net still over a limit after
``repair_design`` (commit 9e48457). In R17 it sized the BUFx3 to a BUFx4
(287.6 ps), added one slew buffer and eight hold buffers at the 10 ps hold
margin, moved one cell, and routed 40 nets again, 20 of them for wires over
changed cells, in 782 s::

    ECO: 9 cells added, 1 resized, 1 moved, 40 nets to route, 20 of them for wires over changed cells
    extracted: 0 slew and 0 capacitance violations, setup 49.7 ps at SS, hold 10.4 ps

The ECO stages now hold the extraction to the floors (6 ps of hold, 5 ps of
setup) rather than to zero, and the D-SACK timing round fails on a miss
after its route (section 7).

The spares cost the clock tree. The tree has 653 buffers against 628,
39 delay buffers against 22 and 122 gate clones against 117, and insertion
delay rose from 305.6 to 326.9 ps and skew from 37.1 to 56.8 ps at SS.
Idle power rose from 7.0 % to 9.4 % of full load, nearly all of it in those
buffers (+0.44 mW). Every figure is within its target; which spare flops
cause the growth was not found.

3 D-SACK revision on the new base
=================================

The D-SACK ECO ran unchanged on the new base, except that it now restitches
the block's spare flops with its own at the chain ends. It added 353 cells,
removed the tie cell ``_60119__1``, moved and resized nothing and removed
the wires of 622 nets. The router went from 2,014 violations to 0, and the
timing round found +29.6 ps of setup and +10.7 ps of hold and repaired
nothing. Sign-off counts 358 ECO instances of the 500 allowed, and its
``[frozen]`` table, unchanged, passed with the same exceptions.

4 Limit revision
================

The limit revision adds ``CONTROL.LIMIT3`` (interface specification,
section 4.5): with the bit set, every ACK's count is min(*n*, 3) and block 3
is 0, while the list in context memory is unchanged. RFC 2018, section 3,
gives the reason: beside the Timestamps option a SACK option has room for
three blocks. The revision is a patch set in ``eco/limit3`` on the base
revision, like the D-SACK revision's.

* ``rtl.patch`` adds the register beside ``ENABLE`` and caps the count in
  ``sack_format`` as ``count > 3 ? 3 : count`` when the bit is set. That is
  min(*n*, 3), and it maps onto count bit 2 alone.
* ``tb.patch`` teaches the reference model the cap and adds the runs
  ``limit3_vectors`` (lists of 0 to 4 blocks, a hidden fourth block shown
  again after the bit is cleared, a wrapped right edge, ``INITIALISE``,
  ``random.hex`` and ``burst.hex`` with the cap), ``limit3_random`` (6,000
  ranges with the bit set) and ``limit3_toggle`` (read-back of ``CONTROL``
  bits 0 to 2, both resets, and 60 writes of the bit during traffic, judged
  by the rule of section 4.4). On the base RTL all three fail (``count 4,
  expected 3``).
* ``make function-limit3`` runs bench, coverage and mutants in CI: 12 bench
  runs, 567 of 567 lines and 199 of 199 branches, mutants 30 of 30 and 20
  of 20 in the default draw.
* ``make trace-limit3`` (record T03) found no differing line against the
  base with the bit clear: 5,251 ACKs of the workload and 6,000 of the
  burst.
* The revision's own synthesis (``make limit3-synth``) is the netlist that
  equivalence proves the layout against.

5 Metal-only change
===================

``eco/limit3/eco.tcl`` makes the change on the base's final database. It
finds the base nets that the change joins by their structure from named
registers, describes the change as 23 gates of the module's functions and
the LIMIT3 flop, and gives each gate the free spare of its function nearest
the centre of the pins it joins. Its log gives each choice with its
distance. Only wires change:

* LIMIT3 takes ``spare_SDFHx1_8`` on ``CONTROL.ENABLE``'s clock, the nearest
  free spare flop that heads its chain's run of spares, so no scan link
  changes. It is renamed ``control.limit3$_SDFFE_PN0P_``.
* Its D logic (inverter, AOI22 multiplexer, NAND and inverter) reloads the
  bit from write data bit 2 under ``CONTROL.ENABLE``'s write select and
  reset, found at ``ENABLE``'s D gate.
* The read-back of bit 2 ORs ``LIMIT3`` into ``control.read_data[2]``'s D
  under a decode of address 0 built from the address register's outputs
  (four NAND, two NOR and one NAND), since the base decodes ``CONTROL`` only
  inside its read multiplexer.
* The count field takes the limited count (three inverters, three NAND, one
  NOR and a BUFx4 for count bit 2's 23 loads), as do the gates of block 3.
  The loads of the count bits are judged by the output register bits they
  reach: the enables of blocks 0 to 2 keep the raw count, since synthesis
  builds block 1's enable from count bit 2 and the limit does not change
  whether a block below 3 is sent.

The spares used, by kind:

========== ===== ===============================================
Kind       Used  Distance from the centre of their pins
========== ===== ===============================================
NAND2x1    9     2.1 to 21.0 um
INVx1      7     1.4 to 15.9 um
NOR2x1     4     7.7 to 11.7 um
AOI22x1    2     5.6 and 10.1 um
BUFx4      1     7.9 um
SDFHx1     1     6.7 um
========== ===== ===============================================

The route removes the wires of the 29 changed nets that had wires and
routes them and the 23 new nets, with ``CLOCK_TRUNK`` in place. The router
went from 135 violations to 1 and 0, and touched no other net: a comparison
of the two DEF files (``scripts/mask_layers.py``, ``make limit3-masks``)
finds 52 of 41,006 nets with different shapes, the 52 that the change
names, and sign-off's frozen check counts the same 52 nets rerouted. The
layers whose shapes differ, which are the masks that the change needs:

====== ======== ========= ======= =======
Layer  Base     Revision  Removed Added
====== ======== ========= ======= =======
M1     129,273  129,296   99      122
M2     600,572  600,939   678     1,045
M3     518,880  519,363   544     1,027
M4     155,054  155,222   76      244
M5     70,005   70,034    3       32
V1     129,273  129,296   99      122
V2     263,401  263,628   278     505
V3     67,295   67,384    44      133
V4     28,067   28,086    2       21
====== ======== ========= ======= =======

M6, M7, V5, V6 and every supply shape are unchanged, so the change needs
nine masks, M1 to M5 and V1 to V4 (the M1 and V1 shapes are the via stacks
at the spares' pins).

Before the route is accepted the stage extracts it and times it with the
base's floors, since nothing can be resized:

======================================== ============ ============
Figure                                   Base         Revision
======================================== ============ ============
Setup at SS, worst path through the      not present  +230.6 ps
change
Hold at FF, worst path through the       not present  +45.6 ps
change
Setup at SS, block                       +49.7 ps     +49.2 ps
Hold at FF, block                        +10.4 ps     +10.3 ps
Slew and capacitance violations          0            0
======================================== ============ ============

Three attempts did not pass before this one, each for a cause that the
script now handles. On a trial on R16's database equivalence failed on the
128 bits of block 1, because the whole count bit 2 net had taken the limited
value; with the loads judged by the bits they reach it passed. On the R17
base the first route left hold at 1.4 ps on a scan link between two block
spare flops: the script had joined each spare's scan input in the LIMIT3
flop's run to its predecessor's QN, which bypassed the hold buffers on the
links. It now takes a spare that heads its run and stitches a run again
only through its old links. A stop on a pin to aim at (FLW-0206) came from
the flop's scan output, which feeds only spares.

6 Worst paths
=============

R16 listed no worst paths. ``scripts/worst_paths.tcl`` ran in R16's release
make on sign-off's extraction, and its tables are now committed as
``runs/R16/worst_paths_sack.txt`` and ``runs/R16/worst_paths_dsack.txt``.
R17's are ``runs/R17/worst_paths_*.txt`` from the release make of section
9. The worst path of each revision, mode and check, in ps (setup at SS,
hold at FF):

======== ======== ===== ===== ======== ========================================== ==========================================
Run      Revision Mode  Check Slack    Startpoint                                 Endpoint
======== ======== ===== ===== ======== ========================================== ==========================================
R16      Base     func  setup +47.1    context 2 ``rdata_out[4]``                 context 1 ``wdata_in[43]``
R16      Base     func  hold  +6.3     ``ack_output.ack_data[288]`` QN            ``ack_output.ack_data[229]`` SI
R16      Base     shift setup +1,027.5 ``reg_port.request`` QN                    ``control.request_synchroniser.first_stage``
R16      Base     shift hold  +15.4    ``reg_rst_n``                              ``register_reset.first_stage`` RESETN
R16      D-SACK   func  setup +30.8    ``pipeline.rb_first[19]`` QN               ``pipeline.ag_beyond[6]`` D
R16      D-SACK   func  hold  +6.3     as the base                                as the base
R17      Base     func  setup +49.7    ``pipeline.ag_kind[0]`` QN                 context 4 ``wdata_in[63]``
R17      Base     func  hold  +10.2    ``rng_data[3]``                            ``ingest.entry1[3]`` D
R17      Base     shift setup +1,024.6 ``reg_port.request`` QN                    ``control.request_synchroniser.first_stage``
R17      Base     shift hold  +13.8    ``control.connection[4]`` QN               ``control.connection[2]`` SI
R17      D-SACK   func  setup +29.6    ``pipeline.rb_first[7]`` QN                ``pipeline.ag_new_left[28]`` D
R17      D-SACK   func  hold  +10.9    ``pipeline.ag_base[22]`` QN                context 0 ``wdata_in[54]``
R17      D-SACK   shift setup +1,024.7 as the base                                as the base
R17      D-SACK   shift hold  +13.7    as the base                                as the base
R17      Limit    func  setup +49.2    ``pipeline.ag_kind[0]`` QN                 context 4 ``wdata_in[63]``
R17      Limit    func  hold  +10.4    ``rng_data[3]``                            ``ingest.entry1[3]`` D
R17      Limit    shift setup +1,024.6 as the base                                as the base
R17      Limit    shift hold  +13.8    as the base                                as the base
======== ======== ===== ===== ======== ========================================== ==========================================

In R16 the D-SACK revision's shift groups held the base's paths within
1.1 ps. In R17 the base's worst setup path runs from the AG register's slot
kind through the counter update into context 4, the range input's hold path
is the block's worst, and the D-SACK revision's worst setup paths still end
at the new block's left edge. Sign-off's worst shift setup path in the
base (+297.3 ps) runs from the register port's address into
``control.read_data``, a path that the script's shift list does not show, as
in R16 (+273.1 ps against +1,027.5 ps). The difference between the two
lists was not traced.


7 Hold estimate of run D3
=========================

In run D3 repair's estimate gave 10.3 ps of hold and the extraction 6.5 ps.
The two figures belong to two endpoints. Repair's 10.286 ps is
``pipeline.fm_aged_right[1]/SI``, where the extraction gives 10.289 ps. The
extraction's 6.478 ps is ``ack_output.ack_data[229]/SI``, which repair
believed to be at 18.181 ps, 11.7 ps optimistic. Repair tried a hold buffer
on its net ``_03434_``, backed it out, and left the net on its global route
estimate, 8.33 fF of wire against 4.18 fF extracted on the same 44 um route.
Of the 11.7 ps, 8.5 ps is the slower QN, 1.5 ps the wire and 1.8 ps the
shorter hold time. The back-out itself came from the same error, since
repair compared the extracted slew before the buffer with the estimated
slew after it. The net is an outlier: over 39,621 routed nets the
extraction is a median of 1.03 times the fitted estimate, and this net
0.51 times.

Ruled out, with measurements: a different layer RC at FF (the rules hold
one model, and sign-off's SS and FF parasitics of R16 are byte-identical),
coupling (0.8 ps, in the other direction), via resistance (17.2 ohm in both)
and the clock arrivals (equal within 0.004 ps). The fix taken is that every
ECO stage holds its extraction to the floors (commit cb16b61), so a repair
that its own estimate overrates fails the stage instead of passing. A
metal-only change repairs nothing, and its stage judges only the
extraction (section 5).

8 Figures against release 1.1
=============================

The following table compares R16, the release run of version 1.1, with
R17. Timing, slew, drop and power are sign-off's (recorded runs of section
9), the stage times and ECO counts are the flow's, and clock, SLVT,
utilisation and idle power are the own checks of the release make. Where a
cell holds two or three figures they are the base's, the D-SACK revision's
and the limit revision's. R17's stage times were taken while a second build
and other runs shared the machine, so they are longer than a quiet run's.

=================================== ====================== ===============================
Figure                              R16                    R17
=================================== ====================== ===============================
Spare cells in the base             89 (D-SACK spares)     801 (712 block, 89 D-SACK)
Cells placed                        39,495 and 39,848      40,409, 40,761 and 40,409
Cell area                           5,078.0 and            5,196.2, 5,235.0 and
                                    5,116.9 um2            5,196.2 um2
Utilisation                         53.69 and 53.88 %      54.26, 54.45 and 54.26 %
SLVT share                          13.48 and 14.23 %      13.04, 13.78 and 13.04 %
Setup ``func`` at SS                +47.1 and +30.8 ps     +49.7, +29.6 and +49.2 ps
Hold ``func`` at FF                 +6.3 and +6.3 ps       +10.2, +10.9 and +10.4 ps
Setup ``shift`` at SS               +273.1 and +255.4 ps   +297.3, +278.9 and +230.6 ps
Hold ``shift`` at FF                +6.3 and +6.3 ps       +10.2, +10.9 and +10.4 ps
Worst slew at SS                    303.3 ps               302.5 ps in each
Clock insertion, skew at SS         305.6, 37.1 ps         326.9, 56.8 ps in each
Idle power                          7.01 and 7.00 %        9.43, 9.41 and 9.43 %
Power at TT                         152.5 and 152.6 mW     153.1, 153.2 and 153.1 mW
Static IR drop at TT                1.66 %                 1.66 % in each
Base post-route stage               45 s, nothing to       784 s, 9 cells added, 1 sized,
                                    repair                 40 nets routed
D-SACK cells added, nets rerouted   354, 640 (sign-off     353, 622 (sign-off 976)
                                    1,256)
ECO instances, D-SACK               359                    358
Limit revision cells changed        not built              0 (one spare renamed)
Limit revision nets rerouted        not built              52, masks M1 to M5 and V1 to V4
=================================== ====================== ===============================

The figures that are worse than in release 1.1, and their causes:

* Clock insertion rose by 21.3 ps, skew by 19.7 ps and idle power by 2.4
  points, with the larger tree of section 2.
* Setup of the D-SACK revision fell by 1.2 ps, with the ECO on a base whose
  cells and wires differ everywhere.
* The base has 914 more cells and 118 um2 more cell area (utilisation +0.57
  points), 712 of them the spares, and 0.6 mW more power at TT.
* The post-route stage took 784 s instead of 45 s, since it repaired.


9 Release build
===============

1. A clean clone of commit 22734b9, with an empty build folder and an empty
   ``HOME``, ran ``make views THREADS=8``. Synthesis through global route
   repair ran once. The post-route stage stopped on the slew miss of
   section 2 in R17a first, so the clone's run was stopped, took commit
   9e48457 and ran again from that stage. The base took 68 minutes of stage
   time to its views, with the development build running beside it.
2. The clone took each later commit and ran ``make dsack-views`` (24
   minutes) and ``make limit3-views``. The limit stage ran four times: it
   stopped on the pin to aim at (FLW-0206), was refused twice at 1.4 ps of
   hold (section 5) and was accepted at commit 8296683 (19 minutes in all
   for its last run and views).
3. The figures were recorded by ``signoff run CONFIG -j 8 --record`` on the
   same build, one revision after the other, and committed as
   ``runs/signoff.csv`` in d8d7ee8::

       SIGNOFF PASS sack: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
       SIGNOFF PASS sack_dsack: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
       SIGNOFF PASS sack_limit3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

4. At commit d8d7ee8, ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in
   the same clone found every stage of the three revisions up to date and
   ran the sign-off command with the release bars and the own checks on
   each::

       SIGNOFF PASS sack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
       SIGNOFF PASS sack_dsack: 30 passed; not applicable: antenna, rebuilt, levels, faults
       SIGNOFF PASS sack_limit3: 30 passed; not applicable: antenna, rebuilt, levels, faults

5. The DRC check ran with three more draws of 50 windows on each revision,
   ``signoff run CONFIG --only drc --seed N`` with its own ``--out`` for N
   of 111, 112 and 113. Every draw passed (3 of 3 items), as did the default
   draw in steps 3 and 4.

The own checks of step 4:

============================ ================ ================ ================
Own check                    Base revision    D-SACK revision  Limit revision
============================ ================ ================ ================
Scan shift                   9 of 9 chains,   9 of 9 chains,   9 of 9 chains,
                             3,878 of 3,882   3,878 of 3,882   3,878 of 3,882
Unknown control outputs      0                0                0
Clock insertion, skew at SS  326.9, 56.8 ps   326.9, 56.8 ps   327.0, 56.8 ps
SLVT share                   13.04 %          13.78 %          13.04 %
Utilisation                  54.26 %          54.45 %          54.26 %
Idle power                   9.43 %           9.41 %           9.43 %
Read-back violations         0                0                0
Spare check, farthest cell   19.16 um         19.16 um         19.16 um
============================ ================ ================ ================

The four flops outside the chains are the two reset synchronisers' stages.
Sign-off's gate-level simulation passed on the final netlist of each
revision.


Not checked
===========

* The cause of the clock tree's growth with the spare flops (section 2).
* A revision with both D-SACK and the limit; each uses ``spare_SDFHx1_8``,
  which a combined revision could not.
* The limit revision's sampling point inside the window that the rule of
  section 4.4 leaves free; the bench cannot tell FMT from another stage.
* DRC beyond the draws of section 9 (50 of 247 windows each).

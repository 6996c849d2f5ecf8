===============================
Flagfish-SACK integration notes
===============================

1 Design
========

Flagfish-SACK is delivered to the chip top as one hard block, ``sack``, in
ASAP7. It is a single flat level with 21 ``fakeregfile_128x64`` register
files, the core clock ``clk`` and the register port clock ``reg_clk`` at
100 MHz. Its ports, registers and behaviour are defined in the Flagfish-SACK
interface specification.

The base revision is sold in two speed grades of one die, with one layout
and one set of masks, sorted by the core clock: 850 MHz (``clk`` at
1.176 ns) and 1 GHz (``clk`` at 1.0 ns). Both grades are timed at SS with
hold at FF, under the same clock uncertainties and the same absolute port
budgets, and the latency is exactly 8 ``clk`` cycles at both (interface
specification, section 8). The D-SACK and limit revisions are 850 MHz parts
only. The 768-segment part ``sack_768`` is a block of its own with a smaller
window and outline (section 12).

Three revisions are delivered, each with its own set of views (section 2): the
base revision, the D-SACK revision (section 8) and the limit revision (section
9), which have the same ports, outline and pins. Every measured figure names
the run that gave it. Version 1.5 is signed off by run R20, its release run,
with the base at both grades on one final database and the D-SACK and limit
revisions at 850 MHz. Sign-off passed every check on all four configurations
in R20, with the release bars. Version 1.5 has the RTL, constraints, layout
and views of version 1.4: R20 rebuilt them from an empty build folder, and
every figure equals R19's. It adds tests and proofs, and the interface
specification now gives the exact release time of the core reset (section
6.1). Version 1.4 was signed off by run R19, version 1.3 by run R18, version
1.2 by run R17, version 1.1 by run R16 (commit 8117aab) and version 1.0 by run
R15 (commit 9dca812).

Version 1.4 differs from version 1.3 as given below, with version 1.2 for
reference. Its RTL writes the bitmap banks only when a range changes them and
ages the SACK list with parallel compares, without a change of function,
cycle for cycle. The RTL freeze moved to commit b18eefc. Version 1.4 is
therefore a new mask set. Versions 1.5 to 1.8 keep its die and pins. Version
1.9, in the last column, is a new mask set again, since its die is 1.5 times
as tall as it is wide, where up to version 1.8 the core was (section 3.1).

================== ======================= ======================= ======================= =======================
Item               Version 1.2 (R17)       Version 1.3 (R18)       Version 1.4 (R19)       Version 1.9 (R24)
================== ======================= ======================= ======================= =======================
Core clock, base   850 MHz                 850 MHz and 1 GHz       850 MHz and 1 GHz       850 MHz and 1 GHz
                                           grades                  grades                  grades
RTL                As version 1.1          Restructured, frozen    Bank write enable and   Register command order
                                           at c10c8dd              list ageing, frozen at  and payload load
                                                                   b18eefc
Die                121.716 x 180.36 um     122.202 x 181.170 um    122.040 x 180.900 um    121.500 x 182.250 um
Pins               West, north and south   Same edges and order,   Same edges and order,   Same edges and order,
                   edges                   moved with the outline  moved with the outline  moved with the outline
                                                                                           (section 3)
``sack_func.sdc``  ``clk`` at 1.176 ns     ``clk`` from            ``clk`` from            ``clk`` from
                                           ``CLK_PERIOD_PS``       ``CLK_PERIOD_PS``       ``CLK_PERIOD_PS``
``sack_shift.sdc`` Crossings at 1.176 ns   Crossings at 1.176 ns   Crossings from          Crossings from
                                                                   ``CLK_PERIOD_PS``       ``CLK_PERIOD_PS``
Clock tree at SS   326.9 ps, skew 56.8 ps  308.4 ps, skew 43.8 ps  264.9 ps, skew 34.3 ps  288.7 ps, skew 58.0 ps
Spare cells        42 modules, 62 flops    44 modules, 66 flops    42 modules, 66 flops    43 modules, 66 flops
================== ======================= ======================= ======================= =======================

The register file has only a typical timing model. Every timing figure of a
path that starts or ends at a register file therefore rests on that model, at
every corner.

2 Views
=======

``make views`` builds the base revision's final database and writes its
hand-off views into ``build/flow/views``, one set for both speed grades.
``make dsack-views`` builds the D-SACK revision as an ECO on that database
and writes the same set of files into ``build/eco/flow/views``, and ``make
limit3-views`` does the same for the limit revision into
``build/limit3/flow/views``. The files are listed below.

============================= ===============================================
File                          Content
============================= ===============================================
``sack.gds``                  Layout, streamed from the final DEF
``sack.lef``                  Abstract with outline, pins and obstructions
``sack_ss.lib``               Timing model at SS (library ``sack_ss``)
``sack_tt.lib``               Timing model at TT (library ``sack_tt``)
``sack_ff.lib``               Timing model at FF (library ``sack_ff``)
``sack_ss.spef``              Parasitics, written in the SS session
``sack_tt.spef``              Parasitics, written in the TT session
``sack_ff.spef``              Parasitics, written in the FF session
``sack.v``                    Netlist without tap, fill and decap cells
``sack_func.sdc``             Functional mode constraints, ``clk`` period
                              from ``CLK_PERIOD_PS``
``sack_shift.sdc``            Shift mode constraints
============================= ===============================================

The SS views use the kit's slow libraries (0.63 V, 100 C), the TT views its
typical libraries (0.70 V) and the FF views its fast libraries. Each Liberty
view is written in an OpenROAD session that reads only the libraries of its
own corner, so no figure of another corner enters it. ASAP7 has a single
Liberty view of the register file, which every session reads. Its cells carry
a derate of 10 % instead of the 5 % of the other cells.

The timing models are written with propagated clocks, so their arcs count from
the ``clk`` and ``reg_clk`` pins and include the block's clock insertion
delay. The driving cell of the constraints is left out while they are written,
since it would otherwise enter every arc. The models hold the functional mode
only. ``scan_en``, ``test_mode`` and ``scan_in`` keep their constant 0, so
the models do not describe the shift mode.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
parasitics. The register file has no layout, and the GDS holds an empty cell
``fakeregfile_128x64`` for its 21 instances.

``sack_func.sdc`` and ``sack_shift.sdc`` are the block's constraints of the
two modes with each clock's reference pin (section 5.1) resolved on the
layout, so that any SDC tool reads them and no helper file is needed. The
views stage loads the final database with its SPEF at SS, TT and FF
together, reads each mode's constraints and writes them again with every
``[at_mean_arrival CLOCK]`` replaced by ``-clock CLOCK -reference_pin`` and
the clock pin of the register chosen, the one whose arrival lies nearest the
mean at all three corners (``flow/scripts/views_sdc.tcl``). Sign-off takes
the reference in each corner's own session, so its register can differ from
the view's by a few picoseconds of arrival. No view, netlist or database holds
a path of the machine that built it, so every checkout writes the same
files. The views of releases 1.0 to 1.6 still name the checkout in 89 net
names and source the helper by its absolute path.

``sack_func.sdc`` takes the ``clk`` period in ps from ``CLK_PERIOD_PS``, a Tcl
global or, failing that, an environment variable: 1176 for the 850 MHz grade
and 1000 for the 1 GHz grade. The top must set it before it reads the file,
which stops with an error when it is unset. The D-SACK and limit revisions
take 1176. ``sack_shift.sdc`` reads the same variable in the same way and
stops with the same error. Shift runs both clocks at 10 ns at either grade,
but the paths between the clocks keep the bound of one ``clk`` period of the
grade (section 5.2).

3 Outline and pins
==================

3.1 Outline
-----------

The die is 1.5 times as tall as it is wide. Its core is sized for the
synthesised cell and macro area at 48 %, and a margin of 2.16 um separates
the core from the die edge on every side. The core width is rounded up to the
0.054 um site and the core height up to the 0.27 um row, so the die's ratio
lies within 0.003 of 1.5. Where the die would exceed the specification's cap
of 22,170 um2, the core is the widest on the site grid whose die stays within
the cap. Release 1.9 is such a case, with 48.36 % of its core taken by the
synthesised cells and macros. The outline of run R24 is given below.
Coordinates in these notes count from the south-west corner of the die.

============== ================================================== =====
Item           Figure                                             Run
============== ================================================== =====
Die            121.500 x 182.250 um (22,143.4 um2), ratio 1.5000  R24
Core           117.180 x 177.930 um, from (2.16, 2.16) um         R24
Utilisation    48.36 % synthesised                                R24
============== ================================================== =====

3.2 Signal pins
---------------

Every signal pin sits at the die edge on a routing track of its layer. M4 and
M5 share a 0.048 um pitch with a 0.012 um offset. The west pins are
0.084 x 0.024 um on M4, and the north and south pins are 0.024 x 0.084 um on
M5. The pins of each edge are spread evenly in the order below, north to south
on the west edge and west to east on the north and south edges. The positions
are those of run R24, measured at the pin centres.

.. list-table::
   :header-rows: 1
   :widths: 8 7 7 46 20 12

   * - Edge
     - Layer
     - Pins
     - Order
     - Span
     - Spacing
   * - West
     - M4
     - 390
     - ``rng_valid``, ``rng_data[0]`` to ``[63]``, ``rng_ready``,
       ``ack_valid``, ``ack_data[0]`` to ``[126]``, ``clk``, ``rst_n``,
       ``ack_data[127]`` to ``[319]``, ``ack_ready``
     - y = 178.044 to 9.996 um
     - 0.432 um
   * - North
     - M5
     - 77
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,
       ``reg_addr[0]`` to ``[7]``, ``reg_wdata[0]`` to ``[31]``,
       ``reg_ack``, ``reg_rdata[0]`` to ``[31]``
     - x = 4.188 to 47.964 um
     - 0.576 um
   * - South
     - M5
     - 20
     - ``scan_en``, ``test_mode``, ``scan_in[8]``, ``scan_out[8]``, then
       ``scan_in[n]`` and ``scan_out[n]`` for *n* = 0 to 7
     - x = 4.188 to 117.276 um
     - 5.952 um

The west pins follow the bit order of the formatter, with ``clk`` and
``rst_n`` in the middle. The north pins lie over the band west of the
register files. Against release 1.8 the west pins lie 1.344 um further north
and the north pins follow the north edge to y = 182.208 um, while their
x positions and those of the south pins are unchanged.

3.3 Supply pins
---------------

``VDD`` and ``VSS`` are the block's only supplies. Their pins are the M9
straps of the grid, which run north to south over the core height. The M8
straps run east to west under them at the same width and pitch. The M9
straps of run R24 are listed below.

====== ====== ======== ========= ===================== =======================
Net    Straps Width    Pitch     First strap           Span
====== ====== ======== ========= ===================== =======================
VSS    11     1.6 um   10.8 um   x = 5.36 to 6.96 um   y = 2.151 to 180.099 um
VDD    11     1.6 um   10.8 um   x = 8.96 to 10.56 um  y = 2.151 to 180.099 um
====== ====== ======== ========= ===================== =======================

Each VDD strap lies 2.0 um east of a VSS strap. Runs up to R11 had M8 and M9
at a 21.6 um pitch, six straps of each net. Run R12 is the first with the
10.8 um pitch.

3.4 Layers and obstructions
---------------------------

Signals and clock trees are routed on M2 to M7. M1 and M2 carry the cell
rails, and M8 and M9 carry only the grid. The abstract is written with bloated
obstructions, so every layer that the block uses, M1 to M9, is obstructed over
the whole outline apart from the pins. The top routes nothing across the
block. It reaches the signal pins at the die edge on M4 (west) and M5 (north
and south), and the supply pins from the Pad layer through V9, which the
abstract leaves open.

4 Clocks and resets
===================

4.1 Clocks
----------

The block has two clocks, asynchronous to each other, and generates none. Each
clock tree starts at its pin. Their pins (run R24) and periods are given
below.

=========== ============================= ========== ========== ==========
Clock       Pin                           ``func``,  ``func``,  ``shift``
                                          850 MHz    1 GHz
=========== ============================= ========== ========== ==========
``clk``     West edge, M4, y = 94.236 um  1.176 ns   1.0 ns     10 ns
``reg_clk`` North edge, M5, x = 4.188 um  10 ns      10 ns      10 ns
=========== ============================= ========== ========== ==========

Each pipeline stage has its own clock gate near the root of its branch, and
every register file clock pin has a buffer of its own. Every buffer of the
trees is a ``BUFx12f``. The targets of the trees and the results of run R24
are listed below. Insertion delay is the latest arrival at a flip-flop or
register file clock pin, counted from the clock pin, and skew is the spread
of those arrivals. The R24 figures come from ``make clock-check`` on the
base's final database with its SPEF and are the worst of both clocks and
both modes, which is ``clk`` in every case. The tree is the same at both
grades, and sign-off's frozen check found it unchanged in the D-SACK and
limit revisions (R24).

================ ========== ============================================ =====
Figure           Target     Measured                                     Run
================ ========== ============================================ =====
Insertion delay  <= 350 ps  288.7 ps at SS                               R24
Skew             <= 80 ps   58.0 ps at SS, 44.2 ps at TT, 39.6 ps at FF  R24
================ ========== ============================================ =====

Release 1.2's tree had grown to 326.9 ps of insertion delay and 56.8 ps of
skew at SS (R17), against 305.6 ps and 37.1 ps in R16. The cause is now
known. The spare flops moved the split of the clock gates' registers into
clone groups, which took the ``clk`` trunk over the 200 sinks from which the
tree builder clusters a net's sinks, and the clustered trunk spread the
gates' arrivals. In release 1.3 the spare flops are left out of the split and
sink clustering is off. Release 1.4 builds the trees of ``BUFx12f`` in place
of the tree builder's own choice of ``BUFx24``, which took the insertion
delay from 308.4 ps (R18) to 264.9 ps.

4.2 Resets
----------

Each reset asserts asynchronously and is released through a two-flop
synchroniser in its own domain. The top therefore needs no synchroniser of its
own, and it may release the two resets in either order. Each clock must run
while its reset is low. The resets are described below.

============= =========== ===================== =================================
Reset         Domain      Minimum low time      Effect
============= =========== ===================== =================================
``rst_n``     ``clk``     4 cycles (4.704 ns    Clears the pipeline, both buffers
                          at 850 MHz, 4.0 ns    and every register of the
                          at 1 GHz)             interface specification's
                                                section 5.1, then runs the
                                                reset sweep
``reg_rst_n`` ``reg_clk`` 4 cycles (40 ns)      Clears the register port
                                                handshake
============= =========== ===================== =================================

``rng_ready`` and ``ack_valid`` fall as soon as ``rst_n`` falls. After
``rst_n`` rises, the reset sweep initialises all 128 connections and has ended
after the 137th ``clk`` rising edge, and ``STATUS.READY`` then rises
(interface specification, section 6.1, with the exact counts). A register
access during the sweep is held without acknowledge until the sweep ends.
``rng_ready`` rises only once ``CONTROL.ENABLE`` has been written to 1.
``reg_ack`` falls as soon as ``reg_rst_n`` falls. The effect of each reset on
the other domain is given in the interface specification, section 6.2.

In functional mode ``rst_n`` is timed as an asynchronous input, bounded at
one ``clk`` period of the grade (1.176 ns or 1.0 ns) inside the block and
without a hold check. ``reg_rst_n`` is timed
with the register port inputs (section 5.2). In test mode each synchroniser
passes its reset pin straight through, and the shift mode runs with both
resets released.

5 Port timing
=============

5.1 Reference point
-------------------

Every port budget counts from the mean arrival of its clock at the block's
registers. The constraints take that reference from ``at_mean_arrival``, which
names the clock pin of the flip-flop whose arrival lies nearest the mean at
every corner as the reference pin (register files and clock gates are left out
of the mean). Before the clock tree is built it gives the ideal clock. The
budgets therefore leave out the block's own insertion delay.

The budgets hold at the top only if the block's registers are clocked together
with the top's registers at the other end of each port path. The top's clock
tree must therefore treat the ``clk`` and ``reg_clk`` pins as sinks with the
block's insertion delay, taken from the Liberty view of each corner, and reach
them that much earlier than its own registers. If the top clocks the pins in
step with its own registers, the block's registers lag by the whole insertion
delay. Its outputs then reach the top that much later, and its inputs lose
that much hold margin, because every minimum delay is 0.

5.2 Budgets
-----------

An input delay is the time after the reference edge at which the top's signal
reaches the pin, latest (max) and earliest (min). An output delay is the time
that the top's side takes from the pin to its capturing register, setup
included, before the next edge (max), and its hold requirement (min). The
budgets are absolute and the same at both grades, so at 1 GHz the block's
share of each ``clk`` port path is 176 ps shorter than at 850 MHz. The
functional mode budgets are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 12 15 15

   * - Interface
     - Ports
     - Clock
     - Input, max / min
     - Output, max / min
   * - Range stream
     - ``rng_valid``, ``rng_data`` in, ``rng_ready`` out
     - ``clk``
     - 470 / 0 ps
     - 470 / 0 ps
   * - ACK stream
     - ``ack_ready`` in, ``ack_valid``, ``ack_data`` out
     - ``clk``
     - 590 / 0 ps
     - 590 / 0 ps
   * - Register port
     - ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
       in, ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 5 / 0 ns
     - 5 / 0 ns
   * - Core reset
     - ``rst_n``
     - none
     - One ``clk`` period inside the block, no hold check
     -
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in`` held at 0, ``scan_out``
       held low and untimed
     - none
     -
     -

In shift mode every port is timed against one of the two clocks, with the
budgets below.

.. list-table::
   :header-rows: 1
   :widths: 12 38 34 16

   * - Clock
     - Inputs
     - Outputs
     - Max / min
   * - ``clk``
     - ``rst_n``, ``rng_valid``, ``rng_data``, ``ack_ready``, ``scan_en``,
       ``test_mode``, ``scan_in[0]`` to ``[7]``
     - ``rng_ready``, ``ack_valid``, ``ack_data``, ``scan_out[0]`` to ``[7]``
     - 5 / 0 ns
   * - ``reg_clk``
     - ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``,
       ``scan_in[8]``
     - ``reg_ack``, ``reg_rdata``, ``scan_out[8]``
     - 5 / 0 ns

Shift mode holds ``scan_en`` and ``test_mode`` at 1. Its paths from ``rst_n``
to ``rng_ready`` and ``ack_valid`` and from ``reg_rst_n`` to ``reg_ack`` are
cut, since both resets stay released while the chains shift.

In both modes the paths between ``clk`` and ``reg_clk`` lie inside the block.
Each is bounded without clock latency and has no hold check. The bound is one
``clk`` period of the grade (1.176 ns or 1.0 ns) in functional mode and
the same period in shift mode, because ``sack_shift.sdc`` takes it from
``CLK_PERIOD_PS`` too. The top must not time the two clocks as related.

5.3 Boundary conditions
-----------------------

The block was closed under the boundary conditions below, in both modes.

================== ==========================================================
Item               Value
================== ==========================================================
Driving cell       ``BUFx4_ASAP7_75t_R`` (pin Y) on every input, clocks
                   included
Load               5 fF on every input and every output
Uncertainty        Setup 35 ps, hold 8 ps, on both clocks at both grades
Derate, cells      0.95 early, 1.05 late
Derate, nets       0.95 early, 1.05 late
Derate, macros     0.90 early, 1.10 late on ``fakeregfile_128x64``
================== ==========================================================

The timing models leave out the driving cell, so the top times its own drivers
and loads against them.

5.4 Block results
-----------------

The block's own slack in each revision, timed flat on sign-off's
extraction, is given below. The base is one database, signed off at each
grade's ``clk`` period. Hold does not depend on the grade. Shift setup does,
since the crossing bound of the shift mode is one ``clk`` period of the
grade.

=================== ====== ========= ========= ========= ========= ========= =====
Check               Corner Base,     Base,     D-SACK,   Limit,    Part,     Run
                           850 MHz   1 GHz     850 MHz   850 MHz   850 MHz
=================== ====== ========= ========= ========= ========= ========= =====
Setup, ``func``     SS     +182.8 ps +6.8 ps   +145.9 ps +182.8 ps +29.4 ps  R24
Hold, ``func``      FF     +10.1 ps  +10.1 ps  +10.1 ps  +6.6 ps   +10.2 ps  R24
Setup, ``shift``    SS     +357.8 ps +181.8 ps +344.4 ps +274.7 ps +472.8 ps R24
Hold, ``shift``     FF     +10.1 ps  +10.1 ps  +10.1 ps  +6.6 ps   +10.2 ps  R24
=================== ====== ========= ========= ========= ========= ========= =====

A top level loses 4 to 6 ps of hold against the block alone, so the block
keeps at least 6 ps in both modes. Every stage from the clock tree on times
``func`` and ``shift`` with their own constraints, each corner in a session
of its own, and the post-route ECO of the base and the part, the D-SACK
timing round and the limit change fail if their extraction shows less in
either mode. Whenever an ECO stage repairs, it takes hold to a margin of
10 ps, and the post-route ECO repairs whenever hold is below that margin.
A metal-only change cannot add a hold buffer, so the limit revision keeps
whatever hold its wires leave (section 9). In R24 the base's post-route ECO
found +6.2 ps of hold at FF and +6.7 ps of setup at 1.0 ns on its
extraction, and added ten hold buffers and one buffer for slew. The part's
found +9.5 ps of shift hold at FF on a scan input and four slew or
capacitance violations, and added one hold buffer and twelve buffers for
slew on eleven nets. Both came to the figures above.

The base's worst functional setup path at SS, at both grades, runs between
two register files, from ``pipeline.context2`` (``rdata_out[2]``) to
``pipeline.context1`` (``wdata_in[33]``) in R24, so its 6.8 ps at 1 GHz rest
on the register file's typical model under its 10 % derate. In R19 to R22
it ran from ``pipeline.context0`` to a bitmap bank. The worst shift setup
path at both grades is the register port's crossing from
``reg_port.address[0]`` into ``control.read_data[1]`` (R24). The D-SACK
revision's worst functional setup path runs from
``pipeline.rb_ack_before[3]`` to ``pipeline.ag_new_right[0]`` (R24). The
base's worst hold at FF, in both modes, is the path from
``pipeline.ag_base[4]`` to ``wdata_in[36]`` of ``pipeline.context0`` (R24),
which also rests on the register file's model.

6 Scan and test mode
====================

Every flip-flop is scanned except those of the two reset synchronisers. The
base of run R24 has 4,073 of its 4,077 flip-flops in nine chains, and every
chain shifted its exact length in the project's scan shift simulation
(``make scan-sim``). The chains are listed below. No chain crosses between
the clocks.

========== =========== ====================================================
Chains     Clock       Pins
========== =========== ====================================================
0 to 7     ``clk``     ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
8          ``reg_clk`` ``scan_in[8]``, ``scan_out[8]``
========== =========== ====================================================

The eight ``clk`` chains are balanced by length. From release 1.8 the
clock tree stage orders each chain on the clock leaves, so that neighbours
share a leaf on 3,500 of the base's 4,064 links (run R24), and writes the
length, clock and order of every chain to
``build/flow/results/4_1_cts.chains``, which is not among the views. The
scan stage's list of the location order (``3_2_place_scan.chains``) no
longer matches the final netlist.
In R24 the base revision has 76 spare flip-flops at the ends of its chains,
the ten of the D-SACK revision ahead of the 66 of the block (section 10). In
the D-SACK revision five of the ten are the revision's new registers under
their RTL names, in the same chains and lengths, and the ECO stitches each run
of spares again with the used ones first. The chain ends of the D-SACK
revision in R24 are listed below, with the spares that follow the last
used flop. Chains 4 to 8 keep the base's order.

===== ================================================ ==========================================
Chain Last used flops                                  Spares after them
===== ================================================ ==========================================
0     ``ack_output.ack_data[7]``                       ``spare_SDFHx1_4``, six block spares
1     ``ack_output.skid_data[7]``                      ``spare_SDFHx1_7``
2     ``pipeline.fm_dsack``                            ``spare_SDFHx1_2``, nine block spares
3     ``pipeline.ag_dsack``, ``control.dsack_enable``  ``spare_SDFHx1_1`` and ``_9``, 14 block
                                                       spares
===== ================================================ ==========================================

The limit revision stitches the run of spares of chain 3 again in the same
way, with ``control.limit3`` first, and keeps the base's order on every
other chain (section 9). The chain lists of the two revisions are
``build/eco/flow/results/5_4_dsack.chains`` and
``build/limit3/flow/results/final.chains``. The scan shift simulation passed
on every chain of both revisions in R24.

The ASAP7 scan flip-flop (``SDFH``) has only an inverted output, and each
flip-flop's QN drives the next scan input. A bit is therefore inverted at
every flip-flop it passes, and it leaves a chain of odd length inverted. The
pattern generator must know the length of each chain.

The test pins act as given below in the two modes.

============== ======================== ======================================
Pin            ``func``                 ``shift``
============== ======================== ======================================
``scan_en``    0                        1, every scanned flip-flop loads its
                                        scan input and every clock gate is
                                        open
``test_mode``  0, resets through their  1, resets straight from their pins,
               synchronisers            scan outputs enabled
``scan_in``    0                        Chain data
``scan_out``   0                        Last flip-flop of the chain, through
                                        an AND with ``test_mode``
Resets         Normal operation         Held high
Clocks         Grade's period and 10 ns Both 10 ns (100 MHz)
============== ======================== ======================================

``scan_en`` reaches about 4,000 pins through a buffer tree rooted at a
``BUFx12f`` beside its pin. Only shift is constrained. No constraint covers
capture, with ``test_mode`` high and ``scan_en`` low.

7 Supplies and static drop
==========================

The block has one supply domain, ``VDD`` and ``VSS``. The specification's
limit on static drop is 3 % of the supply at the analysed corner, and it is
shared between the levels of the hierarchy. The sign-off feeds the block at
its M9 pins, so its figure is the block's own share, and the rest is left for
the top's grid and bumps. Each grade runs the analysis with the
specification's macro power for that grade, 1.5 mW per register file at
850 MHz and 1.8 mW at 1 GHz. The figures are given below.

======= ======= ======= ======== ======== ========== ====== ================= =====
Grade   Corner  Supply  Limit    Power    Block drop Share  Left for the top  Run
======= ======= ======= ======== ======== ========== ====== ================= =====
850 MHz TT      0.70 V  21.0 mV  119.1 mW 9.91 mV    1.42 % 11.09 mV (1.58 %) R24
1 GHz   TT      0.70 V  21.0 mV  140.3 mW 11.67 mV   1.67 % 9.33 mV (1.33 %)  R24
850 MHz SS      0.63 V  18.9 mV  149.1 mW 12.8 mV    2.04 % 6.1 mV (0.96 %)   R11
======= ======= ======= ======== ======== ========== ====== ================= =====

The figures are sign-off's power and IR checks. The TT rows are the base
revision of run R24 at each grade's ``clk`` period. The SS row is run R11's
final database with the M8 and M9 straps rebuilt at the 10.8 um pitch, analysed through a
copy of the sign-off configuration set to SS. No SS analysis was made at
1 GHz.

The power is that of the workload bench, one range per cycle, and is
119.05 mW at 850 MHz and 140.25 mW at 1 GHz (TT, R24). The register files
make up most of it, counted at their Liberty power plus the specification's
macro power of the grade. Both parts are estimates. The bitmap banks are
written only on the ranges that change them, which is the main saving
against release 1.3 (154.2 mW at 850 MHz, R18). With the ports idle the
standard cells draw 7.50 % of their full-load power at 1 GHz and 7.61 % at
850 MHz (own check ``make idle-power``, R24).

8 D-SACK enable
===============

The D-SACK revision adds D-SACK reporting (RFC 2883) under
``CONTROL.DSACK_ENABLE``, which the interface specification describes in
section 4.4. It has the same ports as the base revision, from which it
differs as given below.

======================== ============================ ==========================
Item                     Base revision                D-SACK revision
======================== ============================ ==========================
``CONTROL`` bit 1        Reserved, reads 0, ignores   ``DSACK_ENABLE``, read
                         writes                       and write
Reset value of bit 1     0                            0, by ``rst_n``
``ack_data[7]``          Always 0                     1 in an ACK that carries
                                                      a D-SACK block
With bit 1 at 0          Not applicable               Exactly as the base,
                                                      cycle for cycle
``CONTROL`` bit 2        Reserved, reads 0, ignores   Reserved, reads 0, ignores
                         writes                       writes
Views                    ``build/flow/views``         ``build/eco/flow/views``
======================== ============================ ==========================

The D-SACK revision is the base revision's final database changed by an ECO.
In run R24 five spare flip-flops became its new registers as listed below,
367 cells were added and the tie cell of ``ack_data[7]``, ``_62176__1``, was
removed.

=========================== ==================
Register                    Spare flip-flop
=========================== ==================
``control.dsack_enable``    ``spare_SDFHx1_8``
``pipeline.ag_dsack``       ``spare_SDFHx1_0``
``pipeline.fm_dsack``       ``spare_SDFHx1_3``
``ack_output.ack_data[7]``  ``spare_SDFHx1_5``
``ack_output.skid_data[7]`` ``spare_SDFHx1_6``
=========================== ==================

The ECO removed the wires of 679 nets, those that it changed and 488 whose
wires lay over its new cells, and routed them again with the clock trunk's
routing rule in place. The router also changed wires of nets that the ECO
did not touch, and sign-off counts 1,056 nets rerouted and 372 ECO instances
of the 500 allowed (R24). The sign-off found the clock tree, ports, pin
shapes, pin order, outline and the place of every base cell unchanged
against the base, apart from the five spare flip-flops that the checks see
renamed and the removed tie cell.

Software written for the D-SACK revision runs on the base, which ignores the
bit. A write to ``DSACK_ENABLE`` takes effect between two ranges, which the
host cannot choose.

9 Three-block limit
===================

The limit revision caps every ACK at three SACK blocks under
``CONTROL.LIMIT3``, which the interface specification describes in section
4.5. It has the same ports as the base revision, from which it differs as
given below.

======================== ============================ ==========================
Item                     Base revision                Limit revision
======================== ============================ ==========================
``CONTROL`` bit 2        Reserved, reads 0, ignores   ``LIMIT3``, read and write
                         writes
Reset value of bit 2     0                            0, by ``rst_n``
ACK with bit 2 at 1      Not applicable               At most three SACK blocks,
                                                      ``count`` = min(*n*, 3),
                                                      ``ack_data[319:256]`` = 0
With bit 2 at 0          Not applicable               Exactly as the base,
                                                      cycle for cycle
``CONTROL`` bit 1        Reserved, reads 0, ignores   Reserved, reads 0, ignores
                         writes                       writes
Views                    ``build/flow/views``         ``build/limit3/flow/views``
======================== ============================ ==========================

No revision has both ``DSACK_ENABLE`` and ``LIMIT3``. Software tells the
three revisions apart by writing 1 to bits 1 and 2 of ``CONTROL`` and reading
them back. Bit 1 reads 1 only in the D-SACK revision, and bit 2 only in the
limit revision. A write to ``LIMIT3`` takes effect between two ranges, which
the host cannot choose.

The limit revision is the base revision's final database changed in metal
only (section 10). In run R24 the change wired up 23 spare gates of the
modules (nine NAND2x1, seven INVx1, four NOR2x1, two AOI22x1 and one BUFx4)
and one spare flip-flop, ``spare_SDFHx1_9``, which became
``control.limit3$_SDFFE_PN0P_``. The change stitches the run of spares of
chain 3 again with that flip-flop first, so the chain keeps its length and
members. No cell was added, removed, moved or resized, fill included, and
the ECO changed 54 nets.

The ECO stage runs in rounds. A round that leaves an input pin of a changed
net over the 304 ps slew target on the extraction lists it, and the next
round makes the change again from the base with that pin behind the free
spare BUFx4 nearest its driver, for at most three rounds. R24's layout
passed in one round. R25's layout took two, since the new register's scan
input, about 130 um from its size 1 driver, read 315.8 ps in the first. The
figures of the ECO stage's extraction are given below (R24).

=========================== =========== ==========
Paths                       Setup at SS Hold at FF
=========================== =========== ==========
Through the change          +274.7 ps   +34.5 ps
Whole block                 +182.8 ps   +6.6 ps
Whole block, base revision  +182.8 ps   +10.1 ps
=========================== =========== ==========

The block's worst hold is the path from ``pipeline.wb_first[1]`` to
``pipeline.rb_first[1]``. The layers whose shapes differ from the base's are
M1 to M7 and V1 to V6, on 55 nets of the final DEF (R24). The layers above
M7 and every supply shape are unchanged. Sign-off's frozen check of the
limit revision passed in R24.

The chip top can therefore exchange any revision for another without a
change to its floorplan or its clock tree.

10 Spare cells for metal-only changes
=====================================

The base revision carries spare cells over the whole block, so that a later
change can be made in metal only (design plan, sections 9.6 and 9.7). The
spares of run R24's base are given below, 734 cells in all with their tie
cells (own check ``make spare-check``).

============== ===== =========================================================
Spares         Count Content
============== ===== =========================================================
Modules        43    Small gates (NAND2x1, NOR2x1, AOI22x1, OAI22x1, XNOR2x1,
                     AO22x1, INVx1, BUFx2 and BUFx4), inputs tied low
Scan flops     66    ``SDFHx1`` on the 37 clock branches that drive flip-flops,
                     at the ends of the chains (section 6)
============== ===== =========================================================

Every logic cell lies within 22 um, Manhattan, of a module. In the base of
run R24 the farthest lies 21.17 um from its nearest module. Every spare's
name begins with ``spare_``. The spare gates and their tie cells are
dont_touch. The spare flip-flops are not, because the clock tree builder
stops at a dont_touch sink.

A metal-only change adds, removes, moves and resizes no cell, fill included,
so the clock tree, the pins and the outline stay as they are. It needs new
masks only for the metal and via layers that its wires use. The limit change
of section 9 needed thirteen in run R24, M1 to M7 and V1 to V6, against
eleven in R18, because the router's wires for the changed nets climbed to
M7. Since nothing can be resized, such a change only has the timing that its
wires and the spares give, and its ECO stage fails if the extraction misses
a floor (section 5.4).

11 Checks at the chip top
=========================

The following checks fall to the chip top, since the block alone cannot make
them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - What the top verifies
   * - Hold, flat
     - Hold at FF in both modes with the block's netlist and SPEF in place.
       The block keeps at least 6 ps of hold slack (+10.1 ps in the base
       and the D-SACK revision and +6.6 ps in the limit revision, R24),
       because a top loses 4 to 6 ps against the block alone.
   * - Clock balance
     - The ``clk`` and ``reg_clk`` pins are reached earlier than the top's
       registers by the block's insertion delay (section 5.1), and the port
       paths meet the budgets of section 5.2 at every corner.
   * - Clocks
     - ``clk`` at no more than 850 MHz, or 1 GHz for a base device of the
       1 GHz grade, and ``reg_clk`` at no more than 100 MHz, with ``clk``
       at least 2.5 times as fast as ``reg_clk`` (250 MHz at 100 MHz,
       design plan, section 7). Both declared asynchronous to each other,
       both running while their resets are low, and both at 10 ns in
       shift. ``CLK_PERIOD_PS`` set to the grade's
       period before ``sack_func.sdc`` is read.
   * - Resets
     - ``rst_n`` low for at least 4 ``clk`` cycles and ``reg_rst_n`` for at
       least 4 ``reg_clk`` cycles. The block synchronises the release itself,
       so the top adds no synchroniser. Both resets stay released in shift.
   * - Register port
     - The host is clocked by ``reg_clk`` and keeps the four-phase handshake
       of the interface specification, section 2.4. Request, write enable,
       address and data stay stable until ``reg_ack`` rises, and the next
       request waits until ``reg_ack`` has fallen. A bridge from another
       clock keeps the same protocol on ``reg_clk``. A write to ``COMMAND``
       is acknowledged only after the command has left the pipeline, so it
       waits for any ``ack_ready`` backpressure, which a host timeout must
       allow.
   * - Scan
     - All nine chains connected, chain 8 on ``reg_clk``, with the inversion
       of section 6. ``test_mode``, ``scan_en`` and ``scan_in`` held low in
       functional operation.
   * - Supply
     - Every M9 strap of ``VDD`` and ``VSS`` joined, and the drop from the
       bumps to the block's pins within the remainder of section 7.
   * - Routing
     - Nothing routed over the block on M1 to M9, and the signal pins reached
       at the die edge on M4 and M5.
   * - Layout
     - The register file cell is empty in the block's GDS. The block's
       sign-off DRC ran in R24 on draws of 50 of the die's 247 windows of
       every revision, so the chip DRC is the first to cover all of it.

12 The 768-segment part
=======================

``sack_768`` is the block with a 768-segment window (interface
specification, section 4.6). It has the base revision's ports, clocks,
modes, port budgets, register map, resets, scan chains and pin edges, and is
an 850 MHz part with no D-SACK or limit revision and no 1 GHz grade. It has
17 register files, 12 bitmap banks and the five context memories, on its
own outline. ``make views-768`` builds it in ``build/768/flow`` and writes
the same set of views as section 2 into ``build/768/flow/views``, with the
same names and the same Liberty library names. The GDS holds an empty cell
``fakeregfile_128x64`` for its 17 instances.

The differences from the base are listed below. Every figure is that of run
R24.

====================== ==================================== ==========================================
Item                   Base                                 ``sack_768``
====================== ==================================== ==========================================
Window, bitmap banks   1,024 segments, 16 banks             768 segments, 12 banks
Register files         21                                   17
Die                    121.500 x 182.250 um (22,143.4 um2)  111.186 x 166.860 um (18,552.5 um2)
Core                   117.180 x 177.930 um                 106.866 x 162.540 um
Utilisation            48.36 % synthesised                  48.53 % synthesised
West pins, M4          y = 178.044 to 9.996 um, 0.432 um    y = 162.684 to 13.308 um, 0.384 um
North pins, M5         x = 4.188 to 47.964 um, 0.576 um     x = 4.188 to 37.020 um, 0.432 um
South pins, M5         x = 4.188 to 117.276 um, 5.952 um    x = 4.188 to 106.332 um, 5.376 um
M9 straps, each net    11, 10.8 um pitch                    10, 10.8 um pitch, y = 2.151 to 164.709 um
Setup at SS, hold      +182.8 ps, +10.1 ps                  +29.4 ps, +10.2 ps
Clock tree at SS       288.7 ps, skew 58.0 ps               296.6 ps, skew 53.2 ps
Power on the workload  119.05 mW at TT                      101.14 mW at TT
Static drop at TT      1.42 % (9.91 mV)                     1.33 % (9.33 mV)
====================== ==================================== ==========================================

The pins of each edge keep the base's order and spacing rule (section 3.2)
and move with the smaller outline. The first M9 straps of ``VSS`` and ``VDD``
lie at x = 5.36 and 8.96 um, as in the base. The part's worst hold, +10.2 ps
at FF in both modes (R24), is the base's path from ``pipeline.ag_base[4]`` to
the context 0 register file. At SS and TT its worst shift hold is the path
from ``scan_in[3]`` to ``pipeline.fm_aged_right[22]`` (+14.2 ps at SS), held
to the input budget's minimum delay of 0, which the top must keep. The setup
margin of +29.4 ps, from the context 1 to the context 2 register file, rests
like the base's on the register file's typical-only timing model.

A host that serves both parts must not assume the base's window. A range up
to 1,024 segments above *A* that the base accepts can lie beyond the part's
window and then counts in counter 2 (interface specification, section 4.6).

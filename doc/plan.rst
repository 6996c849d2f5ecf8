=========================
Flagfish-SACK design plan
=========================

1 Design
========

Flagfish-SACK is the selective-acknowledgment scoreboard of one 400GbE
analyzer port, and the test instrument carries eight of them. It sits between
the port's packet parser, which hands it receive ranges, and the transmit
generator, which takes one ACK for every range. For each of 128 connections it
keeps a 1,024-segment receive window in 16 bitmap banks and its acknowledgment,
SACK list and counters in five context memories. All 21 memories are 1R1W
128 x 64 macros on the core clock. The block is one flat level, ``sack``, in
ASAP7. It takes one range every cycle at 850 MHz, back-to-back ranges on one
connection included, which is 850 million ranges per second against the
595 million minimum-size frames per second of a 400GbE port. Each ACK leaves
8 cycles after its range. A second speed grade sorts the same die at 1 GHz,
which gives 1,000 million ranges per second with the same latency of 8 cycles.

2 Targets
=========

The block is built to the targets below at each of its two speed grades.
Each is measured either by the sign-off command, whose check is named, or by
one of the project's own scripts.

================== ================================== ============================== ====================================
Target             850 MHz grade                      1 GHz grade                    Measured by
================== ================================== ============================== ====================================
Core clock         ``clk`` 1.176 ns (850 MHz) at SS,  ``clk`` 1.0 ns (1 GHz) at the  Sign-off, ``corners`` and ``slack``
                   0.63 V, 100 C, hold also at FF     same corners
Register clock     ``reg_clk`` 10 ns, asynchronous    Same                           Sign-off, ``sdc`` and ``crossings``
                   to ``clk``
Scan shift         Both clocks at 10 ns in mode       Same                           Sign-off, ``slack``
                   ``shift``
Uncertainty        Setup 35 ps, hold 8 ps             Same                           Sign-off, ``sdc``
Port budgets       Range input 470 ps, ACK output     Same                           Sign-off, ``sdc``, ``slack`` and
                   590 ps, register port 5 ns                                        ``clocks``
Modes              ``func`` and ``shift``, full scan  Same                           Sign-off, ``slack`` in both modes.
                   and clock gating                                                  Own scan shift simulation and chain
                                                                                     count
Throughput         One range per cycle, 850 million   One range per cycle, 1,000     Sign-off, ``goals`` (workload run)
                   per second                         million per second
Latency            At most 12 cycles, 8 by design     Same                           Sign-off, ``goals`` (workload run)
Outline            1.5 times as tall as wide, 48 %    Same die                       Own floorplan check in CI
                   utilisation of the frozen netlist
                   (section 9.1), range and ACK pins
                   west, register port north
Layers             Signals on M1 to M7, power on M8   Same                           Sign-off, ``routing``. Own floorplan
                   and M9                                                            check
Static IR drop     At most 3 % per rail, 1.5 mW per   At most 3 % per rail, 1.8 mW   Sign-off, ``ir``
                   macro at full load (estimate)      per macro (estimate)
Vt mix             SLVT at most 32 % of cells         Same                           Own script
Clock tree         Insertion delay at most 350 ps,    Same                           Own script
                   skew at most 80 ps
Idle power         Standard-cell power with no ranges Same                           Own script
                   at most 15 % of full load
Spare cells        A spare module within 22 um of     Same                           Own spare check
                   every logic cell, a spare flop on
                   every clock branch
================== ================================== ============================== ====================================

Both grades are signed off on the same final database, the 850 MHz grade with
the configuration ``signoff/sack.toml`` and the 1 GHz grade with
``signoff/sack_1ghz.toml``. The 1 GHz grade is the base revision's only, and
the D-SACK and limit revisions are 850 MHz parts. The port budgets are the parser's and the
transmit generator's own delays, so they do not shrink with the period. The
latency stays exactly 8 cycles at 1 GHz, because the generator's timing model
assumes a fixed latency. The 1.8 mW per macro is the 1.5 mW estimate scaled
with the clock and rounded up.

3 Function
==========

The function is defined in the Flagfish-SACK interface specification,
section 4. The pipeline gives exactly that result for every range and command,
whatever the timing and backpressure.

Inside the block the window of a connection is a row of 16 words of 64 bits.
Segment *s* is bit *s* mod 64 of word floor(*s* / 64) mod 16, and word *k* is
kept in bitmap bank *k*. The bits of the base word below *A* are set as if
received. The base word therefore reads as full once the rest of it has
arrived, and the acknowledgment is the first zero of the row, counted
circularly from bit 0 of the base word. SACK block edges are stored as 11-bit
values (section 5).

4 Pipeline
==========

4.1 Slots
---------

Every slot passes through every stage, whatever its kind. The four kinds are
listed below with their code in the IN-stage register.

============== ==== ================================== ====================
Kind           Code Source                             Result
============== ==== ================================== ====================
RANGE          0    Range stream                       ACK
MALFORMED      1    Range stream, length 0 or above 64 ACK
INITIALISE     2    ``COMMAND`` code 1, reset sweep    Completion
READ           3    ``COMMAND`` code 2                 Completion
============== ==== ================================== ====================

A MALFORMED or READ slot is processed as a range with an empty mask. It writes
back its row, cleared of the words already passed, and its context, which is
harmless. The IN stage gives the sweep priority over ranges. A register
command enters behind the ranges that the input buffer holds on the edge at
which it is raised, and ahead of every range taken after that edge. The IN
stage counts those ranges when the command arrives and counts them down as
they leave, so a command still costs one slot at the full range rate.

4.2 Stages
----------

The stages are listed below with the cycle, counted from the input transfer
edge, in which each one works. A stage register is named after the stage that
loads it.

===== ===== ===============================================================
Stage Cycle Work
===== ===== ===============================================================
IN    0     Two-entry input register, needed because ``rng_ready`` is
            registered. Slot select
RD    1     Kind, start and end word and bit, masks of the low and high
            word (64 bits each, with their banks one-hot). Same-connection
            compare against the slots in MG, WB, RB and AG, registered as
            selects. Read of the bitmap banks and context 0
MG    2     In each of 16 bank slices, word from the MG register or the
            bank, clear of the passed words, OR of the mask where the mask
            word is inside the window, bank write. The MG register takes the
            1,024-bit row and the window base word *Wb*
WB    3     Each slice reduces its word of the MG register. A circular word
            search from the base bank gives *A'*
RB    4     Run-boundary search gives the new block. Read of context 1 to 4
AG    5     List ageing on 11-bit edges, compaction to four blocks,
            duplicate and beyond-window counts, counters. Write of
            context 0 to 4
FMT   6     Edges expanded to 32 bits against *A'*, ACK assembled and pushed
            into the two-entry output buffer. ``ack_valid`` rises in cycle 7
===== ===== ===============================================================

In WB each slice gives a full flag and three reductions, each from its own
start. The first zero from bit 0 is used in the base word, the first zero at or
after the end bit in the end word, and the last zero below the start bit in the
start word. *A'* is 64 (*Wb* + *i*) plus the first zero of word *i*, where *i*
counts circularly from the base bank to the first word that is not full. If all
16 words are full, *A'* is 64 (*Wb* + 16). The search needs no exact *A*,
because every bit below it is set.

In RB the left edge is found by searching down from the start bank and the
right edge by searching up from the end bank, capped at the window top
*T* = 64 *Wb* + 1,024. The new block is valid when *S* lies above *A'* and
below *T*.

4.3 Forwarding
--------------

A macro read issued in one stage returns its data in the next. A read and a
write of one address on the same edge return the old data, which the design
never relies on. Every field is therefore taken from the youngest slot of the
same connection still in flight, or else from memory. The sources are listed
below by how far that slot is ahead. Context 1 to 4 hold the list, the block
count and the counters.

==================== ====== ====================== ================= ==========
Field                Read,  One slot ahead         Two to four       Further
                     write                         slots ahead
==================== ====== ====================== ================= ==========
Bitmap row           RD, MG MG register            Bank              Bank
Context 0 (*A*, *R*) RD, AG Full-flag prefix of    WB, RB, AG        Context 0
                            the MG register        register
*A* for the counts   RD, AG AG register            WB, RB, AG        Context 0
                                                   register
Context 1 to 4       RB, AG AG register            Memory            Memory
==================== ====== ====================== ================= ==========

A same-connection match counts only a valid slot, of any kind, since every kind
writes.

4.4 One-cycle loops
-------------------

Three loops must close in one cycle, because the slot directly behind needs the
result.

* The merge loop runs from the MG register through the row select in each
  slice, the clear of passed words and the OR with the mask, back into the MG
  register. The select is registered in RD and fanned out to 1,024 bit
  slices.
* The window-edge loop runs from the MG register through a full flag per word,
  the 16-word prefix from the base bank of the slot ahead, and the broadcast
  of the passed words and the window top, back into the merge.
* The acknowledgment and list loop runs from the AG register, which holds
  *A'*, the list and the counters of the slot ahead, through ageing, counting
  and the counters, back into the AG register.

4.5 Lazy retirement
-------------------

Words are retired in the merge rather than by a separate write. Each stored
row carries a retire point *R*, the window base word used at its last merge.
The invariant is that a stored row holds exactly the window whose base word is
*R*, with the bits below *A* set. The base word of *A* lies from *R* to
*R* + 16, and the words from *R* up to it are full and not yet cleared.

Every merge first clears every word that the slots ahead have passed, then ORs
its mask, and the new retire point travels with the MG register. Where the slot
ahead is directly ahead, word *k* is passed when every word from its base bank
up to bank *k*, circularly, is full. Otherwise word *k* is passed when
(*k* - *R*) mod 16 is less than *Wb*\ (*A*) - *R*, with *A* and *R* from the
youngest slot two to four ahead or from context 0. That difference is 0 to 16.

A mask word is inside the window under the same two cases. Directly behind a
slot with *q* = word - *Wb* of that slot, it is inside when *q* is 0 to 15 and
word *k* is not passed, or when *q* is 16 to 31 and word *k* is passed.
Otherwise it is inside when word - *Wb*\ (*A*) is 0 to 15.

4.6 Initialisation and the reset sweep
--------------------------------------

An INITIALISE slot carries its base in the ``first`` field. In MG its row
source is forced to zero, every word is cleared, its mask is the bits of the
base word below the base, and *Wb* is the base divided by 64. The search in WB
then gives *A'* equal to the base, and the slot behind takes its window from
it. In AG the slot writes the base, an empty list and zero counters.

After the core reset, the reset sweep injects 128 INITIALISE slots with base 0
at IN, one for each connection. The memories therefore need no extra write
path. The sweep ends after about 140 cycles, and ``STATUS.READY`` then rises.

4.7 Stall
---------

The global stall is the registered full flag of the two-entry output buffer.
It stops every stage through its clock gate and every macro through its
clocks, so a stall is equivalent to a stopped clock. The input register stops
too, and ``rng_ready`` falls once it is full.

4.8 D-SACK readiness
--------------------

A later revision adds D-SACK reporting (RFC 2883) under
``CONTROL.DSACK_ENABLE``. The design is prepared for it. The new block is
carried from RB to FMT with 32-bit edges and inserted into the ACK apart from
the stored list, whose 11-bit edges cannot express a range below *A*. In RB,
*S*, *S* + *L* and the exact *A* before the range (forwarded from a slot still
in flight where there is one) already exist for the segment counts, and a
range wholly below *A* is one whose duplicate count equals its length. The
finished count arrives late in RB, so the revision takes the condition from
the compare inside the segment count instead (the range's start is below *A*
by at most 2^31, and *A* lies at least the length above it). It then needs a
64-bit select on the new-block inputs of the AG register, an OR on the
new-block valid bit at the FMT register's input, and a flag that keeps the
D-SACK block out of the stored list. The flag takes one flip-flop in
the AG register and one in the FMT register, the ACK bit one in each
output-buffer entry, and the enable bit one more. That is five flip-flops and
about 90 gates, against the four flip-flops and about 130 gates first
estimated.

5 Memories
==========

All 21 macros are ``fakeregfile_128x64``, addressed by the connection and
written with every mask bit set. They are assigned as follows.

================== ===== ========================================= ==== ===== =====
Macros             Count Contents                                  Bits Read  Write
================== ===== ========================================= ==== ===== =====
Bitmap bank 0..15  16    Word *k*, segments 64 *k* to 64 *k* + 63  64   RD    MG
                         modulo 1,024
Context 0          1     *A* (32 bits), *R* (26 bits)              58   RD    AG
Context 1          1     Block count (3 bits), blocks 0 and 1      47   RB    AG
Context 2          1     Blocks 2 and 3                            44   RB    AG
Context 3          1     Counters 0 and 1                          64   RB    AG
Context 4          1     Counters 2 and 3                          64   RB    AG
================== ===== ========================================= ==== ===== =====

A block edge is stored as its low 11 bits, and this is exact. Every stored edge
lies in [*A*, *A* + 1,024], because a kept block lies above *A* and its right
edge is at most the window top at which it was found, which is at most
*A* + 1,024. An edge *e* is therefore recovered as *A* + ((*e* - *A*) mod
2,048), and FMT does this against *A'*. Ageing keeps a block when
(*l* - *A'*) mod 2,048 lies strictly between 0 and 1,024, and does not keep
it when the block is inside the new block.

6 Clocks and resets
===================

6.1 Clocks
----------

``clk`` enters on the west edge and ``reg_clk`` on the north edge, and the two
are asynchronous. Each pipeline stage and each group of bank slices has its own
clock gate (``ICGx1_ASAP7_75t_R``), enabled by stage valid and not stall, with
``scan_en`` on its test enable. Only data registers sit behind these gates.
The valid bits and other control state, which need the synchronous reset, are
on the ungated clock with an enable. Each macro has gated read and
write clocks, which follow the read and write enables and stop on a stall, so
read data holds through a stall. An idle port thus stops almost every
register. The gates sit near the root of each branch, because the idle power
target competes with the insertion delay limit.

6.2 Resets
----------

Each reset asserts asynchronously and is released through a two-flop
synchroniser in its own domain. In test mode the synchroniser output is the
reset pin itself. The ASAP7 scan flip-flop has no reset pin, so every other
flip-flop with a reset is reset synchronously from its domain's synchroniser
output. Data registers that a valid bit qualifies have no reset. The
handshake outputs ``rng_ready``, ``ack_valid`` and ``reg_ack`` are also ANDed
with that output, so they fall as soon as the reset asserts.

The minimum low times are those of the interface specification, section 6.1,
and they are long enough for the following reasons.

* ``rst_n`` clears every core register at the first or second clock edge,
  because every clock gate is open during reset and its latch takes the new
  enable while the clock is low. The other cycles are margin.
  The sweep that follows holds both ports for about 140 core cycles (165 ns,
  16 ``reg_clk`` cycles). A register request whose acknowledge was already on
  its way thus completes, and its request falls, before the core can take a
  request again.
* ``reg_rst_n`` clears the request to the core at its first edge. The core
  then sees the request low for at least 4 ``reg_clk`` cycles (40 ns,
  34 core cycles), far longer than its two-flop synchroniser needs, so a
  withdrawal is never missed.

7 Register crossing
===================

The register port runs on ``reg_clk`` and every register lives in the core
domain. The signals that cross between the clocks are listed below with their
scheme.

=============== ========== ====================================================
Signal          Direction  Scheme
=============== ========== ====================================================
Request         To core    Two-flop synchroniser
Payload         To core    Write enable, address and write data held stable
                           while the request is high, loaded whenever the
                           accept holds apart from its reset term, no reset
Acknowledge     To port    Two-flop synchroniser
Read data       To port    Held stable while the acknowledge is high
Resets          In         ``rst_n`` and ``reg_rst_n`` each through a reset
                           synchroniser in its own domain
=============== ========== ====================================================

On the ``reg_clk`` side, a request is accepted when the port is idle, the
registered ``reg_req`` is high and the synchronised acknowledge is low. The
payload flip-flops load on that edge, and the request to the core rises. The
payload clock gate leaves out the reset term of the accept, because the
asynchronous reset can reach the gate latch and the request flip-flop on
different sides of one edge. The payload therefore loads on every edge on
which the request rises. When the synchronised acknowledge rises, the read
data is captured, ``reg_ack`` rises and the request to the core falls.
``reg_ack`` falls once ``reg_req`` and the synchronised acknowledge are both
low.

On the core side, an idle controller takes the payload when the synchronised
request is high and the sweep has ended. A plain read or write is served at
once. A write to ``COMMAND`` issues a slot and waits for its completion. The
acknowledge rises only if the request has stayed high since the command was
taken. Otherwise the completion is discarded and the controller goes idle. The
acknowledge falls with the synchronised request. No new request is taken while
a command is in the pipeline.

A register reset therefore never lets an old command acknowledge the next
request. Outside a register reset the payload flip-flops change only on the
edge at which the request rises. While ``reg_rst_n`` holds the request low,
the gate also opens on the edge after the host has lowered ``reg_req``, so
the payload can change one ``reg_clk`` period after a withdrawn request fell.
The core can still take that request up to the second ``clk`` edge after the
last one at which its synchroniser saw the request high. The core therefore
takes one whole request when two ``clk`` periods, the crossing's delay of at
most 1.176 ns and an allowance of 350 ps fit in one ``reg_clk`` period. The
allowance covers the skew of both trees (at most 80 ps each) and the hold of
the core's flip-flops. At 10 ns that holds for a ``clk`` period up to
4.24 ns. The interface specification requires ``clk`` to run at least 2.5
times as fast as ``reg_clk`` (4.0 ns), which leaves 0.47 ns to spare.

The proof ``reset_payload`` (Scoreboard test vectors, section 6) lets the
reset reach the gate latch and the request flip-flop on either side of the
edge at which it asserts, with at least two ``clk`` edges in every
``reg_clk`` period and no delays. It shows that the core takes only the
payload of the request that it sees, and it fails with one edge in a period,
where the core takes a withdrawn write with the data that the host presents
after lowering ``reg_req``.

8 Scan
======

Every flip-flop is scanned except those of the reset synchronisers. There are
eight core chains, balanced by length, and one ``reg_clk`` chain, so no chain
crosses between the clocks. Chains are stitched by location after global
placement. The ASAP7 scan flip-flop has only an inverted output, so the chains
invert. Each scan output is gated by ``test_mode`` and is low in ``func``. In
``shift`` both clocks run at 10 ns, ``scan_en`` opens every clock gate and
``test_mode`` takes the resets from the pins. The flow inserts the chains,
and the RTL ties the scan outputs low.

The chains are ordered again once the clock tree is built and before hold
repair (``flow/scripts/scan_order.tcl``). Stitched by location, neighbours in
a chain sat on different clock leaves on most links, and each such link paid
for the skew between the two leaves with hold buffers. A leaf here is the net
that drives a register's clock pin, below the tree builder's last buffer. The
clock's leaves are taken west to east by their centre and cut into the eight
core chains, so that each chain takes whole leaves except where a cut falls.
Within a chain the part of each leaf is one piece, the pieces run up the west
half and down the east half, and each piece is walked from the flop nearest
the end of the last. Each chain keeps its length, so the core chains stay
within one flop of each other, and each keeps its spare flops at its end in
their old order, where the D-SACK ECO finds them. A synchroniser's second
stage stays behind its first. The first flop takes the port buffer's net, and
the scan output gate moves to the new last flop where it changed. The table
below gives the links between neighbours that share a leaf, before and after
(run R24).

================ ======== ======== ============== =============
Configuration    Leaves   Links    Shared before  Shared after
================ ======== ======== ============== =============
``sack``         497      4,064    1,640          3,500
``sack_768``     432      3,673    1,474          3,178
================ ======== ======== ============== =============

The chain list that the scan shift simulation and the revisions read is the
clock tree stage's (``4_1_cts.chains``). Hold is repaired in one session on
the functional constraints with ``scan_en`` and ``test_mode`` left free and
the scan inputs timed, which holds the hold paths of both modes. Every stage
from the clock tree on also times ``func`` and ``shift`` with their own
constraints, each corner in a session of its own as sign-off does
(``check_modes`` in ``flow/scripts/route_common.tcl``), and each ECO stage
fails below 6 ps of hold in either mode on its extraction. Section 15.6 gives
the reasons and the hold buffers that this saved.

``scan_en`` reaches about 4,000 pins (every scan flop and clock gate) and
``test_mode`` about a dozen. Both are held constant in each mode, so only slew
and capacitance bind them. Their buffer trees are built once the clock gates
have been cloned, before the clock tree (``flow/scripts/test_tree.tcl``). The
flops of a chain segment (at most 16 consecutive flops, within 20 um) share
a BUFx4f, and the clock gates are grouped by place at most 12 within 30 um.
Those buffers are grouped again by ten, with a BUFx8 for each group, until at
most eight remain for a BUFx12f beside the port. Left to repair, the scan
enable had been a chain of long nets with up to ten clock gates each, one of
which reached 321 ps of slew at SS against the 320 ps limit.

9 Floorplan
===========

9.1 Outline
-----------

The die is 1.5 times as tall as it is wide, and a margin of 2.16 um between
core and die on each side holds the pins. The core area is the cell and macro
area divided by 0.48. A core of width *w* is then 1.5 *w* + 2.16 um tall, so
*w* solves *w* (1.5 *w* + 2.16 um) = area. The width is rounded up to the
0.054 um site and the height, 1.5 (*w* + 4.32 um) - 4.32 um, up to the 0.27 um
row, which raises the die's ratio by less than 0.003. The outline is derived
from the frozen netlist, the synthesis of the RTL at its freeze
(``flow/scripts/floorplan.tcl``, runs R15 and R16), as the following table
shows.

================================ =================================
Item                             Figure
================================ =================================
Standard cells, synthesised      33,585 cells, 4,015.9 um2
Macros, 21 x 8.36 x 33.6 um      5,898.8 um2
Core area, sum / 0.48            20,655.6 um2
Core width *w*, to the site      116.640 um
Core height, to the row          177.120 um
Die, core and margins            120.960 x 181.440 um, 21,947 um2
================================ =================================

The specification caps the die at 22,170 um2. Where the rule's die would
exceed the cap, the core is the widest on the site grid whose die stays
within it, with its height from the same rule. The netlist of release 1.9,
restructured for the 1 GHz grade (section 14), has 4,184.3 um2 of cells,
which at 48 % would give a core of 117.666 x 178.740 um and a die of
121.986 x 183.060 um (22,331 um2). Its core is therefore 117.180 x 177.930 um
and its die 121.500 x 182.250 um (22,143.4 um2, ratio 1.5000) in run R24,
with 48.36 % of the core taken by the synthesised cells and the macros, or
208.5 um2 a point. One site wider, the die would be 121.554 x 182.520 um
(22,186 um2). The 768-segment part follows the same rule from its own
netlist, and the specification's cap binds there too (section 13.3).

The first outline had been worked out from an estimate of 6,000 um2 of cells,
which gave a core of 128.6 x 192.8 um. The specification plans about 50,000
placed cells. At the window's maximum of 1,024 segments the RTL places about
39,400 (39,438 in run R15 and 39,495 in run R16, with the scan, clock and
test trees, repair buffers and spares), so the planned size is corrected to that figure. The
design is not padded to reach the first plan, and nothing is cut from it.

9.2 Placement
-------------

From west to east the core holds the I/O and control band, the context column
and the bitmap block. Every macro stands upright, because its pins lie on M4
along one long edge, and has a 2 um halo. Macros in one column abut.

* The band holds the input register, the slot select and hazard control, the
  word searches, the formatter and the output buffer, beside the west pins.
  Its width follows from its cells at about 58 % local density, about 43 to
  50 um.
* The context column holds the five context macros, 168 um tall, with their
  pins facing west.
* The bitmap block holds the 16 banks in four columns of four. Each pair of
  columns faces a common channel of about 12 um with its pin edges, and the
  channel holds the eight slices of the pair, each beside its bank's pins.
  Only the selects, the mask and the window-edge signals are broadcast, and
  only the per-word reductions are gathered.
* List ageing and the counters sit in strips above and below the bitmap
  block, about 27 um each.

In run R24 the five macro columns, the two channels and the halos take the
east 69.5 um of the core, from x = 49.84 um, which leaves 47.7 um for the
band.

The D-SACK revision of section 4.8 changes logic between the RB and AG
acknowledgment registers and the forwarding flop, which lie in the band near
the west pins. Its five new flip-flops sit on five different clocks: the AG
and FMT stage gates, the gates of the two output buffer rows (``ack_data``
and ``skid_data``) and the control registers' clock. The flow places spares
after global placement. A pair of spare scan flops sits beside one register
of each of those clocks (``ag_new_valid``, ``fm_new_valid``,
``ack_data[6]``, ``skid_data[6]`` and ``control.enable``) and shares its
clock net, so the tree puts it on that register's leaf. The 64 small gates
(NAND2, NOR2, AOI22, OAI22, XNOR2 and inverters) sit among the 65 RB and AG
flops. Spare gates and tie cells are dont_touch. The spare flops are stitched
at the ends of their chains, where each drives only other spares and the
gated scan output, which keeps it out of the functional logic that
equivalence compares. Two spares placed ahead of working flops were left
undecided by that proof in run R11. The revision's new flops then take the
spare flops' clock leaves and chain positions, and its gates are new cells
placed in the free area around them; the spare gates are not used. Where a
chain ends on spares of two clocks, the ECO stitches them again with the used
spares first, so that no unused spare drives a working flop's scan input.
``scripts/eco_room.tcl`` reports that area and the spares for a database.

The following table gives the room at the final database of run R11 (eight
spare flops on the AG gate) and of run R12 (a pair on each of five clocks),
from ``scripts/eco_room.tcl``.

==================================== ========== =================
Item                                 R11 final  R12 final
==================================== ========== =================
Window around the 65 flops           20 x 20 um 20 x 20 um
Row area in the window               400 um2    400 um2
Cell area in the window              248 um2    249 um2
Free area in the window              153 um2    151 um2
Spare cells, ties included           82         89
Pins on the spare flops' clock nets  11 and 15  8, 10, 11, 14, 15
==================================== ========== =================

Every spare flop shares a leaf with at most 15 pins, against the 50 that a
leaf may take.

The revision's RTL logic is about 100 gates and five flip-flops. The ECO
maps it from the base netlist's registers (``eco/dsack/delta.sv``), which
adds the subtraction of the segment count. In run R16 it added 354 cells
(the delta's 321, 29 inverters for true register outputs, three cells
copied from ``CONTROL.ENABLE``'s D cone and the inverter that drives
``ack_data[7]``), removed that port's tie cell and removed the wires of 640
nets to route them again. Sign-off counts 359 cells added (the 354 and the
five renamed spares, whose old names it counts among 6 cells removed), none
moved or resized, which is 359 of the 500 instances allowed, and 1,256 nets
rerouted: the router also changed wires of nets that the ECO did not touch.
The delta cells that drive a register's D pin are placed at that register.
The worst setup paths of the revision in R16, +30.8 to +38.4 ps at SS, end
at ``pipeline.ag_beyond`` and, through those cells, at
``pipeline.ag_new_left``.

9.3 Pins
--------

The range and ACK ports sit on the west edge on M4, in the bit order of the
formatter, with ``clk`` and ``rst_n`` near the middle. These 390 pins are
about 0.5 um apart. The register port, with ``reg_clk`` and ``reg_rst_n``, is on
the north edge, and the scan ports are on the south edge.

9.4 Clock routing rule
----------------------

Each clock tree has trunk nets, whose loads are all tree cells (buffers,
inverters and clock gates), and leaf nets, which reach the registers and
the macros. The following table gives their routed length by layer in run
R15, whose tree the current flow builds again unchanged.

=========== ===== ====== ====== ======= ======= ====== ======
Nets        Count M2 um  M3 um  M4 um   M5 um   M6 um  M7 um
=========== ===== ====== ====== ======= ======= ====== ======
Trunk       403   110    189    1,528   1,920   175    14
Leaf        504   2,693  3,182  239     7       0      0
=========== ===== ====== ====== ======= ======= ====== ======

The trunk carries 88 % of its length on M4 and M5, where it runs beside
signal wires for tens of microns, and the leaf nets carry 96 % of theirs on
M2 and M3 among the register pins. No clock net runs on M1, and its M2 and
M3 wires on a trunk net are the drops to its pins. The clock tree stage
therefore creates the rule ``CLOCK_TRUNK``, twice the default spacing on M4
to M7 and the default width and spacing on M1 to M3, and sets it on every
trunk net (399 in the current tree). Leaf nets keep the default rule.

The tree builder's own rule doubled the spacing on every layer of 302 trunk
nets. Each of those nets drops to M1 pins beside the supply rails, and read
back from the routed base database the router counted 818 spacing
violations at those drops (257 on M1, 558 on M2 and 3 on M3), although the
route had ended clean. An ECO that routes again has to repair all of them
first. ``make route-readback`` runs that first router pass on the final
database of each revision, and must count none.

9.5 Global route estimates
--------------------------

Global route repair times the nets on the platform's wire resistance and
capacitance for each layer. Against the extraction of the routed layout the
capacitance was low on the upper layers, where the long nets run. The
following table fits each layer's capacitance, coupling included, and
resistance to the extraction of 7,021 signal nets of at least 20 um in run
R15 (``scripts/layer_rc_fit.py``).

===== ========== ========== ========= ========== ========= ==========
Layer Routed um  Platform   Fitted    Platform   Fitted    Flow
                 fF/um      fF/um     ohm/um     ohm/um
===== ========== ========== ========= ========== ========= ==========
M2    34,294     0.185      0.187     46.2       29.7      fitted C
M3    102,157    0.154      0.169     36.3       31.3      fitted C
M4    50,293     0.189      0.214     20.3       18.0      fitted C
M5    92,736     0.172      0.186     19.3       19.0      fitted C
M6    79,173     0.176      0.220     11.9       11.9      fitted C
M7    38,042     0.147      0.198     12.5       12.5      fitted C
===== ========== ========== ========= ========== ========= ==========

The fit is 2 % to 35 % above the platform's capacitance, most on M6 and M7.
The vias fit within 5 % of the platform's resistance. The flow therefore sets
the fitted capacitance on M2 to M7 and keeps the platform's resistance, which
equals the fit on M4 to M7 and is above it on M2 and M3. The placement and
clock tree stages keep their own wire estimates. On the 50 nets of R15 with
the most extracted slew, the estimate missed the extracted slew by 41.9 ps
on average (90.1 ps at worst) with the platform's capacitance, and by 7.2 ps
(51.0 ps) with the fitted one. Repair keeps its margin of 10 % of the slew
limit (32 ps) for that spread.

9.6 Spare cells
---------------

Spare cells for changes that no revision has named yet are spread over the
whole block. The scan stage places them after global placement
(``flow/scripts/spares.tcl``), beside the D-SACK spares of section 9.2, which
keep their names and places. They are modules of small gates on a grid over
every region that holds logic, and spare scan flops on every clock branch
that drives flops. Every spare's name begins with ``spare_``, which the chain
stitching and the D-SACK ECO rely on. A module's gates are named
``spare_m<module>_<cell>_<number>`` and its ties ``spare_m<module>_tie_<number>``.
A spare flop is named ``spare_flop_<branch>_<number>`` (``spare_flop_pipeline_rb_3``,
for instance) and its tie carries the suffix ``_tie``.

The regions follow from the macro positions. Macros with a common west edge
form a column, and the westmost column, halos included, is the context
column. The other four columns make up the bitmap block, with a slice channel
between each facing pair. The band runs from the core's west edge to the
context column, and the strips lie above and below the bitmap block, east of
the band. Each region is the box of the row segments within those bounds, so
that halos do not count, and the north strip reaches over the top end of the
context column. The context column holds no cell, since its halos fill its
width, and neither do the bank columns, which abut in pairs. The following
table gives the regions of the placed database (``3_3_place_dp``) of run
R17a, the development build of release 1.2, with their logic cells (spares
aside) and the flops of each clock branch in them. The release build R17
placed the same database. A slice is named for its row register gate
(``pipeline.slice[k].bitmap.row_gate``).

=========== =================== ====== ==============================================
Region      Box (um)            Cells  Clock branches with flops (flops)
=========== =================== ====== ==============================================
Band        x 2.16 to 50.27,    20,747 ``clk`` (43) and ``reg_clk`` (7) ungated;
            y 2.16 to 178.20           pipeline fm (421), rb (294), mg (313),
                                       wb (283), ag (147) and rd (48); output
                                       buffer head and skid (298 each); control
                                       read result (160), base, read data and
                                       counters 0 to 3 (32 each); ingest entries 0
                                       and 1 (46 each); register port payload (41)
                                       and read data (32); slices 1 and 2 (65
                                       each) and 3 (2)
North strip x 50.27 to 119.56,  3,641  Slices 3 (41), 7 (65), 11 (61) and 15 (52);
            y 156.06 to 178.20         rb (24), wb (3)
South strip x 62.64 to 119.56,  3,247  Slices 0 (43), 4 (64), 8 (56) and 12 (59);
            y 2.16 to 21.60            rb (24), wb (3)
Channel 1   x 71.28 to 79.60,   4,175  Slices 5 and 6 (65 each), 0 and 3 (22 each)
            y 21.60 to 156.06          and 4 (1); rb (33), wb (1)
Channel 2   x 100.66 to 108.97, 4,009  Slices 9, 10, 13 and 14 (65 each), 15 (13),
            y 21.60 to 156.06          8 (9), 12 (6) and 11 (4); rb (13)
=========== =================== ====== ==============================================

The 37 branches are the 35 clock gates that drive flops and the flops on
each clock port. The other 42 clock gates, the read and write gates of the
21 register files, drive only macro clock pins and need no spare flop.

Each module holds the cells below, in LVT like the D-SACK spares (the flow's
tie cells are ``TIEHIx1_ASAP7_75t_L`` and ``TIELOx1_ASAP7_75t_L``). The gates
are at the x1 sizes that synthesis uses. Every input is tied low, with at
most 16 inputs on a tie cell. Gates and ties are dont_touch, so that repair
leaves them alone, and a module fills two rows, about 2.4 um wide.

=========== ===== ====== ==================================================
Cell        Count Inputs Use
=========== ===== ====== ==================================================
NAND2x1     2     4
NOR2x1      2     4
AOI22x1     1     4
OAI22x1     1     4
XNOR2x1     1     2
AO22x1      1     4      2-to-1 multiplexer, with an INVx1 on the select
                         (ASAP7 has no MUX2)
INVx1       2     2
BUFx2       1     1
BUFx4       1     1
TIELOx1     2            16 and 10 inputs
Module      14    26     1.30 um2
=========== ===== ====== ==================================================

In every region where a branch has 8 flops or more, the branch gets one
``SDFHx1`` for each 100 of those flops or part of them. Fewer flops are
stragglers of a group at a region's edge. Each spare sits beside the flop
nearest the centre of an equal share of the branch's flops in the region,
taken along their longer side, and is connected to that flop's clock net, so
that the tree puts it on the same leaf. Its D is tied low and its SE is on
``scan_en``. The spare flops are not dont_touch, because the tree builder
stops at a dont_touch sink (ODB-0370). They are stitched at the ends of their
chains after the D-SACK spares. The D-SACK ECO stitches each run of spares at
a chain's end again with the ones it uses first and keeps the run's last
flop last, and that flop is then a block spare. The spare flops of the build
of run R17a are listed below.

================================================ ======== ===============================
Branches                                         Flops    Spare flops
================================================ ======== ===============================
pipeline fm                                      421      5
pipeline rb                                      388      3 in the band, 1 in each strip
                                                          and channel
pipeline mg                                      313      4
Output buffer head and skid                      298 each 3 each
pipeline wb                                      290      3
Control read result                              160      2
pipeline ag                                      147      2
pipeline rd, ingest entries 0 and 1, register    41 to 48 1 each
port payload
Control base, read data and counters 0 to 3,     32 each  1 each
register port read data
``clk`` and ``reg_clk`` ungated                  43, 7    1 each
Slices 0, 3, 8 and 15                            65 each  1 in each of their two regions
The other 12 slices                              65 each  1 each
All 37 branches                                  3,810    62
================================================ ======== ===============================

9.7 Spare module spacing
------------------------

A change takes its spares from a module near its logic, and their nets run
to the module and back, about 2\ *D* of wire for logic at a distance *D*. The
following table gives each module gate's delay at SS, input to load pin, and
the slew at the load, driving such a wire and one INVx1 input from a 60 ps
input slew (R16's routed base has a median of 56 ps at its NAND2x1 inputs at
SS). The wire takes the worst of the flow's figures on M2 to M4 (section
9.5): 46.2 ohm/um from M2 and 0.214 fF/um from M4. The figures come from
``scripts/spare_wire.py``, which times the gates with OpenSTA on the SS
Liberty files.

=========== ============ ============ ============ ============
Cell        8 um         40 um        44 um        48 um
            ps / ps      ps / ps      ps / ps      ps / ps
=========== ============ ============ ============ ============
NAND2x1     36.7 / 47    78.9 / 130   84.3 / 141   89.8 / 153
NOR2x1      30.3 / 44    71.2 / 124   76.4 / 136   81.8 / 147
AOI22x1     35.2 / 50    75.9 / 129   81.2 / 140   86.5 / 152
OAI22x1     35.5 / 52    76.3 / 131   81.5 / 142   86.9 / 154
XNOR2x1     38.6 / 47    73.8 / 126   79.0 / 137   84.3 / 149
AO22x1      49.6 / 35    86.0 / 123   91.4 / 135   96.9 / 147
INVx1       30.6 / 43    73.8 / 125   79.2 / 137   84.6 / 149
BUFx2       37.4 / 21    56.9 / 69    60.0 / 76    63.0 / 83
BUFx4       45.5 / 18    60.3 / 48    62.2 / 53    64.2 / 58
NAND2xp5    40.7 / 57    99.4 / 180   106.9 / 197  114.5 / 214
NOR2xp33    54.9 / 93    159.6 / 329  173.1 / 359  186.6 / 390
=========== ============ ============ ============ ============

Up to 48 um the module's slews stay below 160 ps, half the 320 ps limit, so
the delay sets *D*. In R16's routed base the median endpoint has 260 ps of
setup slack at SS on its final SPEF (6,694 endpoints in ``func``, 864 of
them below 100 ps). A change that puts up to three spare stages into such a
path, a multiplexer with its select inverter and one gate for instance, can
give each about 85 ps. Of the single-stage gates, the NAND2x1 reaches 85 ps
first, at about 44.5 um of wire. *D* is therefore 22 um, Manhattan, since the
wires are. The AO22x1 takes 91 ps at 44 um, of which 42 ps is the wire, no
more than for the other gates, and the rest is its inner stage, which the
same logic in a new cell would have too. The xp sizes of the D-SACK spares
would set a shorter *D*: the NOR2xp33 passes 288 ps, the limit less repair's
10 % margin, at about 35 um.

No logic cell outside the macros (taps, fill, decap and spares aside) may lie
farther than *D* = 22 um, Manhattan, from the centre of its nearest module.

A region is cut into equal boxes, with a module at the centre of each. Any
point of a box lies within half its width plus half its height of the centre,
so the boxes reach 20 um at most, which leaves 2 um of *D* for legalisation
and for the spread of the module's cells. Of the cuts with the fewest boxes,
the one with the shortest reach is taken. Each grid point goes to the nearest
site at the foot of a row, and detailed placement legalises the cells. A cell
that no grid point reaches within 20 um gets a module of its own. The
following table gives the grid of run R17a.

=========== ============= ===== =========== ===== =======
Region      Box (um)      Grid  Pitch (um)  Reach Modules
=========== ============= ===== =========== ===== =======
Band        48.1 x 176.0  3 x 8 16.0 x 22.0 19.0  24
North strip 69.3 x 22.1   4 x 1 17.3 x 22.1 19.7  4 + 1
South strip 56.9 x 19.4   3 x 1 19.0 x 19.4 19.2  3
Channel 1   8.3 x 134.5   1 x 5 8.3 x 26.9  17.6  5
Channel 2   8.3 x 134.5   1 x 5 8.3 x 26.9  17.6  5
=========== ============= ===== =========== ===== =======

The north strip's westmost grid point falls in the context column's halo and
moves 3.7 um east to the nearest row. The cell ``_55223_``, above the context
column, then lies 20.4 um from the grid, so a fifth module stands beside it.

Run R17a holds 42 modules (504 gates and 84 ties, 54.5
um2) and 62 spare flops with their 62 ties (25.3 um2), 712 cells in all. That
is 1.76 % of the 40,409 standard cells of its final database, or 1.98 % with
the 89 D-SACK spares.

``make spare-check`` (``scripts/spare_check.tcl``, one of the own checks)
reads a database and finds the regions again by the same rules. It reports
the spares by kind and region, the spare flops by branch and the logic cell
farthest from its nearest module, with its name and place. It fails when a
region that holds logic has no module, when a branch with flops has no spare
flop, or when that distance exceeds *D*, and also when it cannot run. ``make
spare-check-test`` runs it on the globally placed database, from before the
spares, where it must fail on its misses. The D-SACK spares are reported and
not judged. The following table gives its results.

======================== ======= ===== ================================ ======== ===================
Database                 Modules Spare Farthest logic cell              Distance Verdict
                                 flops
======================== ======= ===== ================================ ======== ===================
R17a, placed             42      62    ``output10841`` at (81.67, 2.29) 19.33 um Pass
                                       um, south strip
R17a, final              42      62    ``output10841`` at (81.67, 2.29) 19.16 um Pass
                                       um, south strip
R17a, D-SACK final       42      62    ``output10841`` at (81.67, 2.29) 19.16 um Pass
                                       um, south strip
R17a, globally placed    0       0     None                             None     Fail, 45 misses
R16, final               0       0     None                             None     Fail, 43 misses
======================== ======= ===== ================================ ======== ===================

The globally placed database fails on all 37 branches, on the five regions
and on the context column and bitmap block, where global placement leaves 36
cells before legalisation, and on having no module. R16's final database,
with only the D-SACK spares, fails on the five regions, the 37 branches and
the missing modules.

The clock tree of run R17a came out larger than R16's: 122
gate clones against 117, 653 clock buffers against 628 and 39 delay buffers
against 22. At SS the insertion delay rose from 305.6 to 326.9 ps and the skew
from 37.1 to 56.8 ps, and idle cell power from 7.0 % to 9.4 % of full load,
nearly all of it in the clock buffers and delay buffers. All three stay within
the targets of section 2.

The cause is the split of each clock gate's registers into clone groups,
which halves the sinks by count until a group holds at most 50 within 30 um.
The seven spare flops of the RB gate each lie within 1.5 um of a working
flop, but their count moved the cuts, and the gate took 39 groups against 34.
The five extra clones raised the ``clk`` port net from 199 to 204 sinks.
Above 200 sinks the tree builder clusters them first, and it put 39 buffers
under a two-level trunk where R16 had a four-level trunk straight to the
gates. The routed cluster nets spread the gate inputs' arrivals, and the
free-running trunk drew 0.49 mW more at TT with the ports idle. The clone
groups are therefore split by the working registers alone, and each spare
flop joins the group of its nearest register on its own branch. At the tree
stage this gives 117 clones, 197 trunk sinks and no cluster buffers, with
38.9 ps of skew on global route estimates against R16's 40.5 ps and R17's
66.9 ps. The trunk sits 3 sinks below the clustering threshold, so the
stage reports each clock port's load count.

10 Power grid
=============

Signals are routed on M2 to M7. The grid uses the layers below.

=========== ==================================================================
Layers      Use
=========== ==================================================================
M1, M2      Standard-cell rails
M5, M6      Straps over the core, and an M5 grid over each macro's M4
            supply pins
M7          Straps
M8, M9      Mesh, with the M9 straps as the block's supply pins
=========== ==================================================================

The specification's limit on static drop is 3 % of the supply at the corner
that is analysed, which is 18.9 mV at 0.63 V. The grid is sized for 2 % at the
typical corner (0.70 V). At SS each macro's fixed 1.5 mW draws 11 % more
current. A drop of 14 mV at the typical corner thus grows to about 15.6 mV
at SS, below the 18.9 mV limit. The 1.5 mW per macro is the specification's
estimate, not a figure of the macro model.

The macros draw 130 of the block's 152 mW (sign-off counts each at its
Liberty power plus the 1.5 mW), so the worst drop sits on the bitmap banks.
With M8 and M9 at a 21.6 um pitch, each M8 strap fed a 21.6 um square of
banks from the M9 straps at its ends, and the M7 straps between the M8
straps carried the rest. That grid dropped 19.8 mV (2.82 %) at TT in run
R11. M8 and M9 carry no signals, so both now have a 10.8 um pitch, which
halves each strap's length and its current and costs no routing track. The
table below gives sign-off's power and IR checks on R11's final database with
only the M8 and M9 straps rebuilt at the new pitch (the slow corner through
a copy of the configuration with ``[power] corner = "SS"``).

======= ============ ========== =========== =============
Corner  Supply       Power      Worst drop  Share of limit
======= ============ ========== =========== =============
TT      0.70 V       152.4 mW   11.6 mV     1.66 % of 3 %
SS      0.63 V       149.1 mW   12.8 mV     2.04 % of 3 %
======= ============ ========== =========== =============

The worst point is bank 6 in both cases, and the slow corner keeps 6.1 mV
of the 18.9 mV limit. Run R12, the first full run with the new pitch, gave
1.66 % (11.6 mV) at TT in its own sign-off.

11 Timing budget
================

The period is 1,176 ps, less 35 ps of setup uncertainty and 5 % of derate on
each path. A register-to-register path therefore has about 1,087 ps of nominal
delay, setup included. The macros have only a typical Liberty view. Their
218 ps clock-to-output is taken as about 240 ps with a 10 % derate, and their
50 ps setup and hold apply at every corner. Every figure that rests on the
macro model is an estimate.

The following paths are expected to set the clock. The delays are estimates at
SS until the first synthesis.

====================== ===== ======== ==============================================
Path                   Stage Estimate Through
====================== ===== ======== ==============================================
Merge loop             MG    350 ps   MG register, select broadcast to 1,024
                                      slices, select, clear, OR, setup
Bank read              MG    420 ps   Macro clock-to-output, select, clear, OR,
                                      setup
Window edge and retire MG    750 ps   MG register, 64-bit AND, gather, 16-word
                                      prefix, broadcast, clear, merge
Acknowledgment search  WB    850 ps   MG register, 64-bit first zero, gather,
                                      16-word circular search, compose *A'*
List ageing            AG    550 ps   AG register, 11-bit edge compares,
                                      compaction
====================== ===== ======== ==============================================

Every data port is registered at the boundary. The clock insertion delay
counts against the ACK output budget, and the input registers need about the
insertion delay in hold buffering, because the minimum external delays are 0.

12 Verification
===============

The interface specification and a reference model in Python come before the
RTL. Two Murphi models are checked before the RTL they describe, with rumur
through ``make model``, outside CI. The first covers the register handshake
between the two clocks with both resets, and a message that a state does not
expect is an error. The second covers the pipeline cycle by cycle, at two
connections and a window of four words, with the forwarding tables, the lazy
retirement, the window-edge rule and the stall. Both check data, order and
deadlock. Each counterexample becomes a testbench case.

The testbench is written from the interface specification and checks every
ACK and register completion against the reference model. Its runs are listed
below.

=========== ===================================================================
Run         Content
=========== ===================================================================
workload    A range every cycle over many connections. Prints
            ``FIGURE range_rate_mrps`` and ``FIGURE latency_cycles`` and gives
            the activity for power
burst       Back-to-back ranges on one connection, and one connection recurring
            at distances of 1 to 6 slots between others
random      Random ranges, commands and backpressure on many connections
edges       Window top, beyond-window and duplicate segments, malformed
            lengths, wrap at 2^32, holes next to a range
registers   Every register, both commands during traffic, global counters,
            requests at the minimum spacing
resets      Each reset alone and both together, at the minimum length, in
            mid-traffic, from a random state, in each cycle of a register
            transfer, and an access in the first cycle after each reset
review      One case for each design review finding that a bench can show
vectors     Fixed sequences with their expected ACKs from the case files,
            among them the examples of the interface specification,
            section 4.3
=========== ===================================================================

In every run the testbench also checks each register file write against the
write set of section 15.2. The register file model logs the instance and
address of each write. The bank writes of one edge must be the bank set of one
slot and its context writes the five writes of one slot, each at the slot's
connection and in the order of that connection's slots. A write that no slot
in flight accounts for fails at once, and a slot whose writes differ from its
set or are missing fails when it completes. The first edge after a core reset
may still write for the slots that the reset discards, but only at a
connection that had a slot in flight. The reset sweep must then write every
address of every macro once, in connection order.

Restructuring for timing must not change a single cycle. ``make trace`` runs
the workload and burst stimuli on the pre-restructuring RTL and on the current
RTL and compares the two traces, which must not differ. The project's own
scripts cover the scan shift through every chain, a four-state simulation in
which no control output is unknown after reset, and the targets of section 2
that the sign-off command does not measure.

12.1 Case coverage
------------------

The testbench counts the cases of the interface specification as it runs. A
range is classified when its ACK is taken, against the reference model's
state of the connection before it, a register access when its request is
raised, and the backpressure and reset cases at every ``clk`` edge. Each run
prints one ``CASE`` line per case at its end, with the section, the case and
the count, and the lines never decide pass or fail. ``scripts/case_table.py``
sums them per run and fails on a run log with no ``CASE`` line or with one
that it cannot parse.

The counts follow these rules.

* The distance between two ranges of one connection is the number of
  ``clk`` cycles between their transfers, so distance 1 is back to back. A
  pair with an ACK waiting for ``ack_ready`` in between is counted apart,
  because the pipeline may have stopped between them.
* The words retired by a range are floor(*A'* / 64) - floor(*A* / 64), and
  a block is aged when the range's *A'* passes its left edge.
* A stall is a run of cycles with ``ack_valid`` high and ``ack_ready`` low.
* A range held off (``rng_valid`` high, ``rng_ready`` low) is counted in the
  first class that applies: the core reset, the sweep (the 140 ``clk`` cycles
  after ``rst_n`` rises), ``ENABLE`` not yet written to 1, a write of 1 to
  ``ENABLE`` not yet acknowledged, a stall in the last 8 cycles, an
  ``INITIALISE`` or ``READ`` not yet acknowledged, a write of 0 to ``ENABLE``
  not yet completed, and any other cause. A command or ``ENABLE`` write
  withdrawn by ``reg_rst_n`` is counted as open until the next acknowledge,
  because the core may still complete it.
* A reset length is counted in ``clk`` edges with the pin low.
* The register transfer that a reset meets is placed by what the port shows.
  It is before the request is taken until the first ``reg_clk`` edge that
  samples ``reg_req`` high, in transfer cycle 1 from that edge on, and after
  the acknowledge once ``reg_ack`` has risen. A core reset is placed by the
  same ``reg_clk`` edges, so in cycle 1 the request may not yet have reached
  the core.
* A request is at the minimum spacing when it rises less than one ``reg_clk``
  cycle after the edge at which the end of the previous transfer shows
  ``reg_ack`` low.
* The D-SACK cases that the flag and the block count show are counted by the
  base testbench (``dsack_list_0`` to ``dsack_list_4``, the right edge across
  2^32, the range below an initialised base, the distance behind the range
  that moved *A*). So are the ACKs that ``LIMIT3`` cut to three blocks and a
  fourth block shown again. The cases that need the value of the enable
  (``dsack_straddle_enabled`` and the others with the enable set or clear,
  ``dsack_enable_either_*``, ``limit3_set_three_or_fewer`` and
  ``limit3_either_*``) are counted by code that each revision's testbench
  patch adds.

The cases, the runs that reach them and their counts are listed below, from
the bench logs of ``signoff run signoff/sack.toml --only bench,coverage -j 4``
for the base runs and of the same command with ``signoff/sack_dsack.toml``
and ``signoff/sack_limit3.toml`` for the revisions' own runs (``dsack_*`` and
``limit3_*``), on commit 5587d4e. Where a
case has more than three runs, the three with the most are named.

======= =========================================== ====================================================== =======
Section Case                                        Runs                                                   Count
======= =========================================== ====================================================== =======
2.2     ``range_back_to_back``                      vectors, edges, limit3_* and 10 more                   252,085
2.2     ``range_offered_in_core_reset``             resets_core, resets_both                               66
2.2     ``range_offered_in_sweep``                  resets_core, resets_both                               2,091
2.2     ``range_offered_before_enable``             resets_core, dsack_*, random (seed 1) and 3 more       3,195
2.2     ``range_offered_while_enable_written``      resets_core, resets_both, dsack_* and 3 more           529
2.2     ``range_held_by_command_slot``              review, resets_port, dsack_* and 3 more                19
2.2     ``range_held_behind_backpressure``          dsack_*, limit3_*, random (seed 1) and 7 more          17,671
2.2     ``range_offered_while_enable_cleared``      dsack_*, random (seed 1), limit3_* and 1 more          377
2.2     ``range_held_otherwise``                    none                                                   0
2.2     ``range_valid_withdrawn``                   random (seed 1), dsack_*, limit3_* and 3 more          327
2.3     ``ack_latency_8``                           vectors, edges, limit3_* and 10 more                   236,605
2.3     ``ack_latency_above_8``                     limit3_*, dsack_*, resets_port and 8 more              32,194
2.3     ``ack_stall_1``                             limit3_*, dsack_*, vectors and 6 more                  6,959
2.3     ``ack_stall_2_to_15``                       dsack_*, limit3_*, random (seed 1) and 10 more         3,643
2.3     ``ack_stall_16_or_more``                    dsack_*, random (seed 1), limit3_* and 3 more          50
2.4     ``request_at_minimum_spacing``              registers                                              13
3.1     ``length_1``                                edges, review, limit3_* and 10 more                    6,576
3.1     ``length_2_to_63``                          limit3_*, dsack_*, edges and 10 more                   77,960
3.1     ``length_64``                               vectors, edges, review and 10 more                     52,136
3.1     ``malformed_length_0``                      vectors, dsack_*, limit3_* and 9 more                  44,104
3.1     ``malformed_length_65_to_126``              vectors, limit3_*, dsack_* and 9 more                  85,818
3.1     ``malformed_length_127``                    vectors, dsack_*, limit3_* and 6 more                  2,205
3.1     ``reserved_bits_set``                       limit3_*, dsack_*, resets_port and 8 more              11,404
3.1     ``reserved_bits_set_malformed``             limit3_*, vectors, random (seed 2) and 8 more          434
3.1     ``connection_0``                            dsack_*, limit3_*, vectors and 6 more                  2,119
3.1     ``connection_127``                          limit3_*, vectors, dsack_* and 5 more                  1,171
3.1     ``range_across_2_32``                       dsack_*, vectors, limit3_* and 8 more                  264
3.2     ``ack_blocks_0``                            vectors, edges, dsack_* and 10 more                    200,979
3.2     ``ack_blocks_1``                            edges, dsack_*, limit3_* and 10 more                   30,361
3.2     ``ack_blocks_2``                            limit3_*, edges, dsack_* and 9 more                    15,692
3.2     ``ack_blocks_3``                            limit3_*, dsack_*, vectors and 8 more                  13,983
3.2     ``ack_blocks_4``                            dsack_*, vectors, limit3_* and 7 more                  7,784
3.2     ``ack_block_across_2_32``                   dsack_*, limit3_*, vectors and 4 more                  226
4.1     ``window_across_2_32``                      dsack_*, limit3_*, vectors and 5 more                  2,219
4.1     ``ack_across_2_32``                         dsack_*, vectors, limit3_* and 5 more                  75
4.2     ``accepted_only``                           edges, limit3_*, dsack_* and 10 more                   85,690
4.2     ``duplicate_only``                          vectors, dsack_*, review and 10 more                   28,844
4.2     ``beyond_only``                             vectors, limit3_*, dsack_* and 10 more                 18,466
4.2     ``duplicate_and_accepted``                  dsack_*, limit3_*, vectors and 8 more                  2,981
4.2     ``accepted_and_beyond``                     vectors, limit3_*, dsack_* and 6 more                  688
4.2     ``beyond_and_duplicate``                    dsack_*, edges                                         3
4.2     ``duplicate_at_2_31``                       dsack_*, edges                                         6
4.2     ``beyond_at_2_31_less_1``                   dsack_*, edges                                         6
4.2     ``accepted_across_bank_boundary``           limit3_*, dsack_*, edges and 10 more                   31,973
4.2     ``accepted_across_bank_15_to_0``            limit3_*, dsack_*, edges and 10 more                   1,910
4.2     ``accepted_already_received``               dsack_*, review, limit3_* and 7 more                   2,819
4.2     ``ack_unchanged``                           vectors, limit3_*, dsack_* and 10 more                 224,597
4.2     ``ack_within_word``                         edges, dsack_*, limit3_* and 10 more                   14,802
4.2     ``ack_past_range``                          edges, limit3_*, dsack_* and 9 more                    10,582
4.2     ``ack_at_window_top``                       edges, review, vectors and 1 more                      61
4.2     ``words_retired_1``                         edges, limit3_*, dsack_* and 10 more                   25,274
4.2     ``words_retired_2_to_4``                    limit3_*, dsack_*, resets_port and 9 more              3,411
4.2     ``words_retired_5_to_15``                   limit3_*, dsack_*, random (seed 2) and 8 more          655
4.2     ``words_retired_16``                        edges, review, vectors and 1 more                      60
4.2     ``block_new``                               limit3_*, edges, dsack_* and 10 more                   45,157
4.2     ``block_extends_left``                      limit3_*, dsack_*, edges and 9 more                    21,952
4.2     ``block_extends_right``                     limit3_*, dsack_*, vectors and 9 more                  3,252
4.2     ``block_right_at_top``                      edges, vectors, limit3_* and 6 more                    1,375
4.2     ``block_absorbs_1``                         limit3_*, dsack_*, edges and 9 more                    23,760
4.2     ``block_absorbs_2_or_more``                 limit3_*, dsack_*, random (seed 1) and 9 more          836
4.2     ``block_moved_to_front``                    limit3_*, vectors, dsack_* and 4 more                  591
4.2     ``list_full_fifth_block``                   limit3_*, vectors, dsack_* and 6 more                  2,396
4.2     ``list_kept_without_new_block``             dsack_*, limit3_*, edges and 10 more                   16,456
4.2     ``blocks_aged_1``                           edges, limit3_*, dsack_* and 10 more                   10,216
4.2     ``blocks_aged_2``                           edges, dsack_*, limit3_* and 5 more                    1,941
4.2     ``blocks_aged_3``                           edges                                                  1
4.2     ``blocks_aged_4``                           edges                                                  1
4.2     ``malformed_with_list``                     limit3_*, dsack_*, vectors and 7 more                  716
4.2     ``duplicate_below_initialise_base``         vectors, resets_port, limit3_* and 4 more              17,498
4.3     ``worked_example``                          edges                                                  1
4.4     ``dsack_list_0``                            dsack_*                                                1,958
4.4     ``dsack_list_1``                            dsack_*                                                779
4.4     ``dsack_list_2``                            dsack_*                                                347
4.4     ``dsack_list_3``                            dsack_*                                                372
4.4     ``dsack_list_4``                            dsack_*                                                457
4.4     ``dsack_right_edge_across_2_32``            dsack_*                                                68
4.4     ``dsack_below_initialise_base``             dsack_*                                                251
4.4     ``dsack_behind_advance_1``                  dsack_*                                                200
4.4     ``dsack_behind_advance_2``                  dsack_*                                                181
4.4     ``dsack_behind_advance_3``                  dsack_*                                                129
4.4     ``dsack_behind_advance_4``                  dsack_*                                                114
4.4     ``dsack_behind_advance_5``                  dsack_*                                                79
4.4     ``dsack_behind_advance_6``                  dsack_*                                                79
4.4     ``dsack_straddle_enabled``                  dsack_*                                                971
4.4     ``dsack_malformed_enabled``                 dsack_*                                                153
4.4     ``dsack_beyond_enabled``                    dsack_*                                                319
4.4     ``dsack_duplicate_disabled``                dsack_*                                                2,516
4.5     ``limit3_cut``                              limit3_*                                               4,758
4.5     ``limit3_fourth_block_shown_again``         limit3_*                                               69
4.5     ``limit3_set_three_or_fewer``               limit3_*                                               9,593
5.1     ``read_control``                            limit3_*, dsack_*, resets_both and 6 more              107
5.1     ``read_status``                             registers, dsack_*, limit3_* and 6 more                74
5.1     ``read_connection``                         resets_port, registers, dsack_* and 6 more             45
5.1     ``read_base``                               resets_port, resets_core, resets_both and 5 more       76
5.1     ``read_command``                            registers, resets_core, dsack_* and 1 more             9
5.1     ``read_read_ack``                           vectors, limit3_*, dsack_* and 10 more                 606
5.1     ``read_read_count``                         vectors, limit3_*, dsack_* and 10 more                 2,431
5.1     ``read_ranges``                             vectors, registers, limit3_* and 9 more                54
5.1     ``read_acks``                               vectors, registers, random (seed 2) and 9 more         50
5.1     ``read_malformed``                          vectors, registers, limit3_* and 9 more                50
5.1     ``read_stalls``                             vectors, registers, dsack_* and 9 more                 51
5.1     ``read_unlisted``                           registers, limit3_*                                    64
5.1     ``write_control``                           dsack_*, limit3_*, resets_core and 10 more             320
5.1     ``write_status``                            registers                                              1
5.1     ``write_connection``                        dsack_*, vectors, limit3_* and 10 more                 1,637
5.1     ``write_base``                              edges, dsack_*, vectors and 9 more                     1,161
5.1     ``write_command``                           dsack_*, vectors, limit3_* and 10 more                 1,646
5.1     ``write_read_ack``                          registers                                              1
5.1     ``write_read_count``                        registers                                              4
5.1     ``write_ranges``                            registers                                              1
5.1     ``write_acks``                              registers                                              1
5.1     ``write_malformed``                         registers                                              1
5.1     ``write_stalls``                            registers                                              1
5.1     ``write_unlisted``                          registers, dsack_*, limit3_*                           67
5.1     ``write_control_reserved_bits``             limit3_*, dsack_*, registers                           17
5.1     ``write_connection_reserved_bits``          registers                                              2
5.1     ``read_status_in_flight``                   registers, dsack_*, limit3_* and 2 more                57
5.2     ``command_code_0``                          random (seed 2), registers, random (seed 1) and 2 more 7
5.2     ``command_code_3``                          dsack_*, random (seed 1), random (seed 2) and 1 more   7
5.2     ``command_reserved_bits``                   registers                                              2
5.2     ``initialise_idle``                         edges, dsack_*, vectors and 7 more                     1,055
5.2     ``initialise_in_traffic``                   review, dsack_*, random (seed 2) and 3 more            37
5.2     ``initialise_connection_in_flight``         review, dsack_*, random (seed 1) and 1 more            24
5.2     ``initialise_base_off_word``                dsack_*, vectors, limit3_* and 9 more                  535
5.2     ``initialise_window_across_2_32``           limit3_*, vectors, dsack_* and 4 more                  136
5.2     ``read_idle``                               dsack_*, vectors, limit3_* and 10 more                 514
5.2     ``read_in_traffic``                         limit3_*, random (seed 1), random (seed 2) and 3 more  26
5.2     ``read_connection_in_flight``               limit3_*, dsack_*, random (seed 1) and 1 more          7
5.2     ``command_behind_held_output``              dsack_*, random (seed 1), registers and 3 more         22
5.3     ``counter_read_idle``                       vectors, registers, limit3_* and 9 more                154
5.3     ``counter_read_in_traffic``                 random (seed 2), random (seed 1), dsack_* and 2 more   51
6.1     ``core_reset_idle``                         resets_core, limit3_*, vectors and 10 more             39
6.1     ``core_reset_in_traffic``                   resets_core, resets_both                               18
6.1     ``core_reset_length_4``                     resets_core, resets_both, vectors and 3 more           30
6.1     ``core_reset_length_5_to_15``               resets_core, dsack_*, limit3_* and 9 more              22
6.1     ``core_reset_length_16_or_more``            resets_both, resets_core                               5
6.1     ``port_reset_idle``                         resets_both, resets_port, dsack_* and 10 more          34
6.1     ``port_reset_in_traffic``                   resets_port                                            26
6.1     ``port_reset_length_4``                     resets_port, resets_both, registers and 3 more         38
6.1     ``port_reset_length_5_or_more``             resets_port, dsack_*, limit3_* and 9 more              22
6.1     ``resets_in_test_mode``                     resets_both                                            1
6.2     ``core_reset_before_request_taken``         resets_core, resets_both                               4
6.2     ``core_reset_in_transfer_cycle_1``          resets_both, resets_core                               2
6.2     ``core_reset_in_transfer_cycle_2``          resets_both, resets_core                               2
6.2     ``core_reset_in_transfer_cycle_3``          resets_both, resets_core                               2
6.2     ``core_reset_in_transfer_cycle_4``          resets_both, resets_core                               2
6.2     ``core_reset_in_transfer_cycle_5_or_later`` resets_core                                            1
6.2     ``core_reset_after_acknowledge``            resets_both, resets_core                               5
6.2     ``core_reset_in_command``                   resets_core                                            1
6.2     ``port_reset_before_request_taken``         resets_port, resets_both                               4
6.2     ``port_reset_in_transfer_cycle_1``          resets_port, resets_both                               4
6.2     ``port_reset_in_transfer_cycle_2``          resets_port, resets_both, vectors                      7
6.2     ``port_reset_in_transfer_cycle_3``          resets_port, resets_both                               4
6.2     ``port_reset_in_transfer_cycle_4``          resets_port, resets_both                               4
6.2     ``port_reset_in_transfer_cycle_5_or_later`` resets_port                                            2
6.2     ``port_reset_after_acknowledge``            resets_port, resets_both                               11
6.2     ``port_reset_in_command``                   resets_port                                            4
6.2     ``both_resets``                             resets_both, dsack_*, limit3_* and 10 more             26
6.2     ``both_resets_core_released_first``         resets_both, dsack_*, limit3_* and 10 more             22
6.2     ``both_resets_port_released_first``         resets_both                                            4
6.2     ``both_resets_in_transfer``                 resets_both                                            8
6.2     ``request_in_core_reset``                   resets_core                                            1
6.2     ``request_in_sweep``                        resets_core, resets_both, limit3_* and 10 more         49
6.2     ``request_first_cycle_after_core_reset``    resets_core, vectors, resets_both and 3 more           21
6.2     ``request_in_port_reset``                   resets_port                                            2
6.2     ``request_first_cycle_after_port_reset``    resets_port, resets_both, dsack_* and 10 more          53
7       ``same_connection_distance_1``              vectors, edges, limit3_* and 10 more                   207,295
7       ``same_connection_distance_2``              dsack_*, limit3_*, review and 9 more                   6,386
7       ``same_connection_distance_3``              dsack_*, limit3_*, review and 8 more                   4,335
7       ``same_connection_distance_4``              dsack_*, limit3_*, random (seed 2) and 9 more          2,862
7       ``same_connection_distance_5``              dsack_*, limit3_*, random (seed 2) and 8 more          2,319
7       ``same_connection_distance_6``              dsack_*, limit3_*, random (seed 2) and 7 more          1,752
7       ``same_connection_distance_7_or_more``      dsack_*, limit3_*, workload and 10 more                15,535
7       ``same_connection_across_backpressure``     limit3_*, dsack_*, resets_port and 8 more              26,838
7       ``range_meets_command_same_connection``     review, dsack_*, random (seed 2) and 1 more            545
7       ``core_reset_ranges_in_flight``             resets_core, resets_both                               18
7       ``core_reset_ack_waiting``                  resets_both, resets_core                               3
7       ``dsack_enable_either_flagged``             dsack_*                                                364
7       ``dsack_enable_either_unflagged``           dsack_*                                                434
7       ``limit3_either_cut``                       limit3_*                                               194
7       ``limit3_either_kept``                      limit3_*                                               203
======= =========================================== ====================================================== =======

The table has 181 cases from 13 runs, and one of them is not reached.
``range_held_otherwise`` counts held ranges that no cause of the
specification accounts for, and must stay at 0.

Sign-off's coverage check gave the same figures before the tests of release
1.5 (commit 86d1946) and after them (commit 5587d4e): every line and branch
of the RTL is reached, 625 of 625 lines and 215 of 215 branches in the base,
630 and 219 in the D-SACK revision and 628 and 217 in the limit revision,
with the two exclusions of ``signoff/sack.toml``. The check counts toggles
only for emitted Verilog and for RTL without procedures, so this RTL has no
toggle figure.

Two cases of the specification are not in the table. A counter wrap at 2^32
needs at least 2^26 ranges of 64 segments (counter 1 or 2), about 79 ms of
the core at 850 MHz, where the longest run (vectors, 327,879 ``clk`` cycles
at 1.176 ns) simulates 0.386 ms. The proof ``counter_wrap`` covers it. The
speed grades of section 8 run the same testbench at 1.0 ns with
``signoff/sack_1ghz.toml``, which reaches the same cases.

The 768-segment part runs the same testbench at 12 banks with
``signoff/sack_768.toml``, whose twelfth run, ``depth``, holds the part's
directed cases. Its table, from the bench logs of ``signoff run
signoff/sack_768.toml --only bench -j 4`` on commit 7daf842, has 191 cases
from 12 runs. The 15 D-SACK and limit cases are not reached, since the part
has neither revision, and ``range_held_otherwise`` stays at 0. Three base
cases follow the depth (the window's last bank and the words retired), and
section 4.6 of the interface specification adds the cases below. An offset at
the wrap is the bank offset of section 13.1 when the window's words cross 2^26,
as the testbench's model of the bank map gives it.

======= =========================================== ======================================================== =======
Section Case                                        Runs                                                     Count
======= =========================================== ======================================================== =======
4.2     ``accepted_across_bank_11_to_0``            edges, burst, resets_port and 8 more                     1,062
4.2     ``words_retired_5_to_11``                   random (seed 2), resets_port, random (seed 1) and 7 more 377
4.2     ``words_retired_12``                        edges, review, vectors and 1 more                        45
4.6     ``window_across_2_32_offset_0``             vectors, depth, random (seed 2) and 2 more               414
4.6     ``window_across_2_32_offset_1``             vectors, depth, random (seed 2) and 1 more               182
4.6     ``window_across_2_32_offset_2``             vectors, depth, random (seed 2) and 2 more               127
4.6     ``window_across_2_32_offset_3``             depth, vectors, random (seed 2) and 1 more               63
4.6     ``window_across_2_32_offset_4``             depth, vectors, random (seed 2) and 1 more               77
4.6     ``window_across_2_32_offset_5``             depth, vectors, burst                                    53
4.6     ``window_across_2_32_offset_6``             depth, vectors, burst                                    44
4.6     ``window_across_2_32_offset_7``             depth, burst, vectors and 1 more                         36
4.6     ``window_across_2_32_offset_8``             depth, burst, random (seed 2) and 2 more                 32
4.6     ``window_across_2_32_offset_9``             depth, random (seed 2), vectors and 2 more               43
4.6     ``window_across_2_32_offset_10``            depth, random (seed 2), burst and 2 more                 46
4.6     ``window_across_2_32_offset_11``            depth, random (seed 2), review and 1 more                65
4.6     ``range_ends_at_top``                       edges, vectors, depth and 1 more                         216
4.6     ``range_starts_below_top``                  depth, vectors, edges and 2 more                         32
4.6     ``range_across_top``                        vectors, review, depth and 3 more                        371
4.6     ``range_starts_at_top``                     depth, edges, vectors                                    23
4.6     ``range_far_beyond_top``                    vectors, review, random (seed 1) and 8 more              13,216
4.6     ``initialise_far_jump``                     vectors, edges, review and 8 more                        360
4.6     ``window_moved_back_to_back_across_2_32``   depth, burst, vectors and 4 more                         272
======= =========================================== ======================================================== =======

13 Window depth
===============

The window depth is 64 segments for each bitmap bank. The base part, ``sack``,
has 16 banks and a depth of 1,024, the depth of the interface specification.
The derivative ``sack_768`` has 12 banks and a depth of 768, the low end of
the accepted range, with the same ports, clocks, modes, pipeline and latency.
It has 17 macros, 12 bitmap banks and the five context memories. Both parts are
built from one RTL source, and the define ``SACK_BANKS`` (12 or 16, 16 where it
is not given) sets the bank count. Throughput and latency do not depend on the
depth, and the 11-bit edges of section 5 stay exact, because every stored edge
lies in [*A*, *A* + 768] at the lower depth.

13.1 Bank mapping
-----------------

At 16 banks, word *k* sits in bank *k* mod 16. Word indices wrap at 2^26,
which 16 divides, so the 16 words of any window sit in 16 different banks. At
12 banks, *k* mod 12 fails across the wrap, because 2^26 is 4 mod 12. A window
based at word 2^26 - 4 holds words 2^26 - 4 to 2^26 - 1 and 0 to 7, and words
2^26 - 4 and 0 would both sit in bank 0. No fixed map from word index to bank
can serve every window: if every 12 consecutive words took 12 different banks,
the map would repeat every 12 words and also every 2^26 words, so every 4 words.

The derivative therefore keeps a bank offset *O* for each connection, the bank
of the stored row's retire point *R* (section 4.5). Word *k* sits in bank

    (*O* + ((*k* - *R*) mod 2^26)) mod 12

for every *k* from *R* to *R* + 23, which covers the window and the words that
enter it with the next move. When a merge moves the retire point from *R* to
*R'*, with *R'* - *R* from 0 to 12, the offset becomes (*O* + *R'* - *R*) mod 12,
which is the bank that word *R'* already had. A word therefore never changes
bank while it is in the window, and the map holds across the wrap. In the
example above, with *O* = 5 at *R* = 2^26 - 4, words 2^26 - 4 to 2^26 - 1 sit in
banks 5 to 8 and words 0 to 7 in banks 9 to 11 and 0 to 4.

An INITIALISE, which empties the window, sets *O* to 0 at its base word, and so
does the reset sweep, which writes zero to context 0. At 16 banks the offset is
not stored and an INITIALISE does not reset it: every bank holds the words of
its own low four index bits, which is *O* = *R* mod 16 at every step, and the
map is the released one.

Any slot of the connection that is still valid gives the map, because the map
moves only with an INITIALISE. Each source of the window in MG (the slot
directly ahead, a slot two to four ahead, or context 0) therefore computes the
banks from its own *R* and *O*, and only the results are selected, as the
window tests of section 4.5 are. The differences *k* - *R* that the map needs
are below 32, so 5 bits of each word index give them exactly.

13.2 Effect on the units
------------------------

The following table gives what the bank offset changes in each unit of the
derivative. At 16 banks every unit is the released one.

=========================== ===================================================
Unit                        At 12 banks
=========================== ===================================================
Mask build (RD)             The masks and the start and end words are formed as
                            at 16 banks. The banks of the two mask words are
                            not decoded in RD, because they depend on the
                            connection's map
Hazard compare, forwarding  Unchanged compare. *O* travels with *R* in the MG,
                            WB, RB, AG and FMT registers and is forwarded from
                            the same slots as *R* (section 4.3)
Window and retirement (MG)  Each source decodes the banks of the low and high
                            mask words, the start word and the end word from
                            its *R* and *O*. Directly behind a slot, word *k* is
                            passed when every bank from that slot's *O* up to
                            bank *k*, circularly over 12, is full. Otherwise
                            bank *b* is passed when (*b* - *O*) mod 12 is less
                            than *Wb*\ (*A*) - *R*, which is 0 to 12. A mask
                            word is inside the window when *q* = word - *Wb* is
                            0 to 11 and its bank is not passed, or 12 to 23
                            and it is passed (directly behind a slot), or when
                            word - *Wb*\ (*A*) is 0 to 11. The new *O* is the
                            bank of the new *R*
Acknowledgment search (WB)  Circular over 12 banks from *O*. *A'* is 64
                            (*R* + *i*) plus the first zero of the word at
                            distance *i*, and 64 (*R* + 12) when all 12 words
                            are full. The slot directly behind takes the word
                            of *A'* as its *R* and the first open bank as its
                            *O* (the slot's own *O* when all 12 are full). The
                            slot itself keeps its *R* and *O* through RB, AG
                            and context 0
Run-boundary search (RB)    The left edge is searched down and the right edge
                            up by distance from *O*, not by bank number. The
                            window top is *T* = 64 (*R* + 12)
Segment counts (RB)         The window holds 768 - (*A* mod 64) segments from *A*
Reset sweep, INITIALISE     *O* = 0 with *R* at the base word. The base word's
                            bits below the base go into bank 0
Context 0                   *O* in bits 61 to 58, beside *A* (31 to 0) and *R*
                            (57 to 32)
Ageing, format, counters    Unchanged
=========================== ===================================================

The same-connection loops keep their depth. The offset arithmetic acts only on
registered *R* and *O* and on the context 0 read, beside the window tests that
already wait for that read, so the merge loop and the window-edge loop see
only a precomputed distance per bank. *A'* is formed as at 16 banks: the low
four bits of *R* plus the distance found give the word's low bits and a carry,
and the carry selects the registered group of *R* or that group plus one.

13.3 Floorplan of sack_768
--------------------------

The part is built by the base's stage scripts, with the settings of
``flow/sack_768.mk`` (design file, period, bank count, die cap and context
arrangement), in ``build/768/flow``. At 16 banks the scripts read the base's
values, and the base's databases up to detailed placement are unchanged byte
for byte. The outline follows section 9.1 from the 12-bank netlist, as the
following table shows. The rule's die exceeds the specification's cap of
18,560 um2, so the core is the widest on the site grid whose die stays within
it, with its height from the same rule.

================================ ===================================================
Item                             Figure
================================ ===================================================
Standard cells, synthesised      29,938 cells (29,955 with the macros), 3,610.2 um2
Macros, 17 x 8.36 x 33.6 um      4,775.2 um2
Core area, sum / 0.48            17,469.6 um2
Rule's core and die              107.244 x 163.080 um, die 18,675.8 um2
Core at the cap                  106.866 x 162.540 um, 48.28 % used
Die, core and margins            111.186 x 166.860 um, 18,552.5 um2, ratio 1.5007
Die one site wider               111.240 x 166.860 um, 18,561.5 um2
================================ ===================================================

The netlist of release 1.9 has 3,653.7 um2 of cells, and run R24 gives it the
same core and die, with 48.53 % of the core taken by the synthesised cells
and the macros.

A column of five context memories takes 168 um and its halos 4 um more, so
it does not fit the core. The twelve banks stand in four columns of three,
which keeps the base's two facing pairs of columns and their 12 um channels,
with six slices in each channel at the base's 16.8 um of channel per slice.
Contexts 0 to 3 form the context column with their pins facing the band, as
in the base, and context 4 stands on top of bank column a with its pins in
the first channel. The columns and strips of run R24 are given below, east of
the core's west edge at x = 2.16 um.

=================== =============== ======= =========================================
Column or region    x (um)          Facing  Contents
=================== =============== ======= =========================================
Band                2.16 to 41.90   \-      I/O and control, the window and search
                                            logic, list ageing and the output buffer
Context column      41.904          West    Contexts 0 (top) to 3, y 15.12 to 149.52
Bank column a       50.544          East    Banks 0 to 2 from y 15.12, context 4 at
                                            y 115.92 to 149.52
Channel 1           58.90 to 71.28  \-      Slices 0 to 5
Bank column b       71.280          West    Banks 3 to 5
Bank column c       79.920          East    Banks 6 to 8
Channel 2           88.28 to 100.66 \-      Slices 6 to 11
Bank column d       100.656         West    Banks 9 to 11
North strip         From 41.90      \-      48.78 um above columns b to d, 15.18 um
                                            above the context column
South strip         From 41.90      \-      12.96 um below every column
=================== =============== ======= =========================================

Context 0 is read in RD for the window logic, whose other inputs are the slot
registers in the band, and for the bank slices. With context 0 on column a
and contexts 1 to 4 in the column (attempt A1), placement kept the window
logic in the band, so the read ran about 33 um west across the context column
and back east to the channels. Context 4 holds only counters 2 and 3, whose
update takes a few control bits from AG and is not near the period. The table
compares the two attempts at detailed placement, at SS with placement
parasitics and ideal clocks; both lie within the placement bar of -58.8 ps.

======= ===================== ============ ============================================
Attempt On bank column a      Worst setup  Endpoints within 25, 50 and 100 ps
======= ===================== ============ ============================================
A1      Context 0             +5.9 ps      147, 513, 1,627
A2      Context 4             +4.3 ps      40, 354, 1,414
======= ===================== ============ ============================================

The slices of the top and bottom banks spread from the channels' ends into
the strips. The worst path in both attempts is the context 0 read into a
slice's row word or bank write data (class C2 of section 14.1). A2 is the part's floorplan. Its
placed database holds 31,182 cells and 3,498 taps (51.39 % of the core with
the macros), 36 spare modules and 61 spare flops, with every logic cell
within 19.56 um of a module. Global routing ends without overflow, with
+31.9 ps of setup at SS and +14.9 ps of hold at FF on its estimates.

Detailed routing of A2 ends with no violation, and the post-route stage
leaves the database unchanged, since every corner keeps its floors. The
following table gives sign-off's figures on the final database (its layout,
timing, power and IR checks, without DRC, LVS, equivalence and the function
checks) and the own checks' figures.

================================= ==================================
Item                              Figure
================================= ==================================
Setup at SS, hold at FF           +37.0 ps, +7.7 ps (shift +5.8 ps)
Clock insertion and skew at SS    286.5 ps, 50.3 ps
Router violations                 0, 378,478 um of signal wire
Utilisation after routing         53.68 %
Power on the workload at TT       100.79 mW
Static IR drop at TT              1.23 % (8.59 mV), 1.5 mW per macro
Idle power, SLVT share            6.56 % of full load, 12.61 %
Scan chains                       9 of 9, 3,680 of 3,684 flops
================================= ==================================

Hold at FF keeps 7.7 ps in ``func`` and 5.8 ps in ``shift`` against the base's
10.2 ps. That build's post-route stage timed the functional constraints
only and repaired hold only below its floor of 6 ps.

13.4 Size of sack_768
---------------------

The specification puts the part at about 33,000 placed cells. The first
synthesis of the 12-bank RTL (commit 28b9ce5, ``make synth`` with the part's
design file) gave 29,955 cells of 3,610.2 um2, against 34,008 cells and
4,074.4 um2 at 16 banks. The placed database of attempt A2 holds 31,182 cells
with the scan flip-flops, the spares, the clock gates' trees and the repair
buffers, so the planned size of the part is corrected to about 31,000 placed
cells. Nothing is added to reach the specification's figure.

14 Closure at 1 GHz
===================

14.1 Starting point
-------------------

Release 1.2 meets 1.176 ns with 49.7 ps to spare at SS (run R17). Timed at
1.0 ns on the same database, with sign-off's SS extraction and the functional
constraints at the shorter period, it misses by 126.3 ps, and 2,442 endpoints
lie below zero with a total of -138.1 ns. The endpoints fall into the five
classes below, sorted by their start and end registers.

===== ====================================== ========= ======== ==========
Class Paths                                  Endpoints Worst    Total
===== ====================================== ========= ======== ==========
C1    Same-connection merge loop             1,255     -112.0   -69,994
C2    Context 0 read into the merge          733       -104.8   -42,524
C3    Zero and run searches                  117       -125.7   -6,854
C4    List and counter update into context   318       -126.3   -18,310
C5    ACK assembly and ``ack_ready``          19        -57.9    -412
===== ====================================== ========= ======== ==========

Slack is in ps. The figures come from R17's final database and sign-off's
SS parasitics. Half of the endpoints miss by 50 to 100 ps, because at 850 MHz
the repair left every path with that much slack alone: the paths carry RVT
cells at minimum size, loads of 14 fF on X1 drivers and flip-flops with
250 ps of output slew. Sizing and the threshold-voltage mix therefore reach
every class, and each class also has a cause of its own.

At 1.0 ns a register-to-register path has (1,000 - 35) / 1.05 = 919 ps of
nominal delay, setup included, against 1,087 ps at 1.176 ns (section 11). A
path from a macro read has about 675 ps after the macro's 240 ps
clock-to-output and 50 ps setup. The C2 logic after the context 0 read takes
752 ps today, so sizing alone must find about 105 ps there. With ideal clocks
at placement the propagated tree's derate is not yet in, and it costs 19 to
26 ps on these paths once the tree is built (25.5 ps into the bank write
data, 18.8 ps into ``rb_ack``).

14.2 Causes and fixes
---------------------

C1, the merge loop of the slot directly behind. The path runs from the WB
register's window base ``wb_base`` through the window decisions in MG
(section 4.5) and the clear, set and OR of each bank slice, into the bank's
write data, the MG register's row word and its full flag. Two parts of it are
structural. The test of each mask word against the window of the slot ahead
subtracts that slot's base from the word index, 26 bits wide, and the carry
chain alone takes about 400 ps. The 48 set and clear decisions then cross the
four bank columns through about 250 ps of repeaters, and the take-ahead
select ``mg_ahead[1]`` drives the 1,024 row muxes from one flip-flop (fanout
14, 159 ps of slew). The fixes are cycle-exact. The window test becomes an
equality on the upper word bits against the word's own group, the group below
and the group two below, all prepared in RD as the stored-window test already
does, so no carry is left in the loop. The take-ahead flip-flop is duplicated,
one copy for each bank slice, so that each copy is placed at its slice.

C2, the context 0 read into the merge. The macro's clock-to-output is about
240 ps, so its data arrives at 535 ps, and it feeds the stored-window test and
then the same decisions and broadcast as C1. The equality form of C1 shortens
the shared broadcast, and sizing takes the rest. The write clocks already
arrive with the flip-flops that launch into them (289.8 against 291.0 ps
mean at SS), so useful skew on them would gain only what the 80 ps skew and
350 ps insertion targets leave, and nothing at the row word and full flag
endpoints. It is not used.

C3, the zero and run searches, falls into four groups. 41 endpoints start at
the WB register's masks ``wb_below_start`` and ``wb_below_end``, which each
drive all 16 slices from one flip-flop (53 fF, 249 ps of slew) ahead of the
first-zero and last-zero searches. 14 start at ``wb_base`` and run through the
acknowledgment search, whose 22-bit increment of the base group and base-bank
compare end in ``rb_ack`` and, for the slot behind, in ``wb_base`` (with
``wb_base[3]`` at fanout 22 and 33). 53 run from ``rb_first`` and ``rb_base``
into ``ag_new_left`` and ``ag_new_right``, the composition of the block
edges, which ends in a carry. 5 end at ``ag_beyond``. The masks' loads are
buffered and sized by the repair, which left them alone at 850 MHz. The
increments of the acknowledgment search and of the edge composition are
rewritten with a parallel-prefix carry, as for C4, and judged at placement.

C4, the list and counter update into context. 87 of the 318 endpoints are
the counters. The AG stage adds one, or a duplicate or beyond-window bit, to
each counter taken from the context 3 and 4 read or the FMT register, and the
32-bit adds map to a serial chain of OR gates of about 600 ps. They are
rewritten with a parallel-prefix carry, which is cycle-exact. Synthesis may
map the prefix back into a chain where it sees slack, so the depth is checked
on the new netlist before placement: the path into ``context4`` write data
bit 63 took 887 ps with ideal clocks and no wires before the change and
798 ps after it. The other 231 endpoints are the ageing of the list read from
context 1 and 2 into the FMT register and the context 1 and 2 write data
(worst -92.4 ps). They are left to sizing and judged at placement, and the
third attempt restructures them if they still miss.

C5, the ACK assembly. No output port misses at 1.0 ns (``ack_valid`` has
+82.5 ps against the 590 ps budget, counted from the mean clock arrival).
Sixteen endpoints are the output buffer's head and skid registers, reached
from the FMT register's *A'* through the edge expansion (section 5): an
11-bit compare of each stored edge with the low bits of *A'*, then the
increment of the upper 21 bits of *A'*. The increment moves into AG, where
*A'* is already registered, and its result is registered beside it, which is
cycle-exact. The other three are ``ack_ready`` into the output buffer's
clock gate enables, whose clocks arrive about 80 ps before the mean, and are
left to sizing.

14.3 Attempts
-------------

The base is built to the 1 GHz period, so that one layout meets both grades,
and the revisions' ECO stages keep timing against 850 MHz. Each change is
judged at placement first. The bar is a placed worst slack at SS within 5 %
of 1.0 ns (at least -50 ps), with scan flip-flops, clock gates, the 5 %
derates and the uncertainty in. Because the tree's derate costs another 19 to
26 ps, an attempt aims at -25 ps placed, and its slack after the tree is
reported beside the placed figure. Only then is it routed. The placement
stage therefore repairs setup itself. The attempts are listed below.

======= ================================================ =================
Attempt Changes                                          Classes
======= ================================================ =================
A1      Flow at 1.0 ns, setup repair at placement and    C1 to C5
        after the tree, SLVT within 32 %
A2      A1 with the window test by equality, the         C1, C2, C4
        take-ahead select per slice and parallel-prefix
        counters
A3      A2 with the edge expansion's increment in AG,    C3, C4, C5
        parallel-prefix increments in the acknowledgment
        search and the edge composition, and the list
        ageing as judged from A2
======= ================================================ =================

14.4 Freeze, masks and revisions
--------------------------------

The restructuring changes the base netlist and layout, so release 1.3 is a
new mask set and release 1.2 devices are not sorted to 1 GHz. The RTL freeze
moves to the last commit of this work that changes ``rtl/``, and every
restructuring must keep the port traces of the frozen RTL (``make trace``,
section 12). The D-SACK and limit revisions are built again on the new base
and signed off at 850 MHz as before. The 1 GHz grade is the base revision's
only, and each revision's worst setup slack at 1.0 ns is recorded as a
figure. The spare distance D of section 9.7 stays the target, although at
1.0 ns the median slack (at most 84 ps) covers about one spare stage, so
metal-only changes are planned against 850 MHz.

If the grade is still missed after the third attempt, its misses are listed
as open items with the best figure, the shortest period that the base meets
at SS and the cause, and the 850 MHz grade is released alone.

The third attempt met the grade, on an outline capped by the specification's
die limit (section 9.1). Its figures and those of the first two are in run
record R18.

15 Power and area recovery
==========================

15.1 Measurement
----------------

The figures of this section come from run R18's final database before any
change. Power is sign-off's, on the workload at TT, broken into parts by
``scripts/power_breakdown.py``. It splits each register file's internal power
between its two port clocks from the activity and the Liberty energies, and
fails unless the parts add up to sign-off's total. The table below gives the
parts in mW.

============================================ ======== ========
Part                                         850 MHz  1 GHz
============================================ ======== ========
Bitmap read clocks (16 ``rclk``)             36.60    43.04
Bitmap write clocks (16 ``wclk``)            36.60    43.04
Context read clocks (5 ``rclk``)             11.44    13.45
Context write clocks (5 ``wclk``)            11.44    13.45
Macro fixed power (estimate, leakage, pins)  34.39    40.72
Clock tree (buffers and clock gates)         10.66    12.53
Registers                                    5.22     6.14
Other logic                                  7.77     9.11
Cell leakage (RVT, LVT, SLVT)                0.09     0.09
Total (sign-off ``power_mw``)                154.20   181.57
============================================ ======== ========

The fixed power is mostly the specification's 1.5 mW estimate per macro
(1.8 mW at 1 GHz). The register file draws 1.345 pJ on each edge of a port
clock and 0.013 pJ on each enable, address or data edge. Every port clock of
the 21 macros rises on every range in the workload, as
``scripts/bank_writes.py`` counts from the activity (16 bitmap writes and
16 reads, 5 context writes and 5 reads per range). A census of the writes
(``sim/write_census.v`` on the trace bench, run R18's RTL, 6,000 cycles) gives
the share that store the word already there.

======================= ================= ==============
Macro                   Workload          Burst
======================= ================= ==============
Bitmap banks (16)       99.1 %            100.0 %
Context 0               99.8 %            100.0 %
Context 1               89.6 %            99.5 %
Context 2               93.5 %            99.6 %
Context 3               0.0 %             0.0 %
Context 4               10.8 %            0.5 %
======================= ================= ==============

On the workload only 0.151 bitmap words change per range. A read is needed on
every range except behind a same-connection slot, whose forwarded row or
window replaces the read data. That happens on 0.86 % of the cycles for the
bitmap and at most 4.1 % for context 0 in the sign-off workload (duty of
``mg_ahead``), so gating reads would save under 1 mW.

The standard-cell area grows from 4,176.2 um2 (34,598 cells) after synthesis
to 5,500.4 um2 (42,407 cells) after routing, and the taps add 119.6 um2.
``scripts/area_breakdown.tcl`` compares the stage databases and assigns every
added, removed or resized cell to one kind. It fails unless the kinds add up
to the growth. The table below gives the kinds from synthesis to the final
database.

================================== ====== ======= ==================
Kind                               Cells  um2     Stage
================================== ====== ======= ==================
Scan flop swap (3,994 flops)       0      291.16  Scan
Taps                               4,101  119.59  Floorplan
Placement repair                   4,323  400.40  Global placement
Synthesis buffers removed          -3,484 -258.45 Global placement
Clock tree buffers and inverters   1,115  374.82  Clock tree
Clock gate clones                  154    44.91   Clock tree
Hold buffers                       2,232  162.71  Clock tree, global
                                                  route
Spare cells and their ties         837    93.01   Scan
Ties                               1,415  61.89   Global placement
Scan enable and test mode trees    492    61.62   Clock tree
Port buffers                       465    34.69   Detailed placement
Repair at global route             234    33.11   Global route
Repair after the tree              26     2.60    Clock tree
Upsizing (762 cells)               0      21.74   All
Total                              11,910 1443.78
================================== ====== ======= ==================

Three kinds stand out. The tree builder characterised its trees with its
largest buffer and used it everywhere: 720 BUFx24 of 0.437 um2 take
314.9 um2. Each leaf drives at most about 25 registers (under 40 fF), where a
BUFx12f is faster (25.3 against 28.0 ps at 23 fF at SS) at 60 % of the area.
The tie repair gives every tied pin its own cell, and the register files' 64
write mask pins and the context memories' 43 unused data bits take 1,387 of
the 1,415 ties. The scan enable leaves are BUFx4f, where the load of 16 scan
enable pins needs no more than a BUFx2. Of the 2,232 hold buffers, 1,673
drive a scan input, where the chain's flops sit side by side and the
buffer makes up clock skew and the repair margin. No cell was sized down
after routing, and 1,831 cells keep more than 60 ps of setup slack at 1.0 ns
at a size above the smallest.

15.2 Bank write enable
----------------------

Every bank slice wrote its bank on every accepted range, because its write
enable was the merge stage's valid and advance. A range changes at most its
two mask words, plus the words that a retirement or a connection
initialisation clears, and every other write stores the word that is already
in the bank. The register file draws its dynamic power on its port clocks
(1.345 pJ an edge of ``rclk`` or ``wclk``, and 0.013 pJ an edge of an enable
or data pin), so each unneeded write costs a full write clock edge.

A slice now writes only where its clear decision is set or where it holds
the low or the high mask word of the range (``low_here``, ``high_here``, the
MG register's one-hot mask banks). Every merged word outside that set equals
its source word, because ``set_low`` and ``set_high`` are never set outside
the mask words' banks. The mask banks are a superset of the set decisions,
taken from the MG register so that the enable does not wait for the mask
words' window tests. The clear decision is the one that the merge already
uses, and outside a take-ahead it comes from the stored window, so each
write gate's enable ends a path from the context 0 read (class C2 of section
14). Its gate sits near the clock root, about 80 ps ahead of the macro clock
that launches the read. No earlier superset of the clear exists, since a
range can pass 0 to 16 words. The enable drives the write port's clock gate
and the macro's write enable, as before.

The low mask bank is the bank of the word of the slot's ``first`` field, and
the high mask bank is always the bank after it, also for a range inside one
word, whose high mask is empty. Every slot kind has both, so a MALFORMED
range, a READ (whose ``first`` is ``BASE``) and a range wholly below *A* or
beyond the window write these two banks with their words unchanged, and an
INITIALISE writes all 16. At 12 banks (section 13) each mask word's bank is
taken from its own 5-bit distance above the retire point of the map's
source, so the two banks are adjacent for every word inside the window, and
for a word outside it the high bank may differ from the bank after the low
one where that distance is 31. The clear decision is set for exactly the words
passed since the stored retire point (section 4.5). Every slot writes each
context memory once, at its connection, in AG.

The bank contents stay as they were, write for write, by induction over the
writes to one connection. A merged word that is not written equals its source.
That source is either the bank's read of the same connection, taken when no
write to it was in flight, or the MG register's row word of the slot directly
ahead, which that slot wrote or which equalled the bank already. A read and a
write of one word on the same edge return the old word, and the take-ahead
select covers exactly that case (section 4.3). A stall holds MG and the
read data, so the argument holds across it. The MG register's row word keeps
its own clock gate on valid and advance, since forwarding and the word
reductions read it on every range.

The change is proved by a Yosys SAT miter of the window decisions and the
16 slices (tests/cases/bank_write): wherever the new enable is low and the old
one high, the bank's write data equals the source word, forwarded or read,
and the new enable is never high where the old one is low. Two seeded faults
(the enable without the clear, and without the high mask word) are found.
``make trace`` must show no difference against c17f430 on the workload and
the burst, and the bench must pass at both periods with its latency of 8.

In scan shift every clock gate is open through its test enable. The macro's
write enable still follows the functional logic, now with the narrower
enable, and shift writes the banks no more often than before. The macros are
not in the scan chains, and their contents are not observed in shift.

The context memories are not gated. Context 0 stores *A* and *R* unchanged
on 99.8 % of the workload's ranges, but the test needs *R* before the range
beside *A'* in AG, and the pipeline carries only the old *A* that far. It
would take 26 more flip-flops in WB and RB and two compares (about 16 um2)
to save about 2.3 mW, against a utilisation bound that the base already
misses. Contexts 1 and 2 hold the list, which changes on 6 to 10 % of the
workload's ranges. Their test is a compare of the aged list with the old
one, which would follow the list ageing on the base's worst path at 1 GHz
(run R18: +6.3 ps, from the context 1 read into the context 2 write data).
Context 3 holds the range and duplicate counters, which change on every
range, and context 4 changes on 89 % of them. The bitmap change alone is
expected to save about 32 mW (two writes per range in place of 16, from
``scripts/census.sh`` on the trace bench), which meets the target of
131 mW.

15.3 Area recovery
------------------

The utilisation check counts its 7 points from the specification's 48 %
again, so the routed base must lie at or below 55.0 %, and the D-SACK
revision, which adds about 0.19 points, within the same bound. Run R18's
base lies at 55.25 %. Each point of its core is 208.5 um2, so the base needs
52 um2 back, and 92 um2 to leave the revision room. The changes below are
made where the breakdown of section 15.1 places the growth.

=================================== ========== ===========================
Change                              Stage      Expected gain
=================================== ========== ===========================
One tie of each value for each      Global     1,363 cells, 59.6 um2
register file, in place of one for  placement
each tied pin
Clock trees of BUFx12f, root        Clock tree About 117 um2, 25 ps less
included, in place of BUFx24                   insertion delay
Scan enable and test mode leaves    Clock tree 402 cells of 0.044 um2 less,
BUFx2, in place of BUFx4f                      17.7 um2
=================================== ========== ===========================

The tie change keeps every tied pin on a tie cell of its value. The
register files keep 24 ties, 21 on the write masks and 3 on the context
memories' unused data bits. A tie's
output carries no timing arc, and the Liberty sets no fanout or capacitance
limit on it. Its 64 loads take 320 fF and lie along 9 um of the macro's pin
edge. The clock buffer change was judged on the placed database of this RTL
with the tree stage alone. With BUFx12f the registers' clock arrived at a mean
of 267.9 ps with a spread of 31.9 ps at SS, against 292.4 and 44.8 ps with the
builder's choice, and the slack after the tree at 1.0 ns was -19.9 against
-28.3 ps. Smaller buffers (BUFx4f to BUFx8) made the leaves slower than the
clock gates' enable paths allow (-37.7 ps after the tree). Power recovery by
the resizer after the global route repair did nothing while setup was below
zero, so the flow has no such step. The hold buffers on scan inputs stay:
they cover clock skew inside the chains, and a smaller hold margin for them
would need a repair pass of its own that the flow's repair cannot restrict
to those pins.

Synthesis of the RTL of attempt A4 gives 4,074.4 um2 of cells, 101.8 um2
less than run R18's, and the outline follows the netlist at 48 % within the
die cap (core 117.720 x 176.580 um, 207.9 um2 a point, die 22,077 um2).

15.4 List ageing
----------------

The list ageing of AG sets the base's worst path at 1 GHz, from the context
1 or 2 read through the ageing into the context 2 write data and the FMT
register. The synthesis of this RTL missed there by 40 ps at global route
(section 15.5), where release 1.3's had met by 6 ps, so the ageing is
written again. Each block's test subtracted the acknowledgment from the
late edge and then compared the offset with the new block's offsets. An
offset comparison (*x* - *r*) >= (*y* - *r*) modulo 2,048 equals
(*x* >= *y*) XOR (*x* < *r*) XOR (*y* < *r*) for all 11-bit values, so the
late edge now meets three compares in parallel, and the new block's compares
with the acknowledgment come from the AG registers. The upper-half test
takes bit 10 of the offset as the XOR of the two bit 10s and the borrow of
the lower ten bits. The compaction sends each kept block to the slot given
by the count of kept blocks ahead of it, in place of a running slot counter.
Synthesised alone at SS with no wires, the path from the old edges to the
stored list takes 930 ps against 1,008 ps before. The module is proved equal
to the release 1.3 ageing for every input by a Yosys SAT miter
(tests/cases/ageing), with one seeded fault found.

15.5 Attempts and judgement
---------------------------

Each attempt is built from its commit with an empty build folder and judged
at placement first with ``make placed-timing`` at 1.0 ns (bar -50 ps). The
bank write enable alone (b1) placed at -15.0 ps and came to -28.3 ps after
the tree and -44.6 ps at global route, on the list ageing and the context 0
read. The first full attempt, A4, carries the bank write enable, the list
ageing and the three area changes.

The shift constraints bound the crossings between the core and register
clocks by one core cycle at the grade's period (``CLK_PERIOD_PS``), as the
functional constraints do, since the synchronisers and held payload
registers are the same in both modes.

A4 met every target of this section on its first build (run R19): the
placed slack was -1.5 ps, the slack after the tree -2.2 ps, at global route
+6.4 ps and after the post-route stage +3.3 ps at 1.0 ns, the power
118.96 mW at 850 MHz and the utilisation 54.08 % (D-SACK revision 54.27 %).
The RTL freeze moves to commit b18eefc, the last of this work that changes
``rtl/``, for the power report of section 15.1 and the list ageing.

15.6 Scan order and hold repair
-------------------------------

The hold buffers of run R22 were counted and classed by the endpoint each
serves (``scripts/hold_buffers.tcl``, ``make hold-buffers``). A scan buffer
drives a scan input, a data buffer a functional pin of a flop, clock gate or
macro, and a port buffer an output port or a path from an input port. Each
scan link with buffers is timed at FF in shift mode, and its slack without
the buffers is the present slack less the delay from the launching QN pin to
the scan input (the wire is left out as well). The deficit of a link is the
flow's 10 ps repair margin less that bare slack. Clock to QN at FF (about
27 ps) exceeds the hold requirement and the margin together on every link,
so a deficit exists only where the capture leaf is clocked late. Its share
due to skew is the part that remains with no margin, and the rest is the
margin's. The table below gives the census of R22 and of the development
build R23a.

============================== ========= ========= ========= =========
Figure                         ``sack``  ``sack``  ``768``   ``768``
                               R22       R23a      R22       R23a
============================== ========= ========= ========= =========
Hold buffers                   1,902     712       1,828     833
Scan class                     1,410     271       1,175     240
Data class                     187       211       230       320
Port class                     228       221       244       247
Data and scan                  77        9         179       26
Scan links with buffers        1,320     249       1,144     226
Links on one clock leaf        7         22        8         12
Links failing with no buffer   156       40        166       49
Scan deficit                   5,563 ps  1,171 ps  6,264 ps  1,314 ps
Share of the skew              10.5 %    13.4 %    19.4 %    17.4 %
Share of the margin            89.5 %    86.6 %    80.6 %    82.6 %
============================== ========= ========= ========= =========

In R22 the chains joined neighbours on different leaves on 99 % of the
buffered links, with a mean skew of 23 ps at FF, of which about half is the
derate spread on the unshared part of the two clock paths. The clock tree
builder puts buffers of its own below every gate clone, so a leaf holds
eight registers on average (518 leaves in the base). Ordering the chains on
the leaves (section 8) leaves 19 % of the base's and 20 % of the part's scan
class, within the goal of a quarter. The data class grew in the part, where
global route closed 26 ps more setup than in R22 and faster paths took more
hold buffers.

The repair could not be given the shift mode beside the functional one in
OpenROAD 26Q2. With a shift mode read into the same session, a second read
of the functional constraints stopped in the sign-off tool's SDC file, and
scenes made after the wire settings aborted ``estimate_parasitics``. The
repair session's own set holds the hold paths of both modes (section 8), and
each stage's mode sessions time both modes on their own, as sign-off does. On
R22's part they gave sign-off's 7.72 ps in ``func`` and 5.81 ps in ``shift``
at FF, where the repair session read 6.5 ps because it took the clock's
reference register at both corners together.

The part's worst slew of R22, 315.5 ps at FF, was on a net of 94 loads that
placement repair built from one BUFx10 over a column of 4 x 25 um. Its far
pins are bound by the wire (2.5 kOhm to the last pin), and the loads' pin
capacitance is 21 % higher at FF than at SS, so FF was worse than SS. The
global-route estimate put it 90 to 115 ps lower, and the ECO judged slew
against 320 ps only. The ECO stages now judge the extraction against 304 ps
(``eco_slew_target``). In R23a the part's ECO found 54 pins over it,
inserted two buffers on three nets, sized one driver and left none.

The standard-cell growth from synthesis to the final database is broken
down below for R22 and R23a (``scripts/area_breakdown.tcl``), in um2. Only
the kinds that changed are listed.

================================ ======== ======== ======== ========
Kind                             ``sack`` ``sack`` ``768``  ``768``
                                 R22      R23a     R22      R23a
================================ ======== ======== ======== ========
Hold buffers                     138.66   51.90    133.26   60.73
Placement repair                 448.48   451.08   226.27   226.11
Clock tree repair                5.38     6.07     0.15     0.15
Routing repair                   29.83    33.40    18.56    20.13
Port buffers                     34.69    34.88    34.69    34.69
Upsizing                         21.52    21.90    11.30    11.94
Total growth                     1267.59  1188.26  941.98   871.50
Final, without taps              5222.63  5143.30  4450.14  4379.66
================================ ======== ======== ======== ========

=====================================
Flagfish-SACK interface specification
=====================================

1 Overview
==========

Flagfish-SACK is the selective-acknowledgment scoreboard of one 400GbE
analyzer port. The packet parser hands it receive ranges, and for every range
it returns one ACK to the transmit generator with the cumulative
acknowledgment and up to four SACK blocks (RFC 2018, section 4). It keeps
a 1,024-segment receive window for each of 128 connections. A register port
on its own clock initialises connections and reads back their state and the
counters. Devices are sorted into two speed grades, with the core clock at
850 MHz or at 1 GHz (section 8). The derivative ``sack_768`` keeps a
768-segment window and is otherwise the base revision at 850 MHz
(section 4.6).

The block comes in three revisions. The D-SACK revision adds D-SACK reporting
(RFC 2883) under ``CONTROL.DSACK_ENABLE`` (section 4.4). The limit revision
caps every ACK at three SACK blocks under ``CONTROL.LIMIT3`` (section 4.5).
With its bit at 0, each revision behaves exactly as the base revision, cycle
for cycle. A statement that holds for one revision only names it.

This document gives everything that is seen at the ports and registers. It is
the reference for the testbench and the reference model. The internal
structure is described in the design plan.

2 Ports
=======

2.1 Port list
-------------

The block has the following ports. Every data port is registered directly at
the boundary. Directions are seen from the block.

============= === ===== =========== ==================================================
Port          Dir Width Clock       Function
============= === ===== =========== ==================================================
``clk``       in  1                 Core clock, 850 MHz or 1 GHz (section 8)
``rst_n``     in  1                 Core reset, active low
``rng_valid`` in  1     ``clk``     Range offered
``rng_data``  in  64    ``clk``     Range fields (section 3.1)
``rng_ready`` out 1     ``clk``     Range taken on this edge if valid
``ack_valid`` out 1     ``clk``     ACK offered
``ack_data``  out 320   ``clk``     ACK fields (section 3.2)
``ack_ready`` in  1     ``clk``     ACK taken on this edge if valid
``reg_clk``   in  1                 Register port clock, 100 MHz
``reg_rst_n`` in  1                 Register port reset, active low
``reg_req``   in  1     ``reg_clk`` Register request
``reg_we``    in  1     ``reg_clk`` Write when high, read when low
``reg_addr``  in  8     ``reg_clk`` Register address
``reg_wdata`` in  32    ``reg_clk`` Write data
``reg_ack``   out 1     ``reg_clk`` Register acknowledge
``reg_rdata`` out 32    ``reg_clk`` Read data, valid while ``reg_ack`` is high
``scan_en``   in  1                 Scan shift enable
``test_mode`` in  1                 Test mode (scan and reset bypass)
``scan_in``   in  9                 Scan chain inputs
``scan_out``  out 9                 Scan chain outputs, low while ``test_mode`` is low
============= === ===== =========== ==================================================

In functional operation ``scan_en``, ``test_mode`` and ``scan_in`` are held
low. ``clk`` and ``reg_clk`` are asynchronous to each other. ``clk`` must run
at least 2.5 times as fast as ``reg_clk`` for a register reset to act as
section 6.2 states.

2.2 Range stream
----------------

The range stream is a valid/ready stream on ``clk``. A range is transferred on
every rising edge of ``clk`` at which ``rng_valid`` and ``rng_ready`` are both
high. ``rng_valid`` and ``rng_data`` may change freely between transfers. The
block takes one range every cycle while ``rng_ready`` is high, including
back-to-back ranges on one connection.

``rng_ready`` is low while the core is in reset or runs its reset sweep
(section 6), while ``CONTROL.ENABLE`` is 0, and while the input buffer is
full. ``rng_ready`` follows a write to ``CONTROL.ENABLE`` no later than one
``clk`` cycle after ``reg_ack`` rises for it. A register command takes one
pipeline slot, so ``rng_ready`` can fall for one cycle per command.

2.3 ACK stream
--------------

The ACK stream is a valid/ready stream on ``clk``. An ACK is transferred on
every rising edge at which ``ack_valid`` and ``ack_ready`` are both high.
Once ``ack_valid`` is high, it stays high and ``ack_data`` stays stable until
the transfer. Every transferred range yields exactly one ACK, and ACKs leave
in the order in which their ranges arrived. Register commands yield no ACK.

``ack_data`` changes only on a rising edge after which ``ack_valid`` is high,
and on the first rising edge after ``rst_n`` falls. Apart from that edge, it
holds its value while ``ack_valid`` is low. After a core reset its value is
free until the next ACK is offered.

With ``ack_ready`` high from edge *k* on, no register command in between and
no earlier range waiting in the input buffer, the ACK of a range transferred
at edge *k* is offered from edge *k* + 7 and transfers at edge *k* + 8, which
is a latency of 8 cycles. The specification's limit is 12 cycles. While
``ack_ready`` is low, two ACKs are buffered, then the whole pipeline stops,
and ``rng_ready`` falls once the two-entry input buffer is full. No ACK is
lost, repeated or reordered by backpressure, and timing never changes the
content of an ACK.

2.4 Register port
-----------------

The register port is a four-phase request/acknowledge handshake on
``reg_clk``.

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds all of them stable until ``reg_ack`` is
   high.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise the next request once
   ``reg_ack`` is low.

``reg_rdata`` changes only on the ``reg_clk`` edge at which ``reg_ack`` rises
for a read, and holds the data of the last read through any writes and
commands. After power-up and after ``reg_rst_n`` falls, it may also change on
the next ``reg_clk`` edge and on the edge at which ``reg_ack`` rises for the
first access, read or write, because a read that the reset withdrew can still
deliver its data.

A request crosses to the core through a two-flop synchroniser, and the
acknowledge returns the same way. A plain register access therefore takes
5 ``reg_clk`` cycles from the rise of ``reg_req`` to the rise of ``reg_ack``
once the sweep has ended, with ``clk`` at its grade's frequency. A write to
``COMMAND`` is acknowledged only after the command has passed through the
pipeline, so it also waits for any output backpressure.

3 Data formats
==============

3.1 Range
---------

A range names a connection, its first segment index and its length in
segments. Its fields lie in ``rng_data`` as follows.

=========== ============ ====================================================
Bits        Field        Meaning
=========== ============ ====================================================
[31:0]      ``first``    First segment index, modulo 2^32
[38:32]     ``length``   Number of segments, 1 to 64
[45:39]     ``conn``     Connection, 0 to 127
[63:46]     reserved     Ignored
=========== ============ ====================================================

A range with ``length`` of 0 or above 64 is malformed. It is still taken and
answered with an ACK, changes no window and is counted (section 5.3).

3.2 ACK
-------

An ACK names the connection, the cumulative acknowledgment and up to four
SACK blocks. Its fields lie in ``ack_data`` as follows.

=========== ============ ====================================================
Bits        Field        Meaning
=========== ============ ====================================================
[6:0]       ``conn``     Connection of the range
[7]         ``dsack``    D-SACK flag (section 4.4), always 0 in the base revision
[10:8]      ``count``    Number of valid SACK blocks, 0 to 4
[15:11]     reserved     0
[47:16]     ``ack``      Cumulative acknowledgment A'
[63:48]     reserved     0
[95:64]     ``left0``    Block 0 left edge (first segment of the block)
[127:96]    ``right0``   Block 0 right edge (one past its last segment)
[191:128]   block 1      Left edge in [159:128], right edge in [191:160]
[255:192]   block 2      Left edge in [223:192], right edge in [255:224]
[319:256]   block 3      Left edge in [287:256], right edge in [319:288]
=========== ============ ====================================================

Blocks at and above ``count`` are 0. Block 0 is the most recent, or the
D-SACK block when ``dsack`` is 1.

4 Function
==========

4.1 Connection state
--------------------

Segment indices are 32-bit and all arithmetic on them is modulo 2^32. Each
connection has the following state.

* The acknowledgment *A*, the first segment that has not been received.
* The receive window. Its base word is *W* = 64 * floor(*A* / 64), and it
  holds the segments from *A* up to, but not including, the window top
  *T* = *W* + *D*, where the depth *D* is 1,024 (768 in ``sack_768``).
  Every segment of the window is either received or not.
* The SACK list of at most four blocks, most recent first. Every block lies
  wholly above *A*.
* Four counters (section 5.3).

After the reset sweep every connection has *A* = 0, no received segment, an
empty list and zero counters.

4.2 Processing a range
----------------------

Ranges and register commands are processed one at a time in arrival order.
Each is processed as if every earlier one had completed. A range arrives at
the edge at which it is transferred, even while it then waits in the input
buffer. A register command arrives at the ``clk`` edge at which the core
takes its ``COMMAND`` write, so it is processed after every range transferred
on or before that edge and ahead of every range transferred later. For a
range with first segment *S* and length *L* on a connection with state *A*
and *T*, each segment *s* of [*S*, *S* + *L*) is classified as follows.

======================== ==========================================================
Class                    Condition
======================== ==========================================================
Duplicate                (*s* - *A*) mod 2^32 >= 2^31
Beyond the window        Not duplicate, and (*s* - *A*) mod 2^32 >= *T* - *A*
Accepted                 Otherwise, that is *A* <= *s* < *T*
======================== ==========================================================

The range is then processed in five steps.

1. Every accepted segment is marked received. Duplicate and beyond-window
   segments are dropped and counted.
2. The new acknowledgment *A'* is the first segment at or after *A* that is
   not received. If every segment up to *T* is received, *A'* = *T*.
3. The window moves to base word *W'* = 64 * floor(*A'* / 64) and top
   *T'* = *W'* + *D*. Segments from *T* up to *T'* enter the window as not
   received.
4. If the range has an accepted segment above *A'*, its block is the longest
   run of received segments that contains its accepted segments. The left
   edge is the first segment of the run and the right edge is one past its
   last, and the right edge is at most *T*. The list becomes this block,
   followed by the earlier blocks that lie above *A'* and are not contained in
   it, in their earlier order, cut to four blocks. Otherwise the list keeps
   the earlier blocks that lie above *A'*, in their order. A block lies above
   *A'* when its left edge *l* gives 0 < (*l* - *A'*) mod 2^32 < 2^31.
5. The ACK carries the connection, *A'*, the number of blocks in the list and
   the blocks. In the D-SACK revision, section 4.4 gives the ACK of a D-SACK
   range instead.

Note that the accepted part of a range is always one run, and that it lies
either wholly below *A'* or wholly above it, since *A'* itself is not
received. An earlier block either lies inside the new block or is disjoint
from it. A malformed range is processed with no segment, so only step 4's
"Otherwise" and step 5 apply, with *A'* = *A*.

4.3 Examples
------------

The following sequences on one connection start from *A* = 0 with an empty
window. Each line gives the range as [*S*, *S* + *L*) and the ACK that
follows it. They hold for the base revision and for the D-SACK revision with
``DSACK_ENABLE`` at 0.

======================== ======= ==============================================
Range                    A'      SACK list
======================== ======= ==============================================
[10, 20)                 0       [10, 20)
[30, 40)                 0       [30, 40), [10, 20)
[0, 10)                  20      [30, 40)
[20, 30)                 40      none
[1100, 1110)             40      none (beyond the window, top is 1,024)
[1000, 1030)             40      [1000, 1024)
[5, 15)                  40      [1000, 1024) (duplicate)
======================== ======= ==============================================

4.4 D-SACK reporting
--------------------

In the D-SACK revision, with ``CONTROL.DSACK_ENABLE`` at 1, a range that only
repeats segments below the acknowledgment is reported to the sender as a
D-SACK block (RFC 2883, section 4).

A range is a D-SACK range when it is well-formed and every one of its
segments is a duplicate by the rule of section 4.2, judged against the *A*
that the range itself sees, that is the *A* after every earlier range. Its
duplicate count then equals its length. A range that straddles *A*, with
duplicate and accepted segments, is not a D-SACK range. Neither is a malformed
range nor a range with segments beyond the window. After ``INITIALISE`` with
base *B*, *A* = *B*, so a range wholly below *B* is a D-SACK range like any
other.

A D-SACK range is processed by steps 1 to 4 of section 4.2 like any other
range. It marks no segment, so *A'* = *A* and the list keeps all its blocks.
The ACK then carries the following fields.

======================= ==========================================================
Field                   Value
======================= ==========================================================
``dsack``               1
``ack``                 *A'*
Block 0                 The range itself, left edge *S* and right edge
                        (*S* + *L*) mod 2^32
Blocks 1 to 3           The first three blocks of the list, in their order
``count``               1 + min(3, *n*), where *n* is the number of blocks in
                        the list
======================= ==========================================================

The D-SACK block never enters the list. A fourth block of the list is kept and
appears again in later ACKs, but not in this one. The list, *A*, the window
and the four counters after a D-SACK range are exactly those of the base
revision after the same range. With ``DSACK_ENABLE`` at 0, and for every range
that is not a D-SACK range, the ACK is that of the base revision with
``dsack`` at 0. Latency and rate are those of section 2.3.

The following sequence on one connection starts after ``INITIALISE`` with
``BASE`` = 1,000,000 and with ``DSACK_ENABLE`` at 1. Each line gives the range
as [*S*, *S* + *L*) and the ACK that follows it, with block 0 first.

========================== ========= ===== ==============================================
Range                      A'        dsack Blocks
========================== ========= ===== ==============================================
[5, 69)                    1,000,000 1     [5, 69)
[1,000,010, 1,000,020)     1,000,000 0     [1,000,010, 1,000,020)
[1,000,030, 1,000,040)     1,000,000 0     [1,000,030, 1,000,040), [1,000,010, 1,000,020)
[999,990, 1,000,000)       1,000,000 1     [999,990, 1,000,000), [1,000,030, 1,000,040),
                                           [1,000,010, 1,000,020)
[999,995, 1,000,005)       1,000,005 0     [1,000,030, 1,000,040), [1,000,010, 1,000,020)
                                           (straddles *A*)
[1,000,050, 1,000,060)     1,000,005 0     [1,000,050, 1,000,060), [1,000,030, 1,000,040),
                                           [1,000,010, 1,000,020)
[1,000,070, 1,000,080)     1,000,005 0     [1,000,070, 1,000,080), [1,000,050, 1,000,060),
                                           [1,000,030, 1,000,040), [1,000,010, 1,000,020)
[4,294,967,290, 4)         1,000,005 1     [4,294,967,290, 4), [1,000,070, 1,000,080),
                                           [1,000,050, 1,000,060), [1,000,030, 1,000,040)
[1,000,012, 1,000,016)     1,000,005 0     [1,000,010, 1,000,020), [1,000,070, 1,000,080),
                                           [1,000,050, 1,000,060), [1,000,030, 1,000,040)
                                           (above *A*, so not a duplicate)
*S* = 5, *L* = 0           1,000,005 0     As the line above (malformed)
[1,002,000, 1,002,010)     1,000,005 0     As the line above (beyond the window)
[1,000,005, 1,000,010)     1,000,020 0     [1,000,070, 1,000,080), [1,000,050, 1,000,060),
                                           [1,000,030, 1,000,040)
[1,000,008, 1,000,012)     1,000,020 1     [1,000,008, 1,000,012), [1,000,070, 1,000,080),
                                           [1,000,050, 1,000,060), [1,000,030, 1,000,040)
========================== ========= ===== ==============================================

The range [4,294,967,290, 4) lies below *A* modulo 2^32, and its right edge
wraps. The last range lies below the *A* of 1,000,020 set by the range before
it, even when that range is still in the pipeline. With ``DSACK_ENABLE`` at 0,
the first range instead gives ``count`` 0 and ``dsack`` 0, as in the base
revision.

The enable is sampled for each range in the RB stage of the pipeline (design
plan, section 4.2), on the edge at which the range leaves it. Under the
conditions of section 2.3 for a latency of 8, that is the fifth rising edge of
``clk`` after the range was transferred. A write to ``CONTROL``
therefore takes effect between two ranges, which the host cannot choose.
Verification checks the following rule. A range whose ACK was transferred
before the host raised ``reg_req`` for the write uses the old value. A range
transferred after ``reg_ack`` rose for the write uses the new value. Each range
in between may use either value, independently of the others, and its ACK is
then exactly that of the value it used.

4.5 Three-block limit
---------------------

In the limit revision, with ``CONTROL.LIMIT3`` at 1, every ACK carries at most
three SACK blocks. A SACK option sent beside the Timestamps option has room
for at most three blocks (RFC 2018, section 3), so a sender that uses
timestamps sees exactly what it would receive on the wire.

The limit changes only the ACK. With *n* the number of blocks that the ACK
would carry with the bit at 0, the ACK carries the following fields.

============== ========================================================
Field          Value with ``LIMIT3`` at 1
============== ========================================================
``count``      min(*n*, 3)
Blocks 0 to 2  As with the bit at 0
Block 3        0 (``ack_data[319:256]``)
Other fields   As with the bit at 0
============== ========================================================

The list of the connection, *A*, the window and the counters are exactly
those of the base revision after the same ranges, whatever the bit. A fourth
block stays in the list and ages as in section 4.2, so an ACK formatted after
the bit is cleared carries it again if it is still in the list.

The bit is sampled for each range in the FMT stage of the pipeline (design
plan, section 4.2), on the edge at which the range's ACK enters the output
buffer. Under the conditions of section 2.3 for a latency of 8, that is the
seventh rising edge of ``clk`` after the range was transferred. A write to
``CONTROL`` therefore takes effect between two ranges, which the host cannot
choose. Verification checks the rule of section 4.4 for ``DSACK_ENABLE``. A
range whose ACK was transferred before the host raised ``reg_req`` for the
write uses the old value. A range transferred after ``reg_ack`` rose for the
write uses the new value. Each range in between may use either value,
independently of the others, and its ACK is then exactly that of the value it
used.

4.6 Window depth of sack_768
----------------------------

The derivative ``sack_768`` has *D* = 768. Every rule of sections 4.1 to 4.3
holds with that depth, and nothing else at the ports or registers differs
from the base revision: the port list, the formats, the latency, the register
map and the reset behaviour are the same, and the derivative has no D-SACK
or limit bit. The differences that follow from the depth are listed below.

==================== ==========================================================
Item                 In ``sack_768``
==================== ==========================================================
Window top           *T* = *W* + 768, so the window holds 768 - (*A* mod 64)
                     segments from *A*, from 705 to 768
Beyond the window    A segment *s* with 768 - (*A* mod 64) <= (*s* - *A*)
                     mod 2^32 < 2^31 is dropped and counted in counter 2
Block right edge     At most *W* + 768 of the window in which it was found
*A'* per range       At most *W* + 768, so the window moves by at most 12
                     words per range
``INITIALISE``       Any 32-bit base, as in the base revision, across the
                     2^32 wrap included
Counters             As in section 5.3, with the window above
==================== ==========================================================

The following sequence on one connection starts from *A* = 0 with an empty
window, as in section 4.3.

======================== ======= ==============================================
Range                    A'      SACK list
======================== ======= ==============================================
[10, 20)                 0       [10, 20)
[760, 780)               0       [760, 768), [10, 20)
[800, 810)               0       [760, 768), [10, 20) (beyond the window)
[0, 10)                  20      [760, 768)
[20, 64)                 64      [760, 768)
[768, 780)               64      [760, 780)
======================== ======= ==============================================

After [20, 64) the window is [64, 832), so [768, 780) is accepted and joins
the block [760, 768), whose right edge had been capped at the earlier top.

5 Registers
===========

5.1 Register map
----------------

The register map holds 32-bit registers at word addresses. Addresses not
listed read 0 and ignore writes. Reserved bits read 0 and ignore writes. All
registers are in the core domain and are reset by ``rst_n``.

======= ================ ==== =========== =====================================================
Address Name             Type Reset       Fields
======= ================ ==== =========== =====================================================
0x00    ``CONTROL``      RW   0x00000000  [0] ``ENABLE``, [1] ``DSACK_ENABLE`` (D-SACK revision),
                                          [2] ``LIMIT3`` (limit revision)
0x01    ``STATUS``       RO   0x00000000  [0] ``READY``, [1] ``BUSY``
0x02    ``CONNECTION``   RW   0x00000000  [6:0] connection for ``COMMAND``
0x03    ``BASE``         RW   0x00000000  [31:0] base for ``INITIALISE``
0x04    ``COMMAND``      WO   n/a         [1:0] command code, reads 0
0x08    ``READ_ACK``     RO   0x00000000  Acknowledgment taken by the last ``READ``
0x09    ``READ_COUNT0``  RO   0x00000000  Counter 0 taken by the last ``READ``
0x0A    ``READ_COUNT1``  RO   0x00000000  Counter 1 taken by the last ``READ``
0x0B    ``READ_COUNT2``  RO   0x00000000  Counter 2 taken by the last ``READ``
0x0C    ``READ_COUNT3``  RO   0x00000000  Counter 3 taken by the last ``READ``
0x10    ``RANGES``       RO   0x00000000  Ranges taken, all connections
0x11    ``ACKS``         RO   0x00000000  ACKs transferred
0x12    ``MALFORMED``    RO   0x00000000  Malformed ranges taken
0x13    ``STALLS``       RO   0x00000000  Cycles with ``ack_valid`` high and ``ack_ready`` low
======= ================ ==== =========== =====================================================

``ENABLE`` lets ranges in when 1. In the D-SACK revision, ``DSACK_ENABLE``
turns D-SACK reporting on when 1 (section 4.4). In the limit revision,
``LIMIT3`` caps every ACK at three blocks when 1 (section 4.5). Each of the
two bits is reserved in the other revisions, reads 0 there and ignores
writes. ``READY`` is 1 once the reset sweep has ended. ``BUSY`` is 1 while a
range waits in the input buffer, a range or command is in the pipeline or an
ACK waits in the output buffer, as sampled when the read is served.

5.2 Commands
------------

A write to ``COMMAND`` starts a command on the connection in ``CONNECTION``.
The command enters the pipeline as one slot between two ranges and takes
effect in pipeline order. The write is acknowledged once the command has left
the pipeline. The command codes are given below.

==== ============== ===============================================================
Code Name           Effect
==== ============== ===============================================================
0    none           No effect, acknowledged at once
1    ``INITIALISE`` Sets *A* to ``BASE``, empties the window and the list, and
                    clears the four counters of the connection
2    ``READ``       Copies *A* and the four counters of the connection into
                    ``READ_ACK`` and ``READ_COUNT0`` to ``READ_COUNT3``
3    none           No effect, acknowledged at once
==== ============== ===============================================================

``INITIALISE`` and ``READ`` produce no ACK.

5.3 Counters
------------

Each connection has four 32-bit counters, read through ``READ``. Each counter
wraps at 2^32.

======== ===========================================================
Counter  Counts
======== ===========================================================
0        Ranges taken on the connection, malformed ones included
1        Duplicate segments (section 4.2)
2        Beyond-window segments (section 4.2)
3        Malformed ranges
======== ===========================================================

The global counters ``RANGES``, ``ACKS``, ``MALFORMED`` and ``STALLS`` count
over all connections and also wrap at 2^32.

Both revisions count alike. The segments of a D-SACK range are counted in
counter 1 as duplicates, and the D-SACK revision adds no counter.

6 Resets
========

6.1 Reset behaviour
-------------------

Each reset asserts asynchronously and is released through a synchroniser in
its own domain. Each clock must run while its reset is low. The minimum
lengths and effects are given below.

============== =========================== ==============================================
Reset          Minimum low time            Effect
============== =========================== ==============================================
``rst_n``      4 ``clk`` cycles            Clears the pipeline, both buffers and every
                                           register of section 5.1, then runs the reset
                                           sweep
``reg_rst_n``  4 ``reg_clk`` cycles        Clears the register port handshake
============== =========================== ==============================================

After ``rst_n`` rises, the reset sweep writes the state of section 4.1 to all
128 connections and counts as part of the core reset. ``rng_ready`` and
``ack_valid`` go low as soon as ``rst_n`` falls and stay low until the sweep
has ended, and ``rng_ready`` rises only once ``CONTROL.ENABLE`` has been
written to 1. ``reg_ack`` goes low as soon as ``reg_rst_n`` falls.

Counted in ``clk`` rising edges after ``rst_n`` rises, the sweep has ended
after edge 137, a register request raised while ``rst_n`` is low or at least
3 ``reg_clk`` cycles before edge 138 is taken on edge 138, and ``rng_ready``
can first be high after edge 139 when that request writes 1 to
``CONTROL.ENABLE``. For a plain read or write, ``reg_ack`` then rises on the
third ``reg_clk`` rising edge after edge 138 (the fourth where the two edges
nearly coincide), and its place counted from the rise of ``rst_n`` depends on
the phase between the clocks and is not fixed. These counts hold when
``rst_n`` rises away from a ``clk`` edge. Close to an edge they may all be one
higher or one lower.

6.2 Effect of each reset on the other domain
--------------------------------------------

The core reset does not reset the register port. A register request that is
pending or in progress when ``rst_n`` falls is served after the sweep has
ended, with the state after the reset. Where its acknowledge was already on
its way to the register port when ``rst_n`` fell, the access may instead
complete at once with the result from before the reset. Which of the two
happens depends on the phase of the clocks. Everything written before a core
reset, such as an initialised connection, is lost.

The register port reset does not reset the core. A request that is pending
when ``reg_rst_n`` falls is withdrawn. If the core has already taken it, the
core completes it without acknowledging it, and takes no new request until it
has done so. With the clocks of section 2.1, the address, data and write
enable that the core takes are always those of one whole request, never a
mixture. A request that the host raises while ``reg_rst_n`` is low, or in the
first cycles after it rises, is served once the synchronised reset has
released.

When both resets are low together, each has its own effect. They may rise in
either order.

7 Outcomes where requests meet
==============================

The following table gives the outcome wherever two requests can meet on one
address or resource.

======================================= ==================================================
Case                                    Outcome
======================================= ==================================================
Back-to-back ranges on one connection   Each range sees the result of every earlier one
                                        (section 4.2), at the full rate
A command and a range on one            The command takes effect in pipeline order. Every
connection                              ACK is consistent with the command falling between
                                        two consecutive ranges, and the host cannot choose
                                        which two
``READ`` while ranges update the        The values are exactly those after the ranges ahead
connection                              of the command and before those behind it
Global counter read during an update    The value is taken in one cycle while the access is
                                        served, and which cycle is free
Register access during the reset        Held without acknowledge until the sweep ends, then
sweep                                   served on the swept state
Range offered during reset or sweep     Not taken, since ``rng_ready`` is low
Output backpressure                     ACKs wait in order, and the pipeline and then the
                                        input stop (section 2.3)
Core reset with ACKs waiting            The waiting ACKs and the ranges in the pipeline are
                                        discarded
``DSACK_ENABLE`` written while ranges   Each ACK follows the old or the new value as a
are in flight (D-SACK revision)         whole (section 4.4)
``LIMIT3`` written while ranges are in  Each ACK follows the old or the new value as a
flight (limit revision)                 whole (section 4.5)
======================================= ==================================================

8 Speed grades
==============

The two speed grades are one die, with one layout, one set of masks and one
outline, sorted at two core clocks. A device of the 1 GHz grade also meets
every figure of the 850 MHz grade when it runs at 850 MHz. The 1 GHz grade is
offered for the base revision only. The D-SACK and limit revisions are
850 MHz parts. The function is the
same at both grades, cycle for cycle, with the latency of 8 cycles of
section 2.3.

The figures of the two grades are given below. Both grades are timed at SS
(0.63 V, 100 C), with hold at FF.

============================== =============================== ===============================
Figure                         850 MHz grade                   1 GHz grade
============================== =============================== ===============================
Core clock ``clk``             850 MHz                         1 GHz
``clk`` period                 1.176 ns                        1.0 ns
Range input budget             470 ps                          470 ps
ACK output budget              590 ps                          590 ps
Register port budget           5 ns                            5 ns
Register clock ``reg_clk``     100 MHz, 10 ns                  100 MHz, 10 ns
Scan shift                     100 MHz, both clocks 10 ns      100 MHz, both clocks 10 ns
Latency                        8 cycles, 9.41 ns               8 cycles, 8.0 ns
Throughput                     850 million ranges per second   1,000 million ranges per second
Macro power for IR drop        1.5 mW                          1.8 mW
============================== =============================== ===============================

The port budgets are the delays outside the block, in the packet parser, the
transmit generator and the register host, so they are absolute figures that
do not shrink with the period. The macro power is the full-load estimate for
each of the 21 ``fakeregfile_128x64`` macros (17 in ``sack_768``) in the static
IR drop analysis.

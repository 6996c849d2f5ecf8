======================================
R26 Where R24's and R25's layouts part
======================================

R25 took its second limit-change round on a base built at 4 threads, and
R25a, at 8 threads, rebuilt R24's layout. A later build of a clean clone of
1bc2086 at 4 threads, on a machine with 8 CPUs, gave R24's layout at every
stage, so the thread count alone does not choose between them. R26 compared
the databases of R25 and R25a stage by stage, rebuilt the base at 4 threads
on this machine (15 CPUs) through detailed routing, and ran the router and
the clock-tree stage again from saved databases. Nothing in the flow was
changed.

1 Where they part
=================

Each database was written as DEF, and its nets and instances were listed in
database order (``getNets``, ``getInsts``). The table below compares R25's
with R25a's.

================= ================= ======================================
Stage             DEF               Database order
================= ================= ======================================
Detailed place    equal             equal
Clock tree        equal             two instances and two nets swapped
Global route      equal             the same two swapped; guides equal
Detailed route    differ            differ
================= ================= ======================================

The two instances are buffers of the tree stage's setup repair, on the scan
link to ``pipeline.slice[0].bitmap.row_word[42]``. The two builds gave them
the same names, cells and places but each other's slots::

   R25, 4 threads                 R25a, 8 threads
   inst 40905 rebuffer12122       inst 40905 rebuffer12121
   inst 40908 rebuffer12121       inst 40908 rebuffer12122
   net  37656 net12121            net  37656 net12120
   net  37659 net12120            net  37659 net12121

The tree and global-route logs of the two builds are equal apart from the
thread-count lines and run times. No other difference was found between the
global-route databases, and the detailed router's logs part at track
assignment (35,232 against 35,250 vertical wires).

2 Detailed routing
==================

R25's global-route database was routed again at 8 threads with
``detail_route.tcl``. The routed DEF equals R25's byte for byte, not R25a's.
This machine's build at 4 threads gave R25's order at the tree stage and
R25's routed DEF (MD5 ``2e997e18``). From one database, the router gives one
result at 4 and 8 threads.

============================ ======= ===================== ============
Routed DEF                   Threads Global-route database MD5
============================ ======= ===================== ============
R25                          4       R25's                 ``2e997e18``
R25a (R24's layout)          8       R25a's                ``c2dfb74e``
R25's database, routed again 8       R25's                 ``2e997e18``
This machine's build         4       its own               ``2e997e18``
============================ ======= ===================== ============

3 Clock-tree stage
==================

The tree stage was run again on this machine from the placed database. Its
timing repair runs on one thread (``flow/scripts/load.tcl``). A copy of
``cts.tcl`` that listed the database order at eight points of the stage gave
equal lists at 4 and 8 threads at every point, and R25a's order at the end.
The stage's own script gave R25's order at 4 threads and R25a's at 8. The
table below gives each run.

=============================== ======= =================
Run                             Threads Order at the end
=============================== ======= =================
Base build (``make route``)     4       R25's
``cts.tcl``, two runs           4       R25's, R25's
``cts.tcl``                     8       R25a's
``cts.tcl`` with order lists    4       R25a's
``cts.tcl`` with order lists    8       R25a's
=============================== ======= =================

On this machine the script's order follows the thread count, but adding Tcl
code to the session was enough to change it at 4 threads, and the other
machine gave R25a's order at 4. The order therefore follows neither the
inputs nor the thread count alone. This points at the process's memory
history, but the cause was not found.

4 Outcome
=========

No layout or check changed. The documents now say that ``THREADS``
defaults to 8 because the release layouts were built at 8, and that a
rebuild is not assured to repeat them (known weakness 5.11). Rebuilding the
database from DEF before routing could give an order set by the DEF, which
is equal between the builds. It was not tried, since it would change every
layout.

5 Not run
=========

This machine's build stopped after detailed routing. Its post-route stage,
the revisions, the part and the sign-off were not run. The build on the
machine with 8 CPUs was not repeated here, and its figures are not in
``runs.csv``.

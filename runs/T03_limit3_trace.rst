==========================================
T03 Trace comparison of the limit revision
==========================================

The limit revision caps every ACK at three SACK blocks while
``CONTROL.LIMIT3`` is 1 and must behave exactly as the base revision, cycle
for cycle, while the bit is 0. Run T03 compared the port traces of the limit
revision with those of the base RTL in a checkout of commit 9a2728c. The
limit tree ``build/eco/limit3`` is the checkout's ``rtl``, ``sim``, ``tb``,
``tests`` and ``design.json`` with ``eco/limit3/rtl.patch`` (SHA-256
fe0f4de4cb9a...) and ``eco/limit3/tb.patch`` (a459dbb7b4c7...) applied. The
testbench patch changes only ``sack_reference.sv`` and ``sack_tb.sv``, and
both sides are compiled with the checkout's trace bench and clock-gate model.
Verilator 5.046 built every model with 4 threads. The same figures were
obtained at commit 457dc58, before the testbench patch and with the first
form of the count cap, which compared the count with 4 rather than 3.

1 Comparison with the bit clear
===============================

``make trace-limit3`` runs ``scripts/trace.sh`` with the checkout as the
reference and the limit tree as the candidate. The trace bench writes
``CONTROL`` once, with the value 1, so ``LIMIT3`` stays at its reset value of
0. The command printed::

    $ make trace-limit3
    scripts/trace.sh build/eco/limit3
    trace workload: 6596 cycles (0 to 6595), 5251 ranges, 5251 ACKs, 0 differing lines
    trace burst: 6596 cycles (0 to 6595), 6000 ranges, 6000 ACKs, 0 differing lines

The target exited with status 0. Its figures are given in the following
table.

========== ============= ======== ======= ================
Test       Cycles        Ranges   ACKs    Differing lines
========== ============= ======== ======= ================
workload   0 to 6,595    5,251    5,251   0
burst      0 to 6,595    6,000    6,000   0
========== ============= ======== ======= ================

2 Check by hand with the bit set
================================

A copy of the trace bench that writes 5 to ``CONTROL`` (``ENABLE`` and
``LIMIT3``) was built against the checkout and against the limit tree,
outside the repository, and was not committed. On the checkout, where bit 2
is reserved, its traces are identical to those of the unchanged bench. A
short comparison, also not committed, applied the limit to the ``ack_data``
of every base trace line (a count of 4 becomes 3, and bits [319:256] are
cleared) and compared the result with the limit tree's line, all other
values included. Every line of both tests matched.

The following table gives the ACKs transferred in the base traces by their
block count, and the cycles in which the limit tree's trace differs from the
base.

========== ====== ====== ====== ====== ======= =====================
Test       0      1      2      3      4       Cycles that differ
========== ====== ====== ====== ====== ======= =====================
workload   11     75     88     85     4,992   5,698
burst      0      1      1      1      5,997   5,997
========== ====== ====== ====== ====== ======= =====================

In the workload, ``ack_valid`` is high in 6,001 cycles, which include the
cycles in which an ACK waits with ``ack_ready`` low. The 5,698 cycles that
differ are those in which the waiting ACK has four blocks. The same
comparison, given the limit tree's traces with the bit clear from section 1
as the candidate, reported 5,698 and 5,997 mismatching cycles, so it fails
when the limit is absent.

3 Not compared
==============

The following were not compared by trace:

* a write to ``CONTROL`` between ranges, and the edge at which the bit is
  sampled, since both benches write ``CONTROL`` once before the first range
* the read-back of ``CONTROL``, since the bench never reads a register
* a fourth block kept in the list while the bit is set and sent again after
  it is cleared, since the bench never clears the bit
* the scan ports and test mode, which the bench ties off
* the other stimuli of the testbench (random, edges, registers, resets,
  review cases and vectors)
* any netlist of the revision, which the equivalence check of sign-off
  covers

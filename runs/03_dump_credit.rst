.. ============================================================================
.. 03_dump_credit.rst  FIFO overrun with all channels dumping (B1, B2)
.. ============================================================================

==================================
Runs B1 and B2: dump credits
==================================

1 Symptom
=========

The testbench's dump_all run, in which all 48 channels dump in window 3, failed
on commit 7a7fa32 with this line:

::

    BENCH FAIL err rose at 2212841.5 ns with STATUS 00000001, DUMP_OVERRUN
    00000000_00000000, DUMP_PENDING 0000ffff_ffffffff, fe0 sample 518

2 Diagnosis
===========

A copy of the RTL with prints in the scheduler showed the pass of window 3
taking 581 cycles, with a credit stall in every third slot. A credit was held
from naming (visit cycle -7) until the record had been written (cycle 34 at
the earliest), at least 41 cycles, so four credits allowed one visit every 12
cycles. The FIFO holds 115 cycles of samples beyond the window, and the pass
was 122 cycles over the window's 459.5.

3 Fix and result
================

dump_ctrl now returns the credit when a record starts its ten writes. A visit
named with that credit delivers its first dump words 26 cycles later at the
earliest, after the entry has drained, so the four credits never cover more
than four filled entries (specification, section 4.2). The figures before and
after are given in the following table.

===== =========== ============== ========================
Run   Commit      Pass length    dump_all
===== =========== ============== ========================
B1    7a7fa32     581 cycles     FE0_OVERRUN, BENCH FAIL
B2    b0c3cdf     533 cycles     BENCH PASS
===== =========== ============== ========================

All eleven runs pass on b0c3cdf (signoff --only design,bench). The margin
left is 41 cycles of FIFO, about 6 samples.

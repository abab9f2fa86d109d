.. ============================================================================
.. 02_placement_timing.rst  RTL fixes for placed timing (T1 to T3)
.. ============================================================================

==================================
Runs T1 to T3: placed timing
==================================

1 Cause
=======

Run F6 missed the placement bound of -0.43 ns by 0.07 ns. Its paths showed
three RTL causes: the host address split (10 c + i by a multiply) and decode
in front of dump_ctrl's control and the dump memory's A_MEN, about 40 gate
levels; the scheduler's slot phase selecting the addend of 450 accumulator
bits ahead of a 24-bit add; and the scheduler's window-release decision.

2 Fixes and figures
===================

dump_ctrl registers the address and its split, and writes records from an
address counter. The accumulator and the state write-back take local phase
decodes one cycle ahead. The scheduler registers the window count plus one
and finds the next channel with a prefix OR. The figures of each run are
given in the following table (slow corner for setup, fast for hold, ideal
clocks).

===== ========== ========= ========== ====== ===============
Run   WNS (ns)   TNS (ns)  Hold (ns)  Cells  Area (um2)
===== ========== ========= ========== ====== ===============
F6    -0.499     -13.9     -0.080     57,306 989,786
T1    -0.129     -0.171    -0.067     58,167 990,662
T2    -0.042     -0.142    +0.003     60,005 1,012,731
T3    +0.005     0.000     -0.034     60,820 1,028,306
===== ========== ========= ========== ====== ===============

The worst paths of T3 all pass: the dump select into dump_ctrl's record words
(+0.005 ns), read_word into code_gen's fetch address (+0.014 ns) and the fe0
window count into the pass mask (+0.032 ns). The memory read paths have
+1.00 to +1.20 ns. Dump record reads take two cycles more, within the
18 cycles that the host bridge allows.

3 Not run
=========

T1 to T3 are placement runs with ideal clocks. Hold was not repaired at this
stage, and many worst paths of F6 and T1 ran through chains of 25 to 35
rebuffer cells clustered within about 20 um, which the flow should look at.

.. ============================================================================
.. 13_memory_pins.rst  Runs R11 to R17: memory pin nets, clock branches and the closing run
.. ============================================================================

============================================================================
Run record: memory pins, clock branches and the closing run, runs R11 to R17
============================================================================

Each run of this record but R11 is the second ECO round on R5's
first-round database (the database that R8 and R8b started from, and that
the release run R9 repeats to the picosecond). Where the round finished,
the final stage followed, then ``signoff run signoff/kinneret_chip.toml
--only parasitics,corners,slack,electrical,clocks`` on its final database
(not on R17's) and make clock-report's script. R12 and R15 were stopped.

1 Cause of the memory pin misses
================================

R8b's second-round database was read in an OpenROAD session (a script
that is not committed) that listed, for every net of a memory pin, where
its antenna diodes and tie cells stand. The
global route stage puts an sg13g2_antennanp at every memory input and at
every gate that a memory output drives, and the floorplan stage's tie
repair puts each tie cell at its load, but the legalizer then pushed many
of them along the crowded pin channels between the memories. Of 2,068
memory diodes, 348 stood more than 60 um from the memory pin of their net,
up to 308 um. The misses of R8b follow from it:

.. code-block:: text

    u_state1 B_BM[0]      pin x 1482.9   tie u_macro_769 x 1683.5   diode x 1742.8   net 0.698 ns (limit 0.5952)
    u_state0 B_DIN[1]     pin x 1492.1   tie u_macro_591 x 1649.9   diode x 1714.5   net 0.678 ns
    u_state0 B_DOUT[4]    pin x 1538.0   read register x 1531.9     diode x 1694.8   load 75.3 fF (limit 64)
    u_state1 B_DOUT[3]    pin x 1520.3   read register x 1514.1     diode x 1731.7   load 71.6 fF

Five of the eight slow memory inputs are constant inputs, each on one net
of its pin, its own sg13g2_tielo and a diode, the two cells 150 to 260 um
along the channel from the pin. A sixth, A_DIN[2] of u_state0, is a data
input whose diode stands 188 um from the pin. Each of the five B_DOUT
outputs over the load limit drives a read register beside its pin and a
diode 150 to 240 um away along the channel. The two remaining slow inputs, B_ADDR[6] of u_state0 and u_state1,
are one net that an sg13g2_buf_8 drives from 265 um away; their diodes
stand at the pins.

2 Run R12: every far diode and tie back to its pin
==================================================

R12 (NUM_CORES=6) moved every memory diode and tie cell that stood more
than 100 um from its pin back to the pin, 297 cells, and legalized them
with every other cell held. The legalizer placed 1,429 such cells within
20 to 134 um of their pins in a trial on R8b's database (most within 30 to
50 um). The round's incremental global route then ran for 15 minutes on
one thread in FastRoute's maze routing (grt::FastRouteCore::mazeRouteMSMD,
read with gdb), where R8b's took seconds, and R12 was stopped, as R10 had
been with 1,227 tie cells moved.

3 Run R12b: only the nets near a memory pin's limit
===================================================

R12b (NUM_CORES=6) chooses the nets first: the limits are tightened to
0.5 ns and 54 fF (85% of the memory pins' 0.5952 ns and 64 fF at slow),
``report_check_types -max_slew -max_capacitance -violators`` is read on the
round's extracted wires, and only the memory pins in that list count. The
limits then go back to 0.8 ns and the Liberty's own. The diodes and ties
of those nets that stand over 60 um from their pin move back:

.. code-block:: text

    eco: 26 memory diodes and ties on 26 nets near a memory pin's limit moved back beside their pins
    repair_timing   WNS -0.876 -> +0.032 (as in R8b)
    hold repair     52 endpoints, 58 hold buffers -> +0.050
    antennas        31, then 1, then 0 nets
    after routing   worst slack max -0.075  tns max -0.366  worst slack min 0.023

The incremental global route ended at once. The sign-off run on R12b's final
database read:

.. code-block:: text

    fail pending/capacitance/*: nothing fails under the pending row kinneret_chip:electrical:capacitance/*: remove the row
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_state1.u_macro/B_ADDR[6] 0.6086 ns (at most 0.5952), u_state0.u_macro/B_ADDR[6] 0.6043 ns
    fail setup/func/slow_1p08V_125C: -0.074719 ns, u_scheduler.fe0_read_lane_cycle[0]/Q to u_scheduler.samples[8]/D; 12 of 17950 endpoints miss, by 0.3657 ns in all
    fail slew/func/typ_1p20V_25C: 274.05 ps (at most 150), scan_branch_lockup_44/GATE_N; 1 of 8775 pins over

No memory output is over its load limit at any corner, and six of the
eight slow memory inputs are no longer over. Hold is met in both modes at
every corner.

4 Run R13: early clock gates and slow clock pins
================================================

R13 (NUM_CORES=3) adds two clock steps to R12b's round, both before the
repairs:

* A clock gate whose registers' middle arrival lies more than 0.15 ns
  before the median of all registers at slow gets sg13g2_buf_4 cells in
  front of its clock input, one at a time with the arrivals read again,
  up to four. The gates hang on a tree of four levels with shallow trees
  of their own, and the first round can only move a gate to a tap of that
  tree, none of which comes late enough. On R5's first-round database
  this put two buffers before g_entry[0].g_group[2] of the dump groups
  (2.184 to 2.427 ns against a median of 2.535 ns), whose early capture
  set R8b's worst setup path, and one before g_entry[0].g_group[4].
* A register clock pin whose slew at slow is over 150 ps gets an
  sg13g2_buf_8 beside it, driven from its tree net: scan_branch_lockup_44
  (0.345 ns), scan_branch_lockup_27 (0.189 ns) and
  u_code_gen.host_memory_q[1] (0.175 ns).

.. code-block:: text

    repair_timing   24 endpoints, WNS -> +0.003
    hold repair     16 endpoints, 16 hold buffers -> +0.050
    antennas        38, then 1, then 0 nets
    after routing   worst slack max -0.103  tns max -0.417  worst slack min 0.039

The sign-off run on R13's final database read:

.. code-block:: text

    fail pending/capacitance/*: nothing fails under the pending row kinneret_chip:electrical:capacitance/*: remove the row
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_state1.u_macro/B_ADDR[6] 0.6055 ns (at most 0.5952), u_state0.u_macro/B_ADDR[6] 0.5983 ns
    fail setup/func/slow_1p08V_125C: -0.10305 ns, u_accumulator.dump_select[3]/Q to u_dump_ctrl.g_entry[3].g_group[3].group_words[0]/D; 14 of 17950 endpoints miss, by 0.4174 ns in all
    fail pending/slew/*: nothing fails under the pending row kinneret_chip:clocks:slew/*: remove the row

No register clock pin is over 150 ps at typical. make clock-report on R13
read a skew of 0.704 ns at slow against R12b's 0.956 ns: the lockup latch
scan_branch_lockup_44 stood 250 um from the other loads of
clknet_7_119_0, and with its own buffer that net's leaves (u_accumulator.acc,
3.135 ns at slow in R12b) no longer come last.

5 Run R14: memory input nets buffered amid their pins
=====================================================

R14 (NUM_CORES=6) adds one step to R13's round. A net of R12b's choice that
a logic cell drives and that has no diode or tie to move gets an
sg13g2_buf_8 at the middle of its memory pins, and the buffer takes the
memory pins and their diodes. On R5's first-round database this buffered
six nets, B_ADDR[6] of u_state0 and u_state1 among them.

.. code-block:: text

    eco: 26 memory diodes and ties on 26 nets near a memory pin's limit moved back beside their pins
    eco: 6 memory input nets buffered amid their pins
    repair_timing   23 endpoints, WNS -> +0.003
    hold repair     16 endpoints, 16 hold buffers -> +0.050
    antennas        39, then 3, then 0 nets
    after routing   worst slack max -0.180  tns max -0.809  worst slack min 0.043

The sign-off run on R14's final database read:

.. code-block:: text

    fail pending/slew/*: nothing fails under the pending row kinneret_chip:electrical:slew/*: remove the row
    fail pending/capacitance/*: nothing fails under the pending row kinneret_chip:electrical:capacitance/*: remove the row
    fail setup/func/slow_1p08V_125C: -0.17993 ns, u_accumulator.hold_read[2]/Q to u_dump_ctrl.g_entry[3].g_group[3].group_words[0]/D; 9 of 17950 endpoints miss, by 0.8092 ns in all
    fail pending/slew/*: nothing fails under the pending row kinneret_chip:clocks:slew/*: remove the row

No slew, load or fanout item is over at any corner in either mode, no
register clock pin is over 150 ps, and hold is met in both modes at every
corner. make clock-report on R14 read a skew of 0.701 ns at slow and
0.337 ns at fast. Its second round is the one of commit e5caffe, and the
pending rows of the three closed classes were removed after it.

R14's setup miss is larger than R12b's and R13's. Each of the three
rounds' repairs ended at or just above 0 ns before routing (+0.032 ns in
R12b, +0.003 ns in R13 and R14), and routing took 0.10 to 0.18 ns from the
dump groups' paths, which run from the accumulator's select and hold
registers through two fanout trees to the 64 words of a gated group. The
worst endpoint in R13 and R14 is g_entry[3].g_group[3], a group that was
not early enough at the round's start to be delayed.

6 Setup margin of the second round, and run R11
===============================================

The second round's setup repair now aims at 0.2 ns of slack
(repair_timing -setup_margin 0.2), more than the 0.10 to 0.18 ns that
routing took in R12b to R14 (commit d17a2e8). R15 ran that round on R5's
first-round database with NUM_CORES=6 and was stopped by mistake after
9 minutes, together with the first start of R11's second round; R11's
second round, below, is the same round on the same database at the same
thread count.

R11 is the closing run of the closure: ``make -k signoff NUM_CORES=6
SIGNOFF_ARGS=--record`` in a clean clone of commit 4eb2095 with an empty
build folder. Its stages up to the first ECO round were built from that
commit, and its first-round database is byte-identical (md5) to R5's and
R9's. The clone was then brought forward to the commits of this record,
which change only the second ECO round and signoff/pending, before that
round began. The first start of the round (commit e5caffe, R14's round)
was stopped after 16 minutes, and make was started again on commit d17a2e8
with ``-o build/flow/13_eco.odb``, since that commit changes eco.tcl in its
second-round branches only; it then built the second round, the final
stage, the GDS, seal ring and fill, ran ``signoff run`` whole and ran every
own check.

.. code-block:: text

    eco: 26 memory diodes and ties on 26 nets near a memory pin's limit moved back beside their pins
    eco: 6 memory input nets buffered amid their pins
    clock_balance: 3 delay buffers before clock gates; 3 clock pins buffered (as in R13 and R14)
    repair_timing   67 endpoints, WNS -> +0.045 (one endpoint, u_state0 A_DIN[2], short of the margin)
    hold repair     16 endpoints, 16 hold buffers -> +0.050
    antennas        30, then 1, then 0 nets
    after routing   worst slack max -0.013  tns max -0.013  worst slack min 0.003

The whole sign-off run of R11 read:

.. code-block:: text

    OPEN  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.012958 ns (at least 0), u_state_access.writeback_w2/Q to u_state1.u_macro/A_DIN[16]; 1 of 17950 endpoints miss, by 0.01296 ns in all
    SIGNOFF OPEN kinneret_chip (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, record

Antenna, electrical, clocks, DRC with density, LVS, IR drop (0.53% on VDD,
0.47% on VSS), power (82.58 mW, an estimate), gate-level simulation,
mutants (28 of 30, control 19 of 20) and every other check passed; hold is
+0.0033 ns at fast. Of the own checks, make clock-report failed on skew,
0.704 ns at slow against 0.6 (0.333 ns at fast, insertion 2.99 and 1.36 ns,
memory lead 0.196 and 0.078 ns, hold buffers 0.99%), and xcheck,
check-floorplan, tm2-spacing, board-timing (least margin 2.67 ns, spi_mosi
hold at fast), scan-shift, em-check (worst 0.78 of the limit, a Metal1 rail
pin; worst supply pad 0.25 of its rating), views, views-check (every group
equal) and pad-check (60 of 60) passed, each with its planted fault seen
to fail. The whole run took 4 h 42 min of wall time, with the stopped first
start of its second round (16 minutes) and a pause of 4 minutes before it.

7 Run R16: early leaf buffers delayed as well
=============================================

R16 (NUM_CORES=3) is R11's second round with one more change: the delays
of R13 go in front of leaf buffers as well as clock gates, for every
branch whose registers' middle arrival lies more than 0.12 ns before the
median (instead of 0.15 ns). The first round moves a leaf buffer only to
an earlier tap, since a later tap of the same tree is no more than a leaf
away, so an early leaf had no remedy before. On R5's first-round database
this put 77 sg13g2_buf_4 cells before 76 branches, the dump groups'
g_entry[0].g_group[2] and g_entry[0].g_group[4] among them.

.. code-block:: text

    repair_timing   71 endpoints, WNS -> +0.202 (none short of the 0.2 ns margin)
    hold repair     20 endpoints, 20 hold buffers -> +0.050
    antennas        33, then 2, then 0 nets
    after routing   worst slack max +0.018  tns max 0.000  worst slack min 0.034

The sign-off run on R16's final database read:

.. code-block:: text

    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row kinneret_chip:slack:setup/func/slow_1p08V_125C: remove the row
    PASS  electrical   19 of 19 items passed
    PASS  clocks       19 of 19 items passed

Setup and hold are met in both modes at every corner, and no electrical or
clock item is over; the one failure is the pending setup row, which has
nothing left under it. make clock-report on R16 read a skew of 0.611 ns at
slow against 0.6 (0.307 ns at fast), insertion 2.99 and 1.34 ns, a memory
lead of 0.078 and 0.029 ns and hold buffers of 1.00% of the cell area
(1,234,826 um2). The latest sink is the dump group g_entry[3].g_group[0]
at 2.988 ns, the earliest at 2.377 ns. Main carries this round from commit
e8b2764 on. No whole run has been made with it: at NUM_CORES=6 the round
will not repeat R16's figures to the picosecond.

8 Run R17: every early branch into a window
===========================================

R17 (NUM_CORES=6) is R16 with the delay rule aimed at the skew target
rather than the median: the slow clock pins get their buffers first, and
then every gate or leaf branch whose earliest register lies more than
0.5 ns before the latest register of the clock (0.1 ns inside the 0.6 ns
target) gets delay buffers, as long as its latest register stays 0.12 ns
clear of that latest one. On R5's first-round database the latest register
was at 3.003 ns, and 359 sg13g2_buf_4 cells went before 343 branches.

.. code-block:: text

    repair_timing   78 endpoints, WNS -> +0.214
    hold repair     20 endpoints, 20 hold buffers -> +0.050
    antennas        38, then 0 nets
    after routing   worst slack max -0.064  tns max -0.064  worst slack min 0.044

make clock-report on R17's final database read a skew of 0.538 ns at slow
(0.258 ns at fast), insertion 2.98 and 1.34 ns, a memory lead of 0.110 and
0.018 ns, and hold buffers of 1.00% of 1,238,945 um2; the sign-off run was
not made on it. R17 meets the skew target and misses setup on one
endpoint; R16 meets setup and misses skew by 11 ps. Main carries R16's rule.

9 Results
=========

Setup and hold are sign-off's for R11 to R16, and the ECO round's own
extracted figures for R17. Skew is make clock-report's at slow.

=============================== ========= ========= ========= ========= ========= ========= =========
Item                            R8b       R12b      R13       R14       R11       R16       R17
=============================== ========= ========= ========= ========= ========= ========= =========
Setup, func, slow (ns)          -0.073    -0.075    -0.103    -0.180    -0.013    +0.018    -0.064
Setup endpoints missing         10        12        14        9         1         0         1
Hold, fast (ns)                 +0.042    +0.023    +0.039    +0.043    +0.003    +0.033    +0.044
Memory inputs over slew, slow   8         2         2         0         0         0         n/a
Memory outputs over load, slow  5         0         0         0         0         0         n/a
Clock pins over 150 ps, typ     1         1         0         0         0         0         n/a
Clock skew, slow (ns)           0.931     0.956     0.704     0.701     0.704     0.611     0.538
Hold buffers, cell area         1.05%     1.05%     0.99%     0.99%     0.99%     1.00%     1.00%
=============================== ========= ========= ========= ========= ========= ========= =========

.. ============================================================================
.. 11_new_net_estimate.rst  Runs R8 and R8b: the second ECO round with new nets estimated
.. ============================================================================

=========================================================
Run record: new nets of the ECO round, runs R8 and R8b
=========================================================

1 Cause of R7's setup miss
==========================

R7's worst setup path, u_state_access.writeback_w2 to A_DIN[2] of u_state0
(-0.822 ns), was read in two OpenROAD sessions, one on R5's final database
and one on R7's, each with its own extracted slow SPEF and the functional
constraints with scan_en held low. The launch and capture clocks, the two
hold delay cells of the first round (hold11452, 0.81 ns, and hold11434,
0.84 ns) and the eight wire buffers ahead of the memory are alike in both.
The difference lies at one fanout buffer:

.. code-block:: text

    R5  fanout6066/X (sg13g2_buf_4)  21 loads  0.433 ns
        fanout6055/X (sg13g2_buf_1)            0.749 ns                 slack +0.317
    R7  fanout6066/X (sg13g2_buf_4)   1 load   0.220 ns
        fanout12373/X (sg13g2_buf_1)  7 loads  0.579 ns
        fanout12372/X (sg13g2_buf_1)  8 loads  0.804 ns
        fanout12371/X (sg13g2_buf_1)  8 loads  0.463 ns
        fanout6055/X (sg13g2_buf_2)            0.423 ns                 slack -0.822

The second round's repair_design split the 21 loads of fanout6066, whose
fanout exceeds the Liberty limit of 8, into a chain of three sg13g2_buf_1
cells. The ECO round reads the extracted SPEF into the timer but gives the
resizer no wire estimate (EST-0027, "no estimated parasitics. Using wire
load models"), so every net that the resizer made or changed had no wire at
all. The chain of sg13g2_buf_1 looked free, and its routed wires cost
1.3 ns. The same holds for the new nets into the memories, which is why
their input slews were over the limits only after routing.

2 Fix
=====

The second ECO round now calls estimate_parasitics -placement before it
reads the extracted SPEF. The resizer then estimates each net that it makes
or changes from placement, and the SPEF replaces the estimate on every
routed net. Read on R5's first-round database, the slack is the same with
and without the estimate:

.. code-block:: text

    SPEF only            worst slack max -0.462  tns max -3.072
    estimate, then SPEF  worst slack max -0.462  tns max -3.072

Two tool limits came out of the first tries, each in a run that stopped:

* With the estimate, repair_timing removed a buffer in its first pass, and
  the incremental global route stopped where it joined the buffer's two
  nets (GRT-0703, "No segment was found in the routing that connects to
  the pin position"). The second round now repairs setup with
  -skip_buffer_removal. The first round of R5 removed no buffer.
* With the estimate in the first round too, the resizer stopped after the
  round's 191 clock branch moves (EST-0104, "inconsistent parasitics
  state"). The first round therefore keeps no estimate, as before.

The second stop ended a whole-flow run of commit 972273a in its first ECO
round. R8's first build folder had no reports folder, so the router stopped
when it wrote its marker file (ODB-0269), and R8 was started again in a
folder with one.

3 Run R8
========

R8 ran the second ECO round of commit a2e027a on R5's first-round database
(the same database that R7 started from) with NUM_CORES=3, and the final
stage after it. Its repair saw the real miss before routing, and the round
ended as follows:

.. code-block:: text

    repair_timing   WNS -0.876 at u_state0.u_macro/A_DIN[2], 31 endpoints  ->  +0.032
    hold repair     52 endpoints, 59 hold buffers                           ->  +0.050
    after routing   worst slack max -0.130  tns max -0.425  worst slack min 0.034

``signoff run --only parasitics,corners,slack,electrical,clocks`` on R8's
final database read:

.. code-block:: text

    fail setup/func/slow_1p08V_125C: -0.1301 ns, writeback_select[0]/Q to acc[214]/D; 12 of 17950 endpoints miss, by 0.4251 ns in all
    OPEN  slack        41 of 42 items passed
    fail slew/func/slow_1p08V_125C: 9 pins over; worst u_state0.u_macro/B_BIST_BM[0] 0.7718 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_state0.u_macro/B_DOUT[4] 80.21 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 281.73 ps (at most 150), scan_branch_lockup_44/GATE_N; 1 of 8775 pins over

Hold is met in both modes at every corner. make clock-report on R8 gave a
skew of 0.948 ns at slow and 0.488 ns at fast, insertion 3.13 and 1.48 ns,
a memory lead of 0.192 and 0.076 ns, and hold buffers of 1.05% of the cell
area (1,234,039 um2). R8 was not taken to the GDS or the other checks.

The remaining setup misses are of another kind. The worst path holds two
delay cells that the second round's hold repair put on it (hold12399,
0.67 ns, and hold12400, 0.73 ns) while its setup slack was still positive,
and routing then took about 0.16 ns from it. The memory input slews and
the memory output loads did not change, so they do not come from new nets.
Read on R9's final database, six of the eight slow memory inputs are
constant inputs of the state memories (A_BIST_BM, A_BIST_DIN, B_BIST_BM,
B_DIN, B_BM), each driven alone by its own sg13g2_tielo that stands 150 to 200 um
along the channel and about 45 um below the pin, and the resizer repairs
no net that a tie cell drives. The other two are B_ADDR[6] of
u_state0 and u_state1, one net from a sg13g2_buf_8.

4 Run R8b
=========

R8b is R8 with one more change in the second round: its hold repair keeps
0.25 ns of setup slack (repair_timing -hold -setup_margin 0.25), more than
the 0.16 ns that routing took from R8's worst path. It ran like R8, on R5's
first-round database with NUM_CORES=3:

.. code-block:: text

    repair_timing   WNS -0.876 -> +0.032 (as in R8)
    hold repair     52 endpoints, 58 hold buffers -> +0.050
    antennas        32, then 1, then 0 nets
    after routing   worst slack max -0.073  tns max -0.232  worst slack min 0.043

``signoff run --only parasitics,corners,slack,electrical,clocks`` on R8b's
final database read:

.. code-block:: text

    fail setup/func/slow_1p08V_125C: -0.072643 ns, dump_select[1]/Q to g_entry[0].g_group[2].group_words[0]/D; 10 of 17950 endpoints miss, by 0.2322 ns in all
    fail slew/func/slow_1p08V_125C: 8 pins over; worst u_state1.u_macro/B_BM[0] 0.698 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_state0.u_macro/B_DOUT[4] 75.3 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 279.56 ps (at most 150), scan_branch_lockup_44/GATE_N; 1 of 8775 pins over

Hold is met in both modes at every corner. The worst path is again the dump
controller's gated group g_entry[0].g_group[2], whose capture clock comes
early, so the rest of the setup miss belongs to the clock tree's gated
branches. make clock-report on R8b gave a skew of 0.931 ns at slow and
0.483 ns at fast, insertion 3.11 and 1.47 ns, a memory lead of 0.183 and
0.072 ns, and hold buffers of 1.05% of the cell area (1,234,050 um2). R8b
was not taken to the GDS or the other checks. Its second round is the one
of commit 017f4c3.

5 Results
=========

=============================== ============= ============= ============= =============
Item                            R5            R7 and R9     R8            R8b
=============================== ============= ============= ============= =============
Setup, func, slow (ns)          -0.462        -0.822        -0.130        -0.073
Setup endpoints missing         20            22            12            10
Hold, fast, both modes (ns)     -0.199        +0.036        +0.034        +0.042
Antenna nets                    0             1 (R9)        0             0
Clock skew, slow / fast (ns)    0.96 / 0.51   0.95 / 0.49   0.95 / 0.49   0.93 / 0.48
Clock pins over 150 ps, typ     1             2             1             1
Slew pins over, slow            14            8             9             8
Capacitance pins over, slow     4             5             4             5
Standard-cell area (um2)        1,232,281     1,234,002     1,234,039     1,234,050
=============================== ============= ============= ============= =============

R5's and R9's figures are from whole sign-off runs, R7's, R8's and R8b's
from sign-off runs with --only on the checks named above, and the skew from
make clock-report. R8b has the best setup figure of the closure runs (R3
-0.393, R5 -0.462, R6 -0.930, R7 and R9 -0.822, R8 -0.130). The release run
(record 12_release.rst) was started from commit b6db049 before R8's result
was known, so release 1.0 carries R7's second round and not these.

6 Run R10, stopped
==================

R10 added one change to R8b's second round, to reach the memory input
slews: every tie cell whose only load (antenna diodes aside) is a memory pin
was moved beside that pin, 1 um past the memory's 20 um halo, before the
repairs. The round moved 1,227 tie cells, and the legalization placed all
of them (1,386 cells moved, at most 107 um, HPWL 4,640,530 to 4,650,054 um).
The incremental global route that follows then ran on one thread for 30
minutes without ending, where R8b's had taken about a minute, so R10 was
stopped there and the change was not taken into the flow. Only the six tie
cells of the pins over their limit, moved one at a time, remain to be tried.

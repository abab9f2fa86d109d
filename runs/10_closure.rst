.. ============================================================================
.. 10_closure.rst  Closure run R5 on the frozen design
.. ============================================================================

=======================================
Run record: closure of R3's misses, R5
=======================================

1 Flow and sign-off on one database
===================================

The ECO stage of R3 read -1.60 ns of setup at slow, and sign-off read
-0.393 ns on the same routed database. Both were read again on R3's final
database in OpenROAD sessions set up as sign-off sets up its own (propagated
clocks, on-chip variation, recovery and gated-clock checks, the slow Liberty
of cells, pads and memories), changing one input at a time:

.. code-block:: text

    spef=sign-off slow   constraints=sign-off (scan_en held low)  setup wns -0.393 tns -5.813
    spef=flow slow       constraints=sign-off (scan_en held low)  setup wns -0.393 tns -5.813
    spef=sign-off slow   constraints=flow (scan_en free)          setup wns -1.595 tns -7.410
    worst with scan_en free: u_core.u_dump_ctrl.g_buffer[5].word[15]$_DFF_PN0_/SCD  -1.60

The flow's extraction (RCX, capacitance x1.12 at slow) gives the same slack
as sign-off's to the picosecond, so no difference remains between the two
extractions. The whole difference lies in the constraints. With scan_en
free, the scan data pins (SCD) are timed from the previous flop of the chain
at the functional clock of 8.51 ns, and sign-off times those paths only in
shift mode at 40 ns. The ECO's repair spent itself on them, and the second
round of R3b made the sign-off paths worse while it chased them.

Setup repair now holds scan_en low, as sign-off does, in every stage
(repair_setup in the flow's load script, the detailed placement stage and
the ECO's reports). Hold repair keeps scan_en free, which times the scan
data paths at the core clock as well as the functional ones, and the shift
mode keeps its own hold pass after the clock tree.

2 Causes read on R3
===================

Setup. The worst path, u_host_bridge.command_address_q[8] to A_ADDR[4] of
u_state2, spends 1.83 ns in one sg13g2_nand3_1 that drives 164 fF at a slew
of 2.21 ns, and 1.12 ns in another that drives 99 fF, in the host address
multiplexer ahead of the memory's port A. The second worst group, the dump
write address, has a sg13g2_nand3_1 at 130 fF and 1.58 ns. The kit's slew
limit of 2.5 ns let such cells stand. Repairs now aim at 0.8 ns.

A_BM[16..19] of u_state2. The byte-mask net of port A is shared by the three
state memories. Its driver, wire9929 (sg13g2_buf_8), had been drawn into
the pin channel of u_state1 at (2144.6, 1852.2) um, since it overlapped that
channel's halo, and drove the four pins of u_state2 500 um below through
449 fF, so the pins saw 1.11 ns. The tighter slew target makes the repair
buffer the net, and the ECO repairs it on extracted wires.

scan_branch_lockup_33. Each lockup latch stood beside the flop that launched
into it, so it drove the whole distance to the next flop of its chain alone
(460 fF). The latch now stands beside the flop that it feeds.

test_mode. The pad drives its net alone, and the resizer does not buffer a
pad's output, so the net reached 2.39 ns. Every input pad that drives more
than eight pins (rst_n 56, scan_en 51, test_mode 10 at placement) now gets a
sg13g2_buf_16 at the core edge beside it in the placement repair and in the
scan stitching stage, and the repair builds the tree from there.

Clock skew. On R3's extracted slow corner the sinks of clk spread from
2.23 to 3.16 ns. The early end is the dump controller's eight clock gates
(65 registers each) on the tree that feeds the gates, at 2.23 to 2.33 ns,
where the tree step's placement estimate had put them above 2.60 ns. The
late end is u_state1's clock pins at 3.16 ns and u_state_access read
registers at 3.09 to 3.13 ns. The ECO stage now moves branches once more,
with a tolerance of 0.1 ns, on the extracted arrivals, and the router lays
the moved branches.

Clock pin slew. 53 register clock pins were over 150 ps at typical. In the
tree stage of R3 no clock buffer stood inside any of the eight channel
regions, which were 14% to 42% full. Clock buffers whose registers all lie
in one region now join that region before each legalization of the tree
stage (26 in R5's first pass).

3 Run R5
========

R5 took R3's global placement (the frozen netlist, NUM_CORES=6) through the
changed flow of commit 2abb7ad to a routed database, and ``signoff run``
ran whole on it. At global route the repair reached +0.009 ns of setup with
scan_en held low and no overflow, against R3's -3.19 ns in the flow's old
view. Detailed routing ended with 0 violations.

The first ECO round read -5.51 ns on extracted wires, mostly new slew at
memory data inputs (a memory's setup time grows with its input slew, to
2.41 ns on u_state0 A_DIN[0]), and moved 191 clock branches at a tolerance
of 0.1 ns on the extracted arrivals:

.. code-block:: text

    clock_balance: 8458 registers, 2.066 to 3.190 ns, median 2.503 ns
    clock_balance: 191 branches moved

It repaired hold before the moved branches were routed again, so their
nets kept their old parasitics, and sign-off read:

.. code-block:: text

    fail hold/func/fast_1p32V_m40C: -0.19928 ns, acc[398]/Q to acc[399]/SCD; 22 of 17917 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.1993 ns, acc[398]/Q to acc[399]/SCD; 22 of 18008 endpoints miss
    fail setup/func/slow_1p08V_125C: -0.46162 ns, dump_select[3]/Q to g_entry[0].g_group[2].group_words[0]/D; 20 of 17950 endpoints miss

Both misses are clock skew. The setup path's capture clock arrives at
2.08 ns against 2.80 ns at launch, and the hold path's at 1.56 ns against
1.11 ns at fast. The clock report gave a skew of 0.96 ns at slow and 0.51 ns
at fast. The early end is the dump controller's gated group
g_entry[0].g_group[2] at 2.18 ns, and the late end five leaves of
clknet_7_119_0 at 3.13 ns and the gated groups g_entry[1] and g_entry[3] at
2.97 to 3.00 ns. In a diagnostic session on R5's routed database before
the ECO, the difference between each sink's placement-estimated and
extracted arrival spread over 0.43 ns (standard deviation 0.095 ns), and
over 0.30 ns with Metal4's wire values in the estimate. The gated dump
groups differed most. A tree balanced on the estimate therefore cannot hold
0.6 ns on the routed die, and moves on extracted arrivals need a routing
round of their own before the repair.

The test_mode pad output, the lockup latch output and A_BM of u_state2 are
no longer over their limits. The electrical misses are memory input pins
shared by several memories, whose limits are 0.595 ns at slow, 0.476 ns at
typical and 0.38 ns at fast (u_code0 A_DIN[2] 0.79 ns at slow, u_state0
B_BIST_BM[0] 0.61 ns at fast), u_state0 B_DOUT[4] at 76.7 fF against
64 fF, and one flop output at 320 fF. One register clock pin is over
150 ps at typical (scan_branch_lockup_44/GATE_N, 275 ps), where the tree
step hung the latch on a level-7 net of the tree, clknet_7_119_0, beside
seven leaf buffers.

4 Run R6
========

R6 added a second ECO round to R5's first, which moved the 78 branches that
missed the median by more than 0.25 ns and then repaired on the extracted
wires. Hold came to -0.014 ns, but setup went to -0.930 ns at u_state1
A_DIN[16], whose path from u_state_access.writeback_w2 now holds two hold
delay cells (0.82 and 0.83 ns) against the memories' input hold, with the
memory clocked 0.29 ns before the launching flop.

5 Run R7
========

R7 is the second ECO round of the committed flow (stage 13_eco_2) on R5's
first round, with no branch moved. It repaired on extracted wires, and a
sign-off run with --only parasitics, corners, slack, electrical and clocks
on its database read:

.. code-block:: text

    fail setup/func/slow_1p08V_125C: -0.82208 ns, u_state_access.writeback_w2$_DFF_PN0_/Q to u_state0.u_macro/A_DIN[2]; 22 of 17950 endpoints miss
    OPEN  slack        41 of 42 items passed

Hold is met in both modes at every corner. The flow's own extraction gave
the same -0.822 ns. The worst setup path holds two delay cells that the
first round put on it for the memories' input hold (hold11452 after the
launching flop, 0.81 ns, and hold11434 before the pin, 0.84 ns), and the
state memory is clocked 0.12 ns before the launching flop. make
clock-report on R7 gave a skew of 0.947 ns at slow and 0.492 ns at fast and
hold buffers of 1.05% of the cell area. R7 was not taken to DRC, LVS, IR
drop or gate-level simulation.

6 Results
=========

The figures of R3 and of this part's runs are given in the following table.
R3's and R5's are from whole sign-off runs, and R6's and R7's from the
flow's extraction, which R7's own sign-off run confirmed for setup.

=============================== ============= ============= ============= =============
Item                            R3            R5            R6            R7
=============================== ============= ============= ============= =============
Setup, func, slow (ns)          -0.393        -0.462        -0.930        -0.822
Hold, fast, both modes (ns)     +0.002        -0.199        -0.014        +0.036
Clock skew, slow / fast (ns)    0.88 / 0.36   0.96 / 0.51   not measured  0.95 / 0.49
Clock pins over 150 ps, typ     53            1             not run       not run
Slew pins over, slow            25            14            not run       8
Capacitance pins over, slow     14            4             not run       5
DRC rules failing               7 (fill)      0             not run       not run
Standard-cell area (um2)        1,197,981     1,232,281     not measured  1,234,002
=============================== ============= ============= ============= =============

The fill of the gds target (runs/08_fill.rst) ran on R5 and the kit's deck
passed with density. LVS, IR drop (0.53% VDD, 0.47% VSS), power
(82.58 mW at typical, an estimate from workload activity without cell
delays) and gate-level simulation passed on R5, and so did every own check
that ran on it: TM2.bR, DC current density (worst supply pad at 0.41 of its
rating), the pad check, the board timing sheet and the scan flush. The
clock report failed on skew.

7 Open
======

Setup, the clock skew and the memory-pin slews stay open. The cause of the
first two is the tree's gated branches, whose arrivals on the routed die
differ from the placement estimate the tree was built on, and the branch
moves on extracted arrivals carry stale parasitics into the repair of the
same round. A way forward, not tried, is to build the gated branches and the
memory taps as a fixed trunk with their own buffers, balanced by delay
cells at the gate inputs, so that routing changes no branch's depth, and to
move the memories' input hold repair ahead of routing with the memory
clocked at the flops' mean arrival.

8 Notes
=======

R5's sign-off ran as make signoff-full with BUILD_DIR on the command line,
and the floorplan check's planted fault, run in sign-off's copy of the
project, inherited that absolute folder and rebuilt R5's floorplan to
placement databases (stages 2 to 9) there. The routed stages and the final
database were left as they were. The fault's command now names its build
folder relative to the copy. R3's global placement, which R5 started from,
is the same file, byte for byte, as the one that CI built from a clean clone
of commit 2b52d8d, so R5's input is the committed flow's.

A third ECO round that took out hold delay cells with hold to spare on
failing setup paths (after the repair, before routing) was tried on R5's
first round and stopped. In the repair's view no failing setup path held
such a cell, because the worst paths of R7 fail only once the round's full
reroute has changed their wires, so the change was taken out again.

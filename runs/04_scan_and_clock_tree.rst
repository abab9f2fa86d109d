.. ============================================================================
.. 04_scan_and_clock_tree.rst  Scan chains and clock tree (S1, C1 to C3)
.. ============================================================================

=========================================
Runs S1 and C1 to C3: scan and clock tree
=========================================

1 Start
=======

These runs start from the placement of run T2 (60,005 cells, 1,012,731 um2,
setup -0.042 ns at the slow corner with ideal clocks). The flow stages are
scan_chains.tcl, cts.tcl and clock_balance.tcl, all with NUM_CORES=8 in
build/pnr.

2 Scan chains (S1)
==================

The 8,637 scan flops are stitched into four chains by placement. The chains
climb from the scan inputs at the bottom edge to the scan outputs at the top
edge, one column of the core each. A gated clock branch is stitched as one
unit, and the ungated core branch is cut into tiles of 220 um. The run gave
the following chains.

===== ====== ================= =================
Chain Flops  Branch lockups    Domain lockups
===== ====== ================= =================
0     2,159  6                 6
1     2,160  7                 0
2     2,159  16                0
3     2,159  35                0
===== ====== ================= =================

The first stitch stopped with the tool's own line::

   scan_chains: u_core.u_state_access.state_rdata\[67\]$_DFF_PN0_ to
   u_core.u_spi_slave.transmit_q\[26\]$_DFF_NN0_ changes domain and edge

A lockup latch between a rising and a falling edge races the capturing edge,
so the 32 falling-edge SPI transmit flops are now stitched into the middle of
the rising SPI branch. Between edges of one domain the path has half a
period, and no latch is needed. Every first stage of a synchronizer is
followed by its own second stage, so no chain ends on one.

Stitching gave scan_en 8,637 loads, and repair_design added 1,584 buffers in
46 nets (7 slew, 38 fanout and 2 capacitance violations).

3 Clock tree (C1 to C3)
=======================

C1 built the tree with clusters of 8 and 100 um between buffers, the memory
clock pins taken off the net and hung on the nearest leaf afterwards. Setup
after repair was -5.29 ns at u_core.u_fe1_fifo.storage_q[46]/SCE: scan_en is
timed against clk, and its paths into the front-end and SPI domains were
timed between unrelated clocks. C2 and later runs cut scan_en into those
clocks and the paths through domain lockups, which shift mode times on the
one tester clock. Sign-off then asked for a bound on them (routing record),
so func.sdc now gives one core period instead.

C2 had the constraint fix. Its latencies showed the tree builder's split
into a shallow tree for the 51 clock gates and an H-tree for the 3,961
ungated flops::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 54 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3961 sinks.

The gated dump buffers arrived at 2.29 ns and the ungated read registers in
the state memory channels at 3.39 ns (17 buffers deep). The option
-balance_levels is obsolete in this OpenROAD and did nothing (CTS-0132).

C3 adds branch balancing: each clock gate whose registers miss the median
arrival by more than 0.12 ns has its clock input moved to a tree net that
arrives earlier or later by that amount, and late ungated leaf buffers move
up the same way. Two rounds moved 68 and 51 branches::

   clock_balance: 8390 registers, 2.293 to 3.388 ns, median 2.784 ns
   clock_balance: 8390 registers, 2.543 to 3.086 ns, median 2.826 ns

The figures after repair, with placement parasitics, are given in the
following table. Latencies are the rising edge at the flops of clk and at the
memory clock pins, midway between early and late.

============================ ========== ========== ==========
Figure                       C2         C3         Target
============================ ========== ========== ==========
Insertion, slow (ns)         2.29-3.39  2.57-3.03  3.5
Skew, slow (ns)              1.10       0.46       0.6
Insertion, fast (ns)         1.26-2.00  1.39-1.67  3.5
Skew, fast (ns)              0.74       0.28       0.6
Memory lead, slow (ns)       -0.05      +0.04      0 to 0.2
Hold buffers (% of area)     1.12       0.32       8
Setup WNS slow (ns)          -0.632     -0.068     0
Setup TNS slow (ns)          -6.92      -0.36      0
Hold WNS fast (ns)           +0.073     +0.100     0
============================ ========== ========== ==========

4 Not checked
=============

These are placement estimates. The routed figures are in the routing
record. The shift mode was not timed in the flow, and no scan shift
simulation was run.

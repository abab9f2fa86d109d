.. ============================================================================
.. 05_routing.rst  Global and detailed routing, GDS and sign-off (G1 to R1)
.. ============================================================================

====================================================
Runs G1, G2 and R1: routing, GDS and first sign-off
====================================================

1 Global routing
================

Global routing uses Metal2 to TopMetal2 on the cells' track grid, with
layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. Before
routing, 2,068 sg13g2_antennanp diodes are placed beside the memory inputs
and beside the gates that the memories drive, because the memory LEF has no
antenna values.

G1 routed the tree of C2 with no overflow (6,591,729 um of wire), and read
-1.808 ns of setup and -0.338 ns of hold before repair. It then stopped in
the legalizer inside repair_antennas, on three of its own diodes beside the
fenced memory channels::

   [INFO DPL-0035]  ANTENNA_22
   [INFO DPL-0035]  ANTENNA_26
   [INFO DPL-0035]  ANTENNA_21
   [ERROR DPL-0036] Detailed placement failed.

Such a failure now removes the unplaced diodes and leaves their nets to the
detailed router's own antenna repair. The routed database is also written
before that repair, so that a failure there loses no routing.

G2 routed the balanced tree of C3, again with no overflow. Repair on the
global routes inserted 19 buffers for slew and fanout, 9 for setup and 30
for hold. Antenna repair took 374 violations down to one in ten rounds
(jumpers and 170 diodes). The figures are given in the following table.

=================== ========= ========= =========
Figure              Before    After     Target
=================== ========= ========= =========
Setup WNS (ns)      -0.931    -0.690    0
Setup TNS (ns)      -24.31    -3.78     0
Hold WNS (ns)       +0.046    +0.016    0
Overflow            0         0         0
Antenna violations  374       1         0
=================== ========= ========= =========

Setup reads worse on global-route parasitics than on placement estimates,
as expected on this kit, so detailed routing was started on G2.

2 Detailed routing
==================

R1 routes G2 in detail with at most 30 router iterations, then repairs
antennas in at most two rounds. Filler cells (sg13g2_fill_1 and _2, no decap
cells) follow, and the final database, DEF and netlist are written.

R1 converged in seven router iterations and 22 minutes on 8 threads::

   [INFO DRT-0199]   Number of violations = 21483.
   [INFO DRT-0199]   Number of violations = 4331.
   [INFO DRT-0199]   Number of violations = 3688.
   [INFO DRT-0199]   Number of violations = 99.
   [INFO DRT-0199]   Number of violations = 0.

It left 4,998,574 um of wire (1,069,330 um on Metal2, 1,409,543 um on
Metal3, 2,909 um on TopMetal2) and 509,112 vias. The check after routing
found antenna violations that global routing had not shown::

   [INFO ANT-0002] Found 132 net violations.
   [INFO ANT-0001] Found 145 pin violations.

The repair rounds rerun the router's first passes (about five minutes
each), and there was no time for them before this session's hand-over, so
the run was stopped after the routed database had been written, and the
final database, GDS and sign-off run were made from it with those antenna
violations open. 277,401 filler cells were placed.

3 GDS
=====

The final DEF is streamed by KLayout with the kit's cell, pad, bond pad and
memory layouts, the LEFs named by full path. The kit's sealring.py adds the
seal ring, filler.py fills Metal1 to TopMetal2 (with no_activ, in about three
minutes), and fill.py places Activ and GatPoly tiles clear of every
instance. The rows are full of filler cells, so only 98 tiles found room.
A routed picture was committed as layout_routed.png and later replaced by the unit picture of run R5 (layout_units.png).

4 First sign-off run
====================

The whole run was started as soon as the GDS existed, with patience 3 and
eight jobs. The checks that had ended at this record's writing are listed
in the following table.

=========== ======= ===========================================================
Check       Result  Figure or first failure
=========== ======= ===========================================================
lock        pass
design      pass
size        pass
structure   pass    70 listed lockup latches
equiv       pass    compared with scan_en = 0, scan outputs left out
bench       fail    run test=scheduler, assertion release_needs_window
coverage    error   the same bench run
antenna     fail    132 nets, worst ratio 381 against 200
parasitics  pass
electrical  fail    92 slew pins at slow (4.82 ns), 29 capacitance, fanout 16
slack       fail    setup -2.66 ns (func, slow); recovery -0.35 ns; shift hold -0.23 ns
corners     pass
placement   pass
grid        fail    583,152 supply pins off their nets
power, ir   error   the workload fails on the final netlist at scan_out
crossings   pass    9 entries; the SPI reset entry is taken on its reason
exceptions  pass
macros      pass
constrained fail    scan_en into fe0_clk, fe1_clk and spi_sclk left unbounded
clocks      fail    SPI port skew 1.73 ns (1.2 allowed), clock slew 154.6 ps
sdc         fail    unbudgeted ports 2.45 ns off the pin edge
=========== ======= ===========================================================

Func hold at the fast corner passed (+0.415 ns). The setup path shows an
sg13g2_a22oi_1 driving 357 fF at 4.6 ns slew on its way to the A_DIN pins
of u_state1, and the recovery path eight sg13g2_buf_1 fanout buffers, one of
them at 268 fF. The flow repairs nothing after detailed routing yet, and
these nets were not seen as violations on the global routes.

The grid failure is the flow's own: the supply nets are dont_touch from
placement on, and global_connect skips such a net without a message, so the
filler cells and every cell added after the power grid stayed off the
supplies. connect_supplies in load.tcl now releases the nets for the
connection. The power and IR runs stop because the stitched scan_out
follows the last flop of each chain in functional mode, where the bench
expects 0. Gating scan_out with test_mode in scan_chains.tcl is the next
change.

Two constraint faults of this run are mended in the SDC files but not yet
rerun. The false paths on scan_en into the foreign clocks and through the
domain lockups left those crossings without a bound, so func.sdc now bounds
them by one core period with set_max_delay -ignore_clock_latency and cuts
only their hold. The unbudgeted ports had been moved onto at_mean_arrival,
but the limits time them against the pin edge at the pads, so both files
give -clock clk again.

5 Not run
=========

The antenna repair rounds after detailed routing, the hand-off views, the
own clock report and the TM2.bR script on the routed die were not run, and
the remaining sign-off checks (routing, drc, lvs, gatesim, mutants, rtl
and the others still running) had not ended when this record was written.

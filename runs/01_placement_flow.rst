.. ============================================================================
.. 01_placement_flow.rst  First placements of the full chip (F1 to F6)
.. ============================================================================

==================================
Runs F1 to F6: first placements
==================================

1 Purpose
=========

These runs took the full-size RTL through synthesis, the floorplan, pad ring,
power grid, scan flop swap and placement for the first time, at the real
clock of 8.51 ns. Timing was read at the slow corner (1.08 V, 125 C) with 5%
derates and 0.25 ns setup uncertainty, with ideal clocks and placement
parasitics, so every figure here is an estimate of the routed result.

2 Runs
======

The runs are listed in the following table. Each change followed from the
paths or the picture of the run before it.

===== ================================================================= ========= =========
Run   Change                                                            WNS (ns)  TNS (ns)
===== ================================================================= ========= =========
F1    stock synthesis script, correlator registers pulled into a guide  -8.99     -3114
F2    SYNTH_ARGS = -noabc                                               -6.97     -7212
F3    guide pull removed                                                -2.03     -171
F4    cells repaired over memories join that memory's channel region    -1.08     -166
F5    legalization before repair                                        -0.80     -143
F6    repair_design after legalization, sizing only, legalize again     -0.499    -13.9
===== ================================================================= ========= =========

3 Causes and fixes
==================

In F1 the carrier NCO's adders came out as ripple chains of 36 levels, from
carrier_nco.rate to the lane phases. Yosys's technology-independent ABC pass
had mapped them before the timing-driven pass, so F2 synthesizes with
SYNTH_ARGS = -noabc and leaves mapping to the final ABC run.

F2 pulled the correlator's registers into the guide box between the code
block and the state column, which left accumulator registers about 680 um
from their logic. F3 keeps the guide as a check only. The global placer's
regions are hard fences in this OpenROAD build and fail (GPL-0302,
GPL-0305), so the guide is reported, not enforced.

After F3 the picture showed repair buffers over the memories and in the pin
channels, up to 660 um from their loads. F4 moves them into the channel
region of the memory whose pins they serve. F5 and F6 order legalization,
repair and sizing so that repair works on legal positions.

4 Result and what was left
==========================

F6 gave the following figures (build/flow/reports, ideal clocks).

::

    cells               57306
    utilization          58.8 %
    setup wns slow     -0.499 ns
    hold  wns fast     -0.080 ns
    read u_core.u_state2.u_macro  0.87 ns

All ten worst paths started at u_host_bridge.command_address_q and ended in
u_dump_ctrl or at u_dump's A_MEN, through the 10 c + i address split. These
were RTL paths and went to runs T1 to T3. Metal5 straps over the standard
cells could not be connected to the rails (PDN-0179), so Metal5 is used only
over the memories. Scan chains were not stitched and no clock tree was built.

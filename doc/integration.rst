.. ============================================================================
.. integration.rst  Board and package integration notes
.. ============================================================================

==================================
kinneret-corr Integration Notes
==================================

1 Design
========

kinneret_chip is the 48-channel correlator die with its own pad ring of 60
pads, 15 on each side, for a 64-lead ceramic flat pack. It takes two RF
front-ends on the left side, a core clock at the lower-left corner, an SPI
host, an interrupt and the time marks on the right side, and the reset and
test pins at the bottom and top. The pads, their leads and positions are
given in the pad list (kinneret-corr Pad List), the pin functions in the
interface document (kinneret-corr Interface, section 1) and the pin timing in
the board timing sheet (kinneret-corr Board Timing).

2 Supplies
==========

The die has one core supply and one I/O supply, each with its own ground.
They are listed in the following table. The voltages are those of the kit's
timing corners, at which the design is timed.

====== ===== ========== ============= ================================================
Supply Pads  Nominal    Timed range   Feeds
====== ===== ========== ============= ================================================
VDD    9     1.2 V      1.08 - 1.32 V standard cells, memories, core side of the pads
VSS    9     0 V                      ground of VDD
IOVDD  6     3.3 V      3.0 - 3.6 V   pad drivers and input stages
IOVSS  6     0 V                      ground of IOVDD
====== ===== ========== ============= ================================================

The core ring on TopMetal1 and TopMetal2 is fed from the 9 VDD and 9 VSS pads
(Specification, section 12.3). Its stubs meet the pad ring's supply rails on
the left and right sides, so the core supply pads of the top and bottom sides
reach the core ring through the pad ring's rails. The memories' array supply
(VDDARRAY) is joined to VDD on the die and has no pad of its own. Static IR
drop is held to 3% (36 mV) per rail with the pads as the only sources. On
the release run R36 of release 1.1.1 it is 0.54% (6.5 mV) on VDD and 0.47%
(5.7 mV) on VSS with the workload's activity, and the power is 83.57 mW at
the typical corner. Both come from the whole sign-off run of R36, with
activity from the workload run on the final netlist without cell delays,
so the power leaves out glitch power and is an estimate, as is every figure
that rests on the memories' abstract models.

2.1 Supply pad rating
---------------------

The kit's I/O library gives its supply pads no current rating, so the
rating of each core supply pad is derived from the pad's own metal. A core
supply pad takes its current from the bond pad through a port 70 um wide at
its outer edge, on Metal2 to TopMetal2, and passes it to the pad ring's
rails, which cross the 80 um cell from 140 um inward. The core ring's
TopMetal2 stubs land on the TopMetal1 rail of their net through TopVia2
arrays. The pad's abstract gives only the port and the rails, so the metal
between them is taken from the pad's GDS in the kit.

The rating is the narrowest cross-section of the metal that crosses from
the port to the rails times the layer's limit, summed over the layers that
cross, and bounded by every cut layer in series between that metal and the
TopMetal1 rail. Only the pad's own cuts are counted, although the rails
carry current on to the cuts of the cells beside the pad, so the rating is
a lower bound. In sg13g2_IOPadVdd a TopMetal2 strap 65 um wide with two
5 um slots crosses to the rails and joins the TopMetal1 rail through
TopVia2. In sg13g2_IOPadVss a Metal2 plate, which narrows to three fingers
of 18.47 um, crosses to the Metal3 rail. The ground rail changes layer
inside the cell, from Metal3 at 140 to 158 um to Metal4 and above at 160 to
178 um, and only 92 Via3 cuts make this step. The elements of both pads are
given in the following table.

=============== ================================= ========== ======== ==========
Pad             Element                           Size       Limit    Capacity
=============== ================================= ========== ======== ==========
sg13g2_IOPadVdd TopMetal2 strap at its narrowest  54.99 um   16 mA/um 879.8 mA
sg13g2_IOPadVdd TopVia2, strap to TopMetal1 rail  224 cuts   10 mA    2,240 mA
sg13g2_IOPadVss Metal2 plate at its narrowest     55.41 um   2 mA/um  110.8 mA
sg13g2_IOPadVss Via2, plate to Metal3 rail        4,234 cuts 0.4 mA   1,693.6 mA
sg13g2_IOPadVss Via3, Metal3 to Metal4 rail       92 cuts    0.4 mA   36.8 mA
sg13g2_IOPadVss Via4, Metal4 to Metal5 rail       234 cuts   0.4 mA   93.6 mA
sg13g2_IOPadVss TopVia1, Metal5 to TopMetal1 rail 266 cuts   1.4 mA   372.4 mA
=============== ================================= ========== ======== ==========

sg13g2_IOPadVdd is thus rated at 879.8 mA, set by its strap, and
sg13g2_IOPadVss at 36.8 mA, set by its Via3 cuts. The limits are the
DCCURRENTDENSITY AVERAGE values of the technology LEF, which states no
temperature. The SG13G2 Process Specification (Rev. 1.2, section 2.15)
gives the same values for a lifetime of 11 years at 105 C, with the cut
layers in mA per via, and the check reads the LEF's cut values per cut in
the same way. The kit gives no limit at 125 C, the temperature of the slow
timing corner. make em-check derives the rating each time it runs from the
kit's technology LEF, pad abstract and pad GDS, so a new kit is read and
not copied.

The IOVDD and IOVSS pads carry no core current. Their bond pad port belongs
to iovdd or iovss, and their vdd and vss pins are only the rails that pass
through the cell. Their own current is not checked, because sign-off's
static IR analysis covers VDD and VSS only.

Sign-off's static IR analysis feeds each net at six of the core ring's
TopMetal2 stubs, three on the left side and three on the right. Each pad is
charged with the whole current of the stub nearest it, also where two or
three pads share a stub, as the pads of the top side do. The worst pad of
each net on run R3 is given in the following table. On the release run R36
the worst pads are u_pad_vdd_r0 at 15.41 mA (0.018 of its rating) and
u_pad_vss_l0 at 15.12 mA (0.411), and each net draws 69.4 mA in all.

==== ============ ======== ======== =====
Net  Pad          Current  Rating   Ratio
==== ============ ======== ======== =====
VDD  u_pad_vdd_r0 15.01 mA 879.8 mA 0.017
VSS  u_pad_vss_l0 14.95 mA 36.8 mA  0.406
==== ============ ======== ======== =====

These currents are estimates, because the analysis takes the stubs as point
sources and leaves out the resistance of the pad ring's rails. Each net
draws 68.1 mA in all on run R3, more than one sg13g2_IOPadVss is rated for,
so the ground pads stay within their rating only while no pad carries more
than 36.8 mA of it.

3 Clocks
========

The four clocks are asynchronous to each other and enter through the pads
listed in the following table.

========= =================== ================================= =====================================
Pin       Frequency           Source                            Clocks
========= =================== ================================= =====================================
clk       117.5 MHz (8.51 ns) board                             datapath, memories, host bridge,
                                                                time marks, FIFO read sides
fe0_clk   16.368 MHz          forwarded by RF front-end 0       front-end 0 capture, FIFO 0 write side
fe1_clk   16.368 MHz          forwarded by RF front-end 1       front-end 1 capture, FIFO 1 write side
spi_sclk  up to 25 MHz        SPI host, mode 0                  SPI shifter, only inside a frame
========= =================== ================================= =====================================

clk sits on lead 16, nearest the lower-left corner. SPI accesses are answered
by the core, so clk must run whenever the host uses the bus. clk may stop while
the host does not use the bus, and samples that then meet a full FIFO are
dropped and set FEn_OVERRUN (Interface, section 10). spi_sclk must be
low whenever spi_csn is high. In test_mode every domain is clocked from clk
through its clock multiplexer (Specification, section 7.1).

4 Power-up and reset
====================

Every flop of the periphery is cleared asynchronously by rst_n, and each
domain is released on its own clock, so the clocks must run when rst_n rises.
The memories are not cleared by any reset, but an rst_n asserted while clk
runs can corrupt a word that a memory writes in that cycle, so after every
rst_n the host writes the codes and the channel state again, as in step 5. The
sequence is given in the following table.

==== ======================================================================
Step Condition
==== ======================================================================
1    Both supplies are up, clk and both front-end clocks run, spi_csn is
     high and spi_sclk is low, and rst_n is low.
2    rst_n stays low for at least 250 ns, which covers four front-end clock
     periods.
3    rst_n rises while spi_csn is high. The core domain is released on the
     second clk edge after it, and each front-end domain one clk edge and two
     front-end clock edges later, within 148 ns in all (Specification,
     section 7.3).
4    The first SPI frame may start 10 ns after rst_n rises, with spi_csn
     falling at least 10 ns before the first rising edge of spi_sclk.
5    The host writes the codes, the code lengths and the channel state, and
     then sets the ENABLE bits (Interface, section 7.3).
==== ======================================================================

After rst_n the ID register (address 0x00) reads 0x4B4E0001, and irq, err and
tm_out are low. A front-end's clock edges are counted from the third rising
edge of clk after rst_n rises, and the sample taken at the third of them is
sample 0 of window 0 (Interface, section 2). A tm_in that is high when rst_n
rises sets nothing until it falls and rises again (Interface, section 4).
The host can also reset the correlator or either front-end alone for 32 core
cycles through CONTROL (Interface, section 9).

5 Pin levels in operation
=========================

The levels of the pins in normal operation are given in the following table.
The input pads have no pull resistor, so every input must be driven by the
board.

============== ===================================================================
Pin            Level in normal operation
============== ===================================================================
test_mode      low, static
scan_en        low, static
scan_in[3:0]   not used, held at a fixed level
rst_n          high, low only for a chip reset
tm_in          asynchronous, high and low for at least 4 core cycles (34 ns) each
spi_csn        high between frames for at least 100 ns
spi_miso       0 while spi_csn is high, driven at all times
irq, err       high while their events or flags are pending
tm_out         high for 8 core cycles when the fe0 window counter reaches
               TM_OUT_MATCH
scan_out[3:0]  see section 10
============== ===================================================================

The output pads have no tristate, so spi_miso cannot share a data line with
another SPI slave without a buffer on the board.

6 Outputs and loads
===================

All eight outputs use sg13g2_IOPadOut30mA, and the design is timed with a
10 pF board load on every output and 1 ns edges on every input. The 10 pF
load lies above the pad's Liberty max_capacitance (2.6 pF at the slow corner)
but inside its delay tables, which end at 30 pF at every corner, so a load
above 30 pF has no timing model. At the slow corner the output pad alone
takes 4.41 ns (tm_out) and 5.40 ns (spi_miso) into 10 pF (run R1, Board
Timing, section 3).

7 Scan access
=============

Scan shifts four chains at 25 MHz on clk. The pins are held as in the
following table while shifting.

============== ============================================================
Pin            Level during scan shift
============== ============================================================
test_mode      high, selects clk for every domain and bypasses the reset
               synchronizers
scan_en        high, selects the scan inputs and opens every clock gate
clk            tester clock, 25 MHz (40 ns)
rst_n          high, because in test_mode every derived reset is rst_n
scan_in[3:0]   chain inputs, bottom side
scan_out[3:0]  chain outputs, top side
============== ============================================================

The chains climb from the scan inputs at the bottom edge to the scan outputs
at the top edge, one column of the core each, and chain 0 starts with the
falling-edge SPI flops, so that a chain never passes from a rising-edge flop
to a falling-edge one. Run R3 stitched them as in the following table, with
lockup latches where a chain passes between clock domains or clock-gate
branches. The chain ends reach scan_out through an and2 with test_mode, so
scan_out stays low in operation.

===== ====== ============== ==============
Chain Flops  Branch lockups Domain lockups
===== ====== ============== ==============
0     2,178  5              5
1     2,177  6              0
2     2,178  17             0
3     2,177  32             0
===== ====== ============== ==============

A full load of the longest chain takes 2,178 shifts, or 87.1 us at 25 MHz.

8 Pad cells and ESD
===================

The pad ring is built only from the kit's sg13g2_io cells and bond pads, as
given in the following table. Corners and fillers fill every gap of the
ring, and the ring's IOVDD, IOVSS, VDD and VSS rails are joined by abutment.

=================== ===== ===================================================
Cell                Count Use
=================== ===== ===================================================
sg13g2_IOPadIn      22    signal inputs
sg13g2_IOPadOut30mA 8     signal outputs, 30 mA driver
sg13g2_IOPadVdd     9     core supply
sg13g2_IOPadVss     9     core ground
sg13g2_IOPadIOVdd   6     I/O supply
sg13g2_IOPadIOVss   6     I/O ground
sg13g2_Corner       4     ring corners
sg13g2_Filler*            ring fill, at least one beside every supply pad
bondpad_70x70       60    bond pads, 70 x 70 um
=================== ===== ===================================================

The ESD protection is that of the kit's cells. In the kit's SPICE netlist,
every signal pad has diodes from the pad to IOVDD and to IOVSS, the input pad
adds a secondary protection in front of its level shifter, and the output pad
has its driver clamps. The VDD and IOVDD pads hold RC-triggered clamps to
IOVSS, and the VSS and IOVSS pads diodes to IOVSS and IOVDD. The project has
made no ESD test of its own.

9 Hand-off views
================

``make views`` builds the hand-off views of kinneret_chip from the final
database of a run into the views folder of its build. The views of release
1.1.1 were built by the release run R36, inside its make signoff, and none
of them is committed. The abstract and the
netlist are written in one OpenROAD session, and each timing corner and each
mode in a session of its own. The views are listed in the following table.

======================= ========================= ================= ===
File                    Target                    Corner or mode    Run
======================= ========================= ================= ===
kinneret_chip.gds       make gds, copied by views layout            R36
kinneret_chip.lef       make views                layout            R36
kinneret_chip.v         make views                all               R36
kinneret_chip_slow.lib  make views                slow_1p08V_125C   R36
kinneret_chip_typ.lib   make views                typ_1p20V_25C     R36
kinneret_chip_fast.lib  make views                fast_1p32V_m40C   R36
kinneret_chip_slow.spef make views                slow_1p08V_125C   R36
kinneret_chip_typ.spef  make views                typ_1p20V_25C     R36
kinneret_chip_fast.spef make views                fast_1p32V_m40C   R36
kinneret_chip_func.sdc  make views                func              R36
kinneret_chip_shift.sdc make views                shift             R36
======================= ========================= ================= ===

The GDS carries the kit's seal ring and the fill. The netlist holds every
instance of the final database, the pad fillers, pad corners and bond pads
too. These have no Liberty view, so a timer reports them as cells without
timing, and OpenROAD links the netlist only against the kit's LEF.

9.1 Timing models and parasitics
--------------------------------

Each corner reads the Liberty files in the following table. The
standard-cell file is the ORFS platform's copy of the kit's Liberty, which
the flow and sign-off read.

====== ================================ ================================ ==================================
Corner Standard cells                   Pads                             Memories
====== ================================ ================================ ==================================
slow   sg13g2_stdcell_slow_1p08V_125C   sg13g2_io_slow_1p08V_3p0V_125C   RM_IHPSG13_*_slow_1p08V_125C
typ    sg13g2_stdcell_typ_1p20V_25C     sg13g2_io_typ_1p2V_3p3V_25C      RM_IHPSG13_*_typ_1p20V_25C
fast   sg13g2_stdcell_fast_1p32V_m40C   sg13g2_io_fast_1p32V_3p6V_m40C   RM_IHPSG13_*_fast_1p32V_m55C
====== ================================ ================================ ==================================

The platform's standard-cell files are revision 0.1.3 of the kit's Liberty,
and the kit's own libs.ref folder holds revision 0.1.4. The two do not time
alike: on the release database, sign-off's timing with 0.1.4 reads setup at
slow in func mode at -0.151 ns against +0.131 ns, and hold at fast at
+0.006 ns against +0.041 ns (section 10). The views must be timed with
revision 0.1.3, the one sign-off used, until the design is signed off with
the kit's current Liberty.

The SPEF views hold the parasitics extracted with the kit's OpenRCX rules.
The capacitance is scaled in each file's header (C_UNIT of 1.12 pF at slow,
1 pF at typical and 0.88 pF at fast), as sign-off scales it. R3's SPEF views
equal sign-off's parasitics apart from the date line. The SPEF views first
written for R3 carried the nominal capacitance at both corners. Read back at
slow, they put the clk group at +0.210 ns of setup slack against sign-off's
-0.393 ns, so they must not be used.

The Liberty views are OpenROAD's write_timing_model of each corner with the
functional constraints. They were not compared with the flat timing, and the
typical views are read by no check.

9.2 Constraints
---------------

The SDC views are written by write_sdc from the mode's constraints, with
scan_en held low in functional mode, as sign-off times it. They are flat.
Every clock, delay, case value and exception is given on the ports, pins and
cells of the netlist view, and the clocks are set propagated. The project's
constraints source the sign-off tool's clock-arrival helper, but no
constraint of either mode calls it, and the written SDC sources no file and
calls no helper. It needs no file outside the views.

The SDC views are written from the constraints of the checkout that runs
``make views``, so they must be built from the commit of the release run.

The views are timed with OpenSTA's on-chip variation, clock reconvergence
pessimism removal, and recovery, removal and clock-gating checks, as sign-off
times them.

9.3 Views check
---------------

``make views-check`` reads the netlist, SPEF and SDC views back in a fresh
OpenROAD session for each mode, at slow for setup and at fast for hold, with
the kit's LEF and Liberty and no other file of the project. Each session
runs in the views folder, so no relative path reaches the checkout. The check
fails on any of the following.

* a missing view, Liberty, LEF or sign-off report
* an SDC line that sources or reads a file, or calls the clock-arrival helper
* any error, and any warning of the link other than ORD-2011 for the
  layout-only cells
* any warning while the SPEF or the SDC is read, an object of the SDC not
  found among them
* a net with loads and no parasitics (the bond pad nets and the outputs that
  drive nothing are not routed)
* a report path without its endpoint, group, type or slack, or a slack line
  that does not parse
* a path group found in only one of sign-off's report and the views'
* a worst slack of a group more than 10 ps from sign-off's, or another worst
  endpoint, unless each report lists the other's endpoint within 10 ps of its
  worst

The reference is sign-off's setup or hold report of the last
``make signoff-full`` for the mode and corner. The views and sign-off read
the same netlist, Liberty, parasitics and constraints, so only the rounding
of the written SPEF and SDC can move a slack. 10 ps is a fifth of the 50 ps
hold uncertainty, the smallest margin in the SDC.

The worst path of each group in the release run R36 is given in the
following table. Every slack of the views equals sign-off's to the reports'
0.1 ps.

===== ===== ====== ============ ============================================================================== ======== =======
Mode  Check Corner Group        Worst endpoint                                                                 Sign-off Views
===== ===== ====== ============ ============================================================================== ======== =======
func  setup slow   asynchronous ``u_core.u_dump_ctrl.g_entry[1].g_group[4].group_words[9]$_DFF_PN0_``          1.8911   1.8911
func  setup slow   clk          ``u_core.u_state0.u_macro``                                                    0.0671   0.0671
func  setup slow   fe0_clk      ``u_core.u_fe0_capture.fifo_sample[3]$_DFF_PN0_``                              4.8137   4.8137
func  setup slow   fe1_clk      ``u_core.u_fe1_capture.fifo_sample[2]$_DFF_PN0_``                              4.9471   4.9471
func  setup slow   path delay   ``u_core.u_spi_slave.transmit_q[18]$_DFF_NN0_``                                1.3445   1.3445
func  setup slow   spi_sclk     ``u_core.u_spi_slave.address_q[14]$_DFFE_PN0P_``                               2.9156   2.9156
func  hold  fast   asynchronous ``u_core.u_fe1_window.u_half0.samples[129]$_DFF_PN0_``                         0.3732   0.3732
func  hold  fast   clk          ``u_core.u_host_bridge.latch_data_q[36]$_DFFE_PN0P_``                          0.0564   0.0564
func  hold  fast   fe0_clk      ``u_core.u_fe0_fifo.g_pointer_sync[3].u_read_pointer_sync.q$_DFF_PN0_``        0.1669   0.1669
func  hold  fast   fe1_clk      ``scan_domain_lockup_9``                                                       0.1314   0.1314
func  hold  fast   spi_sclk     ``u_core.u_spi_slave.request_data[3]$_DFFE_PN0P_``                             0.1532   0.1532
shift setup slow   asynchronous ``u_core.u_spi_slave.transmit_q[18]$_DFF_NN0_``                                15.2499  15.2499
shift setup slow   clk          ``spi_miso``                                                                   10.3256  10.3256
shift hold  fast   asynchronous ``u_core.u_test_ctrl.u_core_reset.stage1_q$_DFF_PN0_``                         0.0990   0.0990
shift hold  fast   clk          ``u_core.u_fe0_window.u_half1.samples[254]$_DFF_PN0_``                         0.0519   0.0519
===== ===== ====== ============ ============================================================================== ======== =======

Slacks are in ns. The check does not time the typical corner, setup at fast
or hold at slow, and it does not read the LEF abstract, the Liberty views or
the GDS.

9.4 Pad check
-------------

``make pad-check`` compares the pads of the released GDS with the pad list
(kinneret-corr Pad List, section 4). The pads are the instances of the kit's
sg13g2_IOPad cells in the top cell, and the pad fillers and corners are
counted apart. The side of a pad is the die edge nearest to it, and its
centre is that of the cell along the edge, from the die's lower-left corner.
The net of a pad is the pin label on its bond pad. The GDS stream writes the
DEF's pin names as labels on the TopMetal2 pin text layer (134/25) through
the kit's layer map, so the nets are read from the GDS and not from the DEF.

The pads are ordered as the pad list numbers them, and each pad's number,
lead, side, name, direction, cell and centre must equal its row. The centre
may differ by 0.006 um, because the pad list gives it to 0.01 um. The check
fails on any difference, on a pad count other than 60 or a side with other
than 15 pads, on a pad without exactly one label, and on a missing or
unreadable file or pad table. In the release run R36, the GDS holds 60 pad
cells, 194 pad fillers and corners, and 60 pin labels, and all 60 pads match
the pad list.

10 Open items
=============

Release 1.1.1 (commit 9e04318) is signed off: the sign-off step of its
release run R36's make signoff gave SIGNOFF PASS, and every own check
passed (README, section 1). It mends two faults of release
1.1 (commit 1084dc1, release run R25), whose visits take chips from the
wrong word after the code end of a code whose last chip word holds 1 to 27
chips, and whose tm_in high across rst_n gives a time mark and a snapshot.
Release 1.0 (commit b6db049) was not signed off; the antenna, setup, clock
skew, clock-pin slew and memory pin items that its release run R9 left
open are closed in release 1.1. The items in the following table stand
outside sign-off.

============================================ ==================================================
Item                                         State
============================================ ==================================================
Release bars                                 ``signoff run --release`` on R36's build failed
                                             on one item of the record check alone (696
                                             excepted endpoints against the 690 of the older
                                             record, which the mended RTL moves); it was not
                                             run again on the record that R36's sign-off step
                                             wrote
Pinout                                       not checked against the previous part's pinout,
                                             which is not among the project's inputs (Pad
                                             List, section 1)
Liberty revision                             release 1.1.1 is signed off with the ORFS
                                             platform's standard-cell Liberty (revision
                                             0.1.3), sign-off's default for the kit; on the
                                             kit's revision 0.1.4 release 1.1's database reads
                                             setup -0.151 ns at slow in func mode on 21
                                             endpoints (u_state_access.read_word[85] to
                                             u_code_gen.fetch_even_addr[5]) and hold
                                             +0.006 ns at fast, in both modes; 0.1.4 was
                                             not run on release 1.1.1's database
Metal fill coupling                          the fill lies 0.42 um from signal lines in the
                                             GDS only, so sign-off's extraction does not see
                                             it; a grounded neighbour at that spacing adds
                                             0.045 fF/um to a line on each side where it
                                             lies (the kit's extraction rules, and one
                                             extraction with such a stripe added); its effect
                                             on slack is not yet measured
============================================ ==================================================

The 0.1.4 figures come from the timing group of sign-off run on R25's
build with a copy of the configuration whose corners name the kit's
Liberty (runs/liberty_0.1.4/kinneret_chip.toml). At each corner and mode,
in ns:

====== ================ ============== ============== ============== ==============
Mode   Corner           Setup, 0.1.4   Hold, 0.1.4    Setup, 0.1.3   Hold, 0.1.3
====== ================ ============== ============== ============== ==============
func   slow_1p08V_125C  -0.151         +0.163         +0.131         +0.194
func   typ_1p20V_25C    +3.071         +0.075         +3.284         +0.107
func   fast_1p32V_m40C  +4.048         +0.006         +4.073         +0.041
shift  slow_1p08V_125C  +10.493        +0.163         +10.518        +0.194
shift  typ_1p20V_25C    +13.709        +0.075         +13.729        +0.107
shift  fast_1p32V_m40C  +15.365        +0.006         +15.384        +0.041
====== ================ ============== ============== ============== ==============

The worst setup paths on 0.1.4 at slow run from u_state_access.read_word[85]
to u_code_gen.fetch_even_addr[5], [4], [2], [3] and [0] (-0.151 to
-0.147 ns); the worst hold path at fast from
u_state_access.g_queue[2].entry[1] to u_state0 A_DIN[1]. The revisions
differ in their input pin capacitances, which 0.1.4 gives as ranges
(Run record: the kit's standard-cell Liberty 0.1.4).

.. ============================================================================
.. board_timing.rst  Board timing sheet of kinneret_chip
.. ============================================================================

==================================
kinneret-corr Board Timing
==================================

1 Conditions
============

kinneret_chip is timed at its pins, which are the bond pads of the pad ring.
Every output drives a 10 pF board load and every input is given a 1 ns edge.
The front-end samples and the SPI inputs are captured on the rising edge of
their own clock pin, spi_miso is launched on the falling edge of spi_sclk, and
tm_out is launched by a register on clk. The pins and their functions are
given in the interface document (kinneret-corr Interface, section 1).

The figures are taken at the two corners in the following table, with the
routed clock tree and the parasitics extracted by the sign-off run.

====== ============ ========== =========
Corner Core supply  I/O supply Junction
====== ============ ========== =========
slow   1.08 V       3.0 V      125 C
fast   1.32 V       3.6 V      -40 C
====== ============ ========== =========

Each requirement of the board is written into the functional constraints as
a port delay. A front-end sample held 10 ns before the rising edge of its
61.09 ns clock becomes an input delay of 51.09 ns, and an SPI input held 10 ns
before SCLK rises becomes 30 ns of the 40 ns period. spi_miso launched on the
falling edge and valid 15 ns later leaves 5 ns before the host samples it on
the next rising edge, which is the output delay. tm_out at most 12 ns after
clk rises is 3.49 ns past the next edge of the 8.51 ns clock, an output delay
of -3.49 ns. The hold requirements are input delays of 2 ns.

The figure of an item is the requirement less the worst slack of its pins
under these constraints, and the margin is that slack. A figure therefore
contains the 0.25 ns setup and 0.05 ns hold uncertainty and the 5% derates of
the constraints. For an input, the figure is the setup or hold time that the
chip needs at the pin. For an output, it is the delay from the clock edge at
the clock pin to the output pin, plus the setup uncertainty.

2 Results
=========

The figures of the release run R36 (release 1.1.1, commit 9e04318) are given
in the following table. make board-timing ran inside that run's make
signoff, with the SPEFs of its sign-off step. The worst pin is named where
an item covers several pins, and margins are in ns. A negative hold figure
means that the chip needs no hold time at the pin and would accept data
changing that much before the edge.

============================== ================ ============== ============== ====== ===========
Item                           Requirement      Slow           Fast           Margin Run
============================== ================ ============== ============== ====== ===========
fe0_i, fe0_q setup to fe0_clk  10 ns given      5.19 ns needed 2.69 ns needed 4.81   R36
rising                                          (fe0_i[1])     (fe0_i[1])
fe0_i, fe0_q hold after        2 ns given       -2.40 ns       -0.97 ns       2.97   R36
fe0_clk rising                                  (fe0_i[0])     (fe0_i[0])
fe1_i, fe1_q setup to fe1_clk  10 ns given      5.05 ns needed 2.65 ns needed 4.95   R36
rising                                          (fe1_i[0])     (fe1_i[0])
fe1_i, fe1_q hold after        2 ns given       -2.66 ns       -1.13 ns       3.13   R36
fe1_clk rising                                  (fe1_q[1])     (fe1_q[1])
spi_mosi, spi_csn setup to     10 ns given      7.08 ns needed 3.33 ns needed 2.92   R36
spi_sclk rising                                 (spi_mosi)     (spi_mosi)
spi_mosi, spi_csn hold after   2 ns given       -1.28 ns       -0.77 ns       2.77   R36
spi_sclk rising                                 (spi_csn)      (spi_csn)
spi_miso valid after spi_sclk  15 ns at most    8.86 ns        4.39 ns        6.14   R36
falling
tm_out valid after clk rising  12 ns at most    9.00 ns        4.13 ns        3.00   R36
irq, err valid after clk       12 ns at most    8.15 ns        3.72 ns        3.85   R36
rising                                          (err)          (err)
tm_out high time               8 core cycles    8 cycles, RTL  n/a            n/a    time_mark
============================== ================ ============== ============== ====== ===========

Every item meets its requirement on R36. Setup margins are smallest at the
slow corner and hold margins at the fast one. irq and err are held to the
time-mark output's budget of 12 ns from the clock pin, since the
requirements give these level outputs none (Interface, section 1). The
figures differ from those of the release run R25 of release 1.1 by at most
0.72 ns (the SPI hold at slow, spi_csn in both runs, -1.28 ns against
-2.00 ns), and the least margin is 2.77 ns (spi_csn hold at fast), where
R25's was 2.69 ns (spi_mosi hold at fast).

3 Output paths
==============

The budgeted outputs are launched by a register that drives the output
pad over one net, with at most one buffer. The output pad into 10 pF takes
about half of each output figure at the slow corner (4.4 ns for tm_out and
5.4 ns for spi_miso in run R1, whose output nets were alike). The path
reports of each corner are in the logs of ``make board-timing``.

4 Time-mark pulse
=================

tm_out is high for exactly 8 core cycles (Interface, section 4). This is a
property of the logic and not of the pin timing, so it is checked by the
testbench and not by the timer. Run time_mark counts the high time of every
tm_out pulse on the falling edges of clk and fails on any width other than 8.
It passed in the testbench check and in gate-level simulation of the whole
sign-off run of the release run R36.

5 Measurement
=============

The sheet is produced by ``make board-timing``, which runs
flow/board_timing.tcl once per corner, each corner in a session of its own. The
script reads the routed database (14_final.odb of the flow, or BOARD_DB), the
functional constraints and the SPEF of its corner that ``make signoff-full``
wrote to signoff_full/parasitics (or BOARD_PARASITICS). It prints one line per
pin and one per item in the form::

   board_item: <corner> <item> <worst pin> <figure> <requirement> <margin>

with every time in ns. The script stops with an error when an input file is
missing or when a pin has no timed path to its clock, so a missing figure
never passes as a blank. The R36 figures above were produced by
``make board-timing`` on the release run's build, from the SPEFs of its
sign-off step.

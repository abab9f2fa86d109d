.. ============================================================================
.. 12_release.rst  Release run R9 of release 1.0
.. ============================================================================

==============================
Run record: release run, R9
==============================

1 Run
=====

Release 1.0 is commit b6db049. R9 built it from a clean clone of that
commit, with build/ linked to an empty folder, by::

    make -k signoff NUM_CORES=6 SIGNOFF_ARGS=--record

The run built every level from synthesis to the filled GDS with seal ring,
ran ``signoff run`` whole in both modes at the slow, typical and fast
corners with --record, and then ran every own check of make signoff. The
-k lets the own checks run after the sign-off step's failing verdict.
``signoff run signoff/kinneret_chip.toml --release`` ran on the same build
from a second clone of the same commit, started once the GDS was written,
and took 2,880 s.

The stages took the following times at NUM_CORES=6. Two other runs of up to
six threads shared the machine's 15 cores for most of it, so the times are
longer than the flow alone would take.

=============================== ========== ==========
Step                            Ended      Minutes
=============================== ========== ==========
synthesis to detailed placement 22:41      7
scan chains, tree, shift hold   22:45      4
global route                    23:01      16
detailed route                  23:57      56
first ECO round                 00:50      53
second ECO round                01:35      46
final, GDS, seal ring, fill     01:37      2
sign-off run                    03:11      94
own checks                      03:21      10
=============================== ========== ==========

The run started at 22:34 and ended at 03:21 (17,218 s, 4 h 47 min).

2 Verdicts
==========

The sign-off step gave:

.. code-block:: text

    SIGNOFF FAIL kinneret_chip (not signed off): 26 passed; failed: antenna;
    open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

The --release run gave:

.. code-block:: text

    SIGNOFF FAIL kinneret_chip (not signed off): 26 passed; failed: antenna,
    slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels

Lock, design, size, structure, equivalence, placement, crossings, grid,
parasitics, corners, coverage, routing, LVS, constraints, exceptions, SDC,
bench, macros, power, IR drop, gate-level simulation, RTL, mutants, DRC with
density, goals and faults passed in both. The record check wrote the run's
18 figures to runs/signoff.csv, which is committed as written. Under
--release the open rows fail, and the record fails against the figures
that runs/signoff.csv held before this run.

The one failure outside the pending rows is an antenna:

.. code-block:: text

    fail nets: 1 nets break an antenna rule: u_core.u_dump_ctrl.g_entry[1].g_group[4].group_words[39]
    on Metal2 at _195776_/B (ratio 233.54, at most 200.00)

The second ECO round repaired antennas twice (32 nets, then 4) and stopped
with one net left, since it allowed two rounds. R5 and R8 ended their rounds
clean. The commit after release 1.0 allows four rounds. No run has tried it.

The open rows are setup at slow (-0.822 ns on 22 endpoints), memory input
slew (8 pins at each corner), memory output load (5 pins at slow, 1 at
typical) and two clock pins at typical (scan_branch_lockup_44/GATE_N at
271.7 ps). All four repeat run R7 exactly, as do hold (+0.036 ns at fast),
the cell area (1,234,002 um2) and the clock report, since R9's stages
repeat R5's and R7's.

3 Own checks
============

The own checks of make signoff ran after the sign-off step, in this order,
with the following results.

======================= ====== ==============================================================
Check                   Result Figure
======================= ====== ==============================================================
make xcheck             pass   no control output unknown after reset
make check-floorplan    pass   floorplan and placed database (FLOORPLAN PASS twice)
make tm2-spacing        pass   no TopMetal2 pair under 5 um in the filled GDS
tm2-spacing-fault       pass   the planted case gives one marker
make clock-report       fail   skew 0.947 ns at slow against 0.6 (0.492 ns at fast),
                               insertion 3.12 and 1.48 ns, memory lead 0.190 and 0.075 ns,
                               hold buffers 1.05%
make board-timing       pass   every item met, least margin 2.69 ns (spi_mosi hold at fast)
make scan-shift         pass   4 chains shift their own length over 4,656 cycles
scan-shift-fault        pass   the planted cross-chain input fails 1 of 5 checks
make em-check           pass   worst Metal1 rail pin at 0.783 of its limit, worst supply
                               pad u_pad_vss_l0 at 14.98 mA against 36.8 mA (0.407)
em-check-fault          pass   the planted current fails the check
make views              pass   LEF, netlist, Liberty and SPEF at slow, typical and fast,
                               SDC for func and shift
make views-check        pass   all 15 path groups of both modes equal to sign-off's (+0.0 ps)
views-check-fault       pass   the SDC without scan_en's case value differs in 3 groups
make pad-check          pass   60 pads, 194 fillers and corners, 60 labels; all match
pad-check-fault         pass   the swapped irq and err rows give 2 differences
======================= ====== ==============================================================

A fault target passes when its check fails on the planted fault. make
clock-report is the only own check that failed, and make -k ran the rest
after it.

4 Unchecked and notes
=====================

* The pinout was not compared with the previous part's pinout, which is
  not among the project's inputs.
* The views check does not time the typical corner, setup at fast or hold
  at slow, and reads neither the LEF abstract, the Liberty views nor the
  GDS.
* During the sign-off step, a make unit_picture started from a second
  clone of the same commit, with BUILD_DIR set to R9's build folder, found
  that clone's files newer than R9's databases and rebuilt stages 2 to 7 in
  place, one thread, before it was stopped in stage 8 (which it had not
  written). The rebuilt databases of stages 2 to 7 and the synthesis
  database are byte-identical (md5) to R3's, which R9's own stages had
  also equalled (R9's global placement was compared before the rebuild),
  so no later stage or check read a changed file. The logs of stages 2 to 8 in R9's build folder are those of
  the rebuild. The picture was then drawn without make.
* The release's figures are R7's. Run R8, on the commit after release 1.0,
  reached -0.130 ns of setup (record 11_new_net_estimate.rst).

.. ============================================================================
.. design_review.rst  Faults found in the plan and their cover
.. ============================================================================

==================================
kinneret-corr Design Review
==================================

1 Method
========

The plan was reviewed against the requirements by working concrete cases
through it: pin and area counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were kept. The
plan was fixed for each of them, and each fix is held by a testbench run, an
assertion or a flow run. The testbench runs are the plusargs of the chip
testbench (design.json), and the flow runs are recorded in runs/. The Cover
column says what was run and its outcome.

2 First review
==============

The faults of the first review are listed in the following table.

==== ============================================ ====== ================================================== ========================================
No.  Failing case                                 Sev.   Fix                                                Cover
==== ============================================ ====== ================================================== ========================================
R1   48 channels dumping every 1 ms need 1.23 ms  high   burst frames with address auto-increment, a record run workload (N = 1, 48 channels, 166
     of single-word SPI reads per ms                     is 352 SCLK, 68% of the bus, dump period N per     records, bus load printed): passes
                                                         channel
R2   all channels dump in one window and three    high   dump queue of 4 records, credits taken when a      run dump_all: passes since run B2
     records meet a queue of two                         visit is named, whole-slot stalls, credit returned (533-cycle pass, no overrun)
                                                         when the record starts writing
R3   the first SPI frame after rst_n loses two    high   shifter reset by rst_n or spi_csn, both            runs spi and chip_reset: pass
     bits to an SCLK-clocked reset synchronizer          asynchronous, handshake toggles by rst_n only
R4   no output pad meets its Liberty capacitance  high   sg13g2_IOPadOut30mA, outside pins listed as macro  release run R36: sign-off holds the eight
     at 10 pF, and the 4 mA pad makes tm_out 13.1        pins within the delay tables                       output pads to their tables; make
     ns                                                                                                     board-timing: every output met, least
                                                                                                            margin 3.00 ns (tm_out)
R5   a host write in the free slot meets a port B medium host writes wait for an in-flight visit, field     run host_writes (95 accesses at drifting
     read of the same word, or is overwritten by         masks on both writers                              offsets): passes, with the RTL assertion
     the write-back                                                                                         against a same-address read and write
R6   a code phase and epoch count read in two     medium 96-bit read latch, snapshot words of W0 and W2     run snapshot: passes
     frames straddle a visit                             with the window number
R7   a fetch at the end of a code reads the next  medium second word wraps inside the code's region, chips  run codes: passes
     code, and an odd word count puts both words         modulo the code length, even word count
     in one memory
R8   an old accumulator value that arrives after  medium old values are read before lane-cycle 0 and added  run epochs (epochs on every sample 1 to
     the epoch has no register                           there, so no old value arrives after an epoch; a   64): passes
                                                         post-epoch sum takes the restarted integration
R9   LANES of 9 to 12 overflows the dump memory   medium channels min(6 LANES, 64), ring of 51 record slots run F6: 49,574 cells at LANES = 8, kept
                                                         above 51 channels, not built at LANES = 8          at 8 (specification, section 11)
R10  early memory clocks break skew, and memory   medium memory clocks balanced with the flops, input hold  make clock-report on release run R36:
     input hold is still short by 0.5 ns                 fixed with delay cells                             memories 0.124 ns (slow) and 0.058 ns
                                                                                                            (fast) ahead, skew 0.504 ns at slow and
                                                                                                            0.276 ns at fast; sign-off: setup +0.067
                                                                                                            ns and hold +0.052 ns, met at every corner
R11  read registers pushed out of blocked pin     medium open pin channels with a placement region per      run T3: read slack +1.00 to +1.20 ns for
     channels lose 0.4 ns of read slack                  memory for its read registers                      every memory
R12  an epoch on lane 0 drops 8 samples           low    an epoch on lane 0 is a lane-cycle boundary        run epochs: passes
R13  the code column and the front-end pads       low    clk and the front-end pads from the lower-left     make check-floorplan in CI: passes
     collide on the left edge                            corner, code memories as a 2 x 2 block
==== ============================================ ====== ================================================== ========================================

3 Second review
===============

The cases of the second review are listed in the following table. S1 to S6
each held for the plan as first written and were fixed in the specification.
S7 and S8 were found while the reference model and the host bridge were
written, and the third word of S7 and S11 by runs at the chip's pins. S9 was
found by a testbench run and S10 by reading the scheduler. S7, S9 and S11
were fixed in the RTL. S10 cannot occur at the host's write rate, so it was
left as it is.

==== ============================================ ====== ================================================== ========================================
No.  Failing case                                 Sev.   Fix                                                Cover
==== ============================================ ====== ================================================== ========================================
S1   the two front-ends' windows drift apart, and high   enable and front-end select in scheduler           runs workload (fe1 offset in phase from
     one pass of 48 visits per window makes fe0          registers, windows served in order of arrival, a   fe0) and time_mark+drift (clocks 262
     overrun at about 560 cycles                         pass per front-end window                          and 1,375 ppm apart, the second sliding
                                                                                                            the windows 1.23 window periods): pass
S2   a dump that lands during a host read of the  medium record copied to a read buffer at word 0, pending  runs workload and dump_all: pass
     same record gives a mixed record                    cleared at word 9 unless a newer record arrived
S3   the measurement snapshot has no storage and  medium one 96-bit snapshot word per channel at state      run snapshot: passes
     too few memory slots                                address 384 + c, four-entry queue on port A
S4   W2 arrives too late for lane-cycle 0, and    medium front-end select in scheduler registers, tap       runs T3 (placed setup +0.005 ns) and
     one cycle would hold tap add, modulo, chip          spacing and code number in W0, the lane steps      epochs
     select, products and tree                           spread over six cycles
S5   an epoch on a window boundary can make a     medium the wrap on the step into the next window belongs  runs snapshot (channel 0 wraps on window
     snapshot one code period wrong                      to the ending visit                                boundaries) and epochs: pass
S6   a front-end soft reset can leave the FIFO    medium soft reset asserted asynchronously on both sides,  run soft_reset (12 FE0_RESET phases):
     sides out of step                                   held 32 core cycles, released synchronously in     passes
                                                         each domain
S7   a code whose length L has L mod 64 from 1 to medium the host writes the padding word as a copy of word test wrap in run codes+wrap (ten codes
     32 has a padding word, and a fetch that             0. A visit whose code ends inside its second word  whose last word holds 1 to 24 chips,
     wraps reads the padding instead of word 0. A        reads word 0 as a third word                       five with the copy word, visits through
     code whose last word holds 1 to 27 chips has                                                           the code end): passes, and fails on the
     visits that run through it into word 0, a                                                              two-word fetch. The model raises an
     third word                                                                                             error on a chip outside the fetched
                                                                                                            words
S8   the burst prefetch reads word 0 of the next  medium DUMP_PENDING cleared at word 9 of the copied       runs workload and dump_all: pass
     record and would clear its DUMP_PENDING             record, not at word 0
     unread
S9   a front-end soft reset that lands during     medium while a front-end's soft reset request is set,     run soft_reset, FE0_RESET during
     that front-end's own pass: the scheduler            the scheduler drops its pass, its queued windows,  front-end 0's own pass: passes (fails
     still releases the window of the pass after         its pending release, release timer and wait.       on the scheduler before the fix)
     the reset ends, which frees a half of the           Visits already named finish and release nothing
     new window (assertion release_needs_window
     fires)
S10  two passes whose last channels are disabled  low    none: each CHANNEL_CONFIG register is written by   none; by reasoning only
     within 20 cycles: the scheduler has one             its own SPI word, at least 32 SCLK periods
     release timer, so the second pass's release         (150 core cycles) apart, so no second timer can
     is lost and its front-end stalls                    start while the first runs
S11  tm_in high when rst_n rises: the cleared     medium the previous sample resets high and takes the      test tm_reset in run chip_reset+tm_reset
     synchronizer makes the first high sample            synchronized tm_in only from the second clk edge   (tm_in high across rst_n, rising during
     look like an edge, which sets TM_EVENT and          after the release, so an event needs a low sample  it, a pulse inside it, an edge 24 cycles
     requests a snapshot                                 first                                              after it): passes, and fails on the
                                                                                                            unarmed edge detector
==== ============================================ ====== ================================================== ========================================

4 Testbench findings
====================

The faults found in the testbench itself are listed in the following table.
Neither needed a change to the RTL.

==== ============================================ ================================================== ========================================
No.  Failing case                                 Fix                                                Cover
==== ============================================ ================================================== ========================================
T1   run time_mark from a random start (Verilator the first chip reset of a run holds test_mode high run time_mark+drift from a start of
     seed 2) read TM_IN_WINDOW 0x0060_005F for    while rst_n falls, so that every derived reset is  zeros, runs time_mark+overrun and
     0x005F_005F. fe1_release_q started at 0, so  rst_n itself and falls with it                     time_mark+scheduler from random starts 2
     fe1_core_rst_n never fell, and with fe1_clk                                                     and 3: pass. Twelve random starts of
     stopped the fe1 FIFO write pointer kept its                                                     time_mark alone, outside sign-off, pass
     start value (0x1E). The read side took 30
     samples that were never written, and the fe1
     window counter ran a window ahead. In
     silicon a low reset clears its flops without
     an edge, so only the simulation failed.
T2   a tm_in edge in the first sample of a window the edge is held until both front-ends are at      by reasoning, not seen failing
     is counted in the earlier window, because    least three samples into their windows
     the window counters trail the pins by about
     1.5 samples
==== ============================================ ================================================== ========================================

5 Mutants
=========

The sign-off mutant check on the frozen RTL with the testbench of section 4
caught 28 of the 30 mutants drawn over all modules, after mutant 11 was
replaced as proved equivalent, and 19 of the 20 in control logic. The three
that survived before are caught by the runs in the following table.

====== ================================================ ================================================================
Mutant Change                                           Run that fails, and why
====== ================================================ ================================================================
14     u_fe1_window.u_half0.samples_q never reset       soft_reset: FE1_RESET lands in the fe1 pass of window 2 in two
                                                        runs whose window 2 samples differ. The last visit named before
                                                        the reset reads all its samples after it, and its W3 to W7
                                                        differ between the runs when the half keeps its samples.
15     second stage of the fe0 write-pointer            time_mark+overrun: in test_mode, rst_n with clk stopped leaves
       synchronizer, bit 3, never reset                 the stage at 1, the read side runs a lap (32 samples) ahead,
                                                        and WINDOW reads 3 fe0 windows where 175 samples make 2.
16     test enable of read-buffer word 2's clock gate   time_mark+overrun: with scan_en high a record burst returns
       stuck at 0                                       word 2 itself, where every open gate returns word 9.
====== ================================================ ================================================================

The two survivors of all modules and the one of control logic are given in
the following table with the reason that no run shows them.

====== ================================================ ================================================================
Mutant Change                                           Reason
====== ================================================ ================================================================
6      u_state_access.slot_channel never reset          every reader is qualified by slot_valid, which is reset and
                                                        loaded on the same edge as slot_channel, so the stale value
                                                        reaches only the address of an idle memory port. By reasoning.
8      bit 2 of the shifted value stuck at 0 in the     clearing bit 2 lowers a value by 4, which moves it below -32,768
       compare against -32,768 of the dump saturation   only from -32,768 to -32,765, and none of these has bit 2 set.
                                                        By reasoning.
108    '!host_memory_busy' stuck at 1 in write_start    shows at the pins when a record write starts inside a host copy
       (control)                                        of a record, which no run times. The control bar (14 of 20) is
                                                        met without it.
====== ================================================ ================================================================

The read-buffer check of mutant 16 needs flops that keep their functional
inputs under scan_en, which holds for the RTL and the synthesized netlist. In
the final netlist scan_en also selects the scan inputs, so the run first
drives ones and then zeros through the chains with test_mode and scan_en high
and checks that both reach scan_out. Where they do, the read-buffer check is
left out and the run says so. Simulated outside sign-off on the netlists of
run R3, the run found no chain in the synthesized netlist and passed the
read-buffer check, and found four chains in the final netlist, each passing
ones and zeros.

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
assertion or a flow run. The runs are the plusargs of the chip testbench
(design.json) and the flow stages of the Makefile.

2 First review
==============

The faults of the first review are listed in the following table.

==== ============================================ ====== ================================================== ==================================
No.  Failing case                                 Sev.   Fix                                                Cover
==== ============================================ ====== ================================================== ==================================
R1   48 channels dumping every 1 ms need 1.23 ms  high   burst frames with address auto-increment, a record run workload (N = 1, all 48
     of single-word SPI reads per ms                     is 352 SCLK, 68% of the bus, dump period N per     channels, bus load printed)
                                                         channel
R2   all channels dump in one window and three    high   dump queue of 4 records, credits taken when a      run dump_all
     records meet a queue of two                         visit is named, whole-slot stalls
R3   the first SPI frame after rst_n loses two    high   shifter reset by rst_n or spi_csn, both            run reset_rstn
     bits to an SCLK-clocked reset synchronizer          asynchronous, handshake toggles by rst_n only
R4   no output pad meets its Liberty capacitance  high   sg13g2_IOPadOut30mA, outside pins listed as macro  sign-off electrical and port
     at 10 pF, and the 4 mA pad makes tm_out 13.1        pins within the delay tables                       budgets, board timing sheet
     ns
R5   a host write in the free slot meets a port B medium host writes wait for an in-flight visit, field     run host_slots, assertion on the
     read of the same word, or is overwritten by         masks on both writers                              state port schedule
     the write-back
R6   a code phase and epoch count read in two     medium 96-bit read latch, snapshot words of W0 and W2     run snapshot
     frames straddle a visit                             with the window number
R7   a fetch at the end of a code reads the next  medium second word wraps inside the code's region, chips  run codes
     code, and an odd word count puts both words         modulo the code length, even word count
     in one memory
R8   an old accumulator value that arrives after  medium own adder and 24-bit holding register on the dump  run epochs
     the epoch has no register                           path
R9   LANES of 9 to 12 overflows the dump memory   medium channels min(6 LANES, 64), ring of 51 record slots trial synthesis at LANES 8, cell
                                                         above 51 channels                                  count and choice recorded
R10  early memory clocks break skew, and memory   medium memory clocks balanced with the flops, input hold  own clock script at both corners,
     input hold is still short by 0.5 ns                 fixed with delay cells                             hold-buffer share
R11  read registers pushed out of blocked pin     medium open pin channels with a placement region per      placement run, read-path slack per
     channels lose 0.4 ns of read slack                  memory for its read registers                      memory
R12  an epoch on lane 0 drops 8 samples           low    an epoch on lane 0 is a lane-cycle boundary        run epochs
R13  the code column and the front-end pads       low    clk and the front-end pads from the lower-left     floorplan check in CI
     collide on the left edge                            corner, code memories as a 2 x 2 block
==== ============================================ ====== ================================================== ==================================

3 Second review
===============

The cases of the second review are listed in the following table. S1 to S6
each held for the plan as first written and were fixed in the specification.
S7 and S8 were found while the reference model and the host bridge were
written.

==== ============================================ ====== ================================================== ==================================
No.  Failing case                                 Sev.   Fix                                                Cover
==== ============================================ ====== ================================================== ==================================
S1   the two front-ends' windows drift apart, and high   enable and front-end select in scheduler           run workload (fe1 offset in
     one pass of 48 visits per window makes fe0          registers, windows served in order of arrival, a   phase), run overrun
     overrun at about 560 cycles                         pass per front-end window
S2   a dump that lands during a host read of the  medium record copied to a read buffer at word 0, pending  run dump_all, run workload
     same record gives a mixed record                    cleared at word 9 unless a newer record arrived
S3   the measurement snapshot has no storage and  medium one 96-bit snapshot word per channel at state      run snapshot
     too few memory slots                                address 384 + c, four-entry queue on port A
S4   W2 arrives too late for lane-cycle 0, and    medium front-end select in scheduler registers, tap       placement timing at the slow
     one cycle would hold tap add, modulo, chip          spacing and code number in W0, the offset-3 path   corner
     select, products and tree                           pipelined
S5   an epoch on a window boundary can make a     medium the wrap on the step into the next window belongs  run snapshot, run epochs
     snapshot one code period wrong                      to the ending visit
S6   a front-end soft reset can leave the FIFO    medium soft reset asserted asynchronously on both sides,  run reset_soft, run reset_cross
     sides out of step                                   held 32 core cycles, released synchronously in
                                                         each domain
S7   a code whose length L has L mod 64 from 1 to medium the host writes the padding word as a copy of word model check on every fetch, run
     32 has a padding word, and a fetch that             0                                                  codes (lengths avoid the case, so
     wraps reads the padding instead of word 0                                                              it is not exercised)
S8   the burst prefetch reads word 0 of the next  medium DUMP_PENDING cleared at word 9 of the copied       run workload, run dump_all
     record and would clear its DUMP_PENDING             record, not at word 0
     unread
==== ============================================ ====== ================================================== ==================================

.. ============================================================================
.. spec.rst  Specification of the kinneret-corr correlator chip
.. ============================================================================

==================================
kinneret-corr Specification
==================================

1 Design
========

kinneret-corr is a 48-channel tracking correlator for BOC-modulated GNSS
signals. Two RF front-ends deliver 2-bit I and Q samples at 16.368 Msps, each
with its own forwarded clock. The samples cross into the 117.5 MHz core through
small asynchronous FIFOs and are stored in double-buffered windows of 64
samples. One correlator datapath serves every channel in turn. It visits a
channel for 8 cycles and takes 8 samples a cycle (LANES = 8), so one visit
consumes one window. Each visit wipes off the carrier, forms upper and lower
sideband replicas at five taps (very early, early, prompt, late, very late)
and adds the 20 real products of the 10 complex correlators into 24-bit
integrate-and-dump accumulators. The channel state is kept in three two-port
SRAMs, the spreading codes in four single-port SRAMs, and the dumped
correlations in one single-port SRAM that the host reads over SPI.

The chip is implemented flat, as one level with its pad ring. The pins,
registers and memory maps are given in the interface document (kinneret-corr
Interface), which this specification does not repeat.

2 Units
=======

The core is divided into the units in the following table.

================ ================================================= ==============
Unit             Function                                          Clock
================ ================================================= ==============
fe_capture (2)   pad sample registers, FIFO write side             fe0_clk, fe1_clk
sample_fifo (2)  16 entries of one sample, Gray pointers           fe*_clk to clk
sample_window(2) two halves of 64 samples, ready flags, window     clk
                 counter
scheduler        window order, channel of each visit, credits,     clk
                 window release
carrier_nco      lane carrier phases, sine and cosine, wipe-off    clk
code_gen         code NCO, code fetch, subcarrier NCO, replicas    clk
correlator       80 lane products, 20 adder trees                  clk
accumulator      20 accumulators of 24 bits, epoch split, dump     clk
                 path, write-back
state_access     state memory ports, word map, host slot,          clk
                 snapshot queue
dump_ctrl        dump queue of 4 records, dump memory, read        clk
                 buffer, pending flags
spi_slave        shifter and command decode                        spi_sclk
host_bridge      SPI to core handshakes, registers, read latch,    clk
                 interrupt
time_mark        tm_in capture, tm_out pulse                       clk
test_ctrl        clock muxes, reset bypass, gate enables           all
================ ================================================= ==============

Memories, clock gates, clock muxes, synchronizers, reset synchronizers and
pads are instantiated only through the wrappers sram_1p, sram_2p, clock_gate,
clock_mux, sync_2ff, reset_sync, pad_in, pad_out and pad_supply.

3 Visit arithmetic
==================

3.1 Samples and carrier wipe-off
--------------------------------

A visit of channel c to window w processes samples k = 0 to 63 of that window.
Let (I, Q) be the values of sample k (+1, +3, -1 or -3, Interface section 2),
and let the channel's W0 and W1 hold the carrier phase PC and rate RC, the
code phase P and rate R, and the subcarrier phase PS and rate RS. The carrier
phase of sample k is pc = (PC + k RC) mod 2^32, and its top three bits p
select the carrier values in the following table.

============ ==== ==== ==== ==== ==== ==== ==== ====
p            0    1    2    3    4    5    6    7
============ ==== ==== ==== ==== ==== ==== ==== ====
cos          3    1    -1   -3   -3   -1   1    3
sin          1    3    3    1    -1   -3   -3   -1
============ ==== ==== ==== ==== ==== ==== ==== ====

The wiped sample is I' = I cos + Q sin and Q' = Q cos - I sin, each in the
range -18 to 18.

3.2 Subcarrier and sidebands
----------------------------

The subcarrier phase of sample k is ps = (PS + k RS) mod 2^24, and its top two
bits q give two square waves, sc = +1 for q = 0 or 3 and -1 otherwise, and
ss = +1 for q = 0 or 1 and -1 otherwise. With A = I' sc, B = Q' ss, C = Q' sc
and D = I' ss, the two sidebands of the sample are

- upper sideband: I = A + B, Q = C - D
- lower sideband: I = A - B, Q = C + D

which are the products of the wiped sample with the conjugate of the replica
subcarrier sc + j ss (upper) or sc - j ss (lower).

3.3 Code taps
-------------

The code has L chips (CODE_LENGTH + 1 of the channel's code number n) and the
code phase is held as chips x 2^-16, with 0 <= P < 2^16 L. The unwrapped phase
of sample k is u = P + k R. With the spacing d = 2^13 (s + 1) from the tap
spacing field s, the five taps t = 0 to 4 (VE, E, P, L, VL) sit at
u + (2 - t) d, so that the early taps lead. The chip of tap t is

    chip = floor((u + (2 - t) d) / 2^16) mod L

(a floor toward minus infinity and a modulo into 0 to L - 1), and its value v is
+1 for a code bit of 0 and -1 for a 1 (Interface section 5). Correlation
2 (5 b + t) + i, for sideband b (0 upper, 1 lower) and part i (0 I, 1 Q),
receives v times the matching sideband value of the sample.

3.4 Code fetch
--------------

A visit reads two adjacent words of its code. The first is word
w = chip0 div 32, where chip0 is the VL chip of sample 0, and the second is
word (w + 1) mod W of the same code, with W = 2 ceil(L / 64). Because W is
even, the two words always lie in different memories of a pair, and the
second word wraps inside the code's own region. The visit's chip sequence
holds chip (32 w + i) mod L in bit i (0 to 63). With c = L - 32 w chips from
the start of word w to the code end, bits below c come from the two words,
and bit i from c on is bit i - c of word 0.

When c is 32 or less, the second word is word 0, or the copy of word 0 that
fills the last word where W is one word more than ceil(L / 32) (L mod 64 from
1 to 32). When c lies between 33 and 63, the code ends inside the second word,
and the visit reads word 0 as a third word from the even memory of the pair
one cycle after the pair. The limits on code rate and tap spacing (Interface,
section 7.1) keep a visit within 29 chips, so its chips lie in bits 0 to 59.

3.5 Epochs and dumps
--------------------

A code epoch falls at sample e (1 to 64) when e is the smallest value with
P + e R >= 2^16 L. At most one epoch falls in a visit, because 64 R stays
below 2^16 L. An epoch at e = 64 is the step into the next window and belongs
to the visit that ends, so a visit never sees an epoch at sample 0.

At an epoch the epoch counter E (W2) is incremented. If N is not 0 and E + 1
equals N, the epoch ends an integration, E is set to 0 and the channel dumps.
Otherwise E becomes (E + 1) mod 256 and the accumulation goes on across the
epoch.

For a dumping epoch at e = 8 m + l (lane l of lane-cycle m), the dump takes
the accumulators plus the products of samples 0 to e - 1. Samples e to
8 m + 7 are dropped when l is not 0, and the accumulators restart from 0 with
lane-cycle m + 1 (l not 0) or with lane-cycle m (l = 0). At most 7 samples are
therefore dropped, and none for an epoch on lane 0 or at e = 64. A visit with
no dumping epoch adds the products of all 64 samples to the accumulators.
Every sum is taken modulo 2^24.

Each dumped accumulator x is read as a signed 24-bit number and gives the
16-bit result sat16(x >> D), where D is the dump shift, the shift is
arithmetic and sat16 clips to -32,768 to 32,767.

3.6 Write-back
--------------

After the visit, W0 holds the phases (PC + 64 RC) mod 2^32, (P + 64 R) mod
2^16 L and (PS + 64 RS) mod 2^24, W2 holds the new epoch counter, and W3 to W7
the new accumulators. Only pipeline-owned fields are written.

3.7 Word growth
---------------

One sideband value lies between -36 and 36 (7 bits), and an adder tree of 8
lanes lies between -288 and 288 (10 bits). A 1 ms integration of 16,368
samples stays within 589,248, below the 24-bit bound of 8,388,607, and longer
dump periods wrap modulo 2^24.

4 Visit pipeline
================

4.1 Rules
---------

Each channel owns 8 words of 96 bits at address 8 c + w in all three state
memories, 32 bits of each word per memory (u_state0 bits 31:0, u_state1 bits
63:32, u_state2 bits 95:64). A visit reads W0 to W7 on port B in 8
consecutive cycles, one word a cycle, and a new visit can start every 8
cycles. The pipeline is held to the following rules.

- The scheduler names the channel of a visit one visit ahead, and never names
  one channel for two consecutive visits. An idle slot is inserted instead.
- Read data of every memory goes straight into a register beside the macro,
  with no logic in front of it.
- Each accumulator adds its tree sum in one cycle.
- Every state word is written back on port A at most 15 cycles after it was
  read, so that a revisit after a single other visit (16 cycles later) reads
  the new value. No cycle reads and writes one address.
- The write-back uses the bit masks, so it writes only pipeline-owned fields.
- Port A cycles that the write-back does not use are free for the host and the
  snapshot queue.

4.2 Scheduler
-------------

Each front-end's windows are served in their order of arrival, and front-end 0
goes first when both become ready in one cycle. A pass serves one window and
visits, in ascending channel order, every channel whose ENABLE is set and whose
FE_SELECT names that front-end. The window is released when the last visit of
its pass has read its last samples, or at once when no channel is enabled for
that front-end. A pass of n channels takes 8 n cycles plus any idle slots.

A soft reset of a front-end (FE0_RESET or FE1_RESET) clears its windows and
restarts its window counter at 0. For as long as the reset request is set, the
scheduler therefore drops the work of that front-end. It ends the front-end's
pass, removes its windows from the arrival order, and discards its pending
release, its release timer and its wait for the last visit. Visits that were
already named finish as usual on the samples that the window holds while it is
cleared. Their correlations of that window are not meaningful, but every state
word and dump record that they write is whole. A visit reaches its release at
most 20 cycles after it was named, which lies inside the 32-cycle reset, and
that release is dropped as well. The other front-end keeps its place in the
arrival order, and the reset front-end is served again from its window 0.

A dump credit is taken when a visit is named and returned when the visit
decides not to dump, or when its record starts its ten writes to the dump
memory. A visit named with that credit delivers its first dump words at least
26 cycles later, when the record's entry has drained, so the 4 credits never
cover more than 4 filled entries. Returning the credit at the end of the
writes instead held it for at least 41 cycles, which stretched a pass with
48 dumps to 581 cycles and overran the front-end 0 FIFO (run dump_all).
The dump queue holds 4 records, and the scheduler waits in whole 8-cycle
slots while no credit is free.

4.3 Schedule
------------

Visits follow a fixed 8-cycle slot grid. The scheduler runs a free phase
counter, and cycle n of a visit has phase n mod 8. Cycle 0 is the cycle in
which port B of the state memories is given the address of W0, so word w is
presented in cycle w and lands in the read register beside the macros in
cycle w + 2. Every later step of the visit is placed at a fixed cycle, and
a step that handles lane-cycle m runs in its first cycle plus m. Slots
overlap, so at any time three visits are in the pipeline (reads, lane
processing and write-back).

The channel of a slot is named in phase 1 of the slot before it, which also
takes the dump credit. The name is copied into the slot record at phase 7,
and port B is addressed straight from that record and the phase counter.

**Memory ports**

The port use of one visit is given in the following table. Cycles not listed
leave the port to other visits, the host and the snapshot queue.

======= ========================== ======================== ===========================
Cycle   State port B               State port A             Code memories
======= ========================== ======================== ===========================
0 - 7   read W0 to W7, one a cycle
3                                                           read the word pair
4                                                           read word 0 (section 3.4)
8                                  write W0 (phases)
9                                  write W2 (epoch counter)
18 - 22                            write W3 to W7
======= ========================== ======================== ===========================

Seen from the port, the write-back of three slots interleaves into the
phase pattern in the following table.

====== ================================ ==========================
Phase  State port A                     Source
====== ================================ ==========================
0      W0 of the previous slot          visit cycle 8
1      W2 of the previous slot          visit cycle 9
2 - 6  W3 to W7 of the slot before that visit cycles 18 to 22
7      free                             host or snapshot word
====== ================================ ==========================

A slot without a visit leaves its write cycles free as well. The code
memory pair of a visit is busy in cycle 3, and in cycle 4 as well when the
visit reads word 0, so the host reaches a code memory within 3 cycles.

**Datapath steps**

The datapath steps are given in the following table. Per-visit constants are
loaded through a clock gate in the cycle named, once per slot.

======= =================================================================
Cycle   Step
======= =================================================================
2       W0: VL chip of sample 0, code word pair addresses, start values
3       W1: rates, distance to the code end 2^16 L - P, chips left in the
        pair L - 32 w
4       W2: dump period test E + 1 = N. Epoch test 64 R >= 2^16 L - P, new
        phases, lane multiples l R, l RC. Word 0 read when the code ends
        inside the second word
5       epoch and period test give the dump decision and the new epoch
        counter. Chip sequence of 64 bits from the code pair. Lane-cycle 0
        of the code NCO and the carrier lane phases
6       credit returned by a visit that does not dump. Word 0 into the chip
        sequence past the code end
5 + m   code NCO: lane fractions, sequence index, post-epoch lanes.
        Carrier NCO: lane phases PC + (8 m + l) RC
6 + m   8-chip window and tap offsets. Subcarrier lane phases. Wipe-off
        I', Q' from the samples read in cycle 5 + m
7 + m   chip select per lane and tap. Sideband values with the lane mask
8 + m   code products and half trees of 4 lanes
9 + m   tree sums
10 + m  accumulate
18 + g  write-back of group g (W3 + g)
19 + g  dump words 2 g and 2 g + 1 of group g into the queue entry
======= =================================================================

The old accumulators of group g land in cycle 5 + g and are held until
lane-cycle 0 adds them in cycle 10. The same hold register takes the final
value in cycle 18 and serves the write-back and the dump words. Lane-cycle 0
always lies before an epoch, because an epoch never falls at sample 0.

**Epoch split**

Sample k lies past the epoch when k R >= 2^16 L - P. The code NCO keeps
2^16 L - P - 8 m R for lane-cycle m, and each lane compares it with its own
l R. For a dumping visit the correlator masks the lanes past the epoch in
the lane-cycle that holds it. A lane-cycle that starts at or after the epoch
adds into a separate sum of POST_BITS bits (12 at LANES = 8), which becomes
the new accumulator, while the accumulator keeps the dump value. A visit
with no lane-cycle after its epoch (e = 64) writes back 0. Because the old
value is added in lane-cycle 0, before any epoch, the dump path needs no adder
of its own.

4.4 Write-back rule
-------------------

The scheduler never names one channel for two consecutive slots, so the
earliest revisit reads word w in cycle 16 + w. Each word must therefore be
written in cycle 15 + w at the latest, which is 15 cycles after its read.
The write cycles and their limits are given in the following table.

====== ====== ======= ===== =======
Word   Read   Written Limit Margin
====== ====== ======= ===== =======
W0     0      8       15    7
W2     2      9       17    8
W3     3      18      18    0
W4     4      19      19    0
W5     5      20      20    0
W6     6      21      21    0
W7     7      22      22    0
====== ====== ======= ===== =======

The accumulator words have no margin. Lane-cycle 7 is accumulated in cycle
17, so W3 cannot be written before cycle 18. Moving any accumulate step one
cycle later breaks the rule.

No cycle reads and writes one address. A write in cycles 8 to 15 meets the
reads of the next slot, which belongs to another channel. A write in cycle
j from 16 on meets the read of word j - 16 of the slot after next, which can
be the same channel, but j <= 15 + w gives j - 16 < w, so the words differ.

A committed host write to a channel waits while any of the three slot records
holds that channel, which covers its visit from the first read to the last
write-back. The wait is at most 24 cycles for one visit.

5 Memories
==========

The eight macros are the kit's, used as in the following table.

=================== =============================== ============================================
Instances           Macro                           Content
=================== =============================== ============================================
u_code0 to u_code3  RM_IHPSG13_1P_512x32_c2_bm_bist codes 0 to 7 in u_code0 (even words) and
                                                    u_code1 (odd words), codes 8 to 15 in u_code2
                                                    and u_code3, 64 words of each per code
u_state0 to 2       RM_IHPSG13_2P_512x32_c2_bm_bist 48 channels x 8 words at 8 c + w, snapshot
                                                    words at 384 + c
u_dump              RM_IHPSG13_1P_512x32_c2_bm_bist 48 records of 10 words at 10 c
=================== =============================== ============================================

A_DLY and B_DLY are tied high and the BIST inputs low. A visit reads one word
pair from one code memory pair, and word 0 from its even memory where
section 3.4 needs it. The host writes a code memory in any cycle that the
fetch does not use. Port B of the state memories carries only
pipeline reads, and port A the write-back, host accesses and snapshot words.
The dump memory serves the host's record copy first and record writes
otherwise.

6 Throughput and buffering
==========================

A window of 64 samples lasts 3.910 us, which is 459.5 core cycles or 57.4
visit slots. 48 visits use 384 cycles (83.6%) and leave 75. With the two
front-ends' windows drifting against each other, each front-end's pass
follows its own window, and the two passes of one window time together still
take 48 visits.

A dumping visit produces 10 dump words, and the dump memory takes one word a
cycle. If all 48 channels dump in one window, 480 writes meet 459.5 cycles and
the scheduler waits on credits, so that visits follow the memory at 10 cycles
each once the 4 credits are in use. The pass of such a window took 533 cycles
in run dump_all, 74 more than the window. Once both halves of a
window are full, each sample FIFO holds 16 more samples (7.2 core cycles a
sample, about 115 cycles in all, less its pointer latency), which covers that
delay, and the next window catches up.

The SPI bus carries the dumps. A burst of one record takes 8 + 16 + 8 + 320 =
352 SCLK, or 14.1 us at 25 MHz, so 48 channels dumping every 1 ms take 68% of
the bus. This is the design's limit, and longer dump periods leave the rest of
the bus for rate updates and status.

7 Clocks, resets and crossings
==============================

7.1 Clocks
----------

The periphery runs in four clock domains. Each pad clock reaches its domain
through a clock_mux in test_ctrl, which selects clk when test_mode is 1, so
that scan shifts every domain from the core clock pad. The domains are listed
in the following table.

=========== ============ ========= ==================================================
Domain      Clock        Period    Units
=========== ============ ========= ==================================================
core        clk          8.51 ns   sample_window, host_bridge, time_mark, FIFO read side
front-end 0 fe0_clock    61.09 ns  fe_capture 0, FIFO 0 write side
front-end 1 fe1_clock    61.09 ns  fe_capture 1, FIFO 1 write side
SPI         spi_clock    40 ns     spi_slave (MOSI on the rising edge, MISO on the falling edge)
=========== ============ ========= ==================================================

The front-end and SPI clocks are unrelated to clk and to each other. The only
falling-edge flops are the MISO shifter's. Clock gates load the two halves of
each sample window, the accumulator holds, the carrier NCO's and code
generator's visit constants and chip sequence, the dump queue entries, the
read buffer and the snapshot queue, and scan_en opens every one.

Each front-end clock must stay within +-100 ppm of 16.368 MHz, the tolerance of
a crystal reference. The two front-ends may run from separate references, so
their windows slide against each other by up to 200 ppm, and every phase
between the two window boundaries occurs within 5,000 windows (20 ms). The
testbench run time_mark+drift streams the epochs case with fe0 at +131.0 ppm
and fe1 at -131.0 ppm, and the workload case with fe0 at -687.5 ppm and fe1
at +687.5 ppm. Over the second the fe1 windows slide 1.23 window periods
against those of fe0. In both cases every record matched the reference model,
and neither a FIFO nor a dump record overran.

7.2 Resets
----------

Every flop of the periphery has an asynchronous active-low reset. Each domain
is asserted asynchronously and released on its own clock, except the SPI
domain, whose clock runs only inside frames. The resets that test_ctrl derives
are given in the following table.

================ =========== =========================================== =============================================== ==========================================
Reset            Domain      Asserted by                                 Released                                        Clears
================ =========== =========================================== =============================================== ==========================================
core_rst_n       clk         rst_n                                       second clk edge after rst_n rises               host_bridge, time_mark
corr_rst_n       clk         core_rst_n, or one cycle after CORR_RESET   clk edge after the request ends                 datapath units
fe0_core_rst_n   clk         core_rst_n, or one cycle after FE0_RESET    clk edge after the request ends                 FIFO 0 read side, windows 0, overrun event
fe0_rst_n        fe0_clock   fe0_core_rst_n                              second fe0_clock edge after fe0_core_rst_n      capture 0, FIFO 0 write side, overrun flag
spi_rst_n        spi_clock   rst_n                                       with rst_n                                      request fields and toggle, response sync
spi_frame_rst_n  spi_clock   rst_n low or spi_csn high                   spi_csn falling                                 shifter, frame state, MISO
================ =========== =========================================== =============================================== ==========================================

Front-end 1 has the same resets as front-end 0. The soft reset requests are
registers of host_bridge, and test_ctrl registers them once more so that the
derived resets are free of glitches. In test_mode every derived reset is rst_n
itself.

The SPI domain has no clock while rst_n is low or between frames, so no
synchronizer can release its resets. spi_frame_rst_n is released by spi_csn
falling at least 10 ns before the first rising SCLK edge, and spi_rst_n by
rst_n, which rises while spi_csn is high. Both are timed as recovery against
the rising edge of spi_clock. Note that these flops are cleared only by the
assertion itself, never by a clock edge, so a two-state simulation that starts
from random flop states must give rst_n a falling edge and spi_csn a rising
edge after time zero.

While a reset holds a unit, its ports take no transfer: the FIFO neither writes
nor reports a sample, a window reports no ready half and ignores a release,
and the SPI shifter ignores SCLK. The scheduler reads the front-end soft reset
requests of host_bridge and drops the work of a front-end in reset (section
4.2). Each request is set one cycle before its core-side reset is asserted
and clears one cycle before that reset is released.

7.3 Reset lengths
-----------------

Because every flop is cleared asynchronously, no reset needs a count of clock
edges to take effect. The minimum lengths are set instead by the release
sequence and by the front-end clock, as given in the following table.

=============== ============ ==================================================================
Reset           Minimum      Derivation
=============== ============ ==================================================================
rst_n           250 ns       covers four front-end periods (244 ns). The release then takes
                             two clk edges for core_rst_n, one for the soft reset flops and two
                             front-end edges, at most 17 + 9 + 122 = 148 ns
CORR_RESET      32 cycles    set by host_bridge. Nothing in the periphery needs more than one
                             cycle, and the datapath pipeline of 16 cycles is cleared at once
FE0_RESET       32 cycles    272 ns, above four front-end periods (244 ns). The core side is
FE1_RESET                    released first, and the front-end side 61 to 122 ns later, so the
                             read side sees an empty FIFO until the write side runs again
spi_csn high    100 ns       the frame reset is asynchronous, and the gap exceeds its recovery
                             and removal times by far
=============== ============ ==================================================================

A soft reset starts at the end of the SPI word that writes CONTROL. The next
request can come at the earliest one word later (32 SCLK, 1.28 us or 150 core
cycles), so every soft reset ends before the next host access and no access
meets one.

The first sample after a front-end reset is the one taken by the capture
register on the first front-end edge after fe0_rst_n rises, which is the third
rising edge of the front-end clock after the reset ends (Interface, section 2). It is sample 0 of
window 0, and the window counter restarts at 0.

7.4 Crossings
-------------

Every crossing is built as one of the schemes in the following table. The
scheme names are those of the sign-off crossing check.

====================== ================================ ================= =====================================================
Crossing               Source                           Scheme            Construction
====================== ================================ ================= =====================================================
FIFO write pointer     fe, write_gray_q[4:0]            synchroniser      one sync_2ff per Gray bit into clk
FIFO read pointer      clk, read_gray_q[4:0]            synchroniser      one sync_2ff per Gray bit into the front-end clock
FIFO entries           fe, storage_q                    qualified         read only below the synchronized write pointer. The
                                                                          entry enters a window half whose clock gate enable
                                                                          is fifo_read, which follows from fifo_valid
overrun event          fe, overrun_toggle_q             synchroniser      toggle per dropped sample, sync_2ff into clk, then
                                                                          an edge detector
SPI request            spi, request_toggle_q            synchroniser      sync_2ff into clk
SPI request fields     spi, request_write_q,            qualified         held from the toggle until the response, copied
                       request_address_q,                                 once when the synchronized toggle differs from the
                       request_data_q                                     last one seen
SPI response           clk, response_toggle_q           synchroniser      sync_2ff into spi_clock (rising edge)
SPI read data          clk, response_data_q             qualified         loaded into the MISO shifter only when the
                                                                          synchronized response matches the request toggle
tm_in                  pad                              synchroniser      sync_2ff into clk, then an edge detector that
                                                                          needs a low sample taken after the release
rst_n                  pad                              reset             reset_sync per clocked domain
front-end soft reset   clk, fe0_release_q               reset             drives the front-end reset_sync
SPI resets             rst_n, spi_csn                   other             asynchronous reset of the SPI domain, see 7.2
====================== ================================ ================= =====================================================

The Gray coding, the stability of held data and the pulse widths are not
judged by the crossing check, and the testbench covers them.

8 SPI timing
============

8.1 Frame decode
----------------

spi_slave counts the bits of each field and takes MOSI into its shift register
on every rising edge. The bit on MOSI is also used in the edge that samples
it, so that a write word whose last bit is followed at once by spi_csn rising
is still issued. A request to the core is issued at the following rising
edges:

- a read of the first word, on the last address bit
- a read of each next word (the prefetch), on the first bit of the current word
- a write, on the 32nd bit of each word

A request is not issued while the one before it is unanswered, which never
happens within the timing below. A word load that finds no answer sends zeros.

8.2 Read turnaround
-------------------

The read of the first word starts on the rising edge of the last address bit,
called r24 below. Its answer is loaded into the MISO shifter on the falling
edge after the last dummy bit (f32), and bit 31 is sampled by the host at r33.
The steps of the core side are given in the following table, in core cycles
from the request toggle.

=========================================== =============
Step                                        Core cycles
=========================================== =============
Request toggle through sync_2ff             2, plus 1 for an edge that misses setup
Command copied                              1
Decode, memory request raised               1
Datapath acknowledge (state, dump)          18 at most (code 8)
Answer and response toggle                  in the acknowledge cycle
Total                                       24 at most (registers: 5)
=========================================== =============

The SPI side of the budget is given in the following table, in SCLK periods
from r24 at 25 MHz.

=========================================== ============ ==============
Step                                        SCLK         ns
=========================================== ============ ==============
Response toggle in the first sync stage     by r31, 7    280
Second sync stage                           r32, 8       320
Shifter load                                f32, 8.5     340
=========================================== ============ ==============

The core must therefore answer within 280 ns, which is 32.9 core cycles. The
specification allows the core 25 cycles (213 ns), so 67 ns (7.9 cycles) remain
for clock-to-output, setup and wire of the crossing. A prefetch has 31.5 SCLK
from its request to its load, of which 30 (1,200 ns) are left for the answer. Below 25 MHz every
margin grows.

8.3 Writes
----------

A write request leaves host_bridge at most 5 core cycles after its toggle (two
or three synchronizer cycles, the copy and the decode). A state write can then
wait up to 24 cycles for a visit's write-back and up to 8 for a free port A
cycle, so a write is carried out within 40 cycles. The next word of a burst, and so the next request,
follows 32 SCLK (150 core cycles) later. The request fields are reset by rst_n
only, so they stay valid when spi_csn rises right after the last bit.

8.4 MISO
--------

spi_miso comes straight from a flop on the falling edge of spi_clock, with no
logic behind it. The flop is held at 0 while spi_csn is high, and the shifter
sends 0 in every bit of a frame that is not read data. On the falling edge
after the last bit of a read word the next word is loaded, so spi_miso shows
bit 31 of the prefetched word until spi_csn rises.

9 Host bridge
=============

9.1 Request sequence
--------------------

host_bridge takes one SPI request at a time. It copies the request fields,
decodes the address in the next cycle, and then either answers at once
(registers, the state read latch, dropped writes and unmapped reads) or raises
one datapath request and answers in the cycle of its acknowledge. The answer
is a 32-bit register and a response toggle. The datapath request fields are
driven from the copied fields, which hold until the bridge is idle again. The
address regions are decoded as in the following table.

================ ============================ =========================================
Region           Decode                       Datapath request
================ ============================ =========================================
registers        address 15:8 = 0x00          none
code memory      0x1000 to 0x17FF             code_addr = address 10:0
dump records     0x2000 to 0x21DF, reads      dump_addr = address 8:0
channel state    0x4000 to 0x45FF             state_addr = address 10:2, frame = 1:0
snapshots        0x6000 to 0x60BF, reads      state_addr = 384 + address 7:2
================ ============================ =========================================

Every other address reads 0 and drops writes, as do writes to dump records and
snapshots.

9.2 State access
----------------

The read latch holds one 96-bit word and its state address. A read of frame 0
always reads the word and loads the latch. A read of frame 1 or 2 is served
from the latch when its address matches, and otherwise reads the word and
loads the latch. Frame 3 reads 0 without a datapath request. A commit to the
latched word clears the latch.

Writes of frames 0 and 1 go to a 64-bit write register, which keeps its
content after a commit. A write of frame 2 commits {frame 2, write register}
with the mask of the following table, chosen by the channel's ENABLE bit at
the commit.

========== ======================== ==========================
Word       ENABLE = 0               ENABLE = 1
========== ======================== ==========================
W0         all 96 bits              bits 90:84
W1         all 96 bits              bits 83:0
W2         all 96 bits              bits 11:0
W3 to W7   all 96 bits              commit dropped
========== ======================== ==========================

9.3 Registers
-------------

The registers follow the Interface, section 4. The points that the Interface
leaves to the implementation are given in the following table.

=============== ==============================================================================
Register        Implementation
=============== ==============================================================================
CONTROL         each reset bit starts a 32-cycle counter and reads 1 while it runs. Writing
                1 again while it runs restarts the 32 cycles. SNAP_REQUEST gives one
                snap_request pulse in the cycle after the write
STATUS          FE0_OVERRUN and FE1_OVERRUN are set by the overrun event and cleared by W1C
                or by their front-end's soft reset. TM_EVENT is set by a tm_in edge. A set
                in the same cycle as a W1C write wins
TM_IN_WINDOW    both window counters, taken four or five core cycles after the tm_in edge,
                in the same cycle as TM_EVENT is set
TM_OUT_MATCH    compared by time_mark. The pulse starts in the cycle after the fe0 counter
                steps onto the value, so a value equal to the counter when written waits
                for the next lap
CODE_LENGTH     reset to 1022 by rst_n only
DUMP_OVERRUN0/1 a write gives a one-cycle dump_overrun_clear pulse of the written bits
CHANNEL_CONFIG  ENABLE bits are held at 0 for the whole CORR_RESET. FE_SELECT is kept
=============== ==============================================================================

irq and err come from flops, one cycle after the flags that they combine.

9.4 Read bursts over dump records
---------------------------------

A read burst prefetches the word after its last word. When that word is word 0
of a dump record, the prefetch is a host read of word 0, so it copies that
record into the read buffer. DUMP_PENDING is cleared only when word 9 of the
copied record is served (Interface, section 6), so the prefetch of record
c + 1 at the end of a burst of record c leaves DUMP_PENDING of channel c + 1
set.

10 Timing budgets
=================

The clock period is 8.51 ns. At the slow corner (1.08 V, 125 C) with 0.25 ns
uncertainty, 5% derate and 0.18 ns for the scan flop, about 6.5 ns are left
for logic and wire in each stage. The long paths and their logic estimates
are given in the following table. The estimates use 2.5 to 3 ns for a 24-bit
carry-propagate add, 2 ns for a 64:1 multiplexer and about 0.3 ns for a
simple gate, and none of them is a timing run.

============================ ========= ===================================================== ===========
Path                         Cycle     Logic                                                 Estimate
============================ ========= ===================================================== ===========
state and code read          w + 2, 5  macro clock-to-output, no logic                       6.95 ns
code word addresses          2         14-bit subtract, 16:1 length select and 12-bit add,   4.0 ns
                                       7-bit increment and compare, 2:1 select
epoch test and new code      4         36-bit compare, 28-bit subtract and add, 2:1 select   3.5 ns
phase
chip sequence                5         2:1 word select, 32-bit rotate, 64 x 2:1 select       2.5 ns
word 0 past the code end     6         32-bit shift, 32 x 2:1 select, then the chip window   4.0 ns
sequence index               5 + m     20-bit add, then 6-bit add                            3.0 ns
epoch remainder              5 + m     30-bit subtract                                       3.0 ns
post-epoch lanes             5 + m     11-bit zero test, 19-bit compare                      2.0 ns
carrier lane phase           5 + m     32-bit add, top three bits                            3.0 ns
chip window                  6 + m     72 to 8 bit shift by a 6-bit index                    2.0 ns
tap offset                   6 + m     8-bit add                                             1.5 ns
wipe-off                     6 + m     carrier table, two 2 x 2 bit products, 6-bit add      2.0 ns
chip select                  7 + m     8:1 multiplexer                                       0.8 ns
sideband value               7 + m     mask gate, negate, 7-bit add                          2.0 ns
half tree                    8 + m     XOR, two levels of 8 to 10 bit adds                   3.0 ns
tree sum                     9 + m     three-input 10-bit add                                2.0 ns
accumulate                   10 + m    2:1 select, 24-bit add, enable                        3.3 ns
write-back data              18 + g    2:1 and 5:1 select, port A select, to macro pins      1.5 ns
dump word                    19 + g    5:1 select, 24-bit shift, 16-bit saturation           3.5 ns
dump memory data             any       40:1 word select, to macro pins                       2.5 ns
channel naming               phase 1   48-bit priority encoder, mask update                  3.0 ns
============================ ========= ===================================================== ===========

The memory read paths leave about +0.78 ns for wire, which is why every
macro output goes into a register placed beside it. The
state read register drives the datapath on the far side of the correlator,
so that wire is budgeted in the cycle after the read, where no step is
longer than 4 ns.

11 Size
=======

LANES sets the size of the datapath, and the channel count is
min(6 LANES, 64). The first synthesis at LANES = 8 (run F6) gave 49,574 logic
cells without buffers and ties, of them 8,567 flip-flops, against the 31,000
of the plan. LANES stays at 8, because LANES = 6 or 7 would give 36 or 42
channels, below the 48 that the workload must track, and the size is not
padded or cut to meet the estimate. After the timing fixes of runs T1 to T3
the count is 52,984 (8,742 flip-flops), and the frozen RTL gives 53,572
(8,710 flip-flops, run R2). The cells above the plan are storage that the
design needs, as given in the following table.

=============================== ============ ===============================================
Store                           Flip-flops   Reason
=============================== ============ ===============================================
dump queue                      1,280        4 records of 320 bits (design review R2)
read buffer                     320          one record for whole reads (review S2)
snapshot queue                  about 360    4 entries of 96 bits with addresses (review S3)
accumulator hold and post-epoch about 1,450  old values and restarted sums (section 4.3)
sample windows                  1,024        two halves of 64 samples per front-end
=============================== ============ ===============================================

12 Floorplan and clocking
=========================

12.1 Outline
------------

The core is square and sized from the synthesized cell area and the macro
area at 53% starting utilization. The netlist of the frozen RTL (run R3) has
849,163 um2 of cells, without buffers, and 850,550 um2 of memories, so the
core side is sqrt((849,163 + 850,550) / 0.53) = 1,790.8 um, which whole rows
of 3.78 um and sites of 0.48 um round up to 1,791.84 x 1,791.72 um (474
rows, 52.9%). The outline was fixed at that freeze from this figure, but the
flow's ceiling on the fixed side rounded it up by one more row through
floating point, and run R3 was built on 475 rows. The frozen outline is
therefore the one of R3: a core of 1,795.68 x 1,795.50 um at 52.7% starting
utilization. The ring on each side is the seal ring offset (70 um), the bond
pad (70 um), the pad cell (180 um) and a clearance of 35 um, 355 um in all,
rounded up to the site and track grids (355.2 and 355.32 um), so the die is
2,506.08 x 2,506.14 um, with an area of 6,280,587 um2. That area is a goal of
the sign-off configuration.

The flow takes the core side from CORE_SIDE in flow/config.mk (1,795.50 um,
taken as whole rows), so later netlists keep the outline and only report
their own utilization.

A side of the pad ring offers 2,506 - 2 x (140 + 180) = 1,866 um between the
corner cells, and its 15 pads of 80 um take 1,200 um, so every supply pad can
keep an I/O filler on both sides.

12.2 Memories and regions
-------------------------

Data flows from left to right. The sample capture sits at the lower left
beside the front-end pads. The four code memories form a 2 x 2 block at the
upper left with a pin channel of 80 um under each row, and both channels open
toward the correlator. The three state memories form a column at the right
core edge, u_state0 and u_state1 facing one shared channel of 100 um and
u_state2 its own. The dump memory sits at the lower right beside the SPI pads.
Every memory is flush with the core edge in R0 or MX, with a hard halo of
20 um and at least 40 um between memories. Each pin channel holds a placement
region for its memory's read registers and input drivers, and only gaps
without pins get soft blockages. The correlator, adder trees and accumulators
are guided into the area between the code block and the state column.

12.3 Clocking and power
-----------------------

The clock pad sits at the lower left, so the tree runs from that corner to the
centre of the flop mass and then branches to the memories and flops. The
budget is 0.3 ns for the pad, 1.3 ns for the trunk, 1.0 ns for the tree and
0.3 ns for the gates, 2.9 ns of the 3.5 ns allowed, and memory clock pins are
balanced with the flops (lead 0 to 0.2 ns) to keep the skew under 0.6 ns.
Memory input hold (about 1 ns at the slow corner) is fixed with delay cells.

The core ring is on TopMetal1 and TopMetal2, fed from the 9 VDD and 9 VSS
pads. Standard cells have Metal1 rails with TopMetal1 and TopMetal2 straps.
Metal5 stripes cross each memory's Metal4 supply pins (VDD, VDDARRAY, VSS) and
join TopMetal1. Metal5 straps over the standard cells could not be connected
to their rails (PDN-0179 in run F6), so Metal5 is used over the memories only.
Static IR drop is held to 3% (36 mV) per rail with the pads as the only
sources.

The first clock tree (run C3, placement parasitics, so an estimate) gave an
insertion of 2.57 to 3.03 ns at the slow corner and 1.39 to 1.67 ns at the
fast one, a skew of 0.46 ns at slow and 0.28 ns at fast, memory clock pins
0.04 ns ahead of the flops, and hold buffers of 0.32% of the cell area. On
the routed die of the release run R9, with extracted wires, the insertion
is 2.18 to 3.12 ns at the slow corner and 0.98 to 1.48 ns at the fast one,
the skew 0.947 ns at slow and 0.492 ns at fast (over the 0.6 ns target at
slow), the memory clock pins 0.190 and 0.075 ns ahead of the flops' mean,
and hold buffers 1.05% of the cell area. These figures cover every flop and
memory clock pin, the irq and err registers included, which hang on the
tree like the rest since their outputs have 12 ns from the clock pin. The
spread comes from the clock gates' branches, whose routed arrivals differ
from the placement estimate that the tree was balanced on (Run record:
closure of R3's misses, section 3). Clock buffers whose registers lie in a
memory's pin channel are placed inside that channel's region, which left
two clock pins over 150 ps at typical in R9, against 53 on R3. Static IR
drop on R9 is 0.53% on VDD and 0.47% on VSS with the workload's activity,
and no TopMetal2 lines break TM2.bR.
On the release run R36 of release 1.1.1, whose second repair round delays
every early clock branch into a 0.5 ns window below the latest register
and gives register clock pins over 150 ps their own buffer, the insertion
is 2.52 to 3.02 ns at slow and 1.10 to 1.37 ns at fast, the skew 0.504 ns
at slow and 0.276 ns at fast, the memory clock pins 0.124 and 0.058 ns
ahead of the flops' mean, hold buffers 1.06% of the cell area, and no
clock pin over 150 ps at typical (112 ps at worst). Static IR drop on R36
is 0.54% on VDD and 0.47% on VSS. Before the ECO rounds balance it, the
routed tree spreads over 1.31 ns at slow (2.09 to 3.40 ns), against
0.77 ns in the tree stage's own estimate (Run record: code fetch through a
short last word and tm_in across rst_n, R35 and R36).

13 RTL freeze
=============

The RTL was frozen at commit 4887ed1, which fixed review case S9 in the
scheduler. The outline of section 12.1 was fixed at the same point. After
freeze, an RTL change needs a reason from a report, a review finding or a
failing test, and its commit names that reason.

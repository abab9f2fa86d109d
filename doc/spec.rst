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
word (w + 1) mod W of the same code, with W = 2 ceil(L / 64). Every chip of
the visit is taken from the first word when chip div 32 equals w, and from the
second word otherwise, at bit chip mod 32. The limits on code rate and tap
spacing (Interface section 7.1) keep every chip of the visit within the two
words. Because W is even, the two words always lie in different memories of a
pair, and the second word wraps inside the code's own region. Where W is one
word more than ceil(L / 32) (L mod 64 from 1 to 32), the last word is a copy of
word 0, so a fetch of words W - 2 and W - 1 still finds chips 0 to 31 after the
wrap.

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

A dump credit is taken when a visit is named and returned when the visit
decides not to dump, or once its record has been written to the dump memory.
The dump queue holds 4 records, and the scheduler waits in whole 8-cycle
slots while no credit is free.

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
pair from one code memory pair. The host writes a code memory in any cycle
that the fetch does not use. Port B of the state memories carries only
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
the scheduler waits on credits for about 20 cycles. Once both halves of a
window are full, each sample FIFO holds 16 more samples (7.2 core cycles a
sample, about 115 cycles in all, less its pointer latency), which covers that
delay, and the next window catches up.

The SPI bus carries the dumps. A burst of one record takes 8 + 16 + 8 + 320 =
352 SCLK, or 14.1 us at 25 MHz, so 48 channels dumping every 1 ms take 68% of
the bus. This is the design's limit, and longer dump periods leave the rest of
the bus for rate updates and status.

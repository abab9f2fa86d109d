.. ============================================================================
.. interface.rst  Ports, SPI frames, registers and memory maps
.. ============================================================================

==================================
kinneret-corr Interface
==================================

1 Pins
======

kinneret_chip has 30 signal pads. Inputs use sg13g2_IOPadIn and outputs use
sg13g2_IOPadOut30mA, and every output drives a 10 pF board load. The signal
pins are listed in the following table.

============== ===== ========= =====================================================
Pin            Dir   Clock     Function
============== ===== ========= =====================================================
clk            in    clk       Core clock, 117.5 MHz (8.51 ns)
rst_n          in    async     Chip reset, active low
fe0_clk        in    fe0_clk   Front-end 0 forwarded sample clock, 16.368 MHz
fe0_i[1:0]     in    fe0_clk   Front-end 0 I sample, sign in bit 1, magnitude in bit 0
fe0_q[1:0]     in    fe0_clk   Front-end 0 Q sample
fe1_clk        in    fe1_clk   Front-end 1 forwarded sample clock, 16.368 MHz
fe1_i[1:0]     in    fe1_clk   Front-end 1 I sample
fe1_q[1:0]     in    fe1_clk   Front-end 1 Q sample
spi_sclk       in    spi_sclk  SPI clock, up to 25 MHz, mode 0
spi_csn        in    spi_sclk  SPI select, active low
spi_mosi       in    spi_sclk  SPI data in, sampled on SCLK rising
spi_miso       out   spi_sclk  SPI data out, changes on SCLK falling
irq            out   clk       High while an enabled event is pending
err            out   clk       High while a FIFO or dump overrun flag is set
tm_in          in    async     Time-mark input, rising edge counts
tm_out         out   clk       Time-mark output, high for 8 core cycles
test_mode      in    static    Test mode, 0 in normal operation
scan_en        in    clk       Scan shift enable, 0 in normal operation
scan_in[3:0]   in    clk       Scan chain inputs
scan_out[3:0]  out   clk       Scan chain outputs
============== ===== ========= =====================================================

Board timing at the pins is given in the following table. All figures are at
the pin with a 10 pF load on every output.

================================ ============================================
Item                             Requirement
================================ ============================================
fe*_i, fe*_q                     10 ns setup, 2 ns hold to fe*_clk rising
spi_mosi, spi_csn                10 ns setup, 2 ns hold to spi_sclk rising
spi_miso                         valid within 15 ns of spi_sclk falling
tm_out                           at most 12 ns from clk rising
irq, err                         at most 12 ns from clk rising
================================ ============================================

irq and err are level outputs that the host reads without a clock. The
requirements give them no budget, so they are held to the time-mark output's
12 ns from the clock pin to the output pin.

2 Samples
=========

Each front-end delivers one complex sample on every rising edge of its
forwarded clock. A 2-bit component holds the sign in bit 1 (1 is negative) and
the magnitude in bit 0 (1 is 3, 0 is 1), so the four codes 00, 01, 10 and 11
stand for +1, +3, -1 and -3.

A front-end's reset is released by its own clock. Its edges are counted from
the third rising edge of clk after rst_n rises, or, after a soft reset, from
the clk edge after its CONTROL bit returns to 0. The first two rising edges of
its forwarded clock from then release the front-end, and the sample taken at
the third rising edge is sample 0. Later samples are numbered in order. Window w of a
front-end holds samples 64w to 64w + 63, and sample k of a window is taken by
lane k mod 8 in lane-cycle k div 8. The window counter of a front-end counts
completed windows modulo 2^16 and restarts at 0 with the front-end's reset.

3 SPI
=====

3.1 Frames
----------

The SPI slave works in mode 0 and shifts the most significant bit first. A
frame starts when spi_csn falls and ends when it rises. The host must keep
spi_csn high for at least 100 ns between frames, and must lower spi_csn at
least 10 ns before the first rising edge of SCLK. SCLK is low whenever
spi_csn is high.

A frame carries the fields in the following table.

=========== ======== ==================================================
Field       Bits     Content
=========== ======== ==================================================
Command     8        0x02 write, 0x03 read, any other value is ignored
Address     16       word address of the first word
Dummy       8        read frames only, MOSI is ignored
Data        32 each  one word per 32 bits, as long as spi_csn stays low
=========== ======== ==================================================

The address increments by one after every data word, so a frame can carry a
burst of any length. A write takes effect when the 32nd bit of a word has been
sampled, and a word that is cut short by spi_csn rising is dropped. In a read
frame, bit 31 of the first word is driven after the SCLK falling edge that
follows the last dummy bit, and each further bit follows on the next falling
edge. spi_miso is 0 while no read data is shifted out. An ignored command
makes the slave ignore the rest of the frame.

The core answers a read within 25 core cycles of the last address bit, and it
prefetches each following word of a burst as soon as the current word is
loaded, so reads keep pace with SCLK up to 25 MHz. A write is posted and is
carried out within 40 core cycles, well before the next word of a burst can
arrive (150 core cycles at 25 MHz).
A write to a read-only location or to an unmapped address is dropped, and a
read of an unmapped address returns 0.

3.2 Address map
---------------

The 16-bit word address space is divided as in the following table.

================ ================ =============================================
Address          Region           Access
================ ================ =============================================
0x0000 - 0x00FF  registers        section 4
0x1000 - 0x17FF  code memory      read and write, section 5
0x2000 - 0x21DF  dump records     read only, section 6
0x4000 - 0x45FF  channel state    read and write, section 7
0x6000 - 0x60BF  snapshots        read only, section 8
================ ================ =============================================

4 Registers
===========

Every register is 32 bits wide, and unused bits read 0. W1C marks a flag that
is cleared by writing 1 to it. The reset values apply after rst_n.

========== ============== ====== =========== ===================================================
Address    Name           Access Reset       Content
========== ============== ====== =========== ===================================================
0x00       ID             R      0x4B4E0001  device identifier
0x01       CONTROL        R/W    0           bit 0 CORR_RESET, bit 1 FE0_RESET, bit 2 FE1_RESET,
                                             bit 4 SNAP_REQUEST
0x02       STATUS         R/W1C  0           bit 0 FE0_OVERRUN, bit 1 FE1_OVERRUN (W1C),
                                             bit 2 DUMP_OVERRUN (R, any DUMP_OVERRUN bit),
                                             bit 3 SNAP_BUSY (R), bit 4 TM_EVENT (W1C)
0x03       IRQ_ENABLE     R/W    0           bit 0 dump, bit 1 time mark, bit 2 error
0x04       IRQ_STATUS     R      0           bit 0 any DUMP_PENDING bit, bit 1 TM_EVENT,
                                             bit 2 any overrun flag
0x05       SNAP_COUNT     R      0           bits 7:0 number of completed snapshots, modulo 256
0x06       TM_IN_WINDOW   R      0           bits 15:0 fe0 window counter, bits 31:16 fe1 window
                                             counter, at the last tm_in rising edge
0x07       TM_OUT_MATCH   R/W    0           bits 15:0 fe0 window number, bit 16 enable
0x08       WINDOW         R      0           bits 15:0 fe0 window counter, bits 31:16 fe1
0x09       VISIT_COUNT    R      0           visits since the last correlator reset, modulo 2^32
0x10-0x1F  CODE_LENGTH    R/W    1022        bits 11:0 code length minus one, one register per code
0x20       DUMP_PENDING0  R      0           bit c: channel c (0 to 31) has an unread record
0x21       DUMP_PENDING1  R      0           bit c: channel 32 + c (c = 0 to 15)
0x22       DUMP_OVERRUN0  R/W1C  0           bit c: a record of channel c was written while its
                                             DUMP_PENDING bit was set
0x23       DUMP_OVERRUN1  R/W1C  0           bit c: the same for channel 32 + c
0x40-0x6F  CHANNEL_CONFIG R/W    0           bit 0 ENABLE, bit 1 FE_SELECT, one register per channel
========== ============== ====== =========== ===================================================

Writing 1 to CORR_RESET, FE0_RESET or FE1_RESET starts a soft reset of 32 core
cycles, and the bit reads 1 until that reset ends. Writing 0 has no effect.
Writing 1 to SNAP_REQUEST requests a snapshot (section 8), and the bit always
reads 0. A SNAP_REQUEST written together with CORR_RESET is dropped.

irq is high while (IRQ_STATUS and IRQ_ENABLE) is not zero. err is high while
FE0_OVERRUN, FE1_OVERRUN or any DUMP_OVERRUN bit is set.

tm_out is high for exactly 8 core cycles, starting within 4 core cycles after
the fe0 window counter reaches the value of TM_OUT_MATCH while its enable bit is
set. A front-end 0 reset that moves the counter onto the value also starts a
pulse. tm_out is launched by a register on clk.

A rising edge of tm_in sets TM_EVENT, copies both window counters into
TM_IN_WINDOW and requests a snapshot. tm_in must stay high and low for at least
4 core cycles each. After rst_n rises, tm_in is taken as a level until it has
been sampled low at a rising edge of clk from the third one after rst_n rises,
so a tm_in that is high across the reset sets nothing until it falls and
rises again.

5 Code memory
=============

The 16 codes of up to 4,096 chips are stored as 32-bit words. Code n, word j
(0 to 127) is at address 0x1000 + 128 n + j, and bit b of that word is chip
32 j + b. A chip bit of 0 stands for +1 and a 1 for -1. A code of length L
(64 to 4,096 chips, set in CODE_LENGTH) occupies words 0 to W - 1, with
W = 2 ceil(L / 64), so that every code has an even number of words. Bits above
chip L - 1 are not used. When L mod 64 lies between 1 and 32, the last word
W - 1 holds no chip of its own, and the host must write it as a copy of word 0,
because a fetch that wraps takes the chips after L - 1 from that word.

Codes 0 to 7 are held in u_code0 (even words) and u_code1 (odd words), codes 8
to 15 in u_code2 and u_code3. A host write to code memory waits for a free
cycle of its memory, which comes within 8 core cycles. Code memory must not be
written while an enabled channel uses that code, because the order of the write
and the channel's fetch is free.

6 Dump records
==============

When a channel's integration ends (section 7.3), its 20 correlations are
written as a record of 10 words at address 0x2000 + 10 c + i for channel c and
word i. Word i holds correlation 2i in bits 15:0 and correlation 2i + 1 in bits
31:16. The correlations are numbered as in the following table.

=========== ============ ======================================================
Number      Sideband     Taps in order VE, E, P, L, VL, each as I then Q
=========== ============ ======================================================
0 to 9      upper        0 VE I, 1 VE Q, 2 E I, 3 E Q, 4 P I, 5 P Q, 6 L I, ...
10 to 19    lower        10 VE I, 11 VE Q, ... 19 VL Q
=========== ============ ======================================================

Writing a record sets the channel's DUMP_PENDING bit. If that bit is already
set, the channel's DUMP_OVERRUN bit is set as well.

A host read of a record's word 0 copies all ten words of the record into a read
buffer at a moment between record writes. Reads of words 1 to 9 of the same
record are then served from the read buffer, so a burst that starts at word 0
always returns one whole record even when a new dump of that channel is
written during the burst. The channel's DUMP_PENDING bit is cleared when word 9
is served from the read buffer, unless a new record of that channel was
written after the copy, which keeps DUMP_PENDING set. A read of words 1 to 9 of
a record that is not in the read buffer returns the dump memory's current
content, which can mix two dumps, and clears nothing.

Note that a read burst fetches one word ahead of the host (section 3.1). A
burst that ends after word 9 of a record therefore copies the next record into
the read buffer without clearing its DUMP_PENDING bit, and a burst that stops
after word 8 still counts its record as read.

7 Channel state
===============

7.1 Words
---------

Each channel c (0 to 47) owns eight 96-bit state words W0 to W7. Frame f
(0, 1, 2) of word w of channel c is at address 0x4000 + 4 (8 c + w) + f and
holds bits 32f + 31 to 32f of the word. Frame 3 reads 0 and ignores writes.

The fields are given in the following table. Field ownership decides who may
write a field while the channel is enabled.

====== ========= ============================================= ==========
Word   Bits      Field                                         Owner
====== ========= ============================================= ==========
W0     31:0      carrier phase, cycles x 2^-32                 pipeline
W0     59:32     code phase, chips x 2^-16 (0 to 2^16 L - 1)   pipeline
W0     83:60     subcarrier phase, cycles x 2^-24              pipeline
W0     87:84     code number                                   host
W0     90:88     tap spacing s, taps (s + 1)/8 chip apart      host
W1     31:0      carrier rate, cycles x 2^-32 per sample       host
W1     59:32     code rate, chips x 2^-16 per sample           host
W1     83:60     subcarrier rate, cycles x 2^-24 per sample    host
W2     7:0       dump period N in code epochs, 0 never dumps   host
W2     11:8      dump shift                                    host
W2     23:16     epoch counter                                 pipeline
W3-W7  95:0      accumulators, 4 of 24 bits in each word       pipeline
====== ========= ============================================= ==========

All other bits are reserved. They are written only while the channel is
disabled and read back as last written. Accumulator 4 (w - 3) + a is held in
bits 24a + 23 to 24a of word w, numbered as the correlations in section 6. The
code rate must not exceed 24,576 (0.375 chip per sample) and the tap spacing
must not exceed 1 chip, so that a visit spans fewer than 29 chips, which the
code words that it fetches always hold (Specification, section 3.4).

7.2 Host access
---------------

A read of frame 0 reads the whole 96-bit word in one cycle into a read latch
and returns frame 0. A read of frame 1 or 2 returns the read latch when it
holds that word, and otherwise reads the word afresh. A word is always written
in one cycle, so a frame read from the latch never mixes two versions of it.

Writes of frames 0 and 1 go to a write register. A write of frame 2 commits
the whole word. While the channel is disabled, every bit is written. While it
is enabled, only host-owned fields are written and the write to W3 to W7 is
dropped. A committed write to a channel that has a visit in flight waits until
that visit's write-back has ended, at most 24 core cycles.

Host reads of state may meet a visit of the same channel, and the order is
then free: the read returns the word either before or after that visit's
write-back, never a mix. The pipeline writes only pipeline-owned fields, so a
host write of a host-owned field is never lost. A changed rate or
configuration takes effect from the first visit that reads it.

7.3 Channels
------------

CHANNEL_CONFIG c enables channel c and selects its front-end. An enabled
channel is visited once in every window of its front-end, and each visit
processes all 64 samples of that window (Specification, section 3). A
channel becomes enabled for the first window whose pass starts after the
ENABLE write, and a disabled channel is not named for any later visit. The
host should write a channel's state before it sets ENABLE, because the state
memories are not cleared by any reset.

8 Snapshots
===========

A snapshot request (a tm_in rising edge or SNAP_REQUEST) sets SNAP_BUSY. Each
channel that is enabled at the request then stores, at the first visit that
reads its W0 after the request, a 96-bit snapshot word of the state that the
visit read. A channel that is disabled before that visit is dropped from the
snapshot and stores no word. The snapshot ends when every such channel has
been visited, which clears SNAP_BUSY and increments SNAP_COUNT. A request while SNAP_BUSY is set is ignored. The snapshot word of
channel c is read like a state word at address 0x6000 + 4 c + f. Its fields
are given in the following table.

========= ===================================================
Bits      Field
========= ===================================================
31:0      carrier phase at sample 0 of the visited window
59:32     code phase at sample 0 of the visited window
67:60     epoch counter as read by the visit
83:68     window number of the visited window
91:84     SNAP_COUNT value after this snapshot ends
95:92     0
========= ===================================================

A code epoch on the step from window w to window w + 1 belongs to the visit
of window w, which writes the incremented epoch counter. The phase and the
epoch counter of one snapshot word therefore always belong together.

9 Resets
========

The resets are listed in the following table with what each one clears. No
reset clears the SRAM contents or the code lengths, except that rst_n sets
every register to its reset value. An rst_n asserted while clk runs can
corrupt a word that a memory writes in that cycle, so after every rst_n the
host writes the codes and the channel state again, as in step 5 of the
power-up sequence (Integration Notes, section 4).

=============== ============ ================================================================
Reset           Length       Clears
=============== ============ ================================================================
rst_n           250 ns min   everything except the SRAM contents
CORR_RESET      32 cycles    scheduler, visit pipeline, dump queue, DUMP_PENDING, DUMP_OVERRUN,
                             snapshot state (SNAP_BUSY, SNAP_COUNT and the queued snapshot
                             words), VISIT_COUNT and every CHANNEL_CONFIG ENABLE bit
FE0_RESET       32 cycles    front-end 0 capture and FIFO on both clocks, its windows, window
                             counter and FE0_OVERRUN
FE1_RESET       32 cycles    the same for front-end 1
spi_csn high    frame gap    the SPI shift register and frame state
=============== ============ ================================================================

rst_n is asserted asynchronously in every domain and is released synchronously
in each of them. rst_n must rise while spi_csn is high. A soft reset is asserted
asynchronously on both clocks of its front-end and released synchronously in
each. Its 32 core cycles cover four front-end clock periods, so the front-end
side is always cleared.

While a front-end is in reset, its samples are dropped. During CORR_RESET no
visit starts and every ready window is released unread, while host accesses to
registers and memories go on. An SPI frame may start 10 ns after rst_n rises.

10 Where requests meet
======================

The cases in which two requests meet on one address or resource are listed in
the following table with their outcome.

=============================================== ==============================================
Case                                            Outcome
=============================================== ==============================================
host read and visit on one state word           order free, whole word either way
host write and visit in flight on one channel   write waits for the write-back to end
host write of a pipeline-owned field            dropped while the channel is enabled
host and pipeline on state port A               pipeline first, host in the next free cycle
host write and fetch on one code memory         fetch first, write within 8 cycles
host record copy and record write               copy waits for the record write to end
dump record written during its read burst       burst from word 0 returns the older record whole,
                                                DUMP_PENDING stays set for the new one,
                                                DUMP_OVERRUN set
record written while DUMP_PENDING is set        record replaced, DUMP_OVERRUN set
dump queue full                                 scheduler waits in whole 8-cycle visit slots
sample arrives while the FIFO is full           sample dropped, FEn_OVERRUN set
both windows ready in one cycle                 front-end 0 first
snapshot request while SNAP_BUSY                request ignored
=============================================== ==============================================

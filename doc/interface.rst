..
   --------------------------------------------------------------------------
   interface.rst  Ports, registers and behaviour seen at them
   --------------------------------------------------------------------------

==============================
brx interface specification
==============================

1. Ports
========

The block has the ports below. Every output is driven by a register, and every
input is registered at the port before use. The handshake inputs (mac_ready,
mac_burst_valid, s_axi_bready and s_axi_rready) also reach, through one gate,
the few flops that must change at the edge of their transfer. Budgets count from the mean
clock arrival at the registers. Inputs are driven by a BUFx2_ASAP7_75t_L and
outputs carry 5 fF.

====================  =====  =====  ========  ===============  =====================================
Port                  Dir    Bits   Clock     Budget           Function
====================  =====  =====  ========  ===============  =====================================
clk                   in     1                                 core clock, 709 ps
axi_clk               in     1                                 clk divided by two, edge aligned
rst_n                 in     1      async                      core reset, active low
axi_rst_n             in     1      async                      AXI reset, active low
llr_data              in     64     clk       250 ps input     16 LLRs
llr_valid             in     1      clk       250 ps input     llr_data holds a word
mac_data              out    128    clk       355 ps output    information bits
mac_valid             out    1      clk       355 ps output    beat valid
mac_last              out    1      clk       355 ps output    last beat of a codeword
mac_status            out    16     clk       355 ps output    codeword status, with mac_last
mac_ready             in     1      clk       355 ps input     MAC takes the beat
mac_burst_valid       in     1      clk       355 ps input     burst descriptor valid
mac_burst_count       in     8      clk       355 ps input     codewords in the burst, 1 to 255
mac_burst_ready       out    1      clk       355 ps output    descriptor can be taken
s_axi_awaddr          in     12     axi_clk   640 ps input     write address
s_axi_awprot          in     3      axi_clk   640 ps input     ignored
s_axi_awvalid         in     1      axi_clk   640 ps input
s_axi_awready         out    1      axi_clk   640 ps output
s_axi_wdata           in     32     axi_clk   640 ps input
s_axi_wstrb           in     4      axi_clk   640 ps input     ignored, whole words are written
s_axi_wvalid          in     1      axi_clk   640 ps input
s_axi_wready          out    1      axi_clk   640 ps output
s_axi_bresp           out    2      axi_clk   640 ps output    OKAY (0) or SLVERR (2)
s_axi_bvalid          out    1      axi_clk   640 ps output
s_axi_bready          in     1      axi_clk   640 ps input
s_axi_araddr          in     12     axi_clk   640 ps input     read address
s_axi_arprot          in     3      axi_clk   640 ps input     ignored
s_axi_arvalid         in     1      axi_clk   640 ps input
s_axi_arready         out    1      axi_clk   640 ps output
s_axi_rdata           out    32     axi_clk   640 ps output
s_axi_rresp           out    2      axi_clk   640 ps output    OKAY (0) or SLVERR (2)
s_axi_rvalid          out    1      axi_clk   640 ps output
s_axi_rready          in     1      axi_clk   640 ps input
irq                   out    1      axi_clk   640 ps output    interrupt, level, active high
scan_en               in     1                                 0 in mode func, 1 in mode shift
scan_in               in     16     shift     section 7        chain inputs, 0 to 14 on clk, 15 on
                                                               axi_clk
scan_out              out    16     shift     section 7        chain outputs
====================  =====  =====  ========  ===============  =====================================

2. LLR input
============

Each cycle with llr_valid high carries 16 LLRs. LLR n of the word lies in bits
4n + 3 to 4n as 4-bit two's complement, and LLR 0 comes first in stream order.
A positive LLR favours bit 0, and the hard decision of an LLR is its sign bit.
The input is ignored while the core is in reset. Every valid word is recorded in
the alignment buffer, whether a burst is expected or not.

The buffer is written in words of 96 LLRs, one for every six valid input words.
The first valid word after the core reset starts a buffer word, and the count
of six runs on across bursts. A codeword is loaded only once the buffer word
that holds its last LLR has been written. Up to five valid words must therefore
follow a burst's last codeword before it is decoded, which the idle pattern of
the line provides.

The decoder is sized for the line rate, at which llr_valid is high in 55% of
cycles on average (*brx specification*, section 9.1). The input must carry at
most 1,080 n / 1,958 + 1 valid words in any n consecutive cycles, which a
gearbox at the line rate meets. A faster input is outside this specification.
With llr_valid high in every cycle, a burst of five codewords that run to an
iteration limit of 6 makes the loader fall behind the input, so buffer words
are overwritten before they are read.

Such an overrun is reported in IRQ_STATUS[5]. The buffer is a ring of 256
words. An overrun event is taken at a clk edge at which the input writes a
buffer word while the loader is loading a codeword, has words of it left to
read, and the word at its next read address is the one written and already
holds input. That word is then lost to the codeword, which is loaded from the
new input. The codeword is decoded and sent as a decoded codeword of 114
beats with its usual status word, and its data and status are not defined.
It counts as a decoded codeword, and the counters and IRQ_STATUS bits that
its status word would set are not defined either.
Later codewords whose start lies 23,808 LLRs or more behind the input when
the loader reaches them are discarded as in section 4. An event is taken for
every codeword loaded from an overwritten word and for no other, so at or
below the line rate none is taken.

A burst consists of a preamble, the 64-bit delimiter and the burst's codewords,
each of 17,280 LLRs in the order of mother bits 384 to 17,663. Delimiter bit j
is compared with the hard decision of LLR p - 64 + j, where p is the first LLR
of the first codeword.

3. Burst descriptor
===================

The MAC announces each burst with a descriptor. A descriptor is taken at a clk
edge at which mac_burst_valid and mac_burst_ready are both high, and
mac_burst_count gives the burst's codewords (1 to 255). mac_burst_ready falls at
the edge that takes any descriptor. A descriptor with count 0 is taken and has
no other effect, and mac_burst_ready is high again two edges later.

mac_burst_ready is high when the core is out of reset, CTRL.enable is 1, no
burst is in progress and no burst waits for room in the queue. A burst is in
progress from its descriptor until its last LLR has been received, or until its
window closes with no candidate. The burst then waits for the loader in a queue
of up to nine bursts, so a descriptor for the next burst can be taken at once.
mac_burst_ready is high again at most 4 clk cycles after the edge that receives
a burst's last LLR, and at most 9 cycles after the edge that receives the last
word of a window that closes with no candidate. A burst of one codeword with
two candidates is the exception, because its choice waits for the syndrome
weight of candidate 1. mac_burst_ready is then high at the later of 26 cycles
after the edge that receives the last LLR of candidate 1's codeword and 4
cycles after the edge that receives the burst's last LLR.

While nine bursts wait, mac_burst_ready stays low until the loader takes one.
With mac_ready high this needs more than nine bursts in a row to end with no
candidate while the loader is still on one burst. With mac_ready held low and
bursts of one codeword back to back at the line rate, it happens after about
57,000 cycles.

The search window opens WINDOW.delay valid words after the descriptor is taken
and lasts WINDOW.length valid words. The first valid word after the edge that
takes the descriptor is word 0 of that count. A candidate position p counts when
the word holding LLR p - 1 lies in the window and its score reaches
THRESHOLD.score. Hard decisions before the first valid word after the core
reset count as 0. The settings of CTRL, DELIMITER, WINDOW and THRESHOLD in force
when the descriptor is taken apply to the whole burst, including after an AXI
reset or a change of the registers.

4. Output stream
================

A beat is transferred at a clk edge at which mac_valid and mac_ready are both
high. mac_valid, mac_last and mac_status are 0 from the first cycle of the core
reset until the first beat, and mac_data is not defined while mac_valid is low. mac_data, mac_last and mac_status hold their values while mac_valid is
high and mac_ready low. mac_ready may fall in any cycle, also for a single
cycle and on a mac_last beat, and no beat is lost or repeated.

A decoded codeword is sent as 114 beats. Bit b of beat w is information bit
128w + b, which is element (128w + b) mod 256 of column floor(w / 2). Beat 113
has mac_last high and carries the status. A discarded or missing codeword is
sent as one beat with mac_data 0, mac_last high and its status. Codewords leave
in the order of their arrival, discarded and missing ones included, so the MAC
receives exactly one mac_last beat for every codeword of every descriptor.

The status word has the fields below. It is valid on mac_last beats and 0 on
other beats.

=======  ==========  ================================================================
Bits     Field       Meaning
=======  ==========  ================================================================
2:0      iterations  iterations run, 1 to 6; 0 for a discarded or missing codeword
3        converged   the last iteration passed the early-termination check
4        backlog     decoding was stopped by the backlog rule
5        dropped     discarded before loading, because the alignment buffer would
                     have overflowed
6        missing     the burst's delimiter was not found in the window
7        second      decoded from the second candidate; a discarded codeword
                     carries the candidate of its burst
15:8     index       codeword index within its burst, 0 to count - 1
=======  ==========  ================================================================

A codeword decoded without the backlog rule runs exactly the iterations that
the reference model gives for its settings: the first passing iteration with
early termination on, or the iteration limit. With the backlog bit set it runs
fewer, and its data equal the model's decoding with exactly that many.

5. Registers
============

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. The low two
address bits are ignored, and so is s_axi_wstrb. The registers are given below.
Reserved bits read 0 and ignore writes.

======  ================  =======  ====================================================  ==============
Offset  Name              Access   Fields                                                Reset
======  ================  =======  ====================================================  ==============
0x000   ID                RO       block identifier                                      0x4252_5803
0x004   CTRL              RW       [0] enable, [1] early termination,                    0x0000_0062
                                   [6:4] iteration limit (1 to 6)
0x008   DELIMITER_LO      RW       delimiter bits 31:0                                   0xB2C5_0FA1
0x00C   DELIMITER_HI      RW       delimiter bits 63:32                                  0x5AE3_C1D6
0x010   WINDOW            RW       [15:0] delay in words, [24:16] length in words        0x0180_0000
                                   (1 to 384)
0x014   THRESHOLD         RW       [6:0] score (0 to 64), [27:16] syndrome weight        0x0384_0038
                                   limit
0x018   STATUS            RO       [0] core in reset, [1] burst in progress,             0
                                   [4:2] slots loaded or decoding,
                                   [5] command pending
0x01C   IRQ_STATUS        RW1C     [0] decoded, [1] failed, [2] dropped, [3] missing,    0
                                   [4] backlog, [5] overrun
0x020   IRQ_ENABLE        RW       [5:0] enables of the IRQ_STATUS bits                  0
0x024   COMMAND           WO       [0] clear the core's counters                         reads 0
0x030   DECODED_COUNT     RO       decoded codewords sent                                0
0x034   FAILED_COUNT      RO       decoded codewords sent not converged                  0
0x038   DROPPED_COUNT     RO       discarded codewords sent                              0
0x03C   MISSING_COUNT     RO       missing codewords sent                                0
0x040   SECOND_COUNT      RO       decoded codewords sent with status bit 7 set          0
0x044   ITERATION_CYCLES  RO       longest iteration, in clk cycles                      0
0x048   CODEWORD_CYCLES   RO       sum of codeword times, in clk cycles                  0
0x04C   CODEWORD_COUNT    RO       codewords in CODEWORD_CYCLES                          0
0x050   BACKLOG_COUNT     RO       decoded codewords sent with the backlog bit set       0
======  ================  =======  ====================================================  ==============

The counters count at the transfer of each mac_last beat, by the kind of its
codeword, and wrap at 2^32. BACKLOG_COUNT counts the decoded codewords whose
status word has the backlog bit set. IRQ_STATUS bits 0 to 4 are set by the same events,
bit 5 by an overrun event (section 2), and irq is high while any bit of IRQ_STATUS AND
IRQ_ENABLE is set. An event of bits 0 to 4 is taken at the clk edge two cycles
after the transfer of its mac_last beat. An event reaches IRQ_STATUS at the
first axi_clk edge after the clk edge that takes it, one or two clk cycles
later, and irq follows at the next axi_clk edge. An iteration lasts
from the first read of layer 0 to the first read of layer 0 of the codeword's
next iteration, and a codeword time from its first read to its last posterior
write. The counters, STATUS[4:2] and the performance registers read 0 while the
core is in reset, and the COMMAND clears the counters and the performance
registers.

The table gives release 3.1. The earlier releases differ from it as the table
below gives, and in nothing else at the ports or registers.

=======  ===========  ==============================================================
Release  ID           Difference from the release above
=======  ===========  ==============================================================
3.0      0x4252_5803  the backlog rule stops a codeword once neither slot behind it
                      is free, one loaded and one in loading, and after a mac_ready
                      stall longer than 2^23 LLRs of input the codewords that wait
                      are loaded from later input instead of being discarded
2.1      0x4252_5803  a burst waits in the aligner, with mac_burst_ready low, until
                      the loader has finished the burst before it, and the backlog
                      rule stops a codeword only when both slots behind it are
                      loaded
2.0      0x4252_5802  as release 2.1, and bit 5 of IRQ_STATUS and IRQ_ENABLE reads
                      0 and ignores writes, and no overrun is reported
1.1      0x4252_5802  as release 2.0, which changes only clocking and layout
1.0      0x4252_5801  as release 2.0, and BACKLOG_COUNT is missing, so a read or
                      write of 0x050 answers SLVERR with read data 0, and bit 4 of
                      IRQ_STATUS and IRQ_ENABLE reads 0 and ignores writes
=======  ===========  ==============================================================

The responses are given below. A write with SLVERR has no effect.

=======================================================  ==============================
Access                                                   Response
=======================================================  ==============================
read or write of an address not in the table             SLVERR, read data 0
write to an RO register                                  SLVERR
read of COMMAND                                          OKAY, data 0
write of CTRL with iteration limit 0 or 7                SLVERR
write of WINDOW with length 0 or above 384               SLVERR
write of THRESHOLD with score above 64                   SLVERR
write of COMMAND while the core is in reset              SLVERR at once
write of COMMAND with bit 0 clear, core out of reset     as any other write
write of COMMAND, core acknowledges                      OKAY when the core has acted
write of COMMAND, core reset before it acknowledges      SLVERR when the reset is seen
any other access                                         OKAY
=======================================================  ==============================

The slave handles one write and one read at a time. No address or data is
taken on a channel while the response of the previous transfer on that channel
is outstanding. The response to a write of COMMAND with bit 0 set waits for
the core, and no further write is taken until it has been sent.

A write of any register but COMMAND acts at the axi_clk edge before the one at
which s_axi_bvalid rises, which is the third axi_clk edge after its address and
data have both been taken. irq follows at the edge at which s_axi_bvalid rises,
and a descriptor taken at a later clk edge uses the new settings. A descriptor
can still be taken at the first clk edge after a write of CTRL.enable 0 acts.
An event that reaches an IRQ_STATUS bit before that edge is cleared by a write
of 1 to the bit, although the write was taken earlier. A read returns the
registers as they are in the axi_clk cycle before s_axi_rvalid rises.

6. Resets
=========

Both resets are active low and asynchronous at the pins, and each must be held
for at least 16 cycles of its own clock. Internally each takes effect two
cycles after the pin falls and ends four cycles after it rises. No port takes a
transfer while the logic behind it is in reset. The outcome of each case is
given below.

=========================  ============================================================
Case                       Outcome
=========================  ============================================================
rst_n alone                every codeword and buffered LLR is dropped and the core
                           counters and performance registers are cleared; llr input
                           ignored, mac_valid and mac_burst_ready low until the core
                           has left reset; the configuration is kept; COMMAND writes
                           answer SLVERR, and a pending command completes with SLVERR
axi_rst_n alone            every s_axi ready and valid output and irq are low; the
                           registers return to their reset values, which disable the
                           receiver, so no new descriptor is taken; the core completes
                           every burst that it has taken with its captured settings
                           and sends its codewords; no event or command is raised by
                           the reset itself; a COMMAND write whose response has not
                           been sent when the reset takes effect may or may not clear
                           the counters and the performance registers
both                       the block returns to its reset state
=========================  ============================================================

After either reset the two sides realign their event counts and command
toggles without raising an event. An AXI access in the first axi_clk cycle after
axi_rst_n has taken effect to its end is accepted normally. Events of the core
that fall during an AXI reset are counted by the core, but do not set
IRQ_STATUS, and the same holds for an overrun event. A core reset clears the
loader and the buffer, so no overrun event is taken in it, and IRQ_STATUS[5]
keeps its value through it. An event of the core in the last two clk cycles
before either reset takes effect, or at the edge at which the AXI reset ends,
may or may not set its IRQ_STATUS bit.

7. Scan
=======

In mode shift (scan_en = 1) both clocks run at 10 ns. scan_in[14:0] and
scan_out[14:0] belong to the 15 chains on clk, and scan_in[15] and scan_out[15]
to the chain on axi_clk. Every data port, the scan ports included, carries an
input or output delay of 2 ns against its clock in this mode. In mode func
scan_en and every scan_in bit are held at 0 by the chip, and scan_out is not
used.

8. Order where requests meet
============================

The outcome where two requests meet on one address or resource is given below.

===================================================  ==================================================
Requests                                             Outcome
===================================================  ==================================================
AXI write and read taken in the same cycle           the write takes effect first; the read returns the
                                                     new value
IRQ_STATUS write of 1 and an event reaching the      the bit stays set, bits 4 (backlog) and 5
same bit at the edge at which the write acts         (overrun) included
COMMAND written, clear and a counting beat in the    the beat is counted after the clear, in
same core cycle                                      BACKLOG_COUNT as in the other counters
register write during a burst                        applies from the next descriptor
COMMAND clear while a codeword is in decode          an iteration or codeword time that ends at or
                                                     after the edge at which the clear acts is
                                                     counted whole
decoder and loader on one posterior bank             the decoder; the loader waits for an idle cycle
decoder write and packer read on the output buffer   the write; the packer waits
input word and loader on the alignment buffer        the input; the loader waits
===================================================  ==================================================

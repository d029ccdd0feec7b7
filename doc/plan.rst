..
   --------------------------------------------------------------------------
   plan.rst  Specification of the brx burst receiver and decoder
   --------------------------------------------------------------------------

=====================================================
brx: upstream burst receiver and layered LDPC decoder
=====================================================

1. Design
=========

The block ``brx`` is the upstream receiver of one 50G-PON OLT port. It finds
the burst delimiter in the LLR stream from the SerDes gearbox, loads each
codeword into posterior memory, decodes it with a layered offset min-sum decoder
of 128 check-node lanes, and streams the information bits to the PON MAC with a
status word for each codeword. Control is an AXI4-Lite slave on a clock of half
the core rate.

The block is one flat hard macro in ASAP7 with 20 fakeram macros, closed at
709 ps (1.41 GHz) at the SS corner (0.63 V, 100 C), with hold met at FF. The
OLT chip places it 16 times. Ports, registers and every behaviour seen at them
are given in the interface specification (*brx interface specification*); this
document covers the function, the micro-architecture, the floorplan and the
clocking.

Results equal those of a strictly sequential layered decoder. The pipeline
never reads a posterior that an earlier layer has not yet written back, so the
reference model (``model/brx_model.py``) is a plain sequential decoder and the
cycle schedule changes only the timing. The one exception is the backlog rule
of section 4.6, which can end a codeword's decoding early. Its status word then
gives the iterations run, and the model decodes that codeword with exactly that
many.

2. Code
=======

2.1 Structure
-------------

The code is quasi-cyclic with the parameters in the table below.

=========================  ==================================================
Item                       Value
=========================  ==================================================
Base matrix                12 rows (layers) x 69 columns, lifting size 256
Nonzero blocks             220, four rows of 19 blocks and eight of 18
Information columns        0 to 56 (14,592 bits)
Parity columns             57 to 68, dual diagonal
Column weights             columns 0 and 1: 3; columns 2 to 56: 3 or 4
Girth                      no 4-cycles
Mother codeword            17,664 bits, bit 256c + e is element e of column c
Punctured bits             mother bits 0 to 383 (column 0, elements 0 to 127
                           of column 1), not sent, loaded as LLR 0
Sent codeword              17,280 LLRs, mother bits 384 to 17,663 in order
Output                     114 words of 128 bits
=========================  ==================================================

Row i (0 to 255) of a block with shift s in column c checks element
(i + s) mod 256 of column c. Column 57 has three blocks, in rows 0, m and 11,
with shifts a, 0 and a. Column 57 + j (j = 1 to 11) has blocks of shift 0 in
rows j - 1 and j, so the encoder solves the parity in linear time.

2.2 Base matrix
---------------

The block positions and shifts are produced once by the seeded generator
``model/base_matrix.py``, chosen together with the schedule of section 4.7, and
committed. The full table of every block is in *brx base matrix*, which the
generator writes.

3. Arithmetic
=============

Posteriors P are 6-bit two's complement (-32 to 31). The loader sign-extends
each 4-bit LLR, and punctured elements start at 0. A check message R has a sign
and a 3-bit magnitude (-7 to 7). sat6 clamps to the posterior range. The sign of
a value is 1 when it is negative, and a hard decision is its sign.

Phase 1 of a layer reads each edge's posterior P and forms Q = sat6(P - R_old).
R_old is 0 in the first iteration of a codeword. Otherwise its magnitude is
min2 of the row's previous state if the edge is that state's idx, else min1,
and its sign is the previous parity XOR the edge's stored sign of Q.

For each edge, c = min(max(\|Q\| - 1, 0), 7). A row's new state holds min1 (the
smallest c), idx (the position of the first edge with that c), min2 (the second
smallest, equal to min1 on a tie) and the parity of the row's Q signs, 12 bits
in all, as the table below gives.

=========  ======  =========================================
Bits       Field   Content
=========  ======  =========================================
2:0        min1    smallest offset magnitude
5:3        min2    second smallest offset magnitude
10:6       idx     block position of min1 in the layer
11         parity  XOR of the row's Q signs
=========  ======  =========================================

Phase 2 forms R_new with magnitude min2 for the edge at idx and min1 for every
other edge, and sign parity XOR sign(Q), then P_new = sat6(Q + R_new). Because
the offset map is monotone, the order of edges within a layer changes nothing.

An iteration passes when, in every layer, every row's posterior signs read in
phase 1 have even parity and no edge has a sign of Q unlike that of P. R_new
then has the sign of Q on every edge, so no hard decision changes within that
iteration and the hard decisions form a codeword. The check runs in every
iteration whatever the settings, and its last result is reported as converged.

4. Decoder
==========

4.1 Element interleave
----------------------

A block takes two cycles. In cycle k (0 or 1) of a block with shift s, lane i
handles row 2i + k, which needs element 2i + k + s. Each column is stored as two
half words, even elements in half 0 and odd elements in half 1, with element
2j + h at position j of half h. Cycle k reads half h = (k + s) mod 2, rotated
so that lane i receives position (i + r) mod 128 with r = floor((k + s) / 2)
mod 128. One half is 128 x 6 = 768 bits.

4.2 Phases
----------

Phase 1 of a layer reads each block, forms Q, writes Q to the Q buffer and
updates each row's state. Phase 2 reads Q back, forms P_new and writes it
through the inverse rotator. Phase 2 of layer L runs beside phase 1 of layer
L + 1. Each lane keeps four 12-bit states for each of its two rows, as listed
below.

=====  ==========================================================
Set    Use
=====  ==========================================================
A      previous iteration's state of the layer in phase 1 (R_old)
B      state being formed by phase 1
C      final state of the layer in phase 2 (R_new)
D      prefetch of the next layer's previous state
=====  ==========================================================

4.3 Pipeline
------------

Every stage is one clock cycle. The phase-1 stages of an edge read at cycle t
and the phase-2 stages of an edge issued at cycle u are given below. Cycle
numbers are the cycles in which the macro pins hold the values.

=========  ====================================================================
Cycle      Stage
=========  ====================================================================
t          posterior and sign reads
t + 1      read data, E/O pair mux, read register beside the banks
t + 2      forward rotator stage 1
t + 3      forward rotator stage 2 (lane input)
t + 4      Q, state B, early-termination flags
t + 5      Q buffer write
u          Q buffer read
u + 1      read register beside the Q buffer
u + 2      R_new and P_new from state C; sign write of sign(Q)
u + 3      inverse rotator stage 1
u + 4      inverse rotator stage 2 (write data register)
u + 5      posterior write, output buffer write of information columns
=========  ====================================================================

State B starts from min1 = min2 = 7 at a layer's first edge. At the end of the
last edge's t + 4, A takes D. In the next cycle C takes B, so C is valid from
t_last + 6. The layer's early-termination result leaves the lane array in cycle
t_last + 7.

4.4 Layer turnaround
--------------------

The turnaround is counted from the read of a layer's last block to that block's
writeback. Q of the last block is written at t_last + 5, into the bank from
which phase 2 would read in that cycle, so phase 2 can read it back at
t_last + 6 at the earliest. The schedule writes the last-read block first, and
its second half is written at t_last + 12, which meets the limit of 12 cycles
with no margin.

4.5 Stop rules
--------------

At the end of each iteration the codeword stops when early termination is on
and the iteration passed, or when the iteration count reaches the limit (1 to
6), or when the backlog rule applies. The decision for an iteration is known
before the next iteration's first read, because the schedule leaves at least
9 cycles after the last read of layer 11.

4.6 Backlog rule
----------------

When neither codeword slot behind the decoder is free and the loader will want
a slot within one iteration, the codeword in decode stops at the end of its
current iteration, and its status says so. The loader wants a slot once the
buffer words written hold two thirds (11,520 LLRs) of the codeword that it
loads into the last free slot, or hold the start of a codeword that waits for
a slot. At the line rate a codeword starts decoding within one 490-cycle
period after it has been received, and two thirds of the codeword two behind
it have arrived 3,263 cycles after that, later than its fifth stop decision.
A slow codeword therefore uses the time that faster codewords around it
leave, and one that needs five or six iterations among codewords of two or
three runs them all. The third-last codeword of a burst of slow codewords can
still be stopped, because the loader cannot know whether a burst follows.

The condition is taken at the stop decision of each iteration (section 4.5),
and the backlog bit is set only when neither early termination nor the
iteration limit stops the codeword there.

The loader writes a posterior bank only in cycles that the decoder leaves idle.
The schedule leaves bank E idle in 42 cycles of each 490-cycle iteration and
bank O in 58, and its longest run of busy cycles is 72 on bank E
(``make schedule-check``). A load of 70 half words into bank E and 68 into
bank O therefore takes about 820 cycles when its LLRs are already in the
buffer, and follows the input at the line rate, one codeword in 1,958 cycles,
when they are not.

The last third of a codeword, 5,760 LLRs, takes at least 651 cycles to
arrive within the input bound of the interface specification (section 2). The
codeword in decode stops at the end of its iteration, at most 490 cycles
later, and its slot is free 41 cycles after that decision, so a slot is free
before the load into the last one ends. With the budget's iteration of 600
cycles the margin would be 10 cycles. Behind a backlog of slow
codewords the loader therefore never waits for a slot, its lag behind the
input stays that of a load that follows the input, and slow codewords alone
never overflow the alignment buffer. Such a backlog settles at about four
iterations a codeword, the 1,958 cycles of the line over iterations of 490.
If the MAC holds mac_ready low long enough that the buffer would still
overflow, the loader discards whole codewords, never parts of one (section
5.4).

Once a load has started, the loader must keep within 768 LLRs of the input
(section 9.2). The longest busy run of 72 cycles brings at most 40 valid
words, 640 LLRs, at the line rate, so a load never falls behind by more
than that.

4.7 Schedule
------------

The committed generator ``model/schedule.py`` computes, from the base matrix,
the cycle of every phase-1 read, every phase-2 issue and every row-state
transfer of one iteration, and writes the schedule ROM ``brx_schedule_rom``.
The schedule is periodic, and the last layers' phase 2 runs in the first cycles
of the next period. The generator checks the rules below over two consecutive
iterations, so the wrap from layer 11 to layers 0, 1 and 2 is included.

1. No half word of a column is read before every earlier write of that column
   has completed, against every layer in flight (review item R2).
2. No phase-1 read and phase-2 write use the same posterior bank in a cycle.
3. No cycle has two accesses to one Q, sign or row-state macro, and no access
   of layer L + 2 reaches a Q or sign bank before phase 2 of L has left it.
4. Phase 2 of an edge follows its own Q write and the layer's final state, and
   phase 2 of layer L ends before state C is taken by layer L + 1.
5. Each layer's prefetch completes before the layer's first edge, and each
   layer's write-out of state C completes before C is overwritten.
6. At least 9 cycles separate the last read of layer 11 from the next
   iteration's first read.

A scoreboard of pending column writes in the sequencer stalls any read that
would break rule 1, as a backstop. The schedule makes it unnecessary, so an
assertion in the sequencer fires if it ever stalls. The generator prints the
iteration length, which must be at most 600 cycles (section 9).

4.8 Slots and output regions
----------------------------

Three posterior slots hold the codeword in decode and the two behind it. A
codeword starts decoding only at the first cycle of a schedule period, when it
is the oldest loaded codeword and an output-buffer region is free (review item
R7). The region is released when the packer has read its last word.

5. Burst reception
==================

5.1 Bursts
----------

The MAC announces each burst with a descriptor (codeword count, 1 to 255)
before its preamble arrives. The burst's settings (delimiter, window,
thresholds, iteration limit and early termination) are captured when the
descriptor is accepted, and the burst is completed with them even if the AXI
domain is reset or the receiver disabled meanwhile. A burst carries whole
codewords only. A burst is in progress until its last LLR has been received, or
until its window closes with no candidate. The aligner hands each burst, once
its window is decided, to a queue of nine burst items in front of the loader,
so it returns to idle at the end of the burst and a new descriptor can be
accepted (review item R4). The aligner waits for the loader only while this
queue is full. An item holds the count, the missing flag, the chosen position,
buffer word and offset, the candidate, and the burst's iteration limit and
early termination, so every burst is decoded with its own settings.

With room in the queue, mac_burst_ready is high again after the delays below,
counted from the clk edge that receives the word.

==========================================  ====================================
Last word received                          mac_burst_ready high
==========================================  ====================================
Last LLR of a found burst                   4 edges later
Last word of a window with no candidate     9 edges later
==========================================  ====================================

A burst of one codeword with two candidates is an exception. Its choice waits
for candidate 1's syndrome weight (section 5.3), so mac_burst_ready is high at
the later of 26 edges after candidate 1's codeword has been received and 4
edges after the chosen candidate's last LLR.

The loader takes the next item once every codeword of its burst has been loaded
or discarded. With mac_ready high it keeps pace with the input at or below the
line rate (section 4.6). A found burst brings at least one codeword of input,
so at most about two found bursts wait, and the queue fills only in two cases.
In the first, more than nine bursts close their windows with no candidate
while the loader is still on one burst. In the second, mac_ready is low long enough that both output regions, the three slots
and the packer's 16 status entries are in use. The loader then stops at the
first codeword of a new burst, because the discards of one burst share a status
entry only with each other, and nine more bursts wait in the queue. With
mac_ready low from the start and bursts back to back at the line rate, every
burst is received, and its codewords decoded or discarded, for a stall of up to
about 57,000 cycles with bursts of one codeword and of at least 95,000 cycles
with bursts of three, as measured in simulation. A longer stall holds
mac_burst_ready low until mac_ready returns.

Stream positions are counted in 24 bits, and a distance between two of them
is exact while it is below 2^23 LLRs. A burst's position therefore also
counts the steps of its age, each a crossing of a multiple of 2^20 by the
written position after the position was chosen, up to 7. The count moves
with the burst from the aligner to the queue and the loader, each of which
adds the step of the cycle in which it takes the burst. A burst at 7 steps
lies more than 6 x 2^20 LLRs behind the input, which is more than its 255
codewords and the discard distance together. Its end has then passed, and
the loader discards every codeword of it. Below 7 steps its distance is less
than 7 x 2^20 plus the 23,744 LLRs of a candidate 2, within the exact range.
A load is never held that long, since each iteration leaves each bank idle,
but one held for 7 steps would take its words as written, as after an
overrun, instead of waiting for the count to come round. A
stall of mac_ready of any length thus ends with one beat for every codeword
of every descriptor taken, decoded or discarded, unless the core is reset.

5.2 Search window and candidates
--------------------------------

The search window opens WINDOW.delay valid input words after the descriptor is
accepted and lasts WINDOW.length words (at most 384, section 9). The aligner
scores every stream position p of the window, p being the first LLR after the
delimiter. The score is the number of the 64 delimiter bits that equal the hard
decisions of LLRs p - 64 to p - 1, delimiter bit 0 first. A position counts
when its score reaches THRESHOLD.score. The aligner keeps the two best
positions, the earlier one winning a tie.

With no candidate, every codeword of the burst is reported missing. Otherwise
the block decodes from candidate 1, unless candidate 1's initial syndrome
weight exceeds THRESHOLD.syndrome and a candidate 2 exists.

5.3 Initial syndrome weight
---------------------------

The syndrome unit computes the 12 x 256 checks of candidate 1's first codeword
from the hard decisions of the live stream, with punctured bits taken as 0, and
restarts whenever candidate 1 changes. The weight counts only the rows that
check no punctured element (review item R8). Every row of a layer with a block
in column 0 is left out, and so is each row of a column-1 block whose element
lies below 128. The decision is ready at most 20 cycles after the codeword's
last LLR.

5.4 Loader and discards
-----------------------

Every valid input word is recorded in the alignment buffer. Codeword n of a
burst starts at p + 17,280 n, which is 180 buffer words on from codeword
n - 1. The loader reads a codeword's words once they have been written, shifts
them to the codeword's offset, sign-extends the LLRs, inserts the punctured
zeros and writes each column's two half words into a free slot, in cycles that
the decoder leaves a bank idle.

A codeword is discarded when the input has written 23,808 LLRs (24,576 less
eight buffer words) past its start before the loader has begun reading it. A
discarded or missing codeword still yields one status beat, so the MAC can
account for every codeword of every descriptor, and the drop and missing
counters and their interrupts report it too (review item R3).

6. Memories
===========

Every memory is a single-port ASAP7 fakeram macro. Their Liberty views are
typical only, so their timing is an estimate with a 10% derate. The
organisation and port use of each memory are given below.

=================  =========================  ==================================  ===========================================
Memory             Macros                     Organisation                        Access
=================  =========================  ==================================  ===========================================
Posterior bank E   3 x fakeram7_256x256       even column c at slot x 70 +        decoder read and write use opposite
                                              c + half (210 words)                banks in a cycle; the loader writes only
                                                                                  into an idle bank
Posterior bank O   3 x fakeram7_256x256       odd column c at slot x 68 +         as bank E
                                              c - 1 + half (204 words)
Q buffer           6 x fakeram7_64x256,       word 2 x position + k, at most      phase 1 of layer L writes bank L mod 2,
                   two banks by layer parity  38 words a layer                    phase 2 reads it
Row state          2 x fakeram_256x128,       12 words of 128 bits a layer        12 prefetch reads and 12 write-outs a
                   one per row parity         and row parity, 144 words           layer
Signs              2 x fakeram_256x128,       one word per layer, block and       phase 1 of L reads the previous signs,
                   banked by layer parity     half, 220 words a bank              phase 2 of L writes sign(Q)
Alignment buffer   3 x fakeram_256x128 as     circular, 96 LLRs a word,           one write per 6 valid input words, with
                   one 384-bit word           24,576 LLRs (1.42 codewords)        priority; the loader reads 180 words a
                                                                                  codeword
Output buffer      1 x fakeram_256x128        two regions of 114 words, one       each phase-2 writeback of an information
                                              word per half column                column writes its hard decisions; the
                                                                                  packer reads in cycles without a write
=================  =========================  ==================================  ===========================================

The read data of every macro is registered within 20 um of its pins. The
fakeram hold time is 50 ps at every corner, 55 ps with the derate, and 4,284
macro inputs are involved. Each macro's clock pin is therefore clocked about
50 ps early, ahead of the registers that drive its inputs, instead of padding
every input with hold buffers (review item R1). The write and address paths
keep about 500 ps from a register beside the macro.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks are given below.

=========  ========  ==============================================================
Clock      Period    Source
=========  ========  ==============================================================
clk        709 ps    port clk
axi_clk    1,418 ps  port axi_clk, divided from the core clock outside the block,
                     edge aligned with clk at the pins
shift      10 ns     both ports in mode shift
=========  ========  ==============================================================

The constraints declare axi_clk with the same origin as clk and twice its
period, so paths between the domains are timed as synchronous paths. Core
status is copied into AXI-domain shadow registers every axi_clk cycle, and
configuration is read by the core directly.

Events cross to the AXI domain as 2-bit event counts, one for each kind, which
the AXI side compares with their previous value every axi_clk cycle. A count is
exact for up to three events a period, and at most two core events of one kind
fall in an axi_clk period, so no event is lost (review item S5). A command to the core stays pending in the AXI domain until the core
returns an acknowledge toggle.

7.2 Resets
----------

rst_n resets the core domain and axi_rst_n the AXI domain. Both are active low.
Each is asserted asynchronously into two kit reset flops, which stay off the
scan chains, and passes two more plain flops of its clock. All other logic
takes the last flop's output synchronously, so both edges of the internal reset
are synchronous and every register of a domain enters and leaves reset at the
same edge (review item S1). The internal reset follows the pin
by two cycles on assertion and four on release.

Each reset must be held for at least 16 cycles of its own clock. The longest
pipeline of the core is 12 cycles and is cleared by one cycle of synchronous
reset. The other domain must see the in-reset flag for at least one of its
cycles, and a core reset of 16 cycles lasts eight axi_clk cycles. The figure
leaves a wide margin over both.

The outcome of each reset alone and of both together is given in the interface
specification (section 6). In short, rst_n alone drops every codeword and
buffered LLR and keeps the configuration, axi_rst_n alone returns the
configuration to its reset values while the core completes every burst that
it has taken, and both together return the block to its reset state.

7.3 Modes
---------

The modes are func (scan_en = 0) and shift (scan_en = 1, both clocks at
100 MHz). Clock gates (``brx_clock_gate``, an ASAP7 ICG with its test enable on
scan_en) stop the lane array, the rotators, the syndrome unit and the loader's
staging when idle, and from release 2.0 on every SRAM macro and the aligner's
correlator (section 12). There are 16 scan chains, 15 on clk and one on axi_clk, so
that no chain changes clock. The 15 core chains are balanced to 1%, and the AXI
chain holds the AXI domain's flops, whatever their number (review item R10).
Chains are stitched by location after global placement.

8. Floorplan, power and clock tree
==================================

8.1 Outline
-----------

The outline is a W x H rectangle with W = 2.2 H, notched at its south-west
corner by 0.35 W x 0.45 H for the SerDes PMA. The utilization of cells and
macros over the notched core starts at 56%. The figures are derived in
section 9 and fixed at RTL freeze.

8.2 Regions
-----------

The data flow sets the regions. The aligner, syndrome unit, loader, registers
and alignment buffer sit above the notch, next to the LLR pins. The posterior
banks form a band along the north edge east of them, as three facing pairs
(E_k beside O_k, one of each pair mirrored), so that each pair's read data
meets at one mux. The rotators fill the band under the banks, and the lane array
runs west to east below, with each Q-buffer pair under the lanes whose bits it
holds. The row-state and sign macros sit at the array's east end, and the output
buffer and packer at the east edge next to the MAC pins.
From release 2.0 on, global placement keeps the packer's cells in the
channels beside the output buffer, because left free they were drawn some
330 um west toward the status counters, beyond the reach of the 355 ps MAC
budget.

A cyclic shift by d sends d elements across any cut of the ring, and its
wrap-around wires span the array. Across the middle of the array each rotator
has 2 x 127 x 6 = 1,524 wires, and the two have 3,048, more than M2 and M4 in
an 87 um band give at 90% (review item R9). The upper levels (shifts of 32 and
64) are routed on M6 and M7, over the posterior macros where those layers are
free.

The fakeram pins all lie on one edge in M4, so macros are placed in R0 or MY
only, which keeps their pins in M4's direction. The pins are placed by edge:
LLR input on the notch's top edge, MAC output and burst descriptor on the east
edge, and AXI4-Lite, interrupt, scan, clocks and resets on the north edge.
From release 2.0 on, every pin keeps the place that release 1.1 gave it
(``flow/pin_places.tcl``), so that the chip's wiring to the block does not
change with a new placement.

8.3 Power
---------

Signals use M1 to M7. The power mesh is on M8 and M9, with the block's supply
pins on M9. Below it, power uses only the M1 and M2 followpin rails, the
macros' M4 pins and the via stacks that join them. Static IR drop must stay at
or below 3% per rail, with the SRAMs at 8 mW per 256x256, 4 mW per 256x128 and
3 mW per 64x256. The block is one level of the chip, so its share of the chip's
drop budget is the figure that the chip integration sets for it.

8.4 Clock tree
--------------

Each macro's clock pin, behind its clock gate from release 2.0 on (section
12.2), joins the register tree at a leaf beside its read registers, about
50 ps ahead of the registers that drive it (section 6). The other clock gates
are balanced with the free branches. The constraints are read again after
the tree, so that port budgets count from the mean clock arrival.

9. Sizes and margins
====================

9.1 Throughput
--------------

The line rate of 12.44 Gb/s is 8.82 LLRs per core cycle. A codeword of
17,280 LLRs then arrives every 1,958 cycles, with llr_valid high in 55% of
cycles. The budgets derived from it are given below.

===================  ==========================================================
Item                 Budget
===================  ==========================================================
Iteration            220 blocks x 2 cycles = 440 cycles, plus at most 160 stall
                     cycles: 600 cycles
Codeword             3 iterations plus at most 158 cycles of overhead:
                     1,958 cycles
Load while decoding  in the bank cycles that the decoder leaves idle, faster
                     than the line when the LLRs are buffered, and following
                     the input when they are not (section 4.6)
Layer turnaround     at most 12 cycles (section 4.4)
===================  ==========================================================

The schedule generator gives the iteration length, and the testbench's
workload run measures the longest iteration and the mean codeword time from
the block's performance registers. Both figures are recorded in the README with
the run that made them.

9.2 Alignment buffer and search window
--------------------------------------

The buffer holds 24,576 LLRs. Candidate 1's syndrome is known 17,280 LLRs after
its start plus at most 20 cycles, which is 320 LLRs at the full input rate of
16 LLRs a cycle. Candidate 2 may lie up to the window's span earlier, and the
loader needs eight buffer words (768 LLRs) of margin to start. The span may
therefore reach 24,576 - 17,280 - 320 - 768 = 6,208 LLRs. A window of at most
384 words spans at most 6,144 LLRs, and the register refuses longer windows
(review item S3).

9.3 Outline
-----------

The macros take 37,330 um2 (6 x 2,793, 8 x 1,404 and 6 x 1,556). The first
estimate of 12,000 um2 of cells gave a core of about 88,000 um2 at 56%. The
notched core is 1 - 0.35 x 0.45 = 0.8425 of the rectangle.

The floorplan stage computes the outline from the synthesized cell area, so
that cells and macros fill 56% of the notched core. The RTL is frozen at
commit d506539, and the table below gives the outline that its netlist, with
16,802 um2 of cells, sets (``make floorplan``). A later change to the RTL needs
a reason from a report, a review or a failing test.

=====================  ============
Item                   Value
=====================  ============
Die width              511.056 um
Die height             232.200 um
Notch width            178.848 um
Notch height           104.490 um
Core area              96,787 um2
Starting utilization   56.0%
=====================  ============

9.4 Size and Vt
---------------

The lane count is the parameter LANES. At 64 lanes a nonzero block takes four
cycles, so an iteration needs at least 880 cycles against the budget of 600,
and the lane count stays at 128. The first full synthesis (commit eb9ac2c, log
excerpt in ``tools/logs/synth.txt``) gave 117,798 cells, 34,212 of them
registers, which is 47% over the planned 80,000. Registers that carried
copies of pipeline fields were removed after it, and registers were
duplicated where timing needed them. The netlist of the frozen RTL (commit
d506539) has 97,230 cells, 31,895 of them registers, and its placement in
run 10 has 119,493 instances with taps and repair buffers. The planned size
is therefore corrected to about 97,000 synthesized cells at 128 lanes. This is below the
110,000 cells that the sign-off command fits on one level on this machine.

Cells are LVT, with SLVT on at most 25% of them, on the paths that need it.

10. Targets measured by the project
===================================

The sign-off command does not measure the targets below, so the project's own
checks do. ``make signoff`` runs each of them after the whole sign-off run.

==========================================  ==========================================
Target                                      Check
==========================================  ==========================================
Utilization over the notched core           ``make check-floorplan``,
                                            ``make check-targets``
Outline, notch, pin edges, macro            ``make check-floorplan``
orientation, keep-outs, routing layers
Scan chain count and balance                ``make check-floorplan``
Placed setup WNS at SS (at least -35 ps)    ``make check-floorplan``
Scan shift through every chain              ``make scan-shift``
SLVT share (at most 25% of cells)           ``make check-targets``
Rotate region peak global-route usage       ``make check-congestion``
(at most 90% on M2 to M5)
Layer turnaround (at most 12 cycles)        ``make schedule-check``
No control output unknown after reset       ``make xcheck``
Routed layout: router violations, unrouted  ``make check-route``
nets, macros, supply pins, slack
==========================================  ==========================================

The block is one level, so there is no flat timing across a hierarchy to
check.

11. Release 1.1, backlog count ECO
==================================

This section describes release 1.1 as it is built at commit 7d24dfc, and the
files and make targets that it names are those of that commit. Release 2.0
carries the RTL and testbench changes of release 1.1 in ``rtl/`` and ``tb/``,
and the ECO stages are no longer part of the flow.

11.1 Change
-----------

Release 1.1 gives the control software a count and an interrupt for the
codewords whose decoding the backlog rule stopped, and reads 0x4252_5802 in
ID. The registers are given in the interface specification, section 5. The
change is a functional ECO on the signed-off layout of release 1.0 (commit
308f0cd). The RTL, testbench and flow scripts of release 1.0 are left as they
are, so ``make final`` still builds that layout. The RTL and testbench changes
are patches in ``eco/``, which ``make eco-sources`` applies to a copy in
``build/eco/src``.

11.2 Patch logic
----------------

The patched RTL adds 72 registers. It changes the next state of 34
registers of release 1.0 (``s_axi_rdata``, ``s_axi_rresp[1]`` and ``irq``) and
of no other. The logic between these registers is written once more as a
combinational module, ``eco/brx_backlog_patch.v``. Its inputs are register
outputs and the D nets that release 1.0 gives the changed registers, and its
outputs are the next states of the new and changed registers. Because
release 1.0 reads 0 with SLVERR at 0x050 and 0 in bit 4 of the interrupt
registers, the new read data are ORed into the old D nets, and only bits 1:0
change for ID. Synthesis maps the module with a delay bound of 250 ps
(``eco/brx_backlog_patch.sdc``). Sign-off's equivalence check proves the ECO
netlist against the synthesized netlist of the patched RTL.

11.3 Layout
-----------

The ECO stage (``eco/layout.tcl``) reads the final database of release 1.0
and finds every object by name. Each new register is a scan flop of the
master that synthesis gave it. It is placed beside a register of the same
kind and clock (its anchor, such as ``second_count[i]`` for
``backlog_count[i]``), takes the anchor's clock leaf and scan enable, and
follows the anchor in its scan chain. Patch cells start at the mean place of
the registers and cells that they join. Every cell of release 1.0 is locked
while the new cells are legalized in free sites and while timing is
repaired, so none moves or changes master. The changed nets lose their wires
and are routed again incrementally. Repair (``eco/repair.tcl``) uses the
margins of the release's ECO stage, 5 ps for setup and 6 ps for hold,
functional mode first and shift mode after it. Fill, views, parasitics and
GDS come from the release's own final stage scripts.

11.4 Size of the change
-----------------------

The table below estimates the cells that the ECO adds. Sign-off bounds the
count at twice the estimate, 800 cells, and allows no cell of release 1.0 to
move or go.

===================================================  =======
Item                                                 Cells
===================================================  =======
Registers                                            72
Counter next state, about 3 gates a bit              100
Shadow register reset, one gate a bit                32
Read data, one gate a bit, and address decoders      42
Event, status, enable and interrupt logic            15
Inverters on register outputs (the flops have QN)    30
Hold and load buffers, about one a new register      100
Total                                                about 400
===================================================  =======

11.5 Checks of release 1.1
--------------------------

Release 1.1 has its own sign-off configuration, ``signoff/brx_backlog.toml``,
which includes the same locked limits. Its frozen table starts from the
final DEF of release 1.0 and keeps ports, pins, pin order, outline, placement
and the M8, V8 and M9 layers. The project's own checks run on the ECO's layout
as below.

==========================================  ==========================================
Target                                      Check
==========================================  ==========================================
Scan shift through every chain              ``make eco-scan-shift``
SLVT share and utilization                  ``make eco-check-targets``
Rotate region peak global-route usage       ``make eco-check-congestion``
Layer turnaround                            ``make schedule-check`` (unchanged)
No control output unknown after reset       ``make eco-xcheck``
Routed layout gates                         ``make eco-check-route``
Equivalence with the patched RTL            ``make eco-equiv``
Interface timing at the port budgets        ``make eco-interface-timing``
==========================================  ==========================================

The ECO does not run a global route of the whole layout, so the rotate region
keeps the global-route usage of release 1.0. The router's usage of the
region's routed wires is read before and after the edits, and
``make eco-check-congestion`` requires every block of the region to read the
same.

12. Release 2.0, clock gating and spare cells
=============================================

Release 2.0 is a new base layer. Its RTL carries the function of release 1.1
(section 11) and adds clock gates on every SRAM macro and on registers that sit
idle on the workload, and its layout holds spare cells for later fixes in the
metal layers. Function, latencies, cycle counts, outline, pins, register map
and ID (0x4252_5802) are those of release 1.1.

12.1 Power on the workload
--------------------------

Sign-off prices the workload run of the testbench on the final netlist. The
table below gives the groups of release 1.1 (run 16, whole sign-off of
``signoff/brx_backlog.toml``, ``power/instances.tsv``), 264.9 mW in all at TT.

==========================================  ========  ==========================
Group                                       mW        Content
==========================================  ========  ==========================
SRAM macros, stated power                   98.0      8, 4 and 3 mW a macro
SRAM macros, clock pin                      75.9      20 x 3.8 mW
SRAM macros, other pins                     3.9
Registers                                   33.5      31,700 flops
Combinational logic                         36.0      with repair buffers
Clock network                               17.7      tree buffers and gates
Total                                       264.9
==========================================  ========  ==========================

The kit's SRAM Liberty charges 1.345 pJ on each edge of a macro's clock pin,
whether its chip enable is high or not. The wrappers clock every macro in every
cycle, so each costs 3.8 mW at 709 ps even while idle. The chip enable's duty
on the workload, read from sign-off's activity file of the same run, is given
below.

==================  ======  ==========  ==========================
Memory              Macros  Enable      Clock power that a gate
                            duty        can save
==================  ======  ==========  ==========================
Posterior E         3       60.1%       4.5 mW
Posterior O         3       58.0%       4.8 mW
Q buffer            6       56.1%       10.0 mW
Signs               2       56.1%       3.3 mW
Row state           2       36.7%       4.8 mW
Output buffer       1       54.6%       1.7 mW
Alignment buffer    3       15.4%       9.6 mW
Total               20                  38.8 mW
==================  ======  ==========  ==========================

Of the registers, the aligner (1,788 flops, 3.7 mW) has no clock gate. Its
correlator counts and scores (432 flops) and the six 64-bit slots of the
alignment-buffer write word (384 flops) load in every cycle, although the
counts are used only while the search window is open and a slot only in the
cycle that fills it. The read registers beside the macros (about 2,700 flops,
7.0 mW) also load in every cycle. The lane array, rotators, loader staging
and syndrome unit are gated already.

12.2 SRAM clock gates
---------------------

Each SRAM wrapper (``brx_sram_*``) holds a ``brx_clock_gate`` in front of its
macro's clock pin, with the macro's chip enable as the gate's enable. A macro
samples its inputs only at an edge with the chip enable high, so a gated macro
performs every access that an ungated one performs, and its read data holds
between accesses in both cases. The chip enables are formed from registers of
the cycle before by a few gates of arbitration (section 6), never from a port
in the same cycle. The gate's latch is open while the clock is low, so an
enable raised at edge t - 1 passes edge t, the edge at which the macro samples
it. The first access after a reset therefore reaches the macro in the same
cycle as before.

The gate sits beside its macro and drives only its clock pin, so the flow
gives it the stronger ICGx3. Its clock input is not balanced with the other
gates. It is taken off the tree before the tree is built and joined afterwards,
through a buffer, to the ungated tree net whose arrival meets the target, so
that the macro clock pin keeps its lead of about 50 ps over the registers that
drive the macro inputs (section 6, review item R1). The flow reports each
macro's lead (``sram_clocks.txt``). The gate's enable path starts at a
register clocked at the mean tree arrival and passes the bank arbitration
(up to about eight levels for the posterior banks, where the loader's grant
joins the decoder's accesses). It ends at a latch clocked some 170 ps early,
by the lead and the gate's own delay, and the latch wants about 55 ps of
setup, so about 460 ps remain at SS. ``make report-gates`` gives the worst
enable paths, and sign-off times every gate's enable for setup and hold at
SS and FF in both modes.

12.3 Register clock gates
-------------------------

The aligner's correlator counts (stage 1) and scores (stage 2) load only while
the state machine is in its search state. Every word of the window is counted
in that state, because the window flag of stage 1 needs the same state, and
the state leaves search only once the window's last word has reached stage 4.
The hard-decision history, the window flags, the stream pipeline that feeds
the syndrome unit and the candidate registers keep their free clock. Outside
the window every candidate is invalid, so a held score is never compared.
Each slot of the alignment-buffer write word loads only in the cycle that
fills it, which is the enable that the slot had before. Each such gate is a
``brx_clock_gate`` in the unit's RTL.

The read registers beside the macros are not gated in the first attempt. A
gate there would need the reset in its enable wherever a register behind it
takes the reset.

12.4 Modes and resets
---------------------

In mode shift every gate is open (SE = scan_en), so every chain shifts and
every macro is clocked as in release 1.1. A macro's contents are then
undefined, as before. The chains are stitched again for the new placement and
balanced to 1%, and the spare flops stay off them.

No register behind a new gate takes the synchronous reset (correlator counts
and scores, buffer word slots), so none needs an edge in reset. A chip enable
is low once the core reset has acted on the registers that form it, so no
macro is clocked in reset after that. A reset in mid-access ends the
access at that edge, as in release 1.1, and the macro's read data are not
used until the next read has been completed.

12.5 Spare cells
----------------

Spare cells allow a later fix in the metal layers alone, at the block owner's
request, so they serve no function of their own. A group holds two NAND2, two
NOR2, an XOR2, two inverters, a buffer, an AOI22 and a scan flop (SDFH), with
a tie-low cell for all their inputs, which is 11 cells. The free
standard-cell area is at most 59,457 um2 (the core less the macros), and about
1% of the 122,000 placed cells needs about 110 groups, one in every 19 um
square of it, after the macros' halos. The rotate region and half a square
round it get none, because its M2 is the fullest of the die, and neither do
squares whose cells already fill 68% of them. With those left out, the 19 um
grid gave 78 groups, 0.77% of the placed cells (run 23), so the grid is
16.5 um from run 25 on, which gives 126 groups and 1,386 cells, 1.23%. Eight more groups sit round
the register block and the output packer. The cells are named
``spare_*``, placed by ``flow/spare_cells.tcl`` after the scan chains are
stitched and before detailed placement, then fixed. The tie cell and its net
are kept from repair, which would give each input a tie of its own.
``make check-floorplan`` checks each group's kinds, ties, open outputs and
placement and the share of the placed cells, and ``make spare-cells`` writes
their names, kinds and places. The spare flop's clock is tied low, so it
belongs to no clock and no chain.

12.6 Expected saving
--------------------

The table below gives the saving that each change is expected to make on the
workload, against 264.9 mW, and the target of 230 mW.

==========================================  ===========
Change                                      Expected
==========================================  ===========
SRAM clock gates                            -38.8 mW
Aligner counts, scores and buffer word      -2 mW
Clock network below the new gates           -1 mW
Gates and spare cells                       +0.5 mW
Total                                       about 223 mW
==========================================  ===========

The workload run sends its codewords at about 84% of the line rate (one every
2,340 cycles), so at the full line rate the macros are enabled more often and
the SRAM saving would be about 31.6 mW. The target is set on the sign-off's
workload figure.

The saving rests on the kit's SRAM model, which charges its clock energy on
every edge. A production SRAM model may credit a low chip enable differently,
so the figure is an estimate of the same kind as release 1.1's.

12.7 Measured saving
--------------------

The table below gives the groups of release 2.0 from the whole sign-off of
run 29, the release run, on the same workload and window as release 1.1's
(``make power-groups`` on its ``power/instances.tsv``), against the groups
of section 12.1.

==========================================  ==========  ==========  ==========  ==========
Group                                       1.1 (mW)    2.0 (mW)    Change      Expected
==========================================  ==========  ==========  ==========  ==========
SRAM macros, stated power                   98.0        98.0        0           0
SRAM macros, Liberty                        79.8        41.0        -38.8       -38.8
Registers                                   33.5        31.9        -1.6        -2
Combinational logic                         36.0        36.9        +0.9        \-
Clock network, tree and gates               17.7        17.1        -0.6        -1
Total                                       264.9       224.9       -40.0       about -42
==========================================  ==========  ==========  ==========  ==========

The SRAM gates save what the enable duty predicted, to the tenth of a
milliwatt. The register gates save a little less than expected, and the
logic of the new layout takes 0.9 mW more than release 1.1's. The 1,386
spare cells have their inputs tied, so they draw only leakage. The figure holds the goal of 230 mW with 5.1 mW to
spare, and it is an estimate on the kit's SRAM model, as section 12.6 says.

13. Release 2.1, overrun flag in the metal layers
=================================================

Release 2.1 gives the control software a flag for input that arrives faster
than the line rate. Input above the line rate is outside the interface
specification (section 2). With llr_valid high in every cycle, the input can
overwrite alignment-buffer words that the loader has still to read, and the
codewords loaded from them reach the MAC as if decoded. Release 2.0 reports
this only in the loader's simulation assertion. Release 2.1 adds an interrupt
bit for it and is made in the metal layers of release 2.0, with its base
layers unchanged.

13.1 Change
-----------

IRQ_STATUS[5] (overrun, write 1 to clear) and IRQ_ENABLE[5] are added, and
irq is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set, bit 5 included.
ID reads 0x4252_5803. Every other register, port, latency and cycle count is
that of release 2.0, which reads 0 in bit 5 of both registers and ignores
writes to it. The changes are patches in ``eco/`` to the RTL and testbench of
release 2.0, and the layout change is a script on the routed database of
release 2.0. Release 3.0 carries the patched RTL and testbench in ``rtl/`` and
``tb/`` (section 14), so the files of ``eco/`` are outside the build. They run
at commit 9518f8a.

13.2 Condition
--------------

The buffer is a ring of 256 words of 96 LLRs. The loader reads a codeword's
words in order from the word address ``read_address``, and the aligner writes
input words in order at ``write_address``. A word that the loader still needs
is overwritten only when the writer has gone once round the ring past it. The
first such word is always the one at ``read_address``, because every unread
word of the codeword lies between it and the writer.

An overrun event is therefore taken at a clk edge at which all of the
following hold:

* the aligner writes a word into the buffer (``buffer_write``),
* the loader is loading a codeword and has reads left (state LOAD,
  ``reads_left`` not 0),
* ``write_address`` equals ``read_address``,
* the word at ``read_address`` is already complete, which is the loader's own
  ready compare (``word_written``, written position at or past the word's
  ready position).

The last term tells an overwrite from the first write of a word that the
loader is waiting for. The written position counts a word at the edge that
writes it into the macros, so in the cycle of that first write the word is
not yet complete and no event is taken. An event is exactly the case in which the loader's
overwrite assertion fires at the later read of that word, so the flag is set
for every codeword loaded from an overwritten word and for no other. At or
below the line rate the assertion never fires in any bench run, and the flag
then stays 0.

The release 2.0 netlist already computes ``word_written`` (the inverted sign
of the 24-bit ready margin), ``reads_left`` not 0 and state LOAD, each as one
net that feeds the loader's read request. The assertion itself is not
synthesized, and no net compares the two addresses. The flag therefore costs
an 8-bit equality (8 XOR2 and 7 NAND2 or NOR2), 4 gates to qualify it, and the
event crossing, status and register logic of section 13.4. The loader's state
LOAD net arrives 340 ps into the cycle behind repair buffers, so the patch
forms that term again from the two state flops (one NOR2) and joins only
``word_written`` and ``reads_left`` not 0 of the loader's nets. Synthesized to
the spare kinds with the arrival of each input, the whole patch is 82 gates
(30 NAND2, 27 NOR2, 10 XOR2, 13 INV and two AOI22) and four flops. A condition on the
start distance alone (the loader's ``overrun`` register, 23,808 LLRs) would cost
less, but it is also true while a codeword begun close to the discard
distance is loaded at the line rate under MAC backpressure, when nothing is
overwritten, so it is not used.

13.3 After an overrun
---------------------

The codeword in load is loaded from the overwritten words, decoded and sent
as a decoded codeword of 114 beats with its usual status word. Its data and
status are not defined. The loader then starts later codewords only while
their start lies less than 23,808 LLRs behind the input, and discards the
others with a status beat, as at the line rate (section 5.4). The MAC still
receives exactly one mac_last beat for every codeword of every descriptor.
The flag is the only report of the overrun. It is set once for each
overwritten word, and stays set until software clears it.

13.4 Crossing, status and interrupt
-----------------------------------

The core side holds one toggle register, ``overrun_events``, which changes at
each event. The buffer takes at most one word in six clk cycles, so events
are at least six clk cycles apart, which is at least three axi_clk cycles. A
single bit therefore carries every event, where the existing event counts of
section 7 need two bits for events in consecutive cycles. The register side
copies the toggle into ``overrun_seen`` at every axi_clk edge, without reset,
and a difference sets IRQ_STATUS[5] while ``events_open`` (no AXI reset and
no core reset) is high, as for the other bits.

axi_clk is clk divided by two and synchronous to it, so the path from the
toggle to the copy is timed as one clk period. An event taken at the clk edge
that coincides with an axi_clk edge is seen at the next axi_clk edge, two clk
cycles later. An event at the clk edge between two axi_clk edges is seen one
clk cycle later. The unit testbench covers both phases.

13.5 Resets and clears
----------------------

The core reset clears ``overrun_events``. The register side copies the
cleared toggle while ``events_open`` is low, so a core reset raises no event.
The AXI reset clears IRQ_STATUS[5] and IRQ_ENABLE[5], and an event during it
is not kept, as for bits 0 to 4 (interface specification, section 6). A write
of IRQ_STATUS with bit 5 set clears the flag, and an event in the cycle of
that write keeps it set. A write of IRQ_ENABLE sets or clears bit 5 with the
other enables. The new term of irq is gated by the AXI reset as the old ones
are, so irq falls at the edge at which the reset takes effect.

An event taken in the last two clk cycles before either reset takes effect
can be lost, depending on the phase of axi_clk, because the copy on the
register side or the status bit is then already in reset. The codeword of
such an event is dropped by a core reset, and an AXI reset clears the flag in
any case, so the interface specification leaves that outcome open.

13.6 Spare cells and nets
-------------------------

The patch logic is synthesized to the spare kinds alone (NAND2, NOR2, XOR2,
INV, BUF, AOI22) and the new registers are spare scan flops (SDFH, QN
output). The nets that the patch joins lie in two places of the release 2.0
layout, both under the north edge.

======================  ================================================  ===============
Part                    Nets joined                                       Place (um)
======================  ================================================  ===============
Condition and toggle    read_address, write_address, buffer_write,        x 155 to 235,
                        word_written, reads_left not 0, the state flops,  y 201 to 221
                        core reset
Register side           AXI read and write addresses, write_data[5],      x 117 to 143,
                        write_request, read_fetch, both resets, D nets    y 224 to 229
                        of irq, s_axi_rdata[5] and s_axi_rdata[0]
======================  ================================================  ===============

Each part has ten spare groups within 30 um of its centre, 90 gates and 10
flops, against about 30 gates and one flop for the condition and about 50
gates and three flops for the register side. Only the XOR2 is short, with one
in each group, so the equality, the toggle and the crossing take the XOR2 of
ten groups. The
ECO script gives each gate the nearest free spare of its kind to the mean
place of the pins that it joins, unties the inputs that it uses, and writes a
table of the spares used.

13.7 Clocking and hold
----------------------

The toggle takes clk from the leaf net that clocks ``read_address``, and the
register-side flops take axi_clk from the leaf nets that clock
``irq_status[4]`` and ``irq_enable[4]``. Each new flop's clock pin then sees
the arrival of its neighbours, within the wire to it. The read_address leaf is
driven by the clk tree's buffers alone, with no clock gate above it, so the
toggle is clocked at every edge, also at an edge with no read grant. The ECO
script checks that no clock gate lies on a new flop's clock path.

Every new path passes at least one gate. The copy from the toggle to
``overrun_seen`` passes one inverter between the clk and axi_clk trees, as the
existing event counts do, and its hold at FF is read from the ECO's timing
report together with that of the other crossing paths. The patch also loads
the nets of 44 register outputs and two loader terms of release 2.0, the D
nets of three registers and three clock leaf nets, so the run record gives the
slack of those nets before and after the ECO. Sign-off times every path for
setup at SS and hold at FF. Timing is repaired only by rewiring and by spare
buffers and inverters, with no new delay cells.

13.8 Scan
---------

The four new flops stay off the scan chains. Their SI and SE pins stay on the
group's tie, so in mode shift they capture their D inputs like any functional
flop. The chains of release 2.0, with their order and length, are kept, so its
scan patterns stay valid for release 2.1 apart from the new logic. The cost
is that the four flops are neither set nor read by a chain. Their values are
unknown in a scan test, so the patch gates in their fan-in and fan-out go
untested, and the new terms of ``irq`` and ``s_axi_rdata[5]`` make those two
registers' D inputs unknown wherever the old terms are 0. The patch is 80
gates of 113,122 placed cells. The scan shift simulation runs through all 16
chains of the ECO layout as before.

13.9 Layers
-----------

The new nets are routed on M1 to M7, and M8, V8 and M9 (the supply straps)
are left alone. The ECO routes only the nets that it changes, with every
other wire held, so that the few layers that the new nets use are the only
ones that change. The sign-off configuration of release 2.1 names the layers
that stay unchanged, and the run record gives the layers whose shapes
changed and the nets that were routed again.

13.10 Checks
------------

Release 2.1 has its own sign-off configuration with the locked limits and the
power goal of 230 mW. Its frozen table starts from the final DEF of release
2.0 and keeps ports, pins, pin order, outline, placement and base layers, and
the layers of section 13.9. Its equivalence and RTL checks compare against the
patched RTL. The bench patch adds a full-rate run that checks the flag, the
interrupt and the clear, and every other run checks that the flag stays 0. A
unit testbench of the flag logic covers set, clear, set and clear in the same
cycle, each reset alone and the crossing at each phase, with broken copies
that it must catch.

14. Release 3.0, repairs in a new layout
========================================

Release 3.0 is a new layout from synthesis on the outline, pins, floorplan
and flow of release 2.0. Its RTL and testbench are those of release 2.1 with
the overrun flag of section 13, and ID still reads 0x4252_5803. Three faults
of release 2.1 are mended, as the table below gives.

==========================  ==============================================  ==============================================
Fault                       Release 2.1                                     Release 3.0
==========================  ==============================================  ==============================================
Descriptor after a burst    a burst waits in the aligner until the loader   the burst waits in a queue of nine items, and
                            has finished the burst before it, and           mac_burst_ready is high 4 cycles after its
                            mac_burst_ready stays low meanwhile, so the     last LLR or 9 cycles after a window with no
                            next burst can be lost as missing               candidate (section 5.1)
Backlog rule                the decoder stops only when both slots behind   the decoder stops when neither slot behind it
                            it are loaded, and slow codewords at the line   is free, loaded or loading
                            rate overflow the alignment buffer
Shift-mode slack            the routed-layout gate reads functional slack   the gate reads both modes at both corners, and
                            alone, and the shift-mode hold repair runs      the repair runs under the shift constraints
                            under the functional constraints as well, so    alone, with the functional ones written out
                            the paths to scan_out are never repaired        before and read back after it
==========================  ==============================================  ==============================================

The four flops of the overrun flag and the 490 flops of the burst queue are
stitched into the scan chains like every other flop. The chains are built
again from the new placement, so the scan patterns of release 2.1 do not
apply. The ECO of release 2.1 in ``eco/`` is outside the build, and runs at
commit 9518f8a.

15. Release 3.1, backlog rule and long stalls
=============================================

Release 3.1 is a new layout from synthesis on the outline, pins, floorplan
and flow of release 3.0, and ID still reads 0x4252_5803. Two faults of release
3.0 are mended, as the table below gives.

==========================  ==============================================  ==============================================
Fault                       Release 3.0                                     Release 3.1
==========================  ==============================================  ==============================================
Backlog rule                the decoder stops when neither slot behind it   the decoder stops when neither slot is free
                            is free, which is the normal state at the line  and the loader will want one within an
                            rate, so a slow codeword is stopped about       iteration, so a slow codeword among faster
                            1,958 cycles after it starts                    ones runs all its iterations (section 4.6)
Long mac_ready stall        a waiting position more than 2^23 LLRs behind   every waiting position counts 2^20-LLR steps,
                            the input reads as not yet written, and its     and a burst at 7 steps is discarded whole
                            codewords are loaded from later input           (section 5.1)
==========================  ==============================================  ==============================================

The step counts and the new loader conditions add 38 flops, and they are
stitched into the scan chains like every other flop. The chains are built
again from the new placement, so the scan patterns of release 3.0 do not
apply.

..
   --------------------------------------------------------------------------
   integration.rst  Integration notes of brx for the chip team
   --------------------------------------------------------------------------

=====================
brx integration notes
=====================

1. Design
=========

The block ``brx`` is the upstream receiver of one 50G-PON OLT port. It aligns
the bursts in the LLR stream from the SerDes gearbox, decodes each codeword
with a layered LDPC decoder of 128 check-node lanes and streams the
information bits to the PON MAC, under control of an AXI4-Lite slave. It is
one flat ASAP7 hard macro with 20 fakeram SRAMs, closed at 709 ps at SS
(0.63 V, 100 C) with hold met at FF (0.77 V, 0 C), and the OLT chip places it
16 times.

Ports, registers and behaviour are given in the interface specification
(*brx interface specification*), and the function, floorplan and clocking in
the specification (*brx specification*). These notes give what the chip needs
to place, connect, clock, test and time the block. Release 2.1 changes only
the metal layers of release 2.0 and is described in section 15. The other
sections describe release 2.0,
the layout of run 29 on commit bfc12bf, which carries the function of release
1.1 with clock gates on the SRAMs and the aligner and with spare cells
(section 14). The outline, the pins, the supply grid and the layers are those
of release 1.0 (runs 11 and 12), kept unchanged by releases 1.1 and 2.0: the
flow of release 2.0 sets the same outline, places every pin from release
1.1's abstract and checks each one (``make check-floorplan``), and run 25's
DEF has the same M9 straps. Sections 2, 3, 8 and the grid of section 7 give
those figures from run 11, and every other figure names its run. Run numbers
are those of *Layout runs*. Run 29 equals run 27 byte for byte in its DEF,
netlist and SPEF, so a figure of run 27 holds for run 29, and runs 25 to 29
share one placement and clock tree.

2. Outline and notch
====================

The outline is a rectangle of 511.056 x 232.200 um with a notch of
178.848 x 104.490 um cut from its south-west corner for the SerDes PMA.
Coordinates are in um from the south-west corner of the rectangle, which lies
in the notch and so outside the block. The floorplan stage derives the sizes
from the cell area of the netlist (*brx specification*, section 9.3). The DEF
of run 11 gives the six vertices below.

=======  ==========  ==========  ===================================
Vertex   x (um)      y (um)      Position
=======  ==========  ==========  ===================================
1        178.848     0.000       south edge, west end at the notch
2        511.056     0.000       south-east corner
3        511.056     232.200     north-east corner
4        0.000       232.200     north-west corner
5        0.000       104.490     west edge, south end at the notch
6        178.848     104.490     inner corner of the notch
=======  ==========  ==========  ===================================

The sizes that follow from the vertices and from the floorplan report of
run 11 are given below.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Bounding rectangle          511.056 x 232.200 um, 118,667 um2
Notch                       178.848 x 104.490 um, 18,688 um2
Area of the outline         99,979 um2
Aspect ratio                2.2009
Notch shares                0.3500 of the width, 0.4500 of the height
Core margin                 2.160 um inside every edge, the notch's included
Core area                   96,787 um2, notch removed
Starting utilization        0.5593 (16,802 um2 of cells and 37,330 um2 of
                            macros)
==========================  ==================================================

The die area that the sign-off records is the bounding rectangle, and run 29
measured 118,667 um2 against a limit of 118,700 um2. The height is a whole
number of 0.54 um steps (860 row heights) and the width a whole number of 0.432 um
steps. The layout places nothing in the notch.

3. Pins
=======

Signal pins are on three edges. The LLR input is on the notch's top edge, the
MAC output and the burst descriptor on the east edge, and every other signal
on the north edge. The west edge, the south edge and the notch's east edge
carry no pin. The pins of run 11 are given below by interface group, with the
span of their centres along the edge. The final DEF and the LEF abstract of
run 11 agree on every pin.

=====================  ==========================================  ===========  =====  ====================================
Group                  Ports                                       Edge         Layer  Span of centres (um)
=====================  ==========================================  ===========  =====  ====================================
LLR input              llr_valid, llr_data[63:0]                   notch top,   M5     x 12.012 to 166.860
                                                                   y 104.490
MAC output             mac_data, mac_valid, mac_last, mac_status,  east,        M4     y 137.004 to 221.004
                       mac_ready                                   x 511.056
Burst descriptor       mac_burst_valid, mac_burst_count,           east         M4     y 221.196 to 222.060
                       mac_burst_ready
AXI4-Lite              s_axi_*, irq, axi_clk, axi_rst_n            north,       M5     x 75.564 to 187.404
                                                                   y 232.200
Core clock and reset   clk, rst_n                                  north        M5     clk at x 235.500, rst_n at
                                                                                       x 187.500
Scan                   scan_en, scan_in[15:0], scan_out[15:0]      north        M5     scan_out x 187.596 to 189.036,
                                                                                       scan_in x 189.132 to 500.940,
                                                                                       scan_en at x 319.020
Supply                 VDD, VSS                                    over the     M9     section 7
                                                                   block
=====================  ==========================================  ===========  =====  ====================================

The LLR pins are in bus order from the west, llr_valid first and then
llr_data[0] to llr_data[63], 2.400 or 2.448 um apart. Within the other groups
the order is the pin placer's, and the DEF and the LEF abstract give each pin.
mac_data takes y 137.004 to 186.924, and the other MAC pins lie above it.

The north and east pins are shapes of 0.024 x 0.084 um that touch the edge.
The LLR pins are 0.024 x 0.168 um and start 0.096 um above the notch's top
edge, because the router counted the notch as wide metal and two M5 pitches
were needed to clear its spacing (72 nm). Every pin lies on a track of its
layer, 0.012 um plus a whole number of 0.048 um pitches from the origin (in x
on M5, in y on M4).

4. Clocks
=========

The clocks of the block are given below.

=========  ========  ==============================================================
Clock      Period    Source
=========  ========  ==============================================================
clk        709 ps    port clk
axi_clk    1,418 ps  port axi_clk, clk divided by two outside the block
shift      10 ns     both ports in mode shift, in phase
=========  ========  ==============================================================

The rising edges of clk and axi_clk must be aligned at the two ports. The
constraints give both clocks one origin and time the paths between them as
synchronous paths, so any skew that the chip leaves between the two ports is
not covered by the block's own timing. The constraints hold 21 ps of setup and
8 ps of hold uncertainty on both clocks, with derates of 5% on cells and wires
and 10% on the SRAMs.

Both trees are built inside the block. The port budgets count from the mean
clock arrival at the registers, and the Liberty models include each tree's
delay in their arcs. The chip must balance its own clock sinks against these
insertion delays, at every corner, for its registers to share an edge with
the block's. The insertion delays of run 27 from each clock port to the clock
pins are given below (``make interface-timing``, each pin taken midway
between its early and late arrival, with the BUFx2 of the constraints on the
port).

=========  ==========  ======  =======================  =======================
Clock      Sinks       Pins    SS min / mean / max      FF min / mean / max
                               (ps)                     (ps)
=========  ==========  ======  =======================  =======================
clk        registers   31,370  364.3 / 387.7 / 433.5    218.1 / 233.7 / 257.0
clk        SRAMs       20      325.2 / 341.0 / 359.7    195.8 / 202.7 / 211.7
axi_clk    registers   597     431.0 / 432.0 / 432.8    251.5 / 252.2 / 252.9
=========  ==========  ======  =======================  =======================

The AXI tree reaches its registers 44.3 ps after the mean of the core tree at
SS and 18.5 ps after it at FF, so one offset at the ports cannot match both
means at both corners. The block's own timing of the paths between the two
clocks assumes that both ports switch together, and it passes at both
corners on that assumption. The register pins of clk include the two reset
synchronizer flops and leave out the spare flops, whose clock pins are tied
(section 14.2). The means include the delay of the clock gates in front of
25,111 of the registers (the clock tree stage of runs 25 to 29).

Each SRAM's clock pin joins the core tree about 50 ps ahead of the registers
that drive its inputs (*brx specification*, section 6). The fakeram hold time
of 50 ps, 55 ps with the derate, would otherwise need hold buffers on 4,284
macro inputs. At the clock tree stage of runs 25 to 29 the 20 SRAMs were clocked
36.7 to 57.7 ps ahead of the mean launch of their input registers. In release
2.0 each macro's clock pin is the output of its own clock gate, which joins
the tree at that lead. The lead lies inside the block and needs nothing from
the chip.

5. Resets
=========

rst_n resets the core domain and axi_rst_n the AXI domain. Both are active low
and asynchronous at the pins. Each is asserted asynchronously into two reset
flops of the kit and released through two more flops of its own clock, so the
internal reset takes effect two cycles after the pin falls and ends four
cycles after it rises. Either pin may therefore change at any time relative
to the clocks. Inside the block the path from each pin to its synchronizer is
held to one period of its own clock (709 ps and 1,418 ps), and removal is not
checked at the pin.

Each reset must be held low for at least 16 cycles of its own clock, which
is 11.3 ns for rst_n and 22.7 ns for axi_rst_n. The outcome of each reset
alone and of both together is given below (*brx interface specification*,
section 6).

=================  ============================================================
Case               Outcome
=================  ============================================================
rst_n alone        Every codeword and buffered LLR is dropped, and the core
                   counters and performance registers are cleared. The LLR
                   input is ignored, and mac_valid and mac_burst_ready stay
                   low until the core leaves reset. The configuration is kept.
                   COMMAND writes answer SLVERR, and a pending command ends
                   with SLVERR.
axi_rst_n alone    Every s_axi ready and valid output and irq are low. The
                   registers return to their reset values, which disable the
                   receiver, so no new descriptor is taken. The core completes
                   the burst in progress with its captured settings and sends
                   its codewords. The reset itself raises no event or command.
both               The block returns to its reset state.
=================  ============================================================

After either reset the two domains realign their event counts and command
toggles without raising an event, and an AXI access in the first axi_clk
cycle after the AXI reset ends is accepted normally.

6. Scan
=======

The block has 16 scan chains, stitched by location after global placement.
Chains 0 to 14 hold the flops on clk and chain 15 those on axi_clk, so no
chain changes clock and no lockup latch is needed. Every scan flop is an SDFH
of the kit, which has only the inverted output QN, so each stage inverts the
shifted data and a chain of odd length returns its input inverted. The
synchronizer flops of both resets have no scan twin and stay off the chains.
The chains of runs 25 to 29, from the chain report of its placement stage, are given
below.

===========================  =========  ======  ====================
Chains                       Clock      Flops   scan_out
===========================  =========  ======  ====================
4, 9 and 14                  clk        2,092   as shifted in
0 to 3, 5 to 8 and 10 to 13  clk        2,091   inverted
15                           axi_clk    595     inverted
===========================  =========  ======  ====================

The chains hold all 31,963 scan flops. The spare flops are on no chain
(section 14.2). The 15 core chains differ by one flop,
within the balance of 1% that the specification sets, and both ends of each
chain lie near the scan pins on the north edge.

The ports are driven as below in each mode.

=================  ==========================  ==================================
Port               Mode func                   Mode shift
=================  ==========================  ==================================
scan_en            0                           1
scan_in[15:0]      0                           shift data, 2 ns input budget
scan_out[15:0]     not used                    shift data, 2 ns output budget
clk, axi_clk       709 ps and 1,418 ps         10 ns (100 MHz), in phase
rst_n, axi_rst_n   as in section 5             high (released)
other data ports   as in the interface         2 ns input and output budgets
                   specification
=================  ==========================  ==================================

scan_in must be held low outside shift, because the functional constraints
take every scan_in bit as a constant 0 at the first flop of its chain, and any
other value there is not timed. The scan shift test of the final netlist
shifts a random pattern through every chain in mode shift with both resets
released. It passed on the 16 chains of run 29, the release run of release
2.0 (*Release 2.0 layouts, power and sign-off*, section 10).

7. Supply
=========

The supply pins VDD and VSS are the M9 straps of the block's mesh. They run
north to south, 0.160 um wide, with the straps of each net 4.320 um apart and
the two nets alternating every 2.160 um. The straps over the notch's width
start at y 104.53 um, the others at y 2.15 um, and all end at y 230.05 um,
about 2.15 um inside the north edge. The straps of run 11 are given below.

=====  =====  =======  ==================================  ============================
Net    Layer  Width    Centres (um)                        Count
=====  =====  =======  ==================================  ============================
VSS    M9     0.160    x = 3.240 + 4.320 n, to 508.680     118, of which 41 over the
                                                           notch's width
VDD    M9     0.160    x = 5.400 + 4.320 n, to 506.520     117, of which 41 over the
                                                           notch's width
=====  =====  =======  ==================================  ============================

Below the pins the mesh has M8 straps along the rows, 0.040 um wide and
22.140 um apart for each net (41 pairs of rows). The VSS straps are centred at
y = 7.675 + 22.140 n and the VDD straps at y = 18.745 + 22.140 n, each midway
between two rails, and they join only the M9 straps. Under the mesh, power
uses only the M1 and M2 followpin rails (0.018 um), the SRAMs' M4 supply pins
and the via stacks that join them to M9. The layout uses no layer above M9,
and the LEF abstract leaves Pad free (section 8).

The static IR drop inside the block must stay at or below 3% of the supply on
each rail, with the SRAMs at the powers stated in the specification
(section 10). The figures are given below.

==========================================  ====================================
Item                                        Value
==========================================  ====================================
Limit inside the block                      3% per rail, static
Drop of run 29, VDD, from the sign-off      0.75% (5.25 mV)
Drop of run 29, VSS, from the sign-off      0.76% (5.33 mV)
Share of the chip's drop budget             set by the chip integration
==========================================  ====================================

The sign-off fed each rail as an ideal supply over all its M9 pin shapes, so
these figures are the block's own drop, and they are estimates, since the
SRAMs are counted at the stated powers. The specification leaves the block's
share of the chip's drop budget to the
chip integration (*brx specification*, section 8.3). The drop of the chip's
grid down to the M9 pins comes on top of the block's own, so a share below
3% would need the block to be checked again against it.

8. Layers
=========

Signals use M1 to M7, and power uses M8 and M9 with the rails and via stacks
below them. The use of each layer is given below.

=====  ==========================================================
Layer  Use in the block
=====  ==========================================================
M1     cell pins, VDD and VSS followpin rails
M2     signal routing, followpin rails
M3     signal routing
M4     signal routing, east pins, SRAM pins and supply stripes
M5     signal routing, north and LLR pins, clock trunks
M6     signal routing, long wires of the rotate region
M7     signal routing, the top signal layer
M8     power straps along the rows
M9     power straps north to south, the supply pins
Pad    not used
=====  ==========================================================

The LEF abstract obstructs the notched outline on every layer from the
device layers up to M9, as two rectangles: (178.848, 0) to (511.056, 232.200)
east of the notch, and (0, 104.490) to (178.848, 232.200) above it. The chip
can therefore route no wire over the block on M1 to M9, but it may use Pad,
on which the abstract has no obstruction, to reach the M9 supply straps. The
notch itself carries no obstruction, so the PMA can be placed there and the
LLR pins can be reached from it.

The pins lie under the obstruction of their own layer, as in any abstract
written with whole layers blocked, so the chip's router must give access to a
pin through its own macro's obstruction. No chip top has been routed to the
abstract yet. The macro's size in the abstract is still the
bounding rectangle, because the kit's technology LEF defines no overlap
layer. A placer that checks overlaps by the cells' size will therefore report
the PMA as overlapping the block, and the chip's placement check must be told
that the notch is free (for example, by a placement blockage that stands for
the block's outline in place of its size).

9. Abutment with the SerDes PMA
===============================

The PMA sits in the notch, and its LLR output meets the block's LLR pins on
the notch's top edge (section 3). The 65 pins lie in bus order from x 12.012
to 166.860 um, on M5, each starting 0.096 um inside the outline, so the PMA's
wires cross the edge by that much to reach them. The notch's east edge carries
no pin.

llr_data and llr_valid have an input budget of 250 ps on clk. The data must
reach the block's pins at most 250 ps after the clk edge as the block's
registers see it (the mean insertion delay of section 4), and must not change
before that edge (minimum input delay 0). The block times its side with a
BUFx2 of the kit driving each input. The path from the PMA's launch register
to the pin, with its clock latency, is the chip's to close within the 250 ps.

The floorplan scripts set no halo or keep-out for the PMA. In the layout the
block keeps its cells 2.16 um inside the notch's edges, its M9 straps come to
within 0.04 um of the notch's top edge, and the LLR pins start 0.096 um above
it. The PMA's shapes must keep the kit's spacing from these. The abstract leaves
the notch free of obstructions (section 8), but the abutment has not been
checked with a PMA view.

10. Throughput and power
========================

The throughput of the signed-off RTL, measured on the sustained workload of
the testbench (``make bench``, run workload: one burst of six codewords at
line rate, early termination off, three iterations), is given below. The
rates are at the signed-off clock of 709 ps (1.41 GHz).

==========================================  =================  =================
Figure                                      Measured           Needed
==========================================  =================  =================
Longest iteration                           490 cycles         at most 600
Mean codeword time at three iterations      1,507 cycles       at most 1,958
                                            (1,068 ns)         (1,389 ns a
                                                               codeword)
Decoded information rate                    13.66 Gb/s         10.50 Gb/s
==========================================  =================  =================

The line of 12.44 Gb/s delivers 17,280 sent bits a codeword, so it needs
14,592 information bits every 1,389 ns, or 10.50 Gb/s. The decoder takes
1,068 ns a codeword at three iterations, which is 1.30 times the line's
rate.

The power of one block and of the 16 instances of the chip is given below,
from the whole sign-off of run 29 on the sustained workload (six codewords at
line rate, three iterations each, early termination off), at the signed-off
period of 709 ps, at TT as the sign-off reads power. These figures are
estimates. The activity comes from a simulation without cell delays, so
glitch power is left out, and the SRAMs have typical models only. Their
share rests on their Liberty power and on the powers that the specification
states for IR analysis (8 mW for each fakeram7_256x256, 4 mW for each
fakeram_256x128 and 3 mW for each fakeram7_64x256, 98 mW a block).

==============================  ================  ================
Item                            One block (mW)    16 blocks (mW)
==============================  ================  ================
Total, workload                 224.9             3,598
SRAMs                           139.0             2,224
Clock network                   17.1              274
Registers                       31.9              510
Combinational logic             36.9              590
Leakage, included above         2.9               46
==============================  ================  ================

The SRAMs' share is 41.0 mW of Liberty power and the 98 mW stated, and the
clock network holds the tree's buffers (16.6 mW) and the clock gates
(0.5 mW), by ``make power-groups`` on the sign-off's table. Release 1.0 took
264.8 mW on the same workload (run 12), and the saving comes from the SRAM
clock gates (section 14.1). Leakage was read at TT only. At SS and 100 C it
is several times higher, and it was not measured there.

11. Views
=========

The views handed to the chip are those of the final stage of the flow. They
are given below with their corners.

=====================  ===================  =============  =================================================
View                   File                 Corner         Content
=====================  ===================  =============  =================================================
GDS                    brx.gds              none           routed DEF merged with the kit's cell GDS, with
                                                           the fakerams as empty cells, since the kit has
                                                           no layout for them
LEF abstract           brx.lef              none           outline, pins and obstructions over the
                                                           notched outline (section 8)
Netlist                brx.v                none           final netlist with the scan chains stitched
Parasitics             brx.spef             one rule set   extracted with the kit's rules
SDC, mode func         brx_func.sdc         none           clocks, budgets and exceptions, with the
                                                           budgets written out as plain commands
SDC, mode shift        brx_shift.sdc        none           shift clocks and tester budgets, written out
                                                           likewise
Liberty                brx_ss.lib,          SS, FF         timing model of the block
                       brx_ff.lib
=====================  ===================  =============  =================================================

``make handoff`` collects these views from the final stage into
``build/handoff``, writes the SDC of each mode in a session of its own with
every budget resolved against the final layout, and fails when a view is
missing or empty. It also lists the views' SHA-256 checksums in
``SHA256SUMS``. The SDC files name the register that each budget counts
from as a reference pin, so they are read with the block's netlist.

The Liberty models are written one corner a session, because the fast model
took the slow corner's clock-to-output when both corners were loaded. They
are written from the functional constraints without the input driving cells,
whose delay would otherwise count into every arc. The SRAMs have typical
views only, which both corners share, with the 10% derate of the constraints.
The chip times the block through these models. For each interface the
margins of the models against the budgets, and the worst slack of flat timing
of the same layout with its SPEF, are given below for run 27, in ps
(``make interface-timing``). A margin is what is left of the period once the
budget, the uncertainty and the model's constraint or clock-to-output, moved
from the clock port to the mean register arrival, are taken from it. The
method and the same figures for run 11 are in *Interface timing and clock
insertion*.

================  ===  ======  ==========  ==========  ==========  ==========  ==========
Interface         Dir  Budget  SS setup    SS hold     FF setup    FF hold     Flat, SS
                               margin      margin      margin      margin      setup / FF
                                                                               hold
================  ===  ======  ==========  ==========  ==========  ==========  ==========
LLR input         in   250     191.5       52.0        309.4       24.0        161.4 / 5.3
MAC (mac_ready)   in   355     83.4        60.1        182.9       29.8        38.1 / 17.3
MAC output        out  355     76.4        74.1        198.9       39.0        55.5 / 33.7
Burst descriptor  in   355     101.0       82.5        180.7       52.8        57.2 / 40.1
Burst descriptor  out  355     88.9        153.2       176.3       97.2        76.9 / 89.3
AXI4-Lite         in   640     526.4       60.1        637.3       24.2        497.1 / 9.4
AXI4-Lite, irq    out  640     617.8       43.1        682.6       19.4        631.7 / 30.6
================  ===  ======  ==========  ==========  ==========  ==========  ==========

Every margin and every flat slack is positive, so the models meet the
budgets at both corners. On every interface but the AXI outputs the models
are the more optimistic, by 2 to 45 ps, because the flat timing counts each
budget from one register near the mean arrival (its late arrival for setup,
its early one for hold) and drives the inputs with a BUFx2, which the models
leave to the chip. On the AXI outputs the flat timing is the more optimistic,
by 8 to 21 ps, because it credits the clock's common path (44.6 ps at SS
and 25.0 ps at FF on the worst path), which a model cannot. With those
offsets and that credit taken out, the two agree within 16 ps on every
interface at both corners. The
largest rests are on mac_ready and the burst descriptor inputs, whose larger
pin loads make the BUFx2's delay count most. The 14 AXI inputs that the
slave ignores (the two low address bits of each channel, both prot buses
and s_axi_wstrb) have no arc in the models.

12. Known limits
================

The weaknesses that the chip team should know are given below.

==========================================  ==================================================
Limit                                       Effect
==========================================  ==================================================
Abstract size                               The LEF abstract's size is the bounding
                                            rectangle, since the kit has no overlap
                                            layer, and its pins lie under the
                                            obstruction of their layer (section 8).
Five surviving mutants                      Each is argued unreachable from the ports, and the
                                            last two were applied by hand with every run
                                            passing (*brx testbench*, section 6).
Unknown status bits in four-state runs      In the four-state check the first decoded
                                            codeword's mac_data and mac_status[3:0] are
                                            unknown, from X pessimism on memories not yet
                                            written. Two-state runs decode it to 0, and
                                            mac_status is left out of that check
                                            (*brx testbench*, section 5). A four-state
                                            simulation of the chip will see the same.
DRC on part of the die                      The DRC deck of the sign-off ran on 250 of the
                                            die's 1,248 windows in run 29.
LVS on metal only                           The kit has no LVS deck, so the sign-off traced
                                            metal and vias to the cells' pins.
Equivalence not a full proof                In run 29, 226 of 100,414 compare points in
                                            the aligner rest on 20,000 random cycles
                                            of the sign-off's equivalence check.
No antenna check                            The kit has no antenna rules.
SRAMs as estimates                          SRAM timing rests on typical views with a 10%
                                            derate, and SRAM power and IR drop on the stated
                                            powers.
No SRAM layout                              The GDS holds the fakerams as empty cells.
One placement seed                          The layout is placed with one seed (1), so the
                                            sign-off margins of run 29 (+14.2 ps of setup
                                            at SS, +4.0 ps of hold at FF) come from one
                                            placement.
Shift mode only                             No capture mode is constrained, and no test
                                            coverage has been measured.
==========================================  ==================================================

13. Release 1.1
===============

Release 1.1 is a functional ECO on the layout of release 1.0 (run 13 of
*Layout runs*). The outline, pins, LEF abstract, supply grid and every cell of
release 1.0 are unchanged, and the LEF abstract is the same file byte for
byte. The registers that it adds are given in the interface specification,
section 5 (BACKLOG_COUNT at 0x050, bit 4 of IRQ_STATUS and IRQ_ENABLE, ID
0x4252_5802). The figures that moved are given below, from run 13 and its
whole sign-off run 14.

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
Scan chain 2 (clk), flops              2,089               2,125
Scan chain 15 (axi_clk), flops         559                 595
Power, workload at 709 ps, TT          264.8 mW            264.9 mW
Sign-off setup, worst, SS              +5.6 ps             +8.5 ps
Sign-off hold, worst, FF               +4.1 ps             +4.1 ps
Cells added by the ECO                 \-                  414
=====================================  ==================  ==================

The interface models of release 1.1 meet every port budget at SS and FF
(``make eco-interface-timing``). IR drop (0.77% on VDD, 1.04% on VSS), the
die area and the supply grid are those of release 1.0. The whole sign-off of
run 14 passed DRC, LVS and every other check but the gate-level simulation,
whose failure lay in the bench and was fixed. The release run 15 on commit
7d24dfc then gave SIGNOFF PASS with nothing open (*Whole sign-off of release
1.1*).

Both releases load a codeword only once the alignment buffer word that holds
its last LLR has been written, so up to five valid input words must follow a
burst's last codeword, and both are sized for the line rate. Input above it
is outside the interface specification (section 2).

14. Release 2.0
===============

Release 2.0 is a new layout from synthesis on the same outline, pins and
supply grid, with the function, ports and registers of release 1.1. It adds a
clock gate in front of every SRAM macro and on the aligner's correlator, and
holds spare cells for fixes in the metal layers. The outline, the supply
grid and every pin are those of release 1.1, so the LEF abstract's pins are
unchanged. Release 2.0 is signed off at commit bfc12bf: on a clean clone,
the release run 29 gave SIGNOFF PASS with the release bars and nothing
open (*Release 2.0 layouts, power and sign-off*, section 10). The figures
below are those of run 29 (*Layout runs*), whose flow figures equal run
27's.

==========================================  ==================  ==================
Figure                                      Release 1.1         Release 2.0
==========================================  ==================  ==================
Power, workload at 709 ps, TT               264.9 mW            224.9 mW
Scan chains 0 to 14 (clk), flops            2,089 to 2,125      2,091 to 2,092
Scan chain 15 (axi_clk), flops              595                 595
Spare cells                                 none                1,386 in 126 groups
Sign-off setup, worst, SS                   +8.5 ps             +14.2 ps
Sign-off hold, worst, FF                    +4.1 ps             +4.0 ps
Static IR drop, VDD / VSS                   0.77% / 1.04%       0.75% / 0.76%
Flow setup, worst, SS                       +7.5 ps             +7.6 ps
Flow hold, worst, FF                        +6.2 ps             +6.1 ps
==========================================  ==================  ==================

14.1 Power saving
-----------------

The saving of 40.0 mW (*Release 2.0 layouts, power and sign-off*, section 10)
rests almost wholly on the kit's SRAM model. Its Liberty view charges
1.345 pJ on each edge of a macro's clock pin whether the chip enable is high
or not, so a macro clocked in every cycle costs 3.8 mW at 709 ps, and a gated
macro costs that only in the cycles of its accesses. A production SRAM may
already spend little on a clock edge with its chip enable low, and would then
credit the gates with less. The figure is an estimate of the same kind as
release 1.1's, with the SRAMs' stated powers (98 mW a block) on top.

In mode shift every gate is open, so the macros are clocked in every shift
cycle, as in release 1.1.

14.2 Spare cells
----------------

Each spare group holds two NAND2x1, two NOR2x1, an XOR2x1, two INVx2, a
BUFx2, an AOI22x1 and an SDFHx1, all LVT, with one TIELOx1 that ties every
input low. Their outputs are open and the flop's clock is tied, so it is on
no chain and no clock tree. The cells are named ``spare_G_I_KIND`` (group G,
index I) and are fixed in place, 1.23% of the 113,122 placed cells in runs
25 to 29. The groups lie on a 16.5 um grid over the
standard-cell area, with a few more round the register block and the output
packer, and none under the macros' halos, in the notch or in the rotate
region. ``make spare-cells`` writes each cell's name, kind, group, place and
orientation from the final DEF to ``build/flow/final/spare_cells.txt``.

.. image:: ../runs/spare_cells.png
   :width: 600
   :alt: Spare cell groups of release 2.0 on the die, none in the rotate region

15. Release 2.1
===============

Release 2.1 is release 2.0's layout with the overrun flag of the interface
specification (IRQ_STATUS[5], IRQ_ENABLE[5], ID 0x4252_5803) made in its
metal layers alone. Every cell, its place and orientation, the fill, the
outline, the pins and the supply grid are release 2.0's, so the base layers
and the M8, V8, M9 and V7 masks are unchanged, and the LEF abstract's pins
and obstructions are the same. The patch takes 87 of release 2.0's spare
cells (four flops, 82 gates and one buffer) under the north edge, and the
router changed wires on M1 to M7 and vias V1 to V6 of 304 nets (*Release 2.1
overrun ECO in spare cells*, section 4). The netlist, SPEF, Liberty views
and GDS are new. The four new flops are on no scan chain, so the chains and
their order are release 2.0's and its scan patterns stay valid, apart from
the untested patch logic (*brx specification*, section 13.8).

Release 2.1 is signed off at commit 2be8495 (run 36, *Release 2.1 overrun
ECO in spare cells*, section 7). Its figures that the chip uses are given
below against release 2.0's. The interface margins of the Liberty views are
within 0.2 ps of release 2.0's on every interface (``make
eco-interface-timing``).

==========================================  ==================  ==================
Figure                                      Release 2.0         Release 2.1
==========================================  ==================  ==================
ID                                          0x4252_5802         0x4252_5803
Power, workload at 709 ps, TT               224.9 mW            224.8 mW
Sign-off setup, worst, SS                   +14.2 ps            +14.2 ps
Sign-off hold, worst, FF                    +4.0 ps             +2.2 ps
Static IR drop, worst rail                  0.76%               0.76%
Clock skew, port skew                       67 ps, 28 ps        67 ps, 28 ps
Scan chains, flops                          2,091 to 2,092      2,091 to 2,092
                                            and 595             and 595
Spare cells free                            1,386               1,299
==========================================  ==================  ==================

The worst hold of release 2.1 is on an LLR input, whose budget sign-off counts
from a register near the mean clk arrival, and that register moved when the
new flop joined the clk tree. The same path read +4.0 ps in release 2.0.

At commit 9518f8a, ``make eco-final`` builds the layout from release 2.0's
final database, and ``make handoff`` collects its views into
``build/handoff/release-2.1`` beside release 2.0's. Software that reads ID 0x4252_5803 can enable the overrun
interrupt. Release 2.0 reads 0 in bit 5 of both interrupt registers.

16. Release 3.0
===============

Release 3.0 is a new layout from synthesis on the outline, pins and supply
grid of release 2.0, with the registers and ID (0x4252_5803) of release 2.1.
The LEF abstract's pins are unchanged. The MAC sees two changes. A
descriptor for the next burst is taken 4 clk cycles after a burst's last LLR,
or 9 cycles after a window that closes with no candidate, where release 2.1
could hold mac_burst_ready low until the loader had finished the burst before
(interface specification, section 3). Slow codewords at the line rate stop
for the backlog after three or four iterations and are no longer discarded.
Every flop, those of the overrun flag included, is on a scan chain, and the
chains are new, so scan patterns must be generated again. The figures that
the chip uses are given below against release 2.1's. Release 3.0's sign-off
figures are those of run 44, on the layout that run 45 rebuilt (*Release 3.0
repairs and new layout*, section 6).

==========================================  ==================  ==================
Figure                                      Release 2.1         Release 3.0
==========================================  ==================  ==================
Power, workload at 709 ps, TT               224.8 mW            227.2 mW
Sign-off setup, worst, SS                   +14.2 ps            +11.8 ps
Sign-off hold, worst, FF                    +2.2 ps             +5.3 ps
Static IR drop, VDD / VSS                   0.76% (worst)       0.91% / 0.72%
Clock skew, port skew                       67 ps, 28 ps        57 ps, 25 ps
Scan chains 0 to 14 (clk), flops            2,091 to 2,092      2,123 to 2,124
Scan chain 15 (axi_clk), flops              595                 598
Spare cells                                 1,299 free          1,441 in 131 groups
==========================================  ==================  ==================

``make handoff`` collected the views of release 3.0 into
``build/handoff/release-3.0`` at commit 45cae0b.

17. Release 3.1
===============

Release 3.1 is a new layout from synthesis on the outline, pins and supply
grid of release 3.0, with the same registers and ID (0x4252_5803). The LEF
abstract's pins are unchanged. The MAC sees two changes. A slow codeword
among faster ones at the line rate is no longer stopped for the backlog,
and after a mac_ready stall of any length every codeword of every
descriptor taken yields one beat, the overwritten ones with the dropped
status (interface specification, sections 3 and 4). The scan chains are
built again from the new placement, so scan patterns must be generated
again. The figures that the chip uses are given below against release
3.0's. Release 3.1's sign-off figures are those of run 59, ``make signoff``
on a clean checkout of commit 386189b, which gave SIGNOFF PASS (*Release
3.1 repairs and new layout*, section 7).

==========================================  ===================  ===================
Figure                                      Release 3.0          Release 3.1
==========================================  ===================  ===================
Power, workload at 709 ps, TT               227.2 mW             226.9 mW
Sign-off setup, worst, SS                   +11.8 ps             +13.8 ps
Sign-off hold, worst, FF                    +5.3 ps              +5.7 ps
Static IR drop, VDD / VSS                   0.91% / 0.72%        0.63% / 0.75%
Clock skew, port skew                       57 ps, 25 ps         87 ps, 24 ps
Scan chains 0 to 14 (clk), flops            2,123 to 2,124       2,126 to 2,127
Scan chain 15 (axi_clk), flops              598                  598
Spare cells                                 1,441 in 131 groups  1,463 in 133 groups
==========================================  ===================  ===================

``make handoff`` collects the views of release 3.1 into
``build/handoff/release-3.1``.

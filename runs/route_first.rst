..
   --------------------------------------------------------------------------
   route_first.rst  First pass from the clock tree to GDS
   --------------------------------------------------------------------------

=====================
First pass to the GDS
=====================

1. Run
======

The first pass took the placement of run 2 through every later stage, with
the scripts of the next commit less two changes that it brought (the LLR pin
inset and the SLVT fillers). The clock tree, repair, global and detailed
route ran by ``make route``, and the ECO, filler and final scripts by hand on
a copy of the routed database. The RTL is that of fc27a14, so the setup
misses of the sequencer and the packer's port paths are still in it. The
figures of each stage are given below (setup at SS, hold at FF).

==============  ========  ========  =========  ========  =====  ========
Stage           WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC    Cells
==============  ========  ========  =========  ========  =====  ========
clock tree      -335.7    \-        -39.2      \-        \-     \-
repair          -86.6     -28.1     +5.2       \-        \-     136,779
global route    -89.6     -71.0     +5.1       0         \-     143,022
detailed route  -71.1     -36.9     -5.9       \-        130    143,022
ECO             -73.6     -38.3     +4.4       \-        130    147,250
==============  ========  ========  =========  ========  =====  ========

The global route left the rotate region at peaks of 0.884 (M2), 0.548
(M3), 0.875 (M4) and 0.552 (M5), within the limit of 0.90.

2. Clock tree
=============

The core tree reaches its registers at 424 ps on average at SS (262 ps at
FF), and the registers' arrivals spread over 77 ps at SS (52 ps at FF).
Registers behind the 168 clock gates arrive at 422 ps and the free ones at
430 ps, so the gated branches are balanced with the rest. The AXI tree is
held back by delay buffers at its root to 426 ps, within 2 ps of the core
mean. Eighteen of the 20 SRAMs are clocked 45 to 58 ps ahead of the mean
launch of their input registers. Bank ``u_message_store.u_sign_1`` (25 ps)
and the output buffer (19 ps) stand at the east edge, where no tree net within
reach arrives early enough.

3. Hold
=======

Before repair 11,974 ends missed hold, most of them the scan paths from QN
to SI between neighbouring flops of the lane array and the loader, where the
spread of the tree exceeds the flop's clock-to-output. The repair therefore
uses the HB delay cells, which the other stages bar: the first trial with
buffers alone stopped at its limit of 23,677 cells with 57 AXI inputs still
failing, and the run here met hold at FF with 15,883 cells (1.9% of area).
The global route added 6,146 more, and the ECO 4,228. The AXI inputs failed
because they drove their flops without a buffer, which the repair stage now
puts on every port.

4. Routing
==========

Detailed routing took 2 min 7 s at four threads and left 130 violations, all
at the LLR pins. Each pin started on the notch edge, which the router counts
as an obstruction, so every pin had an end-of-line spacing fault and a short
(DRT-9950). With the pins one M5 pitch (48 nm) above the edge, the next run
still had 65 spacing faults, since the notch counts as wide metal (72 nm).
The pins now start two pitches (96 nm) above the notch edge.

The first filler run stopped with DPL-0050, since no filler was given for the
SLVT rows. The fillers of both thresholds are now listed. The filled design
holds 1,025,887 fillers. The DEF, netlist, SPEF, SDC, LEF abstract, both
Liberty views and the 326 MB GDS were written in 2 min at four threads.

5. Open
=======

Setup at SS misses by 71 to 90 ps, on the paths from ``mac_ready`` and to
``mac_status``, whose registers lie up to ten repeaters from their pins, and
on the sequencer. Nothing was signed off on this pass.

..
   --------------------------------------------------------------------------
   release_2_0.rst  Release 2.0 layouts, power and sign-off
   --------------------------------------------------------------------------

=========================================
Release 2.0 layouts, power and sign-off
=========================================

1. Power before and after
=========================

Run 17 is the first layout of the release 2.0 RTL (commit c091c46), made by
``make final`` with the flow as it then stood in the working tree: fixed
outline, spare cells and SRAM gates joined early, but no packer region. Its
power was read by ``signoff run --only power,slack,electrical,clocks -j 4``
on a copy of its final DEF and GDS, and split by group from
``power/instances.tsv``. The stated macro power (98.0 mW) comes on top of
the instances. The table below sets it against the whole sign-off of release
1.1 (run 16, ``signoff/brx_backlog.toml`` at commit bb48a48), at TT on the
workload run at 709 ps.

==========================================  ==========  ==========  ==========
Group                                       Run 16      Run 17      Saving
                                            (mW)        (mW)        (mW)
==========================================  ==========  ==========  ==========
SRAM macros, stated power                   98.0        98.0        0
SRAM macros, Liberty (clock pins mostly)    79.8        41.0        38.8
Registers                                   33.5        32.2        1.3
Combinational logic                         36.0        35.7        0.3
Clock tree buffers                          17.4        16.2        1.2
Clock gates                                 0.3         0.5         -0.2
Total                                       264.9       223.5       41.4
==========================================  ==========  ==========  ==========

The SRAM saving is the 38.8 mW that the plan expected from the enable duties
(*brx specification*, section 12.1), to the tenth of a milliwatt. The macro
clock pins of the alignment buffer toggle 4.3 x 10^8 times a second in run
17 against 2.8 x 10^9 for clk, which is the 15.4% duty of their chip enable.
The aligner's registers fell from 3.74 to 2.26 mW. The total is 223.5 mW,
under the goal of 230 mW. The figure is an estimate of the same kind as
release 1.1's (*brx integration notes*, section 14).

2. Layout runs 17 to 22
=======================

Run 17 met hold but missed setup at SS by 17.2 ps in the flow's final timing
and by 25.1 ps in sign-off's, all on paths from mac_ready:

.. code-block:: text

   fail setup/func/SS: -0.025121 ns (at least 0), mac_ready to
        u_output_packer.skid_status[1]$_DFFE_PP_/D; 58 of 68388 endpoints miss

The packer's control flops (skid buffer, status entries, mac_valid) had been
placed at x of about 180 um, next to the status counters, while mac_ready
enters on the east edge at x = 511 um. The path from the pin ran 330 um
through eleven repeaters, of which about 50 ps are wire. Run 18 gave the SRAM
gates' join a stage of 70 ps in place of 30 and eight trials, which brought
the macro clock leads from 33 to 60 ps to 41 to 56 ps, and met the same
mac_ready paths at -18.4 ps. A trial of the ECO stage with a larger area
allowance for repair left -20.4 ps, so the miss was one of placement.

Run 19 held the packer's cells in a region at the east end during global
placement. The mac_ready paths then met, but the region took the east end of
the lane band, and lane paths (lanes 9, 53, 123 and 124) missed by up to
42.4 ps. Run 20 moved the region into the channels beside the output buffer
and met setup at global route (+6.3 ps), but the rotate region's M2 peaked at
0.925 beside a spare group. Run 21 kept the spare groups out of the rotate
region and half a tile round it, at a 19 um pitch.

The runs are given below (setup at SS and hold at FF from each final stage,
global route figures where the run reached it).

=====  ===========  =========  =========  ========  ======  ======  ==========
Run    Final WNS    TNS (ns)   Hold (ps)  Overflow  M2      M4      Cause of
       (ps)                                         peak    peak    the next
=====  ===========  =========  =========  ========  ======  ======  ==========
17     -17.2        -0.98      +6.1       \-        \-      \-      mac_ready
18     -18.4        -0.42      +6.1       \-        \-      \-      mac_ready
19     -42.4        -5.31      +6.2       0         0.879   0.896   lanes
20     \-           \-         \-         0         0.925   0.891   M2 peak
21     +6.8         0.0        +6.1       0         0.942   0.906   M2, M4
22     +6.1         0.0        +6.1       0         0.829   0.858   \-
=====  ===========  =========  =========  ========  ======  ======  ==========

The global route figures of runs 17 and 18 were not kept, and run 20 was
stopped in the detailed route. Run 21 places 858 spare cells in 78 groups,
0.77% of the 111,265 placed cells without taps and fill
(``make check-floorplan``), short of the plan's 1% because the rotate region
now gets none. Its shift-mode hold is +6.1 ps at FF.

3. Rotate region
================

The rotate region of run 21 peaks at 0.942 on M2 and 0.906 on M4 at global
route, against the limit of 0.90 and release 1.0's 0.806 and 0.875. Every
block over 0.90 is in the region's lowest rows (y from 86.6 to 91.2 um, x from
250 to 340 um), where the rotator cells reach down into the lane band
(``congestion_release_2_0.png``, ``make picture-congestion
CONGESTION_IMAGE=...``).

.. image:: congestion_release_2_0.png
   :width: 600
   :alt: Global-route usage of the rotate region of run 21, the lowest rows
         over the limit on M2 and M4

Two trials, each a clone of commit 66ce032 run to the global route with one
change that was not committed, were made to find the cause.

======================================  ======  ======  ==================
Trial                                   M2      M4      Blocks over 0.90
======================================  ======  ======  ==================
Run 21 (packer region, spare cells)     0.942   0.906   a row at y = 86.6
A: no spare cells                       0.917   0.887   a row at y = 86.6
B: no packer region                     0.914   0.901   one block each
======================================  ======  ======  ==================

The spare cells add about 0.025 and the packer region turns single hot
blocks into a row, but neither trial meets the limit, so neither is the
whole cause. The netlist of release 2.0 places the rotators lower than
release 1.0's did, where their rows meet the lane band.

Trial C added a second density cap of 60% in global placement, like the one
under the posterior band, over the rotators' lowest rows (33 to 54 um below
the strip's top, ``rotate_floor_offset`` and ``rotate_floor_height``). It
read 0.829 on M2 and 0.858 on M4 at global route, with setup at +2.0 ps.
Commit f3ccaed makes it part of the flow, and run 22 on a clean clone of
6dc9288 gave the same global route, byte for byte in its figures. The
pending row was removed.

.. image:: congestion_release_2_0.png
   :width: 600
   :alt: Global-route usage of the rotate region of run 22, every block
         within the limit

4. Run 22
=========

Run 22 is ``make final`` on a clean clone of commit 6dc9288. The figures of
its stages are given below (setup at SS, hold at FF).

==============  ========  ========  =========  ==============================
Stage           WNS (ps)  TNS (ns)  Hold (ps)  Other
==============  ========  ========  =========  ==============================
place           +14.1     0.0       \-         ideal clocks, SLVT 6.9%,
                                               814 spare cells in 74 groups
global route    +2.0      0.0       +5.3       overflow 0, rotate peaks
                                               0.829 (M2), 0.858 (M4)
detailed route  -26.8     -0.6      +0.3       0 violations
ECO             +6.1      0.0       +6.1       95 cells added, shift hold
                                               -73.2 to +6.1 ps
final           +6.1      0.0       +6.1       shift hold +11.5 (SS) and
                                               +6.1 ps (FF)
==============  ========  ========  =========  ==============================

The final layout has an SLVT share of 10.8% and a utilization of 62.0%
(``make check-targets``). The 15 core chains hold 2,091 or 2,092 flops and
the AXI chain 595. The spare cells are 0.73% of the 111,642 placed cells
without taps and fill, within the check's 0.7% to 1.5% but short of the
plan's 1%, because the rotate region gets none. The SRAM clock leads lie
between 23.8 and 60.3 ps (``sram_clocks.txt``), and hold at the macro inputs
is +10.6 ps at FF after repair.

.. image:: layout_release_2_0.png
   :width: 480
   :alt: Routed layout of run 22

.. image:: spare_cells.png
   :width: 600
   :alt: Spare cell groups of run 22

5. Worst paths through the new gates
====================================

``make report-gates`` times the enables of the 20 SRAM gates and the seven
aligner gates, and the macro inputs behind the gated clocks, one corner a
session on the final database and SPEF of run 22.

.. code-block:: text

   sram_gate_enable       ss  max       20 pins  worst slack     85.0 ps
   aligner_gate_enable    ss  max        7 pins  worst slack    183.5 ps
   sram_input             ss  max     4304 pins  worst slack     23.2 ps
   sram_gate_enable       ff  min       20 pins  worst slack    111.6 ps
   aligner_gate_enable    ff  min        7 pins  worst slack    106.1 ps
   sram_input             ff  min     4304 pins  worst slack     10.6 ps

The worst SRAM gate enable starts at the sequencer's read bank select and
ends on the gate of posterior bank E0:

.. code-block:: text

   Startpoint: u_layer_sequencer.posterior_read_bank$_DFF_P_
   Endpoint: u_posterior_store.u_bank_e0.u_gate.u_cell
                         411.3  411.3   clock network delay (propagated)
                  109.2    2.3  813.8 ^ u_posterior_store.u_bank_e0.u_gate.u_cell/ENA (ICGx3_ASAP7_75t_L)
                         241.7  950.7   clock network delay (propagated)
                         -56.6  898.8   library setup time
                                 85.0   slack (MET)

The gate's clock arrives 170 ps ahead of the launching register, by the
macro's lead and the gate's own delay, as the plan allows for.

6. Run 23, pins of release 1.1
==============================

Run 22 kept every pin on its edge, but place_pins ordered the north and east
pins by the new placement, and 230 of the 372 pins had moved from release
1.1's places, which the chip's wiring to the block depends on. Commit 29b997e
places every pin from ``flow/pin_places.tcl``, which ``flow/pin_table.py``
writes from release 1.1's LEF abstract, and ``make check-floorplan`` holds
every pin to it (``pin_places``). Run 23 is ``make final`` on a clone of that
commit, whose synthesis stage was taken from run 22's build under the same
key. Its figures are given below.

==============  ========  ========  =========  ==============================
Stage           WNS (ps)  TNS (ns)  Hold (ps)  Other
==============  ========  ========  =========  ==============================
place           +18.7     0.0       \-         372 pins at release 1.1's
                                               places
global route    \-        \-        \-         overflow 0, rotate peaks
                                               0.867 (M2), 0.589 (M3),
                                               0.896 (M4), 0.611 (M5)
detailed route  -5.0      0.0       \-         0 violations
ECO             +5.8      0.0       +6.1       320 cells added, shift hold
                                               -70.7 to +5.9 ps
final           +5.8      0.0       +6.1       shift hold +9.6 (SS) and
                                               +6.1 ps (FF)
==============  ========  ========  =========  ==============================

Every own check passed on run 23: ``check-floorplan`` (858 spare cells in 78
groups, 0.77% of 112,093 placed cells), ``check-congestion``,
``check-targets`` (SLVT 10.7%, utilization 62.0%), ``check-route``,
``interface-timing`` (no budget missed), ``equiv`` (synthesis and final
netlists equivalent to the RTL), ``scan-shift`` (16 chains, 4,216 edges) and
``xcheck``. ``make report-gates`` gave SRAM gate enables +83.2 ps at SS and
+121.4 ps at FF, aligner gate enables +214.8 and +95.3 ps, and macro inputs
+64.4 and +10.4 ps.

Two macros at the east end, sign 1 and the output buffer, found no tree net
early enough within reach and are clocked only 5.8 and 6.9 ps ahead of their
registers, against the 50 ps of the plan. Hold at their inputs is met by
delay cells (12,998 in the whole layout after repair, against 11,474 in run
22). The whole sign-off of run 23 has not been run.

7. Whole sign-off of run 22
===========================

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran on a clone of commit
6dc9288 (run 22's layout), alone on the machine, from 05:31 for 107 minutes
of sign-off and then the project's own checks. A run with ``--record`` and
``--release`` together is refused, so the release run is one of its own. The
sign-off's lines are given below, without the line of the lock check,
which was not applicable in that clone.

.. code-block:: text

   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 323 s
   PASS  bench        16 of 16 items passed, 338 s
   PASS  crossings    3 of 3 items passed, 350 s
   PASS  coverage     3 of 3 items passed, 374 s
   PASS  lvs          7 of 7 items passed, 901 s
   PASS  grid         7 of 7 items passed, 1043 s
   PASS  gatesim      24 of 24 items passed, 1072 s
   PASS  placement    4 of 4 items passed, 1184 s
   PASS  rtl          7 of 7 items passed, 1359 s
   PASS  mutants      2 of 2 items passed, 2058 s
   PASS  drc          3 of 3 items passed, 2248 s
   PASS  macros       15 of 15 items passed, 3703 s
   FAIL  electrical   12 of 13 items passed, 4029 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: mac_ready
   PASS  parasitics   3 of 3 items passed, 4032 s
   PASS  slack        42 of 42 items passed, 4036 s
   PASS  corners      11 of 11 items passed, 4036 s
   PASS  power        4 of 4 items passed, 4391 s
   PASS  clocks       16 of 16 items passed, 5868 s
   PASS  sdc          21 of 21 items passed, 5868 s
   PASS  ir           2 of 2 items passed, 6046 s
   PASS  routing      6 of 6 items passed, 6389 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=97296 power_mw=224.86 setup_slack_ns=0.013662
            hold_slack_ns=0.005011 wire_length_um=1.6688e+06
   SIGNOFF FAIL brx (not signed off): 26 passed; failed: electrical

The power goal of 230 mW holds at 224.9 mW, and the grouping of
``power/instances.tsv`` gives macros 41.0 mW of Liberty power (98.0 mW stated
on top), registers 31.7 mW, combinational logic 37.2 mW, clock tree buffers
16.4 mW and clock gates 0.5 mW. The clock skew is 67 ps, the port skew 29 ps
and the worst static drop 0.83%. The mutants and coverage bars hold on the
new RTL, and the gate-level simulation passed every bench run on the
synthesized and final netlists.

The one failure is the port buffer of mac_ready. The ECO stage's timing
repair rebuilt the gate behind the port buffer on the path that it was
closing, so the port meets an OR2 and a hold buffer directly. Run 23's netlist
has a single BUFx6f on mac_ready, but the flow does not keep port buffers
from repair, so the item rests on the repair's choices. The lock check is not
applicable in a clone outside the project's folder. It passed in the whole
run on run 21 that was stopped after the power check (every check up to
power passed there, power 224.7 mW), and ``signoff lock`` passes on main.
``runs/signoff.csv`` now holds run 22's figures.

After the sign-off, every own check of ``make signoff`` passed on run 22:
``xcheck``, ``scan-shift`` (364 s), ``check-targets``, ``check-congestion``,
``check-route``, ``interface-timing``, the schedule check, ``counter-unit``
with its 18 broken copies and ``bench-misses``. The target ended with ``make
signoff: failed: signoff run brx``. ``make signoff`` did not then run
``check-floorplan``, which now follows ``scan-shift`` in it. It passed on run
23.

8. Runs 24 to 26, port buffers kept and a finer spare grid
==========================================================

Commit a6faecf marks the net between each pin and its buffer do-not-touch in
the repair stage, right after the port buffers are placed (370 nets, every
port but the two clocks). No later repair, at the repair stage, after the
global route or in the routed ECO stage, can then take a port buffer out or
join logic to a pin, which is what failed run 22's sign-off on mac_ready. The
buffer itself may still be resized. The same commit sets the spare grid to
16.5 um, against 19 um before, to bring the spare cells nearer the plan's 1%
of placed cells. Runs 24 and 25 were made side by side at four threads each,
to judge the two changes apart.

======  =======================  ============  ========  ========  ===============================  =====
Run     Change from run 23       Spare cells   Setup SS  Hold FF   Rotate peaks M2, M3, M4, M5      ECO
                                                                   at the global route              cells
======  =======================  ============  ========  ========  ===============================  =====
24      port nets kept           858 in 78     +6.0      +5.3      0.850, 0.572, **0.906**, 0.605   339
25      port nets kept, spare    1,386 in 126  +6.2      +6.1      0.809, 0.577, 0.854, 0.622       152
        grid of 16.5 um
======  =======================  ============  ========  ========  ===============================  =====

Setup and hold are the flow's final timing in ps. Run 24 has the placement
of run 23 (the same placement key), and its routed repair took M4's peak in
the rotate region to 0.906, over the bar of 0.90. Run 25 differs from
placement on, since the spare cells go in before legalization, so the
difference between the two peaks is not the effect of the grid alone. Run 25
meets every bar and was taken. Its stages are given below.

==============  ========  ========  =========  ==============================
Stage           WNS (ps)  TNS (ns)  Hold (ps)  Other
==============  ========  ========  =========  ==============================
place           +12.0     0.0       \-         utilization 0.5996, SLVT
                                               7.2%, 1,386 spare cells
repair          +6.9      0.0       +5.5       12,206 delay cells, 370 port
                                               nets kept
global route    \-        \-        \-         overflow 0, rotate peaks
                                               0.809 (M2), 0.577 (M3),
                                               0.854 (M4), 0.622 (M5)
detailed route  -34.6     -0.15     -5.5       0 violations, wire length
                                               1,688,376 um
ECO             +6.2      0.0       +6.1       152 cells added, shift hold
                                               -49.0 to +6.1 ps
final           +6.2      0.0       +6.1       hold +14.9 ps at SS, setup
                                               +157.6 ps at FF
==============  ========  ========  =========  ==============================

Every own check passed on run 25: ``check-floorplan`` (126 spare groups,
1,386 cells, 1.23% of 113,122 placed cells, 372 of 372 pins at release 1.1's
places, core chains of 2,091 and 2,092 flops and the AXI chain of 595),
``check-targets`` on the final layout (SLVT 11.1%, 15,123 of 136,089 cells,
utilization 62.1%), ``check-congestion``, ``check-route`` (0 violations, 0
unrouted nets), ``interface-timing`` (no budget missed), ``equiv`` (the
synthesized and final netlists equivalent to the RTL), ``scan-shift`` (16
chains, 4,216 edges) and ``xcheck``. ``make report-gates`` gave the SRAM gate
enables +65.7 ps at SS and +125.6 ps at FF, the aligner gate enables +294.9
and +104.3 ps, and the 4,304 macro inputs +53.1 and +10.7 ps.

The worst SRAM gate enable of run 25 starts at the sequencer's posterior
write enable and ends on the gate of posterior bank E0, through eleven cells:

.. code-block:: text

   Startpoint: u_layer_sequencer.posterior_write_enable$_DFF_P_
   Endpoint: u_posterior_store.u_bank_e0.u_gate.u_cell
                         452.0  452.0   clock network delay (propagated)
                  106.4    2.5  850.6 ^ u_posterior_store.u_bank_e0.u_gate.u_cell/ENA (ICGx3_ASAP7_75t_L)
                         265.4  974.4   clock network delay (propagated)
                         -56.0  916.3   library setup time
                                 65.7   slack (MET)

The gate's clock arrives 187 ps ahead of the launching register, by the
macro's lead and the gate's own delay, as in run 22.

At the clock tree stage the 20 SRAMs were clocked 36.7 to 57.7 ps ahead of
the mean launch of their input registers. Sign 1 (38.3 ps) and the output
buffer (36.7 ps) at the east end, which run 23 had clocked only 5.8 and
6.9 ps ahead, now have most of the plan's 50 ps.

Run 26 is the flow of a release run, ``make signoff SIGNOFF_ARGS="-j 8
--release"`` on a clean clone of a6faecf. Its placement, routed DEF, final
netlist and SPEF equal run 25's byte for byte (equal MD5 sums), as do the
figures of every stage, so the figures of run 25 hold for run 26 and the
pictures ``layout_release_2_0.png`` (``make picture-route``),
``congestion_release_2_0.png`` (``make picture-congestion``) and
``spare_cells.png`` (``make picture-spare-cells``) were drawn from run 25.
That release run was stopped 55 minutes into its sign-off, after lock,
size, structure, design, equiv, bench, coverage, gatesim, rtl, crossings,
mutants, DRC and power had passed (power 225.2 mW), because the sign-off's
timing checks on run 25 had failed (section 9).

9. Slew of the scan enable tree, runs 27 to 29
==============================================

``signoff run signoff/brx.toml --only timing -j 4`` on run 25 passed slack,
corners, clocks, sdc, exceptions, constrained and parasitics, and the port
buffer item of electrical, but failed six slew items:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 2664 s
           fail slew/func/SS: 5 pins over; worst u_lane_array.g_group[7].u_gate_row_1.u_cell/SE 0.3311 ns (at most 0.32), u_lane_array.g_group[9].u_gate_final.u_cell/SE 0.3311 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; ...
           fail slew/func/FF: 2 pins over; ...
           fail slew/shift/SS: 5 pins over; ...
   figures: period_ns=0.709 setup_slack_ns=0.013269 hold_slack_ns=0.002777

The pins are on one net of the scan_en distribution tree in the lane array,
65 loads and 86 to 103 fF driven by a BUFx12f. Both modes hold scan_en at a
constant, and under that case the flow's timer gave the net's loads 269 ps
at SS on the routed wires, against 330 ps with the case lifted, so none of
the flow's repairs saw a violation. Run 22's sign-off passed every slew
item, so its tree stayed under the limit by its placement alone, and run 23
was not signed off. Commit bfc12bf lifts the case on scan_en in the
repair stage, runs a design repair with 15% of the slew limit in hand (the
tree then aims at 272 ps on estimated wires) and sets the case again. Runs 27
(margin 15%) and 28 (margin 25%) were made side by side at four threads
each. The flow's timer, with the case lifted on the final database and SPEF,
gave the figures below (a session of its own, not committed).

======  ======  ===============  ========  ========  ===============================  =====
Run     Margin  Worst slew at    Setup SS  Hold FF   Rotate peaks M2, M3, M4, M5      ECO
                SS, case lifted                                                       cells
======  ======  ===============  ========  ========  ===============================  =====
25      none    330.2 ps         +6.2      +6.1      0.809, 0.577, 0.854, 0.622       152
27      15%     304.5 ps         +7.6      +6.1      0.797, 0.586, 0.846, 0.609       143
28      25%     302.4 ps         +5.9      +6.2      0.807, 0.589, 0.853, 0.613       135
======  ======  ===============  ========  ========  ===============================  =====

The same session gives run 25's five pins over the limit within 1 ps of the
sign-off's slews. The design repair of run 27 found six slew violations with
the case lifted and added six buffers. Run 27, the margin that the commit
holds, was taken. Its repair stage gave +2.9 ps of setup and +5.5 ps of hold
with 12,317 delay cells, its detailed route -27.6 ps and 0 violations with
1,678,029 um of wire, and its ECO stage +7.6 and +6.1 ps with 143 cells
added. Run 29 is the flow of the release run on a clean clone of bfc12bf.
Its placement, routed DEF, final netlist, SPEF and Liberty models equal run
27's byte for byte (equal MD5 sums), so the figures of run 27 hold for run
29.

Every own check passed on run 27: ``check-floorplan`` (as run 25: 1,386
spare cells, 1.23% of 113,122 placed cells, 372 of 372 pins at release 1.1's
places, chains of 2,091 and 2,092 flops and the AXI chain of 595),
``check-targets`` on the final layout (SLVT 10.7%, 14,537 of 136,178 cells,
utilization 62.0%), ``check-congestion``, ``check-route`` (0 violations, 0
unrouted nets), ``interface-timing`` (no budget missed), ``equiv``,
``scan-shift`` (16 chains, 4,216 edges) and ``xcheck``. ``make report-gates``
gave the SRAM gate enables +81.0 ps at SS and +124.4 ps at FF, the aligner
gate enables +287.2 and +106.7 ps, and the 4,304 macro inputs +55.2 and
+10.4 ps.

10. Release run 29
==================

``make signoff SIGNOFF_ARGS="-j 8 --release"`` ran on a clean clone of
commit bfc12bf inside the project's folder, with an empty build folder. The
flow rebuilt the layout from synthesis (run 29, 17 minutes at four threads)
and the sign-off then took 7,707 seconds, beside the ``--record`` run below
at four more threads for most of it. The sign-off's lines are given below.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  crossings    3 of 3 items passed, 283 s
   PASS  bench        16 of 16 items passed, 478 s
   PASS  coverage     3 of 3 items passed, 481 s
   PASS  placement    4 of 4 items passed, 817 s
   PASS  gatesim      24 of 24 items passed, 1026 s
   PASS  lvs          7 of 7 items passed, 1035 s
   PASS  grid         7 of 7 items passed, 1157 s
   PASS  rtl          7 of 7 items passed, 1449 s
           note: not a full proof: 226 of 100414 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1878 s
   PASS  drc          3 of 3 items passed, 2439 s
           note: the deck ran on 250 of the die's 1248 windows; --seed draws others
   PASS  electrical   13 of 13 items passed, 4218 s
   PASS  parasitics   3 of 3 items passed, 4221 s
   PASS  slack        42 of 42 items passed, 4229 s
   PASS  corners      11 of 11 items passed, 4229 s
   PASS  power        4 of 4 items passed, 4638 s
   PASS  exceptions   3 of 3 items passed, 6414 s
   PASS  constrained  19 of 19 items passed, 6415 s
   PASS  clocks       16 of 16 items passed, 6415 s
   PASS  sdc          21 of 21 items passed, 6416 s
   PASS  macros       15 of 15 items passed, 6707 s
   PASS  ir           2 of 2 items passed, 6984 s
   PASS  routing      6 of 6 items passed, 7707 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=97296 cell_area_um2=22398 wire_length_um=1.6757e+06
            power_mw=224.88 setup_slack_ns=0.014185 hold_slack_ns=0.003967
   SIGNOFF PASS brx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After the sign-off every own check of ``make signoff`` passed on run 29:
``xcheck`` (4,495 clk cycles), ``scan-shift`` (16 chains, 4,216 edges, 427
s), ``check-floorplan`` (spare share 1.23%, 372 of 372 pins at release 1.1's
places), ``check-targets`` (SLVT 10.7%, utilization 62.0%),
``check-congestion`` (0.797, 0.586, 0.846, 0.609), ``check-route``,
``interface-timing``, the schedule check, ``counter-unit`` with its 18
broken copies and ``bench-misses`` (backlog_fullrate fails as listed). The
target ended with ``make signoff: every step passed``. ``make handoff`` then
collected the eight views and their checksums into
``build/handoff/release-2.0``.

The record check compared the figures with run 22's in ``runs/signoff.csv``.
Setup slack is +14.2 ps at SS and +146.7 ps at FF, hold +17.1 ps at SS and
+4.0 ps at FF, in both modes, and shift setup +689.6 and +697.5 ps. The
static drop is 0.75% on VDD (5.25 mV) and 0.76% on VSS (5.33 mV), the clock
skew 67 ps and the port skew 28 ps. The mutants catch 93% of all and 85% of
the control mutants, with the same five survivors as run 22, and the bench
covers 99.7% of lines and 99.5% of branches.

The power groups of run 29 (``make power-groups`` on the release run's
``power/instances.tsv``) are given below, against release 1.1's (run 16)
and the first layout of the new RTL (run 17), as in section 1.

==========================================  ==========  ==========  ==========
Group                                       Run 16      Run 17      Run 29
                                            (mW)        (mW)        (mW)
==========================================  ==========  ==========  ==========
SRAM macros, stated power                   98.0        98.0        98.0
SRAM macros, Liberty (clock pins mostly)    79.8        41.0        41.0
Registers                                   33.5        32.2        31.9
Combinational logic                         36.0        35.7        36.9
Clock tree buffers                          17.4        16.2        16.6
Clock gates                                 0.3         0.5         0.5
Total                                       264.9       223.5       224.9
==========================================  ==========  ==========  ==========

The plan's section on the measured saving sets these against the expected
saving.

``runs/signoff.csv`` was then written by ``signoff run signoff/brx.toml
--record --only bench,size,placement,routing,power,slack,constrained,exceptions
-j 4`` on run 27's build, whose layout equals run 29's byte for byte, in a
clone of bfc12bf. It gave the same figures as the release run (setup
0.014185 ns, hold 0.003967 ns, power 224.882 mW, wire length 1,675,737 um)
and passed every check that it ran. A run with ``--record`` and
``--release`` together is refused, so the two were separate. The pictures
``layout_release_2_0.png``, ``congestion_release_2_0.png`` and
``spare_cells.png`` were drawn again from run 27 after the release run, by
the make targets of section 8.

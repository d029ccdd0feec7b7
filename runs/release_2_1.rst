..
   --------------------------------------------------------------------------
   release_2_1.rst  Release 2.1 overrun ECO in spare cells
   --------------------------------------------------------------------------

========================================
Release 2.1 overrun ECO in spare cells
========================================

1. Change
=========

Release 2.1 adds the overrun flag (IRQ_STATUS[5], IRQ_ENABLE[5], ID
0x4252_5803) to the routed layout of release 2.0 in its metal layers alone
(*brx specification*, section 13). ``make eco-final`` applies ``eco/rtl.patch``
to a copy of the RTL, synthesizes the patch logic ``eco/brx_overrun_patch.v``
to the spare kinds (82 gates: 30 NAND2, 27 NOR2, 10 XOR2, 13 INV, 2 AOI22),
and ``eco/layout.tcl`` joins them and four spare flops into the final
database of release 2.0 (``make final``, equal to run 29). No cell is added,
removed, moved or resized, and fill stays as it is.

2. Layout runs 30 to 34
=======================

Runs 30 to 34 are runs of the ECO script on run 29's database while it was
written, each in a folder of its own (``build/eco_try1`` to ``eco_try5``),
at four threads. Each changed one thing, read from the worst path of the run
before. Setup is the flow's timing at SS and hold at FF, both of the whole
design after extraction. Release 2.0's own figures are +7.6 and +6.1 ps.

======  =====================================================  ========  ========  ======
Run     Change                                                 Setup     Hold      Spares
                                                                                   used
======  =====================================================  ========  ========  ======
30      patch synthesized with one 250 ps bound on every       -80.4     +6.1      84
        path, spares by the mean place of their pins
31      input delays: the ready compare last; state LOAD       -132.0    +5.3      86
        taken from the loader's buffered copy (net9697)
32      state LOAD formed in the patch from the state flops    -50.5     +6.1      86
33      gates between a late input and the toggle placed       +7.6      -1.5      86
        first, midway between the two
34      hold repair by spare buffers in front of a new         +7.6      +6.1      88
        register's D pin
======  =====================================================  ========  ========  ======

In run 30 the ready compare (``word_written``), which arrives 445 ps after
the clock edge at SS, entered the patch ten gates ahead of the toggle:

.. code-block:: text

   Startpoint: u_alignment_buffer.written_position[4]$_DFFE_PP_
   Endpoint: spare_108_10_SDFHx1 (rising edge-triggered flip-flop clocked by clk)
     2    2.0   21.8   16.9  853.2 v _156146_/Y (INVx1_ASAP7_75t_L)
     1    1.5   28.1   22.5  875.7 ^ spare_118_2_NAND2x1/Y (NAND2x1_ASAP7_75t_L)
     ...                                  (eight more spare gates)
     1    0.9   29.3   21.2 1148.5 ^ spare_108_3_NOR2x1/Y (NOR2x1_ASAP7_75t_L)
                             -80.4   slack (VIOLATED)

``eco/brx_overrun_patch.sdc`` therefore gives synthesis the arrival of each
input, as the release 2.0 layout times it (``word_written`` at 460 ps,
``reads_left`` not 0 at 220 ps, the flops at 100 ps), and the compare now
enters four gates ahead of the toggle. Run 31 took state LOAD from the net
that the loader's read request uses, which arrives 340 ps into the cycle
behind a chain of repair buffers 90 um away, and missed by 132 ps. Run 32
forms it from the two state flops in one NOR2 and missed by 50.5 ps, because
the chain from the compare to the toggle had spread over 70 um: the eight
XOR2 of the address equality had taken the nearest groups, one XOR2 each,
and the toggle's own XOR2 went to a group 30 um south. From run 33 on, the
gates between a late input and a new register are given their spares first,
at the midpoint of the input's driver and the register, and the path meets
setup with the design's worst slack unchanged.

Run 33 missed hold by 1.5 ps at FF on the copy of the toggle into the
register side, one inverter between the clk and axi_clk trees, whose leaves
arrive 53 ps apart there:

.. code-block:: text

   Startpoint: spare_108_10_SDFHx1 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: spare_115_10_SDFHx1 (rising edge-triggered flip-flop clocked by axi_clk)
                         216.8  216.8   clock network delay (propagated)
                  21.4    1.4  280.6 v spare_115_10_SDFHx1/D (SDFHx1_ASAP7_75t_L)
                         269.8  269.8   clock network delay (propagated)
                          -1.5   slack (VIOLATED)

Run 34 puts the nearest free spare BUFx2 in front of the D pin of any new or
changed register below twice the ECO hold margin (12 ps), and routes again.
Two rounds put two buffers before ``overrun_seen``, and hold returned to the
design's +6.1 ps. No delay cell was added.

Run 35 is ``make eco-final`` at commit 445dba9, whose script also times the
joined nets before the edits. Its first route left the crossing at +1.1 ps,
one spare buffer took it to +12.3 ps, and a second build in another folder
gave the same DEF byte for byte. Run 35 is the layout of release 2.1.

3. Spare cells used
===================

Run 35 uses 87 spare cells: the four flops, the 82 patch gates and one
buffer, all within 60 um of the loader's read address registers or of the
register block under the north edge. ``build/eco/layout/spares_used.txt``
gives each spare's name, kind, place, function and nets. The kinds used are
given below, against the 1,386 spares of release 2.0.

==================  =====  ==================================================
Kind                Used   Function
==================  =====  ==================================================
SDFHx1              4      ``overrun_events`` (clk), ``overrun_seen``,
                           ``irq_status[5]``, ``irq_enable[5]`` (axi_clk)
NAND2x1             30     address equality, decodes, status and read terms
NOR2x1              27     address equality, decodes, resets
XOR2x1              10     eight address bits, the toggle, the copy's compare
INVx2               13     QN polarity, the copy into ``overrun_seen``
AOI22x1             2      enable and read data select
BUFx2               1      hold, in front of ``overrun_seen``
==================  =====  ==================================================

.. image:: spares_release_2_1.png
   :width: 600
   :alt: Spare cells used by release 2.1 under the north edge, west of the
         posterior banks

The first lines of the table are below.

.. code-block:: text

   spare                      kind                        x_um      y_um  function
   spare_108_10_SDFHx1        SDFHx1_ASAP7_75t_L       162.324   208.440  overrun_events
   spare_115_10_SDFHx1        SDFHx1_ASAP7_75t_L       129.276   224.910  overrun_seen
   spare_124_10_SDFHx1        SDFHx1_ASAP7_75t_L       137.808   220.860  irq_status_overrun
   spare_116_10_SDFHx1        SDFHx1_ASAP7_75t_L       145.584   224.910  irq_enable_overrun

4. Layers and nets
==================

``make eco-layers`` compares the wiring of every net of run 35's final DEF
with run 29's. The router routes the 157 nets whose pins the ECO changed
(the new nets, the 46 joined nets of release 2.0, three clock leaves, the
three old D nets and the spare ties), and where the new wires pass it moves
neighbouring wires too, so 304 nets differ in all. The layers that changed
are given below. V7, M8, V8 and M9 are unchanged, and so are every special
net, cell and fill. ``[frozen]`` of ``signoff/brx_overrun.toml`` keeps those
four layers.

======  =====  =======  =====
Metal   Nets   Via      Nets
======  =====  =======  =====
M1      170    V1       170
M2      193    V2       189
M3      200    V3       175
M4      237    V4       202
M5      236    V5       181
M6      187    V6       102
M7      105    V7       0
======  =====  =======  =====

The plan aimed at changing only the few layers that the new nets need. The
router's incremental pass reroutes a neighbour whole once it moves one of its
wires, so every signal layer changed.

Runs 38 to 40 tried three ways to keep the upper layers, each a change to a
scratch copy of ``eco/layout.tcl`` at commit 91f7a9c (not committed), with
``make eco-layout`` on run 29's database at four threads and
``eco/layers.py`` on the layout DEF. In run 35 the 70 joined nets of release
2.0 had routed on M4 and below (one on M5), but after the ECO 77 of the 157
changed nets reached M6 or M7, and 147 nets that the ECO did not change were
moved too, most of them on M4 to M7.

======  ====================================================  =====  ===========  ===========
Run     Change to the ECO script                              Nets   M5, M6, M7   V4, V5, V6
                                                              moved  nets         nets
======  ====================================================  =====  ===========  ===========
35      none (release 2.1)                                    304    236, 187,    202, 181,
                                                                     105          102
38      the changed nets kept to M2 to M4                     300    103, 79, 40  95, 77, 37
        (``set_net_routing -layers``) before routing
39      as 38, and every other signal and clock net           314    109, 80, 43  104, 76, 43
        ``set_dont_touch``
40      as 38, and the changed nets routed first              324    111, 79, 40  103, 77, 37
        (``detailed_route -first_nets``)
======  ====================================================  =====  ===========  ===========

Each run met the flow's timing of release 2.0 (setup +7.6 ps at SS, hold
+6.1 ps at FF) with 0 router violations, with two spare buffers for hold
where run 35 took one. In run 38 the changed nets stay on M1 to M4 (one on
M5, as before), and the nets moved on M5 to M7 fall by about half, but they
are all neighbours that the router moved to make way, so M1 to M7 and V1 to
V6 still all change. The router moves dont_touch nets all the same (run 39),
and routing the changed nets first moved more neighbours (run 40). None of
the three leaves a layer unchanged that run 35 changes, so release 2.1 keeps
run 35's script. Holding every other net as fixed special wiring was not
tried: the router is known here to stall on fixed wires.

5. Timing
=========

The flow's timing of run 35 equals release 2.0's at both corners (setup
+7.6 ps at SS, hold +6.1 ps at FF). The worst path through the new cells is
the ready compare into the toggle, 69.4 ps inside the period:

.. code-block:: text

   Startpoint: u_alignment_buffer.written_position[4]$_DFFE_PP_
   Endpoint: spare_108_10_SDFHx1 (rising edge-triggered flip-flop clocked by clk)
     2    4.6   59.8   33.1  885.5 ^ _156146_/Y (INVx1_ASAP7_75t_L)
     1    1.7   28.4   21.1  906.6 v spare_108_1_NAND2x1/Y (NAND2x1_ASAP7_75t_L)
     1    4.5   61.0   42.5  949.1 v spare_108_5_XOR2x1/Y (XOR2x1_ASAP7_75t_L)
     1    4.4   79.3   49.2  998.2 ^ spare_118_1_NAND2x1/Y (NAND2x1_ASAP7_75t_L)
     1    0.8   19.4   13.6 1011.9 v spare_108_7_INVx2/Y (INVx2_ASAP7_75t_L)
                              69.4   slack (MET)

The slack of each net of release 2.0 that the patch joins, before and after
the ECO, is in ``build/eco/layout/joined_nets.txt``. The lowest are given
below. Every joined net keeps positive slack at both corners.

======================  ==========  =======  =======  =======  =======
Patch input             Net         Setup    Setup    Hold     Hold
                                    before   after    before   after
======================  ==========  =======  =======  =======  =======
core reset              _030995_    105.2    54.0     36.9     19.8
ready compare           _090768_    148.5    69.4     71.5     83.5
loader state[1]         _029799_    97.6     68.9     19.5     28.2
loader state[0]         _029798_    92.8     70.7     23.8     31.2
reads_left not 0        _076864_    314.2    277.5    67.6     78.0
buffer_write            _031312_    168.4    143.2    28.7     37.2
======================  ==========  =======  =======  =======  =======

The hold of the crossing paths at FF is +12.3 ps from the toggle into
``overrun_seen`` (behind the spare buffer) and +19.8 ps from the core reset
flop into ``irq_status[5]``.

6. Power
========

Sign-off prices the workload run of the patched bench on the final netlist.
The groups below come from ``make power-groups`` on ``power/instances.tsv``
of the record run (run 36a, below) and of release 2.0's release run 29, at
TT, with the stated SRAM power (98.0 mW) on top.

==========================================  ==========  ==========
Group                                       2.0 (mW)    2.1 (mW)
==========================================  ==========  ==========
SRAM macros, Liberty                        41.02       40.97
Registers                                   31.87       31.85
Combinational logic                         36.88       36.84
Clock tree and gates                        17.12       17.12
Total with stated SRAM power                224.9       224.8
==========================================  ==========  ==========

The 87 spare cells that the patch uses draw 7.9 uW on the workload, whose
input runs at the line rate, so the overrun logic sees no event and the AXI
port few accesses. The other groups differ by up to 0.05 mW, within the
spread of the gate-level activity between two runs of the bench.

7. Sign-off
===========

Run 36a is ``signoff run signoff/brx_overrun.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions -j 4`` on run
35 (commit 91833e8's layout, with the bench of 445dba9's patch), which wrote
the configuration's rows of ``runs/signoff.csv`` (commit 2be8495). Its
figures are below.

.. code-block:: text

   figures: bench_iteration_cycles=490 bench_codeword_cycles=1507 synth_cells=97419
            die_area_um2=1.1867e+05 core_area_um2=1.1547e+05 cell_area_um2=22398
            wire_length_um=1.6788e+06 power_mw=224.78 period_ns=0.709
            setup_slack_ns=0.014185 hold_slack_ns=0.002209 timed_endpoints=1.372e+05
            exceptions=8 excepted_endpoints=32 max_delays_ns=2.127

Before it, partial runs on the same layout passed equivalence (6 of 6,
200 s), frozen (10 of 10, 382 s) and rtl (7 of 7, 1,349 s, 227 of 100,426
compare points on 64 random runs of 20,000 cycles), and slack, electrical
and clocks. The worst hold, +2.2 ps at FF, is on the LLR input llr_data[58],
whose budget sign-off counts from a register near the mean clk arrival. With
the toggle on clk it took another register, and the same path read +4.0 ps
in run 29. Sign-off's hold report lists no path through the new cells among
its worst, and the flow gives them at least 12.3 ps at FF.

A local run of the release 2.1 checks of ``.ci/run`` failed the design check
on the first bench patch, whose full-rate run made a thirteenth bench run
where sign-off takes twelve:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 72 s
           fail bench/runs: 13 runs (at most 12)

Commit 91833e8 runs the overrun checks at the end of the backlog run, and
``+test=overrun`` runs them alone.

Run 36 is ``signoff run signoff/brx_overrun.toml -j 8 --release`` at commit
2be8495, on the layout of run 35 and the patched copy of that commit, started
right after run 36a's rows were committed. It took 6,257 s and gave SIGNOFF
PASS with the release bars. Its last lines are below.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 531 s
   PASS  gatesim      24 of 24 items passed, 1056 s
   PASS  mutants      2 of 2 items passed, 1241 s
   PASS  rtl          7 of 7 items passed, 1432 s
   PASS  slack        42 of 42 items passed, 3566 s
   PASS  routing      6 of 6 items passed, 6257 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS brx_overrun: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures against release 2.0's release run 29 are given below.

==========================================  ==============  ==============
Figure                                      Run 29 (2.0)    Run 36 (2.1)
==========================================  ==============  ==============
Setup slack, func, SS / FF                  +14.2 / +146.7  +14.2 / +145.7
Hold slack, func, SS / FF                   +17.1 / +4.0    +17.1 / +2.2
Setup slack, shift, SS / FF                 +689.6 /        +689.7 /
                                            +697.5          +697.5
Power, workload, TT                         224.9 mW        224.8 mW
Static IR drop, worst rail                  0.76%           0.76%
Clock skew, port skew                       67 ps, 28 ps    67 ps, 28 ps
Cells added, removed, moved, resized        \-              0, 0, 0, 0
Nets rerouted                               \-              304
Router violations                           0               0
Mutants caught, all and control             93%, 85%        93%, 85%
Coverage, lines and branches                99.7%, 99.5%    99.7%, 99.5%
==========================================  ==============  ==============

The own checks of release 2.1 were run as below. On main's build after run
36: ``eco-check-route`` (0 violations, 0 unrouted nets, setup +7.6 ps, hold
+6.1 ps), ``eco-check-targets`` (SLVT 10.67%, utilization 62.03%),
``eco-scan-shift`` (16 chains, 4,216 edges), ``eco-xcheck``, ``eco-nets``
(both nets agree on 2,000 samples, and the swapped pair is refused),
``eco-layers`` and ``eco-interface-timing`` (no budget missed, margins within
0.2 ps of release 2.0's). In the local CI run of commit 5b39a07 on a clean
clone: ``eco-equiv`` (synthesized and final netlists equivalent to the
patched RTL), ``eco-overrun-unit`` (the bench and its 17 broken copies, all
caught), ``eco-bench-misses`` and ``signoff run --only lock,design,bench``
of this configuration, beside every check of release 2.0 that CI runs. ``make
eco-handoff`` collected the eight views into ``build/handoff/release-2.1``.

Run 37 was ``make signoff SIGNOFF_ARGS="-j 8 --release"`` on a clean
checkout of commit 91f7a9c, with build/ on an empty folder. It rebuilt
release 2.0 and the ECO in 17 minutes, and sign-off of release 2.0 then ran
beside a local CI run and the ECO layout runs 38 to 40. After 968 s its rtl
check failed: the machine ran out of its 47 GB, and the kernel ended both
reads of the written netlist (about 10 GB each).

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 968 s
           error run: read_verilog: yosys had not finished after 15 minutes
           (...); read_slang: yosys exited with -9: no output

The run was stopped there. A whole sign-off run takes about 36 GB at
``-j 8`` and must have the machine to itself.

Run 41 is the same command on a clean checkout of commit a2a46e5, with
build/ on an empty folder and nothing else running beside it. Synthesis to
the final layout of release 2.0 and the ECO took 27 minutes, and their final
DEFs and netlist are byte for byte those of runs 29 and 35. Sign-off of
release 2.0 gave SIGNOFF PASS with the release bars in 5,818 s, then
sign-off of release 2.1 in 5,654 s, one after the other:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 5818 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS brx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   PASS  routing      6 of 6 items passed, 5654 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS brx_overrun: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of both equal those of runs 29 and 36 (release 2.0: setup
+14.2 / +146.7 ps, hold +17.1 / +4.0 ps at SS / FF, 224.9 mW; release 2.1:
setup +14.2 / +145.7 ps, hold +17.1 / +2.2 ps, 224.8 mW, IR drop 0.76%,
frozen 0 changes in each of its ten items). After them ``make signoff``
ran every own check of both releases, and each passed. For release 2.0:
``xcheck``, ``scan-shift`` (16 chains, 4,216 edges), ``check-floorplan``,
``check-targets`` (SLVT 10.67%, utilization 62.03%), ``check-congestion``
(M2 peak 0.797 in the rotate region), ``check-route`` (0 violations, 0
unrouted nets), ``interface-timing``, the schedule check, ``counter-unit``
(18 broken copies, all failed) and ``bench-misses``. For release 2.1:
``eco-xcheck``, ``eco-scan-shift`` (16 chains), ``eco-check-targets``,
``eco-check-route``, ``eco-interface-timing``, ``eco-layers`` (304 nets, as
in section 4), ``eco-nets`` (2,000 of 2,000 samples agree for both nets, and
the swapped pair is refused), ``eco-overrun-unit`` (17 broken copies, all
caught) and ``eco-bench-misses``. The command took 248 minutes and ended:

.. code-block:: text

   bench misses: PASS, 1 of 1 runs fail as listed
   make signoff: every step passed

8. Open
=======

The router changed every signal layer, and runs 38 to 40 left none of them
unchanged (section 4). The four new flops are on no scan chain, and a codeword loaded
from overwritten words carries no mark of its own in its status word. An
overrun event in the last two clk cycles before a reset may be lost.

..
   --------------------------------------------------------------------------
   signoff_final.rst  Whole sign-off of runs 9 and 10
   --------------------------------------------------------------------------

==============================
Whole sign-off of runs 9 and 10
==============================

1. Run 9
========

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran on a clean clone of
commit df3e0f4 (run 9, RTL of d506539). It rebuilt the layout and started
the whole run at 19:14. Every check that reported passed but slack, which
failed on one setup path at SS.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 3656 s
         fail setup/func/SS: -0.000193 ns (at least 0),
         u_rotate_forward.g_group[1].stage_2_slice_inverted[66]$_DFF_P_/QN to
         u_lane_array.g_lane[27].u_lane.row_state_0[9]$_DFF_P_/D;
         1 of 68217 endpoints miss, by 0.000193 ns in all

The final stage of the flow read +0.5 ps on the same layout. Its repair
after routing aimed at a setup slack of 0, so a difference of 0.7 ps between
the flow's extraction and sign-off's was enough to fail. The ECO stage now
repairs setup to a margin of 5 ps (commit 1d733a4), which gave run 10.

Shortly after the ir check reported, 103 minutes into the run, the kernel
ended it for lack of memory (15.7 GB resident), because the whole run of
run 10 had been started beside it. The checks of routing, levels, goals and record had not reported, so
run 9 has no verdict and no record. The checks that had reported were the
following: size, structure, design, bench, coverage, placement, equiv, grid,
gatesim, mutants, rtl, crossings, lvs, electrical, parasitics, corners, drc,
exceptions, constrained, clocks, sdc, macros, power and ir passed, and slack
failed as above. ``make xcheck``, ``make scan-shift``, ``make
check-targets``, ``make check-congestion`` and ``make check-route`` passed
in the same command.

2. Run 10
=========

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran on a clean clone of
commit 1d733a4 (run 10, RTL of d506539), beside the project's lock. It
rebuilt the layout from synthesis and ran the whole sign-off from 20:54 for
122 minutes, with the lock compared. Every check passed but record, which
failed only because the pending list still held its row for the missing
``runs/signoff.csv``. The run wrote that file.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row brx:record:
         remove the row
   SIGNOFF FAIL brx (not signed off): 28 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels, faults

The other passing checks were size, structure, design, placement, grid,
gatesim, rtl, crossings, power, electrical, parasitics, macros, exceptions,
constrained, sdc and goals. The project's own checks in the same command
passed: ``make xcheck``, ``make scan-shift`` (16 chains), ``make
check-targets`` (SLVT 0.1021, utilization 0.6192), ``make check-congestion``
(0.806, 0.613, 0.875, 0.643), ``make check-route`` and the schedule check.

The main figures of the run are given below, as it recorded them.

=========================  ===============
Figure                     Value
=========================  ===============
synth_cells                97,210
die_area_um2               118,667
core_area_um2              115,475
cell_area_um2              22,293
wire_length_um             1,559,150
power_mw                   264.8
setup_slack_ns             0.005577
hold_slack_ns              0.001112
bench_iteration_cycles     490
bench_codeword_cycles      1,507
=========================  ===============

Paths that touch the SRAMs, and the power and IR drop of the SRAMs, rest on
typical-only or stated models and are estimates. The DRC deck ran on 250 of
the die's 1,248 windows. The LVS check traced metal and vias to the cells'
pins, since the kit has no LVS deck. Five mutants survive, each listed in
the testbench's documentation with the reason that no input reaches it.

3. Open
=======

The row of the record check is removed from the pending list, which is now
empty, and ``runs/signoff.csv`` is committed. A whole run after that change
has not been made, so the block has no SIGNOFF PASS yet. With the row
removed, ``signoff run signoff/brx.toml --only size,bench,record -j 4`` on
the same clone gave the result below, which compares the three figures that
those checks give against the committed file.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  record       4 of 4 items passed
   SIGNOFF PARTIAL brx (not signed off): 3 passed

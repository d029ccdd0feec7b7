..
   --------------------------------------------------------------------------
   eco_backlog.rst  Release 1.1 backlog ECO on the release 1.0 layout, run 13
   --------------------------------------------------------------------------

==================================
Backlog ECO on release 1.0, run 13
==================================

1. Run
======

Run 13 is ``make eco-final`` on the final database of run 12 (release 1.0),
with the RTL patch of commit cc56aea and the scripts of commit 3d960de and
later. The stages are deterministic, and three runs of them gave the same
figures. The patch logic of 261 cells and 72 registers were added, the
changed nets routed again and timing repaired. No cell of release 1.0 moved
or changed master (sign-off's frozen check, section 3).

2. Layout and timing
====================

Each new register was placed beside its anchor register and joined its
anchor's clock leaf, scan enable and scan chain. The legalizer reported
50 new cells moved over 12 rows at most (``eco_patch_185_`` by 24.7 um)
because the sites next to their first places were taken. 178 nets lost their
wires and were routed again, with no router violation.

The table below gives the flow's timing (setup at SS, hold at FF unless
named) before the ECO (run 12), after the edits and route, and after repair.

=========================  ===============  ===============  ===============
Figure                     Run 12           After route      After repair
=========================  ===============  ===============  ===============
func setup, SS / FF (ps)   +6.7 / +136.8    -62.9 / +116.6   +7.5 / +129.2
func hold, SS / FF (ps)    +6.4 / +6.2      -47.9 / -19.5    +6.2 / +6.2
shift hold, SS / FF (ps)   +6.4 / +4.7      \-               +6.2 / +4.7
Cells added                \-               333              414
Router violations          0                0                0
=========================  ===============  ===============  ===============

The setup miss after the route was the patch input on ``ready_port``, whose
weak flop then drove 31.6 fF with a 412 ps slew into ``event_failed``. The
repair buffered it and added 81 cells in all, within the plan's estimate of
400 cells in total (*brx specification*, section 11.4). The shift hold of
+4.7 ps at FF is the scan-input path of release 1.0, unchanged.

3. Sign-off
===========

``signoff run signoff/brx_backlog.toml --only logic,timing,layout -j 7`` on
this layout gave SIGNOFF PARTIAL with 20 checks passed, antenna not
applicable, and no failure. Its lines are given below.

::

    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 227 of 100394 compare points rest on 20000 random cycles
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    figures: synth_cells=97648 cell_area_um2=22350 power_mw=264.97
             setup_slack_ns=0.008469 hold_slack_ns=0.004138

The function checks ran on the patched copy with the bench patch of
commit 5814557 (``--only lock,design,bench,coverage`` and
``--only mutants``): lock, design, bench (16 of 16) and coverage passed,
with lines 99.68% and branches 99.49%, and mutants passed with 93% caught
(28 of 30) and 85% of the control mutants. The workload run gave 490 cycles
a longest iteration and 1,507 a codeword, as in release 1.0.

The project's own checks passed on this layout: scan shift through the 16
chains (chain 2 now 2,125 flops and chain 15 595), four-state check, SLVT
share 0.1021, utilization 0.6198, routed-layout gates, the rotate region
read alike before and after the edits in all 1,024 blocks, and the interface
models within every port budget at SS and FF.

4. Not run or open
==================

- DRC and LVS (``decks``), gate-level simulation, goals, faults, rebuilt,
  levels and record were not run on release 1.1, so it is not signed off, and
  runs/signoff.csv has no row of its name yet.
- The scan chains that take the new registers are no longer balanced: chain 2
  is 36 flops longer than the other core chains.
- The bench found that the release 1.0 loader's overwrite assertion fires
  when five or more codewords arrive with llr_valid high in every cycle under
  a sustained backlog at limit 6. The bench sends its backlog bursts at the
  line rate, and the case is not kept as a failing run.
- The wrap of BACKLOG_COUNT at 2^32 is not tested.

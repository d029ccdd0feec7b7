..
   --------------------------------------------------------------------------
   release_3_1.rst  Release 3.1 repairs, layout and sign-off
   --------------------------------------------------------------------------

=====================================
Release 3.1 repairs and new layout
=====================================

1. Change
=========

Release 3.1 is a new layout from synthesis with two faults of release 3.0
mended in the RTL (commit b276cdb, *brx specification*, section 15).

- The backlog rule stopped the codeword in decode once neither slot behind
  it was free. At the line rate that is the normal state, so a slow codeword
  among fast ones was stopped about 1,958 cycles after it started and sent
  unconverged with the backlog bit. The rule now also needs the loader to
  want a slot within one iteration: two thirds of the codeword loading into
  the last slot written, or a codeword waiting with its start written.
- After a mac_ready stall longer than 2^23 LLRs of input the 24-bit
  distances read a waiting burst as not yet written. The loader waited for
  about 937,000 cycles and then loaded later input, and the aligner stayed
  busy as long. Every waiting burst position now counts 2^20-LLR age steps,
  from the aligner through the queue to the loader, and a burst at 7 steps
  is discarded whole and its end taken as passed.

A first version of the backlog rule waited until the codeword after the two
behind had been received in full. On it the bench's failing run dropped 14
codewords of its six bursts of 14 slow codewords at the line rate, because
the loader then waits for a slot, its lag behind the input grows with each
wait, and a load while the decoder runs barely gains on the input. The rule
was changed to act before the loader needs the slot.

2. Bench checks
===============

The checks are in the top-level bench (*brx testbench*, section 2). The
lines below are the first failures on the RTL of release 3.0 (commit
1fd6ac6). Those of slow_line and long_stall come from the bench before its
backlog check followed the rule as built, that of the failing run from the
bench of commit 6674587.

============  ========================================  =====================================================
Run           Sequence                                  First failure on the RTL of release 3.0
============  ========================================  =====================================================
slow_line     38 codewords at the line rate, six slow   status beat 5 (status 0515 after 114 beats): backlog
(in failing)  ones of 5 or 6 iterations among fast      stop in a run in which the decoder never falls a
              ones of 2, early termination on           codeword behind
long_stall    bursts of one codeword back to back,      no status beat for 20000 cycles from edge 1002951
              mac_ready low for 1,000,000 cycles        with mac_ready high; status beat 18 (status 0003)
                                                        at cycle 1940364: codeword sent decoded, but the
                                                        input overwrote its LLRs
failing       six bursts of 14 noise codewords          status beat 0 (status 0015): backlog stop, but the
                                                        second codeword behind it has brought 720 of 1080
                                                        words at word 2884 or later
============  ========================================  =====================================================

The backlog check of every run now follows the rule as built: at the first
beat of a stopped codeword the first codeword behind it has been received
in full and the second has brought 720 of its 1,080 words. On the RTL of
release 3.0 it fails in the failing, backlog, bursts and ready_low runs, as
the last row shows. On the RTL of b276cdb the twelve sign-off runs pass in
48 s and long_stall in 27 s (``make bench``), with ``FIGURE iteration_cycles
490`` and ``FIGURE codeword_cycles 1507``. In the failing run 163 of 173
codewords stop for the backlog and none is dropped. The listed miss
backlog_fullrate still fails as listed (``make bench-misses``), and the
backlog run's full-rate bursts still overrun and discard a codeword.

long_stall is not among the sign-off runs, because sign-off also runs those
on the netlists, so the age counts are outside sign-off's gate-level
simulation, coverage and mutants.

3. Review
=========

The changed plan sections were reviewed by reading, with cases worked
cycle by cycle (*brx plan review*, section 5). Of the eight findings, X4,
X5 and X8 changed the plan's text, X7 was shown not to hold by the bench's
full-rate bursts, and X1, X2, X3 and X6 stand without a run.

4. Layout runs 47 to 50
=======================

Run 47 is ``make final`` on the first version of the rule, at four threads.
It closed at +5.4 ps setup at SS and +6.2 ps hold at FF with no router
violation, but its rule was dropped for the reason of section 1.

Run 48 is ``make final`` on commit b276cdb. Detailed routing left setup at
-65.7 ps at SS (TNS -2,790 ps), and the ECO stage's repair rounds did not
start on a miss that far. The worst paths end at the posterior registers of
lane group 1 and at mac_ready's input registers.

.. code-block:: text

   _150648_/Y (AO32x1_ASAP7_75t_SL)          35.5  934.3
   hold49225/Y (HB3xp67_ASAP7_75t_L)         64.2  998.5
   hold59712/Y (HB4xp67_ASAP7_75t_L)         86.1 1084.6
   u_lane_array.g_lane[12].u_lane.posterior_inverted[5]$_DFF_P_/D
                                             -65.7   slack (VIOLATED)

The two hold buffers came from the hold repair at global route, which timed
the clock tree on estimated wires. On the routed layout the same endpoint
had 98 ps of hold slack at FF. The ECO stage now takes such cells back
before its repair rounds: LVT cells on late paths with 25 ps of hold slack
to spare take the SLVT master of the same footprint, which keeps every wire,
and hold buffers whose delay the hold slack still covers are removed and
their nets routed again. A trial on run 48's routed database gave the
figures below.

=========================================  ==========  ==========  ==========
Step                                       Setup SS    TNS SS      Hold FF
=========================================  ==========  ==========  ==========
Routed (run 48)                            -65.7       -2,790      -0.9
173 cells swapped to SLVT                  -35.5       -1,061      -0.9
69 hold buffers removed, nets routed       +0.4        0.0         -10.8
Repair rounds, any gain kept               +5.4        0.0         +6.0
=========================================  ==========  ==========  ==========

Run 49 is the flow with that stage. Its final report read shift-mode hold
at FF as -0.3 ps on one scan-in path, which the ECO's own shift round had
seen 6.5 ps better. Pricing every net exactly in that round left the miss,
so the shift round now aims 6 ps above the functional margin, after which
shift hold at FF read +3.5 ps. The interface check of that layout then
failed: its flat timing missed the budget from mac_ready to the output
packer's clock-gate enable by 1.5 ps at SS, where the ECO had seen the path
met, because the ECO resolved the port budgets before extraction. The ECO
now reads the functional constraints again after extraction, as sign-off
does. Run 50 is ``make final`` on commit 1e9ce9a, the layout of release 3.1.

The figures of run 50 are given below against run 43 of release 3.0.

======================================  ==============  ==============
Figure                                  Run 43          Run 50
======================================  ==============  ==============
Synthesized cells                       98,689          98,687
Setup, func, SS / FF (flow)             +5.6 / +138.3   +5.4 / +147.9
Hold, func, SS / FF (flow)              +8.4 / +6.1     +14.6 / +0.6
Hold, shift, SS / FF (flow)             +8.4 / +6.1     +7.9 / +0.6
Router violations                       0               0
Rotate peak usage, M2 / M3 / M4 / M5    0.900, 0.552,   0.808, 0.568,
                                        0.860, 0.599    0.859, 0.650
SLVT share, utilization (final)         13.8%, 62.8%    21.3%, 63.2%
======================================  ==============  ==============

The flow's final report resolves the port budgets when it reads the
constraints, so its hold at FF (+0.6 ps on mac_ready's input register)
differs from the ECO's own +6.8 ps, which counts them as sign-off does.

5. Sign-off, runs 51 and 52
===========================

Run 51 is ``make signoff SIGNOFF_ARGS="-j 8 --release"`` on a clone of commit
1e9ce9a under the project's folder, so that sign-off's lock check applied.
The clone had built its flow stages up to the detailed route at commit
b276cdb, whose inputs to those stages are the same, so ``make`` ran the ECO,
fill and final stages again from their content keys. The final DEF and
netlist are byte for byte those of run 50. The sign-off gave the lines below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3047 s
   PASS  power        4 of 4 items passed, 5115 s
   PASS  slack        42 of 42 items passed, 6003 s
   PASS  ir           2 of 2 items passed, 6215 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail power_mw: 230.28 (at most 230)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL brx (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Run 50's layout was therefore not signed off, and the miss was listed in
``signoff/pending``. Every other check passed with the release bars. The
figures are given below against run 45 of release 3.0.

======================================  ==============  ==============
Figure                                  Run 45          Run 51
======================================  ==============  ==============
Setup, func, SS / FF                    +11.8 / +126.3  +14.7 / +127.8
Hold, func, SS / FF                     +11.9 / +5.3    +16.7 / +4.9
Hold, shift, SS / FF                    +11.9 / +5.3    +16.7 / +4.9
Power, workload, TT (goal 230 mW)       227.2 mW        230.3 mW
Combinational / leakage power           37.2 / 2.9 mW   40.5 / 3.1 mW
Cell area                               23,162 um2      23,525 um2
Static IR drop, VDD / VSS               0.91% / 0.72%   0.63% / 0.76%
Clock skew, port skew                   57 ps, 25 ps    87 ps, 24 ps
Mutants caught, all and control         93%, 85%        90%, 90%
Coverage, lines and branches            99.7%, 99.4%    99.7%, 99.4%
Synthesized cells                       98,669          98,667
======================================  ==============  ==============

The power rose by 3.1 mW, 3.3 mW of it combinational, with 363 um2 more cell
area. Section 6 gives its cause and the recovery. The equivalence of the routed netlist with the RTL is not a full
proof at 227 of 102,007 compare points in the aligner, which rest on 20,000
random cycles. Five mutants survive (*brx testbench*, section 6), one of them
in the new load age count, which is equivalent. The bench note reads "the
runs took 55 s in all; over 40 s makes gatesim and mutants slow". The
sign-off took about 8,500 s.

Run 52 is the project's own checks on a second clone of the same commit,
whose layout is byte for byte run 50's, made while run 51 was running. All
passed: check-targets of the final layout (SLVT 21.3%, utilization 63.2%),
check-floorplan (16 chains, core chains of 2,126 and 2,127 flops, AXI chain
598), check-congestion, check-route (both modes at both corners), interface-timing,
schedule-check, counter-unit (18 broken copies failed), overrun-unit (17
caught), xcheck, scan-shift (16 chains, 4,286 edges) and bench-misses. ``make
equiv`` on the same layout gave synthesis and final EQUIVALENT.
Run 51's own ``make`` sequence after the sign-off command then passed every
own check, and ``make signoff`` ended with ``make signoff: failed: signoff
run brx``, the power goal alone. Its whole run took 3 hours 27 minutes.

6. Power recovery, runs 53 to 58
================================

Sign-off's power check writes the power of every instance. That of run 51
was compared with that of run 45 (release 3.0) by the prefix that names who
put each cell in. The rise is in the cells of the setup repairs, not in the
hold buffers: the 23,570 cells named ``hold`` take 2.1 mW in run 51 as in run
45, about 0.09 uW each.

======================================  ==================  ==================
Cells with power, by name prefix        Run 45              Run 51
======================================  ==================  ==================
Buffers of the repairs (``rebuffer``)   14,919, 16.4 mW     15,850, 18.5 mW
Logic rebuilt by the repairs            1,236, 0.4 mW       2,799, 1.0 mW
Synthesized logic                       64,228, 17.4 mW     63,405, 18.0 mW
Clock tree buffers                      2,635, 17.2 mW      2,690, 17.2 mW
Hold buffers (``hold``)                 25,663, 2.1 mW      23,570, 2.1 mW
======================================  ==================  ==================

The setup repair after the detailed route of run 48 closed a miss of
-65.7 ps, and on the extracted layout many of the cells that it and the
earlier repairs sized up sit on paths with slack to spare. The ECO stage
(commit 345c59c) now recovers power after its SLVT swap and buffer removal:
``repair_timing -recover_power 100`` with a setup margin of 20 ps gives
smaller sizes or LVT masters to cells on paths with more slack than that,
the touched nets are routed again, and the repair rounds after it mend any
miss. Trials on run 50's ECO database took recovery margins of 2, 5, 10 and
20 ps. The repair itself took back the first three, as they cost slack
(worst slack 1.3, 3.4 and 4.7 ps against 5.4 ps before). At 20 ps it
changed 22,258 cells, and after routing setup read +9.4 ps at SS and hold
+4.9 ps at FF. The ECO log gives power with one activity of 0.1 on every
input, as a measure of the change only: 190.0 mW before and 187.0 mW after.

Run 53 is the flow from the ECO stage with the recovery. Its final setup
slack at SS was -0.3 ps, on a path to a lane register's posterior bit that
ended in a hold buffer of the shift-mode round. That round aims 6 ps above
the functional one (section 4) and timed every end, register-to-D paths
too, although both modes time these alike and the functional rounds have
repaired them. It now leaves them out, by a hold false path that it takes
back after the round, and the stage stops if the paths are still left out.
The round still adds 1,457 hold buffers, on the scan, port and SRAM input
paths.

Run 54 is ``make final`` from the ECO stage on commit 345c59c, at four
threads, the layout of release 3.1. Its ECO stage changed 22,292 cells in
the recovery (9,661 to a smaller size, 12,030 to LVT and 601 to a larger
size; design area 61,065 to 60,692 um2) and added 1,503 cells.
``make check-route``, ``make interface-timing`` and ``make check-targets
CHECK_STAGE=final`` passed on it.

Run 55 is ``make signoff SIGNOFF_ARGS="-j 8 --release"`` on a clone of
commit 345c59c, with the flow stages of run 54 linked into its build folder.
Every check passed with the release bars, and the power goal with them, at
226.91 mW. The sign-off failed only because ``signoff/pending`` still
listed the power miss:

.. code-block:: text

   PASS  power        4 of 4 items passed, 8343 s
   PASS  ir           2 of 2 items passed, 9246 s
   PASS  routing      6 of 6 items passed, 9970 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row brx:goals:power_mw: remove the row
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL brx (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Commit c403c6c removes the row. make signoff's own checks after the
sign-off command all passed on the same layout: xcheck, scan-shift (591 s),
check-floorplan, check-targets, check-congestion, check-route,
interface-timing, schedule-check, counter-unit, overrun-unit and
bench-misses; ``make signoff`` ended with ``make signoff: failed: signoff run
brx`` after 3 hours 30 minutes. Run 56 is ``signoff run signoff/brx.toml -j
10 --release`` on a clone of commit c403c6c with run 54's layout. It was
stopped before it ended, with every check that it had reported passed.
Run 57 is the same run on a clone of commit 5f8598c, which differs from
c403c6c in records alone. It gave SIGNOFF PASS with the release bars:

.. code-block:: text

   PASS  power        4 of 4 items passed, 5718 s
   PASS  ir           2 of 2 items passed, 8650 s
   PASS  routing      6 of 6 items passed, 9456 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS brx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 57 took 9,497 s at ten jobs. Its figures equal those of run 55 in the
table below: setup +13.8 ps at SS, hold +5.7 ps at FF, power 226.91 mW,
IR drop 0.75% on VSS, mutants 90% and 90%, and coverage 99.7% and 99.4%.
Its bench runs took 62 s.

Run 58 ran the own checks that ``make signoff`` runs after the sign-off
command, on the clone and layout of run 57, each by its own make target,
since run 57 had started the sign-off command alone. All passed:

======================  ======  ==============================================
Check                   Time    Result
======================  ======  ==============================================
scan-shift              620 s   16 chains, 4,286 edges, on the final netlist
xcheck                  1 s     PASS after 4,495 clk cycles, the run without
                                reset fails as it must
check-floorplan         3 s     chains 2,126 and 2,127 and 598, 1,463 spare
                                cells (1.28%)
check-targets           3 s     SLVT 7.84%, utilization 62.80%
check-congestion        1 s     rotate peaks 0.808, 0.568, 0.859, 0.650
check-route             3 s     0 failed, shift hold +8.0 / +4.9 ps
interface-timing        19 s    no budget missed
schedule-check          1 s     iteration 490 cycles, turnaround 12
counter-unit            469 s   passed, all 18 broken copies failed
overrun-unit            356 s   145,948 checks, all 17 broken copies caught
bench-misses            1163 s  backlog_fullrate fails as listed
======================  ======  ==============================================

Runs 57 and 58 cover every step of ``make signoff`` on commit 5f8598c, in
two commands rather than one, on run 54's layout, which neither rebuilt.
Section 7 gives the run from a clean checkout.

======================================  ==============  ==============
Figure                                  Run 51          Run 55
======================================  ==============  ==============
Power, workload, TT (goal 230 mW)       230.3 mW        226.9 mW
Combinational / leakage power           40.5 / 3.1 mW   37.2 / 2.8 mW
Cell area                               23,525 um2      23,149 um2
Setup, func, SS / FF                    +14.7 / +127.8  +13.8 / +130.4
Hold, func and shift, SS / FF           +16.7 / +4.9    +16.4 / +5.7
Static IR drop, VDD / VSS               0.63% / 0.76%   0.63% / 0.75%
Clock skew, port skew                   87 ps, 24 ps    87 ps, 24 ps
Mutants caught, all and control         90%, 90%        90%, 90%
Coverage, lines and branches            99.7%, 99.4%    99.7%, 99.4%
SLVT share (final layout, flow)         21.3%           7.8%
Utilization (final layout, flow)        63.2%           62.8%
======================================  ==============  ==============

Synthesis is the same as in run 50 (98,667 cells counted by sign-off). The
equivalence of the routed netlist with the RTL is not a full proof at 224
of 102,007 compare points in the aligner, which rest on random cycles. The
bench note reads "the runs took 68 s in all; over 40 s makes gatesim and
mutants slow". The flow's own figures of run 54: setup +5.7 ps at SS and
+148.5 ps at FF, hold +14.4 ps at SS and +5.5 ps at FF, shift hold +8.0
and +4.9 ps.

7. Sign-off from a clean checkout, run 59
=========================================

Run 59 is ``make signoff SIGNOFF_ARGS="-j 8 --release"`` on a clean clone of
commit 386189b under the project's folder, with an empty build folder and
no other long run on the machine. Commit 386189b differs from 5f8598c
in records alone. Synthesis to GDS took 23 minutes. Every stage's key
equals that of run 54, and the final DEF, netlist, SPEF, LEF and both
Liberty views are byte for byte those of run 54. Both GDS files hold
36,275,126 records, and compared record by record they differ only in the
dates of the 216 library and structure headers. The sign-off gave SIGNOFF
PASS with the release bars in 6,992 s:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 4700 s
   PASS  slack        42 of 42 items passed, 5117 s
   PASS  routing      6 of 6 items passed, 6992 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS brx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every item of its report has the text of run 57's, apart from the folder
names, and its figures line is the same. Setup is +13.8 ps at SS and +130.4
ps at FF, hold +16.4 ps at SS and +5.7 ps at FF, power 226.91 mW, static IR
drop 0.63% on VDD and 0.75% on VSS, and port skew 24 ps. Mutants are 90% of
all and of control, and coverage 99.7% of lines and 99.4% of branches. The
bench note reads "the runs took 64 s in all; over 40 s makes gatesim and
mutants slow".

The own checks then ran in the same ``make signoff``, and the run ended with
``make signoff: every step passed`` after 10,111 s. Their results are given
below.

======================  ==============================================
Check                   Result
======================  ==============================================
xcheck                  PASS after 4,495 clk cycles, the run without
                        reset fails as it must
scan-shift              16 chains, 4,286 edges, on the final netlist,
                        344 s
check-floorplan         chains 2,126 and 2,127 and 598, 1,463 spare
                        cells (1.28%)
check-targets           SLVT 7.84%, utilization 62.80%
check-congestion        rotate peaks 0.808, 0.568, 0.859, 0.650
check-route             0 failed, shift hold +8.0 / +4.9 ps
interface-timing        no budget missed
schedule-check          iteration 490 cycles, turnaround 12
counter-unit            3,244 checks, all 18 broken copies failed
overrun-unit            145,948 checks, all 17 broken copies caught
bench-misses            backlog_fullrate fails as listed
======================  ==============================================

Release 3.1 is signed off at commit 386189b by run 59. ``make handoff`` on
the same clone then collected the views. Its LEF, netlist, SPEF and
Liberty views have the checksums of run 54's final stage.

8. Open
=======

- The review's findings X1, X2, X3 and X6 have no run (*brx plan review*,
  section 5).
- long_stall runs only in ``make bench``, outside sign-off's runs.
- The flow's final report and the ECO stage resolve the port budgets at
  different times, so their hold figures at FF differ by 6 ps on mac_ready's
  input register.

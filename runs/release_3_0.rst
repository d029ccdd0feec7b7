..
   --------------------------------------------------------------------------
   release_3_0.rst  Release 3.0 repairs, layout and sign-off
   --------------------------------------------------------------------------

====================================
Release 3.0 repairs and new layout
====================================

1. Change
=========

Release 3.0 is a new layout from synthesis. Its RTL and testbench are those
of release 2.1, with the patches of ``eco/`` applied in ``rtl/`` and ``tb/``,
and three faults of release 2.1 are mended (*brx specification*, section 14).

- The aligner waited in STATE_PUSH until the loader had finished the burst
  before, so mac_burst_ready stayed low after a burst had ended and the next
  burst could be lost as missing. A queue of nine burst items
  (``rtl/brx_burst_queue.v``) now sits between aligner and loader.
- The backlog rule stopped the codeword in decode only when both slots behind
  it were loaded. While the decoder runs a load follows the input, so both
  slots were first loaded in the fifth iteration and slow codewords at the
  line rate overflowed the alignment buffer. The rule now acts when neither
  slot is free, loaded or loading.
- The routed-layout gate read the functional slack alone, and the ECO stage
  repaired shift-mode hold under the functional constraints as well, so the
  paths from the last flop of each chain to scan_out were never repaired.

2. Fault cases in simulation
============================

The fault cases were run on the RTL of release 2.1 and on the mended RTL with
a driver written for the purpose, outside the repository, before the bench
runs of section 3 existed. The line rate is 1,080 valid words in every 1,958
cycles. Slow codewords are random LLRs that never pass, at the iteration
limit of 6 with early termination off.

==================================  ==================================  ==================================
Case                                Release 2.1 RTL                     Release 3.0 RTL
==================================  ==================================  ==================================
Window with no candidate behind a   mac_burst_ready 402 cycles late,    mac_burst_ready 9 cycles after the
slow burst, next burst at once      next burst missing                  window, next burst decoded
6 bursts of 14 slow codewords,      3 dropped, worst loader lag 22,464  0 dropped, worst lag 480 LLRs
line rate                           LLRs
The same at 90% of the line rate    0 dropped, lag 6,624 LLRs           0 dropped, lag 768 LLRs
1 burst of 200 slow codewords,      9 dropped, lag 23,616 LLRs          0 dropped, lag 3,552 LLRs
line rate
==================================  ==================================  ==================================

The discard distance is 23,808 LLRs. Under the new rule the slow codewords at
the line rate stop mostly after 4 iterations (78 of 84 in the six bursts), so
the decoder keeps up with the line. The 90% case of release 2.1 did not drop a
codeword in this driver, whose delimiter places and descriptor times differ
from those of the case that did.

With mac_ready low from reset and bursts back to back at the line rate, every
burst was received and its codewords decoded or discarded, none reported
missing, for a stall of about 57,000 cycles with bursts of one codeword and
of 95,000 cycles with bursts of three. The figures of ``make schedule-check``
(iteration 490 cycles, layer turnaround 12) and of the workload run
(``FIGURE iteration_cycles 490``, ``FIGURE codeword_cycles 1507``) are
unchanged.

3. Bench checks
===============

The checks of the two RTL repairs are in the top-level bench (*brx
testbench*, sections 2 and 3). They send line streams built from the 14
codewords of case noise_codewords, which never pass and run to the limit of
6, and the line never waits for a descriptor. A descriptor that is waiting
must be taken within 4 clk cycles of a burst's last LLR and within 9 of the
last word of a window with no candidate (interface specification, section
3). The sequences run at the end of three of the twelve sign-off runs.

=========  ==========================================  =====================================================
Run        Sequence                                    First failure on the RTL of release 2.1
=========  ==========================================  =====================================================
bursts     slow burst of 7, burst without delimiter,   descriptor of burst 2 not taken within 9 cycles of
           burst offered at once; 20 bursts of one     edge 36869, then status 0040 (missing) for the burst
           slow codeword                               behind it
failing    six bursts of 14 slow codewords at the      status beat 15 (status 0a20): codeword dropped in a
           line rate, then at 90% of it                run that must not drop
ready_low  12 bursts of three slow codewords behind    descriptor of burst 8 not taken within 4 cycles of
           60,000 cycles of mac_ready low              edge 79583
=========  ==========================================  =====================================================

The lines come from the bench of commit a068659 on the RTL of commit defe291
(release 2.1), where the three runs fail and the other nine pass. On the
RTL of release 3.0 the twelve runs pass in 28.3 s together, the failing run
taking 13.4 s of it. The
backlog check of every run now expects, for each stop, one codeword behind
the stopped one in full and a second one begun, as the new rule gives. The
listed miss backlog_fullrate still fails on the drop of codeword 3 (``make
bench-misses``).

The three sequences first added a copy of their code at each call, since the
simulator inlines every task, and the bench's largest C++ file grew from
16.7 MB to 34.7 MB, whose build had not ended after 25 minutes. The runs
now queue their sequences and the bench top runs the queue from one place,
which brought the file to 16.3 MB. Its build took 15 minutes beside another
bench build and a sign-off run.


4. Shift-mode gate and repair, run 42
=====================================

``flow/check_route.tcl`` now reads ``modes_shift.txt`` of the final stage
beside ``final.txt`` and gates setup and hold of mode shift at SS and FF, as
it gates the functional slack. It also checks that ``final.txt`` and
``modes_func.txt`` give the same functional figures. The ECO stage writes
the functional constraints out as they stand, drops every constraint, reads
``constraints/brx_shift.sdc`` alone, extracts the wires again, repairs hold,
and reads the functional constraints back. Reading ``brx_func.sdc`` again
instead did not restore the same constraints after the clock tree, because
the port budgets are resolved against the clock arrival at the time they
are read (SS hold moved from -80.7 to -71.2 ps on the clock-tree database).

Run 42 is ``make final`` with these scripts on the release 2.1 RTL in
``rtl/`` (commit defe291 with the scripts of 0d7c668), at four threads, in
17 minutes. The shift repair before and after, from ``eco.txt``, is given
below.

=============  ==========  ==========  ==========  ==========
Shift mode     Setup SS    Hold SS     Setup FF    Hold FF
=============  ==========  ==========  ==========  ==========
Before         +680.1      -44.7       +692.0      -25.9
After          +680.1      +13.0       +692.0      +6.1
=============  ==========  ==========  ==========  ==========

The repair found 12 hold endpoints, resized 4 cells and added 9 buffers. The
paths to scan_out are now timed in the repair (hold to ``scan_out[4]`` +28.6
ps at SS and +6.5 ps at FF before it), where the old method found none. The
gate was seen to fail on a copy of the final folder whose ``modes_shift.txt``
carried a hold of -12.3 ps at FF:

.. code-block:: text

   ok   shift_setup_wns_ff_ps    692.0 ps
   FAIL shift_hold_wns_ff_ps     -12.3 ps
   check_route: 1 failed

With a pending row for the slack the same line read ``listed as pending``
and the gate passed, and with ``modes_shift.txt`` removed it failed on the
missing file. Run 42's layout failed the rotate region's M4 peak (0.906
against 0.90, ``make check-congestion``), so it was not used further.

5. Layout run 43
================

Run 43 is ``make final`` on the mended RTL (the RTL of commit b26db20), at
four threads, in about 20 minutes. It is the layout of release 3.0.

The figures of run 43 are given below against release 2.0's run 29.

======================================  ==============  ==============
Figure                                  Run 29          Run 43
======================================  ==============  ==============
Synthesized cells                       97,316          98,689
Setup, func, SS / FF (flow)             +7.6 / +150.9   +5.6 / +138.3
Hold, func, SS / FF (flow)              +15.4 / +6.1    +8.4 / +6.1
Shift hold before the repair, SS / FF   \-              -56.2 / -31.2
Shift hold after it, SS / FF            +15.4 / +6.1    +8.4 / +6.1
Router violations                       0               0
Rotate peak usage, M2 / M3 / M4 / M5    0.797, 0.586,   0.900, 0.552,
                                        0.846, 0.609    0.860, 0.599
SLVT share, utilization                 10.7%, 62.0%    13.8%, 62.8%
Scan chains, core and AXI flops         2,091 to 2,092  2,123 to 2,124
                                        and 595         and 598
======================================  ==============  ==============

The rotate region's M2 peak meets the limit of 0.90 with no margin, and run
42 on release 2.1's RTL alone missed it on M4 (0.906), so the region's
congestion moves by a few percent with a small RTL change. The layout is
kept because it meets every target.

6. Sign-off, runs 44 and 45
===========================

Run 44 is ``signoff run signoff/brx.toml --only
size,placement,routing,power,slack,exceptions,constrained,sdc -j 6 --record``
on run 43's layout. It passed every check it ran (8 of 8) in 109 minutes and
wrote the figures of ``runs/signoff.csv``: setup +11.8 ps at SS, hold +5.3 ps
at FF, power 227.2 mW, 98,669 synthesized cells.

Run 45 is ``make signoff SIGNOFF_ARGS="-j 8 --release"`` on a clean clone of
commit 45cae0b under the project's folder, so that sign-off's lock check
applied, with nothing else running beside its flow and sign-off. Synthesis
to the final layout took 21 minutes, and the final DEF and netlist are byte
for byte those of run 43. The sign-off gave the lines below.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 5226 s
   PASS  power        4 of 4 items passed, 5629 s
   PASS  ir           2 of 2 items passed, 8007 s
   PASS  routing      6 of 6 items passed, 8471 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS brx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The equivalence of the routed netlist with the RTL is not a full proof at 230
of 101,893 compare points in the aligner, which rest on 20,000 random cycles.
The DRC deck ran on 250 of the die's 1,248 windows. Five mutants survive, the
five that the testbench's limits section argues (*brx testbench*, section
6).

Because the session's time was short, the project's own checks were started
on a second clone of the same commit, with run 45's final layout copied into
its build folder, while run 45's sign-off was still running (run 46). They
all passed: xcheck, scan-shift (16 chains), check-floorplan, check-targets,
check-congestion, check-route (both modes at both corners), interface-timing,
schedule-check, counter-unit, overrun-unit and bench-misses.

The figures of run 45 equal run 44's: setup +11.8 ps at SS and +126.3 ps at
FF, hold +11.9 ps at SS and +5.3 ps at FF, the same in mode shift for hold,
power 227.2 mW, static IR drop 0.91% on VDD and 0.72% on VSS, clock skew 57
ps and port skew 25 ps. Mutants 93% of all and 85% of control, coverage
99.7% of lines and 99.4% of branches. The sign-off's bench note reads "the
runs took 52 s in all; over 40 s makes gatesim and mutants slow": under
the load of the sign-off the twelve runs took 52 s, against 28 s alone, and
its gatesim check took 1,720 s and the mutants 2,989 s. The whole sign-off
took 8,471 s, against 5,818 s for release 2.0 in run 41.

7. Open
=======

- No local run of ``.ci/run`` was made on release 3.0 (README, section 2).
- The review's findings W2 to W5 have no bench run (*brx plan review*,
  section 4).
- The rotate region's M2 peak meets its limit with no margin.
- The bench's twelve runs took 52 s under sign-off's load, over the 40 s
  that its note asks for.

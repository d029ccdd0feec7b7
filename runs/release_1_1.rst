..
   --------------------------------------------------------------------------
   release_1_1.rst  Whole sign-off of release 1.1
   --------------------------------------------------------------------------

=====================================
Whole sign-off of release 1.1
=====================================

1. Run 14
=========

``signoff run signoff/brx_backlog.toml -j 7 --record`` ran on the layout of
run 13 (``make eco-final``, unchanged since commit 6365d44), beside the
project's lock, from 15:21 for 104 minutes. It was the first whole run of the
ECO configuration. Every check passed except the gate-level simulation, as
listed below.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 112 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 193 s
   PASS  design       14 of 14 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 529 s
   PASS  placement    4 of 4 items passed, 602 s
   PASS  frozen       8 of 8 items passed, 612 s
   PASS  equiv        6 of 6 items passed, 693 s
   FAIL  gatesim      22 of 24 items passed, 1178 s
           fail synth/test=backlog: fails from seed2, seed3: BENCH FAIL, ...
           fail final/test=backlog: fails from seed2, seed3: BENCH FAIL, ...
   PASS  rtl          7 of 7 items passed, 1448 s
   PASS  lvs          7 of 7 items passed, 1490 s
   PASS  mutants      2 of 2 items passed, 1903 s
   PASS  grid         7 of 7 items passed, 2036 s
   PASS  drc          3 of 3 items passed, 2485 s
   PASS  electrical   13 of 13 items passed, 3477 s
   PASS  parasitics   3 of 3 items passed, 3481 s
   PASS  slack        42 of 42 items passed, 3488 s
   PASS  corners      11 of 11 items passed, 3488 s
   PASS  power        4 of 4 items passed, 3805 s
   PASS  exceptions   3 of 3 items passed, 5238 s
   PASS  constrained  19 of 19 items passed, 5239 s
   PASS  clocks       16 of 16 items passed, 5239 s
   PASS  sdc          21 of 21 items passed, 5240 s
   PASS  crossings    3 of 3 items passed, 5320 s
   PASS  macros       15 of 15 items passed, 5532 s
   PASS  ir           2 of 2 items passed, 5760 s
   PASS  routing      6 of 6 items passed, 6269 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL brx_backlog (not signed off): 28 passed; failed: gatesim

The goals read 414 cells added, none moved and none removed. The run wrote
its 15 figures to ``runs/signoff.csv`` under ``brx_backlog`` (commit cba99cb),
among them setup +8.5 ps, hold +4.1 ps, power 264.9 mW and 97,648 synthesized
cells.

The gate-level simulation runs each bench run at further seeds. The backlog
run failed at two of them on both netlists, and the RTL bench failed the same
way at the same seeds (``+verilator+seed+2``), so the netlists were not at
fault. The burst of five codewords after the run's core reset left its last
codeword in the alignment buffer:

.. code-block:: text

   error: ... cycle 193266: backlog burst after a core reset: 1 codewords still
          expected after 50000 cycles, 0 beats of one received, 70 status beats so far
   error: ... cycle 193579: backlog burst after a core reset: no codeword
          reported a backlog stop

The bench sends random words for a random time after the core reset, which
moves the phase of the alignment buffer's 96-LLR words against the burst. A
codeword is loaded only once the buffer word that holds its last LLR has
been written, which needs up to five valid words after the codeword, and the
bench's backlog bursts ended four words after their last codeword. At two of
the six phases the last codeword therefore waited for the next burst. The
design behaves as specified. The bench now sends five words after each
backlog burst (commit a1686f4), and the backlog run passed at the default seed,
at ``+verilator+seed+2`` to ``+6`` and with ``+verilator+rand+reset+2`` at
seeds 1 to 4, where the old tail had failed at six of these ten settings. The interface
specification now states the rule (section 2).

2. Check of the fix
===================

After the bench fix, ``signoff run signoff/brx_backlog.toml --only
bench,gatesim -j 7`` on the same layout passed both checks, and ``make
eco-bench-misses`` found the listed full-rate run failing as listed, as
shown below.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 154 s
   PASS  gatesim      24 of 24 items passed, 553 s

   test=backlog_fullrate         0.1 s  FAIL
   known miss  +test=backlog_fullrate  (loader falls behind the input when llr_valid is high in every cycle)
   bench misses: PASS, 1 of 1 runs fail as listed

The full-rate run sends the backlog run's burst of five with llr_valid high
in every cycle. The loader's overwrite assertion fires at cycle 4,812, in
release 1.0's loader, which the ECO leaves unchanged. It stays in the bench
as a listed miss, outside the design file's list of runs that sign-off runs
(interface specification, section 2).

3. Run 15 and release 1.1
=========================

``make signoff SIGNOFF_ARGS="-j 7 --release"`` ran on a clean clone of commit
7d24dfc beside the project's lock, from 17:19. It rebuilt both layouts in 17
minutes. The release 1.0 final DEF and netlist are byte for byte those of the
build in which runs 13 and 14 were made, and so are the release 1.1 final
DEF, netlist and LEF abstract. The GDS files differ from that build's only in
the dates of their library and structure records (every other record
compared equal). The two whole sign-offs then started side by side, at seven
threads each.

At 17:41 and 17:43, a few minutes in, the kernel's out-of-memory killer ended
a synthesis process of the release 1.1 run (10.6 GB resident) and then that
run's sign-off process (9.0 GB), which stopped after its design check without
a verdict. The machine has 47 GB.

.. code-block:: text

   Out of memory: Killed process 28794 (...) total-vm:11733244kB, anon-rss:10616176kB
   Out of memory: Killed process 27329 (...) total-vm:13667828kB, anon-rss:8969496kB

At 18:31 ``signoff run signoff/brx_backlog.toml -j 7 --release`` was started
again in the same clone, beside the release 1.0 run, which was made the
kernel's first choice should memory run out again. It did at 18:35, and the
release 1.0 run's sign-off process (10.7 GB) was ended after its LVS check,
with every check up to then passed. ``make signoff`` then ran the project's
own checks of both releases, which all passed, and failed on the two runs
(5,110 s in all):

.. code-block:: text

   xcheck: PASS (after 4495 clk cycles; the run without reset fails as it must)
   SCAN SHIFT PASS 16 chains, 4210 edges
   check_route: 0 failed
   schedule check passed
   xcheck: PASS (after 4495 clk cycles; the run without reset fails as it must)
   SCAN SHIFT PASS 16 chains, 4282 edges
   ok   eco_unchanged      0 of 1024 blocks read other usage after the ECO
   check_route: 0 failed
   bench misses: PASS, 1 of 1 runs fail as listed
   make signoff: failed: signoff run brx signoff run brx_backlog

The slack, SLVT share, utilization and rotate region lines of both releases
equal those of runs 12 and 13, and
interface timing passed for both. ``make signoff`` now runs the two
sign-offs one after the other below 96 GB (commit 0fe5a68). That was not run
again in this session, so release 1.0's whole run on this commit and
``make signoff`` of both have no passing record yet.

The release 1.1 run started at 18:31 ran alone from 18:35 and ended at 20:24
with SIGNOFF PASS under the release bars, nothing open, as listed below.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 112 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 203 s
   PASS  design       14 of 14 items passed, 262 s
   PASS  coverage     3 of 3 items passed, 481 s
   PASS  frozen       8 of 8 items passed, 583 s
   PASS  grid         7 of 7 items passed, 583 s
   PASS  equiv        6 of 6 items passed, 668 s
   PASS  placement    4 of 4 items passed, 1068 s
   PASS  lvs          7 of 7 items passed, 1179 s
   PASS  gatesim      24 of 24 items passed, 1208 s
   PASS  crossings    3 of 3 items passed, 1347 s
   PASS  rtl          7 of 7 items passed, 1545 s
   PASS  mutants      2 of 2 items passed, 2312 s
   PASS  drc          3 of 3 items passed, 2617 s
   PASS  electrical   13 of 13 items passed, 3390 s
   PASS  parasitics   3 of 3 items passed, 3398 s
   PASS  slack        42 of 42 items passed, 3404 s
   PASS  corners      11 of 11 items passed, 3404 s
   PASS  exceptions   3 of 3 items passed, 5038 s
   PASS  constrained  19 of 19 items passed, 5039 s
   PASS  clocks       16 of 16 items passed, 5039 s
   PASS  sdc          21 of 21 items passed, 5040 s
   PASS  macros       15 of 15 items passed, 5281 s
   PASS  power        4 of 4 items passed, 5709 s
   PASS  ir           2 of 2 items passed, 6199 s
   PASS  routing      6 of 6 items passed, 6792 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS brx_backlog: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of run 14 (setup +8.5 ps, hold +4.1 ps, power
264.9 mW, 414 cells added and none moved or removed). Commit 7d24dfc is
release 1.1. The notes of the run are those of run 14: the DRC deck ran on
250 of the die's 1,248 windows, LVS traced metal and vias only, equivalence
rests on 20,000 random cycles at 227 of 100,394 compare points, and power and
SRAM timing are estimates.

The slack of each mode and corner at sign-off in run 15, the same as in run
14, is given below, in ps, beside the flow's timing of run 13.

=====  ======  ==============  ==========  =============  =========
Mode   Corner  Sign-off setup  Flow setup  Sign-off hold  Flow hold
=====  ======  ==============  ==========  =============  =========
func   SS      +8.5            +7.5        +8.4           +6.2
func   TT      +93.2           \-          +9.1           \-
func   FF      +128.5          +129.2      +4.1           +6.2
shift  SS      +686.4          +686.8      +8.4           +6.2
shift  TT      +690.4          \-          +9.1           \-
shift  FF      +695.5          +695.7      +4.1           +4.7
=====  ======  ==============  ==========  =============  =========

4. Run 16, make signoff of both releases
========================================

``make signoff SIGNOFF_ARGS="-j 7 --release"`` ran on a clean clone of commit
bb48a48 from 21:12, alone on the machine. That commit differs from release
commit 7d24dfc only in the Makefile, which runs the two whole sign-offs one
after the other below 96 GB, and in documents. The clone rebuilt both layouts
from synthesis in 18 minutes. The release 1.0 final DEF and netlist and the
release 1.1 final DEF, netlist and LEF abstract are byte for byte those of
the build of runs 13 to 15.

The release 1.0 run took 113 minutes (21:31 to 23:24) and the release 1.1
run 108 minutes (23:24 to 01:12), each at seven threads. Memory in use
stayed between 19 and 24 GB of the 47 GB. Both passed under the release
bars, with nothing open.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS brx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed, 568 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS brx_backlog: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks of both releases then passed in 11 minutes, and the
command ended at 01:23 with every step passed.

.. code-block:: text

   xcheck: PASS (after 4495 clk cycles; the run without reset fails as it must)
   SCAN SHIFT PASS 16 chains, 4210 edges
   check_targets: all checks passed
   check_congestion: all checks passed
   check_route: 0 failed
   schedule check passed
   xcheck: PASS (after 4495 clk cycles; the run without reset fails as it must)
   SCAN SHIFT PASS 16 chains, 4282 edges
   ok   eco_unchanged      0 of 1024 blocks read other usage after the ECO
   check_targets: all checks passed
   check_congestion: all checks passed
   check_route: 0 failed
   bench misses: PASS, 1 of 1 runs fail as listed
   make signoff: every step passed

The main figures of run 16 are given below beside those of the release runs
12 and 15.

===========  ====================  =====  =======  ======================
Release      Run                   Setup  Hold     Power
===========  ====================  =====  =======  ======================
1.0          12, release run       +5.6   +4.1     264.8 mW
1.0          16, ``make signoff``  +5.6   +4.1     264.8 mW
1.1          15, release run       +8.5   +4.1     264.9 mW
1.1          16, ``make signoff``  +8.5   +4.1     264.9 mW
===========  ====================  =====  =======  ======================

Setup is at SS and hold at FF, in ps. The release 1.1 ECO again added 414
cells and moved or removed none. Interface timing of both releases passed,
and its reports equal those of run 15 byte for byte. The notes of both runs are those of runs 12 and
15: the DRC deck ran on 250 of the die's 1,248 windows, LVS traced metal and
vias only, equivalence rests on 20,000 random cycles at 229 of 100,178
compare points (release 1.0) and 227 of 100,394 (release 1.1), and power,
IR drop and SRAM timing are estimates. Both sign-offs ran with one DRC seed
and the layouts with one placement seed.

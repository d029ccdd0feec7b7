..
   --------------------------------------------------------------------------
   README.rst  Table of layout runs of brx
   --------------------------------------------------------------------------

===========
Layout runs
===========

Each layout run of ``brx`` is listed here with the stage it reached and its
figures. Every run was made with ``make`` on the named commit, at four
threads, with the stage's own log and figures file in ``build/flow/STAGE``.
Runs that decided a setting have a record of their own in this folder.

.. image:: layout_place.png
   :width: 480
   :alt: Placement density of brx after make place

1. Figures
==========

Setup is timed at SS and hold at FF, with the derates and uncertainty of the
functional constraints. Up to placement the clocks are ideal and the wires
estimated, after the clock tree they are propagated, and from the detailed
route on the wires are extracted. The figures are those of the last stage
that the run reached. Overflow is the global router's, in track units over
all layers. DRC counts the router's violations. The M2 peak is the fullest
block of 8 x 8 gcells on M2 in the rotate region (limit 0.90), from the
global route where the run reached it. Area is the standard-cell area
without macros after placement, in um2.

The runs are given below, newest last. A dash marks a figure that the stage
does not give.

.. list-table:: Layout runs
   :header-rows: 1
   :widths: 4 10 8 9 9 9 7 6 9 8 21

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - M2 peak
     - Record
   * - 1
     - fc27a14
     - place
     - -332.6
     - -36.1
     - \-
     - \-
     - \-
     - 19,970
     - 0.924
     - starting point
   * - 2
     - 3b35a91
     - place
     - -168.1
     - -38.4
     - \-
     - \-
     - \-
     - 19,987
     - 0.892
     - ``place_strip.rst``
   * - 3
     - 7162300 less pins and fillers, RTL of fc27a14
     - ECO
     - -73.6
     - -38.3
     - +4.4
     - 0
     - 130
     - \-
     - 0.884
     - ``route_first.rst``
   * - 4
     - the same, pins one pitch in
     - route
     - -36.5
     - -6.5
     - +3.7
     - 0
     - 65
     - \-
     - 0.905
     - ``route_first.rst``
   * - 5
     - 7162300, RTL of fc27a14
     - groute, route stopped
     - -105.4
     - -61.9
     - +6.1
     - 0
     - 170,501
     - \-
     - 0.853
     - ``groute_lift.rst``
   * - 6
     - b4a7ac2, RTL of a609edf
     - final
     - -146.8
     - -32.5
     - +2.3
     - 0
     - 0
     - 20,207
     - 0.896
     - ``signoff_full.rst``
   * - 7
     - 7b388f6, RTL of f3c8f06
     - final
     - -106.4
     - -0.2
     - +2.4
     - 0
     - 0
     - 20,459
     - 0.854
     - section 3
   * - 8
     - d506539, frozen RTL
     - final
     - +0.6
     - 0.0
     - +2.2
     - 0
     - 0
     - 20,395
     - 0.807
     - ``frozen_rtl.rst``
   * - 9
     - df3e0f4, frozen RTL
     - final
     - +0.5
     - 0.0
     - +4.0
     - 0
     - 0
     - 20,495
     - 0.806
     - ``place_repair.rst``
   * - 10
     - 1d733a4, frozen RTL
     - final
     - +6.5
     - 0.0
     - +4.0
     - 0
     - 0
     - 20,495
     - 0.806
     - ``signoff_final.rst``
   * - 11
     - a45a6b4, frozen RTL
     - final
     - +6.5
     - 0.0
     - +4.0
     - 0
     - 0
     - 20,495
     - 0.806
     - ``release.rst``, ``correlation.rst``
   * - 12
     - 467d9dd, frozen RTL
     - final
     - +6.7
     - 0.0
     - +6.2
     - 0
     - 0
     - 20,495
     - 0.806
     - ``correlation.rst``, ``release.rst``
   * - 13
     - 5814557, release 1.1 ECO on run 12
     - final
     - +7.5
     - 0.0
     - +6.2
     - \-
     - 0
     - 22,350
     - 0.806
     - ``eco_backlog.rst``
   * - 17
     - c091c46, release 2.0 RTL, flow not yet committed
     - final
     - -17.2
     - -1.0
     - +6.1
     - \-
     - 0
     - 20,781
     - \-
     - ``release_2_0.rst``
   * - 18
     - c091c46, SRAM gate stage of 70 ps
     - final
     - -18.4
     - -0.4
     - +6.1
     - \-
     - 0
     - \-
     - \-
     - ``release_2_0.rst``
   * - 19
     - c091c46, packer region at the east end
     - final
     - -42.4
     - -5.3
     - +6.2
     - 0
     - 0
     - \-
     - 0.879
     - ``release_2_0.rst``
   * - 20
     - 58c8250, packer region beside the output buffer
     - route, stopped
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - 0.925
     - ``release_2_0.rst``
   * - 21
     - ac4eb40, spares out of the rotate region
     - final
     - +6.8
     - 0.0
     - +6.1
     - 0
     - 0
     - 20,671
     - 0.942
     - ``release_2_0.rst``
   * - 22
     - 6dc9288, density cap over the rotators' lowest rows
     - final
     - +6.1
     - 0.0
     - +6.1
     - 0
     - 0
     - 20,650
     - 0.829
     - ``release_2_0.rst``
   * - 23
     - 29b997e, pins at release 1.1's places
     - final
     - +5.8
     - 0.0
     - +6.1
     - 0
     - 0
     - 20,676
     - 0.867
     - ``release_2_0.rst``
   * - 24
     - d0220ad with the port nets kept from repair (``flow/repair.tcl`` of a6faecf)
     - final
     - +6.0
     - 0.0
     - +5.3
     - 0
     - 0
     - 20,676
     - 0.850
     - ``release_2_0.rst``
   * - 25
     - d0220ad with the flow of a6faecf (port nets kept, spare grid of 16.5 um)
     - final
     - +6.2
     - 0.0
     - +6.1
     - 0
     - 0
     - 20,703
     - 0.809
     - ``release_2_0.rst``
   * - 26
     - a6faecf, clean checkout, a release run, stopped in its sign-off
     - final
     - +6.2
     - 0.0
     - +6.1
     - 0
     - 0
     - 20,703
     - 0.809
     - ``release_2_0.rst``
   * - 27
     - 387539f with the scan_en tree repair of bfc12bf (margin 15%)
     - final
     - +7.6
     - 0.0
     - +6.1
     - 0
     - 0
     - 20,703
     - 0.797
     - ``release_2_0.rst``
   * - 28
     - as run 27 with a margin of 25%
     - final
     - +5.9
     - 0.0
     - +6.2
     - 0
     - 0
     - 20,703
     - 0.807
     - ``release_2_0.rst``
   * - 29
     - bfc12bf, clean checkout, the release run of release 2.0, equal to run 27
     - final
     - +7.6
     - 0.0
     - +6.1
     - 0
     - 0
     - 20,703
     - 0.797
     - ``release_2_0.rst``
   * - 30
     - working tree of 445dba9, ECO of release 2.1 on run 29: patch with one 250 ps bound
     - eco
     - -80.4
     - -0.08
     - +6.1
     - 0
     - 0
     - 20,703
     - \-
     - ``release_2_1.rst``
   * - 31
     - as 30, input arrivals in the patch constraints, state LOAD from the loader's buffered net
     - eco
     - -132.0
     - -0.13
     - +5.3
     - 0
     - 0
     - 20,703
     - \-
     - ``release_2_1.rst``
   * - 32
     - as 31, state LOAD formed from the state flops
     - eco
     - -50.5
     - -0.05
     - +6.1
     - 0
     - 0
     - 20,703
     - \-
     - ``release_2_1.rst``
   * - 33
     - as 32, late-input gates placed first
     - eco
     - +7.6
     - 0.0
     - -1.5
     - 0
     - 0
     - 20,703
     - \-
     - ``release_2_1.rst``
   * - 34
     - as 33, hold repair by spare buffers
     - eco
     - +7.6
     - 0.0
     - +6.1
     - 0
     - 0
     - 20,703
     - \-
     - ``release_2_1.rst``
   * - 35
     - 445dba9, ``make eco-final``, release 2.1 (45620ba builds the same DEF)
     - eco final
     - +7.6
     - 0.0
     - +6.1
     - 0
     - 0
     - 20,703
     - \-
     - ``release_2_1.rst``
   * - 36
     - 2be8495, whole sign-off of run 35 with the release bars (SIGNOFF PASS)
     - eco final
     - +7.6
     - 0.0
     - +6.1
     - 0
     - 0
     - 20,703
     - \-
     - ``release_2_1.rst``
   * - 37
     - 91f7a9c, ``make signoff`` on a clean checkout, stopped in sign-off of release 2.0: its rtl check ran out of memory beside a CI run
     - final
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release_2_1.rst``
   * - 38
     - as 35, changed nets kept to M2 to M4
     - eco
     - +7.6
     - 0.0
     - +6.1
     - 0
     - 0
     - 20,703
     - \-
     - ``release_2_1.rst``
   * - 39
     - as 38, other nets dont_touch
     - eco
     - +7.6
     - 0.0
     - +6.1
     - 0
     - 0
     - 20,703
     - \-
     - ``release_2_1.rst``
   * - 40
     - as 38, changed nets routed first
     - eco
     - +7.6
     - 0.0
     - +6.1
     - 0
     - 0
     - 20,703
     - \-
     - ``release_2_1.rst``
   * - 41
     - a2a46e5, ``make signoff`` on a clean checkout, releases 2.0 and 2.1 (SIGNOFF PASS, both)
     - eco final
     - +7.6
     - 0.0
     - +6.1
     - 0
     - 0
     - 20,703
     - \-
     - ``release_2_1.rst``
   * - 42
     - defe291 with the scripts of 0d7c668, release 2.1's RTL, shift repair under the shift constraints alone
     - final
     - +6.4
     - 0.0
     - +6.1
     - 0
     - 0
     - 20,833
     - 0.820 (M4 0.906, fails)
     - ``release_3_0.rst``
   * - 43
     - RTL of b26db20, the repairs of release 3.0
     - final
     - +5.6
     - 0.0
     - +6.1
     - 0
     - 0
     - 20,967
     - 0.900
     - ``release_3_0.rst``
   * - 44
     - as 43, ``signoff run --record`` of size, placement, routing, power, slack and timing checks (8 passed)
     - sign-off
     - +11.8
     - 0.0
     - +5.3
     - \-
     - 0
     - 20,967
     - \-
     - ``release_3_0.rst``
   * - 45
     - 45cae0b, ``make signoff`` on a clean checkout, release 3.0 (SIGNOFF PASS, 29 checks)
     - final
     - +5.6
     - 0.0
     - +6.1
     - 0
     - 0
     - 20,967
     - 0.900
     - ``release_3_0.rst``
   * - 46
     - 45cae0b, the project's own checks on run 45's layout (all passed)
     - final
     - +5.6
     - 0.0
     - +6.1
     - 0
     - 0
     - 20,967
     - 0.900
     - ``release_3_0.rst``
   * - 47
     - working tree on 855c03e, a first backlog rule (a whole codeword waiting), dropped
     - final
     - +5.4
     - 0.0
     - +6.2
     - 0
     - 0
     - 21,104
     - 0.858
     - ``release_3_1.rst``
   * - 48
     - b276cdb, the repairs of release 3.1
     - final
     - -65.7
     - -2,790.0
     - +6.2
     - 0
     - 0
     - 21,136
     - 0.808
     - ``release_3_1.rst``
   * - 49
     - ECO stage trials on run 48's routed database, up to 531238f (shift hold at FF -0.3, then +3.5; interface check failed)
     - final
     - +5.4
     - 0.0
     - +6.8
     - 0
     - 0
     - 21,136
     - 0.808
     - ``release_3_1.rst``
   * - 50
     - 1e9ce9a, ECO budgets read after extraction, release 3.1
     - final
     - +5.4
     - 0.0
     - +0.6
     - 0
     - 0
     - 21,136
     - 0.808
     - ``release_3_1.rst``
   * - 51
     - 1e9ce9a, ``make signoff`` release 3.1 (SIGNOFF FAIL on the power goal alone, 230.28 mW; 28 checks passed)
     - sign-off
     - +14.7
     - 0.0
     - +4.9
     - \-
     - 0
     - 21,136
     - \-
     - ``release_3_1.rst``
   * - 52
     - 1e9ce9a, the project's own checks on run 50's layout (all passed)
     - final
     - +5.4
     - 0.0
     - +0.6
     - 0
     - 0
     - 21,136
     - 0.808
     - ``release_3_1.rst``
   * - 53
     - working tree on c010df6, ECO power recovery alone (setup -0.3 ps at SS, a shift-round hold buffer on a late path)
     - final
     - -0.3
     - 0.0
     - +5.5
     - 0
     - 0
     - 21,136
     - 0.808
     - ``release_3_1.rst``
   * - 54
     - 345c59c, ECO power recovery, shift hold round without register-to-D paths, release 3.1
     - final
     - +5.7
     - 0.0
     - +5.5
     - 0
     - 0
     - 21,136
     - 0.808
     - ``release_3_1.rst``
   * - 55
     - 345c59c, ``make signoff`` (every check and the power goal passed at 226.91 mW; SIGNOFF FAIL on the pending row alone)
     - sign-off
     - +13.8
     - 0.0
     - +5.7
     - \-
     - 0
     - 21,136
     - \-
     - ``release_3_1.rst``
   * - 56
     - c403c6c, ``signoff run --release`` on run 54's layout (stopped before it ended)
     - sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - 21,136
     - \-
     - ``release_3_1.rst``
   * - 57
     - 5f8598c, ``signoff run --release`` on run 54's layout, SIGNOFF PASS, release 3.1
     - sign-off
     - +13.8
     - 0.0
     - +5.7
     - \-
     - 0
     - 21,136
     - \-
     - ``release_3_1.rst``
   * - 58
     - 5f8598c, the own checks of ``make signoff`` on run 57's clone, all passed
     - checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - 21,136
     - 0.808
     - ``release_3_1.rst``
   * - 59
     - 386189b, ``make signoff`` on a clean checkout, release 3.1 (SIGNOFF PASS, 29 checks, every own check passed)
     - final
     - +5.7
     - 0.0
     - +5.5
     - 0
     - 0
     - 21,136
     - 0.808
     - ``release_3_1.rst``

2. Records
==========

The records are listed below. ``signoff.csv`` holds the main figures of
release 2.0 (run 27, equal to the release run 29) and of release 2.1 (run
36a on run 35), written by ``signoff run --record --only`` with the checks
that give them, and not edited by hand.
Its ``brx_backlog`` rows are those of release 1.1's ECO configuration (run
16), which main no longer holds.

======================  =======================================================
Record                  Decision
======================  =======================================================
place_strip.rst         Density cap of 60% under the posterior band's keep-out
route_first.rst         First pass to GDS: delay cells for hold, port buffers,
                        LLR pins off the notch edge, SLVT fillers
groute_lift.rst         Long wires of the rotate region on M6 and M7
checks.rst              Project checks and the bad inputs that they fail on
signoff_full.rst        Whole sign-off of run 6, its failing checks and causes
frozen_rtl.rst          Run 8 on the frozen RTL: packer gates split and the
                        controls on enables, and its whole sign-off
place_repair.rst        Setup repair at placement, run 9
signoff_final.rst       Whole sign-off of runs 9 and 10, setup margin of the
                        ECO stage
correlation.rst         Flow timing against sign-off timing, hold margin of the
                        ECO stage, run 12
interface_timing.rst    Liberty views against port budgets and flat timing,
                        clock insertion, run 11
release.rst             Whole sign-off of run 11 and the release run 12,
                        throughput, power and IR drop
eco_backlog.rst         Release 1.1 backlog ECO on run 12, run 13
release_1_1.rst         Whole sign-off of release 1.1 on run 13, the bench's
                        backlog tail, the full-rate listed miss, ``make
                        signoff`` of both releases (run 16)
release_2_0.rst         Release 2.0: power before and after, mac_ready and
                        the packer region, rotate region congestion, runs 17
                        to 29, the whole sign-off of run 22, the port
                        buffers, the spare grid, the scan_en tree's slew and
                        the release run 29
release_2_1.rst         Release 2.1 overrun ECO in spare cells: runs 30 to 35,
                        spares used, layers changed (runs 38 to 40), timing,
                        power, sign-off (run 36) and ``make signoff`` of both
                        releases on a clean checkout (runs 37 and 41)
release_3_0.rst         Release 3.0: the repairs in simulation and in the
                        bench, the shift-mode gate and repair (run 42), the
                        new layout (run 43), its recorded sign-off (run 44)
                        and ``make signoff`` on a clean checkout (run 45)
release_3_1.rst         Release 3.1: the bench checks of the two repairs, the
                        late paths of run 48 and the ECO stage that mends
                        them (runs 47 to 50), ``make signoff`` of that layout
                        (run 51), the power recovery of the ECO stage (runs
                        53 and 54), the sign-off of its layout (runs 55
                        to 58) and ``make signoff`` on a clean checkout
                        (run 59)
======================  =======================================================

3. Latest run
=============

Run 59 is ``make signoff SIGNOFF_ARGS="-j 8 --release"`` on a clean clone
of commit 386189b, release 3.1, with an empty build folder. It rebuilt run
54's layout, gave SIGNOFF PASS with the release bars, the power goal among
them at 226.91 mW, and passed every own check, so release 3.1 is signed off
(*Release 3.1 repairs and new layout*, section 7). Run 54 is the layout:
setup +5.7 ps at SS and hold +5.5 ps at FF in the flow, 0 router
violations, and the rotate region's M2 peak at 0.808 against the limit of
0.90.

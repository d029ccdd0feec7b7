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

2. Records
==========

The records are listed below. ``signoff.csv`` holds the main figures of
the last whole sign-off run with ``--record`` (runs 10 and 11 gave the same
figures), written by ``signoff run --record``
and not edited by hand.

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
======================  =======================================================

3. Latest run
=============

Run 12 is ``make final`` on commit 467d9dd, whose RTL is the frozen one of
d506539. Every stage up to the detailed route equals run 11's (and run 10's),
since only the ECO stage's hold margin changed (6 ps in place of 2 ps). The
figures of its stages are given below (setup at SS, hold at FF, from each
stage's figures file).

==============  ========  ========  =========  ==============================
Stage           WNS (ps)  TNS (ns)  Hold (ps)  Other
==============  ========  ========  =========  ==============================
place           +4.1      0.0       \-         ideal clocks, SLVT 7.0%
detailed route  -19.5     -0.3      -2.3       0 violations
ECO             +6.7      0.0       +6.2       102 cells added, shift hold
                                               -85.8 to +6.2 ps
final           +6.7      0.0       +6.2       GDS and views written
==============  ========  ========  =========  ==============================

The final stage reads each mode at both corners (``flow/report_modes.tcl``):
func hold +6.4 ps at SS and +6.2 ps at FF, shift hold +6.4 ps at SS and
+4.7 ps at FF. After the global route the rotate region peaks at 0.806 (M2),
0.613 (M3), 0.875 (M4) and 0.643 (M5), as in runs 10 and 11
(``congestion_rotate.png``).

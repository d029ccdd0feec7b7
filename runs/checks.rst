..
   --------------------------------------------------------------------------
   checks.rst  Project checks seen failing on bad inputs
   --------------------------------------------------------------------------

=====================
Checks of the project
=====================

1. Checks
=========

The targets that sign-off does not measure are held by the project's own
checks, given below. Each prints one line a check and exits 1 if any fails,
or if its input is missing or does not parse.

==========================  ===================================  ===========================
Target                      Check                                Command
==========================  ===================================  ===========================
SLVT share, at most 25%     ``flow/check_targets.tcl``           ``make check-targets``
of the cells
Utilization over the        ``flow/check_targets.tcl``, and      ``make check-targets``,
notched core, at most 0.66  ``flow/check_floorplan.tcl``         ``make check-floorplan``
Rotate region peak usage    ``flow/check_congestion.py``         ``make check-congestion``
on M2 to M5, at most 0.90
Placed setup WNS at SS, no  ``flow/check_floorplan.tcl``         ``make check-floorplan``
worse than -35 ps
==========================  ===================================  ===========================

The SLVT share counts every standard cell but taps and fillers. The
utilization counts cells, taps and macros over the core polygon, with fillers
as free room. ``make check-targets`` reads the DEF of the placement, or of the
stage named by ``CHECK_STAGE`` (``make check-targets CHECK_STAGE=final``).
The congestion check reads the map of the global-route stage.

2. Bad inputs
=============

Each check was run once on a damaged copy of the placement of commit 3b35a91
(build/flow/bad). The copies and the results are given below.

=================================================  ========================================
Bad input                                          Result
=================================================  ========================================
DEF with every LVT cell renamed to its SLVT twin   ``FAIL slvt_share  107650 of 107650
                                                   cells, 1.0000 (at most 0.25)``, exit 1
DEF with the die cut to 400 x 160 um               ``FAIL utilization  1.3299 of 43098.0
                                                   um2 (at most 0.66)``, exit 1
DEF that does not exist                            read error, exit 1
Map with one M2 block raised to 0.935              ``FAIL rotate_peak_M2  0.935 at (259.9,
                                                   132.2) um (at most 0.90)``, exit 1
Map cut off in a line                              ``FAIL congestion_map  line 962 does not
                                                   parse``, exit 1
Map with a coordinate that is not a number         ``FAIL congestion_map  line 4 does not
                                                   parse``, exit 1
Map that does not exist                            ``FAIL congestion_map  No such file``,
                                                   exit 1
=================================================  ========================================

The placed WNS item reads ``setup_wns_ps`` from the figures that the
placement stage writes beside its DEF. It was run on a copy of the
placement folder of the branch that added it (build/flow/place of run 9),
once with the figure set to -116.8 and once with the line removed. The
results are given below.

=================================================  ========================================
Bad input                                          Result
=================================================  ========================================
Placement figures with WNS -116.8 ps               ``FAIL placed_wns  -116.8 ps at SS (at
                                                   least -35.0)``, exit 1
Placement figures without the WNS line             ``FAIL placed_wns  no setup_wns_ps in
                                                   .../place.txt``, exit 1
=================================================  ========================================

On the undamaged placement every check passed: SLVT share 0.1140 (12,271 of
107,650 cells), utilization 0.5974, and rotate peaks of 0.892 (M2), 0.535
(M3), 0.859 (M4) and 0.544 (M5).

Release 2.0 adds the spare-cell items of ``make check-floorplan`` and lets
``make check-congestion`` take a miss that the pending list holds as
``rotate_congestion``. Both were run on the layout of run 21 and on bad
inputs made from it, as below.

=================================================  ========================================
Input                                              Result
=================================================  ========================================
Placed DEF of run 21                               ``ok  spare_cells  78 groups, 858
                                                   cells``, ``ok  spare_share  0.77% of
                                                   111265 placed cells``, exit 0
Same DEF with spare_5_3_NOR2x1 removed and         ``FAIL spare_cells  78 groups, 857
spare_6_1_NAND2x1 left PLACED                      cells {spare_6_1_NAND2x1 PLACED}
                                                   {group 5 holds ...}``, exit 1
Map of run 21 without a pending list               ``FAIL rotate_peak_M2  0.942``, ``FAIL
                                                   rotate_peak_M4  0.906``, exit 1
Map of run 21 with signoff/pending                 ``pend rotate_peak_M2 ... listed as
                                                   rotate_congestion``, exit 0
Map of run 21 with a pending list that does not    ``FAIL pending_list  No such file``,
exist                                              exit 1
=================================================  ========================================

The ``pin_places`` item holds every pin to the shape that
``flow/pin_places.tcl`` gives it. On the placed DEF of run 23 it passed
(``372 pins of release 1.1, 0 moved``). A copy with the irq pin moved by
0.96 um along the north edge gave ``FAIL pin_places  372 pins of release
1.1, 1 moved irq``, exit 1.

The tie and open-output items of ``spare_cells`` were not seen to fail on a
bad input.

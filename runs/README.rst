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
estimated. Overflow is the global router's, in track units over all layers.
The rotate peak is the fullest block of 8 x 8 gcells on M2 in the rotate
region (limit 0.90). Area is the standard-cell area without macros, in um2.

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

2. Records
==========

The records are listed below.

==================  =======================================================
Record              Decision
==================  =======================================================
place_strip.rst     Density cap of 60% under the posterior band's keep-out
route_first.rst     First pass to GDS: delay cells for hold, port buffers,
                    LLR pins off the notch edge, SLVT fillers
groute_lift.rst     Long wires of the rotate region on M6 and M7
checks.rst          Project checks and the bad inputs that they fail on
==================  =======================================================

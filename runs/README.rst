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
signoff_full.rst    Whole sign-off of run 6, its failing checks and causes
frozen_rtl.rst      Run 8 on the frozen RTL: packer gates split and the
                    controls on enables, and its whole sign-off
==================  =======================================================

3. Latest run
=============

Run 7 is ``make final`` on commit 7b388f6, whose RTL is that of f3c8f06. It
took 10 min 4 s at four threads from synthesis to the GDS. The figures of
its stages are given below (setup at SS, hold at FF).

==============  ========  ========  =========  ==============================
Stage           WNS (ps)  TNS (ns)  Hold (ps)  Other
==============  ========  ========  =========  ==============================
place           -57.7     -0.5      \-         M2 peak 0.864, ideal clocks
clock tree      -252.9    \-        -40.3      see below
repair          -180.7    -2.6      +5.1       14,173 delay cells
global route    -155.9    -0.3      +5.8       overflow 0, 3,173 nets lifted
detailed route  -106.4    -0.8      -5.9       0 violations
ECO             -105.8    -0.2      +2.4       shift hold -72.4 to +2.5 ps
final           -106.4    -0.2      +2.4       GDS and views written
==============  ========  ========  =========  ==============================

The core tree reaches its registers at 460 ps on average at SS, spread over
77 ps (55 ps at FF). Registers behind clock gates arrive at 459 ps and free
ones at 464 ps. The AXI tree is matched to 460 ps with a spread of 1 ps.
Every SRAM is clocked 46 to 55 ps ahead of the mean launch of its input
registers. After the global route the rotate region peaks at 0.854 (M2),
0.633 (M3), 0.869 (M4) and 0.693 (M5). On the final DEF the SLVT share is
0.1187 and the utilization 0.6199 (``make check-targets CHECK_STAGE=final``).

The only setup misses left are the two paths from ``mac_ready`` to the enables
of the packer's clock gates ``u_gate_skid`` and ``u_gate_output``. A clock
gate is clocked about 270 ps before the registers that it feeds, so an input
with a budget of 355 ps cannot reach its enable in time. That is mended in the
RTL, by a register between the port and the gate, not in the layout.

``signoff run signoff/brx.toml -j 4 --only drc,slack --out
build/signoff/run7_drc_slack`` on run 7 failed slack on one item only, with
41 of 42 passed:

.. code-block:: text

   fail setup/func/SS: -0.10983 ns (at least 0), mac_ready to
   u_output_packer.u_gate_skid.u_cell/ENA; 2 of 68233 endpoints miss, by
   0.2161 ns in all

Hold in shift mode, which failed in run 6, and setup at TT now pass. The drc
check passed (3 of 3 items), with no V6.S.1-2-3 marker in the 250 windows
that the deck drew, against 18,180 in run 6. The run took 50 min at four
cores.

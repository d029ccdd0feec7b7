..
   --------------------------------------------------------------------------
   place_strip.rst  Density cap under the posterior band
   --------------------------------------------------------------------------

=====================================
Rotate strip under the posterior band
=====================================

1. Cause
========

At commit fc27a14, ``make place`` left the rotate region's M2 at a peak
usage of 0.924, over the limit of 0.90. The map (``congestion_map.csv``)
puts the fullest blocks in the top rows of the region, at y = 132 to 137 um
and x = 246 to 282 um, right under bank O0 and east of the channel of the
first posterior pair. The cells there are mostly the repeaters that
timing-driven placement put on the read data on its way from the channel to
the rotators (about 400 of 790 cells in an 18 x 13 um box), at a cell density
of only 40%. The usage therefore comes from the wires of these chains and
their pins, not from crowded rows.

2. Trials
=========

Each trial changed one thing in ``flow/place.tcl`` of fc27a14 and ran on
the same floorplan with seed 1. Placement on this netlist is repeatable for
one seed, but a small change moves the worst path by up to 50 ps, so the
setup figures below show the spread rather than a gain. The trials are
given below.

=======================================================  ========  ======  ======
Change                                                   WNS (ps)  M2      M4
=======================================================  ========  ======  ======
none (run 1)                                             -332.6    0.924   0.862
routability-driven timing placement                      -332.6    0.924   0.862
one site of padding right of each rotator cell           -123.9    0.931   0.868
one site of padding right of every cell                  -144.9    0.934   0.866
target density 0.65 instead of 0.70                      -143.8    0.917   0.865
cap of 60%, 19.44 um under the keep-out, x 224 to 370    -140.5    0.848   0.849
the same cap over the whole band, x 191 to 451           -158.2    0.908   0.878
the same cap from bank E0 to bank E2 (adopted, run 2)    -168.1    0.892   0.859
=======================================================  ========  ======  ======

The routability mode did not act, because the die as a whole is far from
its routing target. Padding spreads the rotators but stretches the same wires
further. The cap acts on the place where the chains start. Over the whole
band it also pushed the front end and the east end toward the middle.

3. Fix
======

``flow/place.tcl`` puts a blockage with a density cap of 60% over 36 rows
(19.44 um) under the band's keep-out, from the east edge of bank E0 to the
west edge of bank E2, for both global placements. It is removed before
legalization, because the taps under a capped blockage fail
``check_placement``.

4. Open
=======

The peak of run 2 is 0.892, within 1% of the limit, and the cap was not
checked over several seeds. The limit binds at global route after the clock
tree and repair, whose figures are in the run table.

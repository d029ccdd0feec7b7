..
   --------------------------------------------------------------------------
   place_repair.rst  Setup repair at placement, run 9
   --------------------------------------------------------------------------

===============================
Setup repair at placement
===============================

1. Cause
========

The placement of run 8 (frozen RTL d506539) gave a setup WNS of -116.8 ps
at SS with ideal clocks, against the limit of -35 ps. Its worst paths all
start at mac_ready and end on the output packer's control flops. The worst
one is given below (``build/flow/place/paths.txt``).

.. code-block:: text

   355.0  355.0 v input external delay
    17.1  372.1 v mac_ready (in)
    ...
    37.2  489.9 v _111584_/Y (OR3x2_ASAP7_75t_SL)
    13.7  514.9 v rebuffer9442/Y (INVx5_ASAP7_75t_SL)
   205.2  720.1 ^ rebuffer20751/Y (INVx1_ASAP7_75t_L)     slew 230.0, 15.7 fF
    54.2  774.3 ^ _159832_/Y (AO32x1_ASAP7_75t_SL)
  -116.8   slack (VIOLATED)  u_output_packer.skid_status[9]

An LVT INVx1 drives 15.7 fF and takes 205 ps of the path. The stage ran
only repair_design after global placement, which fixes slew and load but
does not size for timing, so such drivers stayed until the repair after the
clock tree. The next paths, at -73 ps and less, are the same fan-out with
better drivers, and the first path that is not on mac_ready is a lane path
at -57 ps. The miss was therefore one of cell sizes, not of logic depth.

2. Fix
======

``flow/place.tcl`` runs ``repair_timing -setup -setup_margin 0`` on the
estimated wires after repair_design and before legalization. The stock
flow also repairs setup before the tree, at the floorplan. On the same
placed database the command took 19 s at four threads. ``make
check-floorplan`` now fails if the placed WNS is below -35 ps.

3. Figures
==========

Run 9 is the flow of commit df3e0f4 on the frozen RTL, from a clean clone
at four threads. Its figures against run 8 are given below (setup at SS,
hold at FF, final figures from the final stage's analysis with extracted
parasitics).

===============================  ============  ============
Figure                           Run 8         Run 9
===============================  ============  ============
Placed setup WNS                 -116.8 ps     +4.1 ps
Placed setup TNS                 -2.74 ns      0.0 ns
Placed instances                 120,585       119,493
Placed SLVT share                \-            7.0%
Final setup WNS                  +0.6 ps       +0.5 ps
Final hold WNS at SS             +3.4 ps       +2.3 ps
Final hold WNS at FF             +2.2 ps       +4.0 ps
Router violations                0             0
Rotate peak M2, M3, M4, M5       0.807, 0.599, 0.806, 0.613,
                                 0.884, 0.637  0.875, 0.643
Final SLVT share                 10.6%         10.2%
Final utilization                0.619         0.619
===============================  ============  ============

The final layout ends at much the same slack, because the repair after the
tree mended the same paths in run 8. The placed figure now reflects the
logic depth of the RTL, and the lane paths that ended near -57 ps meet at
placement too.

4. Open
=======

The whole sign-off on run 9 is recorded in ``signoff_final.rst``. The
placement was run with one seed only.

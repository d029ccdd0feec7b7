..
   --------------------------------------------------------------------------
   groute_lift.rst  Long rotator wires on M6 and M7
   --------------------------------------------------------------------------

==================================
Long rotator wires off M2 and M3
==================================

1. Cause
========

With the density cap under the posterior band, the rotate region's M2 peak
after the global route still moved between 0.884 and 0.905 from one
placement to the next. Placement trials changed it little. Measured after
placement, where the cap alone gave a peak of 0.890 and a mean of 0.546, a
cap of 60% over all 90 rows of the rotators (48.6 um) lowered the mean to
0.492 but left the peak at 0.875, and a cap of 50% over the 36 rows under the
keep-out gave 0.882. The peak therefore comes from wires that cross the
region, not from its cells. The rotators' wrap-around wires and the
posterior read data run east and west over it, and only M2 and M4 carry that
direction below M6. M6 and M7 were nearly empty over the band.

2. Global route
===============

Before the global route, ``flow/global_route.tcl`` gives every signal net
that has a pin in the rotate region and spans 20 um or more in x a range of
layers (``set_net_routing``), which section 8.2 of the specification plans
for the upper shift levels. The placement report does the same for its
estimate. The first range tried was M6 to M7. On the repaired database of
the run before, 2,946 nets were lifted, and the global route with and
without the lift is given below (setup at SS, hold at FF).

=====================  ==========  ==========
Figure                 Without     M6 to M7
=====================  ==========  ==========
rotate peak, M2        0.905       0.841
rotate peak, M3        0.542       0.558
rotate peak, M4        0.891       0.801
rotate peak, M5        0.513       0.546
rotate mean, M2        0.557       0.497
overflow               0           0
setup WNS (ps)         -47.8       -43.8
setup TNS (ns)         -12.2       -10.7
hold WNS (ps)          +5.8        +6.6
=====================  ==========  ==========

3. Detailed route
=================

The detailed route did not follow. With the nets held to M6 and M7 it still
had 170,501 violations after eight iterations, 112,100 of them shorts on M6
and 18,314 cut spacing faults on V6, although the global route had no
overflow. The trials below ran on the repaired database of commit 7162300,
each through the global and the detailed route.

=======================  ======  =====  =====  ========  ========  =============
Lift                     Nets    M2     M4     WNS (ps)  TNS (ns)  Violations
=======================  ======  =====  =====  ========  ========  =============
M6 to M7, 20 um or more  2,899   0.853  0.802  -105.4    -61.9     170,501, cut
M6 to M7, 40 um or more  1,295   0.879  0.813  -96.6     -51.5     115,074, cut
M4 to M7, 20 um or more  2,899   0.866  0.864  -114.3    -62.5     0
=======================  ======  =====  =====  ========  ========  =============

The M2 and M4 peaks and the slacks are those of the global route. The route
of the last trial closed with no violation, and its extracted setup WNS was
-88.9 ps (TNS -29.5 ns). The lift therefore keeps the nets to M4 to M7,
which takes them off M2 and M3 and leaves the router M4 for the way into the
upper layers.

4. Open
=======

The span of 20 um was the first value tried. The cause of the M6 shorts was
not found.

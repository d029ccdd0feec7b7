..
   --------------------------------------------------------------------------
   groute_lift.rst  Long rotator wires on M6 and M7
   --------------------------------------------------------------------------

===============================
Long rotator wires on M6 and M7
===============================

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

2. Fix
======

Before the global route, ``flow/global_route.tcl`` gives every signal net
that has a pin in the rotate region and spans 20 um or more in x the layers
M6 to M7 (``set_net_routing``), which section 8.2 of the specification plans
for the upper shift levels. On the repaired database of the run before, 2,946
nets were lifted. The global route of that database with and without the
lift is given below (setup at SS, hold at FF).

=====================  ==========  ==========
Figure                 Without     With lift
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

The lifted nets are also faster, since M6 and M7 have less resistance.

3. Open
=======

Detailed routing with the lift was first run in the run that follows in the
table. The span of 20 um was the first value tried and was not varied.

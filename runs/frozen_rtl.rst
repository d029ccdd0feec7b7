..
   --------------------------------------------------------------------------
   frozen_rtl.rst  Run 8 on the frozen RTL and its whole sign-off
   --------------------------------------------------------------------------

==========================
Run 8 on the frozen RTL
==========================

1. Cause and fix
================

In run 7 the only setup misses were two paths from mac_ready into the enables
of the packer's clock gates. The tree reached those gates about 270 ps ahead of
the mean clock, so the gating check left less than the input budget of 355 ps
for the wire from the east pin. A first change split each gate by 16-bit slice
of mac_data. The routed run of that change (commit 06547e9 with the aligner
of 05ff529, flow of d1dad7f) still missed by 60.3 ps and 33.8 ps on the two
control gates, which the tree reached 230 ps early. Commit d506539 loads the
37 control flops through enables instead, and the slice gates hold the data.

2. Figures
==========

``make final`` ran on a clean clone of the frozen RTL (d506539, flow of
d1dad7f) at four threads in 738 s. The figures before and after are given
below (setup at SS, hold at FF, from the final stage's analysis with extracted
parasitics).

=========================  ============  ============
Figure                     Run 7         Run 8
=========================  ============  ============
Setup WNS at SS            -106.4 ps     +0.6 ps
Setup TNS at SS            -0.2 ns       0.0 ns
Hold WNS at FF             +2.4 ps       +2.2 ps
Router violations          0             0
Global-route overflow      0             0
Rotate M2 peak             0.854         0.807
Synthesized cells          \-            97,230
=========================  ============  ============

The placement of run 8 gives WNS -116.8 ps with ideal clocks, on mac_ready
into the 37 control flops before repair buffers the fan-out. This missed the
placement limit of -35 ps. Run 9 mends it by a setup repair at placement
(``place_repair.rst``).

3. Whole sign-off
=================

``signoff run signoff/brx.toml -j 8 --record --out build/signoff/full`` ran
on the layout of run 8 in the same clone. Its results are given below.

The run had not ended when this record was written, after 60 minutes. The
checks that had reported by then all passed, as given below. The checks of
the IR drop, clocks, macros, routing, constraints, levels, goals and record
had not reported, so no verdict is claimed here.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  power        4 of 4 items passed

Paths that touch the SRAMs, and the power and IR drop of the SRAMs, rest on
typical-only or stated models and are estimates. The pending row of the
record check (no ``runs/signoff.csv``) stays until a whole run with
``--record`` ends and its file is committed.

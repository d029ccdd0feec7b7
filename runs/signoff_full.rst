..
   --------------------------------------------------------------------------
   signoff_full.rst  Whole sign-off of run 6
   --------------------------------------------------------------------------

=========================
Whole sign-off of run 6
=========================

1. Run
======

``signoff run signoff/brx.toml -j 4 --out build/signoff/full`` ran once on
the layout of run 6 (flow of commit b4a7ac2, RTL of a609edf), from 13:38 to
15:21. It took 103 min at four cores, about five times the 20 min that a
run at 90,000 cells takes with all cores. The machine had 19 to 21 GB in use
at the two times it was looked at, and no step ran out of memory. The verdict was the following.

.. code-block:: text

   SIGNOFF FAIL brx (not signed off): 25 passed; failed: structure, drc,
   slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of the run are given below.

=========================  ===============
Figure                     Value
=========================  ===============
synth_cells                95,185
die_area_um2               118,090
core_area_um2              114,910
cell_area_um2              22,114
wire_length_um             1,604,300
power_mw                   263.67
setup_slack_ns             -0.14421
hold_slack_ns              -0.048314
bench_iteration_cycles     490
bench_codeword_cycles      1,507
=========================  ===============

2. Failing checks
=================

The failing items are given below with their lines from the report.

==========================  ==============================================  ======================================
Item                        Report                                          Cause
==========================  ==============================================  ======================================
structure/unread_input      14 unread inputs not listed under [[allow]]:    The AXI slave reads no low address
                            s_axi_araddr[0], s_axi_araddr[1],               bits and no protection bits. They need
                            s_axi_arprot[0] to [2] and 9 more               an [[allow]] entry with a reason
drc/rule/V6.S.1-2-3         18,180 of 'Min. spacing between V6 : 45nm'      The default via arrays of the stacks
                            at (273.24, 98.01) and more                     from the rails to M9 put V6 cuts
                                                                            34 nm apart
slack/setup/func/SS         -0.14421 ns, mac_ready to                       mac_ready drives the enables of the
                            u_output_packer.u_gate_skid.u_cell/ENA;         packer's clock gates, which the tree
                            1,179 of 67,811 endpoints miss, 21.53 ns        clocks about 270 ps before the
                            in all                                          registers. The other misses are
                                                                            rotator-to-lane paths (-88 ps)
slack/setup/func/TT         -0.021578 ns, the same path; 1 endpoint         as above
slack/hold/shift/SS         -0.048314 ns, scan_in[10] to                    Shift-mode hold was not repaired: the
                            u_layer_sequencer.check_tag/SI; 5 endpoints     functional constraints hold scan_in
                                                                            at 0, so no stage saw these paths
slack/hold/shift/TT, FF     -0.035065 and -0.029722 ns, the same path       as above
record/run                  runs/signoff.csv has no row for brx             No run with --record has been made
==========================  ==============================================  ======================================

3. Passing checks of the layout
===============================

Routing had no violation, open or short on 141,314 nets, and LVS traced
every net. The clock slew at TT was at most 30.6 ps (limit 60), the port
registers of clk lay within 24.9 ps of the mean at SS (limit 35.45 ps), and
those of axi_clk within 1 ps. Static IR drop was 0.68% on VDD and 0.82% on
VSS (limit 3%). Electrical limits held at every corner, with the worst slew
0.311 ns against 0.32 ns on a scan-enable pin. Hold in func mode held at
every corner (+2.6 ps at FF).

4. Fixes since
==============

Commit 7b388f6 repairs shift-mode hold in the ECO stage and gives the power
stacks a cut pitch of 78 nm. Run 7 carries both. Its check of drc and slack
alone passed drc and failed only setup at SS on the two mac_ready paths
(-0.10983 ns), as section 3 of the run table gives. The unread AXI inputs, the clock-gate
enables driven by mac_ready and the record row are not mended by the flow.

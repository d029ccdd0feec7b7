name,figure,value
brx,bench_codeword_cycles,1507
brx,bench_iteration_cycles,490
brx,cell_area_um2,23161.6
brx,core_area_um2,115475
brx,die_area_um2,118667
brx,excepted_endpoints,32
brx,exceptions,8
brx,hold_slack_ns,0.005322
brx,max_delays_ns,2.127
brx,period_ns,0.709
brx,power_mw,227.173
brx,setup_slack_ns,0.011781
brx,synth_cells,98669
brx,timed_endpoints,139166
brx,wire_length_um,1.69088e+06
brx_backlog,bench_codeword_cycles,1507
brx_backlog,bench_iteration_cycles,490
brx_backlog,cell_area_um2,22350.2
brx_backlog,core_area_um2,115475
brx_backlog,die_area_um2,118667
brx_backlog,excepted_endpoints,32
brx_backlog,exceptions,8
brx_backlog,hold_slack_ns,0.004138
brx_backlog,max_delays_ns,2.127
brx_backlog,period_ns,0.709
brx_backlog,power_mw,264.897
brx_backlog,setup_slack_ns,0.008469
brx_backlog,synth_cells,97648
brx_backlog,timed_endpoints,137140
brx_backlog,wire_length_um,1.56367e+06
brx_overrun,bench_codeword_cycles,1507
brx_overrun,bench_iteration_cycles,490
brx_overrun,cell_area_um2,22397.7
brx_overrun,core_area_um2,115475
brx_overrun,die_area_um2,118667
brx_overrun,excepted_endpoints,32
brx_overrun,exceptions,8
brx_overrun,hold_slack_ns,0.002209
brx_overrun,max_delays_ns,2.127
brx_overrun,period_ns,0.709
brx_overrun,power_mw,224.78
brx_overrun,setup_slack_ns,0.014185
brx_overrun,synth_cells,97419
brx_overrun,timed_endpoints,137202
brx_overrun,wire_length_um,1.67882e+06

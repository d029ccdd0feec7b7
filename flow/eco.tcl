# ------------------------------------------------------------------
# eco.tcl  Timing repair on the extracted routed design
# ------------------------------------------------------------------
# Environment: ROUTE_DB (from the detailed route stage), STAGE_DIR.

source flow/settings.tcl
set timing_corners {ss ff}
source flow/libraries.tcl

read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

extract_parasitics -for_timing
set before [list [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] \
                 [worst_slack -min -scene ff] [worst_slack -min -scene ss]]
set cells_before [llength [$block getInsts]]

# ------------------------------------------------------------------
# Rounds of repair, route and extraction
# ------------------------------------------------------------------

# Each round repairs on extracted wires, routes the touched nets again
# and is taken back if it loses. The hold cells are freed as in the
# earlier repairs.
unset_dont_use $hold_cells
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -hold_args [list -max_buffer_percent $hold_buffer_percent]

# ------------------------------------------------------------------
# Shift mode hold repair
# ------------------------------------------------------------------

# Worst shift-mode slack at each corner, printed to the log
proc shift_slack {when} {
    set slack [dict create]
    foreach corner $::timing_corners {
        dict set slack setup_wns_$corner [worst_slack -max -scene $corner]
        dict set slack hold_wns_$corner [worst_slack -min -scene $corner]
    }
    dict for {name value} $slack {
        puts [format "shift %-13s %-13s %9.1f ps" $name $when $value]
    }
    return $slack
}

# The port budgets are resolved against the clock arrival at the time
# they are read, and the extracted wires have moved it since. The
# functional constraints are written out as they stand, to be read back
# unchanged after the shift repair.
write_sdc $stage_dir/func.sdc

# Shift mode has hold paths of its own, from the scan inputs that the
# functional constraints hold at 0 and from the last flop of each chain
# to the scan_out port that they cut. read_sdc only adds to what is set,
# whereas the session's first set_mode drops every constraint, so the
# repair works from the shift constraints alone.
set_mode shift
if {[llength [all_clocks]] > 0} {
    error "eco: the functional constraints were not dropped before the shift repair"
}
read_sdc constraints/brx_shift.sdc
set_propagated_clock [all_clocks]

# Port loads that are set again are timed wrongly until the wires are
# extracted again.
extract_parasitics -for_timing
set shift_before [shift_slack "before repair"]
repair_routed_timing -rounds 1 -hold_margin $eco_hold_margin -skip_design \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -hold_args [list -max_buffer_percent $hold_buffer_percent]
set shift_after [shift_slack "after repair"]

# The tester budgets go with the clocks, and the rest of brx_shift.sdc is
# common to both modes, so the functional constraints then stand exactly
# as they did before the shift repair.
delete_clock -all
unset_case_analysis [get_ports scan_en]
read_sdc $stage_dir/func.sdc
set_dont_use $hold_cells

write_db $stage_dir/brx.odb

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

detailed_route -check_only -output_drc $stage_dir/drc.rpt
set violations 0
set report [open $stage_dir/drc.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $report
set faults [check_wiring]

extract_parasitics -for_timing
report_checks -path_delay max -scene ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/paths_setup.txt
report_checks -path_delay min -scene ff -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/paths_hold.txt
set figures [open $stage_dir/eco.txt w]
puts $figures [format "%-28s %12.1f" setup_wns_ss_before_ps [lindex $before 0]]
puts $figures [format "%-28s %12.1f" setup_tns_ss_before_ps [lindex $before 1]]
puts $figures [format "%-28s %12.1f" hold_wns_ff_before_ps [lindex $before 2]]
puts $figures [format "%-28s %12.1f" hold_wns_ss_before_ps [lindex $before 3]]
foreach corner $timing_corners {
    puts $figures [format "%-28s %12.1f" setup_wns_${corner}_ps [worst_slack -max -scene $corner]]
    puts $figures [format "%-28s %12.1f" setup_tns_${corner}_ps [total_negative_slack -max -scene $corner]]
    puts $figures [format "%-28s %12.1f" hold_wns_${corner}_ps [worst_slack -min -scene $corner]]
    puts $figures [format "%-28s %12.1f" hold_tns_${corner}_ps [total_negative_slack -min -scene $corner]]
}
foreach {suffix slack} [list _before $shift_before "" $shift_after] {
    dict for {name value} $slack {
        puts $figures [format "%-28s %12.1f" shift_$name${suffix}_ps $value]
    }
}
puts $figures [format "%-28s %12.1f" hold_wns_shift_before_ps \
    [tcl::mathfunc::min [dict get $shift_before hold_wns_ss] [dict get $shift_before hold_wns_ff]]]
puts $figures [format "%-28s %12.1f" hold_wns_shift_ps \
    [tcl::mathfunc::min [dict get $shift_after hold_wns_ss] [dict get $shift_after hold_wns_ff]]]
puts $figures [format "%-28s %12d" cells_added [expr {[llength [$block getInsts]] - $cells_before}]]
puts $figures [format "%-28s %12d" drc_violations $violations]
puts $figures [format "%-28s %12d" wiring_faults $faults]
close $figures

# ------------------------------------------------------------------
# repair.tcl  Timing repair of the backlog ECO
# ------------------------------------------------------------------
# Environment: LAYOUT_DB (from the ECO layout stage), STAGE_DIR.

source flow/settings.tcl
set timing_corners {ss ff}
source flow/libraries.tcl

read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
set layout_dir [file dirname $::env(LAYOUT_DB)]

# ------------------------------------------------------------------
# Cells of release 1.0
# ------------------------------------------------------------------

# The repair may add buffers and size the ECO's own cells. Every cell of
# release 1.0 keeps its master and place, so it is marked dont_touch and
# locked until the repair ends.
set added {}
set list_file [open $layout_dir/added_cells.txt]
foreach name [split [string trim [read $list_file]] \n] {
    dict set added $name 1
}
close $list_file

set held {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
        dict set held [$inst getName] [$inst getPlacementStatus]
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
    }
}
set cells_before [llength [$block getInsts]]

extract_parasitics -for_timing
set before [list [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] \
                 [worst_slack -min -scene ff] [worst_slack -min -scene ss]]

# ------------------------------------------------------------------
# Rounds of repair, route and extraction
# ------------------------------------------------------------------

# As in the release's ECO stage, at its margins, functional mode first
# and shift mode's hold after it.
unset_dont_use $hold_cells
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -hold_args [list -max_buffer_percent $hold_buffer_percent]

unset_case_analysis [get_ports {scan_in[*]}]
read_sdc constraints/brx_shift.sdc
set_propagated_clock [all_clocks]
set shift_before [worst_slack -min]
repair_routed_timing -rounds 1 -hold_margin $eco_hold_margin -skip_design \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -hold_args [list -max_buffer_percent $hold_buffer_percent]
set shift_after [worst_slack -min]
unset_case_analysis [get_ports scan_en]
read_sdc constraints/brx_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $hold_cells

foreach inst [$block getInsts] {
    if {[dict exists $held [$inst getName]]} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus [dict get $held [$inst getName]]
    }
}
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
set figures [open $stage_dir/repair.txt w]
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
puts $figures [format "%-28s %12.1f" hold_wns_shift_before_ps $shift_before]
puts $figures [format "%-28s %12.1f" hold_wns_shift_ps $shift_after]
puts $figures [format "%-28s %12d" cells_added [expr {[llength [$block getInsts]] - $cells_before}]]
puts $figures [format "%-28s %12d" drc_violations $violations]
puts $figures [format "%-28s %12d" wiring_faults $faults]
close $figures

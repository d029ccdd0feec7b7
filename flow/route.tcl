# ------------------------------------------------------------------
# route.tcl  Detailed route on the global guides
# ------------------------------------------------------------------
# Environment: GROUTE_DB (from the global route stage), STAGE_DIR.

source flow/settings.tcl
set timing_corners {ss ff}
source flow/libraries.tcl

read_db $::env(GROUTE_DB)
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

set_routing_layers -signal $routing_layers
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer $top_signal_layer \
    -verbose 1
write_db $stage_dir/brx.odb

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

set violations 0
if {[file exists $stage_dir/drc.rpt]} {
    set report [open $stage_dir/drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $report
}

set length 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set length [expr {$length + [$wire getLength]}]
        }
    }
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set figures [open $stage_dir/route.txt w]
foreach corner $timing_corners {
    puts $figures [format "%-28s %12.1f" setup_wns_${corner}_ps [worst_slack -max -scene $corner]]
    puts $figures [format "%-28s %12.1f" setup_tns_${corner}_ps [total_negative_slack -max -scene $corner]]
    puts $figures [format "%-28s %12.1f" hold_wns_${corner}_ps [worst_slack -min -scene $corner]]
    puts $figures [format "%-28s %12.1f" hold_tns_${corner}_ps [total_negative_slack -min -scene $corner]]
}
puts $figures [format "%-28s %12d" drc_violations $violations]
puts $figures [format "%-28s %12.1f" wire_length_um [ord::dbu_to_microns $length]]
close $figures
report_checks -path_delay max -scene ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/paths_setup.txt
report_checks -path_delay min -scene ff -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/paths_hold.txt

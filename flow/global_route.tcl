# ------------------------------------------------------------------
# global_route.tcl  Global route, repair on its wires, congestion map
# ------------------------------------------------------------------
# Environment: REPAIR_DB (from the repair stage), STAGE_DIR.

source flow/settings.tcl
set timing_corners {ss ff}
source flow/libraries.tcl

read_db $::env(REPAIR_DB)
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

source flow/rotate_region.tcl
source flow/lift_nets.tcl

global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
set before [list [worst_slack -max -scene ss] [worst_slack -min -scene ff]]

# ------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement -verbose

write_db $stage_dir/brx.odb

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

source flow/congestion.tcl

report_checks -path_delay max -scene ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/paths_setup.txt
report_checks -path_delay min -scene ff -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/paths_hold.txt

set overflow 0
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] < 1} {
        continue
    }
    foreach column [lsearch -all [$grid getGridX] *] {
        foreach row [lsearch -all [$grid getGridY] *] {
            set extra [expr {[$grid getUsage $layer $column $row] - [$grid getCapacity $layer $column $row]}]
            if {$extra > 0} {
                incr overflow [expr {int($extra)}]
            }
        }
    }
}

set figures [open $stage_dir/groute.txt w]
puts $figures [format "%-28s %12.1f" setup_wns_ss_before_ps [lindex $before 0]]
puts $figures [format "%-28s %12.1f" hold_wns_ff_before_ps [lindex $before 1]]
foreach corner $timing_corners {
    puts $figures [format "%-28s %12.1f" setup_wns_${corner}_ps [worst_slack -max -scene $corner]]
    puts $figures [format "%-28s %12.1f" setup_tns_${corner}_ps [total_negative_slack -max -scene $corner]]
    puts $figures [format "%-28s %12.1f" hold_wns_${corner}_ps [worst_slack -min -scene $corner]]
    puts $figures [format "%-28s %12.1f" hold_tns_${corner}_ps [total_negative_slack -min -scene $corner]]
}
puts $figures [format "%-28s %12d" overflow $overflow]
puts $figures [format "%-28s %12d" lifted_nets [llength $lifted]]
puts $figures [format "%-28s %12d" instances [llength [$block getInsts]]]
puts $figures [format "%-28s %s" rotate_region_um [lmap value $region { format %.1f [ord::dbu_to_microns $value] }]]
dict for {layer_name peak} $peaks {
    puts $figures [format "%-28s %12.4f  %s" rotate_peak_usage_$layer_name $peak \
        [expr {$peak <= $congestion_limit ? "" : "over $congestion_limit"}]]
    puts $figures [format "%-28s %12.4f" rotate_mean_usage_$layer_name [dict get $means $layer_name]]
}
close $figures

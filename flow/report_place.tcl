# ------------------------------------------------------------------
# report_place.tcl  Timing, utilization and rotate region congestion
# ------------------------------------------------------------------
# Timing is at the slow corner with the derates and uncertainty of the
# constraints, on estimated wires and ideal clocks.

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/paths.txt
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]

# ------------------------------------------------------------------
# Utilization over the notched core
# ------------------------------------------------------------------

# The core is the die polygon inset by the margin: for a polygon of five
# convex corners and one concave one that is A - mP + 4m^2.
set points [[$block getDieAreaPolygon] getPoints]
set twice_area 0
set perimeter 0
foreach here $points next [concat [lrange $points 1 end] [list [lindex $points 0]]] {
    lassign $here x0 y0
    lassign $next x1 y1
    set twice_area [expr {$twice_area + $x0 * $y1 - $x1 * $y0}]
    set perimeter [expr {$perimeter + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set margin [expr {[[$block getCoreArea] xMin] - [[$block getDieArea] xMin]}]
set core_area [expr {(abs($twice_area) / 2.0 - $margin * $perimeter + 4.0 * $margin * $margin)
                     / pow([$block getDbUnitsPerMicron], 2)}]

set cell_area  0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[string match *_SL [$master getName]]} {
            incr slvt_count
        }
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# ------------------------------------------------------------------
# Rotate region congestion
# ------------------------------------------------------------------

source flow/rotate_region.tcl
source flow/lift_nets.tcl
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
source flow/congestion.tcl

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

set figures [open $stage_dir/place.txt w]
puts $figures [format "%-28s %12.1f" setup_wns_ps $setup_wns]
puts $figures [format "%-28s %12.1f" setup_tns_ps $setup_tns]
puts $figures [format "%-28s %12.1f" core_area_um2 $core_area]
puts $figures [format "%-28s %12.1f" cell_area_um2 $cell_area]
puts $figures [format "%-28s %12.1f" macro_area_um2 $macro_area]
puts $figures [format "%-28s %12.4f" utilization $utilization]
puts $figures [format "%-28s %12d" cells $cell_count]
puts $figures [format "%-28s %12.4f" slvt_share [expr {double($slvt_count) / $cell_count}]]
puts $figures [format "%-28s %s" rotate_region_um [lmap value $region { format %.1f [ord::dbu_to_microns $value] }]]
dict for {layer_name peak} $peaks {
    puts $figures [format "%-28s %12.4f  %s" rotate_peak_usage_$layer_name $peak \
        [expr {$peak <= $congestion_limit ? "" : "over $congestion_limit"}]]
    puts $figures [format "%-28s %12.4f" rotate_mean_usage_$layer_name [dict get $means $layer_name]]
}
close $figures

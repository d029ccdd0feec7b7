# ------------------------------------------------------------------
# congestion.tcl  Global-route usage over the rotate region
# ------------------------------------------------------------------
# Sourced after global_route with block, stage_dir, region and the
# settings set. Leaves peaks and means, and writes congestion_map.csv.

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lassign $region region_x0 region_y0 region_x1 region_y1
set columns [lmap x $grid_x { if {$x >= $region_x0 && $x < $region_x1} { lsearch -exact $grid_x $x } else continue }]
set rows    [lmap y $grid_y { if {$y >= $region_y0 && $y < $region_y1} { lsearch -exact $grid_y $y } else continue }]

# The SRAMs obstruct M1 to M4, which the grid counts as full usage, so
# blocks that reach under them are left out on those layers.
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set under_sram {}
set last_x [expr {[llength $grid_x] - 1}]
set last_y [expr {[llength $grid_y] - 1}]
foreach column $columns {
    set gx0 [lindex $grid_x $column]
    set gx1 [lindex $grid_x [expr {min($column + 1, $last_x)}]]
    foreach row $rows {
        set gy0 [lindex $grid_y $row]
        set gy1 [lindex $grid_y [expr {min($row + 1, $last_y)}]]
        foreach box $sram_boxes {
            lassign $box x0 y0 x1 y1
            if {$gx0 < $x1 && $x0 < $gx1 && $gy0 < $y1 && $y0 < $gy1} {
                dict set under_sram [list $column $row] 1
                break
            }
        }
    }
}

# A gcell is 0.57 um wide and holds a dozen tracks, so single gcells fill
# up at every pin cluster. Usage is therefore taken over blocks of 8 x 8
# gcells (about 4.6 um square): the peak is the fullest block, and the
# map holds every block, one line per block and layer.
set map [open $stage_dir/congestion_map.csv w]
puts $map "layer,x_um,y_um,usage"
set tech [[ord::get_db] getTech]
set peaks {}
set means {}
foreach layer_name {M2 M3 M4 M5} {
    set layer [$tech findLayer $layer_name]
    set obstructed [expr {[$layer getRoutingLevel] <= 4}]
    set used {}
    set capacity {}
    set skipped {}
    foreach column $columns {
        foreach row $rows {
            set key [list [expr {$column / 8}] [expr {$row / 8}]]
            if {$obstructed && [dict exists $under_sram [list $column $row]]} {
                dict set skipped $key 1
            }
            dict incr capacity $key [expr {int([$grid getCapacity $layer $column $row])}]
            dict incr used $key [expr {int([$grid getUsage $layer $column $row])}]
        }
    }
    set peak 0.0
    set total_used 0
    set total_capacity 0
    dict for {key block_capacity} $capacity {
        if {$block_capacity == 0 || [dict exists $skipped $key]} {
            continue
        }
        set usage [expr {double([dict get $used $key]) / $block_capacity}]
        set peak [expr {max($peak, $usage)}]
        incr total_used [dict get $used $key]
        incr total_capacity $block_capacity
        lassign $key column row
        puts $map [format "%s,%.1f,%.1f,%.3f" $layer_name \
            [ord::dbu_to_microns [lindex $grid_x [expr {$column * 8}]]] \
            [ord::dbu_to_microns [lindex $grid_y [expr {$row * 8}]]] $usage]
    }
    dict set peaks $layer_name $peak
    dict set means $layer_name [expr {double($total_used) / $total_capacity}]
}
close $map


# ------------------------------------------------------------------
# rotate_region.tcl  Box of the rotator cells
# ------------------------------------------------------------------
# Sourced with block set. Leaves region, in database units.

# The region is the box that holds the middle 90% of the rotator cells in
# each direction, so a few stray cells do not widen it.
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[regexp {^u_rotate_(forward|inverse)[./]} [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
if {[llength $xs] == 0} {
    error "no rotator cells found"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low  [expr {int(0.05 * [llength $xs])}]
set high [expr {int(0.95 * [llength $xs])}]
set region [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]

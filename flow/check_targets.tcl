# ------------------------------------------------------------------
# check_targets.tcl  SLVT share and utilization of a layout
# ------------------------------------------------------------------
# Environment: DEF. Prints a line per check and exits 1 if any fails.

source flow/settings.tcl
source flow/libraries.tcl
read_def $::env(DEF)

set block [ord::get_db_block]
set failures 0
proc result {name passed detail} {
    puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}
proc um {value} { ord::dbu_to_microns $value }

set max_slvt_share 0.25

# ------------------------------------------------------------------
# Cells by threshold
# ------------------------------------------------------------------

# Taps, fillers and macros have no threshold to choose and are left out.
# Taps count as cells for the utilization, fillers as free room.
set logic 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    incr logic
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$logic > 0 ? double($slvt) / $logic : 1.0}]
result slvt_share [expr {$logic > 0 && $share <= $max_slvt_share}] \
    [format "%d of %d cells, %.4f (at most %.2f)" $slvt $logic $share $max_slvt_share]

# ------------------------------------------------------------------
# Utilization over the notched core
# ------------------------------------------------------------------

# Cells, taps and macros over the core, which is the die polygon inset by
# the margin.
set die [$block getDieArea]
set points [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { um $value } }]
set W [um [$die dx]]
set H [um [$die dy]]
set inner [lmap point $points {
    lassign $point x y
    if {$x > 0 && $x < $W && $y > 0 && $y < $H} { set point } else continue
}]
lassign [lindex $inner 0] NW NH
if {[llength $points] != 6 || [llength $inner] != 1} {
    result utilization 0 "die is not a rectangle with one notch: $points"
} else {
    set margin [um [expr {[[$block getCoreArea] xMin] - [$die xMin]}]]
    set core_area [expr {($W - 2 * $margin) * ($H - 2 * $margin) - $NW * $NH}]
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    result utilization [expr {$utilization <= $max_utilization}] \
        [format "%.4f of %.1f um2 (at most %.2f)" $utilization $core_area $max_utilization]
}

if {$failures > 0} {
    puts "check_targets: $failures checks FAILED"
    exit 1
}
puts "check_targets: all checks passed"

# ------------------------------------------------------------------
# lift_nets.tcl  Long wires of the rotate region off M2 and M3
# ------------------------------------------------------------------
# Sourced before global_route with block, region and the settings set.
# Leaves lifted, the names of the nets.

# The rotators' long wires, the upper shift levels and the posterior read
# data among them, are kept to M4 to M7 over the band. Left on M2 to M5
# they took M2 of the rotate region to 0.905. Kept to M6 and M7 alone
# they left the detailed route with over 100,000 shorts on M6.
lassign $region region_x0 region_y0 region_x1 region_y1
set lifted {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set x0 1e12
    set x1 -1e12
    set inside 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            continue
        }
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        if {$x >= $region_x0 && $x <= $region_x1 && $y >= $region_y0 && $y <= $region_y1} {
            set inside 1
        }
    }
    if {$inside && $x1 - $x0 >= [ord::microns_to_dbu $lift_span]} {
        lappend lifted [$net getName]
    }
}
set_net_routing -layers $lift_layers [get_nets $lifted]

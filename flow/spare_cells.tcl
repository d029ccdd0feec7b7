# ------------------------------------------------------------------
# spare_cells.tcl  Spare cell groups for metal-only fixes
# ------------------------------------------------------------------
# Sourced by place.tcl after the scan chains are stitched, with block,
# stage_dir and the settings. The cells are legalized with the design and
# fixed afterwards by fix_spare_cells.

# ------------------------------------------------------------------
# Free standard-cell area
# ------------------------------------------------------------------

proc um {value} { ord::dbu_to_microns $value }

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Macros with their halos and a margin, and the notch, hold no group
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {$macro_halo + $spare_macro_margin}]
        lappend keep_out [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
                               [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
    }
}
lappend keep_out [list 0 0 [expr {$notch_width + $core_margin + $spare_macro_margin}] \
                      [expr {$notch_height + $core_margin + $spare_macro_margin}]]

# The rotate region, and half a tile round it, hold no group either. Its
# M2 is the fullest of the die, and one group there took it to 0.925 at
# global route (run 20).
source flow/rotate_region.tcl
lassign $region region_x0 region_y0 region_x1 region_y1
lappend keep_out [list [expr {[um $region_x0] - $spare_pitch / 2}] [expr {[um $region_y0] - $spare_pitch / 2}] \
                      [expr {[um $region_x1] + $spare_pitch / 2}] [expr {[um $region_y1] + $spare_pitch / 2}]]

proc kept_out {x y} {
    foreach box $::keep_out {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------
# Cell density on the group grid
# ------------------------------------------------------------------

set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set used {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set column [expr {int(([um $x] - $core_x0) / $spare_pitch)}]
    set row    [expr {int(([um $y] - $core_y0) / $spare_pitch)}]
    dict incr used [list $column $row] [expr {[$master getWidth] * [$master getHeight]}]
}
set tile_area [expr {[ord::microns_to_dbu $spare_pitch] ** 2}]

# ------------------------------------------------------------------
# Group places
# ------------------------------------------------------------------

# One group at the middle of each free tile, none in a tile whose cells
# already fill more than spare_density_limit of it (the densest rotator
# tiles)
set places {}
set dense_tiles 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * $spare_pitch}]
        set y [expr {$core_y0 + ($row + 0.5) * $spare_pitch}]
        if {$x > $core_x1 - $spare_group_width || $y > $core_y1 - 1.0 || [kept_out $x $y]} {
            continue
        }
        set area 0
        if {[dict exists $used [list $column $row]]} {
            set area [dict get $used [list $column $row]]
        }
        if {double($area) / $tile_area > $spare_density_limit} {
            incr dense_tiles
            continue
        }
        lappend places [list $x $y grid]
    }
}

# More groups round the register block and the output packer, where
# register and status fixes are most likely
proc unit_centre {pattern} {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + [um $x]}]
            set sum_y [expr {$sum_y + [um $y]}]
            incr count
        }
    }
    if {$count == 0} {
        error "spare cells: no cell matches $pattern"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach pattern {u_registers* u_output_packer*} {
    lassign [unit_centre $pattern] centre_x centre_y
    set offset [expr {$spare_pitch / 4.0}]
    foreach {dx dy} [list -$offset -$offset $offset -$offset -$offset $offset $offset $offset] {
        set x [expr {min(max($centre_x + $dx, $core_x0 + 1.0), $core_x1 - $spare_group_width)}]
        set y [expr {min(max($centre_y + $dy, $core_y0 + 1.0), $core_y1 - 1.0)}]
        if {![kept_out $x $y]} {
            lappend places [list $x $y [string trimright $pattern *]]
        }
    }
}

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

# Each group's inputs hang on one tie-low cell and its outputs stay open.
# The flop's clock is tied too, so it joins no tree and no scan chain.
set db [ord::get_db]
set tie_master [$db findMaster $spare_tie]
set row_height [um [[$tie_master getSite] getHeight]]
set site_width [um [[$tie_master getSite] getWidth]]
set group 0
foreach place $places {
    lassign $place x y origin
    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]

    set tie_net [odb::dbNet_create $block spare_${group}_tie]
    $tie_net setSigType SIGNAL
    set cells [concat [list $spare_tie] $spare_kinds]
    set index 0
    foreach kind $cells {
        set master [$db findMaster $kind]
        if {$master eq "NULL"} {
            error "spare cells: no master $kind"
        }
        set name [format "spare_%d_%d_%s" $group $index [lindex [split $kind _] 0]]
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && $kind eq $spare_tie)} {
                $iterm connect $tie_net
            }
        }
        set x [expr {$x + [um [$master getWidth]]}]
        incr index
    }

    # Repair would give every input a tie cell of its own
    set_dont_touch [get_nets spare_${group}_tie]
    set_dont_touch [get_cells spare_${group}_0_*]
    incr group
}
global_connect

puts [format "spare cells: %d groups (%d on the grid, %d tiles too dense), %d cells" \
    $group [llength [lsearch -all -index 2 $places grid]] $dense_tiles \
    [expr {$group * ([llength $spare_kinds] + 1)}]]

# After legalization every spare cell is fixed in place and kept from
# resizing and removal. The flop is left free of dont_touch, which would
# stop the clock tree builder.
proc fix_spare_cells {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            if {![string match *SDFH* [[$inst getMaster] getName]]} {
                set_dont_touch [$inst getName]
            }
            incr count
        }
    }
    return $count
}

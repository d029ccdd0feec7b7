# ------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ------------------------------------------------------------------
# Environment: DEF (placed design). Prints a line per check and exits 1
# if any fails.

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
proc near {value target tolerance} { expr {abs($value - $target) <= $tolerance * abs($target)} }

# ------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------

set target_aspect        2.2
set target_notch_width   0.35
set target_notch_height  0.45
set target_utilization   0.56
set target_orientations  {R0 MY}
set target_chains        16
set target_balance       0.01
set target_top_layer     M7
set target_placed_wns    -35.0 ;# ps, 5% of the period at SS
set target_spare_low     0.007 ;# spare cells, share of the placed cells
set target_spare_high    0.015

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

result settings_outline [expr {[near [expr {$die_width / $die_height}] $target_aspect 0.01] &&
                               [near [expr {$notch_width / $die_width}] $target_notch_width 0.01] &&
                               [near [expr {$notch_height / $die_height}] $target_notch_height 0.01]}] \
    [format "die %.3f x %.3f um, notch %.3f x %.3f um" $die_width $die_height $notch_width $notch_height]
result settings_chains [expr {$core_chain_count + 1 == $target_chains && $chain_balance <= $target_balance}] \
    "[expr {$core_chain_count + 1}] chains, balance $chain_balance"
set tech [[ord::get_db] getTech]
lassign [split $routing_layers -] lowest_layer highest_layer
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
result settings_layers [expr {[[$tech findLayer $highest_layer] getRoutingLevel] <= $top_level &&
                              [[$tech findLayer $top_signal_layer] getRoutingLevel] <= $top_level}] \
    "signal routing $routing_layers"

# ------------------------------------------------------------------
# Outline and notch
# ------------------------------------------------------------------

set die [$block getDieArea]
set W [um [$die dx]]
set H [um [$die dy]]
set points [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { um $value } }]
set inner [lmap point $points {
    lassign $point x y
    if {$x > 0 && $x < $W && $y > 0 && $y < $H} { set point } else continue
}]
set notch_ok [expr {[llength $points] == 6 && [llength $inner] == 1}]
lassign [lindex $inner 0] NW NH
if {$notch_ok} {
    set notch_ok [expr {[lsearch -exact $points [list $NW 0.0]] >= 0 || [lsearch -exact $points [list $NW 0]] >= 0}]
}
result outline [near [expr {$W / $H}] $target_aspect 0.01] [format "%.3f x %.3f um, ratio %.4f" $W $H [expr {$W / $H}]]
if {$notch_ok} {
    result notch [expr {[near [expr {$NW / $W}] $target_notch_width 0.01] && [near [expr {$NH / $H}] $target_notch_height 0.01]}] \
        [format "south-west, %.3f x %.3f um, shares %.4f x %.4f" $NW $NH [expr {$NW / $W}] [expr {$NH / $H}]]
} else {
    result notch 0 "die is not a rectangle with one notch: $points"
    set NW 0
    set NH 0
}

# ------------------------------------------------------------------
# Utilization over the notched core
# ------------------------------------------------------------------

set margin [um [expr {[[$block getCoreArea] xMin] - [$die xMin]}]]
set core_area [expr {($W - 2 * $margin) * ($H - 2 * $margin) - $NW * $NH}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization >= $target_utilization - 0.01 && $utilization <= $max_utilization}] \
    [format "%.4f of %.1f um2 (start %.2f, at most %.2f)" $utilization $core_area $target_utilization $max_utilization]

# ------------------------------------------------------------------
# Macros and keep-outs
# ------------------------------------------------------------------

set bad_orientation {}
set unplaced_macros {}
foreach inst $macros {
    if {[$inst getOrient] ni $target_orientations} {
        lappend bad_orientation "[$inst getName] [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend unplaced_macros [$inst getName]
    }
}
result macro_orientation [expr {[llength $bad_orientation] == 0}] \
    "[llength $macros] macros, not R0 or MY: [llength $bad_orientation] [lrange $bad_orientation 0 3]"
result macro_fixed [expr {[llength $unplaced_macros] == 0}] \
    "[llength $unplaced_macros] not fixed [lrange $unplaced_macros 0 3]"

# Halo boxes round the macros and the notch are closed to cells.
set halo [ord::microns_to_dbu $macro_halo]
set keepouts [list [list notch 0 0 [ord::microns_to_dbu [expr {$NW + $margin}]] [ord::microns_to_dbu [expr {$NH + $margin}]]]]
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach keepout $keepouts {
        lassign $keepout name u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            lappend intruders "[$inst getName] in $name"
        }
    }
}
result keepouts [expr {[llength $intruders] == 0}] \
    "[llength $keepouts] boxes, [llength $intruders] cells inside [lrange $intruders 0 2]"

# ------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------

set tolerance [ord::microns_to_dbu 0.5]
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match llr_* $name]} {
        set side [expr {abs([$box yMin] - [ord::microns_to_dbu $NH]) <= $tolerance && $x < [ord::microns_to_dbu $NW] ? "notch" : "other"}]
        set wanted notch
    } elseif {[string match mac_* $name]} {
        set side [expr {abs([$box xMax] - [$die xMax]) <= $tolerance ? "east" : "other"}]
        set wanted east
    } else {
        set side [expr {abs([$box yMax] - [$die yMax]) <= $tolerance ? "north" : "other"}]
        set wanted north
    }
    if {$side ne $wanted} {
        lappend misplaced "$name not $wanted"
    }
    if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend misplaced "$name on [[$box getTechLayer] getName]"
    }
    incr pin_count
}
result pin_sides [expr {[llength $misplaced] == 0}] "$pin_count pins, [llength $misplaced] off [lrange $misplaced 0 3]"

# Every pin on the shape that flow/pin_places.tcl gives it, the places of
# release 1.1
source flow/pin_places.tcl
set moved {}
set listed {}
foreach row $pin_places {
    lassign $row name layer x0 y0 x1 y1
    lappend listed $name
    set bterm [$block findBTerm $name]
    set found 0
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq $layer &&
                    abs([um [$box xMin]] - $x0) < 0.0015 && abs([um [$box yMin]] - $y0) < 0.0015 &&
                    abs([um [$box xMax]] - $x1) < 0.0015 && abs([um [$box yMax]] - $y1) < 0.0015} {
                    set found 1
                }
            }
        }
    }
    if {!$found} {
        lappend moved $name
    }
}
set unlisted [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $listed} continue
    $bterm getName
}]
result pin_places [expr {[llength $moved] == 0 && [llength $unlisted] == 0}] \
    "[llength $listed] pins of release 1.1, [llength $moved] moved [lrange $moved 0 3], [llength $unlisted] not listed [lrange $unlisted 0 3]"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Each chain is followed from its scan_in port through SI and QN to its
# scan_out port. Placement may have put buffers or inverters on the way.
proc clock_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach pin {CLK A} {
                    if {[$driver findITerm $pin] ne "NULL"} {
                        set next [[$driver findITerm $pin] getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# The nets that a net reaches through buffers and inverters, the cells
# with A, Y and the two supply pins.
proc buffered_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found] && $index < 4096} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$master getMTermCount] == 4 && [$master findMTerm A] ne "NULL"} {
                set output [[$iterm getInst] findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend found [$output getNet]
                }
            }
        }
    }
    return $found
}

# Spare flops are left off the chains, so a spare on a chain shows as
# one flop more than the count.
set scan_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
set lengths {}
set chain_errors {}
set chained 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set wanted_clock [expr {$chain < $target_chains - 1 ? "clk" : "axi_clk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend chain_errors "$chain has no ports"
        lappend lengths 0
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set ended 0
    set scan_out_net [$scan_out getNet]
    while {$length <= $scan_flops} {
        set reached [buffered_nets $net]
        if {$scan_out_net in $reached} {
            set ended 1
            break
        }
        set next {}
        foreach reached_net $reached {
            foreach iterm [$reached_net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [$iterm getInst]
                }
            }
        }
        if {[llength $next] != 1} {
            lappend chain_errors "$chain forks or stops after $length flops at [$net getName]"
            break
        }
        set next [lindex $next 0]
        if {[clock_port [[$next findITerm CLK] getNet]] ne $wanted_clock} {
            lappend chain_errors "$chain leaves $wanted_clock at [$next getName]"
            break
        }
        set net [[$next findITerm QN] getNet]
        incr length
    }
    if {!$ended} {
        lappend chain_errors "$chain does not reach scan_out after $length flops"
    }
    lappend lengths $length
    incr chained $length
}
set core_lengths [lrange $lengths 0 end-1]
set mean [expr {double([tcl::mathop::+ {*}$core_lengths]) / [llength $core_lengths]}]
set spread [expr {$mean > 0 ? ([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) / $mean : 1}]
result scan_chains [expr {[llength $chain_errors] == 0 && $chained == $scan_flops}] \
    "$chained of $scan_flops scan flops on $target_chains chains [lrange $chain_errors 0 2]"
result scan_balance [expr {$spread <= $target_balance}] \
    [format "core chains %s, spread %.4f, axi chain %d" [lsort -integer -unique $core_lengths] $spread [lindex $lengths end]]

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Every group holds the tie cell and each kind of the settings, fixed in
# place, with every input on the tie net and every output open. The
# cells come to about 1% of the placed cells.
set groups {}
set spare_errors {}
set placed_cells 0
foreach inst $cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match TAPCELL* $master] && ![string match FILLER* $master]} {
        incr placed_cells
    }
    if {![regexp {^spare_([0-9]+)_[0-9]+_} $name -> group]} {
        continue
    }
    dict lappend groups $group $master
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend spare_errors "$name [$inst getPlacementStatus]"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${group}_tie")} {
            lappend spare_errors "$name/[[$iterm getMTerm] getName] not tied"
        }
        if {[$iterm isOutputSignal] && ![string match $spare_tie $master] && $net ne "NULL"} {
            lappend spare_errors "$name/[[$iterm getMTerm] getName] drives [$net getName]"
        }
    }
}
set wanted_kinds [lsort [concat [list $spare_tie] $spare_kinds]]
dict for {group kinds} $groups {
    if {[lsort $kinds] ne $wanted_kinds} {
        lappend spare_errors "group $group holds [lsort $kinds]"
    }
}
set spare_count [tcl::mathop::+ 0 {*}[lmap {group kinds} $groups { llength $kinds }]]
set spare_share [expr {$placed_cells > 0 ? double($spare_count) / $placed_cells : 0.0}]
result spare_cells [expr {[dict size $groups] > 0 && [llength $spare_errors] == 0}] \
    "[dict size $groups] groups, $spare_count cells [lrange $spare_errors 0 2]"
result spare_share [expr {$spare_share >= $target_spare_low && $spare_share <= $target_spare_high}] \
    [format "%.2f%% of %d placed cells (%.1f%% to %.1f%%)" [expr {100 * $spare_share}] $placed_cells \
        [expr {100 * $target_spare_low}] [expr {100 * $target_spare_high}]]

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach layer [lsort -unique [lmap shape [$wire getShapes] { [$shape getTechLayer] getRoutingLevel }]] {
        if {$layer > $top_level} {
            incr high_wires
        }
    }
}
result routing_layers [expr {$high_wires == 0}] "$high_wires signal nets above $target_top_layer"

# ------------------------------------------------------------------
# Placed timing
# ------------------------------------------------------------------

# The placement stage writes its figures beside the DEF.
set figures_file [file join [file dirname $::env(DEF)] place.txt]
set placed_wns ""
if {[file readable $figures_file]} {
    set handle [open $figures_file]
    foreach line [split [read $handle] "\n"] {
        if {[lindex $line 0] eq "setup_wns_ps"} {
            set placed_wns [lindex $line 1]
        }
    }
    close $handle
}
if {[string is double -strict $placed_wns]} {
    result placed_wns [expr {$placed_wns >= $target_placed_wns}] "$placed_wns ps at SS (at least $target_placed_wns)"
} else {
    result placed_wns 0 "no setup_wns_ps in $figures_file"
}

if {$failures > 0} {
    puts "check_floorplan: $failures checks FAILED"
    exit 1
}
puts "check_floorplan: all checks passed"

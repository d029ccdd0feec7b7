# ------------------------------------------------------------------
# check_route.tcl  Routed layout held to the CI gates
# ------------------------------------------------------------------
# Environment: FINAL_DIR (the final stage), DRC_REPORT (the router's
# last check), PENDING (the pending list). Prints a line per check and
# exits 1 if any fails.

source flow/settings.tcl
source flow/libraries.tcl

set failures 0
proc result {name passed detail} {
    puts [format "%-4s %-24s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

foreach name {FINAL_DIR DRC_REPORT PENDING} {
    if {![info exists ::env($name)]} {
        puts "FAIL check_route: $name is not set"
        exit 1
    }
}
set final_dir $::env(FINAL_DIR)
foreach file [list $final_dir/brx.odb $final_dir/final.txt $final_dir/modes_func.txt $final_dir/modes_shift.txt \
                  $::env(DRC_REPORT) $::env(PENDING)] {
    if {![file exists $file]} {
        puts "FAIL check_route: $file is missing"
        exit 1
    }
}

read_db $final_dir/brx.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Pending rows
# ------------------------------------------------------------------

set pending_keys {}
set file [open $::env(PENDING)]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lappend pending_keys [lindex [split $line] 0]
}
close $file

# Rows of the configuration that PENDING_NAME gives, brx by default
set pending_name brx
if {[info exists ::env(PENDING_NAME)]} {
    set pending_name $::env(PENDING_NAME)
}

proc listed {check} {
    set name $::pending_name
    foreach key $::pending_keys {
        if {[string match "$name:$check" $key] || [string match "$name:$check:*" $key]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------
# Router violations
# ------------------------------------------------------------------

set violations 0
set file [open $::env(DRC_REPORT)]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $file
result router_drc [expr {$violations == 0 || [listed drc]}] \
    "$violations violations[expr {$violations > 0 && [listed drc] ? ", listed as pending" : ""}]"

# ------------------------------------------------------------------
# Unrouted nets
# ------------------------------------------------------------------

# A signal net with two or more connections must carry wire.
set unrouted 0
set first_unrouted ""
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
        if {$first_unrouted eq ""} {
            set first_unrouted [$net getName]
        }
    }
}
result unrouted_nets [expr {$unrouted == 0}] "$unrouted unrouted $first_unrouted"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Each macro lies inside the die, clear of the notch, in R0 or MY, and is
# fixed in place. The notch's inner corner is the one polygon point on no
# edge of the die's box.
set die [$block getDieArea]
set notch_x [$die xMin]
set notch_y [$die yMin]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x ni [list [$die xMin] [$die xMax]] && $y ni [list [$die yMin] [$die yMax]]} {
        set notch_x $x
        set notch_y $y
    }
}
set macros 0
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                      && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set in_notch [expr {[$box xMin] < $notch_x && [$box yMin] < $notch_y}]
    set orient_ok [expr {[$inst getOrient] in {R0 MY}}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {!($inside && !$in_notch && $orient_ok && $fixed)} {
        lappend illegal [$inst getName]
    }
}
result macros [expr {$macros == 20 && [llength $illegal] == 0}] \
    "$macros macros, [llength $illegal] illegal [lrange $illegal 0 2]"

# ------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------

set open_supply 0
set first_open ""
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supply
            if {$first_open eq ""} {
                set first_open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
result supply_pins [expr {$open_supply == 0}] "$open_supply unconnected $first_open"

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------

# Each figures file of the final stage holds one name and value a line.
proc read_figures {path} {
    set figures [dict create]
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            puts "FAIL check_route: unreadable line in [file tail $path]: $line"
            exit 1
        }
        dict set figures [lindex $line 0] [lindex $line 1]
    }
    close $file
    return $figures
}

proc figure {figures file_name name} {
    if {![dict exists $figures $name]} {
        puts "FAIL check_route: $file_name has no $name"
        exit 1
    }
    return [dict get $figures $name]
}

proc slack_result {name slack} {
    set met [expr {$slack >= 0.0}]
    result $name [expr {$met || [listed slack]}] \
        "[format %.1f $slack] ps[expr {!$met && [listed slack] ? ", listed as pending" : ""}]"
}

set checks {setup_wns_ss_ps hold_wns_ss_ps setup_wns_ff_ps hold_wns_ff_ps}

# Functional slack, as the final stage extracted it
set final [read_figures $final_dir/final.txt]
foreach name $checks {
    slack_result $name [figure $final final.txt $name]
}

# The mode report times the functional mode again from the written
# SPEF, and must give the same figures as the final stage.
set modes [read_figures $final_dir/modes_func.txt]
set differ {}
foreach name $checks {
    set final_slack [figure $final final.txt $name]
    set mode_slack  [figure $modes modes_func.txt func_$name]
    if {abs($final_slack - $mode_slack) > 0.05} {
        lappend differ "$name [format %.1f $final_slack] against [format %.1f $mode_slack]"
    }
}
result func_figures [expr {[llength $differ] == 0}] \
    [expr {[llength $differ] ? [join $differ ", "] : "final.txt and modes_func.txt agree"}]

# Shift mode slack
set shift [read_figures $final_dir/modes_shift.txt]
foreach name $checks {
    slack_result shift_$name [figure $shift modes_shift.txt shift_$name]
}

puts "check_route: $failures failed"
exit [expr {$failures > 0}]

# ------------------------------------------------------------------
# layout.tcl  Overrun flag in spare cells on the release 2.0 layout
# ------------------------------------------------------------------
# Environment: START_DB (release 2.0 final stage), PATCH_NETLIST (patch
# logic synthesized to the spare kinds), STAGE_DIR.

source flow/settings.tcl
set timing_corners {ss ff}
source flow/libraries.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set db [ord::get_db]
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
set_routing_layers -signal $routing_layers

# Masters and places of the start, which the ECO must keep
set start_cells [llength [$block getInsts]]
foreach inst [$block getInsts] {
    dict set start_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Slack of every net that the patch will join, before the edits
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
proc net_slacks {net} {
    set driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==output"]
    if {$driver eq ""} {
        return {- -}
    }
    list [format %.1f [get_property $driver slack_max]] [format %.1f [get_property $driver slack_min]]
}

# Opened before the edits, so that the router follows every net that
# they touch
follow_edits

# ------------------------------------------------------------------
# Registers of the release 2.0 layout
# ------------------------------------------------------------------

# Register instances keep the RTL name with a suffix such as $_DFF_P_,
# and their brackets are escaped in the database.
proc plain {name} {
    string map {\\ ""} $name
}

set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
        dict set registers [plain $base] $inst
    }
}
foreach name {u_reset_core.reset u_reset_axi.reset} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        dict set registers $name $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: no register $name in the layout"
    }
    dict get $registers $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------
# Patch inputs
# ------------------------------------------------------------------

# patch net -> layout net, and a point that each layout net is seen from
set binding {}
set points {}
set touched_nets {}

# Register outputs, all on QN pins
set read_rows {
    core_reset_n          u_reset_core.reset
    axi_reset_n           u_reset_axi.reset
    buffer_write_n        u_aligner.buffer_write
    write_request_n       u_axi_slave.write_request
    write_data_overrun_n  u_axi_slave.write_data[5]
    read_fetch_n          u_axi_slave.read_fetch
}
for {set bit 0} {$bit < 2} {incr bit} {
    lappend read_rows loader_state_n\[$bit\] u_loader.state\[$bit\]
}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend read_rows buffer_address_n\[$bit\] u_alignment_buffer.write_address\[$bit\]
    lappend read_rows loader_address_n\[$bit\] u_loader.read_address\[$bit\]
}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend read_rows write_address_n\[$bit\] u_axi_slave.write_address\[$bit\]
    lappend read_rows read_address_n\[$bit\] u_axi_slave.read_address\[$bit\]
}

foreach {port name} $read_rows {
    set net [[[register $name] findITerm QN] getNet]
    dict set binding $port $net
    dict set points $port [centre [register $name]]
    lappend touched_nets $net
}

# Two terms of the loader's read request, as the release 2.0 netlist
# names them. make eco-nets checks each one's function on that netlist,
# and the driver's master is checked here, so that another start stops.
set loader_rows {
    reads_pending  _076864_   NAND2x1_ASAP7_75t_L
    word_written   _090768_   INVx1_ASAP7_75t_L
}
foreach {port name master} $loader_rows {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name for $port"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master} {
        error "eco: net $name for $port is not driven by a $master"
    }
    dict set binding $port $net
    dict set points $port [centre [$driver getInst]]
    lappend touched_nets $net
}
set slack_before {}
dict for {port net} $binding {
    dict set slack_before $port [net_slacks $net]
}

# Registers whose next state changes: the patch reads their old D net and
# drives their D pin.
set changed_rows {
    u_registers.irq             irq_old            irq_next
    u_axi_slave.s_axi_rdata[0]  rdata_id_old       rdata_id_next
    u_axi_slave.s_axi_rdata[5]  rdata_overrun_old  rdata_overrun_next
}
foreach {name old_port new_port} $changed_rows {
    set inst [register $name]
    set d_pin [$inst findITerm D]
    set old_net [$d_pin getNet]
    dict set slack_before $old_port [net_slacks $old_net]
    $d_pin disconnect
    set new_net [odb::dbNet_create $block eco_$new_port]
    $new_net setSigType SIGNAL
    $d_pin connect $new_net
    dict set binding $old_port $old_net
    dict set binding $new_port $new_net
    dict set points $old_port [centre $inst]
    dict set points $new_port [centre $inst]
    lappend touched_nets $old_net $new_net
}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

set spare_flop   [lsearch -inline $spare_kinds SDFH*]
set spare_buffer [lsearch -inline $spare_kinds BUF*]

# Every spare_* cell by master
set free_spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_\d+_} [$inst getName] -> group]} {
        set master [[$inst getMaster] getName]
        if {$master ne $spare_tie} {
            dict lappend free_spares $master $inst
        }
    }
}

proc take_spare {master x y} {
    global free_spares
    if {![dict exists $free_spares $master] || [llength [dict get $free_spares $master]] == 0} {
        error "eco: no free spare $master"
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $free_spares $master] {
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
    return $best
}

# A spare's used inputs leave the group's tie net
set used_spares {}
proc untie {inst pins} {
    global touched_nets used_spares
    unset_dont_touch [get_cells [$inst getName]]
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![string match spare_*_tie [$tie getName]]} {
            error "eco: [$inst getName]/$pin is not on a spare tie"
        }
        unset_dont_touch [get_nets [$tie getName]]
        $iterm disconnect
        lappend touched_nets $tie
    }
    lappend used_spares $inst
}

# ------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------

# Each new register, by its name in the patched RTL, is the spare flop
# nearest its anchor, a register of the same clock that it works with. It
# takes the anchor's clock leaf. Its SE and SI stay tied, so it is on no
# scan chain.
set new_rows {
    u_core_status.overrun_events  u_loader.read_address[0]   overrun_events_n      overrun_events_next
    u_registers.overrun_seen      u_registers.irq_status[4]  overrun_seen_n        overrun_seen_next
    u_registers.irq_status[5]     u_registers.irq_status[4]  irq_status_overrun_n  irq_status_overrun_next
    u_registers.irq_enable[5]     u_registers.irq_enable[4]  irq_enable_overrun_n  irq_enable_overrun_next
}
# A clock leaf with a clock gate above it would miss the edges at which
# the gate is closed.
proc clock_gate_above {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "eco: clock path through $master at [$net getName]"
        }
        set net [$input getNet]
    }
    error "eco: clock path from [$net getName] too deep"
}

set new_registers {}
foreach {name anchor_name q_port d_port} $new_rows {
    set anchor [register $anchor_name]
    lassign [centre $anchor] x y
    set flop [take_spare $spare_flop $x $y]
    untie $flop {D CLK}

    set clock_net [[$anchor findITerm CLK] getNet]
    if {[clock_gate_above $clock_net]} {
        error "eco: the clock leaf [$clock_net getName] of $anchor_name is gated"
    }
    [$flop findITerm CLK] connect $clock_net
    set q_net [odb::dbNet_create $block eco_$q_port]
    set d_net [odb::dbNet_create $block eco_$d_port]
    $q_net setSigType SIGNAL
    $d_net setSigType SIGNAL
    [$flop findITerm QN] connect $q_net
    [$flop findITerm D] connect $d_net
    dict set binding $q_port $q_net
    dict set binding $d_port $d_net
    dict set points $q_port [centre $flop]
    dict set points $d_port [centre $flop]
    lappend touched_nets $clock_net $q_net $d_net
    lappend new_registers [list $name $flop $anchor]
}

# ------------------------------------------------------------------
# Patch gates
# ------------------------------------------------------------------

set source [open $::env(PATCH_NETLIST)]
set text [read $source]
close $source
if {[regexp {\massign\M|1'b} $text]} {
    error "eco: the patch netlist has assignments or constants, which spare cells cannot take"
}
set patch_cells {}
foreach {all master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    if {[lsearch -exact $spare_kinds $master] < 0} {
        error "eco: patch cell $name is a $master, which is no spare kind"
    }
    set pins {}
    foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        dict set pins $pin [string trim $net]
    }
    lappend patch_cells [list $master $name $pins]
}
if {[llength $patch_cells] == 0} {
    error "eco: no cells in $::env(PATCH_NETLIST)"
}

# Target places: each gate at the mean of the registers and gates that it
# joins, twenty times over, so that chains of gates spread between their
# registers.
set targets {}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach cell $patch_cells {
        lassign $cell master name pins
        set sum_x 0
        set sum_y 0
        set count 0
        dict for {pin patch_net} $pins {
            if {[dict exists $points $patch_net]} {
                lassign [dict get $points $patch_net] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count == 0} {
            continue
        }
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        dict set targets $name [list $x $y]
        dict for {pin patch_net} $pins {
            if {![dict exists $binding $patch_net]} {
                dict set points $patch_net [list $x $y]
            }
        }
    }
}

# The gates between a late input and a new register's D go first, each
# to the middle of the input's driver and the register, so that the
# longest path is also the shortest wire. The late inputs are the
# loader's compare terms, which arrive about 450 ps into the cycle.
set late_ports {word_written reads_pending}
set reach {}
foreach port $late_ports {
    dict set reach $port [dict get $points $port]
}
set late_cells {}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach cell $patch_cells {
        lassign $cell master name pins
        set output ""
        set source ""
        dict for {pin patch_net} $pins {
            if {$pin eq "Y"} {
                set output $patch_net
            } elseif {[dict exists $reach $patch_net]} {
                set source [dict get $reach $patch_net]
            }
        }
        if {$source ne "" && ![dict exists $reach $output]} {
            dict set reach $output $source
            lappend late_cells $name
        }
    }
}
proc late_target {name} {
    global patch_cells reach points binding
    foreach cell $patch_cells {
        if {[lindex $cell 1] ne $name} {
            continue
        }
        set output [dict get [lindex $cell 2] Y]
        set net $output
        # Follow the chain to the port it drives
        for {set depth 0} {$depth < 20 && ![dict exists $binding $net]} {incr depth} {
            set next ""
            foreach other $patch_cells {
                dict for {pin patch_net} [lindex $other 2] {
                    if {$pin ne "Y" && $patch_net eq $net} {
                        set next [dict get [lindex $other 2] Y]
                    }
                }
            }
            if {$next eq ""} {
                break
            }
            set net $next
        }
        lassign [dict get $reach $output] x0 y0
        if {![dict exists $points $net]} {
            return [list $x0 $y0]
        }
        lassign [dict get $points $net] x1 y1
        return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
}
foreach name $late_cells {
    dict set targets $name [late_target $name]
}

# Then gates with the most fixed neighbours
proc fixed_count {cell} {
    global binding
    set count 0
    dict for {pin patch_net} [lindex $cell 2] {
        if {[dict exists $binding $patch_net]} {
            incr count
        }
    }
    return $count
}
set ordered {}
foreach cell $patch_cells {
    if {[lsearch -exact $late_cells [lindex $cell 1]] >= 0} {
        lappend ordered [list 100 $cell]
    } else {
        lappend ordered [list [fixed_count $cell] $cell]
    }
}
set ordered [lsort -integer -decreasing -index 0 $ordered]

set new_cells {}
foreach entry $ordered {
    lassign [lindex $entry 1] master name pins
    if {![dict exists $targets $name]} {
        error "eco: patch cell $name joins no register"
    }
    lassign [dict get $targets $name] x y
    set inst [take_spare $master $x $y]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getMTerm] getName]
        }
    }
    untie $inst $inputs
    dict for {pin patch_net} $pins {
        if {![dict exists $binding $patch_net]} {
            if {![string match _*_ $patch_net]} {
                error "eco: patch port $patch_net is bound to nothing"
            }
            set net [odb::dbNet_create $block eco_patch[string map {_ ""} $patch_net]]
            $net setSigType SIGNAL
            dict set binding $patch_net $net
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        $iterm connect [dict get $binding $patch_net]
        lappend touched_nets [dict get $binding $patch_net]
    }
    lassign [centre $inst] cx cy
    dict set points $name [list $cx $cy]
    lappend new_cells [list $name $inst $pins]
}

# Every patch port must be bound, and every new flop driven
foreach entry $new_registers {
    lassign $entry name flop anchor
    if {[llength [[[$flop findITerm D] getNet] getITerms]] < 2} {
        error "eco: new register $name has no driver on D"
    }
}

# Spares stay out of repair
foreach inst $used_spares {
    if {![string match *SDFH* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# ------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------

# The changed nets lose their wires and are routed again. Every other net
# keeps its route where the router leaves it.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set result [follow_edits -detailed -route_args [list -output_drc $stage_dir/drc.rpt] \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]]
puts "eco: follow_edits $result"

# ------------------------------------------------------------------
# Hold repair by spare buffers
# ------------------------------------------------------------------

# A new or changed register whose D misses the ECO's hold margin gets the
# nearest free spare buffer in front of its D pin, and the nets are routed
# again. The flow times hold with both corners loaded, which can differ
# from sign-off's corner-by-corner figure by a few ps on the axi_clk
# paths, so the margin is doubled.
set hold_ends {}
foreach entry $new_registers {
    lappend hold_ends [lindex $entry 1]
}
foreach {name old_port new_port} $changed_rows {
    lappend hold_ends [register $name]
}
set hold_target [expr {2 * $eco_hold_margin}]
set hold_buffers {}
for {set round 0} {$round < 3} {incr round} {
    set short {}
    foreach inst $hold_ends {
        set slack [get_property [get_pins [$inst getName]/D] slack_min]
        if {$slack < $hold_target} {
            lappend short $inst
        }
    }
    if {[llength $short] == 0} {
        break
    }
    follow_edits
    set repaired {}
    foreach inst $short {
        set d_pin [$inst findITerm D]
        set old_net [$d_pin getNet]
        lassign [centre $inst] x y
        set buffer [take_spare $spare_buffer $x $y]
        untie $buffer {A}
        set new_net [odb::dbNet_create $block eco_hold_[llength $hold_buffers]]
        $new_net setSigType SIGNAL
        $d_pin disconnect
        [$buffer findITerm A] connect $old_net
        [$buffer findITerm Y] connect $new_net
        $d_pin connect $new_net
        set_dont_touch [get_cells [$buffer getName]]
        foreach net [list $old_net $new_net] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend touched_nets $net
        }
        lappend hold_buffers [list [$buffer getName] [$inst getName]]
        lappend repaired [$inst getName]
    }
    set result [follow_edits -detailed -route_args [list -output_drc $stage_dir/drc.rpt] \
        -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]]
    puts "eco: hold round $round, spare buffers before [join $repaired {, }]: $result"
}
set touched_nets [lsort -unique $touched_nets]

# ------------------------------------------------------------------
# Base layers kept
# ------------------------------------------------------------------

set moved 0
set changed_masters 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_state $name]} {
        error "eco: cell $name was added"
    }
    lassign [dict get $start_state $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr changed_masters
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
if {[llength [$block getInsts]] != $start_cells || $moved > 0 || $changed_masters > 0} {
    error "eco: base layers changed: [expr {[llength [$block getInsts]] - $start_cells}] cells added, $moved moved, $changed_masters resized"
}

write_db $stage_dir/brx.odb
write_def $stage_dir/brx.def

# ------------------------------------------------------------------
# Spares used
# ------------------------------------------------------------------

set table [open $stage_dir/spares_used.txt w]
puts $table [format "%-26s %-22s %9s %9s  %-26s %s" spare kind x_um y_um function nets]
proc um {value} {
    format %.3f [ord::dbu_to_microns $value]
}
foreach entry $new_registers {
    lassign $entry name flop anchor
    lassign [$flop getLocation] x y
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin=[[[$flop findITerm $pin] getNet] getName]
    }
    puts $table [format "%-26s %-22s %9s %9s  %-26s %s" [$flop getName] [[$flop getMaster] getName] \
        [um $x] [um $y] $name [join $nets " "]]
}
foreach entry $new_cells {
    lassign $entry name inst pins
    lassign [$inst getLocation] x y
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
            lappend nets [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
        }
    }
    puts $table [format "%-26s %-22s %9s %9s  %-26s %s" [$inst getName] [[$inst getMaster] getName] \
        [um $x] [um $y] "patch $name" [join $nets " "]]
}
foreach entry $hold_buffers {
    lassign $entry buffer_name end_name
    set inst [$block findInst $buffer_name]
    lassign [$inst getLocation] x y
    set nets {}
    foreach pin {A Y} {
        lappend nets $pin=[[[$inst findITerm $pin] getNet] getName]
    }
    puts $table [format "%-26s %-22s %9s %9s  %-26s %s" $buffer_name [[$inst getMaster] getName] \
        [um $x] [um $y] "hold, $end_name" [join $nets " "]]
}
close $table

# Spare flops and the registers of the patched RTL that they hold, for
# the equivalence check
set names [open $stage_dir/registers.txt w]
foreach entry $new_registers {
    puts $names "[[lindex $entry 1] getName] [lindex $entry 0]"
}
close $names

set rerouted [open $stage_dir/nets_touched.txt w]
foreach net $touched_nets {
    puts $rerouted [$net getName]
}
close $rerouted

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

set violations 0
set report [open $stage_dir/drc.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $report
set faults [check_wiring]

# Worst paths into the new and changed registers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set ends {}
foreach entry $new_registers {
    lappend ends [[lindex $entry 1] getName]/D
}
foreach {name old_port new_port} $changed_rows {
    lappend ends [[register $name] getName]/D
}
report_checks -path_delay max -scene ss -to [get_pins $ends] -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/paths_patch_setup.txt
report_checks -path_delay min -scene ff -to [get_pins $ends] -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/paths_patch_hold.txt
report_checks -path_delay max -scene ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/paths_setup.txt

# Slack of the joined nets of release 2.0, before and after
set slack_table [open $stage_dir/joined_nets.txt w]
puts $slack_table [format "%-22s %-14s %10s %10s %10s %10s" port net setup_before setup_after hold_before hold_after]
dict for {port before} $slack_before {
    set net [dict get $binding $port]
    lassign $before setup_before hold_before
    lassign [net_slacks $net] setup_after hold_after
    puts $slack_table [format "%-22s %-14s %10s %10s %10s %10s" $port [$net getName] $setup_before $setup_after \
        $hold_before $hold_after]
}
close $slack_table
report_checks -path_delay min -scene ff -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/paths_hold.txt

set figures [open $stage_dir/layout.txt w]
puts $figures [format "%-28s %12d" registers_added [llength $new_registers]]
puts $figures [format "%-28s %12d" patch_gates [llength $new_cells]]
puts $figures [format "%-28s %12d" spares_used [llength $used_spares]]
puts $figures [format "%-28s %12d" hold_spare_buffers [llength $hold_buffers]]
puts $figures [format "%-28s %12d" cells_added [expr {[llength [$block getInsts]] - $start_cells}]]
puts $figures [format "%-28s %12d" cells_moved $moved]
puts $figures [format "%-28s %12d" nets_touched [llength $touched_nets]]
foreach corner $timing_corners {
    puts $figures [format "%-28s %12.1f" setup_wns_${corner}_ps [worst_slack -max -scene $corner]]
    puts $figures [format "%-28s %12.1f" setup_tns_${corner}_ps [total_negative_slack -max -scene $corner]]
    puts $figures [format "%-28s %12.1f" hold_wns_${corner}_ps [worst_slack -min -scene $corner]]
    puts $figures [format "%-28s %12.1f" hold_tns_${corner}_ps [total_negative_slack -min -scene $corner]]
}
puts $figures [format "%-28s %12d" drc_violations $violations]
puts $figures [format "%-28s %12d" wiring_faults $faults]
close $figures

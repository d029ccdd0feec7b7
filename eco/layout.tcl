# ------------------------------------------------------------------
# layout.tcl  Backlog ECO on the release 1.0 final database
# ------------------------------------------------------------------
# Environment: START_DB (release 1.0 final stage), START_CHAINS (its scan
# chain report), SYNTH_NETLIST (patched RTL), PATCH_NETLIST (patch
# logic), STAGE_DIR.

source flow/settings.tcl
set timing_corners {ss ff}
source flow/libraries.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

set_routing_layers -signal $routing_layers
remove_fillers
set start_cells [llength [$block getInsts]]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# ------------------------------------------------------------------
# Registers of the release 1.0 layout
# ------------------------------------------------------------------

# Register instances keep the RTL name with a suffix such as $_DFF_P_,
# and their brackets are escaped in the database.
proc plain {name} {
    string map {\\ ""} $name
}
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
        dict set registers [plain $base] $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: no register $name in the layout"
    }
    dict get $registers $name
}

# ------------------------------------------------------------------
# New registers, as the patched RTL names them
# ------------------------------------------------------------------

# Each new register is placed beside a register of the same kind and
# clock (its anchor), takes that register's clock leaf and scan enable,
# and follows it in its scan chain.
set new_rows {
    u_output_packer.offered_backlog  u_output_packer.offered_second  offered_backlog_n     offered_backlog_next
    u_output_packer.event_backlog    u_output_packer.event_second    event_backlog_n       event_backlog_next
    u_registers.irq_status[4]        u_registers.irq_status[3]       irq_status_backlog_n  irq_status_backlog_next
    u_registers.irq_enable[4]        u_registers.irq_enable[3]       irq_enable_backlog_n  irq_enable_backlog_next
}
for {set bit 0} {$bit < 2} {incr bit} {
    lappend new_rows u_core_status.backlog_events\[$bit\] u_core_status.missing_events\[$bit\] \
        backlog_events_n\[$bit\] backlog_events_next\[$bit\]
    lappend new_rows u_registers.backlog_seen\[$bit\] u_registers.missing_seen\[$bit\] \
        backlog_seen_n\[$bit\] backlog_seen_next\[$bit\]
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend new_rows u_core_status.backlog_count\[$bit\] u_core_status.second_count\[$bit\] \
        backlog_count_n\[$bit\] backlog_count_next\[$bit\]
    lappend new_rows u_registers.shadow_backlog\[$bit\] u_registers.shadow_second\[$bit\] \
        shadow_backlog_n\[$bit\] shadow_backlog_next\[$bit\]
}

# Full names and masters from the synthesized netlist
set synth_flops {}
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(DFFHQNx[123]_ASAP7_75t_(?:L|R|SL))\s+\\(\S+)\s} $line -> master name]
        && [regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} {
        dict set synth_flops $base [list $master $name]
    }
}
close $netlist

# ------------------------------------------------------------------
# Registers that the patch reads or changes
# ------------------------------------------------------------------

set read_rows {
    core_reset_n          u_reset_core.reset
    core_in_reset_n       u_reset_core.reset
    axi_reset_n           u_reset_axi.reset
    mac_status_backlog_n  u_output_packer.mac_status[4]
    ready_port_n          u_output_packer.ready_port
    offered_last_n        u_output_packer.offered_last
    offered_dropped_n     u_output_packer.offered_dropped
    offered_missing_n     u_output_packer.offered_missing
    clear_counters_n      u_core_status.clear_counters
    write_request_n       u_axi_slave.write_request
    write_data_backlog_n  u_axi_slave.write_data[4]
    read_fetch_n          u_axi_slave.read_fetch
}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend read_rows write_address_n\[$bit\] u_axi_slave.write_address\[$bit\]
    lappend read_rows read_address_n\[$bit\] u_axi_slave.read_address\[$bit\]
}

# The patch takes the D net that release 1.0 gives these registers and
# drives their D pins in its place.
set changed_rows {
    u_axi_slave.s_axi_rresp[1]  rresp_error_old  rresp_error_next
    u_registers.irq             irq_old          irq_next
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend changed_rows u_axi_slave.s_axi_rdata\[$bit\] rdata_old\[$bit\] rdata_next\[$bit\]
}

# ------------------------------------------------------------------
# Patch netlist
# ------------------------------------------------------------------

set source [open $::env(PATCH_NETLIST)]
set text [read $source]
close $source
if {[regexp {\massign\M|1'b} $text]} {
    error "eco: the patch netlist has assignments or constants, which this script does not place"
}
set patch_cells {}
foreach {all master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        dict set pins $pin [string trim $net]
    }
    lappend patch_cells [list $master $name $pins]
}
if {[llength $patch_cells] == 0} {
    error "eco: no cells in $::env(PATCH_NETLIST)"
}

# ------------------------------------------------------------------
# Global route session
# ------------------------------------------------------------------

# The incremental router reads the usage of the routed wires, which is
# not the release's global-route map. The rotate region is read that way
# before and after the edits, to show that the ECO leaves it as it was.
source flow/rotate_region.tcl
global_route -start_incremental
global_route -end_incremental
source flow/congestion.tcl
file rename -force $stage_dir/congestion_map.csv $stage_dir/congestion_before.csv
set peaks_before $peaks

# Opened before the edits, so that the router follows every net that
# they touch.
global_route -start_incremental

# ------------------------------------------------------------------
# Bindings of the patch nets
# ------------------------------------------------------------------

# patch net -> layout net, and the cells each layout net is seen from
set binding {}
set anchor_points {}
set touched_nets {}

proc net_name {patch_net} {
    return "eco_[string map {[ _ ] _} $patch_net]"
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach {port name} $read_rows {
    set net [[[register $name] findITerm QN] getNet]
    dict set binding $port $net
    dict set anchor_points $port [centre [register $name]]
    lappend touched_nets $net
}

foreach {name old_port new_port} $changed_rows {
    set inst [register $name]
    set d_pin [$inst findITerm D]
    set old_net [$d_pin getNet]
    $d_pin disconnect
    set new_net [odb::dbNet_create $block [net_name $new_port]]
    $d_pin connect $new_net
    dict set binding $old_port $old_net
    dict set binding $new_port $new_net
    dict set anchor_points $old_port [centre $inst]
    dict set anchor_points $new_port [centre $inst]
    lappend touched_nets $old_net
}

# ------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------

set new_registers {}
foreach {name anchor_name q_port d_port} $new_rows {
    if {![dict exists $synth_flops $name]} {
        error "eco: the synthesized netlist has no register $name"
    }
    lassign [dict get $synth_flops $name] synth_master synth_name
    regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $synth_master -> drive vt
    set anchor [register $anchor_name]
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [escaped $synth_name]]

    set clock_net [[$anchor findITerm CLK] getNet]
    set enable_net [[$anchor findITerm SE] getNet]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
    set q_net [odb::dbNet_create $block [net_name $q_port]]
    set d_net [odb::dbNet_create $block [net_name $d_port]]
    [$flop findITerm QN] connect $q_net
    [$flop findITerm D] connect $d_net
    dict set binding $q_port $q_net
    dict set binding $d_port $d_net
    lappend touched_nets $clock_net $enable_net

    lassign [$anchor getLocation] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    dict set anchor_points $q_port [centre $anchor]
    dict set anchor_points $d_port [centre $anchor]
    lappend new_registers [list $flop $anchor]
}

# ------------------------------------------------------------------
# Patch cells
# ------------------------------------------------------------------

set new_cells {}
foreach cell $patch_cells {
    lassign $cell master_name name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "eco_patch$name"]
    dict for {pin patch_net} $pins {
        if {![dict exists $binding $patch_net]} {
            if {[regexp {^\w+\[?\d*\]?$} $patch_net] && ![string match _*_ $patch_net]} {
                error "eco: patch port $patch_net is bound to nothing"
            }
            dict set binding $patch_net [odb::dbNet_create $block [net_name "patch$patch_net"]]
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        $iterm connect [dict get $binding $patch_net]
    }
    lappend new_cells [list $inst $pins]
}

# ------------------------------------------------------------------
# First places of the patch cells
# ------------------------------------------------------------------

# Each cell goes to the mean of the registers and patch cells that it
# joins, twenty times over, so that chains of patch cells spread between
# their registers.
set points $anchor_points
for {set pass 0} {$pass < 20} {incr pass} {
    foreach entry $new_cells {
        lassign $entry inst pins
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
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict for {pin patch_net} $pins {
            if {[string match _*_ $patch_net]} {
                dict set points $patch_net [list $x $y]
            }
        }
    }
}
foreach entry $new_cells {
    if {[[lindex $entry 0] getPlacementStatus] ne "PLACED"} {
        error "eco: patch cell [[lindex $entry 0] getName] joins no placed cell"
    }
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# A chain passes from a flop's QN to the next SI, at times through hold
# buffers, and ends at a scan_out port buffer.
proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}
proc reaches_scan {net depth} {
    if {$depth > 12} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return 1
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_scan [$output getNet] [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# The load that continues a chain from a flop's output net: its successor's
# SI, or the first buffer of a path that serves the chain alone.
proc chain_load {net} {
    for {set depth 0} {$depth < 12} {incr depth} {
        set found {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list $iterm ""]
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_scan [$output getNet] 1]} {
                        lappend found [list $iterm [$output getNet]]
                    }
                }
            }
        }
        if {[llength $found] != 1} {
            error "eco: [llength $found] chain loads on [$net getName]"
        }
        lassign [lindex $found 0] iterm next_net
        if {$next_net eq ""} {
            return $iterm
        }
        set loads 0
        foreach other [$next_net getITerms] {
            if {![$other isOutputSignal]} {
                incr loads
            }
        }
        if {$loads + [llength [$next_net getBTerms]] == 1} {
            return $iterm
        }
        set net $next_net
    }
    error "eco: chain from [$net getName] is too deep"
}

set scan_inserted 0
foreach entry $new_registers {
    lassign $entry flop anchor
    set anchor_net [[$anchor findITerm QN] getNet]
    set load [chain_load $anchor_net]
    set load_net [$load getNet]
    $load disconnect
    $load connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $anchor_net
    lappend touched_nets $anchor_net $load_net
    incr scan_inserted
}

# ------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------

# Cells of release 1.0 are locked, so only the new ones move to free sites.
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
}
check_placement -verbose

# ------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------

set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# Rotate region usage after the edits
source flow/congestion.tcl

detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer $top_signal_layer \
    -verbose 1

write_db $stage_dir/brx.odb

# ------------------------------------------------------------------
# Scan chain report
# ------------------------------------------------------------------

# Each chain is traced from its scan input to its scan output, and must
# hold the flops of release 1.0 and those inserted into it.
proc next_scan_flop {net} {
    for {set depth 0} {$depth < 12} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return ""
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [$iterm getInst]
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_scan [$output getNet] 1]} {
                        set next [$output getNet]
                    }
                }
            }
        }
        if {$next eq ""} {
            error "eco: a chain stops at [$net getName]"
        }
        set net $next
    }
    error "eco: a chain runs too deep at [$net getName]"
}

set start_lengths {}
set report [open $::env(START_CHAINS)]
foreach line [split [read $report] \n] {
    if {[regexp {^(\d+)\s+(clk|axi_clk)\s+(\d+)\s} $line -> chain clock flops]} {
        dict set start_lengths $chain [list $clock $flops]
    }
}
close $report

set chain_report [open $stage_dir/scan_chains.txt w]
puts $chain_report [format "%-6s %-8s %8s  %s" chain clock flops "first and last flop"]
set chain_total 0
dict for {chain entry} $start_lengths {
    lassign $entry clock start_flops
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[set flop [next_scan_flop $net]] ne ""} {
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {[llength $flops] > 2 * $start_flops} {
            error "eco: chain $chain does not end"
        }
    }
    puts $chain_report [format "%-6d %-8s %8d  %s %s" $chain $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain_total [expr {[llength $flops] - $start_flops}]
}
close $chain_report
if {$chain_total != $scan_inserted} {
    error "eco: chains grew by $chain_total flops, $scan_inserted were inserted"
}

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

set added [open $stage_dir/added_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        puts $added [$inst getName]
    }
}
close $added

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_checks -path_delay max -scene ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/paths_setup.txt
report_checks -path_delay min -scene ff -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/paths_hold.txt
set figures [open $stage_dir/layout.txt w]
puts $figures [format "%-28s %12d" registers_added [llength $new_registers]]
puts $figures [format "%-28s %12d" patch_cells [llength $new_cells]]
puts $figures [format "%-28s %12d" cells_added [expr {[llength [$block getInsts]] - $start_cells}]]
puts $figures [format "%-28s %12d" nets_rerouted [llength $touched_nets]]
puts $figures [format "%-28s %12d" scan_flops_inserted $scan_inserted]
foreach corner $timing_corners {
    puts $figures [format "%-28s %12.1f" setup_wns_${corner}_ps [worst_slack -max -scene $corner]]
    puts $figures [format "%-28s %12.1f" setup_tns_${corner}_ps [total_negative_slack -max -scene $corner]]
    puts $figures [format "%-28s %12.1f" hold_wns_${corner}_ps [worst_slack -min -scene $corner]]
    puts $figures [format "%-28s %12.1f" hold_tns_${corner}_ps [total_negative_slack -min -scene $corner]]
}
puts $figures [format "%-28s %12d" drc_violations $violations]
dict for {layer_name peak} $peaks {
    puts $figures [format "%-28s %12.4f  %12.4f before" rotate_wire_usage_$layer_name $peak \
        [dict get $peaks_before $layer_name]]
}
close $figures

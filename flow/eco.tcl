# ------------------------------------------------------------------
# eco.tcl  Timing repair on the extracted routed design
# ------------------------------------------------------------------
# Environment: ROUTE_DB (from the detailed route stage), STAGE_DIR.

source flow/settings.tcl
set timing_corners {ss ff}
source flow/libraries.tcl

read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

extract_parasitics -for_timing

# Port budgets count from the mean register arrival at the time they are
# read, and the extracted wires have moved it. They are read again, as
# sign-off reads them, and the loads that they set need the wires
# extracted again.
read_sdc constraints/brx_func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing
set before [list [worst_slack -max -scene ss] [total_negative_slack -max -scene ss] \
                 [worst_slack -min -scene ff] [worst_slack -min -scene ss]]
set cells_before [llength [$block getInsts]]

# ------------------------------------------------------------------
# Late paths through the repairs of global route
# ------------------------------------------------------------------

# The hold repair at global route priced the clock tree by estimate, and
# on the routed design some of its buffers and slower cells sit on late
# paths whose hold slack no longer needs them. Such cells first take the
# SLVT master of the same footprint, which keeps every wire, and hold
# buffers whose delay the hold slack still covers are then removed and
# their nets routed again. The repair rounds below mend any hold miss that
# this leaves.
set eco_hold_keep  25    ;# ps of hold slack that a path keeps through a swap or removal
set eco_late_paths 3000  ;# late endpoints searched

proc late_path_pins {} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay max -scene ss -group_path_count $::eco_late_paths \
                          -endpoint_path_count 1 -slack_max 0.0] {
        set path_pins {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] == "output" && [get_cells -quiet -of_objects $pin] != ""} {
                lappend path_pins $pin
            }
        }
        lappend pins $path_pins
    }
    return $pins
}

# Earliest arrival over both transitions, at the fast corner
proc min_arrival {pin} {
    set arrivals {}
    foreach property {arrival_min_rise arrival_min_fall} {
        set value [get_property $pin $property]
        if {$value != "" && abs($value) < 1e20} {
            lappend arrivals $value
        }
    }
    return [tcl::mathfunc::min {*}$arrivals]
}

set cells_swapped 0
for {set pass 0} {$pass < 3} {incr pass} {
    set swaps 0
    foreach path_pins [late_path_pins] {
        foreach pin $path_pins {
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(.*)_ASAP7_75t_[LR]$} [get_property $cell ref_name] -> base]} {
                continue
            }
            set fast [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
            if {$fast != "" && [get_property $pin slack_min] >= $eco_hold_keep} {
                replace_cell $cell $fast
                incr swaps
            }
        }
    }
    incr cells_swapped $swaps
    if {$swaps == 0} {
        break
    }
}

# Each path spends its hold slack once, on the buffers taken out of it
set removed {}
foreach path_pins [late_path_pins] {
    set spent 0.0
    foreach pin $path_pins {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![string match hold* $name] || [lsearch -exact $removed $name] >= 0} {
            continue
        }
        set delay [expr {[min_arrival $pin] - [min_arrival [get_pins $name/A]]}]
        if {[get_property $pin slack_min] - $spent - $delay >= $eco_hold_keep} {
            set spent [expr {$spent + $delay}]
            lappend removed $name
        }
    }
}
if {[llength $removed] > 0} {
    global_route -start_incremental
    remove_buffers {*}$removed
    global_route -end_incremental
    set_routing_layers -signal $routing_layers
    detailed_route -droute_end_iter $route_iterations \
        -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer $top_signal_layer
    extract_parasitics -for_timing
}
set swap_figures [list $cells_swapped [llength $removed] [worst_slack -max -scene ss] [worst_slack -min -scene ff]]

# ------------------------------------------------------------------
# Power recovery on paths with setup slack to spare
# ------------------------------------------------------------------

# The setup repairs of the earlier stages sized and buffered for the
# estimated wires, and on the extracted ones many of their cells sit on
# paths with slack to spare. Cells on paths with more than the recovery
# margin of setup slack take smaller sizes or the LVT master, down to that
# margin, and the touched nets are routed again. The repair rounds below
# mend any setup or hold miss that this leaves. The power figures use one
# activity on every input and are only a measure of the change.
set eco_recover_margin 20   ;# ps of setup slack that a recovered path keeps

# Total power in mW at SS with every input at the same activity
proc uniform_power {file} {
    set_power_activity -global -activity 0.1
    report_power -scene ss > $file
    set report [open $file]
    set text [read $report]
    close $report
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
        error "eco: no total in $file"
    }
    return [expr {$watts * 1e3}]
}
set power_before [uniform_power $stage_dir/power_before_recovery.txt]
set area_before [expr {[rsz::design_area] * 1e12}]
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $eco_recover_margin
global_route -end_incremental
set_routing_layers -signal $routing_layers
detailed_route -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $routing_layers -] 0] -top_routing_layer $top_signal_layer
extract_parasitics -for_timing
set recover_figures [list $power_before [uniform_power $stage_dir/power_after_recovery.txt] $area_before [expr {[rsz::design_area] * 1e12}] \
                         [worst_slack -max -scene ss] [worst_slack -min -scene ff]]

# ------------------------------------------------------------------
# Rounds of repair, route and extraction
# ------------------------------------------------------------------

# Each round repairs on extracted wires, routes the touched nets again
# and is taken back if it loses. The hold cells are freed as in the
# earlier repairs. A round is kept for any gain, because the miss left
# after the step above is a narrow one.
unset_dont_use $hold_cells
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -all_gains -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -hold_args [list -max_buffer_percent $hold_buffer_percent]

# ------------------------------------------------------------------
# Shift mode hold repair
# ------------------------------------------------------------------

# Worst shift-mode slack at each corner, printed to the log
proc shift_slack {when} {
    set slack [dict create]
    foreach corner $::timing_corners {
        dict set slack setup_wns_$corner [worst_slack -max -scene $corner]
        dict set slack hold_wns_$corner [worst_slack -min -scene $corner]
    }
    dict for {name value} $slack {
        puts [format "shift %-13s %-13s %9.1f ps" $name $when $value]
    }
    return $slack
}

# The port budgets are resolved against the clock arrival at the time
# they are read, and the extracted wires have moved it since. The
# functional constraints are written out as they stand, to be read back
# unchanged after the shift repair.
write_sdc $stage_dir/func.sdc

# Shift mode has hold paths of its own, from the scan inputs that the
# functional constraints hold at 0 and from the last flop of each chain
# to the scan_out port that they cut. read_sdc only adds to what is set,
# whereas the session's first set_mode drops every constraint, so the
# repair works from the shift constraints alone.
set_mode shift
if {[llength [all_clocks]] > 0} {
    error "eco: the functional constraints were not dropped before the shift repair"
}
read_sdc constraints/brx_shift.sdc
set_propagated_clock [all_clocks]

# Port loads that are set again are timed wrongly until the wires are
# extracted again.
extract_parasitics -for_timing
set shift_before [shift_slack "before repair"]

# Paths from registers to D pins are timed alike in both modes, and the
# functional rounds have already repaired their hold. The shift round
# leaves them out, so that its higher aim below spends delay only on the
# scan paths and on the paths of ports, whose budgets differ between the
# modes. Aimed at all ends (run 50), it added most of the 542 hold buffers
# that D pins gained between the routed design and the ECO, and of the 520
# in chains behind them, which cost setup slack and power in function.
set register_d_pins [get_pins -of_objects [all_registers] -filter "name == D"]

# Worst hold slack at FF from a register to a D pin, or "" if none is timed
proc register_d_hold {} {
    set paths [find_timing_paths -path_delay min -scene ff -from [all_registers -clock_pins] \
                   -to $::register_d_pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}
puts "shift register-to-D hold at FF before repair: [register_d_hold] ps"
set_false_path -hold -from [all_registers -clock_pins] -to $register_d_pins
puts "shift register-to-D hold at FF, left out of the repair: [register_d_hold]"

# Scan paths are short, and after fill the final extraction read one of
# them 6.5 ps worse than this round did, a hold miss of 0.3 ps at FF. The
# round therefore aims 6 ps higher than the functional one.
set shift_hold_margin [expr {$eco_hold_margin + 6}]
repair_routed_timing -rounds 1 -hold_margin $shift_hold_margin -skip_design \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -hold_args [list -max_buffer_percent $hold_buffer_percent]
unset_path_exceptions -hold -from [all_registers -clock_pins] -to $register_d_pins
set d_hold_after [register_d_hold]
if {$d_hold_after == ""} {
    error "eco: the paths from registers to D pins are still left out after the shift repair"
}
puts "shift register-to-D hold at FF after repair: $d_hold_after ps"
set shift_after [shift_slack "after repair"]

# The tester budgets go with the clocks, and the rest of brx_shift.sdc is
# common to both modes, so the functional constraints then stand exactly
# as they did before the shift repair.
delete_clock -all
unset_case_analysis [get_ports scan_en]
read_sdc $stage_dir/func.sdc
set_dont_use $hold_cells

write_db $stage_dir/brx.odb

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

detailed_route -check_only -output_drc $stage_dir/drc.rpt
set violations 0
set report [open $stage_dir/drc.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $report
set faults [check_wiring]

extract_parasitics -for_timing
report_checks -path_delay max -scene ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/paths_setup.txt
report_checks -path_delay min -scene ff -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/paths_hold.txt
set figures [open $stage_dir/eco.txt w]
puts $figures [format "%-28s %12.1f" setup_wns_ss_before_ps [lindex $before 0]]
puts $figures [format "%-28s %12.1f" setup_tns_ss_before_ps [lindex $before 1]]
puts $figures [format "%-28s %12.1f" hold_wns_ff_before_ps [lindex $before 2]]
puts $figures [format "%-28s %12.1f" hold_wns_ss_before_ps [lindex $before 3]]
foreach corner $timing_corners {
    puts $figures [format "%-28s %12.1f" setup_wns_${corner}_ps [worst_slack -max -scene $corner]]
    puts $figures [format "%-28s %12.1f" setup_tns_${corner}_ps [total_negative_slack -max -scene $corner]]
    puts $figures [format "%-28s %12.1f" hold_wns_${corner}_ps [worst_slack -min -scene $corner]]
    puts $figures [format "%-28s %12.1f" hold_tns_${corner}_ps [total_negative_slack -min -scene $corner]]
}
foreach {suffix slack} [list _before $shift_before "" $shift_after] {
    dict for {name value} $slack {
        puts $figures [format "%-28s %12.1f" shift_$name${suffix}_ps $value]
    }
}
puts $figures [format "%-28s %12.1f" hold_wns_shift_before_ps \
    [tcl::mathfunc::min [dict get $shift_before hold_wns_ss] [dict get $shift_before hold_wns_ff]]]
puts $figures [format "%-28s %12.1f" hold_wns_shift_ps \
    [tcl::mathfunc::min [dict get $shift_after hold_wns_ss] [dict get $shift_after hold_wns_ff]]]
puts $figures [format "%-28s %12d" cells_swapped_to_slvt [lindex $swap_figures 0]]
puts $figures [format "%-28s %12d" hold_buffers_removed [lindex $swap_figures 1]]
puts $figures [format "%-28s %12.1f" setup_wns_ss_after_swap_ps [lindex $swap_figures 2]]
puts $figures [format "%-28s %12.1f" hold_wns_ff_after_swap_ps [lindex $swap_figures 3]]
puts $figures [format "%-28s %12.2f" uniform_power_before_recovery_mw [lindex $recover_figures 0]]
puts $figures [format "%-28s %12.2f" uniform_power_after_recovery_mw [lindex $recover_figures 1]]
puts $figures [format "%-28s %12.1f" design_area_before_recovery_um2 [lindex $recover_figures 2]]
puts $figures [format "%-28s %12.1f" design_area_after_recovery_um2 [lindex $recover_figures 3]]
puts $figures [format "%-28s %12.1f" setup_wns_ss_after_recovery_ps [lindex $recover_figures 4]]
puts $figures [format "%-28s %12.1f" hold_wns_ff_after_recovery_ps [lindex $recover_figures 5]]
puts $figures [format "%-28s %12d" cells_added [expr {[llength [$block getInsts]] - $cells_before}]]
puts $figures [format "%-28s %12d" drc_violations $violations]
puts $figures [format "%-28s %12d" wiring_faults $faults]
close $figures

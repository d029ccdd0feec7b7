# ------------------------------------------------------------------
# report_gates.tcl  Worst paths through the release 2.0 clock gates
# ------------------------------------------------------------------
# Environment: FINAL_DIR, CORNER (ss or ff), REPORT. One corner a
# session, setup at SS and hold at FF, as sign-off times them.

source flow/settings.tcl
set corner $::env(CORNER)
set timing_corners [list $corner]
source flow/libraries.tcl

set final_dir $::env(FINAL_DIR)
read_db $final_dir/brx.odb
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc
set_propagated_clock [all_clocks]
read_spef $final_dir/brx.spef

set delay [expr {$corner eq "ss" ? "max" : "min"}]
set report [open $::env(REPORT) w]

# Enables of the SRAM gates and of the aligner's gates
set groups [dict create \
    sram_gate_enable    [get_pins -quiet {*.u_bank_*.u_gate.u_cell/ENA *.u_sign_?.u_gate.u_cell/ENA
                                          *.u_state_?.u_gate.u_cell/ENA *.u_buffer.u_gate.u_cell/ENA}] \
    aligner_gate_enable [get_pins -quiet {u_aligner.u_correlator_gate.u_cell/ENA u_aligner.g_slot*.u_gate.u_cell/ENA}]]

# Macro inputs behind the gated macro clocks
dict set groups sram_input [get_pins -quiet -of_objects [get_cells -quiet *.u_macro] -filter "direction == input"]

dict for {name pins} $groups {
    if {[llength $pins] == 0} {
        error "report_gates: no pins for $name"
    }
    set worst [get_property [lindex [find_timing_paths -path_delay $delay -to $pins -group_path_count 1] 0] slack]
    puts $report [format "%-22s %-3s %-5s %6d pins  worst slack %8.1f ps" $name $corner $delay [llength $pins] $worst]
}
puts $report ""
dict for {name pins} $groups {
    puts $report "==== $name, $delay at $corner"
    with_output_to_variable text {report_checks -path_delay $delay -to $pins -fields {slew cap fanout} -digits 1}
    puts $report $text
}
close $report

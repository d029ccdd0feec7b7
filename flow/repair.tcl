# ------------------------------------------------------------------
# repair.tcl  Setup repair at SS and hold repair at FF
# ------------------------------------------------------------------
# Environment: CTS_DB (from the clock tree stage), STAGE_DIR.

source flow/settings.tcl
set timing_corners {ss ff}
source flow/libraries.tcl

read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Every switching port gets a buffer of its own beside the pin. The
# command leaves out the inputs under case analysis in this mode (scan)
# and ports that already have a buffer, so those are looked at again.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

proc is_buffer {iterm} {
    string match BUF* [[[$iterm getInst] getMaster] getName]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk axi_clk}} {
        continue
    }
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
        set ready [expr {[llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]}]
    } else {
        set drivers [lmap iterm $iterms { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        set ready [expr {[llength $iterms] == 1 && [llength $drivers] == 1 && [is_buffer [lindex $drivers 0]]}]
    }
    if {$ready} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_$name -net_name port_$name \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr port_buffers
}
puts "port buffers added after buffer_ports: $port_buffers"

# Each net between a pin and its buffer is kept from every later repair,
# here and after routing, so that no repair takes the buffer out or
# joins logic to the pin. Run 22's routed repair rebuilt the logic behind
# mac_ready without its buffer. The buffer itself may still be resized.
set port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk axi_clk}} {
        continue
    }
    $net setDoNotTouch 1
    incr port_nets
}
puts "port nets kept from repair: $port_nets"

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

# The functional constraints hold scan_en at 0, and under that case the
# timer gives the nets of its distribution tree smaller slews than a
# switching scan_en has (run 25, routed: 269 against 330 ps at a lane
# gate's SE pin, over the limit of 320 ps). Sign-off holds those nets to
# the limit in both modes, so they are repaired here with the case lifted,
# with a margin for the routed wires, and the case is set again after.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $scan_enable_slew_margin
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Setup, then hold
# ------------------------------------------------------------------

# Hold padding sits mostly on the scan paths from QN to SI, one short
# wire each, which the small delay cells serve at a third of the area of
# a chain of buffers.
set before [list [worst_slack -max -scene ss] [worst_slack -min -scene ff]]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $stage_dir/brx.odb

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

report_checks -path_delay max -scene ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/paths_setup.txt
report_checks -path_delay min -scene ff -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/paths_hold.txt

set hold_count 0
set buffer_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match HB* $master]} {
        incr hold_count
    }
    if {[string match BUF* $master]} {
        incr buffer_count
    }
}
set figures [open $stage_dir/repair.txt w]
puts $figures [format "%-28s %12.1f" setup_wns_ss_before_ps [lindex $before 0]]
puts $figures [format "%-28s %12.1f" hold_wns_ff_before_ps [lindex $before 1]]
foreach corner $timing_corners {
    puts $figures [format "%-28s %12.1f" setup_wns_${corner}_ps [worst_slack -max -scene $corner]]
    puts $figures [format "%-28s %12.1f" setup_tns_${corner}_ps [total_negative_slack -max -scene $corner]]
    puts $figures [format "%-28s %12.1f" hold_wns_${corner}_ps [worst_slack -min -scene $corner]]
    puts $figures [format "%-28s %12.1f" hold_tns_${corner}_ps [total_negative_slack -min -scene $corner]]
}
puts $figures [format "%-28s %12d" delay_cells $hold_count]
puts $figures [format "%-28s %12d" buffers $buffer_count]
puts $figures [format "%-28s %12d" instances [llength [$block getInsts]]]
puts $figures [format "%-28s %12d" port_nets_kept $port_nets]
close $figures

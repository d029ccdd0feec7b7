# ------------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins, taps, grid and scan cells
# ------------------------------------------------------------------
# Environment: NETLIST (synthesized brx), STAGE_DIR (output folder).

source flow/settings.tcl
source flow/libraries.tcl

read_verilog $::env(NETLIST)
link_design brx
read_sdc constraints/brx_func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set W  $die_width
set H  $die_height
set NW $notch_width
set NH $notch_height
set m  $core_margin
set die_polygon  [list $NW 0 $W 0 $W $H 0 $H 0 $NH $NW $NH]
set core_polygon [list [expr {$NW + $m}] $m [expr {$W - $m}] $m [expr {$W - $m}] [expr {$H - $m}] \
                       $m [expr {$H - $m}] $m [expr {$NH + $m}] [expr {$NW + $m}] [expr {$NH + $m}]]
set core_area [expr {($W - 2 * $m) * ($H - 2 * $m) - $NW * $NH}]

initialize_floorplan -site $site_name -die_area $die_polygon -core_area $core_polygon
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers

# ------------------------------------------------------------------
# Macros, pins, taps and grid
# ------------------------------------------------------------------

source flow/macros.tcl
source flow/pins.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/power.tcl

# ------------------------------------------------------------------
# Scan cells and clock gates
# ------------------------------------------------------------------

source flow/scan_swap.tcl
source flow/clock_gates.tcl

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

set report [open $stage_dir/floorplan.txt w]
puts $report [format "%-22s %10.3f" die_width_um $W]
puts $report [format "%-22s %10.3f" die_height_um $H]
puts $report [format "%-22s %10.3f" notch_width_um $NW]
puts $report [format "%-22s %10.3f" notch_height_um $NH]
puts $report [format "%-22s %10.1f" core_area_um2 $core_area]
puts $report [format "%-22s %10.1f" synth_cell_area_um2 $cell_area]
puts $report [format "%-22s %10.1f" macro_area_um2 $macro_area]
puts $report [format "%-22s %10.4f" start_utilization [expr {($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-22s %10d" scan_flops $scan_flop_count]
puts $report [format "%-22s %10d" clock_gates $clock_gate_count]
close $report

write_db $stage_dir/brx.odb

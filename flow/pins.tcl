# ------------------------------------------------------------------
# pins.tcl  Ports on their edges
# ------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# ------------------------------------------------------------------
# LLR input, top edge of the notch
# ------------------------------------------------------------------

# place_pins keeps to the outer edges of the die, so these pins are put on
# M5 tracks one by one, in bus order from the west. The router takes the
# notch for a wide obstruction, so each shape starts two M5 pitches above
# the notch edge, past the 72 nm spacing of wide metal.
set llr_ports [list llr_valid]
for {set bit 0} {$bit < 64} {incr bit} {
    lappend llr_ports "llr_data\[$bit\]"
}
set m5_pitch  0.048
set m5_offset 0.012
set pin_length 0.168
set llr_step [expr {($NW - 2 * $llr_pin_inset) / ([llength $llr_ports] - 1)}]
set index 0
foreach name $llr_ports {
    set x [expr {$llr_pin_inset + $index * $llr_step}]
    set x [expr {round(($x - $m5_offset) / $m5_pitch) * $m5_pitch + $m5_offset}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x [expr {$NH + 2 * $m5_pitch + $pin_length / 2}]] \
        -pin_size [list 0.024 $pin_length]
    incr index
}

# ------------------------------------------------------------------
# North: AXI, interrupt, clocks, resets and scan
# ------------------------------------------------------------------

# The AXI side sits above the front end east of the alignment buffer.
# The core clock, its reset and scan spread over the posterior band,
# whose upper layers are free for their wires.
set axi_ports [port_names {s_axi_* irq axi_clk axi_rst_n}]
set core_north_ports [port_names {clk rst_n scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $axi_ports \
    -region top:[expr {$front_end_sram_end + $pin_corner_keepout}]-[expr {$NW + $front_end_gap}]
set_io_pin_constraint -pin_names $core_north_ports \
    -region top:[expr {$NW + $front_end_gap}]-[expr {$W - $pin_corner_keepout}]

# ------------------------------------------------------------------
# East: MAC output and burst descriptor
# ------------------------------------------------------------------

set mac_ports [port_names {mac_*}]
set_io_pin_constraint -pin_names $mac_ports -region right:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_keepout

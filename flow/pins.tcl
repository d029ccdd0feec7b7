# ------------------------------------------------------------------
# pins.tcl  Ports on their edges
# ------------------------------------------------------------------

# Every pin keeps the place and shape that release 1.1 gave it, so the
# chip's wiring to the block is the same in every release. The places
# were found by edge and bus order for release 1.0 (LLR input on the
# notch's top edge, MAC on the east edge, AXI, interrupt, clocks, resets
# and scan on the north edge) and are read from flow/pin_places.tcl.
source flow/pin_places.tcl
foreach row $pin_places {
    lassign $row name layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

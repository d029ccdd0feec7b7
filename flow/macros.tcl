# ------------------------------------------------------------------
# macros.tcl  SRAM placement by master and instance name, keep-outs
# ------------------------------------------------------------------
# Every fakeram has its pins on the west edge in M4, so R0 faces west
# and MY faces east. Only these two orientations are used.

set sram_instances {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_instances $inst
    }
}

# One instance of the master whose name is the RTL path with either
# separator, so the script serves flat and hierarchical netlists alike.
proc find_sram {master_name path} {
    set pattern "^[string map {/ {[./]}} $path]\[./\]u_macro$"
    set found {}
    foreach inst $::sram_instances {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name at $path, found [llength $found]"
    }
    return [lindex $found 0]
}

proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up   {value step} { expr {ceil($value / $step - 1e-9) * $step} }

set placed_srams {}
proc put_sram {master_name path x y orientation} {
    set inst [find_sram $master_name $path]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend ::placed_srams $inst
}

set wide_width   33.25   ;# fakeram7_256x256 and fakeram7_64x256
set wide_height  84.0
set short_height 46.8    ;# fakeram7_64x256
set narrow_width 16.72   ;# fakeram_256x128
set top_y [snap_down [expr {$H - $m - $wide_height}] $macro_step_y]

# ------------------------------------------------------------------
# Alignment buffer, north-west corner above the notch
# ------------------------------------------------------------------

set x $m
put_sram fakeram_256x128 u_alignment_buffer/u_bank_0 $x $top_y MY
set x [snap_up [expr {$x + $narrow_width + $message_channel}] $macro_step_x]
put_sram fakeram_256x128 u_alignment_buffer/u_bank_1 $x $top_y R0
set x [snap_up [expr {$x + $narrow_width + $macro_gap}] $macro_step_x]
put_sram fakeram_256x128 u_alignment_buffer/u_bank_2 $x $top_y MY
set front_end_sram_end [expr {$x + $narrow_width}]

# ------------------------------------------------------------------
# East end: output buffer, row state and signs
# ------------------------------------------------------------------

# Column A lies on the east edge with its pins west. Column B faces it
# across a channel, and column C stands back to back with B.
set column_a [snap_down [expr {$W - $m - $narrow_width}] $macro_step_x]
set column_b [snap_down [expr {$column_a - $message_channel - $narrow_width}] $macro_step_x]
set column_c [snap_down [expr {$column_b - $macro_gap - $narrow_width}] $macro_step_x]
set bottom_y [snap_up $m $macro_step_y]

put_sram fakeram_256x128 u_output_packer/u_buffer   $column_a $top_y    R0
put_sram fakeram_256x128 u_message_store/u_sign_1   $column_b $top_y    MY
put_sram fakeram_256x128 u_message_store/u_state_1  $column_a $bottom_y R0
put_sram fakeram_256x128 u_message_store/u_state_0  $column_b $bottom_y MY
put_sram fakeram_256x128 u_message_store/u_sign_0   $column_c $bottom_y R0

# ------------------------------------------------------------------
# Posterior banks along the north edge, Q buffer along the south edge
# ------------------------------------------------------------------

# Pair k of either memory holds bits 256k to 256k + 255 of a word. The
# posterior pairs start east of the front end and the Q buffer pairs at
# the notch, each row packed eastward.
set pair_x [snap_up [expr {$NW + $front_end_gap}] $macro_step_x]
set q_x    [snap_up [expr {$NW + $m}] $macro_step_x]
for {set k 0} {$k < 3} {incr k} {
    put_sram fakeram7_256x256 u_posterior_store/u_bank_e$k $pair_x $top_y MY
    set odd_x [snap_up [expr {$pair_x + $wide_width + $posterior_channel}] $macro_step_x]
    put_sram fakeram7_256x256 u_posterior_store/u_bank_o$k $odd_x $top_y R0
    set pair_x [snap_up [expr {$odd_x + $wide_width + $macro_gap}] $macro_step_x]

    put_sram fakeram7_64x256 u_q_buffer/u_bank_l0_$k $q_x $bottom_y MY
    set q_odd_x [snap_up [expr {$q_x + $wide_width + $q_buffer_channel}] $macro_step_x]
    put_sram fakeram7_64x256 u_q_buffer/u_bank_l1_$k $q_odd_x $bottom_y R0
    set q_x [snap_up [expr {$q_odd_x + $wide_width + $macro_gap}] $macro_step_x]
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

if {[llength $placed_srams] != [llength $sram_instances]} {
    error "placed [llength $placed_srams] of [llength $sram_instances] SRAMs"
}

# Every SRAM lies in the core, and no two come closer than two halos.
set core_box [list $m $m [expr {$W - $m}] [expr {$H - $m}]]
set notch_box [list 0 0 [expr {$NW + $m}] [expr {$NH + $m}]]
proc box_of {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}
proc boxes_overlap {a b margin} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 + $margin && $bx0 < $ax1 + $margin && $ay0 < $by1 + $margin && $by0 < $ay1 + $margin}
}
foreach inst $placed_srams {
    lassign [box_of $inst] x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    if {$x0 < $cx0 - 1e-6 || $y0 < $cy0 - 1e-6 || $x1 > $cx1 + 1e-6 || $y1 > $cy1 + 1e-6 ||
        [boxes_overlap [box_of $inst] $notch_box -1e-6]} {
        error "[$inst getName] lies outside the notched core"
    }
}
foreach first $placed_srams {
    foreach second $placed_srams {
        if {$first ne $second && [boxes_overlap [box_of $first] [box_of $second] [expr {2 * $macro_halo - 1e-6}]]} {
            error "[$first getName] and [$second getName] come closer than two halos"
        }
    }
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# The posterior read data leave the band downward to the rotators, and the
# rows right under the band filled up first. A soft blockage keeps global
# placement out of them, and legalization may still use them.
set band_x0 [lindex [box_of [find_sram fakeram7_256x256 u_posterior_store/u_bank_e0]] 0]
set band_x1 [lindex [box_of [find_sram fakeram7_256x256 u_posterior_store/u_bank_o2]] 2]
set band_edge [expr {$top_y - $macro_halo}]
create_blockage -region [list $band_x0 [expr {$band_edge - $band_keepout}] $band_x1 $band_edge] -soft

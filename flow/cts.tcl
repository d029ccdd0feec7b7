# ------------------------------------------------------------------
# cts.tcl  Clock trees and early SRAM clocks
# ------------------------------------------------------------------
# Environment: PLACE_DB (from the placement stage), STAGE_DIR.

source flow/settings.tcl
set timing_corners {ss ff}
source flow/libraries.tcl

read_db $::env(PLACE_DB)
read_sdc constraints/brx_func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

# The platform prices clock wires at the M2 to M3 average. The trunks
# are routed on M5, which has about a third of that resistance.
set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own,
# with a latency unrelated to the registers that feed them. Each SRAM's
# clock gate, or the SRAM where it has none, is left off and joined to
# the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sink [$inst findITerm clk]
        foreach iterm [[$sink getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set sink [[$iterm getInst] findITerm CLK]
            }
        }
        lappend srams [list $inst $sink]
        $sink disconnect
    }
}

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# Copies of the large clock gates go to their sink clusters, which keeps
# the gated branches as short as the free ones.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
    -clone_clock_gates -no_tree_balance
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# ------------------------------------------------------------------
# AXI tree against the core tree
# ------------------------------------------------------------------

# Paths cross between the two clocks in both directions and are timed
# as synchronous, so axi_clk must reach its registers with the mean
# latency of clk. Its small tree is delayed by buffers at the root.
set axi_root [[$block findBTerm axi_clk] getNet]
set core_mean [mean_clock_arrival clk ss]
set delay_buffers 0
while {[mean_clock_arrival axi_clk ss] < $core_mean - $clock_balance_step / 2 && $delay_buffers < 40} {
    lassign [[lindex [$axi_root getBTerms] 0] getFirstPinLocation] found x y
    set x [ord::dbu_to_microns $x]
    set y [expr {[ord::dbu_to_microns $y] - 5.0}]
    insert_buffer -net [$axi_root getName] -buffer_cell $clock_delay_buffer \
        -buffer_name axi_clk_delay -net_name axi_clk_delay -location [list $x $y]
    incr delay_buffers
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------

proc late_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return ""
}

# Candidates are the nets of the free clk tree, found from the port
# through the tree buffers and never past a clock gate, each with the
# late arrival at its driver's output.
set clock_nets {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                set arrival [late_arrival [get_pins [$inst getName]/Y] ss]
                lappend clock_nets [list [$output getNet] [$inst getName]/Y $output $arrival]
                lappend next [$output getNet]
            }
        }
    }
    set frontier $next
}

# Each SRAM's gate gets a buffer of its own beside it, because the
# tree's wire to it would add some 50 ps. The tree net that it joins
# then carries one small input more.
proc join_sram {sram sink net} {
    lassign [$sink getAvgXY] found x y
    $sink connect $net
    insert_buffer -load_pins [list [[$sink getInst] getName]/[[$sink getMTerm] getName]] \
        -buffer_cell $::sram_clock_buffer \
        -buffer_name [$sram getName]_clock -net_name [$sram getName]_clock \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    [$sink getNet] setSigType CLOCK
    estimate_parasitics -placement
    return [late_arrival [get_pins [$sram getName]/clk] ss]
}

set sram_report [open $stage_dir/sram_clocks.txt w]
puts $sram_report [format "%-40s %9s %9s %9s %8s  %s" sram launch_ps target_ps clock_ps lead_ps net]
foreach entry $srams {
    lassign $entry sram sink
    set name [$sram getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set launch {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_register_clock] && [get_full_name [get_property $start instance]] ne $name} {
            set arrival [late_arrival $start ss]
            if {$arrival ne ""} {
                lappend launch $arrival
            }
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
    set target [expr {$mean - $sram_clock_lead}]

    # The buffer, the gate and the wire come on top of the driver's
    # arrival, as a fixed stage and a share for each micron of wire. The
    # share is learnt from each trial, and every trial takes a new net.
    lassign [$sink getAvgXY] found x y
    set stage $sram_clock_stage
    if {[$sink getInst] ne $sram} {
        set stage [expr {$stage + $sram_gate_stage}]
    }
    set per_um $sram_clock_per_um
    set best ""
    set best_error 1e9
    set tried {}
    for {set attempt 0} {$attempt < $sram_clock_trials && abs($best_error) > $clock_balance_step / 2} {incr attempt} {
        set choice ""
        set choice_gap 1e9
        foreach candidate $clock_nets {
            lassign $candidate net driver_pin driver arrival
            lassign [$driver getAvgXY] found dx dy
            set distance [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
            if {$arrival eq "" || $distance > $sram_clock_reach || $net in $tried} {
                continue
            }
            set expected [expr {$arrival + $stage + $per_um * $distance}]
            if {abs($expected - $target) < $choice_gap} {
                set choice $candidate
                set choice_gap [expr {abs($expected - $target)}]
                set choice_distance $distance
            }
        }
        if {$choice eq ""} {
            break
        }
        lassign $choice net driver_pin driver arrival
        lappend tried $net
        begin_trial
        set clock [join_sram $sram $sink $net]
        end_trial -undo
        set error [expr {$clock - $target}]
        puts [format "sram %s trial %d: %s at %.1f um, driver %.1f, clock %.1f, target %.1f" \
            $name $attempt [$net getName] $choice_distance $arrival $clock $target]
        if {abs($error) < abs($best_error)} {
            set best $choice
            set best_error $error
        }
        if {$choice_distance > 1.0} {
            set per_um [expr {max(0.0, ($clock - $arrival - $stage) / $choice_distance)}]
        }
    }
    if {$best eq ""} {
        error "no clk tree net within $sram_clock_reach um of $name"
    }
    lassign $best net driver_pin driver arrival
    set clock [join_sram $sram $sink $net]
    puts $sram_report [format "%-40s %9.1f %9.1f %9.1f %8.1f  %s" $name $mean $target $clock \
        [expr {$mean - $clock}] [$net getName]]
}
close $sram_report

# ------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------

# Port budgets count from the mean register arrival once the tree is
# built, so the constraints are read again.
read_sdc constraints/brx_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_db $stage_dir/brx.odb

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

# Register clock pins only, each at the mean of its early and late
# arrival, the way the port budgets count.
set figures [open $stage_dir/cts.txt w]
set sinks {}
foreach clock {clk axi_clk} {
    dict set sinks $clock [::clock_arrival::sinks $clock]
    foreach corner $timing_corners {
        set arrivals [dict values [dict get $sinks $clock $corner]]
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        puts $figures [format "%-28s %12.1f" ${clock}_insertion_mean_${corner}_ps [mean_clock_arrival $clock $corner]]
        puts $figures [format "%-28s %12.1f" ${clock}_insertion_min_${corner}_ps $low]
        puts $figures [format "%-28s %12.1f" ${clock}_insertion_max_${corner}_ps $high]
        puts $figures [format "%-28s %12.1f" ${clock}_skew_${corner}_ps [expr {$high - $low}]]
    }
}

# Registers behind a clock gate against the free ones
set gated {}
foreach sink [get_fanout -from [get_pins -hierarchical */GCLK] -endpoints_only] {
    if {[string match */CLK [get_full_name $sink]]} {
        dict set gated [get_full_name $sink] 1
    }
}
foreach corner $timing_corners {
    set gated_sum 0.0
    set gated_count 0
    set free_sum 0.0
    set free_count 0
    dict for {pin arrival} [dict get $sinks clk $corner] {
        if {[dict exists $gated [get_full_name $pin]]} {
            set gated_sum [expr {$gated_sum + $arrival}]
            incr gated_count
        } else {
            set free_sum [expr {$free_sum + $arrival}]
            incr free_count
        }
    }
    puts $figures [format "%-28s %12.1f" clk_gated_mean_${corner}_ps [expr {$gated_sum / max(1, $gated_count)}]]
    puts $figures [format "%-28s %12.1f" clk_free_mean_${corner}_ps [expr {$free_sum / max(1, $free_count)}]]
}
puts $figures [format "%-28s %12d" clk_gated_registers $gated_count]
puts $figures [format "%-28s %12d" clock_buffers [llength [get_cells -quiet clkbuf*]]]
close $figures

report_clock_skew -setup > $stage_dir/clock_skew.txt
report_clock_skew -hold >> $stage_dir/clock_skew.txt

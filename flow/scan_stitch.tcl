# ------------------------------------------------------------------
# scan_stitch.tcl  Sixteen chains stitched by location
# ------------------------------------------------------------------
# Chains 0 to 14 hold the flops on clk and chain 15 those on axi_clk, so
# no chain changes clock and no lockup latch is needed. SDFH has only QN,
# so every stage inverts the shifted data.

# ------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------

# A clock net is traced back through clock gates, buffers and inverters
# to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set domain_of_net {}
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $domain_of_net $clock_net]} {
        dict set domain_of_net $clock_net [clock_port $clock_net]
    }
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch -- [dict get $domain_of_net $clock_net] {
        clk     { lappend core_flops $entry }
        axi_clk { lappend axi_flops $entry }
        default { error "scan flop [$inst getName] has no clock from clk or axi_clk" }
    }
}

# ------------------------------------------------------------------
# Order within a chain
# ------------------------------------------------------------------

# A chain covers one vertical strip. It runs south in bands along the west
# half and back north along the east half, so both ends lie near the scan
# pins on the north edge.
set band_height [ord::microns_to_dbu 5.4]
proc chain_order {flops band_height} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set order {}
    foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] southward {1 0} {
        set bands {}
        foreach entry $part {
            dict lappend bands [expr {[lindex $entry 2] / $band_height}] $entry
        }
        set band_list [lsort -integer [dict keys $bands]]
        if {$southward} {
            set band_list [lreverse $band_list]
        }
        set eastward 1
        foreach band $band_list {
            set row [lsort -integer -index 1 [dict get $bands $band]]
            if {!$eastward} {
                set row [lreverse $row]
            }
            lappend order {*}[lmap entry $row { lindex $entry 0 }]
            set eastward [expr {!$eastward}]
        }
    }
    return $order
}

set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set core_count [llength $core_flops]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set first [expr {$chain * $core_count / $core_chain_count}]
    set last  [expr {($chain + 1) * $core_count / $core_chain_count - 1}]
    lappend chains [chain_order [lrange $core_flops $first $last] $band_height]
}
lappend chains [chain_order $axi_flops $band_height]

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

proc output_net {inst} {
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    }
    return [$output getNet]
}

set spare_ties {}
set chain_report [open $stage_dir/scan_chains.txt w]
puts $chain_report [format "%-6s %-8s %8s  %s" chain clock flops "first and last flop"]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set previous [$scan_in getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties each scan output low through a port buffer, which now
    # takes the last flop of the chain instead.
    set port_net [$scan_out getNet]
    set port_buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer ne ""} {
        set buffer_input [$port_buffer findITerm A]
        lappend spare_ties [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
        }
        $scan_out disconnect
        $scan_out connect $previous
    }

    set clock [expr {$chain < $core_chain_count ? "clk" : "axi_clk"}]
    puts $chain_report [format "%-6d %-8s %8d  %s %s" $chain $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $chain_report

# Tie cells that drove only the scan outputs go.
foreach net [lsort -unique $spare_ties] {
    set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
    if {$loads == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

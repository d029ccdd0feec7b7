# ------------------------------------------------------------------
# clock_gates.tcl  Clock gates open while shifting
# ------------------------------------------------------------------

# Every ICG must pass the clock in shift. The RTL ties SE of its own
# gates to scan_en; a gate whose SE is elsewhere is moved onto it.
set clock_gate_count 0
set clock_gates_moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_en_net} {
        $enable disconnect
        $enable connect $scan_en_net
        incr clock_gates_moved
    }
    incr clock_gate_count
}
puts "clock gates: $clock_gate_count, moved onto scan_en: $clock_gates_moved"

# A gate in front of an SRAM drives the macro's 25 fF clock pin, which
# is more than the gate that the RTL instantiates can drive within the
# clock slew limit.
set sram_gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        set gate [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
            $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate]
            incr sram_gates
        }
    }
}
puts "SRAM clock gates: $sram_gates, now $sram_clock_gate"


# ------------------------------------------------------------------
# scan_swap.tcl  Plain flops to scan flops
# ------------------------------------------------------------------

# DFFHQNx1 to x3 become SDFHx1 to x3 of the same threshold. Both have only
# QN, so the flop keeps its function. The masters differ in pins, which
# swapMaster refuses, so each flop is made anew under its own name.
# Synchronizer stages (DFFASRHQNx1) have no scan twin and stay off chains.

set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_flop_count 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    incr scan_flop_count
}
global_connect

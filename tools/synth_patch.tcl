# ------------------------------------------------------------------
# synth_patch.tcl  Synthesis of an ECO's patch logic
# ------------------------------------------------------------------
# Run from the repository root:
#   gatesyn tools/synth_patch.tcl OUT_DIR TOP SDC SOURCES..

lassign $argv out_dir top sdc
set sources [lrange $argv 3 end]

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The patch is combinational, so flops, latches and clock gates stay out.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFF*_ASAP7_75t_* SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICG*
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set_thread_count 1
read_rtl -top $top $sources
read_sdc $sdc

synthesize
report_results               > $out_dir/results.txt
report_cell_usage            > $out_dir/cells.txt
report_checks -path_count 4  > $out_dir/paths.txt
write_netlist $out_dir/patch.v

# ------------------------------------------------------------------
# synth.tcl  Synthesis of brx at the slow corner
# ------------------------------------------------------------------
# Run from the repository root:
#   gatesyn tools/synth.tcl OUT_DIR THREADS SOURCES..

lassign $argv out_dir threads
set sources [lrange $argv 2 end]

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# LVT comes first, because the first file sets the units and the flops and
# clock gates come from it. The SRAM views come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
read_liberty [list $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x128.lib]

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# DFFHQx4 and DFFLQx4 have no scan twin, and SDFH swaps in after the
# floorplan. Clock gates other than the instantiated ICGx1 stay out.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_*
    SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set_thread_count $threads
read_rtl -top brx $sources

# Registers keep the names and polarity of the RTL for the sign-off checks
# that pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/brx_func.sdc

# ------------------------------------------------------------------
# Build and reports
# ------------------------------------------------------------------

synthesize -stages $out_dir/stages
report_results                > $out_dir/results.txt
report_cell_usage             > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10  > $out_dir/paths.txt
write_netlist $out_dir/brx.v

# ------------------------------------------------------------------
# synth_patch.tcl  Synthesis of an ECO's patch logic to given cells
# ------------------------------------------------------------------
# Run from the repository root:
#   gatesyn tools/synth_patch.tcl OUT_DIR TOP SDC CELLS SOURCES..
# CELLS is a list of the only cells that the patch may use.

lassign $argv out_dir top sdc cells
set sources [lrange $argv 4 end]

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [glob $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_*.lib*]

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Spare cells alone
set_dont_use *
unset_dont_use $cells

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

# ------------------------------------------------------------------
# final.tcl  DEF, netlist, parasitics, constraints and LEF abstract
# ------------------------------------------------------------------
# Environment: FILL_DB (from the fill stage), STAGE_DIR.

source flow/settings.tcl
set timing_corners {ss ff}
source flow/libraries.tcl

read_db $::env(FILL_DB)
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

# ------------------------------------------------------------------
# Layout files
# ------------------------------------------------------------------

# The DEF and the database are written before the extraction, which
# drops the router's patches.
write_db $stage_dir/brx.odb
write_def $stage_dir/brx.def
write_verilog $stage_dir/brx.v
write_abstract_lef -bloat_occupied_layers $stage_dir/brx.lef

# ------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/brx.spef
read_spef $stage_dir/brx.spef
write_sdc $stage_dir/brx.sdc

report_checks -path_delay max -scene ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/paths_setup.txt
report_checks -path_delay min -scene ff -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/paths_hold.txt
set figures [open $stage_dir/final.txt w]
foreach corner $timing_corners {
    puts $figures [format "%-28s %12.1f" setup_wns_${corner}_ps [worst_slack -max -scene $corner]]
    puts $figures [format "%-28s %12.1f" setup_tns_${corner}_ps [total_negative_slack -max -scene $corner]]
    puts $figures [format "%-28s %12.1f" hold_wns_${corner}_ps [worst_slack -min -scene $corner]]
    puts $figures [format "%-28s %12.1f" hold_tns_${corner}_ps [total_negative_slack -min -scene $corner]]
}
close $figures

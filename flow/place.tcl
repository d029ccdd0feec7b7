# ------------------------------------------------------------------
# place.tcl  Scan stitching and timing-driven global placement
# ------------------------------------------------------------------
# Environment: FLOORPLAN_DB (from the floorplan stage), STAGE_DIR.

source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOORPLAN_DB)
read_sdc constraints/brx_func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

# ------------------------------------------------------------------
# First placement and scan chains
# ------------------------------------------------------------------

global_placement -density $placement_density -random_seed $placement_seed
source flow/scan_stitch.tcl

# ------------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------------

global_placement -timing_driven -skip_initial_place -density $placement_density \
    -random_seed $placement_seed

# Slew, load and long-wire repair before the cells are made legal. Legal
# places let the keep-outs and taps be checked on this database.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
write_db $stage_dir/brx.odb
write_def $stage_dir/brx.def

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

source flow/report_place.tcl

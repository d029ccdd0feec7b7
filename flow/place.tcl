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
# Rotate strip
# ------------------------------------------------------------------

# The top rows of the rotators, under the posterior band's keep-out,
# fill with the repeaters of the read data, and M2 overflowed there.
# Global placement keeps them under a density cap, from the channel of
# the first pair to the third pair. Over the whole band the cap pushed
# the front end and the east end inward, and M2 stayed at 0.91. The cap
# is removed before legalization, because the taps under it fail the
# check.
set band_y1 1e9
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_posterior_store?u_bank_* $name]} {
        set box [$inst getBBox]
        set band_y1 [expr {min($band_y1, [ord::dbu_to_microns [$box yMin]])}]
        if {[string match *u_bank_e0* $name]} {
            set band_x0 [ord::dbu_to_microns [$box xMax]]
        }
        if {[string match *u_bank_e2* $name]} {
            set band_x1 [ord::dbu_to_microns [$box xMin]]
        }
    }
}
set strip_top [expr {$band_y1 - $macro_halo - $band_keepout}]
set strip [create_blockage -region [list $band_x0 [expr {$strip_top - $rotate_strip_height}] $band_x1 $strip_top] \
    -max_density $rotate_strip_density]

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

odb::dbBlockage_destroy $strip

# Slew, load and long-wire repair before the cells are made legal. Legal
# places let the keep-outs and taps be checked on this database.
estimate_parasitics -placement
repair_design

# Setup repair on the estimated wires. Without it repair_design leaves
# weak drivers on long nets, such as an INVx1 on 16 fF in the fan-out of
# mac_ready, and the placement missed its limit by 82 ps on such cells
# rather than on logic depth.
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
write_db $stage_dir/brx.odb
write_def $stage_dir/brx.def

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

source flow/report_place.tcl

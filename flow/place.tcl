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
    if {[string match u_posterior_store?u_bank_* $name] && [[$inst getMaster] isBlock]} {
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

# The rotators' lowest rows meet the lane band, and there M2 and M4 of the
# rotate region reached 0.942 and 0.906 at global route in release 2.0
# (run 21). A second cap of the same density spans those rows.
set floor_top [expr {$strip_top - $rotate_floor_offset}]
set floor [create_blockage -region [list $band_x0 [expr {$floor_top - $rotate_floor_height}] $band_x1 $floor_top] \
    -max_density $rotate_strip_density]

# ------------------------------------------------------------------
# Output packer region
# ------------------------------------------------------------------

# The packer's control flops are the MAC interface's port registers, and
# the MAC pins lie on the east edge beside the output buffer. Left free,
# the placer drew them some 330 um west toward the status counters, and
# the paths from mac_ready missed by 18 ps after every repair (run 18).
# Global placement keeps the packer's cells in the channels beside the
# output buffer, from the last posterior macro to the output buffer and
# from a little below the top macros to the core's top edge. A region
# that also took the east end of the lane band pushed lanes 120 to 127
# aside, and their paths missed by 34 ps (run 19). The region is removed
# before legalization, which would otherwise move its cells tens of
# microns to fit them in its rows.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    switch -glob [$inst getName] {
        u_posterior_store?u_bank_o2* {
            set packer_x0 [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
        }
        u_output_packer?u_buffer* {
            set packer_x1 [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}]
            set packer_y0 [expr {[ord::dbu_to_microns [$box yMin]] - $packer_region_reach}]
            set packer_y1 [ord::dbu_to_microns [$box yMax]]
        }
    }
}
set packer_region [odb::dbRegion_create $block packer]
$packer_region setRegionType INCLUSIVE
odb::dbBox_create $packer_region [ord::microns_to_dbu $packer_x0] [ord::microns_to_dbu $packer_y0] \
    [ord::microns_to_dbu $packer_x1] [ord::microns_to_dbu $packer_y1]
set packer_cells 0
foreach inst [$block getInsts] {
    if {[string match u_output_packer?* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $packer_region addInst $inst
        incr packer_cells
    }
}
puts [format "packer region: %d cells in %.1f %.1f %.1f %.1f" $packer_cells $packer_x0 $packer_y0 $packer_x1 $packer_y1]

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
odb::dbBlockage_destroy $floor
odb::dbRegion_destroy $packer_region

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

source flow/spare_cells.tcl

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
puts "spare cells fixed: [fix_spare_cells $block]"
check_placement -verbose
write_db $stage_dir/brx.odb
write_def $stage_dir/brx.def

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

source flow/report_place.tcl

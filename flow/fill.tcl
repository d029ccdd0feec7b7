# ------------------------------------------------------------------
# fill.tcl  Filler cells in the routed rows
# ------------------------------------------------------------------
# Environment: ECO_DB (from the ECO stage), STAGE_DIR.

source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $stage_dir/brx.odb

set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fillers
    }
}
set figures [open $stage_dir/fill.txt w]
puts $figures [format "%-28s %12d" filler_cells $fillers]
puts $figures [format "%-28s %12d" instances [llength [$block getInsts]]]
close $figures

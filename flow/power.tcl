# ------------------------------------------------------------------
# power.tcl  M8 and M9 mesh over followpin rails and SRAM pins
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# Below the mesh only the M1 and M2 rails carry supply. Each M9 strap
# reaches the rails it crosses through a via stack.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset -spacing $m8_spacing
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to M9 take the V6 pitch of the via rule, as
# the default arrays put their V6 cuts 34 nm apart, against 45 nm in the
# GDS deck.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.078 0.078}

# Vias between M8 and M9 straps closer than 114 nm fail the wire rules of
# the GDS check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The supply pins of every fakeram are M4 stripes across the macro, which
# the M9 straps above reach through via stacks.
define_pdn_grid -name sram -macro -cells $sram_masters -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.078 0.078}

pdngen -failed_via_report $stage_dir/failed_vias.rpt

# ------------------------------------------------------------------
# settings.tcl  Layout settings by stage of the flow
# ------------------------------------------------------------------
# Lengths are in um.

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The outline was solved from the netlist of the RTL frozen for release
# 1.0 (2.2:1, notch 0.35 W x 0.45 H, 56% of the notched core) and is kept
# by every later release, whatever its netlist's area.
set die_width          511.056
set die_height         232.200
set notch_width        178.848
set notch_height       104.490
set core_margin        2.16  ;# die edge to core, eight rows
set site_name          asap7sc7p5t

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# A facing pair has the pins of both macros on one channel, which holds
# their read registers and the pair's parity mux.
set macro_halo           2.16  ;# rows are cut this far round each macro
set posterior_channel    17.28
set q_buffer_channel     10.368
set message_channel      8.64
set macro_gap            4.32  ;# back to back, two halos
set front_end_gap        8.64  ;# front end to the first posterior pair
set band_keepout         4.32  ;# soft keep-out under the posterior band
set macro_step_x         0.432
set macro_step_y         2.16

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_corner_keepout   10.0
set llr_pin_inset        12.0  ;# from each end of the notch top edge

# ------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------

set tap_cell     TAPCELL_ASAP7_75t_L
set tap_distance 25

# Every channel between facing macros is at least 4.32 um wide between
# halos and must be crossed by a strap of each net, or its rails stay
# unconnected. The M9 straps are therefore that far apart, and narrow,
# because the via stack under each crossing blocks M3 to M8 across its
# width.
set m9_width   0.16
set m9_pitch   4.32
set m9_offset  1.08

# M8 runs along the rows, and a strap over a rail would cut that rail off
# from its via stacks. Each M8 strap therefore lies midway between two
# rails and joins only the M9 straps.
set m8_width   0.04
set m8_pitch   22.14   ;# 41 pairs of rows
set m8_offset  5.515   ;# lower edge of the first strap, from the core
set m8_spacing 11.03

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set core_chain_count 15    ;# on clk, the sixteenth takes axi_clk
set chain_balance    0.01

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set routing_layers    M2-M7
set top_signal_layer  M7
set placement_density 0.70
set placement_seed    1
set max_utilization   0.66  ;# placed cells, taps and macros
set congestion_limit  0.90  ;# peak global-route usage, M2 to M5
set rotate_strip_height  19.44 ;# under the band keep-out, 36 rows
set rotate_strip_density 60    ;# percent, global placement only
set rotate_floor_offset  33.0  ;# um below the strip's top, the rotators' lowest rows
set rotate_floor_height  21.0
set packer_region_reach  10.0  ;# um below the top macros

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# A group in every 16.5 um tile of the free standard-cell area outside
# the rotate region, 11 cells each, gives about 1.2% of the placed cells.
# The 19 um grid of run 23 gave 0.77%, since the rotate region, the
# macros and the notch hold none.
set spare_pitch          16.5
set spare_macro_margin   2.0
set spare_group_width    6.0
set spare_density_limit  0.68  ;# cell area over tile area, dense rotator tiles
set spare_tie            TIELOx1_ASAP7_75t_L
set spare_kinds {
    NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    XOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L
    AOI22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set clock_wire_layer   M5
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_max_skew     30      ;# ps, tree and routing reserve
set clock_cluster_size 24
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_balance_step 10      ;# ps, closest match of two arrivals
set sram_clock_lead    50      ;# ps ahead of the registers that feed it
set sram_clock_reach   150.0   ;# um, tree drivers looked at
set sram_clock_trials  8
set sram_clock_buffer  BUFx8_ASAP7_75t_L
set sram_clock_stage   25      ;# ps, its buffer's delay, first guess
set sram_gate_stage    70      ;# ps, the SRAM's clock gate and its load
set sram_clock_gate    ICGx3_ASAP7_75t_L
set sram_clock_per_um  0.2     ;# ps, its wire, first guess
set hold_margin        5       ;# ps at FF

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

set port_buffer         BUFx2_ASAP7_75t_L
set setup_margin        0
set hold_cells          {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 30
set scan_enable_slew_margin 15  ;# percent of the 320 ps limit, scan_en tree before routing

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set lift_span        20.0  ;# um across, nets with a pin in the rotate region
set lift_layers      M4-M7
set route_iterations 64

# Decap cells carry M1 that can come too close to routed wires, so the
# rows are filled with plain fillers only.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------

# Sign-off extracts each corner afresh and, on the layout of run 11,
# read single endpoints up to 2.2 ps worse in setup at SS and 3.9 ps
# worse in hold at FF than this extraction did. Both margins clear
# those differences with room to spare.
set eco_rounds        3
set eco_setup_margin  5    ;# ps
set eco_hold_margin   6    ;# ps

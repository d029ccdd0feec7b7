# ------------------------------------------------------------------
# brx_shift.sdc  Scan shift mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Both clock ports carry the 100 MHz tester clock in shift.
create_clock -name clk     -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]

# ------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------

# Every scan flop takes its scan data pin while shifting.
set_case_analysis 1 [get_ports scan_en]

source constraints/brx_common.sdc
source constraints/brx_ports.sdc

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------

# Chains 0 to 14 shift on clk and chain 15 on axi_clk. The scan ports
# have 2,000 ps of each 10 ns cycle outside the block.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                              scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_edge -max 2000 $core_scan_in
set_input_delay  {*}$core_edge -min 0    $core_scan_in
set_output_delay {*}$core_edge -max 2000 $core_scan_out
set_output_delay {*}$core_edge -min 0    $core_scan_out
set_input_delay  {*}$axi_edge  -max 2000 [get_ports {scan_in[15]}]
set_input_delay  {*}$axi_edge  -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$axi_edge  -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_edge  -min 0    [get_ports {scan_out[15]}]

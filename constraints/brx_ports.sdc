# ------------------------------------------------------------------
# brx_ports.sdc  Budgets of the functional interfaces
# ------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk]
set axi_edge  [at_mean_arrival axi_clk]

# ------------------------------------------------------------------
# LLR input (clk)
# ------------------------------------------------------------------

set llr_inputs [get_ports {llr_data[*] llr_valid}]
set_input_delay {*}$core_edge -max 250 $llr_inputs
set_input_delay {*}$core_edge -min 0   $llr_inputs

# ------------------------------------------------------------------
# MAC output and burst descriptor (clk)
# ------------------------------------------------------------------

set mac_inputs  [get_ports {mac_ready mac_burst_valid mac_burst_count[*]}]
set mac_outputs [get_ports {mac_data[*] mac_valid mac_last mac_status[*] mac_burst_ready}]
set_input_delay  {*}$core_edge -max 355 $mac_inputs
set_input_delay  {*}$core_edge -min 0   $mac_inputs
set_output_delay {*}$core_edge -max 355 $mac_outputs
set_output_delay {*}$core_edge -min 0   $mac_outputs

# ------------------------------------------------------------------
# AXI4-Lite and interrupt (axi_clk)
# ------------------------------------------------------------------

set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid
                            s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
                            s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay  {*}$axi_edge -max 640 $axi_inputs
set_input_delay  {*}$axi_edge -min 0   $axi_inputs
set_output_delay {*}$axi_edge -max 640 $axi_outputs
set_output_delay {*}$axi_edge -min 0   $axi_outputs

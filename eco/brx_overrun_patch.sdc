# ------------------------------------------------------------------
# brx_overrun_patch.sdc  Arrival bounds of the overrun patch logic
# ------------------------------------------------------------------

# Inputs are flop outputs of release 2.0, about 100 ps after the edge.
# The loader's ready compare and reads-left term arrive late, as the
# release 2.0 layout times them at SS, so synthesis puts them last.
create_clock -name clk -period 709
set_input_delay 100 -clock clk [all_inputs]
set_input_delay 460 -clock clk [get_ports word_written]
set_input_delay 220 -clock clk [get_ports reads_pending]

# Room for the wires between the spare cells
set_output_delay 100 -clock clk [all_outputs]

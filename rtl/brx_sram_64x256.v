// ----------------------------------------------------------------------------
// brx_sram_64x256.v  Wrapper of the 64-word 256-bit SRAM macro
// ----------------------------------------------------------------------------

`default_nettype none

module brx_sram_64x256 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         enable,
    input  wire         write,
    input  wire [5:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    // The macro sees a clock edge only in a cycle with an access, because
    // its model charges the clock pin's energy on every edge. The enable
    // comes from registers of the cycle before, as does the chip enable.
    wire macro_clk;

    brx_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (macro_clk)
    );

    fakeram7_64x256 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule

`default_nettype wire

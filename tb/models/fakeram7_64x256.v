// ----------------------------------------------------------------------------
// fakeram7_64x256.v  Simulation model of the 64-word 256-bit SRAM macro
// ----------------------------------------------------------------------------

module fakeram7_64x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [5:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] memory [0:63];

    // A write returns the old word, and rd_out holds while ce_in is low
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in)
                memory[addr_in] <= wd_in;
        end
    end

endmodule

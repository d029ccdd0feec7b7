// ----------------------------------------------------------------------------
// fakeram_256x128.v  Simulation model of the 256-word 128-bit SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] memory [0:255];

    // A write returns the old word, and rd_out holds while ce_in is low
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in)
                memory[addr_in] <= wd_in;
        end
    end

endmodule

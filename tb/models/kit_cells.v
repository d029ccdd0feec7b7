// ----------------------------------------------------------------------------
// kit_cells.v  Simulation models of the kit cells used in RTL
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @* begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

module DFFASRHQNx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire D,
    input  wire RESETN,
    input  wire SETN,
    output reg  QN
);

    // RESETN low presets the stored inverted state, SETN low clears it
    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!RESETN)
            QN <= 1'b1;
        else if (!SETN)
            QN <= 1'b0;
        else
            QN <= ~D;
    end

endmodule

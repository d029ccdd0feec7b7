// ----------------------------------------------------------------------------
// brx_reset_sync.v  Reset synchronizer with synchronous output
// ----------------------------------------------------------------------------

module brx_reset_sync (
    input  wire clk,
    input  wire reset_n,
    output reg  reset
);

    wire stage_1;
    wire stage_2_n;
    reg  stage_3_n;

    // Asynchronous assertion, synchronous release. The cell has only QN, so
    // stage 1 is preset (QN high in reset) and stage 2 cleared (QN low).
    DFFASRHQNx1_ASAP7_75t_L u_stage_1 (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (reset_n),
        .SETN   (1'b1),
        .QN     (stage_1)
    );

    DFFASRHQNx1_ASAP7_75t_L u_stage_2 (
        .CLK    (clk),
        .D      (stage_1),
        .RESETN (1'b1),
        .SETN   (reset_n),
        .QN     (stage_2_n)
    );

    // Two plain flops make the assertion synchronous too, so that every
    // register of the domain enters and leaves reset at the same edge.
    always @(posedge clk) begin
        stage_3_n <= stage_2_n;
        reset     <= ~stage_3_n;
    end

endmodule

// ----------------------------------------------------------------------------
// brx_rotate_forward.v  Bank-to-lane cyclic shift, two stages
// ----------------------------------------------------------------------------

`default_nettype none

module brx_rotate_forward #(
    parameter LANES = 128
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,
    input  wire               in_valid_early,
    input  wire [6:0]         amount_early,
    input  wire [LANES*6-1:0] data_in,
    output wire [LANES*6-1:0] data_out
);

    localparam WIDTH        = LANES * 6;
    localparam GROUP        = 16;
    localparam GROUPS       = LANES / GROUP;
    localparam FIRST_LEVELS = 4;

    function integer level_count;
        input integer lanes;
        integer       span;
        begin
            level_count = 0;
            for (span = 1; span < lanes; span = span * 2)
                level_count = level_count + 1;
        end
    endfunction

    localparam LEVELS        = level_count(LANES);
    localparam SECOND_LEVELS = LEVELS - FIRST_LEVELS;

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------

    reg in_valid;
    reg stage_1_valid;

    always @(posedge clk) begin
        if (reset) begin
            in_valid      <= 1'b0;
            stage_1_valid <= 1'b0;
        end else begin
            in_valid      <= in_valid_early;
            stage_1_valid <= in_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Lane groups: gates, select registers, stage registers
    // ------------------------------------------------------------------------

    // Each group of 16 output lanes has its own clock gates and copy of the
    // shift amount, so that no select net spans the array. The separate
    // gated clocks also keep synthesis from merging the copies.
    wire [WIDTH-1:0]                first_level [0:FIRST_LEVELS];
    wire [WIDTH-1:0]                second_level [0:SECOND_LEVELS];
    wire [WIDTH-1:0]                stage_1_data;
    wire [GROUPS*LEVELS-1:0]        group_amount;
    wire [GROUPS*SECOND_LEVELS-1:0] group_stage_1_amount;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            localparam LOW  = 6 * GROUP * group;
            localparam HIGH = LOW + 6 * GROUP - 1;

            wire                     select_clk;
            wire                     stage_1_clk;
            wire                     stage_2_clk;
            reg  [LEVELS-1:0]        amount;
            reg  [SECOND_LEVELS-1:0] stage_1_amount;
            reg  [6*GROUP-1:0]       stage_1_slice;
            reg  [6*GROUP-1:0]       stage_2_slice;

            brx_clock_gate u_gate_select (
                .clk       (clk),
                .enable    (in_valid_early),
                .scan_en   (scan_en),
                .gated_clk (select_clk)
            );

            brx_clock_gate u_gate_stage_1 (
                .clk       (clk),
                .enable    (in_valid),
                .scan_en   (scan_en),
                .gated_clk (stage_1_clk)
            );

            brx_clock_gate u_gate_stage_2 (
                .clk       (clk),
                .enable    (stage_1_valid),
                .scan_en   (scan_en),
                .gated_clk (stage_2_clk)
            );

            always @(posedge select_clk) begin
                amount <= amount_early[LEVELS-1:0];
            end

            always @(posedge stage_1_clk) begin
                stage_1_slice  <= first_level[FIRST_LEVELS][HIGH:LOW];
                stage_1_amount <= amount[LEVELS-1:FIRST_LEVELS];
            end

            always @(posedge stage_2_clk) begin
                stage_2_slice <= second_level[SECOND_LEVELS][HIGH:LOW];
            end

            assign group_amount[LEVELS*group +: LEVELS]                       = amount;
            assign group_stage_1_amount[SECOND_LEVELS*group +: SECOND_LEVELS] = stage_1_amount;
            assign stage_1_data[HIGH:LOW]                                     = stage_1_slice;
            assign data_out[HIGH:LOW]                                         = stage_2_slice;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage 1: spans of 1 to 8 lanes
    // ------------------------------------------------------------------------

    // Lane i takes element (i + amount) mod LANES.
    assign first_level[0] = data_in;

    genvar level;
    genvar lane;
    generate
        for (level = 0; level < FIRST_LEVELS; level = level + 1) begin : g_first
            localparam SPAN = 6 << level;

            wire [WIDTH-1:0] shifted = {first_level[level][SPAN-1:0], first_level[level][WIDTH-1:SPAN]};

            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                wire select = group_amount[LEVELS*(lane/GROUP) + level];

                assign first_level[level+1][6*lane +: 6] = select ? shifted[6*lane +: 6] : first_level[level][6*lane +: 6];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage 2: spans of 16 lanes and more
    // ------------------------------------------------------------------------

    assign second_level[0] = stage_1_data;

    generate
        for (level = 0; level < SECOND_LEVELS; level = level + 1) begin : g_second
            localparam SPAN = 6 << (level + FIRST_LEVELS);

            wire [WIDTH-1:0] shifted = {second_level[level][SPAN-1:0], second_level[level][WIDTH-1:SPAN]};

            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                wire select = group_stage_1_amount[SECOND_LEVELS*(lane/GROUP) + level];

                assign second_level[level+1][6*lane +: 6] = select ? shifted[6*lane +: 6] : second_level[level][6*lane +: 6];
            end
        end
    endgenerate

endmodule

`default_nettype wire

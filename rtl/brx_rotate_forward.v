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

    localparam WIDTH  = LANES * 6;
    localparam GROUP  = 16;
    localparam GROUPS = LANES / GROUP;

    // The shift is split into base-3 digits (spans 1, 3, 9, 27) and one
    // binary digit (span 81), so that each level is a single three-way
    // AND-OR cell. The digits cover shifts up to 161, enough for 128 lanes.
    function [13:0] shift_selects;
        input [6:0] amount;
        reg   [6:0] rest;
        reg         high;
        begin
            high = amount >= 7'd81;
            rest = high ? amount - 7'd81 : amount;
            shift_selects[2:0]   = 3'd1 << (rest % 3);
            shift_selects[5:3]   = 3'd1 << ((rest / 3) % 3);
            shift_selects[8:6]   = 3'd1 << ((rest / 9) % 3);
            shift_selects[11:9]  = 3'd1 << (rest / 27);
            shift_selects[13:12] = high ? 2'b10 : 2'b01;
        end
    endfunction

    wire [13:0] selects_early = shift_selects(amount_early);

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
    // one-hot selects, so that no select net spans the array. The separate
    // gated clocks also keep synthesis from merging the copies.
    wire [WIDTH-1:0]    span_1;
    wire [WIDTH-1:0]    span_3;
    wire [WIDTH-1:0]    span_9;
    wire [WIDTH-1:0]    stage_1_data;
    wire [WIDTH-1:0]    span_27;
    wire [WIDTH-1:0]    span_81;
    wire [GROUPS*9-1:0] group_first_selects;
    wire [GROUPS*5-1:0] group_second_selects;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            localparam LOW  = 6 * GROUP * group;
            localparam HIGH = LOW + 6 * GROUP - 1;

            wire               select_clk;
            wire               stage_1_clk;
            wire               stage_2_clk;
            reg  [13:0]        selects;
            reg  [4:0]         stage_1_selects;
            reg  [6*GROUP-1:0] stage_1_slice;
            reg  [6*GROUP-1:0] stage_2_slice_inverted;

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
                selects <= selects_early;
            end

            always @(posedge stage_1_clk) begin
                stage_1_slice   <= span_9[HIGH:LOW];
                stage_1_selects <= selects[13:9];
            end

            // The output register holds the complement, because the flops
            // have only an inverted output and the port then needs no
            // inverter.
            always @(posedge stage_2_clk) begin
                stage_2_slice_inverted <= ~span_81[HIGH:LOW];
            end

            assign group_first_selects[9*group +: 9]  = selects[8:0];
            assign group_second_selects[5*group +: 5] = stage_1_selects;
            assign stage_1_data[HIGH:LOW]             = stage_1_slice;
            assign data_out[HIGH:LOW]                 = ~stage_2_slice_inverted;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Shift levels
    // ------------------------------------------------------------------------

    // Lane i takes element (i + amount) mod LANES. Stage 1 shifts by up to
    // 26 lanes, stage 2 by 0, 27, 54, 81, 108 or 135.
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam OWNER = lane / GROUP;
            localparam AT_1  = 6 * ((lane + 1) % LANES);
            localparam AT_2  = 6 * ((lane + 2) % LANES);
            localparam AT_3  = 6 * ((lane + 3) % LANES);
            localparam AT_6  = 6 * ((lane + 6) % LANES);
            localparam AT_9  = 6 * ((lane + 9) % LANES);
            localparam AT_18 = 6 * ((lane + 18) % LANES);
            localparam AT_27 = 6 * ((lane + 27) % LANES);
            localparam AT_54 = 6 * ((lane + 54) % LANES);
            localparam AT_81 = 6 * ((lane + 81) % LANES);

            wire [8:0] first  = group_first_selects[9*OWNER +: 9];
            wire [4:0] second = group_second_selects[5*OWNER +: 5];

            assign span_1[6*lane +: 6] = ({6{first[0]}} & data_in[6*lane +: 6])
                                       | ({6{first[1]}} & data_in[AT_1 +: 6])
                                       | ({6{first[2]}} & data_in[AT_2 +: 6]);

            assign span_3[6*lane +: 6] = ({6{first[3]}} & span_1[6*lane +: 6])
                                       | ({6{first[4]}} & span_1[AT_3 +: 6])
                                       | ({6{first[5]}} & span_1[AT_6 +: 6]);

            assign span_9[6*lane +: 6] = ({6{first[6]}} & span_3[6*lane +: 6])
                                       | ({6{first[7]}} & span_3[AT_9 +: 6])
                                       | ({6{first[8]}} & span_3[AT_18 +: 6]);

            assign span_27[6*lane +: 6] = ({6{second[0]}} & stage_1_data[6*lane +: 6])
                                        | ({6{second[1]}} & stage_1_data[AT_27 +: 6])
                                        | ({6{second[2]}} & stage_1_data[AT_54 +: 6]);

            assign span_81[6*lane +: 6] = ({6{second[3]}} & span_27[6*lane +: 6])
                                        | ({6{second[4]}} & span_27[AT_81 +: 6]);
        end
    endgenerate

endmodule

`default_nettype wire

// ----------------------------------------------------------------------------
// brx_lane_array.v  Check lanes with layer control and check reduction
// ----------------------------------------------------------------------------

`default_nettype none

module brx_lane_array #(
    parameter LANES = 128
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,

    input  wire               p1_valid_early,
    input  wire               p1_row_early,
    input  wire [4:0]         p1_position_early,
    input  wire               p1_iteration0_early,
    input  wire [LANES-1:0]   p1_old_sign_early,

    input  wire               p1_valid,
    input  wire               p1_row,
    input  wire [4:0]         p1_position,
    input  wire               p1_first,
    input  wire               p1_last,
    input  wire [LANES*6-1:0] p1_posterior,
    output wire [LANES*6-1:0] q_data,

    input  wire               p2_valid_early,
    input  wire               p2_row_early,
    input  wire [4:0]         p2_position_early,

    input  wire               p2_valid,
    input  wire [LANES*6-1:0] p2_q,
    output wire [LANES*6-1:0] p2_posterior,

    input  wire               prefetch_shift,
    input  wire [127:0]       prefetch_word_0,
    input  wire [127:0]       prefetch_word_1,

    input  wire [3:0]         writeout_word,
    output reg  [127:0]       writeout_data_0,
    output reg  [127:0]       writeout_data_1,

    output reg                check_valid,
    output reg                check_failed
);

    localparam STATE_BITS = LANES * 12;
    localparam WORDS      = STATE_BITS / 128;
    localparam GROUP      = 8;
    localparam GROUPS     = LANES / GROUP;

    // ------------------------------------------------------------------------
    // Layer control
    // ------------------------------------------------------------------------

    // Row 1 of a layer's first block arrives one entry after row 0, so it
    // restarts its state on a pending flag. A layer ends with its k = 1 entry.
    reg         start_pending;
    reg         final_load;
    reg         check_stage;

    wire        layer_end   = p1_valid & p1_last & p1_row;
    wire        p1_start    = p1_first | (p1_row & start_pending);
    wire [1:0]  p1_update   = {p1_valid & p1_row, p1_valid & ~p1_row};
    wire        pipe_enable = p1_valid_early | p1_valid | p2_valid_early | p2_valid;

    always @(posedge clk) begin
        if (reset) begin
            start_pending <= 1'b0;
            final_load    <= 1'b0;
            check_stage   <= 1'b0;
            check_valid   <= 1'b0;
        end else begin
            if (p1_valid)
                start_pending <= p1_first & ~p1_row;
            final_load  <= layer_end;
            check_stage <= final_load;
            check_valid <= check_stage;
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire [STATE_BITS-1:0]     prefetch_state_0;
    wire [STATE_BITS-1:0]     prefetch_state_1;
    wire [STATE_BITS-1:0]     final_state_0;
    wire [STATE_BITS-1:0]     final_state_1;
    wire [LANES-1:0]          lane_fail;

    // D shifts down by one word, the new word entering at the top
    wire [STATE_BITS-1:0]     prefetch_chain_0 = {prefetch_word_0, prefetch_state_0[STATE_BITS-1:128]};
    wire [STATE_BITS-1:0]     prefetch_chain_1 = {prefetch_word_1, prefetch_state_1[STATE_BITS-1:128]};

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            brx_check_lane u_lane (
                .clk                 (clk),
                .scan_en             (scan_en),
                .pipe_enable         (pipe_enable),
                .p1_row_early        (p1_row_early),
                .p1_position_early   (p1_position_early),
                .p1_iteration0_early (p1_iteration0_early),
                .p1_old_sign_early   (p1_old_sign_early[lane]),
                .old_bypass          (layer_end),
                .p1_update           (p1_update),
                .p1_row              (p1_row),
                .p1_start            (p1_start),
                .p1_position         (p1_position),
                .p1_posterior        (p1_posterior[6*lane +: 6]),
                .q_data              (q_data[6*lane +: 6]),
                .p2_row_early        (p2_row_early),
                .p2_position_early   (p2_position_early),
                .final_bypass        (final_load),
                .p2_q                (p2_q[6*lane +: 6]),
                .p2_posterior        (p2_posterior[6*lane +: 6]),
                .prefetch_shift      (prefetch_shift),
                .prefetch_in_0       (prefetch_chain_0[12*lane +: 12]),
                .prefetch_in_1       (prefetch_chain_1[12*lane +: 12]),
                .prefetch_state_0    (prefetch_state_0[12*lane +: 12]),
                .prefetch_state_1    (prefetch_state_1[12*lane +: 12]),
                .old_load            (layer_end),
                .final_load          (final_load),
                .final_state_0       (final_state_0[12*lane +: 12]),
                .final_state_1       (final_state_1[12*lane +: 12]),
                .check_fail          (lane_fail[lane])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Row-state write-out
    // ------------------------------------------------------------------------

    integer       word;
    reg   [127:0] word_select;

    always @* begin
        writeout_data_0 = 128'd0;
        writeout_data_1 = 128'd0;
        for (word = 0; word < WORDS; word = word + 1) begin
            word_select     = {128{writeout_word == word[3:0]}};
            writeout_data_0 = writeout_data_0 | (final_state_0[128*word +: 128] & word_select);
            writeout_data_1 = writeout_data_1 | (final_state_1[128*word +: 128] & word_select);
        end
    end

    // ------------------------------------------------------------------------
    // Early-termination reduction
    // ------------------------------------------------------------------------

    // Sampled at t_last + 5, the one cycle in which every lane still holds the
    // layer's accumulators, then reduced over a second cycle across the array.
    integer              group;
    reg   [GROUPS-1:0]   group_fail;

    always @(posedge clk) begin
        if (final_load) begin
            for (group = 0; group < GROUPS; group = group + 1)
                group_fail[group] <= |lane_fail[GROUP*group +: GROUP];
        end
    end

    always @(posedge clk) begin
        if (reset)
            check_failed <= 1'b0;
        else if (check_stage)
            check_failed <= |group_fail;
    end

endmodule

`default_nettype wire

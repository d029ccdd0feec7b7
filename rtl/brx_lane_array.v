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
    input  wire               p1_end_early,
    input  wire               p1_row_ahead,
    input  wire [4:0]         p1_position_ahead,
    input  wire               p1_iteration0_ahead,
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
    // Row-state prefetch D
    // ------------------------------------------------------------------------

    // D shifts down by one word, the new word entering at the top. The flops
    // have only an inverted output, so the words alternate in polarity and
    // each shift is a direct connection. The top word holds true values.
    function [STATE_BITS-1:0] prefetch_mask;
        input integer words;
        integer       bit_index;
        begin
            for (bit_index = 0; bit_index < STATE_BITS; bit_index = bit_index + 1)
                prefetch_mask[bit_index] = (words - 1 - bit_index / 128) % 2;
        end
    endfunction

    localparam [STATE_BITS-1:0] PREFETCH_INVERTED = prefetch_mask(WORDS);

    wire [STATE_BITS-1:0] prefetch_stored_0;
    wire [STATE_BITS-1:0] prefetch_stored_1;
    wire [STATE_BITS-1:0] prefetch_next_0 = {prefetch_word_0, ~prefetch_stored_0[STATE_BITS-1:128]};
    wire [STATE_BITS-1:0] prefetch_next_1 = {prefetch_word_1, ~prefetch_stored_1[STATE_BITS-1:128]};
    wire [STATE_BITS-1:0] prefetch_state_0 = prefetch_stored_0 ^ PREFETCH_INVERTED;
    wire [STATE_BITS-1:0] prefetch_state_1 = prefetch_stored_1 ^ PREFETCH_INVERTED;

    genvar word_index;
    generate
        for (word_index = 0; word_index < WORDS; word_index = word_index + 1) begin : g_prefetch
            wire          prefetch_clk;
            reg   [127:0] word_0;
            reg   [127:0] word_1;

            brx_clock_gate u_gate_prefetch (
                .clk       (clk),
                .enable    (prefetch_shift),
                .scan_en   (scan_en),
                .gated_clk (prefetch_clk)
            );

            always @(posedge prefetch_clk) begin
                word_0 <= prefetch_next_0[128*word_index +: 128];
                word_1 <= prefetch_next_1[128*word_index +: 128];
            end

            assign prefetch_stored_0[128*word_index +: 128] = word_0;
            assign prefetch_stored_1[128*word_index +: 128] = word_1;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lane groups: clock gates and check reduction
    // ------------------------------------------------------------------------

    // Every lane control is common to the array, so a group of lanes shares
    // one set of gates.
    wire [GROUPS-1:0]     pipe_clk;
    wire [GROUPS-1:0]     row_clk_0;
    wire [GROUPS-1:0]     row_clk_1;
    wire [GROUPS-1:0]     old_clk;
    wire [GROUPS-1:0]     final_clk;
    wire [GROUPS-1:0]     group_fail;
    wire [GROUPS-1:0]     group_p1_row;
    wire [GROUPS*5-1:0]   group_p1_position;
    wire [GROUPS-1:0]     group_p1_iteration0;
    wire [GROUPS-1:0]     group_old_bypass;
    wire [GROUPS-1:0]     group_p2_row;
    wire [GROUPS*5-1:0]   group_p2_position;
    wire [LANES-1:0]      lane_fail;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            reg fail;

            brx_clock_gate u_gate_pipe (
                .clk       (clk),
                .enable    (pipe_enable),
                .scan_en   (scan_en),
                .gated_clk (pipe_clk[group])
            );

            brx_clock_gate u_gate_row_0 (
                .clk       (clk),
                .enable    (p1_update[0]),
                .scan_en   (scan_en),
                .gated_clk (row_clk_0[group])
            );

            brx_clock_gate u_gate_row_1 (
                .clk       (clk),
                .enable    (p1_update[1]),
                .scan_en   (scan_en),
                .gated_clk (row_clk_1[group])
            );

            brx_clock_gate u_gate_old (
                .clk       (clk),
                .enable    (layer_end),
                .scan_en   (scan_en),
                .gated_clk (old_clk[group])
            );

            brx_clock_gate u_gate_final (
                .clk       (clk),
                .enable    (final_load),
                .scan_en   (scan_en),
                .gated_clk (final_clk[group])
            );

            // Sampled at t_last + 5, the one cycle in which every lane still
            // holds the layer's accumulators, then reduced over a second
            // cycle across the array.
            always @(posedge final_clk[group]) begin
                fail <= |lane_fail[GROUP*group +: GROUP];
            end

            assign group_fail[group] = fail;

            // Phase 1 forms R_old at t+3 and phase 2 reads C at u+2. Each
            // group keeps its own copy of their controls near its lanes,
            // loaded a cycle ahead.
            reg       old_row;
            reg [4:0] old_position;
            reg       old_iteration0;
            reg       old_bypass;
            reg       row;
            reg [4:0] position;

            always @(posedge clk) begin
                old_row        <= p1_row_ahead;
                old_position   <= p1_position_ahead;
                old_iteration0 <= p1_iteration0_ahead;
                old_bypass     <= p1_end_early;
                row            <= p2_row_early;
                position       <= p2_position_early;
            end

            assign group_p1_row[group]             = old_row;
            assign group_p1_position[5*group +: 5] = old_position;
            assign group_p1_iteration0[group]      = old_iteration0;
            assign group_old_bypass[group]         = old_bypass;
            assign group_p2_row[group]             = row;
            assign group_p2_position[5*group +: 5] = position;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire [STATE_BITS-1:0] final_state_0;
    wire [STATE_BITS-1:0] final_state_1;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            brx_check_lane #(
                .OLD_INVERTED (~PREFETCH_INVERTED[12*lane +: 12])
            ) u_lane (
                .pipe_clk            (pipe_clk[lane/GROUP]),
                .row_clk_0           (row_clk_0[lane/GROUP]),
                .row_clk_1           (row_clk_1[lane/GROUP]),
                .old_clk             (old_clk[lane/GROUP]),
                .final_clk           (final_clk[lane/GROUP]),
                .p1_row_early        (group_p1_row[lane/GROUP]),
                .p1_position_early   (group_p1_position[5*(lane/GROUP) +: 5]),
                .p1_iteration0_early (group_p1_iteration0[lane/GROUP]),
                .p1_old_sign_early   (p1_old_sign_early[lane]),
                .old_bypass          (group_old_bypass[lane/GROUP]),
                .p1_row              (p1_row),
                .p1_start            (p1_start),
                .p1_position         (p1_position),
                .p1_posterior        (p1_posterior[6*lane +: 6]),
                .q_data              (q_data[6*lane +: 6]),
                .p2_row              (group_p2_row[lane/GROUP]),
                .p2_position         (group_p2_position[5*(lane/GROUP) +: 5]),
                .p2_q                (p2_q[6*lane +: 6]),
                .p2_posterior        (p2_posterior[6*lane +: 6]),
                .prefetch_state_0    (prefetch_state_0[12*lane +: 12]),
                .prefetch_state_1    (prefetch_state_1[12*lane +: 12]),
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

    always @(posedge clk) begin
        if (reset)
            check_failed <= 1'b0;
        else if (check_stage)
            check_failed <= |group_fail;
    end

endmodule

`default_nettype wire

// ----------------------------------------------------------------------------
// brx_check_lane.v  Offset min-sum lane for two check rows
// ----------------------------------------------------------------------------

`default_nettype none

module brx_check_lane (
    input  wire        clk,
    input  wire        scan_en,

    input  wire        pipe_enable,
    input  wire        p1_row_early,
    input  wire [4:0]  p1_position_early,
    input  wire        p1_iteration0_early,
    input  wire        p1_old_sign_early,
    input  wire        old_bypass,

    input  wire [1:0]  p1_update,
    input  wire        p1_row,
    input  wire        p1_start,
    input  wire [4:0]  p1_position,
    input  wire [5:0]  p1_posterior,
    output reg  [5:0]  q_data,

    input  wire        p2_row_early,
    input  wire [4:0]  p2_position_early,
    input  wire        final_bypass,
    input  wire [5:0]  p2_q,
    output reg  [5:0]  p2_posterior,

    input  wire        prefetch_shift,
    input  wire [11:0] prefetch_in_0,
    input  wire [11:0] prefetch_in_1,
    output reg  [11:0] prefetch_state_0,
    output reg  [11:0] prefetch_state_1,

    input  wire        old_load,
    input  wire        final_load,
    output reg  [11:0] final_state_0,
    output reg  [11:0] final_state_1,

    output wire        check_fail
);

    // Row state {parity, idx[4:0], min2[2:0], min1[2:0]}
    localparam [11:0] INITIAL_STATE = {1'b0, 5'd0, 3'd7, 3'd7};

    function [5:0] saturate;
        input [6:0] sum;
        begin
            if (sum[6] != sum[5])
                saturate = {sum[6], {5{~sum[6]}}};
            else
                saturate = sum[5:0];
        end
    endfunction

    // min(max(|sum| - 1, 0), 7)
    function [2:0] offset_magnitude;
        input [6:0] sum;
        reg   [6:0] magnitude;
        begin
            magnitude = sum[6] ? -sum : sum;
            if (magnitude == 7'd0)
                offset_magnitude = 3'd0;
            else if (magnitude > 7'd8)
                offset_magnitude = 3'd7;
            else
                offset_magnitude = magnitude[2:0] - 3'd1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    wire pipe_clk;
    wire row_clk_0;
    wire row_clk_1;
    wire old_clk;
    wire final_clk;
    wire prefetch_clk;

    // The pipe registers (old message, Q, message, new posterior) are each
    // read in the cycle after they load, so they share one gate and load in
    // every enabled cycle.
    brx_clock_gate u_gate_pipe (
        .clk       (clk),
        .enable    (pipe_enable),
        .scan_en   (scan_en),
        .gated_clk (pipe_clk)
    );

    brx_clock_gate u_gate_row_0 (
        .clk       (clk),
        .enable    (p1_update[0]),
        .scan_en   (scan_en),
        .gated_clk (row_clk_0)
    );

    brx_clock_gate u_gate_row_1 (
        .clk       (clk),
        .enable    (p1_update[1]),
        .scan_en   (scan_en),
        .gated_clk (row_clk_1)
    );

    brx_clock_gate u_gate_old (
        .clk       (clk),
        .enable    (old_load),
        .scan_en   (scan_en),
        .gated_clk (old_clk)
    );

    brx_clock_gate u_gate_final (
        .clk       (clk),
        .enable    (final_load),
        .scan_en   (scan_en),
        .gated_clk (final_clk)
    );

    brx_clock_gate u_gate_prefetch (
        .clk       (clk),
        .enable    (prefetch_shift),
        .scan_en   (scan_en),
        .gated_clk (prefetch_clk)
    );

    // ------------------------------------------------------------------------
    // Row-state sets A, B, C, D
    // ------------------------------------------------------------------------

    reg  [11:0] old_state_0;
    reg  [11:0] old_state_1;
    reg  [11:0] row_state_0;
    reg  [11:0] row_state_1;
    reg         check_parity_0;
    reg         check_parity_1;
    reg         check_mismatch_0;
    reg         check_mismatch_1;
    reg  [11:0] row_state_next;
    wire        check_parity_next;
    wire        check_mismatch_next;

    always @(posedge prefetch_clk) begin
        prefetch_state_0 <= prefetch_in_0;
        prefetch_state_1 <= prefetch_in_1;
    end

    always @(posedge old_clk) begin
        old_state_0 <= prefetch_state_0;
        old_state_1 <= prefetch_state_1;
    end

    always @(posedge row_clk_0) begin
        row_state_0      <= row_state_next;
        check_parity_0   <= check_parity_next;
        check_mismatch_0 <= check_mismatch_next;
    end

    always @(posedge row_clk_1) begin
        row_state_1      <= row_state_next;
        check_parity_1   <= check_parity_next;
        check_mismatch_1 <= check_mismatch_next;
    end

    always @(posedge final_clk) begin
        final_state_0 <= row_state_0;
        final_state_1 <= row_state_1;
    end

    assign check_fail = check_parity_0 | check_mismatch_0 | check_parity_1 | check_mismatch_1;

    // ------------------------------------------------------------------------
    // Phase 1, stage t+3: old message
    // ------------------------------------------------------------------------

    // R_old is formed a cycle ahead to keep stage t+4 short. A layer's first
    // edge reaches this stage while A is still being loaded from D, so it
    // takes the state from D in that cycle.
    wire [11:0] old_row_state      = p1_row_early ? old_state_1 : old_state_0;
    wire [11:0] prefetch_row_state = p1_row_early ? prefetch_state_1 : prefetch_state_0;
    wire [11:0] next_old_state     = old_bypass ? prefetch_row_state : old_row_state;
    wire        next_old_match     = p1_position_early == next_old_state[10:6];
    wire [2:0]  next_old_minimum   = next_old_match ? next_old_state[5:3] : next_old_state[2:0];

    reg  [2:0]  old_magnitude;
    reg         old_negative;

    always @(posedge pipe_clk) begin
        old_magnitude <= p1_iteration0_early ? 3'd0 : next_old_minimum;
        old_negative  <= next_old_state[11] ^ p1_old_sign_early;
    end

    // ------------------------------------------------------------------------
    // Phase 1, stage t+4: Q and row-state update
    // ------------------------------------------------------------------------

    // Saturation leaves the offset magnitude at 7, so the magnitude is taken
    // from the 7-bit sum and the saturation stays off the row-state path.
    wire [6:0]  posterior_wide   = {p1_posterior[5], p1_posterior};
    wire [6:0]  old_message      = old_negative ? -{4'd0, old_magnitude} : {4'd0, old_magnitude};
    wire [6:0]  q_sum            = posterior_wide - old_message;
    wire        q_negative       = q_sum[6];

    wire [11:0] row_state_held   = p1_row ? row_state_1 : row_state_0;
    wire [11:0] row_state_base   = p1_start ? INITIAL_STATE : row_state_held;
    wire [2:0]  edge_magnitude   = offset_magnitude(q_sum);
    wire        below_min1       = edge_magnitude < row_state_base[2:0];
    wire        below_min2       = edge_magnitude < row_state_base[5:3];

    always @* begin
        row_state_next[11] = row_state_base[11] ^ q_negative;
        if (below_min1) begin
            row_state_next[10:6] = p1_position;
            row_state_next[5:3]  = row_state_base[2:0];
            row_state_next[2:0]  = edge_magnitude;
        end else begin
            row_state_next[10:6] = row_state_base[10:6];
            row_state_next[5:3]  = below_min2 ? edge_magnitude : row_state_base[5:3];
            row_state_next[2:0]  = row_state_base[2:0];
        end
    end

    // Early-termination accumulators
    wire check_parity_held   = p1_row ? check_parity_1 : check_parity_0;
    wire check_mismatch_held = p1_row ? check_mismatch_1 : check_mismatch_0;

    assign check_parity_next   = (check_parity_held & ~p1_start) ^ p1_posterior[5];
    assign check_mismatch_next = (check_mismatch_held & ~p1_start) | (q_negative ^ p1_posterior[5]);

    always @(posedge pipe_clk) begin
        q_data <= saturate(q_sum);
    end

    // ------------------------------------------------------------------------
    // Phase 2, stage u+1: new message magnitude
    // ------------------------------------------------------------------------

    // As in phase 1, the magnitude is chosen a cycle ahead. A layer's first
    // phase-2 edge can reach this stage while C is being loaded from B.
    wire [11:0] final_row_state   = p2_row_early ? final_state_1 : final_state_0;
    wire [11:0] closing_row_state = p2_row_early ? row_state_1 : row_state_0;
    wire [11:0] next_final_state  = final_bypass ? closing_row_state : final_row_state;
    wire        next_final_match  = p2_position_early == next_final_state[10:6];

    reg  [2:0]  message_magnitude;
    reg         message_parity;

    always @(posedge pipe_clk) begin
        message_magnitude <= next_final_match ? next_final_state[5:3] : next_final_state[2:0];
        message_parity    <= next_final_state[11];
    end

    // ------------------------------------------------------------------------
    // Phase 2, stage u+2: new posterior
    // ------------------------------------------------------------------------

    wire        message_negative = message_parity ^ p2_q[5];
    wire [6:0]  q_wide           = {p2_q[5], p2_q};
    wire [6:0]  posterior_sum    = message_negative ? q_wide - {4'd0, message_magnitude} : q_wide + {4'd0, message_magnitude};

    always @(posedge pipe_clk) begin
        p2_posterior <= saturate(posterior_sum);
    end

endmodule

`default_nettype wire

// ----------------------------------------------------------------------------
// brx_check_lane.v  Offset min-sum lane for two check rows
// ----------------------------------------------------------------------------

`default_nettype none

module brx_check_lane #(
    parameter [11:0] OLD_INVERTED = 12'd0
) (
    input  wire        pipe_clk,
    input  wire        row_clk_0,
    input  wire        row_clk_1,
    input  wire        old_clk,
    input  wire        final_clk,

    input  wire        p1_row_early,
    input  wire [4:0]  p1_position_early,
    input  wire        p1_iteration0_early,
    input  wire        p1_old_sign_early,
    input  wire        old_bypass,

    input  wire        p1_row,
    input  wire        p1_start,
    input  wire [4:0]  p1_position,
    input  wire [5:0]  p1_posterior,
    output wire [5:0]  q_data,

    input  wire        p2_row,
    input  wire [4:0]  p2_position,
    input  wire [5:0]  p2_q,
    output wire [5:0]  p2_posterior,

    input  wire [11:0] prefetch_state_0,
    input  wire [11:0] prefetch_state_1,
    output wire [11:0] final_state_0,
    output wire [11:0] final_state_1,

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

    // ------------------------------------------------------------------------
    // Row-state sets A, B, C
    // ------------------------------------------------------------------------

    // The flops have only an inverted output, so a register that copies
    // another one holds the complement of its source's polarity and loads
    // without an inverter. A is stored with the mask that the array gives
    // for its bits of D, and C holds the complement of B.
    reg  [11:0] old_stored_0;
    reg  [11:0] old_stored_1;
    reg  [11:0] row_state_0;
    reg  [11:0] row_state_1;
    reg  [11:0] final_inverted_0;
    reg  [11:0] final_inverted_1;
    reg         check_parity_0;
    reg         check_parity_1;
    reg         check_mismatch_0;
    reg         check_mismatch_1;
    reg  [11:0] row_state_next;
    wire        check_parity_next;
    wire        check_mismatch_next;

    always @(posedge old_clk) begin
        old_stored_0 <= prefetch_state_0 ^ OLD_INVERTED;
        old_stored_1 <= prefetch_state_1 ^ OLD_INVERTED;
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
        final_inverted_0 <= ~row_state_0;
        final_inverted_1 <= ~row_state_1;
    end

    wire [11:0] old_state_0 = old_stored_0 ^ OLD_INVERTED;
    wire [11:0] old_state_1 = old_stored_1 ^ OLD_INVERTED;

    assign final_state_0 = ~final_inverted_0;
    assign final_state_1 = ~final_inverted_1;
    assign check_fail    = check_parity_0 | check_mismatch_0 | check_parity_1 | check_mismatch_1;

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
    wire        next_old_positive  = ~(next_old_state[11] ^ p1_old_sign_early);
    wire [2:0]  next_old_magnitude = p1_iteration0_early ? 3'd0 : next_old_minimum;

    // Q = P - R_old is taken as P + addend + carry, the addend being the
    // magnitude for a negative R_old and its complement for a positive one.
    // Addend bits 0 and 2 are stored as complements, because the full-adder
    // cells have inverted outputs and the ripple chain takes its inputs in
    // alternating polarity.
    reg  [2:0]  old_addend_stored;
    reg         old_positive;

    always @(posedge pipe_clk) begin
        old_addend_stored <= next_old_magnitude ^ {3{next_old_positive}} ^ 3'b101;
        old_positive      <= next_old_positive;
    end

    wire [2:0]  old_addend = old_addend_stored ^ 3'b101;

    // ------------------------------------------------------------------------
    // Phase 1, stage t+4: Q and row-state update
    // ------------------------------------------------------------------------

    // Q is added in two parts, the high part ready for either carry out of
    // the low one. The saturation stays off the row-state path.
    wire [3:0]  q_low            = {1'b0, p1_posterior[2:0]} + {1'b0, old_addend} + {3'd0, old_positive};
    wire [3:0]  q_high_base      = {p1_posterior[5], p1_posterior[5:3]} + {4{old_positive}};
    wire [3:0]  q_high_carry     = q_high_base + 4'd1;
    wire [3:0]  q_high           = q_low[3] ? q_high_carry : q_high_base;
    wire [6:0]  q_sum            = {q_high, q_low[2:0]};
    wire        q_negative       = q_high[3];

    // The edge magnitude is min(max(|Q| - 1, 0), 7), where |Q| - 1 is ~Q for
    // a negative Q. Only the low three bits of Q reach the compares, for
    // both signs at once, and the sign and range of Q pick the result.
    wire [11:0] row_state_held   = p1_row ? row_state_1 : row_state_0;
    wire [11:0] row_state_base   = p1_start ? INITIAL_STATE : row_state_held;
    wire [2:0]  low_negative     = ~q_low[2:0];
    wire [2:0]  low_positive     = (q_low[2:0] == 3'd0) ? 3'd0 : q_low[2:0] - 3'd1;
    wire        small_negative   = q_high[2:0] == 3'b111;
    wire        small_positive   = q_high[2:0] == 3'b000;
    wire        edge_small       = q_negative ? small_negative : small_positive;
    wire [2:0]  edge_magnitude   = edge_small ? (q_negative ? low_negative : low_positive) : 3'd7;
    wire        below_min1       = q_negative ? small_negative & (low_negative < row_state_base[2:0])
                                              : small_positive & (low_positive < row_state_base[2:0]);
    wire        below_min2       = q_negative ? small_negative & (low_negative < row_state_base[5:3])
                                              : small_positive & (low_positive < row_state_base[5:3]);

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

    // The output registers hold the complement, so the ports need no
    // inverter.
    reg  [5:0]  q_inverted;

    always @(posedge pipe_clk) begin
        q_inverted <= ~saturate(q_sum);
    end

    assign q_data = ~q_inverted;

    // ------------------------------------------------------------------------
    // Phase 2, stage u+2: new posterior
    // ------------------------------------------------------------------------

    // C is valid from t_last + 6, so stage u+2 reads it directly.
    wire [11:0] final_row_state   = p2_row ? final_state_1 : final_state_0;
    wire        final_match       = p2_position == final_row_state[10:6];
    wire [2:0]  message_magnitude = final_match ? final_row_state[5:3] : final_row_state[2:0];
    wire        message_negative  = final_row_state[11] ^ p2_q[5];

    // The sum is formed as Q + R in two parts. The high part of Q can only
    // step by one, so both steps are ready when the carry of the low part
    // arrives.
    wire [3:0]  sum_low           = {1'b0, p2_q[2:0]} + {1'b0, message_magnitude ^ {3{message_negative}}}
                                  + {3'd0, message_negative};
    wire [3:0]  p2_q_high         = {p2_q[5], p2_q[5:3]};
    wire [3:0]  p2_q_high_up      = p2_q_high + 4'd1;
    wire [3:0]  p2_q_high_down    = p2_q_high - 4'd1;
    wire [3:0]  sum_high          = (sum_low[3] == message_negative) ? p2_q_high
                                  : (message_negative ? p2_q_high_down : p2_q_high_up);
    wire [6:0]  posterior_sum     = {sum_high, sum_low[2:0]};
    reg  [5:0]  posterior_inverted;

    always @(posedge pipe_clk) begin
        posterior_inverted <= ~saturate(posterior_sum);
    end

    assign p2_posterior = ~posterior_inverted;

endmodule

`default_nettype wire

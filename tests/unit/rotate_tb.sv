// ----------------------------------------------------------------------------
// rotate_tb.sv  Forward and inverse rotators against index arithmetic
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module rotate_tb;

    localparam LANES  = 128;
    localparam WIDTH  = LANES * 6;
    localparam CYCLES = 4000;

    logic             clk = 1'b0;
    logic             reset;
    logic             in_valid_early;
    logic [6:0]       amount_early;
    logic [WIDTH-1:0] data_in;
    wire  [WIDTH-1:0] forward_out;
    wire  [WIDTH-1:0] inverse_out;

    always #5 clk = ~clk;

    brx_rotate_forward #(
        .LANES (LANES)
    ) u_forward (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (1'b0),
        .in_valid_early (in_valid_early),
        .amount_early   (amount_early),
        .data_in        (data_in),
        .data_out       (forward_out)
    );

    brx_rotate_inverse #(
        .LANES (LANES)
    ) u_inverse (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (1'b0),
        .in_valid_early (in_valid_early),
        .amount_early   (amount_early),
        .data_in        (data_in),
        .data_out       (inverse_out)
    );

    // ------------------------------------------------------------------------
    // Stimulus and expected outputs
    // ------------------------------------------------------------------------

    // Valid and amount of cycle n are driven in cycle n - 1, the data in
    // cycle n, and the result is due in cycle n + 2.
    bit               valid  [CYCLES];
    int               amount [CYCLES];
    logic [WIDTH-1:0] data   [CYCLES];

    int errors = 0;
    int checks = 0;
    int amount_seen [LANES];

    function automatic logic [WIDTH-1:0] rotated(int cycle, bit forward);
        logic [WIDTH-1:0] result;
        for (int lane = 0; lane < LANES; lane++) begin
            int source = forward ? (lane + amount[cycle]) % LANES : (lane - amount[cycle] + LANES) % LANES;
            result[6*lane +: 6] = data[cycle][6*source +: 6];
        end
        return result;
    endfunction

    initial begin
        // About two thirds valid, every amount and its corners
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            valid[cycle] = ($urandom_range(2, 0) != 0) && (cycle > 0) && (cycle < CYCLES - 2);
            case ($urandom_range(7, 0))
                0:       amount[cycle] = 0;
                1:       amount[cycle] = LANES - 1;
                2:       amount[cycle] = 1 << $urandom_range(6, 0);
                default: amount[cycle] = $urandom_range(LANES - 1, 0);
            endcase
            for (int word = 0; word < WIDTH / 32; word++)
                data[cycle][32*word +: 32] = $urandom();
            if (valid[cycle])
                amount_seen[amount[cycle]]++;
        end

        reset          = 1'b1;
        in_valid_early = 1'b0;
        amount_early   = 7'd0;
        data_in        = '0;
        repeat (4) @(negedge clk);
        reset = 1'b0;

        for (int cycle = 0; cycle < CYCLES - 1; cycle++) begin
            @(negedge clk);
            in_valid_early = valid[cycle+1];
            amount_early   = 7'(amount[cycle+1]);
            data_in        = data[cycle];

            #1;
            if (cycle >= 2 && valid[cycle-2]) begin
                checks++;
                if (forward_out != rotated(cycle - 2, 1'b1)) begin
                    errors++;
                    if (errors <= 10)
                        $display("mismatch: forward output at cycle %0d", cycle);
                end
                if (inverse_out != rotated(cycle - 2, 1'b0)) begin
                    errors++;
                    if (errors <= 10)
                        $display("mismatch: inverse output at cycle %0d", cycle);
                end
            end
        end

        for (int value = 0; value < LANES; value++) begin
            if (amount_seen[value] == 0) begin
                errors++;
                $display("amount %0d never driven", value);
            end
        end

        if (errors == 0) begin
            $display("PASS rotate: %0d shifts checked in each direction", checks);
            $finish;
        end else begin
            $display("FAIL rotate: %0d errors in %0d checks", errors, checks);
            $fatal(1);
        end
    end

endmodule

// ----------------------------------------------------------------------------
// message_store_tb.sv  Sign and row-state memories, read and shift timing
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module message_store_tb;

    localparam CYCLES = 6000;

    logic         clk = 1'b0;
    logic         reset;
    logic         sign_read_enable;
    logic         sign_read_bank;
    logic [7:0]   sign_read_address;
    wire  [127:0] old_sign_early;
    logic         sign_write_enable;
    logic         sign_write_bank;
    logic [7:0]   sign_write_address;
    logic [127:0] sign_write_data;
    logic         state_read;
    logic         state_write;
    logic [7:0]   state_address;
    logic [127:0] writeout_data_0;
    logic [127:0] writeout_data_1;
    wire          prefetch_shift;
    wire  [127:0] prefetch_word_0;
    wire  [127:0] prefetch_word_1;

    always #5 clk = ~clk;

    brx_message_store u_message_store (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (1'b0),
        .sign_read_enable   (sign_read_enable),
        .sign_read_bank     (sign_read_bank),
        .sign_read_address  (sign_read_address),
        .old_sign_early     (old_sign_early),
        .sign_write_enable  (sign_write_enable),
        .sign_write_bank    (sign_write_bank),
        .sign_write_address (sign_write_address),
        .sign_write_data    (sign_write_data),
        .state_read         (state_read),
        .state_write        (state_write),
        .state_address      (state_address),
        .writeout_data_0    (writeout_data_0),
        .writeout_data_1    (writeout_data_1),
        .prefetch_shift     (prefetch_shift),
        .prefetch_word_0    (prefetch_word_0),
        .prefetch_word_1    (prefetch_word_1)
    );

    // ------------------------------------------------------------------------
    // Reference memories
    // ------------------------------------------------------------------------

    function automatic logic [7:0] random_address();
        int index = $urandom_range(15, 0);
        return (index < 8) ? 8'(index) : 8'(255 - index);
    endfunction

    function automatic logic [127:0] random_word();
        return {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    logic [127:0] sign_reference  [2][256];
    bit           sign_written    [2][256];
    logic [127:0] state_reference [2][256];
    bit           state_written   [256];
    logic [127:0] sign_expected   [CYCLES];
    bit           sign_due        [CYCLES];
    logic [127:0] state_expected  [CYCLES][2];
    bit           state_due       [CYCLES];
    bit           shift_due       [CYCLES];

    int errors = 0;
    int signs  = 0;
    int states = 0;

    task automatic report_error(string what, int cycle);
        errors++;
        if (errors <= 10)
            $display("mismatch: %s at cycle %0d", what, cycle);
    endtask

    // With +conflict, sign reads and writes take one bank and the state is
    // read and written before reset, which the checks must not judge, and
    // again after reset, which must end the run.
    initial begin
        if ($test$plusargs("conflict")) begin
            reset              = 1'b0;
            sign_read_enable   = 1'b1;
            sign_read_bank     = 1'b0;
            sign_read_address  = 8'd0;
            sign_write_enable  = 1'b1;
            sign_write_bank    = 1'b0;
            sign_write_address = 8'd0;
            sign_write_data    = '0;
            state_read         = 1'b1;
            state_write        = 1'b1;
            state_address      = 8'd0;
            writeout_data_0    = '0;
            writeout_data_1    = '0;
            repeat (3) @(negedge clk);
            reset = 1'b1;
            repeat (4) @(negedge clk);
            reset = 1'b0;
            $display("reset released");
            repeat (3) @(negedge clk);
            $display("FAIL message_store: the conflict after reset passed");
            $finish;
        end
    end

    initial begin
        if ($test$plusargs("conflict"))
            wait (0);
        reset              = 1'b1;
        sign_read_enable   = 1'b0;
        sign_read_bank     = 1'b0;
        sign_read_address  = 8'd0;
        sign_write_enable  = 1'b0;
        sign_write_bank    = 1'b0;
        sign_write_address = 8'd0;
        sign_write_data    = '0;
        state_read         = 1'b0;
        state_write        = 1'b0;
        state_address      = 8'd0;
        writeout_data_0    = '0;
        writeout_data_1    = '0;
        repeat (4) @(negedge clk);
        reset = 1'b0;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            int entry;

            @(negedge clk);

            // Sign reads and writes never share a bank in one cycle
            sign_read_enable   = ($urandom_range(9, 0) < 6);
            sign_read_bank     = 1'($urandom());
            sign_read_address  = random_address();
            sign_write_enable  = ($urandom_range(9, 0) < 5);
            sign_write_bank    = sign_read_enable ? ~sign_read_bank : 1'($urandom());
            sign_write_address = random_address();
            sign_write_data    = random_word();

            // At most one row-state entry a cycle
            entry           = $urandom_range(9, 0);
            state_read      = (entry < 3);
            state_write     = (entry >= 3 && entry < 6);
            state_address   = random_address();
            writeout_data_0 = random_word();
            writeout_data_1 = random_word();

            #1;
            if (cycle + 3 < CYCLES) begin
                if (sign_read_enable && sign_written[sign_read_bank][sign_read_address]) begin
                    sign_due[cycle+3]      = 1'b1;
                    sign_expected[cycle+3] = sign_reference[sign_read_bank][sign_read_address];
                end
                shift_due[cycle+3] = state_read;
                if (state_read && state_written[state_address]) begin
                    state_due[cycle+3]         = 1'b1;
                    state_expected[cycle+3][0] = state_reference[0][state_address];
                    state_expected[cycle+3][1] = state_reference[1][state_address];
                end
            end

            if (sign_due[cycle]) begin
                signs++;
                if (old_sign_early !== sign_expected[cycle])
                    report_error("old sign", cycle);
            end
            if (prefetch_shift !== shift_due[cycle])
                report_error("prefetch_shift", cycle);
            if (state_due[cycle]) begin
                states++;
                if (prefetch_word_0 !== state_expected[cycle][0] || prefetch_word_1 !== state_expected[cycle][1])
                    report_error("prefetch word", cycle);
            end

            if (sign_write_enable) begin
                sign_reference[sign_write_bank][sign_write_address] = sign_write_data;
                sign_written[sign_write_bank][sign_write_address]   = 1'b1;
            end
            if (state_write) begin
                state_reference[0][state_address] = writeout_data_0;
                state_reference[1][state_address] = writeout_data_1;
                state_written[state_address]      = 1'b1;
            end
        end

        if (signs < 1000 || states < 500) begin
            errors++;
            $display("too little traffic: %0d sign reads, %0d state reads", signs, states);
        end

        if (errors == 0) begin
            $display("PASS message_store: %0d sign reads, %0d row-state reads", signs, states);
            $finish;
        end else begin
            $display("FAIL message_store: %0d errors", errors);
            $fatal(1);
        end
    end

endmodule

// ----------------------------------------------------------------------------
// q_buffer_tb.sv  Q buffer banks and read timing
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module q_buffer_tb;

    localparam WIDTH  = 768;
    localparam CYCLES = 4000;

    logic             clk = 1'b0;
    logic             reset;
    logic             write_enable;
    logic             write_bank;
    logic [5:0]       write_address;
    logic [WIDTH-1:0] write_data;
    logic             read_enable;
    logic             read_bank;
    logic [5:0]       read_address;
    wire  [WIDTH-1:0] read_data;

    always #5 clk = ~clk;

    brx_q_buffer u_q_buffer (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (1'b0),
        .write_enable  (write_enable),
        .write_bank    (write_bank),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_bank     (read_bank),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // ------------------------------------------------------------------------
    // Reference banks
    // ------------------------------------------------------------------------

    function automatic logic [5:0] random_address();
        int index = $urandom_range(11, 0);
        return (index < 6) ? 6'(index) : 6'(63 - index);
    endfunction

    logic [WIDTH-1:0] reference [2][64];
    bit               written   [2][64];
    logic [WIDTH-1:0] expected  [CYCLES];
    bit               due       [CYCLES];

    int errors = 0;
    int reads  = 0;

    // With +conflict, both sides take one bank before reset, which the check
    // must not judge, and again after reset, which must end the run.
    initial begin
        if ($test$plusargs("conflict")) begin
            reset         = 1'b0;
            write_enable  = 1'b1;
            write_bank    = 1'b0;
            write_address = 6'd0;
            write_data    = '0;
            read_enable   = 1'b1;
            read_bank     = 1'b0;
            read_address  = 6'd0;
            repeat (3) @(negedge clk);
            reset = 1'b1;
            repeat (4) @(negedge clk);
            reset = 1'b0;
            $display("reset released");
            repeat (3) @(negedge clk);
            $display("FAIL q_buffer: the conflict after reset passed");
            $finish;
        end
    end

    initial begin
        if ($test$plusargs("conflict"))
            wait (0);
        reset         = 1'b1;
        write_enable  = 1'b0;
        write_bank    = 1'b0;
        write_address = 6'd0;
        write_data    = '0;
        read_enable   = 1'b0;
        read_bank     = 1'b0;
        read_address  = 6'd0;
        repeat (4) @(negedge clk);
        reset = 1'b0;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);

            // Phase-1 writes and phase-2 reads never share a bank in one cycle
            write_enable  = ($urandom_range(9, 0) < 5);
            write_bank    = 1'($urandom());
            write_address = random_address();
            for (int part = 0; part < WIDTH / 32; part++)
                write_data[32*part +: 32] = $urandom();
            read_enable   = ($urandom_range(9, 0) < 6);
            read_bank     = write_enable ? ~write_bank : 1'($urandom());
            read_address  = random_address();

            #1;
            if (read_enable && written[read_bank][read_address] && cycle + 2 < CYCLES) begin
                due[cycle+2]      = 1'b1;
                expected[cycle+2] = reference[read_bank][read_address];
            end

            if (due[cycle]) begin
                reads++;
                if (read_data !== expected[cycle]) begin
                    errors++;
                    if (errors <= 10)
                        $display("mismatch: read data at cycle %0d", cycle);
                end
            end

            if (write_enable) begin
                reference[write_bank][write_address] = write_data;
                written[write_bank][write_address]   = 1'b1;
            end
        end

        if (reads < 1000) begin
            errors++;
            $display("too little traffic: %0d reads", reads);
        end

        if (errors == 0) begin
            $display("PASS q_buffer: %0d reads", reads);
            $finish;
        end else begin
            $display("FAIL q_buffer: %0d errors", errors);
            $fatal(1);
        end
    end

endmodule

// ----------------------------------------------------------------------------
// posterior_store_tb.sv  Posterior banks, load grants and read timing
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module posterior_store_tb;

    localparam WIDTH     = 768;
    localparam ADDRESSES = 16;
    localparam CYCLES    = 6000;

    logic             clk = 1'b0;
    logic             reset;
    logic             read_enable;
    logic             read_bank;
    logic [7:0]       read_address;
    wire  [WIDTH-1:0] read_data;
    logic             write_enable;
    logic             write_bank;
    logic [7:0]       write_address;
    logic [WIDTH-1:0] write_data;
    logic             load_request;
    logic             load_bank;
    logic [7:0]       load_address;
    logic [WIDTH-1:0] load_data;
    wire              load_grant;

    always #5 clk = ~clk;

    brx_posterior_store u_posterior_store (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (1'b0),
        .read_enable   (read_enable),
        .read_bank     (read_bank),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_bank    (write_bank),
        .write_even    ({3{write_enable & ~write_bank}}),
        .write_odd     ({3{write_enable & write_bank}}),
        .write_address (write_address),
        .write_data    (write_data),
        .load_request  (load_request),
        .load_bank     (load_bank),
        .load_address  (load_address),
        .load_data     (load_data),
        .load_grant    (load_grant)
    );

    // ------------------------------------------------------------------------
    // Reference banks
    // ------------------------------------------------------------------------

    // Addresses span a few words near the top as well as the bottom
    function automatic logic [7:0] random_address();
        int index = $urandom_range(ADDRESSES - 1, 0);
        return (index < ADDRESSES / 2) ? 8'(index) : 8'(255 - index);
    endfunction

    function automatic logic [WIDTH-1:0] random_word();
        logic [WIDTH-1:0] word;
        for (int part = 0; part < WIDTH / 32; part++)
            word[32*part +: 32] = $urandom();
        return word;
    endfunction

    logic [WIDTH-1:0] reference [2][256];
    bit               written   [2][256];
    logic [WIDTH-1:0] expected  [CYCLES];
    bit               due       [CYCLES];

    int errors      = 0;
    int reads       = 0;
    int grants      = 0;
    int refusals    = 0;
    int grant_banks [2];

    task automatic report_error(string what, int cycle);
        errors++;
        if (errors <= 10)
            $display("mismatch: %s at cycle %0d", what, cycle);
    endtask

    // With +conflict, a read and a write take one bank before reset, which
    // the check must not judge, and again after reset, which must end the run.
    initial begin
        if ($test$plusargs("conflict")) begin
            reset         = 1'b0;
            read_enable   = 1'b1;
            write_enable  = 1'b1;
            load_request  = 1'b0;
            read_bank     = 1'b0;
            write_bank    = 1'b0;
            load_bank     = 1'b0;
            read_address  = 8'd0;
            write_address = 8'd0;
            load_address  = 8'd0;
            write_data    = '0;
            load_data     = '0;
            repeat (3) @(negedge clk);
            reset = 1'b1;
            repeat (4) @(negedge clk);
            reset = 1'b0;
            $display("reset released");
            repeat (3) @(negedge clk);
            $display("FAIL posterior_store: the conflict after reset passed");
            $finish;
        end
    end

    initial begin
        if ($test$plusargs("conflict"))
            wait (0);
        reset         = 1'b1;
        read_enable   = 1'b0;
        write_enable  = 1'b0;
        load_request  = 1'b0;
        read_bank     = 1'b0;
        write_bank    = 1'b0;
        load_bank     = 1'b0;
        read_address  = 8'd0;
        write_address = 8'd0;
        load_address  = 8'd0;
        write_data    = '0;
        load_data     = '0;
        repeat (4) @(negedge clk);
        reset = 1'b0;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            bit expected_grant;

            @(negedge clk);

            // Decoder read and write never share a bank in one cycle
            read_enable   = ($urandom_range(9, 0) < 6);
            read_bank     = 1'($urandom());
            read_address  = random_address();
            write_enable  = ($urandom_range(9, 0) < 5);
            write_bank    = read_enable ? ~read_bank : 1'($urandom());
            write_address = random_address();
            write_data    = random_word();
            load_request  = ($urandom_range(9, 0) < 6);
            load_bank     = 1'($urandom());
            load_address  = random_address();
            load_data     = random_word();

            #1;
            expected_grant = load_request &&
                             !(read_enable && read_bank == load_bank) &&
                             !(write_enable && write_bank == load_bank);
            if (load_grant !== expected_grant)
                report_error("load_grant", cycle);

            if (read_enable && written[read_bank][read_address] && cycle + 2 < CYCLES) begin
                due[cycle+2]      = 1'b1;
                expected[cycle+2] = reference[read_bank][read_address];
            end

            if (due[cycle]) begin
                reads++;
                if (read_data !== expected[cycle])
                    report_error("read data", cycle);
            end

            // Memory contents after this cycle
            if (write_enable) begin
                reference[write_bank][write_address] = write_data;
                written[write_bank][write_address]   = 1'b1;
            end
            if (load_grant) begin
                reference[load_bank][load_address] = load_data;
                written[load_bank][load_address]   = 1'b1;
                grants++;
                grant_banks[load_bank]++;
            end else if (load_request) begin
                refusals++;
            end
        end

        if (reads < 1000 || grant_banks[0] == 0 || grant_banks[1] == 0 || refusals == 0) begin
            errors++;
            $display("too little traffic: %0d reads, %0d grants, %0d refusals", reads, grants, refusals);
        end

        if (errors == 0) begin
            $display("PASS posterior_store: %0d reads, %0d grants, %0d refusals", reads, grants, refusals);
            $finish;
        end else begin
            $display("FAIL posterior_store: %0d errors", errors);
            $fatal(1);
        end
    end

endmodule

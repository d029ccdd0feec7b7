// ----------------------------------------------------------------------------
// brx_tb_data_runs.svh  Runs that decode the test case vectors
// ----------------------------------------------------------------------------

bit waiting_over     = 1'b0;
int status_max_slots = 0;
bit status_busy_seen = 1'b0;

// ----------------------------------------------------------------------------
// Start-up and configuration
// ----------------------------------------------------------------------------

// Nothing is judged before both resets have acted. The resets run starts
// both at their minimum length with random offsets.
task automatic start_up(input bit randomized);
    int core_delay;
    int axi_delay;
    int core_cycles;
    int axi_cycles;

    core_delay  = randomized ? $urandom_range(0, 24) : 0;
    axi_delay   = randomized ? $urandom_range(0, 24) : 0;
    core_cycles = randomized ? 16 : 24;
    axi_cycles  = randomized ? 16 : 20;
    clk_tick();
    fork
        begin
            repeat (core_delay)
                clk_tick();
            core_reset(core_cycles);
        end
        begin
            repeat (axi_delay)
                clk_tick();
            axi_reset(axi_cycles);
        end
    join
    repeat (8)
        clk_tick();
    monitor_enable = 1'b1;
endtask

task automatic configure(input logic [31:0] ctrl);
    write_register(ADDR_DELIMITER_LO, case_delimiter[31:0]);
    write_register(ADDR_DELIMITER_HI, case_delimiter[63:32]);
    write_register(ADDR_WINDOW, case_window);
    write_register(ADDR_THRESHOLD, case_threshold);
    write_register(ADDR_CTRL, ctrl | 32'd1);
endtask

function automatic int case_timeout(input int numerator, input int denominator);
    return case_words / numerator * denominator + case_beats * 6 * 700 + 20000;
endfunction

// ----------------------------------------------------------------------------
// Waiting with STATUS polls
// ----------------------------------------------------------------------------

task automatic poll_status();
    logic [31:0] value;
    while (!waiting_over) begin
        read_register(ADDR_STATUS, value);
        if (value[0])
            fail($sformatf("STATUS %08h: core_in_reset set in operation", value));
        if (value[5])
            fail($sformatf("STATUS %08h: command_pending set with no command sent", value));
        if (value[4:2] > 3'd3)
            fail($sformatf("STATUS %08h: %0d slots loaded or decoding, there are three", value, value[4:2]));
        if (int'(value[4:2]) > status_max_slots)
            status_max_slots = int'(value[4:2]);
        if (value[1])
            status_busy_seen = 1'b1;
        repeat (16)
            axi_tick();
    end
endtask

task automatic wait_case(input int timeout_cycles, input string what);
    waiting_over = 1'b0;
    fork
        poll_status();
        begin
            while (!stream_done)
                clk_tick();
            wait_codewords(timeout_cycles, what);
            waiting_over = 1'b1;
        end
    join
endtask

// ----------------------------------------------------------------------------
// End-of-run checks
// ----------------------------------------------------------------------------

task automatic check_counters(input string what);
    logic [31:0] iteration_cycles;
    logic [31:0] codeword_cycles;

    read_value(ADDR_DECODED_COUNT, model_decoded, {what, ": DECODED_COUNT"});
    read_value(ADDR_FAILED_COUNT, model_failed, {what, ": FAILED_COUNT"});
    read_value(ADDR_DROPPED_COUNT, model_dropped, {what, ": DROPPED_COUNT"});
    read_value(ADDR_MISSING_COUNT, model_missing, {what, ": MISSING_COUNT"});
    read_value(ADDR_SECOND_COUNT, model_second, {what, ": SECOND_COUNT"});
    read_value(ADDR_CODEWORD_COUNT, model_decoded, {what, ": CODEWORD_COUNT"});

    // Every iteration reads 220 blocks in two cycles each.
    read_register(ADDR_ITERATION_CYCLES, iteration_cycles);
    read_register(ADDR_CODEWORD_CYCLES, codeword_cycles);
    if (model_multiple > 0 && iteration_cycles < MINIMUM_ITERATION)
        fail($sformatf("%s: ITERATION_CYCLES %0d, an iteration takes at least %0d", what, iteration_cycles,
                       MINIMUM_ITERATION));
    if (codeword_cycles < MINIMUM_ITERATION * model_iterations)
        fail($sformatf("%s: CODEWORD_CYCLES %0d for %0d iterations in all", what, codeword_cycles,
                       model_iterations));
    $display("%s: %0d decoded, %0d failed, %0d dropped, %0d missing, %0d second, %0d backlog stops",
             what, model_decoded, model_failed, model_dropped, model_missing, model_second, backlog_beats);
endtask

task automatic check_interrupts(input string what);
    read_expect(ADDR_IRQ_STATUS, {28'd0, irq_model}, 32'h0000_000F, OKAY, {what, ": IRQ_STATUS"});
    if (irq)
        fail({what, ": irq high with IRQ_ENABLE at its reset value"});
endtask

task automatic finish_case(input string what);
    wait_quiet(300);
    check_counters(what);
    check_interrupts(what);
endtask

// ----------------------------------------------------------------------------
// Plain case runs
// ----------------------------------------------------------------------------

task automatic decode_case(input string name, input int numerator, input int denominator);
    load_case(name);
    configure(case_ctrl);
    for (int r = 0; r < case_beats; r++)
        expect_codeword(r, case_ctrl);
    start_stream(0, numerator, denominator, 0);
    wait_case(case_timeout(numerator, denominator), {"case ", name});
endtask

task automatic run_basic();
    start_up(1'b0);
    decode_case("basic", 1, 1);
    finish_case("basic");
    if (status_max_slots == 0)
        fail("STATUS never showed a slot loaded or decoding");
    if (!status_busy_seen)
        fail("STATUS never showed the aligner busy");
endtask

task automatic run_single_case(input string name);
    start_up(1'b0);
    decode_case(name, 1, 1);
    finish_case(name);
endtask

// The MAC drops ready for single cycles, often on the mac_last beat.
task automatic run_ready_drops();
    start_up(1'b0);
    ready_mode = READY_DROPS;
    decode_case("basic", 1, 1);
    finish_case("ready_drops");
endtask

task automatic run_bursts();
    start_up(1'b0);
    decode_case("two_bursts", 1, 1);
    wait_quiet(100);
    decode_case("no_delimiter", 1, 1);
    finish_case("bursts");
    if (model_missing == 0)
        fail("case no_delimiter reported no missing codeword");
endtask

// ----------------------------------------------------------------------------
// Line-rate runs
// ----------------------------------------------------------------------------

task automatic run_workload();
    logic [31:0] iteration_cycles;
    logic [31:0] codeword_cycles;
    logic [31:0] codeword_count;

    start_up(1'b0);
    load_case("workload");
    if (case_ctrl[1] != 1'b0 || case_ctrl[6:4] != 3'd3)
        fail($sformatf("case workload: CTRL %08h, the run needs early termination off and limit 3", case_ctrl));
    minimum_iterations = 3;
    configure(case_ctrl);
    for (int r = 0; r < case_beats; r++)
        expect_codeword(r, case_ctrl);
    start_stream(0, LINE_RATE_WORDS, LINE_RATE_CYCLES, 0);
    wait_case(case_timeout(LINE_RATE_WORDS, LINE_RATE_CYCLES), "case workload");
    finish_case("workload");

    read_register(ADDR_ITERATION_CYCLES, iteration_cycles);
    read_register(ADDR_CODEWORD_CYCLES, codeword_cycles);
    read_register(ADDR_CODEWORD_COUNT, codeword_count);
    if (codeword_count == 0) begin
        fail("workload: CODEWORD_COUNT is 0");
    end else begin
        $display("FIGURE iteration_cycles %0d", iteration_cycles);
        $display("FIGURE codeword_cycles %0d", codeword_cycles / codeword_count);
    end
endtask

task automatic run_failing();
    start_up(1'b0);
    load_case("failing");
    if (case_ctrl[6:4] != 3'd6)
        fail($sformatf("case failing: CTRL %08h, the run needs limit 6", case_ctrl));
    configure(case_ctrl);
    for (int r = 0; r < case_beats; r++)
        expect_codeword(r, case_ctrl);
    start_stream(0, LINE_RATE_WORDS, LINE_RATE_CYCLES, 0);
    wait_case(case_timeout(LINE_RATE_WORDS, LINE_RATE_CYCLES), "case failing");
    finish_case("failing");
    if (backlog_beats == 0)
        fail("failing: no codeword reported a backlog stop");
endtask

// A burst of all-zero codewords after the delimiter of the loaded case,
// followed by guard words, replaces the case stream in the bench memory.
task automatic build_zero_burst(input int count, input int guard);
    logic [63:0] word;

    for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < 16; n++)
            word[4 * n +: 4] = case_delimiter[16 * k + n] ? 4'h9 : 4'h7;
        stream_memory[k] = word;
    end
    case_words = 4 + count * LINE_RATE_WORDS + guard;
    for (int i = 4; i < case_words; i++)
        stream_memory[i] = 64'd0;
    case_name           = "zero burst";
    case_bursts         = 1;
    case_burst_word[0]  = 0;
    case_burst_count[0] = count;
    case_beats          = count;
endtask

// mac_ready stays low from the first beat for a long stretch. With the four
// codewords of slow_fast it then rises in one cycle out of four, and a
// burst of ten zero codewords behind a longer stretch overflows the buffer.
task automatic run_ready_low();
    start_up(1'b0);
    drops_allowed = 1'b1;
    load_case("slow_fast");
    configure(case_ctrl);
    for (int r = 0; r < case_beats; r++)
        expect_codeword(r, case_ctrl);
    stretch_cycles  = 4 * LINE_RATE_CYCLES;
    slow_period     = 4;
    stretch_started = 1'b0;
    ready_mode      = READY_STRETCH;
    start_stream(0, LINE_RATE_WORDS, LINE_RATE_CYCLES, 0);
    wait_case(case_timeout(LINE_RATE_WORDS, LINE_RATE_CYCLES) + stretch_cycles, "case slow_fast");
    wait_quiet(100);

    build_zero_burst(10, 2000);
    expect_zero_burst(10, case_ctrl);
    stretch_cycles  = 9000;
    slow_period     = 1;
    stretch_started = 1'b0;
    start_stream(0, 1, 1, 0);
    wait_case(case_timeout(1, 1) + stretch_cycles, "zero burst");
    finish_case("ready_low");
    if (model_dropped == 0)
        fail("ready_low: the zero burst behind a stretch of mac_ready low dropped no codeword");
endtask

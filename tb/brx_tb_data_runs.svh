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
        if (value[4:2] >= 3'd2)
            slots_full_word = words_sent;
        repeat (2)
            axi_tick();
    end
endtask

task automatic wait_case(input int timeout_cycles, input string what);
    waiting_over  = 1'b0;
    status_polled = 1'b1;
    fork
        poll_status();
        begin
            while (!stream_done)
                clk_tick();
            wait_codewords(timeout_cycles, what);
            waiting_over = 1'b1;
        end
    join
    status_polled = 1'b0;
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
    read_value(ADDR_BACKLOG_COUNT, model_backlog, {what, ": BACKLOG_COUNT"});
    read_expect(ADDR_IRQ_STATUS, 32'd0, 32'h0000_0020, OKAY, {what, ": IRQ_STATUS[5] (overrun)"});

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
    read_expect(ADDR_IRQ_STATUS, {26'd0, irq_model}, 32'h0000_003F, OKAY, {what, ": IRQ_STATUS"});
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

// Candidate 1 weights of the cases with a second candidate, as the
// reference model gives them
localparam int NEAR_LIMIT_WEIGHT       = 862;
localparam int SECOND_CANDIDATE_WEIGHT = 974;

// The syndrome limit is set to candidate 1's weight and to one below it,
// for the first codeword alone at limit 1. Only the first trial keeps
// candidate 1, so a weight that is wrong by any amount picks the wrong
// candidate in one of them. The codeword from the candidate that the case
// does not use is checked by its status alone.
task automatic weight_trials(input string name, input int weight);
    logic [31:0] ctrl;
    logic [11:0] limit;
    bit          record_second;

    ctrl          = 32'h0000_0011;
    record_second = expect_memory[0][16];
    write_register(ADDR_CTRL, ctrl);
    for (int trial = 0; trial < 2; trial++) begin
        limit = 12'(weight - trial);
        write_register(ADDR_THRESHOLD, {4'd0, limit, case_threshold[15:0]});
        if (record_second == (trial == 1))
            expect_codeword(0, ctrl);
        else
            expect_other(0, trial == 1, ctrl);
        start_stream(0, 1, 1, 1);
        wait_case(case_timeout(1, 1), $sformatf("case %s, syndrome limit %0d", name, limit));
    end
    write_register(ADDR_THRESHOLD, case_threshold);
    write_register(ADDR_CTRL, case_ctrl | 32'd1);
endtask

task automatic run_single_case(input string name, input int weight);
    start_up(1'b0);
    decode_case(name, 1, 1);
    weight_trials(name, weight);
    finish_case(name);
endtask

// The MAC drops ready for single cycles, often on the mac_last beat.
task automatic run_ready_drops();
    start_up(1'b0);
    ready_mode = READY_DROPS;
    decode_case("basic", 1, 1);
    finish_case("ready_drops");
endtask

// Registers written while a burst is in progress must not reach it. The
// stream holds after each descriptor while the writes go in, with values
// that would lose the burst, and the case's values return once its window
// has passed. The two bursts carry different CTRL values, so codewords
// with different stop rules are in flight together.
task automatic write_losing_settings(input logic [31:0] ctrl);
    write_register(ADDR_WINDOW, {case_window[31:16], 16'd200});
    write_register(ADDR_DELIMITER_LO, ~case_delimiter[31:0]);
    write_register(ADDR_DELIMITER_HI, ~case_delimiter[63:32]);
    write_register(ADDR_THRESHOLD, 32'h0000_0040);
    write_register(ADDR_CTRL, ctrl);
    stream_hold = 1'b0;
endtask

task automatic write_case_settings();
    write_register(ADDR_WINDOW, case_window);
    write_register(ADDR_DELIMITER_LO, case_delimiter[31:0]);
    write_register(ADDR_DELIMITER_HI, case_delimiter[63:32]);
    write_register(ADDR_THRESHOLD, case_threshold);
endtask

task automatic captured_settings();
    logic [31:0] first_ctrl;
    logic [31:0] second_ctrl;
    int          accepted;

    first_ctrl  = 32'h0000_0041;
    second_ctrl = case_ctrl | 32'd1;
    load_case("two_bursts");
    configure(first_ctrl);
    for (int r = 0; r < case_beats; r++)
        expect_codeword(r, r < case_burst_count[0] ? first_ctrl : second_ctrl);
    hold_on_accept = 1'b1;
    accepted       = descriptors_accepted;
    start_stream(0, 1, 1, 0);

    for (int b = 0; b < 2; b++) begin
        while (descriptors_accepted == accepted)
            clk_tick();
        accepted = descriptors_accepted;
        write_losing_settings(b == 0 ? second_ctrl : 32'h0000_0021);
        while (stream_position < case_burst_word[b] + 300)
            clk_tick();
        write_case_settings();
    end
    hold_on_accept = 1'b0;
    wait_case(case_timeout(1, 1), "case two_bursts with settings written in each burst");
    write_register(ADDR_CTRL, case_ctrl | 32'd1);
endtask

// Run burst_gap sends the line streams alone.
task automatic run_bursts();
    start_up(1'b0);
    if (test_name == "bursts") begin
        decode_case("two_bursts", 1, 1);
        wait_quiet(100);
        captured_settings();
        wait_quiet(100);
        decode_case("no_delimiter", 1, 1);
        if (model_missing == 0)
            fail("case no_delimiter reported no missing codeword");
        wait_quiet(100);
    end
    plan_burst_gap();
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

// Runs noise_line and slow_line send their streams alone. The five
// codewords of case failing are too few for a backlog stop, so the stops
// of this run come from the noise_line streams.
task automatic run_failing();
    start_up(1'b0);
    if (test_name == "failing") begin
        load_case("failing");
        if (case_ctrl[6:4] != 3'd6)
            fail($sformatf("case failing: CTRL %08h, the run needs limit 6", case_ctrl));
        configure(case_ctrl);
        for (int r = 0; r < case_beats; r++)
            expect_codeword(r, case_ctrl);
        start_stream(0, LINE_RATE_WORDS, LINE_RATE_CYCLES, 0);
        wait_case(case_timeout(LINE_RATE_WORDS, LINE_RATE_CYCLES), "case failing");
        wait_quiet(100);
    end
    plan_failing_lines();
endtask

// Case slow_line at line rate. Its mean of 2.5 iterations a codeword keeps
// the decoder far from a codeword behind, so no codeword may stop for the
// backlog, and the slow ones must run the iterations they need.
task automatic slow_line_case();
    backlog_allowed = 1'b0;
    decode_case("slow_line", LINE_RATE_WORDS, LINE_RATE_CYCLES);
    wait_quiet(100);
    backlog_allowed = 1'b1;
endtask

// Bench streams. LLRs of 7 and -7 spell delimiter bits 0 and 1, and the
// rest of the stream is zero words, which every codeword decodes to.
function automatic void clear_stream(input int words);
    for (int i = 0; i < words; i++)
        stream_memory[i] = 64'd0;
endfunction

function automatic void place_delimiter(input logic [63:0] bits, input int last_llr);
    int llr;
    for (int j = 0; j < 64; j++) begin
        llr = last_llr - 63 + j;
        stream_memory[llr / 16][4 * (llr % 16) +: 4] = bits[j] ? 4'h9 : 4'h7;
    end
endfunction

function automatic void bench_bursts(input int words, input int bursts);
    case_words  = words;
    case_name   = "bench stream";
    case_bursts = bursts;
    built_span  = -1;
endfunction

// Thirteen noise bursts behind a long stretch of mac_ready low fill most of
// the packer's queue. A burst of five zero codewords that has a copy of the
// delimiter just ahead of the true one, so that candidate 2 is used, then
// takes both output regions and all three slots, and every codeword of the
// burst of five behind it is discarded. The first discard follows codewords
// with the second-candidate bit set, and the queue fills behind it, so the
// last ones merge into one entry.
localparam int QUEUE_NOISE_BURSTS = 12;

task automatic build_queue_bursts();
    int second_word;
    int words;

    second_word = 8 + 5 * LINE_RATE_WORDS;
    words       = second_word + 4 + 5 * LINE_RATE_WORDS + 1600;
    clear_stream(words);
    place_delimiter({RESET_DELIMITER_HI, RESET_DELIMITER_LO}, 63);
    place_delimiter({RESET_DELIMITER_HI, RESET_DELIMITER_LO}, 127);
    place_delimiter({RESET_DELIMITER_HI, RESET_DELIMITER_LO}, 16 * second_word + 63);
    bench_bursts(words, 2);
    case_burst_word[0]  = 0;
    case_burst_count[0] = 5;
    case_burst_word[1]  = second_word;
    case_burst_count[1] = 5;
    case_beats          = 10;
endtask

task automatic queue_discards();
    logic [31:0] ctrl;

    ctrl = 32'h0000_0063;
    write_register(ADDR_DELIMITER_LO, RESET_DELIMITER_LO);
    write_register(ADDR_DELIMITER_HI, RESET_DELIMITER_HI);
    write_register(ADDR_WINDOW, NOISE_WINDOW);
    write_register(ADDR_THRESHOLD, 32'h0000_003C);
    write_register(ADDR_CTRL, ctrl);
    drops_allowed   = 1'b0;
    stretch_cycles  = 14000;
    slow_period     = 1;
    stretch_started = 1'b0;

    for (int i = 0; i < QUEUE_NOISE_BURSTS; i++)
        expect_noise_burst(1);
    noise_count    = 1;
    noise_requests = QUEUE_NOISE_BURSTS;
    llr_mode       = LLR_NOISE;
    while (noise_requests > 0)
        clk_tick();
    repeat (40)
        clk_tick();

    build_queue_bursts();
    expect_zero_burst(5, ctrl, 1'b1);
    expect_dropped_burst(5, 1'b0);
    start_stream(0, 1, 1, 0);
    wait_case(case_timeout(1, 1) + stretch_cycles, "discards behind a full queue");
endtask

// mac_ready stays low from the first beat for a long stretch. With the four
// codewords of slow_fast it then rises in one cycle out of four, and a
// stretch of low ready behind a full queue follows.
// Run stall_bursts sends the line stream alone.
task automatic run_ready_low();
    start_up(1'b0);
    drops_allowed = 1'b1;
    if (test_name == "ready_low") begin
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

        queue_discards();
        wait_quiet(100);
    end
    plan_stall_bursts();
endtask

// ----------------------------------------------------------------------------
// Delimiter scores
// ----------------------------------------------------------------------------

// Every trial is one burst of one codeword in a bench stream, with the
// delimiter's last LLR at LLR d of window word w. Two trials in which one
// delimiter bit is flipped must end missing against a score threshold of
// 64, and one at exactly the threshold must be found, so an error in any
// group count at any of the 16 positions shows. The window covers words 2
// to 9 after the descriptor, which goes in after four words of lead, so
// that a delimiter can end in any window word.
localparam logic [31:0] SCORE_WINDOW = 32'h0008_0002;
localparam int          SCORE_LEAD   = 4;

task automatic score_trial(input int w, input int d, input int flip_group, input int score, input bit found);
    logic [63:0] bits;
    int          words;

    bits = {RESET_DELIMITER_HI, RESET_DELIMITER_LO};
    if (flip_group >= 0)
        bits[16 * flip_group + (d + 5 * flip_group) % 16] ^= 1'b1;
    words = SCORE_LEAD + (found ? w + 6 + LINE_RATE_WORDS : 20);
    clear_stream(words);
    place_delimiter(bits, 16 * (SCORE_LEAD + w) + d);
    bench_bursts(words, 1);
    built_span          = found ? -1 : int'(SCORE_WINDOW[15:0]) + int'(SCORE_WINDOW[24:16]);
    case_burst_word[0]  = SCORE_LEAD;
    case_burst_count[0] = 1;
    case_beats          = 1;
    write_register(ADDR_THRESHOLD, {RESET_THRESHOLD[31:7], 7'(score)});
    if (found)
        expect_zero_burst(1, ENABLED_CTRL, 1'b0);
    else
        expect_noise_burst(1);
    start_stream(0, 1, 1, 0);
    wait_case(case_timeout(1, 1), $sformatf("score trial, LLR %0d of window word %0d, threshold %0d", d, w,
                                            score));
endtask

// With a score threshold of 30 every position of the zero words qualifies,
// so the best two come from ties in every group of a word. The delimiter
// must still be used, and with a copy 64 LLRs ahead of it and a syndrome
// limit of 0 the later of the two must.
task automatic crowded_trial(input bit copy);
    int words;

    words = SCORE_LEAD + 14 + LINE_RATE_WORDS;
    clear_stream(words);
    place_delimiter({RESET_DELIMITER_HI, RESET_DELIMITER_LO}, 16 * (SCORE_LEAD + 8) + 9);
    if (copy)
        place_delimiter({RESET_DELIMITER_HI, RESET_DELIMITER_LO}, 16 * (SCORE_LEAD + 4) + 9);
    bench_bursts(words, 1);
    case_burst_word[0]  = SCORE_LEAD;
    case_burst_count[0] = 1;
    case_beats          = 1;
    write_register(ADDR_THRESHOLD, copy ? 32'h0000_001E : {RESET_THRESHOLD[31:7], 7'd30});
    expect_zero_burst(1, ENABLED_CTRL, copy);
    start_stream(0, 1, 1, 0);
    wait_case(case_timeout(1, 1), $sformatf("score threshold 30, %0d delimiters", copy ? 2 : 1));
endtask

task automatic run_alignment();
    start_up(1'b0);
    write_register(ADDR_WINDOW, SCORE_WINDOW);
    write_register(ADDR_CTRL, ENABLED_CTRL);
    for (int d = 0; d < 16; d++) begin
        score_trial(4, d, d % 4, 64, 1'b0);
        score_trial(4, d, (d + 1) % 4, 64, 1'b0);
        if (d % 2 == 0)
            score_trial(4, d, -1, 64, 1'b1);
        else
            score_trial(4, d, (d + 2) % 4, 63, 1'b1);
    end

    // Window edges
    score_trial(1, 15, -1, 64, 1'b0);
    score_trial(10, 0, -1, 64, 1'b0);
    score_trial(2, 0, -1, 64, 1'b1);
    score_trial(9, 15, -1, 64, 1'b1);

    crowded_trial(1'b0);
    crowded_trial(1'b1);
    finish_case("alignment");
endtask

// ----------------------------------------------------------------------------
// brx_tb_long_runs.svh  Long runs outside the sign-off list
// ----------------------------------------------------------------------------

// The long_stall line is made as it goes, because it is far longer than the
// stream memory. Burst b takes STALL_PERIOD words from word b x STALL_PERIOD:
// STALL_LEAD zero words, the reset delimiter in four words and one codeword,
// a copy of record b mod 14 of case noise_codewords.
localparam logic [31:0] STALL_CTRL         = 32'h0000_0033;
localparam logic [31:0] STALL_WINDOW       = 32'h0008_0004;
localparam int          STALL_LEAD         = 6;
localparam int          STALL_PERIOD       = STALL_LEAD + 4 + LINE_RATE_WORDS;
localparam int          STALL_READY_LOW    = 1000000;
localparam int          STALL_DRAIN        = 50000;
localparam int          STALL_AFTER        = 70000;
localparam int          STALL_SILENCE      = 20000;
localparam int          STALL_WAIT         = 1100000;
// Two output regions and three slots
localparam int          STALL_HELD         = 5;
// 23,808 LLRs
localparam int          DISCARD_WORDS      = 1488;

int stall_bursts      = 0;
int stall_lost        = 0;
int stall_first_lost  = -1;
int stall_grace_end   = 0;
int stall_late        = 0;
bit stall_silent      = 1'b0;
int stall_start_word [$];

// ----------------------------------------------------------------------------
// Line driver
// ----------------------------------------------------------------------------

// The MAC offers the descriptor of burst b from the word after the burst
// before and withdraws it once a window opened by a later take would miss
// the delimiter, which ends in word b x STALL_PERIOD + STALL_LEAD + 3. A
// withdrawn burst is lost to the MAC and expects nothing. A taken burst
// expects its codeword from the take on. Late takes fail only after
// stall_grace_end, and only the first one is reported.
function automatic void stall_cycle();
    int current_edge;
    int burst;
    int offset;
    int first_word;
    int start;

    current_edge = clk_cycle + 1;
    if (duty_step()) begin
        burst     = stream_position / STALL_PERIOD;
        offset    = stream_position % STALL_PERIOD;
        llr_valid = 1'b1;
        if (burst >= stall_bursts || offset < STALL_LEAD)
            llr_data = 64'd0;
        else if (offset < STALL_LEAD + 4)
            llr_data = stream_memory[offset - STALL_LEAD];
        else
            llr_data = source_memory[(burst % NOISE_CODEWORDS) * LINE_RATE_WORDS + offset - STALL_LEAD - 4];
        if (stream_position == burst_end_word) begin
            burst_end_word = -1;
            burst_end_edge = current_edge;
        end
        stream_position++;
        words_sent++;
        busy_seen++;
    end

    first_word = burst_next * STALL_PERIOD;
    if (burst_next < stall_bursts && stream_position > first_word + STALL_LEAD - 1) begin
        if (stall_first_lost < 0) begin
            stall_first_lost = burst_next;
            note($sformatf("%s: descriptor of burst %0d withdrawn at edge %0d, its burst lost (%0d descriptors taken)",
                           case_name, burst_next, current_edge, descriptors_accepted));
        end
        stall_lost++;
        burst_next++;
        descriptor_edge = -1;
        descriptor_late = 1'b0;
        first_word      = burst_next * STALL_PERIOD;
    end

    if (burst_next < stall_bursts && stream_position >= first_word) begin
        mac_burst_valid = 1'b1;
        mac_burst_count = 8'd1;
        if (descriptor_edge < 0)
            descriptor_edge = current_edge;
        start = descriptor_edge > burst_end_edge ? descriptor_edge : burst_end_edge;
        if (mac_burst_ready) begin
            expect_codeword(burst_next % NOISE_CODEWORDS, STALL_CTRL);
            expected_index_at[expected_index_at.size() - 1] = 0;
            stall_start_word.push_back(first_word + STALL_LEAD + 4);
            burst_end_word = first_word + STALL_PERIOD - 1;
            busy_words     = burst_end_word - stream_position + 1;
            busy_seen      = 0;
            descriptor_taken(1);
            burst_next++;
            descriptor_edge = -1;
            descriptor_late = 1'b0;
        end else if (burst_end_word < 0 && !descriptor_late && start > stall_grace_end
                     && int'(clk_cycle) - start >= BURST_READY_CYCLES) begin
            stall_late++;
            if (stall_late == 1)
                fail($sformatf("%s: descriptor of burst %0d not taken within %0d cycles of edge %0d (burst before ended at edge %0d, descriptor valid from edge %0d)",
                               case_name, burst_next, BURST_READY_CYCLES, start, burst_end_edge, descriptor_edge));
            descriptor_late = 1'b1;
        end
    end

    if (stream_position >= stream_stop) begin
        llr_mode    = LLR_IDLE;
        stream_done = 1'b1;
    end
endfunction

// ----------------------------------------------------------------------------
// Run long_stall
// ----------------------------------------------------------------------------

// Silence after mac_ready has returned fails once, while codewords are
// still expected.
function automatic void check_silence(input int since);
    int quiet_from;

    quiet_from = last_status_cycle > since ? last_status_cycle : since;
    if (!stall_silent && expected_kind.size() > 0 && int'(clk_cycle) - quiet_from > STALL_SILENCE) begin
        fail($sformatf("%s: no status beat for %0d cycles from edge %0d with mac_ready high, %0d codewords expected, next status beat %0d",
                       case_name, STALL_SILENCE, quiet_from, expected_kind.size(), status_beats));
        stall_silent = 1'b1;
    end
endfunction

// mac_ready is low from the settings for STALL_READY_LOW cycles, or
// +stall_cycles=N, while bursts of one codeword arrive at line rate. The
// first STALL_HELD codewords fill the output regions and slots, and no later
// one can be loaded before mac_ready returns. Every later codeword whose
// start is DISCARD_WORDS or more behind the input at that point must be
// dropped. The line runs on for STALL_AFTER cycles, and for as long as
// codewords of the stall are outstanding, up to STALL_WAIT cycles.
task automatic run_long_stall();
    logic [11:0] address [5];
    logic [31:0] value [5];
    int          stall_cycles;
    int          release_cycle;
    int          wait_start;
    int          held_taken;
    int          must_drop;
    bit          ready_failed;

    stall_cycles = STALL_READY_LOW;
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    ready_mode          = READY_FROM;
    ready_release_cycle = 32'h7FFF_FFFF;
    start_up(1'b0);
    load_noise_codewords();
    clear_expected();
    case_name = "long stall";

    address = '{ADDR_DELIMITER_LO, ADDR_DELIMITER_HI, ADDR_WINDOW, ADDR_THRESHOLD, ADDR_CTRL};
    value   = '{RESET_DELIMITER_LO, RESET_DELIMITER_HI, STALL_WINDOW, RESET_THRESHOLD, STALL_CTRL};
    foreach (address[i])
        write_register(address[i], value[i]);
    release_cycle       = clk_cycle + stall_cycles;
    ready_release_cycle = release_cycle;
    stall_grace_end     = release_cycle + STALL_DRAIN;

    // Line
    clear_stream(4);
    place_delimiter({RESET_DELIMITER_HI, RESET_DELIMITER_LO}, 63);
    stall_bursts     = (stall_cycles + STALL_WAIT) / LINE_RATE_CYCLES * LINE_RATE_WORDS / STALL_PERIOD;
    burst_next       = 0;
    stream_position  = 0;
    stream_stop      = stall_bursts * STALL_PERIOD + LINE_TAIL;
    duty_numerator   = LINE_RATE_WORDS;
    duty_denominator = LINE_RATE_CYCLES;
    duty_accumulator = 0;
    burst_end_word   = -1;
    burst_end_edge   = 0;
    descriptor_edge  = -1;
    descriptor_late  = 1'b0;
    drops_allowed    = 1'b0;
    stream_done      = 1'b0;
    llr_mode         = LLR_STALL;

    // Stall
    ready_failed = 1'b0;
    while (int'(clk_cycle) < release_cycle) begin
        clk_tick();
        if (stall_first_lost >= 0 && mac_burst_ready && !ready_failed) begin
            fail($sformatf("%s: mac_burst_ready high during the stall after the descriptor of burst %0d was withdrawn",
                           case_name, stall_first_lost));
            ready_failed = 1'b1;
        end
    end
    held_taken = expected_assigned;
    must_drop  = 0;
    for (int i = STALL_HELD; i < stall_start_word.size(); i++) begin
        if (i >= expected_popped && stall_start_word[i] + DISCARD_WORDS < words_sent) begin
            expected_kind[i - expected_popped] = EXPECT_OVERWRITTEN;
            must_drop++;
        end
    end
    note($sformatf("%s: mac_ready high from edge %0d at stream word %0d, %0d descriptors taken, %0d bursts lost, %0d codewords must be dropped",
                   case_name, release_cycle + 1, words_sent, held_taken, stall_lost, must_drop));
    if (stall_first_lost < 0)
        fail($sformatf("%s: no descriptor was refused during a stall of %0d cycles", case_name, stall_cycles));

    // Drain
    while (expected_popped < held_taken && int'(clk_cycle) < stall_grace_end) begin
        clk_tick();
        check_silence(release_cycle);
    end
    if (expected_popped < held_taken)
        fail($sformatf("%s: %0d codewords of the descriptors taken in the stall still expected %0d cycles after mac_ready returned",
                       case_name, held_taken - expected_popped, STALL_DRAIN));
    else
        note($sformatf("%s: codewords of the stall sent by edge %0d", case_name, last_status_cycle));

    // Line after the stall
    while (int'(clk_cycle) < release_cycle + STALL_AFTER
           || (expected_popped < held_taken && int'(clk_cycle) < release_cycle + STALL_WAIT)) begin
        clk_tick();
        check_silence(release_cycle);
    end
    stall_bursts = burst_next;
    stream_stop  = stall_bursts * STALL_PERIOD + LINE_TAIL;
    while (!stream_done) begin
        clk_tick();
        check_silence(release_cycle);
    end
    wait_start = clk_cycle;
    while ((expected_kind.size() != 0 || beats_in_codeword != 0) && int'(clk_cycle) - wait_start < STALL_SILENCE) begin
        clk_tick();
        check_silence(release_cycle);
    end
    if (expected_kind.size() != 0)
        fail($sformatf("%s: %0d codewords still expected at the end", case_name, expected_kind.size()));
    if (expected_assigned == held_taken)
        fail($sformatf("%s: no descriptor taken after mac_ready returned", case_name));
    if (stall_late > 1)
        note($sformatf("%s: %0d descriptors in all not taken in time after the drain", case_name, stall_late));
    note($sformatf("%s: %0d descriptors taken, %0d bursts lost, %0d codewords dropped", case_name,
                   expected_assigned, stall_lost, model_dropped));
    finish_case(test_name);
endtask

// ----------------------------------------------------------------------------
// brx_tb_line_runs.svh  Burst sequences on a line that never waits
// ----------------------------------------------------------------------------

// The streams below are built from the codewords of case noise_codewords,
// which are pure noise, pass no early-termination check and start on a
// word boundary, so they can be copied as whole words. Every descriptor is
// sent at the word after the last LLR of the burst before, and the line
// goes on meanwhile. A burst has LINE_LEAD zero words, the reset delimiter
// as LLRs of 7 and -7, and its codewords.
localparam int          NOISE_CODEWORDS = 14;
localparam int          LINE_LEAD       = 12;
localparam int          LINE_TAIL       = 8;
localparam logic [31:0] LINE_CTRL       = 32'h0000_0061;
localparam logic [31:0] LINE_WINDOW     = 32'h0040_0000;
localparam logic [31:0] SHORT_CTRL      = 32'h0000_0033;
localparam logic [31:0] SHORT_WINDOW    = 32'h0020_0008;

logic [63:0] source_memory [0:NOISE_CODEWORDS*LINE_RATE_WORDS-1];
int          line_words  = 0;
int          line_bursts = 0;
int          line_beats  = 0;
logic [31:0] line_window = LINE_WINDOW;

// ----------------------------------------------------------------------------
// Stream building
// ----------------------------------------------------------------------------

task automatic load_noise_codewords();
    int first;

    load_case("noise_codewords");
    first = case_words - case_beats * LINE_RATE_WORDS;
    if (case_beats != NOISE_CODEWORDS || case_ctrl != LINE_CTRL || first < 4) begin
        fail($sformatf("case noise_codewords: %0d codewords from word %0d, CTRL %08h, the line runs need %0d from word 4 or later and CTRL %08h",
                       case_beats, first, case_ctrl, NOISE_CODEWORDS, LINE_CTRL));
        finish_bench();
    end
    for (int w = 0; w < NOISE_CODEWORDS * LINE_RATE_WORDS; w++)
        source_memory[w] = stream_memory[first + w];
endtask

function automatic void line_clear();
    line_words  = 0;
    line_bursts = 0;
    line_beats  = 0;
    line_window = LINE_WINDOW;
endfunction

function automatic void line_fill(input int words, input bit random);
    for (int i = 0; i < words; i++) begin
        stream_memory[line_words] = random ? {$urandom, $urandom} : 64'd0;
        line_words++;
    end
endfunction

// first < 0 sends zero codewords, which decode to 0 and pass every
// early-termination check.
function automatic void line_burst(input int lead, input bit random_lead, input int first, input int count,
                                   input logic [31:0] ctrl);
    case_burst_word[line_bursts]  = line_words;
    case_burst_count[line_bursts] = count;
    line_fill(lead, random_lead);
    line_fill(4, 1'b0);
    place_delimiter({RESET_DELIMITER_HI, RESET_DELIMITER_LO}, 16 * line_words - 1);
    for (int c = 0; c < count; c++) begin
        if (first < 0) begin
            line_fill(LINE_RATE_WORDS, 1'b0);
        end else begin
            for (int w = 0; w < LINE_RATE_WORDS; w++)
                stream_memory[line_words + w] = source_memory[((first + c) % NOISE_CODEWORDS) * LINE_RATE_WORDS + w];
            line_words += LINE_RATE_WORDS;
            expect_codeword((first + c) % NOISE_CODEWORDS, ctrl);
            expected_index_at[expected_index_at.size() - 1] = c;
        end
    end
    if (first < 0)
        expect_zero_burst(count, ctrl, 1'b0);
    burst_last[line_bursts]   = line_words - 1;
    burst_window[line_bursts] = int'(line_window[15:0]) + int'(line_window[24:16]);
    line_bursts++;
    line_beats += count;
endfunction

// A burst without delimiter ends when its window closes.
function automatic void line_missing_burst(input int count, input logic [31:0] window, input int words);
    case_burst_word[line_bursts]  = line_words;
    case_burst_count[line_bursts] = count;
    burst_last[line_bursts]       = -1;
    burst_window[line_bursts]     = int'(window[15:0]) + int'(window[24:16]);
    expect_noise_burst(count);
    line_fill(words, 1'b1);
    line_bursts++;
    line_beats += count;
endfunction

task automatic line_start(input string name, input int numerator, input int denominator);
    line_fill(LINE_TAIL, 1'b0);
    bench_bursts(line_words, line_bursts);
    case_name        = name;
    case_beats       = line_beats;
    line_descriptors = 1'b1;
    start_stream(0, numerator, denominator, 0);
endtask

task automatic line_wait(input int extra_cycles, input string what);
    wait_case(case_timeout(LINE_RATE_WORDS, LINE_RATE_CYCLES) + extra_cycles, what);
    line_descriptors = 1'b0;
    wait_quiet(100);
endtask

task automatic configure_line();
    logic [11:0] address [5];
    logic [31:0] value [5];

    address = '{ADDR_DELIMITER_LO, ADDR_DELIMITER_HI, ADDR_WINDOW, ADDR_THRESHOLD, ADDR_CTRL};
    value   = '{RESET_DELIMITER_LO, RESET_DELIMITER_HI, LINE_WINDOW, RESET_THRESHOLD, LINE_CTRL};
    foreach (address[i])
        write_register(address[i], value[i]);
endtask

// ----------------------------------------------------------------------------
// Sequences
// ----------------------------------------------------------------------------

// The bursts, failing and ready_low runs each queue their sequences, and
// the bench top runs the queue from one place, because the simulator
// inlines every call and each call site would add a copy.
typedef enum int {
    LINE_EMPTY_WINDOW,
    LINE_SHORT_BURSTS,
    LINE_STALL,
    LINE_RATE,
    LINE_SLOW_CASE
} line_kind_t;

line_kind_t line_plan_kind    [$];
int         line_plan_percent [$];

function automatic void line_plan(input line_kind_t kind, input int percent);
    line_plan_kind.push_back(kind);
    line_plan_percent.push_back(percent);
endfunction

// LINE_EMPTY_WINDOW: a burst of seven slow codewords keeps the loader busy
// past its last LLR. A burst without delimiter follows at once under a
// window of 40 words, and the next descriptor is held valid from the end
// of that window, with its delimiter 24 words later. It must be taken in
// time to find it.
// LINE_SHORT_BURSTS: bursts of one slow codeword back to back.
// LINE_STALL: mac_ready stays low from the first beat for STALL_CYCLES
// while bursts of three slow codewords keep arriving. Only a few codewords
// fit in the slots and output regions, and every other one must be
// discarded as dropped, never lost as missing, so every descriptor must
// still be taken in time.
// LINE_RATE: six bursts of fourteen codewords that run to the limit of 6.
// The decoder keeps up only by the backlog rule, and nothing may be
// discarded, since mac_ready stays high.
// LINE_SLOW_CASE: case slow_line, which is a case of its own and not a
// line stream.
localparam int SHORT_BURSTS = 20;
localparam int STALL_BURSTS = 12;
localparam int STALL_CYCLES = 60000;
localparam int RATE_BURSTS  = 6;

task automatic line_sequence(input line_kind_t kind, input int percent);
    string what;
    int    accepted;
    int    dropped;
    int    stops;
    int    extra_cycles;

    if (kind == LINE_SLOW_CASE) begin
        slow_line_case();
        return;
    end

    load_noise_codewords();
    configure_line();
    line_clear();
    extra_cycles = 0;
    case (kind)
        LINE_EMPTY_WINDOW: begin
            line_burst(LINE_LEAD, 1'b0, 0, 7, LINE_CTRL);
            line_window = SHORT_WINDOW;
            line_missing_burst(1, SHORT_WINDOW, int'(SHORT_WINDOW[15:0]) + int'(SHORT_WINDOW[24:16]));
            line_burst(24, 1'b1, -1, 1, SHORT_CTRL);
            what = "slow burst, empty window, burst at once";
        end
        LINE_SHORT_BURSTS: begin
            for (int b = 0; b < SHORT_BURSTS; b++)
                line_burst(LINE_LEAD, 1'b0, b, 1, LINE_CTRL);
            what = "short slow bursts";
        end
        LINE_STALL: begin
            for (int b = 0; b < STALL_BURSTS; b++)
                line_burst(LINE_LEAD, 1'b0, 3 * b, 3, LINE_CTRL);
            drops_allowed   = 1'b1;
            stretch_cycles  = STALL_CYCLES;
            slow_period     = 1;
            stretch_started = 1'b0;
            ready_mode      = READY_STRETCH;
            extra_cycles    = STALL_CYCLES;
            what = "bursts under a stall";
        end
        default: begin
            for (int b = 0; b < RATE_BURSTS; b++)
                line_burst(LINE_LEAD, 1'b0, 0, NOISE_CODEWORDS, LINE_CTRL);
            drops_allowed = 1'b0;
            what = percent == 100 ? "slow codewords at line rate"
                                  : $sformatf("slow codewords at %0d%% of line rate", percent);
        end
    endcase
    accepted = descriptors_accepted;
    dropped  = model_dropped;
    stops    = backlog_beats;
    line_start(what, LINE_RATE_WORDS * percent / 100, LINE_RATE_CYCLES);

    // Settings of the two later bursts
    if (kind == LINE_EMPTY_WINDOW) begin
        while (descriptors_accepted == accepted)
            clk_tick();
        write_register(ADDR_CTRL, SHORT_CTRL);
        write_register(ADDR_WINDOW, SHORT_WINDOW);
    end

    line_wait(extra_cycles, what);
    ready_mode = READY_HIGH;
    if (kind == LINE_STALL && model_dropped == dropped)
        fail($sformatf("%s: no codeword dropped while mac_ready was low for %0d cycles", what, STALL_CYCLES));
    if (kind == LINE_RATE && backlog_beats == stops)
        fail({what, ": no codeword reported a backlog stop"});
endtask

// Queued by the bursts run (and burst_gap alone)
function automatic void plan_burst_gap();
    line_plan(LINE_EMPTY_WINDOW, 100);
    line_plan(LINE_SHORT_BURSTS, 100);
endfunction

// Queued by the ready_low run (and stall_bursts alone)
function automatic void plan_stall_bursts();
    line_plan(LINE_STALL, 100);
endfunction

// Queued by the failing run (and noise_line or slow_line alone).
// +percent=N sends the noise_line bursts at N% of line rate alone.
function automatic void plan_failing_lines();
    int percent;

    if (test_name != "slow_line") begin
        if ($value$plusargs("percent=%d", percent)) begin
            line_plan(LINE_RATE, percent);
        end else begin
            line_plan(LINE_RATE, 100);
            line_plan(LINE_RATE, 90);
        end
    end
    if (test_name != "noise_line")
        line_plan(LINE_SLOW_CASE, 100);
endfunction

// The queued sequences, then the checks at the end of the run
task automatic run_line_plan();
    foreach (line_plan_kind[i])
        line_sequence(line_plan_kind[i], line_plan_percent[i]);
    finish_case(test_name);
endtask

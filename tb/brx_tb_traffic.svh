// ----------------------------------------------------------------------------
// brx_tb_traffic.svh  LLR stream driver and MAC output checker
// ----------------------------------------------------------------------------

localparam int LLR_IDLE      = 0;
localparam int LLR_STREAM    = 1;
localparam int LLR_NOISE     = 2;
localparam int LLR_RANDOM    = 3;
localparam int LLR_STALL     = 4;

localparam int READY_HIGH    = 0;
localparam int READY_DROPS   = 1;
localparam int READY_STRETCH = 2;
localparam int READY_HOLD    = 3;
localparam int READY_BACKLOG = 4;
localparam int READY_FROM    = 5;

// ----------------------------------------------------------------------------
// LLR input and burst descriptors
// ----------------------------------------------------------------------------

int llr_mode             = LLR_IDLE;
int stream_position      = 0;
int stream_stop          = 0;
bit stream_done          = 1'b1;
int burst_next           = 0;
int burst_total          = 0;
int burst_word  [0:BURST_CAPACITY-1];
int burst_count [0:BURST_CAPACITY-1];
int duty_numerator       = 1;
int duty_denominator     = 1;
int duty_accumulator     = 0;
int noise_requests       = 0;
int noise_count          = 1;
int descriptors_accepted = 0;
int descriptor_wait      = 0;
int descriptor_limit     = 20000;
int burst_span  [0:BURST_CAPACITY-1];
int busy_words           = 0;
int busy_seen            = 0;
int built_span           = 0;     // 0 from the case, -1 count x 1,080 words
int words_sent           = 0;
bit hold_on_accept       = 1'b0;
bit stream_hold          = 1'b0;
bit line_descriptors     = 1'b0;
int burst_last   [0:BURST_CAPACITY-1];
int burst_window [0:BURST_CAPACITY-1];
int burst_end_word       = -1;
int burst_end_edge       = 0;
bit burst_end_window     = 1'b0;
int descriptor_edge      = -1;
bit descriptor_late      = 1'b0;

function automatic bit duty_step();
    duty_accumulator += duty_numerator;
    if (duty_accumulator >= duty_denominator) begin
        duty_accumulator -= duty_denominator;
        return 1'b1;
    end
    return 1'b0;
endfunction

// The stream pauses while a descriptor waits for mac_burst_ready, because
// the stream position counts valid words only.
function automatic void stream_cycle();
    if (burst_next < burst_total && stream_position == burst_word[burst_next]) begin
        mac_burst_valid = 1'b1;
        mac_burst_count = burst_count[burst_next][7:0];
        descriptor_wait++;
        if (descriptor_wait == descriptor_limit) begin
            fail($sformatf("case %s: descriptor of burst %0d not accepted within %0d cycles (stream word %0d)",
                           case_name, burst_next, descriptor_limit, stream_position));
            llr_mode    = LLR_IDLE;
            stream_done = 1'b1;
        end
        if (mac_burst_ready) begin
            busy_words = burst_span[burst_next];
            busy_seen  = 0;
            descriptor_taken(burst_count[burst_next]);
            burst_next++;
            descriptor_wait = 0;
            if (hold_on_accept)
                stream_hold = 1'b1;
        end
    end else if (!stream_hold && duty_step()) begin
        llr_valid = 1'b1;
        llr_data  = stream_memory[stream_position];
        stream_position++;
        words_sent++;
        busy_seen++;
        if (stream_position >= stream_stop) begin
            llr_mode    = LLR_IDLE;
            stream_done = 1'b1;
        end
    end
endfunction

// On the line the stream never waits for a descriptor. A burst ends with
// the word that holds its last LLR, or with the last word of its window
// when it has no delimiter, and a descriptor that is waiting then must be
// taken within BURST_READY_CYCLES or WINDOW_READY_CYCLES edges. A burst
// whose descriptor is taken late may be lost, so it is then held busy for
// its window only.
function automatic void line_cycle();
    int current_edge;
    int start;
    int ready_cycles;

    current_edge = clk_cycle + 1;
    ready_cycles = burst_end_window ? WINDOW_READY_CYCLES : BURST_READY_CYCLES;
    if (duty_step()) begin
        llr_valid = 1'b1;
        llr_data  = stream_memory[stream_position];
        if (stream_position == burst_end_word) begin
            burst_end_word = -1;
            burst_end_edge = current_edge;
        end
        stream_position++;
        words_sent++;
        busy_seen++;
    end

    if (burst_next < burst_total && stream_position >= burst_word[burst_next]) begin
        mac_burst_valid = 1'b1;
        mac_burst_count = burst_count[burst_next][7:0];
        if (descriptor_edge < 0)
            descriptor_edge = current_edge;
        start = descriptor_edge > burst_end_edge ? descriptor_edge : burst_end_edge;
        if (mac_burst_ready) begin
            if (descriptor_late)
                note($sformatf("case %s: descriptor of burst %0d taken at edge %0d, %0d cycles after edge %0d",
                               case_name, burst_next, current_edge, current_edge - start, start));
            burst_end_word   = burst_last[burst_next];
            burst_end_window = burst_end_word < stream_position;
            if (burst_end_window)
                burst_end_word = stream_position + burst_window[burst_next] - 1;
            busy_words = burst_end_word - stream_position + 1;
            if (descriptor_late && busy_words > burst_window[burst_next])
                busy_words = burst_window[burst_next];
            busy_seen = 0;
            descriptor_taken(burst_count[burst_next]);
            burst_next++;
            descriptor_edge = -1;
            descriptor_late = 1'b0;
        end else if (burst_end_word < 0 && !descriptor_late && int'(clk_cycle) - start >= ready_cycles) begin
            fail($sformatf("case %s: descriptor of burst %0d not taken within %0d cycles of edge %0d (burst before ended at edge %0d, descriptor valid from edge %0d)",
                           case_name, burst_next, ready_cycles, start, burst_end_edge, descriptor_edge));
            descriptor_late = 1'b1;
        end
    end

    if (stream_position >= stream_stop) begin
        if (burst_next < burst_total)
            fail($sformatf("case %s: stream ended with the descriptor of burst %0d not taken", case_name,
                           burst_next));
        llr_mode    = LLR_IDLE;
        stream_done = 1'b1;
    end
endfunction

// Noise words are all zero, so every candidate scores the number of zero
// bits of the delimiter, far below any threshold the runs program.
function automatic void noise_cycle();
    llr_valid = 1'b1;
    llr_data  = 64'd0;
    words_sent++;
    if (noise_requests > 0) begin
        mac_burst_valid = 1'b1;
        mac_burst_count = noise_count[7:0];
        if (mac_burst_ready) begin
            noise_requests--;
            descriptor_taken(noise_count);
        end
    end
endfunction

// A burst stays in progress, with mac_burst_ready low, at least until its
// window closes or until count x 1,080 valid words have passed. The first
// words after the descriptor are not judged, since ready is a registered
// output behind a registered mac_burst_valid.
initial begin : llr_driver
    forever begin
        clk_tick();
        if (busy_words > 0 && busy_seen >= busy_words - 1)
            busy_words = 0;
        if (busy_words > 0 && busy_seen >= 4 && mac_burst_ready && rst_n) begin
            fail($sformatf("case %s: mac_burst_ready high %0d words into a burst that lasts at least %0d",
                           case_name, busy_seen, busy_words));
            busy_words = 0;
        end
        mac_burst_valid = 1'b0;
        llr_valid       = 1'b0;
        llr_data        = {$urandom, $urandom};
        case (llr_mode)
            LLR_STREAM: if (line_descriptors) line_cycle(); else stream_cycle();
            LLR_NOISE:  noise_cycle();
            LLR_RANDOM: llr_valid = $urandom_range(0, 1) == 1;
            LLR_STALL:  stall_cycle();
            default:    ;
        endcase
    end
end

// ----------------------------------------------------------------------------
// Expected codewords and the counter model
// ----------------------------------------------------------------------------

localparam int EXPECT_RECORD      = 0;
localparam int EXPECT_MISSING     = 1;
localparam int EXPECT_ZERO        = 2;
localparam int EXPECT_OTHER       = 3;
localparam int EXPECT_DROPPED     = 4;
localparam int EXPECT_OVERWRITTEN = 5;

// A record is a codeword of expect.hex. A missing codeword comes from a
// noise burst, and a zero codeword from a burst of all-zero LLRs, which
// passes the early-termination check in every iteration and decodes to 0.
// An other codeword is decoded from the candidate that the case does not
// use, so only its status is known, and a dropped one must be discarded.
// An overwritten codeword is a record whose LLRs the input overwrote before
// it could be loaded, so it must be discarded too.
int expected_kind       [$];
int expected_number     [$];
int expected_iterations [$];
bit expected_second     [$];
int expected_end        [$];
int expected_index_at   [$];     // -1 takes the index from the record
int popped_index        = -1;
int expected_popped     = 0;
int expected_assigned   = 0;
bit drops_allowed       = 1'b0;
bit backlog_allowed     = 1'b1;
bit overrun_seen        = 1'b0;
int minimum_iterations  = 1;

int model_decoded       = 0;
int model_failed        = 0;
int model_dropped       = 0;
int model_missing       = 0;
int model_second        = 0;
int model_iterations    = 0;
int model_multiple      = 0;
int model_backlog       = 0;
logic [5:0] irq_model   = 6'd0;

int status_beats            = 0;
int backlog_beats           = 0;
int overrun_beats           = 0;
int last_status_cycle       = 0;
int last_status_axi         = 0;
int first_beat_word         = 0;
int slots_full_word         = -1;
int full_word_at_first_beat = -1;
bit status_polled           = 1'b0;

function automatic bit converged_after(input int record, input int iterations);
    return expect_memory[record * LINES_PER_RECORD + 1 + (iterations - 1) * LINES_PER_SET][0];
endfunction

// Iterations of a record under a given CTRL value: the first converged
// iteration with early termination, else the limit.
function automatic int iterations_for(input int record, input logic [31:0] ctrl);
    int limit;
    limit = int'(ctrl[6:4]);
    if (ctrl[1]) begin
        for (int n = 1; n < limit; n++)
            if (converged_after(record, n))
                return n;
    end
    return limit;
endfunction

function automatic void push_expected(input int kind, input int number, input int iterations, input bit second);
    expected_kind.push_back(kind);
    expected_number.push_back(number);
    expected_iterations.push_back(iterations);
    expected_second.push_back(second);
    expected_end.push_back(-1);
    expected_index_at.push_back(-1);
endfunction

function automatic int pop_expected(output int number, output int iterations, output bit second);
    int kind;
    kind       = expected_kind.pop_front();
    number     = expected_number.pop_front();
    iterations = expected_iterations.pop_front();
    second     = expected_second.pop_front();
    void'(expected_end.pop_front());
    popped_index = expected_index_at.pop_front();
    expected_popped++;
    return kind;
endfunction

// Codeword c of a burst whose descriptor is taken after g valid words ends
// at word g + 4 + 1,080 (c + 1) at the earliest, because its delimiter
// follows the descriptor. Codewords leave in the order of arrival, so the
// descriptors fill in the expected codewords in the order they were pushed.
function automatic void descriptor_taken(input int count);
    int place;
    descriptors_accepted++;
    for (int c = 0; c < count; c++) begin
        place = expected_assigned - expected_popped;
        if (place >= 0 && place < expected_end.size())
            expected_end[place] = words_sent + 4 + (c + 1) * LINE_RATE_WORDS;
        expected_assigned++;
    end
endfunction

function automatic void expect_codeword(input int record, input logic [31:0] ctrl);
    logic [127:0] header;
    int           iterations;

    header = expect_memory[record * LINES_PER_RECORD];
    iterations = header[7:0] == 8'd0 ? iterations_for(record, ctrl) : 0;
    if (ctrl == case_ctrl && header[7:0] == 8'd0) begin
        if (int'(header[23:20]) != iterations || header[24] != converged_after(record, iterations))
            fail($sformatf("case %s record %0d: header %h does not match its converged flags",
                           case_name, record, header[31:0]));
    end
    push_expected(EXPECT_RECORD, record, iterations, header[16]);
endfunction

// A codeword decoded from the other candidate, with early termination off
function automatic void expect_other(input int index, input bit second, input logic [31:0] ctrl);
    push_expected(EXPECT_OTHER, index, int'(ctrl[6:4]), second);
endfunction

function automatic void expect_noise_burst(input int count);
    for (int i = 0; i < count; i++)
        push_expected(EXPECT_MISSING, i, 0, 1'b0);
endfunction

function automatic void expect_zero_burst(input int count, input logic [31:0] ctrl, input bit second);
    for (int i = 0; i < count; i++)
        push_expected(EXPECT_ZERO, i, ctrl[1] ? 1 : int'(ctrl[6:4]), second);
endfunction

function automatic void expect_dropped_burst(input int count, input bit second);
    for (int i = 0; i < count; i++)
        push_expected(EXPECT_DROPPED, i, 0, second);
endfunction

function automatic void clear_expected();
    expected_kind.delete();
    expected_number.delete();
    expected_iterations.delete();
    expected_second.delete();
    expected_end.delete();
    expected_index_at.delete();
    expected_popped   = 0;
    expected_assigned = 0;
endfunction

function automatic void clear_model_counters();
    model_decoded    = 0;
    model_failed     = 0;
    model_dropped    = 0;
    model_missing    = 0;
    model_second     = 0;
    model_iterations = 0;
    model_multiple   = 0;
    model_backlog    = 0;
endfunction

// ----------------------------------------------------------------------------
// MAC output
// ----------------------------------------------------------------------------

bit           monitor_enable       = 1'b0;
int           ready_mode           = READY_HIGH;
int           ready_release_cycle  = -1;
bit           backlog_held         = 1'b0;
int           stretch_cycles       = 0;
int           stretch_end          = 0;
bit           stretch_started      = 1'b0;
int           slow_period          = 1;
bit           ready_was_low        = 1'b0;
int           beats_in_codeword    = 0;
logic [127:0] codeword_words [0:WORDS_PER_CODEWORD-1];
bit           held_valid           = 1'b0;
logic [127:0] held_data            = 128'd0;
logic         held_last            = 1'b0;
logic [15:0]  held_status          = 16'd0;

function automatic bit choose_ready();
    case (ready_mode)
        READY_DROPS: begin
            if (ready_was_low)
                return 1'b1;
            if (mac_valid && mac_last)
                return $urandom_range(0, 1) == 1;
            return $urandom_range(0, 5) != 0;
        end
        READY_STRETCH: begin
            if (!stretch_started && mac_valid) begin
                stretch_started = 1'b1;
                stretch_end     = clk_cycle + stretch_cycles;
            end
            if (!stretch_started)
                return 1'b1;
            if (clk_cycle < stretch_end)
                return 1'b0;
            return clk_cycle % slow_period == 0;
        end
        READY_HOLD:
            return clk_cycle == ready_release_cycle;
        READY_BACKLOG: begin
            if (mac_valid && mac_last && mac_status[4])
                backlog_held = 1'b1;
            return !backlog_held || clk_cycle == ready_release_cycle;
        end
        READY_FROM:
            return clk_cycle >= ready_release_cycle;
        default:
            return 1'b1;
    endcase
endfunction

// A codeword stops for the backlog only when both slots behind it are taken
// and the loader wants a slot: two thirds of the codeword loading into the
// last slot have been written, or the codeword after it has begun. So the
// first codeword of the traffic behind it (missing ones do not count) must
// have ended, and the second must have brought 720 of its 1,080 words,
// before the stopped codeword's first beat was offered. Two slots stay in
// use from the load of the first codeword behind it to the end of the
// stopped codeword's writeback, so a STATUS poll in that time must have
// shown them, where the run polls.
localparam int WANTED_WORDS = 720;

function automatic void check_backlog(input string where);
    int behind;
    int first_end;
    int second_end;

    behind     = 0;
    first_end  = -1;
    second_end = -1;
    for (int i = 0; i < expected_kind.size() && behind < 2; i++) begin
        if (expected_kind[i] != EXPECT_MISSING) begin
            behind++;
            if (behind == 1)
                first_end = expected_end[i];
            else
                second_end = expected_end[i];
        end
    end
    if (behind < 2)
        fail($sformatf("%s: backlog stop with %0d codewords of the traffic behind it, the rule needs two",
                       where, behind));
    else if (first_end < 0 || first_end > first_beat_word)
        fail($sformatf("%s: backlog stop, but the codeword behind it ends at word %0d or later and %0d words had been sent at its first beat",
                       where, first_end < 0 ? words_sent + 1 : first_end, first_beat_word));
    else if (second_end < 0 || second_end - LINE_RATE_WORDS + WANTED_WORDS > first_beat_word)
        fail($sformatf("%s: backlog stop, but the second codeword behind it has brought %0d of %0d words at word %0d or later and %0d words had been sent at its first beat",
                       where, WANTED_WORDS, LINE_RATE_WORDS,
                       second_end < 0 ? words_sent + 1 : second_end - LINE_RATE_WORDS + WANTED_WORDS, first_beat_word));
    if (status_polled && (first_end < 0 || full_word_at_first_beat < first_end))
        fail($sformatf("%s: backlog stop, but no STATUS poll between the arrival of the codeword behind it and its first beat showed two slots in use",
                       where));
endfunction

function automatic void check_status_beat();
    logic [15:0]  status;
    logic [127:0] header;
    logic [127:0] wanted_word;
    int           iterations;
    int           index;
    bit           converged;
    bit           backlog;
    bit           dropped;
    bit           missing;
    bit           second;
    int           source;
    int           number;
    int           kind;
    int           expected_index;
    bit           expected_second_bit;
    bit           expected_converged;
    bit           from_record;
    int           wanted;
    int           base;
    int           mismatches;
    int           first_mismatch;
    string        where;

    status     = mac_status;
    iterations = int'(status[2:0]);
    converged  = status[3];
    backlog    = status[4];
    dropped    = status[5];
    missing    = status[6];
    second     = status[7];
    index      = int'(status[15:8]);
    where      = $sformatf("status beat %0d (status %04h after %0d beats)", status_beats, status,
                           beats_in_codeword);
    status_beats++;
    last_status_cycle = clk_cycle;
    last_status_axi   = axi_cycle;

    if (expected_kind.size() == 0) begin
        fail({where, ": no codeword expected"});
        return;
    end
    source      = pop_expected(number, wanted, expected_second_bit);
    from_record = source == EXPECT_RECORD || source == EXPECT_OVERWRITTEN;
    base        = 0;
    case (source)
        EXPECT_RECORD, EXPECT_OVERWRITTEN: begin
            base           = number * LINES_PER_RECORD;
            header         = expect_memory[base];
            kind           = int'(header[7:0]);
            expected_index = popped_index >= 0 ? popped_index : int'(header[15:8]);
        end
        EXPECT_MISSING: begin
            kind           = 1;
            expected_index = number;
        end
        default: begin
            kind           = 0;
            expected_index = number;
        end
    endcase

    // Once the overrun flag has been seen, a decoded codeword may have been
    // loaded from overwritten words, and its data and status are not defined.
    // Only its length is checked. A discard is defined and is checked below.
    if (overrun_seen && beats_in_codeword != 1) begin
        if (beats_in_codeword != WORDS_PER_CODEWORD)
            fail($sformatf("%s: %0d beats after an overrun, expected %0d or one", where, beats_in_codeword,
                           WORDS_PER_CODEWORD));
        overrun_beats++;
        model_decoded++;
        irq_model[0] = 1'b1;
        return;
    end

    if (index != expected_index)
        fail($sformatf("%s: codeword index %0d, expected %0d", where, index, expected_index));
    if (second != expected_second_bit)
        fail($sformatf("%s: second candidate bit %0d, expected %0d", where, second, expected_second_bit));
    if (missing != (kind == 1))
        fail($sformatf("%s: missing bit %0d, expected %0d", where, missing, kind == 1));
    if (source == EXPECT_DROPPED && !dropped)
        fail({where, ": codeword sent where it must have been dropped"});
    if (source == EXPECT_OVERWRITTEN && !dropped)
        fail({where, ": codeword sent decoded, but the input overwrote its LLRs before it could be loaded"});

    if (kind == 1 || dropped) begin
        if (dropped && kind == 1)
            fail({where, ": dropped in place of a missing codeword"});
        if (dropped && !drops_allowed && source != EXPECT_DROPPED && source != EXPECT_OVERWRITTEN)
            fail({where, ": codeword dropped in a run that must not drop"});
        if (backlog || converged)
            fail({where, ": backlog or converged bit on a codeword without data"});
        if (beats_in_codeword != 1)
            fail($sformatf("%s: %0d beats for a codeword without data", where, beats_in_codeword));
        if (codeword_words[0] != 128'd0)
            fail($sformatf("%s: data %h on a codeword without data", where, codeword_words[0]));
        if (iterations != 0)
            fail($sformatf("%s: %0d iterations on a codeword without data", where, iterations));
        if (dropped) begin
            model_dropped++;
            irq_model[2] = 1'b1;
        end else begin
            model_missing++;
            irq_model[3] = 1'b1;
        end
        return;
    end

    if (beats_in_codeword != WORDS_PER_CODEWORD)
        fail($sformatf("%s: %0d beats, expected %0d", where, beats_in_codeword, WORDS_PER_CODEWORD));
    if (iterations < 1 || iterations > 6) begin
        fail($sformatf("%s: %0d iterations", where, iterations));
        return;
    end
    if (backlog) begin
        backlog_beats++;
        if (!backlog_allowed)
            fail({where, ": backlog stop in a run in which the decoder never falls a codeword behind"});
        check_backlog(where);
        if (iterations >= wanted)
            fail($sformatf("%s: backlog stop after %0d iterations, expected fewer than %0d", where,
                           iterations, wanted));
    end else if (iterations != wanted) begin
        fail($sformatf("%s: %0d iterations, expected %0d", where, iterations, wanted));
    end
    if (iterations < minimum_iterations)
        fail($sformatf("%s: %0d iterations, the run needs at least %0d", where, iterations, minimum_iterations));

    if (source != EXPECT_OTHER) begin
        expected_converged = from_record ? converged_after(number, iterations) : 1'b1;
        if (converged != expected_converged)
            fail($sformatf("%s: converged %0d, the model gives %0d after %0d iterations", where, converged,
                           expected_converged, iterations));

        mismatches     = 0;
        first_mismatch = -1;
        base           = base + 2 + (iterations - 1) * LINES_PER_SET;
        for (int w = 0; w < WORDS_PER_CODEWORD && w < beats_in_codeword; w++) begin
            wanted_word = from_record ? expect_memory[base + w] : 128'd0;
            if (codeword_words[w] != wanted_word) begin
                mismatches++;
                if (first_mismatch < 0)
                    first_mismatch = w;
            end
        end
        if (mismatches > 0)
            fail($sformatf("%s: %0d of %0d words differ after %0d iterations, first word %0d is %h, expected %h",
                           where, mismatches, WORDS_PER_CODEWORD, iterations, first_mismatch,
                           codeword_words[first_mismatch],
                           from_record ? expect_memory[base + first_mismatch] : 128'd0));
    end

    model_decoded++;
    model_iterations += iterations;
    irq_model[0] = 1'b1;
    if (iterations > 1)
        model_multiple++;
    if (!converged) begin
        model_failed++;
        irq_model[1] = 1'b1;
    end
    if (second)
        model_second++;
    if (backlog) begin
        model_backlog++;
        irq_model[4] = 1'b1;
    end
endfunction

function automatic void take_beat();
    if (!mac_last && mac_status != 16'd0)
        fail($sformatf("status beat %0d: mac_status %04h on beat %0d without mac_last", status_beats,
                       mac_status, beats_in_codeword));
    if (beats_in_codeword < WORDS_PER_CODEWORD)
        codeword_words[beats_in_codeword] = mac_data;
    beats_in_codeword++;
    if (mac_last) begin
        check_status_beat();
        beats_in_codeword = 0;
        first_offered     = 1'b0;
    end else if (beats_in_codeword == WORDS_PER_CODEWORD) begin
        fail($sformatf("status beat %0d: beat %0d of a codeword without mac_last", status_beats,
                       WORDS_PER_CODEWORD));
    end
endfunction

// A beat offered without ready must stay as it is until it is taken. A core
// reset may withdraw it. From the core reset to the first beat after it,
// mac_last and mac_status must be 0 as well.
bit first_offered = 1'b0;
bit output_quiet  = 1'b0;

initial begin : mac_monitor
    bit ready;
    forever begin
        clk_tick();
        if (core_guard && (mac_valid || mac_burst_ready))
            fail($sformatf("core in reset: mac_valid %0d, mac_burst_ready %0d", mac_valid, mac_burst_ready));
        if (core_guard)
            output_quiet = 1'b1;
        else if (mac_valid)
            output_quiet = 1'b0;
        if (output_quiet && (mac_last || mac_status != 16'd0))
            fail($sformatf("mac_last %0d, mac_status %04h before the first beat after a core reset", mac_last,
                           mac_status));
        if (mac_valid && !first_offered && !core_guard) begin
            first_offered           = 1'b1;
            first_beat_word         = words_sent;
            full_word_at_first_beat = slots_full_word;
        end
        if (!monitor_enable) begin
            mac_ready = 1'b0;
        end else begin
            if (held_valid && rst_n && (!mac_valid || mac_data != held_data || mac_last != held_last
                                        || mac_status != held_status))
                fail($sformatf("status beat %0d: beat %0d changed while waiting for mac_ready (valid %0d, last %0d, status %04h)",
                               status_beats, beats_in_codeword, mac_valid, mac_last, mac_status));
            ready         = choose_ready();
            mac_ready     = ready;
            ready_was_low = !ready;
            held_valid    = mac_valid && !ready;
            held_data     = mac_data;
            held_last     = mac_last;
            held_status   = mac_status;
            if (mac_valid && ready)
                take_beat();
        end
    end
end

// ----------------------------------------------------------------------------
// Reset bookkeeping
// ----------------------------------------------------------------------------

// A core reset drops every codeword in flight and clears the core counters.
function automatic void core_reset_asserted();
    busy_words = 0;
endfunction

function automatic void core_reset_released();
    clear_expected();
    beats_in_codeword = 0;
    held_valid        = 1'b0;
    first_offered     = 1'b0;
    clear_model_counters();
endfunction

function automatic void axi_reset_released();
    irq_model = 6'd0;
endfunction

// ----------------------------------------------------------------------------
// Waiting for results
// ----------------------------------------------------------------------------

task automatic wait_codewords(input int timeout_cycles, input string what);
    int start;
    start = clk_cycle;
    while (expected_kind.size() != 0 || beats_in_codeword != 0) begin
        clk_tick();
        if (clk_cycle - start > timeout_cycles) begin
            fail($sformatf("%s: %0d codewords still expected after %0d cycles, %0d beats of one received, %0d status beats so far",
                           what, expected_kind.size(), timeout_cycles, beats_in_codeword, status_beats));
            return;
        end
    end
endtask

// The output stays quiet for a while after the last expected codeword, so
// that a repeated or extra beat is caught.
task automatic wait_quiet(input int cycles);
    repeat (cycles)
        clk_tick();
    if (beats_in_codeword != 0)
        fail($sformatf("%0d beats of an unexpected codeword", beats_in_codeword));
endtask

// ----------------------------------------------------------------------------
// Stream control
// ----------------------------------------------------------------------------

// count_override > 0 sends only the first burst, with that codeword count.
task automatic start_stream(input int first_word, input int numerator, input int denominator,
                            input int count_override);
    int record;

    if (count_override > 0) begin
        burst_total    = 1;
        burst_word[0]  = case_burst_word[0];
        burst_count[0] = count_override;
    end else begin
        burst_total = case_bursts;
        for (int b = 0; b < case_bursts; b++) begin
            burst_word[b]  = case_burst_word[b];
            burst_count[b] = case_burst_count[b];
        end
    end
    record = 0;
    for (int b = 0; b < burst_total; b++) begin
        if (built_span > 0)
            burst_span[b] = built_span;
        else if (built_span < 0)
            burst_span[b] = burst_count[b] * LINE_RATE_WORDS;
        else if (expect_memory[record * LINES_PER_RECORD][7:0] == 8'd1)
            burst_span[b] = int'(case_window[15:0]) + int'(case_window[24:16]);
        else
            burst_span[b] = burst_count[b] * LINE_RATE_WORDS;
        record += burst_count[b];
    end
    busy_words = 0;
    burst_next = 0;
    while (burst_next < burst_total && burst_word[burst_next] < first_word)
        burst_next++;
    stream_position  = first_word;
    stream_stop      = case_words;
    duty_numerator   = numerator;
    duty_denominator = denominator;
    duty_accumulator = 0;
    descriptor_wait  = 0;
    stream_hold      = 1'b0;
    burst_end_word   = -1;
    burst_end_edge   = 0;
    burst_end_window = 1'b0;
    descriptor_edge  = -1;
    descriptor_late  = 1'b0;
    stream_done      = 1'b0;
    llr_mode         = LLR_STREAM;
endtask

task automatic stop_stream();
    llr_mode    = LLR_IDLE;
    stream_done = 1'b1;
endtask

task automatic noise_burst(input int count);
    expect_noise_burst(count);
    noise_count    = count;
    noise_requests = 1;
    llr_mode       = LLR_NOISE;
endtask

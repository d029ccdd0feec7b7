// ----------------------------------------------------------------------------
// frontend_tb.v  Aligner, syndrome unit and alignment buffer bench
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module frontend_tb;

    localparam integer MAX_WORDS     = 16384;
    localparam integer SCENARIOS     = 9;
    localparam integer CODEWORD_LLRS = 17280;
    localparam integer LATENCY_LIMIT = 20;

    reg clk   = 1'b0;
    reg reset = 1'b1;

    always #355 clk = ~clk;

    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    reg  [63:0]  llr_data        = 64'd0;
    reg          llr_valid       = 1'b0;
    reg          mac_burst_valid = 1'b0;
    reg  [7:0]   mac_burst_count = 8'd0;
    wire         mac_burst_ready;
    reg          enable             = 1'b0;
    reg          early_termination  = 1'b1;
    reg  [2:0]   iteration_limit    = 3'd6;
    reg  [63:0]  delimiter          = 64'h5AE3_C1D6_B2C5_0FA1;
    reg  [15:0]  window_delay       = 16'd0;
    reg  [8:0]   window_length      = 9'd384;
    reg  [6:0]   score_threshold    = 7'd56;
    reg  [11:0]  syndrome_threshold = 12'd1200;
    wire         buffer_write;
    wire [383:0] buffer_data;
    wire         stream_valid;
    wire [15:0]  stream_hard;
    wire         syndrome_restart;
    wire [3:0]   syndrome_last;
    wire [11:0]  syndrome_weight;
    wire         syndrome_done;
    wire         burst_valid;
    wire         burst_missing;
    wire [7:0]   burst_count;
    wire [23:0]  burst_position;
    wire [7:0]   burst_word;
    wire [6:0]   burst_offset;
    wire         burst_second;
    wire [2:0]   burst_limit;
    wire         burst_early_termination;
    reg          burst_ready = 1'b1;
    wire         aligner_busy;
    reg          read_request = 1'b0;
    reg  [7:0]   read_address = 8'd0;
    wire         read_grant;
    wire [383:0] read_data;
    wire [23:0]  written_position;
    wire         position_step;
    wire [2:0]   burst_age;

    brx_aligner u_aligner (
        .clk                     (clk),
        .reset                   (reset),
        .scan_en                 (1'b0),
        .llr_data                (llr_data),
        .llr_valid               (llr_valid),
        .mac_burst_valid         (mac_burst_valid),
        .mac_burst_count         (mac_burst_count),
        .mac_burst_ready         (mac_burst_ready),
        .enable                  (enable),
        .early_termination       (early_termination),
        .iteration_limit         (iteration_limit),
        .delimiter               (delimiter),
        .window_delay            (window_delay),
        .window_length           (window_length),
        .score_threshold         (score_threshold),
        .syndrome_threshold      (syndrome_threshold),
        .buffer_write            (buffer_write),
        .buffer_data             (buffer_data),
        .stream_valid            (stream_valid),
        .stream_hard             (stream_hard),
        .syndrome_restart        (syndrome_restart),
        .syndrome_last           (syndrome_last),
        .syndrome_weight         (syndrome_weight),
        .syndrome_done           (syndrome_done),
        .burst_valid             (burst_valid),
        .burst_missing           (burst_missing),
        .burst_count             (burst_count),
        .burst_position          (burst_position),
        .burst_word              (burst_word),
        .burst_offset            (burst_offset),
        .burst_second            (burst_second),
        .burst_limit             (burst_limit),
        .burst_early_termination (burst_early_termination),
        .burst_age               (burst_age),
        .burst_ready             (burst_ready),
        .position_step           (position_step),
        .aligner_busy            (aligner_busy)
    );

    brx_syndrome u_syndrome (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (1'b0),
        .stream_valid (stream_valid),
        .stream_hard  (stream_hard),
        .restart      (syndrome_restart),
        .restart_last (syndrome_last),
        .weight       (syndrome_weight),
        .weight_valid (syndrome_done)
    );

    brx_alignment_buffer u_alignment_buffer (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (1'b0),
        .write_enable     (buffer_write),
        .write_data       (buffer_data),
        .read_request     (read_request),
        .read_address     (read_address),
        .read_grant       (read_grant),
        .read_data        (read_data),
        .written_position (written_position),
        .position_step    (position_step)
    );

    // ------------------------------------------------------------------------
    // Code tables
    // ------------------------------------------------------------------------

    reg  [6:0]    rom_column = 7'd0;
    wire [2:0]    rom_count;
    wire [3:0]    rom_layer [0:3];
    wire [7:0]    rom_shift [0:3];
    wire [3071:0] counted_rows;

    brx_code_rom u_reference_rom (
        .column       (rom_column),
        .count        (rom_count),
        .layer_0      (rom_layer[0]),
        .layer_1      (rom_layer[1]),
        .layer_2      (rom_layer[2]),
        .layer_3      (rom_layer[3]),
        .shift_0      (rom_shift[0]),
        .shift_1      (rom_shift[1]),
        .shift_2      (rom_shift[2]),
        .shift_3      (rom_shift[3]),
        .counted_rows (counted_rows)
    );

    integer block_count  [0:68];
    integer block_layer  [0:69 * 4 - 1];
    integer block_shift  [0:69 * 4 - 1];
    integer layer_closed [0:11];

    // ------------------------------------------------------------------------
    // Stream and scenarios
    // ------------------------------------------------------------------------

    integer    failures = 0;
    integer    seed     = 11;
    reg [63:0] stream [0:MAX_WORDS - 1];
    integer    stream_words;
    reg        generated = 1'b0;

    integer scenario_descriptor [0:SCENARIOS - 1];
    integer scenario_count      [0:SCENARIOS - 1];
    integer scenario_delay      [0:SCENARIOS - 1];
    integer scenario_length     [0:SCENARIOS - 1];
    integer scenario_score      [0:SCENARIOS - 1];
    integer scenario_syndrome   [0:SCENARIOS - 1];
    integer scenario_limit      [0:SCENARIOS - 1];
    integer scenario_full_rate  [0:SCENARIOS - 1];
    integer expect_first        [0:SCENARIOS - 1];
    integer expect_second       [0:SCENARIOS - 1];
    integer expect_weight       [0:SCENARIOS - 1];
    integer expect_position     [0:SCENARIOS - 1];
    integer expect_use_second   [0:SCENARIOS - 1];

    function hard;
        input integer position;
        begin
            hard = stream[position / 16][4 * (position % 16) + 3];
        end
    endfunction

    task set_llr;
        input integer position;
        input         sign;
        reg   [3:0]   value;
        begin
            value = $unsigned($random(seed)) % 8;
            if (sign)
                value = ~value;
            stream[position / 16][4 * (position % 16) +: 4] = value;
        end
    endtask

    // Delimiter whose last LLR is at last_llr, with the listed bits inverted
    task place_delimiter;
        input integer last_llr;
        input [63:0]  pattern;
        input [63:0]  inverted;
        integer       j;
        begin
            for (j = 0; j < 64; j = j + 1)
                set_llr(last_llr - 63 + j, pattern[j] ^ inverted[j]);
        end
    endtask

    function [63:0] flips;
        input integer count;
        integer       j;
        begin
            flips = 64'd0;
            for (j = 0; j < count; j = j + 1)
                flips[7 * j + 3] = 1'b1;
        end
    endfunction

    function integer score_at;
        input integer position;
        input [63:0]  pattern;
        integer       j;
        begin
            score_at = 0;
            for (j = 0; j < 64; j = j + 1)
                score_at = score_at + ((hard(position - 64 + j) == pattern[j]) ? 1 : 0);
        end
    endfunction

    // Rows checking no punctured element, hard decisions after position
    function integer weight_at;
        input integer position;
        integer       layer;
        integer       row;
        integer       column;
        integer       b;
        integer       element;
        integer       bit_index;
        reg           parity;
        begin
            weight_at = 0;
            for (layer = 0; layer < 12; layer = layer + 1) begin
                for (row = 0; row < 256; row = row + 1) begin
                    parity = 1'b0;
                    for (column = 0; column < 69; column = column + 1) begin
                        for (b = 0; b < block_count[column]; b = b + 1) begin
                            if (block_layer[4 * column + b] == layer) begin
                                element   = (row + block_shift[4 * column + b]) % 256;
                                bit_index = 256 * column + element;
                                if (bit_index >= 384)
                                    parity = parity ^ hard(position + bit_index - 384);
                            end
                        end
                    end
                    if (parity & counted_rows[256 * layer + row])
                        weight_at = weight_at + 1;
                end
            end
        end
    endfunction

    integer n;
    integer s;
    integer k;
    integer d;
    integer base;
    integer position;
    integer score;
    integer best_score;
    integer next_score;
    integer first_word;
    integer last_word;

    task reference;
        input integer index;
        begin
            expect_first[index]  = -1;
            expect_second[index] = -1;
            best_score = -1;
            next_score = -1;
            first_word = scenario_descriptor[index] + scenario_delay[index];
            last_word  = first_word + scenario_length[index] - 1;
            for (k = first_word; k <= last_word; k = k + 1) begin
                for (d = 0; d < 16; d = d + 1) begin
                    position = 16 * k + d + 1;
                    score    = score_at(position, delimiter);
                    if (score >= scenario_score[index]) begin
                        if (score > best_score) begin
                            expect_second[index] = expect_first[index];
                            next_score           = best_score;
                            expect_first[index]  = position;
                            best_score           = score;
                        end else if (score > next_score) begin
                            expect_second[index] = position;
                            next_score           = score;
                        end
                    end
                end
            end
            expect_weight[index]     = (expect_first[index] >= 0) ? weight_at(expect_first[index]) : 0;
            expect_use_second[index] = (expect_second[index] >= 0) &
                                       (expect_weight[index] > scenario_syndrome[index]);
            expect_position[index]   = expect_use_second[index] ? expect_second[index] : expect_first[index];
        end
    endtask

    task scenario;
        input integer index;
        input integer count;
        input integer delay;
        input integer length;
        input integer score_limit;
        input integer syndrome_limit;
        input integer full_rate;
        begin
            scenario_descriptor[index] = stream_words;
            scenario_count[index]      = count;
            scenario_delay[index]      = delay;
            scenario_length[index]     = length;
            scenario_score[index]      = score_limit;
            scenario_syndrome[index]   = syndrome_limit;
            scenario_limit[index]      = 1 + index % 6;
            scenario_full_rate[index]  = full_rate;
            expect_first[index]        = -1;
            expect_second[index]       = -1;
        end
    endtask

    initial begin
        // Code tables from the ROM
        for (n = 0; n < 69; n = n + 1) begin
            rom_column = n;
            #1;
            block_count[n] = rom_count;
            for (k = 0; k < 4; k = k + 1) begin
                block_layer[4 * n + k] = rom_layer[k];
                block_shift[4 * n + k] = rom_shift[k];
                if (k < rom_count)
                    layer_closed[rom_layer[k]] = n;
            end
        end
        for (n = 0; n < 12; n = n + 1) begin
            if (layer_closed[n] != ((n == 11) ? 68 : 58 + n)) begin
                failures = failures + 1;
                $display("FAIL layer %0d closes at column %0d", n, layer_closed[n]);
            end
        end

        for (n = 0; n < MAX_WORDS; n = n + 1)
            stream[n] = {$random(seed), $random(seed)};

        // 0: one delimiter at a random offset, two codewords
        stream_words = 40;
        scenario(0, 2, 3, 30, 56, 1200, 0);
        base = 16 * (stream_words + 3 + 10) + $unsigned($random(seed)) % 16;
        place_delimiter(base, delimiter, 64'd0);
        stream_words = base / 16 + 2 * 1080 + 30;

        // 1: stronger false copy first, true copy later, random data after both
        scenario(1, 1, 0, 60, 56, 1200, 1);
        base = 16 * (stream_words + 5) + 7;
        place_delimiter(base, delimiter, flips(2));
        place_delimiter(base + 16 * 20 + 9, delimiter, flips(5));
        stream_words = base / 16 + 1200;

        // 2: as 1, with a syndrome limit above any weight
        scenario(2, 1, 0, 60, 56, 4095, 0);
        base = 16 * (stream_words + 5) + 11;
        place_delimiter(base, delimiter, flips(1));
        place_delimiter(base + 16 * 30 + 2, delimiter, flips(3));
        stream_words = base / 16 + 1200;

        // 3: two copies of equal score, the earlier one wins
        scenario(3, 1, 2, 60, 56, 0, 1);
        base = 16 * (stream_words + 8) + 15;
        place_delimiter(base, delimiter, flips(1));
        place_delimiter(base + 16 * 17 + 4, delimiter, flips(1));
        stream_words = base / 16 + 1200;

        // 4: no delimiter, three missing codewords
        scenario(4, 3, 4, 50, 56, 1200, 0);
        stream_words = stream_words + 120;

        // 5: window edges, copies before, in the first, in the last and after
        scenario(5, 1, 20, 12, 56, 4095, 0);
        base = stream_words + 20;
        place_delimiter(16 * (base - 5) + 15, delimiter, flips(0));
        place_delimiter(16 * base + 5, delimiter, flips(4));
        place_delimiter(16 * (base + 11) + 15, delimiter, flips(2));
        place_delimiter(16 * (base + 16) + 0, delimiter, flips(0));
        stream_words = base + 1200;

        // 6: candidate 1 replaced late in the window
        scenario(6, 1, 0, 80, 50, 4095, 1);
        base = 16 * (stream_words + 6) + 3;
        place_delimiter(base, delimiter, flips(6));
        place_delimiter(base + 16 * 60 + 12, delimiter, flips(0));
        stream_words = base / 16 + 1200;

        // 7: descriptor with count 0, taken without effect
        scenario(7, 0, 0, 10, 56, 1200, 0);
        stream_words = stream_words + 30;

        // 8: low score threshold keeps noise positions as candidates
        scenario(8, 1, 0, 4, 40, 1200, 0);
        stream_words = stream_words + 1200;

        for (n = 0; n < SCENARIOS; n = n + 1) begin
            if (scenario_count[n] != 0) begin
                reference(n);
                $display("scenario %0d: candidates %0d %0d, weight %0d, position %0d", n, expect_first[n],
                         expect_second[n], expect_weight[n], expect_position[n]);
            end
        end
        generated = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Stream driver and descriptors
    // ------------------------------------------------------------------------

    integer word = 0;
    integer current;
    integer taken_cycle;
    integer end_word_cycle [0:SCENARIOS - 1];
    integer end_llr;

    initial begin
        current = 0;
        wait (generated);
        repeat (6) @(posedge clk);
        @(negedge clk);
        reset = 1'b0;
        while (word < stream_words) begin
            if ((current < SCENARIOS) && (word == scenario_descriptor[current])) begin
                @(negedge clk);
                llr_valid          = 1'b0;
                enable             = 1'b1;
                window_delay       = scenario_delay[current];
                window_length      = scenario_length[current];
                score_threshold    = scenario_score[current];
                syndrome_threshold = scenario_syndrome[current];
                iteration_limit    = scenario_limit[current];
                early_termination  = current % 2;
                mac_burst_valid    = 1'b1;
                mac_burst_count    = scenario_count[current];
                @(posedge clk);
                while (!mac_burst_ready)
                    @(posedge clk);
                taken_cycle = cycle;
                @(negedge clk);
                mac_burst_valid = 1'b0;

                // Settings after the acceptance must not reach the burst
                window_delay       = 16'd7;
                window_length      = 9'd1;
                score_threshold    = 7'd64;
                syndrome_threshold = $random(seed);
                iteration_limit    = 3'd1;
                early_termination  = ~early_termination;
                delimiter          = ~delimiter;
                @(negedge clk);
                delimiter = 64'h5AE3_C1D6_B2C5_0FA1;
                current   = current + 1;
            end
            @(negedge clk);
            llr_valid = (scenario_full_rate[(current == 0) ? 0 : current - 1] != 0) |
                        (($unsigned($random(seed)) % 100) < 60);
            llr_data  = stream[word];
            @(posedge clk);
            if (llr_valid) begin
                for (n = 0; n < current; n = n + 1) begin
                    if (expect_first[n] >= 0) begin
                        end_llr = expect_first[n] + CODEWORD_LLRS - 1;
                        if (word == end_llr / 16)
                            end_word_cycle[n] = cycle;
                    end
                end
                word = word + 1;
            end
        end
        @(negedge clk);
        llr_valid = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Burst items
    // ------------------------------------------------------------------------

    integer item = 0;
    integer expected_word;
    integer expected_offset;
    integer latency;
    reg     burst_valid_last = 1'b0;

    always @(posedge clk) begin
        burst_valid_last <= burst_valid;
        burst_ready      <= ($unsigned($random(seed)) % 4) != 0;
    end

    always @(posedge clk) begin
        if (!reset & burst_valid & !burst_valid_last) begin
            while ((item < SCENARIOS) && (scenario_count[item] == 0))
                item = item + 1;
            if ((expect_first[item] >= 0) && (expect_second[item] >= 0)) begin
                latency = cycle - end_word_cycle[item];
                if (latency > LATENCY_LIMIT) begin
                    failures = failures + 1;
                    $display("FAIL scenario %0d decision %0d cycles after the codeword", item, latency);
                end else begin
                    $display("scenario %0d decision %0d cycles after the codeword", item, latency);
                end
            end
        end
        if (!reset & burst_valid & burst_ready) begin
            while ((item < SCENARIOS) && (scenario_count[item] == 0))
                item = item + 1;
            expected_word   = (expect_position[item] / 96) % 256;
            expected_offset = expect_position[item] % 96;
            if (item >= SCENARIOS) begin
                failures = failures + 1;
                $display("FAIL unexpected burst item");
            end else if (expect_first[item] < 0) begin
                if (!burst_missing | (burst_count != scenario_count[item])) begin
                    failures = failures + 1;
                    $display("FAIL scenario %0d: missing %b count %0d", item, burst_missing, burst_count);
                end
            end else if (burst_missing | (burst_count != scenario_count[item]) |
                         (burst_position != expect_position[item]) | (burst_word != expected_word) |
                         (burst_offset != expected_offset) | (burst_second != expect_use_second[item]) |
                         (burst_limit != scenario_limit[item]) | (burst_early_termination != item % 2)) begin
                failures = failures + 1;
                $display("FAIL scenario %0d: missing %b count %0d position %0d word %0d offset %0d second %b limit %0d et %b",
                         item, burst_missing, burst_count, burst_position, burst_word, burst_offset, burst_second,
                         burst_limit, burst_early_termination);
                $display("     expected position %0d word %0d offset %0d second %0d", expect_position[item],
                         expected_word, expected_offset, expect_use_second[item]);
            end
            item = item + 1;
        end
    end

    // No descriptor is taken before the last burst's last LLR has arrived
    integer burst_end = 0;

    always @(posedge clk) begin
        if (!reset & burst_valid & burst_ready & !burst_missing)
            burst_end = burst_position + CODEWORD_LLRS * burst_count;
        if (!reset & mac_burst_ready & (16 * word < burst_end)) begin
            failures = failures + 1;
            $display("FAIL descriptor ready at LLR %0d before the burst end %0d", 16 * word, burst_end);
        end
    end

    // Weight of the final candidate 1, checked when the unit reports it
    integer weight_item = 0;
    reg     done_last   = 1'b0;

    always @(posedge clk) begin
        done_last <= syndrome_done;
        if (!reset & syndrome_done & !done_last) begin
            while ((weight_item < SCENARIOS) && (expect_first[weight_item] < 0))
                weight_item = weight_item + 1;
            if (weight_item < SCENARIOS) begin
                if (syndrome_weight != expect_weight[weight_item]) begin
                    failures = failures + 1;
                    $display("FAIL scenario %0d: weight %0d, expected %0d", weight_item, syndrome_weight,
                             expect_weight[weight_item]);
                end
                weight_item = weight_item + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Alignment buffer reads
    // ------------------------------------------------------------------------

    integer     reads = 0;
    integer     buffer_words;
    integer     read_word;
    integer     read_pipe_0 = -1;
    integer     read_pipe_1 = -1;
    reg [383:0] expected_data;

    always @(posedge clk) begin
        if (!reset) begin
            if (read_pipe_1 >= 0) begin
                for (n = 0; n < 6; n = n + 1)
                    expected_data[64 * n +: 64] = stream[6 * read_pipe_1 + n];
                if (read_data !== expected_data) begin
                    failures = failures + 1;
                    $display("FAIL buffer word %0d read back wrong", read_pipe_1);
                end
                reads = reads + 1;
            end
            read_pipe_1 = read_pipe_0;
            read_pipe_0 = (read_request & read_grant) ? read_word : -1;
        end
    end

    always @(negedge clk) begin
        buffer_words = written_position / 96;
        if (!reset & !(read_request & !read_grant) & (buffer_words > 8)) begin
            read_request = ($unsigned($random(seed)) % 3) == 0;
            read_word    = buffer_words - 1 - $unsigned($random(seed)) % ((buffer_words > 200) ? 200 : buffer_words);
            read_address = read_word % 256;
        end
    end

    // ------------------------------------------------------------------------
    // End
    // ------------------------------------------------------------------------

    initial begin
        #2_000_000_000;
        $fatal(1, "FAIL frontend_tb timeout");
    end

    initial begin
        wait (generated);
        wait (word >= stream_words);
        repeat (40) @(posedge clk);
        if (item != SCENARIOS) begin
            failures = failures + 1;
            $display("FAIL %0d burst items of %0d", item, SCENARIOS);
        end
        if (aligner_busy) begin
            failures = failures + 1;
            $display("FAIL aligner still busy");
        end
        if (failures == 0)
            $display("PASS frontend_tb %0d scenarios, %0d buffer reads", SCENARIOS, reads);
        else
            $fatal(1, "FAIL frontend_tb %0d failures", failures);
        $finish;
    end

endmodule

// ----------------------------------------------------------------------------
// packer_tb.v  Output packer bench with random MAC backpressure
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module packer_tb;

    localparam integer ENTRIES     = 48;
    localparam integer MAX_DECODED = ENTRIES;
    localparam integer WORDS       = 114;

    reg clk   = 1'b0;
    reg reset = 1'b1;

    always #355 clk = ~clk;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    reg          out_write_enable  = 1'b0;
    reg  [7:0]   out_write_address = 8'd0;
    reg  [127:0] out_write_data    = 128'd0;
    reg          entry_valid  = 1'b0;
    reg  [1:0]   entry_kind   = 2'd0;
    reg  [7:0]   entry_count  = 8'd0;
    reg  [7:0]   entry_index  = 8'd0;
    reg          entry_second = 1'b0;
    wire         entry_ready;
    reg          decode_done       = 1'b0;
    reg          decode_region     = 1'b0;
    reg  [2:0]   decode_iterations = 3'd0;
    reg          decode_converged  = 1'b0;
    reg          decode_backlog    = 1'b0;
    wire         region_release;
    wire         release_region;
    wire [127:0] mac_data;
    wire         mac_valid;
    wire         mac_last;
    wire [15:0]  mac_status;
    reg          mac_ready = 1'b0;
    wire         event_decoded;
    wire         event_failed;
    wire         event_dropped;
    wire         event_missing;
    wire         event_second;

    brx_output_packer u_output_packer (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (1'b0),
        .out_write_enable  (out_write_enable),
        .out_write_address (out_write_address),
        .out_write_data    (out_write_data),
        .entry_valid       (entry_valid),
        .entry_kind        (entry_kind),
        .entry_count       (entry_count),
        .entry_index       (entry_index),
        .entry_second      (entry_second),
        .entry_ready       (entry_ready),
        .decode_done       (decode_done),
        .decode_region     (decode_region),
        .decode_iterations (decode_iterations),
        .decode_converged  (decode_converged),
        .decode_backlog    (decode_backlog),
        .region_release    (region_release),
        .release_region    (release_region),
        .mac_data          (mac_data),
        .mac_valid         (mac_valid),
        .mac_last          (mac_last),
        .mac_status        (mac_status),
        .mac_ready         (mac_ready),
        .event_decoded     (event_decoded),
        .event_failed      (event_failed),
        .event_dropped     (event_dropped),
        .event_missing     (event_missing),
        .event_second      (event_second)
    );

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    integer    failures = 0;
    integer    seed     = 7;
    integer    n;
    integer    k;
    integer    w;

    reg [1:0]  scenario_kind   [0:ENTRIES - 1];
    reg [7:0]  scenario_count  [0:ENTRIES - 1];
    reg [7:0]  scenario_index  [0:ENTRIES - 1];
    reg        scenario_second [0:ENTRIES - 1];

    reg [127:0] codeword_words  [0:MAX_DECODED * WORDS - 1];
    reg [15:0]  codeword_status [0:MAX_DECODED - 1];

    // Expected beats in output order
    reg [127:0] expect_data   [0:ENTRIES * WORDS - 1];
    reg         expect_last   [0:ENTRIES * WORDS - 1];
    reg [15:0]  expect_status [0:ENTRIES * WORDS - 1];
    integer     expect_total;
    integer     decoded_total;
    integer     status_beats;
    integer     decoded_beats;
    integer     failed_beats;
    integer     dropped_beats;
    integer     missing_beats;
    integer     second_beats;
    reg [2:0]   iterations;
    reg         converged;
    reg         backlog;

    initial begin
        expect_total  = 0;
        decoded_total = 0;
        status_beats  = 0;
        decoded_beats = 0;
        failed_beats  = 0;
        dropped_beats = 0;
        missing_beats = 0;
        second_beats  = 0;
        for (n = 0; n < ENTRIES; n = n + 1) begin
            k = $unsigned($random(seed)) % 8;
            scenario_kind[n]   = ((k < 4) | (n == ENTRIES - 1)) ? 2'd0 : ((k < 6) ? 2'd1 : 2'd2);
            scenario_count[n]  = (scenario_kind[n] == 2'd0) ? 8'd1 : 8'd1 + ($unsigned($random(seed)) % 4);
            scenario_index[n]  = $unsigned($random(seed)) % 200;
            scenario_second[n] = (scenario_kind[n] != 2'd2) & $random(seed);
            if (scenario_kind[n] == 2'd0) begin
                iterations = 3'd1 + ($unsigned($random(seed)) % 6);
                converged  = $random(seed);
                backlog    = $random(seed);
                codeword_status[decoded_total] = {scenario_index[n], scenario_second[n], 2'b00, backlog,
                                                  converged, iterations};
                for (w = 0; w < WORDS; w = w + 1) begin
                    codeword_words[decoded_total * WORDS + w] = {$random(seed), $random(seed), $random(seed),
                                                                 $random(seed)};
                    expect_data[expect_total]   = codeword_words[decoded_total * WORDS + w];
                    expect_last[expect_total]   = w == WORDS - 1;
                    expect_status[expect_total] = (w == WORDS - 1) ? codeword_status[decoded_total] : 16'd0;
                    expect_total = expect_total + 1;
                end
                status_beats  = status_beats + 1;
                decoded_beats = decoded_beats + 1;
                failed_beats  = failed_beats + (converged ? 0 : 1);
                second_beats  = second_beats + (scenario_second[n] ? 1 : 0);
                decoded_total = decoded_total + 1;
            end else begin
                for (k = 0; k < scenario_count[n]; k = k + 1) begin
                    expect_data[expect_total]   = 128'd0;
                    expect_last[expect_total]   = 1'b1;
                    expect_status[expect_total] = {scenario_index[n] + k[7:0], scenario_second[n],
                                                   scenario_kind[n] == 2'd2, scenario_kind[n] == 2'd1, 5'd0};
                    expect_total  = expect_total + 1;
                    status_beats  = status_beats + 1;
                    dropped_beats = dropped_beats + ((scenario_kind[n] == 2'd1) ? 1 : 0);
                    missing_beats = missing_beats + ((scenario_kind[n] == 2'd2) ? 1 : 0);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Loader stand-in
    // ------------------------------------------------------------------------

    integer entries_pushed = 0;
    integer decoded_pushed = 0;

    initial begin
        @(negedge reset);
        while (entries_pushed < ENTRIES) begin
            @(negedge clk);
            entry_valid = ($unsigned($random(seed)) % 3) != 0;
            entry_kind   = scenario_kind[entries_pushed];
            entry_count  = scenario_count[entries_pushed];
            entry_index  = scenario_index[entries_pushed];
            entry_second = scenario_second[entries_pushed];
            @(posedge clk);
            if (entry_valid & entry_ready) begin
                if (entry_kind == 2'd0)
                    decoded_pushed = decoded_pushed + 1;
                entries_pushed = entries_pushed + 1;
            end
        end
        @(negedge clk);
        entry_valid = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Decoder stand-in
    // ------------------------------------------------------------------------

    reg [1:0] region_full = 2'b00;
    integer   decoded_written = 0;
    integer   region_choice;
    integer   column;
    integer   half;
    integer   j;
    integer   pass;
    reg [127:0] half_word;
    reg [13:0]  info_bit;

    always @(posedge clk) begin
        if (region_release) begin
            if (!region_full[release_region]) begin
                failures = failures + 1;
                $display("FAIL release of region %0d that is not full", release_region);
            end
            region_full[release_region] <= 1'b0;
        end
    end

    // Half word h of column c holds elements 2j + h in bit j
    task write_half;
        input integer region;
        input integer codeword;
        input integer column_number;
        input integer half_number;
        input         garbage;
        input         extra;
        begin
            for (j = 0; j < 128; j = j + 1) begin
                info_bit     = column_number * 256 + 2 * j + half_number;
                half_word[j] = codeword_words[codeword * WORDS + info_bit / 128][info_bit % 128];
            end
            if (garbage)
                half_word = {$random(seed), $random(seed), $random(seed), $random(seed)};
            @(negedge clk);
            out_write_enable  = 1'b1;
            out_write_address = region * WORDS + 2 * column_number + half_number;
            out_write_data    = half_word;
            @(negedge clk);
            out_write_enable = extra & (($unsigned($random(seed)) % 4) == 0);
            out_write_address = (region == 0) ? 8'd0 : 8'd114;
            out_write_data    = 128'd0;
            if (out_write_enable) begin
                // Repeat a write of the first word, which then holds garbage until
                // its final write below.
                out_write_data = ~128'd0;
            end
            @(negedge clk);
            out_write_enable = 1'b0;
            while (($unsigned($random(seed)) % 3) == 0)
                @(negedge clk);
        end
    endtask

    // The last codeword is written once every earlier beat has left, and is
    // then sent with mac_ready held high.
    reg steady_ready = 1'b0;

    initial begin
        @(negedge reset);
        while (decoded_written < decoded_total) begin
            while (decoded_pushed <= decoded_written)
                @(negedge clk);
            while (region_full == 2'b11)
                @(negedge clk);
            if (decoded_written == decoded_total - 1) begin
                while (received < expect_total - WORDS)
                    @(negedge clk);
                steady_ready = 1'b1;
            end
            region_choice = region_full[0] ? 1 : 0;
            region_full[region_choice] = 1'b1;
            for (pass = 0; pass < 2; pass = pass + 1) begin
                for (column = 56; column >= 0; column = column - 1) begin
                    for (half = 0; half < 2; half = half + 1) begin
                        if ((pass == 1) | ($unsigned($random(seed)) % 4 == 0))
                            write_half(region_choice, decoded_written, column, half, pass == 0, 1'b1);
                    end
                end
            end
            // The first word was overwritten with ones after its last write
            write_half(region_choice, decoded_written, 0, 0, 1'b0, 1'b0);
            @(negedge clk);
            decode_done       = 1'b1;
            decode_region     = region_choice;
            decode_iterations = codeword_status[decoded_written][2:0];
            decode_converged  = codeword_status[decoded_written][3];
            decode_backlog    = codeword_status[decoded_written][4];
            @(negedge clk);
            decode_done = 1'b0;
            decoded_written = decoded_written + 1;
        end
    end

    // ------------------------------------------------------------------------
    // MAC stand-in and checks
    // ------------------------------------------------------------------------

    integer     received = 0;
    integer     events_decoded = 0;
    integer     events_failed  = 0;
    integer     events_dropped = 0;
    integer     events_missing = 0;
    integer     events_second  = 0;
    integer     ready_mode;
    reg         held = 1'b0;
    reg [144:0] held_beat;
    integer     cycle = 0;
    integer     steady_first = 0;
    integer     steady_last  = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(negedge clk) begin
        ready_mode = $unsigned($random(seed)) % 16;
        if (steady_ready)
            mac_ready = 1'b1;
        else if (ready_mode < 9)
            mac_ready = 1'b1;
        else if (ready_mode < 15)
            mac_ready = 1'b0;
        else
            mac_ready = ~mac_ready;
    end

    always @(posedge clk) begin
        if (!reset) begin
            if (held & (!mac_valid | ({mac_data, mac_last, mac_status} !== held_beat))) begin
                failures = failures + 1;
                $display("FAIL beat changed while not taken, beat %0d", received);
            end
            held      <= mac_valid & !mac_ready;
            held_beat <= {mac_data, mac_last, mac_status};
            if (mac_valid & mac_ready) begin
                if (received == expect_total - WORDS)
                    steady_first = cycle;
                if (received == expect_total - 1)
                    steady_last = cycle;
                if (received >= expect_total) begin
                    failures = failures + 1;
                    $display("FAIL extra beat");
                end else if ((mac_data !== expect_data[received]) | (mac_last !== expect_last[received]) |
                             (mac_status !== expect_status[received])) begin
                    failures = failures + 1;
                    if (failures < 10)
                        $display("FAIL beat %0d: last %b status %h data %h, expected %b %h %h", received,
                                 mac_last, mac_status, mac_data, expect_last[received],
                                 expect_status[received], expect_data[received]);
                end
                received = received + 1;
            end
            events_decoded = events_decoded + event_decoded;
            events_failed  = events_failed + event_failed;
            events_dropped = events_dropped + event_dropped;
            events_missing = events_missing + event_missing;
            events_second  = events_second + event_second;
        end
    end

    initial begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        reset = 1'b0;
        while ((received < expect_total) & ($time < 400_000_000))
            @(posedge clk);
        repeat (8) @(posedge clk);
        if (received != expect_total) begin
            failures = failures + 1;
            $display("FAIL received %0d of %0d beats", received, expect_total);
        end
        if ((events_decoded != decoded_beats) | (events_failed != failed_beats) |
            (events_dropped != dropped_beats) | (events_missing != missing_beats) |
            (events_second != second_beats)) begin
            failures = failures + 1;
            $display("FAIL events %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d", events_decoded,
                     events_failed, events_dropped, events_missing, events_second, decoded_beats,
                     failed_beats, dropped_beats, missing_beats, second_beats);
        end
        if (steady_last - steady_first != WORDS - 1) begin
            failures = failures + 1;
            $display("FAIL last codeword took %0d cycles at full ready", steady_last - steady_first + 1);
        end
        if (failures == 0)
            $display("PASS packer_tb %0d beats, %0d codewords decoded, %0d status beats", received,
                     decoded_total, status_beats);
        else
            $fatal(1, "FAIL packer_tb %0d failures", failures);
        $finish;
    end

endmodule

// ----------------------------------------------------------------------------
// loader_tb.v  Loader unit testbench with behavioural reference
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module loader_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam integer SEED          = 7;
    localparam integer CODEWORD_LLRS = 17280;
    localparam integer DROP_DISTANCE = 23808;
    localparam integer BASE_WORD     = 174348;
    localparam integer TIMEOUT       = 1000000;

    // ------------------------------------------------------------------------
    // Clock, reset and unit
    // ------------------------------------------------------------------------

    reg clk = 1'b0;
    reg reset = 1'b1;

    always #1 clk = ~clk;

    reg          burst_valid = 1'b0;
    reg          burst_missing = 1'b0;
    reg  [7:0]   burst_count = 8'd0;
    reg  [23:0]  burst_position = 24'd0;
    reg  [7:0]   burst_word = 8'd0;
    reg  [6:0]   burst_offset = 7'd0;
    reg          burst_second = 1'b0;
    reg  [2:0]   burst_limit = 3'd0;
    reg          burst_early_termination = 1'b0;
    wire         burst_ready;

    wire         read_request;
    wire [7:0]   read_address;
    wire         read_grant;
    reg  [383:0] read_data;
    reg  [23:0]  written_position;

    reg          slot_free;
    reg          slots_blocked = 1'b0;
    reg  [1:0]   slot_id;
    wire         load_start;
    wire [2:0]   load_limit;
    wire         load_early_termination;
    wire         load_done;
    wire [1:0]   load_done_slot;

    wire         load_request;
    wire         load_bank;
    wire [7:0]   load_address;
    wire [767:0] load_data;
    wire         load_grant;

    wire         entry_valid;
    wire [1:0]   entry_kind;
    wire [7:0]   entry_count;
    wire [7:0]   entry_index;
    wire         entry_second;
    reg          entry_ready = 1'b0;

    brx_loader dut (
        .clk                     (clk),
        .reset                   (reset),
        .scan_en                 (1'b0),
        .burst_valid             (burst_valid),
        .burst_missing           (burst_missing),
        .burst_count             (burst_count),
        .burst_position          (burst_position),
        .burst_word              (burst_word),
        .burst_offset            (burst_offset),
        .burst_second            (burst_second),
        .burst_limit             (burst_limit),
        .burst_early_termination (burst_early_termination),
        .burst_age               (3'd0),
        .burst_ready             (burst_ready),
        .read_request            (read_request),
        .read_address            (read_address),
        .read_grant              (read_grant),
        .read_data               (read_data),
        .written_position        (written_position),
        .position_step           (position_step),
        .slot_free               (slot_free & ~slots_blocked),
        .slot_id                 (slot_id),
        .load_start              (load_start),
        .load_limit              (load_limit),
        .load_early_termination  (load_early_termination),
        .load_done               (load_done),
        .load_done_slot          (load_done_slot),
        .load_request            (load_request),
        .load_bank               (load_bank),
        .load_address            (load_address),
        .load_data               (load_data),
        .load_grant              (load_grant),
        .load_bank_busy          (bank_busy_next),
        .entry_valid             (entry_valid),
        .entry_kind              (entry_kind),
        .entry_count             (entry_count),
        .entry_index             (entry_index),
        .entry_second            (entry_second),
        .entry_ready             (entry_ready)
    );

    // ------------------------------------------------------------------------
    // Reference stream
    // ------------------------------------------------------------------------

    // Every LLR is a hash of its absolute position, so a word that was
    // overwritten before it was read shows up as a data error.
    function [3:0] llr_at;
        input [31:0] position;
        reg   [31:0] mixed;
        begin
            mixed  = position * 32'h9E3779B1;
            mixed  = mixed ^ (mixed >> 15);
            llr_at = mixed[7:4];
        end
    endfunction

    function [383:0] word_at;
        input [31:0] word;
        integer      llr;
        begin
            for (llr = 0; llr < 96; llr = llr + 1)
                word_at[4 * llr +: 4] = llr_at(96 * word + llr);
        end
    endfunction

    function [5:0] posterior_at;
        input [31:0] start;
        input integer mother;
        reg   [3:0]  value;
        begin
            if (mother < 384) begin
                posterior_at = 6'd0;
            end else begin
                value        = llr_at(start + mother - 384);
                posterior_at = {{2{value[3]}}, value};
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Alignment buffer model
    // ------------------------------------------------------------------------

    reg  [383:0] buffer [0:255];
    reg  [383:0] buffer_read;
    reg          buffer_write;
    reg  [31:0]  words_written = 0;
    reg  [31:0]  written_real;
    reg  [31:0]  written_last;
    reg  [31:0]  written_before;
    integer      write_percent = 12;
    reg          stream_on = 1'b0;
    reg  [1:0]   read_pipe = 2'd0;

    assign read_grant = read_request & ~buffer_write;

    always @(posedge clk) begin
        buffer_write <= stream_on && ($urandom % 100) < write_percent;
        written_last   <= written_real;
        written_before <= written_last;
        if (buffer_write) begin
            buffer[(BASE_WORD + words_written) % 256] <= word_at(BASE_WORD + words_written);
            words_written <= words_written + 1;
        end
        if (read_grant)
            buffer_read <= buffer[read_address];
        read_data <= buffer_read;
    end

    always @* begin
        written_real     = 96 * (BASE_WORD + words_written);
        written_position = written_real[23:0];
    end

    // Age step, as the buffer gives it
    reg          position_step = 1'b0;

    always @(posedge clk) begin
        position_step <= buffer_write && (((written_real + 96) ^ written_real) & 32'h0010_0000) != 0;
    end

    // ------------------------------------------------------------------------
    // Slot model of the sequencer
    // ------------------------------------------------------------------------

    localparam [1:0] FREE = 2'd0;
    localparam [1:0] LOADING = 2'd1;
    localparam [1:0] LOADED = 2'd2;

    reg  [1:0]  slot_state [0:2];
    integer     slot_release [0:2];
    integer     hold_minimum = 50;
    integer     hold_range = 400;
    integer     cycle = 0;
    integer     slot;
    reg  [1:0]  next_state [0:2];

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk) begin
        if (reset) begin
            for (slot = 0; slot < 3; slot = slot + 1) begin
                slot_state[slot] <= FREE;
            end
            slot_free <= 1'b1;
            slot_id   <= 2'd0;
        end else begin
            for (slot = 0; slot < 3; slot = slot + 1) begin
                next_state[slot] = slot_state[slot];
                if (load_start && slot_id == slot)
                    next_state[slot] = LOADING;
                if (load_done && load_done_slot == slot) begin
                    next_state[slot] = LOADED;
                    slot_release[slot] = cycle + hold_minimum + ($urandom % hold_range);
                end
                if (slot_state[slot] == LOADED && cycle >= slot_release[slot])
                    next_state[slot] = FREE;
                slot_state[slot] <= next_state[slot];
            end
            if (next_state[slot_id] != FREE) begin
                slot_free <= 1'b0;
                for (slot = 2; slot >= 0; slot = slot - 1) begin
                    if (next_state[slot] == FREE) begin
                        slot_free <= 1'b1;
                        slot_id   <= slot[1:0];
                    end
                end
            end else begin
                slot_free <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bursts sent, and expected codewords
    // ------------------------------------------------------------------------

    reg  [31:0] burst_start [0:31];
    reg  [7:0]  burst_size [0:31];
    reg         burst_is_missing [0:31];
    reg         burst_is_second [0:31];
    reg  [2:0]  burst_iteration_limit [0:31];
    reg         burst_et [0:31];
    integer     bursts_sent = 0;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer     errors = 0;
    integer     loads_checked = 0;
    integer     drops_seen = 0;
    integer     merged_entries = 0;
    integer     grants_withheld = 0;
    reg         overwrite_expected = 1'b0;

    // Loader view
    integer     load_burst = -1;
    integer     load_codeword = 0;
    reg  [1:0]  load_slot_seen;
    reg  [31:0] load_position;
    reg  [137:0] halves_seen;
    // Decoder bank use, announced a cycle ahead. Now and then a grant is
    // withheld in spite of the announcement, which the loader must survive.
    reg  [1:0]  bank_busy_next = 2'b00;
    reg  [1:0]  bank_busy = 2'b00;
    reg         grant_refused = 1'b0;
    integer     busy_percent = 70;

    assign load_grant = load_request & ~bank_busy[load_bank] & ~grant_refused;

    always @(posedge clk) begin
        bank_busy_next[0] <= ($urandom % 100) < busy_percent;
        bank_busy_next[1] <= ($urandom % 100) < busy_percent;
        bank_busy         <= bank_busy_next;
        grant_refused     <= ($urandom % 100) < 3;
        if (load_request && !load_grant)
            grants_withheld <= grants_withheld + 1;
    end

    task report;
        input [8*64-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, text);
        end
    endtask

    integer     column;
    integer     half;
    integer     relative;
    integer     lane;
    reg  [767:0] expected;

    always @(posedge clk) begin
        if (!reset && load_start) begin
            load_burst     = bursts_sent - 1;
            load_codeword  = entry_index;
            load_slot_seen = slot_id;
            load_position  = burst_start[load_burst] + CODEWORD_LLRS * load_codeword;
            halves_seen    = 138'd0;
            if (!(entry_valid && entry_kind == 2'd0))
                report("load start without a decoded entry");
            // The unit compares the start distance one cycle ahead of its decision
            if (written_before - load_position >= DROP_DISTANCE && written_before >= load_position)
                report("codeword loaded after its first word was due to be overwritten");
            if (load_limit != burst_iteration_limit[load_burst] || load_early_termination != burst_et[load_burst])
                report("load settings differ from the burst");
        end

        if (!reset && load_request && load_grant) begin
            if (load_bank == 1'b0) begin
                relative = load_address - 70 * load_slot_seen;
                column   = relative - relative % 2;
            end else begin
                relative = load_address - 68 * load_slot_seen;
                column   = relative - relative % 2 + 1;
            end
            half = relative % 2;
            if (relative < 0 || column > 68) begin
                report("load address outside the slot");
            end else begin
                for (lane = 0; lane < 128; lane = lane + 1)
                    expected[6 * lane +: 6] = posterior_at(load_position, 256 * column + 2 * lane + half);
                if (load_data !== expected && !overwrite_expected) begin
                    report("load data differs from the reference");
                    if (errors <= 3) begin
                        $display("  codeword %0d column %0d half %0d", load_codeword, column, half);
                        for (lane = 0; lane < 128; lane = lane + 1)
                            if (load_data[6 * lane +: 6] !== expected[6 * lane +: 6])
                                $display("    lane %0d got %h expected %h", lane, load_data[6 * lane +: 6], expected[6 * lane +: 6]);
                    end
                end
                if (halves_seen[2 * column + half])
                    report("half word written twice");
                halves_seen[2 * column + half] = 1'b1;
            end
        end

        if (!reset && load_done) begin
            loads_checked = loads_checked + 1;
            if (halves_seen != {138{1'b1}})
                report("load done before every half word was written");
            if (load_done_slot != load_slot_seen)
                report("load done names another slot");
        end
    end

    // Packer view: order, kinds and drop rule
    integer     expect_burst = 0;
    integer     expect_index = 0;
    integer     seen_end = 0;
    integer     ready_percent = 80;
    reg         entry_valid_last = 1'b0;
    reg  [1:0]  entry_kind_last;
    reg  [7:0]  entry_index_last;
    reg  [7:0]  entry_count_last;
    integer     index;
    reg  [31:0] position;

    always @(posedge clk) begin
        entry_ready <= ($urandom % 100) < ready_percent;
    end

    always @(posedge clk) begin
        if (!reset) begin
            // New drops become visible one cycle after the decision
            if (entry_valid && entry_kind == 2'd1) begin
                if (!(entry_valid_last && entry_kind_last == 2'd1 && entry_index_last == entry_index))
                    seen_end = entry_index;
                else if (entry_count != entry_count_last)
                    merged_entries = merged_entries + 1;
                for (index = seen_end; index < entry_index + entry_count; index = index + 1) begin
                    position = burst_start[bursts_sent - 1] + CODEWORD_LLRS * index;
                    if (!(written_last >= position && written_last - position >= DROP_DISTANCE))
                        report("codeword dropped before its first word was due to be overwritten");
                    drops_seen = drops_seen + 1;
                end
                seen_end = entry_index + entry_count;
            end
            entry_valid_last <= entry_valid & ~entry_ready;
            entry_kind_last  <= entry_kind;
            entry_index_last <= entry_index;
            entry_count_last <= entry_count;

            if (entry_valid && entry_ready) begin
                if (expect_burst >= bursts_sent) begin
                    report("entry without a burst");
                end else if (burst_is_missing[expect_burst]) begin
                    if (entry_kind != 2'd2 || entry_count != burst_size[expect_burst] || entry_index != 8'd0)
                        report("missing burst entry wrong");
                    expect_burst = expect_burst + 1;
                    expect_index = 0;
                end else begin
                    if (entry_kind == 2'd2 || entry_index != expect_index)
                        report("entry out of order");
                    if (entry_kind == 2'd0 && entry_count != 8'd1)
                        report("decoded entry with a count");
                    if (entry_second != burst_is_second[expect_burst])
                        report("entry second flag wrong");
                    expect_index = entry_index + entry_count;
                    if (expect_index >= burst_size[expect_burst]) begin
                        expect_burst = expect_burst + 1;
                        expect_index = 0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    reg  [31:0] next_start;

    task send_burst;
        input        missing;
        input [7:0]  count;
        input [31:0] start;
        begin
            @(negedge clk);
            burst_valid             = 1'b1;
            burst_missing           = missing;
            burst_count             = count;
            burst_position          = start[23:0];
            burst_word              = (start / 96) % 256;
            burst_offset            = start % 96;
            burst_second            = $urandom % 2;
            burst_limit             = 1 + $urandom % 6;
            burst_early_termination = $urandom % 2;
            while (!burst_ready)
                @(negedge clk);
            burst_start[bursts_sent]           = start;
            burst_size[bursts_sent]            = count;
            burst_is_missing[bursts_sent]      = missing;
            burst_is_second[bursts_sent]       = burst_second;
            burst_iteration_limit[bursts_sent] = burst_limit;
            burst_et[bursts_sent]              = burst_early_termination;
            bursts_sent                        = bursts_sent + 1;
            @(negedge clk);
            burst_valid = 1'b0;
        end
    endtask

    // Sends a burst once the stream is near its start, as the aligner would.
    // An offset of -1 leaves the LLR offset in the buffer word random.
    task stream_burst_at;
        input [7:0]   count;
        input integer offset;
        begin
            next_start = next_start + 300 + $urandom % 3000;
            if (offset >= 0)
                next_start = next_start - next_start % 96 + offset;
            while (written_real + 1500 < next_start)
                @(negedge clk);
            send_burst(1'b0, count, next_start);
            next_start = next_start + CODEWORD_LLRS * count;
        end
    endtask

    task stream_burst;
        input [7:0] count;
        begin
            stream_burst_at(count, -1);
        end
    endtask

    task wait_idle;
        begin
            while (!(burst_ready && expect_burst == bursts_sent && !entry_valid))
                @(negedge clk);
        end
    endtask

    integer seed_value;
    integer held_loads;
    integer held_cycles;
    reg  [31:0] held_from;
    integer edge_index;
    integer edge_offsets [0:9];

    initial begin
        edge_offsets[0] = 0;
        edge_offsets[1] = 1;
        edge_offsets[2] = 31;
        edge_offsets[3] = 32;
        edge_offsets[4] = 33;
        edge_offsets[5] = 63;
        edge_offsets[6] = 64;
        edge_offsets[7] = 65;
        edge_offsets[8] = 94;
        edge_offsets[9] = 95;
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed_value))
            seed_value = SEED;
        seed_value = $urandom(seed_value);

        // A stream faster than the loader must end the run through the
        // overwrite assertion
        if ($test$plusargs("fast_stream"))
            write_percent = 60;
        repeat (8) @(negedge clk);
        reset     = 1'b0;
        stream_on = 1'b1;
        next_start = written_real + 200;

        // Normal loads at random offsets
        stream_burst(3);
        stream_burst(1);
        stream_burst(4);
        send_burst(1'b1, 8'd5, next_start);
        stream_burst(2);
        wait_idle;
        $display("normal: %0d codewords loaded, %0d grants withheld", loads_checked, grants_withheld);

        // Offsets at the chunk edges, where a codeword starts in another
        // chunk of its first word and the last word holds one to three chunks
        for (edge_index = 0; edge_index < 10; edge_index = edge_index + 1)
            stream_burst_at(1, edge_offsets[edge_index]);
        wait_idle;
        $display("offsets: %0d codewords loaded in all", loads_checked);

        // No slot and a stopped packer force drops and merged entries
        slots_blocked = 1'b1;
        ready_percent = 0;
        stream_burst(9);
        repeat (9000) @(negedge clk);
        slots_blocked = 1'b0;
        ready_percent = 80;
        hold_minimum  = 9000;
        hold_range    = 3000;
        wait_idle;
        hold_minimum  = 50;
        hold_range    = 400;
        stream_burst(2);
        wait_idle;

        $display("drops: %0d codewords dropped, %0d merged entries, %0d loaded in all", drops_seen, merged_entries, loads_checked);
        if (drops_seen == 0 || merged_entries == 0)
            report("drop case not reached");

        // A load held while the input writes more than 2^23 LLRs, which the
        // modulo 2^24 margin reads as not yet written, must end once the
        // decoder's banks are free again. Its words are overwritten.
        while (!slot_free)
            @(negedge clk);
        held_loads    = loads_checked;
        busy_percent  = 100;
        next_start    = written_real + 200;
        stream_burst(1);
        while (load_burst != bursts_sent - 1)
            @(negedge clk);
        held_from     = written_real;
        overwrite_expected = 1'b1;
        write_percent = 60;
        while (written_real < held_from + 32'h0080_0000 + 32'h0020_0000)
            @(negedge clk);
        if (loads_checked != held_loads)
            report("held load ended while no bank was free");
        write_percent = 12;
        busy_percent  = 70;
        held_cycles   = 0;
        while (loads_checked == held_loads && held_cycles < 30000) begin
            @(negedge clk);
            held_cycles = held_cycles + 1;
        end
        if (loads_checked == held_loads)
            report("held load did not end after the banks were freed");
        wait_idle;
        overwrite_expected = 1'b0;
        next_start = written_real + 200;
        stream_burst(2);
        wait_idle;
        $display("held load: ended %0d cycles after release, %0d loaded in all", held_cycles, loads_checked);
        if (errors != 0)
            $fatal(1, "FAIL loader_tb: %0d errors", errors);
        $display("PASS loader_tb");
        $finish;
    end

    initial begin
        #(2 * TIMEOUT);
        $fatal(1, "FAIL loader_tb: timeout at cycle %0d", cycle);
    end

endmodule

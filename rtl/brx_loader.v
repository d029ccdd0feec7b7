// ----------------------------------------------------------------------------
// brx_loader.v  Codeword loader from alignment buffer to posteriors
// ----------------------------------------------------------------------------

`default_nettype none

module brx_loader (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // Burst queue
    input  wire         burst_valid,
    input  wire         burst_missing,
    input  wire [7:0]   burst_count,
    input  wire [23:0]  burst_position,
    input  wire [7:0]   burst_word,
    input  wire [6:0]   burst_offset,
    input  wire         burst_second,
    input  wire [2:0]   burst_limit,
    input  wire         burst_early_termination,
    input  wire [2:0]   burst_age,
    output reg          burst_ready,

    // Alignment buffer
    output reg          read_request,
    output reg  [7:0]   read_address,
    input  wire         read_grant,
    input  wire [383:0] read_data,
    input  wire [23:0]  written_position,
    input  wire         buffer_write,
    input  wire [7:0]   buffer_write_address,
    input  wire         position_step,
    output wire         overrun_event,

    // Sequencer
    input  wire         slot_free,
    input  wire [1:0]   slot_id,
    output wire         slot_wanted,
    output reg          load_start,
    output reg  [2:0]   load_limit,
    output reg          load_early_termination,
    output reg          load_done,
    output reg  [1:0]   load_done_slot,

    // Posterior store
    output reg          load_request,
    output reg          load_bank,
    output reg  [7:0]   load_address,
    output wire [767:0] load_data,
    input  wire         load_grant,
    input  wire [1:0]   load_bank_busy,

    // Output packer
    output reg          entry_valid,
    output reg  [1:0]   entry_kind,
    output reg  [7:0]   entry_count,
    output reg  [7:0]   entry_index,
    output reg          entry_second,
    input  wire         entry_ready
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam [1:0]  KIND_DECODED     = 2'd0;
    localparam [1:0]  KIND_DROPPED     = 2'd1;
    localparam [1:0]  KIND_MISSING     = 2'd2;

    localparam [1:0]  STATE_IDLE       = 2'd0;
    localparam [1:0]  STATE_MISSING    = 2'd1;
    localparam [1:0]  STATE_WAIT       = 2'd2;
    localparam [1:0]  STATE_LOAD       = 2'd3;

    localparam [23:0] CODEWORD_LLRS    = 24'd17280;
    localparam [7:0]  CODEWORD_WORDS   = 8'd180;
    localparam [23:0] WORD_LLRS        = 24'd96;
    localparam [23:0] WANT_DISTANCE    = 24'd11520;
    localparam [23:0] DROP_DISTANCE    = 24'd23808;
    localparam [23:0] OVERWRITE_MARGIN = 24'd24480;
    localparam [6:0]  COLUMNS          = 7'd69;
    localparam [2:0]  AGE_STALE        = 3'd7;

    integer element;

    // 24-bit sum with a parallel-prefix carry, for the sums that must settle
    // within a cycle. Synthesis would build a ripple adder from '+'.
    function [23:0] prefix_sum;
        input [23:0] a;
        input [23:0] b;
        input        carry_in;
        reg   [23:0] generate_bits;
        reg   [23:0] propagate_bits;
        reg   [23:0] next_generate;
        reg   [23:0] next_propagate;
        integer      span;
        integer      bit_index;
        begin
            generate_bits  = a & b;
            propagate_bits = a ^ b;
            generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
            for (span = 1; span < 24; span = span * 2) begin
                next_generate  = generate_bits;
                next_propagate = propagate_bits;
                for (bit_index = span; bit_index < 24; bit_index = bit_index + 1) begin
                    next_generate[bit_index]  = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[bit_index - span]);
                    next_propagate[bit_index] = propagate_bits[bit_index] & propagate_bits[bit_index - span];
                end
                generate_bits  = next_generate;
                propagate_bits = next_propagate;
            end
            prefix_sum = (a ^ b) ^ {generate_bits[22:0], carry_in};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Burst and codeword state
    // ------------------------------------------------------------------------

    reg  [1:0]  state;
    reg  [7:0]  codeword_total;
    reg  [7:0]  codeword_index;
    reg  [23:0] codeword_start;
    reg  [7:0]  codeword_word;
    reg  [6:0]  offset;
    reg  [1:0]  lead;
    reg  [4:0]  fine_shift;
    reg         second;
    reg  [2:0]  limit;
    reg         early_termination;
    reg  [1:0]  load_slot;

    wire        load_finished;

    // The start distance is compared a cycle early, which keeps the 24-bit
    // compare out of the load decision. A new codeword waits one cycle for it.
    reg         overrun;
    reg         begun;
    reg         mostly_received;
    reg         distance_valid;
    reg  [2:0]  age;

    wire [23:0] start_distance = prefix_sum(written_position, ~codeword_start, 1'b1);
    wire        distance_ahead = start_distance[23];

    // The burst's first codeword is at least 6 x 2^20 LLRs behind the input
    // at age 7, so every codeword of the burst is past the discard distance,
    // while the modulo 2^24 distance may already read it as not yet written.
    wire        burst_stale    = age == AGE_STALE;

    wire        entry_open     = ~entry_valid | entry_ready;
    wire [7:0]  entry_end      = entry_index + entry_count;
    wire        drop_merge     = entry_valid & ~entry_ready & (entry_kind == KIND_DROPPED) & (entry_end == codeword_index);

    wire        waiting        = (state == STATE_WAIT) & distance_valid;
    wire        drop_now       = waiting & overrun & (drop_merge | entry_open);
    wire        begin_now      = waiting & ~overrun & slot_free & entry_open;
    wire        missing_now    = (state == STATE_MISSING) & entry_open;
    wire        done_now       = (state == STATE_LOAD) & load_finished;
    wire        codeword_over  = drop_now | done_now;
    wire        burst_over     = codeword_over & (codeword_index + 8'd1 == codeword_total);
    wire        accept         = burst_ready & burst_valid;

    // A slot is wanted once the input has begun a codeword that waits, or has
    // brought two thirds of the codeword in load. The last third takes at
    // least 651 cycles at the line rate, time for one more iteration.
    assign slot_wanted = (waiting & begun) | ((state == STATE_LOAD) & mostly_received);

    always @(posedge clk) begin
        if (reset) begin
            overrun         <= 1'b0;
            begun           <= 1'b0;
            mostly_received <= 1'b0;
            distance_valid  <= 1'b0;
        end else begin
            overrun         <= burst_stale | (~distance_ahead & (start_distance >= DROP_DISTANCE));
            begun           <= burst_stale | ~distance_ahead;
            mostly_received <= ~distance_ahead & (start_distance >= WANT_DISTANCE);
            distance_valid  <= (state == STATE_WAIT) & ~codeword_over & ~accept;
        end
    end

    // Burst age, taken over from the queue and counted on
    always @(posedge clk) begin
        if (reset)
            age <= 3'd0;
        else if (accept)
            age <= burst_age + {2'd0, position_step & (burst_age != AGE_STALE)};
        else if (position_step && age != AGE_STALE)
            age <= age + 3'd1;
    end

    always @(posedge clk) begin
        if (reset) begin
            state       <= STATE_IDLE;
            burst_ready <= 1'b1;
        end else if (accept) begin
            burst_ready <= burst_count == 8'd0;
            if (burst_count == 8'd0)
                state <= STATE_IDLE;
            else if (burst_missing)
                state <= STATE_MISSING;
            else
                state <= STATE_WAIT;
        end else if (missing_now || burst_over) begin
            state       <= STATE_IDLE;
            burst_ready <= 1'b1;
        end else if (begin_now) begin
            state <= STATE_LOAD;
        end else if (codeword_over) begin
            state <= STATE_WAIT;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            codeword_total    <= 8'd0;
            codeword_index    <= 8'd0;
            codeword_start    <= 24'd0;
            codeword_word     <= 8'd0;
            offset            <= 7'd0;
            lead              <= 2'd0;
            fine_shift        <= 5'd0;
            second            <= 1'b0;
            limit             <= 3'd0;
            early_termination <= 1'b0;
            load_slot         <= 2'd0;
        end else if (accept) begin
            codeword_total    <= burst_count;
            codeword_index    <= 8'd0;
            codeword_start    <= burst_position;
            codeword_word     <= burst_word;
            offset            <= burst_offset;
            // offset = 32 lead - fine_shift
            lead              <= burst_offset[6:5] + {1'b0, burst_offset[4:0] != 5'd0};
            fine_shift        <= 5'd0 - burst_offset[4:0];
            second            <= burst_second;
            limit             <= burst_limit;
            early_termination <= burst_early_termination;
        end else begin
            if (begin_now)
                load_slot <= slot_id;
            if (codeword_over) begin
                codeword_index <= codeword_index + 8'd1;
                codeword_start <= codeword_start + CODEWORD_LLRS;
                codeword_word  <= codeword_word + CODEWORD_WORDS;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer handshake
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            load_start             <= 1'b0;
            load_limit             <= 3'd0;
            load_early_termination <= 1'b0;
            load_done              <= 1'b0;
            load_done_slot         <= 2'd0;
        end else begin
            load_start <= begin_now;
            load_done  <= done_now;
            if (begin_now) begin
                load_limit             <= limit;
                load_early_termination <= early_termination;
            end
            if (done_now)
                load_done_slot <= load_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Packer entries
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            entry_valid  <= 1'b0;
            entry_kind   <= KIND_DECODED;
            entry_count  <= 8'd0;
            entry_index  <= 8'd0;
            entry_second <= 1'b0;
        end else if (missing_now) begin
            entry_valid  <= 1'b1;
            entry_kind   <= KIND_MISSING;
            entry_count  <= codeword_total;
            entry_index  <= 8'd0;
            entry_second <= second;
        end else if (begin_now) begin
            entry_valid  <= 1'b1;
            entry_kind   <= KIND_DECODED;
            entry_count  <= 8'd1;
            entry_index  <= codeword_index;
            entry_second <= second;
        end else if (drop_now && drop_merge) begin
            entry_count <= entry_count + 8'd1;
        end else if (drop_now) begin
            entry_valid  <= 1'b1;
            entry_kind   <= KIND_DROPPED;
            entry_count  <= 8'd1;
            entry_index  <= codeword_index;
            entry_second <= second;
        end else if (entry_ready) begin
            entry_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Buffer reads
    // ------------------------------------------------------------------------

    // A buffer word is placed as three chunks of 32 LLRs, one a cycle. The
    // first word of a codeword places 3 - lead chunks, and a codeword with an
    // offset reads one word more, which places lead chunks.

    // Each staging bank holds one column, even columns in bank 0. A word
    // that opens a column needs that column's bank free, and a word that
    // closes one holds the bank from its grant on.
    reg  [1:0]  bank_flushing;
    reg  [1:0]  bank_closing;

    reg  [23:0] ready_position;
    reg  [23:0] ready_start;
    reg  [7:0]  start_adjust;
    reg  [7:0]  reads_left;
    reg         read_first;
    reg  [2:0]  issue_chunk;
    reg         issue_bank;
    reg  [3:0]  zeros_left;
    reg  [1:0]  tag_valid;

    wire [1:0]  skip_low     = read_first ? lead : 2'd0;
    wire [1:0]  keep_high    = (reads_left == 8'd1) && (lead != 2'd0) ? lead : 2'd3;
    wire [2:0]  issue_keep   = {keep_high > 2'd2 && skip_low < 2'd3, keep_high > 2'd1 && skip_low < 2'd2, skip_low == 2'd0};
    wire [1:0]  issue_count  = keep_high - skip_low;
    wire [3:0]  issue_end    = {1'b0, issue_chunk} + {2'd0, issue_count};
    wire        issue_closes = issue_end[3];
    wire        opens_own    = (issue_chunk == 3'd0) & (issue_count != 2'd0);
    wire        opens_next   = issue_end > 4'd8;

    // A load held for 6 x 2^20 LLRs of input has been overwritten many times,
    // and the modulo 2^24 margin may read its next word as not yet written.
    // Its words then count as written, so the load ends as after an overrun.
    reg  [2:0]  load_age;

    wire [23:0] ready_margin = written_position - ready_position;
    wire        word_written = ~ready_margin[23] | (load_age == AGE_STALE);
    wire [1:0]  bank_taken   = bank_flushing | bank_closing;
    wire        bank_room    = ~(opens_own & bank_taken[issue_bank]) & ~(opens_next & bank_taken[~issue_bank]);
    // Words are granted three cycles apart, and a word's data arrives three
    // cycles after want_read, behind the last zero chunk.
    wire        read_spaced  = ~tag_valid[0];
    wire        zeros_placed = zeros_left <= 4'd3;
    wire        want_read    = (state == STATE_LOAD) & (reads_left != 8'd0) & word_written & bank_room & read_spaced & zeros_placed;
    wire        read_granted = read_request & read_grant;

    // Overrun: the input rewrites the complete word that the loader reads
    // next. The written position counts a word only at the edge that writes
    // it, so the first write of a word that the loader waits for is no event.
    wire        loading      = (state == STATE_LOAD) & (reads_left != 8'd0);
    assign overrun_event = buffer_write & loading & word_written & (buffer_write_address == read_address);

    always @(posedge clk) begin
        if (reset) begin
            read_request <= 1'b0;
        end else if (read_request) begin
            if (read_grant)
                read_request <= 1'b0;
        end else if (want_read) begin
            read_request <= 1'b1;
        end
    end

    // The first ready position is formed a cycle early, like the start
    // distance. codeword_start and offset hold for two cycles before a load
    // starts, so it is always current when load_start takes it.
    // start_adjust holds 96 - offset, loaded with the offset.
    always @(posedge clk) begin
        if (reset)
            start_adjust <= WORD_LLRS[7:0];
        else if (accept)
            start_adjust <= WORD_LLRS[7:0] - {1'b0, burst_offset};
        ready_start <= prefix_sum(codeword_start, {{16{start_adjust[7]}}, start_adjust}, 1'b0);
    end

    always @(posedge clk) begin
        if (reset || load_start)
            load_age <= 3'd0;
        else if (position_step && load_age != AGE_STALE)
            load_age <= load_age + 3'd1;
    end

    always @(posedge clk) begin
        if (reset) begin
            read_address   <= 8'd0;
            ready_position <= 24'd0;
            reads_left     <= 8'd0;
            read_first     <= 1'b0;
            issue_chunk    <= 3'd4;
            issue_bank     <= 1'b1;
        end else if (load_start) begin
            read_address   <= codeword_word;
            ready_position <= ready_start;
            reads_left     <= CODEWORD_WORDS + {7'd0, offset != 7'd0};
            read_first     <= 1'b1;
            issue_chunk    <= 3'd4;
            issue_bank     <= 1'b1;
        end else if (read_granted) begin
            read_address   <= read_address + 8'd1;
            ready_position <= ready_position + WORD_LLRS;
            reads_left     <= reads_left - 8'd1;
            read_first     <= 1'b0;
            issue_chunk    <= issue_end[2:0];
            if (issue_closes)
                issue_bank <= ~issue_bank;
        end
    end

    // Overwrite check. The loader has no way to drop a codeword once it has
    // started, so a buffer word read after it was overwritten must have been
    // flagged as an overrun of that codeword. The early ready position is
    // checked too. The checks wait until reset has acted, because the state
    // before it is not defined. Only the checks read these flags.
    reg reset_acted = 1'b0;
    reg overrun_taken = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            reset_acted   <= 1'b1;
            overrun_taken <= 1'b0;
        end else if (reset_acted) begin
            if (read_granted)
                assert (ready_margin[23] || ready_margin <= OVERWRITE_MARGIN || overrun_taken);
            if (load_start)
                assert (ready_start == codeword_start - {17'd0, offset} + WORD_LLRS);
            if (load_start)
                overrun_taken <= 1'b0;
            else if (overrun_event)
                overrun_taken <= 1'b1;
        end
    end

    // Read tags, in step with the two-cycle buffer latency
    reg  [5:0]  tag_keep;

    always @(posedge clk) begin
        if (reset) begin
            tag_valid <= 2'd0;
            tag_keep  <= 6'd0;
        end else begin
            tag_valid <= {tag_valid[0], read_granted};
            tag_keep  <= {tag_keep[2:0], issue_keep};
        end
    end

    // ------------------------------------------------------------------------
    // Chunk stream and fine shift
    // ------------------------------------------------------------------------

    // Chunk 0 is taken from the buffer's read register in its first cycle,
    // and chunks 1 and 2 from a copy, because the read register is only
    // valid in that cycle.
    wire         word_arrives = tag_valid[1];
    wire         word_clk;
    reg  [255:0] word_rest;
    reg  [1:0]   rest_phase;
    reg  [1:0]   rest_keep;

    brx_clock_gate u_gate_word (
        .clk       (clk),
        .enable    (word_arrives),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always @(posedge word_clk) begin
        word_rest <= read_data[383:128];
    end

    // The wide chunk mux takes copies of the word and phase flags that have
    // no other load.
    reg          data_arrives;
    reg          data_rest_low;

    always @(posedge clk) begin
        if (reset) begin
            rest_phase    <= 2'd0;
            rest_keep     <= 2'd0;
            data_arrives  <= 1'b0;
            data_rest_low <= 1'b0;
        end else begin
            data_arrives  <= tag_valid[0];
            data_rest_low <= word_arrives;
            if (word_arrives) begin
                rest_phase <= 2'b01;
                rest_keep  <= tag_keep[5:4];
            end else begin
                rest_phase <= {rest_phase[0], 1'b0};
            end
        end
    end

    wire         chunk_active = word_arrives | (|rest_phase);
    wire [127:0] chunk_data   = data_arrives  ? read_data[127:0]
                              : data_rest_low ? word_rest[127:0]
                              : word_rest[255:128];
    wire         chunk_keep   = word_arrives  ? tag_keep[3]
                              : rest_phase[0] ? rest_keep[0]
                              : rest_keep[1];

    // The previous chunk supplies the low LLRs of every placed chunk
    wire         previous_clk;
    reg  [127:0] previous_chunk;

    brx_clock_gate u_gate_previous (
        .clk       (clk),
        .enable    (chunk_active),
        .scan_en   (scan_en),
        .gated_clk (previous_clk)
    );

    always @(posedge previous_clk) begin
        previous_chunk <= chunk_data;
    end

    // Fine shift
    wire [255:0] chunk_pair   = {chunk_data, previous_chunk} << {fine_shift, 2'b00};

    reg          zero_place;
    wire         place_valid  = zero_place | (chunk_active & chunk_keep);
    wire [127:0] place_data   = zero_place ? 128'd0 : chunk_pair[255:128];

    // ------------------------------------------------------------------------
    // Column staging
    // ------------------------------------------------------------------------

    // Chunk s of a bank holds column elements 32s .. 32s + 31. Column 0 and
    // the first half of column 1 are punctured, so every codeword starts
    // with twelve zero chunks.
    reg  [2:0]    place_chunk;
    reg  [6:0]    place_column;
    wire          place_closes = place_valid & (place_chunk == 3'd7);
    wire [2047:0] staging;

    // A placed chunk waits a cycle in this register before it enters its
    // chunk of the staging, which gives its fan-out across the staging a
    // cycle of its own. A take in that cycle reads the closing chunk from
    // here, and no other chunk of a flushing bank is ever on its way.
    reg           staged_valid;
    reg           staged_bank;
    reg  [2:0]    staged_chunk;
    reg  [127:0]  staged_data;
    wire          staged_clk;

    brx_clock_gate u_gate_staged (
        .clk       (clk),
        .enable    (place_valid),
        .scan_en   (scan_en),
        .gated_clk (staged_clk)
    );

    always @(posedge staged_clk) begin
        staged_data <= place_data;
    end

    always @(posedge clk) begin
        if (reset)
            staged_valid <= 1'b0;
        else
            staged_valid <= place_valid;
        staged_bank  <= place_column[0];
        staged_chunk <= place_chunk;
    end

    genvar bank;
    genvar chunk;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            for (chunk = 0; chunk < 8; chunk = chunk + 1) begin : g_chunk
                wire         write_chunk = staged_valid & (staged_bank == bank) & (staged_chunk == chunk);
                wire         gated_chunk_clk;
                reg  [127:0] chunk_value;

                brx_clock_gate u_gate_chunk (
                    .clk       (clk),
                    .enable    (write_chunk),
                    .scan_en   (scan_en),
                    .gated_clk (gated_chunk_clk)
                );

                always @(posedge gated_chunk_clk) begin
                    chunk_value <= staged_data;
                end

                assign staging[1024 * bank + 128 * chunk +: 128] = chunk_value;
            end
        end
    endgenerate

    // The zeros are placed as soon as the staging is free, after reset and
    // after each load, so that they are ready before the next load starts.
    always @(posedge clk) begin
        if (reset || done_now) begin
            zeros_left   <= 4'd12;
            zero_place   <= 1'b1;
            place_chunk  <= 3'd0;
            place_column <= 7'd0;
        end else begin
            if (zero_place) begin
                zeros_left <= zeros_left - 4'd1;
                zero_place <= zeros_left != 4'd1;
            end
            if (place_valid)
                place_chunk <= place_chunk + 3'd1;
            if (place_closes)
                place_column <= place_column + 7'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Half-word writes
    // ------------------------------------------------------------------------

    function [7:0] slot_base;
        input       bank_number;
        input [1:0] slot_number;
        begin
            case ({bank_number, slot_number})
                3'b001:  slot_base = 8'd70;
                3'b010:  slot_base = 8'd140;
                3'b101:  slot_base = 8'd68;
                3'b110:  slot_base = 8'd136;
                default: slot_base = 8'd0;
            endcase
        end
    endfunction

    reg  [1:0]  next_half;
    reg  [6:0]  flush_column_0;
    reg  [6:0]  flush_column_1;

    // A half word is requested only for a bank that the decoder leaves free in
    // the next cycle, so the request is granted when it reaches the store.
    wire [1:0]  candidate    = bank_flushing & ~load_bank_busy;
    wire        load_granted = load_request & load_grant;
    wire        request_open = ~load_request | load_grant;
    wire        take         = (state == STATE_LOAD) & request_open & (|candidate);
    wire        take_bank    = ~candidate[0];
    wire        take_half    = next_half[take_bank];

    // The address of each bank's next half word is ready before the bank is
    // chosen
    wire [7:0]  take_address_0 = slot_base(1'b0, load_slot) + {1'b0, flush_column_0[6:1], next_half[0]};
    wire [7:0]  take_address_1 = slot_base(1'b1, load_slot) + {1'b0, flush_column_1[6:1], next_half[1]};

    // The last grant is the one that leaves no column to place or take
    assign load_finished = load_granted & (place_column == COLUMNS) & (bank_flushing == 2'b00);

    // The half word is held at four bits an LLR and sign-extended on the way
    // out. It is held inverted, because the kit's flops have only an inverted
    // output, and the take mux and the output then need no inverters.
    reg  [1023:0] take_staging;
    reg  [511:0]  take_data;
    reg  [511:0]  load_value_n;

    // The staging as a take sees it, with a closing chunk still on its way
    wire [1:0]    staged_close = {2{staged_valid & (staged_chunk == 3'd7)}} & {staged_bank, ~staged_bank};
    wire [2047:0] staging_seen = {staged_close[1] ? staged_data : staging[2047:1920], staging[1919:1024],
                                  staged_close[0] ? staged_data : staging[1023:896], staging[895:0]};

    always @* begin
        take_staging = take_bank ? staging_seen[2047:1024] : staging_seen[1023:0];
        for (element = 0; element < 128; element = element + 1)
            take_data[4 * element +: 4] = take_staging[8 * element + 4 * take_half +: 4];
    end

    wire gated_request_clk;

    brx_clock_gate u_gate_request (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (gated_request_clk)
    );

    always @(posedge gated_request_clk) begin
        load_value_n <= ~take_data;
    end

    // A take meets no chunk of its bank on its way but the closing one
    always @(posedge clk) begin
        if (reset_acted && !reset && take && staged_valid && staged_bank == take_bank)
            assert (staged_chunk == 3'd7);
    end

    genvar lane;

    generate
        for (lane = 0; lane < 128; lane = lane + 1) begin : g_extend
            assign load_data[6 * lane +: 6] = ~{{2{load_value_n[4 * lane + 3]}}, load_value_n[4 * lane +: 4]};
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            load_request <= 1'b0;
            load_bank    <= 1'b0;
            load_address <= 8'd0;
        end else if (take) begin
            load_request <= 1'b1;
            load_bank    <= take_bank;
            load_address <= take_bank ? take_address_1 : take_address_0;
        end else if (request_open) begin
            load_request <= 1'b0;
        end
    end

    // Bank states. A bank is free again once its second half is requested,
    // because the request register then holds the data.
    always @(posedge clk) begin
        if (reset) begin
            bank_flushing  <= 2'b00;
            bank_closing   <= 2'b00;
            next_half      <= 2'b00;
            flush_column_0 <= 7'd0;
            flush_column_1 <= 7'd0;
        end else begin
            if (take) begin
                next_half[take_bank] <= ~take_half;
                if (take_half)
                    bank_flushing[take_bank] <= 1'b0;
            end
            if (read_granted && issue_closes)
                bank_closing[issue_bank] <= 1'b1;
            if (place_closes) begin
                bank_closing[place_column[0]]  <= 1'b0;
                bank_flushing[place_column[0]] <= 1'b1;
                if (place_column[0])
                    flush_column_1 <= place_column;
                else
                    flush_column_0 <= place_column;
            end
        end
    end

endmodule

`default_nettype wire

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
    output reg          burst_ready,

    // Alignment buffer
    output reg          read_request,
    output reg  [7:0]   read_address,
    input  wire         read_grant,
    input  wire [383:0] read_data,
    input  wire [23:0]  written_position,

    // Sequencer
    input  wire         slot_free,
    input  wire [1:0]   slot_id,
    output reg          load_start,
    output reg  [2:0]   load_limit,
    output reg          load_early_termination,
    output reg          load_done,
    output reg  [1:0]   load_done_slot,

    // Posterior store
    output reg          load_request,
    output reg          load_bank,
    output reg  [7:0]   load_address,
    output reg  [767:0] load_data,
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
    localparam [23:0] DROP_DISTANCE    = 24'd23808;
    localparam [23:0] OVERWRITE_MARGIN = 24'd24480;
    localparam [7:0]  HALF_WORDS       = 8'd138;
    localparam [2:0]  FIRST_POINTER    = 3'd4;

    integer element;

    // ------------------------------------------------------------------------
    // Burst and codeword state
    // ------------------------------------------------------------------------

    reg  [1:0]  state;
    reg  [7:0]  codeword_total;
    reg  [7:0]  codeword_index;
    reg  [23:0] codeword_start;
    reg  [7:0]  codeword_word;
    reg  [6:0]  offset;
    reg         second;
    reg  [2:0]  limit;
    reg         early_termination;
    reg  [1:0]  load_slot;

    wire        load_finished;

    // The start distance is compared a cycle early, which keeps the 24-bit
    // compare out of the load decision. A new codeword waits one cycle for it.
    reg         overrun;
    reg         distance_valid;

    wire [23:0] start_distance = written_position - codeword_start;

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

    always @(posedge clk) begin
        if (reset) begin
            overrun        <= 1'b0;
            distance_valid <= 1'b0;
        end else begin
            overrun        <= ~start_distance[23] & (start_distance >= DROP_DISTANCE);
            distance_valid <= (state == STATE_WAIT) & ~codeword_over & ~accept;
        end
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

    // Staging has one bank of chunks for even and one for odd columns, so a
    // column fills while the previous one waits for free posterior cycles. A
    // window that opens a column needs that column's staging bank free.
    reg  [1:0]  bank_flushing;
    reg  [1:0]  bank_closing;

    reg  [7:0]  read_word;
    reg  [23:0] ready_position;
    reg  [7:0]  reads_left;
    reg         read_skip;
    reg  [2:0]  issue_pointer;
    reg  [6:0]  issue_column;

    wire [23:0] ready_margin = written_position - ready_position;
    wire        word_written = ~ready_margin[23];
    wire        issue_window = ~read_skip;
    wire        issue_closes = issue_window & (issue_pointer >= 3'd5);
    wire        opens_own    = issue_window & (issue_pointer == 3'd0);
    wire        opens_next   = issue_window & (issue_pointer >= 3'd6);
    wire        own_bank     = issue_column[0];
    wire [1:0]  bank_taken   = bank_flushing | bank_closing;
    wire        bank_room    = ~(opens_own & bank_taken[own_bank]) & ~(opens_next & bank_taken[~own_bank]);
    wire        want_read    = (state == STATE_LOAD) & (reads_left != 8'd0) & word_written & bank_room;
    wire        read_granted = read_request & read_grant;

    always @(posedge clk) begin
        if (reset) begin
            read_request <= 1'b0;
            read_address <= 8'd0;
        end else if (read_request) begin
            if (read_grant)
                read_request <= 1'b0;
        end else if (want_read) begin
            read_request <= 1'b1;
            read_address <= read_word;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            read_word      <= 8'd0;
            ready_position <= 24'd0;
            reads_left     <= 8'd0;
            read_skip      <= 1'b0;
            issue_pointer  <= FIRST_POINTER;
            issue_column   <= 7'd1;
        end else if (load_start) begin
            read_word      <= codeword_word;
            ready_position <= codeword_start - {17'd0, offset} + WORD_LLRS;
            reads_left     <= CODEWORD_WORDS + {7'd0, offset != 7'd0};
            read_skip      <= offset != 7'd0;
            issue_pointer  <= FIRST_POINTER;
            issue_column   <= 7'd1;
        end else if (read_granted) begin
            read_word      <= read_word + 8'd1;
            ready_position <= ready_position + WORD_LLRS;
            reads_left     <= reads_left - 8'd1;
            read_skip      <= 1'b0;
            if (issue_window)
                issue_pointer <= issue_pointer + 3'd3;
            if (issue_closes)
                issue_column <= issue_column + 7'd1;
        end
    end

    // Overwrite check. The loader has no way to drop a codeword once it has
    // started, so a buffer word overwritten before its read is reported.
    always @(posedge clk) begin
        if (!reset && read_granted)
            assert (ready_margin[23] || ready_margin <= OVERWRITE_MARGIN);
    end

    // Read tags, in step with the two-cycle buffer latency
    reg  [1:0]  tag_valid;
    reg  [1:0]  tag_window;
    reg  [1:0]  tag_closes;
    reg  [5:0]  tag_pointer;
    reg  [13:0] tag_column;

    always @(posedge clk) begin
        if (reset) begin
            tag_valid  <= 2'd0;
            tag_window <= 2'd0;
            tag_closes <= 2'd0;
            tag_pointer <= 6'd0;
            tag_column <= 14'd0;
        end else begin
            tag_valid   <= {tag_valid[0], read_granted};
            tag_window  <= {tag_window[0], read_granted & issue_window};
            tag_closes  <= {tag_closes[0], issue_closes};
            tag_pointer <= {tag_pointer[2:0], issue_pointer};
            tag_column  <= {tag_column[6:0], issue_column};
        end
    end

    // ------------------------------------------------------------------------
    // Window shift, coarse then fine
    // ------------------------------------------------------------------------

    wire        data_valid = tag_valid[1];
    wire        gated_word_clk;

    brx_clock_gate u_gate_word (
        .clk       (clk),
        .enable    (data_valid),
        .scan_en   (scan_en),
        .gated_clk (gated_word_clk)
    );

    reg  [383:0] previous_word;
    reg  [411:0] coarse_data;
    reg          coarse_valid;
    reg          coarse_closes;
    reg  [2:0]   coarse_pointer;
    reg  [6:0]   coarse_column;

    wire [383:0] low_word = (offset == 7'd0) ? read_data : previous_word;
    wire [767:0] joined   = {read_data, low_word};
    wire [767:0] coarse   = joined >> {offset[6:3], 5'd0};

    always @(posedge gated_word_clk) begin
        previous_word <= read_data;
        coarse_data   <= coarse[411:0];
    end

    always @(posedge clk) begin
        if (reset) begin
            coarse_valid   <= 1'b0;
            coarse_closes  <= 1'b0;
            coarse_pointer <= 3'd0;
            coarse_column  <= 7'd0;
        end else begin
            coarse_valid   <= data_valid & tag_window[1];
            coarse_closes  <= tag_closes[1];
            coarse_pointer <= tag_pointer[5:3];
            coarse_column  <= tag_column[13:7];
        end
    end

    // The fine shift feeds the staging chunks directly
    wire [411:0] fine           = coarse_data >> {offset[2:0], 2'b00};
    wire [383:0] window_data    = fine[383:0];
    wire         window_valid   = coarse_valid;
    wire         window_closes  = coarse_closes;
    wire [2:0]   window_pointer = coarse_pointer;
    wire [6:0]   window_column  = coarse_column;
    wire         placed_close   = window_valid & window_closes;

    // ------------------------------------------------------------------------
    // Column staging
    // ------------------------------------------------------------------------

    // Chunk s of a bank holds column elements 32s .. 32s + 31. Window chunk i
    // lands in chunk (pointer + i) mod 8, and the chunks below the pointer
    // belong to the next column, which is in the other bank.
    wire [2047:0] staging;

    genvar bank;
    genvar chunk;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            for (chunk = 0; chunk < 8; chunk = chunk + 1) begin : g_chunk
                localparam [2:0] POSITION = chunk;
                localparam       PARITY   = bank;

                wire [2:0]   distance    = POSITION - window_pointer;
                wire         chunk_bank  = window_column[0] ^ (POSITION < window_pointer);
                wire         write_chunk = window_valid & (distance <= 3'd2) & (chunk_bank == PARITY);
                wire         clear_chunk = load_start & (bank == 0 || chunk < 4);
                wire [127:0] chunk_data  = distance[1] ? window_data[383:256] : distance[0] ? window_data[255:128] : window_data[127:0];
                wire         gated_chunk_clk;
                reg  [127:0] chunk_value;

                brx_clock_gate u_gate_chunk (
                    .clk       (clk),
                    .enable    (write_chunk | clear_chunk),
                    .scan_en   (scan_en),
                    .gated_clk (gated_chunk_clk)
                );

                // Column 0 and the first half of column 1 are punctured
                always @(posedge gated_chunk_clk) begin
                    if (clear_chunk)
                        chunk_value <= 128'd0;
                    else
                        chunk_value <= chunk_data;
                end

                assign staging[1024 * bank + 128 * chunk +: 128] = chunk_value;
            end
        end
    endgenerate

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
    reg  [7:0]  halves_granted;

    // A half word is requested only for a bank that the decoder leaves free in
    // the next cycle, so the request is granted when it reaches the store.
    wire [1:0]  candidate    = bank_flushing & ~load_bank_busy;
    wire        load_granted = load_request & load_grant;
    wire        request_open = ~load_request | load_grant;
    wire        take         = request_open & (|candidate);
    wire        take_bank    = ~candidate[0];
    wire        take_half    = next_half[take_bank];
    wire [6:0]  take_column  = take_bank ? flush_column_1 : flush_column_0;

    assign load_finished = load_granted & (halves_granted == HALF_WORDS - 8'd1);

    reg  [1023:0] take_staging;
    reg  [767:0]  take_data;

    always @* begin
        take_staging = take_bank ? staging[2047:1024] : staging[1023:0];
        for (element = 0; element < 128; element = element + 1)
            take_data[6 * element +: 6] = {{2{take_staging[8 * element + 4 * take_half + 3]}}, take_staging[8 * element + 4 * take_half +: 4]};
    end

    wire gated_request_clk;

    brx_clock_gate u_gate_request (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (gated_request_clk)
    );

    always @(posedge gated_request_clk) begin
        load_data <= take_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            load_request <= 1'b0;
            load_bank    <= 1'b0;
            load_address <= 8'd0;
        end else if (take) begin
            load_request <= 1'b1;
            load_bank    <= take_bank;
            load_address <= slot_base(take_bank, load_slot) + {1'b0, take_column[6:1], take_half};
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
            halves_granted <= 8'd0;
        end else if (load_start) begin
            bank_flushing  <= 2'b01;
            bank_closing   <= 2'b00;
            next_half      <= 2'b00;
            flush_column_0 <= 7'd0;
            halves_granted <= 8'd0;
        end else begin
            if (load_granted)
                halves_granted <= halves_granted + 8'd1;
            if (take) begin
                next_half[take_bank] <= ~take_half;
                if (take_half)
                    bank_flushing[take_bank] <= 1'b0;
            end
            if (read_granted && issue_closes)
                bank_closing[own_bank] <= 1'b1;
            if (placed_close) begin
                bank_closing[window_column[0]]  <= 1'b0;
                bank_flushing[window_column[0]] <= 1'b1;
                if (window_column[0])
                    flush_column_1 <= window_column;
                else
                    flush_column_0 <= window_column;
            end
        end
    end

endmodule

`default_nettype wire

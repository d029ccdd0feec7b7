// ----------------------------------------------------------------------------
// brx_aligner.v  Burst delimiter search and candidate choice
// ----------------------------------------------------------------------------

`default_nettype none

module brx_aligner (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [63:0]  llr_data,
    input  wire         llr_valid,

    input  wire         mac_burst_valid,
    input  wire [7:0]   mac_burst_count,
    output reg          mac_burst_ready,

    input  wire         enable,
    input  wire         early_termination,
    input  wire [2:0]   iteration_limit,
    input  wire [63:0]  delimiter,
    input  wire [15:0]  window_delay,
    input  wire [8:0]   window_length,
    input  wire [6:0]   score_threshold,
    input  wire [11:0]  syndrome_threshold,

    output reg          buffer_write,
    output wire [383:0] buffer_data,

    output reg          stream_valid,
    output reg  [15:0]  stream_hard,
    output reg          syndrome_restart,
    output reg  [3:0]   syndrome_last,
    input  wire [11:0]  syndrome_weight,
    input  wire         syndrome_done,

    output reg          burst_valid,
    output reg          burst_missing,
    output reg  [7:0]   burst_count,
    output reg  [23:0]  burst_position,
    output reg  [7:0]   burst_word,
    output reg  [6:0]   burst_offset,
    output reg          burst_second,
    output reg  [2:0]   burst_limit,
    output reg          burst_early_termination,
    output reg  [2:0]   burst_age,
    input  wire         burst_ready,
    input  wire         position_step,

    output wire         aligner_busy
);

    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_SEARCH = 3'd1;
    localparam [2:0] STATE_DECIDE = 3'd2;
    localparam [2:0] STATE_CHOOSE = 3'd3;
    localparam [2:0] STATE_PUSH   = 3'd4;
    localparam [2:0] STATE_BUSY   = 3'd5;

    // Candidate record {qualified, score[6:0], last LLR of the delimiter[3:0]}
    localparam [11:0] NO_CANDIDATE = 12'd0;

    function better;
        input [11:0] earlier;
        input [11:0] later;
        begin
            better = earlier[11] & (~later[11] | (earlier[10:4] >= later[10:4]));
        end
    endfunction

    // Best two of two ordered pairs. Every position of the first pair lies
    // ahead of the second pair, and ties go to the first.
    function [23:0] merge;
        input [11:0] first_best;
        input [11:0] first_next;
        input [11:0] second_best;
        input [11:0] second_next;
        begin
            if (better(first_best, second_best))
                merge = {first_best, better(first_next, second_best) ? first_next : second_best};
            else
                merge = {second_best, better(first_best, second_next) ? first_best : second_next};
        end
    endfunction

    // Balanced adder tree, four levels deep
    function [4:0] count_16;
        input [15:0] bits;
        reg   [15:0] pairs;
        reg   [11:0] quads;
        reg   [7:0]  octets;
        integer      i;
        begin
            for (i = 0; i < 8; i = i + 1)
                pairs[2 * i +: 2] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
            for (i = 0; i < 4; i = i + 1)
                quads[3 * i +: 3] = {1'b0, pairs[4 * i +: 2]} + {1'b0, pairs[4 * i + 2 +: 2]};
            for (i = 0; i < 2; i = i + 1)
                octets[4 * i +: 4] = {1'b0, quads[6 * i +: 3]} + {1'b0, quads[6 * i + 3 +: 3]};
            count_16 = {1'b0, octets[3:0]} + {1'b0, octets[7:4]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    reg [63:0] llr_port;
    reg        valid_port;
    reg [7:0]  count_port;
    reg        accept_port;
    reg        descriptor_ready;

    reg [2:0]  state;

    always @(posedge clk) begin
        llr_port   <= llr_data;
        count_port <= mac_burst_count;
    end

    // The valid reaches the ready flop beside its port register, because
    // mac_burst_ready must fall on the edge that takes a descriptor. A burst
    // item goes to the burst queue as soon as its window is decided, and the
    // unit waits for the loader only while that queue is full, so the next
    // descriptor is not held back past its window. mac_burst_ready drives
    // only its port, and a copy of it takes the descriptor.
    wire burst_taken = descriptor_ready & mac_burst_valid;
    wire ready_next  = enable & (state == STATE_IDLE) & ~accept_port & ~burst_taken;

    always @(posedge clk) begin
        if (reset) begin
            valid_port       <= 1'b0;
            accept_port      <= 1'b0;
            descriptor_ready <= 1'b0;
            mac_burst_ready  <= 1'b0;
        end else begin
            valid_port       <= llr_valid;
            accept_port      <= burst_taken;
            descriptor_ready <= ready_next;
            mac_burst_ready  <= ready_next;
        end
    end

    assign aligner_busy = state != STATE_IDLE;

    // ------------------------------------------------------------------------
    // Stream position and alignment buffer words
    // ------------------------------------------------------------------------

    reg [23:0] stream_position;
    reg [7:0]  stream_word;
    reg [2:0]  stream_slot;

    always @(posedge clk) begin
        if (reset) begin
            stream_position <= 24'd0;
            stream_word     <= 8'd0;
            stream_slot     <= 3'd0;
            buffer_write    <= 1'b0;
        end else begin
            buffer_write <= valid_port & (stream_slot == 3'd5);
            if (valid_port) begin
                stream_position <= stream_position + 24'd16;
                if (stream_slot == 3'd5) begin
                    stream_slot <= 3'd0;
                    stream_word <= stream_word + 8'd1;
                end else begin
                    stream_slot <= stream_slot + 3'd1;
                end
            end
        end
    end

    // Each 64-bit slot of the buffer word has a clock gate of its own
    genvar slot;

    generate
        for (slot = 0; slot < 6; slot = slot + 1) begin : g_slot
            wire       slot_clk;
            reg [63:0] slot_word;

            brx_clock_gate u_gate (
                .clk       (clk),
                .enable    (valid_port & (stream_slot == slot)),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_word <= llr_port;
            end

            assign buffer_data[64 * slot +: 64] = slot_word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Burst settings
    // ------------------------------------------------------------------------

    reg [63:0] setting_delimiter;
    reg [15:0] setting_delay;
    reg [16:0] setting_window_end;
    reg [6:0]  setting_score;
    reg [11:0] setting_syndrome;
    reg [2:0]  setting_limit;
    reg        setting_early_termination;

    // The settings pass a register stage of their own. The copy taken in the
    // cycle after the handshake then holds the values of the handshake edge.
    always @(posedge clk) begin
        setting_delimiter         <= delimiter;
        setting_delay             <= window_delay;
        setting_window_end        <= {1'b0, window_delay} + {8'd0, window_length};
        setting_score             <= score_threshold;
        setting_syndrome          <= syndrome_threshold;
        setting_limit             <= iteration_limit;
        setting_early_termination <= early_termination;
    end

    reg [63:0] held_delimiter;
    reg [15:0] held_delay;
    reg [16:0] held_window_end;
    reg [6:0]  held_score;
    reg [11:0] held_syndrome;
    reg [2:0]  held_limit;
    reg        held_early_termination;
    reg [7:0]  held_count;
    reg [16:0] window_word;

    // Settings of the burst
    always @(posedge clk) begin
        if (accept_port) begin
            held_delimiter         <= setting_delimiter;
            held_delay             <= setting_delay;
            held_window_end        <= setting_window_end;
            held_score             <= setting_score;
            held_syndrome          <= setting_syndrome;
            held_limit             <= setting_limit;
            held_early_termination <= setting_early_termination;
            held_count             <= count_port;
        end
    end

    // 17,280 LLRs a codeword is 2^14 + 2^10 - 2^7
    reg [22:0] burst_span;

    always @(posedge clk) begin
        burst_span <= {held_count, 14'd0} + {5'd0, held_count, 10'd0} - {8'd0, held_count, 7'd0};
    end

    // ------------------------------------------------------------------------
    // Stage 1: delimiter correlation, 16-bit groups
    // ------------------------------------------------------------------------

    reg  [63:0] history;
    wire [15:0] hard_now = {llr_port[63], llr_port[59], llr_port[55], llr_port[51],
                            llr_port[47], llr_port[43], llr_port[39], llr_port[35],
                            llr_port[31], llr_port[27], llr_port[23], llr_port[19],
                            llr_port[15], llr_port[11], llr_port[7],  llr_port[3]};

    // Bit b of the window is the hard decision of LLR 16s - 64 + b of word s
    wire [79:0] window = {hard_now, history};

    always @(posedge clk) begin
        if (reset)
            history <= 64'd0;
        else if (valid_port)
            history <= window[79:16];
    end

    wire in_window   = (state == STATE_SEARCH) & (window_word >= {1'b0, held_delay}) &
                       (window_word < held_window_end);
    wire window_last = (state == STATE_SEARCH) & (window_word == held_window_end - 17'd1);

    always @(posedge clk) begin
        if (accept_port)
            window_word <= 17'd0;
        else if (valid_port & (state == STATE_SEARCH) & (window_word != held_window_end))
            window_word <= window_word + 17'd1;
    end

    reg        one_valid;
    reg        one_window;
    reg        one_last;
    reg [15:0] one_hard;
    reg [19:0] one_position;
    reg [7:0]  one_word;
    reg [2:0]  one_slot;
    reg [4:0]  one_groups [0:63];
    integer    d;
    integer    g;

    always @(posedge clk) begin
        if (reset)
            one_valid <= 1'b0;
        else
            one_valid <= valid_port;
    end

    always @(posedge clk) begin
        one_window   <= valid_port & in_window;
        one_last     <= valid_port & window_last;
        one_hard     <= hard_now;
        one_position <= stream_position[23:4];
        one_word     <= stream_word;
        one_slot     <= stream_slot;
    end

    // The group counts and scores load only while the window is searched.
    // Outside it the window flags, which keep loading, mark every candidate
    // invalid, and an invalid candidate's score is never compared, so the
    // stale values there change no decision.
    wire correlator_clk;

    brx_clock_gate u_correlator_gate (
        .clk       (clk),
        .enable    (state == STATE_SEARCH),
        .scan_en   (scan_en),
        .gated_clk (correlator_clk)
    );

    always @(posedge correlator_clk) begin
        for (d = 0; d < 16; d = d + 1) begin
            for (g = 0; g < 4; g = g + 1)
                one_groups[4 * d + g] <= count_16(~(window[d + 1 + 16 * g +: 16] ^ held_delimiter[16 * g +: 16]));
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: scores
    // ------------------------------------------------------------------------

    reg        two_valid;
    reg        two_window;
    reg        two_last;
    reg [15:0] two_hard;
    reg [19:0] two_position;
    reg [7:0]  two_word;
    reg [2:0]  two_slot;
    reg [6:0]  two_score [0:15];

    always @(posedge clk) begin
        if (reset)
            two_valid <= 1'b0;
        else
            two_valid <= one_valid;
    end

    always @(posedge clk) begin
        two_window   <= one_window;
        two_last     <= one_last;
        two_hard     <= one_hard;
        two_position <= one_position;
        two_word     <= one_word;
        two_slot     <= one_slot;
    end

    always @(posedge correlator_clk) begin
        for (d = 0; d < 16; d = d + 1)
            two_score[d] <= {2'd0, one_groups[4 * d]} + {2'd0, one_groups[4 * d + 1]} +
                            {2'd0, one_groups[4 * d + 2]} + {2'd0, one_groups[4 * d + 3]};
    end

    // ------------------------------------------------------------------------
    // Stage 3: threshold and best two of each group of four
    // ------------------------------------------------------------------------

    reg [11:0] candidate [0:15];
    reg [23:0] pair_best [0:7];
    reg [23:0] quad_best [0:3];

    always @* begin
        for (d = 0; d < 16; d = d + 1)
            candidate[d] = {two_window & (two_score[d] >= held_score), two_score[d], d[3:0]};
        for (d = 0; d < 8; d = d + 1)
            pair_best[d] = merge(candidate[2 * d], NO_CANDIDATE, candidate[2 * d + 1], NO_CANDIDATE);
        for (d = 0; d < 4; d = d + 1)
            quad_best[d] = merge(pair_best[2 * d][23:12], pair_best[2 * d][11:0],
                                 pair_best[2 * d + 1][23:12], pair_best[2 * d + 1][11:0]);
    end

    reg        three_valid;
    reg        three_last;
    reg [15:0] three_hard;
    reg [19:0] three_position;
    reg [7:0]  three_word;
    reg [2:0]  three_slot;
    reg [23:0] three_quads [0:3];

    always @(posedge clk) begin
        if (reset)
            three_valid <= 1'b0;
        else
            three_valid <= two_valid;
    end

    always @(posedge clk) begin
        three_last     <= two_last;
        three_hard     <= two_hard;
        three_position <= two_position;
        three_word     <= two_word;
        three_slot     <= two_slot;
        for (d = 0; d < 4; d = d + 1)
            three_quads[d] <= quad_best[d];
    end

    // ------------------------------------------------------------------------
    // Stage 4: best two of the word
    // ------------------------------------------------------------------------

    wire [23:0] half_best_0 = merge(three_quads[0][23:12], three_quads[0][11:0],
                                    three_quads[1][23:12], three_quads[1][11:0]);
    wire [23:0] half_best_1 = merge(three_quads[2][23:12], three_quads[2][11:0],
                                    three_quads[3][23:12], three_quads[3][11:0]);
    wire [23:0] word_best   = merge(half_best_0[23:12], half_best_0[11:0],
                                    half_best_1[23:12], half_best_1[11:0]);

    reg        four_valid;
    reg        four_last;
    reg [15:0] four_hard;
    reg [30:0] four_place;
    reg [11:0] four_first;
    reg [11:0] four_second;

    always @(posedge clk) begin
        if (reset)
            four_valid <= 1'b0;
        else
            four_valid <= three_valid;
    end

    always @(posedge clk) begin
        four_last   <= three_last;
        four_hard   <= three_hard;
        four_place  <= {three_position, three_word, three_slot};
        four_first  <= word_best[23:12];
        four_second <= word_best[11:0];
    end

    // ------------------------------------------------------------------------
    // Stage 5: running best two
    // ------------------------------------------------------------------------

    // Each candidate keeps the place of its word {position[23:4], word, slot}
    reg [11:0] best_first;
    reg [30:0] best_first_place;
    reg [11:0] best_second;
    reg [30:0] best_second_place;

    wire first_stays = better(best_first, four_first);
    wire first_moves = ~first_stays & four_first[11];

    always @(posedge clk) begin
        if (reset | accept_port) begin
            best_first  <= NO_CANDIDATE;
            best_second <= NO_CANDIDATE;
        end else if (four_valid) begin
            if (first_stays) begin
                if (~better(best_second, four_first)) begin
                    best_second       <= four_first;
                    best_second_place <= four_place;
                end
            end else begin
                best_first       <= four_first;
                best_first_place <= four_place;
                if (better(best_first, four_second)) begin
                    best_second       <= best_first;
                    best_second_place <= best_first_place;
                end else begin
                    best_second       <= four_second;
                    best_second_place <= four_place;
                end
            end
        end
    end

    // Every word reaches the syndrome unit at the delay of this pipeline,
    // together with the new candidate 1 whose delimiter it ends.
    always @(posedge clk) begin
        if (reset) begin
            stream_valid     <= 1'b0;
            syndrome_restart <= 1'b0;
        end else begin
            stream_valid     <= four_valid;
            syndrome_restart <= four_valid & first_moves;
        end
    end

    always @(posedge clk) begin
        stream_hard   <= four_hard;
        syndrome_last <= four_first[3:0];
    end

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    reg use_second;

    wire decide_ready = ~best_first[11] | ~best_second[11] | (syndrome_done & ~syndrome_restart);

    always @(posedge clk) begin
        if ((state == STATE_DECIDE) & decide_ready)
            use_second <= best_second[11] & (syndrome_weight > held_syndrome);
    end

    wire [11:0] chosen       = use_second ? best_second : best_first;
    wire [30:0] chosen_place = use_second ? best_second_place : best_first_place;

    // The codeword starts one LLR after the delimiter's last LLR
    wire [6:0]  chosen_raw_offset = {chosen_place[2:0], 4'd0} + {3'd0, chosen[3:0]} + 7'd1;
    wire        chosen_next_word  = chosen_raw_offset == 7'd96;
    wire [23:0] chosen_position   = {chosen_place[30:11], 4'd0} + {20'd0, chosen[3:0]} + 24'd1;

    reg  [23:0] end_position;
    reg         end_reached;
    wire [23:0] end_distance = stream_position - end_position;

    // Age of the chosen position in 2^20-LLR steps, saturating at 7. A burst
    // spans at most 255 codewords, so its end has passed once the age is 7,
    // which the modulo 2^24 distance cannot show after a long wait to push.
    always @(posedge clk) begin
        if (reset)
            burst_age <= 3'd0;
        else if (state == STATE_CHOOSE)
            burst_age <= 3'd0;
        else if (position_step && burst_age != 3'd7)
            burst_age <= burst_age + 3'd1;
    end

    // The burst ends when its last LLR has been received, in modulo 2^24
    always @(posedge clk) begin
        end_reached <= (state == STATE_BUSY) & (~end_distance[23] | (burst_age == 3'd7));
    end

    always @(posedge clk) begin
        if (reset) begin
            state       <= STATE_IDLE;
            burst_valid <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE:
                    if (accept_port & (count_port != 8'd0))
                        state <= STATE_SEARCH;
                STATE_SEARCH:
                    if (four_valid & four_last)
                        state <= STATE_DECIDE;
                STATE_DECIDE:
                    if (decide_ready)
                        state <= STATE_CHOOSE;
                STATE_CHOOSE: begin
                    state       <= STATE_PUSH;
                    burst_valid <= 1'b1;
                end
                STATE_PUSH:
                    if (burst_ready) begin
                        burst_valid <= 1'b0;
                        state       <= burst_missing ? STATE_IDLE : STATE_BUSY;
                    end
                STATE_BUSY:
                    if (end_reached)
                        state <= STATE_IDLE;
                default:
                    state <= STATE_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == STATE_CHOOSE) begin
            burst_missing           <= ~best_first[11];
            burst_count             <= held_count;
            burst_position          <= chosen_position;
            burst_word              <= chosen_place[10:3] + {7'd0, chosen_next_word};
            burst_offset            <= chosen_next_word ? 7'd0 : chosen_raw_offset;
            burst_second            <= use_second;
            burst_limit             <= held_limit;
            burst_early_termination <= held_early_termination;
        end
        if (state == STATE_PUSH)
            end_position <= burst_position + {1'b0, burst_span};
    end

endmodule

`default_nettype wire

// ----------------------------------------------------------------------------
// brx_output_packer.v  Output buffer, codeword order and MAC stream
// ----------------------------------------------------------------------------

`default_nettype none

module brx_output_packer (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         out_write_enable,
    input  wire [7:0]   out_write_address,
    input  wire [127:0] out_write_data,

    input  wire         entry_valid,
    input  wire [1:0]   entry_kind,
    input  wire [7:0]   entry_count,
    input  wire [7:0]   entry_index,
    input  wire         entry_second,
    output wire         entry_ready,

    input  wire         decode_done,
    input  wire         decode_region,
    input  wire [2:0]   decode_iterations,
    input  wire         decode_converged,
    input  wire         decode_backlog,
    output reg          region_release,
    output reg          release_region,

    output wire [127:0] mac_data,
    output reg          mac_valid,
    output reg          mac_last,
    output reg  [15:0]  mac_status,
    input  wire         mac_ready,

    output reg          event_decoded,
    output reg          event_failed,
    output reg          event_dropped,
    output reg          event_missing,
    output reg          event_second,
    output reg          event_backlog
);

    localparam [1:0] KIND_DECODED = 2'd0;
    localparam [1:0] KIND_DROPPED = 2'd1;
    localparam [1:0] KIND_MISSING = 2'd2;

    localparam [1:0] ENGINE_IDLE  = 2'd0;
    localparam [1:0] ENGINE_BEATS = 2'd1;
    localparam [1:0] ENGINE_WAIT  = 2'd2;
    localparam [1:0] ENGINE_WORDS = 2'd3;

    localparam [6:0] REGION_WORDS = 7'd114;

    // ------------------------------------------------------------------------
    // Engine state
    // ------------------------------------------------------------------------

    reg [1:0] engine_state;
    reg [1:0] current_kind;
    reg [7:0] current_remaining;
    reg [7:0] current_index;
    reg       current_second;
    reg       current_region;
    reg [2:0] current_iterations;
    reg       current_converged;
    reg       current_backlog;

    // ------------------------------------------------------------------------
    // Entry FIFO
    // ------------------------------------------------------------------------

    reg [18:0] entry_memory [0:15];
    reg [3:0]  entry_write_pointer;
    reg [3:0]  entry_read_pointer;
    reg [4:0]  entry_fill;

    wire entry_push = entry_valid & entry_ready;
    wire entry_pop;

    assign entry_ready = ~entry_fill[4];

    always @(posedge clk) begin
        if (entry_push)
            entry_memory[entry_write_pointer] <= {entry_second, entry_index, entry_count, entry_kind};
    end

    always @(posedge clk) begin
        if (reset) begin
            entry_write_pointer <= 4'd0;
            entry_read_pointer  <= 4'd0;
            entry_fill          <= 5'd0;
        end else begin
            entry_write_pointer <= entry_write_pointer + {3'd0, entry_push};
            entry_read_pointer  <= entry_read_pointer + {3'd0, entry_pop};
            entry_fill          <= entry_fill + {4'd0, entry_push} - {4'd0, entry_pop};
        end
    end

    wire [18:0] entry_head  = entry_memory[entry_read_pointer];
    wire        entry_there = entry_fill != 5'd0;

    // ------------------------------------------------------------------------
    // Decoded codeword records
    // ------------------------------------------------------------------------

    // One record for each full region, so two places are enough
    reg [5:0] done_memory [0:1];
    reg       done_write_pointer;
    reg       done_read_pointer;
    reg [1:0] done_fill;

    wire done_pop;

    always @(posedge clk) begin
        if (decode_done)
            done_memory[done_write_pointer] <= {decode_backlog, decode_converged, decode_iterations, decode_region};
    end

    always @(posedge clk) begin
        if (reset) begin
            done_write_pointer <= 1'b0;
            done_read_pointer  <= 1'b0;
            done_fill          <= 2'd0;
        end else begin
            done_write_pointer <= done_write_pointer ^ decode_done;
            done_read_pointer  <= done_read_pointer ^ done_pop;
            done_fill          <= done_fill + {1'b0, decode_done} - {1'b0, done_pop};
        end
    end

    wire [5:0] done_head = done_memory[done_read_pointer];

    // ------------------------------------------------------------------------
    // Output buffer reads
    // ------------------------------------------------------------------------

    // Buffer word 2j holds the even elements of output words 2j and 2j + 1,
    // buffer word 2j + 1 their odd elements. Reads run ahead of the MAC
    // without a queue. A word that finds the output register still full is
    // read again, from the first buffer word of its pair.
    reg  [6:0]   read_word;
    reg  [7:0]   read_address;
    reg  [6:0]   send_word;
    wire [127:0] buffer_read_data;
    wire         replay;

    wire read_request = (engine_state == ENGINE_WORDS) & (read_word != REGION_WORDS);

    // Decoder writes take the macro, the packer reads in the other cycles
    wire read_grant = read_request & ~out_write_enable;

    brx_sram_256x128 u_buffer (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (out_write_enable | read_request),
        .write      (out_write_enable),
        .address    (out_write_enable ? out_write_address : read_address),
        .write_data (out_write_data),
        .read_data  (buffer_read_data)
    );

    wire [6:0] replay_word    = {send_word[6:1], 1'b0};
    wire [7:0] replay_address = {1'b0, replay_word} + (current_region ? {1'b0, REGION_WORDS} : 8'd0);

    always @(posedge clk) begin
        if (done_pop) begin
            read_word    <= 7'd0;
            read_address <= done_head[0] ? {1'b0, REGION_WORDS} : 8'd0;
        end else if (replay) begin
            read_word    <= replay_word;
            read_address <= replay_address;
        end else if (read_grant) begin
            read_word    <= read_word + 7'd1;
            read_address <= read_address + 8'd1;
        end
    end

    reg         fetch_valid;
    reg  [6:0]  fetch_word;
    reg         return_valid;
    reg  [6:0]  return_word;
    reg [127:0] return_data;

    always @(posedge clk) begin
        if (reset) begin
            fetch_valid  <= 1'b0;
            return_valid <= 1'b0;
        end else begin
            fetch_valid  <= read_grant & ~replay;
            return_valid <= fetch_valid & ~replay;
        end
    end

    always @(posedge clk) begin
        fetch_word  <= read_word;
        return_word <= fetch_word;
        return_data <= buffer_read_data;
    end

    // ------------------------------------------------------------------------
    // Element de-interleave
    // ------------------------------------------------------------------------

    reg [127:0] half_even;
    reg [63:0]  half_odd_upper;
    reg         upper_valid;
    reg [5:0]   upper_pair;

    wire even_return = return_valid & ~return_word[0];
    wire odd_return  = return_valid & return_word[0];

    always @(posedge clk) begin
        if (even_return)
            half_even <= return_data;
        half_odd_upper <= return_data[127:64];
        upper_pair     <= return_word[6:1];
    end

    always @(posedge clk) begin
        if (reset)
            upper_valid <= 1'b0;
        else
            upper_valid <= odd_return & ~replay;
    end

    // The lower word of a pair is ready as its odd half returns, the upper
    // word one cycle later.
    reg [127:0] word_lower;
    reg [127:0] word_upper;
    integer     j;

    always @* begin
        for (j = 0; j < 64; j = j + 1) begin
            word_lower[2 * j]     = half_even[j];
            word_lower[2 * j + 1] = return_data[j];
            word_upper[2 * j]     = half_even[64 + j];
            word_upper[2 * j + 1] = half_odd_upper[j];
        end
    end

    wire       offer_valid = odd_return | upper_valid;
    wire [6:0] offer_word  = upper_valid ? {upper_pair, 1'b1} : {return_word[6:1], 1'b0};
    wire       offer_due   = offer_valid & (offer_word == send_word);

    // ------------------------------------------------------------------------
    // MAC output register
    // ------------------------------------------------------------------------

    // The engine sends into the output register, or into the skid register
    // when the output register is held. It sees only whether the skid register
    // is full, so mac_ready stays within the few flops near the port. A beat
    // taken at an edge is replaced at that same edge, from the skid register
    // if it holds one.
    reg         skid_valid;
    reg         skid_last;
    reg  [15:0] skid_status;

    wire word_due    = (engine_state == ENGINE_WORDS) & offer_due;
    wire beat_due    = engine_state == ENGINE_BEATS;
    wire word_final  = send_word == REGION_WORDS - 7'd1;
    wire word_send   = word_due & ~skid_valid;
    wire beat_send   = beat_due & ~skid_valid;
    wire send        = word_send | beat_send;

    assign replay = word_due & skid_valid;

    wire [15:0] beat_status = {current_index, current_second, current_kind == KIND_MISSING,
                               current_kind == KIND_DROPPED, 5'd0};
    wire [15:0] word_status = {current_index, current_second, 2'b00, current_backlog, current_converged,
                               current_iterations};

    wire         send_last   = beat_due | (word_due & word_final);
    wire [15:0]  send_status = beat_due ? beat_status : ((word_due & word_final) ? word_status : 16'd0);
    wire [127:0] send_data   = beat_due ? 128'd0 : (upper_valid ? word_upper : word_lower);

    // Output and skid registers. mac_valid drives only its port, and a copy
    // of it serves the logic here. mac_data is not defined without
    // mac_valid, so it loads with the others, and the skid register loads
    // while it is empty and the output register is held. No gate enable then
    // waits for the engine.
    reg  output_valid;
    wire output_take   = ~output_valid | mac_ready;
    wire output_enable = output_take | reset;
    wire skid_enable   = ~output_take & ~skid_valid;

    // The controls load through enables. mac_ready reaches the data gates
    // within the cycle, so each gate holds only a 16-bit slice, and the clock
    // tree reaches it close to its flops rather than near the root.
    always @(posedge clk) begin
        if (reset) begin
            output_valid <= 1'b0;
            mac_valid    <= 1'b0;
            mac_last     <= 1'b0;
            mac_status   <= 16'd0;
        end else if (output_enable) begin
            output_valid <= skid_valid | send;
            mac_valid    <= skid_valid | send;
            mac_last     <= skid_valid ? skid_last : send_last;
            mac_status   <= skid_valid ? skid_status : send_status;
        end
    end

    always @(posedge clk) begin
        if (skid_enable) begin
            skid_last   <= send_last;
            skid_status <= send_status;
        end
    end

    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice
            wire        output_clk;
            wire        skid_clk;
            reg  [15:0] output_data;
            reg  [15:0] held_data;

            brx_clock_gate u_gate_output (
                .clk       (clk),
                .enable    (output_enable),
                .scan_en   (scan_en),
                .gated_clk (output_clk)
            );

            brx_clock_gate u_gate_skid (
                .clk       (clk),
                .enable    (skid_enable),
                .scan_en   (scan_en),
                .gated_clk (skid_clk)
            );

            always @(posedge output_clk)
                output_data <= skid_valid ? held_data : send_data[16 * slice +: 16];

            always @(posedge skid_clk)
                held_data <= send_data[16 * slice +: 16];

            assign mac_data[16 * slice +: 16] = output_data;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset || output_take)
            skid_valid <= 1'b0;
        else if (send)
            skid_valid <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Status events
    // ------------------------------------------------------------------------

    reg ready_port;
    reg offered_last;
    reg offered_converged;
    reg offered_dropped;
    reg offered_missing;
    reg offered_second;
    reg offered_backlog;

    always @(posedge clk) begin
        ready_port        <= mac_ready;
        offered_last      <= output_valid & mac_last;
        offered_converged <= mac_status[3];
        offered_dropped   <= mac_status[5];
        offered_missing   <= mac_status[6];
        offered_second    <= mac_status[7];
        offered_backlog   <= mac_status[4];
    end

    wire status_sent    = ready_port & offered_last;
    wire decoded_sent   = status_sent & ~offered_dropped & ~offered_missing;

    always @(posedge clk) begin
        if (reset) begin
            event_decoded <= 1'b0;
            event_failed  <= 1'b0;
            event_dropped <= 1'b0;
            event_missing <= 1'b0;
            event_second  <= 1'b0;
            event_backlog <= 1'b0;
        end else begin
            event_decoded <= decoded_sent;
            event_failed  <= decoded_sent & ~offered_converged;
            event_dropped <= status_sent & offered_dropped;
            event_missing <= status_sent & offered_missing;
            event_second  <= decoded_sent & offered_second;
            event_backlog <= decoded_sent & offered_backlog;
        end
    end

    // ------------------------------------------------------------------------
    // Codeword engine
    // ------------------------------------------------------------------------

    assign entry_pop = (engine_state == ENGINE_IDLE) & entry_there;
    assign done_pop  = (engine_state == ENGINE_WAIT) & (done_fill != 2'd0);

    always @(posedge clk) begin
        if (reset) begin
            engine_state   <= ENGINE_IDLE;
            region_release <= 1'b0;
        end else begin
            region_release <= 1'b0;

            case (engine_state)
                ENGINE_IDLE:
                    if (entry_there) begin
                        if (entry_head[1:0] == KIND_DECODED)
                            engine_state <= ENGINE_WAIT;
                        else if (entry_head[9:2] != 8'd0)
                            engine_state <= ENGINE_BEATS;
                    end
                ENGINE_BEATS:
                    if (beat_send & (current_remaining == 8'd1))
                        engine_state <= ENGINE_IDLE;
                ENGINE_WAIT:
                    if (done_pop)
                        engine_state <= ENGINE_WORDS;
                ENGINE_WORDS:
                    if (word_send & word_final) begin
                        engine_state   <= ENGINE_IDLE;
                        region_release <= 1'b1;
                    end
                default:
                    engine_state <= ENGINE_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (entry_pop) begin
            current_kind      <= entry_head[1:0];
            current_remaining <= entry_head[9:2];
            current_index     <= entry_head[17:10];
            current_second    <= entry_head[18];
        end else if (beat_send) begin
            current_remaining <= current_remaining - 8'd1;
            current_index     <= current_index + 8'd1;
        end

        if (done_pop) begin
            current_region     <= done_head[0];
            current_iterations <= done_head[3:1];
            current_converged  <= done_head[4];
            current_backlog    <= done_head[5];
            send_word          <= 7'd0;
        end else if (word_send) begin
            send_word <= send_word + 7'd1;
        end

        if (word_send & word_final)
            release_region <= current_region;
    end

endmodule

`default_nettype wire

// ----------------------------------------------------------------------------
// brx_output_packer.v  Output buffer, codeword order and MAC stream
// ----------------------------------------------------------------------------

`default_nettype none

module brx_output_packer (
    input  wire         clk,
    input  wire         reset,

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

    output reg  [127:0] mac_data,
    output reg          mac_valid,
    output reg          mac_last,
    output reg  [15:0]  mac_status,
    input  wire         mac_ready,

    output reg          event_decoded,
    output reg          event_failed,
    output reg          event_dropped,
    output reg          event_missing,
    output reg          event_second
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
    reg [6:0] read_half;

    wire read_odd   = read_half[0];
    wire read_final = read_half == REGION_WORDS - 7'd1;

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
    // Output queue
    // ------------------------------------------------------------------------

    reg [127:0] queue_data   [0:3];
    reg         queue_last   [0:3];
    reg [15:0]  queue_status [0:3];
    reg [1:0]   queue_read_pointer;
    reg [1:0]   queue_write_pointer;
    reg [2:0]   queue_fill;
    reg         head_used;
    reg [2:0]   queue_reserved;

    // queue_fill still counts the entry moved into the output register at
    // the last edge (head_used). The free count below is conservative.
    wire [2:0] queue_free = 3'd4 - queue_fill - queue_reserved;

    reg         push_beat;
    reg         push_pair;
    reg [15:0]  beat_status;
    reg [127:0] pair_even;
    reg [127:0] pair_odd;
    reg         pair_last;
    reg [15:0]  pair_status;

    wire [1:0] write_next = queue_write_pointer + 2'd1;

    always @(posedge clk) begin
        if (push_beat) begin
            queue_data[queue_write_pointer]   <= 128'd0;
            queue_last[queue_write_pointer]   <= 1'b1;
            queue_status[queue_write_pointer] <= beat_status;
        end
        if (push_pair) begin
            queue_data[queue_write_pointer]   <= pair_even;
            queue_last[queue_write_pointer]   <= 1'b0;
            queue_status[queue_write_pointer] <= 16'd0;
            queue_data[write_next]            <= pair_odd;
            queue_last[write_next]            <= pair_last;
            queue_status[write_next]          <= pair_status;
        end
    end

    wire [2:0] queue_pushed = push_pair ? 3'd2 : {2'd0, push_beat};

    always @(posedge clk) begin
        if (reset) begin
            queue_read_pointer  <= 2'd0;
            queue_write_pointer <= 2'd0;
            queue_fill          <= 3'd0;
        end else begin
            queue_read_pointer  <= queue_read_pointer + {1'b0, head_used};
            queue_write_pointer <= queue_write_pointer + queue_pushed[1:0];
            queue_fill          <= queue_fill - {2'd0, head_used} + queue_pushed;
        end
    end

    // ------------------------------------------------------------------------
    // MAC output register
    // ------------------------------------------------------------------------

    wire [1:0] head_index     = queue_read_pointer + {1'b0, head_used};
    wire       head_available = queue_fill > {2'd0, head_used};

    // mac_ready selects the output register's next value directly, because a
    // beat taken at an edge must be replaced at that same edge. Everything
    // behind the output register follows the registered copy (head_used).
    wire output_take = ~mac_valid | mac_ready;

    always @(posedge clk) begin
        if (reset) begin
            mac_valid  <= 1'b0;
            mac_last   <= 1'b0;
            mac_status <= 16'd0;
            head_used  <= 1'b0;
        end else begin
            head_used <= output_take & head_available;
            if (output_take)
                mac_valid <= head_available;
            if (output_take & head_available) begin
                mac_last   <= queue_last[head_index];
                mac_status <= queue_status[head_index];
            end
        end
    end

    always @(posedge clk) begin
        if (output_take & head_available)
            mac_data <= queue_data[head_index];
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

    always @(posedge clk) begin
        ready_port        <= mac_ready;
        offered_last      <= mac_valid & mac_last;
        offered_converged <= mac_status[3];
        offered_dropped   <= mac_status[5];
        offered_missing   <= mac_status[6];
        offered_second    <= mac_status[7];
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
        end else begin
            event_decoded <= decoded_sent;
            event_failed  <= decoded_sent & ~offered_converged;
            event_dropped <= status_sent & offered_dropped;
            event_missing <= status_sent & offered_missing;
            event_second  <= decoded_sent & offered_second;
        end
    end

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------

    reg  [7:0]   read_address;
    reg          read_pending;
    wire [127:0] buffer_read_data;

    // Decoder writes take the macro, the packer reads in the other cycles
    wire read_grant = read_pending & ~out_write_enable;

    brx_sram_256x128 u_buffer (
        .clk        (clk),
        .enable     (out_write_enable | read_pending),
        .write      (out_write_enable),
        .address    (out_write_enable ? out_write_address : read_address),
        .write_data (out_write_data),
        .read_data  (buffer_read_data)
    );

    reg         fetch_valid;
    reg         fetch_odd;
    reg         fetch_final;
    reg         return_valid;
    reg         return_odd;
    reg         return_final;
    reg [127:0] return_data;

    always @(posedge clk) begin
        if (reset) begin
            fetch_valid  <= 1'b0;
            return_valid <= 1'b0;
        end else begin
            fetch_valid  <= read_grant;
            return_valid <= fetch_valid;
        end
    end

    always @(posedge clk) begin
        if (read_grant) begin
            fetch_odd   <= read_odd;
            fetch_final <= read_final;
        end
        if (fetch_valid) begin
            return_odd   <= fetch_odd;
            return_final <= fetch_final;
            return_data  <= buffer_read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Element de-interleave
    // ------------------------------------------------------------------------

    reg [127:0] half_even;

    always @(posedge clk) begin
        if (return_valid & ~return_odd)
            half_even <= return_data;
    end

    integer j;

    always @* begin
        for (j = 0; j < 64; j = j + 1) begin
            pair_even[2 * j]     = half_even[j];
            pair_even[2 * j + 1] = return_data[j];
            pair_odd[2 * j]      = half_even[64 + j];
            pair_odd[2 * j + 1]  = return_data[64 + j];
        end
    end

    // ------------------------------------------------------------------------
    // Codeword engine
    // ------------------------------------------------------------------------

    wire column_start = (engine_state == ENGINE_WORDS) & ~read_pending & (read_half != REGION_WORDS) &
                        (queue_free >= 3'd2);

    wire beat_send = (engine_state == ENGINE_BEATS) & (queue_free != 3'd0);

    assign entry_pop = (engine_state == ENGINE_IDLE) & entry_there;
    assign done_pop  = (engine_state == ENGINE_WAIT) & (done_fill != 2'd0);

    always @* begin
        push_beat   = beat_send;
        beat_status = {current_index, current_second, current_kind == KIND_MISSING,
                       current_kind == KIND_DROPPED, 5'd0};
        push_pair   = return_valid & return_odd;
        pair_last   = return_final;
        pair_status = return_final ? {current_index, current_second, 2'b00, current_backlog,
                                      current_converged, current_iterations} : 16'd0;
    end

    always @(posedge clk) begin
        if (reset) begin
            engine_state   <= ENGINE_IDLE;
            read_pending   <= 1'b0;
            queue_reserved <= 3'd0;
            region_release <= 1'b0;
        end else begin
            region_release <= 1'b0;
            queue_reserved <= queue_reserved + (column_start ? 3'd2 : 3'd0) - (push_pair ? 3'd2 : 3'd0);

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
                    if (push_pair & return_final) begin
                        engine_state   <= ENGINE_IDLE;
                        region_release <= 1'b1;
                    end
                default:
                    engine_state <= ENGINE_IDLE;
            endcase

            if (column_start)
                read_pending <= 1'b1;
            else if (read_grant & read_odd)
                read_pending <= 1'b0;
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
            read_half          <= 7'd0;
            read_address       <= done_head[0] ? {1'b0, REGION_WORDS} : 8'd0;
        end else if (read_grant) begin
            read_half    <= read_half + 7'd1;
            read_address <= read_address + 8'd1;
        end

        if (push_pair & return_final)
            release_region <= current_region;
    end

endmodule

`default_nettype wire

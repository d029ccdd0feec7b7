// ----------------------------------------------------------------------------
// brx_burst_queue.v  Burst item queue from aligner to loader
// ----------------------------------------------------------------------------

`default_nettype none

module brx_burst_queue (
    input  wire         clk,
    input  wire         reset,
    input  wire         position_step,

    // Aligner side
    input  wire         in_valid,
    input  wire         in_missing,
    input  wire [7:0]   in_count,
    input  wire [23:0]  in_position,
    input  wire [7:0]   in_word,
    input  wire [6:0]   in_offset,
    input  wire         in_second,
    input  wire [2:0]   in_limit,
    input  wire         in_early_termination,
    input  wire [2:0]   in_age,
    output wire         in_ready,

    // Loader side
    output reg          out_valid,
    output wire         out_missing,
    output wire [7:0]   out_count,
    output wire [23:0]  out_position,
    output wire [7:0]   out_word,
    output wire [6:0]   out_offset,
    output wire         out_second,
    output wire [2:0]   out_limit,
    output wire         out_early_termination,
    output reg  [2:0]   out_age,
    input  wire         out_ready
);

    localparam ITEM_BITS = 53;

    wire [ITEM_BITS-1:0] in_item = {in_missing, in_count, in_position, in_word, in_offset,
                                    in_second, in_limit, in_early_termination};

    // The head item feeds the loader from its own flops. Eight more wait in a
    // ring behind it, so nine bursts can end while the loader is held.
    reg  [ITEM_BITS-1:0] head_item;
    reg  [ITEM_BITS-1:0] ring_item [0:7];
    reg  [2:0]           ring_read;
    reg  [2:0]           ring_write;
    reg  [3:0]           ring_count;
    reg                  ring_full;

    wire ring_empty = ring_count == 4'd0;
    wire push       = in_valid & ~ring_full;
    wire pop        = out_valid & out_ready;
    wire bypass     = push & ring_empty & (pop | ~out_valid);
    wire ring_push  = push & ~bypass;
    wire ring_pop   = pop & ~ring_empty;

    wire [3:0] ring_count_next = ring_count + {3'd0, ring_push} - {3'd0, ring_pop};

    assign in_ready = ~ring_full;

    always @(posedge clk) begin
        if (reset) begin
            out_valid  <= 1'b0;
            ring_read  <= 3'd0;
            ring_write <= 3'd0;
            ring_count <= 4'd0;
            ring_full  <= 1'b0;
        end else begin
            out_valid  <= ~ring_empty | push | (out_valid & ~pop);
            ring_read  <= ring_read + {2'd0, ring_pop};
            ring_write <= ring_write + {2'd0, ring_push};
            ring_count <= ring_count_next;
            ring_full  <= ring_count_next[3];
        end
    end

    always @(posedge clk) begin
        if (ring_pop)
            head_item <= ring_item[ring_read];
        else if (bypass)
            head_item <= in_item;
        if (ring_push)
            ring_item[ring_write] <= in_item;
    end

    assign {out_missing, out_count, out_position, out_word, out_offset,
            out_second, out_limit, out_early_termination} = head_item;

    // Item ages, counted on in the queue
    reg  [2:0] ring_age [0:7];
    integer    age_index;

    function [2:0] age_next;
        input [2:0] age;
        begin
            age_next = age + {2'd0, position_step & (age != 3'd7)};
        end
    endfunction

    always @(posedge clk) begin
        if (reset) begin
            out_age <= 3'd0;
            for (age_index = 0; age_index < 8; age_index = age_index + 1)
                ring_age[age_index] <= 3'd0;
        end else begin
            if (ring_pop)
                out_age <= age_next(ring_age[ring_read]);
            else if (bypass)
                out_age <= age_next(in_age);
            else
                out_age <= age_next(out_age);

            for (age_index = 0; age_index < 8; age_index = age_index + 1) begin
                if (ring_push && ring_write == age_index[2:0])
                    ring_age[age_index] <= age_next(in_age);
                else
                    ring_age[age_index] <= age_next(ring_age[age_index]);
            end
        end
    end

endmodule

`default_nettype wire

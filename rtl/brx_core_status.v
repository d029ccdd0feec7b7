// ----------------------------------------------------------------------------
// brx_core_status.v  Core counters, event counts and command receiver
// ----------------------------------------------------------------------------

`default_nettype none

module brx_core_status (
    input  wire        clk,
    input  wire        reset,

    input  wire        event_decoded,
    input  wire        event_failed,
    input  wire        event_dropped,
    input  wire        event_missing,
    input  wire        event_second,
    input  wire        event_backlog,
    input  wire        event_overrun,

    input  wire [31:0] iteration_cycles_max,
    input  wire [31:0] codeword_cycles_sum,
    input  wire [31:0] codeword_count,
    input  wire [2:0]  slots_busy,
    input  wire        aligner_busy,

    input  wire        command_toggle,
    input  wire        axi_in_reset,
    output reg         clear_counters,
    output reg         acknowledge_toggle,

    output reg  [1:0]  decoded_events,
    output reg  [1:0]  failed_events,
    output reg  [1:0]  dropped_events,
    output reg  [1:0]  missing_events,
    output reg  [1:0]  backlog_events,
    output reg         overrun_events,

    output reg  [31:0] decoded_count,
    output reg  [31:0] failed_count,
    output reg  [31:0] dropped_count,
    output reg  [31:0] missing_count,
    output reg  [31:0] second_count,
    output reg  [31:0] backlog_count,
    output reg  [31:0] perf_iteration_cycles,
    output reg  [31:0] perf_codeword_cycles,
    output reg  [31:0] perf_codeword_count,
    output reg  [2:0]  slots_loaded,
    output reg         burst_in_progress
);

    // ------------------------------------------------------------------------
    // Command receiver
    // ------------------------------------------------------------------------

    reg command_seen;

    wire command_new = (command_toggle != command_seen) & ~axi_in_reset;

    // The acknowledge toggles in the cycle the clear takes effect, to avoid
    // an OKAY response ahead of the cleared counters.
    always @(posedge clk) begin
        command_seen <= command_toggle;
        if (reset) begin
            clear_counters     <= 1'b0;
            acknowledge_toggle <= 1'b0;
        end else begin
            clear_counters     <= command_new;
            acknowledge_toggle <= acknowledge_toggle ^ clear_counters;
        end
    end

    // ------------------------------------------------------------------------
    // Event counts
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            decoded_events <= 2'd0;
            failed_events  <= 2'd0;
            dropped_events <= 2'd0;
            missing_events <= 2'd0;
            backlog_events <= 2'd0;
        end else begin
            decoded_events <= decoded_events + {1'b0, event_decoded};
            failed_events  <= failed_events + {1'b0, event_failed};
            dropped_events <= dropped_events + {1'b0, event_dropped};
            missing_events <= missing_events + {1'b0, event_missing};
            backlog_events <= backlog_events + {1'b0, event_backlog};
        end
    end

    // Overrun events are at least six cycles apart, so one bit carries them
    always @(posedge clk) begin
        if (reset)
            overrun_events <= 1'b0;
        else
            overrun_events <= overrun_events ^ event_overrun;
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // A beat in the clear cycle is counted after the clear
    wire [31:0] decoded_base = clear_counters ? 32'd0 : decoded_count;
    wire [31:0] failed_base  = clear_counters ? 32'd0 : failed_count;
    wire [31:0] dropped_base = clear_counters ? 32'd0 : dropped_count;
    wire [31:0] missing_base = clear_counters ? 32'd0 : missing_count;
    wire [31:0] second_base  = clear_counters ? 32'd0 : second_count;
    wire [31:0] backlog_base = clear_counters ? 32'd0 : backlog_count;

    always @(posedge clk) begin
        if (reset) begin
            decoded_count <= 32'd0;
            failed_count  <= 32'd0;
            dropped_count <= 32'd0;
            missing_count <= 32'd0;
            second_count  <= 32'd0;
            backlog_count <= 32'd0;
        end else begin
            decoded_count <= decoded_base + {31'd0, event_decoded};
            failed_count  <= failed_base + {31'd0, event_failed};
            dropped_count <= dropped_base + {31'd0, event_dropped};
            missing_count <= missing_base + {31'd0, event_missing};
            second_count  <= second_base + {31'd0, event_second};
            backlog_count <= backlog_base + {31'd0, event_backlog};
        end
    end

    // ------------------------------------------------------------------------
    // Status copies
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            perf_iteration_cycles <= 32'd0;
            perf_codeword_cycles  <= 32'd0;
            perf_codeword_count   <= 32'd0;
            slots_loaded          <= 3'd0;
            burst_in_progress     <= 1'b0;
        end else begin
            perf_iteration_cycles <= iteration_cycles_max;
            perf_codeword_cycles  <= codeword_cycles_sum;
            perf_codeword_count   <= codeword_count;
            slots_loaded          <= slots_busy;
            burst_in_progress     <= aligner_busy;
        end
    end

endmodule

`default_nettype wire

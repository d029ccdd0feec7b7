// ----------------------------------------------------------------------------
// brx_registers.v  Register map, status shadows and interrupt
// ----------------------------------------------------------------------------

`default_nettype none

module brx_registers (
    input  wire        clk,
    input  wire        reset,

    input  wire        write_request,
    input  wire [9:0]  write_address,
    input  wire [31:0] write_data,
    output reg         write_response,
    output reg         write_error,
    input  wire [9:0]  read_address,
    output reg  [31:0] read_data,
    output reg         read_error,

    input  wire        core_in_reset,
    input  wire [1:0]  decoded_events,
    input  wire [1:0]  failed_events,
    input  wire [1:0]  dropped_events,
    input  wire [1:0]  missing_events,
    input  wire [1:0]  backlog_events,
    input  wire        overrun_events,
    input  wire [31:0] decoded_count,
    input  wire [31:0] failed_count,
    input  wire [31:0] dropped_count,
    input  wire [31:0] missing_count,
    input  wire [31:0] second_count,
    input  wire [31:0] backlog_count,
    input  wire [31:0] perf_iteration_cycles,
    input  wire [31:0] perf_codeword_cycles,
    input  wire [31:0] perf_codeword_count,
    input  wire [2:0]  slots_loaded,
    input  wire        burst_in_progress,
    input  wire        acknowledge_toggle,
    output reg         command_toggle,

    output reg         enable,
    output reg         early_termination,
    output reg  [2:0]  iteration_limit,
    output reg  [63:0] delimiter,
    output reg  [15:0] window_delay,
    output reg  [8:0]  window_length,
    output reg  [6:0]  score_threshold,
    output reg  [11:0] syndrome_threshold,
    output reg         irq
);

    // ------------------------------------------------------------------------
    // Word addresses
    // ------------------------------------------------------------------------

    localparam [9:0] ADDRESS_ID               = 10'h000;
    localparam [9:0] ADDRESS_CTRL             = 10'h001;
    localparam [9:0] ADDRESS_DELIMITER_LO     = 10'h002;
    localparam [9:0] ADDRESS_DELIMITER_HI     = 10'h003;
    localparam [9:0] ADDRESS_WINDOW           = 10'h004;
    localparam [9:0] ADDRESS_THRESHOLD        = 10'h005;
    localparam [9:0] ADDRESS_STATUS           = 10'h006;
    localparam [9:0] ADDRESS_IRQ_STATUS       = 10'h007;
    localparam [9:0] ADDRESS_IRQ_ENABLE       = 10'h008;
    localparam [9:0] ADDRESS_COMMAND          = 10'h009;
    localparam [9:0] ADDRESS_DECODED_COUNT    = 10'h00C;
    localparam [9:0] ADDRESS_FAILED_COUNT     = 10'h00D;
    localparam [9:0] ADDRESS_DROPPED_COUNT    = 10'h00E;
    localparam [9:0] ADDRESS_MISSING_COUNT    = 10'h00F;
    localparam [9:0] ADDRESS_SECOND_COUNT     = 10'h010;
    localparam [9:0] ADDRESS_ITERATION_CYCLES = 10'h011;
    localparam [9:0] ADDRESS_CODEWORD_CYCLES  = 10'h012;
    localparam [9:0] ADDRESS_CODEWORD_COUNT   = 10'h013;
    localparam [9:0] ADDRESS_BACKLOG_COUNT    = 10'h014;

    localparam [31:0] BLOCK_ID = 32'h4252_5803;

    // ------------------------------------------------------------------------
    // Status shadows
    // ------------------------------------------------------------------------

    reg [31:0] shadow_decoded;
    reg [31:0] shadow_failed;
    reg [31:0] shadow_dropped;
    reg [31:0] shadow_missing;
    reg [31:0] shadow_second;
    reg [31:0] shadow_iteration_cycles;
    reg [31:0] shadow_codeword_cycles;
    reg [31:0] shadow_codeword_count;
    reg [31:0] shadow_backlog;
    reg [2:0]  shadow_slots;
    reg        shadow_busy;

    always @(posedge clk) begin
        if (reset | core_in_reset) begin
            shadow_decoded          <= 32'd0;
            shadow_failed           <= 32'd0;
            shadow_dropped          <= 32'd0;
            shadow_missing          <= 32'd0;
            shadow_second           <= 32'd0;
            shadow_iteration_cycles <= 32'd0;
            shadow_codeword_cycles  <= 32'd0;
            shadow_codeword_count   <= 32'd0;
            shadow_backlog          <= 32'd0;
            shadow_slots            <= 3'd0;
            shadow_busy             <= 1'b0;
        end else begin
            shadow_decoded          <= decoded_count;
            shadow_failed           <= failed_count;
            shadow_dropped          <= dropped_count;
            shadow_missing          <= missing_count;
            shadow_second           <= second_count;
            shadow_iteration_cycles <= perf_iteration_cycles;
            shadow_codeword_cycles  <= perf_codeword_cycles;
            shadow_codeword_count   <= perf_codeword_count;
            shadow_backlog          <= backlog_count;
            shadow_slots            <= slots_loaded;
            shadow_busy             <= burst_in_progress;
        end
    end

    // ------------------------------------------------------------------------
    // Event receivers
    // ------------------------------------------------------------------------

    reg [1:0] decoded_seen;
    reg [1:0] failed_seen;
    reg [1:0] dropped_seen;
    reg [1:0] missing_seen;
    reg [1:0] backlog_seen;
    reg       overrun_seen;

    // The seen counts follow the core every cycle, in either reset too. A
    // reset thus realigns them without raising an event.
    always @(posedge clk) begin
        decoded_seen <= decoded_events;
        failed_seen  <= failed_events;
        dropped_seen <= dropped_events;
        missing_seen <= missing_events;
        backlog_seen <= backlog_events;
        overrun_seen <= overrun_events;
    end

    wire       events_open = ~reset & ~core_in_reset;
    wire [5:0] irq_events;

    assign irq_events[0] = events_open & (decoded_events != decoded_seen);
    assign irq_events[1] = events_open & (failed_events != failed_seen);
    assign irq_events[2] = events_open & (dropped_events != dropped_seen);
    assign irq_events[3] = events_open & (missing_events != missing_seen);
    assign irq_events[4] = events_open & (backlog_events != backlog_seen);
    assign irq_events[5] = events_open & (overrun_events != overrun_seen);

    // ------------------------------------------------------------------------
    // Write decode
    // ------------------------------------------------------------------------

    wire [2:0] new_limit  = write_data[6:4];
    wire [8:0] new_length = write_data[24:16];
    wire [6:0] new_score  = write_data[6:0];

    reg write_known;
    reg write_refused;

    always @* begin
        write_known   = 1'b1;
        write_refused = 1'b0;
        case (write_address)
            ADDRESS_CTRL:
                write_refused = (new_limit == 3'd0) | (new_limit == 3'd7);
            ADDRESS_DELIMITER_LO,
            ADDRESS_DELIMITER_HI,
            ADDRESS_IRQ_STATUS,
            ADDRESS_IRQ_ENABLE,
            ADDRESS_COMMAND:
                write_refused = 1'b0;
            ADDRESS_WINDOW:
                write_refused = (new_length == 9'd0) | (new_length > 9'd384);
            ADDRESS_THRESHOLD:
                write_refused = new_score > 7'd64;
            default:
                write_known = 1'b0;
        endcase
    end

    wire write_accepted = write_request & write_known & ~write_refused;
    wire command_write  = write_request & (write_address == ADDRESS_COMMAND);

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    reg [5:0] irq_status;
    reg [5:0] irq_enable;

    always @(posedge clk) begin
        if (reset) begin
            enable             <= 1'b0;
            early_termination  <= 1'b1;
            iteration_limit    <= 3'd6;
            delimiter          <= 64'h5AE3_C1D6_B2C5_0FA1;
            window_delay       <= 16'd0;
            window_length      <= 9'd384;
            score_threshold    <= 7'd56;
            syndrome_threshold <= 12'd900;
            irq_enable         <= 6'd0;
        end else if (write_accepted) begin
            case (write_address)
                ADDRESS_CTRL: begin
                    enable            <= write_data[0];
                    early_termination <= write_data[1];
                    iteration_limit   <= new_limit;
                end
                ADDRESS_DELIMITER_LO:
                    delimiter[31:0] <= write_data;
                ADDRESS_DELIMITER_HI:
                    delimiter[63:32] <= write_data;
                ADDRESS_WINDOW: begin
                    window_delay  <= write_data[15:0];
                    window_length <= new_length;
                end
                ADDRESS_THRESHOLD: begin
                    score_threshold    <= new_score;
                    syndrome_threshold <= write_data[27:16];
                end
                ADDRESS_IRQ_ENABLE:
                    irq_enable <= write_data[5:0];
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------

    // An event in the cycle of a clearing write keeps its bit set
    wire [5:0] irq_clear = (write_accepted & (write_address == ADDRESS_IRQ_STATUS)) ? write_data[5:0] : 6'd0;

    always @(posedge clk) begin
        if (reset) begin
            irq_status <= 6'd0;
            irq        <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            irq        <= |(irq_status & irq_enable);
        end
    end

    // ------------------------------------------------------------------------
    // Command
    // ------------------------------------------------------------------------

    reg command_pending;
    reg acknowledge_seen;

    wire acknowledged = acknowledge_toggle != acknowledge_seen;

    always @(posedge clk) begin
        acknowledge_seen <= acknowledge_toggle;
        if (reset) begin
            command_toggle  <= 1'b0;
            command_pending <= 1'b0;
        end else if (command_pending) begin
            if (core_in_reset | acknowledged)
                command_pending <= 1'b0;
        end else if (command_write & ~core_in_reset & write_data[0]) begin
            command_toggle  <= ~command_toggle;
            command_pending <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Write response
    // ------------------------------------------------------------------------

    wire command_waits = command_write & ~core_in_reset & write_data[0];

    always @(posedge clk) begin
        if (reset) begin
            write_response <= 1'b0;
            write_error    <= 1'b0;
        end else if (command_pending) begin
            write_response <= core_in_reset | acknowledged;
            write_error    <= core_in_reset;
        end else if (command_write) begin
            write_response <= ~command_waits;
            write_error    <= core_in_reset;
        end else begin
            write_response <= write_request;
            write_error    <= ~write_known | write_refused;
        end
    end

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------

    always @* begin
        read_error = 1'b0;
        case (read_address)
            ADDRESS_ID:
                read_data = BLOCK_ID;
            ADDRESS_CTRL:
                read_data = {25'd0, iteration_limit, 2'd0, early_termination, enable};
            ADDRESS_DELIMITER_LO:
                read_data = delimiter[31:0];
            ADDRESS_DELIMITER_HI:
                read_data = delimiter[63:32];
            ADDRESS_WINDOW:
                read_data = {7'd0, window_length, window_delay};
            ADDRESS_THRESHOLD:
                read_data = {4'd0, syndrome_threshold, 9'd0, score_threshold};
            ADDRESS_STATUS:
                read_data = {26'd0, command_pending, shadow_slots, shadow_busy, core_in_reset};
            ADDRESS_IRQ_STATUS:
                read_data = {26'd0, irq_status};
            ADDRESS_IRQ_ENABLE:
                read_data = {26'd0, irq_enable};
            ADDRESS_COMMAND:
                read_data = 32'd0;
            ADDRESS_DECODED_COUNT:
                read_data = shadow_decoded;
            ADDRESS_FAILED_COUNT:
                read_data = shadow_failed;
            ADDRESS_DROPPED_COUNT:
                read_data = shadow_dropped;
            ADDRESS_MISSING_COUNT:
                read_data = shadow_missing;
            ADDRESS_SECOND_COUNT:
                read_data = shadow_second;
            ADDRESS_ITERATION_CYCLES:
                read_data = shadow_iteration_cycles;
            ADDRESS_CODEWORD_CYCLES:
                read_data = shadow_codeword_cycles;
            ADDRESS_CODEWORD_COUNT:
                read_data = shadow_codeword_count;
            ADDRESS_BACKLOG_COUNT:
                read_data = shadow_backlog;
            default: begin
                read_data  = 32'd0;
                read_error = 1'b1;
            end
        endcase
    end

endmodule

`default_nettype wire

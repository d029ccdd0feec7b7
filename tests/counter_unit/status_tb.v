// ----------------------------------------------------------------------------
// status_tb.v  Release 1.1 core counters and backlog interrupt bench
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module status_tb;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    reg     clk = 1'b0;
    reg     axi_clk = 1'b0;
    reg     rst_n = 1'b0;
    reg     axi_rst_n = 1'b0;
    integer tick = 0;

    // One process drives both clocks, so every axi_clk edge falls in the
    // time step of a clk rising edge.
    initial begin
        forever begin
            #355;
            tick    = tick + 1;
            clk     = tick[0];
            axi_clk = ((tick + 1) >> 1) & 1;
        end
    end

    wire core_reset;
    wire axi_reset;

    brx_reset_sync u_reset_core (
        .clk     (clk),
        .reset_n (rst_n),
        .reset   (core_reset)
    );

    brx_reset_sync u_reset_axi (
        .clk     (axi_clk),
        .reset_n (axi_rst_n),
        .reset   (axi_reset)
    );

    integer clk_edges = 0;

    always @(posedge clk)
        clk_edges = clk_edges + 1;

    // ------------------------------------------------------------------------
    // Beat lines
    // ------------------------------------------------------------------------

    // One line per counter, in the order of the counters below
    reg [5:0] beat = 6'd0;

    localparam [5:0] KIND_DECODED = 6'b000001;
    localparam [5:0] KIND_FAILED  = 6'b000011;
    localparam [5:0] KIND_DROPPED = 6'b000100;
    localparam [5:0] KIND_MISSING = 6'b001000;
    localparam [5:0] KIND_SECOND  = 6'b010001;
    localparam [5:0] KIND_BACKLOG = 6'b100001;
    localparam [5:0] ALL_LINES    = 6'b111111;
    localparam [5:0] BACKLOG_LINE = 6'b100000;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    wire        command_toggle;
    wire        clear_counters;
    wire        acknowledge_toggle;
    wire [1:0]  decoded_events;
    wire [1:0]  failed_events;
    wire [1:0]  dropped_events;
    wire [1:0]  missing_events;
    wire [1:0]  backlog_events;
    wire [31:0] decoded_count;
    wire [31:0] failed_count;
    wire [31:0] dropped_count;
    wire [31:0] missing_count;
    wire [31:0] second_count;
    wire [31:0] backlog_count;
    wire [31:0] perf_iteration_cycles;
    wire [31:0] perf_codeword_cycles;
    wire [31:0] perf_codeword_count;
    wire [2:0]  slots_loaded;
    wire        burst_in_progress;

    brx_core_status u_core_status (
        .clk                   (clk),
        .reset                 (core_reset),
        .event_decoded         (beat[0]),
        .event_failed          (beat[1]),
        .event_dropped         (beat[2]),
        .event_missing         (beat[3]),
        .event_second          (beat[4]),
        .event_backlog         (beat[5]),
        .iteration_cycles_max  (32'd0),
        .codeword_cycles_sum   (32'd0),
        .codeword_count        (32'd0),
        .slots_busy            (3'd0),
        .aligner_busy          (1'b0),
        .command_toggle        (command_toggle),
        .axi_in_reset          (axi_reset),
        .clear_counters        (clear_counters),
        .acknowledge_toggle    (acknowledge_toggle),
        .decoded_events        (decoded_events),
        .failed_events         (failed_events),
        .dropped_events        (dropped_events),
        .missing_events        (missing_events),
        .backlog_events        (backlog_events),
        .decoded_count         (decoded_count),
        .failed_count          (failed_count),
        .dropped_count         (dropped_count),
        .missing_count         (missing_count),
        .second_count          (second_count),
        .backlog_count         (backlog_count),
        .perf_iteration_cycles (perf_iteration_cycles),
        .perf_codeword_cycles  (perf_codeword_cycles),
        .perf_codeword_count   (perf_codeword_count),
        .slots_loaded          (slots_loaded),
        .burst_in_progress     (burst_in_progress)
    );

    reg  [11:0] s_axi_awaddr  = 12'd0;
    reg         s_axi_awvalid = 1'b0;
    reg  [31:0] s_axi_wdata   = 32'd0;
    reg         s_axi_wvalid  = 1'b0;
    reg         s_axi_bready  = 1'b0;
    reg  [11:0] s_axi_araddr  = 12'd0;
    reg         s_axi_arvalid = 1'b0;
    reg         s_axi_rready  = 1'b0;
    wire        s_axi_awready;
    wire        s_axi_wready;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_bvalid;
    wire        s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        s_axi_rvalid;

    wire        write_request;
    wire [9:0]  write_address;
    wire [31:0] write_data;
    wire        write_response;
    wire        write_error;
    wire [9:0]  read_address;
    wire [31:0] read_data;
    wire        read_error;
    wire        irq;

    brx_axi_slave u_axi_slave (
        .clk            (axi_clk),
        .reset          (axi_reset),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awprot   (3'd0),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (4'hF),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arprot   (3'd0),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .write_request  (write_request),
        .write_address  (write_address),
        .write_data     (write_data),
        .write_response (write_response),
        .write_error    (write_error),
        .read_address   (read_address),
        .read_data      (read_data),
        .read_error     (read_error)
    );

    wire        enable;
    wire        early_termination;
    wire [2:0]  iteration_limit;
    wire [63:0] delimiter;
    wire [15:0] window_delay;
    wire [8:0]  window_length;
    wire [6:0]  score_threshold;
    wire [11:0] syndrome_threshold;

    brx_registers u_registers (
        .clk                   (axi_clk),
        .reset                 (axi_reset),
        .write_request         (write_request),
        .write_address         (write_address),
        .write_data            (write_data),
        .write_response        (write_response),
        .write_error           (write_error),
        .read_address          (read_address),
        .read_data             (read_data),
        .read_error            (read_error),
        .core_in_reset         (core_reset),
        .decoded_events        (decoded_events),
        .failed_events         (failed_events),
        .dropped_events        (dropped_events),
        .missing_events        (missing_events),
        .backlog_events        (backlog_events),
        .decoded_count         (decoded_count),
        .failed_count          (failed_count),
        .dropped_count         (dropped_count),
        .missing_count         (missing_count),
        .second_count          (second_count),
        .backlog_count         (backlog_count),
        .perf_iteration_cycles (perf_iteration_cycles),
        .perf_codeword_cycles  (perf_codeword_cycles),
        .perf_codeword_count   (perf_codeword_count),
        .slots_loaded          (slots_loaded),
        .burst_in_progress     (burst_in_progress),
        .acknowledge_toggle    (acknowledge_toggle),
        .command_toggle        (command_toggle),
        .enable                (enable),
        .early_termination     (early_termination),
        .iteration_limit       (iteration_limit),
        .delimiter             (delimiter),
        .window_delay          (window_delay),
        .window_length         (window_length),
        .score_threshold       (score_threshold),
        .syndrome_threshold    (syndrome_threshold),
        .irq                   (irq)
    );

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    localparam [11:0] ADDRESS_ID         = 12'h000;
    localparam [11:0] ADDRESS_STATUS     = 12'h018;
    localparam [11:0] ADDRESS_IRQ_STATUS = 12'h01C;
    localparam [11:0] ADDRESS_IRQ_ENABLE = 12'h020;
    localparam [11:0] ADDRESS_COMMAND    = 12'h024;
    localparam [11:0] ADDRESS_BACKLOG    = 12'h050;

    localparam [31:0] BLOCK_ID = 32'h4252_5803;

    function [11:0] counter_address;
        input integer index;
        case (index)
            0:       counter_address = 12'h030;
            1:       counter_address = 12'h034;
            2:       counter_address = 12'h038;
            3:       counter_address = 12'h03C;
            4:       counter_address = 12'h040;
            default: counter_address = 12'h050;
        endcase
    endfunction

    function [8*16-1:0] counter_name;
        input integer index;
        case (index)
            0:       counter_name = "DECODED_COUNT";
            1:       counter_name = "FAILED_COUNT";
            2:       counter_name = "DROPPED_COUNT";
            3:       counter_name = "MISSING_COUNT";
            4:       counter_name = "SECOND_COUNT";
            default: counter_name = "BACKLOG_COUNT";
        endcase
    endfunction

    function [8*8-1:0] kind_name;
        input integer index;
        case (index)
            0:       kind_name = "decoded";
            1:       kind_name = "failed";
            2:       kind_name = "dropped";
            3:       kind_name = "missing";
            4:       kind_name = "second";
            default: kind_name = "backlog";
        endcase
    endfunction

    function [5:0] kind_lines;
        input integer index;
        case (index)
            0:       kind_lines = KIND_DECODED;
            1:       kind_lines = KIND_FAILED;
            2:       kind_lines = KIND_DROPPED;
            3:       kind_lines = KIND_MISSING;
            4:       kind_lines = KIND_SECOND;
            default: kind_lines = KIND_BACKLOG;
        endcase
    endfunction

    // Count outputs of the core unit, used only to time the trials
    function [31:0] count_port;
        input integer index;
        case (index)
            0:       count_port = decoded_count;
            1:       count_port = failed_count;
            2:       count_port = dropped_count;
            3:       count_port = missing_count;
            4:       count_port = second_count;
            default: count_port = backlog_count;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer failures = 0;
    integer checks   = 0;

    task check;
        input         condition;
        input [639:0] label;
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                $display("FAIL %0s at %0t", label, $time);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // AXI master
    // ------------------------------------------------------------------------

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    reg [1:0]  last_response;
    reg [31:0] last_data;
    reg        last_done;

    task axi_write;
        input [11:0] address;
        input [31:0] data;
        reg          address_done;
        reg          data_done;
        integer      waited;
        begin
            @(negedge axi_clk);
            s_axi_awaddr  = address;
            s_axi_awvalid = 1'b1;
            s_axi_wdata   = data;
            s_axi_wvalid  = 1'b1;
            address_done  = 1'b0;
            data_done     = 1'b0;
            last_done     = 1'b0;
            waited        = 0;
            while (!(address_done & data_done) & (waited < 200)) begin
                @(posedge axi_clk);
                if (s_axi_awvalid & s_axi_awready)
                    address_done = 1'b1;
                if (s_axi_wvalid & s_axi_wready)
                    data_done = 1'b1;
                @(negedge axi_clk);
                if (address_done)
                    s_axi_awvalid = 1'b0;
                if (data_done)
                    s_axi_wvalid = 1'b0;
                waited = waited + 1;
            end
            s_axi_bready = 1'b1;
            while (!last_done & (waited < 400)) begin
                @(posedge axi_clk);
                if (s_axi_bvalid & s_axi_bready) begin
                    last_done     = 1'b1;
                    last_response = s_axi_bresp;
                end
                waited = waited + 1;
            end
            @(negedge axi_clk);
            s_axi_awvalid = 1'b0;
            s_axi_wvalid  = 1'b0;
            s_axi_bready  = 1'b0;
        end
    endtask

    task axi_read;
        input [11:0] address;
        reg          address_done;
        integer      waited;
        begin
            @(negedge axi_clk);
            s_axi_araddr  = address;
            s_axi_arvalid = 1'b1;
            address_done  = 1'b0;
            last_done     = 1'b0;
            waited        = 0;
            while (!address_done & (waited < 200)) begin
                @(posedge axi_clk);
                if (s_axi_arvalid & s_axi_arready)
                    address_done = 1'b1;
                @(negedge axi_clk);
                if (address_done)
                    s_axi_arvalid = 1'b0;
                waited = waited + 1;
            end
            s_axi_rready = 1'b1;
            while (!last_done & (waited < 400)) begin
                @(posedge axi_clk);
                if (s_axi_rvalid & s_axi_rready) begin
                    last_done     = 1'b1;
                    last_response = s_axi_rresp;
                    last_data     = s_axi_rdata;
                end
                waited = waited + 1;
            end
            @(negedge axi_clk);
            s_axi_arvalid = 1'b0;
            s_axi_rready  = 1'b0;
        end
    endtask

    task expect_read;
        input [11:0]  address;
        input [31:0]  data;
        input [639:0] label;
        reg           good;
        begin
            axi_read(address);
            good = last_done & (last_data === data) & (last_response === OKAY);
            check(good, label);
            if (!good)
                $display("     read 0x%03h: done %0d data 0x%08h response %0d, expected 0x%08h OKAY",
                         address, last_done, last_data, last_response, data);
        end
    endtask

    task expect_write;
        input [11:0]  address;
        input [31:0]  data;
        input [1:0]   response;
        input [639:0] label;
        reg           good;
        begin
            axi_write(address, data);
            good = last_done & (last_response === response);
            check(good, label);
            if (!good)
                $display("     write 0x%03h: done %0d response %0d, expected %0d",
                         address, last_done, last_response, response);
        end
    endtask

    // ------------------------------------------------------------------------
    // Core tasks
    // ------------------------------------------------------------------------

    // Beats in consecutive clk cycles
    task drive_beats;
        input integer count;
        input [5:0]   lines;
        integer       n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                @(negedge clk);
                beat = lines;
            end
            @(negedge clk);
            beat = 6'd0;
        end
    endtask

    task wait_axi;
        input integer cycles;
        begin
            repeat (cycles) @(posedge axi_clk);
        end
    endtask

    task clear_counters_now;
        input [639:0] label;
        begin
            expect_write(ADDRESS_COMMAND, 32'h0000_0001, OKAY, label);
            wait_axi(4);
        end
    endtask

    task expect_counters;
        input [31:0]  value;
        input [639:0] label;
        integer       index;
        reg [639:0]   text;
        begin
            for (index = 0; index < 6; index = index + 1) begin
                $sformat(text, "%0s: %0s", label, counter_name(index));
                expect_read(counter_address(index), value, text);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Timed trials
    // ------------------------------------------------------------------------

    // A trial starts at a clk falling edge a fixed phase after an axi_clk
    // falling edge. Each edge below counts clk rising edges from that start,
    // seen at the following falling edge.
    localparam integer TRIAL_WINDOW = 96;
    localparam integer SWEEP_LAST   = 40;

    integer    trial_base;
    reg [31:0] start_count [0:5];
    integer    zero_edge   [0:5];
    integer    step_edge   [0:5];
    integer    irq_edge;

    task start_trial;
        begin
            @(negedge axi_clk);
            @(negedge clk);
            trial_base = clk_edges;
        end
    endtask

    task beat_at;
        input integer offset;
        input [5:0]   lines;
        begin
            repeat (offset) @(negedge clk);
            beat = lines;
            @(negedge clk);
            beat = 6'd0;
        end
    endtask

    task watch_counters;
        integer index;
        integer n;
        begin
            for (index = 0; index < 6; index = index + 1) begin
                start_count[index] = count_port(index);
                zero_edge[index]   = -1;
                step_edge[index]   = -1;
            end
            for (n = 1; n <= TRIAL_WINDOW; n = n + 1) begin
                @(negedge clk);
                for (index = 0; index < 6; index = index + 1) begin
                    if ((zero_edge[index] < 0) & (count_port(index) == 32'd0))
                        zero_edge[index] = clk_edges - trial_base;
                    if ((step_edge[index] < 0) & (count_port(index) == start_count[index] + 32'd1))
                        step_edge[index] = clk_edges - trial_base;
                end
            end
        end
    endtask

    task watch_irq;
        reg     start_irq;
        integer n;
        begin
            start_irq = irq;
            irq_edge  = -1;
            for (n = 1; n <= TRIAL_WINDOW; n = n + 1) begin
                @(negedge clk);
                if ((irq_edge < 0) & (irq !== start_irq))
                    irq_edge = clk_edges - trial_base;
            end
        end
    endtask

    // Every counter is taken away from 0 first, so a lost clear shows
    task counter_trial;
        input integer kind;
        input integer offset;
        input         with_beat;
        input         with_clear;
        begin
            drive_beats(3, ALL_LINES);
            wait_axi(4);
            start_trial;
            fork
                if (with_clear)
                    axi_write(ADDRESS_COMMAND, 32'h0000_0001);
                if (with_beat)
                    beat_at(offset, kind_lines(kind));
                watch_counters;
            join
            wait_axi(4);
        end
    endtask

    // Bit 4 is set before a trial with the write and clear before one without
    task irq_trial;
        input integer offset;
        input         with_event;
        input         with_write;
        begin
            if (with_write)
                drive_beats(1, BACKLOG_LINE);
            else
                axi_write(ADDRESS_IRQ_STATUS, 32'h0000_001F);
            wait_axi(8);
            start_trial;
            fork
                if (with_write)
                    axi_write(ADDRESS_IRQ_STATUS, 32'h0000_0010);
                if (with_event)
                    beat_at(offset, BACKLOG_LINE);
                watch_irq;
            join
            wait_axi(8);
        end
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    integer     kind;
    integer     index;
    integer     offset;
    integer     met;
    integer     clear_zero [0:5];
    integer     beat_step  [0:5];
    integer     fall_edge;
    integer     rise_edge;
    integer     status_bits;
    integer     enable_bits;
    reg [31:0]  expected;
    reg [639:0] text;

    initial begin
        repeat (20) @(posedge axi_clk);
        rst_n     = 1'b1;
        axi_rst_n = 1'b1;
        wait_axi(8);

        // Release 1.1 map
        expect_read(ADDRESS_ID, BLOCK_ID, "ID");
        expect_read(ADDRESS_BACKLOG, 32'd0, "BACKLOG_COUNT reset value");
        expect_write(ADDRESS_BACKLOG, 32'd5, SLVERR, "write to BACKLOG_COUNT refused");
        expect_read(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS reset value");
        expect_read(ADDRESS_IRQ_ENABLE, 32'd0, "IRQ_ENABLE reset value");
        expect_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, OKAY, "IRQ_ENABLE write");
        expect_read(ADDRESS_IRQ_ENABLE, 32'h0000_003F, "IRQ_ENABLE holds bits 5:0");
        expect_write(ADDRESS_IRQ_ENABLE, 32'h0000_0000, OKAY, "IRQ_ENABLE off");

        // ====================================================================
        // Clear meeting a counting beat
        // ====================================================================

        for (kind = 0; kind < 6; kind = kind + 1) begin

            // Clear alone
            counter_trial(kind, 0, 1'b0, 1'b1);
            for (index = 0; index < 6; index = index + 1) begin
                clear_zero[index] = zero_edge[index];
                $sformat(text, "clear alone reaches 0 in %0s", counter_name(index));
                check(zero_edge[index] > 0, text);
            end
            expect_counters(32'd0, "clear with no beat");

            met = 0;
            for (offset = 0; offset <= SWEEP_LAST; offset = offset + 1) begin

                // Beat alone
                counter_trial(kind, offset, 1'b1, 1'b0);
                for (index = 0; index < 6; index = index + 1) begin
                    beat_step[index] = step_edge[index];
                    if (kind_lines(kind) & (6'd1 << index)) begin
                        $sformat(text, "%0s beat alone counts in %0s", kind_name(kind), counter_name(index));
                        check(beat_step[index] > 0, text);
                    end
                end
                if (beat_step[kind] == clear_zero[kind])
                    met = met + 1;

                // Beat and clear
                counter_trial(kind, offset, 1'b1, 1'b1);
                for (index = 0; index < 6; index = index + 1) begin
                    if (!(kind_lines(kind) & (6'd1 << index)))
                        expected = 32'd0;
                    else if (beat_step[index] >= clear_zero[index])
                        expected = 32'd1;
                    else
                        expected = 32'd0;
                    if (!(kind_lines(kind) & (6'd1 << index)))
                        $sformat(text, "%0s is 0 after a clear with a %0s beat",
                                         counter_name(index), kind_name(kind));
                    else if (beat_step[index] == clear_zero[index])
                        $sformat(text, "%0s is 1 after a clear meeting a %0s beat",
                                         counter_name(index), kind_name(kind));
                    else
                        $sformat(text, "%0s after a clear and a %0s beat %0d edges apart",
                                         counter_name(index), kind_name(kind),
                                         beat_step[index] - clear_zero[index]);
                    expect_read(counter_address(index), expected, text);
                end
            end
            $sformat(text, "a %0s beat met the clear in the sweep", kind_name(kind));
            check(met > 0, text);
        end

        // ====================================================================
        // Wrap at 2^32
        // ====================================================================

        // The low 20 bits are counted, the rest preloaded
        clear_counters_now("clear before the wrap");
        @(negedge clk);
        u_core_status.decoded_count = 32'hFFF0_0000;
        u_core_status.failed_count  = 32'hFFF0_0000;
        u_core_status.dropped_count = 32'hFFF0_0000;
        u_core_status.missing_count = 32'hFFF0_0000;
        u_core_status.second_count  = 32'hFFF0_0000;
        u_core_status.backlog_count = 32'hFFF0_0000;
        @(negedge clk);
        for (index = 0; index < 6; index = index + 1) begin
            $sformat(text, "preload holds in %0s", counter_name(index));
            check(count_port(index) == 32'hFFF0_0000, text);
        end
        drive_beats(32'h000F_FFFF, ALL_LINES);
        wait_axi(4);
        expect_counters(32'hFFFF_FFFF, "count at 2^32 - 1");
        drive_beats(1, ALL_LINES);
        wait_axi(4);
        expect_counters(32'd0, "wrap at 2^32");
        drive_beats(1, ALL_LINES);
        wait_axi(4);
        expect_counters(32'd1, "count after the wrap");

        // ====================================================================
        // Core reset
        // ====================================================================

        clear_counters_now("clear before the core reset");
        drive_beats(5, ALL_LINES);
        wait_axi(4);
        expect_counters(32'd5, "count before the core reset");
        rst_n = 1'b0;
        wait_axi(12);
        expect_read(ADDRESS_STATUS, 32'h0000_0001, "STATUS core in reset");
        expect_counters(32'd0, "reads 0 in core reset");
        rst_n = 1'b1;
        @(negedge core_reset);
        wait_axi(4);
        expect_counters(32'd0, "cleared by the core reset");

        // Reset at every phase of a running count
        for (offset = 0; offset < 8; offset = offset + 1) begin
            clear_counters_now("clear before the reset in mid-count");
            fork
                begin
                    @(negedge clk);
                    while (!core_reset) begin
                        beat = KIND_BACKLOG;
                        @(negedge clk);
                    end
                    beat = 6'd0;
                end
                begin
                    repeat (offset + 5) @(negedge clk);
                    rst_n = 1'b0;
                end
            join
            repeat (20) @(negedge clk);
            expect_read(ADDRESS_BACKLOG, 32'd0, "BACKLOG_COUNT reads 0 in a core reset in mid-count");
            rst_n = 1'b1;
            @(negedge core_reset);
            wait_axi(2);
            drive_beats(7, KIND_BACKLOG);
            wait_axi(4);
            expect_read(ADDRESS_BACKLOG, 32'd7, "BACKLOG_COUNT counts from 0 after a core reset");
            expect_read(counter_address(0), 32'd7, "DECODED_COUNT counts from 0 after a core reset");
        end

        // ====================================================================
        // Backlog interrupt
        // ====================================================================

        expect_write(ADDRESS_IRQ_STATUS, 32'h0000_001F, OKAY, "IRQ_STATUS clear all");
        expect_read(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS clear");
        drive_beats(1, BACKLOG_LINE);
        wait_axi(6);
        expect_read(ADDRESS_IRQ_STATUS, 32'h0000_0010, "IRQ_STATUS[4] set by a backlog event");
        check(~irq, "irq low with IRQ_ENABLE 0");
        expect_write(ADDRESS_IRQ_STATUS, 32'h0000_000F, OKAY, "IRQ_STATUS clear of bits 3:0");
        expect_read(ADDRESS_IRQ_STATUS, 32'h0000_0010, "IRQ_STATUS[4] kept by a write of 0");
        expect_write(ADDRESS_IRQ_STATUS, 32'h0000_0010, OKAY, "IRQ_STATUS clear of bit 4");
        expect_read(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS[4] cleared by a write of 1");
        drive_beats(1, KIND_BACKLOG);
        wait_axi(6);
        expect_read(ADDRESS_IRQ_STATUS, 32'h0000_0011, "IRQ_STATUS after a decoded backlog codeword");

        // irq for every pattern of status and enable bits
        for (status_bits = 0; status_bits < 32; status_bits = status_bits + 1) begin
            expect_write(ADDRESS_IRQ_STATUS, 32'h0000_001F, OKAY, "IRQ_STATUS clear for the irq table");
            drive_beats(1, {status_bits[4], 1'b0, status_bits[3:0]});
            wait_axi(6);
            expect_read(ADDRESS_IRQ_STATUS, status_bits, "IRQ_STATUS set by its events");
            for (enable_bits = 0; enable_bits < 32; enable_bits = enable_bits + 1) begin
                axi_write(ADDRESS_IRQ_ENABLE, enable_bits);
                wait_axi(3);
                $sformat(text, "irq with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h",
                                 status_bits, enable_bits);
                check(irq === |(status_bits[4:0] & enable_bits[4:0]), text);
            end
        end

        // RW1C write meeting a backlog event
        expect_write(ADDRESS_IRQ_STATUS, 32'h0000_001F, OKAY, "IRQ_STATUS clear before the sweep");
        expect_write(ADDRESS_IRQ_ENABLE, 32'h0000_0010, OKAY, "IRQ_ENABLE bit 4");
        irq_trial(0, 1'b0, 1'b1);
        fall_edge = irq_edge;
        check(fall_edge > 0, "irq falls after the clear of bit 4");
        expect_read(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS[4] cleared alone");
        met = 0;
        for (offset = 0; offset <= SWEEP_LAST; offset = offset + 1) begin
            irq_trial(offset, 1'b1, 1'b0);
            rise_edge = irq_edge;
            check(rise_edge > 0, "irq rises after a backlog event");
            irq_trial(offset, 1'b1, 1'b1);
            expected = (rise_edge >= fall_edge) ? 32'h0000_0010 : 32'd0;
            if (rise_edge == fall_edge) begin
                met = met + 1;
                text = "IRQ_STATUS[4] stays set when its clear meets a backlog event";
            end else begin
                $sformat(text, "IRQ_STATUS[4] after a clear and a backlog event %0d edges apart",
                                 rise_edge - fall_edge);
            end
            expect_read(ADDRESS_IRQ_STATUS, expected, text);
            check(irq === expected[4], "irq follows IRQ_STATUS[4] after the trial");
        end
        check(met > 0, "a backlog event met the clear of bit 4 in the sweep");

        // ====================================================================
        // AXI reset
        // ====================================================================

        clear_counters_now("clear before the AXI reset");
        expect_write(ADDRESS_IRQ_STATUS, 32'h0000_001F, OKAY, "IRQ_STATUS clear before the AXI reset");

        // Events in the reset are counted but raise no interrupt
        axi_rst_n = 1'b0;
        @(posedge axi_reset);
        drive_beats(1, KIND_BACKLOG);
        wait_axi(2);
        drive_beats(1, KIND_BACKLOG);
        wait_axi(2);
        drive_beats(1, BACKLOG_LINE);
        wait_axi(16);
        axi_rst_n = 1'b1;
        @(negedge axi_reset);
        expect_read(ADDRESS_ID, BLOCK_ID, "read in the first cycle after the AXI reset");
        expect_read(ADDRESS_BACKLOG, 32'd3, "BACKLOG_COUNT counts events in the AXI reset");
        expect_read(ADDRESS_IRQ_STATUS, 32'd0, "events in the AXI reset leave IRQ_STATUS clear");
        check(~irq, "irq low after the AXI reset");

        axi_rst_n = 1'b0;
        wait_axi(16);
        axi_rst_n = 1'b1;
        @(negedge axi_reset);
        expect_write(ADDRESS_IRQ_ENABLE, 32'h0000_0010, OKAY, "write in the first cycle after the AXI reset");
        expect_read(ADDRESS_IRQ_ENABLE, 32'h0000_0010, "IRQ_ENABLE written in the first cycle");
        drive_beats(1, KIND_BACKLOG);
        wait_axi(6);
        expect_read(ADDRESS_IRQ_STATUS, 32'h0000_0011, "IRQ_STATUS after the AXI reset");
        check(irq, "irq high from bit 4 after the AXI reset");
        expect_read(ADDRESS_BACKLOG, 32'd4, "BACKLOG_COUNT after the AXI reset");

        if (failures == 0)
            $display("PASS status_tb %0d checks", checks);
        else
            $display("FAIL status_tb %0d of %0d checks", failures, checks);
        if (failures != 0)
            $fatal(1, "status_tb failed");
        $finish;
    end

    initial begin
        #5_000_000_000;
        $fatal(1, "status_tb timeout");
    end

endmodule

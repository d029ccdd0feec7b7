// ----------------------------------------------------------------------------
// axi_tb.v  Registers, AXI slave and core status bench
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module axi_tb;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    reg     clk = 1'b0;
    reg     axi_clk = 1'b0;
    reg     rst_n = 1'b0;
    reg     axi_rst_n = 1'b0;
    integer tick = 0;

    // One process drives both clocks, so every axi_clk rising edge falls in
    // the same time step as a clk rising edge.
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

    // ------------------------------------------------------------------------
    // Core-side stimulus
    // ------------------------------------------------------------------------

    reg        event_decoded = 1'b0;
    reg        event_failed  = 1'b0;
    reg        event_dropped = 1'b0;
    reg        event_missing = 1'b0;
    reg        event_second  = 1'b0;
    reg        event_backlog = 1'b0;
    reg [31:0] iteration_cycles_max = 32'd0;
    reg [31:0] codeword_cycles_sum  = 32'd0;
    reg [31:0] codeword_count       = 32'd0;
    reg [2:0]  slots_busy   = 3'd0;
    reg        aligner_busy = 1'b0;

    wire clear_counters;
    integer clear_pulses = 0;

    // Stand-in for the sequencer's performance registers
    always @(posedge clk) begin
        if (core_reset | clear_counters) begin
            iteration_cycles_max <= 32'd0;
            codeword_cycles_sum  <= 32'd0;
            codeword_count       <= 32'd0;
        end
        if (clear_counters)
            clear_pulses = clear_pulses + 1;
    end

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    wire        acknowledge_toggle;
    wire        command_toggle;
    wire [1:0]  decoded_events;
    wire [1:0]  failed_events;
    wire [1:0]  dropped_events;
    wire [1:0]  missing_events;
    wire [31:0] decoded_count;
    wire [31:0] failed_count;
    wire [31:0] dropped_count;
    wire [31:0] missing_count;
    wire [31:0] second_count;
    wire [1:0]  backlog_events;
    wire [31:0] backlog_count;
    wire [31:0] perf_iteration_cycles;
    wire [31:0] perf_codeword_cycles;
    wire [31:0] perf_codeword_count;
    wire [2:0]  slots_loaded;
    wire        burst_in_progress;

    brx_core_status u_core_status (
        .clk                   (clk),
        .reset                 (core_reset),
        .event_decoded         (event_decoded),
        .event_failed          (event_failed),
        .event_dropped         (event_dropped),
        .event_missing         (event_missing),
        .event_second          (event_second),
        .event_backlog         (event_backlog),
        .iteration_cycles_max  (iteration_cycles_max),
        .codeword_cycles_sum   (codeword_cycles_sum),
        .codeword_count        (codeword_count),
        .slots_busy            (slots_busy),
        .aligner_busy          (aligner_busy),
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
    reg  [3:0]  s_axi_wstrb   = 4'hF;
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
        .s_axi_wstrb    (s_axi_wstrb),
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
    // Checks
    // ------------------------------------------------------------------------

    integer failures = 0;
    integer checks   = 0;

    task check;
        input        condition;
        input [639:0] label;
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                $display("FAIL %0s at %0t", label, $time);
            end
        end
    endtask

    // Nothing may handshake or interrupt once the AXI reset has taken effect
    reg axi_reset_taken = 1'b0;

    always @(posedge axi_clk) begin
        axi_reset_taken <= axi_reset;
        if (axi_reset & axi_reset_taken) begin
            if (s_axi_awready | s_axi_wready | s_axi_arready | s_axi_bvalid | s_axi_rvalid | irq) begin
                failures = failures + 1;
                $display("FAIL handshake output high in AXI reset at %0t", $time);
            end
        end
    end

    // ------------------------------------------------------------------------
    // AXI master
    // ------------------------------------------------------------------------

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    reg        abort = 1'b0;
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
            while (!(address_done & data_done) & !abort & (waited < 200)) begin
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
            while (!last_done & !abort & (waited < 400)) begin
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
        integer      waited;
        reg          address_done;
        begin
            @(negedge axi_clk);
            s_axi_araddr  = address;
            s_axi_arvalid = 1'b1;
            address_done  = 1'b0;
            last_done     = 1'b0;
            waited        = 0;
            while (!address_done & !abort & (waited < 200)) begin
                @(posedge axi_clk);
                if (s_axi_arvalid & s_axi_arready)
                    address_done = 1'b1;
                @(negedge axi_clk);
                if (address_done)
                    s_axi_arvalid = 1'b0;
                waited = waited + 1;
            end
            s_axi_rready = 1'b1;
            while (!last_done & !abort & (waited < 400)) begin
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
        input [1:0]   response;
        input [639:0] label;
        begin
            axi_read(address);
            check(last_done & (last_data === data) & (last_response === response), label);
            if (!(last_done & (last_data === data) & (last_response === response)))
                $display("     read 0x%03h: data 0x%08h response %0d, expected 0x%08h %0d",
                         address, last_data, last_response, data, response);
        end
    endtask

    task expect_write;
        input [11:0]  address;
        input [31:0]  data;
        input [1:0]   response;
        input [639:0] label;
        begin
            axi_write(address, data);
            check(last_done & (last_response === response), label);
        end
    endtask

    // Write and read with all three address and data handshakes in one cycle
    task write_with_read;
        input [11:0] address;
        input [31:0] data;
        reg          write_done;
        reg          read_done;
        reg          together;
        reg          address_taken;
        reg          data_taken;
        reg          read_taken;
        integer      waited;
        begin
            @(negedge axi_clk);
            s_axi_awaddr  = address;
            s_axi_wdata   = data;
            s_axi_araddr  = address;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid  = 1'b1;
            s_axi_arvalid = 1'b1;
            s_axi_bready  = 1'b1;
            s_axi_rready  = 1'b1;
            write_done    = 1'b0;
            read_done     = 1'b0;
            together      = 1'b0;
            waited        = 0;
            while (!(write_done & read_done) & (waited < 100)) begin
                @(posedge axi_clk);
                address_taken = s_axi_awvalid & s_axi_awready;
                data_taken    = s_axi_wvalid & s_axi_wready;
                read_taken    = s_axi_arvalid & s_axi_arready;
                if (address_taken & data_taken & read_taken)
                    together = 1'b1;
                if (s_axi_bvalid)
                    write_done = 1'b1;
                if (s_axi_rvalid) begin
                    read_done = 1'b1;
                    last_data = s_axi_rdata;
                end
                @(negedge axi_clk);
                if (address_taken)
                    s_axi_awvalid = 1'b0;
                if (data_taken)
                    s_axi_wvalid = 1'b0;
                if (read_taken)
                    s_axi_arvalid = 1'b0;
                waited = waited + 1;
            end
            s_axi_bready = 1'b0;
            s_axi_rready = 1'b0;
            check(together, "three handshakes in one cycle");
        end
    endtask

    // ------------------------------------------------------------------------
    // Core helpers
    // ------------------------------------------------------------------------

    task pulse_events;
        input integer count;
        input [4:0]   kinds;
        integer       n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                @(negedge clk);
                {event_second, event_missing, event_dropped, event_failed, event_decoded} = kinds;
                @(negedge clk);
                {event_second, event_missing, event_dropped, event_failed, event_decoded} = 5'd0;
            end
        end
    endtask

    // Two events of each kind in back-to-back clk cycles of one axi_clk period
    task pulse_pair;
        input [4:0] kinds;
        begin
            @(posedge axi_clk);
            @(negedge clk);
            {event_second, event_missing, event_dropped, event_failed, event_decoded} = kinds;
            @(negedge clk);
            @(negedge clk);
            {event_second, event_missing, event_dropped, event_failed, event_decoded} = 5'd0;
        end
    endtask

    task wait_axi;
        input integer cycles;
        integer       n;
        begin
            for (n = 0; n < cycles; n = n + 1)
                @(posedge axi_clk);
        end
    endtask

    task release_resets;
        begin
            rst_n     = 1'b1;
            axi_rst_n = 1'b1;
            wait_axi(8);
        end
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    integer    offset;
    integer    pulses_before;
    reg [31:0] value;
    reg        start_access;

    initial begin
        wait_axi(20);
        release_resets;

        // Reset values
        expect_read(12'h000, 32'h4252_5803, OKAY, "ID");
        expect_read(12'h004, 32'h0000_0062, OKAY, "CTRL reset value");
        expect_read(12'h008, 32'hB2C5_0FA1, OKAY, "DELIMITER_LO reset value");
        expect_read(12'h00C, 32'h5AE3_C1D6, OKAY, "DELIMITER_HI reset value");
        expect_read(12'h010, 32'h0180_0000, OKAY, "WINDOW reset value");
        expect_read(12'h014, 32'h0384_0038, OKAY, "THRESHOLD reset value");
        expect_read(12'h018, 32'h0000_0000, OKAY, "STATUS reset value");
        expect_read(12'h01C, 32'h0000_0000, OKAY, "IRQ_STATUS reset value");
        expect_read(12'h020, 32'h0000_0000, OKAY, "IRQ_ENABLE reset value");
        expect_read(12'h024, 32'h0000_0000, OKAY, "COMMAND reads 0");
        expect_read(12'h030, 32'h0000_0000, OKAY, "DECODED_COUNT reset value");
        check(~enable & early_termination & (iteration_limit == 3'd6), "configuration outputs after reset");

        // Configuration writes and refused values
        expect_write(12'h004, 32'h0000_0051, OKAY, "CTRL write");
        expect_read(12'h004, 32'h0000_0051, OKAY, "CTRL read back");
        check(enable & ~early_termination & (iteration_limit == 3'd5), "CTRL outputs");
        expect_write(12'h004, 32'h0000_0003, SLVERR, "CTRL limit 0 refused");
        expect_write(12'h004, 32'h0000_0072, SLVERR, "CTRL limit 7 refused");
        expect_read(12'h004, 32'h0000_0051, OKAY, "CTRL unchanged after refusals");
        expect_write(12'h010, 32'h0001_0010, OKAY, "WINDOW length 1");
        expect_write(12'h010, 32'h0000_0020, SLVERR, "WINDOW length 0 refused");
        expect_write(12'h010, 32'h0181_0020, SLVERR, "WINDOW length 385 refused");
        expect_read(12'h010, 32'h0001_0010, OKAY, "WINDOW unchanged after refusals");
        expect_write(12'h010, 32'h0180_FFFF, OKAY, "WINDOW length 384");
        check((window_delay == 16'hFFFF) & (window_length == 9'd384), "WINDOW outputs");
        expect_write(12'h014, 32'h0FFF_0041, SLVERR, "THRESHOLD score 65 refused");
        expect_write(12'h014, 32'h0FFF_0040, OKAY, "THRESHOLD score 64");
        expect_read(12'h014, 32'h0FFF_0040, OKAY, "THRESHOLD read back");
        s_axi_wstrb = 4'h0;
        expect_write(12'h00B, 32'h1234_5678, OKAY, "unaligned DELIMITER_LO write, no strobes");
        s_axi_wstrb = 4'hF;
        expect_read(12'h009, 32'h1234_5678, OKAY, "unaligned DELIMITER_LO read");
        check(delimiter == 64'h5AE3_C1D6_1234_5678, "delimiter output");
        expect_write(12'h000, 32'h0, SLVERR, "write to ID refused");
        expect_write(12'h018, 32'h0, SLVERR, "write to STATUS refused");
        expect_write(12'h030, 32'h0, SLVERR, "write to DECODED_COUNT refused");
        expect_write(12'h04C, 32'h0, SLVERR, "write to CODEWORD_COUNT refused");
        expect_write(12'h028, 32'h0, SLVERR, "write to 0x028 refused");
        expect_read(12'h028, 32'h0, SLVERR, "read of 0x028");
        expect_read(12'h02C, 32'h0, SLVERR, "read of 0x02C");
        expect_read(12'h050, 32'h0, OKAY, "BACKLOG_COUNT read");
        expect_write(12'h050, 32'h0, SLVERR, "write to BACKLOG_COUNT refused");
        expect_read(12'h054, 32'h0, SLVERR, "read of 0x054");
        expect_read(12'hFFC, 32'h0, SLVERR, "read of 0xFFC");
        expect_write(12'h800, 32'h0, SLVERR, "write to 0x800 refused");

        // Write and read taken together
        write_with_read(12'h004, 32'h0000_0032);
        check(last_data == 32'h0000_0032, "read taken with a write returns the new value");
        expect_write(12'h004, 32'h0000_0062, OKAY, "CTRL restore");

        // Status shadows
        @(negedge clk);
        iteration_cycles_max = 32'd517;
        codeword_cycles_sum  = 32'd90_000;
        codeword_count       = 32'd50;
        slots_busy           = 3'd2;
        aligner_busy         = 1'b1;
        wait_axi(4);
        expect_read(12'h044, 32'd517, OKAY, "ITERATION_CYCLES shadow");
        expect_read(12'h048, 32'd90_000, OKAY, "CODEWORD_CYCLES shadow");
        expect_read(12'h04C, 32'd50, OKAY, "CODEWORD_COUNT shadow");
        expect_read(12'h018, 32'h0000_000A, OKAY, "STATUS slots and burst");

        // Two events of one kind within one axi_clk period
        pulse_pair(5'b10001);
        wait_axi(4);
        expect_read(12'h01C, 32'h0000_0001, OKAY, "decoded bit after two events in one period");
        expect_read(12'h030, 32'd2, OKAY, "DECODED_COUNT after two events");
        expect_read(12'h040, 32'd2, OKAY, "SECOND_COUNT after two events");
        check(~irq, "irq low while disabled");
        expect_write(12'h020, 32'h0000_000F, OKAY, "IRQ_ENABLE write");
        wait_axi(3);
        check(irq, "irq high when enabled");
        expect_write(12'h01C, 32'h0000_0001, OKAY, "IRQ_STATUS clear");
        wait_axi(3);
        check(~irq, "irq low after the clear");
        expect_read(12'h01C, 32'h0000_0000, OKAY, "IRQ_STATUS after clear");

        // Every other kind, two per period, then one more of each
        pulse_pair(5'b01110);
        pulse_events(1, 5'b01110);
        wait_axi(4);
        expect_read(12'h01C, 32'h0000_000E, OKAY, "failed, dropped and missing bits");
        expect_read(12'h034, 32'd3, OKAY, "FAILED_COUNT");
        expect_read(12'h038, 32'd3, OKAY, "DROPPED_COUNT");
        expect_read(12'h03C, 32'd3, OKAY, "MISSING_COUNT");

        // An event during a clearing write keeps its bit
        fork
            expect_write(12'h01C, 32'h0000_0004, OKAY, "IRQ_STATUS clear with events");
            pulse_events(12, 5'b00100);
        join
        wait_axi(4);
        expect_read(12'h01C, 32'h0000_000E, OKAY, "event wins over the clear");
        expect_read(12'h038, 32'd15, OKAY, "DROPPED_COUNT counts every event");
        expect_write(12'h01C, 32'h0000_000F, OKAY, "IRQ_STATUS clear all");
        wait_axi(3);
        check(~irq, "irq low after clearing all");

        // Clear command
        pulses_before = clear_pulses;
        expect_write(12'h024, 32'h0000_0001, OKAY, "COMMAND clear");
        check(clear_pulses == pulses_before + 1, "one clear pulse");
        expect_read(12'h030, 32'd0, OKAY, "DECODED_COUNT cleared");
        expect_read(12'h038, 32'd0, OKAY, "DROPPED_COUNT cleared");
        expect_read(12'h044, 32'd0, OKAY, "ITERATION_CYCLES cleared");
        expect_write(12'h024, 32'h0000_0000, OKAY, "COMMAND without a clear");
        wait_axi(4);
        check(clear_pulses == pulses_before + 1, "no clear for a zero command");

        // Core in reset
        pulse_events(3, 5'b00001);
        wait_axi(4);
        expect_write(12'h01C, 32'h0000_000F, OKAY, "IRQ_STATUS clear before core reset");
        rst_n = 1'b0;
        wait_axi(12);
        expect_read(12'h018, 32'h0000_0001, OKAY, "STATUS core in reset");
        expect_read(12'h030, 32'd0, OKAY, "DECODED_COUNT reads 0 in core reset");
        pulses_before = clear_pulses;
        expect_write(12'h024, 32'h0000_0001, SLVERR, "COMMAND refused in core reset");
        rst_n = 1'b1;
        wait_axi(6);
        check(clear_pulses == pulses_before, "no clear from a refused command");
        expect_read(12'h01C, 32'h0000_0000, OKAY, "no event from the core reset");

        // Core reset at every offset of a pending command
        for (offset = 0; offset < 24; offset = offset + 1) begin
            pulse_events(1 + offset % 3, 5'b00011);
            wait_axi(3);
            expect_write(12'h01C, 32'h0000_000F, OKAY, "IRQ_STATUS clear in core sweep");
            fork
                begin
                    axi_write(12'h024, 32'h0000_0001);
                    check(last_done & ((last_response == OKAY) | (last_response == SLVERR)),
                          "command completes across a core reset");
                end
                begin
                    repeat (offset) @(posedge clk);
                    rst_n = 1'b0;
                    repeat (16) @(posedge clk);
                    rst_n = 1'b1;
                end
            join
            wait_axi(6);
            expect_read(12'h018, 32'h0000_000A, OKAY, "no command pending after the core reset");
            expect_read(12'h01C, 32'h0000_0000, OKAY, "no event from the core reset in sweep");
            pulses_before = clear_pulses;
            expect_write(12'h024, 32'h0000_0001, OKAY, "command after the core reset");
            check(clear_pulses == pulses_before + 1, "one clear after the core reset");
        end

        // AXI reset at every offset of a pending command, with core events
        for (offset = 0; offset < 24; offset = offset + 1) begin
            expect_write(12'h004, 32'h0000_0041, OKAY, "CTRL before AXI reset");
            fork
                begin
                    axi_write(12'h024, 32'h0000_0001);
                end
                begin
                    repeat (offset) @(posedge clk);
                    axi_rst_n = 1'b0;
                    @(posedge axi_reset);
                    abort = 1'b1;
                    pulse_events(2, 5'b01101);
                    repeat (16) @(posedge axi_clk);
                    axi_rst_n = 1'b1;
                end
            join
            abort = 1'b0;
            @(negedge axi_reset);
            pulses_before = clear_pulses;
            wait_axi(10);
            check(clear_pulses == pulses_before, "no clear raised by the AXI reset");
            check(~enable, "enable cleared by the AXI reset");
            expect_read(12'h004, 32'h0000_0062, OKAY, "CTRL reset value after AXI reset");
            expect_read(12'h01C, 32'h0000_0000, OKAY, "events in AXI reset leave IRQ_STATUS clear");
            expect_write(12'h024, 32'h0000_0001, OKAY, "command after the AXI reset");
            check(clear_pulses == pulses_before + 1, "one clear after the AXI reset");
        end

        // Counting continues through an AXI reset
        expect_write(12'h024, 32'h0000_0001, OKAY, "clear before the count check");
        axi_rst_n = 1'b0;
        @(posedge axi_reset);
        pulse_events(5, 5'b00001);
        axi_rst_n = 1'b1;
        @(negedge axi_reset);
        wait_axi(2);
        expect_read(12'h030, 32'd5, OKAY, "events in AXI reset are counted by the core");

        // Access in the first cycle after each reset
        axi_rst_n = 1'b0;
        wait_axi(16);
        axi_rst_n = 1'b1;
        @(negedge axi_reset);
        expect_read(12'h000, 32'h4252_5803, OKAY, "read in the first cycle after AXI reset");
        rst_n = 1'b0;
        wait_axi(16);
        rst_n = 1'b1;
        @(negedge core_reset);
        pulses_before = clear_pulses;
        expect_write(12'h024, 32'h0000_0001, OKAY, "command in the first cycle after core reset");
        check(clear_pulses == pulses_before + 1, "clear after the core reset ends");

        // Both resets together
        rst_n     = 1'b0;
        axi_rst_n = 1'b0;
        wait_axi(16);
        release_resets;
        expect_read(12'h010, 32'h0180_0000, OKAY, "WINDOW after both resets");
        expect_read(12'h030, 32'd0, OKAY, "DECODED_COUNT after both resets");

        if (failures == 0)
            $display("PASS axi_tb %0d checks", checks);
        else
            $display("FAIL axi_tb %0d of %0d checks", failures, checks);
        if (failures != 0)
            $fatal(1, "axi_tb failed");
        $finish;
    end

    initial begin
        #50_000_000;
        $fatal(1, "axi_tb timeout");
    end

endmodule

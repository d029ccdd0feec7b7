// ----------------------------------------------------------------------------
// overrun_tb.v  Release 2.1 overrun flag and interrupt bench
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module overrun_tb;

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
    // Event lines
    // ------------------------------------------------------------------------

    // Counter event lines: decoded, failed, dropped, missing, second, backlog
    reg [5:0] beat = 6'd0;
    reg       event_overrun = 1'b0;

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
    wire        overrun_events;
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
        .event_overrun         (event_overrun),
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
        .overrun_events        (overrun_events),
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
        .overrun_events        (overrun_events),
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
    // Register map
    // ------------------------------------------------------------------------

    localparam [11:0] ADDRESS_ID         = 12'h000;
    localparam [11:0] ADDRESS_STATUS     = 12'h018;
    localparam [11:0] ADDRESS_IRQ_STATUS = 12'h01C;
    localparam [11:0] ADDRESS_IRQ_ENABLE = 12'h020;

    localparam [31:0] BLOCK_ID     = 32'h4252_5803;
    localparam [31:0] OVERRUN_BIT  = 32'h0000_0020;
    localparam [31:0] ALL_IRQ_BITS = 32'h0000_003F;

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
    // Toggle monitor
    // ------------------------------------------------------------------------

    // Every clk edge is checked, but only the first miss of each kind is
    // printed, so a broken toggle does not flood the log.
    reg     monitor_on = 1'b0;
    reg     toggle_before;
    reg     event_before;
    reg     reset_before;
    integer monitor_misses [0:2];

    initial begin
        monitor_misses[0] = 0;
        monitor_misses[1] = 0;
        monitor_misses[2] = 0;
    end

    always @(posedge clk) begin
        toggle_before <= overrun_events;
        event_before  <= event_overrun;
        reset_before  <= core_reset;
    end

    task monitor_check;
        input         condition;
        input integer kind;
        input [639:0] label;
        begin
            checks = checks + 1;
            if (!condition) begin
                failures = failures + 1;
                if (monitor_misses[kind] == 0)
                    $display("FAIL %0s at %0t", label, $time);
                monitor_misses[kind] = monitor_misses[kind] + 1;
            end
        end
    endtask

    always @(negedge clk) begin
        if (monitor_on) begin
            if (reset_before)
                monitor_check(overrun_events === 1'b0, 0,
                              "overrun_events cleared by the core reset");
            else if (event_before)
                monitor_check(overrun_events === ~toggle_before, 1,
                              "overrun_events changes at each overrun event");
            else
                monitor_check(overrun_events === toggle_before, 2,
                              "overrun_events holds between overrun events");
        end
    end

    // ------------------------------------------------------------------------
    // AXI master
    // ------------------------------------------------------------------------

    localparam [1:0] OKAY = 2'b00;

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
        input [639:0] label;
        reg           good;
        begin
            axi_write(address, data);
            good = last_done & (last_response === OKAY);
            check(good, label);
            if (!good)
                $display("     write 0x%03h: done %0d response %0d, expected OKAY",
                         address, last_done, last_response);
        end
    endtask

    task wait_axi;
        input integer cycles;
        begin
            repeat (cycles) @(posedge axi_clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Core events
    // ------------------------------------------------------------------------

    integer event_edge      = 0;
    integer last_event_edge = -1000;
    reg     event_at_axi_edge;

    // The pulse is raised at a clk falling edge and taken at the next rising
    // edge, so the caller must stand at a falling edge when offset is 0.
    // axi_clk is low at that falling edge exactly when the rising edge
    // coincides with an axi_clk rising edge.
    task overrun_at;
        input integer offset;
        begin
            repeat (offset) @(negedge clk);
            event_overrun     = 1'b1;
            event_edge        = clk_edges + 1;
            event_at_axi_edge = ~axi_clk;
            check(event_edge - last_event_edge >= 6, "overrun events at least six clk cycles apart");
            last_event_edge   = event_edge;
            @(negedge clk);
            event_overrun = 1'b0;
        end
    endtask

    task overrun_pair;
        input integer offset;
        input integer gap;
        integer       first_edge;
        reg           first_at_axi_edge;
        begin
            overrun_at(offset);
            first_edge        = event_edge;
            first_at_axi_edge = event_at_axi_edge;
            overrun_at(gap - 1);
            event_edge        = first_edge;
            event_at_axi_edge = first_at_axi_edge;
        end
    endtask

    task drive_beats;
        input [5:0] lines;
        begin
            @(negedge clk);
            beat = lines;
            @(negedge clk);
            beat = 6'd0;
        end
    endtask

    // Leaves overrun_events and IRQ_STATUS[5] at the values asked for
    task prepare;
        input         toggle_value;
        input         flag_value;
        input [639:0] label;
        begin
            overrun_at(6);
            wait_axi(6);
            if (overrun_events !== toggle_value) begin
                overrun_at(6);
                wait_axi(6);
            end
            if (!flag_value)
                expect_write(ADDRESS_IRQ_STATUS, OVERRUN_BIT, label);
            wait_axi(4);
            check(overrun_events === toggle_value, label);
            expect_read(ADDRESS_IRQ_STATUS, flag_value ? OVERRUN_BIT : 32'd0, label);
        end
    endtask

    // ------------------------------------------------------------------------
    // Timed trials
    // ------------------------------------------------------------------------

    // A trial starts at a clk falling edge a fixed phase after an axi_clk
    // falling edge, so the AXI write keeps its phase from trial to trial.
    localparam integer TRIAL_WINDOW = 96;
    localparam integer SWEEP_LAST   = 40;
    localparam integer EVENT_GAP    = 6;

    integer trial_base;
    integer irq_edge;
    integer irq_changes;

    task start_trial;
        begin
            @(negedge axi_clk);
            @(negedge clk);
            trial_base = clk_edges;
        end
    endtask

    // irq_edge is the clk rising edge at which irq first changed
    task watch_irq;
        input integer cycles;
        reg           level;
        integer       n;
        begin
            level       = irq;
            irq_edge    = -1;
            irq_changes = 0;
            for (n = 0; n < cycles; n = n + 1) begin
                @(negedge clk);
                if (irq !== level) begin
                    if (irq_edge < 0)
                        irq_edge = clk_edges;
                    irq_changes = irq_changes + 1;
                    level       = irq;
                end
            end
        end
    endtask

    // The flag is set before a trial with the write and clear before one without
    task flag_trial;
        input integer offset;
        input integer events;
        input         with_write;
        begin
            if (with_write) begin
                overrun_at(1);
                wait_axi(8);
            end else begin
                axi_write(ADDRESS_IRQ_STATUS, OVERRUN_BIT);
                wait_axi(8);
            end
            start_trial;
            fork
                if (with_write)
                    axi_write(ADDRESS_IRQ_STATUS, OVERRUN_BIT);
                if (events == 1)
                    overrun_at(offset);
                else if (events == 2)
                    overrun_pair(offset, EVENT_GAP);
                watch_irq(TRIAL_WINDOW);
            join
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Each reset takes effect two cycles after its pin falls and ends four
    // cycles after it rises, so the AXI reset lasts 18 axi_clk cycles.
    localparam integer RESET_CYCLES    = 16;
    localparam integer AXI_RESET_EDGES = 2 * (RESET_CYCLES + 2);

    integer reset_irq_changes;

    // irq is watched from the pin until the internal reset has ended
    task core_reset_pulse;
        input integer phase;
        input integer length;
        reg           level;
        reg           entered;
        begin
            @(negedge axi_clk);
            repeat (phase) @(negedge clk);
            reset_irq_changes = 0;
            level             = irq;
            entered           = 1'b0;
            fork
                begin
                    rst_n = 1'b0;
                    repeat (length) @(negedge clk);
                    rst_n = 1'b1;
                end
                while (!entered | core_reset) begin
                    @(negedge clk);
                    entered = entered | core_reset;
                    if (irq !== level) begin
                        reset_irq_changes = reset_irq_changes + 1;
                        level             = irq;
                    end
                end
            join
        end
    endtask

    task axi_reset_pulse;
        begin
            @(negedge axi_clk);
            axi_rst_n = 1'b0;
            repeat (RESET_CYCLES) @(negedge axi_clk);
            axi_rst_n = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    integer     offset;
    integer     phase;
    integer     length;
    integer     flag;
    integer     toggle;
    integer     met;
    integer     second_seen [0:1];
    integer     latency_low [0:1];
    integer     latency_high [0:1];
    integer     latency_trials [0:1];
    integer     rise_edge [0:SWEEP_LAST + EVENT_GAP];
    integer     rise_phase [0:SWEEP_LAST + EVENT_GAP];
    integer     fall_edge;
    integer     reset_edge;
    integer     latency;
    integer     status_bits;
    integer     enable_bits;
    reg [31:0]  expected;
    reg [31:0]  in_reset_status;
    reg         in_reset_done;
    reg         in_reset_held;
    reg [639:0] text;

    initial begin
        second_seen[0]    = 0;
        second_seen[1]    = 0;
        latency_low[0]    = 1000;
        latency_low[1]    = 1000;
        latency_high[0]   = -1;
        latency_high[1]   = -1;
        latency_trials[0] = 0;
        latency_trials[1] = 0;

        repeat (RESET_CYCLES) @(negedge axi_clk);
        rst_n     = 1'b1;
        axi_rst_n = 1'b1;
        @(negedge core_reset);
        monitor_on = 1'b1;
        wait_axi(8);

        // ====================================================================
        // Release 2.1 map
        // ====================================================================

        expect_read(ADDRESS_ID, BLOCK_ID, "ID");
        expect_read(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS reset value");
        expect_read(ADDRESS_IRQ_ENABLE, 32'd0, "IRQ_ENABLE reset value");
        expect_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, "IRQ_ENABLE write");
        expect_read(ADDRESS_IRQ_ENABLE, ALL_IRQ_BITS, "IRQ_ENABLE holds bits 5:0");
        expect_write(ADDRESS_IRQ_ENABLE, OVERRUN_BIT, "IRQ_ENABLE write of bit 5");
        expect_read(ADDRESS_IRQ_ENABLE, OVERRUN_BIT, "IRQ_ENABLE[5] reads back alone");

        // ====================================================================
        // Set and clear
        // ====================================================================

        // No event, then every other event
        watch_irq(200);
        check(irq_changes == 0, "irq stays low with no overrun event");
        expect_read(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS[5] not set without an overrun event");
        drive_beats(6'b111111);
        wait_axi(6);
        expect_read(ADDRESS_IRQ_STATUS, 32'h0000_001F, "IRQ_STATUS[5] not set by the other events");
        check(~irq, "irq low with the other events and IRQ_ENABLE 0x20");
        expect_write(ADDRESS_IRQ_STATUS, 32'h0000_001F, "IRQ_STATUS clear of bits 4:0");
        expect_write(ADDRESS_IRQ_ENABLE, 32'd0, "IRQ_ENABLE off");

        // Set, then writes that leave bit 5
        overrun_at(2);
        wait_axi(6);
        expect_read(ADDRESS_IRQ_STATUS, OVERRUN_BIT, "IRQ_STATUS[5] set by an overrun event");
        check(~irq, "irq low with IRQ_STATUS[5] and IRQ_ENABLE 0");
        expect_write(ADDRESS_IRQ_STATUS, 32'h0000_001F, "IRQ_STATUS write of 0x1F");
        expect_read(ADDRESS_IRQ_STATUS, OVERRUN_BIT, "IRQ_STATUS[5] kept by a write of 0x1F");
        expect_write(ADDRESS_IRQ_STATUS, 32'h0000_0000, "IRQ_STATUS write of 0");
        expect_read(ADDRESS_IRQ_STATUS, OVERRUN_BIT, "IRQ_STATUS[5] kept by a write of 0");
        expect_write(ADDRESS_IRQ_STATUS, 32'hFFFF_FFDF, "IRQ_STATUS write of 0xFFFF_FFDF");
        expect_read(ADDRESS_IRQ_STATUS, OVERRUN_BIT, "IRQ_STATUS[5] kept by a write of 0xFFFF_FFDF");

        // Clear by a write of 1
        expect_write(ADDRESS_IRQ_STATUS, OVERRUN_BIT, "IRQ_STATUS write of 0x20");
        expect_read(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS[5] cleared by a write of 1");
        overrun_at(2);
        wait_axi(6);
        expect_read(ADDRESS_IRQ_STATUS, OVERRUN_BIT, "IRQ_STATUS[5] set again after a clear");
        expect_write(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, "IRQ_STATUS write of 0xFFFF_FFFF");
        expect_read(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS[5] cleared by a write of 0xFFFF_FFFF");

        // irq for every pattern of status and enable bits
        for (status_bits = 0; status_bits < 64; status_bits = status_bits + 1) begin
            expect_write(ADDRESS_IRQ_STATUS, ALL_IRQ_BITS, "IRQ_STATUS clear for the irq table");
            wait_axi(4);
            fork
                drive_beats({status_bits[4], 1'b0, status_bits[3:0]});
                if (status_bits[5])
                    overrun_at(1);
            join
            wait_axi(6);
            expect_read(ADDRESS_IRQ_STATUS, status_bits, "IRQ_STATUS set by its events");
            for (enable_bits = 0; enable_bits < 64; enable_bits = enable_bits + 1) begin
                axi_write(ADDRESS_IRQ_ENABLE, enable_bits);
                wait_axi(3);
                $sformat(text, "irq with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h",
                                 status_bits, enable_bits);
                check(irq === |(status_bits[5:0] & enable_bits[5:0]), text);
            end
            expect_read(ADDRESS_IRQ_ENABLE, ALL_IRQ_BITS, "IRQ_ENABLE reads back 0x3F");
        end

        // ====================================================================
        // Crossing at each phase
        // ====================================================================

        expect_write(ADDRESS_IRQ_STATUS, ALL_IRQ_BITS, "IRQ_STATUS clear before the crossing");
        expect_write(ADDRESS_IRQ_ENABLE, OVERRUN_BIT, "IRQ_ENABLE bit 5");
        expect_read(ADDRESS_IRQ_ENABLE, OVERRUN_BIT, "IRQ_ENABLE[5] reads back before the crossing");

        // One event per trial at every offset
        for (offset = 0; offset <= SWEEP_LAST + EVENT_GAP; offset = offset + 1) begin
            flag_trial(offset, 1, 1'b0);
            phase   = event_at_axi_edge ? 1 : 0;
            latency = irq_edge - event_edge;
            rise_edge[offset]  = irq_edge - trial_base;
            rise_phase[offset] = phase;
            if (irq_edge > 0) begin
                latency_trials[phase] = latency_trials[phase] + 1;
                if (latency < latency_low[phase])
                    latency_low[phase] = latency;
                if (latency > latency_high[phase])
                    latency_high[phase] = latency;
            end
            if (event_at_axi_edge)
                check((irq_edge > 0) & (latency == 4),
                      "irq 4 clk cycles after an overrun event at an axi_clk edge");
            else
                check((irq_edge > 0) & (latency == 3),
                      "irq 3 clk cycles after an overrun event between axi_clk edges");
            check(irq_changes == 1, "irq rises once and stays high after one overrun event");
            expect_read(ADDRESS_IRQ_STATUS, OVERRUN_BIT, "IRQ_STATUS[5] after one overrun event");
            fork
                axi_write(ADDRESS_IRQ_STATUS, OVERRUN_BIT);
                watch_irq(TRIAL_WINDOW);
            join
            check(irq_changes == 1, "irq falls once and stays low after the clear of one event");
            expect_read(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS[5] set once by one overrun event");
        end
        check(latency_trials[0] > 0, "overrun events between axi_clk edges in the sweep");
        check(latency_trials[1] > 0, "overrun events at axi_clk edges in the sweep");
        $display("NOTE irq after an overrun event at an axi_clk edge: %0d to %0d clk cycles in %0d trials",
                 latency_low[1], latency_high[1], latency_trials[1]);
        $display("NOTE irq after an overrun event between axi_clk edges: %0d to %0d clk cycles in %0d trials",
                 latency_low[0], latency_high[0], latency_trials[0]);

        // Two events six clk cycles apart, without a clear
        for (offset = 0; offset < 2; offset = offset + 1) begin
            flag_trial(offset, 2, 1'b0);
            latency = irq_edge - event_edge;
            if (event_at_axi_edge)
                check((irq_edge > 0) & (latency == 4), "irq 4 clk cycles after the first of two events");
            else
                check((irq_edge > 0) & (latency == 3), "irq 3 clk cycles after the first of two events");
            check(irq_changes == 1, "irq rises once for two overrun events");
            expect_read(ADDRESS_IRQ_STATUS, OVERRUN_BIT, "IRQ_STATUS[5] after two overrun events");
        end

        // ====================================================================
        // Clear meeting an event
        // ====================================================================

        // The clear is timed where irq falls after the write alone, and each
        // event where irq rises after it alone. Both edges pass through the
        // irq register, so its delay cancels.
        flag_trial(0, 0, 1'b1);
        fall_edge = irq_edge - trial_base;
        check(irq_edge > 0, "irq falls after the clear of bit 5");
        expect_read(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS[5] cleared alone");
        $display("NOTE the clear of IRQ_STATUS[5] alone takes effect at edge %0d", fall_edge);

        met = 0;
        for (offset = 0; offset <= SWEEP_LAST; offset = offset + 1) begin
            flag_trial(offset, 1, 1'b1);
            expected = (rise_edge[offset] >= fall_edge) ? OVERRUN_BIT : 32'd0;
            if (rise_edge[offset] == fall_edge) begin
                met  = met + 1;
                text = "IRQ_STATUS[5] stays set when its clear meets an overrun event";
            end else begin
                $sformat(text, "IRQ_STATUS[5] after a clear and an overrun event %0d edges apart",
                                 rise_edge[offset] - fall_edge);
            end
            expect_read(ADDRESS_IRQ_STATUS, expected, text);
            check(irq === expected[5], "irq follows IRQ_STATUS[5] after the trial");
        end
        check(met >= 2, "an overrun event at each phase met the clear in the sweep");

        // Two events, the clear between them
        for (offset = 0; offset <= SWEEP_LAST; offset = offset + 1) begin
            flag_trial(offset, 2, 1'b1);
            if ((rise_edge[offset] >= fall_edge) | (rise_edge[offset + EVENT_GAP] >= fall_edge))
                expected = OVERRUN_BIT;
            else
                expected = 32'd0;
            if ((rise_edge[offset] < fall_edge) & (rise_edge[offset + EVENT_GAP] >= fall_edge)) begin
                second_seen[rise_phase[offset]] = second_seen[rise_phase[offset]] + 1;
                text = "IRQ_STATUS[5] set by the second of two events six clk cycles apart";
            end else begin
                text = "IRQ_STATUS[5] after a clear and two overrun events";
            end
            expect_read(ADDRESS_IRQ_STATUS, expected, text);
        end
        check(second_seen[0] > 0, "a second event between axi_clk edges followed the clear");
        check(second_seen[1] > 0, "a second event at an axi_clk edge followed the clear");

        // ====================================================================
        // Core reset alone
        // ====================================================================

        for (flag = 1; flag >= 0; flag = flag - 1) begin
            for (phase = 0; phase < 2; phase = phase + 1) begin
                for (length = RESET_CYCLES; length <= RESET_CYCLES + 1; length = length + 1) begin
                    prepare(1'b1, flag[0], "overrun_events at 1 before the core reset");
                    expect_write(ADDRESS_IRQ_ENABLE, OVERRUN_BIT, "IRQ_ENABLE bit 5 before the core reset");
                    wait_axi(3);
                    check(irq === flag[0], "irq before the core reset");
                    in_reset_done = 1'b0;
                    fork
                        core_reset_pulse(phase, length);
                        begin
                            @(posedge core_reset);
                            axi_read(ADDRESS_IRQ_STATUS);
                            in_reset_status = last_data;
                            in_reset_done   = last_done;
                            in_reset_held   = core_reset;
                        end
                    join
                    check(in_reset_held, "IRQ_STATUS read inside the core reset");
                    if (flag) begin
                        check(in_reset_done & (in_reset_status == OVERRUN_BIT),
                              "IRQ_STATUS[5] kept in a core reset");
                        check(reset_irq_changes == 0, "irq stays high through a core reset");
                    end else begin
                        check(in_reset_done & (in_reset_status == 32'd0),
                              "no overrun raised by a core reset");
                        check(reset_irq_changes == 0, "irq stays low through a core reset");
                    end
                    watch_irq(48);
                    check(irq_changes == 0, "irq holds after the release of a core reset");
                    if (flag)
                        expect_read(ADDRESS_IRQ_STATUS, OVERRUN_BIT, "IRQ_STATUS[5] kept after a core reset");
                    else
                        expect_read(ADDRESS_IRQ_STATUS, 32'd0, "no overrun raised by the release of a core reset");
                    expect_read(ADDRESS_IRQ_ENABLE, OVERRUN_BIT, "IRQ_ENABLE[5] kept through a core reset");
                end
            end
        end

        // Events at the first edges after a core reset
        for (phase = 0; phase < 2; phase = phase + 1) begin
            for (offset = 0; offset < 2; offset = offset + 1) begin
                prepare(1'b1, 1'b0, "overrun_events at 1 before the core reset");
                core_reset_pulse(phase, RESET_CYCLES);
                fork
                    overrun_at(offset);
                    watch_irq(TRIAL_WINDOW);
                join
                check((irq_edge > 0) & (irq_edge - event_edge == (event_at_axi_edge ? 4 : 3)),
                      "irq after an overrun event just after a core reset");
                expect_read(ADDRESS_IRQ_STATUS, OVERRUN_BIT,
                            "IRQ_STATUS[5] set by an overrun event just after a core reset");
            end
        end

        // Events at the last edges before a core reset are only reported.
        // An event that the core takes at the edge where the reset takes
        // effect can reach the register side after core_in_reset has risen.
        for (phase = 0; phase < 2; phase = phase + 1) begin
            for (offset = 1; offset <= 6; offset = offset + 1) begin
                prepare(1'b1, 1'b0, "overrun_events at 1 before the core reset");
                @(negedge axi_clk);
                repeat (phase) @(negedge clk);
                fork
                    overrun_at(offset);
                    begin
                        repeat (3) @(negedge clk);
                        rst_n = 1'b0;
                        repeat (RESET_CYCLES) @(negedge clk);
                        rst_n = 1'b1;
                    end
                    begin
                        @(posedge core_reset);
                        @(negedge clk);
                        reset_edge = clk_edges;
                    end
                join
                wait (core_reset === 1'b0);
                wait_axi(6);
                axi_read(ADDRESS_IRQ_STATUS);
                $display("NOTE overrun event %0d clk edges from the edge at which the core reset takes effect, %0s: IRQ_STATUS 0x%02h",
                         event_edge - reset_edge, event_at_axi_edge ? "at an axi_clk edge" : "between axi_clk edges",
                         last_data);
                if (event_edge - reset_edge < -1)
                    check(last_data == OVERRUN_BIT, "IRQ_STATUS[5] set by an overrun event before a core reset");
            end
        end

        // ====================================================================
        // AXI reset alone
        // ====================================================================

        // Flag, enable and irq return to 0 with overrun_events at 1 throughout
        prepare(1'b1, 1'b1, "overrun_events at 1 before the AXI reset");
        expect_write(ADDRESS_IRQ_ENABLE, ALL_IRQ_BITS, "IRQ_ENABLE 0x3F before the AXI reset");
        wait_axi(3);
        check(irq, "irq high before the AXI reset");
        fork
            axi_reset_pulse;
            begin
                @(posedge axi_reset);
                wait_axi(2);
                check(~irq, "irq low in the AXI reset");
            end
        join
        wait (axi_reset === 1'b0);
        expect_read(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS[5] cleared by the AXI reset");
        expect_read(ADDRESS_IRQ_ENABLE, 32'd0, "IRQ_ENABLE[5] cleared by the AXI reset");
        expect_write(ADDRESS_IRQ_ENABLE, OVERRUN_BIT, "IRQ_ENABLE bit 5 after the AXI reset");
        watch_irq(48);
        check(irq_changes == 0, "irq stays low after the AXI reset");
        expect_read(ADDRESS_IRQ_STATUS, 32'd0, "no overrun raised by the AXI reset");
        expect_read(ADDRESS_ID, BLOCK_ID, "ID after the AXI reset");

        // One event at every clk edge of the reset, with either toggle value.
        // Offset 0 is the edge after the one at which the reset takes effect.
        for (offset = 0; offset <= AXI_RESET_EDGES + 1; offset = offset + 1) begin
            for (toggle = 0; toggle < 2; toggle = toggle + 1) begin
                prepare(toggle[0], 1'b1, "overrun_events ready for the AXI reset");
                expect_write(ADDRESS_IRQ_ENABLE, OVERRUN_BIT, "IRQ_ENABLE bit 5 before the AXI reset");
                fork
                    axi_reset_pulse;
                    begin
                        @(posedge axi_reset);
                        overrun_at(offset + 1);
                        in_reset_held = axi_reset;
                    end
                join
                wait (axi_reset === 1'b0);
                wait_axi(6);
                if (offset < AXI_RESET_EDGES - 1) begin
                    check(in_reset_held, "overrun event inside the AXI reset");
                    check(overrun_events === ~toggle[0], "overrun_events counts an event in the AXI reset");
                    expect_read(ADDRESS_IRQ_STATUS, 32'd0, "an overrun event in the AXI reset leaves IRQ_STATUS[5] clear");
                    expect_read(ADDRESS_IRQ_ENABLE, 32'd0, "IRQ_ENABLE[5] cleared by the AXI reset");
                    expect_write(ADDRESS_IRQ_ENABLE, OVERRUN_BIT, "IRQ_ENABLE bit 5 after the AXI reset");
                    watch_irq(48);
                    check(irq_changes == 0, "irq stays low after an overrun event in the AXI reset");
                    expect_read(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS[5] clear after an overrun event in the AXI reset");
                end else if (offset == AXI_RESET_EDGES - 1) begin
                    axi_read(ADDRESS_IRQ_STATUS);
                    $display("NOTE overrun event at the clk edge at which the AXI reset ends: IRQ_STATUS 0x%02h", last_data);
                end else begin
                    check(~in_reset_held, "overrun event after the AXI reset");
                    expect_read(ADDRESS_IRQ_STATUS, OVERRUN_BIT, "IRQ_STATUS[5] set by an overrun event just after the AXI reset");
                end
            end
        end

        // The register side follows the toggle through the reset
        expect_write(ADDRESS_IRQ_ENABLE, OVERRUN_BIT, "IRQ_ENABLE bit 5 after the AXI resets");
        flag_trial(2, 1, 1'b0);
        check((irq_edge > 0) & (irq_edge - event_edge == (event_at_axi_edge ? 4 : 3)),
              "irq after an event after the AXI reset");
        expect_read(ADDRESS_IRQ_STATUS, OVERRUN_BIT, "IRQ_STATUS[5] set by an event after the AXI reset");

        if (failures == 0)
            $display("PASS overrun_tb %0d checks", checks);
        else
            $display("FAIL overrun_tb %0d of %0d checks", failures, checks);
        if (failures != 0)
            $fatal(1, "overrun_tb failed");
        $finish;
    end

    initial begin
        #2_000_000_000;
        $fatal(1, "overrun_tb timeout");
    end

endmodule

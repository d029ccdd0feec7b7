// ----------------------------------------------------------------------------
// brx_tb.sv  Self-checking top-level testbench of brx
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module brx_tb;

// ----------------------------------------------------------------------------
// Register map and fixed sizes
// ----------------------------------------------------------------------------

localparam logic [11:0] ADDR_ID               = 12'h000;
localparam logic [11:0] ADDR_CTRL             = 12'h004;
localparam logic [11:0] ADDR_DELIMITER_LO     = 12'h008;
localparam logic [11:0] ADDR_DELIMITER_HI     = 12'h00C;
localparam logic [11:0] ADDR_WINDOW           = 12'h010;
localparam logic [11:0] ADDR_THRESHOLD        = 12'h014;
localparam logic [11:0] ADDR_STATUS           = 12'h018;
localparam logic [11:0] ADDR_IRQ_STATUS       = 12'h01C;
localparam logic [11:0] ADDR_IRQ_ENABLE       = 12'h020;
localparam logic [11:0] ADDR_COMMAND          = 12'h024;
localparam logic [11:0] ADDR_DECODED_COUNT    = 12'h030;
localparam logic [11:0] ADDR_FAILED_COUNT     = 12'h034;
localparam logic [11:0] ADDR_DROPPED_COUNT    = 12'h038;
localparam logic [11:0] ADDR_MISSING_COUNT    = 12'h03C;
localparam logic [11:0] ADDR_SECOND_COUNT     = 12'h040;
localparam logic [11:0] ADDR_ITERATION_CYCLES = 12'h044;
localparam logic [11:0] ADDR_CODEWORD_CYCLES  = 12'h048;
localparam logic [11:0] ADDR_CODEWORD_COUNT   = 12'h04C;
localparam logic [11:0] ADDR_BACKLOG_COUNT    = 12'h050;

localparam logic [31:0] RESET_ID              = 32'h4252_5803;
localparam logic [31:0] RESET_CTRL            = 32'h0000_0062;
localparam logic [31:0] RESET_DELIMITER_LO    = 32'hB2C5_0FA1;
localparam logic [31:0] RESET_DELIMITER_HI    = 32'h5AE3_C1D6;
localparam logic [31:0] RESET_WINDOW          = 32'h0180_0000;
localparam logic [31:0] RESET_THRESHOLD       = 32'h0384_0038;

localparam logic [31:0] NOISE_WINDOW          = 32'h0008_0000;
localparam logic [31:0] ENABLED_CTRL          = RESET_CTRL | 32'd1;

localparam logic [1:0]  OKAY                  = 2'b00;
localparam logic [1:0]  SLVERR                = 2'b10;

localparam int          WORDS_PER_CODEWORD    = 114;
localparam int          LINES_PER_SET         = 115;
localparam int          LINES_PER_RECORD      = 1 + 6 * LINES_PER_SET;
localparam int          STREAM_CAPACITY       = 1 << 17;
localparam int          EXPECT_CAPACITY       = 1 << 17;
localparam int          BURST_CAPACITY        = 24;
localparam int          LINE_RATE_WORDS       = 1080;
localparam int          LINE_RATE_CYCLES      = 1958;
localparam int          MINIMUM_ITERATION     = 440;
// mac_burst_ready after a burst, interface specification section 3
localparam int          BURST_READY_CYCLES    = 4;
localparam int          WINDOW_READY_CYCLES   = 9;

// ----------------------------------------------------------------------------
// Ports of the design
// ----------------------------------------------------------------------------

logic         clk               = 1'b0;
logic         axi_clk           = 1'b0;
logic         rst_n             = 1'b1;
logic         axi_rst_n         = 1'b1;

logic [63:0]  llr_data          = 64'd0;
logic         llr_valid         = 1'b0;

wire  [127:0] mac_data;
wire          mac_valid;
wire          mac_last;
wire  [15:0]  mac_status;
logic         mac_ready         = 1'b0;

logic         mac_burst_valid   = 1'b0;
logic [7:0]   mac_burst_count   = 8'd0;
wire          mac_burst_ready;

logic [11:0]  s_axi_awaddr      = 12'd0;
logic [2:0]   s_axi_awprot      = 3'd0;
logic         s_axi_awvalid     = 1'b0;
wire          s_axi_awready;
logic [31:0]  s_axi_wdata       = 32'd0;
logic [3:0]   s_axi_wstrb       = 4'd0;
logic         s_axi_wvalid      = 1'b0;
wire          s_axi_wready;
wire  [1:0]   s_axi_bresp;
wire          s_axi_bvalid;
logic         s_axi_bready      = 1'b0;
logic [11:0]  s_axi_araddr      = 12'd0;
logic [2:0]   s_axi_arprot      = 3'd0;
logic         s_axi_arvalid     = 1'b0;
wire          s_axi_arready;
wire  [31:0]  s_axi_rdata;
wire  [1:0]   s_axi_rresp;
wire          s_axi_rvalid;
logic         s_axi_rready      = 1'b0;

wire          irq;

logic         scan_en           = 1'b0;
logic [15:0]  scan_in           = 16'd0;
wire  [15:0]  scan_out;

brx dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .llr_data        (llr_data),
    .llr_valid       (llr_valid),
    .mac_data        (mac_data),
    .mac_valid       (mac_valid),
    .mac_last        (mac_last),
    .mac_status      (mac_status),
    .mac_ready       (mac_ready),
    .mac_burst_valid (mac_burst_valid),
    .mac_burst_count (mac_burst_count),
    .mac_burst_ready (mac_burst_ready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .irq             (irq),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
);

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------

real         period_ns  = 0.709;
real         high_ns    = 0.355;
real         low_ns     = 0.354;
int unsigned clk_cycle  = 0;
int unsigned axi_cycle  = 0;

// axi_clk toggles on every clk rising edge, so its rising edges coincide
// with every other clk rising edge.
initial begin : clock_source
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
        #(low_ns);
        clk     = 1'b1;
        axi_clk = ~axi_clk;
        #(high_ns);
        clk     = 1'b0;
    end
end

always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

always @(posedge axi_clk)
    axi_cycle <= axi_cycle + 1;

// Every stimulus changes at a clk falling edge, and every output is sampled
// there. An AXI tick is a falling edge of clk while axi_clk is high.
task automatic clk_tick();
    @(negedge clk);
endtask

task automatic axi_tick();
    @(negedge clk);
    while (!axi_clk)
        @(negedge clk);
endtask

// ----------------------------------------------------------------------------
// Reporting
// ----------------------------------------------------------------------------

string test_name       = "basic";
int    seed            = 1;
int    errors          = 0;
int    watchdog_cycles = 20000;
bit    finished        = 1'b0;

function automatic void finish_bench();
    if (!finished) begin
        finished = 1'b1;
        $display("run %s ends after %0d clk cycles", test_name, clk_cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end
endfunction

function automatic void fail(input string message);
    errors++;
    if (errors <= 25)
        $display("error: %0.3f ns, cycle %0d: %s", $realtime, clk_cycle, message);
    if (errors >= 25)
        finish_bench();
endfunction

function automatic void note(input string message);
    $display("note: %0.3f ns, cycle %0d: %s", $realtime, clk_cycle, message);
endfunction

initial begin : watchdog
    @(negedge clk);
    while (clk_cycle < watchdog_cycles)
        @(negedge clk);
    fail($sformatf("watchdog: run %s did not finish within %0d cycles", test_name, watchdog_cycles));
    finish_bench();
end

// ----------------------------------------------------------------------------
// Test case vectors
// ----------------------------------------------------------------------------

logic [63:0]  stream_memory [0:STREAM_CAPACITY-1];
logic [63:0]  case_memory   [0:127];
logic [127:0] expect_memory [0:EXPECT_CAPACITY-1];

string        case_name        = "";
int           case_words       = 0;
logic [63:0]  case_delimiter   = 64'd0;
logic [31:0]  case_window      = 32'd0;
logic [31:0]  case_threshold   = 32'd0;
logic [31:0]  case_ctrl        = 32'd0;
int           case_bursts      = 0;
int           case_burst_word  [0:BURST_CAPACITY-1];
int           case_burst_count [0:BURST_CAPACITY-1];
int           case_beats       = 0;

function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
        return 1'b0;
    $fclose(handle);
    return 1'b1;
endfunction

task automatic load_case(input string name);
    string folder;
    int    beats_sum;

    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "case.hex"}) || !file_exists({folder, "stream.hex"})
            || !file_exists({folder, "expect.hex"})) begin
        fail($sformatf("case %s: vector files missing in %s", name, folder));
        finish_bench();
    end

    for (int i = 0; i < 128; i++)
        case_memory[i] = 64'd0;
    $readmemh({folder, "case.hex"}, case_memory);

    case_name      = name;
    built_span     = 0;
    case_words     = int'(case_memory[0]);
    case_delimiter = case_memory[1];
    case_window    = case_memory[2][31:0];
    case_threshold = case_memory[3][31:0];
    case_ctrl      = case_memory[4][31:0];
    case_bursts    = int'(case_memory[5]);
    if (case_bursts < 1 || case_bursts > BURST_CAPACITY) begin
        fail($sformatf("case %s: %0d bursts, the bench takes 1 to %0d", name, case_bursts, BURST_CAPACITY));
        finish_bench();
    end

    beats_sum = 0;
    for (int b = 0; b < case_bursts; b++) begin
        case_burst_word[b]  = int'(case_memory[6 + 3 * b]);
        case_burst_count[b] = int'(case_memory[7 + 3 * b]);
        beats_sum += int'(case_memory[8 + 3 * b]);
        if (int'(case_memory[8 + 3 * b]) != case_burst_count[b])
            fail($sformatf("case %s: burst %0d has %0d codewords but %0d status beats", name, b,
                           case_burst_count[b], int'(case_memory[8 + 3 * b])));
    end
    case_beats = int'(case_memory[6 + 3 * case_bursts]);
    if (case_beats != beats_sum)
        fail($sformatf("case %s: %0d status beats in total, bursts add up to %0d", name, case_beats, beats_sum));

    if (case_words < 1 || case_words > STREAM_CAPACITY || case_beats * LINES_PER_RECORD > EXPECT_CAPACITY) begin
        fail($sformatf("case %s: %0d stream words and %0d status beats exceed the bench memories",
                       name, case_words, case_beats));
        finish_bench();
    end

    $readmemh({folder, "stream.hex"}, stream_memory, 0, case_words - 1);
    $readmemh({folder, "expect.hex"}, expect_memory, 0, case_beats * LINES_PER_RECORD - 1);

    $display("case %s: %0d stream words, %0d bursts, %0d status beats, CTRL %08h",
             name, case_words, case_bursts, case_beats, case_ctrl);
endtask

// ----------------------------------------------------------------------------
// Drivers, monitors and runs
// ----------------------------------------------------------------------------

`include "tb/brx_tb_axi.svh"
`include "tb/brx_tb_traffic.svh"
`include "tb/brx_tb_data_runs.svh"
`include "tb/brx_tb_control_runs.svh"
`include "tb/brx_tb_line_runs.svh"
`include "tb/brx_tb_long_runs.svh"

// ----------------------------------------------------------------------------
// Run selection
// ----------------------------------------------------------------------------

initial begin : main
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Watchdogs at about three times the cycles each run takes
    case (test_name)
        "basic":            watchdog_cycles = 15000;
        "workload":         watchdog_cycles = 45000;
        "second_candidate": watchdog_cycles = 20000;
        "near_limit":       watchdog_cycles = 16000;
        "bursts":           watchdog_cycles = 180000;
        "failing":          watchdog_cycles = 1350000;
        "ready_low":        watchdog_cycles = 250000;
        "ready_drops":      watchdog_cycles = 15000;
        "registers":        watchdog_cycles = 15000;
        "alignment":        watchdog_cycles = 100000;
        "resets":           watchdog_cycles = 170000;
        "backlog":          watchdog_cycles = 1000000;
        "backlog_fullrate": watchdog_cycles = 60000;
        "overrun":          watchdog_cycles = 130000;
        "burst_gap":        watchdog_cycles = 120000;
        "stall_bursts":     watchdog_cycles = 200000;
        "noise_line":       watchdog_cycles = 1100000;
        "slow_line":        watchdog_cycles = 250000;
        "long_stall":       watchdog_cycles = 3300000;
        default:            watchdog_cycles = 1000;
    endcase

    case (test_name)
        "basic":            run_basic();
        "workload":         run_workload();
        "second_candidate": run_single_case("second_candidate", SECOND_CANDIDATE_WEIGHT);
        "near_limit":       run_single_case("near_limit", NEAR_LIMIT_WEIGHT);
        "alignment":        run_alignment();
        "bursts", "burst_gap":                run_bursts();
        "failing", "noise_line", "slow_line": run_failing();
        "ready_low", "stall_bursts":          run_ready_low();
        "ready_drops":      run_ready_drops();
        "registers":        run_registers();
        "resets":           run_resets();
        "backlog": begin
            run_backlog();
            run_overrun();
        end
        "backlog_fullrate": run_backlog_fullrate();
        "overrun":          run_overrun();
        "long_stall":       run_long_stall();
        default: begin
            fail($sformatf("unknown run %s", test_name));
        end
    endcase
    if (line_plan_kind.size() > 0)
        run_line_plan();

    finish_bench();
end

endmodule

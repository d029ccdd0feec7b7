// ----------------------------------------------------------------------------
// brx_xcheck_tb.sv  Four-state check of the control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module brx_xcheck_tb;

localparam real PERIOD_NS = 0.709;

logic         clk             = 1'b0;
logic         axi_clk         = 1'b0;
logic         rst_n           = 1'b1;
logic         axi_rst_n       = 1'b1;
logic [63:0]  llr_data        = 64'd0;
logic         llr_valid       = 1'b0;
logic         mac_ready       = 1'b1;
logic         mac_burst_valid = 1'b0;
logic [7:0]   mac_burst_count = 8'd0;
logic [11:0]  s_axi_awaddr    = 12'd0;
logic         s_axi_awvalid   = 1'b0;
logic [31:0]  s_axi_wdata     = 32'd0;
logic         s_axi_wvalid    = 1'b0;
logic         s_axi_bready    = 1'b1;
logic [11:0]  s_axi_araddr    = 12'd0;
logic         s_axi_arvalid   = 1'b0;
logic         s_axi_rready    = 1'b1;

wire  [127:0] mac_data;
wire          mac_valid;
wire          mac_last;
wire  [15:0]  mac_status;
wire          mac_burst_ready;
wire          s_axi_awready;
wire          s_axi_wready;
wire  [1:0]   s_axi_bresp;
wire          s_axi_bvalid;
wire          s_axi_arready;
wire  [31:0]  s_axi_rdata;
wire  [1:0]   s_axi_rresp;
wire          s_axi_rvalid;
wire          irq;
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
    .s_axi_awprot    (3'd0),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (4'hF),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (3'd0),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .irq             (irq),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
);

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------

int clk_cycle = 0;

initial begin : clock_source
    forever begin
        #(PERIOD_NS / 2.0);
        clk     = 1'b1;
        axi_clk = ~axi_clk;
        clk_cycle++;
        #(PERIOD_NS / 2.0);
        clk     = 1'b0;
    end
end

// ----------------------------------------------------------------------------
// Control outputs
// ----------------------------------------------------------------------------

// Checked at every falling edge once both resets have acted, which is two
// cycles after each pin falls plus the output register. mac_ready is high,
// so every valid cycle is a beat.
bit checking   = 1'b0;
int beats      = 0;
int last_beats = 0;
int errors     = 0;

always @(negedge clk) begin
    if (checking && $isunknown({mac_valid, mac_last, mac_burst_ready, irq, s_axi_awready, s_axi_wready,
                                s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        errors++;
        $error("cycle %0d: unknown control output: mac_valid %b mac_last %b mac_burst_ready %b irq %b awready %b wready %b bvalid %b arready %b rvalid %b",
               clk_cycle, mac_valid, mac_last, mac_burst_ready, irq, s_axi_awready, s_axi_wready,
               s_axi_bvalid, s_axi_arready, s_axi_rvalid);
        if (errors == 10) begin
            $display("XCHECK FAIL");
            $finish;
        end
    end
    if (mac_valid === 1'b1) begin
        beats++;
        if (mac_last === 1'b1)
            last_beats++;
    end
end

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------

task automatic cycles(input int count);
    repeat (count)
        @(negedge clk);
endtask

task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk iff axi_clk);
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    for (int i = 0; i < 40 && (s_axi_awvalid || s_axi_wvalid); i++) begin
        bit aw_taken;
        bit w_taken;
        aw_taken = s_axi_awready === 1'b1;
        w_taken  = s_axi_wready === 1'b1;
        @(negedge clk iff axi_clk);
        if (aw_taken)
            s_axi_awvalid = 1'b0;
        if (w_taken)
            s_axi_wvalid = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
endtask

task automatic axi_read(input logic [11:0] address);
    @(negedge clk iff axi_clk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    for (int i = 0; i < 40 && s_axi_arvalid; i++) begin
        bit ar_taken;
        ar_taken = s_axi_arready === 1'b1;
        @(negedge clk iff axi_clk);
        if (ar_taken)
            s_axi_arvalid = 1'b0;
    end
    s_axi_arvalid = 1'b0;
endtask

localparam logic [63:0] DELIMITER = 64'h5AE3_C1D6_B2C5_0FA1;

task automatic burst();
    mac_burst_count = 8'd1;
    mac_burst_valid = 1'b1;
    while (mac_burst_ready !== 1'b1)
        @(negedge clk);
    @(negedge clk);
    mac_burst_valid = 1'b0;
endtask

// XCHECK_NO_RESET leaves both resets high, which must fail.
initial begin : main
    cycles(2);
`ifndef XCHECK_NO_RESET
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
`endif
    cycles(8);
    checking = 1'b1;
    cycles(24);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    cycles(40);

    // Registers, then a burst of zero words that ends missing
    axi_read(12'h000);
    axi_write(12'h010, 32'h0008_0000);
    axi_write(12'h004, 32'h0000_0063);
    axi_read(12'h004);
    axi_write(12'h020, 32'h0000_000F);
    cycles(8);
    llr_valid = 1'b1;
    burst();
    cycles(120);

    // A burst with the reset delimiter and one zero codeword, decoded from
    // memories that start unknown
    burst();
    for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < 16; n++)
            llr_data[4 * n +: 4] = DELIMITER[16 * k + n] ? 4'h9 : 4'h7;
        @(negedge clk);
    end
    llr_data = 64'd0;
    cycles(1200);
    llr_valid = 1'b0;
    for (int i = 0; i < 6000 && last_beats < 2; i++)
        @(negedge clk);
    axi_read(12'h030);
    cycles(40);

    if (last_beats != 2 || beats != 115)
        $error("%0d beats with %0d mac_last, expected a missing codeword and a decoded one (115 and 2)", beats,
               last_beats);
    if (errors == 0 && last_beats == 2 && beats == 115)
        $display("XCHECK PASS after %0d clk cycles", clk_cycle);
    else
        $display("XCHECK FAIL");
    $finish;
end

initial begin : watchdog
    #(PERIOD_NS * 20000.0);
    $error("watchdog: the check did not finish");
    $finish;
end

endmodule

// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift of random patterns through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD_NS = 10.0;

`include "chains.svh"

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic                   clk = 1'b0;
    logic                   axi_clk = 1'b0;
    logic                   scan_en = 1'b1;
    logic [CHAIN_COUNT-1:0] scan_in = 'x;
    wire  [CHAIN_COUNT-1:0] scan_out;

    // Both resets are held released. Shift takes the scan data pin of
    // every flop, so reset only reaches logic that is off the chains.
    brx dut (
        .clk             (clk),
        .axi_clk         (axi_clk),
        .rst_n           (1'b1),
        .axi_rst_n       (1'b1),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .llr_data        (64'd0),
        .llr_valid       (1'b0),
        .mac_ready       (1'b0),
        .mac_burst_valid (1'b0),
        .mac_burst_count (8'd0),
        .s_axi_awaddr    (12'd0),
        .s_axi_awprot    (3'd0),
        .s_axi_awvalid   (1'b0),
        .s_axi_wdata     (32'd0),
        .s_axi_wstrb     (4'd0),
        .s_axi_wvalid    (1'b0),
        .s_axi_bready    (1'b0),
        .s_axi_araddr    (12'd0),
        .s_axi_arprot    (3'd0),
        .s_axi_arvalid   (1'b0),
        .s_axi_rready    (1'b0),
        .mac_data        (),
        .mac_valid       (),
        .mac_last        (),
        .mac_status      (),
        .mac_burst_ready (),
        .s_axi_awready   (),
        .s_axi_wready    (),
        .s_axi_bresp     (),
        .s_axi_bvalid    (),
        .s_axi_arready   (),
        .s_axi_rdata     (),
        .s_axi_rresp     (),
        .s_axi_rvalid    (),
        .irq             ()
    );

    // Both clocks in phase, as in mode shift
    always #(PERIOD_NS / 2) clk = ~clk;
    always #(PERIOD_NS / 2) axi_clk = ~axi_clk;

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------

    function automatic int longest_chain();
        int longest = 0;
        foreach (CHAIN_LENGTH[chain])
            if (CHAIN_LENGTH[chain] > longest)
                longest = CHAIN_LENGTH[chain];
        return longest;
    endfunction

    // Every chain is loaded, then unloaded while a second pattern goes in.
    localparam int EDGES = 2 * longest_chain() + 32;

    bit pattern [CHAIN_COUNT][EDGES];

    int seed = 1;
    int first_known    [CHAIN_COUNT];
    int checked        [CHAIN_COUNT];
    int mismatches     [CHAIN_COUNT];
    int unknowns       [CHAIN_COUNT];
    int end_mismatches [CHAIN_COUNT];
    int reported;

    // A mismatch is listed in full for the first few only
    function automatic void note(string text);
        if (reported < 20)
            $display("  %s", text);
        reported++;
    endfunction

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    // The bit taken at edge k is driven half a period before it. After edge
    // k a chain of n inverting flops shows bit k + 1 - n at its output,
    // inverted when n is odd, and its first flop holds bit k inverted.
    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        foreach (pattern[chain, edge_index])
            pattern[chain][edge_index] = $urandom_range(1);
        foreach (first_known[chain])
            first_known[chain] = -1;

        $display("scan shift: %0d chains, %0d edges, seed %0d", CHAIN_COUNT, EDGES, seed);

        for (int edge_index = 0; edge_index <= EDGES; edge_index++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                if (edge_index > 0)
                    compare(chain, edge_index - 1);
                if (edge_index < EDGES)
                    scan_in[chain] = pattern[chain][edge_index];
            end
        end

        summarize();
    end

    task automatic compare(int chain, int edge_index);
        int  length = CHAIN_LENGTH[chain];
        int  source = edge_index + 1 - length;
        logic seen = scan_out[chain];
        logic expected;

        if (first_known[chain] < 0 && !$isunknown(seen))
            first_known[chain] = edge_index + 1;

        if ($isunknown(first_qn[chain]) || first_qn[chain] !== ~pattern[chain][edge_index]) begin
            end_mismatches[chain]++;
            note($sformatf("chain %0d edge %0d: first flop %b, expected %b", chain, edge_index,
                           first_qn[chain], ~pattern[chain][edge_index]));
        end

        if (source < 0)
            return;

        expected = pattern[chain][source] ^ length[0];
        checked[chain]++;
        if ($isunknown(seen)) begin
            unknowns[chain]++;
            note($sformatf("chain %0d edge %0d: scan_out unknown (%b)", chain, edge_index, seen));
        end else if (seen !== expected) begin
            mismatches[chain]++;
            note($sformatf("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_index, seen, expected));
        end
        if (last_qn[chain] !== seen) begin
            end_mismatches[chain]++;
            note($sformatf("chain %0d edge %0d: last flop %b, scan_out %b", chain, edge_index,
                           last_qn[chain], seen));
        end
    endtask

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    // The output must stay unknown until the first bit arrives, so the first
    // known edge measures the length of the chain.
    task automatic summarize();
        int failed_chains = 0;
        $display("chain  clock    reported  measured  checked  mismatch  unknown  ends");
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            bit ok = first_known[chain] == CHAIN_LENGTH[chain] && checked[chain] > 0
                     && mismatches[chain] == 0 && unknowns[chain] == 0 && end_mismatches[chain] == 0;
            $display("%5d  %s  %8d  %8d  %7d  %8d  %7d  %4d  %s", chain,
                     CHAIN_ON_AXI[chain] ? "axi_clk" : "clk    ", CHAIN_LENGTH[chain], first_known[chain],
                     checked[chain], mismatches[chain], unknowns[chain], end_mismatches[chain],
                     ok ? "ok" : "FAIL");
            if (!ok)
                failed_chains++;
        end
        if (failed_chains > 0) begin
            $error("SCAN SHIFT FAIL %0d of %0d chains", failed_chains, CHAIN_COUNT);
            $finish;
        end
        $display("SCAN SHIFT PASS %0d chains, %0d edges", CHAIN_COUNT, EDGES);
        $finish;
    endtask

endmodule

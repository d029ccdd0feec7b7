// ----------------------------------------------------------------------------
// brx_message_store.v  Row-state and sign memories with lane serializers
// ----------------------------------------------------------------------------

`default_nettype none

module brx_message_store (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         sign_read_enable,
    input  wire         sign_read_bank,
    input  wire [7:0]   sign_read_address,
    output wire [127:0] old_sign_early,

    input  wire         sign_write_enable,
    input  wire         sign_write_bank,
    input  wire [7:0]   sign_write_address,
    input  wire [127:0] sign_write_data,

    input  wire         state_read,
    input  wire         state_write,
    input  wire [7:0]   state_address,
    input  wire [127:0] writeout_data_0,
    input  wire [127:0] writeout_data_1,
    output reg          prefetch_shift,
    output wire [127:0] prefetch_word_0,
    output wire [127:0] prefetch_word_1
);

    // ------------------------------------------------------------------------
    // Sign banks
    // ------------------------------------------------------------------------

    // Bank 0 holds even layers, bank 1 odd layers
    wire         sign_0_write   = sign_write_enable & ~sign_write_bank;
    wire         sign_1_write   = sign_write_enable & sign_write_bank;
    wire         sign_0_enable  = sign_0_write | (sign_read_enable & ~sign_read_bank);
    wire         sign_1_enable  = sign_1_write | (sign_read_enable & sign_read_bank);
    wire [7:0]   sign_0_address = sign_0_write ? sign_write_address : sign_read_address;
    wire [7:0]   sign_1_address = sign_1_write ? sign_write_address : sign_read_address;
    wire [127:0] sign_0_read_data;
    wire [127:0] sign_1_read_data;

    brx_sram_256x128 u_sign_0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (sign_0_enable),
        .write      (sign_0_write),
        .address    (sign_0_address),
        .write_data (sign_write_data),
        .read_data  (sign_0_read_data)
    );

    brx_sram_256x128 u_sign_1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (sign_1_enable),
        .write      (sign_1_write),
        .address    (sign_1_address),
        .write_data (sign_write_data),
        .read_data  (sign_1_read_data)
    );

    // Sign read register and delay to t+3. Both load in every cycle,
    // because each value is used in one cycle only, and the delay holds the
    // complement, so the inverted flop outputs need no inverter.
    reg         sign_bank_pending;
    reg [127:0] sign_read_data;
    reg [127:0] old_sign_inverted;

    always @(posedge clk) begin
        sign_bank_pending <= sign_read_bank;
        sign_read_data    <= sign_bank_pending ? sign_1_read_data : sign_0_read_data;
        old_sign_inverted <= ~sign_read_data;
    end

    assign old_sign_early = ~old_sign_inverted;

    // ------------------------------------------------------------------------
    // Row-state banks
    // ------------------------------------------------------------------------

    // Macro k holds the states of rows 2i + k, both at the same address, as
    // complements. The write register and the prefetch register then load
    // and drive the macro and the port straight from inverted flop outputs.
    reg          state_enable_pending;
    reg          state_write_pending;
    reg  [7:0]   state_address_pending;
    reg  [127:0] state_data_0;
    reg  [127:0] state_data_1;
    reg  [127:0] prefetch_inverted_0;
    reg  [127:0] prefetch_inverted_1;
    reg          prefetch_pending;
    wire [127:0] state_0_read_data;
    wire [127:0] state_1_read_data;

    always @(posedge clk) begin
        if (reset) begin
            state_enable_pending <= 1'b0;
            state_write_pending  <= 1'b0;
            prefetch_pending     <= 1'b0;
            prefetch_shift       <= 1'b0;
        end else begin
            state_enable_pending <= state_read | state_write;
            state_write_pending  <= state_write;
            prefetch_pending     <= state_enable_pending & ~state_write_pending;
            prefetch_shift       <= prefetch_pending;
        end
        state_address_pending <= state_address;
    end

    // The write register loads in every cycle, since the macro takes it only
    // in the cycle after a write entry.
    always @(posedge clk) begin
        state_data_0 <= writeout_data_0;
        state_data_1 <= writeout_data_1;
    end

    brx_sram_256x128 u_state_0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (state_enable_pending),
        .write      (state_write_pending),
        .address    (state_address_pending),
        .write_data (~state_data_0),
        .read_data  (state_0_read_data)
    );

    brx_sram_256x128 u_state_1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (state_enable_pending),
        .write      (state_write_pending),
        .address    (state_address_pending),
        .write_data (~state_data_1),
        .read_data  (state_1_read_data)
    );

    // Prefetch register, shifted into D at the end of c+3. It loads in
    // every cycle, as D takes it only in the cycle after a read.
    always @(posedge clk) begin
        prefetch_inverted_0 <= state_0_read_data;
        prefetch_inverted_1 <= state_1_read_data;
    end

    assign prefetch_word_0 = ~prefetch_inverted_0;
    assign prefetch_word_1 = ~prefetch_inverted_1;

    // ------------------------------------------------------------------------
    // Schedule checks
    // ------------------------------------------------------------------------

    // The checks wait until reset has acted, because the state before it is
    // not defined. Only the checks read this flag.
    reg reset_acted = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            reset_acted <= 1'b1;
        end else if (reset_acted) begin
            assert (!(sign_read_enable && sign_write_enable && sign_read_bank == sign_write_bank));
            assert (!(state_read && state_write));
        end
    end

endmodule

`default_nettype wire

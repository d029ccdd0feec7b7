// ----------------------------------------------------------------------------
// brx_q_buffer.v  Q buffer banks by layer parity with read register
// ----------------------------------------------------------------------------

`default_nettype none

module brx_q_buffer (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         write_enable,
    input  wire         write_bank,
    input  wire [5:0]   write_address,
    input  wire [767:0] write_data,

    input  wire         read_enable,
    input  wire         read_bank,
    input  wire [5:0]   read_address,
    output wire [767:0] read_data
);

    // ------------------------------------------------------------------------
    // Bank controls
    // ------------------------------------------------------------------------

    // Bank 0 holds even layers, bank 1 odd layers
    wire         bank_0_write   = write_enable & ~write_bank;
    wire         bank_1_write   = write_enable & write_bank;
    wire         bank_0_enable  = bank_0_write | (read_enable & ~read_bank);
    wire         bank_1_enable  = bank_1_write | (read_enable & read_bank);
    wire [5:0]   bank_0_address = bank_0_write ? write_address : read_address;
    wire [5:0]   bank_1_address = bank_1_write ? write_address : read_address;
    wire [767:0] bank_0_read_data;
    wire [767:0] bank_1_read_data;

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    brx_sram_64x256 u_bank_l0_0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_0_enable),
        .write      (bank_0_write),
        .address    (bank_0_address),
        .write_data (write_data[255:0]),
        .read_data  (bank_0_read_data[255:0])
    );

    brx_sram_64x256 u_bank_l0_1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_0_enable),
        .write      (bank_0_write),
        .address    (bank_0_address),
        .write_data (write_data[511:256]),
        .read_data  (bank_0_read_data[511:256])
    );

    brx_sram_64x256 u_bank_l0_2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_0_enable),
        .write      (bank_0_write),
        .address    (bank_0_address),
        .write_data (write_data[767:512]),
        .read_data  (bank_0_read_data[767:512])
    );

    brx_sram_64x256 u_bank_l1_0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_1_enable),
        .write      (bank_1_write),
        .address    (bank_1_address),
        .write_data (write_data[255:0]),
        .read_data  (bank_1_read_data[255:0])
    );

    brx_sram_64x256 u_bank_l1_1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_1_enable),
        .write      (bank_1_write),
        .address    (bank_1_address),
        .write_data (write_data[511:256]),
        .read_data  (bank_1_read_data[511:256])
    );

    brx_sram_64x256 u_bank_l1_2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_1_enable),
        .write      (bank_1_write),
        .address    (bank_1_address),
        .write_data (write_data[767:512]),
        .read_data  (bank_1_read_data[767:512])
    );

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    // The register loads in every cycle, because its value is used only in
    // the cycle after a read and a hold would cost a mux for each bit. It
    // holds the complement, so the inverted flop output drives the port.
    // The bank select is kept as two skip flags, which lets the mux and the
    // inversion map to one cell.
    reg         skip_bank_1;
    reg         skip_bank_0;
    reg [767:0] read_inverted;

    always @(posedge clk) begin
        skip_bank_1 <= ~read_bank;
        skip_bank_0 <= read_bank;
        read_inverted <= ~(({768{skip_bank_1}} | bank_1_read_data) & ({768{skip_bank_0}} | bank_0_read_data));
    end

    assign read_data = ~read_inverted;

    // ------------------------------------------------------------------------
    // Schedule check
    // ------------------------------------------------------------------------

    // The check waits until reset has acted, because the state before it is
    // not defined. Only the check reads this flag.
    reg reset_acted = 1'b0;

    always @(posedge clk) begin
        if (reset)
            reset_acted <= 1'b1;
        else if (reset_acted)
            assert (!(read_enable && write_enable && read_bank == write_bank));
    end

endmodule

`default_nettype wire

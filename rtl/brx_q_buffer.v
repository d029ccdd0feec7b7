// ----------------------------------------------------------------------------
// brx_q_buffer.v  Q buffer banks by layer parity with read register
// ----------------------------------------------------------------------------

`default_nettype none

module brx_q_buffer (
    input  wire         clk,
    input  wire         reset,

    input  wire         write_enable,
    input  wire         write_bank,
    input  wire [5:0]   write_address,
    input  wire [767:0] write_data,

    input  wire         read_enable,
    input  wire         read_bank,
    input  wire [5:0]   read_address,
    output reg  [767:0] read_data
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
        .enable     (bank_0_enable),
        .write      (bank_0_write),
        .address    (bank_0_address),
        .write_data (write_data[255:0]),
        .read_data  (bank_0_read_data[255:0])
    );

    brx_sram_64x256 u_bank_l0_1 (
        .clk        (clk),
        .enable     (bank_0_enable),
        .write      (bank_0_write),
        .address    (bank_0_address),
        .write_data (write_data[511:256]),
        .read_data  (bank_0_read_data[511:256])
    );

    brx_sram_64x256 u_bank_l0_2 (
        .clk        (clk),
        .enable     (bank_0_enable),
        .write      (bank_0_write),
        .address    (bank_0_address),
        .write_data (write_data[767:512]),
        .read_data  (bank_0_read_data[767:512])
    );

    brx_sram_64x256 u_bank_l1_0 (
        .clk        (clk),
        .enable     (bank_1_enable),
        .write      (bank_1_write),
        .address    (bank_1_address),
        .write_data (write_data[255:0]),
        .read_data  (bank_1_read_data[255:0])
    );

    brx_sram_64x256 u_bank_l1_1 (
        .clk        (clk),
        .enable     (bank_1_enable),
        .write      (bank_1_write),
        .address    (bank_1_address),
        .write_data (write_data[511:256]),
        .read_data  (bank_1_read_data[511:256])
    );

    brx_sram_64x256 u_bank_l1_2 (
        .clk        (clk),
        .enable     (bank_1_enable),
        .write      (bank_1_write),
        .address    (bank_1_address),
        .write_data (write_data[767:512]),
        .read_data  (bank_1_read_data[767:512])
    );

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    reg read_pending;
    reg read_bank_pending;

    always @(posedge clk) begin
        if (reset)
            read_pending <= 1'b0;
        else
            read_pending <= read_enable;
        read_bank_pending <= read_bank;
    end

    always @(posedge clk) begin
        if (read_pending)
            read_data <= read_bank_pending ? bank_1_read_data : bank_0_read_data;
    end

    // ------------------------------------------------------------------------
    // Schedule check
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!reset)
            assert (!(read_enable && write_enable && read_bank == write_bank));
    end

endmodule

`default_nettype wire

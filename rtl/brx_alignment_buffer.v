// ----------------------------------------------------------------------------
// brx_alignment_buffer.v  Circular LLR buffer of three macros
// ----------------------------------------------------------------------------

`default_nettype none

module brx_alignment_buffer (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         write_enable,
    input  wire [383:0] write_data,

    input  wire         read_request,
    input  wire [7:0]   read_address,
    output wire         read_grant,
    output reg  [383:0] read_data,

    output reg  [7:0]   write_address,
    output reg  [23:0]  written_position,
    output reg          position_step
);

    // ------------------------------------------------------------------------
    // Port arbitration
    // ------------------------------------------------------------------------

    // Input words have priority, the loader retries in the next cycle
    assign read_grant = read_request & ~write_enable;

    wire       macro_enable  = write_enable | read_request;
    wire [7:0] macro_address = write_enable ? write_address : read_address;

    wire [23:0] next_position = written_position + 24'd96;

    always @(posedge clk) begin
        if (reset) begin
            write_address    <= 8'd0;
            written_position <= 24'd0;
        end else if (write_enable) begin
            write_address    <= write_address + 8'd1;
            written_position <= next_position;
        end
    end

    // Age step of waiting positions
    // A pulse for every 2^20 LLRs written. Positions are compared in modulo
    // 2^24, so a position that waits for long counts these steps instead.
    always @(posedge clk) begin
        if (reset)
            position_step <= 1'b0;
        else
            position_step <= write_enable & (next_position[20] ^ written_position[20]);
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    wire [383:0] macro_read_data;

    brx_sram_256x128 u_bank_0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (macro_enable),
        .write      (write_enable),
        .address    (macro_address),
        .write_data (write_data[127:0]),
        .read_data  (macro_read_data[127:0])
    );

    brx_sram_256x128 u_bank_1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (macro_enable),
        .write      (write_enable),
        .address    (macro_address),
        .write_data (write_data[255:128]),
        .read_data  (macro_read_data[255:128])
    );

    brx_sram_256x128 u_bank_2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (macro_enable),
        .write      (write_enable),
        .address    (macro_address),
        .write_data (write_data[383:256]),
        .read_data  (macro_read_data[383:256])
    );

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    reg read_taken;

    always @(posedge clk) begin
        if (reset)
            read_taken <= 1'b0;
        else
            read_taken <= read_grant;
    end

    always @(posedge clk) begin
        if (read_taken)
            read_data <= macro_read_data;
    end

endmodule

`default_nettype wire

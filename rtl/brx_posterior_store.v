// ----------------------------------------------------------------------------
// brx_posterior_store.v  Posterior banks E and O with read register
// ----------------------------------------------------------------------------

`default_nettype none

module brx_posterior_store (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         read_enable,
    input  wire         read_bank,
    input  wire [7:0]   read_address,
    output wire [767:0] read_data,

    input  wire         write_enable,
    input  wire         write_bank,
    input  wire [2:0]   write_even,
    input  wire [2:0]   write_odd,
    input  wire [7:0]   write_address,
    input  wire [767:0] write_data,

    input  wire         load_request,
    input  wire         load_bank,
    input  wire [7:0]   load_address,
    input  wire [767:0] load_data,
    output wire         load_grant
);

    // ------------------------------------------------------------------------
    // Bank arbitration
    // ------------------------------------------------------------------------

    wire read_even  = read_enable & ~read_bank;
    wire read_odd   = read_enable & read_bank;
    wire even_busy  = read_even | (write_enable & ~write_bank);
    wire odd_busy   = read_odd | (write_enable & write_bank);

    assign load_grant = load_request & (load_bank ? ~odd_busy : ~even_busy);

    wire load_even = load_grant & ~load_bank;
    wire load_odd  = load_grant & load_bank;

    // Each pair of macros takes its own copy of the write selects, so that
    // no select net spans the band.
    wire [2:0]   even_enable = {3{read_even | load_even}} | write_even;
    wire [2:0]   even_write  = {3{load_even}} | write_even;
    wire [2:0]   odd_enable  = {3{read_odd | load_odd}} | write_odd;
    wire [2:0]   odd_write   = {3{load_odd}} | write_odd;
    wire [7:0]   even_other  = load_even ? load_address : read_address;
    wire [7:0]   odd_other   = load_odd ? load_address : read_address;
    wire [767:0] even_read_data;
    wire [767:0] odd_read_data;

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    brx_sram_256x256 u_bank_e0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (even_enable[0]),
        .write      (even_write[0]),
        .address    (write_even[0] ? write_address : even_other),
        .write_data (write_even[0] ? write_data[255:0] : load_data[255:0]),
        .read_data  (even_read_data[255:0])
    );

    brx_sram_256x256 u_bank_e1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (even_enable[1]),
        .write      (even_write[1]),
        .address    (write_even[1] ? write_address : even_other),
        .write_data (write_even[1] ? write_data[511:256] : load_data[511:256]),
        .read_data  (even_read_data[511:256])
    );

    brx_sram_256x256 u_bank_e2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (even_enable[2]),
        .write      (even_write[2]),
        .address    (write_even[2] ? write_address : even_other),
        .write_data (write_even[2] ? write_data[767:512] : load_data[767:512]),
        .read_data  (even_read_data[767:512])
    );

    brx_sram_256x256 u_bank_o0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (odd_enable[0]),
        .write      (odd_write[0]),
        .address    (write_odd[0] ? write_address : odd_other),
        .write_data (write_odd[0] ? write_data[255:0] : load_data[255:0]),
        .read_data  (odd_read_data[255:0])
    );

    brx_sram_256x256 u_bank_o1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (odd_enable[1]),
        .write      (odd_write[1]),
        .address    (write_odd[1] ? write_address : odd_other),
        .write_data (write_odd[1] ? write_data[511:256] : load_data[511:256]),
        .read_data  (odd_read_data[511:256])
    );

    brx_sram_256x256 u_bank_o2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (odd_enable[2]),
        .write      (odd_write[2]),
        .address    (write_odd[2] ? write_address : odd_other),
        .write_data (write_odd[2] ? write_data[767:512] : load_data[767:512]),
        .read_data  (odd_read_data[767:512])
    );

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    // The register loads in every cycle, because its value is used only in
    // the cycle after a read and a hold would cost a mux for each bit. It
    // holds the complement, so the inverted flop output drives the port.
    // The bank select is kept as two skip flags, which lets the mux and the
    // inversion map to one cell.
    reg         skip_odd;
    reg         skip_even;
    reg [767:0] read_inverted;

    // E and O of each pair meet at this mux beside the macros
    always @(posedge clk) begin
        skip_odd <= ~read_bank;
        skip_even <= read_bank;
        read_inverted <= ~(({768{skip_odd}} | odd_read_data) & ({768{skip_even}} | even_read_data));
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

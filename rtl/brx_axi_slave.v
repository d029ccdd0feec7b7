// ----------------------------------------------------------------------------
// brx_axi_slave.v  AXI4-Lite slave with registered ports
// ----------------------------------------------------------------------------

`default_nettype none

module brx_axi_slave (
    input  wire        clk,
    input  wire        reset,

    input  wire [11:0] s_axi_awaddr,
    input  wire [2:0]  s_axi_awprot,
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    output reg  [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [11:0] s_axi_araddr,
    input  wire [2:0]  s_axi_arprot,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,

    output reg         write_request,
    output reg  [9:0]  write_address,
    output reg  [31:0] write_data,
    input  wire        write_response,
    input  wire        write_error,
    output reg  [9:0]  read_address,
    input  wire [31:0] read_data,
    input  wire        read_error
);

    localparam [1:0] RESPONSE_OKAY   = 2'b00;
    localparam [1:0] RESPONSE_SLVERR = 2'b10;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    reg [9:0]  awaddr_port;
    reg        awvalid_port;
    reg [31:0] wdata_port;
    reg        wvalid_port;
    reg        bready_port;
    reg [9:0]  araddr_port;
    reg        arvalid_port;
    reg        rready_port;

    always @(posedge clk) begin
        awaddr_port  <= s_axi_awaddr[11:2];
        awvalid_port <= s_axi_awvalid;
        wdata_port   <= s_axi_wdata;
        wvalid_port  <= s_axi_wvalid;
        bready_port  <= s_axi_bready;
        araddr_port  <= s_axi_araddr[11:2];
        arvalid_port <= s_axi_arvalid;
        rready_port  <= s_axi_rready;
    end

    // Handshakes of the previous edge, seen through the port registers
    reg awready_last;
    reg wready_last;
    reg arready_last;
    reg bvalid_last;
    reg rvalid_last;

    always @(posedge clk) begin
        awready_last <= s_axi_awready;
        wready_last  <= s_axi_wready;
        arready_last <= s_axi_arready;
        bvalid_last  <= s_axi_bvalid;
        rvalid_last  <= s_axi_rvalid;
    end

    wire aw_taken = awready_last & awvalid_port;
    wire w_taken  = wready_last & wvalid_port;
    wire ar_taken = arready_last & arvalid_port;
    wire b_taken  = bvalid_last & bready_port;
    wire r_taken  = rvalid_last & rready_port;

    // ------------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------------

    reg aw_held;
    reg w_held;
    reg write_busy;

    wire write_start = aw_held & w_held & ~write_busy;

    // Each ready is raised for one cycle after its valid has been seen. The
    // registered valid then decides the handshake on its own.
    always @(posedge clk) begin
        if (reset) begin
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
            aw_held       <= 1'b0;
            w_held        <= 1'b0;
            write_busy    <= 1'b0;
            write_request <= 1'b0;
        end else begin
            s_axi_awready <= awvalid_port & ~s_axi_awready & ~aw_taken & ~aw_held & ~write_busy;
            s_axi_wready  <= wvalid_port & ~s_axi_wready & ~w_taken & ~w_held & ~write_busy;

            if (aw_taken)
                aw_held <= 1'b1;
            else if (write_start)
                aw_held <= 1'b0;

            if (w_taken)
                w_held <= 1'b1;
            else if (write_start)
                w_held <= 1'b0;

            if (write_start)
                write_busy <= 1'b1;
            else if (b_taken)
                write_busy <= 1'b0;

            write_request <= write_start;
        end
    end

    always @(posedge clk) begin
        if (aw_taken)
            write_address <= awaddr_port;
        if (w_taken)
            write_data <= wdata_port;
    end

    // bready reaches this flop directly instead of through its port
    // register, because bvalid must fall on the handshake edge itself.
    always @(posedge clk) begin
        if (reset) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp  <= RESPONSE_OKAY;
        end else if (write_response) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------

    reg ar_held;
    reg read_busy;
    reg read_fetch;

    // A write taken with the read goes first and the read returns its value
    wire read_start = ar_held & ~read_busy & ~write_start;

    always @(posedge clk) begin
        if (reset) begin
            s_axi_arready <= 1'b0;
            ar_held       <= 1'b0;
            read_busy     <= 1'b0;
            read_fetch    <= 1'b0;
        end else begin
            s_axi_arready <= arvalid_port & ~s_axi_arready & ~ar_taken & ~ar_held & ~read_busy;

            if (ar_taken)
                ar_held <= 1'b1;
            else if (read_start)
                ar_held <= 1'b0;

            if (read_start)
                read_busy <= 1'b1;
            else if (r_taken)
                read_busy <= 1'b0;

            read_fetch <= read_start;
        end
    end

    always @(posedge clk) begin
        if (ar_taken)
            read_address <= araddr_port;
    end

    always @(posedge clk) begin
        if (reset) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rresp  <= RESPONSE_OKAY;
            s_axi_rdata  <= 32'd0;
        end else if (read_fetch) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
            s_axi_rdata  <= read_data;
        end else if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
        end
    end

endmodule

`default_nettype wire

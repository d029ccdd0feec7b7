// ----------------------------------------------------------------------------
// brx_tb_axi.svh  AXI4-Lite master, resets and port guards
// ----------------------------------------------------------------------------

bit axi_abort            = 1'b0;
bit axi_checks           = 1'b0;
bit axi_write_busy       = 1'b0;
bit axi_read_busy        = 1'b0;
bit core_guard           = 1'b0;
bit axi_guard            = 1'b0;
int axi_timeout          = 400;
int write_accept_edge    = 0;
int write_response_edge  = 0;
int read_accept_edge     = 0;
int irq_rise_edge        = -1;
int irq_fall_edge        = -1;
bit irq_previous         = 1'b0;

// ----------------------------------------------------------------------------
// Write and read transfers
// ----------------------------------------------------------------------------

// The address and data channels open after their own delays in AXI ticks,
// and bready follows the address and data handshakes after b_delay ticks.
task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int aw_delay, input int w_delay, input int b_delay,
                             output logic [1:0] response, output bit completed);
    int aw_wait;
    int w_wait;
    int b_wait;
    int ticks;
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;

    aw_wait   = aw_delay;
    w_wait    = w_delay;
    b_wait    = b_delay;
    ticks     = 0;
    aw_done   = 1'b0;
    w_done    = 1'b0;
    response  = 2'b11;
    completed = 1'b0;
    axi_write_busy = 1'b1;
    axi_tick();

    while (!axi_abort) begin
        if (!aw_done && aw_wait <= 0) begin
            s_axi_awaddr  = address;
            s_axi_awvalid = 1'b1;
        end
        if (!w_done && w_wait <= 0) begin
            s_axi_wdata  = data;
            s_axi_wstrb  = strobe;
            s_axi_wvalid = 1'b1;
        end
        aw_wait--;
        w_wait--;
        if (aw_done && w_done) begin
            if (b_wait <= 0)
                s_axi_bready = 1'b1;
            b_wait--;
        end

        if (s_axi_bvalid && !(aw_done && w_done))
            fail($sformatf("AXI write %03h: bvalid before the address and data were accepted", address));
        aw_fire = s_axi_awvalid && s_axi_awready;
        w_fire  = s_axi_wvalid && s_axi_wready;
        b_fire  = s_axi_bvalid && s_axi_bready;
        if (b_fire)
            response = s_axi_bresp;

        axi_tick();
        if (aw_fire) begin
            aw_done       = 1'b1;
            s_axi_awvalid = 1'b0;
        end
        if (w_fire) begin
            w_done       = 1'b1;
            s_axi_wvalid = 1'b0;
        end
        if ((aw_fire || w_fire) && aw_done && w_done)
            write_accept_edge = axi_cycle;
        if (b_fire) begin
            completed           = 1'b1;
            write_response_edge = axi_cycle;
            break;
        end
        if (axi_abort)
            break;
        ticks++;
        if (ticks > axi_timeout) begin
            fail($sformatf("AXI write %03h: no response within %0d axi_clk cycles (aw %0d, w %0d)",
                           address, axi_timeout, aw_done, w_done));
            break;
        end
    end

    s_axi_awvalid  = 1'b0;
    s_axi_wvalid   = 1'b0;
    s_axi_bready   = 1'b0;
    axi_write_busy = 1'b0;
endtask

task automatic axi_read_raw(input logic [11:0] address, input int r_delay,
                            output logic [31:0] data, output logic [1:0] response, output bit completed);
    int  r_wait;
    int  ticks;
    bit  ar_done;
    bit  ar_fire;
    bit  r_fire;

    r_wait    = r_delay;
    ticks     = 0;
    ar_done   = 1'b0;
    data      = 32'd0;
    response  = 2'b11;
    completed = 1'b0;
    axi_read_busy = 1'b1;
    axi_tick();

    while (!axi_abort) begin
        if (!ar_done) begin
            s_axi_araddr  = address;
            s_axi_arvalid = 1'b1;
        end else begin
            if (r_wait <= 0)
                s_axi_rready = 1'b1;
            r_wait--;
        end

        if (s_axi_rvalid && !ar_done)
            fail($sformatf("AXI read %03h: rvalid before the address was accepted", address));
        ar_fire = s_axi_arvalid && s_axi_arready;
        r_fire  = s_axi_rvalid && s_axi_rready;
        if (r_fire) begin
            data     = s_axi_rdata;
            response = s_axi_rresp;
        end

        axi_tick();
        if (ar_fire) begin
            ar_done          = 1'b1;
            s_axi_arvalid    = 1'b0;
            read_accept_edge = axi_cycle;
        end
        if (r_fire) begin
            completed = 1'b1;
            break;
        end
        if (axi_abort)
            break;
        ticks++;
        if (ticks > axi_timeout) begin
            fail($sformatf("AXI read %03h: no data within %0d axi_clk cycles", address, axi_timeout));
            break;
        end
    end

    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    axi_read_busy = 1'b0;
endtask

// ----------------------------------------------------------------------------
// Checked accesses
// ----------------------------------------------------------------------------

task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                            input string what);
    logic [1:0] response;
    bit         completed;
    axi_write_raw(address, data, 4'hF, 0, 0, 0, response, completed);
    if (completed && response !== expected)
        fail($sformatf("%s: write %08h to %03h answered %0d, expected %0d", what, data, address,
                       response, expected));
endtask

task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    write_expect(address, data, OKAY, "register write");
endtask

task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         completed;
    axi_read_raw(address, 0, data, response, completed);
    if (completed && response !== OKAY)
        fail($sformatf("read of %03h answered %0d", address, response));
endtask

task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input logic [1:0] expected_response, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    axi_read_raw(address, 0, data, response, completed);
    if (!completed)
        return;
    if (response !== expected_response)
        fail($sformatf("%s: read of %03h answered %0d, expected %0d", what, address, response,
                       expected_response));
    else if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: read of %03h returned %08h, expected %08h (mask %08h)", what, address, data,
                       expected, mask));
endtask

task automatic read_value(input logic [11:0] address, input logic [31:0] expected, input string what);
    read_expect(address, expected, 32'hFFFF_FFFF, OKAY, what);
endtask

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------

// Both resets are asserted at a clk falling edge and held for a whole number
// of their own clock periods. The guards start once the two synchronizer
// stages, the two plain flops and the output registers have had time to act.
task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    core_reset_asserted();
    for (int i = 0; i < cycles; i++) begin
        clk_tick();
        if (i == 5)
            core_guard = 1'b1;
    end
    rst_n      = 1'b1;
    core_guard = 1'b0;
    core_reset_released();
endtask

task automatic axi_reset(input int cycles);
    axi_rst_n  = 1'b0;
    axi_abort  = 1'b1;
    axi_checks = 1'b0;
    for (int i = 0; i < 2 * cycles; i++) begin
        clk_tick();
        if (i == 11)
            axi_guard = 1'b1;
    end
    axi_rst_n  = 1'b1;
    axi_guard  = 1'b0;
    axi_abort  = 1'b0;
    axi_checks = 1'b1;
    axi_reset_released();
endtask

// ----------------------------------------------------------------------------
// AXI port guard and interrupt edges
// ----------------------------------------------------------------------------

initial begin : axi_watch
    forever begin
        axi_tick();
        if (axi_guard && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq))
            fail($sformatf("AXI port active in AXI reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d irq %0d",
                           s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
        if (axi_checks && !axi_write_busy && s_axi_bvalid)
            fail("bvalid with no write outstanding");
        if (axi_checks && !axi_read_busy && s_axi_rvalid)
            fail("rvalid with no read outstanding");
        if (axi_checks && irq != irq_previous) begin
            if (irq)
                irq_rise_edge = axi_cycle;
            else
                irq_fall_edge = axi_cycle;
        end
        irq_previous = irq;
    end
end

// The slave takes one write and one read at a time, so no address or data
// may be taken on a channel while its previous response is outstanding.
// Transfers are counted just after the stimulus of each tick has settled.
initial begin : axi_order_watch
    int aw_count;
    int w_count;
    int b_count;
    int ar_count;
    int r_count;
    forever begin
        axi_tick();
        #0.01;
        if (!axi_checks) begin
            aw_count = 0;
            w_count  = 0;
            b_count  = 0;
            ar_count = 0;
            r_count  = 0;
        end else begin
            if (s_axi_awready && aw_count > b_count)
                fail("awready with a write response outstanding");
            if (s_axi_wready && w_count > b_count)
                fail("wready with a write response outstanding");
            if (s_axi_arready && ar_count > r_count)
                fail("arready with a read response outstanding");
            aw_count += int'(s_axi_awvalid && s_axi_awready);
            w_count  += int'(s_axi_wvalid && s_axi_wready);
            b_count  += int'(s_axi_bvalid && s_axi_bready);
            ar_count += int'(s_axi_arvalid && s_axi_arready);
            r_count  += int'(s_axi_rvalid && s_axi_rready);
        end
    end
end

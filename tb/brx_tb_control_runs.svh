// ----------------------------------------------------------------------------
// brx_tb_control_runs.svh  Register and reset runs
// ----------------------------------------------------------------------------

// ----------------------------------------------------------------------------
// Common steps
// ----------------------------------------------------------------------------

// Noise bursts use the reset delimiter, which has 32 zero bits, and a window
// of eight words, so that each one ends in missing codewords within a few
// dozen cycles.
task automatic configure_noise();
    write_register(ADDR_DELIMITER_LO, RESET_DELIMITER_LO);
    write_register(ADDR_DELIMITER_HI, RESET_DELIMITER_HI);
    write_register(ADDR_WINDOW, NOISE_WINDOW);
    write_register(ADDR_THRESHOLD, RESET_THRESHOLD);
    write_register(ADDR_CTRL, ENABLED_CTRL);
    llr_mode = LLR_NOISE;
endtask

task automatic missing_codewords(input int count, input string what);
    noise_burst(count);
    wait_codewords(4000, what);
    repeat (8)
        axi_tick();
endtask

task automatic settle_core(input string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
        read_register(ADDR_STATUS, value);
        polls++;
    end while ((value[0] || value[5]) && polls < 40);
    if (value[0] || value[5])
        fail($sformatf("%s: STATUS %08h, the core did not leave reset or a command stayed pending", what, value));
endtask

task automatic clear_counters(input string what);
    write_expect(ADDR_COMMAND, 32'd1, OKAY, {what, ": COMMAND"});
    clear_model_counters();
    read_value(ADDR_MISSING_COUNT, 32'd0, {what, ": MISSING_COUNT after COMMAND"});
endtask

task automatic check_reset_values(input string what);
    read_value(ADDR_ID, RESET_ID, {what, ": ID"});
    read_value(ADDR_CTRL, RESET_CTRL, {what, ": CTRL"});
    read_value(ADDR_DELIMITER_LO, RESET_DELIMITER_LO, {what, ": DELIMITER_LO"});
    read_value(ADDR_DELIMITER_HI, RESET_DELIMITER_HI, {what, ": DELIMITER_HI"});
    read_value(ADDR_WINDOW, RESET_WINDOW, {what, ": WINDOW"});
    read_value(ADDR_THRESHOLD, RESET_THRESHOLD, {what, ": THRESHOLD"});
    read_value(ADDR_IRQ_STATUS, 32'd0, {what, ": IRQ_STATUS"});
    read_value(ADDR_IRQ_ENABLE, 32'd0, {what, ": IRQ_ENABLE"});
endtask

task automatic check_core_reset_values(input string what);
    read_value(ADDR_STATUS, 32'd0, {what, ": STATUS"});
    read_value(ADDR_COMMAND, 32'd0, {what, ": COMMAND"});
    for (logic [11:0] address = ADDR_DECODED_COUNT; address <= ADDR_BACKLOG_COUNT; address += 12'd4)
        read_value(address, 32'd0, $sformatf("%s: counter %03h", what, address));
endtask

// Reads the case configuration back, after a core reset that must keep it.
task automatic check_case_configuration(input logic [31:0] ctrl, input string what);
    read_value(ADDR_CTRL, ctrl | 32'd1, {what, ": CTRL"});
    read_value(ADDR_DELIMITER_LO, case_delimiter[31:0], {what, ": DELIMITER_LO"});
    read_value(ADDR_DELIMITER_HI, case_delimiter[63:32], {what, ": DELIMITER_HI"});
    read_value(ADDR_WINDOW, case_window, {what, ": WINDOW"});
    read_value(ADDR_THRESHOLD, case_threshold, {what, ": THRESHOLD"});
endtask

// ----------------------------------------------------------------------------
// Registers run
// ----------------------------------------------------------------------------

// Reserved bits read 0 and ignore writes, so every read is compared whole.
task automatic check_field(input logic [11:0] address, input logic [31:0] data, input logic [31:0] expected,
                           input string what);
    write_expect(address, data, OKAY, what);
    read_value(address, expected, what);
endtask

task automatic check_refused(input logic [11:0] address, input logic [31:0] data, input logic [31:0] kept,
                             input string what);
    write_expect(address, data, SLVERR, what);
    read_value(address, kept, {what, ", value kept"});
endtask

// The write counts as accepted at the later of its address and data
// handshakes. A read accepted in the same cycle must return the new value.
task automatic same_cycle_access(input logic [11:0] address, input logic [31:0] data,
                                 input logic [31:0] old_value, input logic [31:0] new_value,
                                 input logic [31:0] mask, input logic [1:0] write_response, input string what);
    logic [31:0] read_data;
    logic [1:0]  written;
    logic [1:0]  read_response;
    bit          write_done;
    bit          read_done;

    fork
        axi_write_raw(address, data, 4'hF, 0, 0, 0, written, write_done);
        axi_read_raw(address, 0, read_data, read_response, read_done);
    join
    if (written !== write_response)
        fail($sformatf("%s: write answered %0d, expected %0d", what, written, write_response));
    if (read_response !== OKAY)
        fail($sformatf("%s: read answered %0d", what, read_response));

    if (read_accept_edge == write_accept_edge) begin
        if ((read_data & mask) !== (new_value & mask))
            fail($sformatf("%s: read in the cycle of the write returned %08h, expected %08h", what, read_data,
                           new_value));
    end else begin
        note($sformatf("%s: write accepted at axi_clk edge %0d, read at %0d", what, write_accept_edge,
                       read_accept_edge));
        if (read_accept_edge < write_accept_edge && (read_data & mask) !== (old_value & mask))
            fail($sformatf("%s: read before the write returned %08h, expected %08h", what, read_data, old_value));
    end
endtask

task automatic check_access_types();
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    logic [11:0] unmapped  [7];
    logic [11:0] read_only [11];

    unmapped  = '{12'h028, 12'h02C, 12'h054, 12'h058, 12'h100, 12'h7FC, 12'hFFC};
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_DECODED_COUNT, ADDR_FAILED_COUNT, ADDR_DROPPED_COUNT,
                  ADDR_MISSING_COUNT, ADDR_SECOND_COUNT, ADDR_ITERATION_CYCLES, ADDR_CODEWORD_CYCLES,
                  ADDR_CODEWORD_COUNT, ADDR_BACKLOG_COUNT};

    // Unmapped and read-only
    foreach (unmapped[i]) begin
        read_expect(unmapped[i], 32'd0, 32'hFFFF_FFFF, SLVERR, $sformatf("unmapped %03h", unmapped[i]));
        write_expect(unmapped[i], 32'hFFFF_FFFF, SLVERR, $sformatf("unmapped %03h", unmapped[i]));
    end
    foreach (read_only[i])
        write_expect(read_only[i], 32'hFFFF_FFFF, SLVERR, $sformatf("read-only %03h", read_only[i]));
    check_reset_values("after refused writes");
    check_core_reset_values("after refused writes");

    // Delimiter
    check_field(ADDR_DELIMITER_LO, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "DELIMITER_LO ones");
    check_field(ADDR_DELIMITER_LO, 32'h0000_0000, 32'h0000_0000, "DELIMITER_LO zeros");
    check_field(ADDR_DELIMITER_LO, 32'h3C5A_96E1, 32'h3C5A_96E1, "DELIMITER_LO pattern");
    check_field(ADDR_DELIMITER_HI, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "DELIMITER_HI ones");
    check_field(ADDR_DELIMITER_HI, 32'h0000_0000, 32'h0000_0000, "DELIMITER_HI zeros");
    check_field(ADDR_DELIMITER_HI, 32'hC3A5_6917, 32'hC3A5_6917, "DELIMITER_HI pattern");

    // Window
    check_field(ADDR_WINDOW, 32'h0180_FFFF, 32'h0180_FFFF, "WINDOW length 384, delay 65535");
    check_field(ADDR_WINDOW, 32'hFE01_0002, 32'h0001_0002, "WINDOW length 1, reserved bits set");
    check_refused(ADDR_WINDOW, 32'h0000_0005, 32'h0001_0002, "WINDOW length 0");
    check_refused(ADDR_WINDOW, 32'h0181_0000, 32'h0001_0002, "WINDOW length 385");
    check_refused(ADDR_WINDOW, 32'h01FF_0003, 32'h0001_0002, "WINDOW length 511");
    check_field(ADDR_WINDOW, 32'h00C8_0007, 32'h00C8_0007, "WINDOW length 200, delay 7");

    // Threshold
    check_field(ADDR_THRESHOLD, 32'h0FFF_0040, 32'h0FFF_0040, "THRESHOLD score 64");
    check_field(ADDR_THRESHOLD, 32'hF00A_FF80, 32'h000A_0000, "THRESHOLD score 0, reserved bits set");
    check_refused(ADDR_THRESHOLD, 32'h0000_0041, 32'h000A_0000, "THRESHOLD score 65");
    check_refused(ADDR_THRESHOLD, 32'h0123_007F, 32'h000A_0000, "THRESHOLD score 127");
    check_field(ADDR_THRESHOLD, RESET_THRESHOLD, RESET_THRESHOLD, "THRESHOLD reset value");

    // Control
    check_field(ADDR_CTRL, 32'h0000_0010, 32'h0000_0010, "CTRL limit 1");
    check_field(ADDR_CTRL, 32'h0000_0053, 32'h0000_0053, "CTRL limit 5, enabled");
    check_refused(ADDR_CTRL, 32'h0000_0002, 32'h0000_0053, "CTRL limit 0");
    check_refused(ADDR_CTRL, 32'h0000_0071, 32'h0000_0053, "CTRL limit 7");
    check_field(ADDR_CTRL, 32'hFFFF_FF9C, 32'h0000_0010, "CTRL limit 1, reserved bits set");
    check_field(ADDR_CTRL, RESET_CTRL, RESET_CTRL, "CTRL reset value");

    // Interrupt enable
    check_field(ADDR_IRQ_ENABLE, 32'h0000_003F, 32'h0000_003F, "IRQ_ENABLE all");
    check_field(ADDR_IRQ_ENABLE, 32'hFFFF_FFF5, 32'h0000_0035, "IRQ_ENABLE pattern, reserved bits set");
    check_field(ADDR_IRQ_ENABLE, 32'h0000_0010, 32'h0000_0010, "IRQ_ENABLE backlog");
    check_field(ADDR_IRQ_ENABLE, 32'h0000_0020, 32'h0000_0020, "IRQ_ENABLE overrun");
    check_field(ADDR_IRQ_ENABLE, 32'hFFFF_FFDF, 32'h0000_001F, "IRQ_ENABLE all but overrun");
    check_field(ADDR_IRQ_ENABLE, 32'h0000_0000, 32'h0000_0000, "IRQ_ENABLE none");

    // Interrupt status with no event
    check_field(ADDR_IRQ_STATUS, 32'h0000_0020, 32'h0000_0000, "IRQ_STATUS overrun with no event");
    check_field(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0000_0000, "IRQ_STATUS ones with no event");

    // Low address bits and strobes
    read_value(12'h003, RESET_ID, "ID at offset 003");
    write_register(12'h00B, 32'h1234_5678);
    read_value(ADDR_DELIMITER_LO, 32'h1234_5678, "DELIMITER_LO written at offset 00B");
    read_value(12'h009, 32'h1234_5678, "DELIMITER_LO read at offset 009");
    axi_write_raw(ADDR_DELIMITER_LO, 32'h8765_4321, 4'h0, 0, 0, 0, response, completed);
    if (response !== OKAY)
        fail($sformatf("DELIMITER_LO write with wstrb 0 answered %0d", response));
    read_value(ADDR_DELIMITER_LO, 32'h8765_4321, "DELIMITER_LO written with wstrb 0");

    // Channel order and back-pressure
    axi_write_raw(ADDR_DELIMITER_HI, 32'h0F1E_2D3C, 4'hF, 3, 0, 0, response, completed);
    if (response !== OKAY)
        fail($sformatf("write with data before address answered %0d", response));
    read_value(ADDR_DELIMITER_HI, 32'h0F1E_2D3C, "DELIMITER_HI written data first");
    axi_write_raw(ADDR_DELIMITER_HI, 32'h4B5A_6978, 4'hF, 0, 4, 3, response, completed);
    if (response !== OKAY)
        fail($sformatf("write with address first and a late bready answered %0d", response));
    axi_read_raw(ADDR_DELIMITER_HI, 5, value, response, completed);
    if (response !== OKAY || value !== 32'h4B5A_6978)
        fail($sformatf("read with a late rready returned %08h, answer %0d", value, response));

    // Write and read in one cycle
    same_cycle_access(ADDR_DELIMITER_LO, 32'hA5A5_F00F, 32'h8765_4321, 32'hA5A5_F00F, 32'hFFFF_FFFF, OKAY,
                      "DELIMITER_LO write and read");
    same_cycle_access(ADDR_IRQ_ENABLE, 32'h0000_0039, 32'h0000_0000, 32'h0000_0039, 32'h0000_003F, OKAY,
                      "IRQ_ENABLE write and read");
    same_cycle_access(ADDR_CTRL, 32'h0000_0001, RESET_CTRL, RESET_CTRL, 32'h0000_0073, SLVERR,
                      "CTRL refused write and read");
    same_cycle_access(ADDR_ID, 32'h0000_0000, RESET_ID, RESET_ID, 32'hFFFF_FFFF, SLVERR,
                      "ID write and read");

    write_register(ADDR_DELIMITER_LO, RESET_DELIMITER_LO);
    write_register(ADDR_DELIMITER_HI, RESET_DELIMITER_HI);
    write_register(ADDR_WINDOW, RESET_WINDOW);
    write_register(ADDR_IRQ_ENABLE, 32'd0);
    check_reset_values("after the access checks");
endtask

// A second transfer offered while the first one's response waits must not
// be taken before that response. Valid stays high throughout, and each
// channel switches to the second transfer at the edge that takes the first.
task automatic check_one_at_a_time();
    bit aw_done;
    bit w_done;
    int ticks;

    // Two reads
    axi_read_busy = 1'b1;
    axi_tick();
    s_axi_araddr  = ADDR_ID;
    s_axi_arvalid = 1'b1;
    ticks = 0;
    while (!s_axi_arready && ticks < 40) begin
        axi_tick();
        ticks++;
    end
    axi_tick();
    s_axi_araddr = ADDR_THRESHOLD;
    repeat (20)
        axi_tick();
    if (!s_axi_rvalid || s_axi_rdata !== RESET_ID)
        fail($sformatf("first of two reads: rvalid %0d, data %08h", s_axi_rvalid, s_axi_rdata));
    s_axi_rready = 1'b1;
    axi_tick();
    s_axi_rready = 1'b0;
    ticks = 0;
    while (!s_axi_arready && ticks < 40) begin
        axi_tick();
        ticks++;
    end
    axi_tick();
    s_axi_arvalid = 1'b0;
    ticks = 0;
    while (!s_axi_rvalid && ticks < 40) begin
        axi_tick();
        ticks++;
    end
    if (!s_axi_rvalid || s_axi_rdata !== RESET_THRESHOLD)
        fail($sformatf("second of two reads: rvalid %0d, data %08h", s_axi_rvalid, s_axi_rdata));
    s_axi_rready = 1'b1;
    axi_tick();
    s_axi_rready  = 1'b0;
    axi_read_busy = 1'b0;

    // Two writes
    axi_write_busy = 1'b1;
    axi_tick();
    s_axi_awaddr  = ADDR_DELIMITER_LO;
    s_axi_wdata   = 32'h6B2D_19F4;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    aw_done = 1'b0;
    w_done  = 1'b0;
    ticks   = 0;
    while (!(aw_done && w_done) && ticks < 40) begin
        bit aw_fire;
        bit w_fire;
        aw_fire = !aw_done && s_axi_awready;
        w_fire  = !w_done && s_axi_wready;
        axi_tick();
        ticks++;
        if (aw_fire) begin
            aw_done      = 1'b1;
            s_axi_awaddr = ADDR_DELIMITER_HI;
        end
        if (w_fire) begin
            w_done      = 1'b1;
            s_axi_wdata = 32'h94D2_E60B;
        end
    end
    repeat (20)
        axi_tick();
    if (!s_axi_bvalid || s_axi_bresp !== OKAY)
        fail($sformatf("first of two writes: bvalid %0d, bresp %0d", s_axi_bvalid, s_axi_bresp));
    s_axi_bready = 1'b1;
    axi_tick();
    s_axi_bready = 1'b0;
    aw_done = 1'b0;
    w_done  = 1'b0;
    ticks   = 0;
    while (!(aw_done && w_done) && ticks < 40) begin
        bit aw_fire;
        bit w_fire;
        aw_fire = !aw_done && s_axi_awready;
        w_fire  = !w_done && s_axi_wready;
        axi_tick();
        ticks++;
        if (aw_fire) begin
            aw_done       = 1'b1;
            s_axi_awvalid = 1'b0;
        end
        if (w_fire) begin
            w_done       = 1'b1;
            s_axi_wvalid = 1'b0;
        end
    end
    ticks = 0;
    while (!s_axi_bvalid && ticks < 40) begin
        axi_tick();
        ticks++;
    end
    s_axi_bready = 1'b1;
    axi_tick();
    s_axi_bready   = 1'b0;
    s_axi_awvalid  = 1'b0;
    s_axi_wvalid   = 1'b0;
    axi_write_busy = 1'b0;
    read_value(ADDR_DELIMITER_LO, 32'h6B2D_19F4, "DELIMITER_LO, first of two writes");
    read_value(ADDR_DELIMITER_HI, 32'h94D2_E60B, "DELIMITER_HI, second of two writes");
    write_register(ADDR_DELIMITER_LO, RESET_DELIMITER_LO);
    write_register(ADDR_DELIMITER_HI, RESET_DELIMITER_HI);
endtask

// Interrupt status, enables and STATUS, using missing codewords as events.
task automatic check_events();
    logic [31:0] value;
    int          accepted;

    configure_noise();
    missing_codewords(2, "two missing codewords");
    read_value(ADDR_MISSING_COUNT, 32'd2, "MISSING_COUNT after two missing codewords");
    read_value(ADDR_IRQ_STATUS, 32'h0000_0008, "IRQ_STATUS after missing codewords");
    if (irq)
        fail("irq high with IRQ_ENABLE 0");

    write_register(ADDR_IRQ_ENABLE, 32'h0000_0037);
    repeat (4)
        axi_tick();
    if (irq)
        fail("irq high with only other sources enabled");
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0008);
    repeat (4)
        axi_tick();
    if (!irq)
        fail("irq low with IRQ_STATUS[3] and IRQ_ENABLE[3] set");
    write_register(ADDR_IRQ_STATUS, 32'h0000_0017);
    read_value(ADDR_IRQ_STATUS, 32'h0000_0008, "IRQ_STATUS after clearing other bits");
    write_register(ADDR_IRQ_STATUS, 32'h0000_0008);
    read_value(ADDR_IRQ_STATUS, 32'h0000_0000, "IRQ_STATUS after clearing bit 3");
    repeat (4)
        axi_tick();
    if (irq)
        fail("irq high after IRQ_STATUS was cleared");
    irq_model = 6'd0;

    // The full window keeps the aligner busy for 384 words.
    write_register(ADDR_WINDOW, RESET_WINDOW);
    accepted = descriptors_accepted;
    noise_burst(1);
    while (descriptors_accepted == accepted)
        clk_tick();
    repeat (20)
        axi_tick();
    read_expect(ADDR_STATUS, 32'h0000_0002, 32'h0000_0023, OKAY, "STATUS during the search window");
    wait_codewords(4000, "missing codeword after a full window");
    repeat (20)
        axi_tick();
    read_value(ADDR_STATUS, 32'd0, "STATUS after the missing codeword");
    read_value(ADDR_MISSING_COUNT, 32'd3, "MISSING_COUNT after three missing codewords");
    write_register(ADDR_WINDOW, NOISE_WINDOW);

    // A descriptor with count 0 is taken and starts no burst.
    accepted = descriptors_accepted;
    noise_count    = 0;
    noise_requests = 1;
    while (descriptors_accepted == accepted)
        clk_tick();
    repeat (20)
        axi_tick();
    read_value(ADDR_STATUS, 32'd0, "STATUS after a descriptor with count 0");
    missing_codewords(1, "missing codeword after a descriptor with count 0");
    read_value(ADDR_MISSING_COUNT, 32'd4, "MISSING_COUNT after a descriptor with count 0");

    clear_counters("clear command");
    check_core_reset_values("after the clear command");
    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
endtask

// ----------------------------------------------------------------------------
// IRQ_STATUS clear against an event in the same cycle
// ----------------------------------------------------------------------------

// The event's mac_last beat is held until ready rises at a fixed axi_clk
// phase, ten AXI ticks after it is first offered. Bit 3 comes from a missing
// codeword and bit 4 from the stop of a backlog burst. The clear starts
// offset ticks from that point and may come first. Edges are counted in
// axi_clk cycles from the release. irq rises one edge after IRQ_STATUS is set
// and falls one edge after it is cleared.
task automatic hold_event_beat(input bit backlog);
    int ticks;

    ready_release_cycle = -1;
    backlog_held        = 1'b0;
    if (backlog) begin
        ready_mode = READY_BACKLOG;
        backlog_burst(STOP_CODEWORDS);
    end else begin
        ready_mode = READY_HOLD;
        noise_burst(1);
    end
    ticks = 0;
    do begin
        axi_tick();
        ticks++;
    end while (!(mac_valid && (!backlog || (mac_last && mac_status[4]))) && ticks < 20000);
endtask

task automatic w1c_trial(input int event_bit, input int offset, output int rise, output int accept,
                         output int fall, output bit final_bit);
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    int          base;

    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
    read_value(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS before a clear trial");
    repeat (4)
        axi_tick();
    hold_event_beat(event_bit == 4);

    base = 0;
    fork
        begin
            repeat (10 + offset)
                axi_tick();
            axi_write_raw(ADDR_IRQ_STATUS, 32'd1 << event_bit, 4'hF, 0, 0, 0, response, completed);
        end
        begin
            repeat (10)
                axi_tick();
            ready_release_cycle = clk_cycle + 2;
            axi_tick();
            base          = axi_cycle;
            irq_rise_edge = -1;
            irq_fall_edge = -1;
        end
    join
    if (response !== OKAY)
        fail($sformatf("IRQ_STATUS clear answered %0d", response));
    repeat (12)
        axi_tick();
    read_register(ADDR_IRQ_STATUS, value);
    final_bit  = value[event_bit];
    rise       = irq_rise_edge < 0 ? -1 : irq_rise_edge - base;
    fall       = irq_fall_edge < 0 ? -1 : irq_fall_edge - base;
    accept     = write_accept_edge - base;
    ready_mode = READY_HIGH;
    wait_codewords(event_bit == 4 ? 30000 : 100, "codewords of a clear trial");
endtask

task automatic check_clear_against_event(input int event_bit);
    int rise;
    int accept;
    int fall;
    bit final_bit;
    int event_edge;
    int latency;
    int lead;
    int target;
    int effect;
    bit same_cycle_seen;

    write_register(ADDR_IRQ_ENABLE, 32'd1 << event_bit);
    w1c_trial(event_bit, 24, rise, accept, fall, final_bit);
    if (rise < 0 || fall < 0 || final_bit || rise >= accept) begin
        fail($sformatf("late clear trial of bit %0d: irq rose at %0d, write accepted at %0d, irq fell at %0d, bit %0d",
                       event_bit, rise, accept, fall, final_bit));
        return;
    end
    event_edge = rise - 1;
    latency    = fall - 1 - accept;
    lead       = accept - 24;
    target     = event_edge - latency - lead;
    $display("IRQ_STATUS[%0d] set %0d axi_clk edges after the event beat, a clear acts %0d edges after acceptance",
             event_bit, event_edge, latency);
    if (target < -9) begin
        note("a clear cannot be placed in the cycle of the event");
        return;
    end

    same_cycle_seen = 1'b0;
    for (int offset = target - 1; offset <= target + 1; offset++) begin
        w1c_trial(event_bit, offset, rise, accept, fall, final_bit);
        effect = accept + latency;
        if (effect == event_edge)
            same_cycle_seen = 1'b1;
        if (final_bit != (effect <= event_edge))
            fail($sformatf("clear acting at edge %0d against the event at edge %0d left IRQ_STATUS[%0d] at %0d",
                           effect, event_edge, event_bit, final_bit));
        if (effect <= event_edge && rise != event_edge + 1)
            fail($sformatf("clear acting at edge %0d: irq rose at edge %0d, expected %0d", effect, rise,
                           event_edge + 1));
    end
    if (!same_cycle_seen)
        fail($sformatf("no clear trial of bit %0d acted in the cycle of the event", event_bit));
    write_register(ADDR_IRQ_ENABLE, 32'd0);
    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
    irq_model = 6'd0;
endtask

// ----------------------------------------------------------------------------
// COMMAND while the core is in reset
// ----------------------------------------------------------------------------

task automatic check_command_in_core_reset();
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    int          polls;
    int          latency;

    missing_codewords(1, "missing codeword before a core reset");
    read_value(ADDR_MISSING_COUNT, model_missing, "MISSING_COUNT before a core reset");
    write_register(ADDR_IRQ_ENABLE, 32'd0);
    latency = write_response_edge - write_accept_edge;
    fork
        core_reset(160);
        begin
            wait (core_guard);
            polls = 0;
            do begin
                read_register(ADDR_STATUS, value);
                polls++;
            end while (!value[0] && polls < 20);
            if (!value[0])
                fail($sformatf("STATUS %08h in core reset, core_in_reset is clear", value));
            read_value(ADDR_MISSING_COUNT, 32'd0, "MISSING_COUNT in core reset");
            axi_write_raw(ADDR_COMMAND, 32'd1, 4'hF, 0, 0, 0, response, completed);
            if (response !== SLVERR)
                fail($sformatf("COMMAND in core reset answered %0d", response));
            if (write_response_edge - write_accept_edge > latency + 1)
                fail($sformatf("COMMAND in core reset answered %0d axi_clk cycles after acceptance, a register write %0d",
                               write_response_edge - write_accept_edge, latency));
            read_expect(ADDR_STATUS, 32'h0000_0001, 32'h0000_0021, OKAY, "STATUS after COMMAND in core reset");
            if (!core_guard)
                fail("core reset ended before the COMMAND check");
        end
    join
    settle_core("after a long core reset");
    read_value(ADDR_CTRL, ENABLED_CTRL, "CTRL kept through a core reset");
    read_value(ADDR_WINDOW, NOISE_WINDOW, "WINDOW kept through a core reset");
    clear_counters("COMMAND after a core reset");
endtask

task automatic run_registers();
    start_up(1'b0);
    check_reset_values("reset");
    check_core_reset_values("reset");
    check_access_types();
    check_one_at_a_time();
    check_events();
    check_clear_against_event(3);
    check_command_in_core_reset();
    missing_codewords(2, "missing codewords at the end");
    check_counters("registers");
endtask

// ----------------------------------------------------------------------------
// Resets in traffic
// ----------------------------------------------------------------------------

task automatic decode_check(input string what);
    configure(case_ctrl);
    expect_codeword(0, case_ctrl);
    start_stream(case_burst_word[0], 1, 1, 1);
    wait_codewords(20000, what);
    stop_stream();
endtask

// The core reset falls while codeword 0 arrives (phase 0), decodes (1) or
// leaves (2). The burst is sent again from the first cycle after the reset.
task automatic core_reset_in_traffic(input int phase);
    logic [31:0] value;
    logic [1:0]  command_response;
    logic [1:0]  status_response;
    bit          command_done;
    bit          status_done;
    int          point;
    string       what;

    what = $sformatf("core reset in phase %0d", phase);
    configure(case_ctrl);
    expect_codeword(0, case_ctrl);
    expect_codeword(1, case_ctrl);
    start_stream(case_burst_word[0], 1, 1, 2);
    case (phase)
        0: begin
            point = case_burst_word[0] + $urandom_range(100, 1000);
            while (stream_position < point)
                clk_tick();
        end
        1: begin
            point = case_burst_word[0] + 1150 + $urandom_range(0, 300);
            while (stream_position < point && beats_in_codeword == 0)
                clk_tick();
        end
        default: begin
            point = $urandom_range(1, 112);
            while (beats_in_codeword < point)
                clk_tick();
        end
    endcase
    note($sformatf("%s at stream word %0d, %0d beats out", what, stream_position, beats_in_codeword));

    llr_mode = LLR_RANDOM;
    core_reset(16);
    expect_codeword(0, case_ctrl);
    start_stream(case_burst_word[0], 1, 1, 1);
    fork
        axi_write_raw(ADDR_COMMAND, 32'd1, 4'hF, 0, 0, 0, command_response, command_done);
        axi_read_raw(ADDR_STATUS, 0, value, status_response, status_done);
    join
    if (command_response !== OKAY && command_response !== SLVERR)
        fail($sformatf("%s: COMMAND in the first cycle after it answered %0d", what, command_response));
    if (status_response !== OKAY)
        fail($sformatf("%s: STATUS in the first cycle after it answered %0d", what, status_response));
    wait_codewords(20000, {what, ", burst sent again"});
    stop_stream();
    check_case_configuration(case_ctrl, what);
    check_counters(what);
endtask

// The AXI reset falls while codeword 0 arrives. The burst keeps the settings
// captured at its descriptor (no early termination, limit 2).
task automatic axi_reset_in_traffic();
    logic [31:0] captured;
    logic [31:0] value;
    logic [1:0]  ctrl_response;
    logic [1:0]  enable_response;
    bit          ctrl_done;
    bit          enable_done;
    int          point;
    int          accepted;

    captured = 32'h0000_0021;
    configure(captured);
    expect_codeword(0, captured);
    expect_codeword(1, captured);
    start_stream(case_burst_word[0], 1, 1, 2);
    point = case_burst_word[0] + $urandom_range(50, 900);
    while (stream_position < point)
        clk_tick();
    note($sformatf("AXI reset at stream word %0d", stream_position));

    axi_reset(16);
    fork
        axi_read_raw(ADDR_CTRL, 0, value, ctrl_response, ctrl_done);
        axi_write_raw(ADDR_IRQ_ENABLE, 32'h0000_003F, 4'hF, 0, 0, 0, enable_response, enable_done);
    join
    if (ctrl_response !== OKAY || value !== RESET_CTRL)
        fail($sformatf("CTRL in the first cycle after an AXI reset: %08h, answer %0d", value, ctrl_response));
    if (enable_response !== OKAY)
        fail($sformatf("IRQ_ENABLE write in the first cycle after an AXI reset answered %0d", enable_response));
    read_value(ADDR_DELIMITER_LO, RESET_DELIMITER_LO, "DELIMITER_LO after an AXI reset");
    read_value(ADDR_DELIMITER_HI, RESET_DELIMITER_HI, "DELIMITER_HI after an AXI reset");
    read_value(ADDR_WINDOW, RESET_WINDOW, "WINDOW after an AXI reset");
    read_value(ADDR_THRESHOLD, RESET_THRESHOLD, "THRESHOLD after an AXI reset");
    read_value(ADDR_IRQ_ENABLE, 32'h0000_003F, "IRQ_ENABLE after an AXI reset");

    wait_codewords(30000, "burst in progress at an AXI reset");
    stop_stream();
    repeat (20)
        axi_tick();
    read_expect(ADDR_IRQ_STATUS, {26'd0, irq_model}, 32'h0000_003F, OKAY, "IRQ_STATUS after the burst");
    if (irq != (irq_model != 6'd0))
        fail($sformatf("irq %0d with IRQ_STATUS %h and every source enabled", irq, irq_model));
    check_counters("AXI reset in traffic");

    // The reset disabled the receiver, so a descriptor must wait.
    accepted       = descriptors_accepted;
    noise_count    = 1;
    noise_requests = 1;
    llr_mode       = LLR_NOISE;
    repeat (400) begin
        clk_tick();
        if (mac_burst_ready)
            fail("mac_burst_ready high with the receiver disabled by an AXI reset");
    end
    if (descriptors_accepted != accepted)
        fail("descriptor accepted with the receiver disabled by an AXI reset");
    expect_noise_burst(1);
    write_register(ADDR_CTRL, ENABLED_CTRL);
    wait_codewords(4000, "descriptor after the receiver was enabled again");
    write_register(ADDR_IRQ_ENABLE, 32'd0);
    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
    irq_model = 6'd0;
endtask

// ----------------------------------------------------------------------------
// Resets during a COMMAND transfer
// ----------------------------------------------------------------------------

task automatic command_core_reset_trial(input int offset);
    logic [1:0] response;
    bit         completed;
    string      what;

    what = $sformatf("core reset %0d cycles into a COMMAND", offset);
    missing_codewords(1, what);
    read_value(ADDR_MISSING_COUNT, model_missing, {what, ": MISSING_COUNT before"});
    fork
        axi_write_raw(ADDR_COMMAND, 32'd1, 4'hF, 0, 0, 0, response, completed);
        begin
            axi_tick();
            repeat (offset)
                clk_tick();
            core_reset(16);
        end
    join
    if (completed && response !== OKAY && response !== SLVERR)
        fail($sformatf("%s: answered %0d", what, response));
    settle_core(what);
    read_value(ADDR_MISSING_COUNT, 32'd0, {what, ": MISSING_COUNT after"});

    missing_codewords(1, what);
    read_value(ADDR_MISSING_COUNT, 32'd1, {what, ": MISSING_COUNT after a new event"});
    repeat (40)
        clk_tick();
    read_value(ADDR_MISSING_COUNT, 32'd1, {what, ": MISSING_COUNT later"});
    clear_counters(what);
endtask

task automatic command_axi_reset_trial(input int offset);
    logic [31:0] count;
    logic [1:0]  response;
    bit          completed;
    int          previous_count;
    string       what;

    what = $sformatf("AXI reset %0d cycles into a COMMAND", offset);
    missing_codewords(1, what);
    previous_count = model_missing;
    read_value(ADDR_MISSING_COUNT, previous_count, {what, ": MISSING_COUNT before"});
    fork
        axi_write_raw(ADDR_COMMAND, 32'd1, 4'hF, 0, 0, 0, response, completed);
        begin
            axi_tick();
            repeat (offset)
                clk_tick();
            axi_reset(16);
        end
    join
    if (completed && response !== OKAY)
        fail($sformatf("%s: answered %0d before the reset", what, response));
    read_value(ADDR_ID, RESET_ID, {what, ": ID in the first cycle after"});
    configure_noise();
    settle_core(what);

    read_register(ADDR_MISSING_COUNT, count);
    if (completed && count != 0)
        fail($sformatf("%s: MISSING_COUNT %0d after an OKAY clear", what, count));
    else if (count != 0 && count != previous_count)
        fail($sformatf("%s: MISSING_COUNT %0d, expected 0 or %0d", what, count, previous_count));
    if (count == 0)
        clear_model_counters();

    missing_codewords(1, what);
    read_value(ADDR_MISSING_COUNT, model_missing, {what, ": MISSING_COUNT after a new event"});
    repeat (40)
        clk_tick();
    read_value(ADDR_MISSING_COUNT, model_missing, {what, ": MISSING_COUNT later"});
    clear_counters(what);
endtask

task automatic command_reset_loops();
    int start;
    int length;

    configure_noise();
    missing_codewords(1, "COMMAND timing");
    start = clk_cycle;
    clear_counters("COMMAND timing");
    length = clk_cycle - start;
    $display("COMMAND transfer with a counter read: %0d cycles", length);
    for (int offset = 0; offset <= length; offset++)
        command_core_reset_trial(offset);
    for (int offset = 0; offset <= length; offset++)
        command_axi_reset_trial(offset);
endtask

// ----------------------------------------------------------------------------
// Resets during an event crossing
// ----------------------------------------------------------------------------

// Offsets are in clk cycles from the falling edge before the status beat's
// transfer. crossing is the offset at which irq has risen without a reset.
int crossing = 0;

task automatic event_core_reset_trial(input int offset);
    logic [31:0] value;
    int          beats;
    string       what;

    what = $sformatf("core reset %0d cycles after an event", offset);
    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
    read_value(ADDR_IRQ_STATUS, 32'd0, {what, ": IRQ_STATUS before"});
    beats = status_beats;
    noise_burst(1);
    wait (status_beats != beats);
    repeat (offset)
        clk_tick();
    core_reset(16);
    settle_core(what);
    read_register(ADDR_IRQ_STATUS, value);
    if (value[2:0] != 3'd0 || value[5:4] != 2'd0)
        fail($sformatf("%s: IRQ_STATUS %08h", what, value));
    if (offset > crossing && !value[3])
        fail($sformatf("%s: IRQ_STATUS %08h lost an event that had crossed", what, value));
    if (irq != value[3])
        fail($sformatf("%s: irq %0d with IRQ_STATUS %08h", what, irq, value));
    read_value(ADDR_MISSING_COUNT, 32'd0, {what, ": MISSING_COUNT"});
endtask

task automatic event_axi_reset_trial(input int offset);
    int    beats;
    string what;

    what = $sformatf("AXI reset %0d cycles after an event", offset);
    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
    read_value(ADDR_IRQ_STATUS, 32'd0, {what, ": IRQ_STATUS before"});
    beats = status_beats;
    noise_burst(1);
    wait (status_beats != beats);
    repeat (offset)
        clk_tick();
    axi_reset(16);
    read_value(ADDR_IRQ_STATUS, 32'd0, {what, ": IRQ_STATUS in the first cycle after"});
    if (irq)
        fail({what, ": irq high"});
    read_value(ADDR_MISSING_COUNT, model_missing, {what, ": MISSING_COUNT kept"});
    configure_noise();
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0008);
    missing_codewords(1, what);
    repeat (8)
        axi_tick();
    read_value(ADDR_IRQ_STATUS, 32'h0000_0008, {what, ": IRQ_STATUS after a new event"});
    if (!irq)
        fail({what, ": irq low after a new event"});
endtask

task automatic event_reset_loops();
    int beats;
    int start;

    configure_noise();
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0008);
    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
    repeat (4)
        axi_tick();
    beats = status_beats;
    noise_burst(1);
    wait (status_beats != beats);
    start = clk_cycle;
    while (!irq && clk_cycle - start < 200)
        clk_tick();
    crossing = clk_cycle - start;
    $display("event to irq without a reset: %0d cycles", crossing);
    if (!irq)
        fail("irq did not rise after a missing codeword");

    for (int offset = 0; offset <= crossing + 2; offset++)
        event_core_reset_trial(offset);

    // A core reset with no event in flight must not raise one.
    missing_codewords(1, "event before a quiet core reset");
    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
    read_value(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS before a quiet core reset");
    clk_tick();
    core_reset(16);
    settle_core("quiet core reset");
    repeat (40)
        clk_tick();
    read_value(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after a quiet core reset");
    missing_codewords(1, "event after a quiet core reset");
    read_value(ADDR_IRQ_STATUS, 32'h0000_0008, "IRQ_STATUS after a new event");
    read_value(ADDR_MISSING_COUNT, 32'd1, "MISSING_COUNT after a quiet core reset");

    for (int offset = 0; offset <= crossing + 2; offset++)
        event_axi_reset_trial(offset);
    write_register(ADDR_IRQ_ENABLE, 32'd0);
    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
    irq_model = 6'd0;
endtask

// ----------------------------------------------------------------------------
// Resets run
// ----------------------------------------------------------------------------

// The skew keeps the two resets overlapping, so that no event can reach
// IRQ_STATUS after the AXI side has left reset.
task automatic both_resets_in_traffic();
    int point;
    int skew;
    bit core_first;

    configure(case_ctrl);
    expect_codeword(0, case_ctrl);
    expect_codeword(1, case_ctrl);
    ready_mode = READY_DROPS;
    start_stream(case_burst_word[0], 1, 1, 2);
    point      = $urandom_range(200, 2600);
    skew       = $urandom_range(0, 12);
    core_first = $urandom_range(0, 1) == 1;
    repeat (point)
        clk_tick();
    note($sformatf("both resets at stream word %0d, %0d beats out, skew %0d cycles, core first %0d",
                   stream_position, beats_in_codeword, skew, core_first));
    llr_mode = LLR_RANDOM;
    fork
        begin
            if (!core_first)
                repeat (skew)
                    clk_tick();
            core_reset(16);
        end
        begin
            if (core_first)
                repeat (skew)
                    clk_tick();
            axi_reset(16);
        end
    join
    ready_mode = READY_HIGH;
    settle_core("both resets");
    check_reset_values("after both resets");
    check_core_reset_values("after both resets");
    decode_check("codeword after both resets in traffic");
endtask

task automatic run_resets();
    start_up(1'b1);
    load_case("basic");
    decode_check("codeword after both resets at minimum length");

    for (int phase = 0; phase < 3; phase++)
        core_reset_in_traffic(phase);
    axi_reset_in_traffic();

    command_reset_loops();
    event_reset_loops();

    both_resets_in_traffic();
    check_counters("resets");
endtask

// ----------------------------------------------------------------------------
// Backlog run
// ----------------------------------------------------------------------------

// Zero codewords behind the reset delimiter at line rate, with early
// termination off and limit 6. Six iterations take about 1,000 cycles longer
// than a codeword's arrival, so the decoder falls behind by that much with
// every codeword. A stop needs two thirds of the second codeword behind the
// one in decode, which first happens at codeword 1 of a burst, and the
// bursts that must stop carry nine codewords. The delimiter ends in word 3,
// inside the noise window. The full-rate bursts keep five codewords.
localparam logic [31:0] BACKLOG_CTRL      = 32'h0000_0061;
localparam int          BACKLOG_CODEWORDS = 5;
localparam int          STOP_CODEWORDS    = 9;
localparam int          BACKLOG_TAIL      = 5;

task automatic configure_backlog();
    configure_noise();
    write_register(ADDR_CTRL, BACKLOG_CTRL);
endtask

// The stream runs on for BACKLOG_TAIL words after the last codeword. The
// buffer word holding its last LLR is written with the sixth valid word of
// its group, and the loader waits for that write, so a shorter tail leaves
// the last codeword unloaded at some buffer phases.
task automatic backlog_burst(input int count);
    int words;

    words = 4 + count * LINE_RATE_WORDS + BACKLOG_TAIL;
    clear_stream(words);
    place_delimiter({RESET_DELIMITER_HI, RESET_DELIMITER_LO}, 63);
    bench_bursts(words, 1);
    case_burst_word[0]  = 0;
    case_burst_count[0] = count;
    case_beats          = count;
    expect_zero_burst(count, BACKLOG_CTRL, 1'b0);
    start_stream(0, LINE_RATE_WORDS, LINE_RATE_CYCLES, 0);
endtask

task automatic backlog_case(input int count, input string what);
    int stops;

    stops = backlog_beats;
    backlog_burst(count);
    wait_case(count * 6000 + 20000, what);
    wait_quiet(300);
    if (backlog_beats == stops)
        fail({what, ": no codeword reported a backlog stop"});
    check_counters(what);
    read_expect(ADDR_IRQ_STATUS, {26'd0, irq_model}, 32'h0000_003F, OKAY, {what, ": IRQ_STATUS"});
endtask

// Stops set IRQ_STATUS[4], which alone drives irq when only its enable is set.
task automatic check_backlog_interrupt();
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0010);
    backlog_case(STOP_CODEWORDS, "backlog burst of nine");
    repeat (4)
        axi_tick();
    if (!irq)
        fail("irq low with IRQ_STATUS[4] and IRQ_ENABLE[4] set");

    write_register(ADDR_IRQ_STATUS, 32'h0000_000F);
    read_value(ADDR_IRQ_STATUS, 32'h0000_0010, "IRQ_STATUS after clearing the other bits");
    write_register(ADDR_IRQ_ENABLE, 32'h0000_000F);
    repeat (4)
        axi_tick();
    if (irq)
        fail("irq high with IRQ_STATUS[4] set and only the other sources enabled");
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0010);
    repeat (4)
        axi_tick();
    if (!irq)
        fail("irq low with IRQ_STATUS[4] and IRQ_ENABLE[4] set after other bits were cleared");
    write_register(ADDR_IRQ_STATUS, 32'h0000_0010);
    read_value(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after clearing bit 4");
    repeat (4)
        axi_tick();
    if (irq)
        fail("irq high after IRQ_STATUS[4] was cleared");
    write_register(ADDR_IRQ_ENABLE, 32'd0);
    irq_model = 6'd0;
endtask

// The held beat is released offset clk cycles after the AXI tick at which
// the COMMAND write starts. Codewords that leave after it are counted after
// the clear and taken off the counts, which must then agree on the held beat.
task automatic command_count_trial(input bit backlog, input int offset, output bit counted);
    logic [31:0] value;
    logic [31:0] decoded;
    logic [1:0]  response;
    bit          completed;
    int          stops_before;
    int          decoded_before;
    string       what;

    what = $sformatf("COMMAND with the %s beat released %0d cycles after its start",
                     backlog ? "backlog" : "missing", offset);
    hold_event_beat(backlog);
    repeat (4)
        axi_tick();
    stops_before        = backlog_beats;
    decoded_before      = model_decoded;
    ready_release_cycle = clk_cycle + offset;
    axi_write_raw(ADDR_COMMAND, 32'd1, 4'hF, 0, 0, 0, response, completed);
    if (response !== OKAY)
        fail($sformatf("%s: answered %0d", what, response));
    while (clk_cycle <= ready_release_cycle)
        clk_tick();
    ready_mode = READY_HIGH;
    wait_codewords(backlog ? 30000 : 100, what);

    if (backlog) begin
        read_register(ADDR_BACKLOG_COUNT, value);
        read_register(ADDR_DECODED_COUNT, decoded);
        value   -= backlog_beats - stops_before - 1;
        decoded -= model_decoded - decoded_before - 1;
        if (value > 1 || decoded != value)
            fail($sformatf("%s: held beat counted %0d times in BACKLOG_COUNT, %0d in DECODED_COUNT", what,
                           value, decoded));
    end else begin
        read_register(ADDR_MISSING_COUNT, value);
        if (value > 1)
            fail($sformatf("%s: MISSING_COUNT %0d", what, value));
    end
    counted = value[0];
    clear_counters(what);
endtask

// Missing codewords find the release offset whose beat is counted in the
// cycle of the clear, the first one that the clear leaves. A backlog beat
// must be cleared one cycle earlier and kept at that offset.
task automatic check_command_against_count();
    int start;
    int length;
    int first;
    bit counted;

    start = clk_cycle;
    write_expect(ADDR_COMMAND, 32'd1, OKAY, "COMMAND timing");
    clear_model_counters();
    length = clk_cycle - start;

    first = -1;
    for (int offset = 1; offset <= length + 4; offset++) begin
        command_count_trial(1'b0, offset, counted);
        if (first < 0 && counted)
            first = offset;
        else if (first >= 0 && !counted)
            fail($sformatf("missing beat cleared at release offset %0d, kept at %0d", offset, first));
    end
    if (first < 0 || first == 1) begin
        fail($sformatf("no release offset from 1 to %0d placed a missing beat in the cycle of the clear",
                       length + 4));
        return;
    end
    $display("COMMAND of %0d cycles: the first beat kept by the clear is released %0d cycles after its start",
             length, first);

    for (int offset = first - 1; offset <= first; offset++) begin
        command_count_trial(1'b1, offset, counted);
        if (counted != (offset >= first))
            fail($sformatf("backlog beat released %0d cycles after a COMMAND starts: BACKLOG_COUNT %0d, expected %0d",
                           offset, counted, offset >= first));
    end
endtask

// BACKLOG_COUNT reads 0 while the core is in reset and counts again after
// it. The first accesses after the reset read it and clear IRQ_STATUS[4].
task automatic backlog_core_reset();
    logic [31:0] value;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    bit          read_done;
    bit          write_done;
    int          polls;
    int          start;
    int          stops;

    write_register(ADDR_IRQ_ENABLE, 32'h0000_0010);
    stops = backlog_beats;
    backlog_burst(STOP_CODEWORDS);
    start = clk_cycle;
    while (backlog_beats == stops && clk_cycle - start < 30000)
        clk_tick();
    read_value(ADDR_BACKLOG_COUNT, model_backlog, "BACKLOG_COUNT before a core reset");
    note($sformatf("core reset at stream word %0d, BACKLOG_COUNT %0d", stream_position, model_backlog));

    // Random words from the reset on move the buffer phase of later bursts
    llr_mode = LLR_RANDOM;
    fork
        core_reset(160);
        begin
            wait (core_guard);
            polls = 0;
            do begin
                read_register(ADDR_STATUS, value);
                polls++;
            end while (!value[0] && polls < 20);
            read_value(ADDR_BACKLOG_COUNT, 32'd0, "BACKLOG_COUNT in core reset");
            read_expect(ADDR_IRQ_STATUS, 32'h0000_0010, 32'h0000_0010, OKAY, "IRQ_STATUS[4] in core reset");
            if (!irq)
                fail("irq low in core reset with IRQ_STATUS[4] and IRQ_ENABLE[4] set");
            if (!core_guard)
                fail("core reset ended before the BACKLOG_COUNT check");
        end
    join

    // First cycle after the reset
    fork
        axi_read_raw(ADDR_BACKLOG_COUNT, 0, value, read_response, read_done);
        axi_write_raw(ADDR_IRQ_STATUS, 32'h0000_0010, 4'hF, 0, 0, 0, write_response, write_done);
    join
    if (read_response !== OKAY || value !== 32'd0)
        fail($sformatf("BACKLOG_COUNT in the first cycle after a core reset: %08h, answer %0d", value,
                       read_response));
    if (write_response !== OKAY)
        fail($sformatf("IRQ_STATUS write in the first cycle after a core reset answered %0d", write_response));
    irq_model[4] = 1'b0;
    read_expect(ADDR_IRQ_STATUS, {26'd0, irq_model}, 32'h0000_003F, OKAY, "IRQ_STATUS after a core reset");
    settle_core("backlog core reset");

    backlog_case(STOP_CODEWORDS, "backlog burst after a core reset");
    write_register(ADDR_IRQ_ENABLE, 32'd0);
    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
    irq_model = 6'd0;
endtask

// A stop released in the middle of an AXI reset is counted by the core, but
// must not set IRQ_STATUS[4]. The first accesses after the reset read the
// count and write IRQ_ENABLE[4].
task automatic backlog_axi_reset();
    logic [31:0] value;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    bit          read_done;
    bit          write_done;
    int          stops;

    write_register(ADDR_IRQ_ENABLE, 32'h0000_0010);
    stops = model_backlog;
    hold_event_beat(1'b1);
    fork
        axi_reset(16);
        begin
            repeat (12)
                clk_tick();
            ready_release_cycle = clk_cycle + 1;
        end
    join

    // First cycle after the reset
    fork
        axi_read_raw(ADDR_BACKLOG_COUNT, 0, value, read_response, read_done);
        axi_write_raw(ADDR_IRQ_ENABLE, 32'h0000_0010, 4'hF, 0, 0, 0, write_response, write_done);
    join
    if (read_response !== OKAY || value !== model_backlog)
        fail($sformatf("BACKLOG_COUNT in the first cycle after an AXI reset: %08h, answer %0d, expected %0d",
                       value, read_response, model_backlog));
    if (write_response !== OKAY)
        fail($sformatf("IRQ_ENABLE write in the first cycle after an AXI reset answered %0d", write_response));
    read_value(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after a backlog stop in an AXI reset");
    read_value(ADDR_IRQ_ENABLE, 32'h0000_0010, "IRQ_ENABLE after an AXI reset");
    if (irq)
        fail("irq high after a backlog stop in an AXI reset");
    if (model_backlog != stops + 1)
        fail("no backlog stop was released in the AXI reset");

    ready_mode = READY_HIGH;
    wait_codewords(30000, "backlog burst across an AXI reset");
    repeat (20)
        axi_tick();
    read_expect(ADDR_IRQ_STATUS, {26'd0, irq_model}, 32'h0000_003F, OKAY, "IRQ_STATUS after the burst");
    check_counters("backlog stop in an AXI reset");
    write_register(ADDR_IRQ_ENABLE, 32'd0);
    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
    irq_model = 6'd0;
endtask

task automatic run_backlog();
    start_up(1'b0);
    configure_backlog();
    check_backlog_interrupt();
    check_clear_against_event(4);
    check_command_against_count();
    backlog_core_reset();
    backlog_axi_reset();
endtask

// ----------------------------------------------------------------------------
// Backlog burst at the full input rate
// ----------------------------------------------------------------------------

// The burst of five of the backlog run with llr_valid high in every cycle.
// The loader's overwrite assertion fires in it, so the run is a listed miss
// and stays out of the sign-off list.
task automatic run_backlog_fullrate();
    string what;
    int    stops;

    what = "backlog burst of five at the full input rate";
    start_up(1'b0);
    configure_backlog();

    // backlog_burst starts the stream at line rate. The rate is raised in the
    // same time step, before the driver sends the first word.
    stops = backlog_beats;
    backlog_burst(BACKLOG_CODEWORDS);
    duty_numerator   = 1;
    duty_denominator = 1;

    wait_case(BACKLOG_CODEWORDS * 6000 + 20000, what);
    wait_quiet(300);
    if (backlog_beats == stops)
        fail({what, ": no codeword reported a backlog stop"});
    check_counters(what);
    read_expect(ADDR_IRQ_STATUS, {26'd0, irq_model}, 32'h0000_003F, OKAY, {what, ": IRQ_STATUS"});
endtask

// ----------------------------------------------------------------------------
// Overrun run
// ----------------------------------------------------------------------------

// The first codeword starts at stream word 4, and a word of it can be
// overwritten only after the input has gone once round the ring of 256
// buffer words of six input words each.
localparam int OVERRUN_EARLIEST_WORD = 4 + 256 * 6;

int overrun_first_beat = 0;

function automatic void overrun_flag_seen(input string how, input int clear_cycle, input string what);
    overrun_seen = 1'b1;
    irq_model[5] = 1'b1;
    note($sformatf("%s: overrun flag seen in %s (clear at cycle %0d) at stream word %0d, with %0d of the burst's status beats out",
                   what, how, clear_cycle, stream_position, status_beats - overrun_first_beat));
    if (stream_position < OVERRUN_EARLIEST_WORD)
        fail($sformatf("%s: overrun flag set at stream word %0d, before any word of the burst can be overwritten (%0d)",
                       what, stream_position, OVERRUN_EARLIEST_WORD));
endfunction

// The flag is watched in IRQ_STATUS with every enable at 0, or in irq with
// only IRQ_ENABLE[5] set. A codeword loaded from an overwritten word leaves
// at least one iteration after its load, far longer than a poll, so the
// flag is always seen before such a codeword's status beat.
task automatic wait_overrun_burst(input bit by_irq, input string what);
    logic [31:0] value;
    bit          irq_failed;
    int          clear_cycle;

    waiting_over = 1'b0;
    irq_failed   = 1'b0;
    clear_cycle  = clk_cycle;
    fork
        while (!waiting_over && !by_irq) begin
            read_register(ADDR_IRQ_STATUS, value);
            if (value[5] && !overrun_seen)
                overrun_flag_seen("IRQ_STATUS", clear_cycle, what);
            else if (!value[5] && overrun_seen)
                fail({what, ": IRQ_STATUS[5] cleared with no write"});
            if (!value[5])
                clear_cycle = clk_cycle;
        end
        while (!waiting_over) begin
            clk_tick();
            if (by_irq && irq && !overrun_seen)
                overrun_flag_seen("irq", clk_cycle - 1, what);
            if (!irq_failed && !by_irq && irq) begin
                fail({what, ": irq high with IRQ_ENABLE 0"});
                irq_failed = 1'b1;
            end
            if (!irq_failed && by_irq && overrun_seen && !irq) begin
                fail({what, ": irq fell with IRQ_STATUS[5] and IRQ_ENABLE[5] set"});
                irq_failed = 1'b1;
            end
        end
        begin
            while (!stream_done)
                clk_tick();
            wait_codewords(BACKLOG_CODEWORDS * 6000 + 20000, what);
            waiting_over = 1'b1;
        end
    join
endtask

// The backlog run's burst of five with llr_valid high in every cycle. The
// loader falls behind the input and the flag must set. Only the counts
// that stay defined after an overrun are compared.
task automatic overrun_burst(input bit by_irq, input string what);
    overrun_seen       = 1'b0;
    overrun_beats      = 0;
    overrun_first_beat = status_beats;
    drops_allowed      = 1'b1;
    backlog_burst(BACKLOG_CODEWORDS);
    duty_numerator   = 1;
    duty_denominator = 1;
    wait_overrun_burst(by_irq, what);
    wait_quiet(300);
    if (!overrun_seen)
        fail({what, ": overrun flag not set"});

    read_value(ADDR_DECODED_COUNT, model_decoded, {what, ": DECODED_COUNT"});
    read_value(ADDR_DROPPED_COUNT, model_dropped, {what, ": DROPPED_COUNT"});
    read_value(ADDR_MISSING_COUNT, 32'd0, {what, ": MISSING_COUNT"});
    read_value(ADDR_CODEWORD_COUNT, model_decoded, {what, ": CODEWORD_COUNT"});
    read_expect(ADDR_IRQ_STATUS, {26'd0, irq_model}, 32'h0000_002D, OKAY, {what, ": IRQ_STATUS"});
    $display("%s: %0d decoded, %0d of them after the flag, %0d dropped", what, model_decoded, overrun_beats,
             model_dropped);
endtask

task automatic expect_overrun_irq(input logic [31:0] enable, input bit level);
    write_register(ADDR_IRQ_ENABLE, enable);
    repeat (4)
        axi_tick();
    if (irq != level)
        fail($sformatf("irq %0d with IRQ_STATUS[5] set and IRQ_ENABLE %02h", irq, enable));
endtask

task automatic run_overrun();
    start_up(1'b0);
    configure_backlog();
    read_value(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS before the full-rate bursts");

    overrun_burst(1'b0, "full-rate burst with IRQ_ENABLE 0");

    // A core reset keeps the flag
    core_reset(16);
    settle_core("core reset after an overrun");
    read_expect(ADDR_IRQ_STATUS, {26'd0, irq_model}, 32'h0000_002D, OKAY, "IRQ_STATUS after a core reset");

    // irq against IRQ_ENABLE[5]
    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
    irq_model = 6'h20;
    read_value(ADDR_IRQ_STATUS, 32'h0000_0020, "IRQ_STATUS with the other bits cleared");
    expect_overrun_irq(32'h0000_001F, 1'b0);
    expect_overrun_irq(32'h0000_0020, 1'b1);
    expect_overrun_irq(32'h0000_0000, 1'b0);
    expect_overrun_irq(32'h0000_003F, 1'b1);

    // Write 1 to clear
    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
    read_value(ADDR_IRQ_STATUS, 32'h0000_0020, "IRQ_STATUS[5] after a clear of the other bits");
    write_register(ADDR_IRQ_STATUS, 32'h0000_0020);
    read_value(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after a clear of bit 5");
    repeat (4)
        axi_tick();
    if (irq)
        fail("irq high after IRQ_STATUS[5] was cleared");
    irq_model = 6'd0;

    write_register(ADDR_IRQ_ENABLE, 32'h0000_0020);
    overrun_burst(1'b1, "full-rate burst with IRQ_ENABLE[5] set");
    if (!irq)
        fail("irq low after the burst with IRQ_STATUS[5] and IRQ_ENABLE[5] set");

    // An AXI reset clears the flag and its enable
    axi_reset(16);
    read_value(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after an AXI reset");
    read_value(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after an AXI reset");
    if (irq)
        fail("irq high after an AXI reset");

    // Line rate after the overruns, checked in full
    overrun_seen  = 1'b0;
    drops_allowed = 1'b0;
    configure_backlog();
    clear_counters("line-rate burst after the overruns");
    backlog_case(STOP_CODEWORDS, "line-rate burst after the overruns");
endtask

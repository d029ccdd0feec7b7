// ----------------------------------------------------------------------------
// sequencer_tb.v  Layer sequencer unit testbench against the schedule ROM
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sequencer_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam integer SEED      = 11;
    localparam integer CODEWORDS = 40;
    localparam integer RING      = 8192;
    localparam integer TIMEOUT   = 200000;

    // Output groups compared every cycle
    localparam integer G_POSTERIOR_READ  = 0;
    localparam integer G_SIGN_READ       = 1;
    localparam integer G_FORWARD         = 2;
    localparam integer G_PHASE1          = 3;
    localparam integer G_Q_WRITE         = 4;
    localparam integer G_Q_READ          = 5;
    localparam integer G_PHASE2          = 6;
    localparam integer G_SIGN_WRITE      = 7;
    localparam integer G_INVERSE         = 8;
    localparam integer G_POSTERIOR_WRITE = 9;
    localparam integer G_OUT_WRITE       = 10;
    localparam integer G_STATE_READ      = 11;
    localparam integer G_STATE_WRITE     = 12;
    localparam integer G_DONE            = 13;
    localparam integer GROUPS            = 14;

    // ------------------------------------------------------------------------
    // Clock, reset and unit
    // ------------------------------------------------------------------------

    reg clk = 1'b0;
    reg reset = 1'b1;

    always #1 clk = ~clk;

    wire        posterior_read_enable;
    wire        posterior_read_bank;
    wire [7:0]  posterior_read_address;
    wire        posterior_write_enable;
    wire        posterior_write_bank;
    wire [2:0]  posterior_write_even;
    wire [2:0]  posterior_write_odd;
    wire [7:0]  posterior_write_address;
    wire        forward_valid_early;
    wire [6:0]  forward_amount_early;
    wire        inverse_valid_early;
    wire [6:0]  inverse_amount_early;
    wire        p1_valid_early;
    wire        p1_end_early;
    wire        p1_row_ahead;
    wire [4:0]  p1_position_ahead;
    wire        p1_iteration0_ahead;
    wire        p2_valid_early;
    wire        p2_row_early;
    wire [4:0]  p2_position_early;
    wire        q_write_enable;
    wire        q_write_bank;
    wire [5:0]  q_write_address;
    wire        q_read_enable;
    wire        q_read_bank;
    wire [5:0]  q_read_address;
    wire        sign_read_enable;
    wire        sign_read_bank;
    wire [7:0]  sign_read_address;
    wire        sign_write_enable;
    wire        sign_write_bank;
    wire [7:0]  sign_write_address;
    wire        state_read;
    wire        state_write;
    wire [7:0]  state_address;
    wire        p1_valid;
    wire        p1_row;
    wire [4:0]  p1_position;
    wire        p1_first;
    wire        p1_last;
    wire        p2_valid;
    wire [3:0]  writeout_word;
    reg         check_valid = 1'b0;
    reg         check_failed = 1'b0;
    wire        slot_free;
    wire [1:0]  slot_id;
    reg         load_start = 1'b0;
    reg  [2:0]  load_limit = 3'd0;
    reg         load_early_termination = 1'b0;
    reg         load_done = 1'b0;
    reg  [1:0]  load_done_slot = 2'd0;
    reg         slot_wanted = 1'b1;
    wire        decode_done;
    wire        decode_region;
    wire [2:0]  decode_iterations;
    wire        decode_converged;
    wire        decode_backlog;
    reg         region_release = 1'b0;
    reg         release_region = 1'b0;
    wire        out_write_enable;
    wire [7:0]  out_write_address;
    wire [2:0]  slots_busy;
    wire [31:0] iteration_cycles_max;
    wire [31:0] codeword_cycles_sum;
    wire [31:0] codeword_count;
    wire [1:0]  load_bank_busy;
    reg         clear_counters = 1'b0;

    brx_layer_sequencer dut (
        .clk                     (clk),
        .reset                   (reset),
        .posterior_read_enable   (posterior_read_enable),
        .posterior_read_bank     (posterior_read_bank),
        .posterior_read_address  (posterior_read_address),
        .posterior_write_enable  (posterior_write_enable),
        .posterior_write_bank    (posterior_write_bank),
        .posterior_write_even    (posterior_write_even),
        .posterior_write_odd     (posterior_write_odd),
        .posterior_write_address (posterior_write_address),
        .load_bank_busy          (load_bank_busy),
        .forward_valid_early     (forward_valid_early),
        .forward_amount_early    (forward_amount_early),
        .inverse_valid_early     (inverse_valid_early),
        .inverse_amount_early    (inverse_amount_early),
        .p1_valid_early          (p1_valid_early),
        .p1_end_early            (p1_end_early),
        .p1_row_ahead            (p1_row_ahead),
        .p1_position_ahead       (p1_position_ahead),
        .p1_iteration0_ahead     (p1_iteration0_ahead),
        .p2_valid_early          (p2_valid_early),
        .p2_row_early            (p2_row_early),
        .p2_position_early       (p2_position_early),
        .q_write_enable          (q_write_enable),
        .q_write_bank            (q_write_bank),
        .q_write_address         (q_write_address),
        .q_read_enable           (q_read_enable),
        .q_read_bank             (q_read_bank),
        .q_read_address          (q_read_address),
        .sign_read_enable        (sign_read_enable),
        .sign_read_bank          (sign_read_bank),
        .sign_read_address       (sign_read_address),
        .sign_write_enable       (sign_write_enable),
        .sign_write_bank         (sign_write_bank),
        .sign_write_address      (sign_write_address),
        .state_read              (state_read),
        .state_write             (state_write),
        .state_address           (state_address),
        .p1_valid                (p1_valid),
        .p1_row                  (p1_row),
        .p1_position             (p1_position),
        .p1_first                (p1_first),
        .p1_last                 (p1_last),
        .p2_valid                (p2_valid),
        .writeout_word           (writeout_word),
        .check_valid             (check_valid),
        .check_failed            (check_failed),
        .slot_free               (slot_free),
        .slot_id                 (slot_id),
        .load_start              (load_start),
        .load_limit              (load_limit),
        .load_early_termination  (load_early_termination),
        .load_done               (load_done),
        .load_done_slot          (load_done_slot),
        .slot_wanted             (slot_wanted),
        .decode_done             (decode_done),
        .decode_region           (decode_region),
        .decode_iterations       (decode_iterations),
        .decode_converged        (decode_converged),
        .decode_backlog          (decode_backlog),
        .region_release          (region_release),
        .release_region          (release_region),
        .out_write_enable        (out_write_enable),
        .out_write_address       (out_write_address),
        .slots_busy              (slots_busy),
        .iteration_cycles_max    (iteration_cycles_max),
        .codeword_cycles_sum     (codeword_cycles_sum),
        .codeword_count          (codeword_count),
        .clear_counters          (clear_counters)
    );

    // ------------------------------------------------------------------------
    // Schedule ROM copy
    // ------------------------------------------------------------------------

    reg  [9:0] reference_cycle = 10'd0;
    wire       reference_read_valid;
    wire       reference_read_first;
    wire       reference_read_last;
    wire [3:0] reference_read_layer;
    wire [4:0] reference_read_position;
    wire       reference_read_row;
    wire [6:0] reference_read_column;
    wire [7:0] reference_read_shift;
    wire [7:0] reference_read_sign_address;
    wire       reference_write_valid;
    wire       reference_write_first;
    wire       reference_write_last;
    wire [3:0] reference_write_layer;
    wire [4:0] reference_write_position;
    wire       reference_write_row;
    wire [6:0] reference_write_column;
    wire [7:0] reference_write_shift;
    wire [7:0] reference_write_sign_address;
    wire       reference_state_read;
    wire       reference_state_write;
    wire [3:0] reference_state_layer;
    wire [3:0] reference_state_word;
    wire [9:0] reference_period;

    brx_schedule_rom u_reference_rom (
        .cycle              (reference_cycle),
        .read_valid         (reference_read_valid),
        .read_first         (reference_read_first),
        .read_last          (reference_read_last),
        .read_layer         (reference_read_layer),
        .read_position      (reference_read_position),
        .read_row           (reference_read_row),
        .read_column        (reference_read_column),
        .read_shift         (reference_read_shift),
        .read_sign_address  (reference_read_sign_address),
        .write_valid        (reference_write_valid),
        .write_first        (reference_write_first),
        .write_last         (reference_write_last),
        .write_layer        (reference_write_layer),
        .write_position     (reference_write_position),
        .write_row          (reference_write_row),
        .write_column       (reference_write_column),
        .write_shift        (reference_write_shift),
        .write_sign_address (reference_write_sign_address),
        .state_read         (reference_state_read),
        .state_write        (reference_state_write),
        .state_layer        (reference_state_layer),
        .state_word         (reference_state_word),
        .period             (reference_period)
    );

    integer period;
    reg         rom_read_valid [0:1023];
    reg         rom_read_first [0:1023];
    reg         rom_read_last [0:1023];
    reg  [3:0]  rom_read_layer [0:1023];
    reg  [4:0]  rom_read_position [0:1023];
    reg         rom_read_row [0:1023];
    reg  [6:0]  rom_read_column [0:1023];
    reg  [7:0]  rom_read_shift [0:1023];
    reg  [7:0]  rom_read_sign [0:1023];
    reg         rom_write_valid [0:1023];
    reg         rom_write_last [0:1023];
    reg  [3:0]  rom_write_layer [0:1023];
    reg  [4:0]  rom_write_position [0:1023];
    reg         rom_write_row [0:1023];
    reg  [6:0]  rom_write_column [0:1023];
    reg  [7:0]  rom_write_shift [0:1023];
    reg  [7:0]  rom_write_sign [0:1023];
    reg         rom_state_read [0:1023];
    reg         rom_state_write [0:1023];
    reg  [3:0]  rom_state_layer [0:1023];
    reg  [3:0]  rom_state_word [0:1023];
    integer     read_last_of [0:11];
    integer     first_read_entry;
    integer     decision_entry;

    task load_rom;
        integer entry;
        begin
            for (entry = 0; entry < 1024; entry = entry + 1) begin
                reference_cycle = entry;
                #0.001;
                rom_read_valid[entry]     = reference_read_valid;
                rom_read_first[entry]     = reference_read_first;
                rom_read_last[entry]      = reference_read_last;
                rom_read_layer[entry]     = reference_read_layer;
                rom_read_position[entry]  = reference_read_position;
                rom_read_row[entry]       = reference_read_row;
                rom_read_column[entry]    = reference_read_column;
                rom_read_shift[entry]     = reference_read_shift;
                rom_read_sign[entry]      = reference_read_sign_address;
                rom_write_valid[entry]    = reference_write_valid;
                rom_write_last[entry]     = reference_write_last;
                rom_write_layer[entry]    = reference_write_layer;
                rom_write_position[entry] = reference_write_position;
                rom_write_row[entry]      = reference_write_row;
                rom_write_column[entry]   = reference_write_column;
                rom_write_shift[entry]    = reference_write_shift;
                rom_write_sign[entry]     = reference_write_sign_address;
                rom_state_read[entry]     = reference_state_read;
                rom_state_write[entry]    = reference_state_write;
                rom_state_layer[entry]    = reference_state_layer;
                rom_state_word[entry]     = reference_state_word;
            end
            period           = reference_period;
            first_read_entry = -1;
            for (entry = 0; entry < period; entry = entry + 1) begin
                if (rom_read_valid[entry] && rom_read_last[entry])
                    read_last_of[rom_read_layer[entry]] = entry;
                if (rom_read_valid[entry] && rom_read_first[entry] && rom_read_layer[entry] == 4'd0)
                    first_read_entry = entry;
            end
            decision_entry = read_last_of[11] + 7;
            $display("schedule: period %0d, first read %0d, last read of layer 11 at %0d",
                     period, first_read_entry, read_last_of[11]);
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected outputs by cycle
    // ------------------------------------------------------------------------

    reg  [GROUPS-1:0] expect_enable [0:RING-1];
    reg  [15:0]       expect_data [0:RING-1][0:GROUPS-1];
    reg               expect_check [0:RING-1];
    reg               expect_failed [0:RING-1];
    integer           errors = 0;
    integer           now = 0;

    task report;
        input [8*72-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 25)
                $display("ERROR cycle %0d: %0s", now, text);
        end
    endtask

    task expect_output;
        input integer cycle;
        input integer group;
        input [15:0]  data;
        begin
            if (cycle - now >= RING - 64)
                report("expectation beyond the ring");
            if (expect_enable[cycle % RING][group])
                report("two expectations for one group and cycle");
            expect_enable[cycle % RING][group] = 1'b1;
            expect_data[cycle % RING][group]   = data;
        end
    endtask

    function [7:0] slot_base;
        input       bank;
        input [1:0] slot;
        begin
            slot_base = bank ? 8'd68 * slot : 8'd70 * slot;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Codeword plan and mirrored control state
    // ------------------------------------------------------------------------

    // Iteration i passes from plan_converge on, and 7 never passes
    reg  [2:0] plan_limit [0:CODEWORDS-1];
    reg        plan_et [0:CODEWORDS-1];
    integer    plan_converge [0:CODEWORDS-1];
    integer    plan_load_time [0:CODEWORDS-1];

    localparam [1:0] FREE     = 2'd0;
    localparam [1:0] LOADING  = 2'd1;
    localparam [1:0] LOADED   = 2'd2;
    localparam [1:0] DECODING = 2'd3;
    localparam [1:0] WRITING  = 2'd1;
    localparam [1:0] FULL     = 2'd2;

    reg  [1:0] mirror_slot [0:2];
    integer    mirror_slot_codeword [0:2];
    reg  [1:0] mirror_region [0:1];
    integer    order [0:2];
    integer    order_count = 0;
    integer    codewords_done = 0;

    function start_ready;
        input dummy;
        begin
            start_ready = order_count != 0
                        && mirror_slot[order[0]] == LOADED
                        && (mirror_region[0] == FREE || mirror_region[1] == FREE);
        end
    endfunction

    // Slots loading or loaded, none of them free behind the decoder
    function integer taken_count;
        input dummy;
        integer slot;
        begin
            taken_count = 0;
            for (slot = 0; slot < 3; slot = slot + 1)
                if (mirror_slot[slot] == LOADING || mirror_slot[slot] == LOADED)
                    taken_count = taken_count + 1;
        end
    endfunction

    // Frames: one iteration of one codeword, entry e at cycle base + e
    integer    frame_base;
    integer    frame_codeword;
    integer    frame_slot;
    integer    frame_region;
    integer    frame_iteration;
    integer    frame_final_write;
    integer    codeword_first_read [0:CODEWORDS-1];

    // Start rule state
    integer    decide_cycle = -1;
    integer    boundary_cycle = -1;
    integer    parked_from = 0;
    integer    final_write_cycle = -1;
    integer    final_slot = 0;
    integer    final_region = 0;
    integer    starts_from_parked = 0;
    integer    starts_at_boundary = 0;
    integer    backlog_stops = 0;
    integer    wanted_before = 1;
    integer    et_stops = 0;
    integer    limit_stops = 0;

    // Performance figures since the last clear
    integer    expected_count = 0;
    integer    expected_sum = 0;
    integer    expected_max = 0;
    integer    clear_cycle = 12000;

    task schedule_frame;
        input integer base;
        input integer codeword;
        input integer slot;
        input integer region;
        input integer iteration;
        integer entry;
        integer cycle;
        integer layer;
        integer half;
        integer amount;
        integer address;
        integer failing_layer;
        begin
            frame_base      = base;
            frame_codeword  = codeword;
            frame_slot      = slot;
            frame_region    = region;
            frame_iteration = iteration;
            decide_cycle    = base + decision_entry;
            failing_layer   = (codeword * 5 + iteration) % 12;
            if (iteration == 1)
                codeword_first_read[codeword] = base + first_read_entry;
            for (entry = 0; entry < period; entry = entry + 1) begin
                // Phase 1
                if (rom_read_valid[entry]) begin
                    cycle   = base + entry;
                    layer   = rom_read_layer[entry];
                    half    = (rom_read_shift[entry] + rom_read_row[entry]) % 2;
                    amount  = ((rom_read_shift[entry] + rom_read_row[entry]) / 2) % 128;
                    address = slot_base(rom_read_column[entry][0], slot) + rom_read_column[entry] - rom_read_column[entry] % 2 + half;
                    expect_output(cycle, G_POSTERIOR_READ, {rom_read_column[entry][0], address[7:0]});
                    expect_output(cycle, G_SIGN_READ, {layer[0], rom_read_sign[entry]});
                    expect_output(cycle + 2, G_FORWARD, amount);
                    expect_output(cycle + 4, G_PHASE1, {rom_read_row[entry], rom_read_position[entry], rom_read_first[entry],
                                                        rom_read_last[entry], iteration == 1});
                    expect_output(cycle + 5, G_Q_WRITE, {layer[0], rom_read_position[entry], rom_read_row[entry]});
                    if (rom_read_last[entry]) begin
                        expect_check[(cycle + 7) % RING]  = 1'b1;
                        expect_failed[(cycle + 7) % RING] = iteration < plan_converge[codeword] && layer == failing_layer;
                    end
                end

                // Phase 2 of this frame's layers, unwrapped past the layer's last read
                if (rom_write_valid[entry]) begin
                    layer   = rom_write_layer[entry];
                    cycle   = base + entry + (entry > read_last_of[layer] ? 0 : period);
                    half    = (rom_write_shift[entry] + rom_write_row[entry]) % 2;
                    amount  = ((rom_write_shift[entry] + rom_write_row[entry]) / 2) % 128;
                    address = slot_base(rom_write_column[entry][0], slot) + rom_write_column[entry] - rom_write_column[entry] % 2 + half;
                    expect_output(cycle, G_Q_READ, {layer[0], rom_write_position[entry], rom_write_row[entry]});
                    expect_output(cycle + 2, G_PHASE2, {rom_write_row[entry], rom_write_position[entry]});
                    expect_output(cycle + 2, G_SIGN_WRITE, {layer[0], rom_write_sign[entry]});
                    expect_output(cycle + 3, G_INVERSE, amount);
                    expect_output(cycle + 5, G_POSTERIOR_WRITE, {rom_write_column[entry][0], address[7:0]});
                    if (rom_write_column[entry] <= 56)
                        expect_output(cycle + 5, G_OUT_WRITE, 114 * region + 2 * rom_write_column[entry] + half);
                    if (rom_write_last[entry] && layer == 11)
                        frame_final_write = cycle + 5;
                end

                // Row-state write-out of this frame's layers, prefetch while decoding
                if (rom_state_write[entry]) begin
                    layer = rom_state_layer[entry];
                    cycle = base + entry + (entry > read_last_of[layer] ? 0 : period);
                    address = 12 * layer + rom_state_word[entry];
                    expect_output(cycle, G_STATE_WRITE, {address[7:0], rom_state_word[entry]});
                end
                if (rom_state_read[entry] && entry <= decision_entry + 1) begin
                    address = 12 * rom_state_layer[entry] + rom_state_word[entry];
                    expect_output(base + entry, G_STATE_READ, {address[7:0], rom_state_word[entry]});
                end
            end
        end
    endtask

    task start_codeword;
        input integer cycle;
        input integer at_boundary;
        integer slot;
        integer region;
        begin
            slot   = order[0];
            region = mirror_region[0] == FREE ? 0 : 1;
            order[0] = order[1];
            order[1] = order[2];
            order_count = order_count - 1;
            mirror_slot[slot]     = DECODING;
            mirror_region[region] = WRITING;
            if (at_boundary)
                starts_at_boundary = starts_at_boundary + 1;
            else
                starts_from_parked = starts_from_parked + 1;
            schedule_frame(cycle + 2, mirror_slot_codeword[slot], slot, region, 1);
        end
    endtask

    // Iteration end, mirrors the stop rule
    task decide;
        integer passed;
        integer backlog;
        integer limit_reached;
        integer entry;
        integer address;
        begin
            passed        = frame_iteration >= plan_converge[frame_codeword];
            backlog       = taken_count(0) == 2 && wanted_before;
            limit_reached = frame_iteration >= plan_limit[frame_codeword];
            if ((plan_et[frame_codeword] && passed) || limit_reached || backlog) begin
                expect_output(frame_final_write + 1, G_DONE, {frame_region[0], frame_iteration[2:0], passed[0],
                              backlog[0] && !(plan_et[frame_codeword] && passed) && !limit_reached});
                if (plan_et[frame_codeword] && passed)
                    et_stops = et_stops + 1;
                else if (limit_reached)
                    limit_stops = limit_stops + 1;
                else
                    backlog_stops = backlog_stops + 1;
                final_write_cycle = frame_final_write;
                final_slot        = frame_slot;
                final_region      = frame_region;
                if (frame_final_write + 1 < frame_base + period - 2) begin
                    boundary_cycle = -1;
                    parked_from    = frame_final_write + 2;
                end else begin
                    boundary_cycle = frame_base + period - 2;
                    parked_from    = frame_final_write + 2;
                end
                // Figures are taken a cycle after the event, so an event in
                // the clear cycle itself still counts
                if (frame_final_write >= clear_cycle) begin
                    expected_count = expected_count + 1;
                    expected_sum   = expected_sum + frame_final_write - codeword_first_read[frame_codeword];
                end
            end else begin
                boundary_cycle = -1;
                parked_from    = -1;
                for (entry = decision_entry + 2; entry < period; entry = entry + 1) begin
                    if (rom_state_read[entry]) begin
                        address = 12 * rom_state_layer[entry] + rom_state_word[entry];
                        expect_output(frame_base + entry, G_STATE_READ, {address[7:0], rom_state_word[entry]});
                    end
                end
                if (frame_base + period + first_read_entry >= clear_cycle)
                    expected_max = period;
                schedule_frame(frame_base + period, frame_codeword, frame_slot, frame_region, frame_iteration + 1);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Per-cycle comparison
    // ------------------------------------------------------------------------

    // The rotators and the lane array take only the early copies of these
    // controls, so they are compared with the schedule a cycle later
    reg         forward_valid = 1'b0;
    reg  [6:0]  forward_amount = 7'd0;
    reg         inverse_valid = 1'b0;
    reg  [6:0]  inverse_amount = 7'd0;
    reg         p1_row_early = 1'b0;
    reg  [4:0]  p1_position_early = 5'd0;
    reg         p1_iteration0_early = 1'b0;
    reg         p1_iteration0 = 1'b0;
    reg         p2_row = 1'b0;
    reg  [4:0]  p2_position = 5'd0;

    always @(posedge clk) begin
        forward_valid       <= forward_valid_early;
        forward_amount      <= forward_amount_early;
        inverse_valid       <= inverse_valid_early;
        inverse_amount      <= inverse_amount_early;
        p1_row_early        <= p1_row_ahead;
        p1_position_early   <= p1_position_ahead;
        p1_iteration0_early <= p1_iteration0_ahead;
        p1_iteration0       <= p1_iteration0_early;
        p2_row              <= p2_row_early;
        p2_position         <= p2_position_early;
    end

    reg  [GROUPS-1:0] actual_enable;
    reg  [15:0]       actual_data [0:GROUPS-1];
    integer           group;

    always @* begin
        actual_enable[G_POSTERIOR_READ]  = posterior_read_enable;
        actual_data[G_POSTERIOR_READ]    = {posterior_read_bank, posterior_read_address};
        actual_enable[G_SIGN_READ]       = sign_read_enable;
        actual_data[G_SIGN_READ]         = {sign_read_bank, sign_read_address};
        actual_enable[G_FORWARD]         = forward_valid;
        actual_data[G_FORWARD]           = forward_amount;
        actual_enable[G_PHASE1]          = p1_valid;
        actual_data[G_PHASE1]            = {p1_row, p1_position, p1_first, p1_last, p1_iteration0};
        actual_enable[G_Q_WRITE]         = q_write_enable;
        actual_data[G_Q_WRITE]           = {q_write_bank, q_write_address};
        actual_enable[G_Q_READ]          = q_read_enable;
        actual_data[G_Q_READ]            = {q_read_bank, q_read_address};
        actual_enable[G_PHASE2]          = p2_valid;
        actual_data[G_PHASE2]            = {p2_row, p2_position};
        actual_enable[G_SIGN_WRITE]      = sign_write_enable;
        actual_data[G_SIGN_WRITE]        = {sign_write_bank, sign_write_address};
        actual_enable[G_INVERSE]         = inverse_valid;
        actual_data[G_INVERSE]           = inverse_amount;
        actual_enable[G_POSTERIOR_WRITE] = posterior_write_enable;
        actual_data[G_POSTERIOR_WRITE]   = {posterior_write_bank, posterior_write_address};
        actual_enable[G_OUT_WRITE]       = out_write_enable;
        actual_data[G_OUT_WRITE]         = out_write_address;
        actual_enable[G_STATE_READ]      = state_read;
        actual_data[G_STATE_READ]        = {state_address, writeout_word};
        actual_enable[G_STATE_WRITE]     = state_write;
        actual_data[G_STATE_WRITE]       = {state_address, writeout_word};
        actual_enable[G_DONE]            = decode_done;
        actual_data[G_DONE]              = {decode_region, decode_iterations, decode_converged, decode_backlog};
    end

    reg [8*20-1:0] group_name [0:GROUPS-1];

    initial begin
        group_name[G_POSTERIOR_READ]  = "posterior read";
        group_name[G_SIGN_READ]       = "sign read";
        group_name[G_FORWARD]         = "forward rotator";
        group_name[G_PHASE1]          = "phase 1";
        group_name[G_Q_WRITE]         = "Q write";
        group_name[G_Q_READ]          = "Q read";
        group_name[G_PHASE2]          = "phase 2";
        group_name[G_SIGN_WRITE]      = "sign write";
        group_name[G_INVERSE]         = "inverse rotator";
        group_name[G_POSTERIOR_WRITE] = "posterior write";
        group_name[G_OUT_WRITE]       = "output write";
        group_name[G_STATE_READ]      = "state read";
        group_name[G_STATE_WRITE]     = "state write";
        group_name[G_DONE]            = "decode done";
    end

    integer compared = 0;

    // Early copies of outputs must lead them by exactly one cycle
    reg [7:0] early_last = 8'd0;

    wire [7:0] early_now = {p1_valid_early, p1_valid_early ? {p1_row_early, p1_position_early} : 6'd0, p2_valid_early};
    wire [7:0] late_now  = {p1_valid, p1_valid ? {p1_row, p1_position} : 6'd0, p2_valid};

    always @(posedge clk) begin
        if (!reset && early_last !== late_now)
            report("early copy does not lead its output by one cycle");
        early_last <= early_now;
    end

    // Every copy of the posterior bank selects follows the write
    always @(posedge clk) begin
        if (!reset && (posterior_write_even !== {3{posterior_write_enable & ~posterior_write_bank}}
                       || posterior_write_odd !== {3{posterior_write_enable & posterior_write_bank}}))
            report("posterior bank selects differ from the write");
    end

    // The layer end leads the last row-1 entry of a layer by one cycle
    reg end_last = 1'b0;

    always @(posedge clk) begin
        if (!reset && end_last !== (p1_last & p1_row))
            report("layer end does not lead the last entry by one cycle");
        end_last <= p1_end_early;
    end

    // The bank hint must name every bank the decoder uses a cycle later
    reg [1:0] bank_hint_last = 2'b00;

    always @(posedge clk) begin
        if (!reset) begin
            if (posterior_read_enable && !bank_hint_last[posterior_read_bank])
                report("bank hint misses a read");
            if (posterior_write_enable && !bank_hint_last[posterior_write_bank])
                report("bank hint misses a write");
        end
        bank_hint_last <= load_bank_busy;
    end

    always @(posedge clk) begin
        if (!reset) begin
            for (group = 0; group < GROUPS; group = group + 1) begin
                if (actual_enable[group] !== expect_enable[now % RING][group]) begin
                    report("activity differs from the schedule");
                    if (errors <= 25)
                        $display("  %0s: got %b expected %b", group_name[group], actual_enable[group], expect_enable[now % RING][group]);
                end else if (actual_enable[group] && actual_data[group] !== expect_data[now % RING][group]) begin
                    report("fields differ from the schedule");
                    if (errors <= 25)
                        $display("  %0s: got %h expected %h", group_name[group], actual_data[group], expect_data[now % RING][group]);
                end else if (actual_enable[group]) begin
                    compared = compared + 1;
                end
            end
            expect_enable[now % RING] = {GROUPS{1'b0}};
            expect_check[now % RING]  = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Stand-in lane array, loader and packer
    // ------------------------------------------------------------------------

    integer next_codeword = 0;
    integer loading = 0;
    integer loading_slot = 0;
    integer load_finish = 0;
    integer release_at [0:1];
    integer slot;

    always @(posedge clk) begin
        if (reset) begin
            now <= 0;
        end else begin
            // Interface checks against the state of this cycle
            if (slot_free !== (mirror_slot[0] == FREE || mirror_slot[1] == FREE || mirror_slot[2] == FREE))
                report("slot_free differs from the slot states");
            if (slot_free && mirror_slot[slot_id] != FREE)
                report("offered slot is not free");
            if (slots_busy != (mirror_slot[0][1] + mirror_slot[1][1] + mirror_slot[2][1]))
                report("slots_busy differs from the slot states");

            // Iteration end and starts, decided on this cycle's state
            if (now == decide_cycle)
                decide;
            if (now == boundary_cycle) begin
                if (start_ready(0)) begin
                    start_codeword(now, 1);
                    parked_from = -1;
                end
                boundary_cycle = -1;
            end else if (parked_from >= 0 && now >= parked_from && start_ready(0)) begin
                start_codeword(now, 0);
                parked_from = -1;
            end

            // This cycle's other events
            if (load_start) begin
                mirror_slot[slot_id]          = LOADING;
                mirror_slot_codeword[slot_id] = next_codeword - 1;
                order[order_count]            = slot_id;
                order_count                   = order_count + 1;
                loading_slot                  = slot_id;
            end
            if (load_done)
                mirror_slot[load_done_slot] = LOADED;
            if (region_release)
                mirror_region[release_region] = FREE;
            if (now == final_write_cycle) begin
                mirror_slot[final_slot]     = FREE;
                mirror_region[final_region] = FULL;
                codewords_done              = codewords_done + 1;
                release_at[final_region]    = now + 2 + $urandom % 300;
            end

            // Next cycle's inputs
            wanted_before = slot_wanted;
            if ($urandom % 97 == 0)
                slot_wanted <= ~slot_wanted;
            check_valid    <= expect_check[(now + 1) % RING];
            check_failed   <= expect_failed[(now + 1) % RING] && expect_check[(now + 1) % RING];
            load_start     <= 1'b0;
            load_done      <= 1'b0;
            region_release <= 1'b0;
            clear_counters <= now + 1 == clear_cycle;
            if (loading && now + 1 >= load_finish) begin
                load_done      <= 1'b1;
                load_done_slot <= loading_slot;
                loading         = 0;
            end else if (!loading && slot_free && next_codeword < CODEWORDS) begin
                load_start             <= 1'b1;
                load_limit             <= plan_limit[next_codeword];
                load_early_termination <= plan_et[next_codeword];
                load_finish             = now + 2 + plan_load_time[next_codeword];
                next_codeword           = next_codeword + 1;
                loading                 = 1;
            end
            if (mirror_region[0] == FULL && now + 1 >= release_at[0]) begin
                region_release <= 1'b1;
                release_region <= 1'b0;
            end else if (mirror_region[1] == FULL && now + 1 >= release_at[1]) begin
                region_release <= 1'b1;
                release_region <= 1'b1;
            end
            now <= now + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    integer seed_value;
    integer codeword;
    integer entry_index;

    initial begin
        if (!$value$plusargs("seed=%d", seed_value))
            seed_value = SEED;
        seed_value = $urandom(seed_value);
        for (entry_index = 0; entry_index < RING; entry_index = entry_index + 1) begin
            expect_enable[entry_index] = {GROUPS{1'b0}};
            expect_check[entry_index]  = 1'b0;
            expect_failed[entry_index] = 1'b0;
        end
        for (slot = 0; slot < 3; slot = slot + 1)
            mirror_slot[slot] = FREE;
        mirror_region[0] = FREE;
        mirror_region[1] = FREE;
        release_at[0]    = -1;
        release_at[1]    = -1;

        // Codewords: fast loads build a backlog, slow ones let the counter park
        for (codeword = 0; codeword < CODEWORDS; codeword = codeword + 1) begin
            plan_limit[codeword]     = 1 + $urandom % 6;
            plan_et[codeword]        = $urandom % 4 != 0;
            plan_converge[codeword]  = 1 + $urandom % 7;
            plan_load_time[codeword] = (codeword % 10 < 6) ? 40 + $urandom % 200 : 600 + $urandom % 1500;
        end
        plan_limit[0] = 3'd6;
        plan_et[0]    = 1'b0;

        load_rom;
        repeat (8) @(negedge clk);
        reset = 1'b0;
        parked_from = 0;

        while (codewords_done < CODEWORDS && now < TIMEOUT)
            @(negedge clk);
        repeat (400) @(negedge clk);

        $display("codewords %0d: %0d started at a period boundary, %0d from parked", codewords_done,
                 starts_at_boundary, starts_from_parked);
        $display("stops: %0d early termination, %0d limit, %0d backlog; %0d outputs compared",
                 et_stops, limit_stops, backlog_stops, compared);
        if (codewords_done != CODEWORDS)
            report("not every codeword finished");
        if (starts_at_boundary == 0 || starts_from_parked == 0 || et_stops == 0 || limit_stops == 0 || backlog_stops == 0)
            report("a start or stop rule was not exercised");
        if (codeword_count != expected_count || codeword_cycles_sum != expected_sum)
            report("codeword figures differ");
        if (iteration_cycles_max != expected_max)
            report("iteration figure differs");
        $display("figures: iteration %0d, codeword sum %0d over %0d (expected %0d, %0d over %0d)",
                 iteration_cycles_max, codeword_cycles_sum, codeword_count, expected_max, expected_sum, expected_count);
        if (errors != 0)
            $fatal(1, "FAIL sequencer_tb: %0d errors", errors);
        $display("PASS sequencer_tb");
        $finish;
    end

    // A forced scoreboard entry must stop the run through the unit's assertion
    initial begin
        if ($test$plusargs("force_stall")) begin
            wait (now == 2000);
            force dut.pending = {69{1'b1}};
            wait (now == 2000 + period);
            $fatal(1, "FAIL sequencer_tb: forced stall was not reported");
        end
    end

endmodule

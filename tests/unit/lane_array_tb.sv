// ----------------------------------------------------------------------------
// lane_array_tb.sv  Lane array against a behavioural min-sum calculation
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lane_array_tb;

    localparam LANES      = 128;
    localparam LAYERS     = 40;
    localparam MAX_BLOCKS = 19;
    localparam MAX_EDGES  = 2 * MAX_BLOCKS;
    localparam CYCLES     = 4200;
    localparam NONE       = -1;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic                 clk = 1'b0;
    logic                 reset;
    logic                 p1_valid_early;
    logic                 p1_end_early;
    logic                 p1_row_ahead;
    logic [4:0]           p1_position_ahead;
    logic                 p1_iteration0_ahead;
    logic [LANES-1:0]     p1_old_sign_early;
    logic                 p1_valid;
    logic                 p1_row;
    logic [4:0]           p1_position;
    logic                 p1_first;
    logic                 p1_last;
    logic [LANES*6-1:0]   p1_posterior;
    wire  [LANES*6-1:0]   q_data;
    logic                 p2_valid_early;
    logic                 p2_row_early;
    logic [4:0]           p2_position_early;
    logic                 p2_valid;
    logic [LANES*6-1:0]   p2_q;
    wire  [LANES*6-1:0]   p2_posterior;
    logic                 prefetch_shift;
    logic [127:0]         prefetch_word_0;
    logic [127:0]         prefetch_word_1;
    logic [3:0]           writeout_word;
    wire  [127:0]         writeout_data_0;
    wire  [127:0]         writeout_data_1;
    wire                  check_valid;
    wire                  check_failed;

    always #5 clk = ~clk;

    brx_lane_array #(
        .LANES (LANES)
    ) u_lane_array (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (1'b0),
        .p1_valid_early      (p1_valid_early),
        .p1_end_early        (p1_end_early),
        .p1_row_ahead        (p1_row_ahead),
        .p1_position_ahead   (p1_position_ahead),
        .p1_iteration0_ahead (p1_iteration0_ahead),
        .p1_old_sign_early   (p1_old_sign_early),
        .p1_valid            (p1_valid),
        .p1_row              (p1_row),
        .p1_position         (p1_position),
        .p1_first            (p1_first),
        .p1_last             (p1_last),
        .p1_posterior        (p1_posterior),
        .q_data              (q_data),
        .p2_valid_early      (p2_valid_early),
        .p2_row_early        (p2_row_early),
        .p2_position_early   (p2_position_early),
        .p2_valid            (p2_valid),
        .p2_q                (p2_q),
        .p2_posterior        (p2_posterior),
        .prefetch_shift      (prefetch_shift),
        .prefetch_word_0     (prefetch_word_0),
        .prefetch_word_1     (prefetch_word_1),
        .writeout_word       (writeout_word),
        .writeout_data_0     (writeout_data_0),
        .writeout_data_1     (writeout_data_1),
        .check_valid         (check_valid),
        .check_failed        (check_failed)
    );

    // ------------------------------------------------------------------------
    // Behavioural arithmetic
    // ------------------------------------------------------------------------

    function automatic int saturate(int value);
        if (value > 31)
            return 31;
        if (value < -32)
            return -32;
        return value;
    endfunction

    function automatic int offset_magnitude(int value);
        int magnitude = (value < 0 ? -value : value) - 1;
        if (magnitude < 0)
            return 0;
        if (magnitude > 7)
            return 7;
        return magnitude;
    endfunction

    // Message of an edge at position from state {parity, idx, min2, min1}
    function automatic int message(logic [11:0] state, int position, bit own_sign);
        int magnitude = (position == state[10:6]) ? state[5:3] : state[2:0];
        return (state[11] ^ own_sign) ? -magnitude : magnitude;
    endfunction

    // ------------------------------------------------------------------------
    // Layers and expected values
    // ------------------------------------------------------------------------

    int          blocks       [LAYERS];
    bit          iteration0   [LAYERS];
    bit          passing      [LAYERS];
    int          t_edge       [LAYERS][MAX_EDGES];
    int          u_order      [LAYERS][MAX_EDGES];
    int          u_first      [LAYERS];
    int          t_last       [LAYERS];
    logic [11:0] old_state    [LAYERS][2][LANES];
    logic [11:0] final_state  [LAYERS][2][LANES];
    int          posterior    [LAYERS][MAX_EDGES][LANES];
    bit          old_sign     [LAYERS][MAX_EDGES][LANES];
    int          q_expected   [LAYERS][MAX_EDGES][LANES];
    int          p_expected   [LAYERS][MAX_EDGES][LANES];
    bit          failed       [LAYERS];

    // Per-cycle stimulus, as layer * 64 + entry or NONE
    int          early_1_at   [CYCLES];
    int          phase_1_at   [CYCLES];
    int          q_check_at   [CYCLES];
    int          early_2_at   [CYCLES];
    int          phase_2_at   [CYCLES];
    int          p_check_at   [CYCLES];
    int          prefetch_at  [CYCLES];
    int          writeout_at  [CYCLES];
    int          check_at     [CYCLES];
    int          last_cycle;

    function automatic int random_posterior(bit far_from_zero);
        int choice = $urandom_range(9, 0);
        int value;
        if (far_from_zero) begin
            value = $urandom_range(31, 8);
            return ($urandom_range(1, 0) != 0) ? -value : value;
        end
        if (choice < 6)
            return $urandom_range(24, 0) - 12;
        if (choice < 8)
            return $urandom_range(63, 0) - 32;
        value = $urandom_range(3, 0);
        return ($urandom_range(1, 0) != 0) ? -32 + value : 31 - value;
    endfunction

    function automatic logic [11:0] random_state(int layer_blocks);
        logic [11:0] state = 12'($urandom());
        if ($urandom_range(3, 0) != 0)
            state[10:6] = 5'($urandom_range(layer_blocks - 1, 0));
        return state;
    endfunction

    task automatic build_layer(int layer, int start);
        int edges = 2 * blocks[layer];
        int cycle = start;
        int bad_lane;
        int bad_row;

        // Phase-1 issue cycles, with an occasional stall
        for (int entry = 0; entry < edges; entry++) begin
            if (entry > 0 && $urandom_range(7, 0) == 0)
                cycle++;
            t_edge[layer][entry] = cycle;
            cycle++;
        end
        t_last[layer] = t_edge[layer][edges-1];

        // Edge data
        for (int lane = 0; lane < LANES; lane++) begin
            for (int entry = 0; entry < edges; entry++) begin
                posterior[layer][entry][lane] = random_posterior(passing[layer]);
                old_sign[layer][entry][lane]  = 1'($urandom());
            end
        end

        // A passing layer gets even sign parity in every row, with one bad
        // row in some of them.
        if (passing[layer]) begin
            bad_lane = ($urandom_range(2, 0) == 0) ? $urandom_range(LANES - 1, 0) : NONE;
            bad_row  = $urandom_range(1, 0);
            for (int lane = 0; lane < LANES; lane++) begin
                for (int row = 0; row < 2; row++) begin
                    bit parity = (lane == bad_lane && row == bad_row);
                    int last   = edges - 2 + row;
                    for (int entry = row; entry < last; entry += 2)
                        parity ^= (posterior[layer][entry][lane] < 0);
                    if (parity != (posterior[layer][last][lane] < 0))
                        posterior[layer][last][lane] = -posterior[layer][last][lane];
                end
            end
        end

        // Expected Q, row states, check and new posteriors
        failed[layer] = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            for (int row = 0; row < 2; row++) begin
                int  magnitude [MAX_BLOCKS];
                int  minimum_1 = 8;
                int  minimum_2 = 8;
                int  index     = 0;
                bit  parity    = 1'b0;
                bit  p_parity  = 1'b0;
                bit  mismatch  = 1'b0;
                for (int block = 0; block < blocks[layer]; block++) begin
                    int entry = 2 * block + row;
                    int p     = posterior[layer][entry][lane];
                    int r_old = iteration0[layer] ? 0 : message(old_state[layer][row][lane], block, old_sign[layer][entry][lane]);
                    int q     = saturate(p - r_old);
                    q_expected[layer][entry][lane] = q;
                    magnitude[block] = offset_magnitude(q);
                    parity   ^= (q < 0);
                    p_parity ^= (p < 0);
                    mismatch |= ((q < 0) != (p < 0));
                end
                for (int block = 0; block < blocks[layer]; block++) begin
                    if (magnitude[block] < minimum_1) begin
                        minimum_1 = magnitude[block];
                        index     = block;
                    end
                end
                for (int block = 0; block < blocks[layer]; block++) begin
                    if (block != index && magnitude[block] < minimum_2)
                        minimum_2 = magnitude[block];
                end
                if (minimum_2 > 7)
                    minimum_2 = 7;
                final_state[layer][row][lane] = {parity, 5'(index), 3'(minimum_2), 3'(minimum_1)};
                failed[layer] |= p_parity | mismatch;
                for (int block = 0; block < blocks[layer]; block++) begin
                    int entry = 2 * block + row;
                    int q     = q_expected[layer][entry][lane];
                    p_expected[layer][entry][lane] = saturate(q + message(final_state[layer][row][lane], block, q < 0));
                end
            end
        end
    endtask

    task automatic schedule_phase_2(int layer);
        int edges = 2 * blocks[layer];
        int cycle;
        bit ordered;

        // Random write order, each edge at least six cycles after its read
        u_first[layer] = t_last[layer] + 4 + (($urandom_range(2, 0) == 0) ? $urandom_range(2, 1) : 0);
        for (int entry = 0; entry < edges; entry++)
            u_order[layer][entry] = entry;
        do begin
            for (int entry = edges - 1; entry > 0; entry--) begin
                int other = $urandom_range(entry, 0);
                int held  = u_order[layer][entry];
                u_order[layer][entry] = u_order[layer][other];
                u_order[layer][other] = held;
            end
            ordered = 1'b1;
            for (int slot = 0; slot < edges; slot++)
                if (u_first[layer] + slot < t_edge[layer][u_order[layer][slot]] + 6)
                    ordered = 1'b0;
        end while (!ordered);

        for (int slot = 0; slot < edges; slot++) begin
            int id = 64 * layer + u_order[layer][slot];
            cycle = u_first[layer] + slot;
            early_2_at[cycle + 1] = id;
            phase_2_at[cycle + 2] = id;
            p_check_at[cycle + 3] = id;
        end
    endtask

    // Twelve cycles out of [first, last], in order
    task automatic pick_cycles(int first, int last, output int picked [12]);
        int count = 0;
        int span  = last - first + 1;
        for (int cycle = first; cycle <= last; cycle++) begin
            if ($urandom_range(span - 1, 0) < 12 - count) begin
                picked[count] = cycle;
                count++;
            end
            span--;
        end
    endtask

    task automatic build;
        int start = 12;
        int picked [12];
        int word_order [12];

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            early_1_at[cycle]  = NONE;
            phase_1_at[cycle]  = NONE;
            q_check_at[cycle]  = NONE;
            early_2_at[cycle]  = NONE;
            phase_2_at[cycle]  = NONE;
            p_check_at[cycle]  = NONE;
            prefetch_at[cycle] = NONE;
            writeout_at[cycle] = NONE;
            check_at[cycle]    = NONE;
        end

        for (int layer = 0; layer < LAYERS; layer++) begin
            blocks[layer]     = (layer % 5 == 1) ? MAX_BLOCKS : $urandom_range(MAX_BLOCKS, 7);
            iteration0[layer] = (layer == 0) || ($urandom_range(3, 0) == 0);
            passing[layer]    = ($urandom_range(1, 0) == 0);
            for (int row = 0; row < 2; row++)
                for (int lane = 0; lane < LANES; lane++)
                    old_state[layer][row][lane] = random_state(blocks[layer]);
        end

        for (int layer = 0; layer < LAYERS; layer++) begin
            build_layer(layer, start);

            // C of the previous layer must stay until its phase 2 is done
            if (layer > 0 && t_last[layer] + 5 < u_first[layer-1] + 2 * blocks[layer-1] + 1) begin
                int delay = u_first[layer-1] + 2 * blocks[layer-1] + 1 - (t_last[layer] + 5);
                for (int entry = 0; entry < 2 * blocks[layer]; entry++)
                    t_edge[layer][entry] += delay;
                t_last[layer] += delay;
            end

            for (int entry = 0; entry < 2 * blocks[layer]; entry++) begin
                int id = 64 * layer + entry;
                early_1_at[t_edge[layer][entry] + 3] = id;
                phase_1_at[t_edge[layer][entry] + 4] = id;
                q_check_at[t_edge[layer][entry] + 5] = id;
            end
            check_at[t_last[layer] + 7] = layer;
            schedule_phase_2(layer);

            // Prefetch of the next layer's old state
            if (layer + 1 < LAYERS) begin
                pick_cycles(layer > 0 ? t_last[layer-1] + 5 : 2, t_last[layer] + 3, picked);
                for (int word = 0; word < 12; word++)
                    prefetch_at[picked[word]] = 16 * (layer + 1) + word;
            end

            // Next layer starts back to back or after a short gap
            start = t_last[layer] + 1 + (($urandom_range(1, 0) != 0) ? 0 : $urandom_range(3, 1));
        end

        // Write-out of each layer while its final state is held
        for (int layer = 0; layer < LAYERS; layer++) begin
            int last = (layer + 1 < LAYERS) ? t_last[layer+1] + 5 : t_last[layer] + 40;
            pick_cycles(t_last[layer] + 6, last, picked);
            for (int word = 0; word < 12; word++)
                word_order[word] = word;
            for (int word = 11; word > 0; word--) begin
                int other = $urandom_range(word, 0);
                int held  = word_order[word];
                word_order[word]  = word_order[other];
                word_order[other] = held;
            end
            for (int word = 0; word < 12; word++)
                writeout_at[picked[word]] = 16 * layer + word_order[word];
        end

        last_cycle = t_last[LAYERS-1] + 48;
    endtask

    // ------------------------------------------------------------------------
    // Drive and check
    // ------------------------------------------------------------------------

    function automatic logic [127:0] state_word(int layer, int row, int word, bit final_set);
        logic [LANES*12-1:0] vector;
        for (int lane = 0; lane < LANES; lane++)
            vector[12*lane +: 12] = final_set ? final_state[layer][row][lane] : old_state[layer][row][lane];
        return vector[128*word +: 128];
    endfunction

    task automatic drive(int cycle);
        int id;
        int layer;
        int entry;

        // Idle cycles carry random values to catch any use of them
        p1_valid_early      = 1'b0;
        p1_end_early        = 1'b0;
        p1_row_ahead        = 1'($urandom());
        p1_position_ahead   = 5'($urandom());
        p1_iteration0_ahead = 1'($urandom());
        p1_valid            = 1'b0;
        p1_row              = 1'($urandom());
        p1_position         = 5'($urandom());
        p1_first            = 1'($urandom());
        p1_last             = 1'($urandom());
        p2_valid_early      = 1'b0;
        p2_row_early        = 1'($urandom());
        p2_position_early   = 5'($urandom());
        p2_valid            = 1'b0;
        prefetch_shift      = 1'b0;
        writeout_word       = 4'($urandom());
        for (int lane = 0; lane < LANES; lane++) begin
            p1_old_sign_early[lane]  = 1'($urandom());
            p1_posterior[6*lane +: 6] = 6'($urandom());
            p2_q[6*lane +: 6]         = 6'($urandom());
        end
        prefetch_word_0 = {4{$urandom()}};
        prefetch_word_1 = {4{$urandom()}};

        // The lane groups load their copies of the t+3 controls a cycle
        // ahead, and the layer end one cycle ahead of t+4.
        id = (cycle + 1 < CYCLES) ? early_1_at[cycle + 1] : NONE;
        if (id != NONE) begin
            layer = id / 64;
            entry = id % 64;
            p1_row_ahead        = 1'(entry % 2);
            p1_position_ahead   = 5'(entry / 2);
            p1_iteration0_ahead = iteration0[layer];
        end

        id = (cycle + 1 < CYCLES) ? phase_1_at[cycle + 1] : NONE;
        if (id != NONE) begin
            layer = id / 64;
            entry = id % 64;
            p1_end_early = (entry == 2 * blocks[layer] - 1) && (entry % 2 == 1);
        end

        id = early_1_at[cycle];
        if (id != NONE) begin
            layer = id / 64;
            entry = id % 64;
            p1_valid_early = 1'b1;
            for (int lane = 0; lane < LANES; lane++)
                p1_old_sign_early[lane] = old_sign[layer][entry][lane];
        end

        id = phase_1_at[cycle];
        if (id != NONE) begin
            layer = id / 64;
            entry = id % 64;
            p1_valid    = 1'b1;
            p1_row      = 1'(entry % 2);
            p1_position = 5'(entry / 2);
            p1_first    = (entry == 0);
            p1_last     = (entry == 2 * blocks[layer] - 1);
            for (int lane = 0; lane < LANES; lane++)
                p1_posterior[6*lane +: 6] = 6'(posterior[layer][entry][lane]);
        end

        id = early_2_at[cycle];
        if (id != NONE) begin
            entry = id % 64;
            p2_valid_early    = 1'b1;
            p2_row_early      = 1'(entry % 2);
            p2_position_early = 5'(entry / 2);
        end

        id = phase_2_at[cycle];
        if (id != NONE) begin
            layer = id / 64;
            entry = id % 64;
            p2_valid = 1'b1;
            for (int lane = 0; lane < LANES; lane++)
                p2_q[6*lane +: 6] = 6'(q_expected[layer][entry][lane]);
        end

        id = prefetch_at[cycle];
        if (id != NONE) begin
            prefetch_shift  = 1'b1;
            prefetch_word_0 = state_word(id / 16, 0, id % 16, 1'b0);
            prefetch_word_1 = state_word(id / 16, 1, id % 16, 1'b0);
        end

        id = writeout_at[cycle];
        if (id != NONE)
            writeout_word = 4'(id % 16);
    endtask

    int errors = 0;
    int checks = 0;

    task automatic report_error(string what, int cycle, int id);
        errors++;
        if (errors <= 10)
            $display("mismatch: %s at cycle %0d (layer %0d, entry %0d)", what, cycle, id / 64, id % 64);
    endtask

    task automatic check(int cycle);
        int id;
        int layer;
        int entry;

        id = q_check_at[cycle];
        if (id != NONE) begin
            layer = id / 64;
            entry = id % 64;
            checks++;
            for (int lane = 0; lane < LANES; lane++) begin
                if (q_data[6*lane +: 6] != 6'(q_expected[layer][entry][lane])) begin
                    report_error($sformatf("Q of lane %0d", lane), cycle, id);
                    break;
                end
            end
        end

        id = p_check_at[cycle];
        if (id != NONE) begin
            layer = id / 64;
            entry = id % 64;
            checks++;
            for (int lane = 0; lane < LANES; lane++) begin
                if (p2_posterior[6*lane +: 6] != 6'(p_expected[layer][entry][lane])) begin
                    report_error($sformatf("new posterior of lane %0d", lane), cycle, id);
                    break;
                end
            end
        end

        id = writeout_at[cycle];
        if (id != NONE) begin
            checks++;
            if (writeout_data_0 != state_word(id / 16, 0, id % 16, 1'b1) ||
                writeout_data_1 != state_word(id / 16, 1, id % 16, 1'b1))
                report_error($sformatf("row-state word %0d", id % 16), cycle, 64 * (id / 16));
        end

        if (check_valid != (check_at[cycle] != NONE)) begin
            report_error("check_valid", cycle, 64 * check_at[cycle]);
        end else if (check_valid) begin
            checks++;
            if (check_failed != failed[check_at[cycle]])
                report_error("check_failed", cycle, 64 * check_at[cycle]);
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    int passed_layers;

    initial begin
        build();
        passed_layers = 0;
        for (int layer = 0; layer < LAYERS; layer++)
            passed_layers += !failed[layer];

        reset = 1'b1;
        drive(CYCLES - 1);
        repeat (4) @(negedge clk);
        reset = 1'b0;

        for (int cycle = 0; cycle <= last_cycle; cycle++) begin
            @(negedge clk);
            drive(cycle);
            #1;
            check(cycle);
        end

        if (errors == 0) begin
            $display("PASS lane_array: %0d layers (%0d passing the check), %0d checks", LAYERS, passed_layers, checks);
            $finish;
        end else begin
            $display("FAIL lane_array: %0d errors in %0d checks", errors, checks);
            $fatal(1);
        end
    end

endmodule

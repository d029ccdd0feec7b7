// ----------------------------------------------------------------------------
// brx_syndrome.v  Initial syndrome weight from the live stream
// ----------------------------------------------------------------------------

`default_nettype none

module brx_syndrome (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        stream_valid,
    input  wire [15:0] stream_hard,
    input  wire        restart,
    input  wire [3:0]  restart_last,

    output reg  [11:0] weight,
    output reg         weight_valid
);

    localparam [6:0] FIRST_COLUMN = 7'd1;
    localparam [6:0] LAST_COLUMN  = 7'd68;
    localparam [3:0] LAST_LAYER   = 4'd11;

    // Revolutions start at layer 10 so that the two layers closed by the
    // last column are counted first and the weight is ready early.
    localparam [3:0] START_LAYER  = 4'd10;

    // ------------------------------------------------------------------------
    // Counted rows
    // ------------------------------------------------------------------------

    // Layers with a column-0 block count no row. A layer with a column-1
    // block counts a row when the element it checks lies in the sent upper
    // half. The figures are those of the base matrix, and the assertion
    // below holds them to the ROM's counted_rows.
    localparam [11:0] COLUMN_0_LAYERS = 12'b0101_0000_0100;
    localparam [11:0] COLUMN_1_LAYERS = 12'b1010_0001_0000;
    localparam [95:0] COLUMN_1_SHIFTS = {8'd182, 8'd0, 8'd57, 8'd0, 8'd0, 8'd0,
                                         8'd0,   8'd43, 8'd0, 8'd0, 8'd0, 8'd0};

    function counted_row;
        input integer layer;
        input integer row;
        integer       element;
        begin
            element     = (row + {24'd0, COLUMN_1_SHIFTS[8 * layer +: 8]}) % 256;
            counted_row = ~COLUMN_0_LAYERS[layer] & (~COLUMN_1_LAYERS[layer] | (element >= 128));
        end
    endfunction

    function [11:0] row_layers;
        input integer row;
        integer       layer;
        begin
            for (layer = 0; layer < 12; layer = layer + 1)
                row_layers[layer] = counted_row(layer, row);
        end
    endfunction

    function integer layer_total;
        input [11:0] layers;
        integer      layer;
        begin
            layer_total = 0;
            for (layer = 0; layer < 12; layer = layer + 1)
                layer_total = layer_total + layers[layer];
        end
    endfunction

    // Lowest row with the same counted layers, whose gate the row shares
    function integer first_row;
        input integer row;
        integer       other;
        begin
            first_row = row;
            for (other = row - 1; other >= 0; other = other - 1) begin
                if (row_layers(other) == row_layers(row))
                    first_row = other;
            end
        end
    endfunction

    function [3071:0] counted_table;
        input integer unused;
        integer       layer;
        integer       row;
        begin
            for (layer = 0; layer < 12; layer = layer + 1) begin
                for (row = 0; row < 256; row = row + 1)
                    counted_table[256 * layer + row] = counted_row(layer, row);
            end
        end
    endfunction

    localparam [3071:0] COUNTED_ROWS = counted_table(0);

    // Every layer's last column lies in the dual-diagonal parity part
    function [6:0] closing_column;
        input [3:0] layer;
        begin
            if (layer == LAST_LAYER)
                closing_column = LAST_COLUMN;
            else
                closing_column = 7'd58 + {3'd0, layer};
        end
    endfunction

    // Balanced adder tree, four levels deep
    function [4:0] count_16;
        input [15:0] bits;
        reg   [15:0] pairs;
        reg   [11:0] quads;
        reg   [7:0]  octets;
        integer      i;
        begin
            for (i = 0; i < 8; i = i + 1)
                pairs[2 * i +: 2] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
            for (i = 0; i < 4; i = i + 1)
                quads[3 * i +: 3] = {1'b0, pairs[4 * i +: 2]} + {1'b0, pairs[4 * i + 2 +: 2]};
            for (i = 0; i < 2; i = i + 1)
                octets[4 * i +: 4] = {1'b0, quads[6 * i +: 3]} + {1'b0, quads[6 * i + 3 +: 3]};
            count_16 = {1'b0, octets[3:0]} + {1'b0, octets[7:4]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Codeword alignment
    // ------------------------------------------------------------------------

    reg        collecting;
    reg [15:0] previous_word;
    reg [3:0]  start_offset;
    reg [6:0]  fill_column;
    reg [3:0]  fill_chunk;
    reg        first_pending;

    // Chunk n holds the codeword's LLRs 16n to 16n + 15, which span the
    // previous word and the current one unless the codeword starts a word.
    wire [31:0] word_pair   = {stream_hard, previous_word};
    wire [15:0] chunk       = (start_offset == 4'd0) ? stream_hard : word_pair[{1'b0, start_offset} +: 16];
    wire        chunk_valid = collecting & stream_valid & ~restart;

    wire [3:0]  chunk_last    = (fill_column == FIRST_COLUMN) ? 4'd7 : 4'd15;
    wire        column_closed = chunk_valid & (fill_chunk == chunk_last);

    always @(posedge clk) begin
        if (reset) begin
            collecting  <= 1'b0;
            fill_column <= FIRST_COLUMN;
            fill_chunk  <= 4'd0;
        end else if (restart) begin
            collecting   <= 1'b1;
            fill_column  <= FIRST_COLUMN;
            fill_chunk   <= 4'd0;
            start_offset <= restart_last + 4'd1;
        end else if (chunk_valid) begin
            if (column_closed) begin
                fill_chunk  <= 4'd0;
                fill_column <= fill_column + 7'd1;
                if (fill_column == LAST_COLUMN)
                    collecting <= 1'b0;
            end else begin
                fill_chunk <= fill_chunk + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (stream_valid)
            previous_word <= stream_hard;
    end

    // ------------------------------------------------------------------------
    // Column registers
    // ------------------------------------------------------------------------

    wire fill_clk;
    wire held_clk;

    brx_clock_gate u_fill_gate (
        .clk       (clk),
        .enable    (restart | chunk_valid),
        .scan_en   (scan_en),
        .gated_clk (fill_clk)
    );

    brx_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (column_closed),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    reg  [255:0] fill;
    reg  [255:0] held;
    wire [255:0] fill_next = {chunk, fill[255:16]};

    // Column 1 takes only its upper half from the stream, and the cleared
    // lower half stands for the punctured elements.
    always @(posedge fill_clk) begin
        if (restart)
            fill <= 256'd0;
        else
            fill <= fill_next;
    end

    always @(posedge held_clk) begin
        held <= fill_next;
    end

    // ------------------------------------------------------------------------
    // Column blocks
    // ------------------------------------------------------------------------

    wire [2:0]    rom_count;
    wire [3:0]    rom_layer_0;
    wire [3:0]    rom_layer_1;
    wire [3:0]    rom_layer_2;
    wire [3:0]    rom_layer_3;
    wire [7:0]    rom_shift_0;
    wire [7:0]    rom_shift_1;
    wire [7:0]    rom_shift_2;
    wire [7:0]    rom_shift_3;
    wire [3071:0] counted_rows;

    brx_code_rom u_code_rom (
        .column       (fill_column),
        .count        (rom_count),
        .layer_0      (rom_layer_0),
        .layer_1      (rom_layer_1),
        .layer_2      (rom_layer_2),
        .layer_3      (rom_layer_3),
        .shift_0      (rom_shift_0),
        .shift_1      (rom_shift_1),
        .shift_2      (rom_shift_2),
        .shift_3      (rom_shift_3),
        .counted_rows (counted_rows)
    );

    reg [6:0] held_column;
    reg [3:0] held_used;
    reg [3:0] held_layer [0:3];
    reg [7:0] held_shift [0:3];
    reg       held_pending;

    always @(posedge held_clk) begin
        held_column   <= fill_column;
        held_used     <= {rom_count > 3'd3, rom_count > 3'd2, rom_count > 3'd1, rom_count > 3'd0};
        held_layer[0] <= rom_layer_0;
        held_layer[1] <= rom_layer_1;
        held_layer[2] <= rom_layer_2;
        held_layer[3] <= rom_layer_3;
        held_shift[0] <= rom_shift_0;
        held_shift[1] <= rom_shift_1;
        held_shift[2] <= rom_shift_2;
        held_shift[3] <= rom_shift_3;
    end

    // ------------------------------------------------------------------------
    // Revolution issue
    // ------------------------------------------------------------------------

    // A revolution always runs its 12 steps, also when a restart squashes
    // it, to keep the rings in step with the layer count.
    reg       issue_active;
    reg [3:0] issue_step;
    reg [3:0] issue_layer;
    reg       issue_first;
    reg       issue_squash;

    wire issue_last       = issue_step == LAST_LAYER;
    wire revolution_start = held_pending & ~restart & (~issue_active | issue_last);

    always @(posedge clk) begin
        if (reset) begin
            held_pending  <= 1'b0;
            first_pending <= 1'b0;
            issue_active  <= 1'b0;
            issue_step    <= 4'd0;
            issue_layer   <= START_LAYER;
            issue_squash  <= 1'b0;
            issue_first   <= 1'b0;
        end else begin
            if (restart)
                held_pending <= 1'b0;
            else if (column_closed)
                held_pending <= 1'b1;
            else if (revolution_start)
                held_pending <= 1'b0;

            if (restart)
                first_pending <= 1'b1;
            else if (revolution_start)
                first_pending <= 1'b0;

            if (issue_active)
                issue_layer <= (issue_layer == LAST_LAYER) ? 4'd0 : issue_layer + 4'd1;

            if (revolution_start) begin
                issue_active <= 1'b1;
                issue_step   <= 4'd0;
                issue_first  <= first_pending;
                issue_squash <= 1'b0;
            end else if (issue_active) begin
                issue_step <= issue_step + 4'd1;
                if (issue_last)
                    issue_active <= 1'b0;
                if (restart)
                    issue_squash <= 1'b1;
            end
        end
    end

    reg [7:0] issue_shift;
    reg       issue_match;
    integer   b;

    always @* begin
        issue_shift = 8'd0;
        issue_match = 1'b0;
        for (b = 0; b < 4; b = b + 1) begin
            if (held_used[b] & (held_layer[b] == issue_layer)) begin
                issue_shift = held_shift[b];
                issue_match = 1'b1;
            end
        end
    end

    wire issue_update = issue_active & ~issue_squash & ~restart;

    // ------------------------------------------------------------------------
    // Rotator
    // ------------------------------------------------------------------------

    // Row i of a block checks element (i + s) mod 256, so the column is
    // rotated down by s: four levels in each of two stages.
    reg       low_valid;
    reg       low_match;
    reg       low_final;
    reg       low_first;
    reg [3:0] low_layer;
    reg [7:0] low_shift;
    reg       high_valid;
    reg       high_match;
    reg       high_final;
    reg       high_first;
    reg [3:0] high_layer;
    reg [3:0] high_shift;

    always @(posedge clk) begin
        if (reset) begin
            low_valid  <= 1'b0;
            high_valid <= 1'b0;
        end else begin
            low_valid  <= issue_active;
            high_valid <= low_valid;
        end
    end

    always @(posedge clk) begin
        low_match  <= issue_update & issue_match;
        low_final  <= issue_update & (held_column == closing_column(issue_layer));
        low_first  <= issue_first;
        low_layer  <= issue_layer;
        low_shift  <= issue_shift;

        high_match <= low_match & ~restart;
        high_final <= low_final & ~restart;
        high_first <= low_first;
        high_layer <= low_layer;
        high_shift <= low_shift[7:4];
    end

    wire low_clk;

    brx_clock_gate u_low_gate (
        .clk       (clk),
        .enable    (low_valid),
        .scan_en   (scan_en),
        .gated_clk (low_clk)
    );

    reg [255:0] low_rotated;
    reg [255:0] low_work;
    reg [511:0] low_double;
    reg [255:0] high_rotated;
    reg [511:0] high_double;
    integer     level;

    always @* begin
        low_work = held;
        for (level = 0; level < 4; level = level + 1) begin
            low_double = {low_work, low_work};
            if (low_shift[level])
                low_work = low_double[(1 << level) +: 256];
        end
    end

    always @(posedge low_clk) begin
        low_rotated <= low_work;
    end

    always @* begin
        high_rotated = low_rotated;
        for (level = 0; level < 4; level = level + 1) begin
            high_double = {high_rotated, high_rotated};
            if (high_shift[level])
                high_rotated = high_double[(16 << level) +: 256];
        end
    end

    // ------------------------------------------------------------------------
    // Syndrome rings
    // ------------------------------------------------------------------------

    // Each row position has a ring of its own that holds only the layers in
    // which that row is counted, one register each. A ring shifts at the
    // steps of its own layers, so rows with the same layers share a gate.
    wire [255:0] ring_clk;
    wire [255:0] ring_head;
    wire [255:0] ring_counting;
    wire [255:0] counted;
    genvar       row;

    generate
        for (row = 0; row < 256; row = row + 1) begin : g_row
            localparam [11:0]  LAYERS = row_layers(row);
            localparam integer LENGTH = layer_total(LAYERS);
            localparam integer LEADER = first_row(row);

            if (LEADER == row) begin : g_gate
                reg counting;

                brx_clock_gate u_ring_gate (
                    .clk       (clk),
                    .enable    (high_valid & LAYERS[high_layer]),
                    .scan_en   (scan_en),
                    .gated_clk (ring_clk[row])
                );

                always @(posedge clk) begin
                    counting <= LAYERS[high_layer];
                end

                assign ring_counting[row] = counting;
            end else begin : g_shared
                assign ring_clk[row]      = 1'b0;
                assign ring_counting[row] = 1'b0;
            end

            if (LENGTH > 0) begin : g_ring
                reg [LENGTH - 1:0] stage;
                integer            position;

                wire tail = stage[LENGTH - 1] ^ ((LENGTH % 2) == 0);

                // Odd stages hold the complement, so that every stage takes
                // the inverted output of the one before without an inverter.
                always @(posedge ring_clk[LEADER]) begin
                    stage[0] <= (~high_first & tail) ^ (high_match & high_rotated[row]);
                    for (position = 1; position < LENGTH; position = position + 1)
                        stage[position] <= ~stage[position - 1];
                end

                assign ring_head[row] = stage[0];
            end else begin : g_empty
                assign ring_head[row] = 1'b0;
            end

            assign counted[row] = ring_head[row] & ring_counting[LEADER];
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset)
            assert (counted_rows == COUNTED_ROWS);
    end

    // ------------------------------------------------------------------------
    // Weight
    // ------------------------------------------------------------------------

    reg          count_valid;
    reg          sixteen_valid;
    reg  [4:0]   sixteen_count [0:15];
    reg          group_valid;
    reg  [6:0]   group_sum [0:3];
    reg          total_valid;
    reg  [8:0]   total_sum;
    reg  [3:0]   layers_counted;

    // A layer is counted once, from the ring heads just after its last column
    integer g;

    always @(posedge clk) begin
        if (reset | restart) begin
            count_valid   <= 1'b0;
            sixteen_valid <= 1'b0;
            group_valid   <= 1'b0;
            total_valid   <= 1'b0;
        end else begin
            count_valid   <= high_valid & high_final;
            sixteen_valid <= count_valid;
            group_valid   <= sixteen_valid;
            total_valid   <= group_valid;
        end
    end

    always @(posedge clk) begin
        for (g = 0; g < 16; g = g + 1)
            sixteen_count[g] <= count_16(counted[16 * g +: 16]);
        for (g = 0; g < 4; g = g + 1)
            group_sum[g] <= {2'd0, sixteen_count[4 * g]} + {2'd0, sixteen_count[4 * g + 1]} +
                            {2'd0, sixteen_count[4 * g + 2]} + {2'd0, sixteen_count[4 * g + 3]};
        total_sum <= {2'd0, group_sum[0]} + {2'd0, group_sum[1]} + {2'd0, group_sum[2]} + {2'd0, group_sum[3]};
    end

    always @(posedge clk) begin
        if (reset | restart) begin
            weight         <= 12'd0;
            layers_counted <= 4'd0;
            weight_valid   <= 1'b0;
        end else if (total_valid) begin
            weight         <= weight + {3'd0, total_sum};
            layers_counted <= layers_counted + 4'd1;
            weight_valid   <= layers_counted == LAST_LAYER;
        end
    end

endmodule

`default_nettype wire

// ----------------------------------------------------------------------------
// brx_layer_sequencer.v  Decoder schedule, codeword slots and stop rules
// ----------------------------------------------------------------------------

`default_nettype none

module brx_layer_sequencer (
    input  wire        clk,
    input  wire        reset,

    // Posterior store
    output reg         posterior_read_enable,
    output reg         posterior_read_bank,
    output reg  [7:0]  posterior_read_address,
    output reg         posterior_write_enable,
    output reg         posterior_write_bank,
    output reg  [2:0]  posterior_write_even,
    output reg  [2:0]  posterior_write_odd,
    output reg  [7:0]  posterior_write_address,
    output wire [1:0]  load_bank_busy,

    // Rotators, a cycle ahead for their select registers
    output wire        forward_valid_early,
    output wire [6:0]  forward_amount_early,
    output wire        inverse_valid_early,
    output wire [6:0]  inverse_amount_early,

    // Q buffer
    output wire        q_write_enable,
    output wire        q_write_bank,
    output wire [5:0]  q_write_address,
    output reg         q_read_enable,
    output reg         q_read_bank,
    output reg  [5:0]  q_read_address,

    // Message store
    output reg         sign_read_enable,
    output reg         sign_read_bank,
    output reg  [7:0]  sign_read_address,
    output wire        sign_write_enable,
    output wire        sign_write_bank,
    output wire [7:0]  sign_write_address,
    output reg         state_read,
    output reg         state_write,
    output reg  [7:0]  state_address,

    // Lane array, with copies a cycle ahead for the old and final states and
    // two cycles ahead for the lane groups' own copies
    output wire        p1_valid,
    output wire        p1_row,
    output wire [4:0]  p1_position,
    output wire        p1_first,
    output wire        p1_last,
    output wire        p1_valid_early,
    output wire        p1_end_early,
    output wire        p1_row_ahead,
    output wire [4:0]  p1_position_ahead,
    output wire        p1_iteration0_ahead,
    output wire        p2_valid,
    output wire        p2_valid_early,
    output wire        p2_row_early,
    output wire [4:0]  p2_position_early,
    output reg  [3:0]  writeout_word,
    input  wire        check_valid,
    input  wire        check_failed,

    // Loader
    output reg         slot_free,
    output reg  [1:0]  slot_id,
    input  wire        load_start,
    input  wire [2:0]  load_limit,
    input  wire        load_early_termination,
    input  wire        load_done,
    input  wire [1:0]  load_done_slot,
    input  wire        slot_wanted,

    // Output packer
    output reg         decode_done,
    output reg         decode_region,
    output reg  [2:0]  decode_iterations,
    output reg         decode_converged,
    output reg         decode_backlog,
    input  wire        region_release,
    input  wire        release_region,
    output reg         out_write_enable,
    output reg  [7:0]  out_write_address,

    // Status
    output reg  [2:0]  slots_busy,
    output reg  [31:0] iteration_cycles_max,
    output reg  [31:0] codeword_cycles_sum,
    output reg  [31:0] codeword_count,
    input  wire        clear_counters
);

    // ------------------------------------------------------------------------
    // Encodings
    // ------------------------------------------------------------------------

    localparam [1:0] SLOT_FREE      = 2'd0;
    localparam [1:0] SLOT_LOADING   = 2'd1;
    localparam [1:0] SLOT_LOADED    = 2'd2;
    localparam [1:0] SLOT_DECODING  = 2'd3;

    localparam [1:0] REGION_FREE    = 2'd0;
    localparam [1:0] REGION_WRITING = 2'd1;
    localparam [1:0] REGION_FULL    = 2'd2;

    localparam [3:0] LAST_LAYER     = 4'd11;
    localparam [6:0] LAST_INFO      = 7'd56;
    localparam [7:0] REGION_WORDS   = 8'd114;

    // Phase-1 pipeline fields, stage s is macro cycle t + s
    localparam RP_VALID      = 0;
    localparam RP_ROW        = 1;
    localparam RP_POSITION   = 2;
    localparam RP_FIRST      = 7;
    localparam RP_LAST       = 8;
    localparam RP_ITERATION0 = 9;
    localparam RP_AMOUNT     = 10;
    localparam RP_BANK       = 17;
    localparam RP_CHECK      = 18;
    localparam RP_START      = 19;
    localparam RP_WIDTH      = 20;
    localparam RP_STAGES     = 8;

    // Phase-2 pipeline fields, stage s is macro cycle u + s
    localparam WP_VALID        = 0;
    localparam WP_ROW          = 1;
    localparam WP_POSITION     = 2;
    localparam WP_AMOUNT       = 7;
    localparam WP_COLUMN       = 14;
    localparam WP_HALF         = 21;
    localparam WP_SLOT         = 22;
    localparam WP_REGION       = 24;
    localparam WP_SIGN_BANK    = 25;
    localparam WP_SIGN_ADDRESS = 26;
    localparam WP_FINAL        = 34;
    localparam WP_WIDTH        = 35;
    localparam WP_STAGES       = 5;

    integer slot_index;
    integer stage_index;
    integer column_index;
    integer region_index;
    integer limit_index;
    integer order_index;

    // ------------------------------------------------------------------------
    // Schedule ROM
    // ------------------------------------------------------------------------

    reg  [9:0] rom_cycle;
    reg  [9:0] rom_address;
    wire [9:0] period;

    wire       rom_read_valid;
    wire       rom_read_first;
    wire       rom_read_last;
    wire [3:0] rom_read_layer;
    wire [4:0] rom_read_position;
    wire       rom_read_row;
    wire [6:0] rom_read_column;
    wire [7:0] rom_read_shift;
    wire [7:0] rom_read_sign_address;
    wire       rom_write_valid;
    wire       rom_write_first;
    wire       rom_write_last;
    wire [3:0] rom_write_layer;
    wire [4:0] rom_write_position;
    wire       rom_write_row;
    wire [6:0] rom_write_column;
    wire [7:0] rom_write_shift;
    wire [7:0] rom_write_sign_address;
    wire       rom_state_read;
    wire       rom_state_write;
    wire [3:0] rom_state_layer;
    wire [3:0] rom_state_word;

    brx_schedule_rom u_schedule_rom (
        .cycle              (rom_address),
        .read_valid         (rom_read_valid),
        .read_first         (rom_read_first),
        .read_last          (rom_read_last),
        .read_layer         (rom_read_layer),
        .read_position      (rom_read_position),
        .read_row           (rom_read_row),
        .read_column        (rom_read_column),
        .read_shift         (rom_read_shift),
        .read_sign_address  (rom_read_sign_address),
        .write_valid        (rom_write_valid),
        .write_first        (rom_write_first),
        .write_last         (rom_write_last),
        .write_layer        (rom_write_layer),
        .write_position     (rom_write_position),
        .write_row          (rom_write_row),
        .write_column       (rom_write_column),
        .write_shift        (rom_write_shift),
        .write_sign_address (rom_write_sign_address),
        .state_read         (rom_state_read),
        .state_write        (rom_state_write),
        .state_layer        (rom_state_layer),
        .state_word         (rom_state_word),
        .period             (period)
    );

    // ------------------------------------------------------------------------
    // Entry register, one cycle ahead of the macros
    // ------------------------------------------------------------------------

    reg       entry_valid;
    reg       entry_read_valid;
    reg       entry_read_first;
    reg       entry_read_last;
    reg [3:0] entry_read_layer;
    reg [4:0] entry_read_position;
    reg       entry_read_row;
    reg [6:0] entry_read_column;
    reg [6:0] pending_column;
    reg [7:0] entry_read_shift;
    reg [7:0] entry_read_sign_address;
    reg       entry_write_valid;
    reg       entry_write_last;
    reg [3:0] entry_write_layer;
    reg [4:0] entry_write_position;
    reg       entry_write_row;
    reg [6:0] entry_write_column;
    reg [7:0] entry_write_shift;
    reg [7:0] entry_write_sign_address;
    reg       entry_state_read;
    reg       entry_state_write;
    reg [3:0] entry_state_layer;
    reg [3:0] entry_state_word;

    reg       parked;
    reg       rom_zero;
    reg       period_entry;
    reg       rom_period_entry;
    wire      advance;
    wire      park_now;
    wire      stall;
    wire      rom_last = rom_cycle == period - 10'd1;

    // A stalled entry is not held. The counter steps back instead and the
    // entry is read again, which keeps the stall off the wide entry register.
    // The ROM reads a copy of the counter that has no other load.
    wire [9:0] rom_cycle_next = park_now ? 10'd0
                              : stall    ? rom_cycle - 10'd1
                              : ~advance ? rom_cycle
                              : rom_last ? 10'd0
                              : rom_cycle + 10'd1;

    always @(posedge clk) begin
        if (reset) begin
            rom_cycle   <= 10'd0;
            rom_address <= 10'd0;
            rom_zero    <= 1'b1;
            parked      <= 1'b1;
        end else begin
            rom_cycle   <= rom_cycle_next;
            rom_address <= rom_cycle_next;
            if (park_now) begin
                rom_zero <= 1'b1;
                parked   <= 1'b1;
            end else if (stall) begin
                rom_zero <= rom_cycle == 10'd1;
            end else if (advance) begin
                rom_zero <= rom_last;
                parked   <= 1'b0;
            end
        end
    end

    // Entry 0 of a period, taken as a register of its own for the start
    // decision. A step back onto entry 0 after a stall is not a new period.
    // The counter control keeps a copy of its own.
    wire      period_entry_next = ~stall & (park_now | (advance ? rom_last : rom_zero));

    always @(posedge clk) begin
        if (reset) begin
            period_entry     <= 1'b1;
            rom_period_entry <= 1'b1;
        end else begin
            period_entry     <= period_entry_next;
            rom_period_entry <= period_entry_next;
        end
    end

    always @(posedge clk) begin
        if (reset)
            entry_valid <= 1'b0;
        else
            entry_valid <= advance & ~park_now;
    end

    always @(posedge clk) begin
        entry_read_valid         <= rom_read_valid;
        entry_read_first         <= rom_read_first;
        entry_read_last          <= rom_read_last;
        entry_read_layer         <= rom_read_layer;
        entry_read_position      <= rom_read_position;
        entry_read_row           <= rom_read_row;
        entry_read_column        <= rom_read_column;
        pending_column           <= rom_read_column;
        entry_read_shift         <= rom_read_shift;
        entry_read_sign_address  <= rom_read_sign_address;
        entry_write_valid        <= rom_write_valid;
        entry_write_last         <= rom_write_last;
        entry_write_layer        <= rom_write_layer;
        entry_write_position     <= rom_write_position;
        entry_write_row          <= rom_write_row;
        entry_write_column       <= rom_write_column;
        entry_write_shift        <= rom_write_shift;
        entry_write_sign_address <= rom_write_sign_address;
        entry_state_read         <= rom_state_read;
        entry_state_write        <= rom_state_write;
        entry_state_layer        <= rom_state_layer;
        entry_state_word         <= rom_state_word;
    end

    // ------------------------------------------------------------------------
    // Codeword in decode
    // ------------------------------------------------------------------------

    reg        decoding_valid;
    reg        decoding_active;  // copy for the stop and start decision
    reg [1:0]  decoding_slot;
    reg        decoding_region;
    reg        decoding_iteration0;
    reg [2:0]  decoding_iterations;
    reg [2:0]  decoding_limit;
    reg        decoding_early_termination;
    reg [31:0] decoding_timer;

    reg        draining_valid;
    reg [1:0]  draining_slot;
    reg        draining_region;
    reg [2:0]  draining_iterations;
    reg        draining_converged;
    reg        draining_backlog;

    // Per-layer owner of the phase-2 work still to issue. The owner is the
    // codeword in decode or, after a newer start, the one draining, so each
    // layer keeps only the start parity of its owner.
    reg        generation;
    reg [11:0] record_active;
    reg [11:0] record_generation;
    reg [11:0] layer_ran;

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    reg  [68:0] pending;

    wire        phase1_entry      = entry_valid & entry_read_valid & decoding_valid;
    wire        write_owner       = record_active[entry_write_layer];
    wire        write_current     = record_generation[entry_write_layer] == generation;
    wire [1:0]  write_slot        = write_current ? decoding_slot : draining_slot;
    wire        write_region      = write_current ? decoding_region : draining_region;

    // Only the first half of a block is checked, so a block is never split.
    // The last entry of a period cannot hold a read, because the stop decision
    // needs nine cycles after the last one, so the check is left out there.
    // That keeps the stall out of the start decision at the period boundary.
    // The scoreboard is looked up with a copy of the column of its own.
    assign stall = phase1_entry & ~entry_read_row & pending[pending_column] & ~rom_zero;

    wire        read_issue        = phase1_entry & ~stall;
    wire        write_issue       = entry_valid & entry_write_valid & write_owner & ~stall;
    wire        state_read_issue  = entry_valid & entry_state_read & decoding_valid & ~stall;
    wire        state_write_issue = entry_valid & entry_state_write & layer_ran[entry_state_layer] & ~stall;

    // Half and rotation of each side
    wire [8:0]  read_sum          = {1'b0, entry_read_shift} + {8'd0, entry_read_row};
    wire        read_half         = read_sum[0];
    wire [6:0]  read_amount       = read_sum[7:1];
    wire [8:0]  write_sum         = {1'b0, entry_write_shift} + {8'd0, entry_write_row};
    wire        write_half        = write_sum[0];
    wire [6:0]  write_amount      = write_sum[7:1];

    // Read address
    function [7:0] slot_base;
        input       bank_number;
        input [1:0] slot_number;
        begin
            case ({bank_number, slot_number})
                3'b001:  slot_base = 8'd70;
                3'b010:  slot_base = 8'd140;
                3'b101:  slot_base = 8'd68;
                3'b110:  slot_base = 8'd136;
                default: slot_base = 8'd0;
            endcase
        end
    endfunction

    wire [7:0]  read_address      = slot_base(entry_read_column[0], decoding_slot) + {1'b0, entry_read_column[6:1], read_half};

    wire        read_check        = entry_read_last & (entry_read_layer == LAST_LAYER);
    wire        read_start        = entry_read_first & (entry_read_layer == 4'd0);
    wire        write_final       = entry_write_last & (entry_write_layer == LAST_LAYER);

    wire [RP_WIDTH-1:0] read_bundle = {
        read_start,
        read_check,
        entry_read_layer[0],
        read_amount,
        decoding_iteration0,
        entry_read_last,
        entry_read_first,
        entry_read_position,
        entry_read_row,
        read_issue
    };

    // The write addresses are formed from the column in the last stage, so
    // that the pipeline carries the column once instead of three addresses.
    wire [WP_WIDTH-1:0] write_bundle = {
        write_final,
        entry_write_sign_address,
        entry_write_layer[0],
        write_region,
        write_slot,
        write_half,
        entry_write_column,
        write_amount,
        entry_write_position,
        entry_write_row,
        write_issue
    };

    reg [RP_STAGES*RP_WIDTH-1:0] read_pipe;
    reg [WP_STAGES*WP_WIDTH-1:0] write_pipe;

    always @(posedge clk) begin
        if (reset) begin
            read_pipe  <= {RP_STAGES*RP_WIDTH{1'b0}};
            write_pipe <= {WP_STAGES*WP_WIDTH{1'b0}};
        end else begin
            read_pipe  <= {read_pipe[(RP_STAGES-1)*RP_WIDTH-1:0], read_bundle};
            write_pipe <= {write_pipe[(WP_STAGES-1)*WP_WIDTH-1:0], write_bundle};
        end
    end

    wire [RP_WIDTH-1:0] read_stage_0  = read_pipe[0*RP_WIDTH +: RP_WIDTH];
    wire [RP_WIDTH-1:0] read_stage_1  = read_pipe[1*RP_WIDTH +: RP_WIDTH];
    wire [RP_WIDTH-1:0] read_stage_2  = read_pipe[2*RP_WIDTH +: RP_WIDTH];
    wire [RP_WIDTH-1:0] read_stage_3  = read_pipe[3*RP_WIDTH +: RP_WIDTH];
    wire [RP_WIDTH-1:0] read_stage_4  = read_pipe[4*RP_WIDTH +: RP_WIDTH];
    wire [RP_WIDTH-1:0] read_stage_5  = read_pipe[5*RP_WIDTH +: RP_WIDTH];
    wire [RP_WIDTH-1:0] read_stage_6  = read_pipe[6*RP_WIDTH +: RP_WIDTH];
    wire [WP_WIDTH-1:0] write_stage_1 = write_pipe[1*WP_WIDTH +: WP_WIDTH];
    wire [WP_WIDTH-1:0] write_stage_2 = write_pipe[2*WP_WIDTH +: WP_WIDTH];
    wire [WP_WIDTH-1:0] write_stage_4 = write_pipe[4*WP_WIDTH +: WP_WIDTH];

    // Posterior and output-buffer writes at u + 5
    wire [6:0]  write_column      = write_stage_4[WP_COLUMN +: 7];
    wire        write_stage_half  = write_stage_4[WP_HALF];
    wire        write_information = write_column <= LAST_INFO;
    wire [7:0]  write_address     = slot_base(write_column[0], write_stage_4[WP_SLOT +: 2]) + {1'b0, write_column[6:1], write_stage_half};
    wire [7:0]  out_address       = (write_stage_4[WP_REGION] ? REGION_WORDS : 8'd0) + {1'b0, write_column[5:0], write_stage_half};

    reg         final_stage;
    reg  [1:0]  final_slot;

    always @(posedge clk) begin
        if (reset) begin
            posterior_write_enable  <= 1'b0;
            posterior_write_bank    <= 1'b0;
            posterior_write_even    <= 3'd0;
            posterior_write_odd     <= 3'd0;
            posterior_write_address <= 8'd0;
            out_write_enable        <= 1'b0;
            out_write_address       <= 8'd0;
            final_stage             <= 1'b0;
            final_slot              <= 2'd0;
        end else begin
            posterior_write_enable  <= write_stage_4[WP_VALID];
            posterior_write_bank    <= write_column[0];
            // One copy of the bank selects for each pair of posterior macros
            posterior_write_even    <= {3{write_stage_4[WP_VALID] & ~write_column[0]}};
            posterior_write_odd     <= {3{write_stage_4[WP_VALID] & write_column[0]}};
            posterior_write_address <= write_address;
            out_write_enable        <= write_stage_4[WP_VALID] & write_information;
            out_write_address       <= out_address;
            final_stage             <= write_stage_4[WP_FINAL];
            final_slot              <= write_stage_4[WP_SLOT +: 2];
        end
    end

    // Macro-cycle controls at t and u
    always @(posedge clk) begin
        if (reset) begin
            posterior_read_enable  <= 1'b0;
            posterior_read_bank    <= 1'b0;
            posterior_read_address <= 8'd0;
            sign_read_enable       <= 1'b0;
            sign_read_bank         <= 1'b0;
            sign_read_address      <= 8'd0;
            q_read_enable          <= 1'b0;
            q_read_bank            <= 1'b0;
            q_read_address         <= 6'd0;
            state_read             <= 1'b0;
            state_write            <= 1'b0;
            state_address          <= 8'd0;
            writeout_word          <= 4'd0;
        end else begin
            posterior_read_enable  <= read_issue;
            posterior_read_bank    <= entry_read_column[0];
            posterior_read_address <= read_address;
            sign_read_enable       <= read_issue;
            sign_read_bank         <= entry_read_layer[0];
            sign_read_address      <= entry_read_sign_address;
            q_read_enable          <= write_issue;
            q_read_bank            <= entry_write_layer[0];
            q_read_address         <= {entry_write_position, entry_write_row};
            state_read             <= state_read_issue;
            state_write            <= state_write_issue;
            state_address          <= {entry_state_layer, 3'b000} + {1'b0, entry_state_layer, 2'b00} + {4'd0, entry_state_word};
            writeout_word          <= entry_state_word;
        end
    end

    // Pipeline taps
    assign forward_valid_early     = read_stage_1[RP_VALID];
    assign forward_amount_early    = read_stage_1[RP_AMOUNT +: 7];
    assign p1_row_ahead            = read_stage_2[RP_ROW];
    assign p1_position_ahead       = read_stage_2[RP_POSITION +: 5];
    assign p1_iteration0_ahead     = read_stage_2[RP_ITERATION0];
    assign p1_valid_early          = read_stage_3[RP_VALID];
    assign p1_end_early            = read_stage_3[RP_VALID] & read_stage_3[RP_LAST] & read_stage_3[RP_ROW];
    assign p1_valid                = read_stage_4[RP_VALID];
    assign p1_row                  = read_stage_4[RP_ROW];
    assign p1_position             = read_stage_4[RP_POSITION +: 5];
    assign p1_first                = read_stage_4[RP_VALID] & read_stage_4[RP_FIRST];
    assign p1_last                 = read_stage_4[RP_VALID] & read_stage_4[RP_LAST];
    assign q_write_enable          = read_stage_5[RP_VALID];
    assign q_write_bank            = read_stage_5[RP_BANK];
    assign q_write_address         = {read_stage_5[RP_POSITION +: 5], read_stage_5[RP_ROW]};

    assign p2_valid_early          = write_stage_1[WP_VALID];
    assign p2_row_early            = write_stage_1[WP_ROW];
    assign p2_position_early       = write_stage_1[WP_POSITION +: 5];
    assign p2_valid                = write_stage_2[WP_VALID];
    assign sign_write_enable       = write_stage_2[WP_VALID];
    assign sign_write_bank         = write_stage_2[WP_SIGN_BANK];
    assign sign_write_address      = write_stage_2[WP_SIGN_ADDRESS +: 8];
    assign inverse_valid_early     = write_stage_2[WP_VALID];
    assign inverse_amount_early    = write_stage_2[WP_AMOUNT +: 7];
    // Banks the decoder uses in the next cycle, so the loader can aim its
    // request at the other one. A read that then stalls only costs a chance.
    assign load_bank_busy[0]       = (phase1_entry & ~entry_read_column[0]) | (write_stage_4[WP_VALID] & ~write_column[0]);
    assign load_bank_busy[1]       = (phase1_entry & entry_read_column[0]) | (write_stage_4[WP_VALID] & write_column[0]);

    // ------------------------------------------------------------------------
    // Pending-write scoreboard
    // ------------------------------------------------------------------------

    // A column is released a cycle before its write reaches the macro, so a
    // read in the cycle after that write passes. A read claims only a clear
    // column, which keeps the stall term out of the claim.
    wire       release_pending = write_stage_4[WP_VALID] & write_stage_4[WP_ROW];
    wire [6:0] release_column  = write_column;
    wire       claim_pending   = phase1_entry & ~entry_read_row;

    always @(posedge clk) begin
        if (reset) begin
            pending <= 69'd0;
        end else begin
            for (column_index = 0; column_index < 69; column_index = column_index + 1) begin
                if (pending[column_index])
                    pending[column_index] <= ~(release_pending & (release_column == column_index[6:0]));
                else
                    pending[column_index] <= claim_pending & (entry_read_column == column_index[6:0]);
            end
        end
    end

    // Stall check. It waits until reset has acted, because the state before
    // it is not defined. Only the check reads this flag.
    reg reset_acted = 1'b0;

    always @(posedge clk) begin
        if (reset)
            reset_acted <= 1'b1;
        else if (reset_acted)
            assert (!stall);
    end

    // ------------------------------------------------------------------------
    // Slots, regions and load order
    // ------------------------------------------------------------------------

    reg [5:0] slot_state;
    reg [8:0] slot_limit;
    reg [2:0] slot_early_termination;
    reg [3:0] region_state;
    reg [5:0] order_slot;
    reg [1:0] order_count;

    wire [1:0] head_slot     = order_slot[1:0];

    // Start and backlog conditions, registered from the next slot, region
    // and order state, so that the start decision finds them in flops
    reg        start_ready;
    reg        rom_start_ready;
    reg        start_region;
    reg        backlog_stop;

    // ------------------------------------------------------------------------
    // Iteration end and period start
    // ------------------------------------------------------------------------

    reg        fail_accumulator;

    reg        check_tag;
    wire       iteration_failed = fail_accumulator | (check_valid & check_failed);
    wire [2:0] iterations_run   = decoding_iterations + 3'd1;
    wire       et_stop          = decoding_early_termination & ~iteration_failed;
    // Loaded with the count or the limit, for the next tag
    reg        limit_stop;
    wire       stop_now         = et_stop | limit_stop | backlog_stop;
    wire       stopping         = check_tag & stop_now;
    wire       continuing       = decoding_active & ~stopping;

    reg        pipe_busy;

    always @* begin
        pipe_busy = 1'b0;
        for (stage_index = 0; stage_index < RP_STAGES; stage_index = stage_index + 1)
            pipe_busy = pipe_busy | read_pipe[stage_index * RP_WIDTH + RP_VALID];
        for (stage_index = 0; stage_index < WP_STAGES; stage_index = stage_index + 1)
            pipe_busy = pipe_busy | write_pipe[stage_index * WP_WIDTH + WP_VALID];
        pipe_busy = pipe_busy | posterior_write_enable;
    end

    wire       work_in_flight   = (|record_active) | pipe_busy;

    wire       start_now        = period_entry & ~continuing & start_ready;

    // The start decision can hang on the last layer's check in the same cycle,
    // so it loads only the decode context. Slot, region and load order follow
    // a cycle later, when nothing else looks at them.
    reg        start_taken;

    always @(posedge clk) begin
        if (reset)
            start_taken <= 1'b0;
        else
            start_taken <= start_now;
    end

    // The counter parks at 0 once no phase-2 work is left, so that a codeword
    // started from there never meets the previous one in the pipeline.
    assign advance  = parked ? rom_start_ready : ~stall;
    assign park_now = ~parked & ~decoding_valid & ~work_in_flight & ~(rom_period_entry & rom_start_ready);

    wire       final_write      = posterior_write_enable & final_stage & draining_valid & (final_slot == draining_slot);

    // The last layer's check tag, a copy of stage 7 near the decision
    always @(posedge clk) begin
        if (reset)
            check_tag <= 1'b0;
        else
            check_tag <= read_stage_6[RP_VALID] & read_stage_6[RP_CHECK];
    end

    always @(posedge clk) begin
        if (reset) begin
            fail_accumulator <= 1'b0;
        end else if (check_tag) begin
            fail_accumulator <= 1'b0;
        end else if (check_valid) begin
            fail_accumulator <= fail_accumulator | check_failed;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            decoding_valid             <= 1'b0;
            decoding_active            <= 1'b0;
            decoding_slot              <= 2'd0;
            decoding_region            <= 1'b0;
            decoding_iteration0        <= 1'b0;
            decoding_iterations        <= 3'd0;
            decoding_limit             <= 3'd0;
            decoding_early_termination <= 1'b0;
            generation                 <= 1'b0;
            limit_stop                 <= 1'b1;
        end else begin
            if (check_tag && decoding_active) begin
                if (stop_now) begin
                    decoding_valid  <= 1'b0;
                    decoding_active <= 1'b0;
                end else begin
                    decoding_iterations <= iterations_run;
                    limit_stop          <= iterations_run + 3'd1 >= decoding_limit;
                end
            end
            if (period_entry && continuing)
                decoding_iteration0 <= 1'b0;
            if (start_now) begin
                decoding_valid             <= 1'b1;
                decoding_active            <= 1'b1;
                decoding_slot              <= head_slot;
                decoding_region            <= start_region;
                decoding_iteration0        <= 1'b1;
                decoding_iterations        <= 3'd0;
                decoding_limit             <= slot_limit[3 * head_slot +: 3];
                limit_stop                 <= slot_limit[3 * head_slot +: 3] <= 3'd1;
                decoding_early_termination <= slot_early_termination[head_slot];
                generation                 <= ~generation;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            draining_valid      <= 1'b0;
            draining_slot       <= 2'd0;
            draining_region     <= 1'b0;
            draining_iterations <= 3'd0;
            draining_converged  <= 1'b0;
            draining_backlog    <= 1'b0;
        end else if (stopping && decoding_active) begin
            draining_valid      <= 1'b1;
            draining_slot       <= decoding_slot;
            draining_region     <= decoding_region;
            draining_iterations <= iterations_run;
            draining_converged  <= ~iteration_failed;
            draining_backlog    <= backlog_stop & ~et_stop & ~limit_stop;
        end else if (final_write) begin
            draining_valid <= 1'b0;
        end
    end

    // Layer owners. A stalled entry comes again with the same values, so the
    // owner is taken without the stall term. Only the release waits for it.
    always @(posedge clk) begin
        if (reset) begin
            record_active     <= 12'd0;
            record_generation <= 12'd0;
            layer_ran         <= 12'd0;
        end else begin
            if (write_issue && entry_write_last)
                record_active[entry_write_layer] <= 1'b0;
            if (phase1_entry && entry_read_first) begin
                record_active[entry_read_layer]     <= 1'b1;
                record_generation[entry_read_layer] <= generation;
            end
            if (entry_valid && entry_read_valid && entry_read_first)
                layer_ran[entry_read_layer] <= decoding_valid;
            if (park_now)
                layer_ran <= 12'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Slot, region and order state
    // ------------------------------------------------------------------------

    reg [5:0] slot_state_next;
    reg [3:0] region_state_next;
    reg [1:0] slot_id_next;
    reg       slot_free_next;
    reg [2:0] slots_busy_next;
    reg [2:0] free_next;
    reg [2:0] busy_next;

    always @* begin
        slot_state_next = slot_state;
        for (slot_index = 0; slot_index < 3; slot_index = slot_index + 1) begin
            if (load_start && slot_id == slot_index[1:0])
                slot_state_next[2 * slot_index +: 2] = SLOT_LOADING;
            if (load_done && load_done_slot == slot_index[1:0])
                slot_state_next[2 * slot_index +: 2] = SLOT_LOADED;
            if (start_taken && decoding_slot == slot_index[1:0])
                slot_state_next[2 * slot_index +: 2] = SLOT_DECODING;
            if (final_write && draining_slot == slot_index[1:0])
                slot_state_next[2 * slot_index +: 2] = SLOT_FREE;
        end

        // Constant part-selects keep every write inside its vector
        region_state_next = region_state;
        for (region_index = 0; region_index < 2; region_index = region_index + 1) begin
            if (start_taken && decoding_region == region_index[0])
                region_state_next[2 * region_index +: 2] = REGION_WRITING;
            if (final_write && draining_region == region_index[0])
                region_state_next[2 * region_index +: 2] = REGION_FULL;
            if (region_release && release_region == region_index[0])
                region_state_next[2 * region_index +: 2] = REGION_FREE;
        end

        // A start only turns a loaded slot into a decoding one, so the free
        // and busy flags are formed without it.
        for (slot_index = 0; slot_index < 3; slot_index = slot_index + 1) begin
            free_next[slot_index] = ((slot_state[2 * slot_index +: 2] == SLOT_FREE) & ~(load_start & (slot_id == slot_index[1:0])))
                                  | (final_write & (draining_slot == slot_index[1:0]));
            busy_next[slot_index] = (slot_state[2 * slot_index + 1] & ~(final_write & (draining_slot == slot_index[1:0])))
                                  | (load_done & (load_done_slot == slot_index[1:0]));
        end

        // The offered slot stays put while it is free, so that a load start
        // seen a cycle late still names the slot it was offered.
        slot_free_next = 1'b1;
        if (free_next[slot_id])
            slot_id_next = slot_id;
        else if (free_next[0])
            slot_id_next = 2'd0;
        else if (free_next[1])
            slot_id_next = 2'd1;
        else if (free_next[2])
            slot_id_next = 2'd2;
        else begin
            slot_id_next   = slot_id;
            slot_free_next = 1'b0;
        end

        slots_busy_next = {2'd0, busy_next[0]} + {2'd0, busy_next[1]} + {2'd0, busy_next[2]};
    end

    always @(posedge clk) begin
        if (reset) begin
            slot_state             <= 6'd0;
            slot_limit             <= 9'd0;
            slot_early_termination <= 3'd0;
            region_state           <= 4'd0;
            slot_free              <= 1'b1;
            slot_id                <= 2'd0;
            slots_busy             <= 3'd0;
        end else begin
            slot_state   <= slot_state_next;
            region_state <= region_state_next;
            slot_free    <= slot_free_next;
            slot_id      <= slot_id_next;
            slots_busy   <= slots_busy_next;
            for (limit_index = 0; limit_index < 3; limit_index = limit_index + 1) begin
                if (load_start && slot_id == limit_index[1:0]) begin
                    slot_limit[3 * limit_index +: 3]    <= load_limit;
                    slot_early_termination[limit_index] <= load_early_termination;
                end
            end
        end
    end

    // Load order, oldest at position 0
    reg [5:0] order_if_start;
    reg [5:0] order_if_hold;

    always @* begin
        order_if_hold  = order_slot;
        order_if_start = {2'd0, order_slot[5:2]};
        for (order_index = 0; order_index < 3; order_index = order_index + 1) begin
            if (load_start && order_count == order_index[1:0])
                order_if_hold[2 * order_index +: 2] = slot_id;
            if (load_start && order_count == order_index[1:0] + 2'd1)
                order_if_start[2 * order_index +: 2] = slot_id;
        end
    end

    wire [5:0] order_slot_next  = start_taken ? order_if_start : order_if_hold;
    wire [1:0] order_count_next = order_count + {1'b0, load_start} - {1'b0, start_taken};

    always @(posedge clk) begin
        if (reset) begin
            order_slot  <= 6'd0;
            order_count <= 2'd0;
        end else begin
            order_slot  <= order_slot_next;
            order_count <= order_count_next;
        end
    end

    // Start and backlog conditions
    wire [1:0] head_slot_next     = order_slot_next[1:0];
    wire       head_loaded_next   = (order_count_next != 2'd0) & (slot_state_next[2 * head_slot_next +: 2] == SLOT_LOADED);
    wire       region_0_free_next = region_state_next[1:0] == REGION_FREE;
    wire       region_1_free_next = region_state_next[3:2] == REGION_FREE;
    wire       start_ready_next   = head_loaded_next & (region_0_free_next | region_1_free_next);

    // Backlog: no slot is free behind the codeword in decode, and the loader
    // will want one within an iteration. Two taken slots alone are the normal
    // state at the line rate.
    wire [2:0] slot_taken_next    = {(slot_state_next[5:4] == SLOT_LOADING) | (slot_state_next[5:4] == SLOT_LOADED),
                                     (slot_state_next[3:2] == SLOT_LOADING) | (slot_state_next[3:2] == SLOT_LOADED),
                                     (slot_state_next[1:0] == SLOT_LOADING) | (slot_state_next[1:0] == SLOT_LOADED)};
    wire       slots_taken_next   = (slot_taken_next[0] & slot_taken_next[1])
                                  | (slot_taken_next[0] & slot_taken_next[2])
                                  | (slot_taken_next[1] & slot_taken_next[2]);

    always @(posedge clk) begin
        if (reset) begin
            start_ready     <= 1'b0;
            rom_start_ready <= 1'b0;
            start_region    <= 1'b0;
            backlog_stop    <= 1'b0;
        end else begin
            start_ready     <= start_ready_next;
            rom_start_ready <= start_ready_next;
            start_region    <= ~region_0_free_next;
            backlog_stop    <= slots_taken_next & slot_wanted;
        end
    end

    // ------------------------------------------------------------------------
    // Done report
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            decode_done       <= 1'b0;
            decode_region     <= 1'b0;
            decode_iterations <= 3'd0;
            decode_converged  <= 1'b0;
            decode_backlog    <= 1'b0;
        end else begin
            decode_done <= final_write;
            if (final_write) begin
                decode_region     <= draining_region;
                decode_iterations <= draining_iterations;
                decode_converged  <= draining_converged;
                decode_backlog    <= draining_backlog;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Performance figures
    // ------------------------------------------------------------------------

    // The iteration and drain timers run a cycle behind their events, so the
    // value at an event is still there in the next cycle, where the 32-bit
    // compare and add start from registers.
    wire       layer0_read = read_stage_0[RP_VALID] & read_stage_0[RP_START];

    reg        layer0_last;
    reg        stop_last;
    reg        iteration_sampled;
    reg        codeword_sampled;
    reg [31:0] iteration_timer;
    reg [31:0] drain_timer;

    always @(posedge clk) begin
        if (reset) begin
            layer0_last       <= 1'b0;
            stop_last         <= 1'b0;
            iteration_sampled <= 1'b0;
            codeword_sampled  <= 1'b0;
        end else begin
            layer0_last       <= layer0_read;
            stop_last         <= stopping & decoding_active;
            iteration_sampled <= layer0_read & ~read_stage_0[RP_ITERATION0];
            codeword_sampled  <= final_write;
        end
    end

    // A stop and the next codeword's first read are at least two cycles
    // apart, so the decode timer has not restarted when the drain takes it.
    always @(posedge clk) begin
        if (reset) begin
            iteration_timer <= 32'd0;
            decoding_timer  <= 32'd0;
            drain_timer     <= 32'd0;
        end else begin
            iteration_timer <= layer0_last ? 32'd1 : iteration_timer + 32'd1;
            decoding_timer  <= decoding_timer + 32'd1;
            drain_timer     <= stop_last ? decoding_timer : drain_timer + 32'd1;
            if (layer0_read && read_stage_0[RP_ITERATION0])
                decoding_timer <= 32'd1;
        end
    end

    always @(posedge clk) begin
        if (reset || clear_counters) begin
            iteration_cycles_max <= 32'd0;
            codeword_cycles_sum  <= 32'd0;
            codeword_count       <= 32'd0;
        end else begin
            if (iteration_sampled && iteration_timer > iteration_cycles_max)
                iteration_cycles_max <= iteration_timer;
            if (codeword_sampled) begin
                codeword_cycles_sum <= codeword_cycles_sum + drain_timer;
                codeword_count      <= codeword_count + 32'd1;
            end
        end
    end

endmodule

`default_nettype wire

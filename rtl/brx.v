// ----------------------------------------------------------------------------
// brx.v  Burst receiver and layered LDPC decoder top level
// ----------------------------------------------------------------------------

`default_nettype none

module brx (
    input  wire         clk,
    input  wire         axi_clk,
    input  wire         rst_n,
    input  wire         axi_rst_n,

    input  wire [63:0]  llr_data,
    input  wire         llr_valid,

    output wire [127:0] mac_data,
    output wire         mac_valid,
    output wire         mac_last,
    output wire [15:0]  mac_status,
    input  wire         mac_ready,
    input  wire         mac_burst_valid,
    input  wire [7:0]   mac_burst_count,
    output wire         mac_burst_ready,

    input  wire [11:0]  s_axi_awaddr,
    input  wire [2:0]   s_axi_awprot,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire [2:0]   s_axi_arprot,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire         irq,

    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    localparam integer LANES = 128;

    // The chains are stitched after placement
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_reset;
    wire axi_reset;

    brx_reset_sync u_reset_core (
        .clk     (clk),
        .reset_n (rst_n),
        .reset   (core_reset)
    );

    brx_reset_sync u_reset_axi (
        .clk     (axi_clk),
        .reset_n (axi_rst_n),
        .reset   (axi_reset)
    );

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    // Configuration from the AXI domain
    wire         enable;
    wire         early_termination;
    wire [2:0]   iteration_limit;
    wire [63:0]  delimiter;
    wire [15:0]  window_delay;
    wire [8:0]   window_length;
    wire [6:0]   score_threshold;
    wire [11:0]  syndrome_threshold;

    // Aligner, syndrome unit and alignment buffer
    wire         buffer_write;
    wire [383:0] buffer_data;
    wire         stream_valid;
    wire [15:0]  stream_hard;
    wire         syndrome_restart;
    wire [3:0]   syndrome_last;
    wire [11:0]  syndrome_weight;
    wire         syndrome_done;
    wire         aligner_busy;

    wire         item_valid;
    wire         item_missing;
    wire [7:0]   item_count;
    wire [23:0]  item_position;
    wire [7:0]   item_word;
    wire [6:0]   item_offset;
    wire         item_second;
    wire [2:0]   item_limit;
    wire         item_early_termination;
    wire [2:0]   item_age;
    wire         item_ready;

    wire         burst_valid;
    wire         burst_missing;
    wire [7:0]   burst_count;
    wire [23:0]  burst_position;
    wire [7:0]   burst_word;
    wire [6:0]   burst_offset;
    wire         burst_second;
    wire [2:0]   burst_limit;
    wire         burst_early_termination;
    wire [2:0]   burst_age;
    wire         burst_ready;

    wire         buffer_read_request;
    wire [7:0]   buffer_read_address;
    wire         buffer_read_grant;
    wire [383:0] buffer_read_data;
    wire [23:0]  written_position;
    wire         position_step;
    wire [7:0]   buffer_write_address;
    wire         event_overrun;
    wire         overrun_events;

    // Loader, sequencer and posterior store
    wire         slot_free;
    wire         slot_wanted;
    wire [1:0]   slot_id;
    wire         load_start;
    wire [2:0]   load_limit;
    wire         load_early_termination;
    wire         load_done;
    wire [1:0]   load_done_slot;
    wire         load_request;
    wire         load_bank;
    wire [7:0]   load_address;
    wire [767:0] load_data;
    wire         load_grant;
    wire [1:0]   load_bank_busy;

    wire         posterior_read_enable;
    wire         posterior_read_bank;
    wire [7:0]   posterior_read_address;
    wire [767:0] posterior_read_data;
    wire         posterior_write_enable;
    wire         posterior_write_bank;
    wire [2:0]   posterior_write_even;
    wire [2:0]   posterior_write_odd;
    wire [7:0]   posterior_write_address;

    // Rotators and lanes
    wire         forward_valid_early;
    wire [6:0]   forward_amount_early;
    wire         inverse_valid_early;
    wire [6:0]   inverse_amount_early;
    wire [767:0] lane_posterior;
    wire [767:0] lane_q;
    wire [767:0] lane_update;
    wire [767:0] write_back;

    wire         p1_valid;
    wire         p1_row;
    wire [4:0]   p1_position;
    wire         p1_first;
    wire         p1_last;
    wire         p1_valid_early;
    wire         p1_end_early;
    wire         p1_row_ahead;
    wire [4:0]   p1_position_ahead;
    wire         p1_iteration0_ahead;
    wire         p2_valid;
    wire         p2_valid_early;
    wire         p2_row_early;
    wire [4:0]   p2_position_early;
    wire [3:0]   writeout_word;
    wire [127:0] writeout_data_0;
    wire [127:0] writeout_data_1;
    wire         check_valid;
    wire         check_failed;

    // Q buffer and message store
    wire         q_write_enable;
    wire         q_write_bank;
    wire [5:0]   q_write_address;
    wire         q_read_enable;
    wire         q_read_bank;
    wire [5:0]   q_read_address;
    wire [767:0] q_read_data;

    wire         sign_read_enable;
    wire         sign_read_bank;
    wire [7:0]   sign_read_address;
    wire [127:0] old_sign_early;
    wire         sign_write_enable;
    wire         sign_write_bank;
    wire [7:0]   sign_write_address;
    wire         state_read;
    wire         state_write;
    wire [7:0]   state_address;
    wire         prefetch_shift;
    wire [127:0] prefetch_word_0;
    wire [127:0] prefetch_word_1;

    // Output packer
    wire         entry_valid;
    wire [1:0]   entry_kind;
    wire [7:0]   entry_count;
    wire [7:0]   entry_index;
    wire         entry_second;
    wire         entry_ready;
    wire         decode_done;
    wire         decode_region;
    wire [2:0]   decode_iterations;
    wire         decode_converged;
    wire         decode_backlog;
    wire         region_release;
    wire         release_region;
    wire         out_write_enable;
    wire [7:0]   out_write_address;

    // Status and command
    wire         event_decoded;
    wire         event_failed;
    wire         event_dropped;
    wire         event_missing;
    wire         event_second;
    wire         event_backlog;
    wire [2:0]   slots_busy;
    wire [31:0]  iteration_cycles_max;
    wire [31:0]  codeword_cycles_sum;
    wire [31:0]  codeword_count;
    wire         clear_counters;
    wire         command_toggle;
    wire         acknowledge_toggle;
    wire [1:0]   decoded_events;
    wire [1:0]   failed_events;
    wire [1:0]   dropped_events;
    wire [1:0]   missing_events;
    wire [1:0]   backlog_events;
    wire [31:0]  decoded_count;
    wire [31:0]  failed_count;
    wire [31:0]  dropped_count;
    wire [31:0]  missing_count;
    wire [31:0]  second_count;
    wire [31:0]  backlog_count;
    wire [31:0]  perf_iteration_cycles;
    wire [31:0]  perf_codeword_cycles;
    wire [31:0]  perf_codeword_count;
    wire [2:0]   slots_loaded;
    wire         burst_in_progress;

    // AXI slave to registers
    wire         register_write;
    wire [9:0]   register_write_address;
    wire [31:0]  register_write_data;
    wire         register_write_response;
    wire         register_write_error;
    wire [9:0]   register_read_address;
    wire [31:0]  register_read_data;
    wire         register_read_error;

    // ------------------------------------------------------------------------
    // Sign bits
    // ------------------------------------------------------------------------

    // Hard decisions of the posterior write data and signs of the Q reads
    wire [127:0] write_back_signs;
    wire [127:0] q_read_signs;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_signs
            assign write_back_signs[lane] = write_back[6 * lane + 5];
            assign q_read_signs[lane]     = q_read_data[6 * lane + 5];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------------

    brx_aligner u_aligner (
        .clk                     (clk),
        .reset                   (core_reset),
        .scan_en                 (scan_en),
        .llr_data                (llr_data),
        .llr_valid               (llr_valid),
        .mac_burst_valid         (mac_burst_valid),
        .mac_burst_count         (mac_burst_count),
        .mac_burst_ready         (mac_burst_ready),
        .enable                  (enable),
        .early_termination       (early_termination),
        .iteration_limit         (iteration_limit),
        .delimiter               (delimiter),
        .window_delay            (window_delay),
        .window_length           (window_length),
        .score_threshold         (score_threshold),
        .syndrome_threshold      (syndrome_threshold),
        .buffer_write            (buffer_write),
        .buffer_data             (buffer_data),
        .stream_valid            (stream_valid),
        .stream_hard             (stream_hard),
        .syndrome_restart        (syndrome_restart),
        .syndrome_last           (syndrome_last),
        .syndrome_weight         (syndrome_weight),
        .syndrome_done           (syndrome_done),
        .burst_valid             (item_valid),
        .burst_missing           (item_missing),
        .burst_count             (item_count),
        .burst_position          (item_position),
        .burst_word              (item_word),
        .burst_offset            (item_offset),
        .burst_second            (item_second),
        .burst_limit             (item_limit),
        .burst_early_termination (item_early_termination),
        .burst_age               (item_age),
        .burst_ready             (item_ready),
        .position_step           (position_step),
        .aligner_busy            (aligner_busy)
    );

    brx_burst_queue u_burst_queue (
        .clk                   (clk),
        .reset                 (core_reset),
        .position_step         (position_step),
        .in_valid              (item_valid),
        .in_missing            (item_missing),
        .in_count              (item_count),
        .in_position           (item_position),
        .in_word               (item_word),
        .in_offset             (item_offset),
        .in_second             (item_second),
        .in_limit              (item_limit),
        .in_early_termination  (item_early_termination),
        .in_age                (item_age),
        .in_ready              (item_ready),
        .out_valid             (burst_valid),
        .out_missing           (burst_missing),
        .out_count             (burst_count),
        .out_position          (burst_position),
        .out_word              (burst_word),
        .out_offset            (burst_offset),
        .out_second            (burst_second),
        .out_limit             (burst_limit),
        .out_early_termination (burst_early_termination),
        .out_age               (burst_age),
        .out_ready             (burst_ready)
    );

    brx_syndrome u_syndrome (
        .clk          (clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .stream_valid (stream_valid),
        .stream_hard  (stream_hard),
        .restart      (syndrome_restart),
        .restart_last (syndrome_last),
        .weight       (syndrome_weight),
        .weight_valid (syndrome_done)
    );

    brx_alignment_buffer u_alignment_buffer (
        .clk              (clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .write_enable     (buffer_write),
        .write_data       (buffer_data),
        .read_request     (buffer_read_request),
        .read_address     (buffer_read_address),
        .read_grant       (buffer_read_grant),
        .read_data        (buffer_read_data),
        .write_address    (buffer_write_address),
        .written_position (written_position),
        .position_step    (position_step)
    );

    brx_loader u_loader (
        .clk                     (clk),
        .reset                   (core_reset),
        .scan_en                 (scan_en),
        .burst_valid             (burst_valid),
        .burst_missing           (burst_missing),
        .burst_count             (burst_count),
        .burst_position          (burst_position),
        .burst_word              (burst_word),
        .burst_offset            (burst_offset),
        .burst_second            (burst_second),
        .burst_limit             (burst_limit),
        .burst_early_termination (burst_early_termination),
        .burst_age               (burst_age),
        .burst_ready             (burst_ready),
        .read_request            (buffer_read_request),
        .read_address            (buffer_read_address),
        .read_grant              (buffer_read_grant),
        .read_data               (buffer_read_data),
        .written_position        (written_position),
        .buffer_write            (buffer_write),
        .buffer_write_address    (buffer_write_address),
        .position_step           (position_step),
        .overrun_event           (event_overrun),
        .slot_free               (slot_free),
        .slot_id                 (slot_id),
        .slot_wanted             (slot_wanted),
        .load_start              (load_start),
        .load_limit              (load_limit),
        .load_early_termination  (load_early_termination),
        .load_done               (load_done),
        .load_done_slot          (load_done_slot),
        .load_request            (load_request),
        .load_bank               (load_bank),
        .load_address            (load_address),
        .load_data               (load_data),
        .load_grant              (load_grant),
        .load_bank_busy          (load_bank_busy),
        .entry_valid             (entry_valid),
        .entry_kind              (entry_kind),
        .entry_count             (entry_count),
        .entry_index             (entry_index),
        .entry_second            (entry_second),
        .entry_ready             (entry_ready)
    );

    // ------------------------------------------------------------------------
    // Decoder
    // ------------------------------------------------------------------------

    brx_layer_sequencer u_layer_sequencer (
        .clk                     (clk),
        .reset                   (core_reset),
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
        .p1_valid_early          (p1_valid_early),
        .p1_end_early            (p1_end_early),
        .p1_row_ahead            (p1_row_ahead),
        .p1_position_ahead       (p1_position_ahead),
        .p1_iteration0_ahead     (p1_iteration0_ahead),
        .p2_valid                (p2_valid),
        .p2_valid_early          (p2_valid_early),
        .p2_row_early            (p2_row_early),
        .p2_position_early       (p2_position_early),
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

    brx_posterior_store u_posterior_store (
        .clk           (clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .read_enable   (posterior_read_enable),
        .read_bank     (posterior_read_bank),
        .read_address  (posterior_read_address),
        .read_data     (posterior_read_data),
        .write_enable  (posterior_write_enable),
        .write_bank    (posterior_write_bank),
        .write_even    (posterior_write_even),
        .write_odd     (posterior_write_odd),
        .write_address (posterior_write_address),
        .write_data    (write_back),
        .load_request  (load_request),
        .load_bank     (load_bank),
        .load_address  (load_address),
        .load_data     (load_data),
        .load_grant    (load_grant)
    );

    brx_rotate_forward #(
        .LANES (LANES)
    ) u_rotate_forward (
        .clk            (clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .in_valid_early (forward_valid_early),
        .amount_early   (forward_amount_early),
        .data_in        (posterior_read_data),
        .data_out       (lane_posterior)
    );

    brx_lane_array #(
        .LANES (LANES)
    ) u_lane_array (
        .clk                 (clk),
        .reset               (core_reset),
        .scan_en             (scan_en),
        .p1_valid_early      (p1_valid_early),
        .p1_end_early        (p1_end_early),
        .p1_row_ahead        (p1_row_ahead),
        .p1_position_ahead   (p1_position_ahead),
        .p1_iteration0_ahead (p1_iteration0_ahead),
        .p1_old_sign_early   (old_sign_early),
        .p1_valid            (p1_valid),
        .p1_row              (p1_row),
        .p1_position         (p1_position),
        .p1_first            (p1_first),
        .p1_last             (p1_last),
        .p1_posterior        (lane_posterior),
        .q_data              (lane_q),
        .p2_valid_early      (p2_valid_early),
        .p2_row_early        (p2_row_early),
        .p2_position_early   (p2_position_early),
        .p2_valid            (p2_valid),
        .p2_q                (q_read_data),
        .p2_posterior        (lane_update),
        .prefetch_shift      (prefetch_shift),
        .prefetch_word_0     (prefetch_word_0),
        .prefetch_word_1     (prefetch_word_1),
        .writeout_word       (writeout_word),
        .writeout_data_0     (writeout_data_0),
        .writeout_data_1     (writeout_data_1),
        .check_valid         (check_valid),
        .check_failed        (check_failed)
    );

    brx_rotate_inverse #(
        .LANES (LANES)
    ) u_rotate_inverse (
        .clk            (clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .in_valid_early (inverse_valid_early),
        .amount_early   (inverse_amount_early),
        .data_in        (lane_update),
        .data_out       (write_back)
    );

    brx_q_buffer u_q_buffer (
        .clk           (clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .write_enable  (q_write_enable),
        .write_bank    (q_write_bank),
        .write_address (q_write_address),
        .write_data    (lane_q),
        .read_enable   (q_read_enable),
        .read_bank     (q_read_bank),
        .read_address  (q_read_address),
        .read_data     (q_read_data)
    );

    brx_message_store u_message_store (
        .clk                (clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .sign_read_enable   (sign_read_enable),
        .sign_read_bank     (sign_read_bank),
        .sign_read_address  (sign_read_address),
        .old_sign_early     (old_sign_early),
        .sign_write_enable  (sign_write_enable),
        .sign_write_bank    (sign_write_bank),
        .sign_write_address (sign_write_address),
        .sign_write_data    (q_read_signs),
        .state_read         (state_read),
        .state_write        (state_write),
        .state_address      (state_address),
        .writeout_data_0    (writeout_data_0),
        .writeout_data_1    (writeout_data_1),
        .prefetch_shift     (prefetch_shift),
        .prefetch_word_0    (prefetch_word_0),
        .prefetch_word_1    (prefetch_word_1)
    );

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    brx_output_packer u_output_packer (
        .clk               (clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .out_write_enable  (out_write_enable),
        .out_write_address (out_write_address),
        .out_write_data    (write_back_signs),
        .entry_valid       (entry_valid),
        .entry_kind        (entry_kind),
        .entry_count       (entry_count),
        .entry_index       (entry_index),
        .entry_second      (entry_second),
        .entry_ready       (entry_ready),
        .decode_done       (decode_done),
        .decode_region     (decode_region),
        .decode_iterations (decode_iterations),
        .decode_converged  (decode_converged),
        .decode_backlog    (decode_backlog),
        .region_release    (region_release),
        .release_region    (release_region),
        .mac_data          (mac_data),
        .mac_valid         (mac_valid),
        .mac_last          (mac_last),
        .mac_status        (mac_status),
        .mac_ready         (mac_ready),
        .event_decoded     (event_decoded),
        .event_failed      (event_failed),
        .event_dropped     (event_dropped),
        .event_missing     (event_missing),
        .event_second      (event_second),
        .event_backlog     (event_backlog)
    );

    // ------------------------------------------------------------------------
    // Status and control
    // ------------------------------------------------------------------------

    brx_core_status u_core_status (
        .clk                   (clk),
        .reset                 (core_reset),
        .event_decoded         (event_decoded),
        .event_failed          (event_failed),
        .event_dropped         (event_dropped),
        .event_missing         (event_missing),
        .event_second          (event_second),
        .event_backlog         (event_backlog),
        .event_overrun         (event_overrun),
        .iteration_cycles_max  (iteration_cycles_max),
        .codeword_cycles_sum   (codeword_cycles_sum),
        .codeword_count        (codeword_count),
        .slots_busy            (slots_busy),
        .aligner_busy          (aligner_busy),
        .command_toggle        (command_toggle),
        .axi_in_reset          (axi_reset),
        .clear_counters        (clear_counters),
        .acknowledge_toggle    (acknowledge_toggle),
        .decoded_events        (decoded_events),
        .failed_events         (failed_events),
        .dropped_events        (dropped_events),
        .missing_events        (missing_events),
        .backlog_events        (backlog_events),
        .overrun_events        (overrun_events),
        .decoded_count         (decoded_count),
        .failed_count          (failed_count),
        .dropped_count         (dropped_count),
        .missing_count         (missing_count),
        .second_count          (second_count),
        .backlog_count         (backlog_count),
        .perf_iteration_cycles (perf_iteration_cycles),
        .perf_codeword_cycles  (perf_codeword_cycles),
        .perf_codeword_count   (perf_codeword_count),
        .slots_loaded          (slots_loaded),
        .burst_in_progress     (burst_in_progress)
    );

    brx_registers u_registers (
        .clk                   (axi_clk),
        .reset                 (axi_reset),
        .write_request         (register_write),
        .write_address         (register_write_address),
        .write_data            (register_write_data),
        .write_response        (register_write_response),
        .write_error           (register_write_error),
        .read_address          (register_read_address),
        .read_data             (register_read_data),
        .read_error            (register_read_error),
        .core_in_reset         (core_reset),
        .decoded_events        (decoded_events),
        .failed_events         (failed_events),
        .dropped_events        (dropped_events),
        .missing_events        (missing_events),
        .backlog_events        (backlog_events),
        .overrun_events        (overrun_events),
        .decoded_count         (decoded_count),
        .failed_count          (failed_count),
        .dropped_count         (dropped_count),
        .missing_count         (missing_count),
        .second_count          (second_count),
        .backlog_count         (backlog_count),
        .perf_iteration_cycles (perf_iteration_cycles),
        .perf_codeword_cycles  (perf_codeword_cycles),
        .perf_codeword_count   (perf_codeword_count),
        .slots_loaded          (slots_loaded),
        .burst_in_progress     (burst_in_progress),
        .acknowledge_toggle    (acknowledge_toggle),
        .command_toggle        (command_toggle),
        .enable                (enable),
        .early_termination     (early_termination),
        .iteration_limit       (iteration_limit),
        .delimiter             (delimiter),
        .window_delay          (window_delay),
        .window_length         (window_length),
        .score_threshold       (score_threshold),
        .syndrome_threshold    (syndrome_threshold),
        .irq                   (irq)
    );

    brx_axi_slave u_axi_slave (
        .clk            (axi_clk),
        .reset          (axi_reset),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awprot   (s_axi_awprot),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arprot   (s_axi_arprot),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .write_request  (register_write),
        .write_address  (register_write_address),
        .write_data     (register_write_data),
        .write_response (register_write_response),
        .write_error    (register_write_error),
        .read_address   (register_read_address),
        .read_data      (register_read_data),
        .read_error     (register_read_error)
    );

endmodule

`default_nettype wire

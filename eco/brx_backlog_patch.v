// ----------------------------------------------------------------------------
// brx_backlog_patch.v  Patch logic of the backlog count, release 1.1
// ----------------------------------------------------------------------------

`default_nettype none

// Register values arrive from the flops' QN pins and are complemented here.
// An input ending in _old is the D net that the release 1.0 layout gives
// that register, which the patch reuses wherever release 1.1 reads as 1.0.
module brx_backlog_patch (
    input  wire        core_reset_n,
    input  wire        axi_reset_n,
    input  wire        core_in_reset_n,

    input  wire        mac_status_backlog_n,
    input  wire        ready_port_n,
    input  wire        offered_last_n,
    input  wire        offered_dropped_n,
    input  wire        offered_missing_n,
    input  wire        offered_backlog_n,
    input  wire        event_backlog_n,
    input  wire        clear_counters_n,
    input  wire [1:0]  backlog_events_n,
    input  wire [31:0] backlog_count_n,

    input  wire [31:0] shadow_backlog_n,
    input  wire [1:0]  backlog_seen_n,
    input  wire        irq_status_backlog_n,
    input  wire        irq_enable_backlog_n,
    input  wire        write_request_n,
    input  wire [9:0]  write_address_n,
    input  wire        write_data_backlog_n,
    input  wire        read_fetch_n,
    input  wire [9:0]  read_address_n,

    input  wire [31:0] rdata_old,
    input  wire        rresp_error_old,
    input  wire        irq_old,

    output wire        offered_backlog_next,
    output wire        event_backlog_next,
    output wire [1:0]  backlog_events_next,
    output wire [31:0] backlog_count_next,
    output wire [31:0] shadow_backlog_next,
    output wire [1:0]  backlog_seen_next,
    output wire        irq_status_backlog_next,
    output wire        irq_enable_backlog_next,
    output wire [31:0] rdata_next,
    output wire        rresp_error_next,
    output wire        irq_next
);

    localparam [9:0] ADDRESS_ID            = 10'h000;
    localparam [9:0] ADDRESS_IRQ_STATUS    = 10'h007;
    localparam [9:0] ADDRESS_IRQ_ENABLE    = 10'h008;
    localparam [9:0] ADDRESS_BACKLOG_COUNT = 10'h014;

    wire        core_reset         = ~core_reset_n;
    wire        axi_reset          = ~axi_reset_n;
    wire        core_in_reset      = ~core_in_reset_n;
    wire [1:0]  backlog_events     = ~backlog_events_n;
    wire [31:0] backlog_count      = ~backlog_count_n;
    wire [31:0] shadow_backlog     = ~shadow_backlog_n;
    wire        irq_status_backlog = ~irq_status_backlog_n;
    wire        irq_enable_backlog = ~irq_enable_backlog_n;
    wire [9:0]  write_address      = ~write_address_n;
    wire [9:0]  read_address       = ~read_address_n;

    // ------------------------------------------------------------------------
    // Output packer
    // ------------------------------------------------------------------------

    wire decoded_sent = ~ready_port_n & ~offered_last_n & offered_dropped_n & offered_missing_n;

    assign offered_backlog_next = ~mac_status_backlog_n;
    assign event_backlog_next   = ~core_reset & decoded_sent & ~offered_backlog_n;

    // ------------------------------------------------------------------------
    // Core counter and event count
    // ------------------------------------------------------------------------

    wire        event_backlog = ~event_backlog_n;
    wire [31:0] backlog_base  = clear_counters_n ? backlog_count : 32'd0;

    assign backlog_events_next = core_reset ? 2'd0 : backlog_events + {1'b0, event_backlog};
    assign backlog_count_next  = core_reset ? 32'd0 : backlog_base + {31'd0, event_backlog};

    // ------------------------------------------------------------------------
    // Register side
    // ------------------------------------------------------------------------

    assign shadow_backlog_next = (axi_reset | core_in_reset) ? 32'd0 : backlog_count;
    assign backlog_seen_next   = backlog_events;

    wire backlog_event = ~axi_reset & ~core_in_reset & (backlog_events != ~backlog_seen_n);
    wire status_write  = ~write_request_n & (write_address == ADDRESS_IRQ_STATUS);
    wire enable_write  = ~write_request_n & (write_address == ADDRESS_IRQ_ENABLE);

    assign irq_status_backlog_next = ~axi_reset & ((irq_status_backlog & ~(status_write & ~write_data_backlog_n))
                                                   | backlog_event);
    assign irq_enable_backlog_next = ~axi_reset & (enable_write ? ~write_data_backlog_n : irq_enable_backlog);
    assign irq_next                = irq_old | (~axi_reset & irq_status_backlog & irq_enable_backlog);

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    // Release 1.0 reads 0 with SLVERR at BACKLOG_COUNT and 0 in bit 4 of the
    // interrupt registers, so those terms are ORed in. ID changes in bits 1:0.
    wire fetch        = ~axi_reset & ~read_fetch_n;
    wire read_id      = fetch & (read_address == ADDRESS_ID);
    wire read_status  = fetch & (read_address == ADDRESS_IRQ_STATUS);
    wire read_enable  = fetch & (read_address == ADDRESS_IRQ_ENABLE);
    wire read_backlog = fetch & (read_address == ADDRESS_BACKLOG_COUNT);

    wire [31:0] backlog_word = read_backlog ? shadow_backlog : 32'd0;

    assign rdata_next[0]    = (rdata_old[0] & ~read_id) | backlog_word[0];
    assign rdata_next[1]    = rdata_old[1] | read_id | backlog_word[1];
    assign rdata_next[3:2]  = rdata_old[3:2] | backlog_word[3:2];
    assign rdata_next[4]    = rdata_old[4] | backlog_word[4] | (read_status & irq_status_backlog)
                              | (read_enable & irq_enable_backlog);
    assign rdata_next[31:5] = rdata_old[31:5] | backlog_word[31:5];
    assign rresp_error_next = rresp_error_old & ~read_backlog;

endmodule

`default_nettype wire

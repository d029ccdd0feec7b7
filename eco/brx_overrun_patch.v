// ----------------------------------------------------------------------------
// brx_overrun_patch.v  Patch logic of the overrun flag, release 2.1
// ----------------------------------------------------------------------------

`default_nettype none

// Register values arrive from the flops' QN pins. An input ending in _old
// is the D net that release 2.0 gives that register.
module brx_overrun_patch (
    input  wire       core_reset_n,
    input  wire       axi_reset_n,

    // Loader and alignment buffer
    input  wire       buffer_write_n,
    input  wire [7:0] buffer_address_n,
    input  wire [7:0] loader_address_n,
    input  wire [1:0] loader_state_n,
    input  wire       reads_pending,
    input  wire       word_written,
    input  wire       overrun_events_n,

    // Register side
    input  wire       overrun_seen_n,
    input  wire       irq_status_overrun_n,
    input  wire       irq_enable_overrun_n,
    input  wire       write_request_n,
    input  wire [9:0] write_address_n,
    input  wire       write_data_overrun_n,
    input  wire       read_fetch_n,
    input  wire [9:0] read_address_n,

    input  wire       rdata_id_old,
    input  wire       rdata_overrun_old,
    input  wire       irq_old,

    output wire       overrun_events_next,
    output wire       overrun_seen_next,
    output wire       irq_status_overrun_next,
    output wire       irq_enable_overrun_next,
    output wire       rdata_id_next,
    output wire       rdata_overrun_next,
    output wire       irq_next
);

    localparam [9:0] ADDRESS_ID         = 10'h000;
    localparam [9:0] ADDRESS_IRQ_STATUS = 10'h007;
    localparam [9:0] ADDRESS_IRQ_ENABLE = 10'h008;

    wire       core_reset         = ~core_reset_n;
    wire       axi_reset          = ~axi_reset_n;
    wire       overrun_events     = ~overrun_events_n;
    wire       irq_status_overrun = ~irq_status_overrun_n;
    wire       irq_enable_overrun = ~irq_enable_overrun_n;
    wire [9:0] write_address      = ~write_address_n;
    wire [9:0] read_address       = ~read_address_n;

    // ------------------------------------------------------------------------
    // Overrun event and toggle
    // ------------------------------------------------------------------------

    localparam [1:0] STATE_LOAD = 2'd3;

    wire same_word     = buffer_address_n == loader_address_n;
    wire loading       = (~loader_state_n == STATE_LOAD) & reads_pending;
    wire overrun_event = ~buffer_write_n & loading & word_written & same_word;

    assign overrun_events_next = ~core_reset & (overrun_events ^ overrun_event);

    // ------------------------------------------------------------------------
    // Register side
    // ------------------------------------------------------------------------

    assign overrun_seen_next = overrun_events;

    wire event_seen    = ~axi_reset & ~core_reset & (overrun_events_n != overrun_seen_n);
    wire status_write  = ~write_request_n & (write_address == ADDRESS_IRQ_STATUS);
    wire enable_write  = ~write_request_n & (write_address == ADDRESS_IRQ_ENABLE);

    assign irq_status_overrun_next = ~axi_reset & ((irq_status_overrun & ~(status_write & ~write_data_overrun_n))
                                                   | event_seen);
    assign irq_enable_overrun_next = ~axi_reset & (enable_write ? ~write_data_overrun_n : irq_enable_overrun);
    assign irq_next                = irq_old | (~axi_reset & irq_status_overrun & irq_enable_overrun);

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    // Release 2.0 reads 0 in bit 5 of the interrupt registers and in bit 0
    // of ID, so the new terms are ORed into the old D nets.
    wire fetch       = ~axi_reset & ~read_fetch_n;
    wire read_id     = fetch & (read_address == ADDRESS_ID);
    wire read_status = fetch & (read_address == ADDRESS_IRQ_STATUS);
    wire read_enable = fetch & (read_address == ADDRESS_IRQ_ENABLE);

    assign rdata_id_next      = rdata_id_old | read_id;
    assign rdata_overrun_next = rdata_overrun_old | (read_status & irq_status_overrun)
                                | (read_enable & irq_enable_overrun);

endmodule

`default_nettype wire

diff -ruN a/rtl/brx.v b/rtl/brx.v
--- a/rtl/brx.v
+++ b/rtl/brx.v
@@ -113,6 +113,9 @@
     wire         buffer_read_grant;
     wire [383:0] buffer_read_data;
     wire [23:0]  written_position;
+    wire [7:0]   buffer_write_address;
+    wire         event_overrun;
+    wire         overrun_events;
 
     // Loader, sequencer and posterior store
     wire         slot_free;
@@ -331,6 +334,7 @@
         .read_address     (buffer_read_address),
         .read_grant       (buffer_read_grant),
         .read_data        (buffer_read_data),
+        .write_address    (buffer_write_address),
         .written_position (written_position)
     );
 
@@ -353,6 +357,9 @@
         .read_grant              (buffer_read_grant),
         .read_data               (buffer_read_data),
         .written_position        (written_position),
+        .buffer_write            (buffer_write),
+        .buffer_write_address    (buffer_write_address),
+        .overrun_event           (event_overrun),
         .slot_free               (slot_free),
         .slot_id                 (slot_id),
         .load_start              (load_start),
@@ -615,6 +622,7 @@
         .event_missing         (event_missing),
         .event_second          (event_second),
         .event_backlog         (event_backlog),
+        .event_overrun         (event_overrun),
         .iteration_cycles_max  (iteration_cycles_max),
         .codeword_cycles_sum   (codeword_cycles_sum),
         .codeword_count        (codeword_count),
@@ -629,6 +637,7 @@
         .dropped_events        (dropped_events),
         .missing_events        (missing_events),
         .backlog_events        (backlog_events),
+        .overrun_events        (overrun_events),
         .decoded_count         (decoded_count),
         .failed_count          (failed_count),
         .dropped_count         (dropped_count),
@@ -659,6 +668,7 @@
         .dropped_events        (dropped_events),
         .missing_events        (missing_events),
         .backlog_events        (backlog_events),
+        .overrun_events        (overrun_events),
         .decoded_count         (decoded_count),
         .failed_count          (failed_count),
         .dropped_count         (dropped_count),
diff -ruN a/rtl/brx_alignment_buffer.v b/rtl/brx_alignment_buffer.v
--- a/rtl/brx_alignment_buffer.v
+++ b/rtl/brx_alignment_buffer.v
@@ -17,6 +17,7 @@
     output wire         read_grant,
     output reg  [383:0] read_data,
 
+    output reg  [7:0]   write_address,
     output reg  [23:0]  written_position
 );
 
@@ -24,8 +25,6 @@
     // Port arbitration
     // ------------------------------------------------------------------------
 
-    reg [7:0] write_address;
-
     // Input words have priority, the loader retries in the next cycle
     assign read_grant = read_request & ~write_enable;
 
diff -ruN a/rtl/brx_core_status.v b/rtl/brx_core_status.v
--- a/rtl/brx_core_status.v
+++ b/rtl/brx_core_status.v
@@ -14,6 +14,7 @@
     input  wire        event_missing,
     input  wire        event_second,
     input  wire        event_backlog,
+    input  wire        event_overrun,
 
     input  wire [31:0] iteration_cycles_max,
     input  wire [31:0] codeword_cycles_sum,
@@ -31,6 +32,7 @@
     output reg  [1:0]  dropped_events,
     output reg  [1:0]  missing_events,
     output reg  [1:0]  backlog_events,
+    output reg         overrun_events,
 
     output reg  [31:0] decoded_count,
     output reg  [31:0] failed_count,
@@ -86,6 +88,14 @@
         end
     end
 
+    // Overrun events are at least six cycles apart, so one bit carries them
+    always @(posedge clk) begin
+        if (reset)
+            overrun_events <= 1'b0;
+        else
+            overrun_events <= overrun_events ^ event_overrun;
+    end
+
     // ------------------------------------------------------------------------
     // Counters
     // ------------------------------------------------------------------------
diff -ruN a/rtl/brx_loader.v b/rtl/brx_loader.v
--- a/rtl/brx_loader.v
+++ b/rtl/brx_loader.v
@@ -27,6 +27,9 @@
     input  wire         read_grant,
     input  wire [383:0] read_data,
     input  wire [23:0]  written_position,
+    input  wire         buffer_write,
+    input  wire [7:0]   buffer_write_address,
+    output wire         overrun_event,
 
     // Sequencer
     input  wire         slot_free,
@@ -316,6 +319,12 @@
     wire        want_read    = (state == STATE_LOAD) & (reads_left != 8'd0) & word_written & bank_room & read_spaced & zeros_placed;
     wire        read_granted = read_request & read_grant;
 
+    // Overrun: the input rewrites the complete word that the loader reads
+    // next. The written position counts a word only at the edge that writes
+    // it, so the first write of a word that the loader waits for is no event.
+    wire        loading      = (state == STATE_LOAD) & (reads_left != 8'd0);
+    assign overrun_event = buffer_write & loading & word_written & (buffer_write_address == read_address);
+
     always @(posedge clk) begin
         if (reset) begin
             read_request <= 1'b0;
@@ -366,20 +375,26 @@
     end
 
     // Overwrite check. The loader has no way to drop a codeword once it has
-    // started, so a buffer word overwritten before its read is reported. The
-    // early ready position is checked too. The checks wait until reset has
-    // acted, because the state before it is not defined. Only the checks
-    // read this flag.
+    // started, so a buffer word read after it was overwritten must have been
+    // flagged as an overrun of that codeword. The early ready position is
+    // checked too. The checks wait until reset has acted, because the state
+    // before it is not defined. Only the checks read these flags.
     reg reset_acted = 1'b0;
+    reg overrun_taken = 1'b0;
 
     always @(posedge clk) begin
         if (reset) begin
-            reset_acted <= 1'b1;
+            reset_acted   <= 1'b1;
+            overrun_taken <= 1'b0;
         end else if (reset_acted) begin
             if (read_granted)
-                assert (ready_margin[23] || ready_margin <= OVERWRITE_MARGIN);
+                assert (ready_margin[23] || ready_margin <= OVERWRITE_MARGIN || overrun_taken);
             if (load_start)
                 assert (ready_start == codeword_start - {17'd0, offset} + WORD_LLRS);
+            if (load_start)
+                overrun_taken <= 1'b0;
+            else if (overrun_event)
+                overrun_taken <= 1'b1;
         end
     end
 
diff -ruN a/rtl/brx_registers.v b/rtl/brx_registers.v
--- a/rtl/brx_registers.v
+++ b/rtl/brx_registers.v
@@ -23,6 +23,7 @@
     input  wire [1:0]  dropped_events,
     input  wire [1:0]  missing_events,
     input  wire [1:0]  backlog_events,
+    input  wire        overrun_events,
     input  wire [31:0] decoded_count,
     input  wire [31:0] failed_count,
     input  wire [31:0] dropped_count,
@@ -72,7 +73,7 @@
     localparam [9:0] ADDRESS_CODEWORD_COUNT   = 10'h013;
     localparam [9:0] ADDRESS_BACKLOG_COUNT    = 10'h014;
 
-    localparam [31:0] BLOCK_ID = 32'h4252_5802;
+    localparam [31:0] BLOCK_ID = 32'h4252_5803;
 
     // ------------------------------------------------------------------------
     // Status shadows
@@ -127,6 +128,7 @@
     reg [1:0] dropped_seen;
     reg [1:0] missing_seen;
     reg [1:0] backlog_seen;
+    reg       overrun_seen;
 
     // The seen counts follow the core every cycle, in either reset too. A
     // reset thus realigns them without raising an event.
@@ -136,16 +138,18 @@
         dropped_seen <= dropped_events;
         missing_seen <= missing_events;
         backlog_seen <= backlog_events;
+        overrun_seen <= overrun_events;
     end
 
     wire       events_open = ~reset & ~core_in_reset;
-    wire [4:0] irq_events;
+    wire [5:0] irq_events;
 
     assign irq_events[0] = events_open & (decoded_events != decoded_seen);
     assign irq_events[1] = events_open & (failed_events != failed_seen);
     assign irq_events[2] = events_open & (dropped_events != dropped_seen);
     assign irq_events[3] = events_open & (missing_events != missing_seen);
     assign irq_events[4] = events_open & (backlog_events != backlog_seen);
+    assign irq_events[5] = events_open & (overrun_events != overrun_seen);
 
     // ------------------------------------------------------------------------
     // Write decode
@@ -186,8 +190,8 @@
     // Configuration
     // ------------------------------------------------------------------------
 
-    reg [4:0] irq_status;
-    reg [4:0] irq_enable;
+    reg [5:0] irq_status;
+    reg [5:0] irq_enable;
 
     always @(posedge clk) begin
         if (reset) begin
@@ -199,7 +203,7 @@
             window_length      <= 9'd384;
             score_threshold    <= 7'd56;
             syndrome_threshold <= 12'd900;
-            irq_enable         <= 5'd0;
+            irq_enable         <= 6'd0;
         end else if (write_accepted) begin
             case (write_address)
                 ADDRESS_CTRL: begin
@@ -220,7 +224,7 @@
                     syndrome_threshold <= write_data[27:16];
                 end
                 ADDRESS_IRQ_ENABLE:
-                    irq_enable <= write_data[4:0];
+                    irq_enable <= write_data[5:0];
                 default: begin
                 end
             endcase
@@ -232,11 +236,11 @@
     // ------------------------------------------------------------------------
 
     // An event in the cycle of a clearing write keeps its bit set
-    wire [4:0] irq_clear = (write_accepted & (write_address == ADDRESS_IRQ_STATUS)) ? write_data[4:0] : 5'd0;
+    wire [5:0] irq_clear = (write_accepted & (write_address == ADDRESS_IRQ_STATUS)) ? write_data[5:0] : 6'd0;
 
     always @(posedge clk) begin
         if (reset) begin
-            irq_status <= 5'd0;
+            irq_status <= 6'd0;
             irq        <= 1'b0;
         end else begin
             irq_status <= (irq_status & ~irq_clear) | irq_events;
@@ -311,9 +315,9 @@
             ADDRESS_STATUS:
                 read_data = {26'd0, command_pending, shadow_slots, shadow_busy, core_in_reset};
             ADDRESS_IRQ_STATUS:
-                read_data = {27'd0, irq_status};
+                read_data = {26'd0, irq_status};
             ADDRESS_IRQ_ENABLE:
-                read_data = {27'd0, irq_enable};
+                read_data = {26'd0, irq_enable};
             ADDRESS_COMMAND:
                 read_data = 32'd0;
             ADDRESS_DECODED_COUNT:

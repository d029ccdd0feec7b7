Release 1.1 RTL: backlog count, interrupt bit 4 and revision ID.
diff -ru a/rtl/brx.v b/rtl/brx.v
--- a/rtl/brx.v
+++ b/rtl/brx.v
@@ -215,6 +215,7 @@
     wire         event_dropped;
     wire         event_missing;
     wire         event_second;
+    wire         event_backlog;
     wire [2:0]   slots_busy;
     wire [31:0]  iteration_cycles_max;
     wire [31:0]  codeword_cycles_sum;
@@ -226,11 +227,13 @@
     wire [1:0]   failed_events;
     wire [1:0]   dropped_events;
     wire [1:0]   missing_events;
+    wire [1:0]   backlog_events;
     wire [31:0]  decoded_count;
     wire [31:0]  failed_count;
     wire [31:0]  dropped_count;
     wire [31:0]  missing_count;
     wire [31:0]  second_count;
+    wire [31:0]  backlog_count;
     wire [31:0]  perf_iteration_cycles;
     wire [31:0]  perf_codeword_cycles;
     wire [31:0]  perf_codeword_count;
@@ -590,7 +593,8 @@
         .event_failed      (event_failed),
         .event_dropped     (event_dropped),
         .event_missing     (event_missing),
-        .event_second      (event_second)
+        .event_second      (event_second),
+        .event_backlog     (event_backlog)
     );
 
     // ------------------------------------------------------------------------
@@ -605,6 +609,7 @@
         .event_dropped         (event_dropped),
         .event_missing         (event_missing),
         .event_second          (event_second),
+        .event_backlog         (event_backlog),
         .iteration_cycles_max  (iteration_cycles_max),
         .codeword_cycles_sum   (codeword_cycles_sum),
         .codeword_count        (codeword_count),
@@ -618,11 +623,13 @@
         .failed_events         (failed_events),
         .dropped_events        (dropped_events),
         .missing_events        (missing_events),
+        .backlog_events        (backlog_events),
         .decoded_count         (decoded_count),
         .failed_count          (failed_count),
         .dropped_count         (dropped_count),
         .missing_count         (missing_count),
         .second_count          (second_count),
+        .backlog_count         (backlog_count),
         .perf_iteration_cycles (perf_iteration_cycles),
         .perf_codeword_cycles  (perf_codeword_cycles),
         .perf_codeword_count   (perf_codeword_count),
@@ -646,11 +653,13 @@
         .failed_events         (failed_events),
         .dropped_events        (dropped_events),
         .missing_events        (missing_events),
+        .backlog_events        (backlog_events),
         .decoded_count         (decoded_count),
         .failed_count          (failed_count),
         .dropped_count         (dropped_count),
         .missing_count         (missing_count),
         .second_count          (second_count),
+        .backlog_count         (backlog_count),
         .perf_iteration_cycles (perf_iteration_cycles),
         .perf_codeword_cycles  (perf_codeword_cycles),
         .perf_codeword_count   (perf_codeword_count),
diff -ru a/rtl/brx_core_status.v b/rtl/brx_core_status.v
--- a/rtl/brx_core_status.v
+++ b/rtl/brx_core_status.v
@@ -13,6 +13,7 @@
     input  wire        event_dropped,
     input  wire        event_missing,
     input  wire        event_second,
+    input  wire        event_backlog,
 
     input  wire [31:0] iteration_cycles_max,
     input  wire [31:0] codeword_cycles_sum,
@@ -29,12 +30,14 @@
     output reg  [1:0]  failed_events,
     output reg  [1:0]  dropped_events,
     output reg  [1:0]  missing_events,
+    output reg  [1:0]  backlog_events,
 
     output reg  [31:0] decoded_count,
     output reg  [31:0] failed_count,
     output reg  [31:0] dropped_count,
     output reg  [31:0] missing_count,
     output reg  [31:0] second_count,
+    output reg  [31:0] backlog_count,
     output reg  [31:0] perf_iteration_cycles,
     output reg  [31:0] perf_codeword_cycles,
     output reg  [31:0] perf_codeword_count,
@@ -73,11 +76,13 @@
             failed_events  <= 2'd0;
             dropped_events <= 2'd0;
             missing_events <= 2'd0;
+            backlog_events <= 2'd0;
         end else begin
             decoded_events <= decoded_events + {1'b0, event_decoded};
             failed_events  <= failed_events + {1'b0, event_failed};
             dropped_events <= dropped_events + {1'b0, event_dropped};
             missing_events <= missing_events + {1'b0, event_missing};
+            backlog_events <= backlog_events + {1'b0, event_backlog};
         end
     end
 
@@ -91,6 +96,7 @@
     wire [31:0] dropped_base = clear_counters ? 32'd0 : dropped_count;
     wire [31:0] missing_base = clear_counters ? 32'd0 : missing_count;
     wire [31:0] second_base  = clear_counters ? 32'd0 : second_count;
+    wire [31:0] backlog_base = clear_counters ? 32'd0 : backlog_count;
 
     always @(posedge clk) begin
         if (reset) begin
@@ -99,12 +105,14 @@
             dropped_count <= 32'd0;
             missing_count <= 32'd0;
             second_count  <= 32'd0;
+            backlog_count <= 32'd0;
         end else begin
             decoded_count <= decoded_base + {31'd0, event_decoded};
             failed_count  <= failed_base + {31'd0, event_failed};
             dropped_count <= dropped_base + {31'd0, event_dropped};
             missing_count <= missing_base + {31'd0, event_missing};
             second_count  <= second_base + {31'd0, event_second};
+            backlog_count <= backlog_base + {31'd0, event_backlog};
         end
     end
 
diff -ru a/rtl/brx_output_packer.v b/rtl/brx_output_packer.v
--- a/rtl/brx_output_packer.v
+++ b/rtl/brx_output_packer.v
@@ -38,7 +38,8 @@
     output reg          event_failed,
     output reg          event_dropped,
     output reg          event_missing,
-    output reg          event_second
+    output reg          event_second,
+    output reg          event_backlog
 );
 
     localparam [1:0] KIND_DECODED = 2'd0;
@@ -356,6 +357,7 @@
     reg offered_dropped;
     reg offered_missing;
     reg offered_second;
+    reg offered_backlog;
 
     always @(posedge clk) begin
         ready_port        <= mac_ready;
@@ -364,6 +366,7 @@
         offered_dropped   <= mac_status[5];
         offered_missing   <= mac_status[6];
         offered_second    <= mac_status[7];
+        offered_backlog   <= mac_status[4];
     end
 
     wire status_sent    = ready_port & offered_last;
@@ -376,12 +379,14 @@
             event_dropped <= 1'b0;
             event_missing <= 1'b0;
             event_second  <= 1'b0;
+            event_backlog <= 1'b0;
         end else begin
             event_decoded <= decoded_sent;
             event_failed  <= decoded_sent & ~offered_converged;
             event_dropped <= status_sent & offered_dropped;
             event_missing <= status_sent & offered_missing;
             event_second  <= decoded_sent & offered_second;
+            event_backlog <= decoded_sent & offered_backlog;
         end
     end
 
diff -ru a/rtl/brx_registers.v b/rtl/brx_registers.v
--- a/rtl/brx_registers.v
+++ b/rtl/brx_registers.v
@@ -22,11 +22,13 @@
     input  wire [1:0]  failed_events,
     input  wire [1:0]  dropped_events,
     input  wire [1:0]  missing_events,
+    input  wire [1:0]  backlog_events,
     input  wire [31:0] decoded_count,
     input  wire [31:0] failed_count,
     input  wire [31:0] dropped_count,
     input  wire [31:0] missing_count,
     input  wire [31:0] second_count,
+    input  wire [31:0] backlog_count,
     input  wire [31:0] perf_iteration_cycles,
     input  wire [31:0] perf_codeword_cycles,
     input  wire [31:0] perf_codeword_count,
@@ -68,8 +70,9 @@
     localparam [9:0] ADDRESS_ITERATION_CYCLES = 10'h011;
     localparam [9:0] ADDRESS_CODEWORD_CYCLES  = 10'h012;
     localparam [9:0] ADDRESS_CODEWORD_COUNT   = 10'h013;
+    localparam [9:0] ADDRESS_BACKLOG_COUNT    = 10'h014;
 
-    localparam [31:0] BLOCK_ID = 32'h4252_5801;
+    localparam [31:0] BLOCK_ID = 32'h4252_5802;
 
     // ------------------------------------------------------------------------
     // Status shadows
@@ -83,6 +86,7 @@
     reg [31:0] shadow_iteration_cycles;
     reg [31:0] shadow_codeword_cycles;
     reg [31:0] shadow_codeword_count;
+    reg [31:0] shadow_backlog;
     reg [2:0]  shadow_slots;
     reg        shadow_busy;
 
@@ -96,6 +100,7 @@
             shadow_iteration_cycles <= 32'd0;
             shadow_codeword_cycles  <= 32'd0;
             shadow_codeword_count   <= 32'd0;
+            shadow_backlog          <= 32'd0;
             shadow_slots            <= 3'd0;
             shadow_busy             <= 1'b0;
         end else begin
@@ -107,6 +112,7 @@
             shadow_iteration_cycles <= perf_iteration_cycles;
             shadow_codeword_cycles  <= perf_codeword_cycles;
             shadow_codeword_count   <= perf_codeword_count;
+            shadow_backlog          <= backlog_count;
             shadow_slots            <= slots_loaded;
             shadow_busy             <= burst_in_progress;
         end
@@ -120,6 +126,7 @@
     reg [1:0] failed_seen;
     reg [1:0] dropped_seen;
     reg [1:0] missing_seen;
+    reg [1:0] backlog_seen;
 
     // The seen counts follow the core every cycle, in either reset too. A
     // reset thus realigns them without raising an event.
@@ -128,15 +135,17 @@
         failed_seen  <= failed_events;
         dropped_seen <= dropped_events;
         missing_seen <= missing_events;
+        backlog_seen <= backlog_events;
     end
 
     wire       events_open = ~reset & ~core_in_reset;
-    wire [3:0] irq_events;
+    wire [4:0] irq_events;
 
     assign irq_events[0] = events_open & (decoded_events != decoded_seen);
     assign irq_events[1] = events_open & (failed_events != failed_seen);
     assign irq_events[2] = events_open & (dropped_events != dropped_seen);
     assign irq_events[3] = events_open & (missing_events != missing_seen);
+    assign irq_events[4] = events_open & (backlog_events != backlog_seen);
 
     // ------------------------------------------------------------------------
     // Write decode
@@ -177,8 +186,8 @@
     // Configuration
     // ------------------------------------------------------------------------
 
-    reg [3:0] irq_status;
-    reg [3:0] irq_enable;
+    reg [4:0] irq_status;
+    reg [4:0] irq_enable;
 
     always @(posedge clk) begin
         if (reset) begin
@@ -190,7 +199,7 @@
             window_length      <= 9'd384;
             score_threshold    <= 7'd56;
             syndrome_threshold <= 12'd900;
-            irq_enable         <= 4'd0;
+            irq_enable         <= 5'd0;
         end else if (write_accepted) begin
             case (write_address)
                 ADDRESS_CTRL: begin
@@ -211,7 +220,7 @@
                     syndrome_threshold <= write_data[27:16];
                 end
                 ADDRESS_IRQ_ENABLE:
-                    irq_enable <= write_data[3:0];
+                    irq_enable <= write_data[4:0];
                 default: begin
                 end
             endcase
@@ -223,11 +232,11 @@
     // ------------------------------------------------------------------------
 
     // An event in the cycle of a clearing write keeps its bit set
-    wire [3:0] irq_clear = (write_accepted & (write_address == ADDRESS_IRQ_STATUS)) ? write_data[3:0] : 4'd0;
+    wire [4:0] irq_clear = (write_accepted & (write_address == ADDRESS_IRQ_STATUS)) ? write_data[4:0] : 5'd0;
 
     always @(posedge clk) begin
         if (reset) begin
-            irq_status <= 4'd0;
+            irq_status <= 5'd0;
             irq        <= 1'b0;
         end else begin
             irq_status <= (irq_status & ~irq_clear) | irq_events;
@@ -302,9 +311,9 @@
             ADDRESS_STATUS:
                 read_data = {26'd0, command_pending, shadow_slots, shadow_busy, core_in_reset};
             ADDRESS_IRQ_STATUS:
-                read_data = {28'd0, irq_status};
+                read_data = {27'd0, irq_status};
             ADDRESS_IRQ_ENABLE:
-                read_data = {28'd0, irq_enable};
+                read_data = {27'd0, irq_enable};
             ADDRESS_COMMAND:
                 read_data = 32'd0;
             ADDRESS_DECODED_COUNT:
@@ -323,6 +332,8 @@
                 read_data = shadow_codeword_cycles;
             ADDRESS_CODEWORD_COUNT:
                 read_data = shadow_codeword_count;
+            ADDRESS_BACKLOG_COUNT:
+                read_data = shadow_backlog;
             default: begin
                 read_data  = 32'd0;
                 read_error = 1'b1;

Release 1.1 testbench: BACKLOG_COUNT, IRQ_STATUS bit 4, ID 0x4252_5802, the backlog run, and the backlog_fullrate run kept as a listed miss.
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -28,7 +28,7 @@
    writes itself (zero codewords behind delimiters it places).
 
 ``brx_tb_control_runs.svh``
-   The registers and resets runs.
+   The registers, resets, backlog and backlog_fullrate runs.
 
 Every stimulus changes at a clk falling edge, and every output is sampled
 there, so no check depends on the order of events at a clock edge. The AXI
@@ -73,9 +73,12 @@
 codeword's writeback.
 
 At the end of each case the counters, CODEWORD_COUNT and IRQ_STATUS are read
-and compared with the checker's own counts. ITERATION_CYCLES must reach 440
-once a codeword has run two iterations, and CODEWORD_CYCLES at least 440 per
-iteration reported.
+and compared with the checker's own counts. The checker counts a decoded
+codeword with the backlog bit in BACKLOG_COUNT and sets IRQ_STATUS[4] for it,
+so every run compares BACKLOG_COUNT, and the failing, backlog and
+backlog_fullrate runs fail unless a stop was reported. ITERATION_CYCLES must
+reach 440 once a codeword has run two iterations, and CODEWORD_CYCLES at least
+440 per iteration reported.
 
 The stream driver pauses llr_valid while a descriptor waits for
 mac_burst_ready, since the stream position counts valid words only. Line rate
@@ -112,7 +115,8 @@
                        cycles of mac_ready low (below)
 ready_drops            case basic, continuous, with random single-cycle mac_ready drops,
                        on half of the mac_last beats among others
-registers              reset values, refused and read-only writes, unmapped addresses,
+registers              reset values (ID 0x4252_5802), refused and read-only writes,
+                       BACKLOG_COUNT among them, unmapped addresses,
                        every field with reserved bits set, low address bits, wstrb,
                        channel order and back-pressure, a write and a read in one cycle,
                        a second read and a second write offered while the first one's
@@ -128,6 +132,15 @@
                        codeword decoded after every reset in traffic
 alignment              54 bursts of one codeword in bench streams, with one
                        delimiter or two (below)
+backlog                bench bursts of zero codewords at line rate that stop for the
+                       backlog (below); BACKLOG_COUNT and IRQ_STATUS[4] with irq,
+                       an IRQ_STATUS[4] clear and a COMMAND in the cycle of a stop, a
+                       core reset in mid-count, a stop during an AXI reset, and an
+                       access in the first cycle after each reset
+backlog_fullrate       the backlog run's burst of five at the full input rate, llr_valid
+                       high in every cycle; a listed miss that fails on the loader's
+                       overwrite assertion and is not in the list of ``design.json``
+                       (section 6)
 =====================  ===================================================================
 
 Noise bursts, used as cheap events, are zero words under a window of eight
@@ -159,11 +172,34 @@
 used, and with a copy 64 LLRs ahead of it and a syndrome limit of 0 the
 second candidate, the true one.
 
+The backlog run sends bursts of zero codewords at line rate behind the reset
+delimiter, with early termination off and limit 6. Six iterations take longer
+than a codeword's arrival, so the decoder falls behind. In a burst of five,
+codeword 2 alone stops for the backlog, after five iterations, and every
+further codeword adds one stop (three in the burst of seven). Each burst's
+stream ends five words after its last codeword. The alignment buffer writes
+one word for every six valid input words, and the loader reads the word
+holding a codeword's last LLR only once it has been written, so up to five
+further words are needed, depending on the buffer phase. A trial holds the
+stopped codeword's mac_last beat, releases it at a chosen cycle and keeps
+mac_ready low after it until the trial's registers have been read.
+
+A COMMAND and a counting beat in the same core cycle are placed from trials
+with a missing codeword. Its beat is released 1 to n + 4 cycles after the
+COMMAND write starts (n is the length of a COMMAND write), and MISSING_COUNT
+must go from 0 to 1 at one release offset and stay there. The beat at that
+offset is the first one that the clear leaves, which is counted in the cycle
+of the clear. A backlog beat released one cycle earlier must then be cleared,
+and one released at that offset kept, in BACKLOG_COUNT and DECODED_COUNT
+alike. The trials show the order only relative to the other counters.
+
 The clear in the cycle of an event is placed from two reference trials. irq
 rises one edge after IRQ_STATUS is set and falls one edge after a clear, which
 gives the edge of the event and the delay from a write's acceptance to its
 effect. The trials around the same-cycle offset must then leave the bit set up
-to that offset and clear it after.
+to that offset and clear it after. The registers run makes these trials for
+bit 3 with missing codewords, and the backlog run for bit 4 with backlog
+stops.
 
 4. Running
 ==========
@@ -172,9 +208,10 @@
 ``design.json`` one after another, with a log per run. ``tb/run.sh NAME
 [+seed=N]`` runs one, and ``BENCH_NO_BUILD=1`` reuses the last build. A run
 passes when its last line is ``BENCH PASS`` and no line holds ``BENCH FAIL``,
-a Verilator error or a failed assertion. The eleven runs take 5 to 8 s
+a Verilator error or a failed assertion. The twelve runs take about 14 s
 together on the RTL, depending on the load of the machine, after a build of
-about four minutes.
+about four minutes. The backlog_fullrate run is left out of the list, and
+``eco/bench_misses.sh`` runs it and expects its known failure.
 
 5. Four-state check
 ===================
@@ -260,6 +297,35 @@
 only while a case runs, so backlog stops in the registers and resets runs
 would be checked against the arrival of their codewords alone.
 
+BACKLOG_COUNT is not run up to its wrap at 2^32. The backlog run sends its
+bursts at line rate, because at the full input rate a burst of five such
+codewords fails. The interface sets no upper bound on the rate of llr_valid,
+so this is a weakness of the design, and the backlog_fullrate run keeps it in
+view as a listed miss. It sends the burst of five with llr_valid high in every
+cycle and fails the loader's overwrite assertion (``brx_loader.v``, line 380)
+at clk cycle 4,812 (3,411 ns), after 4,671 valid words. The loader is then
+reading codeword 2 while codeword 1 decodes. It waits for cycles in which the
+decoder leaves a posterior bank idle, and falls behind the input. Codeword 0
+has been sent and checked by then, and no check of the bench has failed. The
+log ends with the lines below.
+
+::
+
+    [3411000] %Error: brx_loader.v:380: Assertion failed in brx_tb.dut.u_loader: 'assert' failed.
+    %Error: rtl/brx_loader.v:380: Verilog $stop
+    Aborting...
+
+With the stop ignored (``+verilator+error+limit+1000000``) the assertion
+fires 27 times up to cycle 5,103. The input is then up to 27,168 LLRs ahead
+of the word being read, more than the 24,576 LLRs of the buffer, so the
+loader reads words that have been overwritten. Codeword 3 is discarded and no
+codeword stops for the backlog, and the bench fails on the drop and on the
+missing stop as well. The overwritten words of a zero stream are still zero,
+so the decoded data do not show the overwrite. The loader is the same in
+release 1.0. The run is not in the list of ``design.json``, which sign-off
+runs, and ``eco/bench_misses.txt`` lists it with the assertion's text. Bursts
+of three and four codewords at the full input rate pass but have no stop.
+
 The syndrome limit trials take candidate 1's weight of the cases
 second_candidate and near_limit from the reference model. A dropped codeword
 is taken to carry its burst's candidate bit, as the design sends it.
diff -ru a/tb/brx_tb.sv b/tb/brx_tb.sv
--- a/tb/brx_tb.sv
+++ b/tb/brx_tb.sv
@@ -28,8 +28,9 @@
 localparam logic [11:0] ADDR_ITERATION_CYCLES = 12'h044;
 localparam logic [11:0] ADDR_CODEWORD_CYCLES  = 12'h048;
 localparam logic [11:0] ADDR_CODEWORD_COUNT   = 12'h04C;
+localparam logic [11:0] ADDR_BACKLOG_COUNT    = 12'h050;
 
-localparam logic [31:0] RESET_ID              = 32'h4252_5801;
+localparam logic [31:0] RESET_ID              = 32'h4252_5802;
 localparam logic [31:0] RESET_CTRL            = 32'h0000_0062;
 localparam logic [31:0] RESET_DELIMITER_LO    = 32'hB2C5_0FA1;
 localparam logic [31:0] RESET_DELIMITER_HI    = 32'h5AE3_C1D6;
@@ -341,6 +342,8 @@
         "registers":        watchdog_cycles = 15000;
         "alignment":        watchdog_cycles = 100000;
         "resets":           watchdog_cycles = 170000;
+        "backlog":          watchdog_cycles = 500000;
+        "backlog_fullrate": watchdog_cycles = 60000;
         default:            watchdog_cycles = 1000;
     endcase
 
@@ -356,6 +359,8 @@
         "ready_drops":      run_ready_drops();
         "registers":        run_registers();
         "resets":           run_resets();
+        "backlog":          run_backlog();
+        "backlog_fullrate": run_backlog_fullrate();
         default: begin
             fail($sformatf("unknown run %s", test_name));
         end
diff -ru a/tb/brx_tb_control_runs.svh b/tb/brx_tb_control_runs.svh
--- a/tb/brx_tb_control_runs.svh
+++ b/tb/brx_tb_control_runs.svh
@@ -57,7 +57,7 @@
 task automatic check_core_reset_values(input string what);
     read_value(ADDR_STATUS, 32'd0, {what, ": STATUS"});
     read_value(ADDR_COMMAND, 32'd0, {what, ": COMMAND"});
-    for (logic [11:0] address = ADDR_DECODED_COUNT; address <= ADDR_CODEWORD_COUNT; address += 12'd4)
+    for (logic [11:0] address = ADDR_DECODED_COUNT; address <= ADDR_BACKLOG_COUNT; address += 12'd4)
         read_value(address, 32'd0, $sformatf("%s: counter %03h", what, address));
 endtask
 
@@ -124,12 +124,12 @@
     logic [1:0]  response;
     bit          completed;
     logic [11:0] unmapped  [7];
-    logic [11:0] read_only [10];
+    logic [11:0] read_only [11];
 
-    unmapped  = '{12'h028, 12'h02C, 12'h050, 12'h054, 12'h100, 12'h7FC, 12'hFFC};
+    unmapped  = '{12'h028, 12'h02C, 12'h054, 12'h058, 12'h100, 12'h7FC, 12'hFFC};
     read_only = '{ADDR_ID, ADDR_STATUS, ADDR_DECODED_COUNT, ADDR_FAILED_COUNT, ADDR_DROPPED_COUNT,
                   ADDR_MISSING_COUNT, ADDR_SECOND_COUNT, ADDR_ITERATION_CYCLES, ADDR_CODEWORD_CYCLES,
-                  ADDR_CODEWORD_COUNT};
+                  ADDR_CODEWORD_COUNT, ADDR_BACKLOG_COUNT};
 
     // Unmapped and read-only
     foreach (unmapped[i]) begin
@@ -173,10 +173,14 @@
     check_field(ADDR_CTRL, RESET_CTRL, RESET_CTRL, "CTRL reset value");
 
     // Interrupt enable
-    check_field(ADDR_IRQ_ENABLE, 32'h0000_000F, 32'h0000_000F, "IRQ_ENABLE all");
-    check_field(ADDR_IRQ_ENABLE, 32'hFFFF_FFF5, 32'h0000_0005, "IRQ_ENABLE pattern, reserved bits set");
+    check_field(ADDR_IRQ_ENABLE, 32'h0000_001F, 32'h0000_001F, "IRQ_ENABLE all");
+    check_field(ADDR_IRQ_ENABLE, 32'hFFFF_FFF5, 32'h0000_0015, "IRQ_ENABLE pattern, reserved bits set");
+    check_field(ADDR_IRQ_ENABLE, 32'h0000_0010, 32'h0000_0010, "IRQ_ENABLE backlog");
     check_field(ADDR_IRQ_ENABLE, 32'h0000_0000, 32'h0000_0000, "IRQ_ENABLE none");
 
+    // Interrupt status with no event
+    check_field(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0000_0000, "IRQ_STATUS ones with no event");
+
     // Low address bits and strobes
     read_value(12'h003, RESET_ID, "ID at offset 003");
     write_register(12'h00B, 32'h1234_5678);
@@ -202,7 +206,7 @@
     // Write and read in one cycle
     same_cycle_access(ADDR_DELIMITER_LO, 32'hA5A5_F00F, 32'h8765_4321, 32'hA5A5_F00F, 32'hFFFF_FFFF, OKAY,
                       "DELIMITER_LO write and read");
-    same_cycle_access(ADDR_IRQ_ENABLE, 32'h0000_0009, 32'h0000_0000, 32'h0000_0009, 32'h0000_000F, OKAY,
+    same_cycle_access(ADDR_IRQ_ENABLE, 32'h0000_0019, 32'h0000_0000, 32'h0000_0019, 32'h0000_001F, OKAY,
                       "IRQ_ENABLE write and read");
     same_cycle_access(ADDR_CTRL, 32'h0000_0001, RESET_CTRL, RESET_CTRL, 32'h0000_0073, SLVERR,
                       "CTRL refused write and read");
@@ -344,7 +348,7 @@
     if (irq)
         fail("irq high with IRQ_ENABLE 0");
 
-    write_register(ADDR_IRQ_ENABLE, 32'h0000_0007);
+    write_register(ADDR_IRQ_ENABLE, 32'h0000_0017);
     repeat (4)
         axi_tick();
     if (irq)
@@ -354,7 +358,7 @@
         axi_tick();
     if (!irq)
         fail("irq low with IRQ_STATUS[3] and IRQ_ENABLE[3] set");
-    write_register(ADDR_IRQ_STATUS, 32'h0000_0007);
+    write_register(ADDR_IRQ_STATUS, 32'h0000_0017);
     read_value(ADDR_IRQ_STATUS, 32'h0000_0008, "IRQ_STATUS after clearing other bits");
     write_register(ADDR_IRQ_STATUS, 32'h0000_0008);
     read_value(ADDR_IRQ_STATUS, 32'h0000_0000, "IRQ_STATUS after clearing bit 3");
@@ -362,7 +366,7 @@
         axi_tick();
     if (irq)
         fail("irq high after IRQ_STATUS was cleared");
-    irq_model = 4'd0;
+    irq_model = 5'd0;
 
     // The full window keeps the aligner busy for 384 words.
     write_register(ADDR_WINDOW, RESET_WINDOW);
@@ -394,45 +398,57 @@
 
     clear_counters("clear command");
     check_core_reset_values("after the clear command");
-    write_register(ADDR_IRQ_STATUS, 32'h0000_000F);
+    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
 endtask
 
 // ----------------------------------------------------------------------------
 // IRQ_STATUS clear against an event in the same cycle
 // ----------------------------------------------------------------------------
 
-// The missing codeword is held until ready rises at a fixed axi_clk phase,
-// ten AXI ticks after it is first offered. The clear starts offset ticks
-// from that point and may come first. Edges are counted in axi_clk cycles
-// from the release. irq rises one edge after IRQ_STATUS is set and falls one
-// edge after it is cleared.
-task automatic w1c_trial(input int offset, output int rise, output int accept, output int fall,
-                         output bit final_bit);
+// The event's mac_last beat is held until ready rises at a fixed axi_clk
+// phase, ten AXI ticks after it is first offered. Bit 3 comes from a missing
+// codeword and bit 4 from the stop of a backlog burst. The clear starts
+// offset ticks from that point and may come first. Edges are counted in
+// axi_clk cycles from the release. irq rises one edge after IRQ_STATUS is set
+// and falls one edge after it is cleared.
+task automatic hold_event_beat(input bit backlog);
+    int ticks;
+
+    ready_release_cycle = -1;
+    backlog_held        = 1'b0;
+    if (backlog) begin
+        ready_mode = READY_BACKLOG;
+        backlog_burst(BACKLOG_CODEWORDS);
+    end else begin
+        ready_mode = READY_HOLD;
+        noise_burst(1);
+    end
+    ticks = 0;
+    do begin
+        axi_tick();
+        ticks++;
+    end while (!(mac_valid && (!backlog || (mac_last && mac_status[4]))) && ticks < 10000);
+endtask
+
+task automatic w1c_trial(input int event_bit, input int offset, output int rise, output int accept,
+                         output int fall, output bit final_bit);
     logic [31:0] value;
     logic [1:0]  response;
     bit          completed;
     int          base;
-    int          ticks;
 
-    write_register(ADDR_IRQ_STATUS, 32'h0000_000F);
+    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
     read_value(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS before a clear trial");
     repeat (4)
         axi_tick();
-    ready_mode          = READY_HOLD;
-    ready_release_cycle = -1;
-    noise_burst(1);
-    ticks = 0;
-    do begin
-        axi_tick();
-        ticks++;
-    end while (!mac_valid && ticks < 4000);
+    hold_event_beat(event_bit == 4);
 
     base = 0;
     fork
         begin
             repeat (10 + offset)
                 axi_tick();
-            axi_write_raw(ADDR_IRQ_STATUS, 32'h0000_0008, 4'hF, 0, 0, 0, response, completed);
+            axi_write_raw(ADDR_IRQ_STATUS, 32'd1 << event_bit, 4'hF, 0, 0, 0, response, completed);
         end
         begin
             repeat (10)
@@ -449,15 +465,15 @@
     repeat (12)
         axi_tick();
     read_register(ADDR_IRQ_STATUS, value);
-    final_bit  = value[3];
+    final_bit  = value[event_bit];
     rise       = irq_rise_edge < 0 ? -1 : irq_rise_edge - base;
     fall       = irq_fall_edge < 0 ? -1 : irq_fall_edge - base;
     accept     = write_accept_edge - base;
     ready_mode = READY_HIGH;
-    wait_codewords(100, "missing codeword of a clear trial");
+    wait_codewords(event_bit == 4 ? 30000 : 100, "codewords of a clear trial");
 endtask
 
-task automatic check_clear_against_event();
+task automatic check_clear_against_event(input int event_bit);
     int rise;
     int accept;
     int fall;
@@ -469,19 +485,19 @@
     int effect;
     bit same_cycle_seen;
 
-    write_register(ADDR_IRQ_ENABLE, 32'h0000_0008);
-    w1c_trial(24, rise, accept, fall, final_bit);
+    write_register(ADDR_IRQ_ENABLE, 32'd1 << event_bit);
+    w1c_trial(event_bit, 24, rise, accept, fall, final_bit);
     if (rise < 0 || fall < 0 || final_bit || rise >= accept) begin
-        fail($sformatf("late clear trial: irq rose at %0d, write accepted at %0d, irq fell at %0d, bit %0d",
-                       rise, accept, fall, final_bit));
+        fail($sformatf("late clear trial of bit %0d: irq rose at %0d, write accepted at %0d, irq fell at %0d, bit %0d",
+                       event_bit, rise, accept, fall, final_bit));
         return;
     end
     event_edge = rise - 1;
     latency    = fall - 1 - accept;
     lead       = accept - 24;
     target     = event_edge - latency - lead;
-    $display("IRQ_STATUS set %0d axi_clk edges after the event beat, a clear acts %0d edges after acceptance",
-             event_edge, latency);
+    $display("IRQ_STATUS[%0d] set %0d axi_clk edges after the event beat, a clear acts %0d edges after acceptance",
+             event_bit, event_edge, latency);
     if (target < -9) begin
         note("a clear cannot be placed in the cycle of the event");
         return;
@@ -489,22 +505,22 @@
 
     same_cycle_seen = 1'b0;
     for (int offset = target - 1; offset <= target + 1; offset++) begin
-        w1c_trial(offset, rise, accept, fall, final_bit);
+        w1c_trial(event_bit, offset, rise, accept, fall, final_bit);
         effect = accept + latency;
         if (effect == event_edge)
             same_cycle_seen = 1'b1;
         if (final_bit != (effect <= event_edge))
-            fail($sformatf("clear acting at edge %0d against the event at edge %0d left IRQ_STATUS[3] at %0d",
-                           effect, event_edge, final_bit));
+            fail($sformatf("clear acting at edge %0d against the event at edge %0d left IRQ_STATUS[%0d] at %0d",
+                           effect, event_edge, event_bit, final_bit));
         if (effect <= event_edge && rise != event_edge + 1)
             fail($sformatf("clear acting at edge %0d: irq rose at edge %0d, expected %0d", effect, rise,
                            event_edge + 1));
     end
     if (!same_cycle_seen)
-        fail("no clear trial acted in the cycle of the event");
+        fail($sformatf("no clear trial of bit %0d acted in the cycle of the event", event_bit));
     write_register(ADDR_IRQ_ENABLE, 32'd0);
-    write_register(ADDR_IRQ_STATUS, 32'h0000_000F);
-    irq_model = 4'd0;
+    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
+    irq_model = 5'd0;
 endtask
 
 // ----------------------------------------------------------------------------
@@ -558,7 +574,7 @@
     check_access_types();
     check_one_at_a_time();
     check_events();
-    check_clear_against_event();
+    check_clear_against_event(3);
     check_command_in_core_reset();
     missing_codewords(2, "missing codewords at the end");
     check_counters("registers");
@@ -654,7 +670,7 @@
     axi_reset(16);
     fork
         axi_read_raw(ADDR_CTRL, 0, value, ctrl_response, ctrl_done);
-        axi_write_raw(ADDR_IRQ_ENABLE, 32'h0000_000F, 4'hF, 0, 0, 0, enable_response, enable_done);
+        axi_write_raw(ADDR_IRQ_ENABLE, 32'h0000_001F, 4'hF, 0, 0, 0, enable_response, enable_done);
     join
     if (ctrl_response !== OKAY || value !== RESET_CTRL)
         fail($sformatf("CTRL in the first cycle after an AXI reset: %08h, answer %0d", value, ctrl_response));
@@ -664,14 +680,14 @@
     read_value(ADDR_DELIMITER_HI, RESET_DELIMITER_HI, "DELIMITER_HI after an AXI reset");
     read_value(ADDR_WINDOW, RESET_WINDOW, "WINDOW after an AXI reset");
     read_value(ADDR_THRESHOLD, RESET_THRESHOLD, "THRESHOLD after an AXI reset");
-    read_value(ADDR_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE after an AXI reset");
+    read_value(ADDR_IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE after an AXI reset");
 
     wait_codewords(30000, "burst in progress at an AXI reset");
     stop_stream();
     repeat (20)
         axi_tick();
-    read_expect(ADDR_IRQ_STATUS, {28'd0, irq_model}, 32'h0000_000F, OKAY, "IRQ_STATUS after the burst");
-    if (irq != (irq_model != 4'd0))
+    read_expect(ADDR_IRQ_STATUS, {27'd0, irq_model}, 32'h0000_001F, OKAY, "IRQ_STATUS after the burst");
+    if (irq != (irq_model != 5'd0))
         fail($sformatf("irq %0d with IRQ_STATUS %h and every source enabled", irq, irq_model));
     check_counters("AXI reset in traffic");
 
@@ -691,8 +707,8 @@
     write_register(ADDR_CTRL, ENABLED_CTRL);
     wait_codewords(4000, "descriptor after the receiver was enabled again");
     write_register(ADDR_IRQ_ENABLE, 32'd0);
-    write_register(ADDR_IRQ_STATUS, 32'h0000_000F);
-    irq_model = 4'd0;
+    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
+    irq_model = 5'd0;
 endtask
 
 // ----------------------------------------------------------------------------
@@ -801,7 +817,7 @@
     string       what;
 
     what = $sformatf("core reset %0d cycles after an event", offset);
-    write_register(ADDR_IRQ_STATUS, 32'h0000_000F);
+    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
     read_value(ADDR_IRQ_STATUS, 32'd0, {what, ": IRQ_STATUS before"});
     beats = status_beats;
     noise_burst(1);
@@ -811,7 +827,7 @@
     core_reset(16);
     settle_core(what);
     read_register(ADDR_IRQ_STATUS, value);
-    if (value[2:0] != 3'd0)
+    if (value[2:0] != 3'd0 || value[4])
         fail($sformatf("%s: IRQ_STATUS %08h", what, value));
     if (offset > crossing && !value[3])
         fail($sformatf("%s: IRQ_STATUS %08h lost an event that had crossed", what, value));
@@ -825,7 +841,7 @@
     string what;
 
     what = $sformatf("AXI reset %0d cycles after an event", offset);
-    write_register(ADDR_IRQ_STATUS, 32'h0000_000F);
+    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
     read_value(ADDR_IRQ_STATUS, 32'd0, {what, ": IRQ_STATUS before"});
     beats = status_beats;
     noise_burst(1);
@@ -853,7 +869,7 @@
 
     configure_noise();
     write_register(ADDR_IRQ_ENABLE, 32'h0000_0008);
-    write_register(ADDR_IRQ_STATUS, 32'h0000_000F);
+    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
     repeat (4)
         axi_tick();
     beats = status_beats;
@@ -872,7 +888,7 @@
 
     // A core reset with no event in flight must not raise one.
     missing_codewords(1, "event before a quiet core reset");
-    write_register(ADDR_IRQ_STATUS, 32'h0000_000F);
+    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
     read_value(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS before a quiet core reset");
     clk_tick();
     core_reset(16);
@@ -887,8 +903,8 @@
     for (int offset = 0; offset <= crossing + 2; offset++)
         event_axi_reset_trial(offset);
     write_register(ADDR_IRQ_ENABLE, 32'd0);
-    write_register(ADDR_IRQ_STATUS, 32'h0000_000F);
-    irq_model = 4'd0;
+    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
+    irq_model = 5'd0;
 endtask
 
 // ----------------------------------------------------------------------------
@@ -951,3 +967,320 @@
     both_resets_in_traffic();
     check_counters("resets");
 endtask
+
+// ----------------------------------------------------------------------------
+// Backlog run
+// ----------------------------------------------------------------------------
+
+// Zero codewords behind the reset delimiter at line rate, with early
+// termination off and limit 6. Six iterations take longer than a codeword's
+// arrival, so the decoder falls behind, and in a burst of five codeword 2
+// alone stops for the backlog (each further codeword adds a stop). The
+// delimiter ends in word 3, inside the noise window. Bursts are sent at line
+// rate, because at the full input rate a burst of five fails the loader's
+// overwrite assertion.
+localparam logic [31:0] BACKLOG_CTRL      = 32'h0000_0061;
+localparam int          BACKLOG_CODEWORDS = 5;
+localparam int          BACKLOG_TAIL      = 5;
+
+task automatic configure_backlog();
+    configure_noise();
+    write_register(ADDR_CTRL, BACKLOG_CTRL);
+endtask
+
+// The stream runs on for BACKLOG_TAIL words after the last codeword. The
+// buffer word holding its last LLR is written with the sixth valid word of
+// its group, and the loader waits for that write, so a shorter tail leaves
+// the last codeword unloaded at some buffer phases.
+task automatic backlog_burst(input int count);
+    int words;
+
+    words = 4 + count * LINE_RATE_WORDS + BACKLOG_TAIL;
+    clear_stream(words);
+    place_delimiter({RESET_DELIMITER_HI, RESET_DELIMITER_LO}, 63);
+    bench_bursts(words, 1);
+    case_burst_word[0]  = 0;
+    case_burst_count[0] = count;
+    case_beats          = count;
+    expect_zero_burst(count, BACKLOG_CTRL, 1'b0);
+    start_stream(0, LINE_RATE_WORDS, LINE_RATE_CYCLES, 0);
+endtask
+
+task automatic backlog_case(input int count, input string what);
+    int stops;
+
+    stops = backlog_beats;
+    backlog_burst(count);
+    wait_case(count * 6000 + 20000, what);
+    wait_quiet(300);
+    if (backlog_beats == stops)
+        fail({what, ": no codeword reported a backlog stop"});
+    check_counters(what);
+    read_expect(ADDR_IRQ_STATUS, {27'd0, irq_model}, 32'h0000_001F, OKAY, {what, ": IRQ_STATUS"});
+endtask
+
+// Stops set IRQ_STATUS[4], which alone drives irq when only its enable is set.
+task automatic check_backlog_interrupt();
+    write_register(ADDR_IRQ_ENABLE, 32'h0000_0010);
+    backlog_case(7, "backlog burst of seven");
+    repeat (4)
+        axi_tick();
+    if (!irq)
+        fail("irq low with IRQ_STATUS[4] and IRQ_ENABLE[4] set");
+
+    write_register(ADDR_IRQ_STATUS, 32'h0000_000F);
+    read_value(ADDR_IRQ_STATUS, 32'h0000_0010, "IRQ_STATUS after clearing the other bits");
+    write_register(ADDR_IRQ_ENABLE, 32'h0000_000F);
+    repeat (4)
+        axi_tick();
+    if (irq)
+        fail("irq high with IRQ_STATUS[4] set and only the other sources enabled");
+    write_register(ADDR_IRQ_ENABLE, 32'h0000_0010);
+    repeat (4)
+        axi_tick();
+    if (!irq)
+        fail("irq low with IRQ_STATUS[4] and IRQ_ENABLE[4] set after other bits were cleared");
+    write_register(ADDR_IRQ_STATUS, 32'h0000_0010);
+    read_value(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after clearing bit 4");
+    repeat (4)
+        axi_tick();
+    if (irq)
+        fail("irq high after IRQ_STATUS[4] was cleared");
+    write_register(ADDR_IRQ_ENABLE, 32'd0);
+    irq_model = 5'd0;
+endtask
+
+// The held beat is released offset clk cycles after the AXI tick at which
+// the COMMAND write starts. Codewords that leave after it are counted after
+// the clear and taken off the counts, which must then agree on the held beat.
+task automatic command_count_trial(input bit backlog, input int offset, output bit counted);
+    logic [31:0] value;
+    logic [31:0] decoded;
+    logic [1:0]  response;
+    bit          completed;
+    int          stops_before;
+    int          decoded_before;
+    string       what;
+
+    what = $sformatf("COMMAND with the %s beat released %0d cycles after its start",
+                     backlog ? "backlog" : "missing", offset);
+    hold_event_beat(backlog);
+    repeat (4)
+        axi_tick();
+    stops_before        = backlog_beats;
+    decoded_before      = model_decoded;
+    ready_release_cycle = clk_cycle + offset;
+    axi_write_raw(ADDR_COMMAND, 32'd1, 4'hF, 0, 0, 0, response, completed);
+    if (response !== OKAY)
+        fail($sformatf("%s: answered %0d", what, response));
+    while (clk_cycle <= ready_release_cycle)
+        clk_tick();
+    ready_mode = READY_HIGH;
+    wait_codewords(backlog ? 30000 : 100, what);
+
+    if (backlog) begin
+        read_register(ADDR_BACKLOG_COUNT, value);
+        read_register(ADDR_DECODED_COUNT, decoded);
+        value   -= backlog_beats - stops_before - 1;
+        decoded -= model_decoded - decoded_before - 1;
+        if (value > 1 || decoded != value)
+            fail($sformatf("%s: held beat counted %0d times in BACKLOG_COUNT, %0d in DECODED_COUNT", what,
+                           value, decoded));
+    end else begin
+        read_register(ADDR_MISSING_COUNT, value);
+        if (value > 1)
+            fail($sformatf("%s: MISSING_COUNT %0d", what, value));
+    end
+    counted = value[0];
+    clear_counters(what);
+endtask
+
+// Missing codewords find the release offset whose beat is counted in the
+// cycle of the clear, the first one that the clear leaves. A backlog beat
+// must be cleared one cycle earlier and kept at that offset.
+task automatic check_command_against_count();
+    int start;
+    int length;
+    int first;
+    bit counted;
+
+    start = clk_cycle;
+    write_expect(ADDR_COMMAND, 32'd1, OKAY, "COMMAND timing");
+    clear_model_counters();
+    length = clk_cycle - start;
+
+    first = -1;
+    for (int offset = 1; offset <= length + 4; offset++) begin
+        command_count_trial(1'b0, offset, counted);
+        if (first < 0 && counted)
+            first = offset;
+        else if (first >= 0 && !counted)
+            fail($sformatf("missing beat cleared at release offset %0d, kept at %0d", offset, first));
+    end
+    if (first < 0 || first == 1) begin
+        fail($sformatf("no release offset from 1 to %0d placed a missing beat in the cycle of the clear",
+                       length + 4));
+        return;
+    end
+    $display("COMMAND of %0d cycles: the first beat kept by the clear is released %0d cycles after its start",
+             length, first);
+
+    for (int offset = first - 1; offset <= first; offset++) begin
+        command_count_trial(1'b1, offset, counted);
+        if (counted != (offset >= first))
+            fail($sformatf("backlog beat released %0d cycles after a COMMAND starts: BACKLOG_COUNT %0d, expected %0d",
+                           offset, counted, offset >= first));
+    end
+endtask
+
+// BACKLOG_COUNT reads 0 while the core is in reset and counts again after
+// it. The first accesses after the reset read it and clear IRQ_STATUS[4].
+task automatic backlog_core_reset();
+    logic [31:0] value;
+    logic [1:0]  read_response;
+    logic [1:0]  write_response;
+    bit          read_done;
+    bit          write_done;
+    int          polls;
+    int          start;
+    int          stops;
+
+    write_register(ADDR_IRQ_ENABLE, 32'h0000_0010);
+    stops = backlog_beats;
+    backlog_burst(BACKLOG_CODEWORDS);
+    start = clk_cycle;
+    while (backlog_beats == stops && clk_cycle - start < 30000)
+        clk_tick();
+    read_value(ADDR_BACKLOG_COUNT, model_backlog, "BACKLOG_COUNT before a core reset");
+    note($sformatf("core reset at stream word %0d, BACKLOG_COUNT %0d", stream_position, model_backlog));
+
+    // Random words from the reset on move the buffer phase of later bursts
+    llr_mode = LLR_RANDOM;
+    fork
+        core_reset(160);
+        begin
+            wait (core_guard);
+            polls = 0;
+            do begin
+                read_register(ADDR_STATUS, value);
+                polls++;
+            end while (!value[0] && polls < 20);
+            read_value(ADDR_BACKLOG_COUNT, 32'd0, "BACKLOG_COUNT in core reset");
+            read_expect(ADDR_IRQ_STATUS, 32'h0000_0010, 32'h0000_0010, OKAY, "IRQ_STATUS[4] in core reset");
+            if (!irq)
+                fail("irq low in core reset with IRQ_STATUS[4] and IRQ_ENABLE[4] set");
+            if (!core_guard)
+                fail("core reset ended before the BACKLOG_COUNT check");
+        end
+    join
+
+    // First cycle after the reset
+    fork
+        axi_read_raw(ADDR_BACKLOG_COUNT, 0, value, read_response, read_done);
+        axi_write_raw(ADDR_IRQ_STATUS, 32'h0000_0010, 4'hF, 0, 0, 0, write_response, write_done);
+    join
+    if (read_response !== OKAY || value !== 32'd0)
+        fail($sformatf("BACKLOG_COUNT in the first cycle after a core reset: %08h, answer %0d", value,
+                       read_response));
+    if (write_response !== OKAY)
+        fail($sformatf("IRQ_STATUS write in the first cycle after a core reset answered %0d", write_response));
+    irq_model[4] = 1'b0;
+    read_expect(ADDR_IRQ_STATUS, {27'd0, irq_model}, 32'h0000_001F, OKAY, "IRQ_STATUS after a core reset");
+    settle_core("backlog core reset");
+
+    backlog_case(BACKLOG_CODEWORDS, "backlog burst after a core reset");
+    write_register(ADDR_IRQ_ENABLE, 32'd0);
+    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
+    irq_model = 5'd0;
+endtask
+
+// A stop released in the middle of an AXI reset is counted by the core, but
+// must not set IRQ_STATUS[4]. The first accesses after the reset read the
+// count and write IRQ_ENABLE[4].
+task automatic backlog_axi_reset();
+    logic [31:0] value;
+    logic [1:0]  read_response;
+    logic [1:0]  write_response;
+    bit          read_done;
+    bit          write_done;
+    int          stops;
+
+    write_register(ADDR_IRQ_ENABLE, 32'h0000_0010);
+    stops = model_backlog;
+    hold_event_beat(1'b1);
+    fork
+        axi_reset(16);
+        begin
+            repeat (12)
+                clk_tick();
+            ready_release_cycle = clk_cycle + 1;
+        end
+    join
+
+    // First cycle after the reset
+    fork
+        axi_read_raw(ADDR_BACKLOG_COUNT, 0, value, read_response, read_done);
+        axi_write_raw(ADDR_IRQ_ENABLE, 32'h0000_0010, 4'hF, 0, 0, 0, write_response, write_done);
+    join
+    if (read_response !== OKAY || value !== model_backlog)
+        fail($sformatf("BACKLOG_COUNT in the first cycle after an AXI reset: %08h, answer %0d, expected %0d",
+                       value, read_response, model_backlog));
+    if (write_response !== OKAY)
+        fail($sformatf("IRQ_ENABLE write in the first cycle after an AXI reset answered %0d", write_response));
+    read_value(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after a backlog stop in an AXI reset");
+    read_value(ADDR_IRQ_ENABLE, 32'h0000_0010, "IRQ_ENABLE after an AXI reset");
+    if (irq)
+        fail("irq high after a backlog stop in an AXI reset");
+    if (model_backlog != stops + 1)
+        fail("no backlog stop was released in the AXI reset");
+
+    ready_mode = READY_HIGH;
+    wait_codewords(30000, "backlog burst across an AXI reset");
+    repeat (20)
+        axi_tick();
+    read_expect(ADDR_IRQ_STATUS, {27'd0, irq_model}, 32'h0000_001F, OKAY, "IRQ_STATUS after the burst");
+    check_counters("backlog stop in an AXI reset");
+    write_register(ADDR_IRQ_ENABLE, 32'd0);
+    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
+    irq_model = 5'd0;
+endtask
+
+task automatic run_backlog();
+    start_up(1'b0);
+    configure_backlog();
+    check_backlog_interrupt();
+    check_clear_against_event(4);
+    check_command_against_count();
+    backlog_core_reset();
+    backlog_axi_reset();
+endtask
+
+// ----------------------------------------------------------------------------
+// Backlog burst at the full input rate
+// ----------------------------------------------------------------------------
+
+// The burst of five of the backlog run with llr_valid high in every cycle.
+// The loader's overwrite assertion fires in it, so the run is a listed miss
+// and stays out of the sign-off list.
+task automatic run_backlog_fullrate();
+    string what;
+    int    stops;
+
+    what = "backlog burst of five at the full input rate";
+    start_up(1'b0);
+    configure_backlog();
+
+    // backlog_burst starts the stream at line rate. The rate is raised in the
+    // same time step, before the driver sends the first word.
+    stops = backlog_beats;
+    backlog_burst(BACKLOG_CODEWORDS);
+    duty_numerator   = 1;
+    duty_denominator = 1;
+
+    wait_case(BACKLOG_CODEWORDS * 6000 + 20000, what);
+    wait_quiet(300);
+    if (backlog_beats == stops)
+        fail({what, ": no codeword reported a backlog stop"});
+    check_counters(what);
+    read_expect(ADDR_IRQ_STATUS, {27'd0, irq_model}, 32'h0000_001F, OKAY, {what, ": IRQ_STATUS"});
+endtask
diff -ru a/tb/brx_tb_data_runs.svh b/tb/brx_tb_data_runs.svh
--- a/tb/brx_tb_data_runs.svh
+++ b/tb/brx_tb_data_runs.svh
@@ -106,6 +106,7 @@
     read_value(ADDR_MISSING_COUNT, model_missing, {what, ": MISSING_COUNT"});
     read_value(ADDR_SECOND_COUNT, model_second, {what, ": SECOND_COUNT"});
     read_value(ADDR_CODEWORD_COUNT, model_decoded, {what, ": CODEWORD_COUNT"});
+    read_value(ADDR_BACKLOG_COUNT, model_backlog, {what, ": BACKLOG_COUNT"});
 
     // Every iteration reads 220 blocks in two cycles each.
     read_register(ADDR_ITERATION_CYCLES, iteration_cycles);
@@ -121,7 +122,7 @@
 endtask
 
 task automatic check_interrupts(input string what);
-    read_expect(ADDR_IRQ_STATUS, {28'd0, irq_model}, 32'h0000_000F, OKAY, {what, ": IRQ_STATUS"});
+    read_expect(ADDR_IRQ_STATUS, {27'd0, irq_model}, 32'h0000_001F, OKAY, {what, ": IRQ_STATUS"});
     if (irq)
         fail({what, ": irq high with IRQ_ENABLE at its reset value"});
 endtask
diff -ru a/tb/brx_tb_traffic.svh b/tb/brx_tb_traffic.svh
--- a/tb/brx_tb_traffic.svh
+++ b/tb/brx_tb_traffic.svh
@@ -11,6 +11,7 @@
 localparam int READY_DROPS   = 1;
 localparam int READY_STRETCH = 2;
 localparam int READY_HOLD    = 3;
+localparam int READY_BACKLOG = 4;
 
 // ----------------------------------------------------------------------------
 // LLR input and burst descriptors
@@ -158,7 +159,8 @@
 int model_second        = 0;
 int model_iterations    = 0;
 int model_multiple      = 0;
-logic [3:0] irq_model   = 4'd0;
+int model_backlog       = 0;
+logic [4:0] irq_model   = 5'd0;
 
 int status_beats            = 0;
 int backlog_beats           = 0;
@@ -272,6 +274,7 @@
     model_second     = 0;
     model_iterations = 0;
     model_multiple   = 0;
+    model_backlog    = 0;
 endfunction
 
 // ----------------------------------------------------------------------------
@@ -281,6 +284,7 @@
 bit           monitor_enable       = 1'b0;
 int           ready_mode           = READY_HIGH;
 int           ready_release_cycle  = -1;
+bit           backlog_held         = 1'b0;
 int           stretch_cycles       = 0;
 int           stretch_end          = 0;
 bit           stretch_started      = 1'b0;
@@ -315,6 +319,11 @@
         end
         READY_HOLD:
             return clk_cycle == ready_release_cycle;
+        READY_BACKLOG: begin
+            if (mac_valid && mac_last && mac_status[4])
+                backlog_held = 1'b1;
+            return !backlog_held || clk_cycle == ready_release_cycle;
+        end
         default:
             return 1'b1;
     endcase
@@ -492,6 +501,10 @@
     end
     if (second)
         model_second++;
+    if (backlog) begin
+        model_backlog++;
+        irq_model[4] = 1'b1;
+    end
 endfunction
 
 function automatic void take_beat();
@@ -573,7 +586,7 @@
 endfunction
 
 function automatic void axi_reset_released();
-    irq_model = 4'd0;
+    irq_model = 5'd0;
 endfunction
 
 // ----------------------------------------------------------------------------

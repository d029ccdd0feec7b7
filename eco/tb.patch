diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -28,7 +28,7 @@
    writes itself (zero codewords behind delimiters it places).
 
 ``brx_tb_control_runs.svh``
-   The registers, resets, backlog and backlog_fullrate runs.
+   The registers, resets, backlog, backlog_fullrate and overrun runs.
 
 Every stimulus changes at a clk falling edge, and every output is sampled
 there, so no check depends on the order of events at a clock edge. The AXI
@@ -80,6 +80,13 @@
 reach 440 once a codeword has run two iterations, and CODEWORD_CYCLES at least
 440 per iteration reported.
 
+The interrupt model holds the six bits of IRQ_STATUS. No overrun event is
+taken at or below the line rate, so the counter check that ends every run
+also reads IRQ_STATUS[5] and requires 0. The runs clear IRQ_STATUS with 0x1F
+and never write bit 5, so a flag set anywhere in a run stays set until that
+read. Only the overrun run expects the flag, and it leaves this check out
+while the flag is set.
+
 The stream driver pauses llr_valid while a descriptor waits for
 mac_burst_ready, since the stream position counts valid words only. Line rate
 is 1,080 valid words in every 1,958 cycles, spread evenly. Continuous traffic
@@ -115,12 +122,14 @@
                        cycles of mac_ready low (below)
 ready_drops            case basic, continuous, with random single-cycle mac_ready drops,
                        on half of the mac_last beats among others
-registers              reset values (ID 0x4252_5802), refused and read-only writes,
+registers              reset values (ID 0x4252_5803), refused and read-only writes,
                        BACKLOG_COUNT among them, unmapped addresses,
                        every field with reserved bits set, low address bits, wstrb,
                        channel order and back-pressure, a write and a read in one cycle,
                        a second read and a second write offered while the first one's
-                       response is held back, interrupt enables, STATUS during a window,
+                       response is held back, interrupt enables with IRQ_ENABLE[5]
+                       alone and left out, IRQ_STATUS[5] written with no event,
+                       STATUS during a window,
                        a descriptor with count 0, COMMAND, an IRQ_STATUS clear in the
                        cycle of an event, COMMAND during a core reset
 resets                 both resets at 16 cycles from the start state; a core reset while
@@ -136,11 +145,18 @@
                        backlog (below); BACKLOG_COUNT and IRQ_STATUS[4] with irq,
                        an IRQ_STATUS[4] clear and a COMMAND in the cycle of a stop, a
                        core reset in mid-count, a stop during an AXI reset, and an
-                       access in the first cycle after each reset
+                       access in the first cycle after each reset; then the overrun
+                       run's checks
 backlog_fullrate       the backlog run's burst of five at the full input rate, llr_valid
-                       high in every cycle; a listed miss that fails on the loader's
-                       overwrite assertion and is not in the list of ``design.json``
-                       (section 6)
+                       high in every cycle, checked as at line rate; a listed miss that
+                       fails on the discard that follows the overrun and is not in the
+                       list of ``design.json`` (section 6)
+overrun                (run by the backlog run, and alone with ``+test=overrun``)
+                       two such bursts, which must set IRQ_STATUS[5], with IRQ_ENABLE 0
+                       and then only IRQ_ENABLE[5] set; a core reset that keeps the
+                       flag, irq against IRQ_ENABLE[5], clears of the other bits and of
+                       bit 5, an AXI reset that clears it, and a burst of five at line
+                       rate checked in full (below)
 =====================  ===================================================================
 
 Noise bursts, used as cheap events, are zero words under a window of eight
@@ -201,6 +217,43 @@
 bit 3 with missing codewords, and the backlog run for bit 4 with backlog
 stops.
 
+The overrun run sends the backlog run's burst of five with llr_valid high in
+every cycle. The loader then falls behind the input, and IRQ_STATUS[5] must
+be set by the end of each burst. It must not be set before stream word
+1,540, because the first codeword starts at word 4 and a word of it can be
+overwritten only once the input has gone round the ring of 256 buffer words
+of six input words. In the first burst every enable is 0, IRQ_STATUS is
+polled throughout and irq must stay low. A core reset must then keep the
+flag. With the other bits cleared, irq must be low with IRQ_ENABLE 0x1F, high
+with 0x20, low with 0 and high with 0x3F. A write of 0x1F must leave bit 5
+set, and a write of 0x20 must clear it and take irq low. In the second burst
+only IRQ_ENABLE[5] is set, and irq must rise in the burst and stay high. An
+AXI reset must then clear IRQ_STATUS and IRQ_ENABLE. A burst of five at line
+rate closes the run with the checks of the backlog run, a backlog stop
+included, and the flag must stay 0 in it. In the first burst the flag is
+first read at clk cycle 4,909 (stream word 4,735), and in the second irq
+rises at cycle 18,491 (stream word 4,633). Each time codeword 0 has been
+sent, and three decoded codewords and one discard follow.
+
+Every codeword of the full-rate bursts must still end in exactly one
+mac_last beat, in the order of the descriptors. A codeword loaded from an
+overwritten word has undefined data and status, and the ports do not show
+which codewords were. Once the flag has been seen, a codeword of 114 beats is
+therefore checked for its length alone. Its data, iteration count, converged,
+backlog, second-candidate and index fields and the backlog stop check are
+left out. A codeword of one beat must be a discard with its full status,
+because a discarded codeword is never loaded and stays defined. Codewords
+sent before the flag is seen are checked in full, with discards allowed. The
+IRQ_STATUS poll repeats every 16 cycles or so, and a codeword loaded from an
+overwritten word leaves at least one iteration (440 cycles) after the event,
+so the flag is always seen before such a codeword's status beat.
+
+At the end of each full-rate burst DECODED_COUNT, CODEWORD_COUNT,
+DROPPED_COUNT and MISSING_COUNT are compared with the beats received, and
+IRQ_STATUS in bits 0, 2, 3 and 5. FAILED_COUNT, SECOND_COUNT, BACKLOG_COUNT,
+ITERATION_CYCLES, CODEWORD_CYCLES and bits 1 and 4 of IRQ_STATUS are not
+compared, because they follow the undefined status or the iteration count.
+
 4. Running
 ==========
 
@@ -208,10 +261,13 @@
 ``design.json`` one after another, with a log per run. ``tb/run.sh NAME
 [+seed=N]`` runs one, and ``BENCH_NO_BUILD=1`` reuses the last build. A run
 passes when its last line is ``BENCH PASS`` and no line holds ``BENCH FAIL``,
-a Verilator error or a failed assertion. The twelve runs take about 14 s
+a Verilator error or a failed assertion. The sign-off takes at most twelve
+runs, so the backlog run goes on with the overrun run's checks, and
+``+test=overrun`` runs them alone. The twelve runs take about 15 s
 together on the RTL, depending on the load of the machine, after a build of
 about four minutes. The backlog_fullrate run is left out of the list, and
-``eco/bench_misses.sh`` runs it and expects its known failure.
+``eco/bench_misses.sh`` runs it and expects the failure that
+``eco/bench_misses.txt`` gives.
 
 5. Four-state check
 ===================
@@ -299,32 +355,37 @@
 
 BACKLOG_COUNT is not run up to its wrap at 2^32. The backlog run sends its
 bursts at line rate, because at the full input rate a burst of five such
-codewords fails. The interface sets no upper bound on the rate of llr_valid,
-so this is a weakness of the design, and the backlog_fullrate run keeps it in
-view as a listed miss. It sends the burst of five with llr_valid high in every
-cycle and fails the loader's overwrite assertion (``brx_loader.v``, line 380)
-at clk cycle 4,812 (3,411 ns), after 4,671 valid words. The loader is then
-reading codeword 2 while codeword 1 decodes. It waits for cycles in which the
-decoder leaves a posterior bank idle, and falls behind the input. Codeword 0
-has been sent and checked by then, and no check of the bench has failed. The
-log ends with the lines below.
+codewords overruns the alignment buffer. Such input is outside the interface
+specification (section 2), which reports the overrun in IRQ_STATUS[5]. The
+backlog_fullrate run is kept unchanged as a listed miss. It sends the burst
+of five with llr_valid high in every cycle and checks every codeword as at
+line rate. The loader reads codeword 2 while codeword 1 decodes, waits for
+cycles in which the decoder leaves a posterior bank idle, and falls behind
+the input. The overrun is now flagged, so the loader's overwrite assertion no
+longer stops the run. Codeword 3 is discarded, and the run fails on the drop,
+on the missing backlog stop and on the flag. Codewords 0 to 2 pass their
+checks, because the overwritten words of a zero stream still hold zeros. The
+log gives the errors below.
 
 ::
 
-    [3411000] %Error: brx_loader.v:380: Assertion failed in brx_tb.dut.u_loader: 'assert' failed.
-    %Error: rtl/brx_loader.v:380: Verilog $stop
-    Aborting...
-
-With the stop ignored (``+verilator+error+limit+1000000``) the assertion
-fires 27 times up to cycle 5,103. The input is then up to 27,168 LLRs ahead
-of the word being read, more than the 24,576 LLRs of the buffer, so the
-loader reads words that have been overwritten. Codeword 3 is discarded and no
-codeword stops for the backlog, and the bench fails on the drop and on the
-missing stop as well. The overwritten words of a zero stream are still zero,
-so the decoded data do not show the overwrite. The loader is the same in
-release 1.0. The run is not in the list of ``design.json``, which sign-off
-runs, and ``eco/bench_misses.txt`` lists it with the assertion's text. Bursts
-of three and four codewords at the full input rate pass but have no stop.
+    error: 7557.231 ns, cycle 10659: status beat 3 (status 0320 after 1 beats): codeword dropped in a run that must not drop
+    error: 9555.193 ns, cycle 13477: backlog burst of five at the full input rate: no codeword reported a backlog stop
+    error: 9645.945 ns, cycle 13605: backlog burst of five at the full input rate: IRQ_STATUS[5] (overrun): read of 01c returned 00000025, expected 00000000 (mask 00000020)
+
+In release 2.0 the same run stopped on the overwrite assertion at clk cycle
+4,812 (3,411 ns), and with the stop ignored the input ran up to 27,168 LLRs
+ahead of the word being read. The run is not in the list of ``design.json``,
+which sign-off runs, and ``eco/bench_misses.txt`` lists it with the text of
+the drop.
+
+The overrun run also sends a zero stream, so an overwritten word cannot show
+as a data error there either. IRQ_STATUS[5] is one bit, and the run shows
+that the flag is set but not that every codeword loaded from an overwritten
+word took its own event. The loader's overwrite assertion covers that in
+simulation. A flag set at the line rate is caught by the IRQ_STATUS reads of
+the other runs, among them the check at the end of each. Of these, ready_low
+comes closest to an overrun with its discards under MAC backpressure.
 
 The syndrome limit trials take candidate 1's weight of the cases
 second_candidate and near_limit from the reference model. A dropped codeword
diff -ruN a/tb/brx_tb.sv b/tb/brx_tb.sv
--- a/tb/brx_tb.sv
+++ b/tb/brx_tb.sv
@@ -30,7 +30,7 @@
 localparam logic [11:0] ADDR_CODEWORD_COUNT   = 12'h04C;
 localparam logic [11:0] ADDR_BACKLOG_COUNT    = 12'h050;
 
-localparam logic [31:0] RESET_ID              = 32'h4252_5802;
+localparam logic [31:0] RESET_ID              = 32'h4252_5803;
 localparam logic [31:0] RESET_CTRL            = 32'h0000_0062;
 localparam logic [31:0] RESET_DELIMITER_LO    = 32'hB2C5_0FA1;
 localparam logic [31:0] RESET_DELIMITER_HI    = 32'h5AE3_C1D6;
@@ -342,8 +342,9 @@
         "registers":        watchdog_cycles = 15000;
         "alignment":        watchdog_cycles = 100000;
         "resets":           watchdog_cycles = 170000;
-        "backlog":          watchdog_cycles = 500000;
+        "backlog":          watchdog_cycles = 630000;
         "backlog_fullrate": watchdog_cycles = 60000;
+        "overrun":          watchdog_cycles = 130000;
         default:            watchdog_cycles = 1000;
     endcase
 
@@ -359,8 +360,12 @@
         "ready_drops":      run_ready_drops();
         "registers":        run_registers();
         "resets":           run_resets();
-        "backlog":          run_backlog();
+        "backlog": begin
+            run_backlog();
+            run_overrun();
+        end
         "backlog_fullrate": run_backlog_fullrate();
+        "overrun":          run_overrun();
         default: begin
             fail($sformatf("unknown run %s", test_name));
         end
diff -ruN a/tb/brx_tb_control_runs.svh b/tb/brx_tb_control_runs.svh
--- a/tb/brx_tb_control_runs.svh
+++ b/tb/brx_tb_control_runs.svh
@@ -173,12 +173,15 @@
     check_field(ADDR_CTRL, RESET_CTRL, RESET_CTRL, "CTRL reset value");
 
     // Interrupt enable
-    check_field(ADDR_IRQ_ENABLE, 32'h0000_001F, 32'h0000_001F, "IRQ_ENABLE all");
-    check_field(ADDR_IRQ_ENABLE, 32'hFFFF_FFF5, 32'h0000_0015, "IRQ_ENABLE pattern, reserved bits set");
+    check_field(ADDR_IRQ_ENABLE, 32'h0000_003F, 32'h0000_003F, "IRQ_ENABLE all");
+    check_field(ADDR_IRQ_ENABLE, 32'hFFFF_FFF5, 32'h0000_0035, "IRQ_ENABLE pattern, reserved bits set");
     check_field(ADDR_IRQ_ENABLE, 32'h0000_0010, 32'h0000_0010, "IRQ_ENABLE backlog");
+    check_field(ADDR_IRQ_ENABLE, 32'h0000_0020, 32'h0000_0020, "IRQ_ENABLE overrun");
+    check_field(ADDR_IRQ_ENABLE, 32'hFFFF_FFDF, 32'h0000_001F, "IRQ_ENABLE all but overrun");
     check_field(ADDR_IRQ_ENABLE, 32'h0000_0000, 32'h0000_0000, "IRQ_ENABLE none");
 
     // Interrupt status with no event
+    check_field(ADDR_IRQ_STATUS, 32'h0000_0020, 32'h0000_0000, "IRQ_STATUS overrun with no event");
     check_field(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0000_0000, "IRQ_STATUS ones with no event");
 
     // Low address bits and strobes
@@ -206,7 +209,7 @@
     // Write and read in one cycle
     same_cycle_access(ADDR_DELIMITER_LO, 32'hA5A5_F00F, 32'h8765_4321, 32'hA5A5_F00F, 32'hFFFF_FFFF, OKAY,
                       "DELIMITER_LO write and read");
-    same_cycle_access(ADDR_IRQ_ENABLE, 32'h0000_0019, 32'h0000_0000, 32'h0000_0019, 32'h0000_001F, OKAY,
+    same_cycle_access(ADDR_IRQ_ENABLE, 32'h0000_0039, 32'h0000_0000, 32'h0000_0039, 32'h0000_003F, OKAY,
                       "IRQ_ENABLE write and read");
     same_cycle_access(ADDR_CTRL, 32'h0000_0001, RESET_CTRL, RESET_CTRL, 32'h0000_0073, SLVERR,
                       "CTRL refused write and read");
@@ -348,7 +351,7 @@
     if (irq)
         fail("irq high with IRQ_ENABLE 0");
 
-    write_register(ADDR_IRQ_ENABLE, 32'h0000_0017);
+    write_register(ADDR_IRQ_ENABLE, 32'h0000_0037);
     repeat (4)
         axi_tick();
     if (irq)
@@ -366,7 +369,7 @@
         axi_tick();
     if (irq)
         fail("irq high after IRQ_STATUS was cleared");
-    irq_model = 5'd0;
+    irq_model = 6'd0;
 
     // The full window keeps the aligner busy for 384 words.
     write_register(ADDR_WINDOW, RESET_WINDOW);
@@ -520,7 +523,7 @@
         fail($sformatf("no clear trial of bit %0d acted in the cycle of the event", event_bit));
     write_register(ADDR_IRQ_ENABLE, 32'd0);
     write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
-    irq_model = 5'd0;
+    irq_model = 6'd0;
 endtask
 
 // ----------------------------------------------------------------------------
@@ -670,7 +673,7 @@
     axi_reset(16);
     fork
         axi_read_raw(ADDR_CTRL, 0, value, ctrl_response, ctrl_done);
-        axi_write_raw(ADDR_IRQ_ENABLE, 32'h0000_001F, 4'hF, 0, 0, 0, enable_response, enable_done);
+        axi_write_raw(ADDR_IRQ_ENABLE, 32'h0000_003F, 4'hF, 0, 0, 0, enable_response, enable_done);
     join
     if (ctrl_response !== OKAY || value !== RESET_CTRL)
         fail($sformatf("CTRL in the first cycle after an AXI reset: %08h, answer %0d", value, ctrl_response));
@@ -680,14 +683,14 @@
     read_value(ADDR_DELIMITER_HI, RESET_DELIMITER_HI, "DELIMITER_HI after an AXI reset");
     read_value(ADDR_WINDOW, RESET_WINDOW, "WINDOW after an AXI reset");
     read_value(ADDR_THRESHOLD, RESET_THRESHOLD, "THRESHOLD after an AXI reset");
-    read_value(ADDR_IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE after an AXI reset");
+    read_value(ADDR_IRQ_ENABLE, 32'h0000_003F, "IRQ_ENABLE after an AXI reset");
 
     wait_codewords(30000, "burst in progress at an AXI reset");
     stop_stream();
     repeat (20)
         axi_tick();
-    read_expect(ADDR_IRQ_STATUS, {27'd0, irq_model}, 32'h0000_001F, OKAY, "IRQ_STATUS after the burst");
-    if (irq != (irq_model != 5'd0))
+    read_expect(ADDR_IRQ_STATUS, {26'd0, irq_model}, 32'h0000_003F, OKAY, "IRQ_STATUS after the burst");
+    if (irq != (irq_model != 6'd0))
         fail($sformatf("irq %0d with IRQ_STATUS %h and every source enabled", irq, irq_model));
     check_counters("AXI reset in traffic");
 
@@ -708,7 +711,7 @@
     wait_codewords(4000, "descriptor after the receiver was enabled again");
     write_register(ADDR_IRQ_ENABLE, 32'd0);
     write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
-    irq_model = 5'd0;
+    irq_model = 6'd0;
 endtask
 
 // ----------------------------------------------------------------------------
@@ -827,7 +830,7 @@
     core_reset(16);
     settle_core(what);
     read_register(ADDR_IRQ_STATUS, value);
-    if (value[2:0] != 3'd0 || value[4])
+    if (value[2:0] != 3'd0 || value[5:4] != 2'd0)
         fail($sformatf("%s: IRQ_STATUS %08h", what, value));
     if (offset > crossing && !value[3])
         fail($sformatf("%s: IRQ_STATUS %08h lost an event that had crossed", what, value));
@@ -904,7 +907,7 @@
         event_axi_reset_trial(offset);
     write_register(ADDR_IRQ_ENABLE, 32'd0);
     write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
-    irq_model = 5'd0;
+    irq_model = 6'd0;
 endtask
 
 // ----------------------------------------------------------------------------
@@ -1016,7 +1019,7 @@
     if (backlog_beats == stops)
         fail({what, ": no codeword reported a backlog stop"});
     check_counters(what);
-    read_expect(ADDR_IRQ_STATUS, {27'd0, irq_model}, 32'h0000_001F, OKAY, {what, ": IRQ_STATUS"});
+    read_expect(ADDR_IRQ_STATUS, {26'd0, irq_model}, 32'h0000_003F, OKAY, {what, ": IRQ_STATUS"});
 endtask
 
 // Stops set IRQ_STATUS[4], which alone drives irq when only its enable is set.
@@ -1047,7 +1050,7 @@
     if (irq)
         fail("irq high after IRQ_STATUS[4] was cleared");
     write_register(ADDR_IRQ_ENABLE, 32'd0);
-    irq_model = 5'd0;
+    irq_model = 6'd0;
 endtask
 
 // The held beat is released offset clk cycles after the AXI tick at which
@@ -1185,13 +1188,13 @@
     if (write_response !== OKAY)
         fail($sformatf("IRQ_STATUS write in the first cycle after a core reset answered %0d", write_response));
     irq_model[4] = 1'b0;
-    read_expect(ADDR_IRQ_STATUS, {27'd0, irq_model}, 32'h0000_001F, OKAY, "IRQ_STATUS after a core reset");
+    read_expect(ADDR_IRQ_STATUS, {26'd0, irq_model}, 32'h0000_003F, OKAY, "IRQ_STATUS after a core reset");
     settle_core("backlog core reset");
 
     backlog_case(BACKLOG_CODEWORDS, "backlog burst after a core reset");
     write_register(ADDR_IRQ_ENABLE, 32'd0);
     write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
-    irq_model = 5'd0;
+    irq_model = 6'd0;
 endtask
 
 // A stop released in the middle of an AXI reset is counted by the core, but
@@ -1238,11 +1241,11 @@
     wait_codewords(30000, "backlog burst across an AXI reset");
     repeat (20)
         axi_tick();
-    read_expect(ADDR_IRQ_STATUS, {27'd0, irq_model}, 32'h0000_001F, OKAY, "IRQ_STATUS after the burst");
+    read_expect(ADDR_IRQ_STATUS, {26'd0, irq_model}, 32'h0000_003F, OKAY, "IRQ_STATUS after the burst");
     check_counters("backlog stop in an AXI reset");
     write_register(ADDR_IRQ_ENABLE, 32'd0);
     write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
-    irq_model = 5'd0;
+    irq_model = 6'd0;
 endtask
 
 task automatic run_backlog();
@@ -1282,5 +1285,155 @@
     if (backlog_beats == stops)
         fail({what, ": no codeword reported a backlog stop"});
     check_counters(what);
-    read_expect(ADDR_IRQ_STATUS, {27'd0, irq_model}, 32'h0000_001F, OKAY, {what, ": IRQ_STATUS"});
+    read_expect(ADDR_IRQ_STATUS, {26'd0, irq_model}, 32'h0000_003F, OKAY, {what, ": IRQ_STATUS"});
+endtask
+
+// ----------------------------------------------------------------------------
+// Overrun run
+// ----------------------------------------------------------------------------
+
+// The first codeword starts at stream word 4, and a word of it can be
+// overwritten only after the input has gone once round the ring of 256
+// buffer words of six input words each.
+localparam int OVERRUN_EARLIEST_WORD = 4 + 256 * 6;
+
+int overrun_first_beat = 0;
+
+function automatic void overrun_flag_seen(input string how, input int clear_cycle, input string what);
+    overrun_seen = 1'b1;
+    irq_model[5] = 1'b1;
+    note($sformatf("%s: overrun flag seen in %s (clear at cycle %0d) at stream word %0d, with %0d of the burst's status beats out",
+                   what, how, clear_cycle, stream_position, status_beats - overrun_first_beat));
+    if (stream_position < OVERRUN_EARLIEST_WORD)
+        fail($sformatf("%s: overrun flag set at stream word %0d, before any word of the burst can be overwritten (%0d)",
+                       what, stream_position, OVERRUN_EARLIEST_WORD));
+endfunction
+
+// The flag is watched in IRQ_STATUS with every enable at 0, or in irq with
+// only IRQ_ENABLE[5] set. A codeword loaded from an overwritten word leaves
+// at least one iteration after its load, far longer than a poll, so the
+// flag is always seen before such a codeword's status beat.
+task automatic wait_overrun_burst(input bit by_irq, input string what);
+    logic [31:0] value;
+    bit          irq_failed;
+    int          clear_cycle;
+
+    waiting_over = 1'b0;
+    irq_failed   = 1'b0;
+    clear_cycle  = clk_cycle;
+    fork
+        while (!waiting_over && !by_irq) begin
+            read_register(ADDR_IRQ_STATUS, value);
+            if (value[5] && !overrun_seen)
+                overrun_flag_seen("IRQ_STATUS", clear_cycle, what);
+            else if (!value[5] && overrun_seen)
+                fail({what, ": IRQ_STATUS[5] cleared with no write"});
+            if (!value[5])
+                clear_cycle = clk_cycle;
+        end
+        while (!waiting_over) begin
+            clk_tick();
+            if (by_irq && irq && !overrun_seen)
+                overrun_flag_seen("irq", clk_cycle - 1, what);
+            if (!irq_failed && !by_irq && irq) begin
+                fail({what, ": irq high with IRQ_ENABLE 0"});
+                irq_failed = 1'b1;
+            end
+            if (!irq_failed && by_irq && overrun_seen && !irq) begin
+                fail({what, ": irq fell with IRQ_STATUS[5] and IRQ_ENABLE[5] set"});
+                irq_failed = 1'b1;
+            end
+        end
+        begin
+            while (!stream_done)
+                clk_tick();
+            wait_codewords(BACKLOG_CODEWORDS * 6000 + 20000, what);
+            waiting_over = 1'b1;
+        end
+    join
+endtask
+
+// The backlog run's burst of five with llr_valid high in every cycle. The
+// loader falls behind the input and the flag must set. Only the counts
+// that stay defined after an overrun are compared.
+task automatic overrun_burst(input bit by_irq, input string what);
+    overrun_seen       = 1'b0;
+    overrun_beats      = 0;
+    overrun_first_beat = status_beats;
+    drops_allowed      = 1'b1;
+    backlog_burst(BACKLOG_CODEWORDS);
+    duty_numerator   = 1;
+    duty_denominator = 1;
+    wait_overrun_burst(by_irq, what);
+    wait_quiet(300);
+    if (!overrun_seen)
+        fail({what, ": overrun flag not set"});
+
+    read_value(ADDR_DECODED_COUNT, model_decoded, {what, ": DECODED_COUNT"});
+    read_value(ADDR_DROPPED_COUNT, model_dropped, {what, ": DROPPED_COUNT"});
+    read_value(ADDR_MISSING_COUNT, 32'd0, {what, ": MISSING_COUNT"});
+    read_value(ADDR_CODEWORD_COUNT, model_decoded, {what, ": CODEWORD_COUNT"});
+    read_expect(ADDR_IRQ_STATUS, {26'd0, irq_model}, 32'h0000_002D, OKAY, {what, ": IRQ_STATUS"});
+    $display("%s: %0d decoded, %0d of them after the flag, %0d dropped", what, model_decoded, overrun_beats,
+             model_dropped);
+endtask
+
+task automatic expect_overrun_irq(input logic [31:0] enable, input bit level);
+    write_register(ADDR_IRQ_ENABLE, enable);
+    repeat (4)
+        axi_tick();
+    if (irq != level)
+        fail($sformatf("irq %0d with IRQ_STATUS[5] set and IRQ_ENABLE %02h", irq, enable));
+endtask
+
+task automatic run_overrun();
+    start_up(1'b0);
+    configure_backlog();
+    read_value(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS before the full-rate bursts");
+
+    overrun_burst(1'b0, "full-rate burst with IRQ_ENABLE 0");
+
+    // A core reset keeps the flag
+    core_reset(16);
+    settle_core("core reset after an overrun");
+    read_expect(ADDR_IRQ_STATUS, {26'd0, irq_model}, 32'h0000_002D, OKAY, "IRQ_STATUS after a core reset");
+
+    // irq against IRQ_ENABLE[5]
+    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
+    irq_model = 6'h20;
+    read_value(ADDR_IRQ_STATUS, 32'h0000_0020, "IRQ_STATUS with the other bits cleared");
+    expect_overrun_irq(32'h0000_001F, 1'b0);
+    expect_overrun_irq(32'h0000_0020, 1'b1);
+    expect_overrun_irq(32'h0000_0000, 1'b0);
+    expect_overrun_irq(32'h0000_003F, 1'b1);
+
+    // Write 1 to clear
+    write_register(ADDR_IRQ_STATUS, 32'h0000_001F);
+    read_value(ADDR_IRQ_STATUS, 32'h0000_0020, "IRQ_STATUS[5] after a clear of the other bits");
+    write_register(ADDR_IRQ_STATUS, 32'h0000_0020);
+    read_value(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after a clear of bit 5");
+    repeat (4)
+        axi_tick();
+    if (irq)
+        fail("irq high after IRQ_STATUS[5] was cleared");
+    irq_model = 6'd0;
+
+    write_register(ADDR_IRQ_ENABLE, 32'h0000_0020);
+    overrun_burst(1'b1, "full-rate burst with IRQ_ENABLE[5] set");
+    if (!irq)
+        fail("irq low after the burst with IRQ_STATUS[5] and IRQ_ENABLE[5] set");
+
+    // An AXI reset clears the flag and its enable
+    axi_reset(16);
+    read_value(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after an AXI reset");
+    read_value(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after an AXI reset");
+    if (irq)
+        fail("irq high after an AXI reset");
+
+    // Line rate after the overruns, checked in full
+    overrun_seen  = 1'b0;
+    drops_allowed = 1'b0;
+    configure_backlog();
+    clear_counters("line-rate burst after the overruns");
+    backlog_case(BACKLOG_CODEWORDS, "line-rate burst after the overruns");
 endtask
diff -ruN a/tb/brx_tb_data_runs.svh b/tb/brx_tb_data_runs.svh
--- a/tb/brx_tb_data_runs.svh
+++ b/tb/brx_tb_data_runs.svh
@@ -107,6 +107,7 @@
     read_value(ADDR_SECOND_COUNT, model_second, {what, ": SECOND_COUNT"});
     read_value(ADDR_CODEWORD_COUNT, model_decoded, {what, ": CODEWORD_COUNT"});
     read_value(ADDR_BACKLOG_COUNT, model_backlog, {what, ": BACKLOG_COUNT"});
+    read_expect(ADDR_IRQ_STATUS, 32'd0, 32'h0000_0020, OKAY, {what, ": IRQ_STATUS[5] (overrun)"});
 
     // Every iteration reads 220 blocks in two cycles each.
     read_register(ADDR_ITERATION_CYCLES, iteration_cycles);
@@ -122,7 +123,7 @@
 endtask
 
 task automatic check_interrupts(input string what);
-    read_expect(ADDR_IRQ_STATUS, {27'd0, irq_model}, 32'h0000_001F, OKAY, {what, ": IRQ_STATUS"});
+    read_expect(ADDR_IRQ_STATUS, {26'd0, irq_model}, 32'h0000_003F, OKAY, {what, ": IRQ_STATUS"});
     if (irq)
         fail({what, ": irq high with IRQ_ENABLE at its reset value"});
 endtask
diff -ruN a/tb/brx_tb_traffic.svh b/tb/brx_tb_traffic.svh
--- a/tb/brx_tb_traffic.svh
+++ b/tb/brx_tb_traffic.svh
@@ -150,6 +150,7 @@
 int expected_popped     = 0;
 int expected_assigned   = 0;
 bit drops_allowed       = 1'b0;
+bit overrun_seen        = 1'b0;
 int minimum_iterations  = 1;
 
 int model_decoded       = 0;
@@ -160,10 +161,11 @@
 int model_iterations    = 0;
 int model_multiple      = 0;
 int model_backlog       = 0;
-logic [4:0] irq_model   = 5'd0;
+logic [5:0] irq_model   = 6'd0;
 
 int status_beats            = 0;
 int backlog_beats           = 0;
+int overrun_beats           = 0;
 int last_status_cycle       = 0;
 int last_status_axi         = 0;
 int first_beat_word         = 0;
@@ -416,6 +418,19 @@
         end
     endcase
 
+    // Once the overrun flag has been seen, a decoded codeword may have been
+    // loaded from overwritten words, and its data and status are not defined.
+    // Only its length is checked. A discard is defined and is checked below.
+    if (overrun_seen && beats_in_codeword != 1) begin
+        if (beats_in_codeword != WORDS_PER_CODEWORD)
+            fail($sformatf("%s: %0d beats after an overrun, expected %0d or one", where, beats_in_codeword,
+                           WORDS_PER_CODEWORD));
+        overrun_beats++;
+        model_decoded++;
+        irq_model[0] = 1'b1;
+        return;
+    end
+
     if (index != expected_index)
         fail($sformatf("%s: codeword index %0d, expected %0d", where, index, expected_index));
     if (second != expected_second_bit)
@@ -586,7 +601,7 @@
 endfunction
 
 function automatic void axi_reset_released();
-    irq_model = 5'd0;
+    irq_model = 6'd0;
 endfunction
 
 // ----------------------------------------------------------------------------

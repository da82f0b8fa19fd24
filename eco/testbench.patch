--- a/tb/avs2_inverse_transform_tb.sv
+++ b/tb/avs2_inverse_transform_tb.sv
@@ -6,8 +6,13 @@
   localparam logic [3:0] KIND_HEADER = 4'd1;
   localparam logic [3:0] KIND_ILLEGAL = 4'd2;
   localparam logic [3:0] KIND_COMMAND = 4'd3;
+  localparam logic [3:0] KIND_UNTESTED = 4'd4;
+  localparam logic [3:0] KIND_TESTED = 4'd5;
+  localparam logic [3:0] KIND_RECOVERY = 4'd6;
   localparam int FLAG_LAST = 68;
   localparam int FLAG_MEASURED = 69;
+  localparam int FLAG_RISE_NEXT = 68;
+  localparam int FLAG_RISE_LATE = 69;
 
   // Bench commands
   localparam logic [7:0] COMMAND_WAIT_IDLE = 8'h01;
@@ -17,6 +22,9 @@
   localparam logic [7:0] COMMAND_GAP_RATE = 8'h05;
   localparam logic [7:0] COMMAND_LATENCY_LIMIT = 8'h06;
   localparam logic [7:0] COMMAND_REPORT_FIGURES = 8'h07;
+  localparam logic [7:0] COMMAND_ALIGN = 8'h08;
+  localparam logic [7:0] COMMAND_READY_HOLD = 8'h09;
+  localparam logic [7:0] COMMAND_CHECK_COUNTS = 8'h0A;
   localparam logic [7:0] COMMAND_END = 8'hFF;
 
   localparam int READY_HIGH = 0;
@@ -39,6 +47,10 @@
   localparam int DRAIN_CYCLES = 300;
   localparam int ERROR_LIMIT = 20;
   localparam int INITIAL_RESET_EDGES = 8;
+  localparam int TEST_LIMIT = 16;
+
+  // First edge after e at which a beat is tested as a recovery packet
+  localparam int RECOVERY_TEST_OFFSET = 2;
 
   // Workload targets
   localparam real RATE_32X32_MIN = 1.0;
@@ -80,6 +92,14 @@
   logic [71:0] entries [0:ENTRY_LIMIT-1];
   logic [43:0] expected [0:EXPECTED_LIMIT-1];
   string test_name = "";
+  string test_list = "";
+  string vector_folder = "build/eco1/source/tb/vectors";
+  string test_names [0:TEST_LIMIT-1];
+  int test_count = 0;
+  int test_index = 0;
+  longint test_start_cycle = 0;
+  bit restart_requested = 1'b0;
+  bit restarting = 1'b0;
 
   // Shape table
   int residual_beats [0:15];
@@ -112,6 +132,8 @@
   int ready_chance = 256;
   int ready_period = 1;
   bit first_after_reset = 1'b0;
+  int align_offset = -1;
+  longint aligned_cycle = 0;
 
   // Reset control
   int reset_requests = 0;
@@ -129,11 +151,24 @@
   bit previous_residual_valid = 1'b0;
   bit previous_residual_ready = 1'b0;
   logic [43:0] previous_residual_data = '0;
-  bit previous_status_error = 1'b0;
   bit previous_outstanding = 1'b0;
   bit previous_coefficient_transfer = 1'b0;
-  bit error_expected = 1'b0;
+  bit reset_edge = 1'b0;
   int errors = 0;
+  int ready_hold_left = 0;
+
+  // Error window, by the cycle numbers of edges k (illegal beat), e (status_error rises after it) and r (recovery)
+  bit window_open = 1'b0;
+  longint illegal_cycle = 0;
+  longint rise_cycle = 0;
+  longint recovery_cycle = 0;
+  bit rise_next = 1'b0;
+  bit rise_late = 1'b0;
+  bit error_level = 1'b0;
+  int windows_seen = 0;
+  int late_rises = 0;
+  int recoveries_seen = 0;
+  int window_beats = 0;
   int stall_cycles = 0;
   int drain_left = 0;
   longint last_residual_cycle = 0;
@@ -167,28 +202,13 @@
     end
   end
 
-  // Load vectors
-  initial begin
+  // Load the vectors of one test
+  task automatic load_test(input string name);
     int handle;
     string stimulus;
     string results;
-
-    residual_beats = '{4, 16, 64, 256, 1024, 16, 16, 64, 64, 256, 256, 0, 0, 0, 0, 0};
-    shape_names = '{"4x4", "8x8", "16x16", "32x32", "64x64", "4x16", "16x4", "8x32", "32x8",
-                    "64x16", "16x64", "?", "?", "?", "?", "?"};
-    group_count = '{0, 0};
-
-    // Throttle the receiver when asked, to show that a slow run fails its targets
-    if ($value$plusargs("ready_period=%d", ready_period) && ready_period > 1) begin
-      $display("residual_ready held high in one cycle of every %0d", ready_period);
-    end
-
-    if (!$value$plusargs("test=%s", test_name)) begin
-      $display("BENCH FAIL: no +test");
-      $finish;
-    end
-    stimulus = {"tb/vectors/", test_name, "_in.hex"};
-    results = {"tb/vectors/", test_name, "_out.hex"};
+    stimulus = {vector_folder, "/", name, "_in.hex"};
+    results = {vector_folder, "/", name, "_out.hex"};
     handle = $fopen(stimulus, "r");
     if (handle == 0) begin
       $display("BENCH FAIL: cannot read %s", stimulus);
@@ -203,7 +223,49 @@
     $fclose(handle);
     $readmemh(stimulus, entries);
     $readmemh(results, expected);
+    test_name = name;
     $display("test %s: vectors from %s and %s", test_name, stimulus, results);
+  endtask
+
+  // Split +test=NAME,NAME,... into the tests of this run
+  task automatic split_tests(input string list);
+    int start;
+    start = 0;
+    for (int position = 0; position <= list.len(); position++) begin
+      if (position == list.len() || list[position] == ",") begin
+        if (position == start || test_count == TEST_LIMIT) begin
+          $display("BENCH FAIL: cannot read the test list %s", list);
+          $finish;
+        end
+        test_names[test_count] = list.substr(start, position - 1);
+        test_count++;
+        start = position + 1;
+      end
+    end
+  endtask
+
+  // Load vectors
+  initial begin
+    residual_beats = '{4, 16, 64, 256, 1024, 16, 16, 64, 64, 256, 256, 0, 0, 0, 0, 0};
+    shape_names = '{"4x4", "8x8", "16x16", "32x32", "64x64", "4x16", "16x4", "8x32", "32x8",
+                    "64x16", "16x64", "?", "?", "?", "?", "?"};
+    group_count = '{0, 0};
+
+    // Throttle the receiver when asked, to show that a slow run fails its targets
+    if ($value$plusargs("ready_period=%d", ready_period) && ready_period > 1) begin
+      $display("residual_ready held high in one cycle of every %0d", ready_period);
+    end
+
+    // Vectors of the ECO copy, or another folder for a bad-input run
+    if ($value$plusargs("vectors=%s", vector_folder)) begin
+      $display("vectors from %s", vector_folder);
+    end
+    if (!$value$plusargs("test=%s", test_list)) begin
+      $display("BENCH FAIL: no +test");
+      $finish;
+    end
+    split_tests(test_list);
+    load_test(test_names[0]);
   end
 
   // Failure report
@@ -223,7 +285,11 @@
 
   // Reset driven at the falling edge, so that a reset can meet a transfer
   always @(negedge core_clk) begin
-    if (reset_edges_left > 0) begin
+    if (restart_requested) begin
+      restart_requested = 1'b0;
+      core_rst_n = 1'b0;
+      reset_edges_left = INITIAL_RESET_EDGES;
+    end else if (reset_edges_left > 0) begin
       reset_edges_left = reset_edges_left - 1;
       if (reset_edges_left == 0) begin
         core_rst_n = 1'b1;
@@ -245,6 +311,61 @@
     return $sformatf("block %0d (%s)", queue_number[index], shape_names[queue_shape[index]]);
   endfunction
 
+  // Edges of the error window in messages
+  function automatic string window_text();
+    string text;
+    text = $sformatf("illegal beat at cycle %0d", illegal_cycle);
+    if (rise_cycle != 0) begin
+      text = {text, $sformatf(", e = k+%0d", rise_cycle - illegal_cycle)};
+    end
+    return text;
+  endfunction
+
+  // Beat inside the error window, taken and discarded
+  task automatic take_window_beat(input logic [71:0] entry);
+    int offset;
+    if (!window_open) begin
+      fail($sformatf("entry %0d is an error-window beat, but no window is open", entry_index));
+      return;
+    end
+    window_beats++;
+    offset = int'(cycle - rise_cycle);
+    if (aligned_cycle != 0 && cycle != aligned_cycle) begin
+      fail($sformatf("aligned window beat taken at edge e+%0d, offered for e+%0d (%s)", offset,
+                     aligned_cycle - rise_cycle, window_text()));
+    end
+    aligned_cycle = 0;
+    if (entry[67:64] == KIND_UNTESTED && offset >= RECOVERY_TEST_OFFSET) begin
+      fail($sformatf("window beat %016h expected at edge e+1 or earlier, taken at e+%0d (%s)", entry[63:0],
+                     offset, window_text()));
+    end
+    if (entry[67:64] != KIND_UNTESTED && offset < RECOVERY_TEST_OFFSET) begin
+      fail($sformatf("window beat %016h expected at edge e+2 or later, taken at e+%0d (%s)", entry[63:0],
+                     offset, window_text()));
+    end
+    if (entry[67:64] == KIND_RECOVERY) begin
+      window_open = 1'b0;
+      recovery_cycle = cycle;
+      if (reset_edge) begin
+        $display("cycle %0d: recovery packet at edge e+%0d meets a reset, which wins", cycle, offset);
+      end else begin
+        recoveries_seen++;
+        $display("cycle %0d: recovery packet %016h at edge e+%0d after %0d window beats", cycle, entry[63:0],
+                 offset, window_beats);
+      end
+    end
+  endtask
+
+  // Windows and recoveries seen against the model's counts
+  task automatic check_counts(input int windows, input int recoveries);
+    $display("cycle %0d: %0d error windows (%0d with a late rise), %0d recoveries", cycle, windows_seen,
+             late_rises, recoveries_seen);
+    if (windows_seen != windows || recoveries_seen != recoveries) begin
+      fail($sformatf("%0d error windows and %0d recoveries seen, the model expects %0d and %0d", windows_seen,
+                     recoveries_seen, windows, recoveries));
+    end
+  endtask
+
   // Drop everything that was not sent before the reset point
   task automatic skip_to_reset_point();
     logic [71:0] entry;
@@ -274,7 +395,19 @@
       entry = entries[entry_index];
       data = entry[63:0];
       if (entry[67:64] != KIND_COMMAND) begin
-        if (allow_gap && gap_chance > 0 && $urandom_range(255) < gap_chance) begin
+        // Hold an aligned window beat until it can be taken at edge e+align_offset
+        if (align_offset >= 0) begin
+          if (!window_open) begin
+            fail($sformatf("aligned beat in entry %0d outside an error window", entry_index));
+            align_offset = -1;
+          end else if (rise_cycle == 0 && align_offset > 0) begin
+            return;
+          end else if (rise_cycle != 0 && cycle + 1 < rise_cycle + align_offset) begin
+            return;
+          end
+          aligned_cycle = rise_cycle != 0 ? cycle + 1 : 0;
+          align_offset = -1;
+        end else if (allow_gap && !window_open && gap_chance > 0 && $urandom_range(255) < gap_chance) begin
           return;
         end
         coeff_valid <= 1'b1;
@@ -305,6 +438,17 @@
         COMMAND_GAP_RATE: gap_chance = int'(data[15:8]);
         COMMAND_LATENCY_LIMIT: latency_limit = int'(data[7:0]);
         COMMAND_REPORT_FIGURES: report_figures = 1'b1;
+        COMMAND_ALIGN: begin
+          if (!window_open) begin
+            fail($sformatf("alignment in entry %0d outside an error window", entry_index - 1));
+          end
+          align_offset = int'(data[7:0]);
+        end
+        COMMAND_READY_HOLD: begin
+          ready_mode = READY_LOW;
+          ready_hold_left = int'(data[15:0]);
+        end
+        COMMAND_CHECK_COUNTS: check_counts(int'(data[31:16]), int'(data[15:0]));
         COMMAND_END: begin
           sender_state = DRAIN;
           drain_left = DRAIN_CYCLES;
@@ -322,6 +466,10 @@
     entry = entries[entry_index];
     case (entry[67:64])
       KIND_HEADER: begin
+        if (window_open) begin
+          fail($sformatf("header %016h of entry %0d taken inside the error window as a block (%s)",
+                         entry[63:0], entry_index, window_text()));
+        end
         if (queue_count == QUEUE_SIZE) begin
           fail("bench queue overflow");
         end
@@ -342,10 +490,29 @@
         early_beats = 0;
       end
       KIND_ILLEGAL: begin
-        error_expected = 1'b1;
+        if (window_open) begin
+          fail($sformatf("illegal beat in entry %0d inside an open error window", entry_index));
+        end
+        if (block_open) begin
+          fail($sformatf("illegal beat in entry %0d inside a block", entry_index));
+        end
         $display("cycle %0d: illegal leading beat %016h sent", cycle, entry[63:0]);
+        if (!reset_edge) begin
+          window_open = 1'b1;
+          illegal_cycle = cycle;
+          rise_cycle = 0;
+          rise_next = entry[FLAG_RISE_NEXT];
+          rise_late = entry[FLAG_RISE_LATE];
+          window_beats = 0;
+          windows_seen++;
+        end
       end
+      KIND_UNTESTED, KIND_TESTED, KIND_RECOVERY: take_window_beat(entry);
       default: begin
+        if (window_open) begin
+          fail($sformatf("beat %016h of entry %0d taken inside the error window as an ordinary beat (%s)",
+                         entry[63:0], entry_index, window_text()));
+        end
         if (block_open) begin
           // Intra luma 4x4 blocks with a direction wait for the main path to drain
           if (queue_measured[open_slot]) begin
@@ -456,6 +623,47 @@
     end
   endtask
 
+  // Bench state for the next test, which starts with a reset of its own
+  task automatic start_test();
+    queue_head = 0;
+    queue_count = 0;
+    sender_state = WAIT_RESET;
+    entry_index = 0;
+    offering = 1'b0;
+    coeff_valid <= 1'b0;
+    expected_next = 0;
+    block_number = 0;
+    block_open = 1'b0;
+    early_beats = 0;
+    gap_chance = 0;
+    ready_mode = READY_HIGH;
+    ready_chance = 256;
+    ready_hold_left = 0;
+    reset_requests = 0;
+    resets_applied = 0;
+    resets_handled = 0;
+    arm_timer = 0;
+    reset_on_transfer = 1'b0;
+    align_offset = -1;
+    aligned_cycle = 0;
+    window_open = 1'b0;
+    windows_seen = 0;
+    late_rises = 0;
+    recoveries_seen = 0;
+    blocks_checked = 0;
+    beats_checked = 0;
+    latency_limit = 0;
+    latency_worst = -1;
+    measured_blocks = 0;
+    report_figures = 1'b0;
+    group_count = '{0, 0};
+    idle_lag_worst = 0;
+    idle_wait_busy = 1'b0;
+    test_start_cycle = cycle;
+    restart_requested = 1'b1;
+    restarting = 1'b1;
+  endtask
+
   task automatic finish_run();
     if (queue_count != 0 || block_open) begin
       fail($sformatf("%0d blocks still missing at the end", queue_count));
@@ -476,8 +684,20 @@
         end
       end
     end
-    $display("test %s: %0d blocks, %0d residual beats checked in %0d cycles", test_name, blocks_checked,
-             beats_checked, cycle);
+    $display("test %s: %0d blocks, %0d residual beats, %0d error windows, %0d recoveries checked in %0d cycles",
+             test_name, blocks_checked, beats_checked, windows_seen, recoveries_seen, cycle - test_start_cycle);
+    if (blocks_checked == 0) begin
+      fail($sformatf("test %s checked no block", test_name));
+    end
+
+    // Next test of the run, from a reset
+    test_index++;
+    if (test_index < test_count) begin
+      load_test(test_names[test_index]);
+      start_test();
+      return;
+    end
+    $display("%0d tests run", test_count);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -514,11 +734,10 @@
                        coeff_ready, status_idle, residual_valid, status_error));
       end
     end else if (previous_edge_index > 4) begin
-      if (status_error && !error_expected) begin
-        fail("status_error high with no illegal beat since reset");
-      end
-      if (previous_status_error && !status_error) begin
-        fail("status_error fell without a reset");
+      if (status_error !== error_level) begin
+        fail($sformatf("status_error %0b after the edge at cycle %0d, expected %0b (%s)", status_error, cycle - 1,
+                       error_level, window_open ? window_text() : recovery_cycle != 0 ?
+                       $sformatf("last recovery packet at cycle %0d", recovery_cycle) : "no error window"));
       end
       if (status_error && !coeff_ready) begin
         fail("coeff_ready low while status_error is high");
@@ -546,6 +765,26 @@
       edge_index = previous_edge_index + 1;
     end
     previous_edge_index = edge_index;
+    reset_edge = reset_sampled;
+
+    // Rise edge e of an open error window
+    if (window_open && rise_cycle == 0 && !reset_sampled && cycle > illegal_cycle) begin
+      if (rise_next && cycle == illegal_cycle + 1 && !coeff_ready) begin
+        fail($sformatf("coeff_ready low at edge k+1 after the illegal beat at cycle %0d, with nothing ahead of it",
+                       illegal_cycle));
+      end
+      if (coeff_ready) begin
+        rise_cycle = cycle;
+        if (cycle > illegal_cycle + 1) begin
+          late_rises++;
+        end
+        if (rise_late && cycle == illegal_cycle + 1) begin
+          fail($sformatf("coeff_ready high at edge k+1 after the illegal beat at cycle %0d, expected a stalled beat ahead",
+                         illegal_cycle));
+        end
+        $display("cycle %0d: edge e = k+%0d, status_error must rise after it", cycle, cycle - illegal_cycle);
+      end
+    end
 
     // Transfers at this edge
     coefficient_transfer = coeff_valid && coeff_ready;
@@ -574,9 +813,17 @@
     previous_residual_valid = residual_valid;
     previous_residual_ready = residual_ready;
     previous_residual_data = residual_data;
-    previous_status_error = status_error;
     previous_coefficient_transfer = coefficient_transfer;
 
+    // Expected status_error after this edge: high from e to the recovery edge r, low again after r+1
+    if (reset_sampled) begin
+      error_level = 1'b0;
+    end else if (window_open) begin
+      error_level = rise_cycle != 0;
+    end else begin
+      error_level = recovery_cycle == cycle;
+    end
+
     if (arm_timer > 0) begin
       arm_timer--;
     end
@@ -588,7 +835,9 @@
       end
       queue_count = 0;
       block_open = 1'b0;
-      error_expected = 1'b0;
+      window_open = 1'b0;
+      align_offset = -1;
+      aligned_cycle = 0;
       coeff_valid <= 1'b0;
       progress = 1'b1;
       offering = 1'b0;
@@ -597,6 +846,10 @@
         skip_to_reset_point();
         sender_state = SEND;
       end
+      if (restarting) begin
+        restarting = 1'b0;
+        sender_state = SEND;
+      end
       if (reset_edges_left == 1) begin
         // Offer the first beat in the first cycle after the reset
         $display("cycle %0d: reset ends", cycle);
@@ -608,9 +861,6 @@
         SEND: sender_step(1'b1);
         WAIT_IDLE: begin
           if (queue_count == 0 && !block_open && status_idle) begin
-            if (status_error !== error_expected) begin
-              fail($sformatf("status_error %0b when idle, expected %0b", status_error, error_expected));
-            end
             if (idle_wait_busy && int'(cycle - last_residual_cycle) > idle_lag_worst) begin
               idle_lag_worst = int'(cycle - last_residual_cycle);
             end
@@ -637,6 +887,12 @@
     previous_outstanding = queue_count != 0 || block_open;
 
     // Residual ready for the next cycle
+    if (ready_hold_left > 0) begin
+      ready_hold_left--;
+      if (ready_hold_left == 0) begin
+        ready_mode = READY_HIGH;
+      end
+    end
     case (ready_mode)
       READY_HIGH: residual_ready <= ready_period <= 1 || cycle % ready_period == 0;
       READY_LOW: residual_ready <= 1'b0;
@@ -644,7 +900,7 @@
     endcase
 
     // Watchdogs
-    if (cycle == CYCLE_LIMIT) begin
+    if (cycle - test_start_cycle == CYCLE_LIMIT) begin
       $display("BENCH FAIL: cycle limit %0d reached at entry %0d", CYCLE_LIMIT, entry_index);
       $finish;
     end
--- a/tb/gen_vectors.py
+++ b/tb/gen_vectors.py
@@ -16,10 +16,15 @@
 HEADER = 1
 ILLEGAL = 2
 COMMAND = 3
+UNTESTED = 4
+TESTED = 5
+RECOVERY = 6
 
 # Entry flags
 LAST_BEAT = 1 << 4
 MEASURED = 1 << 5
+RISE_NEXT = 1 << 4
+RISE_LATE = 1 << 5
 GROUP_32X32 = 1 << 6
 GROUP_64X64 = 2 << 6
 
@@ -31,6 +36,9 @@
 GAP_RATE = 0x05
 LATENCY_LIMIT = 0x06
 REPORT_FIGURES = 0x07
+ALIGN = 0x08
+READY_HOLD = 0x09
+CHECK_COUNTS = 0x0A
 END = 0xFF
 
 READY_HIGH = 0
@@ -53,6 +61,8 @@
         self.entries = []
         self.expected = []
         self.blocks = 0
+        self.windows = 0
+        self.recoveries = 0
 
     # Entries
 
@@ -62,8 +72,8 @@
     def command(self, code, argument=0):
         self.entry(COMMAND, (code << 56) | argument)
 
-    def push(self, word):
-        beats = self.partition.push(word)
+    def push(self, word, offset=None):
+        beats = self.partition.push(word, offset)
         if beats is not None:
             self.expected += beats
 
@@ -90,12 +100,62 @@
         assert len(self.expected) - before == itx.SHAPES[header.shape].residual_beats
         self.blocks += 1
 
-    def illegal(self, word):
+    def illegal(self, word, rise=None):
+        # rise "next" asks the bench for status_error to rise after edge k+1, "late" after a later edge
         assert itx.leading_beat_error(word) is not None
-        self.entry(ILLEGAL, word)
+        assert not self.partition.error and self.partition.header is None
+        flags = {None: 0, "next": RISE_NEXT, "late": RISE_LATE}[rise]
+        self.entry(ILLEGAL | flags, word)
         self.push(word)
+        self.windows += 1
         assert self.partition.error
 
+    def window(self, word, not_before=None, reset_wins=False):
+        # A beat of the error window, offered at once or held until edge e+not_before
+        assert self.partition.error
+        if not_before is not None:
+            self.command(ALIGN, not_before)
+        offset = self.partition.next_offset(not_before)
+        self.push(word, offset)
+        if not self.partition.error:
+            operation = RECOVERY
+            self.recoveries += 0 if reset_wins else 1
+        else:
+            operation = TESTED if offset >= itx.RECOVERY_TEST_OFFSET else UNTESTED
+        self.entry(operation, word)
+        return operation
+
+    def recover(self, bit_depth=8, clip_on=1, bypass=0, not_before=None, reset_wins=False):
+        word = itx.encode_config(bit_depth, clip_on, bypass, clear_error=1)
+        assert self.window(word, not_before, reset_wins) == RECOVERY
+
+    def raw(self, word):
+        # Any beat, classified by the model's state as the partition sees it
+        if self.partition.error:
+            return self.window(word)
+        if self.partition.header is not None:
+            before = len(self.expected)
+            self.push(word)
+            last = len(self.expected) > before
+            self.entry(BEAT | (LAST_BEAT if last else 0), word)
+            return BEAT
+        if itx.leading_beat_error(word) is not None:
+            self.illegal(word)
+            return ILLEGAL
+        if (word >> 60) == itx.KIND_CONFIG:
+            self.entry(BEAT, word)
+            self.push(word)
+            return BEAT
+        header = itx.decode_header(word)
+        operation = HEADER
+        if (header.shape == 0 and header.intra_luma and header.direction
+                and not self.partition.configuration.bypass):
+            operation |= MEASURED
+        self.entry(operation, word)
+        self.push(word)
+        self.blocks += 1
+        return HEADER
+
     def garbage(self, count):
         # Beats after an error, which the partition must discard
         for _ in range(count):
@@ -106,8 +166,11 @@
                 word = itx.encode_config(self.random.choice([8, 10]), 1, 0)
             else:
                 word = self.random.getrandbits(64)
-            self.entry(BEAT, word)
-            self.push(word)
+            self.window(word)
+
+    def ready_hold(self, cycles):
+        # residual_ready low for this many cycles from here, then high
+        self.command(READY_HOLD, cycles)
 
     def arm_reset(self, delay, length, on_transfer=False):
         # The bench counts the delay from here, and drops whatever it has not sent at the reset
@@ -168,6 +231,7 @@
     # Files
 
     def write(self, directory):
+        self.command(CHECK_COUNTS, (self.windows << 16) | self.recoveries)
         self.command(END)
         assert len(self.entries) <= ENTRY_LIMIT, self.name
         assert len(self.expected) <= EXPECTED_LIMIT, self.name
@@ -182,7 +246,7 @@
             for word in self.expected:
                 handle.write(f"{word:011x}\n")
         print(f"{self.name}: {self.blocks} blocks, {len(self.entries)} entries, "
-              f"{len(self.expected)} residual beats")
+              f"{len(self.expected)} residual beats, {self.windows} error windows, {self.recoveries} recoveries")
 
 
 ALL_SHAPES = sorted(itx.SHAPES)
@@ -275,8 +339,8 @@
         beats.append((kind << 60) | generator.getrandbits(60))
 
     # Configuration packets
-    beats.append(itx.encode_config(8, 1, 0) | 1 << generator.randrange(6, 60))
-    beats.append(itx.encode_config(10, 1, 0) | 1 << 59)
+    beats.append(itx.encode_config(8, 1, 0) | 1 << generator.randrange(6, 59))
+    beats.append(itx.encode_config(10, 1, 0) | 1 << 58)
     for depth in (0, 9, 12, 15):
         beats.append(itx.encode_config(depth, 1, 0))
 
@@ -444,8 +508,391 @@
     return run
 
 
+# Error recovery
+
+# Each differs from the next three in bit depth, clip or bypass
+RECOVERY_CONFIGS = [(10, 0, 0), (8, 1, 1), (10, 1, 0), (8, 0, 0), (10, 0, 1), (8, 1, 0), (10, 1, 1), (8, 0, 1)]
+SMALL_SHAPES = [0, 1, 2, 5, 6, 7, 8]
+
+
+def recovery_illegal_beats(generator):
+    header = itx.encode_header
+    beats = []
+
+    # Unknown kinds
+    beats += [0x0 << 60 | generator.getrandbits(60), 0xF << 60 | generator.getrandbits(60), 0x7 << 60,
+              0x3 << 60 | itx.CLEAR_ERROR | 0x18]
+
+    # Reserved bits, bit 59 of a header among them
+    beats += [itx.encode_config(8, 1, 0) | 1 << generator.randrange(6, 59),
+              itx.encode_config(10, 0, 0, clear_error=1) | 1 << 58,
+              header(itx.Header(2)) | 1 << generator.randrange(14, 59),
+              header(itx.Header(1)) | itx.CLEAR_ERROR]
+
+    # Bit depths, one with clear_error set outside an error window
+    beats += [itx.encode_config(9, 1, 0, clear_error=1), itx.encode_config(0, 1, 0), itx.encode_config(12, 0, 1)]
+
+    # Shapes, intra modes and directions
+    beats += [header(itx.Header(11)), header(itx.Header(15, 1, 1, 3, 1)),
+              header(itx.Header(1, 1, 1, 33, 0)), header(itx.Header(0, 1, 1, 63, 2)),
+              header(itx.Header(1, 0, 1, 0, 1)), header(itx.Header(0, 1, 0, 0, 3)), header(itx.Header(3, 0, 0, 0, 2))]
+    return beats
+
+
+def near_misses(generator):
+    # Beats that look like a recovery packet and are not one
+    depth = generator.choice([8, 10])
+    return [
+        itx.encode_config(depth, 1, 0, clear_error=1) | 1 << generator.randrange(6, 59),
+        itx.encode_config(generator.choice([0, 1, 7, 9, 11, 15]), 0, 0, clear_error=1),
+        (generator.choice([0x0, 0x2, 0x3, 0x9, 0xF]) << 60) | itx.CLEAR_ERROR | depth,
+        itx.encode_config(depth, 0, 1),
+        itx.encode_header(itx.Header(generator.choice([0, 1, 3]))) | itx.CLEAR_ERROR,
+    ]
+
+
+def blocks_after(run, count, patterns=("full", "extreme")):
+    for _ in range(count):
+        shape = run.random.choice(SMALL_SHAPES)
+        run.block(run.random_header(shape), run.coefficients(shape, run.random.choice(patterns)))
+
+
+def run_recovery():
+    run = Run("recovery", 20)
+    for index, word in enumerate(recovery_illegal_beats(run.random)):
+        before = RECOVERY_CONFIGS[index % len(RECOVERY_CONFIGS)]
+        after = RECOVERY_CONFIGS[(index + 3) % len(RECOVERY_CONFIGS)]
+        run.config(*before)
+        blocks_after(run, 2)
+
+        # Half of the illegal beats meet an idle partition, the others blocks in flight
+        if index % 2 == 0:
+            run.command(WAIT_IDLE)
+            run.illegal(word, rise="next")
+        else:
+            run.illegal(word)
+
+        # Window styles: two untested beats then the packet, the packet at e+2, near misses, three packets
+        style = index % 4
+        if style == 0:
+            run.garbage(2)
+            run.recover(*after)
+        elif style == 1:
+            run.recover(*after, not_before=2)
+        elif style == 2:
+            run.garbage(run.random.randrange(2, 7))
+            for miss in near_misses(run.random):
+                run.window(miss)
+            run.recover(*after)
+        else:
+            for _ in range(2):
+                run.window(itx.encode_config(*before, clear_error=1))
+            run.recover(*after)
+        blocks_after(run, 3)
+    run.command(WAIT_IDLE)
+    return run
+
+
+def run_recovery_clear():
+    run = Run("recovery_clear", 21)
+    run.config(8, 1, 0)
+    blocks_after(run, 2)
+
+    # clear_error with no error, while idle and between blocks in flight
+    run.command(WAIT_IDLE)
+    run.raw(itx.encode_config(10, 0, 1, clear_error=1))
+    blocks_after(run, 3)
+    for bit_depth, clip_on, bypass in RECOVERY_CONFIGS:
+        run.raw(itx.encode_config(bit_depth, clip_on, bypass, clear_error=1))
+        blocks_after(run, 2)
+
+    # A clear_error packet with a bad bit depth is still illegal
+    run.illegal(itx.encode_config(9, 1, 0, clear_error=1))
+    run.garbage(3)
+    run.recover(10, 1, 0)
+    blocks_after(run, 2)
+
+    # clear_error at edge r+1, while status_error is still high, is an ordinary packet
+    run.illegal(0xF << 60)
+    run.garbage(2)
+    run.recover(8, 1, 1)
+    run.raw(itx.encode_config(10, 0, 0, clear_error=1))
+    blocks_after(run, 3)
+    run.command(WAIT_IDLE)
+    return run
+
+
+def run_recovery_again():
+    run = Run("recovery_again", 22)
+    for index in range(6):
+        first = RECOVERY_CONFIGS[index]
+        second = RECOVERY_CONFIGS[(index + 3) % len(RECOVERY_CONFIGS)]
+        run.config(*RECOVERY_CONFIGS[(index + 5) % len(RECOVERY_CONFIGS)])
+        blocks_after(run, 2)
+        run.illegal(run.random.choice(illegal_beats(run.random)))
+        run.garbage(run.random.randrange(2, 5))
+        run.recover(*first)
+
+        # Second illegal beat at edge r+1, where status_error is still high from the first window
+        run.illegal(run.random.choice(illegal_beats(run.random)))
+        if index % 2:
+            run.window(itx.encode_config(*first, clear_error=1))
+            run.recover(*second, not_before=2)
+        else:
+            run.garbage(2)
+            run.recover(*second)
+        blocks_after(run, 2)
+
+    # Three windows back to back with the shortest recovery each
+    for bit_depth, clip_on, bypass in RECOVERY_CONFIGS[:3]:
+        run.illegal(0x0)
+        run.recover(bit_depth, clip_on, bypass, not_before=2)
+    blocks_after(run, 3)
+    run.command(WAIT_IDLE)
+    return run
+
+
+def run_recovery_edge():
+    run = Run("recovery_edge", 23)
+    run.config(10, 0, 0)
+    blocks_after(run, 1)
+    run.command(WAIT_IDLE)
+    for index in range(4):
+        untested = RECOVERY_CONFIGS[index]
+        tested = RECOVERY_CONFIGS[index + 4]
+
+        # Recovery packet at exactly e+2
+        run.illegal(run.random.choice(illegal_beats(run.random)), rise="next")
+        run.recover(*tested, not_before=2)
+        blocks_after(run, 1)
+        run.command(WAIT_IDLE)
+
+        # At e+1 it is discarded untested, and the next one at e+2 ends the window
+        run.illegal(run.random.choice(illegal_beats(run.random)), rise="next")
+        assert run.window(itx.encode_config(*untested, clear_error=1), not_before=1) == UNTESTED
+        run.recover(*tested)
+        blocks_after(run, 1)
+        run.command(WAIT_IDLE)
+
+        # Packets at e, e+1 and e+2 back to back
+        run.illegal(run.random.choice(illegal_beats(run.random)), rise="next")
+        for _ in range(2):
+            run.window(itx.encode_config(*untested, clear_error=1))
+        run.recover(*tested)
+        blocks_after(run, 1)
+
+        # Later edges
+        run.illegal(run.random.choice(illegal_beats(run.random)))
+        run.recover(*untested, not_before=3 + 4 * index)
+        blocks_after(run, 1)
+        run.command(WAIT_IDLE)
+
+    # A stalled beat ahead of the illegal beat, with residual_ready low
+    # The last coefficient beat of an 8x8, 16x4 or 32x8 block waits a few cycles in the intake of this design,
+    # so an illegal beat right behind it has e later than k+1. The late flag fails the run if that case is lost.
+    for index, shape in enumerate([1, 6, 8, 1, 6, 8]):
+        untested = RECOVERY_CONFIGS[index]
+        tested = RECOVERY_CONFIGS[index + 2]
+        run.ready_hold(400)
+        run.block(run.random_header(shape, intra_luma=False), run.coefficients(shape, "full"))
+        run.illegal(run.random.choice(illegal_beats(run.random)), rise="late")
+        if index % 3 == 0:
+            run.window(itx.encode_config(*untested, clear_error=1), not_before=1)
+            run.recover(*tested)
+        elif index % 3 == 1:
+            run.recover(*tested, not_before=2)
+        else:
+            for _ in range(2):
+                run.window(itx.encode_config(*untested, clear_error=1))
+            run.recover(*tested)
+        blocks_after(run, 1)
+        run.command(WAIT_IDLE)
+    return run
+
+
+# Coefficient beats {8, 0, 0, 6144} and {3, 0, 0, 8192}, a recovery packet's bits and a 32x32 header's
+DR16_BEAT = 6144 << 48 | 8
+HEADER_LIKE_BEAT = 8192 << 48 | 3
+
+
+def run_recovery_dr16():
+    run = Run("recovery_dr16", 24)
+    assert itx.is_recovery_packet(DR16_BEAT) and itx.decode_header(HEADER_LIKE_BEAT).shape == 3
+    for index in range(6):
+        before = RECOVERY_CONFIGS[index]
+        after = RECOVERY_CONFIGS[index + 1]
+        run.config(*before)
+        blocks_after(run, 2)
+        if index % 2 == 0:
+            run.command(WAIT_IDLE)
+
+        # Both beats land at edges e and e+1 and are discarded untested
+        run.illegal(run.random.choice(illegal_beats(run.random)), rise="next" if index % 2 == 0 else None)
+        assert run.window(DR16_BEAT) == UNTESTED
+        assert run.window(HEADER_LIKE_BEAT) == UNTESTED
+        if index < 2:
+            run.recover(*after)
+        else:
+            run.garbage(index)
+            run.recover(*after, not_before=2 + index)
+        blocks_after(run, 2)
+
+    # A sender that breaks the rule: a block's coefficient beats in the window, one with a recovery packet's bits
+    for index, row_top in enumerate([8, 10, 24, 26, 40, 42, 56, 58]):
+        run.config(*RECOVERY_CONFIGS[index])
+        blocks_after(run, 1)
+        array = run.coefficients(1, "small")
+        array[4:8, 1 + index % 3] = [row_top, 0, 0, 6144]
+        run.illegal(0xF << 60)
+        for word in [itx.encode_header(itx.Header(1))] + itx.coefficient_beats(array):
+            run.raw(word)
+        assert run.partition.header is None
+        if run.partition.error:
+            run.recover(*RECOVERY_CONFIGS[(index + 1) % len(RECOVERY_CONFIGS)])
+        blocks_after(run, 2)
+    run.command(WAIT_IDLE)
+    return run
+
+
+def run_recovery_dr17():
+    run = Run("recovery_dr17", 25)
+    for index in range(4):
+        before = RECOVERY_CONFIGS[index]
+        after = RECOVERY_CONFIGS[index + 3]
+        run.config(*before)
+        blocks_after(run, 2)
+        if index % 2 == 0:
+            run.command(WAIT_IDLE)
+        rise = "next" if index % 2 == 0 else None
+
+        # Illegal configuration packet followed at once by a legal 8x8 header and its coefficient beats
+        run.illegal(itx.encode_config(run.random.choice([0, 9, 12]), 1, 0), rise=rise)
+        header = run.random_header(1)
+        assert run.window(itx.encode_header(header)) == UNTESTED
+        for beat in itx.coefficient_beats(run.coefficients(1, "full")):
+            run.window(beat)
+        run.recover(*after, not_before=2)
+        blocks_after(run, 2)
+        if index % 2 == 0:
+            run.command(WAIT_IDLE)
+
+        # Illegal beat followed at once by a recovery packet, which is sent again once status_error is high
+        run.illegal(run.random.choice(illegal_beats(run.random)), rise=rise)
+        assert run.window(itx.encode_config(*before, clear_error=1)) == UNTESTED
+        if index < 2:
+            run.recover(*after, not_before=2)
+        else:
+            assert run.window(itx.encode_config(*before, clear_error=1)) == UNTESTED
+            run.recover(*after)
+        blocks_after(run, 2)
+    run.command(WAIT_IDLE)
+    return run
+
+
+def run_recovery_flight():
+    run = Run("recovery_flight", 26)
+    ahead = [[3, 1, 0, 2], [4, 0, 0], [2, 0, 5, 6, 0, 1], [9, 10], [3, 3], [8, 0, 7, 0]]
+    for index, shapes in enumerate(ahead):
+        after = RECOVERY_CONFIGS[(index + 2) % len(RECOVERY_CONFIGS)]
+        run.config(*RECOVERY_CONFIGS[index])
+
+        # Earlier blocks wait behind residual_ready low when the window opens and ends
+        if index % 2 == 0:
+            run.ready_hold(1500 + 300 * index)
+        else:
+            run.command(READY_MODE, READY_RANDOM | (24 << 8))
+        for shape in shapes:
+            run.block(run.random_header(shape), run.coefficients(shape, "full"))
+        run.illegal(run.random.choice(illegal_beats(run.random)))
+        run.garbage(run.random.randrange(0, 5))
+        run.recover(*after, not_before=2)
+
+        # Blocks after it on both paths, and an intra luma 4x4 block with a direction
+        for shape in (0, 1, 0, 6):
+            run.block(run.random_header(shape, intra_luma=False), run.coefficients(shape, "full"))
+        run.block(run.random_header(0, True, 1 + index % 3), run.coefficients(0, "full"))
+        blocks_after(run, 2)
+        run.command(READY_MODE, READY_HIGH)
+        run.command(WAIT_IDLE)
+    return run
+
+
+def run_recovery_reset():
+    run = Run("recovery_reset", 27)
+
+    # Reset in the error state with blocks in flight and residual_ready low
+    run.config(10, 0, 1)
+    run.command(READY_MODE, READY_LOW)
+    for shape in (1, 0, 6):
+        run.block(run.random_header(shape, intra_luma=False), run.coefficients(shape, "full"))
+    run.illegal(0x0)
+    run.arm_reset(60, 3)
+    run.garbage(300)
+    run.reset_point()
+    run.command(READY_MODE, READY_HIGH)
+    blocks_after(run, 3)
+    run.command(WAIT_IDLE)
+
+    # Reset in the error state while idle
+    run.config(10, 1, 1)
+    blocks_after(run, 1)
+    run.illegal(itx.encode_config(9, 1, 0), rise="next")
+    run.garbage(3)
+    run.idle_reset(2)
+    blocks_after(run, 2)
+    run.command(WAIT_IDLE)
+
+    # Reset at the recovery packet's edge, at e+2 and at a later edge
+    for index, not_before in enumerate([None, 2, 6]):
+        run.config(*RECOVERY_CONFIGS[index + 4])
+        blocks_after(run, 1)
+        run.command(WAIT_IDLE)
+        run.illegal(run.random.choice(illegal_beats(run.random)), rise="next")
+        if not_before is None:
+            run.garbage(2)
+        run.arm_reset(0, 1 + index, on_transfer=True)
+        run.recover(10, 0, 1, not_before=not_before, reset_wins=True)
+        run.reset_point()
+        blocks_after(run, 2)
+        run.command(WAIT_IDLE)
+    return run
+
+
+def run_recovery_latency():
+    run = Run("recovery_latency", 28)
+    run.command(LATENCY_LIMIT, 18)
+
+    # Back-to-back streams that start right after a recovery packet, for the rates
+    for shape, group, count in ((3, GROUP_32X32, 10), (4, GROUP_64X64, 8)):
+        run.config(8, 0, 1)
+        run.illegal(run.random.choice(illegal_beats(run.random)), rise="next")
+        run.recover(10, 1, 0, not_before=2)
+        for _ in range(count):
+            run.block(run.random_header(shape), run.coefficients(shape, "moderate"), group)
+        run.command(WAIT_IDLE)
+    sequences = [[3], [1], [4], [2, 0], [9, 5], [], [7, 1], [3, 3]]
+    for index, ahead in enumerate(sequences):
+        run.config(run.random.choice([8, 10]), 1, int(index % 3 == 1))
+        for shape in ahead:
+            direction = 0 if shape == 0 else None
+            run.block(run.random_header(shape, direction=direction), run.coefficients(shape, "moderate"))
+        if not ahead:
+            run.command(WAIT_IDLE)
+
+        # The 4x4 block follows the recovery packet at once, with earlier main-path blocks still draining
+        run.illegal(run.random.choice(illegal_beats(run.random)))
+        run.garbage(index % 4)
+        run.recover(run.random.choice([8, 10]), 1, 0, not_before=2)
+        for _ in range(1 + index % 2):
+            run.block(run.random_header(0, True, run.random.randrange(1, 4)), run.coefficients(0, "full"))
+        run.command(WAIT_IDLE)
+    run.command(REPORT_FIGURES)
+    return run
+
+
 RUNS = [run_shapes, run_secondary, run_config, run_errors, run_backpressure, run_reset,
-        run_dr1, run_dr2, run_workload]
+        run_dr1, run_dr2, run_workload, run_recovery, run_recovery_clear, run_recovery_again, run_recovery_edge,
+        run_recovery_dr16, run_recovery_dr17, run_recovery_flight, run_recovery_reset, run_recovery_latency]
 
 
 def main():

diff -ruN a/tb/pcdm_top_tb.sv b/tb/pcdm_top_tb.sv
--- a/tb/pcdm_top_tb.sv	2026-12-22 20:32:41.420113147 +0000
+++ b/tb/pcdm_top_tb.sv	2026-12-22 22:40:39.106233897 +0000
@@ -83,6 +83,21 @@
   localparam int SWEEP_SETTLE = 32;
   localparam int SWEEP_MEASURED = 112;
 
+  // Single-block codebook and the cycles of the beat that its checks meet
+  localparam int SINGLE_CODEBOOK = 2;
+  localparam int SINGLE_FIRST = -2;
+  localparam int SINGLE_LAST = 20;
+  localparam logic [63:0] SINGLE_ENTRY = 64'h0000_0000_0003_0013;
+  localparam logic [63:0] SPARE_ENTRY = 64'h0000_0000_0001_0011;
+
+  // A core write's in-use check is registered at the sixth clk edge after
+  // the first pclk edge of its access phase, two edges in the request
+  // synchronizer and four in the core registers (take, prepare, arming
+  // distance, compare). A round starts its write WRITE_LEAD pclk cycles
+  // after the edge at which it predicts the check.
+  localparam int CHECK_EDGES = 6;
+  localparam int WRITE_LEAD = 6;
+
   logic clk = 1'b0;
   logic pclk = 1'b0;
   logic rst_n = 1'b0;
@@ -133,10 +148,12 @@
 
   // Run settings
   string test_name;
+  string second_name;
   int seed = 1;
   real clk_period = 1.0;
   real pclk_period = 3.3;
   real watchdog_ns = 400000.0;
+  realtime watchdog_end = 0.0;
   int errors = 0;
   bit ending = 1'b0;
   bit clocks_started = 1'b0;
@@ -166,6 +183,8 @@
   longint beats_target = 0;
   int in_pause = 0;
   int out_pause = 0;
+  bit source_valid = 1'b0;
+  logic [127:0] source_data = '0;
 
   // With scramble_stalled, in_valid and in_data are random in every cycle in
   // which in_ready is low. With boundary_hold in OUT_BOUNDARY, out_ready is
@@ -234,20 +253,34 @@
   always @(posedge clk) cycle <= cycle + 1;
   always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;
 
+  // The last clk edge, and the bench's cycle count after the clk edges up to
+  // a later time that falls on no clk edge
+  realtime clk_rise = 0.0;
+
+  always @(posedge clk) clk_rise = $realtime;
+
+  function automatic longint cycle_at(input realtime when);
+    return cycle + longint'($floor((when - clk_rise) / clk_period));
+  endfunction
+
   // Errors and the end of a run
   function automatic void fail(string message);
     errors++;
     $display("ERROR %.1f ns: %s", $realtime, message);
   endfunction
 
-  task automatic finish_run();
-    ending = 1'b1;
+  function automatic void report_scoreboard();
     $display("SCOREBOARD test=%s blocks_in=%0d blocks_out=%0d beats_in=%0d beats_out=%0d apb=%0d pslverr=%0d dips=%0d room_rule=%0d bits_rule=%0d errors=%0d",
              test_name, total_blocks_in, total_blocks_out, total_beats_in, total_beats_out,
              apb_accesses, apb_error_responses, dip_blocks, room_rule_blocks, bits_rule_blocks, errors);
     for (int c = 0; c < 16; c++) begin
       if (blocks_per_codebook[c] != 0) $display("SCOREBOARD codebook %0d: %0d blocks", c, blocks_per_codebook[c]);
     end
+  endfunction
+
+  task automatic finish_run();
+    ending = 1'b1;
+    report_scoreboard();
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
     $finish;
@@ -804,8 +837,6 @@
     bit in_taken;
     bit out_held;
     logic [127:0] out_last;
-    bit source_valid;
-    logic [127:0] source_data;
     in_taken = 1'b0;
     out_held = 1'b0;
     out_last = '0;
@@ -2490,51 +2521,156 @@
     write_entry(12, 0, original);
   endtask
 
-  // A codebook used for a single one-word block: RATE selects it with
-  // CTRL.EN at 0 and the block after it is armed for codebook 8. The block
-  // is the first half of a new beat and the next block starts in its second
-  // half, so the codebook leaves RATE a cycle after its block starts. A
-  // header write to it is sent while that beat is let in 0 to 23 cycles
-  // later, so its check meets every step of the block's way from the
-  // distributor into the partition's queue. It must be refused. This run is
-  // not among the bench's sign-off runs, because the current RTL takes the
-  // write in one of those cycles, and stands in the pending list.
+  // A codebook used for a single block of one word (B = 64) or two (B = 96):
+  // RATE selects it with CTRL.EN at 0, and the block after it, which starts
+  // in the same beat, is armed for codebook 8. The codebook leaves RATE when
+  // that block starts, so from then on only its block's way from the
+  // distributor into a partition's queue keeps it in use. A header write or
+  // a store write to it is placed so that its check falls in cycle k of the
+  // block's beat, cycle 0 being the one in which the beat is taken, for
+  // every k from SINGLE_FIRST to SINGLE_LAST. That runs from before the beat
+  // to well after the last word has entered the queue in cycle 4. Every
+  // write must be refused and change nothing.
   task automatic run_single_block();
-    int single;
-    int taken;
+    int round;
+    int taken [2];
+    int tried [2];
     load_images("tests/cases/codebooks.hex", MAIN_IMAGE, 272);
     program_codebook(8, MAIN_IMAGE + 8 * 17);
-    single = 2;
-    write_header(single, 32'h0000_0040);
+    write_entry(SINGLE_CODEBOOK, 0, SINGLE_ENTRY);
     in_mode = IN_SUSTAINED;
-    taken = 0;
-    for (int round = 0; round < 24; round++) begin
-      logic [31:0] data;
-      bit error_flag;
-      int waits;
-      set_rate(single);
-      arm(blocks_cut + 1, 8, 1'b0, 0);
-      set_enable(1'b1);
-      fork
-        apb_access(1'b1, HDR + 12'(4 * single), 32'h0000_0440, data, error_flag, waits);
-        begin
-          repeat (round) @(negedge clk);
-          beats_target = beats_in + 23;
+    round = 0;
+    taken = '{0, 0};
+    tried = '{0, 0};
+    for (int words = 1; words <= 2; words++) begin
+      write_header(SINGLE_CODEBOOK, words == 1 ? 32'h0000_0040 : 32'h0000_0060);
+      for (int kind = 0; kind < 2; kind++) begin
+        bit reached [SINGLE_LAST - SINGLE_FIRST + 1];
+        string series;
+        int count;
+        series = $sformatf("%s block, %s writes", block_size(words), write_kind(kind == 1));
+        foreach (reached[j]) reached[j] = 1'b0;
+        for (int target = SINGLE_FIRST; target <= SINGLE_LAST; target++) begin
+          bit refused;
+          int offset;
+          single_block_round(round, words, kind == 1, target, refused, offset);
+          if (offset >= SINGLE_FIRST && offset <= SINGLE_LAST) reached[offset - SINGLE_FIRST] = 1'b1;
+          tried[kind]++;
+          if (!refused) taken[kind]++;
+          round++;
         end
-      join
-      if (!error_flag) begin
-        taken++;
-        fail($sformatf("round %0d: header write to codebook %0d taken while its only block was on its way to a partition", round, single));
+
+        // Cycles reached
+        count = 0;
+        foreach (reached[j]) begin
+          if (reached[j]) count++;
+          else fail($sformatf("single-block codebook, %s: no check fell in cycle %0d of the beat", series, j + SINGLE_FIRST));
+        end
+        $display("single-block codebook, %s: checks reached %0d of the %0d cycles %0d to %0d of the beat",
+                 series, count, SINGLE_LAST - SINGLE_FIRST + 1, SINGLE_FIRST, SINGLE_LAST);
       end
-      wait_source_done();
-      stop_core();
-      drain();
-      if (model_bits.size() != 0) fail($sformatf("round %0d: %0d bits left past the last block", round, model_bits.size()));
-      if (!error_flag) write_header(single, 32'h0000_0040);
-      apb_expect(HDR + 12'(4 * single), 32'h0000_0040);
     end
-    $display("single-block codebook: %0d of 24 header writes taken", taken);
+    $display("single-block codebook: %0d of %0d header writes taken", taken[0], tried[0]);
+    $display("single-block codebook: %0d of %0d store writes taken", taken[1], tried[1]);
+  endtask
+
+  // Names in messages. Verilator pads the shorter literal of a ?: to the
+  // longer one, so these use if.
+  function automatic string write_kind(input bit store_kind);
+    if (store_kind) return "store";
+    return "header";
+  endfunction
+
+  function automatic string block_size(input int words);
+    if (words == 1) return "one-word";
+    return "two-word";
+  endfunction
+
+  // One round: the write, whose check is aimed at cycle target of the
+  // block's beat, and the block followed by blocks of codebook 8 up to a
+  // whole beat, at least four of them so that every partition moves on. The
+  // check cycle is predicted from the clocks, so that the beat can be let in
+  // ahead of the write, and then measured. offset is the cycle reached.
+  task automatic single_block_round(input int round, input int words, input bit store_kind, input int target,
+                                    output bit refused, output int offset);
+    logic [31:0] header;
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [31:0] ignored;
+    bit error_flag;
+    int waits;
+    int bits;
+    longint predicted;
+    longint request_cycle;
+    longint beat_cycle;
+    longint first_beat;
+    header = words == 1 ? 32'h0000_0040 : 32'h0000_0060;
+    bits = header_bits(header);
+    while (bits < header_bits(header) + 4 * header_bits(core_header[8]) || bits % 128 != 0) begin
+      bits += header_bits(core_header[8]);
+    end
+
+    set_rate(SINGLE_CODEBOOK);
+    arm(blocks_cut + 1, 8, 1'b0, 0);
+    set_enable(1'b1);
+    if (store_kind) begin
+      apb_write(CB_ADDR, {24'h0, 4'(SINGLE_CODEBOOK), 4'h0});
+      apb_write(CB_DATA0, SPARE_ENTRY[31:0]);
+      apb_write(CB_DATA1, SPARE_ENTRY[63:32]);
+      address = CB_CMD;
+      data = 32'h1;
+    end else begin
+      address = HDR + 12'(4 * SINGLE_CODEBOOK);
+      data = header | 32'h0000_0400;
+    end
+
+    // Write and beat
+    @(negedge pclk);
+    predicted = cycle_at($realtime + (WRITE_LEAD + 1.5) * pclk_period) + CHECK_EDGES;
+    first_beat = beats_in;
+    request_cycle = -1;
+    beat_cycle = -1;
+    if (predicted - target - 1 <= cycle) fail($sformatf("round %0d: no time left to place the beat", round));
+    fork
+      begin
+        repeat (WRITE_LEAD) @(negedge pclk);
+        fork
+          apb_access(1'b1, address, data, ignored, error_flag, waits, 1'b1);
+          begin
+            @(negedge pclk);
+            @(posedge pclk);
+            request_cycle = cycle;
+          end
+        join
+      end
+      begin
+        wait (cycle >= predicted - target - 1);
+        beats_target = beats_in + bits / 128;
+        wait (beats_in > first_beat);
+        beat_cycle = cycle + 1;
+      end
+    join
+    if (request_cycle + CHECK_EDGES != predicted) begin
+      fail($sformatf("round %0d: check predicted at clk edge %0d, request at edge %0d", round, predicted, request_cycle));
+    end
+    offset = int'(request_cycle + CHECK_EDGES - beat_cycle);
+    refused = error_flag;
+    if (!refused) begin
+      fail($sformatf("round %0d: %s write to codebook %0d taken with its check in cycle %0d of the beat of its only block, a %s block",
+                     round, write_kind(store_kind), SINGLE_CODEBOOK, offset, block_size(words)));
+    end
+
+    wait_source_done();
+    stop_core();
+    drain();
+    if (model_bits.size() != 0) fail($sformatf("round %0d: %0d bits left past the last block", round, model_bits.size()));
     check_counters();
+
+    // Unchanged, or put back
+    if (store_kind && refused) expect_entry(SINGLE_CODEBOOK, 0);
+    if (store_kind && !refused) write_entry(SINGLE_CODEBOOK, 0, SINGLE_ENTRY);
+    if (!store_kind && refused) apb_expect(HDR + 12'(4 * SINGLE_CODEBOOK), header);
+    if (!store_kind && !refused) write_header(SINGLE_CODEBOOK, header);
   endtask
 
   // DR-3: 1-bit prefixes of 12 amplitudes give windows of hundreds of
@@ -2788,30 +2924,136 @@
     stream_blocks(TAIL_SLOT + 2, 64);
   endtask
 
-  // Main sequence
-  initial begin : main
+  task automatic run_test();
+    case (test_name)
+      "workload": run_workload();
+      "uniform": run_uniform();
+      "codebooks": run_codebooks();
+      "rates": run_rates();
+      "stalls": run_stalls();
+      "core_reset": run_core_reset();
+      "apb_reset": run_apb_reset();
+      "apb_errors": run_apb_errors();
+      "limits": run_limits();
+      "short_blocks": run_short_blocks();
+      "negative": run_negative();
+      "offsets": run_offsets();
+      "single_block": run_single_block();
+      default: fail($sformatf("unknown test %s", test_name));
+    endcase
+  endtask
+
+  function automatic real test_pclk(input string name);
     real pclk_override;
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
-    if (test_name == "apb_reset" || test_name == "core_reset") pclk_period = 10.0;
-    if ($value$plusargs("pclk_ns=%f", pclk_override)) pclk_period = pclk_override;
-    void'($urandom(seed));
+    if ($value$plusargs("pclk_ns=%f", pclk_override)) return pclk_override;
+    return (name == "apb_reset" || name == "core_reset") ? 10.0 : 3.3;
+  endfunction
 
-    // Gate simulation fills variables that have no initial value
+  // Gate simulation fills variables that have no initial value
+  function automatic void clear_records();
     for (int j = 0; j < 256; j++) store_known[j] = 1'b0;
     for (int j = 0; j < 64; j++) in_phase_seen[j] = 1'b0;
     for (int j = 0; j < 16; j++) begin
       out_phase_seen[j] = 1'b0;
       blocks_per_codebook[j] = 0;
     end
+  endfunction
+
+  // A second test in the same run (+then=NAME) starts as it would alone.
+  // The source, the model and the records go back to their start and both
+  // resets are applied again. The store keeps its contents through the
+  // resets, but the model forgets them, so the test must write every entry
+  // it uses, as it must alone. At time 0 both clocks have just fallen and
+  // the cycle count is 0, which the trickle sink reads modulo 16. At the
+  // same pclk period the test waits for such a point and reseeds 1 ps after
+  // it, so that it runs exactly as it would alone. A test at another pclk
+  // period starts at another phase of the two clocks.
+  task automatic start_second_test();
+    longint clk_ps;
+    longint pclk_ps;
+    longint step;
+    longint divisor;
+    longint now_ps;
+    report_scoreboard();
+    @(posedge clk);
+    test_name = second_name;
+    in_mode = IN_OFF;
+    out_mode = OUT_ALWAYS;
+    source_valid = 1'b0;
+    source_bits.delete();
+    source_pattern = PATTERN_RANDOM;
+    source_codebook = 0;
+    source_blocks = 0;
+    beats_target = 0;
+    in_pause = 0;
+    out_pause = 0;
+    scramble_stalled = 1'b0;
+    boundary_hold = 1'b0;
+    boundary_waiting = 1'b0;
+    pad_block = -1;
+    pad_end = -1;
+    last_cut_cycle = -1;
+    stop_end_cycle = -1;
+    stop_beat_cycle = -1;
+    resume_cycle = -1;
+    watch_ready = 1'b0;
+    ready_cycles.delete();
+    vector_out.delete();
+    planned_codebook.delete();
+    vector_beats = 0;
+    dip_blocks = 0;
+    room_rule_blocks = 0;
+    bits_rule_blocks = 0;
+    mismatch_prints = 0;
+    total_blocks_in = 0;
+    total_blocks_out = 0;
+    total_beats_in = 0;
+    total_beats_out = 0;
+    apb_accesses = 0;
+    apb_error_responses = 0;
+    clear_records();
+
+    // Start point
+    if (test_pclk(test_name) == pclk_period) begin
+      clk_ps = longint'(clk_period * 1000.0);
+      pclk_ps = longint'(pclk_period * 1000.0);
+      step = 16 * clk_ps;
+      divisor = pclk_ps;
+      while (divisor != 0) begin
+        longint rest;
+        rest = step % divisor;
+        step = divisor;
+        divisor = rest;
+      end
+      step = 16 * clk_ps / step * pclk_ps;
+      now_ps = longint'($realtime * 1000.0);
+      #(real'((now_ps / step + 1) * step - now_ps + 1) / 1000.0);
+    end
+    pclk_period = test_pclk(test_name);
+    watchdog_end = $realtime + watchdog_ns;
+    void'($urandom(seed));
+    $display("test %s, seed %0d, clk %.3f ns, pclk %.3f ns", test_name, seed, clk_period, pclk_period);
+    power_on();
+  endtask
+
+  // Main sequence
+  initial begin : main
+    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("then=%s", second_name)) second_name = "";
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
+    pclk_period = test_pclk(test_name);
+    void'($urandom(seed));
+    clear_records();
     $display("test %s, seed %0d, clk %.3f ns, pclk %.3f ns", test_name, seed, clk_period, pclk_period);
 
+    // The watchdog counts from the start of each test
+    watchdog_end = watchdog_ns;
     fork
       forever #(clk_period / 2.0) clk = ~clk;
       forever #(pclk_period / 2.0) pclk = ~pclk;
       begin
-        #(watchdog_ns);
+        while ($realtime < watchdog_end) #(1000.0);
         fail("watchdog");
         finish_run();
       end
@@ -2819,22 +3061,11 @@
     clocks_started = 1'b1;
 
     power_on();
-    case (test_name)
-      "workload": run_workload();
-      "uniform": run_uniform();
-      "codebooks": run_codebooks();
-      "rates": run_rates();
-      "stalls": run_stalls();
-      "core_reset": run_core_reset();
-      "apb_reset": run_apb_reset();
-      "apb_errors": run_apb_errors();
-      "limits": run_limits();
-      "short_blocks": run_short_blocks();
-      "negative": run_negative();
-      "offsets": run_offsets();
-      "single_block": run_single_block();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test();
+    if (second_name != "") begin
+      start_second_test();
+      run_test();
+    end
     finish_run();
   end
 

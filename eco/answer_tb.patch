diff -ruN a/tb/pcdm_top_tb.sv b/tb/pcdm_top_tb.sv
--- a/tb/pcdm_top_tb.sv	2026-12-24 03:42:04.769968502 +0000
+++ b/tb/pcdm_top_tb.sv	2026-12-24 04:01:01.305984312 +0000
@@ -98,6 +98,37 @@
   localparam int CHECK_EDGES = 6;
   localparam int WRITE_LEAD = 6;
 
+  // Core accesses met by a core reset. The reset falls 0 to 63 clk cycles
+  // after the access's setup edge and is held for 8 to 38 cycles.
+  localparam int KIND_BAD_HEADER = 0;
+  localparam int KIND_HEADER = 1;
+  localparam int KIND_CTRL = 2;
+  localparam int KIND_BAD_ENTRY = 3;
+  localparam int KIND_RATE_WRITE = 4;
+  localparam int KIND_RATE_READ = 5;
+  localparam int KIND_STATUS_READ = 6;
+  localparam int KIND_HEADER_IN_USE = 7;
+  localparam int KIND_BOTH_BITS = 8;
+  localparam int ACCESS_KINDS = 9;
+  localparam int RESET_OFFSETS = 64;
+  localparam int EXTRA_FIRST = 16;
+  localparam int EXTRA_LAST = 47;
+  localparam int HOLD_SHORTEST = 8;
+  localparam int HOLD_VALUES = 31;
+  localparam int RESET_RATE = 3;
+  localparam int BAD_HEADER_SLOT = 5;
+  localparam int HEADER_SLOT = 6;
+  localparam logic [7:0] KEPT_ADDRESS = 8'h5A;
+  localparam logic [63:0] KEPT_ENTRY = 64'h0000_00E4_0003_0053;
+  localparam logic [31:0] BAD_HEADERS [6] = '{
+    32'h000B_071A, 32'h0000_012D, 32'h0011_0096, 32'h0000_0400, 32'h0000_0659, 32'h001F_03FF
+  };
+
+  // {LEN, CNT} of refused entries
+  localparam logic [7:0] BAD_FIELDS [8] = '{
+    8'h03, 8'hA3, 8'hF3, 8'h30, 8'h3D, 8'h3F, 8'hCE, 8'h00
+  };
+
   logic clk = 1'b0;
   logic pclk = 1'b0;
   logic rst_n = 1'b0;
@@ -2191,6 +2222,245 @@
     end
   endtask
 
+  // A core reset falls at every clk cycle from 0 to 63 after the setup edge
+  // of a core access, so it meets every step of the handshake and of the
+  // answer's way back through the synchronizer. Each access must end with
+  // PSLVERR and change nothing, or with its own answer as if there had been
+  // no reset. The hold is 8 + (offset + 11 * kind) mod 31 clk cycles, so each
+  // kind gets every hold from 8 to 38. Each case waits for the copy after
+  // its reset, about 1.2 us, so the header write to the selected codebook
+  // and CB_CMD with both bits take only offsets 16 to 47, from the request's
+  // arrival in the core to the end of the access.
+  task automatic run_reset_in_access();
+    int with_error [ACCESS_KINDS];
+    int without_error [ACCESS_KINDS];
+    int failed [ACCESS_KINDS];
+    bit ctrl;
+    write_entry(int'(KEPT_ADDRESS[7:4]), int'(KEPT_ADDRESS[3:0]), KEPT_ENTRY);
+    set_rate(RESET_RATE);
+    set_enable(1'b1);
+    ctrl = 1'b1;
+    apb_expect(RATE, RESET_RATE, 32'hF);
+    apb_expect(STATUS, STATUS_IDLE);
+
+    for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
+      bit hold_seen [HOLD_VALUES];
+      int first;
+      int last;
+      entry_t staged;
+      first = kind >= KIND_HEADER_IN_USE ? EXTRA_FIRST : 0;
+      last = kind >= KIND_HEADER_IN_USE ? EXTRA_LAST : RESET_OFFSETS - 1;
+      with_error[kind] = 0;
+      without_error[kind] = 0;
+      failed[kind] = 0;
+      foreach (hold_seen[j]) hold_seen[j] = 1'b0;
+
+      // Store command words. A bad entry writes only CB_DATA0 in each case.
+      staged = KEPT_ENTRY ^ 64'h0000_5A00_0000_0000;
+      if (kind == KIND_BAD_ENTRY || kind == KIND_BOTH_BITS) begin
+        apb_write(CB_ADDR, {24'h0, KEPT_ADDRESS});
+        apb_write(CB_DATA0, staged[31:0]);
+        apb_write(CB_DATA1, staged[63:32]);
+      end
+
+      for (int offset = first; offset <= last; offset++) begin
+        int hold;
+        int errors_before;
+        bit error_flag;
+        hold = HOLD_SHORTEST + (offset + 11 * kind) % HOLD_VALUES;
+        hold_seen[hold - HOLD_SHORTEST] = 1'b1;
+        errors_before = errors;
+
+        // A case takes about 1.3 us, most of it the copy, so the watchdog
+        // restarts with each one
+        watchdog_end = $realtime + watchdog_ns;
+        reset_in_access_case(kind, offset, hold, ctrl, error_flag);
+        if (error_flag) with_error[kind]++;
+        else without_error[kind]++;
+        if (errors != errors_before) failed[kind]++;
+      end
+
+      // Refused registers after the series. Every refused write carries
+      // another value than the register holds, so one that took effect
+      // stays visible here.
+      if (kind == KIND_RATE_WRITE) apb_expect(RATE, RESET_RATE, 32'hF);
+      if (kind == KIND_BOTH_BITS) begin
+        apb_expect(CB_DATA0, staged[31:0]);
+        apb_expect(CB_DATA1, staged[63:32]);
+      end
+      if (kind == KIND_BAD_ENTRY || kind == KIND_BOTH_BITS) expect_entry(int'(KEPT_ADDRESS[7:4]), int'(KEPT_ADDRESS[3:0]));
+
+      // RATE writes need CTRL.EN at 1
+      if (!ctrl) begin
+        set_enable(1'b1);
+        ctrl = 1'b1;
+      end
+
+      foreach (hold_seen[j]) begin
+        if (!hold_seen[j]) fail($sformatf("%s: no reset held for %0d cycles", access_kind_name(kind), j + HOLD_SHORTEST));
+      end
+      $display("reset in access, %s: offsets %0d to %0d, %0d with PSLVERR, %0d without, %0d failed",
+               access_kind_name(kind), first, last, with_error[kind], without_error[kind], failed[kind]);
+    end
+
+    // Nothing left behind
+    for (int c = 0; c < 16; c++) begin
+      apb_expect(HDR + 12'(4 * c), apb_header[c]);
+      if (!header_legal(apb_header[c])) fail($sformatf("HDR[%0d] holds %08h, out of range", c, apb_header[c]));
+    end
+    apb_expect(RATE, RESET_RATE, 32'hF);
+    check_counters();
+
+    // Codebook 5 maps with the header that HDR holds. An out-of-range header
+    // left in the core gives blocks of another size, which the reference
+    // model catches. 32 blocks of 300 bits fill whole beats.
+    watchdog_end = $realtime + watchdog_ns;
+    stop_core();
+    drain();
+    in_mode = IN_SUSTAINED;
+    stream_blocks(BAD_HEADER_SLOT, 32);
+  endtask
+
+  // Names in messages
+  function automatic string access_kind_name(input int kind);
+    case (kind)
+      KIND_BAD_HEADER: return "header out of range";
+      KIND_HEADER: return "header write";
+      KIND_CTRL: return "CTRL write";
+      KIND_BAD_ENTRY: return "bad CB_CMD.WRITE";
+      KIND_RATE_WRITE: return "RATE write with EN";
+      KIND_RATE_READ: return "RATE read";
+      KIND_STATUS_READ: return "STATUS read";
+      KIND_HEADER_IN_USE: return "header in use";
+      default: return "CB_CMD both bits";
+    endcase
+  endfunction
+
+  // One access and the reset that meets it, then the core's copies and the
+  // register written, after the copy that follows the reset
+  task automatic reset_in_access_case(input int kind, input int offset, input int hold, inout bit ctrl,
+                                      output bit error_flag);
+    string name;
+    bit write;
+    logic [11:0] address;
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [7:0] fields;
+    int slot;
+    int waits;
+    realtime fall;
+    name = $sformatf("%s at offset %0d, held %0d", access_kind_name(kind), offset, hold);
+    write = 1'b1;
+    slot = -1;
+    value = 32'h0;
+
+    // The access
+    case (kind)
+      KIND_BAD_HEADER: begin
+        slot = BAD_HEADER_SLOT;
+        value = BAD_HEADERS[offset % 6];
+      end
+      KIND_HEADER: begin
+        slot = HEADER_SLOT;
+        value = offset % 2 == 0 ? 32'(100 + 3 * offset) : 32'h400 | 32'(300 + 4 * offset);
+      end
+      KIND_HEADER_IN_USE: begin
+        slot = RESET_RATE;
+        value = 32'(120 + offset);
+      end
+      KIND_CTRL: begin
+        address = CTRL;
+        value = {31'h0, !ctrl};
+      end
+      KIND_BAD_ENTRY: begin
+        address = CB_CMD;
+        value = 32'h1;
+        fields = BAD_FIELDS[offset % 8];
+        apb_write(CB_DATA0, {8'(offset), 4'h0, fields[3:0], 3'h0, 9'h0B5, fields[7:4]});
+      end
+      KIND_BOTH_BITS: begin
+        address = CB_CMD;
+        value = 32'h3;
+      end
+      KIND_RATE_WRITE: begin
+        address = RATE;
+        value = (RESET_RATE + 1 + offset % 15) % 16;
+      end
+      KIND_RATE_READ: begin
+        address = RATE;
+        write = 1'b0;
+      end
+      default: begin
+        address = STATUS;
+        write = 1'b0;
+      end
+    endcase
+    if (slot >= 0) address = HDR + 12'(4 * slot);
+
+    @(negedge pclk);
+    fork
+      apb_access(write, address, value, data, error_flag, waits, 1'b1);
+      begin
+        #(pclk_period / 2.0 + offset * clk_period);
+        fall = $realtime;
+        assert_core_reset();
+        #(hold * clk_period);
+        release_core_reset();
+      end
+    join
+
+    // Its answer
+    case (kind)
+      KIND_HEADER: begin
+        if (!error_flag) apb_header[slot] = value & HEADER_MASK;
+        core_header[slot] = apb_header[slot];
+      end
+      KIND_CTRL: begin
+        if (!error_flag) ctrl = value[0];
+        stopping = !ctrl;
+      end
+      KIND_RATE_READ: begin
+        if (!error_flag && data != RESET_RATE) fail($sformatf("%s: RATE reads %08h, expected %08h", name, data, RESET_RATE));
+      end
+      KIND_STATUS_READ: begin
+        if (!error_flag && data != STATUS_IDLE) fail($sformatf("%s: STATUS reads %08h, expected %08h", name, data, STATUS_IDLE));
+      end
+      default: begin
+        if (!error_flag) fail($sformatf("%s: refused access completed without PSLVERR", name));
+      end
+    endcase
+
+    // The pclk side sees the reset within three pclk cycles of the pin
+    while ($realtime < fall + 3.0 * pclk_period) @(negedge pclk);
+    wait_core_ready();
+
+    // READY rises as the last step of the copy is answered, and that step
+    // drains four pclk cycles later. The CTRL read covers the drain, so the
+    // next access is sent at its first access edge.
+    apb_read(CTRL, data);
+    if (data != {31'h0, ctrl}) begin
+      fail($sformatf("%s: CTRL reads %08h, expected %08h", name, data, {31'h0, ctrl}));
+      ctrl = data[0];
+      stopping = !ctrl;
+    end
+    if (slot >= 0) begin
+      apb_read(HDR + 12'(4 * slot), data);
+      if (data != apb_header[slot]) begin
+        fail($sformatf("%s: HDR[%0d] reads %08h, expected %08h", name, slot, data, apb_header[slot]));
+
+        // Put the model or the register right, so the next access is judged
+        // alone. The selected codebook's header can't be written, and only
+        // legal values are written to it.
+        if (slot == RESET_RATE) begin
+          apb_header[slot] = data;
+          core_header[slot] = data;
+        end else begin
+          write_header(slot, apb_header[slot]);
+        end
+      end
+    end
+  endtask
+
   // APB reset alone in traffic: registers back to defaults, a first-cycle
   // access, and the core finishing the blocks it took before it stops.
   // Then APB resets against the steps of a store write, and core accesses
@@ -2939,6 +3209,7 @@
       "negative": run_negative();
       "offsets": run_offsets();
       "single_block": run_single_block();
+      "reset_in_access": run_reset_in_access();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -2946,7 +3217,7 @@
   function automatic real test_pclk(input string name);
     real pclk_override;
     if ($value$plusargs("pclk_ns=%f", pclk_override)) return pclk_override;
-    return (name == "apb_reset" || name == "core_reset") ? 10.0 : 3.3;
+    return (name == "apb_reset" || name == "core_reset" || name == "reset_in_access") ? 10.0 : 3.3;
   endfunction
 
   // Gate simulation fills variables that have no initial value

// Author-side checks of the top level with uniform codebooks only
`timescale 1ns / 1ps

module pcdm_top_author_tb;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  // Device
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] out_data;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_out;

  pcdm_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // Register offsets
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] RATE = 12'h004;
  localparam logic [11:0] ARM_BLOCK = 12'h008;
  localparam logic [11:0] ARM = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] CORE = 12'h014;
  localparam logic [11:0] BLOCKS_IN = 12'h018;
  localparam logic [11:0] BLOCKS_OUT = 12'h01C;
  localparam logic [11:0] HDR = 12'h040;
  localparam logic [11:0] CB_ADDR = 12'h080;
  localparam logic [11:0] CB_DATA0 = 12'h084;
  localparam logic [11:0] CB_DATA1 = 12'h088;
  localparam logic [11:0] CB_CMD = 12'h08C;

  int errors = 0;
  string test_name;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) break;
      waits++;
      if (waits > 2000) begin
        fail($sformatf("APB access to %03h never completes", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_access(1'b1, address, wdata, rdata, error, waits);
    if (error != expect_error) begin
      fail($sformatf("write %03h <= %08h: pslverr %0d, expected %0d", address, wdata, error, expect_error));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb_access(1'b0, address, 32'd0, rdata, error, waits);
    if (error != expect_error || (!error && rdata != expected)) begin
      fail($sformatf("read %03h: %08h pslverr %0d, expected %08h pslverr %0d",
                     address, rdata, error, expected, expect_error));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    int waits;
    apb_access(1'b0, address, 32'd0, rdata, error, waits);
    if (error) fail($sformatf("read %03h: unexpected pslverr", address));
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      read_register(CORE, value);
      tries++;
    end while (value[1] == 1'b0 && tries < 500);
    if (value[1] == 1'b0) fail("CORE.READY never set");
  endtask

  // Model of the core copies
  logic [20:0] header [16];
  int          base_codebook = 0;
  int          arm_at = -1;
  int          arm_codebook = 0;

  function automatic int codebook_of(input int block);
    if (arm_at >= 0 && block >= arm_at) return arm_codebook;
    return base_codebook;
  endfunction

  // Framer
  int     valid_percent = 100;
  bit     framer_on = 1'b0;
  bit     sent_bits [$];
  longint beats_taken = 0;
  longint bits_taken = 0;

  function automatic logic [127:0] random_beat();
    logic [127:0] value;
    for (int w = 0; w < 4; w++) value[32*w +: 32] = $urandom;
    return value;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        for (int b = 0; b < 128; b++) sent_bits.push_back(in_data[b]);
        beats_taken++;
        bits_taken += 128;
      end
      if (!in_valid || in_ready) begin
        if (framer_on && ($urandom_range(99) < valid_percent)) begin
          in_valid <= 1'b1;
          in_data <= random_beat();
        end else begin
          in_valid <= 1'b0;
        end
      end
    end
  end

  // The interface allows in_ready to depend only on state, and the design
  // must not take a beat before the configuration copy.
  always @(posedge clk) begin
    if (rst_n && in_ready && !dut.u_core_regs.configured) fail("in_ready high before the configuration copy");
  end

  // Expected amplitudes
  logic [1:0] expected [$];
  int         blocks_mapped = 0;
  int         blocks_checked = 0;
  int         amps_checked = 0;
  bit         pad_allowed = 1'b0;
  bit         checking = 1'b0;
  int         block_end_position [$];

  task automatic map_blocks();
    forever begin
      int c;
      int bits;
      int width;
      c = codebook_of(blocks_mapped);
      bits = int'(header[c][9:0]);
      width = header[c][10] ? 2 : 1;
      if (sent_bits.size() < bits) break;
      // bits held after a stop at a block boundary are not a block yet
      if (blocks_mapped >= int'(dut.u_core_regs.block_count)) break;
      begin
        bit block [600];
        for (int b = 0; b < 600; b++) block[b] = 1'b0;
        for (int b = 0; b < bits; b++) block[b] = sent_bits.pop_front();
        for (int j = 0; j < 300; j++) begin
          if (width == 1) expected.push_back({1'b0, block[j]});
          else expected.push_back({block[2 * j], block[2 * j + 1]});
        end
      end
      blocks_mapped++;
    end
  endtask

  longint beat_cycle [$];
  longint beats_out = 0;
  int     amps_in_block = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready && checking) begin
      map_blocks();
      beat_cycle.push_back(cycle);
      beats_out++;
      for (int j = 0; j < 64; j++) begin
        logic [1:0] want;
        if (expected.size() == 0) begin
          if (!pad_allowed) begin
            fail($sformatf("beat %0d amplitude %0d has no expected value", beats_out - 1, j));
            break;
          end
          want = 2'd0;
          if (amps_in_block != 0) fail("padding inside a block");
        end else begin
          want = expected.pop_front();
          amps_in_block++;
          if (amps_in_block == 300) begin
            amps_in_block = 0;
            blocks_checked++;
          end
        end
        if (out_data[2 * j +: 2] !== want) begin
          fail($sformatf("beat %0d amplitude %0d (block %0d): %0d, expected %0d",
                         beats_out - 1, j, blocks_checked, out_data[2 * j +: 2], want));
        end
        amps_checked++;
      end
    end
  end

  // Reads of the partitions and their latency to out_data
  int     read_count [4];
  longint read_issue [$];
  longint read_position [$];
  int     read_amps [$];
  int     latency_first_bad = 0;
  int     latency_first_seen = 0;
  int     latency_residue_six = 0;
  int     latency_residue_short = 0;
  bit     measure_latency = 1'b0;

  always @(posedge clk) begin
    if (rst_n && measure_latency) begin
      for (int p = 0; p < 4; p++) begin
        if (dut.u_interleaver.ob_rd[p]) begin
          int block;
          int pair;
          block = p + 4 * (read_count[p] / 5);
          pair = read_count[p] % 5;
          read_issue.push_back(cycle);
          read_position.push_back(longint'(300) * block + 64 * pair);
          read_amps.push_back(pair == 4 ? 44 : 64);
          read_count[p]++;
        end
      end
    end
  end

  task automatic check_latency();
    for (int r = 0; r < read_issue.size(); r++) begin
      longint first_beat;
      longint last_beat;
      first_beat = read_position[r] / 64;
      last_beat = (read_position[r] + read_amps[r] - 1) / 64;
      if (last_beat >= beat_cycle.size()) continue;
      latency_first_seen++;
      if (beat_cycle[first_beat] - read_issue[r] != 5) latency_first_bad++;
      if (last_beat != first_beat) begin
        if (beat_cycle[last_beat] - read_issue[r] == 6) latency_residue_six++;
        if (beat_cycle[last_beat] - read_issue[r] < 6) latency_residue_short++;
      end
    end
  endtask

  // Stream control
  task automatic stream_reset();
    sent_bits.delete();
    expected.delete();
    blocks_mapped = 0;
    blocks_checked = 0;
    amps_in_block = 0;
    beat_cycle.delete();
    beats_out = 0;
    pad_allowed = 1'b0;
    for (int p = 0; p < 4; p++) read_count[p] = 0;
    read_issue.delete();
    read_position.delete();
    read_amps.delete();
  endtask

  task automatic set_header(input int c, input int bits, input bit two_bits, input bit expect_error);
    logic [31:0] value;
    value = {11'd0, 5'd0, 5'd0, two_bits, 10'(bits)};
    write_expect(HDR + 12'(4 * c), value, expect_error);
    if (!expect_error) header[c] = value[20:0];
  endtask

  // Stop the stream, let the core drain and compare the counters. The
  // framer keeps offering beats, since the block in progress still needs
  // its bits after CTRL.EN falls.
  task automatic drain_and_check();
    logic [31:0] value;
    int tries;
    write_expect(CTRL, 32'd0, 1'b0);
    pad_allowed = 1'b1;
    tries = 0;
    do begin
      read_register(STATUS, value);
      tries++;
    end while (value[2] == 1'b0 && tries < 2000);
    if (value[2] == 1'b0) fail("STATUS.IDLE never set");
    framer_on = 1'b0;
    repeat (20) @(posedge clk);
    map_blocks();
    if (expected.size() != 0) fail($sformatf("%0d amplitudes never delivered", expected.size()));
    read_expect(BLOCKS_IN, 32'(blocks_mapped), 1'b0);
    read_expect(BLOCKS_OUT, 32'(blocks_checked), 1'b0);
    if (blocks_checked != blocks_mapped) fail("blocks taken and delivered differ");
    pad_allowed = 1'b0;
  endtask

  task automatic core_reset(input int length);
    checking = 1'b0;
    framer_on = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    stream_reset();
    rst_n = 1'b1;
    checking = 1'b1;
  endtask

  task automatic wait_blocks(input int count);
    int tries;
    tries = 0;
    while (blocks_checked < count && tries < 200000) begin
      @(posedge clk);
      tries++;
    end
    if (blocks_checked < count) fail($sformatf("only %0d of %0d blocks delivered", blocks_checked, count));
  endtask

  // Tests
  task automatic test_registers();
    logic [31:0] value;
    read_expect(CTRL, 32'd0, 1'b0);
    read_expect(RATE, 32'd0, 1'b0);
    read_expect(ARM_BLOCK, 32'd0, 1'b0);
    read_expect(ARM, 32'd0, 1'b0);
    read_expect(STATUS, 32'd4, 1'b0);
    read_expect(CORE, 32'd2, 1'b0);
    read_expect(BLOCKS_IN, 32'd0, 1'b0);
    read_expect(BLOCKS_OUT, 32'd0, 1'b0);
    for (int c = 0; c < 16; c++) read_expect(HDR + 12'(4 * c), 32'h12C, 1'b0);
    read_expect(CB_ADDR, 32'd0, 1'b0);
    read_expect(CB_DATA0, 32'd0, 1'b0);
    read_expect(CB_DATA1, 32'd0, 1'b0);
    read_expect(CB_CMD, 32'd0, 1'b0);

    // unknown offsets
    read_expect(12'h020, 32'd0, 1'b1);
    read_expect(12'h03C, 32'd0, 1'b1);
    read_expect(12'h090, 32'd0, 1'b1);
    read_expect(12'hFFC, 32'd0, 1'b1);
    write_expect(12'h024, 32'd1, 1'b1);

    // local registers
    write_expect(ARM_BLOCK, 32'hA5A5_0001, 1'b0);
    read_expect(ARM_BLOCK, 32'hA5A5_0001, 1'b0);
    write_expect(CB_ADDR, 32'hFFFF_FF37, 1'b0);
    read_expect(CB_ADDR, 32'h37, 1'b0);
    write_expect(CB_DATA0, 32'h1234_5678, 1'b0);
    write_expect(CB_DATA1, 32'h9ABC_DEF0, 1'b0);
    read_expect(CB_DATA0, 32'h1234_5678, 1'b0);
    read_expect(CB_DATA1, 32'h9ABC_DEF0, 1'b0);
    write_expect(CORE, 32'd0, 1'b0);
    write_expect(BLOCKS_IN, 32'd5, 1'b0);
    read_expect(BLOCKS_IN, 32'd0, 1'b0);

    // headers
    set_header(5, 200, 1'b0, 1'b0);
    read_expect(HDR + 12'd20, 32'd200, 1'b0);
    write_expect(HDR + 12'd20, 32'hFFE0_F9FF, 1'b1);
    write_expect(HDR + 12'd20, 32'd0, 1'b1);
    write_expect(HDR + 12'd20, 32'd301, 1'b1);
    write_expect(HDR + 12'd20, 32'h0000_0400 | 32'd601, 1'b1);
    write_expect(HDR + 12'd20, 32'h0011_0000 | 32'd100, 1'b1);
    read_expect(HDR + 12'd20, 32'd200, 1'b0);
    write_expect(HDR + 12'd20, 32'hFFE0_FC00 | 32'h0010_0000 | 32'd600, 1'b0);
    read_expect(HDR + 12'd20, 32'h0010_0658, 1'b0);
    set_header(0, 100, 1'b0, 1'b1);

    // rate and control
    write_expect(RATE, 32'd5, 1'b0);
    read_expect(RATE, 32'd5, 1'b0);
    set_header(5, 300, 1'b0, 1'b1);
    set_header(0, 120, 1'b0, 1'b0);
    write_expect(CTRL, 32'd1, 1'b0);
    read_expect(CTRL, 32'd1, 1'b0);
    write_expect(RATE, 32'd0, 1'b1);
    read_expect(RATE, 32'd5, 1'b0);
    write_expect(CTRL, 32'd0, 1'b0);
    write_expect(RATE, 32'd0, 1'b0);

    // store
    write_expect(CB_ADDR, 32'h32, 1'b0);
    write_expect(CB_DATA0, 32'h0002_0053, 1'b0);
    write_expect(CB_DATA1, 32'hDEAD_BEEF, 1'b0);
    write_expect(CB_CMD, 32'd1, 1'b0);
    write_expect(CB_ADDR, 32'h33, 1'b0);
    write_expect(CB_DATA0, 32'h000C_0FF9, 1'b0);
    write_expect(CB_DATA1, 32'h0BAD_F00D, 1'b0);
    write_expect(CB_CMD, 32'd1, 1'b0);
    write_expect(CB_ADDR, 32'h32, 1'b0);
    write_expect(CB_DATA0, 32'd0, 1'b0);
    write_expect(CB_DATA1, 32'd0, 1'b0);
    write_expect(CB_CMD, 32'd2, 1'b0);
    read_expect(CB_DATA0, 32'h0002_0053, 1'b0);
    read_expect(CB_DATA1, 32'hDEAD_BEEF, 1'b0);
    write_expect(CB_ADDR, 32'h33, 1'b0);
    write_expect(CB_CMD, 32'd2, 1'b0);
    read_expect(CB_DATA0, 32'h000C_0FF9, 1'b0);
    read_expect(CB_DATA1, 32'h0BAD_F00D, 1'b0);
    write_expect(CB_DATA0, 32'h0002_0000, 1'b0);
    write_expect(CB_CMD, 32'd1, 1'b1);
    write_expect(CB_DATA0, 32'h0002_000A, 1'b0);
    write_expect(CB_CMD, 32'd1, 1'b1);
    write_expect(CB_DATA0, 32'h0000_0003, 1'b0);
    write_expect(CB_CMD, 32'd1, 1'b1);
    write_expect(CB_DATA0, 32'h000D_0003, 1'b0);
    write_expect(CB_CMD, 32'd1, 1'b1);
    write_expect(CB_CMD, 32'd3, 1'b1);
    write_expect(CB_CMD, 32'd0, 1'b0);
    write_expect(CB_CMD, 32'd2, 1'b0);
    read_expect(CB_DATA0, 32'h000C_0FF9, 1'b0);
    write_expect(CB_ADDR, 32'h05, 1'b0);
    write_expect(CB_DATA0, 32'h0001_0001, 1'b0);
    write_expect(CB_CMD, 32'd1, 1'b1);

    // arming without traffic: pending, then a late one
    write_expect(ARM_BLOCK, 32'd100, 1'b0);
    write_expect(ARM, 32'd7, 1'b0);
    read_expect(ARM, 32'd7, 1'b0);
    read_expect(STATUS, 32'd5, 1'b0);
    set_header(7, 90, 1'b0, 1'b1);
    read_expect(RATE, 32'd0, 1'b0);
    write_expect(ARM_BLOCK, 32'hFFFF_FFFF, 1'b0);
    write_expect(ARM, 32'd8, 1'b0);
    read_expect(STATUS, 32'd7, 1'b0);
    write_expect(STATUS, 32'd1, 1'b0);
    read_expect(STATUS, 32'd7, 1'b0);
    write_expect(STATUS, 32'd2, 1'b0);
    read_expect(STATUS, 32'd5, 1'b0);
    write_expect(ARM_BLOCK, 32'd0, 1'b0);
    write_expect(ARM, 32'd0, 1'b0);
    read_expect(RATE, 32'd0, 1'b0);
    set_header(7, 90, 1'b0, 1'b0);
  endtask

  task automatic run_traffic(input int codebook, input int bits, input bit two_bits, input int blocks);
    set_header(codebook, bits, two_bits, 1'b0);
    write_expect(RATE, 32'(codebook), 1'b0);
    base_codebook = codebook;
    arm_at = -1;
    framer_on = 1'b1;
    write_expect(CTRL, 32'd1, 1'b0);
    wait_blocks(blocks);
    drain_and_check();
  endtask

  // B = 90: a beat that touches three blocks is taken over two cycles
  int three_block_beats = 0;
  int three_block_stalls = 0;
  bit watch_phases = 1'b0;
  longint phase_bits = 0;
  bit phase_seen [64];

  always @(posedge clk) begin
    if (rst_n && watch_phases && in_valid && in_ready) begin
      int first;
      int starts;
      first = int'(phase_bits % 90);
      starts = 0;
      for (int b = 0; b < 128; b++) begin
        if ((phase_bits + b) % 90 == 0) begin
          phase_seen[b / 2] = 1'b1;
          if (b != 0) starts++;
        end
      end
      if (starts >= 2 && first != 0) begin
        three_block_beats++;
        @(posedge clk);
        if (!in_ready) three_block_stalls++;
      end
      phase_bits += 128;
    end
  end

  task automatic test_b90();
    watch_phases = 1'b1;
    phase_bits = 0;
    valid_percent = 100;
    run_traffic(1, 90, 1'b0, 200);
    watch_phases = 1'b0;
    for (int k = 0; k < 64; k++) if (!phase_seen[k]) fail($sformatf("phase %0d not covered", k));
    if (three_block_beats == 0 || three_block_stalls != three_block_beats) begin
      fail($sformatf("three-block beats %0d, stalls after them %0d", three_block_beats, three_block_stalls));
    end
    $display("B=90: %0d blocks, %0d three-block beats, each followed by in_ready low", blocks_checked,
             three_block_beats);
  endtask

  // B = 600 at full rate: the framer is never held back while queues have room
  task automatic test_b600();
    longint start_cycle;
    longint start_bits;
    longint start_amps;
    real bits_per_cycle;
    real amps_per_kcycle;
    set_header(15, 600, 1'b1, 1'b0);
    write_expect(RATE, 32'd15, 1'b0);
    base_codebook = 15;
    valid_percent = 100;
    framer_on = 1'b1;
    write_expect(CTRL, 32'd1, 1'b0);
    wait_blocks(40);
    start_cycle = cycle;
    start_bits = bits_taken;
    start_amps = amps_checked;
    wait_blocks(240);
    bits_per_cycle = real'(bits_taken - start_bits) / real'(cycle - start_cycle);
    amps_per_kcycle = 1000.0 * real'(amps_checked - start_amps) / real'(cycle - start_cycle);
    $display("B=600: %0.1f bits a cycle in, %0.0f amplitudes per 1000 cycles out", bits_per_cycle, amps_per_kcycle);
    if (bits_per_cycle < 100.0) fail("input below 100 bits a cycle at B = 600");
    drain_and_check();
  endtask

  task automatic test_latency();
    measure_latency = 1'b1;
    valid_percent = 100;
    run_traffic(2, 300, 1'b0, 120);
    measure_latency = 1'b0;
    check_latency();
    $display("latency: %0d pairs, first amplitude at 5 cycles in all but %0d, residue at 6 cycles %0d times, below 6 %0d times",
             latency_first_seen, latency_first_bad, latency_residue_six, latency_residue_short);
    if (latency_first_seen < 100 || latency_first_bad != 0 || latency_residue_six == 0 || latency_residue_short != 0) begin
      fail("read to out_data latency");
    end
  endtask

  task automatic test_arming();
    logic [31:0] value;
    set_header(2, 300, 1'b0, 1'b0);
    set_header(3, 600, 1'b1, 1'b0);
    write_expect(RATE, 32'd2, 1'b0);
    base_codebook = 2;
    write_expect(ARM_BLOCK, 32'd40, 1'b0);
    write_expect(ARM, 32'd3, 1'b0);
    arm_at = 40;
    arm_codebook = 3;
    read_expect(STATUS, 32'd5, 1'b0);
    set_header(3, 300, 1'b0, 1'b1);
    valid_percent = 70;
    out_ready = 1'b1;
    framer_on = 1'b1;
    write_expect(CTRL, 32'd1, 1'b0);
    wait_blocks(45);
    read_expect(STATUS, 32'd0, 1'b0);
    read_expect(RATE, 32'd3, 1'b0);
    set_header(3, 300, 1'b0, 1'b1);

    // late arming: block 10 has long started
    write_expect(ARM_BLOCK, 32'd10, 1'b0);
    write_expect(ARM, 32'd2, 1'b0);
    read_register(STATUS, value);
    if (value[1:0] != 2'b10) fail("late arming not flagged");
    write_expect(STATUS, 32'd2, 1'b0);
    wait_blocks(60);
    read_expect(RATE, 32'd3, 1'b0);

    // the old codebook is free once every partition has moved on
    drain_and_check();
    set_header(2, 280, 1'b0, 1'b0);
    set_header(3, 300, 1'b0, 1'b1);

    // codebook 3 is no longer selected but still held by the partitions
    write_expect(RATE, 32'd2, 1'b0);
    base_codebook = 2;
    arm_at = -1;
    set_header(3, 300, 1'b0, 1'b1);
    write_expect(CB_ADDR, 32'h30, 1'b0);
    write_expect(CB_DATA0, 32'h0001_0001, 1'b0);
    write_expect(CB_CMD, 32'd1, 1'b1);
    write_expect(CB_ADDR, 32'h40, 1'b0);
    write_expect(CB_CMD, 32'd1, 1'b0);
  endtask

  task automatic test_stalls();
    set_header(4, 150, 1'b0, 1'b0);
    set_header(6, 510, 1'b1, 1'b0);
    write_expect(RATE, 32'd4, 1'b0);
    base_codebook = 4;
    write_expect(ARM_BLOCK, 32'd33, 1'b0);
    write_expect(ARM, 32'd6, 1'b0);
    arm_at = 33;
    arm_codebook = 6;
    valid_percent = 60;
    framer_on = 1'b1;
    write_expect(CTRL, 32'd1, 1'b0);
    fork
      begin
        repeat (6000) begin
          @(negedge clk);
          out_ready = ($urandom_range(99) < 55);
        end
        out_ready = 1'b1;
      end
    join
    wait_blocks(60);
    drain_and_check();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit error;
    int waits;

    // core reset alone, with a core access pending
    set_header(2, 300, 1'b0, 1'b0);
    write_expect(RATE, 32'd2, 1'b0);
    base_codebook = 2;
    arm_at = -1;
    valid_percent = 100;
    framer_on = 1'b1;
    write_expect(CTRL, 32'd1, 1'b0);
    wait_blocks(20);
    fork
      apb_access(1'b0, BLOCKS_IN, 32'd0, value, error, waits);
      begin
        wait (dut.u_apb_regs.request == 1'b1);
        core_reset(30);
      end
    join
    if (!error) fail("core access pending at a core reset completed without pslverr");

    // access in the first pclk cycle after the reset ends: either refused
    // while IN_RESET is still seen, or answered once the copy is done
    apb_access(1'b0, RATE, 32'd0, value, error, waits);
    if (!error && value != 32'd2) fail("RATE after core reset");
    $display("access right after core reset: pslverr %0d after %0d waits", error, waits);
    wait_core_ready();
    read_expect(RATE, 32'd2, 1'b0);
    read_expect(CTRL, 32'd1, 1'b0);
    read_expect(BLOCKS_OUT, 32'd0, 1'b0);
    framer_on = 1'b1;
    wait_blocks(30);

    // core reset while the copy runs
    core_reset(3);
    repeat (200) @(posedge clk);
    core_reset(2);
    wait_core_ready();
    framer_on = 1'b1;
    wait_blocks(20);

    // APB reset alone in traffic: the core finishes what it took and stops
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    read_expect(CTRL, 32'd0, 1'b0);
    read_expect(HDR + 12'd8, 32'h12C, 1'b0);
    repeat (5) @(posedge pclk);
    framer_on = 1'b0;
    pad_allowed = 1'b1;
    begin
      int tries;
      tries = 0;
      do begin
        read_register(STATUS, value);
        tries++;
      end while (value[2] == 1'b0 && tries < 2000);
      if (value[2] == 1'b0) fail("no stop after APB reset");
    end
    read_expect(RATE, 32'd2, 1'b0);
    for (int c = 0; c < 16; c++) header[c] = 21'h12C;

    // back to traffic on the core copies, then a reset that copies defaults
    core_reset(5);
    wait_core_ready();
    base_codebook = 0;
    run_traffic(0, 300, 1'b0, 12);

    // both resets released together: READY must wait for the copy
    checking = 1'b0;
    framer_on = 1'b0;
    @(negedge pclk);
    presetn = 1'b0;
    rst_n = 1'b0;
    repeat (10) @(negedge pclk);
    stream_reset();
    presetn = 1'b1;
    rst_n = 1'b1;
    checking = 1'b1;
    apb_access(1'b0, CORE, 32'd0, value, error, waits);
    $display("access right after both resets: CORE %0h", value);
    if (error || value[1]) fail("CORE.READY set before the copy after both resets");
    wait_core_ready();
    read_expect(CTRL, 32'd0, 1'b0);
    read_expect(RATE, 32'd0, 1'b0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    for (int c = 0; c < 16; c++) header[c] = 21'h12C;
    for (int k = 0; k < 64; k++) phase_seen[k] = 1'b0;
    repeat (5) @(posedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    wait_core_ready();

    case (test_name)
      "registers": test_registers();
      "b90": test_b90();
      "b600": test_b600();
      "latency": test_latency();
      "arming": test_arming();
      "stalls": test_stalls();
      "resets": test_resets();
      default: fail({"unknown test ", test_name});
    endcase

    if (errors == 0) $display("TEST PASS %s", test_name);
    else $display("TEST FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end

  initial begin
    #20ms;
    fail("watchdog");
    $display("TEST FAIL %s (watchdog)", test_name);
    $finish;
  end

endmodule

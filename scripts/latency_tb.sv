// Latency of pcdm_top: output buffer read to out_data, and block latency
`timescale 1ns / 1ps

module latency_tb;

  localparam int LIMIT = 6;
  localparam int BLOCK_WAIT_CYCLES = 8000;
  localparam int FEWEST_READS = 200;
  localparam int MAX_RUNS = 48;
  localparam int MAX_REPORTED = 30;
  localparam longint WATCHDOG_CYCLES = 1000000;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] RATE = 12'h004;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] CORE = 12'h014;
  localparam logic [11:0] HDR = 12'h040;
  localparam logic [11:0] CB_ADDR = 12'h080;
  localparam logic [11:0] CB_DATA0 = 12'h084;
  localparam logic [11:0] CB_DATA1 = 12'h088;
  localparam logic [11:0] CB_CMD = 12'h08C;

  // Codebooks: the reset value of slot 0, then the three of codebooks.hex
  localparam int CODEBOOKS = 4;
  localparam int CODEBOOK_SLOT [CODEBOOKS] = '{0, 1, 15, 0};
  localparam int CODEBOOK_BITS [CODEBOOKS] = '{300, 90, 570, 600};
  localparam int RESET_CODEBOOK = 0;
  localparam int SHORT_CODEBOOK = 1;
  localparam int LONG_CODEBOOK = 2;
  localparam int UNIFORM_CODEBOOK = 3;

  localparam int BLOCKS_MEASURED = 512;
  localparam int CLIMB_BITS = 90;

  localparam int SPARSE_PACES = 7;
  localparam int SPARSE_PACE [SPARSE_PACES] = '{16, 32, 48, 60, 72, 100, 250};
  localparam int BURSTS = 10;
  localparam int BURST_BLOCKS [BURSTS] = '{1, 3, 5, 16, 2, 9, 17, 4, 6, 1};
  localparam int BURST_GAP [BURSTS] = '{40, 70, 120, 60, 250, 600, 1500, 90, 64, 300};
  localparam int PAUSES = 4;
  localparam int PAUSE_CYCLES [PAUSES] = '{100, 500, 2000, 8000};

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] out_data;
  logic         out_valid;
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
    .out_ready   (1'b1),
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

  // Framer
  // A beat is offered while fewer than framer_target bits have been offered.
  // With framer_pace set, offers are spaced so that a block's bits arrive
  // every framer_pace cycles on average; framer_percent draws a random share
  // of the cycles on top. With framer_climb set, every block starts with
  // the bits of climb_entry (see Block latency). A core reset drops the beat
  // on offer.
  bit     framer_on = 1'b0;
  bit     framer_climb = 1'b0;
  logic [63:0] climb_entry = '0;
  longint framer_origin = 0;
  int     framer_percent = 100;
  int     framer_pace = 0;
  int     framer_bits = 300;
  longint framer_offered = 0;
  longint framer_target = 0;
  longint framer_credit = 0;
  longint cycle = 0;

  function automatic logic [127:0] climb_beat(input logic [127:0] random, input longint position);
    logic [127:0] data = random;
    for (int j = 0; j < 128; j++) begin
      automatic int offset = int'((position + j) % framer_bits);
      if (offset < CLIMB_BITS) data[j] = climb_entry[4 + offset % 3];
    end
    return data;
  endfunction

  always @(posedge clk) begin
    bit offer;
    logic [127:0] beat;
    cycle <= cycle + 1;
    if (framer_pace > 0 && framer_credit < 128 * framer_pace) begin
      framer_credit += framer_bits;
    end
    if (!in_valid || in_ready || !rst_n) begin
      offer = framer_on && framer_offered < framer_target && ($urandom % 100 < framer_percent)
           && (framer_pace == 0 || framer_credit >= 128 * framer_pace);
      in_valid <= offer;
      if (offer) begin
        beat = {$urandom, $urandom, $urandom, $urandom};
        in_data <= framer_climb ? climb_beat(beat, framer_offered - framer_origin) : beat;
        framer_offered += 128;
        if (framer_pace > 0) framer_credit -= 128 * framer_pace;
      end
    end
  end

  // Reads at the partitions' pins, and the pair each returns three cycles later
  logic [3:0]   read_pins;
  logic [127:0] pair_pins [4];

  assign read_pins = {dut.u_matcher3.ob_rd, dut.u_matcher2.ob_rd, dut.u_matcher1.ob_rd, dut.u_matcher0.ob_rd};
  assign pair_pins[0] = dut.u_matcher0.ob_data;
  assign pair_pins[1] = dut.u_matcher1.ob_data;
  assign pair_pins[2] = dut.u_matcher2.ob_data;
  assign pair_pins[3] = dut.u_matcher3.ob_data;

  int           current_run = 0;
  bit           stopping = 1'b0;
  bit           measuring = 1'b0;
  int           read_count [4];
  longint       read_cycle [$];
  int           read_block [$];
  int           read_offset [$];
  int           read_amps [$];
  int           read_partition [$];
  int           read_run [$];
  bit           read_stopping [$];
  int           pending [$];
  logic [127:0] read_pair [$];
  longint       beat_cycle [$];
  logic [127:0] beat_data [$];

  always @(posedge clk) begin
    if (rst_n && !measuring) begin
      for (int i = 0; i < pending.size(); i++) begin
        if (read_cycle[pending[i]] + 3 == cycle) begin
          read_pair[pending[i]] = pair_pins[read_partition[pending[i]]];
        end
      end
      while (pending.size() > 0 && read_cycle[pending[0]] + 3 <= cycle) begin
        void'(pending.pop_front());
      end
      for (int p = 0; p < 4; p++) begin
        if (read_pins[p]) begin
          pending.push_back(read_cycle.size());
          read_cycle.push_back(cycle);
          read_block.push_back(p + 4 * (read_count[p] / 5));
          read_offset.push_back(64 * (read_count[p] % 5));
          read_amps.push_back(read_count[p] % 5 == 4 ? 44 : 64);
          read_partition.push_back(p);
          read_run.push_back(current_run);
          read_stopping.push_back(stopping);
          read_pair.push_back('x);
          read_count[p]++;
        end
      end
      if (out_valid) begin
        beat_cycle.push_back(cycle);
        beat_data.push_back(out_data);
      end
    end
  end

  // Stream segments. A stop with CTRL.EN low completes the last beat with
  // zero amplitudes, so the first block after it starts a new beat.
  int     segment_block [$] = '{0};
  longint segment_start [$] = '{0};

  function automatic longint block_position(int block);
    int s = 0;
    while (s + 1 < segment_block.size() && segment_block[s + 1] <= block) s++;
    return segment_start[s] + longint'(300) * (block - segment_block[s]);
  endfunction

  // Runs
  string run_name [MAX_RUNS];
  int    run_codebook [MAX_RUNS];
  int    runs = 0;
  int    problems = 0;

  task automatic problem(input string text);
    problems++;
    if (measuring) $display("ERROR block latency: %s", text);
    else $display("ERROR run %0d (%s): %s", current_run, run_name[current_run], text);
  endtask

  // APB access: setup at a falling edge of pclk, then access until apb_pready
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error_flag);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #2.5;
      if (apb_pready === 1'b1) break;
      @(negedge pclk);
      waits++;
      if (waits > 2000) begin
        problem($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    rdata = apb_prdata;
    error_flag = apb_pslverr === 1'b1;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] ignored;
    bit error_flag;
    apb_access(1'b1, address, wdata, ignored, error_flag);
    if (error_flag) problem($sformatf("APB write %03h = %08h ended with PSLVERR", address, wdata));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit error_flag;
    apb_access(1'b0, address, 32'd0, rdata, error_flag);
    if (error_flag) problem($sformatf("APB read %03h ended with PSLVERR", address));
  endtask

  // Codebook load from the image of codebooks.hex: header, then each entry
  // through CB_ADDR, CB_DATA0, CB_DATA1 and CB_CMD.WRITE
  logic [63:0] image [272];

  task automatic program_codebook(input int codebook);
    int slot = CODEBOOK_SLOT[codebook];
    logic [31:0] header = image[17 * slot][31:0];
    if (image[17 * slot][63:32] !== 32'd0 || int'(header[9:0]) != CODEBOOK_BITS[codebook]
        || header[20:16] > 5'd16) begin
      problem($sformatf("codebook slot %0d has header %016h, not one of %0d bits", slot, image[17 * slot],
                        CODEBOOK_BITS[codebook]));
      return;
    end
    apb_write(HDR + 12'(4 * slot), header);
    for (int e = 0; e < int'(header[20:16]); e++) begin
      apb_write(CB_ADDR, {24'd0, 4'(slot), 4'(e)});
      apb_write(CB_DATA0, image[17 * slot + 1 + e][31:0]);
      apb_write(CB_DATA1, image[17 * slot + 1 + e][63:32]);
      apb_write(CB_CMD, 32'd1);
    end
  endtask

  // Traffic
  task automatic set_framer(input int pace, input int percent);
    @(negedge clk);
    framer_pace = pace;
    framer_percent = percent;
    framer_credit = 0;
  endtask

  task automatic wait_offered(input longint target);
    longint spent = 0;
    @(negedge clk);
    framer_on = 1'b1;
    framer_target = target;
    while (framer_offered < target || in_valid) begin
      @(negedge clk);
      spent++;
      if (spent > 200000) begin
        problem($sformatf("input stalled at bit %0d of %0d", framer_offered, target));
        return;
      end
    end
  endtask

  // Blocks, in tenths of a block so that input can stop inside one
  task automatic drive(input int tenths, input int pace = 0, input int percent = 100);
    set_framer(pace, percent);
    wait_offered(framer_offered + longint'(framer_bits) * tenths / 10);
  endtask

  task automatic start_run(input string name, input int codebook);
    logic [31:0] rate;
    if (runs == MAX_RUNS) begin
      problem("too many runs");
      return;
    end
    apb_read(RATE, rate);
    if (rate[3:0] != 4'(CODEBOOK_SLOT[codebook])) apb_write(RATE, CODEBOOK_SLOT[codebook]);
    @(negedge clk);
    current_run = runs;
    runs++;
    run_name[current_run] = name;
    run_codebook[current_run] = codebook;
    framer_bits = CODEBOOK_BITS[codebook];
    resume();
  endtask

  task automatic resume();
    @(negedge clk);
    stopping = 1'b0;
    apb_write(CTRL, 32'd1);
  endtask

  // Stop with CTRL.EN low. The input keeps its pattern, without a bit limit,
  // until the distributor has finished its block and dropped in_ready; then
  // the core must empty, and the last beat must be out with zero fill.
  task automatic stop_core();
    int quiet = 0;
    longint spent = 0;
    logic [31:0] status;
    int total;
    int blocks;
    longint stream_end;
    longint beats;

    @(negedge clk);
    stopping = 1'b1;
    framer_on = 1'b1;
    framer_target = 64'h7FFF_FFFF_FFFF_FFFF;
    apb_write(CTRL, 32'd0);
    while (quiet < 300) begin
      @(negedge clk);
      quiet = (in_ready || out_valid || read_pins != 4'd0) ? 0 : quiet + 1;
      spent++;
      if (spent > 100000) begin
        problem("the core did not go quiet after CTRL.EN fell");
        return;
      end
    end
    framer_on = 1'b0;
    status = '0;
    for (int polls = 0; polls < 20 && !status[2]; polls++) apb_read(STATUS, status);
    if (!status[2]) problem("STATUS.IDLE stayed low after CTRL.EN fell");

    total = read_count[0] + read_count[1] + read_count[2] + read_count[3];
    blocks = total / 5;
    for (int p = 0; p < 4; p++) begin
      if (read_count[p] != 5 * ((blocks + 3 - p) / 4)) begin
        problem($sformatf("partition %0d had %0d reads when %0d blocks had left", p, read_count[p], blocks));
        return;
      end
    end
    stream_end = block_position(blocks);
    beats = (stream_end + 63) / 64;
    if (beats != beat_cycle.size()) begin
      problem($sformatf("%0d beats left for %0d blocks, which fill %0d", beat_cycle.size(), blocks, beats));
      return;
    end
    if (blocks > segment_block[$]) begin
      segment_block.push_back(blocks);
      segment_start.push_back(64 * beats);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Block latency
  // Each block's first input beat and the beat with its first amplitude, in
  // cycles from the first beat taken after a core reset or a stop
  longint block_in [BLOCKS_MEASURED];
  longint block_out [BLOCKS_MEASURED];
  longint segment_first = -1;
  longint bits_taken = 0;
  longint beats_out = 0;

  always @(posedge clk) begin
    if (measuring && rst_n) begin
      if (in_valid && in_ready) begin
        if (segment_first < 0) segment_first = cycle;
        for (int k = 0; k < BLOCKS_MEASURED; k++) begin
          if (block_in[k] < 0 && longint'(framer_bits) * k < bits_taken + 128) block_in[k] = cycle - segment_first;
        end
        bits_taken += 128;
      end
      if (out_valid) begin
        for (int k = 0; k < BLOCKS_MEASURED; k++) begin
          if (block_out[k] < 0 && longint'(300) * k < 64 * (beats_out + 1)) block_out[k] = cycle - segment_first;
        end
        beats_out++;
      end
    end
  end

  // Blocks at full rate from a core reset or from a stop, with the framer
  // valid in every cycle. The stream holds a whole number of beats and of
  // runs, so the last run leaves without a drain and the next segment starts
  // on a new beat at both ends. At the 570-bit codebook every block starts
  // with 30 codewords "010" (+1 each), which reach its room (D0 - C_max =
  // 29), so it is uniform from bit 90 and maps in 21 windows whatever the
  // random bits.
  task automatic block_segment(input int codebook, input bit after_reset);
    int slot = CODEBOOK_SLOT[codebook];
    string start = after_reset ? "reset" : "stop";
    logic [31:0] value;
    logic [63:0] climb;
    longint spent = 0;
    longint beats = longint'(BLOCKS_MEASURED) * 300 / 64;

    framer_on = 1'b0;
    apb_read(RATE, value);
    if (value[3:0] != 4'(slot)) apb_write(RATE, slot);
    if (after_reset) begin
      @(negedge clk);
      rst_n = 1'b0;
      idle(10);
      rst_n = 1'b1;
      do begin
        apb_read(CORE, value);
      end while (value[1:0] !== 2'b10);
    end

    climb = image[17 * slot + 2];
    framer_climb = CODEBOOK_BITS[codebook] == 570;
    if (framer_climb && (climb[3:0] != 4'd3 || climb[19:16] != 4'd2 || climb[6:4] != 3'b010)) begin
      problem($sformatf("codebook slot %0d entry 1 is %016h, not \"010\" of two amplitudes", slot, climb));
    end
    climb_entry = climb;
    set_framer(0, 100);
    framer_bits = CODEBOOK_BITS[codebook];
    for (int k = 0; k < BLOCKS_MEASURED; k++) begin
      block_in[k] = -1;
      block_out[k] = -1;
    end
    segment_first = -1;
    bits_taken = 0;
    beats_out = 0;
    framer_origin = framer_offered;
    framer_target = framer_offered + longint'(BLOCKS_MEASURED) * framer_bits;
    framer_on = 1'b1;
    apb_write(CTRL, 32'd1);
    while (beats_out < beats && spent < BLOCK_WAIT_CYCLES) begin
      @(negedge clk);
      spent++;
    end
    if (beats_out != beats) begin
      problem($sformatf("%0d of %0d beats out at %0d bits after a %s", beats_out, beats, framer_bits, start));
    end

    // Stop with the core empty
    framer_on = 1'b0;
    apb_write(CTRL, 32'd0);
    value = '0;
    for (int polls = 0; polls < 20 && !value[2]; polls++) apb_read(STATUS, value);
    if (!value[2]) problem("STATUS.IDLE stayed low after CTRL.EN fell");

    for (int k = 0; k < BLOCKS_MEASURED; k++) begin
      $display("BLOCK %0d bits after a %s: block %0d first input beat %0d, first amplitude %0d", framer_bits, start, k,
               block_in[k], block_out[k]);
    end
  endtask

  // The runs at one codebook. Each ends with a stop under its own input.
  task automatic codebook_runs(input int codebook);
    start_run("full rate", codebook);
    drive(640);
    stop_core();

    start_run("random 40% of cycles", codebook);
    drive(640, 0, 40);
    stop_core();

    for (int s = 0; s < SPARSE_PACES; s++) begin
      start_run($sformatf("sparse, a block every %0d cycles", SPARSE_PACE[s]), codebook);
      drive(480, SPARSE_PACE[s]);
      stop_core();
    end

    start_run("bursts of 1 to 17 blocks, gaps of 40 to 1500 cycles", codebook);
    for (int b = 0; b < BURSTS; b++) begin
      drive(10 * BURST_BLOCKS[b]);
      idle(BURST_GAP[b]);
    end
    drive(50);
    stop_core();

    start_run("pauses of 100 to 8000 cycles inside a block, CTRL.EN high", codebook);
    for (int p = 0; p < PAUSES; p++) begin
      drive(125);
      idle(PAUSE_CYCLES[p]);
    end
    drive(120);
    stop_core();

    start_run("stops with CTRL.EN low, under input and after a pause", codebook);
    drive(205);
    stop_core();
    idle(500);
    resume();
    drive(205);
    idle(300);
    stop_core();
    idle(2000);
    resume();
    drive(200);
    stop_core();
  endtask

  // Reset, run, measure
  initial begin
    logic [31:0] value;
    longint shortest;
    longint longest;
    int amplitudes;
    int measured;
    int wrong;
    int late;
    int late_reads;
    int unplaced;
    int fewest;
    int fewest_run;
    int reported;
    int worst_run;
    bit read_late;
    string verdict;
    int     run_reads [MAX_RUNS];
    longint run_shortest [MAX_RUNS];
    longint run_longest [MAX_RUNS];
    longint run_worst_running [MAX_RUNS];
    longint run_worst_stop [MAX_RUNS];
    int     run_late [MAX_RUNS];
    int     run_late_reads [MAX_RUNS];
    int     run_wrong [MAX_RUNS];
    longint codebook_longest [CODEBOOKS];
    int     codebook_worst_run [CODEBOOKS];

    $readmemh("tests/cases/codebooks.hex", image);
    fork
      begin
        repeat (20) @(posedge clk);
        #0.1 rst_n = 1'b1;
      end
      begin
        repeat (20) @(posedge pclk);
        #1 presetn = 1'b1;
      end
    join
    do begin
      apb_read(CORE, value);
    end while (value[1] !== 1'b1);

    // Block latency alone. Slot 0 is free once RATE has moved off it.
    if ($test$plusargs("blocks")) begin
      measuring = 1'b1;
      program_codebook(LONG_CODEBOOK);
      apb_write(RATE, CODEBOOK_SLOT[LONG_CODEBOOK]);
      program_codebook(UNIFORM_CODEBOOK);
      block_segment(LONG_CODEBOOK, 1'b1);
      block_segment(LONG_CODEBOOK, 1'b0);
      block_segment(UNIFORM_CODEBOOK, 1'b1);
      block_segment(UNIFORM_CODEBOOK, 1'b0);
      $display("BLOCKS %s: 4 segments of %0d blocks, %0d bench errors", problems == 0 ? "DONE" : "FAIL",
               BLOCKS_MEASURED, problems);
      $finish;
    end

    // Slot 0 is loaded once the partitions have moved off it
    program_codebook(SHORT_CODEBOOK);
    program_codebook(LONG_CODEBOOK);
    start_run("random 40% of cycles for 3000 cycles", RESET_CODEBOOK);
    set_framer(0, 40);
    @(negedge clk);
    framer_on = 1'b1;
    framer_target = 64'h7FFF_FFFF_FFFF_FFFF;
    idle(3000);
    stop_core();
    codebook_runs(SHORT_CODEBOOK);
    program_codebook(UNIFORM_CODEBOOK);
    codebook_runs(LONG_CODEBOOK);
    codebook_runs(UNIFORM_CODEBOOK);

    for (int k = 0; k < runs; k++) begin
      run_reads[k] = 0;
      run_shortest[k] = 1000000;
      run_longest[k] = 0;
      run_worst_running[k] = 0;
      run_worst_stop[k] = 0;
      run_late[k] = 0;
      run_late_reads[k] = 0;
      run_wrong[k] = 0;
    end
    shortest = 1000000;
    longest = 0;
    amplitudes = 0;
    measured = 0;
    wrong = 0;
    late = 0;
    late_reads = 0;
    unplaced = 0;
    reported = 0;
    worst_run = 0;
    for (int r = 0; r < read_cycle.size(); r++) begin
      automatic int k = read_run[r];
      automatic longint position = block_position(read_block[r]) + read_offset[r];
      measured++;
      run_reads[k]++;
      read_late = 1'b0;
      for (int a = 0; a < read_amps[r]; a++) begin
        automatic int beat = int'((position + a) / 64);
        automatic int slot = int'((position + a) % 64);
        automatic bit placed = beat < beat_cycle.size();
        automatic longint latency = placed ? beat_cycle[beat] - read_cycle[r] : cycle - read_cycle[r];
        amplitudes++;
        if (latency < shortest) shortest = latency;
        if (latency > longest) begin
          longest = latency;
          worst_run = k;
        end
        if (latency < run_shortest[k]) run_shortest[k] = latency;
        if (latency > run_longest[k]) run_longest[k] = latency;
        if (read_stopping[r] && latency > run_worst_stop[k]) run_worst_stop[k] = latency;
        if (!read_stopping[r] && latency > run_worst_running[k]) run_worst_running[k] = latency;
        if (!placed) unplaced++;
        if (latency > LIMIT) begin
          late++;
          run_late[k]++;
          if (!read_late) begin
            read_late = 1'b1;
            if (reported < MAX_REPORTED && run_late_reads[k] < 2) begin
              automatic string when = read_stopping[r] ? "after CTRL.EN fell" : "with CTRL.EN high";
              automatic string where = placed ? "out after" : "still not out after";
              $display("LATE run %0d, read at cycle %0d %s, partition %0d, block %0d pair %0d: amplitude %0d %s %0d cycles",
                       k, read_cycle[r], when, read_partition[r], read_block[r], read_offset[r] / 64, a, where,
                       latency);
              reported++;
            end
            late_reads++;
            run_late_reads[k]++;
          end
        end
        if (placed && beat_data[beat][2*slot +: 2] !== read_pair[r][2*a +: 2]) begin
          if (wrong < 10) begin
            $display("MISMATCH read %0d of partition %0d, amplitude %0d: pair %b, beat %0d has %b",
                     r, read_partition[r], a, read_pair[r][2*a +: 2], beat, beat_data[beat][2*slot +: 2]);
          end
          wrong++;
          run_wrong[k]++;
        end
      end
    end

    // Figures for each run and codebook
    fewest = 1000000;
    fewest_run = 0;
    for (int c = 0; c < CODEBOOKS; c++) begin
      codebook_longest[c] = -1;
      codebook_worst_run[c] = 0;
    end
    for (int k = 0; k < runs; k++) begin
      automatic int c = run_codebook[k];
      automatic string outcome = "pass";
      if (run_reads[k] < FEWEST_READS) outcome = "FAIL, too few reads";
      else if (run_longest[k] > LIMIT || run_wrong[k] != 0) outcome = "FAIL";
      if (run_reads[k] < fewest) begin
        fewest = run_reads[k];
        fewest_run = k;
      end
      if (run_longest[k] > codebook_longest[c]) begin
        codebook_longest[c] = run_longest[k];
        codebook_worst_run[c] = k;
      end
      $display("RUN %0d %s, codebook %0d (%0d bits): %0d reads, latency %0d to %0d cycles, worst %0d for reads with CTRL.EN high and %0d after it fell, %0d amplitudes of %0d reads above %0d, %0d not from their read: %s",
               k, run_name[k], CODEBOOK_SLOT[c], CODEBOOK_BITS[c], run_reads[k],
               run_reads[k] > 0 ? run_shortest[k] : 0, run_longest[k], run_worst_running[k], run_worst_stop[k],
               run_late[k], run_late_reads[k], LIMIT, run_wrong[k], outcome);
    end
    for (int c = 0; c < CODEBOOKS; c++) begin
      if (codebook_longest[c] >= 0) begin
        $display("CODEBOOK %0d (%0d bits): worst %0d cycles, in run %0d (%s)", CODEBOOK_SLOT[c], CODEBOOK_BITS[c],
                 codebook_longest[c], codebook_worst_run[c], run_name[codebook_worst_run[c]]);
      end
    end

    verdict = (runs > 0 && fewest >= FEWEST_READS && longest <= LIMIT && wrong == 0 && problems == 0) ? "PASS" : "FAIL";
    $display("LATENCY %s: %0d runs, %0d reads, %0d amplitudes, min %0d, max %0d cycles (limit %0d), %0d amplitudes of %0d reads above the limit, %0d never out, %0d amplitudes not from their read, worst in run %0d (%s, %0d bits), fewest reads %0d in run %0d, %0d bench errors",
             verdict, runs, measured, amplitudes, shortest, longest, LIMIT, late, late_reads, unplaced, wrong,
             worst_run, run_name[worst_run], CODEBOOK_BITS[run_codebook[worst_run]], fewest, fewest_run, problems);
    $finish;
  end

  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    $display("LATENCY FAIL: the bench was still in run %0d (%s) after %0d cycles", current_run,
             run_name[current_run], WATCHDOG_CYCLES);
    $finish;
  end

endmodule

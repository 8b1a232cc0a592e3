// Matcher partition driven at its ports by a model of the top

`timescale 1ns/1ps

module pcdm_matcher_tb;

  localparam int MAX_BLOCKS = 400;
  localparam int CB_WORDS = 17;
  localparam int BLOCK_AMPS = 300;

  // Clock and reset
  real  period_ns;
  logic clk;
  logic rst_n;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Partition
  logic         q_valid;
  logic [63:0]  q_data;
  logic         q_sob;
  logic [3:0]   q_cb;
  logic         q_ready;
  logic         cb_req;
  logic [3:0]   cb_req_cb;
  logic         cb_valid;
  logic [4:0]   cb_addr;
  logic [63:0]  cb_data;
  logic         ob_rd;
  logic [127:0] ob_data;
  logic         ob_done;
  logic         st_cb_valid;
  logic [3:0]   st_cb_held;
  logic [15:0]  st_cb_tags;
  logic         st_busy;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  pcdm_matcher dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .q_valid     (q_valid),
    .q_data      (q_data),
    .q_sob       (q_sob),
    .q_cb        (q_cb),
    .q_ready     (q_ready),
    .cb_req      (cb_req),
    .cb_req_cb   (cb_req_cb),
    .cb_valid    (cb_valid),
    .cb_addr     (cb_addr),
    .cb_data     (cb_data),
    .ob_rd       (ob_rd),
    .ob_data     (ob_data),
    .ob_done     (ob_done),
    .st_cb_valid (st_cb_valid),
    .st_cb_held  (st_cb_held),
    .st_cb_tags  (st_cb_tags),
    .st_busy     (st_busy),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Results
  int errors;
  int cycle;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Codebook store of the top
  logic [63:0] store [16 * CB_WORDS];
  logic [63:0] extra [CB_WORDS];

  function automatic int header_bits(input int c);
    return int'(store[c * CB_WORDS][9:0]);
  endfunction

  function automatic int header_k2(input int c);
    return int'(store[c * CB_WORDS][10]);
  endfunction

  function automatic int header_nent(input int c);
    return int'(store[c * CB_WORDS][20:16]);
  endfunction

  function automatic int block_words(input int c);
    return (header_bits(c) + 63) / 64;
  endfunction

  task automatic set_uniform(input int c, input int bits, input int k2);
    store[c * CB_WORDS] = 64'(bits) | (64'(k2) << 10);
    for (int e = 1; e < CB_WORDS; e++) begin
      store[c * CB_WORDS + e] = 64'd0;
    end
  endtask

  task automatic load_extra(input string path, input int c);
    // All ones is no valid entry (its LEN is 15), so it marks words that the
    // file did not fill.
    for (int i = 0; i < CB_WORDS; i++) begin
      extra[i] = '1;
    end
    $readmemh(path, extra);
    if (extra[CB_WORDS - 1] == '1) begin
      fail($sformatf("cannot read %s", path));
    end
    for (int i = 0; i < CB_WORDS; i++) begin
      store[c * CB_WORDS + i] = extra[i];
    end
  endtask

  // Mapping of one block, amplitude j at bits 2j+1:2j
  function automatic logic [639:0] map_block(input logic [639:0] bits, input int c);
    logic [639:0] amps;
    logic [63:0]  entry;
    int           b;
    int           k;
    int           d0;
    int           p;
    int           s;
    int           n_out;
    int           hit;
    int           l;
    int           n;
    int           gain_max;
    int           length_max;
    logic         same;
    logic         b0;
    logic         b1;

    amps = '0;
    b = header_bits(c);
    k = header_k2(c) + 1;
    d0 = BLOCK_AMPS * k - b;
    p = 0;
    s = 0;
    n_out = 0;

    // Largest k*n - l and longest prefix of the used entries
    gain_max = 0;
    length_max = 0;
    for (int e = 0; e < header_nent(c); e++) begin
      entry = store[c * CB_WORDS + 1 + e];
      if (e == 0 || k * int'(entry[19:16]) - int'(entry[3:0]) > gain_max) begin
        gain_max = k * int'(entry[19:16]) - int'(entry[3:0]);
      end
      if (int'(entry[3:0]) > length_max) begin
        length_max = int'(entry[3:0]);
      end
    end

    // Shaped codewords, until the room or the bits left run short
    while (header_nent(c) > 0 && d0 - s >= gain_max && b - p >= length_max) begin
      hit = -1;
      for (int e = header_nent(c) - 1; e >= 0; e--) begin
        entry = store[c * CB_WORDS + 1 + e];
        l = int'(entry[3:0]);
        same = (p + l <= b);
        for (int i = 0; i < l; i++) begin
          if (same && (bits[p + i] != entry[4 + i])) begin
            same = 1'b0;
          end
        end
        if (same) begin
          hit = e;
        end
      end
      if (hit < 0) begin
        break;
      end
      entry = store[c * CB_WORDS + 1 + hit];
      l = int'(entry[3:0]);
      n = int'(entry[19:16]);
      for (int a = 0; a < n; a++) begin
        amps[2 * (n_out + a) +: 2] = entry[24 + 2 * a +: 2];
      end
      s += k * n - l;
      p += l;
      n_out += n;
    end

    // Uniform rest
    for (int j = n_out; j < BLOCK_AMPS; j++) begin
      b0 = (p < b) ? bits[p] : 1'b0;
      b1 = (p + 1 < b) ? bits[p + 1] : 1'b0;
      if (k == 2) begin
        amps[2 * j +: 2] = {b0, b1};
      end else begin
        amps[2 * j +: 2] = {1'b0, b0};
      end
      p += k;
    end
    return amps;
  endfunction

  // Block list of the current phase
  int           block_count;
  int           block_cb [MAX_BLOCKS];
  int           block_run [MAX_BLOCKS];
  logic [639:0] block_bits [MAX_BLOCKS];
  logic [639:0] block_amps [MAX_BLOCKS];
  int           run_cb [MAX_BLOCKS];
  int           run_count;

  task automatic add_block(input int c);
    int b;
    b = header_bits(c);
    block_cb[block_count] = c;
    for (int i = 0; i < 640; i++) begin
      block_bits[block_count][i] = (i < b) ? 1'($urandom) : 1'b0;
    end
    block_amps[block_count] = map_block(block_bits[block_count], c);
    if ((run_count == 0) || (run_cb[run_count - 1] != c)) begin
      run_cb[run_count] = c;
      run_count++;
    end
    block_run[block_count] = run_count - 1;
    block_count++;
  endtask

  task automatic add_run(input int c, input int blocks);
    for (int i = 0; i < blocks; i++) begin
      add_block(c);
    end
  endtask

  // Policies of the top model, set per test
  int write_gap_max;
  int block_gap_max;
  int read_gap_max;
  int serve_delay_max;
  int read_hold;
  int burst_period;

  // Top model state
  logic q_ready_seen;
  logic q_ready_flop;
  int   write_block;
  int   write_word;
  int   write_gap;
  int   sob_cycle [MAX_BLOCKS];
  int   read_block;
  int   read_pair;
  int   read_gap;
  int   done_count;
  logic cb_req_seen;
  logic [3:0] cb_req_cb_seen;
  int   serve_state;
  int   serve_wait;
  int   serve_cb;
  int   serve_beat;
  int   first_beat_cycle;
  int   loads_started;
  int   loads_done;
  int   load_done_cycle;
  logic cb_req_before;
  logic [3:0] cb_req_cb_before;
  logic [127:0] expect_pipe [4];
  logic         expect_valid [4];
  logic [127:0] expect_held;
  logic [127:0] read_pending_pair;
  logic         expect_held_valid;
  int   q_ready_low_cycles;
  int   done_cycle [MAX_BLOCKS];
  int   tags_allowed [4];

  task automatic clear_model();
    q_valid <= 1'b0;
    q_data <= '0;
    q_sob <= 1'b0;
    q_cb <= '0;
    cb_valid <= 1'b0;
    cb_addr <= '0;
    cb_data <= '0;
    ob_rd <= 1'b0;
    q_ready_seen = 1'b0;
    q_ready_flop = 1'b0;
    write_block = 0;
    write_word = 0;
    write_gap = 0;
    read_block = 0;
    read_pair = 0;
    read_gap = 0;
    done_count = 0;
    cb_req_seen = 1'b0;
    cb_req_cb_seen = '0;
    serve_state = 0;
    loads_started = 0;
    loads_done = 0;
    load_done_cycle = -100;
    first_beat_cycle = -100;
    cb_req_before = 1'b0;
    cb_req_cb_before = '0;
    for (int i = 0; i < 4; i++) begin
      expect_valid[i] = 1'b0;
      tags_allowed[i] = 0;
    end
    expect_held_valid = 1'b0;
    block_count = 0;
    run_count = 0;
  endtask

  function automatic int random_below(input int limit);
    return (limit <= 0) ? 0 : int'($urandom_range(limit, 0));
  endfunction

  // Checks at the pins, on the values of the cycle that just ended
  task automatic check_cycle();
    logic [15:0] tags_now;
    logic [15:0] tags_union;

    // Read data, exactly three cycles after ob_rd
    if (expect_valid[3]) begin
      if (ob_data !== expect_pipe[3]) begin
        fail($sformatf("ob_data %h, expected %h", ob_data, expect_pipe[3]));
      end
      expect_held = expect_pipe[3];
      expect_held_valid = 1'b1;
    end else if (expect_held_valid && (ob_data !== expect_held)) begin
      fail("ob_data changed without a read three cycles earlier");
    end

    // Load protocol
    if (cb_req && cb_req_before && (cb_req_cb !== cb_req_cb_before)) begin
      fail("cb_req_cb changed while cb_req was high");
    end
    if (cb_req && !cb_req_before) begin
      if (loads_started >= run_count) begin
        fail($sformatf("unexpected request for codebook %0d", cb_req_cb));
      end else if (int'(cb_req_cb) != run_cb[loads_started]) begin
        fail($sformatf("request for codebook %0d, expected %0d", cb_req_cb, run_cb[loads_started]));
      end
      loads_started++;
    end
    if ((cycle >= first_beat_cycle + 2) && (cycle <= first_beat_cycle + CB_WORDS) && cb_req) begin
      fail("cb_req high from two cycles after the first beat until the last beat");
    end
    if ((cycle >= first_beat_cycle + 2) && (cycle <= first_beat_cycle + CB_WORDS) && st_cb_valid) begin
      fail("st_cb_valid high during a load");
    end
    if ((cycle == load_done_cycle + 2) && !(st_cb_valid && (int'(st_cb_held) == serve_cb))) begin
      fail("codebook not valid after its last beat");
    end

    // Tags, allowing a cycle of lag on either side
    tags_now = '0;
    for (int i = done_count; i < write_block + ((write_word != 0) ? 1 : 0); i++) begin
      tags_now[block_cb[i]] = 1'b1;
    end
    tags_union = tags_now | 16'(tags_allowed[0]) | 16'(tags_allowed[1]) | 16'(tags_allowed[2]);
    tags_allowed[2] = tags_allowed[1];
    tags_allowed[1] = tags_allowed[0];
    tags_allowed[0] = int'(tags_now);
    if ((st_cb_tags & ~tags_union) != 16'd0) begin
      fail($sformatf("st_cb_tags %h names a codebook with no block in flight", st_cb_tags));
    end
    for (int i = done_count; i < write_block; i++) begin
      if ((loads_done <= block_run[i]) && (sob_cycle[i] <= cycle - 3) && !st_cb_tags[block_cb[i]]) begin
        fail($sformatf("block %0d of codebook %0d waits for its load but is not in st_cb_tags", i, block_cb[i]));
      end
    end
    if ((write_block > read_block) && (sob_cycle[read_block] <= cycle - 3) && !st_busy) begin
      fail("st_busy low with a block in the partition");
    end
  endtask

  // Top model: writes, codebook server and reads
  task automatic step_model();
    int c;

    // Input registers of the top
    q_ready_seen = q_ready_flop;
    q_ready_flop = q_ready;
    cb_req_seen = cb_req;
    cb_req_cb_seen = cb_req_cb;
    if (!q_ready) begin
      q_ready_low_cycles++;
    end
    cb_req_before = cb_req;
    cb_req_cb_before = cb_req_cb;

    // Queue writes, with noise on the bus while q_valid is low
    q_valid <= 1'b0;
    q_data <= {$urandom, $urandom};
    q_sob <= 1'($urandom);
    q_cb <= 4'($urandom);
    if (write_gap > 0) begin
      write_gap--;
    end else if ((write_word == 0) && (write_block > 0) && (cycle + 1 - sob_cycle[write_block - 1] < burst_period)) begin
      write_gap = 0;
    end else if (q_ready_seen && (write_block < block_count)) begin
      c = block_cb[write_block];
      q_valid <= 1'b1;
      q_data <= block_bits[write_block][64 * write_word +: 64];
      q_sob <= (write_word == 0);
      q_cb <= (write_word == 0) ? 4'(c) : 4'($urandom);
      if (write_word == 0) begin
        sob_cycle[write_block] = cycle + 1;
      end
      write_word++;
      write_gap = random_below(write_gap_max);
      if (write_word == block_words(c)) begin
        write_word = 0;
        write_block++;
        write_gap += random_below(block_gap_max);
      end
    end

    // Codebook server
    cb_valid <= 1'b0;
    cb_addr <= 5'($urandom);
    cb_data <= {$urandom, $urandom};
    case (serve_state)
      0: begin
        if (cb_req_seen) begin
          serve_cb = int'(cb_req_cb_seen);
          serve_wait = random_below(serve_delay_max);
          serve_beat = 0;
          serve_state = 1;
        end
      end
      1: begin
        if (serve_wait > 0) begin
          serve_wait--;
        end else begin
          serve_state = 2;
        end
      end
      default: begin
      end
    endcase
    if (serve_state == 2) begin
      cb_valid <= 1'b1;
      cb_addr <= 5'(serve_beat);
      cb_data <= store[serve_cb * CB_WORDS + serve_beat];
      if (serve_beat == 0) begin
        first_beat_cycle = cycle + 1;
      end
      serve_beat++;
      if (serve_beat == CB_WORDS) begin
        load_done_cycle = cycle + 1;
        loads_done++;
        serve_state = 0;
      end
    end

    // Output buffer reads, possible from the cycle after ob_done
    if (ob_done) begin
      done_cycle[done_count] = cycle;
      done_count++;
      if (done_count > write_block) begin
        fail("ob_done for a block that was never written");
      end
    end
    ob_rd <= 1'b0;
    if (read_gap > 0) begin
      read_gap--;
    end else if ((read_block < done_count) && (read_hold == 0)) begin
      ob_rd <= 1'b1;
      read_pending_pair = block_amps[read_block][128 * read_pair +: 128];
      read_pair++;
      if (read_pair == 5) begin
        read_pair = 0;
        read_block++;
      end
      read_gap = random_below(read_gap_max);
    end
  endtask

  // Reads at the pins, entry i of the pipe made i cycles ago
  task automatic shift_reads();
    for (int i = 3; i > 0; i--) begin
      expect_pipe[i] = expect_pipe[i - 1];
      expect_valid[i] = expect_valid[i - 1];
    end
    expect_pipe[0] = read_pending_pair;
    expect_valid[0] = ob_rd;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      shift_reads();
      check_cycle();
      step_model();
    end
  end

  // Phase control
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Reset moves a quarter period after an edge, away from the model's own
  // clocked process.
  task automatic reset_partition(input int cycles_low);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    clear_model();
    for (int i = 0; i < cycles_low; i++) begin
      @(posedge clk);
      if (i >= 3) begin
        if (q_ready || cb_req || ob_done || st_busy || st_cb_valid || (st_cb_tags != 16'd0)) begin
          fail("an output is active during reset");
        end
      end
    end
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic run_to_end(input int limit);
    int start;
    start = cycle;
    while ((read_block < block_count) && (cycle - start < limit)) begin
      @(posedge clk);
    end
    if (read_block < block_count) begin
      fail($sformatf("time-out: %0d of %0d blocks read", read_block, block_count));
    end
    wait_cycles(12);
    if (st_busy || (st_cb_tags != 16'd0)) begin
      fail("st_busy or st_cb_tags still set after the last read");
    end
    if (loads_started != run_count) begin
      fail($sformatf("%0d loads for %0d codebook runs", loads_started, run_count));
    end
    if (block_count > 0 && !(st_cb_valid && (int'(st_cb_held) == block_cb[block_count - 1]))) begin
      fail("the last codebook is not held after the stream");
    end
  endtask

  // Tests
  string test;
  int    seed;

  task automatic default_policies();
    write_gap_max = 0;
    block_gap_max = 0;
    read_gap_max = 0;
    serve_delay_max = 0;
    read_hold = 0;
    burst_period = 0;
  endtask

  task automatic read_codebooks();
    string path;
    path = "tests/cases/codebooks.hex";
    void'($value$plusargs("codebooks=%s", path));
    for (int i = 0; i < 16 * CB_WORDS; i++) begin
      store[i] = '1;
    end
    $readmemh(path, store);
    if (store[16 * CB_WORDS - 1] == '1) begin
      fail($sformatf("cannot read %s", path));
    end
  endtask

  task automatic test_basic();
    write_gap_max = 2;
    read_gap_max = 3;
    add_run(0, 3);
    add_run(5, 3);
    add_run(12, 3);
    add_run(1, 2);
    add_run(15, 2);
    add_run(8, 2);
    add_run(0, 2);
    run_to_end(20000);
  endtask

  task automatic test_rates();
    int c;
    write_gap_max = 1;
    block_gap_max = 6;
    read_gap_max = 4;
    serve_delay_max = 12;
    while (block_count < 150) begin
      c = random_below(15);
      add_run(c, 1 + random_below(5));
    end
    run_to_end(60000);
  endtask

  task automatic test_full(input int c, input int other);
    int blocks;
    blocks = (block_words(c) > 4) ? 80 : 120;
    if (other < 0) begin
      add_run(c, blocks);
    end
    while (block_count < blocks) begin
      add_run(c, 1 + random_below(2));
      add_run(other, 1 + random_below(2));
    end
    read_hold = 1;
    while ((q_ready_low_cycles < 300) && (cycle < 40000)) begin
      @(posedge clk);
    end
    if (q_ready_low_cycles < 300) begin
      fail("the queue never filled");
    end
    $display("queue full: %0d blocks written, %0d done, q_ready low %0d cycles", write_block, done_count, q_ready_low_cycles);
    read_hold = 0;
    read_gap_max = 2;
    run_to_end(40000);
  endtask

  task automatic test_rate();
    int first;
    int last;
    int blocks;
    void'($value$plusargs("burst_period=%d", burst_period));
    add_run(0, 220);
    run_to_end(20000);
    first = done_cycle[20];
    last = done_cycle[200];
    blocks = 180;
    $display("FIGURE shell_uniform_cycles_per_block %0d.%02d", (last - first) / blocks, ((last - first) * 100 / blocks) % 100);
    $display("FIGURE shell_uniform_amps_per_kcycle %0d", blocks * BLOCK_AMPS * 1000 / (last - first));
  endtask

  task automatic test_limits();
    string path;
    path = "tests/cases/codebook_limits.hex";
    void'($value$plusargs("limits=%s", path));
    load_extra(path, 1);
    path = "tests/cases/codebook_negative.hex";
    void'($value$plusargs("negative=%s", path));
    load_extra(path, 2);
    write_gap_max = 1;
    read_gap_max = 2;
    serve_delay_max = 3;
    add_run(1, 12);
    add_run(2, 12);
    add_run(1, 4);
    add_run(0, 2);
    add_run(2, 4);
    run_to_end(40000);
  endtask

  task automatic test_short();
    set_uniform(3, 1, 0);
    set_uniform(4, 64, 0);
    set_uniform(6, 65, 0);
    set_uniform(9, 300, 0);
    set_uniform(10, 129, 1);
    read_gap_max = 1;
    add_run(3, 20);
    add_run(4, 20);
    add_run(6, 6);
    add_run(3, 1);
    add_run(9, 3);
    add_run(10, 3);
    add_run(4, 30);
    run_to_end(40000);
  endtask

  task automatic test_reset();
    int c;
    write_gap_max = 1;
    read_gap_max = 2;
    serve_delay_max = 4;
    while (block_count < 60) begin
      c = random_below(15);
      add_run(c, 1 + random_below(4));
    end
    wait_cycles(300 + random_below(200));
    $display("reset at cycle %0d after %0d blocks written, %0d read", cycle, write_block, read_block);
    reset_partition(6);
    while (block_count < 40) begin
      c = random_below(15);
      add_run(c, 1 + random_below(4));
    end
    run_to_end(40000);

    // Reset in the middle of a codebook load
    serve_delay_max = 0;
    c = (block_cb[block_count - 1] + 7) % 16;
    add_run(c, 2);
    while (!((serve_state == 2) && (serve_beat >= 5)) && (cycle < 200000)) begin
      @(posedge clk);
    end
    reset_partition(4);
    add_run(13, 3);
    add_run(c, 3);
    run_to_end(20000);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;
    q_ready_low_cycles = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($test$plusargs("test_mode")) begin
      test_mode = 1'b1;
    end
    read_codebooks();
    if (errors != 0) begin
      $display("BENCH FAIL");
      $finish;
    end
    default_policies();
    reset_partition(8);
    wait_cycles(2);

    if (test == "basic") begin
      test_basic();
    end else if (test == "rates") begin
      test_rates();
    end else if (test == "full") begin
      test_full(0, -1);
    end else if (test == "full_short") begin
      test_full(1, -1);
    end else if (test == "full_tiny") begin
      set_uniform(3, 64, 0);
      set_uniform(4, 48, 0);
      test_full(3, 4);
    end else if (test == "rate") begin
      test_rate();
    end else if (test == "limits") begin
      test_limits();
    end else if (test == "short") begin
      test_short();
    end else if (test == "reset") begin
      test_reset();
    end else begin
      fail($sformatf("unknown test %s", test));
    end

    $display("%0d blocks, %0d loads, %0d cycles, %0d errors", read_block, loads_started, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 400000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

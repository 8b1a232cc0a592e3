// Unit testbench of pcdm_engine, driven from the vector sets of engine_vectors.py

`timescale 1ns / 1ps

module engine_tb #(
  parameter int W = 32
);

  localparam int MAX_BLOCKS = 4096;
  localparam int MAX_BOOKS = 256;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             feed_valid = 1'b0;
  logic [63:0]      feed_data = '0;
  logic             feed_sob = 1'b0;
  logic             feed_ready;
  logic [9:0]       cb_bits = '0;
  logic             cb_k2 = 1'b0;
  logic [4:0]       cb_nent = '0;
  logic [16*48-1:0] cb_entries = '0;
  logic [5:0]       cb_gain_max = '0;
  logic [3:0]       cb_length_max = '0;
  logic             cb_free;
  logic             pk_valid;
  logic [63:0]      pk_data;
  logic             pk_last;
  logic             pk_ready = 1'b0;
  logic             idle;

  pcdm_engine #(
    .W (W)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .feed_valid    (feed_valid),
    .feed_data     (feed_data),
    .feed_sob      (feed_sob),
    .feed_ready    (feed_ready),
    .cb_bits       (cb_bits),
    .cb_k2         (cb_k2),
    .cb_nent       (cb_nent),
    .cb_entries    (cb_entries),
    .cb_gain_max   (cb_gain_max),
    .cb_length_max (cb_length_max),
    .cb_free       (cb_free),
    .pk_valid      (pk_valid),
    .pk_data       (pk_data),
    .pk_last       (pk_last),
    .pk_ready      (pk_ready),
    .idle          (idle)
  );

  always #0.5 clk = ~clk;

  // Vectors
  logic [63:0] books [MAX_BOOKS*17];
  logic [63:0] blocks [MAX_BLOCKS*11];
  logic [63:0] expected [MAX_BLOCKS*10];
  logic [31:0] block_total [1];

  string directory;
  int    stall_percent;
  int    gap_percent;
  int    errors;
  int    received_blocks;
  int    received_words;
  longint cycle;
  longint last_cycle [MAX_BLOCKS];

  // Cycle counter and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 64'd2_000_000) begin
      $display("BENCH FAIL watchdog at cycle %0d, %0d blocks received", cycle, received_blocks);
      $finish;
    end
  end

  // Output stalls
  always @(negedge clk) begin
    pk_ready <= ($urandom_range(99) >= stall_percent);
  end

  // Output check
  logic [63:0] held_data;
  logic        held;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held && (!pk_valid || pk_data != held_data)) begin
        $display("BENCH FAIL word withdrawn or changed while stalled at cycle %0d", cycle);
        errors = errors + 1;
      end
      held = pk_valid && !pk_ready;
      held_data = pk_data;
      if (pk_valid && pk_ready) begin
        if (received_blocks >= block_total[0]) begin
          $display("BENCH FAIL extra word %016x", pk_data);
          errors = errors + 1;
        end else begin
          if (pk_data !== expected[10*received_blocks+received_words]) begin
            $display("BENCH FAIL block %0d word %0d: got %016x expected %016x", received_blocks, received_words,
                     pk_data, expected[10*received_blocks+received_words]);
            errors = errors + 1;
          end
          if (pk_last !== (received_words == 9)) begin
            $display("BENCH FAIL block %0d word %0d: pk_last %b", received_blocks, received_words, pk_last);
            errors = errors + 1;
          end
        end
        if (received_words == 9) begin
          last_cycle[received_blocks] = cycle;
          received_words = 0;
          received_blocks = received_blocks + 1;
        end else begin
          received_words = received_words + 1;
        end
        if (errors > 20) begin
          $display("BENCH FAIL too many errors");
          $finish;
        end
      end
    end
  end

  // Codebook inputs, as the shell loads them
  task automatic load_book(input int index);
    for (int r = 0; r < 3; r++) begin
      cb_bits <= 10'($urandom);
      cb_k2 <= 1'($urandom);
      cb_nent <= 5'($urandom);
      cb_gain_max <= 6'($urandom);
      cb_length_max <= 4'($urandom);
      for (int e = 0; e < 16; e++) begin
        cb_entries[48*e +: 48] <= {16'($urandom), 32'($urandom)};
      end
      @(negedge clk);
      if (!cb_free) begin
        $display("BENCH FAIL cb_free fell during a load");
        errors = errors + 1;
      end
    end
    cb_bits <= books[17*index][9:0];
    cb_k2 <= books[17*index][10];
    cb_nent <= books[17*index][20:16];
    for (int e = 0; e < 16; e++) begin
      cb_entries[48*e +: 48] <= books[17*index+1+e][47:0];
    end

    // Largest k*n - l and longest prefix of the used entries, from -8 and 0
    begin
      int gain_max;
      int length_max;
      gain_max = -8;
      length_max = 0;
      for (int e = 0; e < 16 && e < int'(books[17*index][20:16]); e++) begin
        int gain;
        gain = (books[17*index][10] ? 2 : 1) * int'(books[17*index+1+e][19:16]) - int'(books[17*index+1+e][3:0]);
        if (gain > gain_max) gain_max = gain;
        if (int'(books[17*index+1+e][3:0]) > length_max) length_max = int'(books[17*index+1+e][3:0]);
      end
      cb_gain_max <= 6'(gain_max);
      cb_length_max <= 4'(length_max);
    end
    @(negedge clk);
  endtask

  task automatic send_block(input int b);
    int size;
    int words;
    bit taken;
    size = int'(cb_bits);
    words = (size + 63) / 64;
    for (int w = 0; w < words; w++) begin
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
      end
      feed_valid <= 1'b1;
      feed_data <= blocks[11*b+1+w];
      feed_sob <= (w == 0);
      taken = 1'b0;
      while (!taken) begin
        #0.1;
        taken = feed_ready;
        @(negedge clk);
      end
      feed_valid <= 1'b0;
      feed_sob <= 1'b0;
    end
  endtask

  initial begin
    int loaded;
    int seed;
    longint span;
    int first;
    int last;
    errors = 0;
    received_blocks = 0;
    received_words = 0;
    cycle = 0;
    held = 1'b0;
    if (!$value$plusargs("vec=%s", directory)) begin
      directory = "build/engine/vec/random";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 20;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({directory, "/cb.hex"}, books);
    $readmemh({directory, "/blk.hex"}, blocks);
    $readmemh({directory, "/exp.hex"}, expected);
    $readmemh({directory, "/count.hex"}, block_total);
    $display("vectors %s: %0d blocks, W = %0d, stall %0d%%, gap %0d%%", directory, block_total[0], W,
             stall_percent, gap_percent);

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    if (!idle || !cb_free) begin
      $display("BENCH FAIL not idle after reset");
      errors = errors + 1;
    end

    loaded = -1;
    for (int b = 0; b < block_total[0]; b++) begin
      if (int'(blocks[11*b][7:0]) != loaded) begin
        while (!cb_free) begin
          @(negedge clk);
        end
        loaded = int'(blocks[11*b][7:0]);
        load_book(loaded);
      end
      send_block(b);
    end

    while (received_blocks < block_total[0]) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    if (!idle) begin
      $display("BENCH FAIL not idle at the end");
      errors = errors + 1;
    end

    first = block_total[0] / 4;
    last = block_total[0] - 1;
    if (last > first) begin
      span = last_cycle[last] - last_cycle[first];
      $display("FIGURE cycles_per_block_x100 %0d", (100 * span) / (last - first));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

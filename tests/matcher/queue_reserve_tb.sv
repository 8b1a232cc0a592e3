// Input queue against a writer that sees q_ready through the top's loop
//
// The writer sends a numbered word whenever its copy of q_ready is high. That
// copy passes the top's input flop, and the word then passes the lane's
// q_valid flop and the partition's input flop, so with the queue's own
// output flop a decision takes four cycles to reach the queue's input. The engine side is held until the ring has filled,
// then drains every word, which must come out once each and in order.

module queue_reserve_tb;
  localparam int BLOCK_WORDS = 15;
  localparam int FILL_CYCLES = 400;
  localparam int WORDS = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // Writer: top input flop, lane flop, partition input flop
  logic        q_ready;
  logic        top_ready;
  logic        lane_valid;
  logic        lane_sob;
  logic [63:0] lane_data;
  logic        write_valid;
  logic        write_sob;
  logic [63:0] write_data;
  int          sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_ready <= 1'b0;
      lane_valid <= 1'b0;
      lane_sob <= 1'b0;
      lane_data <= '0;
      write_valid <= 1'b0;
      write_sob <= 1'b0;
      write_data <= '0;
      sent <= 0;
    end else begin
      write_valid <= lane_valid;
      write_sob <= lane_sob;
      write_data <= lane_data;
      top_ready <= q_ready;
      lane_valid <= top_ready && (sent < WORDS);
      lane_sob <= (sent % BLOCK_WORDS) == 0;
      lane_data <= 64'(sent);
      if (top_ready && (sent < WORDS)) begin
        sent <= sent + 1;
      end
    end
  end

  // Engine side
  logic        head_valid;
  logic [3:0]  head_cb;
  logic        feed_valid;
  logic [63:0] feed_data;
  logic        feed_sob;
  logic        drain;
  logic [15:0] tags;
  logic        busy;

  pcdm_input_queue dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_sob      (write_sob),
    .write_cb       (4'd1),
    .q_ready        (q_ready),
    .head_valid     (head_valid),
    .head_cb        (head_cb),
    .codebook_match (drain),
    .block_words    (4'(BLOCK_WORDS)),
    .feed_valid     (feed_valid),
    .feed_data      (feed_data),
    .feed_sob       (feed_sob),
    .feed_ready     (drain),
    .st_cb_tags     (tags),
    .busy           (busy)
  );

  // Every word once, in order
  int received = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (rst_n && feed_valid && drain) begin
      if (feed_data != 64'(received)) begin
        if (errors < 5) begin
          $display("queue_reserve: word %0d came out as %0d", received, feed_data);
        end
        errors++;
      end
      received++;
    end
  end

  initial begin
    drain = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (FILL_CYCLES) @(posedge clk);
    $display("queue_reserve: %0d words sent while the engine side was held", sent);
    drain = 1'b1;
    repeat (4 * WORDS) @(posedge clk);
    if (received != WORDS) begin
      $display("queue_reserve: %0d of %0d words came out", received, WORDS);
      errors++;
    end
    if (errors == 0) begin
      $display("QUEUE RESERVE PASS: %0d words, ring filled with %0d", received, sent);
    end else begin
      $display("QUEUE RESERVE FAIL: %0d errors", errors);
    end
    $finish;
  end
endmodule

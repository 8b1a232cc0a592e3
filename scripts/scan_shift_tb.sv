// Scan shift through every chain at once

module scan_shift_tb #(
  parameter int CHAINS = 8,
  parameter int CYCLES = 2000
);

  // A match must hold over this many bits to count, so a chance alignment of
  // two pseudo-random streams cannot pass for a chain.
  localparam int SHORTEST_MATCH = 256;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] state [CHAINS];
  logic inverted;
  int found;
  int matched;

  scan_shift_dut u_dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #5 clk = ~clk;

  // Shift
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9e3779b9 ^ (32'(c) * 32'h01000193 + 32'd1);
    end
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        scan_in[c] = state[c][0];
      end
      sent[t] = scan_in;
    end

    // Search each output for the input stream, delayed and maybe inverted
    for (int c = 0; c < CHAINS; c++) begin
      found = 0;
      for (int delay = 1; delay <= CYCLES - SHORTEST_MATCH && found == 0; delay++) begin
        inverted = seen[delay][c] ^ sent[0][c];
        matched = 1;
        for (int t = delay; t < CYCLES && matched == 1; t++) begin
          if (seen[t][c] !== (sent[t - delay][c] ^ inverted)) begin
            matched = 0;
          end
        end
        if (matched == 1) begin
          $display("SHIFT chain %0d length %0d inverted %0d", c, delay, inverted);
          found = 1;
        end
      end
      if (found == 0) begin
        $display("SHIFT chain %0d no match over %0d cycles", c, CYCLES);
      end
    end
    $finish;
  end

endmodule

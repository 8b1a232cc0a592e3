// Four-state check of pcdm_matcher: no unknown control output after reset
`timescale 1ns / 1ps

module four_state_matcher_tb;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         q_ready;
  logic         cb_req;
  logic [3:0]   cb_req_cb;
  logic [127:0] ob_data;
  logic         ob_done;
  logic         st_cb_valid;
  logic [3:0]   st_cb_held;
  logic [15:0]  st_cb_tags;
  logic         st_busy;
  logic [7:0]   scan_out;

  pcdm_matcher dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .q_valid     (1'b0),
    .q_data      (64'd0),
    .q_sob       (1'b0),
    .q_cb        (4'd0),
    .q_ready     (q_ready),
    .cb_req      (cb_req),
    .cb_req_cb   (cb_req_cb),
    .cb_valid    (1'b0),
    .cb_addr     (5'd0),
    .cb_data     (64'd0),
    .ob_rd       (1'b0),
    .ob_data     (ob_data),
    .ob_done     (ob_done),
    .st_cb_valid (st_cb_valid),
    .st_cb_held  (st_cb_held),
    .st_cb_tags  (st_cb_tags),
    .st_busy     (st_busy),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  int unknowns = 0;
  int samples = 0;
  bit checking = 1'b0;

  task automatic report(input string name, input logic [31:0] value);
    if (unknowns < 20) begin
      $display("UNKNOWN %s = %b at %0d ns", name, value, $time);
    end
    unknowns++;
  endtask

  // The requested and held codebook numbers count only with their valid bits
  always @(posedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(q_ready)) report("q_ready", 32'(q_ready));
      if ($isunknown(cb_req)) report("cb_req", 32'(cb_req));
      if (cb_req === 1'b1 && $isunknown(cb_req_cb)) report("cb_req_cb", 32'(cb_req_cb));
      if ($isunknown(ob_done)) report("ob_done", 32'(ob_done));
      if ($isunknown(st_cb_valid)) report("st_cb_valid", 32'(st_cb_valid));
      if (st_cb_valid === 1'b1 && $isunknown(st_cb_held)) report("st_cb_held", 32'(st_cb_held));
      if ($isunknown(st_cb_tags)) report("st_cb_tags", 32'(st_cb_tags));
      if ($isunknown(st_busy)) report("st_busy", 32'(st_busy));
    end
  end

  // Reset for 20 cycles, then idle
  initial begin
    repeat (20) @(posedge clk);
    #0.1 rst_n = 1'b1;
    checking = 1'b1;
    repeat (300) @(posedge clk);
    $display("FOUR_STATE pcdm_matcher %s: %0d unknown samples in %0d cycles",
             unknowns == 0 ? "PASS" : "FAIL", unknowns, samples);
    $finish;
  end

endmodule

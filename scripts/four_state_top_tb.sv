// Four-state check of pcdm_top: no unknown control output after reset
`timescale 1ns / 1ps

module four_state_top_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         in_ready;
  logic [127:0] out_data;
  logic         out_valid;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_out;

  pcdm_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_data     (128'd0),
    .in_valid    (1'b0),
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
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  int unknowns = 0;
  int reads = 0;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;

  task automatic report(input string name, input logic [31:0] value);
    if (unknowns < 20) begin
      $display("UNKNOWN %s = %b at %0d ns", name, value, $time);
    end
    unknowns++;
  endtask

  // Control outputs, on both clocks
  always @(posedge clk) begin
    if (core_checking) begin
      if ($isunknown(in_ready)) report("in_ready", 32'(in_ready));
      if ($isunknown(out_valid)) report("out_valid", 32'(out_valid));
    end
  end

  always @(posedge pclk) begin
    if (apb_checking) begin
      if ($isunknown(apb_pready)) report("apb_pready", 32'(apb_pready));
      if ($isunknown(apb_pslverr)) report("apb_pslverr", 32'(apb_pslverr));
    end
  end

  task automatic apb_read(input logic [11:0] address);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1 || waits > 1000) begin
        break;
      end
      waits++;
    end
    if (apb_pready !== 1'b1) begin
      report($sformatf("apb_pready, no completion of 0x%03x", address), 32'(apb_pready));
    end else if ($isunknown(apb_prdata)) begin
      report($sformatf("apb_prdata of 0x%03x", address), apb_prdata);
    end
    $display("read 0x%03x = %h, error %b, %0d waits", address, apb_prdata, apb_pslverr, waits);
    reads++;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Both resets for 20 cycles of their clocks, the core's held until the APB
  // reset has acted, as the power-up rule asks, then idle and register reads
  initial begin
    fork
      begin
        repeat (20) @(posedge clk);
        repeat (4) @(posedge pclk);
        @(posedge clk);
        #0.1 rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (20) @(posedge pclk);
        #1 presetn = 1'b1;
        apb_checking = 1'b1;
      end
    join
    repeat (200) @(posedge clk);
    apb_read(12'h014);
    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h010);
    apb_read(12'h018);
    apb_read(12'h01C);
    apb_read(12'h040);
    apb_read(12'h07C);
    apb_read(12'h0F0);
    apb_read(12'h014);
    repeat (100) @(posedge clk);
    $display("FOUR_STATE pcdm_top %s: %0d unknown samples, %0d reads",
             unknowns == 0 ? "PASS" : "FAIL", unknowns, reads);
    $finish;
  end

endmodule

// Output buffer read to out_data latency of pcdm_top over a traffic run
`timescale 1ns / 1ps

module latency_tb;

  localparam int RUN_CYCLES = 3000;
  localparam int LIMIT = 6;
  localparam int FEWEST_READS = 200;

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

  // Framer: random bits, valid in 40% of cycles. That is about 51 amplitudes
  // a cycle at the uniform codebook, below the bus rate as in service, so
  // the interleaver runs dry now and then.
  localparam int VALID_PERCENT = 40;

  bit framer_on = 1'b0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!in_valid || in_ready) begin
      in_data <= {$urandom, $urandom, $urandom, $urandom};
      in_valid <= framer_on && ($urandom % 100 < VALID_PERCENT);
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

  int           read_count [4];
  longint       read_cycle [$];
  longint       read_position [$];
  int           read_amps [$];
  int           read_partition [$];
  int           pending [$];
  logic [127:0] read_pair [$];
  longint       beat_cycle [$];
  logic [127:0] beat_data [$];

  always @(posedge clk) begin
    if (rst_n) begin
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
          read_position.push_back(longint'(300) * (p + 4 * (read_count[p] / 5)) + 64 * (read_count[p] % 5));
          read_amps.push_back(read_count[p] % 5 == 4 ? 44 : 64);
          read_partition.push_back(p);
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

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Reset, enable with the uniform codebook of the reset value, run, measure
  initial begin
    logic [31:0] value;
    longint shortest;
    longint longest;
    int amplitudes;
    int measured;
    int wrong;
    int late;
    int late_reads;
    bit read_late;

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
      apb_access(1'b0, 12'h014, 32'd0, value);
    end while (value[1] !== 1'b1);
    apb_access(1'b1, 12'h000, 32'd1, value);
    framer_on = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    shortest = 1000000;
    longest = 0;
    amplitudes = 0;
    measured = 0;
    wrong = 0;
    late = 0;
    late_reads = 0;
    for (int r = 0; r < read_cycle.size(); r++) begin
      if ((read_position[r] + read_amps[r] - 1) / 64 >= beat_cycle.size()) begin
        continue;
      end
      measured++;
      read_late = 1'b0;
      for (int a = 0; a < read_amps[r]; a++) begin
        automatic longint position = read_position[r] + a;
        automatic int beat = int'(position / 64);
        automatic int slot = int'(position % 64);
        automatic longint latency = beat_cycle[beat] - read_cycle[r];
        amplitudes++;
        if (latency < shortest) shortest = latency;
        if (latency > longest) longest = latency;
        if (latency > LIMIT) begin
          late++;
          if (!read_late) begin
            read_late = 1'b1;
            if (late_reads < 10) begin
              $display("LATE read at cycle %0d, partition %0d, block %0d pair %0d: amplitude %0d after %0d cycles",
                       read_cycle[r], read_partition[r], read_position[r] / 300, (read_position[r] % 300) / 64,
                       a, latency);
            end
            late_reads++;
          end
        end
        if (beat_data[beat][2*slot +: 2] !== read_pair[r][2*a +: 2]) begin
          if (wrong < 10) begin
            $display("MISMATCH read %0d of partition %0d, amplitude %0d: pair %b, beat %0d has %b",
                     r, read_partition[r], a, read_pair[r][2*a +: 2], beat, beat_data[beat][2*slot +: 2]);
          end
          wrong++;
        end
      end
    end
    $display("LATENCY %s: %0d reads, %0d amplitudes, min %0d, max %0d cycles (limit %0d), %0d amplitudes of %0d reads above the limit, %0d amplitudes not from their read",
             (measured >= FEWEST_READS && longest <= LIMIT && wrong == 0) ? "PASS" : "FAIL",
             measured, amplitudes, shortest, longest, LIMIT, late, late_reads, wrong);
    $finish;
  end

endmodule

// Scan shift bench

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int MAX_BITS = 16384;

  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_dec = 1'b0;
  logic clk_ctl = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_dec_n = 1'b0;
  logic rst_ctl_n = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire        llr_valid;
  wire [23:0] llr_data;
  wire  [7:0] llr_tag;
  wire        llr_last;
  wire        reg_ack;
  wire        reg_err;
  wire [31:0] reg_rdata;

  beamdemod dut (
    .clk_smp   (clk_smp),
    .rst_smp_n (rst_smp_n),
    .smp_valid (1'b0),
    .smp_beam  (2'b0),
    .smp_i     (10'b0),
    .smp_q     (10'b0),
    .smp_slot  (1'b0),
    .clk_dec   (clk_dec),
    .rst_dec_n (rst_dec_n),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .llr_tag   (llr_tag),
    .llr_last  (llr_last),
    .llr_ready (1'b0),
    .clk_ctl   (clk_ctl),
    .rst_ctl_n (rst_ctl_n),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'b0),
    .reg_wdata (32'b0),
    .reg_ack   (reg_ack),
    .reg_err   (reg_err),
    .reg_rdata (reg_rdata),
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run the four clocks near 25 MHz at periods apart, so that no chain leans on another's timing
  always #20 clk_core = ~clk_core;
  always #21 clk_smp = ~clk_smp;
  always #22 clk_dec = ~clk_dec;
  always #23 clk_ctl = ~clk_ctl;

  // release the resets
  initial begin
    #200;
    {rst_core_n, rst_smp_n, rst_dec_n, rst_ctl_n} = '1;
  end

  int failures = 0;
  int shifted = 0;
  int finished = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clk = chain < 5 ? clk_core : chain == 5 ? clk_smp : chain == 6 ? clk_dec : clk_ctl;
    string clock_name;
    int length;
    int bits;
    logic sent [MAX_BITS];
    logic seen [MAX_BITS];

    // count the bits that differ from the input delayed by a number of cycles
    function automatic int misses(int delay);
      int count = 0;
      for (int bit_index = delay; bit_index < bits; bit_index++) begin
        if (seen[bit_index] !== sent[bit_index - delay]) begin
          count++;
        end
      end
      return count;
    endfunction

    task automatic shift_chain();
      logic [15:0] lfsr;
      int found;

      clock_name = chain < 5 ? "clk_core" : chain == 5 ? "clk_smp" : chain == 6 ? "clk_dec" : "clk_ctl";
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $fatal(1, "scan: no +length%0d", chain);
      end
      bits = 2 * length + MARGIN;
      if (bits > MAX_BITS) begin
        $fatal(1, "scan: chain %0d of %0d flops is longer than the bench holds", chain, length);
      end

      // shift a PRBS-16 pattern in at the falling edge and sample scan_out there
      lfsr = 16'hace1 ^ (chain * 16);
      @(posedge rst_core_n);
      for (int bit_index = 0; bit_index < bits; bit_index++) begin
        @(negedge clk);
        seen[bit_index] = scan_out[chain];
        sent[bit_index] = lfsr[0];
        scan_in[chain] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end

      // Compare length + 64 bits, so that every flop carries a known bit at least once
      if (misses(length) == 0) begin
        $display("scan: chain %0d on %s: %0d bits out after exactly %0d cycles, pass", chain, clock_name,
          bits - length, length);
        return;
      end
      failures++;
      found = -1;
      for (int delay = length > 32 ? length - 32 : 0; delay <= length + 32; delay++) begin
        if (found < 0 && misses(delay) == 0) begin
          found = delay;
        end
      end
      if (found < 0) begin
        $display("scan: chain %0d on %s: FAIL, %0d of %0d bits differ at %0d cycles, and no delay within 32 cycles fits",
          chain, clock_name, misses(length), bits - length, length);
      end else begin
        $display("scan: chain %0d on %s: FAIL, %0d of %0d bits differ at %0d cycles; the pattern comes out after %0d",
          chain, clock_name, misses(length), bits - length, length, found);
      end
    endtask

    // shift one chain alone on request
    initial begin
      int only;
      if (!$value$plusargs("chain=%d", only) || only == chain) begin
        shift_chain();
        shifted++;
      end
      finished++;
    end
  end

  initial begin
    wait (finished == CHAINS);
    if (failures) begin
      $display("scan: FAIL, %0d of %0d chains", failures, shifted);
      $fatal(1);
    end
    $display("scan: PASS, %0d chains", shifted);
    $finish;
  end

endmodule

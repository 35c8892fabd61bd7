// Reset check with unknown start
`timescale 1ns / 1ps

module reset_tb;

  localparam real CORE_PERIOD = 11.36;
  localparam real SMP_PERIOD = 12.5;
  localparam real DEC_PERIOD = 13.33;
  localparam real CTL_PERIOD = 40.0;

  // Count checks from this edge of each clock after the reset pins fall, which covers the two-flop reset
  // synchronizers and the one-flop unit resets behind them
  localparam integer SETTLE_EDGES = 4;

  reg clk_core = 1'b0;
  reg clk_smp = 1'b0;
  reg clk_dec = 1'b0;
  reg clk_ctl = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_smp_n = 1'b1;
  reg rst_dec_n = 1'b1;
  reg rst_ctl_n = 1'b1;
  reg smp_valid = 1'b0;
  reg [1:0] smp_beam = 2'd0;
  reg [9:0] smp_i = 10'd0;
  reg [9:0] smp_q = 10'd0;
  reg smp_slot = 1'b0;
  reg llr_ready = 1'b1;
  wire llr_valid;
  wire [23:0] llr_data;
  wire [7:0] llr_tag;
  wire llr_last;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [15:0] reg_addr = 16'd0;
  reg [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire reg_err;
  wire [31:0] reg_rdata;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  beamdemod dut (
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .smp_valid  (smp_valid),
    .smp_beam   (smp_beam),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_slot   (smp_slot),
    .clk_dec    (clk_dec),
    .rst_dec_n  (rst_dec_n),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data),
    .llr_tag    (llr_tag),
    .llr_last   (llr_last),
    .llr_ready  (llr_ready),
    .clk_ctl    (clk_ctl),
    .rst_ctl_n  (rst_ctl_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_rdata  (reg_rdata),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks, each with its own phase
  initial begin #1.3 forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core; end
  initial begin #2.9 forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp; end
  initial begin #0.7 forever #(DEC_PERIOD / 2.0) clk_dec = ~clk_dec; end
  initial begin #4.1 forever #(CTL_PERIOD / 2.0) clk_ctl = ~clk_ctl; end

  integer failures = 0;
  integer reset_done = 0;

  // samples and unknowns per output
  integer ack_samples = 0, ack_unknown = 0;
  integer err_samples = 0, err_unknown = 0;
  integer valid_samples = 0, valid_unknown = 0;
  integer last_samples = 0, last_unknown = 0;
  integer scan_samples = 0, scan_unknown = 0;
  integer rdata_samples = 0, rdata_unknown = 0;
  integer beat_samples = 0, beat_unknown = 0;
  integer beats = 0;
  real first_unknown_ns = -1.0;
  reg [8*24-1:0] first_unknown_name = "";

  task note_unknown(input [8*24-1:0] name);
    begin
      if (first_unknown_ns < 0.0) begin
        first_unknown_ns = $realtime;
        first_unknown_name = name;
      end
    end
  endtask

  // edges since the reset pins fell
  integer ctl_edges = 0, dec_edges = 0, smp_edges = 0, core_edges = 0;
  reg reset_applied = 1'b0;

  always @(posedge clk_ctl) if (reset_applied) ctl_edges = ctl_edges + 1;
  always @(posedge clk_dec) if (reset_applied) dec_edges = dec_edges + 1;
  always @(posedge clk_smp) if (reset_applied) smp_edges = smp_edges + 1;
  always @(posedge clk_core) if (reset_applied) core_edges = core_edges + 1;

  // check the register port at each clk_ctl edge
  always @(posedge clk_ctl) begin
    if (ctl_edges >= SETTLE_EDGES) begin
      ack_samples = ack_samples + 1;
      if (^reg_ack === 1'bx) begin
        ack_unknown = ack_unknown + 1;
        note_unknown("reg_ack");
      end
      err_samples = err_samples + 1;
      if (^reg_err === 1'bx) begin
        err_unknown = err_unknown + 1;
        note_unknown("reg_err");
      end
      scan_samples = scan_samples + 1;
      if (^scan_out === 1'bx) begin
        scan_unknown = scan_unknown + 1;
        note_unknown("scan_out");
      end
    end
  end

  // check the LLR port at each clk_dec edge
  always @(posedge clk_dec) begin
    if (dec_edges >= SETTLE_EDGES) begin
      valid_samples = valid_samples + 1;
      if (^llr_valid === 1'bx) begin
        valid_unknown = valid_unknown + 1;
        note_unknown("llr_valid");
      end
      last_samples = last_samples + 1;
      if (^llr_last === 1'bx) begin
        last_unknown = last_unknown + 1;
        note_unknown("llr_last");
      end
      if (llr_valid === 1'b1) begin
        beats = beats + 1;
        beat_samples = beat_samples + 1;
        if (^{llr_data, llr_tag} === 1'bx) begin
          beat_unknown = beat_unknown + 1;
          note_unknown("llr_data or llr_tag");
        end
      end
    end
  end

  // register access, driven at the falling edge
  reg [31:0] read_data;
  reg read_error;

  task access(input write, input [15:0] address, input [31:0] data);
    integer cycles;
    begin
      @(negedge clk_ctl);
      reg_req = 1'b1;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      cycles = 0;
      @(posedge clk_ctl);
      while (reg_ack !== 1'b1 && cycles < 100) begin
        @(posedge clk_ctl);
        cycles = cycles + 1;
      end
      read_data = reg_rdata;
      read_error = reg_err;
      if (cycles >= 100) begin
        $display("[%8.1f ns] ERROR no reg_ack for address 0x%04h after 100 clk_ctl cycles", $realtime, address);
        failures = failures + 1;
      end
      @(negedge clk_ctl);
      reg_req = 1'b0;
      reg_we = 1'b0;
      cycles = 0;
      @(posedge clk_ctl);
      while (reg_ack !== 1'b0 && cycles < 100) begin
        @(posedge clk_ctl);
        cycles = cycles + 1;
      end
      if (cycles >= 100) begin
        $display("[%8.1f ns] ERROR reg_ack stays up for address 0x%04h", $realtime, address);
        failures = failures + 1;
      end
    end
  endtask

  // Read a register whose value must be known, and compare it where the value is given
  task read_known(input [15:0] address, input [31:0] mask, input [31:0] expected, input [8*24-1:0] name);
    begin
      access(1'b0, address, 32'd0);
      rdata_samples = rdata_samples + 1;
      if (^read_data === 1'bx || ^read_error === 1'bx) begin
        rdata_unknown = rdata_unknown + 1;
        note_unknown("reg_rdata");
      end
      $display("[%8.1f ns] read %0s (0x%04h): 0x%08h, reg_err %b", $realtime, name, address, read_data, read_error);
      if ((read_data & mask) !== expected || read_error !== 1'b0) begin
        $display("[%8.1f ns] ERROR %0s: expected 0x%08h under mask 0x%08h with reg_err 0", $realtime, name,
                 expected, mask);
        failures = failures + 1;
      end
    end
  endtask

  integer polls;

  initial begin
    // assert the four resets after some edges with unknown state
    #99.0;
    $display("[%8.1f ns] before reset: reg_ack %b, reg_err %b, llr_valid %b, llr_last %b", $realtime, reg_ack, reg_err,
             llr_valid, llr_last);
    #1.0;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_dec_n = 1'b0;
    rst_ctl_n = 1'b0;
    reset_applied = 1'b1;
    $display("[%8.1f ns] reset pins low", $realtime);

    // hold for five clk_ctl cycles, then release in a staggered order
    #(5.0 * CTL_PERIOD);
    rst_ctl_n = 1'b1;
    #(17.3);
    rst_core_n = 1'b1;
    #(9.1);
    rst_smp_n = 1'b1;
    #(23.9);
    rst_dec_n = 1'b1;
    $display("[%8.1f ns] reset pins released", $realtime);

    // poll the in-reset bits
    read_data = 32'hFFFF_FFFF;
    polls = 0;
    while (read_data[6:4] !== 3'b000 && polls < 40) begin
      access(1'b0, 16'h0002, 32'd0);
      polls = polls + 1;
    end
    $display("[%8.1f ns] CLOCK_STATUS 0x%08h after %0d reads", $realtime, read_data, polls);
    if (read_data[6:4] !== 3'b000) begin
      $display("[%8.1f ns] ERROR the domains did not leave reset", $realtime);
      failures = failures + 1;
    end

    // read registers of the control and core domains
    read_known(16'h0000, 32'hFFFF_FFFF, 32'h4244_0001, "ID");
    read_known(16'h0001, 32'hFFFF_FFFF, 32'h0000_0000, "CLOCK_CONTROL");
    read_known(16'h0100, 32'hFFFF_FFFF, 32'h0000_0000, "CORE_CONTROL");
    read_known(16'h0101, 32'hFFFF_FFFF, 32'h0000_0000, "THRESHOLD");
    read_known(16'h0104, 32'hFFFF_FFFF, 32'h0000_0000, "STATUS");
    read_known(16'h0108, 32'hFFFF_FFFF, 32'h0000_0000, "BURSTS_DONE");

    // run a little longer with the clocks free
    #(2000.0);
    reset_done = 1;

    $display("reset_tb: edges after the reset pins fell: clk_ctl %0d, clk_dec %0d, clk_smp %0d, clk_core %0d",
             ctl_edges, dec_edges, smp_edges, core_edges);
    $display("reset_tb: checks start at edge %0d of each clock", SETTLE_EDGES);
    $display("reset_tb: %-10s %6d samples %6d unknown", "reg_ack", ack_samples, ack_unknown);
    $display("reset_tb: %-10s %6d samples %6d unknown", "reg_err", err_samples, err_unknown);
    $display("reset_tb: %-10s %6d samples %6d unknown", "scan_out", scan_samples, scan_unknown);
    $display("reset_tb: %-10s %6d samples %6d unknown", "llr_valid", valid_samples, valid_unknown);
    $display("reset_tb: %-10s %6d samples %6d unknown", "llr_last", last_samples, last_unknown);
    $display("reset_tb: %-10s %6d samples %6d unknown (register reads)", "reg_rdata", rdata_samples, rdata_unknown);
    $display("reset_tb: %-10s %6d samples %6d unknown (beats offered)", "llr_data", beat_samples, beat_unknown);
    if (beats != 0) begin
      $display("ERROR %0d beats offered with no samples sent", beats);
      failures = failures + 1;
    end
    if (first_unknown_ns >= 0.0) begin
      $display("ERROR first unknown output: %0s at %.1f ns", first_unknown_name, first_unknown_ns);
    end
    failures = failures + ack_unknown + err_unknown + scan_unknown + valid_unknown + last_unknown + rdata_unknown
               + beat_unknown;
    if (failures == 0) $display("RESET PASS");
    else $display("RESET FAIL: %0d errors", failures);
    $finish;
  end

  // watchdog
  initial begin
    #(200000.0);
    $display("ERROR watchdog at %.1f ns", $realtime);
    $display("RESET FAIL: watchdog");
    $finish;
  end

endmodule

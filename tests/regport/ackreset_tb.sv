// Core reset as a plan read's answer crosses

`timescale 1ns / 1ps

module ackreset_tb;

  logic clk_core = 0, clk_smp = 0, clk_dec = 0, clk_ctl = 0;
  logic rst_core_n = 0, rst_smp_n = 0, rst_dec_n = 0, rst_ctl_n = 0;
  logic reg_req = 0, reg_we = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack, reg_err;
  logic [31:0] reg_rdata;
  logic llr_valid, llr_last;
  logic [23:0] llr_data;
  logic [7:0] llr_tag;
  logic [7:0] scan_out;
  real step_ns;
  int bad = 0;

  beamdemod dut (
    .clk_smp (clk_smp), .rst_smp_n (rst_smp_n), .smp_valid (1'b0), .smp_beam (2'd0), .smp_i (10'd0),
    .smp_q (10'd0), .smp_slot (1'b0), .clk_dec (clk_dec), .rst_dec_n (rst_dec_n), .llr_valid (llr_valid),
    .llr_data (llr_data), .llr_tag (llr_tag), .llr_last (llr_last), .llr_ready (1'b1), .clk_ctl (clk_ctl),
    .rst_ctl_n (rst_ctl_n), .reg_req (reg_req), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_err (reg_err), .reg_rdata (reg_rdata), .clk_core (clk_core), .rst_core_n (rst_core_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out)
  );

  always #5.68 clk_core = ~clk_core;
  always #6.25 clk_smp = ~clk_smp;
  always #6.665 clk_dec = ~clk_dec;
  always #20.0 clk_ctl = ~clk_ctl;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value, output logic error);
    @(negedge clk_ctl);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    while (reg_ack !== 1'b1) @(negedge clk_ctl);
    value = reg_rdata;
    error = reg_err;
    reg_req = 0;
    while (reg_ack !== 1'b0) @(negedge clk_ctl);
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] value;
    logic error;
    do access(0, 16'h0002, 0, value, error); while (value[5]);
  endtask

  initial begin
    logic [31:0] value;
    logic error;
    int served = 0, refused = 0, wrong = 0;
    logic [15:0] address;
    logic [31:0] expected;
    real reset_ns;

    // start up
    repeat (4) @(posedge clk_ctl);
    rst_ctl_n = 1; rst_core_n = 1; rst_smp_n = 1; rst_dec_n = 1;
    repeat (4) @(posedge clk_ctl);
    wait_core_out_of_reset();

    // write descriptor 1
    access(1, 16'h0202, 32'h0012_3456, value, error);
    access(1, 16'h0203, 32'h9abc_def0, value, error);
    access(0, 16'h0203, 0, value, error);
    $display("plan word 3 reads %08h, reg_err %0d", value, error);
    if (!$value$plusargs("addr=%h", address)) address = 16'h0203;
    if (!$value$plusargs("expect=%h", expected)) expected = 32'h9abc_def0;
    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = 60.0;

    // sweep the reset over the answer's crossing
    for (step_ns = 40.0; step_ns < 420.0; step_ns += 2.3) begin
      @(negedge clk_ctl);
      reg_we = 0;
      reg_addr = address;
      reg_req = 1;
      repeat (3) @(posedge clk_ctl);
      #(step_ns);
      rst_core_n = 0;
      fork
        begin
          #(reset_ns);
          rst_core_n = 1;
        end
        begin
          while (reg_ack !== 1'b1) @(negedge clk_ctl);
          value = reg_rdata;
          error = reg_err;
        end
      join
      reg_req = 0;
      while (reg_ack !== 1'b0) @(negedge clk_ctl);
      if (error) refused++;
      else if (value == expected) served++;
      else begin
        wrong++;
        $display("reset %.1f ns after edge 2: %04h read as %08h without reg_err", step_ns, address, value);
      end
      wait_core_out_of_reset();
    end
    $display("%04h: served %0d, refused %0d, wrong %0d", address, served, refused, wrong);
    if (wrong == 0 && served + refused > 0) $display("ACKRESET PASS");
    else $display("ACKRESET FAIL: %0d reads answered with wrong data and no reg_err", wrong);
    $finish;
  end

  initial begin
    #5ms;
    $display("ACKRESET FAIL: watchdog");
    $finish;
  end

endmodule

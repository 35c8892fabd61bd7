// Restart marker bench

`timescale 1ns / 1ps

module restart_marker_tb;

  localparam logic [15:0] ADDRESS_CLOCK_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_CLOCK_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_GAPS = 16'h010C;
  localparam int ACCESS_TIMEOUT = 200;

  // Run clk_smp at 2.5 MHz, so that a register write lands between two of its edges and the stop that follows a
  // restart can be placed on an exact clk_smp edge.
  localparam real SMP_PERIOD = 400.0;

  // ports
  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_dec = 1'b0;
  logic clk_ctl = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_dec_n = 1'b0;
  logic rst_ctl_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [1:0] smp_beam = 2'd0;
  logic [9:0] smp_i = 10'd0;
  logic [9:0] smp_q = 10'd0;
  logic smp_slot = 1'b0;
  logic llr_ready = 1'b1;
  logic llr_valid;
  logic [23:0] llr_data;
  logic [7:0] llr_tag;
  logic llr_last;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic reg_ack;
  logic reg_err;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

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

  // clocks
  real core_period = 11.36;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    #3.0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  initial #1.0 forever #(13.33 / 2.0) clk_dec = ~clk_dec;
  initial #2.0 forever #(40.0 / 2.0) clk_ctl = ~clk_ctl;

  // failures and progress
  int failures = 0;
  int checks = 0;

  function automatic void check(logic condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("[%9.3f us] ERROR %s", $realtime / 1000.0, message);
    end
  endfunction

  // count clk_smp edges
  int smp_edges = 0;

  always @(posedge clk_smp) smp_edges++;

  // Drive a word on every clk_smp edge, so that each restart has a word to mark.
  always @(posedge clk_smp) begin
    #3.0;
    smp_valid <= rst_smp_n;
    smp_beam <= smp_beam + 2'd1;
    smp_i <= 10'(smp_edges * 7);
    smp_q <= 10'(smp_edges * 3);
  end

  // register port
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    @(negedge clk_ctl);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    while (1) begin
      @(negedge clk_ctl);
      cycles++;
      if (reg_ack === 1'b1) break;
      if (cycles >= ACCESS_TIMEOUT) begin
        check(1'b0, $sformatf("no reg_ack for %04h after %0d clk_ctl cycles", address, cycles));
        break;
      end
    end
    read_data = reg_rdata;
    check(reg_err === 1'b0, $sformatf("reg_err on %04h", address));
    reg_req = 1'b0;
    while (reg_ack === 1'b1) @(negedge clk_ctl);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    access(1'b0, address, 32'd0, value);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    access(1'b1, address, value, unused);
  endtask

  // wait for the sample clock to stop or run
  task automatic wait_smp_stopped(input logic stopped, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      read_register(ADDRESS_CLOCK_STATUS, status);
      if (status[0] == stopped) return;
    end
    check(1'b0, $sformatf("%s: CLOCK_STATUS %08h after 100 polls", what, status));
  endtask

  // Restart clk_smp, then stop it again so that the gate closes a given number of clk_smp edges after it opened.
  // The write lands within 100 ns of the edge it follows, and the request passes two synchronizer stages and the
  // enable flop, so the gate opens on the third edge after the restart write and closes on the third edge after
  // the stop write.
  task automatic restart_and_stop(input int open_edges);
    logic [31:0] gaps_before;
    logic [31:0] gaps_after;
    int restart_edge;
    wait_smp_stopped(1'b1, "first stop");
    read_register(ADDRESS_GAPS, gaps_before);

    // restart on a known edge
    @(posedge clk_smp);
    #1.0;
    restart_edge = smp_edges;
    write_register(ADDRESS_CLOCK_CONTROL, 32'd0);
    check(smp_edges == restart_edge, "restart write did not land before the next clk_smp edge");

    // stop again
    wait (smp_edges >= restart_edge + open_edges);
    write_register(ADDRESS_CLOCK_CONTROL, 32'd1);
    check(smp_edges == restart_edge + open_edges, "stop write did not land before the next clk_smp edge");
    wait_smp_stopped(1'b1, "second stop");

    // restart and count both restart words
    write_register(ADDRESS_CLOCK_CONTROL, 32'd0);
    wait_smp_stopped(1'b0, "second restart");
    repeat (8) @(posedge clk_smp);
    read_register(ADDRESS_GAPS, gaps_after);
    $display("[%9.3f us] gate open for %0d clk_smp edges: GAPS %0d to %0d", $realtime / 1000.0, open_edges,
             gaps_before[15:0], gaps_after[15:0]);
    check(gaps_after[15:0] == gaps_before[15:0] + 16'd2,
          $sformatf("gate open for %0d clk_smp edges: GAPS rose by %0d, two restart words expected", open_edges,
                    gaps_after[15:0] - gaps_before[15:0]));

    // stop for the next trial
    write_register(ADDRESS_CLOCK_CONTROL, 32'd1);
  endtask

  // watchdog
  initial begin
    #2.0e6;
    $display("[%9.3f us] ERROR watchdog", $realtime / 1000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // main sequence
  initial begin
    int trials;
    int first_open;
    trials = 4;
    first_open = 5;
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("first_open=%d", first_open));

    // release the resets
    repeat (4) @(posedge clk_ctl);
    rst_ctl_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_core_n = 1'b1;
    rst_dec_n = 1'b1;
    wait_smp_stopped(1'b0, "start-up");
    repeat (8) @(posedge clk_smp);

    // trials from the shortest open gate the marker allows
    $display("[%9.3f us] resets released, clk_smp at %.1f ns", $realtime / 1000.0, SMP_PERIOD);
    write_register(ADDRESS_CLOCK_CONTROL, 32'd1);
    for (int open_edges = first_open; open_edges < first_open + trials; open_edges++) restart_and_stop(open_edges);

    $display("[%9.3f us] %0d checks, %0d errors", $realtime / 1000.0, checks, failures);
    if (failures == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", failures);
    $finish;
  end

endmodule

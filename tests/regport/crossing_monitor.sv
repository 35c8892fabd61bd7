// Crossing data monitor

`timescale 1ns / 1ps

// Check one asynchronous FIFO: the word popped from an entry is the word pushed into it, and no push overwrites
// an entry before its pop. An entry that waits when either side clears its pointers may be popped or written again.
module fifo_watch #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 16,
  parameter string NAME = "fifo"
) (
  input logic             armed,
  input logic             wr_clk,
  input logic             wr_accept,
  input logic [$clog2(DEPTH):0] wr_binary,
  input logic [WIDTH-1:0] wr_data,
  input logic             rd_clk,
  input logic             rd_accept,
  input logic [$clog2(DEPTH):0] rd_binary,
  input logic [WIDTH-1:0] rd_data,
  input logic             rd_pointer_rst_n,
  input logic             wr_pointer_rst_n
);

  localparam int ADDR = $clog2(DEPTH);

  logic [WIDTH-1:0] pushed [DEPTH];
  int               waiting [DEPTH];
  logic             stale [DEPTH];
  int               pops = 0;
  int               errors = 0;

  function automatic void complain(string message);
    errors++;
    if (errors <= 10) $display("[%9.3f us] crossing monitor: ERROR %s: %s", $realtime / 1000.0, NAME, message);
  endfunction

  // Start from an empty FIFO once the bench has released the reset pins. A cleared read pointer abandons every word.
  always @(posedge armed or negedge rd_pointer_rst_n) begin
    foreach (waiting[entry]) begin
      waiting[entry] = 0;
      stale[entry] = 1'b0;
    end
  end

  // A cleared write pointer leaves the waiting words to the read side until it clears too
  always @(negedge wr_pointer_rst_n) foreach (stale[entry]) stale[entry] = waiting[entry] > 0;

  always @(posedge wr_clk) begin
    int entry;
    if (armed && wr_accept) begin
      entry = int'(wr_binary[ADDR-1:0]);
      if (waiting[entry] > 0 && !stale[entry]) complain($sformatf("entry %0d written again before its pop", entry));
      pushed[entry] = wr_data;
      waiting[entry] = 1;
      stale[entry] = 1'b0;
    end
  end

  always @(posedge rd_clk) begin
    int entry;
    if (armed && rd_accept && rd_pointer_rst_n) begin
      entry = int'(rd_binary[ADDR-1:0]);
      pops++;
      if (waiting[entry] == 0) complain($sformatf("entry %0d popped with no push waiting", entry));
      else if (rd_data != pushed[entry]) complain($sformatf("entry %0d popped as %h, pushed as %h", entry, rd_data,
                                                           pushed[entry]));
      waiting[entry] = 0;
      stale[entry] = 1'b0;
    end
  end

endmodule

module crossing_monitor;

  // judge nothing before the bench releases the reset pins
  wire        armed = beamdemod_tb.reg_armed;

  // register port, control side
  wire        clk_ctl = beamdemod_tb.dut.u_regs.clk_ctl;
  wire        ctl_rst_n = beamdemod_tb.dut.u_regs.ctl_rst_n;
  wire [1:0]  ctl_state = beamdemod_tb.dut.u_regs.ctl_state_q;
  wire        core_req = beamdemod_tb.dut.u_regs.core_req_q;
  wire        answer_match = beamdemod_tb.dut.u_regs.answer_match;
  wire [43:0] access = {beamdemod_tb.dut.u_regs.access_we_q, beamdemod_tb.dut.u_regs.access_addr_q,
                        beamdemod_tb.dut.u_regs.access_wdata_q};

  // register port, core side
  wire        clk_core = beamdemod_tb.dut.u_regs.clk_core;
  wire        core_rst_n = beamdemod_tb.dut.u_regs.rst_n;
  wire [3:0]  core_state = beamdemod_tb.dut.u_regs.core_state_q;
  wire        core_req_sync = beamdemod_tb.dut.u_regs.core_req_sync;
  wire        core_ack = beamdemod_tb.dut.u_regs.core_ack_q;
  wire [31:0] answer = beamdemod_tb.dut.u_regs.answer_rdata_q;

  // capture slot count
  wire        smp_rst_n = beamdemod_tb.dut.u_capture.smp_rst_n;
  wire [7:0]  slot_gray = beamdemod_tb.dut.u_capture.slot_gray_q;

  localparam logic [1:0] CTL_WAIT = 2'd2;
  localparam logic [3:0] CORE_IDLE = 4'd0;
  localparam real NONE = -1.0;

  localparam int ACCESS = 0;
  localparam int ANSWER = 1;
  localparam int SLOT = 2;

  int  access_takes = 0;
  int  answer_takes = 0;
  int  slot_resets = 0;
  int  errors [3] = '{0, 0, 0};

  // Print the first errors of each rule
  function automatic void complain(int rule, string message);
    errors[rule]++;
    if (errors[rule] <= 8) $display("[%9.3f us] crossing monitor: ERROR %s", $realtime / 1000.0, message);
  endfunction

  // Access: the request's rise is the launch, and the core's decode in CORE_IDLE is the take. The launch times
  // follow the request through the two stages of u_req_sync.
  real request_rise_ns = NONE;
  real request_stage1_ns = NONE;
  real request_stage2_ns = NONE;
  real access_change_ns = NONE;

  always @(posedge core_req) request_rise_ns = $realtime;

  // Wait on each change in a process of its own. Verilator turns an always block that only copies $realtime into
  // logic that never runs again.
  initial forever begin
    @(access);
    access_change_ns = $realtime;
  end

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_stage1_ns = NONE;
      request_stage2_ns = NONE;
    end else begin
      if (armed && core_state == CORE_IDLE && core_req_sync) begin
        access_takes++;
        if (request_stage2_ns < 0.0) complain(ACCESS, "core took a request that the monitor did not see cross");
        else if (access_change_ns > request_stage2_ns)
          complain(ACCESS, $sformatf("access changed at %.3f ns, after its request rose at %.3f ns and before the core took it",
                             access_change_ns, request_stage2_ns));
      end
      request_stage2_ns = request_stage1_ns;
      request_stage1_ns = core_req ? request_rise_ns : NONE;
    end
  end

  // Answer: the acknowledge's rise is the launch, and the control side's load of reg_rdata is the take. A core edge
  // can share a time step with the take, so the take is judged at the next falling clk_ctl edge.
  real ack_rise_ns = NONE;
  real ack_stage1_ns = NONE;
  real ack_stage2_ns = NONE;
  real answer_changes_ns [4] = '{NONE, NONE, NONE, NONE};
  real take_launch_ns = NONE;
  real take_ns = NONE;

  always @(posedge core_ack) ack_rise_ns = $realtime;

  initial forever begin
    @(answer);
    for (int index = 3; index > 0; index--) answer_changes_ns[index] = answer_changes_ns[index - 1];
    answer_changes_ns[0] = $realtime;
  end

  always @(posedge clk_ctl or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      ack_stage1_ns = NONE;
      ack_stage2_ns = NONE;
    end else begin
      if (armed && ctl_state == CTL_WAIT && answer_match) begin
        answer_takes++;
        if (ack_stage2_ns < 0.0) complain(ANSWER, "control side took an answer that the monitor did not see cross");
        take_launch_ns = ack_stage2_ns;
        take_ns = $realtime;
      end
      ack_stage2_ns = ack_stage1_ns;
      ack_stage1_ns = core_ack ? ack_rise_ns : NONE;
    end
  end

  always @(negedge clk_ctl) begin
    if (take_ns >= 0.0) begin
      foreach (answer_changes_ns[index]) begin
        if (answer_changes_ns[index] > take_launch_ns && answer_changes_ns[index] <= take_ns) begin
          complain(ANSWER, $sformatf("answer changed at %.3f ns, after its acknowledge rose at %.3f ns and before the control side took it at %.3f ns",
                             answer_changes_ns[index], take_launch_ns, take_ns));
          break;
        end
      end
      take_ns = NONE;
    end
  end

  // FIFO words
  fifo_watch #(.WIDTH(34), .DEPTH(16), .NAME("capture FIFO")) capture_watch (
    .armed            (armed),
    .wr_clk           (beamdemod_tb.dut.u_capture.u_fifo.wr_clk),
    .wr_accept        (beamdemod_tb.dut.u_capture.u_fifo.wr_accept),
    .wr_binary        (beamdemod_tb.dut.u_capture.u_fifo.wr_binary_q),
    .wr_data          (beamdemod_tb.dut.u_capture.u_fifo.wr_data),
    .rd_clk           (beamdemod_tb.dut.u_capture.u_fifo.rd_clk),
    .rd_accept        (beamdemod_tb.dut.u_capture.u_fifo.rd_accept),
    .rd_binary        (beamdemod_tb.dut.u_capture.u_fifo.rd_binary_q),
    .rd_data          (beamdemod_tb.dut.u_capture.u_fifo.rd_data),
    .rd_pointer_rst_n (beamdemod_tb.dut.u_capture.u_fifo.rd_pointer_rst_n),
    .wr_pointer_rst_n (beamdemod_tb.dut.u_capture.u_fifo.wr_pointer_rst_n)
  );

  fifo_watch #(.WIDTH(33), .DEPTH(32), .NAME("LLR FIFO")) llr_watch (
    .armed            (armed),
    .wr_clk           (beamdemod_tb.dut.u_llr_out.u_fifo.wr_clk),
    .wr_accept        (beamdemod_tb.dut.u_llr_out.u_fifo.wr_accept),
    .wr_binary        (beamdemod_tb.dut.u_llr_out.u_fifo.wr_binary_q),
    .wr_data          (beamdemod_tb.dut.u_llr_out.u_fifo.wr_data),
    .rd_clk           (beamdemod_tb.dut.u_llr_out.u_fifo.rd_clk),
    .rd_accept        (beamdemod_tb.dut.u_llr_out.u_fifo.rd_accept),
    .rd_binary        (beamdemod_tb.dut.u_llr_out.u_fifo.rd_binary_q),
    .rd_data          (beamdemod_tb.dut.u_llr_out.u_fifo.rd_data),
    .rd_pointer_rst_n (beamdemod_tb.dut.u_llr_out.u_fifo.rd_pointer_rst_n),
    .wr_pointer_rst_n (beamdemod_tb.dut.u_llr_out.u_fifo.wr_pointer_rst_n)
  );

  // Slot count: the core numbers a slot word that waits in the capture FIFO from the synchronized count, so a
  // clk_smp reset must not move the count while one waits.
  int slot_words_waiting = 0;

  always @(posedge beamdemod_tb.dut.u_capture.u_fifo.wr_clk) begin
    if (beamdemod_tb.dut.u_capture.u_fifo.wr_accept && beamdemod_tb.dut.u_capture.u_fifo.wr_data[31])
      slot_words_waiting++;
  end

  always @(posedge beamdemod_tb.dut.u_capture.u_fifo.rd_clk) begin
    if (beamdemod_tb.dut.u_capture.u_fifo.rd_accept && beamdemod_tb.dut.u_capture.u_fifo.rd_data[31]
        && slot_words_waiting > 0) slot_words_waiting--;
  end

  always @(posedge armed or negedge beamdemod_tb.dut.u_capture.u_fifo.rd_pointer_rst_n) slot_words_waiting = 0;

  always @(negedge smp_rst_n) if (armed && slot_words_waiting > 0) slot_resets++;

  initial forever begin
    @(slot_gray);
    if (armed && !smp_rst_n && slot_words_waiting > 0) begin
      complain(SLOT, $sformatf("a clk_smp reset moved the slot count to %02h while %0d slot words waited in the capture FIFO",
                               slot_gray, slot_words_waiting));
    end
  end

  // report
  initial begin
    forever begin
      #100000.0;
      $display("[%9.3f us] crossing monitor: %0d access takes, %0d answer takes, %0d and %0d FIFO pops, %0d errors",
               $realtime / 1000.0, access_takes, answer_takes, capture_watch.pops, llr_watch.pops,
               errors.sum() + capture_watch.errors + llr_watch.errors);
    end
  end

  final begin
    int total;
    total = errors.sum() + capture_watch.errors + llr_watch.errors;
    $display("CROSSING %s: %0d access takes, %0d answer takes, %0d capture and %0d LLR FIFO pops, %0d clk_smp resets with a slot word waiting, %0d errors (access %0d, answer %0d, capture FIFO %0d, LLR FIFO %0d, slot count %0d)",
             total == 0 ? "PASS" : "FAIL", access_takes, answer_takes, capture_watch.pops, llr_watch.pops,
             slot_resets, total, errors[ACCESS], errors[ANSWER], capture_watch.errors, llr_watch.errors,
             errors[SLOT]);
  end

endmodule

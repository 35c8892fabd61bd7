// Burst latency monitor
`timescale 1ns / 1ps

module latency_monitor;

  localparam int TAGS = 256;

  // Every name below is a net of the top, at a unit boundary
  wire        clk_smp = beamdemod_tb.dut.clk_smp_gated;
  wire        clk_core = beamdemod_tb.dut.clk_core_gated;
  wire        clk_core_pin = beamdemod_tb.dut.clk_core;
  wire        smp_rst_n = beamdemod_tb.dut.smp_rst_n;
  wire        smp_valid = beamdemod_tb.dut.smp_valid;
  wire [1:0]  smp_beam = beamdemod_tb.dut.smp_beam;
  wire [19:0] smp_word = {beamdemod_tb.dut.smp_i, beamdemod_tb.dut.smp_q};
  wire        sample_valid = beamdemod_tb.dut.sample_valid;
  wire [1:0]  sample_beam = beamdemod_tb.dut.sample_beam;
  wire [19:0] sample_word = {beamdemod_tb.dut.sample_i, beamdemod_tb.dut.sample_q};
  wire [15:0] sample_time = beamdemod_tb.dut.sample_time;
  wire        window_close = beamdemod_tb.dut.window_close;
  wire        window_blocked = beamdemod_tb.dut.window_blocked;
  wire        est_en = beamdemod_tb.dut.est_en0;
  wire        est_we = beamdemod_tb.dut.est_we0;
  wire [7:0]  est_addr = beamdemod_tb.dut.est_addr0;
  wire [31:0] est_din = beamdemod_tb.dut.est_din0;
  wire        solve_start = beamdemod_tb.dut.solve_start;
  wire        solve_done = beamdemod_tb.dut.solve_done;
  wire        comb_valid = beamdemod_tb.dut.comb_valid;
  wire        comb_first = beamdemod_tb.dut.comb_first;
  wire        comb_last = beamdemod_tb.dut.comb_last;
  wire [7:0]  comb_tag = beamdemod_tb.dut.comb_tag;
  wire [1:0]  comb_burst = beamdemod_tb.dut.comb_burst;

  // west pin edges per beam and sample index
  real        pin_ns [4][512];
  logic [19:0] pin_word [4][512];
  int         pin_index = 0;

  always @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      pin_index = 0;
    end else if (smp_valid) begin
      pin_ns[smp_beam][pin_index % 512] = $realtime;
      pin_word[smp_beam][pin_index % 512] = smp_word;
      if (smp_beam == 2'd3) pin_index++;
    end
  end

  // clk_core period from the pin
  real core_first_ns = -1.0;
  real core_last_ns = 0.0;
  int  core_pin_edges = 0;

  always @(posedge clk_core_pin) begin
    if (core_first_ns < 0.0) core_first_ns = $realtime;
    core_last_ns = $realtime;
    core_pin_edges++;
  end

  function automatic real core_period();
    if (core_pin_edges < 2) return 11.36;
    return (core_last_ns - core_first_ns) / (core_pin_edges - 1);
  endfunction

  // burst table, by tag
  logic        entry_live [TAGS];
  int          entry_beam [TAGS];
  int          entry_time [TAGS];
  real         entry_start_ns [TAGS];
  real         entry_decision_ns [TAGS];
  logic        entry_queued [TAGS];

  // counts
  int words_compared = 0;
  int words_mismatched = 0;
  int decisions = 0;
  int records = 0;
  int bursts_measured = 0;
  int unmatched = 0;
  int stale = 0;
  int records_pushed = 0;
  int solves_started = 0;
  int solves_done = 0;
  int combining = 0;

  real edge_ns = 0.0;
  real previous_edge_ns = 0.0;
  real decision_ns = -1.0;
  logic record_queued = 1'b0;

  // Values read here are those before the edge, so a register output seen here was loaded at the edge before.
  always @(posedge clk_core) begin
    previous_edge_ns = edge_ns;
    edge_ns = $realtime;

    // check that the pin count matches the core's sample time
    if (sample_valid) begin
      words_compared++;
      if (pin_word[sample_beam][sample_time[8:0]] != sample_word) begin
        words_mismatched++;
        if (words_mismatched <= 5) begin
          $display("LATENCY ERROR sample time %0d beam %0d: core word %05h, pin word %05h", sample_time,
                   sample_beam, sample_word, pin_word[sample_beam][sample_time[8:0]]);
        end
      end
    end

    // correlator decision, loaded at this edge
    if (window_close && !window_blocked) begin
      decision_ns = edge_ns;
      decisions++;
    end

    // record start, then its timing word
    if (est_en && est_we && est_addr[3:0] == 4'd0) begin
      record_queued = records_pushed != solves_started || solves_started != solves_done || combining != 0;
      records_pushed++;
    end
    if (est_en && est_we && est_addr[3:0] == 4'd13 && est_din[31]) begin
      take_record(int'(est_din[24:17]), int'(est_addr[5:4]), int'(est_din[15:0]));
    end
    if (solve_start) solves_started++;
    if (solve_done) solves_done++;

    // first combined sample, loaded at the edge before
    if (comb_valid && comb_first) begin
      take_first(int'(comb_tag), int'(comb_burst));
      combining++;
    end
    if (comb_valid && comb_last) combining--;
  end

  task automatic take_record(int tag, int beam, int first_time);
    int index;
    records++;
    if (entry_live[tag]) stale++;
    index = (first_time + 15) % 512;
    entry_live[tag] = 1'b1;
    entry_beam[tag] = beam;
    entry_time[tag] = first_time;
    entry_start_ns[tag] = pin_ns[beam][index];
    entry_decision_ns[tag] = decision_ns;
    entry_queued[tag] = record_queued;
  endtask

  task automatic take_first(int tag, int beam);
    real period;
    real latency;
    real after_decision;
    period = core_period();
    if (!entry_live[tag] || entry_beam[tag] != beam) begin
      unmatched++;
      $display("LATENCY ERROR first combined sample of tag %0d beam %0d at %.3f ns has no record", tag, beam,
               previous_edge_ns);
      return;
    end
    entry_live[tag] = 1'b0;
    latency = (previous_edge_ns - entry_start_ns[tag]) / period;
    after_decision = (previous_edge_ns - entry_decision_ns[tag]) / period;
    bursts_measured++;
    $display("LATENCY burst %0d tag %0d beam %0d t %0d queued %0d uw_end_ns %.3f decision_ns %.3f first_ns %.3f cycles %.1f after_decision %.1f",
             bursts_measured, tag, beam, entry_time[tag], entry_queued[tag], entry_start_ns[tag],
             entry_decision_ns[tag], previous_edge_ns, latency, after_decision);
  endtask

  final begin
    int left;
    left = 0;
    for (int tag = 0; tag < TAGS; tag++) if (entry_live[tag]) left++;
    $display("LATENCY SUMMARY period_ns %.4f words_compared %0d words_mismatched %0d decisions %0d records %0d measured %0d unmatched %0d stale %0d not_combined %0d unsolved %0d combining %0d",
             core_period(), words_compared, words_mismatched, decisions, records, bursts_measured, unmatched,
             stale, left, records_pushed - solves_done, combining);
  end

endmodule

// Burst latency monitor
`timescale 1ns / 1ps

module latency_monitor;

  localparam int TAGS = 256;
  localparam int ENTRIES = 16;
  localparam int RING = 1024;
  localparam int READS = 8;
  // A snapshot read seen at core edge e reaches comb_valid at edge e + 6
  localparam int READ_TO_OUTPUT = 6;

  // Every name below is a net of the top, at a unit boundary
  wire        clk_smp = beamdemod_tb.dut.clk_smp_gated;
  wire        clk_core = beamdemod_tb.dut.clk_core_gated;
  wire        clk_core_pin = beamdemod_tb.dut.clk_core;
  wire        clk_dec_pin = beamdemod_tb.dut.clk_dec;
  wire        llr_ready = beamdemod_tb.dut.llr_ready;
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
  wire [3:0]  solve_entry = beamdemod_tb.dut.solve_entry;
  wire        solve_done = beamdemod_tb.dut.solve_done;
  wire        group_post = beamdemod_tb.dut.group_post;
  wire        group_free = beamdemod_tb.dut.group_free;
  wire [3:0]  bursts_lost = beamdemod_tb.dut.bursts_lost;
  wire [2:0]  bursts_missed = beamdemod_tb.dut.bursts_missed;
  wire        burst_dropped = beamdemod_tb.dut.burst_lost;
  wire        snap_en = beamdemod_tb.dut.snap_en1;
  wire [8:0]  snap_addr = beamdemod_tb.dut.snap_addr1;
  wire [19:0] snap_word0 = beamdemod_tb.dut.snap_dout1[0][19:0];
  wire [19:0] snap_word1 = beamdemod_tb.dut.snap_dout1[1][19:0];
  wire [19:0] snap_word2 = beamdemod_tb.dut.snap_dout1[2][19:0];
  wire [19:0] snap_word3 = beamdemod_tb.dut.snap_dout1[3][19:0];
  wire        comb_valid = beamdemod_tb.dut.comb_valid;
  wire        comb_erase = beamdemod_tb.dut.comb_erase;
  wire        comb_first = beamdemod_tb.dut.comb_first;
  wire        comb_last = beamdemod_tb.dut.comb_last;
  wire [7:0]  comb_tag = beamdemod_tb.dut.comb_tag;
  wire [1:0]  comb_burst = beamdemod_tb.dut.comb_burst;

  // west pin edges and words per beam and sample index
  real         pin_ns [4][RING];
  logic [19:0] pin_word [4][RING];
  int          pin_index = 0;

  always @(posedge clk_smp) begin
    if (!smp_rst_n) begin
      pin_index = 0;
    end else if (smp_valid) begin
      pin_ns[smp_beam][pin_index % RING] = $realtime;
      pin_word[smp_beam][pin_index % RING] = smp_word;
      if (smp_beam == 2'd3) pin_index++;
    end
  end

  // llr_ready as the last clk_dec edge took it
  logic ready_seen = 1'b0;

  always @(posedge clk_dec_pin) ready_seen = llr_ready;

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

  // records by burst entry
  int          record_edge [ENTRIES];
  logic        record_uncontended [ENTRIES];
  int          record_ahead [ENTRIES];
  int          record_groups [ENTRIES];
  int          record_combining [ENTRIES];
  logic        record_ready [ENTRIES];
  int          record_wait [ENTRIES];

  // bursts by tag
  logic        burst_live [TAGS];
  int          burst_record [TAGS];
  int          burst_beam [TAGS];
  int          burst_time [TAGS];
  real         burst_start_ns [TAGS];
  real         burst_decision_ns [TAGS];

  // bursts in the combiner, by position
  logic        column_live [4];
  int          column_tag [4];
  int          column_time [4];
  int          column_samples [4];
  int          column_oldest [4];
  int          column_erased [4];
  int          column_overwritten [4];
  real         column_first_ns [4];

  // snapshot reads by core edge
  logic        read_seen [READS];
  logic [8:0]  read_addr [READS];
  int          read_newest [READS];
  logic [19:0] read_word [READS][4];
  int          read_slot = -1;

  // counts
  int words_compared = 0;
  int words_mismatched = 0;
  int decisions = 0;
  int records = 0;
  int bursts_measured = 0;
  int bursts_finished = 0;
  int unmatched = 0;
  int stale = 0;
  int records_pushed = 0;
  int solves_done = 0;
  int groups_posted = 0;
  int groups_freed = 0;
  int combining = 0;
  int reads_missing = 0;
  int lost = 0;
  int dropped = 0;
  int missed = 0;

  int  core_edges = 0;
  int  newest_time = -1;
  real edge_ns = 0.0;
  real previous_edge_ns = 0.0;
  real decision_ns = -1.0;

  // Values read here are those before the edge, so a register output seen here was loaded at the edge before.
  always @(posedge clk_core) begin
    int entry;
    previous_edge_ns = edge_ns;
    edge_ns = $realtime;
    core_edges++;

    // check that the pin count matches the core's sample time
    if (sample_valid) begin
      words_compared++;
      if (pin_word[sample_beam][sample_time % RING] != sample_word) begin
        words_mismatched++;
        if (words_mismatched <= 5) begin
          $display("LATENCY ERROR sample time %0d beam %0d: core word %05h, pin word %05h", sample_time,
                   sample_beam, sample_word, pin_word[sample_beam][sample_time % RING]);
        end
      end
      newest_time = int'(sample_time);
    end

    // take the read data of the snapshot read seen at the edge before
    if (read_slot >= 0) begin
      read_word[read_slot][0] = snap_word0;
      read_word[read_slot][1] = snap_word1;
      read_word[read_slot][2] = snap_word2;
      read_word[read_slot][3] = snap_word3;
      read_slot = -1;
    end

    // note the snapshot read that the RAMs take at this edge
    read_seen[core_edges % READS] = snap_en;
    if (snap_en) begin
      read_slot = core_edges % READS;
      read_addr[read_slot] = snap_addr;
      read_newest[read_slot] = newest_time;
    end

    // correlator decision, loaded at this edge
    if (window_close && !window_blocked) begin
      decision_ns = edge_ns;
      decisions++;
    end

    // classify a record at its first word, before this edge's start and done are counted
    if (est_en && est_we && est_addr[3:0] == 4'd0) begin
      entry = int'(est_addr[7:4]);
      record_edge[entry] = core_edges;
      record_ahead[entry] = records_pushed - solves_done;
      record_groups[entry] = groups_posted - groups_freed;
      record_combining[entry] = combining;
      record_ready[entry] = ready_seen;
      record_uncontended[entry] = record_ahead[entry] == 0 && record_groups[entry] == 1 && combining == 0 &&
                                  ready_seen;
      record_wait[entry] = -1;
      records_pushed++;
    end
    if (est_en && est_we && est_addr[3:0] == 4'd13 && est_din[31]) begin
      take_record(int'(est_din[24:17]), int'(est_addr[7:4]), int'(est_addr[5:4]), int'(est_din[15:0]));
    end
    if (solve_start) begin
      record_wait[solve_entry] = core_edges - record_edge[solve_entry];
    end
    if (solve_done) solves_done++;
    if (group_post) groups_posted++;
    if (group_free) groups_freed++;

    // losses
    lost += int'(bursts_lost);
    missed += int'(bursts_missed);
    if (burst_dropped) dropped++;

    // combined samples, loaded at the edge before
    if (comb_valid) begin
      if (comb_first) begin
        take_first(int'(comb_tag), int'(comb_burst));
        combining++;
      end
      take_sample(int'(comb_burst));
      if (comb_last) begin
        take_last(int'(comb_burst));
        combining--;
      end
    end
  end

  task automatic take_record(int tag, int record, int beam, int first_time);
    records++;
    if (burst_live[tag]) stale++;
    burst_live[tag] = 1'b1;
    burst_record[tag] = record;
    burst_beam[tag] = beam;
    burst_time[tag] = first_time;
    burst_start_ns[tag] = pin_ns[beam][(first_time + 15) % RING];
    burst_decision_ns[tag] = decision_ns;
  endtask

  task automatic take_first(int tag, int beam);
    if (!burst_live[tag] || burst_beam[tag] != beam) begin
      unmatched++;
      $display("LATENCY ERROR first combined sample of tag %0d beam %0d at %.3f ns has no record", tag, beam,
               previous_edge_ns);
      column_live[beam] = 1'b0;
      return;
    end
    burst_live[tag] = 1'b0;
    bursts_measured++;
    column_live[beam] = 1'b1;
    column_tag[beam] = tag;
    column_time[beam] = burst_time[tag] - 1;
    column_samples[beam] = 0;
    column_oldest[beam] = 0;
    column_erased[beam] = 0;
    column_overwritten[beam] = 0;
    column_first_ns[beam] = previous_edge_ns;
  endtask

  // Judge one combined sample against the snapshot read that fed it
  task automatic take_sample(int beam);
    int slot;
    int age;
    int time_read;
    if (!column_live[beam]) return;
    time_read = column_time[beam] + column_samples[beam];
    column_samples[beam]++;
    if (comb_erase) begin
      column_erased[beam]++;
      return;
    end

    // find the read and check its address
    slot = (core_edges - READ_TO_OUTPUT) % READS;
    if (!read_seen[slot] || read_addr[slot] != 9'(time_read)) begin
      reads_missing++;
      if (reads_missing <= 5) begin
        $display("LATENCY ERROR combined sample of sample time %0d beam %0d at %.3f ns has no snapshot read", time_read,
                 beam, previous_edge_ns);
      end
      return;
    end

    // age against the newest word presented, and the four words against the pins
    age = int'(16'(read_newest[slot] - time_read));
    if (age > column_oldest[beam]) column_oldest[beam] = age;
    for (int snapshot = 0; snapshot < 4; snapshot++) begin
      if (read_word[slot][snapshot] != pin_word[snapshot][time_read & (RING - 1)]) begin
        column_overwritten[beam]++;
        break;
      end
    end
  endtask

  task automatic take_last(int beam);
    real period;
    int tag;
    int record;
    if (!column_live[beam]) return;
    column_live[beam] = 1'b0;
    period = core_period();
    tag = column_tag[beam];
    record = burst_record[tag];
    bursts_finished++;
    $display("LATENCY burst %0d tag %0d beam %0d t %0d uncontended %0d ahead %0d groups %0d combining %0d ready %0d start_wait %0d uw_end_ns %.3f decision_ns %.3f first_ns %.3f cycles %.1f after_decision %.1f samples %0d oldest %0d erased %0d overwritten %0d",
             bursts_finished, tag, beam, burst_time[tag], record_uncontended[record], record_ahead[record],
             record_groups[record], record_combining[record], record_ready[record], record_wait[record],
             burst_start_ns[tag], burst_decision_ns[tag], column_first_ns[beam],
             (column_first_ns[beam] - burst_start_ns[tag]) / period,
             (column_first_ns[beam] - burst_decision_ns[tag]) / period, column_samples[beam], column_oldest[beam],
             column_erased[beam], column_overwritten[beam]);
  endtask

  final begin
    int left;
    left = 0;
    for (int tag = 0; tag < TAGS; tag++) if (burst_live[tag]) left++;
    $display("LATENCY SUMMARY period_ns %.4f words_compared %0d words_mismatched %0d decisions %0d records %0d measured %0d finished %0d unmatched %0d stale %0d not_combined %0d unsolved %0d combining %0d reads_missing %0d lost %0d dropped %0d missed %0d",
             core_period(), words_compared, words_mismatched, decisions, records, bursts_measured, bursts_finished,
             unmatched, stale, left, records_pushed - solves_done, combining, reads_missing, lost, dropped, missed);
  end

endmodule

// BeamDemod testbench

`timescale 1ns / 1ps

module beamdemod_tb;

  // vector array sizes
  localparam int WORD_LIMIT = 1 << 18;
  localparam int TIME_LIMIT = WORD_LIMIT / 4;
  localparam int BURST_LIMIT = 2048;
  localparam int BEAT_LIMIT = 1 << 16;
  localparam int WRITE_LIMIT = 1024;
  localparam int SLOT_LIMIT = 512;
  localparam int WINDOW_LIMIT = 128;
  localparam int TAG_COUNT = 256;

  // register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CLOCK_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_CLOCK_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_CORE_CONTROL = 16'h0100;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0101;
  localparam logic [15:0] ADDRESS_NOISE = 16'h0102;
  localparam logic [15:0] ADDRESS_SLOT_LOAD = 16'h0103;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0104;
  localparam logic [15:0] ADDRESS_BURSTS_DONE = 16'h0108;
  localparam logic [15:0] ADDRESS_BURSTS_LOST = 16'h0109;
  localparam logic [15:0] ADDRESS_BURSTS_MISSED = 16'h010A;
  localparam logic [15:0] ADDRESS_SLOTS_SKIPPED = 16'h010B;
  localparam logic [15:0] ADDRESS_GAPS = 16'h010C;
  localparam logic [15:0] ADDRESS_PLAN = 16'h0200;
  localparam logic [15:0] ADDRESS_ESTIMATES = 16'h0300;
  localparam logic [15:0] ADDRESS_WEIGHTS = 16'h0400;
  localparam logic [31:0] ID_VALUE = 32'h4244_0001;

  // domains by CLOCK_CONTROL bit
  localparam int SMP = 0;
  localparam int CORE = 1;
  localparam int DEC = 2;
  localparam int CTL = 3;

  // burst states
  localparam int PENDING = 0;
  localparam int OPEN = 1;
  localparam int DONE = 2;
  localparam int LOST = 3;
  localparam int CUT = 4;

  // what may follow a cut
  localparam int CUT_STAGE = 0;
  localparam int CUT_TAIL = 1;
  localparam int CUT_NONE = 2;

  // tag in discard
  localparam int DISCARD = -2;

  // burst origins
  localparam int PLANNED = 0;
  localparam int OLD_PLAN = 1;

  // window kinds
  localparam int STOPPED = 0;
  localparam int RESET_CUT = 1;
  localparam int LAPPING = 2;

  // answer edges after edge 0
  localparam int EDGE_CTL = 1;
  localparam int EDGE_CORE_REGISTER = 12;
  localparam int EDGE_CORE_RAM = 32;
  localparam int EDGE_NO_ANSWER = 65;
  localparam int ACCESS_TIMEOUT = 200;

  // firmware limits in clk_ctl cycles
  localparam int FIRST_TRANSFER_CYCLES = 48;
  localparam int STATUS_CYCLES = 16;

  // SLOT_LOAD margin in sample times
  localparam int SLOT_LOAD_MARGIN = 16;

  // occupancy without a last beat
  localparam int OCCUPANCY_CYCLES = 1500;

  // Raise the odd plan write's reg_req 40 ns before the slot word reaches the pins, which places its grant in the
  // few core cycles before the fetch for that slot word.
  localparam real FETCH_AIM_NS = -40.0;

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
  logic llr_ready = 1'b0;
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

  // run settings
  string test_name = "workload";
  string case_name = "";
  string case_folder = "";
  int seed = 1;
  int unsigned random_state = 1;
  real core_period = 11.36;
  real smp_period = 12.5;
  real dec_period = 13.33;
  real ctl_period = 40.0;
  logic clocks_on = 1'b0;
  logic finished = 1'b0;

  // failures and progress
  int failures = 0;
  int checks = 0;
  real watchdog_ns = 1.0e6;

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("[%9.3f us] ERROR %s", now_us(), message);
    if (failures == 40) $display("[%9.3f us] further errors are counted, not printed", now_us());
  endfunction

  function automatic void note(string message);
    if (!finished) $display("[%9.3f us] %s: %s", now_us(), test_name, message);
  endfunction

  function automatic void check(logic condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // Draw from an own generator, so that a run repeats from its seed whatever reseeds $urandom.
  function automatic int unsigned draw();
    int unsigned value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int draw_range(int low, int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  function automatic real draw_ns(real low, real high);
    return low + (high - low) * (draw() % 10000) / 10000.0;
  endfunction

  // clocks
  initial begin
    wait (clocks_on);
    #(draw_ns(0.0, 5.0));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_on);
    #(draw_ns(0.0, 5.0));
    forever #(smp_period / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    wait (clocks_on);
    #(draw_ns(0.0, 5.0));
    forever #(dec_period / 2.0) clk_dec = ~clk_dec;
  end

  initial begin
    wait (clocks_on);
    #(draw_ns(0.0, 5.0));
    forever #(ctl_period / 2.0) clk_ctl = ~clk_ctl;
  end

  // edge times
  real dec_rise_ns = 0.0;
  int dec_edges_since_reset = 0;

  always @(posedge clk_dec) begin
    dec_rise_ns = $realtime;
    dec_edges_since_reset++;
  end

  always @(posedge rst_dec_n) dec_edges_since_reset = 0;

  // vectors
  logic [47:0] config_lines [WRITE_LIMIT];
  logic [47:0] rewrite_lines [WRITE_LIMIT];
  logic [23:0] sample_lines [WORD_LIMIT];
  logic [127:0] burst_lines [BURST_LIMIT];
  logic [55:0] beat_lines [BEAT_LIMIT];
  int config_count = 0;
  int rewrite_count = 0;
  int word_total = 0;
  int burst_line_count = 0;
  int beat_total = 0;

  // meta.txt keys
  int meta_expected_lost = -1;
  int meta_expected_missed = -1;
  int meta_dense_first = -1;
  int meta_dense_last = -1;
  int meta_rewrite_slot = -1;
  int meta_quiet_lead = 0;
  int meta_quiet_break_time = -1;
  int meta_quiet_break = 0;
  int meta_stall_slot = -1;

  // slot words
  int slot_total = 0;
  int slot_time [SLOT_LIMIT];

  // burst table
  int burst_total = 0;
  int burst_index [BURST_LIMIT];
  int burst_tag [BURST_LIMIT];
  int burst_beam [BURST_LIMIT];
  int burst_modulation [BURST_LIMIT];
  int burst_beats [BURST_LIMIT];
  int burst_first [BURST_LIMIT];
  int burst_last [BURST_LIMIT];
  int burst_expect [BURST_LIMIT];
  int burst_slot [BURST_LIMIT];
  int burst_span_start [BURST_LIMIT];
  int burst_origin [BURST_LIMIT];
  int burst_base [BURST_LIMIT];

  // burst outcome
  int burst_state [BURST_LIMIT];
  int burst_received [BURST_LIMIT];
  int burst_mismatches [BURST_LIMIT];
  int burst_zeros [BURST_LIMIT];
  int burst_count_errors [BURST_LIMIT];
  int burst_cut_mode [BURST_LIMIT];
  int burst_after_cut [BURST_LIMIT];
  string burst_first_problem [BURST_LIMIT];
  real burst_done_ns [BURST_LIMIT];

  // port state per tag
  int open_burst [TAG_COUNT];

  // rewritten slots
  logic slot_rewritten [SLOT_LIMIT];
  real slot_plan_request_ns [SLOT_LIMIT];
  real slot_plan_ack_ns [SLOT_LIMIT];

  // tallies
  int expected_bursts = 0;
  int delivered_bursts = 0;
  int delivered_old = 0;
  int excused_bursts = 0;
  int lost_bursts = 0;
  int cut_bursts = 0;
  int zero_beats = 0;
  int beats_taken = 0;
  real last_beat_ns = 0.0;

  // stopped windows
  int window_total = 0;
  string window_name [WINDOW_LIMIT];
  int window_kind [WINDOW_LIMIT];
  real window_open_ns [WINDOW_LIMIT];
  real window_close_ns [WINDOW_LIMIT];
  int window_close_slot [WINDOW_LIMIT];

  localparam real NEVER = 1.0e15;

  function automatic int open_window(string name, int kind, real open_ns);
    int window;
    window = window_total;
    if (window_total >= WINDOW_LIMIT) begin
      fail("too many stopped windows");
      return 0;
    end
    window_name[window] = name;
    window_kind[window] = kind;
    window_open_ns[window] = open_ns;
    window_close_ns[window] = NEVER;
    window_close_slot[window] = -1;
    window_total++;
    return window;
  endfunction

  function automatic void close_window(int window, real close_ns);
    window_close_ns[window] = close_ns;
  endfunction

  // close at a slot word
  function automatic void close_window_at_slot(int window, int slot);
    window_close_slot[window] = slot;
  endfunction

  function automatic real window_end(int window);
    if (window_close_slot[window] >= 0) begin
      if (window_close_slot[window] < slots_driven) return slot_ns[window_close_slot[window]];
      return NEVER;
    end
    return window_close_ns[window];
  endfunction

  // burst occupancy
  function automatic real occupancy_start(int burst);
    int time_index;
    time_index = burst_span_start[burst] < 0 ? 0 : burst_span_start[burst];
    if (time_index > pin_time) return NEVER;
    return sample_ns[time_index];
  endfunction

  function automatic real occupancy_end(int burst);
    int time_index;
    if (burst_state[burst] == DONE) return burst_done_ns[burst];
    time_index = burst_last[burst] > pin_time ? pin_time : burst_last[burst];
    if (time_index < 0) return NEVER;
    return sample_ns[time_index] + OCCUPANCY_CYCLES * core_period;
  endfunction

  function automatic logic in_window(int burst, int kind);
    real start_ns;
    real end_ns;
    start_ns = occupancy_start(burst);
    end_ns = occupancy_end(burst);
    for (int window = 0; window < window_total; window++) begin
      if (window_kind[window] != kind && !(kind == STOPPED && window_kind[window] == RESET_CUT)) continue;
      if (start_ns <= window_end(window) && end_ns >= window_open_ns[window]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // files
  function automatic logic file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void read_meta(string path);
    int handle;
    string line;
    string key;
    int value;
    handle = $fopen(path, "r");
    if (handle == 0) return;
    while (!$feof(handle)) begin
      line = "";
      key = "";
      value = -1;
      void'($fgets(line, handle));
      if ($sscanf(line, "%s = %d", key, value) == 2) begin
        if (key == "expected_lost") meta_expected_lost = value;
        if (key == "expected_missed") meta_expected_missed = value;
        if (key == "dense_first_slot") meta_dense_first = value;
        if (key == "dense_last_slot") meta_dense_last = value;
        if (key == "rewrite_slot") meta_rewrite_slot = value;
        if (key == "quiet_lead_times") meta_quiet_lead = value;
        if (key == "quiet_break_time") meta_quiet_break_time = value;
        if (key == "quiet_break_times") meta_quiet_break = value;
        if (key == "stall_slot") meta_stall_slot = value;
      end
    end
    $fclose(handle);
  endfunction

  // Take the last slot word at or before the nominal UW start, which is first_time + 9.
  function automatic int slot_of(int first_time);
    int slot;
    slot = 0;
    for (int index = 0; index < slot_total; index++) begin
      if (slot_time[index] <= first_time + 9) slot = index;
    end
    return slot;
  endfunction

  // find a written value
  function automatic logic [31:0] written_value(logic [15:0] address, logic from_rewrite);
    logic [31:0] value;
    logic [47:0] line;
    value = 32'd0;
    for (int index = 0; index < (from_rewrite ? rewrite_count : config_count); index++) begin
      line = from_rewrite ? rewrite_lines[index] : config_lines[index];
      if (line[47:32] == address) value = line[31:0];
    end
    return value;
  endfunction

  function automatic void add_burst(int index, int tag, int beam, int modulation, int beats, int first, int last,
                                    int expected, int origin, int base);
    int burst;
    burst = burst_total;
    if (burst_total >= BURST_LIMIT) begin
      fail("bursts.hex holds more bursts than the bench keeps");
      return;
    end
    burst_index[burst] = index;
    burst_tag[burst] = tag;
    burst_beam[burst] = beam;
    burst_modulation[burst] = modulation;
    burst_beats[burst] = beats;
    burst_first[burst] = first;
    burst_last[burst] = last;
    burst_expect[burst] = expected;
    burst_slot[burst] = slot_of(first);
    burst_span_start[burst] = slot_time[burst_slot[burst]] < first ? slot_time[burst_slot[burst]] : first;
    burst_origin[burst] = origin;
    burst_base[burst] = base;
    burst_state[burst] = PENDING;
    burst_received[burst] = 0;
    burst_mismatches[burst] = 0;
    burst_zeros[burst] = 0;
    burst_count_errors[burst] = 0;
    burst_cut_mode[burst] = CUT_NONE;
    burst_after_cut[burst] = 0;
    burst_first_problem[burst] = "";
    burst_done_ns[burst] = 0.0;
    burst_total++;
  endfunction

  // add the first plan's bursts
  function automatic void add_old_bursts(int slot, int first);
    logic [31:0] word0;
    logic [31:0] word1;
    int modulation;
    word0 = written_value(ADDRESS_PLAN + 16'(2 * (slot % 128)), 1'b0);
    word1 = written_value(ADDRESS_PLAN + 16'(2 * (slot % 128) + 1), 1'b0);
    for (int beam = 0; beam < 4; beam++) begin
      modulation = int'(word0[16 + 2 * beam +: 2]);
      if (modulation != 0) begin
        add_burst(-1, int'(word1[8 * beam +: 8]), beam, modulation, int'(word0[7:0]), first,
                  first + 40 + 2 * int'(word0[7:0]), 1, OLD_PLAN, 0);
      end
    end
  endfunction

  task automatic load_vectors();
    string path;
    int base;
    int previous_first;
    int slot;
    logic [127:0] entry;
    logic [55:0] item;

    // read the hex files
    case_folder = {"tests/cases/", case_name};
    foreach (config_lines[index]) config_lines[index] = '1;
    foreach (rewrite_lines[index]) rewrite_lines[index] = '1;
    foreach (sample_lines[index]) sample_lines[index] = '1;
    foreach (burst_lines[index]) burst_lines[index] = '1;
    foreach (beat_lines[index]) beat_lines[index] = '1;
    path = {case_folder, "/config.hex"};
    if (!file_exists(path)) fail({"missing vector file ", path});
    else $readmemh(path, config_lines);
    path = {case_folder, "/samples.hex"};
    if (!file_exists(path)) fail({"missing vector file ", path});
    else $readmemh(path, sample_lines);
    path = {case_folder, "/bursts.hex"};
    if (!file_exists(path)) fail({"missing vector file ", path});
    else $readmemh(path, burst_lines);
    path = {case_folder, "/beats.hex"};
    if (!file_exists(path)) fail({"missing vector file ", path});
    else $readmemh(path, beat_lines);
    path = {case_folder, "/rewrite.hex"};
    if (file_exists(path)) $readmemh(path, rewrite_lines);
    read_meta({case_folder, "/meta.txt"});

    // count the lines
    while (config_count < WRITE_LIMIT && config_lines[config_count] != '1) config_count++;
    while (rewrite_count < WRITE_LIMIT && rewrite_lines[rewrite_count] != '1) rewrite_count++;
    while (word_total < WORD_LIMIT && sample_lines[word_total] != '1) word_total++;
    while (burst_line_count < BURST_LIMIT && burst_lines[burst_line_count] != '1) burst_line_count++;
    while (beat_total < BEAT_LIMIT && beat_lines[beat_total] != '1) beat_total++;
    note($sformatf("case %s: %0d register writes, %0d words, %0d bursts, %0d beats", case_name, config_count,
                   word_total, burst_line_count, beat_total));
    check(word_total > 0 && word_total % 4 == 0, "samples.hex does not hold whole sample times");
    check(burst_line_count > 0, "bursts.hex is empty");

    // find the slot words
    for (int word = 0; word < word_total; word++) begin
      if (int'(sample_lines[word][21:20]) != word % 4) begin
        fail($sformatf("samples.hex word %0d is beam %0d, out of order", word, sample_lines[word][21:20]));
        break;
      end
      if (word % 4 == 0 && sample_lines[word][22] && slot_total < SLOT_LIMIT) begin
        slot_time[slot_total] = word / 4;
        slot_total++;
      end
    end
    foreach (slot_rewritten[index]) begin
      slot_rewritten[index] = 1'b0;
      slot_plan_request_ns[index] = 0.0;
      slot_plan_ack_ns[index] = 0.0;
    end

    // build the burst table
    base = 0;
    previous_first = -1;
    for (int line = 0; line < burst_line_count; line++) begin
      entry = burst_lines[line];
      if (int'(entry[71:40]) < previous_first) fail($sformatf("bursts.hex line %0d is out of time order", line));
      previous_first = int'(entry[71:40]);
      add_burst(int'(entry[127:112]), int'(entry[111:104]), int'(entry[103:96]), int'(entry[95:88]),
                int'(entry[87:72]), int'(entry[71:40]), int'(entry[39:8]), int'(entry[7:0]), PLANNED, base);
      if (entry[7:0] != 8'd0) begin
        expected_bursts++;
        for (int beat = 0; beat < int'(entry[87:72]); beat++) begin
          item = beat_lines[base + beat];
          if (base + beat >= beat_total || item[55:40] != entry[127:112] || item[39:32] != entry[111:104]
              || item[24] != (beat == int'(entry[87:72]) - 1)) begin
            fail($sformatf("beats.hex does not follow burst %0d of bursts.hex at its beat %0d", entry[127:112], beat));
            break;
          end
        end
        base += int'(entry[87:72]);
      end

      // add old bursts after the slot
      slot = burst_slot[burst_total - 1];
      if (test_name == "collisions" && meta_rewrite_slot >= 0 && slot >= meta_rewrite_slot
          && (line == burst_line_count - 1 || slot_of(int'(burst_lines[line + 1][71:40])) != slot)) begin
        slot_rewritten[slot] = 1'b1;
        add_old_bursts(slot, int'(entry[71:40]));
      end
    end
    check(base == beat_total, $sformatf("beats.hex holds %0d beats, bursts.hex asks for %0d", beat_total, base));
    foreach (open_burst[tag]) open_burst[tag] = -1;
  endtask

  // west bus
  logic west_start = 1'b0;
  logic west_done = 1'b0;
  int west_gap_percent = 0;
  int words_driven = 0;
  int pin_time = -1;
  int slots_driven = 0;
  real sample_ns [TIME_LIMIT];
  real slot_ns [SLOT_LIMIT];

  // quiet words that meta.txt places before and inside the case
  int quiet_left = 0;
  int quiet_driven = 0;
  logic break_taken = 1'b0;

  function automatic int quiet_total();
    return meta_quiet_lead + (meta_quiet_break_time >= 0 ? meta_quiet_break : 0);
  endfunction

  // Drive 3 ns after the clk_smp edge, inside the input delay range. Quiet words are zero, in beam order and without
  // a slot flag, and count neither as case words nor in pin_time.
  initial begin
    logic [23:0] word;
    wait (west_start);
    quiet_left = 4 * meta_quiet_lead;
    if (quiet_left > 0) note($sformatf("driving %0d quiet sample times before the case", meta_quiet_lead));
    while ((words_driven < word_total || quiet_left > 0) && !finished) begin
      @(posedge clk_smp);
      #3.0;
      if (quiet_left == 0 && !break_taken && meta_quiet_break_time >= 0 && words_driven == 4 * meta_quiet_break_time) begin
        quiet_left = 4 * meta_quiet_break;
        break_taken = 1'b1;
        note($sformatf("driving %0d quiet sample times after case time %0d", meta_quiet_break, meta_quiet_break_time));
      end
      if (west_gap_percent > 0 && draw_range(0, 99) < west_gap_percent) begin
        smp_valid = 1'b0;
      end else if (quiet_left > 0) begin
        smp_valid = 1'b1;
        smp_slot = 1'b0;
        smp_beam = 2'(3 - (quiet_left - 1) % 4);
        smp_i = 10'd0;
        smp_q = 10'd0;
        quiet_left--;
        quiet_driven++;
      end else begin
        word = sample_lines[words_driven];
        smp_valid = 1'b1;
        smp_slot = word[22];
        smp_beam = word[21:20];
        smp_i = word[19:10];
        smp_q = word[9:0];
        if (words_driven % 4 == 0) begin
          sample_ns[words_driven / 4] = $realtime;
          pin_time = words_driven / 4;
          if (word[22]) begin
            slot_ns[slots_driven] = $realtime;
            slots_driven++;
          end
        end
        words_driven++;
      end
    end
    @(posedge clk_smp);
    #3.0;
    smp_valid = 1'b0;
    smp_slot = 1'b0;
    west_done = 1'b1;
  end

  function automatic real stream_ns();
    return (word_total + 4 * quiet_total()) * smp_period * (100.0 / (100.0 - west_gap_percent));
  endfunction

  // sample times at the pins, quiet ones included
  function automatic int pin_times_driven();
    return (words_driven + quiet_driven) / 4;
  endfunction

  // east port
  int ready_percent = 100;
  logic ready_force_low = 1'b0;
  logic ready_force_high = 1'b0;
  logic ready_level = 1'b1;
  int ready_run = 0;
  logic east_armed = 1'b0;
  logic take_pending = 1'b0;
  logic [7:0] take_tag = 8'd0;
  logic [23:0] take_data = 24'd0;
  logic take_last = 1'b0;
  logic hold_pending = 1'b0;
  logic [32:0] hold_beat = 33'd0;
  logic dec_stopped = 1'b0;

  // first offer watch
  logic offer_watch = 1'b0;
  real offer_ns = 0.0;

  function automatic logic next_ready();
    if (ready_force_low) return 1'b0;
    if (ready_force_high || ready_percent >= 100) return 1'b1;
    if (ready_run == 0) begin
      ready_level = draw_range(0, 99) < ready_percent;
      ready_run = draw_range(1, 12);
    end
    ready_run--;
    return ready_level;
  endfunction

  // Sample and drive at the clk_dec falling edge, where every output has settled.
  always @(negedge clk_dec) begin
    logic ready;
    if (take_pending) take_beat(take_tag, take_data, take_last);
    take_pending = 1'b0;
    ready = next_ready();
    if (east_armed && !finished) begin
      if (!rst_dec_n && llr_valid) fail("llr_valid is high while rst_dec_n is low");
      if (rst_dec_n && dec_edges_since_reset < 3 && llr_valid) fail("llr_valid rose inside the reset release");
      if (dec_stopped && llr_valid) fail("llr_valid is high while clk_dec is stopped");

      // hold a refused beat
      if (hold_pending && rst_dec_n && (!llr_valid || {llr_last, llr_tag, llr_data} != hold_beat)) begin
        fail($sformatf("offered beat %09h changed or fell without a transfer", hold_beat));
      end
      hold_pending = 1'b0;
      if (offer_watch && rst_dec_n && llr_valid) begin
        offer_watch = 1'b0;
        offer_ns = dec_rise_ns;
      end
      if (rst_dec_n && llr_valid && ready) begin
        take_pending = 1'b1;
        take_tag = llr_tag;
        take_data = llr_data;
        take_last = llr_last;
      end
      if (rst_dec_n && llr_valid && !ready) begin
        hold_pending = 1'b1;
        hold_beat = {llr_last, llr_tag, llr_data};
      end
    end
    llr_ready = ready;
  end

  // A reset that falls before the rising edge cancels the transfer.
  always @(negedge rst_dec_n) begin
    if (!clk_dec) take_pending = 1'b0;
    hold_pending = 1'b0;
  end

  // An output change more than 5% of the period after a clk_dec edge comes from a gated pulse under 45%.
  always @(llr_valid or llr_data or llr_tag or llr_last) begin
    real offset;
    if (east_armed && rst_dec_n && !finished) begin
      offset = $realtime - dec_rise_ns;
      if (offset > dec_period - 0.002) offset = 0.0;
      if (offset > 0.05 * dec_period + 0.002) begin
        fail($sformatf("LLR outputs changed %.3f ns after the clk_dec rising edge, a gated pulse under 45%%",
                       offset));
      end
    end
  end

  // Find the burst a beat starts. Without a beat 0 match, take the newest pending burst of the tag, whose first
  // beats a reset may have cleared.
  function automatic int find_start(logic [7:0] tag, logic [23:0] data);
    int newest;
    newest = -1;
    for (int burst = 0; burst < burst_total; burst++) begin
      if (burst_tag[burst] != int'(tag) || burst_state[burst] != PENDING) continue;
      if (occupancy_start(burst) >= NEVER) continue;
      if (burst_origin[burst] == PLANNED && burst_expect[burst] != 0 && data == beat_lines[burst_base[burst]][23:0])
        return burst;
      newest = burst;
    end
    for (int burst = 0; burst < burst_total; burst++) begin
      if (burst_tag[burst] == int'(tag) && burst_state[burst] == PENDING && burst_origin[burst] == OLD_PLAN
          && occupancy_start(burst) < NEVER) return burst;
    end
    return newest;
  endfunction

  function automatic void problem(int burst, string message);
    if (burst_first_problem[burst] == "") begin
      burst_first_problem[burst] = $sformatf("%s at %.3f us", message, now_us());
    end
  endfunction

  // Check one beat. Values are judged at the end, once the burst's occupancy is known.
  function automatic void check_beat(int burst, logic [23:0] data, logic last);
    int position;
    int lanes;
    logic [55:0] expected;
    position = burst_received[burst];
    burst_received[burst]++;
    if (position >= burst_beats[burst]) begin
      burst_count_errors[burst]++;
      problem(burst, $sformatf("beat %0d beyond its %0d beats", position, burst_beats[burst]));
      return;
    end

    // old descriptor burst
    if (burst_origin[burst] == OLD_PLAN) begin
      lanes = burst_modulation[burst] + 1;
      if (lanes < 4 && (data >> (6 * lanes)) != 24'd0) begin
        burst_mismatches[burst]++;
        problem(burst, $sformatf("beat %0d %06h uses lanes beyond its modulation", position, data));
      end
      if (last != (position == burst_beats[burst] - 1)) begin
        burst_count_errors[burst]++;
        problem(burst, $sformatf("llr_last %0d at beat %0d of %0d", last, position, burst_beats[burst]));
      end
      return;
    end

    expected = beat_lines[burst_base[burst] + position];
    if (data != expected[23:0]) begin
      if (data == 24'd0) burst_zeros[burst]++;
      else burst_mismatches[burst]++;
      problem(burst, $sformatf("beat %0d is %06h, expected %06h", position, data, expected[23:0]));
    end
    if (last != expected[24]) begin
      burst_count_errors[burst]++;
      problem(burst, $sformatf("llr_last %0d at beat %0d of %0d", last, position, burst_beats[burst]));
    end
  endfunction

  function automatic void end_burst(int burst);
    burst_done_ns[burst] = $realtime;
    open_burst[burst_tag[burst]] = -1;
    if (burst_state[burst] == OPEN) begin
      burst_state[burst] = DONE;
      if (burst_origin[burst] == OLD_PLAN) delivered_old++;
      else delivered_bursts++;
    end
  endfunction

  function automatic void take_beat(logic [7:0] tag, logic [23:0] data, logic last);
    int burst;
    int newer;
    beats_taken++;
    last_beat_ns = $realtime;
    burst = open_burst[tag];

    // drop a discarded burst
    if (burst == DISCARD) begin
      if (last) open_burst[tag] = -1;
      return;
    end

    // continue a cut burst
    if (burst >= 0 && burst_state[burst] == CUT) begin
      newer = find_start(tag, data);
      if (newer > burst && burst_origin[newer] == PLANNED && data == beat_lines[burst_base[newer]][23:0]) begin
        open_burst[tag] = -1;
        burst = -1;
      end else if (burst_cut_mode[burst] == CUT_TAIL
                   || (burst_cut_mode[burst] == CUT_STAGE && burst_after_cut[burst] < 3)) begin
        burst_after_cut[burst]++;
        burst_received[burst]++;
        if (burst_received[burst] > burst_beats[burst]) begin
          burst_count_errors[burst]++;
          problem(burst, "more beats than its payload after a cut");
        end
        if (last) begin
          burst_done_ns[burst] = $realtime;
          open_burst[tag] = -1;
        end
        return;
      end else begin
        fail($sformatf("burst %0d (tag %0d): beat %06h after its cut, a stale or resent beat", burst_index[burst], tag,
                       data));
        open_burst[tag] = last ? -1 : DISCARD;
        return;
      end
    end

    // start a burst
    if (burst < 0) begin
      burst = find_start(tag, data);
      if (burst < 0) begin
        fail($sformatf("beat %06h with tag %0d starts no pending burst", data, tag));
        open_burst[tag] = last ? -1 : DISCARD;
        return;
      end
      if (burst_expect[burst] == 0) begin
        fail($sformatf("burst %0d (tag %0d, slot %0d) is expected as not delivered, but appeared", burst_index[burst],
                       tag, burst_slot[burst]));
        burst_state[burst] = LOST;
        open_burst[tag] = last ? -1 : DISCARD;
        return;
      end

      // lose older bursts of the tag
      for (int older = 0; older < burst; older++) begin
        if (burst_tag[older] == int'(tag) && burst_state[older] == PENDING && burst_origin[older] == PLANNED)
          burst_state[older] = LOST;
      end
      burst_state[burst] = OPEN;
      open_burst[tag] = burst;
    end

    check_beat(burst, data, last);
    if (last) end_burst(burst);
  endfunction

  // cut open bursts
  function automatic void cut_open_bursts(int mode);
    for (int burst = 0; burst < burst_total; burst++) begin
      if (burst_state[burst] == OPEN) begin
        burst_state[burst] = CUT;
        burst_cut_mode[burst] = mode;
        burst_after_cut[burst] = 0;
        cut_bursts++;
      end
    end
  endfunction

  function automatic int open_count();
    int count;
    count = 0;
    for (int burst = 0; burst < burst_total; burst++) if (burst_state[burst] == OPEN) count++;
    return count;
  endfunction

  // register port
  logic reg_busy = 1'b0;
  logic reg_req_at_edge = 1'b0;
  logic reg_ack_before = 1'b0;
  logic reg_armed = 1'b0;
  real edge0_ns = 0.0;
  real ctl_release_ns = 0.0;
  int access_count = 0;

  // The pin register leaves reset two edges after rst_ctl_n, so an access raised at once starts late.
  always @(posedge rst_ctl_n) ctl_release_ns = $realtime;

  // Follow the sequence bit that every core access passed to the core toggles, which a clk_ctl reset clears.
  logic core_sequence = 1'b0;

  always @(negedge rst_ctl_n) core_sequence = 1'b0;

  always @(posedge clk_ctl) reg_req_at_edge = reg_req;

  // check the handshake
  always @(negedge clk_ctl) begin
    if (reg_armed && !finished) begin
      if (!rst_ctl_n && reg_ack) fail("reg_ack is high while rst_ctl_n is low");
      if (rst_ctl_n && reg_ack && !reg_ack_before && !reg_req_at_edge) fail("reg_ack rose without reg_req");
    end
    reg_ack_before = reg_ack;
  end

  function automatic string access_kind(logic write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic logic core_address(logic [15:0] address);
    return address >= 16'h0100;
  endfunction

  // Edge 0 is the rising edge after the request, so an answer after edge n shows at falling edge n + 1.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error, output int edges);
    int falling;
    while (reg_busy) @(negedge clk_ctl);
    reg_busy = 1'b1;
    @(negedge clk_ctl);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    edge0_ns = $realtime + ctl_period / 2.0;
    access_count++;
    read_data = 32'd0;
    error = 1'b1;

    // wait for the acknowledge
    falling = 0;
    while (1) begin
      @(negedge clk_ctl);
      falling++;
      if (reg_ack === 1'b1) break;
      if (falling >= ACCESS_TIMEOUT) begin
        fail($sformatf("%s of %04h: no reg_ack %0d clk_ctl cycles after edge 0", access_kind(write), address,
                       falling));
        break;
      end
    end
    edges = falling - 1;
    read_data = reg_rdata;
    error = reg_err;
    if (core_address(address) && !(error && edges == EDGE_CTL)) core_sequence = ~core_sequence;

    // check timing and data
    checks++;
    if (error && edges != EDGE_CTL && edges != EDGE_NO_ANSWER) begin
      fail($sformatf("%s of %04h: reg_err after edge %0d, neither at once nor at the time-out after edge 65",
                     access_kind(write), address, edges));
    end
    if (!error && !core_address(address) && edges != EDGE_CTL && edge0_ns > ctl_release_ns + 2.0 * ctl_period) begin
      fail($sformatf("ctl register %04h answered after edge %0d, expected edge 1", address, edges));
    end
    if (!error && core_address(address) && address < ADDRESS_PLAN && edges > EDGE_CORE_REGISTER) begin
      fail($sformatf("core register %04h answered after edge %0d, limit %0d", address, edges, EDGE_CORE_REGISTER));
    end
    if (!error && address >= ADDRESS_PLAN && edges > EDGE_CORE_RAM) begin
      fail($sformatf("core RAM word %04h answered after edge %0d, limit %0d", address, edges, EDGE_CORE_RAM));
    end
    if ((write || error) && read_data != 32'd0) begin
      fail($sformatf("%s of %04h: reg_rdata %08h, expected 0", access_kind(write), address, read_data));
    end

    // close the handshake
    reg_req = 1'b0;
    repeat (2) @(negedge clk_ctl);
    if (reg_ack !== 1'b0 && rst_ctl_n) fail($sformatf("reg_ack of %04h still high after edge m + 1", address));
    for (int extra = 0; reg_ack === 1'b1 && extra < ACCESS_TIMEOUT; extra++) @(negedge clk_ctl);
    reg_we = 1'b0;
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    int edges;
    access(1'b1, address, data, read_data, error, edges);
    if (error) fail($sformatf("write of %08h to %04h ended with reg_err", data, address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    int edges;
    access(1'b0, address, 32'd0, data, error, edges);
    if (error) fail($sformatf("read of %04h ended with reg_err", address));
  endtask

  // expect an immediate refusal
  task automatic expect_refusal(input logic write, input logic [15:0] address, input string why);
    logic [31:0] data;
    logic error;
    int edges;
    access(write, address, 32'h0000_0001, data, error, edges);
    checks++;
    if (!error) fail($sformatf("%s: %s of %04h answered without reg_err", why, access_kind(write), address));
    else if (edges != EDGE_CTL) fail($sformatf("%s: reg_err after edge %0d, expected at once", why, edges));
  endtask

  task automatic wait_ctl(input int cycles);
    repeat (cycles) @(negedge clk_ctl);
  endtask

  // status polls
  int status_polls = 0;
  real longest_poll = 0.0;
  int poll_reads = 0;

  // Poll CLOCK_STATUS as the section Polls of Firmware sequences gives. A read whose edge 0 lies at or after the
  // bound and still shows the old value ends the poll with an error. For a clk_dec stop the bound runs from the
  // later of the write and the last transfer, and a beat still offered keeps the poll going, as the step allows.
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input real since_ns,
                             input int bound, input string what, input logic follow_port = 1'b0);
    logic [31:0] status;
    real start_ns;
    real taken;
    start_ns = $realtime;
    poll_reads = 0;
    while (1) begin
      reg_read(ADDRESS_CLOCK_STATUS, status);
      poll_reads++;
      if ((status & mask) == value) break;
      if (follow_port && last_beat_ns > since_ns) since_ns = last_beat_ns;
      if (edge0_ns >= since_ns + bound * ctl_period) begin
        if (follow_port && llr_valid && $realtime - start_ns < 400.0 * ctl_period) continue;
        fail($sformatf("%s: CLOCK_STATUS still %08h at a read %.1f clk_ctl cycles after the edge, bound %0d", what,
                       status, (edge0_ns - since_ns) / ctl_period, bound));
        return;
      end
    end
    taken = (edge0_ns - since_ns) / ctl_period;
    status_polls++;
    if (taken > longest_poll) longest_poll = taken;
  endtask

  // firmware state
  logic [31:0] clock_control = 32'd0;
  logic [31:0] threshold_value = 32'd0;
  logic [31:0] noise_value = 32'd0;
  logic [31:0] core_control_value = 32'd0;
  int aligned_slot = 0;

  // Load the number of the next slot word while it is more than 16 sample times away, or while the bus is idle.
  task automatic load_slot_number(input string why);
    int next_slot;
    int seen;
    while (1) begin
      next_slot = slots_driven;
      if (next_slot >= slot_total) begin
        note($sformatf("%s: no slot word left to align on", why));
        aligned_slot = slot_total;
        return;
      end
      if (!west_start || slot_time[next_slot] - pin_time > SLOT_LOAD_MARGIN) break;
      wait (slots_driven > next_slot || west_done);
      wait_ctl(2);
    end
    seen = slots_driven;
    reg_write(ADDRESS_SLOT_LOAD, 32'(next_slot % 256));
    if (slots_driven != seen) fail($sformatf("%s: slot word %0d reached the pins during its load", why, next_slot));
    aligned_slot = next_slot;
    note($sformatf("%s: slot number %0d loaded for slot word %0d at sample time %0d", why, next_slot % 256, next_slot,
                   slot_time[next_slot]));
  endtask

  // restore the core registers
  task automatic restore_core(input string why, input logic align);
    reg_write(ADDRESS_THRESHOLD, threshold_value);
    reg_write(ADDRESS_NOISE, noise_value);
    if (align) load_slot_number(why);
    reg_write(ADDRESS_CORE_CONTROL, core_control_value);
  endtask

  // GAPS counts the restart word, so a read that starts 48 cycles after the event must see it.
  task automatic expect_first_word(input int gaps_before, input real since_ns, input string what);
    int gaps;
    while (1) begin
      read_gaps(gaps);
      if (gaps > gaps_before) break;
      if (edge0_ns >= since_ns + FIRST_TRANSFER_CYCLES * ctl_period) begin
        fail($sformatf("%s: no restart word counted in GAPS 48 clk_ctl cycles after edge 0", what));
        break;
      end
    end
    first_transfer_checks++;
  endtask

  task automatic read_gaps(output int gaps);
    logic [31:0] value;
    reg_read(ADDRESS_GAPS, value);
    gaps = int'(value[15:0]);
  endtask

  // Firmware sequences, Start-up, steps 1 to 4
  task automatic bring_up(input logic register_test);
    logic [31:0] value;
    real release_ns;
    note("following Firmware sequences, Start-up");

    // hold the resets
    repeat (4) @(posedge clk_ctl);

    // release in a staggered order
    #(draw_ns(1.0, 30.0));
    rst_ctl_n = 1'b1;
    #(draw_ns(1.0, 30.0));
    rst_smp_n = 1'b1;
    #(draw_ns(1.0, 30.0));
    rst_core_n = 1'b1;
    #(draw_ns(1.0, 30.0));
    rst_dec_n = 1'b1;
    release_ns = $realtime;
    reg_armed = 1'b1;
    east_armed = 1'b1;

    // poll the in-reset bits
    poll_status(32'h0000_0070, 32'd0, release_ns, STATUS_CYCLES, "start-up");

    // check ID
    reg_read(ADDRESS_ID, value);
    check(value == ID_VALUE, $sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
    reg_read(ADDRESS_CLOCK_CONTROL, value);
    check(value == 32'd0, $sformatf("CLOCK_CONTROL reads %08h after reset", value));
    if (register_test) test_registers();
  endtask

  // Firmware sequences, Start-up
  task automatic start_up(input logic register_test = 1'b0);
    logic [15:0] address;
    bring_up(register_test);

    // thresholds
    note($sformatf("writing %0d configuration registers", config_count));
    for (int index = 0; index < config_count; index++) begin
      address = config_lines[index][47:32];
      if (address == ADDRESS_THRESHOLD || address == ADDRESS_NOISE) reg_write(address, config_lines[index][31:0]);
      else if (address < ADDRESS_PLAN && address != ADDRESS_SLOT_LOAD && address != ADDRESS_CORE_CONTROL)
        fail($sformatf("config.hex line %0d writes %04h, which the start-up does not write", index, address));
    end
    threshold_value = written_value(ADDRESS_THRESHOLD, 1'b0);
    noise_value = written_value(ADDRESS_NOISE, 1'b0);
    core_control_value = written_value(ADDRESS_CORE_CONTROL, 1'b0);

    // plan
    for (int index = 0; index < config_count; index++) begin
      if (config_lines[index][47:32] >= ADDRESS_PLAN) reg_write(config_lines[index][47:32], config_lines[index][31:0]);
    end

    // slot number and run
    load_slot_number("start-up");
    check(written_value(ADDRESS_SLOT_LOAD, 1'b0) == 32'(aligned_slot % 256),
          $sformatf("config.hex loads slot number %0d, the first slot word is %0d", written_value(ADDRESS_SLOT_LOAD,
                    1'b0), aligned_slot));
    reg_write(ADDRESS_CORE_CONTROL, core_control_value);
    note("configured, starting the west bus");
    west_start = 1'b1;

    // poll alignment
    wait_aligned("start-up");
  endtask

  // Poll STATUS until the loaded slot word has aligned the core. No stop or reset may come before, because a slot
  // word lost in it would hand the armed load to the next slot word, one number late.
  task automatic wait_aligned(input string why);
    logic [31:0] value;
    if (aligned_slot >= slot_total) return;
    while (1) begin
      reg_read(ADDRESS_STATUS, value);
      if (value[0]) break;
      if (slots_driven > aligned_slot && edge0_ns >= slot_ns[aligned_slot] + STATUS_CYCLES * ctl_period) begin
        fail($sformatf("%s: STATUS %08h, not aligned 16 clk_ctl cycles after slot word %0d reached the pins", why,
                       value, aligned_slot));
        break;
      end
      if (slots_driven > aligned_slot + 1 || west_done) begin
        fail($sformatf("%s: STATUS %08h, not aligned after slot word %0d", why, value, aligned_slot));
        break;
      end
    end
  endtask

  // drain the port
  task automatic drain();
    wait (west_done || finished);
    note($sformatf("west bus done after %0d words, draining", words_driven));
    ready_force_high = 1'b1;
    while (!finished) begin
      #1000.0;
      if (delivered_bursts >= expected_bursts && open_count() == 0) break;
      if ($realtime - last_beat_ns > OCCUPANCY_CYCLES * core_period) break;
    end
    ready_force_high = 1'b0;
  endtask

  // counters
  task automatic read_counters(output int done, output int lost, output int missed, output int skipped,
                               output int gaps);
    logic [31:0] value;
    reg_read(ADDRESS_BURSTS_DONE, value);
    done = int'(value[15:0]);
    reg_read(ADDRESS_BURSTS_LOST, value);
    lost = int'(value[15:0]);
    reg_read(ADDRESS_BURSTS_MISSED, value);
    missed = int'(value[15:0]);
    reg_read(ADDRESS_SLOTS_SKIPPED, value);
    skipped = int'(value[15:0]);
    reg_read(ADDRESS_GAPS, value);
    gaps = int'(value[15:0]);
    note($sformatf("counters: done %0d, lost %0d, missed %0d, slots skipped %0d, gaps %0d", done, lost, missed, skipped,
                   gaps));
  endtask

  // compare the counters
  task automatic check_counters(input logic exact, input int extra_lost);
    int done;
    int lost;
    int missed;
    int skipped;
    int gaps;
    int silent;
    read_counters(done, lost, missed, skipped, gaps);
    silent = 0;
    for (int burst = 0; burst < burst_total; burst++) begin
      if (burst_origin[burst] == PLANNED && burst_expect[burst] == 0) silent++;
    end
    check(done == delivered_bursts + delivered_old, $sformatf("BURSTS_DONE is %0d, the port delivered %0d bursts", done,
                                                              delivered_bursts + delivered_old));
    if (exact) begin
      check(lost + missed == silent + extra_lost, $sformatf("BURSTS_LOST + BURSTS_MISSED is %0d, expected %0d",
                                                            lost + missed, silent + extra_lost));
      if (meta_expected_lost >= 0) check(lost == meta_expected_lost + extra_lost,
                                         $sformatf("BURSTS_LOST is %0d, expected %0d", lost,
                                                   meta_expected_lost + extra_lost));
      if (meta_expected_missed >= 0) check(missed == meta_expected_missed,
                                           $sformatf("BURSTS_MISSED is %0d, expected %0d", missed, meta_expected_missed));
      check(skipped == 0, $sformatf("SLOTS_SKIPPED is %0d, expected 0", skipped));
      check(gaps == 1, $sformatf("GAPS is %0d, expected 1 for the restart word after start-up", gaps));
    end
  endtask

  // group rate over the dense phase
  task automatic report_group_rate();
    int first_slot;
    int last_slot;
    int offered;
    int delivered;
    int wanted;
    int complete;
    int shortest;
    real done_ns;
    real first_done;
    real last_done;
    real slot_period_ns;
    real span_ns;
    real rate_kgps;

    // find the dense phase
    first_slot = meta_dense_first;
    last_slot = meta_dense_last;
    if (first_slot < 0 || last_slot < 0) begin
      shortest = 32'h7fff_ffff;
      for (int slot = 0; slot + 1 < slot_total; slot++) begin
        if (slot_time[slot + 1] - slot_time[slot] < shortest) shortest = slot_time[slot + 1] - slot_time[slot];
      end
      for (int slot = 0; slot + 1 < slot_total; slot++) begin
        if (slot_time[slot + 1] - slot_time[slot] == shortest) begin
          if (first_slot < 0) first_slot = slot;
          last_slot = slot;
        end
      end
    end
    if (first_slot < 0 || last_slot <= first_slot || last_slot >= slots_driven) begin
      fail("no dense phase found for the group rate");
      return;
    end

    // count complete groups
    offered = 0;
    delivered = 0;
    first_done = 0.0;
    last_done = 0.0;
    for (int slot = first_slot; slot <= last_slot; slot++) begin
      wanted = 0;
      complete = 0;
      done_ns = 0.0;
      for (int burst = 0; burst < burst_total; burst++) begin
        if (burst_slot[burst] == slot && burst_origin[burst] == PLANNED && burst_expect[burst] != 0) begin
          wanted++;
          if (burst_state[burst] == DONE && burst_mismatches[burst] == 0 && burst_count_errors[burst] == 0) complete++;
          if (burst_done_ns[burst] > done_ns) done_ns = burst_done_ns[burst];
        end
      end
      if (wanted == 0) continue;
      offered++;
      if (complete < wanted) continue;
      if (delivered == 0) first_done = done_ns;
      last_done = done_ns;
      delivered++;
    end

    // A lost group lowers the rate like a late one, so the span never falls below the offer.
    slot_period_ns = (slot_ns[last_slot] - slot_ns[first_slot]) / (last_slot - first_slot);
    span_ns = last_done - first_done + slot_period_ns;
    if (span_ns < offered * slot_period_ns) span_ns = offered * slot_period_ns;
    rate_kgps = delivered / (span_ns * 1.0e-9) / 1000.0;
    note($sformatf("dense phase: slots %0d to %0d, %0d of %0d groups delivered over %.3f us, offered every %.1f ns",
                   first_slot, last_slot, delivered, offered, span_ns / 1000.0, slot_period_ns));
    if (!finished) $display("FIGURE group_rate_kgps %.1f", rate_kgps);
  endtask

  function automatic logic old_descriptor_seen(int slot);
    if (!slot_rewritten[slot]) return 1'b0;
    for (int burst = 0; burst < burst_total; burst++) begin
      if (burst_slot[burst] == slot && burst_origin[burst] == OLD_PLAN && burst_received[burst] > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // judge the bursts
  function automatic void judge_bursts();
    logic stopped;
    logic cut_allowed;
    logic lapping;
    for (int burst = 0; burst < burst_total; burst++) begin
      if (burst_origin[burst] != PLANNED || burst_expect[burst] == 0) continue;
      stopped = in_window(burst, STOPPED);
      cut_allowed = in_window(burst, RESET_CUT);
      lapping = in_window(burst, LAPPING);

      // not delivered
      if (burst_state[burst] == PENDING || burst_state[burst] == LOST) begin
        if (stopped || lapping || old_descriptor_seen(burst_slot[burst])) begin
          excused_bursts++;
        end else begin
          lost_bursts++;
          fail($sformatf("burst %0d (tag %0d, beam %0d, slot %0d, times %0d to %0d) lost outside every stopped window",
                         burst_index[burst], burst_tag[burst], burst_beam[burst], burst_slot[burst], burst_first[burst],
                         burst_last[burst]));
        end
        continue;
      end

      // short or wrong
      if (burst_state[burst] == OPEN || burst_state[burst] == CUT) begin
        if (!cut_allowed) begin
          fail($sformatf("burst %0d (tag %0d) incomplete: %0d of %0d beats, no llr_last", burst_index[burst],
                         burst_tag[burst], burst_received[burst], burst_beats[burst]));
        end
        continue;
      end
      if (burst_count_errors[burst] > 0 && !cut_allowed) begin
        fail($sformatf("burst %0d (tag %0d): wrong beat count or llr_last, first %s", burst_index[burst],
                       burst_tag[burst], burst_first_problem[burst]));
      end else if (burst_mismatches[burst] > 0 && !stopped) begin
        fail($sformatf("burst %0d (tag %0d): %0d wrong beats, first %s", burst_index[burst], burst_tag[burst],
                       burst_mismatches[burst], burst_first_problem[burst]));
      end else if (burst_zeros[burst] > 0 && !stopped && !lapping) begin
        fail($sformatf("burst %0d (tag %0d): %0d erased beats outside every window, first %s", burst_index[burst],
                       burst_tag[burst], burst_zeros[burst], burst_first_problem[burst]));
      end
      zero_beats += burst_zeros[burst];
    end
  endfunction

  // judge the rewritten slots
  function automatic void judge_rewritten_slots();
    string outcome;
    int old_seen;
    int new_seen;
    int old_slots;
    int new_slots;
    old_slots = 0;
    new_slots = 0;
    for (int slot = 0; slot < slot_total; slot++) begin
      if (!slot_rewritten[slot]) continue;
      old_seen = 0;
      new_seen = 0;
      for (int burst = 0; burst < burst_total; burst++) begin
        if (burst_slot[burst] != slot || burst_received[burst] == 0) continue;
        if (burst_origin[burst] == OLD_PLAN) begin
          old_seen++;
          if (burst_count_errors[burst] > 0 || burst_mismatches[burst] > 0) begin
            fail($sformatf("slot %0d, old descriptor burst tag %0d: %s", slot, burst_tag[burst],
                           burst_first_problem[burst]));
          end
        end else begin
          new_seen++;
        end
      end
      if (old_seen > 0 && new_seen > 0) fail($sformatf("slot %0d delivered bursts of both its old and its new descriptor",
                                                        slot));
      if (slot_plan_ack_ns[slot] > 0.0 && slot_plan_ack_ns[slot] < slot_ns[slot] && old_seen > 0) begin
        fail($sformatf("slot %0d used its old descriptor, though the new one was acknowledged before its slot word",
                       slot));
      end
      if (slot_plan_request_ns[slot] > slot_ns[slot] + 20 * 4 * smp_period && new_seen > 0) begin
        fail($sformatf("slot %0d used its new descriptor, written %.0f ns after its slot word", slot,
                       slot_plan_request_ns[slot] - slot_ns[slot]));
      end
      if (old_seen > 0) old_slots++;
      if (new_seen > 0) new_slots++;
      outcome = old_seen > 0 ? "old" : "new";
      if (old_seen == 0 && new_seen == 0) outcome = "no";
      note($sformatf("slot %0d: odd plan write from %.0f to %.0f ns after its slot word, %s descriptor used", slot,
                     slot_plan_request_ns[slot] - slot_ns[slot], slot_plan_ack_ns[slot] - slot_ns[slot], outcome));
    end
    note($sformatf("rewritten slots: %0d came out of the old descriptor, %0d out of the new one", old_slots,
                   new_slots));
  endfunction

  // close the run
  task automatic finish_run();
    for (int burst = 0; burst < burst_total; burst++) begin
      if (burst_origin[burst] == OLD_PLAN && burst_state[burst] == OPEN) begin
        fail($sformatf("old descriptor burst tag %0d incomplete: %0d of %0d beats", burst_tag[burst],
                       burst_received[burst], burst_beats[burst]));
      end
    end
    judge_bursts();
    if (test_name == "collisions") judge_rewritten_slots();
    note($sformatf("%0d of %0d bursts delivered, %0d not delivered inside windows, %0d cut, %0d erased beats",
                   delivered_bursts, expected_bursts, excused_bursts, cut_bursts, zero_beats));
    note($sformatf("%0d CLOCK_STATUS polls, the longest answered %.1f clk_ctl cycles after its edge", status_polls,
                   longest_poll));
    note($sformatf("%0d beats, the last at %.3f us, %0d register accesses, %0d checks, %0d errors", beats_taken,
                   last_beat_ns / 1000.0, access_count, checks, failures));
    if (failures == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", failures);
    finished = 1'b1;
    $finish;
  endtask

  // stop and restart
  int first_transfer_checks = 0;

  function automatic string domain_name(int domain);
    case (domain)
      SMP: return "clk_smp";
      CORE: return "clk_core";
      DEC: return "clk_dec";
      default: return "clk_ctl";
    endcase
  endfunction

  // Firmware sequences, Stop and restart, steps 1 and 2
  task automatic stop_domain(input int domain, output int window, input logic strict);
    real write_ns;
    note({"following Firmware sequences, Stop and restart of ", domain_name(domain)});

    // write the stop bit
    clock_control[domain] = 1'b1;
    reg_write(ADDRESS_CLOCK_CONTROL, clock_control);
    write_ns = edge0_ns;

    // A short clk_dec stop cannot lap, so a strict run gives it no window.
    if (domain == DEC && strict) window = -1;
    else window = open_window({domain_name(domain), " stop"}, STOPPED, write_ns);

    // poll the stopped bit
    poll_status(32'(1 << domain), 32'(1 << domain), write_ns, STATUS_CYCLES, {domain_name(domain), " stop"},
                domain == DEC);
    if (domain == DEC) dec_stopped = 1'b1;
  endtask

  // Firmware sequences, Stop and restart, from the end of step 3, which reads GAPS for clk_smp
  task automatic restart_domain(input int domain, input int window, input logic backlog = 1'b0);
    real write_ns;
    real earliest_ns;
    int gaps_before;
    logic waiting;
    string name;
    name = domain_name(domain);
    waiting = open_count() > 0 || backlog;

    // read GAPS
    if (domain == SMP) read_gaps(gaps_before);

    // clear the stop bit
    clock_control[domain] = 1'b0;
    if (domain == DEC) begin
      dec_stopped = 1'b0;
      ready_force_high = 1'b1;
      offer_watch = 1'b1;
    end
    reg_write(ADDRESS_CLOCK_CONTROL, clock_control);
    write_ns = edge0_ns;

    // poll, then wait for the first word and align
    if (domain == SMP) begin
      poll_status(32'h0000_0001, 32'd0, write_ns, STATUS_CYCLES, {name, " restart"});
      expect_first_word(gaps_before, write_ns, {name, " restart"});
      load_slot_number({name, " restart"});
      close_window_at_slot(window, aligned_slot);
      wait_aligned({name, " restart"});
    end

    if (domain == CORE) begin
      poll_status(32'h0000_0002, 32'd0, write_ns, STATUS_CYCLES, {name, " restart"});
      close_window(window, write_ns + FIRST_TRANSFER_CYCLES * ctl_period);
    end

    if (domain == DEC) begin
      poll_status(32'h0000_0004, 32'd0, write_ns, STATUS_CYCLES, {name, " restart"});
      while (offer_watch && $realtime < write_ns + FIRST_TRANSFER_CYCLES * ctl_period) #(dec_period);
      if (waiting) begin
        first_transfer_checks++;
        if (offer_watch || offer_ns > write_ns + FIRST_TRANSFER_CYCLES * ctl_period) begin
          fail($sformatf("%s restart: no beat offered within 48 clk_ctl cycles of the write, one was waiting", name));
        end
      end

      // A beat that entered the FIFO while the gate was shut needs the gate to open (edge 4 after the bit falls at
      // edge 1), three read edges to pass the pointer stages and two to reach the pins, so edge 8 at the earliest.
      // An earlier offer means that the read side kept its clock during the stop.
      if (backlog && !offer_watch) begin
        earliest_ns = write_ns + ctl_period + 6.5 * dec_period;
        check(offer_ns >= earliest_ns, $sformatf("%s restart: beat offered %.1f ns after the stop bit fell, %.1f ns at the earliest with the clock stopped",
                                                 name, offer_ns - write_ns - ctl_period, 6.5 * dec_period));
        note($sformatf("%s restart: first beat offered %.1f clk_dec cycles after the stop bit fell", name,
                       (offer_ns - write_ns - ctl_period) / dec_period));
      end
      offer_watch = 1'b0;
      ready_force_high = 1'b0;
      if (window >= 0) close_window(window, write_ns + FIRST_TRANSFER_CYCLES * ctl_period);
    end
  endtask

  // workload run
  task automatic run_workload();
    ready_percent = 100;
    start_up();
    drain();
    report_group_rate();
    check_counters(1'b1, 0);
  endtask

  // offsets run
  task automatic run_offsets();
    ready_percent = 100;
    start_up();
    drain();
    report_offsets();
    check_counters(1'b1, 0);
  endtask

  // Report the bursts delivered whole at each UW offset of the plan
  function automatic void report_offsets();
    logic [31:0] word0;
    int offset;
    int wanted [256];
    int complete [256];
    foreach (wanted[index]) begin
      wanted[index] = 0;
      complete[index] = 0;
    end
    for (int burst = 0; burst < burst_total; burst++) begin
      if (burst_origin[burst] != PLANNED || burst_expect[burst] == 0) continue;
      word0 = written_value(ADDRESS_PLAN + 16'(2 * (burst_slot[burst] % 128)), 1'b0);
      offset = int'(word0[15:8]);
      wanted[offset]++;
      if (burst_state[burst] == DONE && burst_mismatches[burst] == 0 && burst_count_errors[burst] == 0
          && burst_zeros[burst] == 0) complete[offset]++;
    end
    for (int value = 0; value < 256; value++) begin
      if (wanted[value] > 0) note($sformatf("UW offset %0d: %0d of %0d bursts delivered bit for bit", value,
                                            complete[value], wanted[value]));
    end
  endfunction

  // plain runs
  task automatic run_plain(input int gap_percent, input int ready_share);
    west_gap_percent = gap_percent;
    ready_percent = ready_share;
    start_up();
    stop_dec_before_first_beat();
    drain();
    check_counters(1'b1, 0);
  endtask

  // Stop clk_dec while the LLR FIFO is still empty and restart it once the first burst's beats wait behind the gate.
  task automatic stop_dec_before_first_beat();
    int window;
    int first;
    first = -1;
    for (int burst = burst_total - 1; burst >= 0; burst--) begin
      if (burst_origin[burst] == PLANNED && burst_expect[burst] != 0) first = burst;
    end
    if (first < 0) return;
    check(beats_taken == 0 && !llr_valid, "a beat was offered before the first burst could be combined");
    stop_domain(DEC, window, 1'b1);
    wait (pin_time >= burst_last[first] + 40 || west_done);
    note($sformatf("clk_dec stopped from alignment to sample time %0d, restarting", pin_time));
    restart_domain(DEC, window, 1'b1);
  endtask

  // stop and restart run
  task automatic run_stoprestart();
    int order [60];
    int kept;
    int other;
    int domain;
    int window;
    real slice_ns;
    real begin_ns;
    real at_ns;
    ready_percent = 85;
    start_up();
    begin_ns = $realtime;
    slice_ns = (stream_ns() - (begin_ns - sample_ns[0])) / 61.0;

    // shuffle the stops
    for (int index = 0; index < 60; index++) order[index] = index % 3;
    for (int index = 59; index > 0; index--) begin
      other = draw_range(0, index);
      kept = order[index];
      order[index] = order[other];
      order[other] = kept;
    end

    for (int index = 0; index < 60 && !finished; index++) begin
      domain = order[index];
      at_ns = begin_ns + index * slice_ns + draw_ns(0.0, slice_ns / 4.0);
      if ($realtime < at_ns) #(at_ns - $realtime);

      // Stop clk_dec while a burst is open, so that a beat waits at the restart.
      if (domain == DEC) begin
        for (int tries = 0; tries < 200 && open_count() == 0; tries++) #(dec_period);
      end
      #(draw_ns(0.0, 40.0));
      if (west_done) begin
        fail($sformatf("the stream ended before stop %0d of 60", index + 1));
        break;
      end
      stop_domain(domain, window, 1'b1);

      // hold, then restart
      if (domain == DEC) #(draw_ns(600.0, 1500.0));
      else wait_ctl(draw_range(0, 12));
      restart_domain(domain, window);
      if ((index + 1) % 10 == 0) note($sformatf("%0d of 60 stops done, %0d bursts delivered", index + 1,
                                                delivered_bursts));
    end
    note($sformatf("first transfer timed after %0d restarts", first_transfer_checks));
    drain();
    check_counters(1'b0, 0);
  endtask

  // reset runs
  localparam int ALONE = 0;
  localparam int IN_CORE_STOP = 1;
  localparam int IN_OWN_STOP = 2;

  // Firmware sequences, Reset of one domain, rst_ctl_n. A request raised during the reset must stay unanswered.
  task automatic reset_ctl(output real fall_ns);
    logic [31:0] value;
    logic error;
    int edges;
    note("following Firmware sequences, Reset of one domain, rst_ctl_n");

    // pull the pin with no access in flight
    while (reg_busy) @(negedge clk_ctl);
    reg_busy = 1'b1;
    #(draw_ns(0.0, 39.0));
    rst_ctl_n = 1'b0;
    fall_ns = $realtime;
    clock_control = 32'd0;
    @(negedge clk_ctl);
    reg_addr = ADDRESS_ID;
    reg_we = 1'b0;
    reg_req = 1'b1;
    repeat (3) @(negedge clk_ctl);
    reg_req = 1'b0;

    // hold
    repeat (draw_range(1, 3)) @(negedge clk_ctl);
    #(draw_ns(0.0, 19.0));

    // release
    rst_ctl_n = 1'b1;
    reg_busy = 1'b0;

    // ID in the first cycle, then CLOCK_CONTROL
    access(1'b0, ADDRESS_ID, 32'd0, value, error, edges);
    check(!error && value == ID_VALUE, $sformatf("first access after clk_ctl reset: ID %08h, reg_err %0d", value, error));
    reg_read(ADDRESS_CLOCK_CONTROL, value);
    check(value == 32'd0, $sformatf("CLOCK_CONTROL reads %08h after clk_ctl reset", value));
  endtask

  // clk_ctl resets of the resets run
  task automatic reset_ctl_tests();
    logic [31:0] value;
    real fall_ns;
    reset_ctl(fall_ns);
    reg_read(ADDRESS_THRESHOLD, value);
    check(value == threshold_value, $sformatf("THRESHOLD reads %08h after clk_ctl reset, expected it kept", value));

    // Resets at chosen points of core accesses test the register port and follow no firmware sequence.
    reset_ctl_in_core_access(ADDRESS_THRESHOLD);
    reset_ctl_in_core_access(ADDRESS_PLAN + 16'd1);
    note("clk_ctl reset during a THRESHOLD read and a plan read");
    for (int attempt = 0; attempt < 4 && !finished; attempt++) reset_ctl_in_estimate_read(15.0);
    note("clk_ctl reset during four u_est reads before the core took them");
    for (int attempt = 0; attempt < 2 && !finished; attempt++) reset_ctl_in_estimate_read(40.0);
    note("clk_ctl reset during two u_est reads after the core took them");
  endtask

  // The control side raises the core request at edge 2 of a core access. A reset 15 ns later falls after the first
  // clk_core edge that can take the request and before the core acts on it, whatever the phase of clk_core.
  // The core can still make a cut plan read on the plan RAM's port 0 just after the reset, which ram_watch_tb allows.
  task automatic reset_ctl_in_core_access(input logic [15:0] address);
    logic [31:0] value;
    logic error;
    int edges;
    while (reg_busy) @(negedge clk_ctl);
    reg_busy = 1'b1;
    @(negedge clk_ctl);
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    repeat (3) @(posedge clk_ctl);
    #15.0;
    rst_ctl_n = 1'b0;
    @(negedge clk_ctl);
    reg_req = 1'b0;
    repeat (2) @(negedge clk_ctl);
    rst_ctl_n = 1'b1;
    reg_busy = 1'b0;

    // serve the next core access once the pin register runs
    wait_ctl(2);
    access(1'b0, ADDRESS_THRESHOLD, 32'd0, value, error, edges);
    check(!error && value == threshold_value, $sformatf("THRESHOLD after a clk_ctl reset during a core access: %08h, reg_err %0d after edge %0d",
                                                        value, error, edges));
    access(1'b0, ADDRESS_NOISE, 32'd0, value, error, edges);
    check(!error && value == noise_value, $sformatf("NOISE after a clk_ctl reset during a core access: %08h, reg_err %0d after edge %0d",
                                                    value, error, edges));
  endtask

  // Reset clk_ctl as a u_est read crosses, early in the record writes of a four-burst group, where the read waits
  // for its grant. The read carries sequence bit 1, as does the first access after the reset, so a late answer to
  // the lost read would be taken as the answer to that access. A reset 15 ns after edge 2 falls before the core
  // decodes the read, and one 40 ns after edge 2 comes after the core has taken it (its decode is at most three
  // clk_core periods, 34.1 ns, after edge 2).
  task automatic reset_ctl_in_estimate_read(input real delay_ns);
    logic [31:0] value;
    logic error;
    int edges;
    int slot;
    int first;
    int planned;
    string what;

    // find the next four-burst slot
    slot = -1;
    for (int candidate = 0; candidate < slot_total && slot < 0; candidate++) begin
      planned = 0;
      first = 0;
      for (int burst = 0; burst < burst_total; burst++) begin
        if (burst_slot[burst] == candidate && burst_origin[burst] == PLANNED && burst_expect[burst] != 0) begin
          planned++;
          first = burst_first[burst];
        end
      end
      if (planned == 4 && first + 33 - pin_time > 12) slot = candidate;
    end
    if (slot < 0) begin
      note("no four-burst slot left for a clk_ctl reset during a u_est read");
      return;
    end

    // make the read's sequence bit 1
    if (core_sequence) begin
      reg_read(ADDRESS_NOISE, value);
      check(value == noise_value, $sformatf("NOISE reads %08h, expected %08h", value, noise_value));
    end

    // The records of a group are written from about sample time first + 35 at the pins.
    wait (pin_time >= first + 33 || west_done);
    if (west_done) return;
    while (reg_busy) @(negedge clk_ctl);
    reg_busy = 1'b1;
    @(negedge clk_ctl);
    reg_we = 1'b0;
    reg_addr = ADDRESS_ESTIMATES + 16'(draw_range(0, 255));
    reg_req = 1'b1;
    repeat (3) @(posedge clk_ctl);
    #(delay_ns);
    rst_ctl_n = 1'b0;
    @(negedge clk_ctl);
    reg_req = 1'b0;
    repeat (2) @(negedge clk_ctl);
    rst_ctl_n = 1'b1;
    reg_busy = 1'b0;

    // serve the next core accesses
    wait_ctl(2);
    what = $sformatf("after a clk_ctl reset %.0f ns into a u_est read in slot %0d", delay_ns, slot);
    access(1'b0, ADDRESS_THRESHOLD, 32'd0, value, error, edges);
    check(!error && value == threshold_value, $sformatf("THRESHOLD %s: %08h, reg_err %0d after edge %0d", what, value,
                                                        error, edges));
    access(1'b0, ADDRESS_NOISE, 32'd0, value, error, edges);
    check(!error && value == noise_value, $sformatf("NOISE %s: %08h, reg_err %0d after edge %0d", what, value, error,
                                                    edges));
  endtask

  // Firmware sequences, Reset of one domain, rst_core_n. Between the steps the bench checks the refusals that the
  // steps state.
  task automatic reset_core(input logic dec_is_stopped);
    int window;
    real fall_ns;
    real rise_ns;
    note("following Firmware sequences, Reset of one domain, rst_core_n");

    // pull and cut
    #(draw_ns(0.0, 11.0));
    rst_core_n = 1'b0;
    fall_ns = $realtime;
    window = open_window("clk_core reset", RESET_CUT, fall_ns);
    cut_open_bursts(dec_is_stopped ? CUT_NONE : CUT_STAGE);

    // hold, with the in-reset bit and a refusal
    poll_status(32'h0000_0020, 32'h0000_0020, fall_ns, STATUS_CYCLES, "clk_core reset");
    expect_refusal(1'b0, ADDRESS_THRESHOLD, "core in reset");
    wait_ctl(draw_range(0, 3));

    // release, with a refusal in the first cycle
    #(draw_ns(0.0, 39.0));
    rst_core_n = 1'b1;
    rise_ns = $realtime;
    expect_refusal(1'b0, ADDRESS_THRESHOLD, "first cycle after the clk_core reset");

    // poll the in-reset bit
    poll_status(32'h0000_0020, 32'd0, rise_ns, STATUS_CYCLES, "clk_core reset release");

    // restore and align
    restore_core("clk_core reset", 1'b1);
    close_window_at_slot(window, aligned_slot);
    wait_aligned("clk_core reset");
  endtask

  // Firmware sequences, Reset of one domain, rst_smp_n. In a clk_core stop the GAPS reads and the SLOT_LOAD write
  // wait for the restart, which the caller makes.
  task automatic reset_smp(input int mode, output int window);
    int gaps_before;
    real rise_ns;
    note("following Firmware sequences, Reset of one domain, rst_smp_n");

    // read GAPS
    if (mode == ALONE) read_gaps(gaps_before);

    // pull and hold
    #(draw_ns(0.0, 12.0));
    rst_smp_n = 1'b0;
    window = open_window("clk_smp reset", STOPPED, $realtime);
    #(draw_range(4, 12) * smp_period + draw_ns(0.0, 12.0));

    // release with words flowing
    if (!smp_valid) fail("the west bus was idle when rst_smp_n rose");
    rst_smp_n = 1'b1;
    rise_ns = $realtime;

    // poll the in-reset bit
    poll_status(32'h0000_0010, 32'd0, rise_ns, STATUS_CYCLES, "clk_smp reset release");
    if (mode != ALONE) return;

    // wait for the restart word and align
    expect_first_word(gaps_before, rise_ns, "clk_smp reset");
    load_slot_number("clk_smp reset");
    close_window_at_slot(window, aligned_slot);
    wait_aligned("clk_smp reset");
  endtask

  // Firmware sequences, Reset of one domain, rst_dec_n. Run alone, llr_ready is held low first, so that the core has
  // beats waiting at the release.
  task automatic reset_dec(input int mode, output int window);
    int reads;
    real rise_ns;
    real clear_ns;
    note("following Firmware sequences, Reset of one domain, rst_dec_n");
    if (mode == ALONE) begin
      ready_force_low = 1'b1;
      #(draw_ns(3000.0, 4000.0));
    end

    // pull and hold
    rst_dec_n = 1'b0;
    window = open_window("clk_dec reset", RESET_CUT, $realtime);
    cut_open_bursts(CUT_TAIL);
    #(draw_range(4, 12) * dec_period + draw_ns(0.0, 13.0));

    // release with llr_ready high
    if (mode == ALONE) begin
      ready_force_low = 1'b0;
      ready_force_high = 1'b1;
      offer_watch = 1'b1;
    end
    rst_dec_n = 1'b1;
    rise_ns = $realtime;

    // poll the in-reset bit
    poll_status(32'h0000_0040, 32'd0, rise_ns, STATUS_CYCLES, "clk_dec reset release");
    if (mode != IN_OWN_STOP) close_window(window, rise_ns + FIRST_TRANSFER_CYCLES * ctl_period);

    // In its own stop the domain stops again, and the first read after the in-reset poll must show it.
    if (mode == IN_OWN_STOP) begin
      clear_ns = edge0_ns;
      poll_status(32'h0000_0004, 32'h0000_0004, rise_ns, STATUS_CYCLES, "clk_dec stop after its reset");
      reads = poll_reads;
      check(reads == 1, $sformatf("clk_dec left its stop at its reset release, CLOCK_STATUS bit 2 took %0d reads",
                                  reads));
      note($sformatf("clk_dec stopped again %.1f clk_ctl cycles after the in-reset bit read 0", (edge0_ns - clear_ns)
                     / ctl_period));
    end
    if (mode != ALONE) return;

    // first beat
    while (offer_watch && $realtime < rise_ns + FIRST_TRANSFER_CYCLES * ctl_period) #(dec_period);
    first_transfer_checks++;
    if (offer_watch || offer_ns > rise_ns + FIRST_TRANSFER_CYCLES * ctl_period) begin
      fail("clk_dec reset: no beat offered within 48 clk_ctl cycles of the release");
    end else note($sformatf("clk_dec reset: first beat offered %.1f clk_ctl cycles after the release",
                        (offer_ns - rise_ns) / ctl_period));
    offer_watch = 1'b0;
    ready_force_high = 1'b0;
  endtask

  task automatic run_resets();
    int order [4];
    int kept;
    int other;
    int window;
    real begin_ns;
    real at_ns;
    ready_percent = 90;
    start_up();
    begin_ns = $realtime;
    for (int index = 0; index < 4; index++) order[index] = index;
    for (int index = 3; index > 0; index--) begin
      other = draw_range(0, index);
      kept = order[index];
      order[index] = order[other];
      order[other] = kept;
    end
    for (int index = 0; index < 4 && !finished; index++) begin
      at_ns = begin_ns + (stream_ns() - (begin_ns - sample_ns[0])) * (index + 0.5) / 4.5;
      if ($realtime < at_ns) #(at_ns - $realtime);
      note($sformatf("%s reset", domain_name(order[index])));
      case (order[index])
        SMP: reset_smp(ALONE, window);
        CORE: reset_core(1'b0);
        DEC: reset_dec(ALONE, window);
        default: reset_ctl_tests();
      endcase
    end
    drain();
  endtask

  // Firmware sequences, Reset during a stop of another domain
  task automatic run_resetstop();
    real begin_ns;
    real length_ns;
    real fall_ns;
    int stop_window;
    int reset_window;
    ready_percent = 90;
    start_up();
    begin_ns = $realtime;
    length_ns = stream_ns() - (begin_ns - sample_ns[0]);

    // clk_core reset in a clk_dec stop
    #(begin_ns + length_ns * 0.08 - $realtime);
    for (int tries = 0; tries < 200 && open_count() == 0; tries++) #(dec_period);
    note("following Firmware sequences, Reset during a stop of another domain: clk_core reset during a clk_dec stop");
    stop_domain(DEC, stop_window, 1'b0);
    reset_core(1'b1);
    restart_domain(DEC, stop_window);

    // clk_dec reset in a clk_core stop
    #(begin_ns + length_ns * 0.3 - $realtime);
    for (int tries = 0; tries < 200 && open_count() == 0; tries++) #(dec_period);
    note("following Firmware sequences, Reset during a stop of another domain: clk_dec reset during a clk_core stop");
    stop_domain(CORE, stop_window, 1'b0);
    reset_dec(IN_CORE_STOP, reset_window);
    restart_domain(CORE, stop_window);

    // clk_smp reset in a clk_core stop, aligned after the restart
    #(begin_ns + length_ns * 0.5 - $realtime);
    note("following Firmware sequences, Reset during a stop of another domain: clk_smp reset during a clk_core stop");
    stop_domain(CORE, stop_window, 1'b0);
    reset_smp(IN_CORE_STOP, reset_window);
    restart_domain(CORE, stop_window);
    load_slot_number("clk_smp reset in clk_core stop");
    close_window_at_slot(reset_window, aligned_slot);
    wait_aligned("clk_smp reset in clk_core stop");

    // clk_ctl reset in a clk_core stop, which restarts clk_core
    #(begin_ns + length_ns * 0.7 - $realtime);
    note("following Firmware sequences, Reset during a stop of another domain: clk_ctl reset during a clk_core stop");
    stop_domain(CORE, stop_window, 1'b0);
    reset_ctl(fall_ns);
    close_window(stop_window, fall_ns + FIRST_TRANSFER_CYCLES * ctl_period);
    poll_status(32'h0000_0002, 32'd0, fall_ns, STATUS_CYCLES, "clk_core restart by clk_ctl reset");

    // clk_dec reset in its own stop
    #(begin_ns + length_ns * 0.85 - $realtime);
    note("following Firmware sequences, Reset during a stop of another domain: clk_dec reset during its own stop");
    stop_domain(DEC, stop_window, 1'b0);
    reset_dec(IN_OWN_STOP, reset_window);
    wait_ctl(8);
    restart_domain(DEC, stop_window);
    close_window(reset_window, $realtime);
    drain();
  endtask

  // collisions run
  task automatic run_collisions();
    string outcome;
    logic [31:0] value;
    logic [31:0] previous;
    logic error;
    int edges;
    int offsets [10] = '{-40, -30, -24, -18, -12, -8, -5, -2, 1, 30};
    int reads;
    int descriptor;
    int slot;
    int offset;
    int window;
    real fall_ns;
    ready_percent = 90;

    // check register fields at start-up
    start_up(1'b1);

    // Rewrite each descriptor at a moment swept across its slot word, reading u_est and u_wgt meanwhile.
    if (meta_rewrite_slot < 0 || rewrite_count == 0) fail("collisions needs rewrite.hex and rewrite_slot in meta.txt");
    reads = 0;
    for (int pair = 0; pair + 1 < rewrite_count && !finished; pair += 2) begin
      descriptor = int'(rewrite_lines[pair][47:32] - ADDRESS_PLAN) / 2;
      slot = descriptor;
      offset = offsets[((pair / 2) + seed) % 10];
      if (slot >= slot_total || !slot_rewritten[slot]) continue;
      while (pin_time < slot_time[slot] + offset - 40 && !west_done) begin
        access(1'b0, ADDRESS_ESTIMATES + 16'(draw_range(0, 255)), 32'd0, value, error, edges);
        check(!error, "read of u_est during traffic ended with reg_err");
        access(1'b0, ADDRESS_WEIGHTS + 16'(draw_range(0, 255)), 32'd0, value, error, edges);
        check(!error, "read of u_wgt during traffic ended with reg_err");
        reads += 2;
      end
      reg_write(rewrite_lines[pair][47:32], rewrite_lines[pair][31:0]);
      wait (pin_time >= slot_time[slot] + offset || west_done);
      reg_write(rewrite_lines[pair + 1][47:32], rewrite_lines[pair + 1][31:0]);
      slot_plan_request_ns[slot] = edge0_ns;
      slot_plan_ack_ns[slot] = $realtime;
    end
    note($sformatf("%0d reads of u_est and u_wgt during traffic", reads));

    // read back the plan
    for (int index = 0; index < 8; index++) begin
      descriptor = draw_range(0, slot_total - 1);
      reg_read(ADDRESS_PLAN + 16'(2 * descriptor), value);
      check(value == plan_word(2 * descriptor), $sformatf("plan word %0d reads %08h, expected %08h", 2 * descriptor,
                                                          value, plan_word(2 * descriptor)));
      reg_read(ADDRESS_PLAN + 16'(2 * descriptor + 1), value);
      check(value == plan_word(2 * descriptor + 1), $sformatf("plan word %0d reads %08h, expected %08h",
                                                              2 * descriptor + 1, value, plan_word(2 * descriptor + 1)));
    end

    // check plan staging
    reg_read(ADDRESS_PLAN + 16'd254, previous);
    reg_write(ADDRESS_PLAN + 16'd254, 32'h7E00_0C1D);
    reg_read(ADDRESS_PLAN + 16'd254, value);
    check(value == previous, $sformatf("staged plan word 254 reads %08h, expected the RAM word %08h", value, previous));
    reg_write(ADDRESS_PLAN + 16'd255, 32'h1234_5678);
    reg_read(ADDRESS_PLAN + 16'd254, value);
    check(value == 32'h7E00_0C1D, $sformatf("plan word 254 reads %08h, expected 7e000c1d", value));
    reg_read(ADDRESS_PLAN + 16'd255, value);
    check(value == 32'h1234_5678, $sformatf("plan word 255 reads %08h, expected 12345678", value));
    drain();
    check_counters(1'b0, 0);

    // clear a counter
    reg_write(ADDRESS_BURSTS_DONE, 32'hFFFF_FFFF);
    reg_read(ADDRESS_BURSTS_DONE, value);
    check(value == 32'd0, $sformatf("BURSTS_DONE reads %08h after a clearing write", value));

    // refuse in a core stop
    clock_control[CORE] = 1'b1;
    reg_write(ADDRESS_CLOCK_CONTROL, clock_control);
    window = open_window("clk_core stop", STOPPED, edge0_ns);
    expect_refusal(1'b0, ADDRESS_NOISE, "clk_core stop written");
    poll_status(32'h0000_0002, 32'h0000_0002, window_open_ns[window], STATUS_CYCLES, "clk_core stop");
    expect_refusal(1'b0, ADDRESS_THRESHOLD, "clk_core stopped");
    expect_refusal(1'b1, ADDRESS_PLAN + 16'd1, "clk_core stopped");
    expect_refusal(1'b0, ADDRESS_ESTIMATES, "clk_core stopped");
    restart_domain(CORE, window);
    reg_read(ADDRESS_THRESHOLD, value);
    check(value == threshold_value, $sformatf("THRESHOLD reads %08h after a clk_core stop", value));

    // time out an access
    fork
      begin
        access(1'b0, ADDRESS_BURSTS_DONE, 32'd0, value, error, edges);
      end
      begin
        @(negedge clk_ctl);
        @(negedge clk_ctl);
        #(draw_ns(0.0, 10.0));
        rst_core_n = 1'b0;
        fall_ns = $realtime;
      end
    join
    window = open_window("clk_core reset", RESET_CUT, fall_ns);
    outcome = "served";
    if (error) outcome = "ended with reg_err";
    note($sformatf("access in flight at the clk_core reset %s after edge %0d", outcome, edges));
    check(!error || edges == EDGE_NO_ANSWER, $sformatf("access in flight at the clk_core reset ended after edge %0d",
                                                       edges));
    wait_ctl(2);
    rst_core_n = 1'b1;
    poll_status(32'h0000_0020, 32'd0, $realtime, STATUS_CYCLES, "clk_core reset release");
    restore_core("clk_core reset", 1'b0);
  endtask

  // final plan word
  function automatic logic [31:0] plan_word(int word);
    logic [15:0] address;
    logic [31:0] value;
    address = ADDRESS_PLAN + 16'(word);
    value = written_value(address, 1'b0);
    for (int index = 0; index < rewrite_count; index++) begin
      if (rewrite_lines[index][47:32] == address) value = rewrite_lines[index][31:0];
    end
    return value;
  endfunction

  // register fields and refusals
  task automatic test_registers();
    logic [31:0] value;
    logic [15:0] unmapped [8] = '{16'h0003, 16'h00FF, 16'h0105, 16'h0107, 16'h010D, 16'h01FF, 16'h0500, 16'hFFFF};

    // reset values
    reg_read(ADDRESS_STATUS, value);
    check(value == 32'd0, $sformatf("STATUS reads %08h after reset", value));
    reg_read(ADDRESS_BURSTS_DONE, value);
    check(value == 32'd0, $sformatf("BURSTS_DONE reads %08h after reset", value));

    // write all ones
    reg_write(ADDRESS_THRESHOLD, 32'hFFFF_FFFF);
    reg_read(ADDRESS_THRESHOLD, value);
    check(value == 32'h0000_FFFF, $sformatf("THRESHOLD reads %08h after writing ones", value));
    reg_write(ADDRESS_NOISE, 32'hFFFF_FFFF);
    reg_read(ADDRESS_NOISE, value);
    check(value == 32'h00FF_FFFF, $sformatf("NOISE reads %08h after writing ones", value));
    reg_write(ADDRESS_SLOT_LOAD, 32'hFFFF_FF5A);
    reg_read(ADDRESS_SLOT_LOAD, value);
    check(value == 32'h0000_005A, $sformatf("SLOT_LOAD reads %08h, expected 0000005a (not aligned)", value));
    reg_read(ADDRESS_STATUS, value);
    check(value == 32'h0000_0002, $sformatf("STATUS reads %08h with a load armed", value));
    reg_write(ADDRESS_CLOCK_CONTROL, 32'hFFFF_FFF8);
    reg_read(ADDRESS_CLOCK_CONTROL, value);
    check(value == 32'd0, $sformatf("CLOCK_CONTROL reads %08h after writing unused bits", value));

    // check refusals
    expect_refusal(1'b1, ADDRESS_ID, "read-only ID");
    expect_refusal(1'b1, ADDRESS_CLOCK_STATUS, "read-only CLOCK_STATUS");
    expect_refusal(1'b1, ADDRESS_STATUS, "read-only STATUS");
    expect_refusal(1'b1, ADDRESS_ESTIMATES + 16'd5, "read-only u_est");
    expect_refusal(1'b1, ADDRESS_WEIGHTS + 16'd5, "read-only u_wgt");
    foreach (unmapped[index]) expect_refusal(1'b0, unmapped[index], "unmapped address");
    reg_read(ADDRESS_ID, value);
    check(value == ID_VALUE, $sformatf("ID reads %08h after a refused write", value));
  endtask

  // stall run
  task automatic run_stalls();
    real begin_ns;
    int window;
    int done;
    int lost;
    int missed;
    int skipped;
    int gaps;
    int dropped;
    ready_percent = 60;
    start_up();
    begin_ns = $realtime;
    fork
      rewrite_plan_at_fetch();
      begin

        // Hold llr_ready low past 25.6 us with a burst open, so that capture laps it.
        #(begin_ns + (stream_ns() - (begin_ns - sample_ns[0])) * 0.25 - $realtime);
        for (int tries = 0; tries < 400 && open_count() == 0; tries++) #(dec_period);
        note($sformatf("llr_ready low for 27.5 us with %0d bursts on the port", open_count()));
        window = open_window("long llr_ready low", LAPPING, $realtime);
        ready_force_low = 1'b1;
        #(27500.0);
        ready_force_low = 1'b0;

        // Give the backlog the longest stay of a burst, 1,500 core cycles, to clear.
        close_window(window, $realtime + OCCUPANCY_CYCLES * core_period);
        note($sformatf("llr_ready back, %0d bursts delivered so far", delivered_bursts));
        drain();
      end
    join

    // check the counters
    judge_bursts_quietly(dropped);
    read_counters(done, lost, missed, skipped, gaps);
    check(done == delivered_bursts, $sformatf("BURSTS_DONE is %0d, the port delivered %0d", done, delivered_bursts));
    check(lost == meta_expected_lost + dropped, $sformatf("BURSTS_LOST is %0d, expected %0d dropped by lapping", lost,
                                                          meta_expected_lost + dropped));
    check(missed == meta_expected_missed, $sformatf("BURSTS_MISSED is %0d, expected %0d", missed, meta_expected_missed));
    check(zero_beats_now() + dropped > 0, "the long llr_ready low lapped nothing: no erased beat and no dropped burst");
    note($sformatf("long low: %0d bursts dropped, %0d beats erased", dropped, zero_beats_now()));
  endtask

  // Write each coming descriptor again with its own words, the odd write timed so that its grant falls next to the
  // fetch for the slot word. The fetch must then wait out the write, which ram_watch_tb judges at the plan RAM's
  // pins. The plan does not change, so every burst stays as expected.
  task automatic rewrite_plan_at_fetch();
    logic [15:0] address;
    real slot_word_ns;
    real request_ns;
    int written;
    written = 0;
    for (int slot = slots_driven + 1; slot < slot_total && !west_done && !finished; slot++) begin
      address = ADDRESS_PLAN + 16'(2 * (slot % 128));
      reg_write(address, written_value(address, 1'b0));

      // Raise reg_req at the clk_ctl falling edge nearest the aim, moved by up to 16 ns from slot to slot.
      wait (pin_time >= slot_time[slot] - 4 || west_done);
      if (west_done) break;
      slot_word_ns = sample_ns[pin_time] + (slot_time[slot] - pin_time) * 4.0 * smp_period;
      request_ns = slot_word_ns + FETCH_AIM_NS + 8.0 * (slot % 5 - 2) - ctl_period / 2.0;
      if (request_ns > $realtime) #(request_ns - $realtime);
      reg_write(address + 16'd1, written_value(address + 16'd1, 1'b0));
      written++;
    end
    note($sformatf("%0d descriptors written again at their fetch", written));
  endtask

  function automatic void judge_bursts_quietly(output int dropped);
    dropped = 0;
    for (int burst = 0; burst < burst_total; burst++) begin
      if (burst_origin[burst] == PLANNED && burst_expect[burst] != 0
          && (burst_state[burst] == PENDING || burst_state[burst] == LOST)) dropped++;
    end
  endfunction

  function automatic int zero_beats_now();
    int count;
    count = 0;
    for (int burst = 0; burst < burst_total; burst++) count += burst_zeros[burst];
    return count;
  endfunction

  // Wrap run. The case's slot words reach the pins from sample time 32,088, past 32,768 after the restart word of
  // the start-up, and the bursts of the stall slot are held at the LLR port across a quiet break of more than
  // 32,768 sample times. Every group outside that llr_ready low must arrive bit for bit, and none may be lost.
  task automatic run_wrap();
    int window;
    int held;
    int zeros;
    ready_percent = 100;
    if (meta_quiet_lead <= 0 || meta_quiet_break_time < 0 || meta_quiet_break <= 0 || meta_stall_slot < 0) begin
      fail("wrap needs quiet_lead_times, quiet_break_time, quiet_break_times and stall_slot in meta.txt");
      return;
    end
    start_up();
    note($sformatf("slot word 0 at pin sample time %0d, the stall slot %0d at %0d", meta_quiet_lead + slot_time[0],
                   meta_stall_slot, meta_quiet_lead + slot_time[meta_stall_slot]));

    // hold llr_ready low from the stall slot's first beat to the end of the break
    while (!stall_started() && !west_done) @(negedge clk_dec);
    if (!stall_started()) begin
      fail("the stream ended before a beat of the stall slot");
    end else begin
      ready_force_low = 1'b1;
      window = open_window("llr_ready low across the quiet break", LAPPING, $realtime);
      note($sformatf("llr_ready low at pin sample time %0d with %0d bursts on the port", pin_times_driven(),
                     open_count()));
      wait ((break_taken && quiet_left == 0) || west_done);
      held = 0;
      for (int burst = 0; burst < burst_total; burst++) begin
        if (burst_slot[burst] == meta_stall_slot && burst_state[burst] != DONE) held++;
      end
      check(held > 0, "the llr_ready low held no burst of the stall slot, the LLR FIFO took them whole");

      // The window ends at the release, so that every later group is judged in full.
      ready_force_low = 1'b0;
      close_window(window, $realtime);
      note($sformatf("llr_ready back at pin sample time %0d, %0d bursts of the stall slot held", pin_times_driven(),
                     held));
    end
    drain();

    // the held bursts end with erasures, neither lost nor cut
    zeros = 0;
    for (int burst = 0; burst < burst_total; burst++) begin
      if (burst_slot[burst] != meta_stall_slot || burst_origin[burst] != PLANNED || burst_expect[burst] == 0) continue;
      check(burst_state[burst] == DONE, $sformatf("burst %0d of the stall slot did not finish after the llr_ready low",
                                                  burst_index[burst]));
      zeros += burst_zeros[burst];
    end
    check(zeros > 0, "the bursts held across the break came back without an erased beat");
    note($sformatf("stall slot: %0d erased beats after the llr_ready low", zeros));
    check_counters(1'b1, 0);
  endtask

  function automatic logic stall_started();
    for (int burst = 0; burst < burst_total; burst++) begin
      if (burst_slot[burst] == meta_stall_slot && burst_state[burst] != PENDING) return 1'b1;
    end
    return 1'b0;
  endfunction

  // crossing run
  localparam logic [15:0] CROSSING_READ = 16'h027F;
  localparam logic [31:0] CROSSING_WORD = 32'hC2BF_99CD;
  localparam logic [15:0] CROSSING_WRITE = 16'h0240;
  localparam int CROSSING_TIMES = 400;
  localparam int CORE_TRIALS = 60;
  localparam int CTL_TRIALS = 16;
  localparam int SMP_TRIALS = 12;

  // Hold a core reset for two clk_core cycles (23 ns) mostly, and now and then up to 120 clk_ctl cycles.
  function automatic real core_hold_ns(int trial);
    case (trial % 12)
      2: return 27.0;
      4: return 45.0;
      6: return 90.0;
      9: return 200.0;
      11: return 120.0 * ctl_period;
      default: return 23.0;
    endcase
  endfunction

  // Slot words on every sample time, so that one is nearly always on its way to the core
  function automatic void make_crossing_stream();
    for (int word = 0; word < 4 * CROSSING_TIMES; word++) begin
      sample_lines[word] = {1'b0, word % 4 == 0, 2'(word % 4), 10'(word * 37), 10'(word * 11)};
    end
    word_total = 4 * CROSSING_TIMES;
  endfunction

  // Raise a request and pull the reset pin of a domain fall_ns after edge 0, for hold_ns. A clk_ctl reset gives no
  // reg_ack, so reg_req falls at the next falling edge, as the rst_ctl_n sequence gives.
  task automatic cut_access(input logic write, input logic [15:0] address, input logic [31:0] data, input int domain,
                            input real fall_ns, input real hold_ns, output logic [31:0] read_data, output logic error,
                            output logic answered, output int edges, output real rise_ns);
    int falling;
    while (reg_busy) @(negedge clk_ctl);
    reg_busy = 1'b1;
    @(negedge clk_ctl);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    edge0_ns = $realtime + ctl_period / 2.0;
    access_count++;
    read_data = 32'd0;
    error = 1'b0;
    answered = 1'b0;
    edges = -1;
    rise_ns = 0.0;
    fork
      begin
        #(edge0_ns + fall_ns - $realtime);
        if (domain == CORE) rst_core_n = 1'b0;
        else rst_ctl_n = 1'b0;
        #(hold_ns);
        if (domain == CORE) rst_core_n = 1'b1;
        else rst_ctl_n = 1'b1;
        rise_ns = $realtime;
      end
      begin
        falling = 0;
        while (1) begin
          @(negedge clk_ctl);
          falling++;
          if (reg_ack === 1'b1) begin
            answered = 1'b1;
            break;
          end
          if (domain == CTL && !rst_ctl_n) break;
          if (falling >= ACCESS_TIMEOUT) begin
            fail($sformatf("%s of %04h: no reg_ack %0d clk_ctl cycles after edge 0 with a reset %.1f ns after it",
                           access_kind(write), address, falling, fall_ns));
            break;
          end
        end
        edges = falling - 1;
        read_data = reg_rdata;
        error = reg_err;
        reg_req = 1'b0;
        for (int extra = 0; reg_ack === 1'b1 && extra < ACCESS_TIMEOUT; extra++) @(negedge clk_ctl);
      end
    join
    if (domain == CORE) core_sequence = ~core_sequence;
    reg_we = 1'b0;
    reg_busy = 1'b0;
  endtask

  // An access cut by a core reset is served or ends with reg_err after edge 65, which the caller judges.
  function automatic logic cut_answer_fits(logic answered, logic error, int edges, string what);
    checks++;
    if (!answered) begin
      fail({what, ": no reg_ack"});
      return 1'b0;
    end
    if (error && edges != EDGE_NO_ANSWER) begin
      fail($sformatf("%s: reg_err after edge %0d, expected after edge 65", what, edges));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Interface specification, Register port: an access in flight when the core enters reset is served after the
  // reset or ends with reg_err. The plan, estimates and weights are kept, so a read that is served returns the word.
  task automatic crossing_core_resets();
    logic [31:0] value;
    logic [31:0] stored_even;
    logic [31:0] stored_odd;
    logic [31:0] even_word;
    logic [31:0] odd_word;
    logic [31:0] even_read;
    logic [31:0] ram_words [4];
    logic [15:0] ram_addresses [4];
    logic [31:0] threshold_before;
    logic error;
    logic answered;
    int edges;
    int served;
    int refused;
    int trials;
    real fall_ns;
    real rise_ns;
    string what;

    // store and learn the words
    reg_write(CROSSING_READ - 16'd1, 32'h0070_1EAD);
    reg_write(CROSSING_READ, CROSSING_WORD);
    stored_even = 32'h0012_0A3C;
    stored_odd = 32'h0403_0201;
    reg_write(CROSSING_WRITE, stored_even);
    reg_write(CROSSING_WRITE + 16'd1, stored_odd);
    for (int index = 0; index < 4; index++) begin
      ram_addresses[index] = (index % 2 == 0 ? ADDRESS_ESTIMATES : ADDRESS_WEIGHTS) + 16'(draw_range(0, 255));
      reg_read(ram_addresses[index], ram_words[index]);
    end

    for (int kind = 0; kind < 4 && !finished; kind++) begin
      served = 0;
      refused = 0;
      trials = kind == 0 ? CORE_TRIALS : CORE_TRIALS / 3;
      for (int trial = 0; trial < trials && !finished; trial++) begin

        // sweep the fall from edge 1 over the answer's crossing to edge 8
        fall_ns = 45.0 + (300.0 / trials) * (trial + draw_ns(0.0, 1.0));
        case (kind)

          // plan word, as in the register port's own check
          0: begin
            what = $sformatf("read of %04h with rst_core_n %.2f ns after edge 0", CROSSING_READ, fall_ns);
            cut_access(1'b0, CROSSING_READ, 32'd0, CORE, fall_ns, core_hold_ns(trial), value, error, answered, edges,
                       rise_ns);
            if (cut_answer_fits(answered, error, edges, what) && !error && value != CROSSING_WORD)
              fail($sformatf("%s: %08h without reg_err, the word is %08h", what, value, CROSSING_WORD));
          end

          // core register, which the reset clears
          1: begin
            threshold_before = 32'(draw_range(1, 65535));
            reg_write(ADDRESS_THRESHOLD, threshold_before);
            what = $sformatf("THRESHOLD read with rst_core_n %.2f ns after edge 0", fall_ns);
            cut_access(1'b0, ADDRESS_THRESHOLD, 32'd0, CORE, fall_ns, core_hold_ns(trial), value, error, answered,
                       edges, rise_ns);
            if (cut_answer_fits(answered, error, edges, what) && !error && value != threshold_before && value != 32'd0)
              fail($sformatf("%s: %08h, neither %08h nor the reset value", what, value, threshold_before));
          end

          // u_est and u_wgt words through their port owners
          2: begin
            what = $sformatf("read of %04h with rst_core_n %.2f ns after edge 0", ram_addresses[trial % 4], fall_ns);
            cut_access(1'b0, ram_addresses[trial % 4], 32'd0, CORE, fall_ns, core_hold_ns(trial), value, error,
                       answered, edges, rise_ns);
            if (cut_answer_fits(answered, error, edges, what) && !error && value != ram_words[trial % 4])
              fail($sformatf("%s: %08h without reg_err, the word is %08h", what, value, ram_words[trial % 4]));
          end

          // Plan write. Served after the reset, it writes the cleared staging word to the even address.
          default: begin
            even_word = draw();
            odd_word = draw();
            reg_write(CROSSING_WRITE, even_word);
            what = $sformatf("write of %04h with rst_core_n %.2f ns after edge 0", CROSSING_WRITE + 16'd1, fall_ns);
            cut_access(1'b1, CROSSING_WRITE + 16'd1, odd_word, CORE, fall_ns, core_hold_ns(trial), value, error,
                       answered, edges, rise_ns);
            void'(cut_answer_fits(answered, error, edges, what));
          end
        endcase
        if (error) refused++;
        else served++;

        // wait for the core
        poll_status(32'h0000_0020, 32'd0, rise_ns, STATUS_CYCLES, "clk_core reset release");
        if (kind == 3) begin
          reg_read(CROSSING_WRITE, even_read);
          reg_read(CROSSING_WRITE + 16'd1, value);
          checks++;
          if (!(value == odd_word && (even_read == even_word || even_read == 32'd0))
              && (!error || even_read != stored_even || value != stored_odd)) begin
            fail($sformatf("%s: descriptor reads %08h %08h, reg_err %0d", what, even_read, value, error));
          end
          stored_even = even_read;
          stored_odd = value;
        end
      end
      note($sformatf("clk_core reset over %0d %s: %0d served, %0d ended with reg_err", trials,
                     kind == 0 ? "plan reads" : kind == 1 ? "THRESHOLD reads" : kind == 2 ? "u_est and u_wgt reads"
                     : "plan writes", served, refused));
    end

    // the plan word after the sweep
    reg_read(CROSSING_READ, value);
    check(value == CROSSING_WORD, $sformatf("plan word %04h reads %08h after the sweep", CROSSING_READ, value));
  endtask

  // Interface specification, Resets: a clk_ctl reset leaves the core registers and the plan staging unchanged, and
  // the access it cuts may or may not take effect.
  task automatic crossing_ctl_resets();
    logic [31:0] value;
    logic [31:0] threshold_before;
    logic [31:0] threshold_new;
    logic [31:0] stored_even;
    logic [31:0] stored_odd;
    logic [31:0] even_word;
    logic [31:0] odd_word;
    logic [31:0] even_read;
    logic error;
    logic answered;
    int edges;
    int taken;
    real fall_ns;
    real rise_ns;
    string what;

    core_control_value = 32'd1;
    reg_write(ADDRESS_CORE_CONTROL, core_control_value);
    threshold_before = 32'h0000_5A5A;
    reg_write(ADDRESS_THRESHOLD, threshold_before);
    reg_read(CROSSING_WRITE, stored_even);
    reg_read(CROSSING_WRITE + 16'd1, stored_odd);

    for (int kind = 0; kind < 4 && !finished; kind++) begin
      taken = 0;
      for (int trial = 0; trial < CTL_TRIALS && !finished; trial++) begin

        // sweep the fall from before edge 2, where the request rises, past the core's decode
        fall_ns = 75.0 + 3.1 * (trial + draw_ns(0.0, 1.0));
        threshold_new = 32'(draw_range(1, 65535));
        even_word = draw();
        odd_word = draw();
        if (kind == 2) reg_write(CROSSING_WRITE, even_word);
        case (kind)
          0: begin
            what = $sformatf("clear of BURSTS_DONE with rst_ctl_n %.2f ns after edge 0", fall_ns);
            cut_access(1'b1, ADDRESS_BURSTS_DONE, 32'd0, CTL, fall_ns, draw_ns(80.0, 120.0), value, error, answered,
                       edges, rise_ns);
          end
          1: begin
            what = $sformatf("THRESHOLD write with rst_ctl_n %.2f ns after edge 0", fall_ns);
            cut_access(1'b1, ADDRESS_THRESHOLD, threshold_new, CTL, fall_ns, draw_ns(80.0, 120.0), value, error,
                       answered, edges, rise_ns);
          end
          2: begin
            what = $sformatf("write of %04h with rst_ctl_n %.2f ns after edge 0", CROSSING_WRITE + 16'd1, fall_ns);
            cut_access(1'b1, CROSSING_WRITE + 16'd1, odd_word, CTL, fall_ns, draw_ns(80.0, 120.0), value, error,
                       answered, edges, rise_ns);
          end
          default: begin
            what = $sformatf("read of %04h with rst_ctl_n %.2f ns after edge 0", CROSSING_READ, fall_ns);
            cut_access(1'b0, CROSSING_READ, 32'd0, CTL, fall_ns, draw_ns(80.0, 120.0), value, error, answered, edges,
                       rise_ns);
          end
        endcase
        clock_control = 32'd0;
        if (answered) fail({what, ": reg_ack before the reset, the sweep is off"});

        // Firmware sequences, rst_ctl_n, step 4
        reg_read(ADDRESS_ID, value);
        check(value == ID_VALUE, $sformatf("%s: ID reads %08h", what, value));
        reg_read(ADDRESS_CLOCK_CONTROL, value);
        check(value == 32'd0, $sformatf("%s: CLOCK_CONTROL reads %08h", what, value));

        // only the cut access may have taken effect
        case (kind)
          0: begin
            reg_read(ADDRESS_CORE_CONTROL, value);
            check(value == core_control_value, $sformatf("%s: CORE_CONTROL reads %08h", what, value));
            reg_read(ADDRESS_THRESHOLD, value);
            check(value == threshold_before, $sformatf("%s: THRESHOLD reads %08h", what, value));
          end
          1: begin
            reg_read(ADDRESS_THRESHOLD, value);
            check(value == threshold_before || value == threshold_new,
                  $sformatf("%s: THRESHOLD reads %08h, neither %08h nor %08h", what, value, threshold_before,
                            threshold_new));
            if (value == threshold_new) taken++;
            threshold_before = value;
          end
          2: begin
            reg_read(CROSSING_WRITE, even_read);
            reg_read(CROSSING_WRITE + 16'd1, value);
            check((even_read == stored_even && value == stored_odd) || (even_read == even_word && value == odd_word),
                  $sformatf("%s: descriptor reads %08h %08h", what, even_read, value));
            if (value == odd_word) taken++;
            stored_even = even_read;
            stored_odd = value;
          end
          default: begin
            reg_read(CROSSING_READ, value);
            check(value == CROSSING_WORD, $sformatf("%s: the next read gives %08h", what, value));
          end
        endcase
      end
      if (kind == 0 || kind == 3) note($sformatf("clk_ctl reset over %0d %s", CTL_TRIALS, kind == 0 ? "counter clears"
                                                 : "plan reads"));
      else note($sformatf("clk_ctl reset over %0d %s, %0d taking effect", CTL_TRIALS,
                          kind == 1 ? "THRESHOLD writes" : "plan writes", taken));
    end
  endtask

  // Reset clk_smp at swept phases while slot words cross. GAPS counts one restart word for each reset.
  task automatic crossing_smp_resets();
    int gaps_before;
    int gaps;
    real rise_ns;
    read_gaps(gaps_before);
    west_start = 1'b1;
    expect_first_word(gaps_before, $realtime, "west bus start");
    read_gaps(gaps_before);
    for (int trial = 0; trial < SMP_TRIALS && !finished; trial++) begin
      wait_ctl(draw_range(4, 10));
      if (west_done) begin
        fail($sformatf("the stream ended before clk_smp reset %0d of %0d", trial + 1, SMP_TRIALS));
        break;
      end
      @(posedge clk_smp);
      #(smp_period * (trial + draw_ns(0.0, 1.0)) / SMP_TRIALS);
      rst_smp_n = 1'b0;
      #(draw_range(2, 6) * smp_period + draw_ns(0.0, 12.0));
      rst_smp_n = 1'b1;
      rise_ns = $realtime;
      poll_status(32'h0000_0010, 32'd0, rise_ns, STATUS_CYCLES, "clk_smp reset release");
      expect_first_word(gaps_before + trial, rise_ns, "clk_smp reset");
    end
    wait (west_done || finished);
    wait_ctl(4);
    read_gaps(gaps);
    check(gaps == gaps_before + SMP_TRIALS, $sformatf("GAPS rose by %0d over %0d clk_smp resets", gaps - gaps_before,
                                                      SMP_TRIALS));
    note($sformatf("%0d clk_smp resets while slot words crossed, GAPS %0d", SMP_TRIALS, gaps));
  endtask

  task automatic run_crossing();
    bring_up(1'b0);
    crossing_core_resets();
    crossing_ctl_resets();
    crossing_smp_resets();
  endtask

  // watchdog
  initial begin
    wait (clocks_on);
    while (!finished) begin
      #(1000.0);
      if ($realtime > watchdog_ns && !finished) begin
        $display("[%9.3f us] ERROR watchdog: run still going after %.1f us", now_us(), watchdog_ns / 1000.0);
        failures++;
        finish_run();
      end
    end
  end

  // progress
  initial begin
    wait (west_start);
    while (!finished && !west_done) begin
      #(stream_ns() / 5.0);
      if (!west_done && !finished) note($sformatf("%0d of %0d sample times driven, %0d bursts delivered, %0d errors",
                                                  pin_times_driven(), word_total / 4 + quiet_total(),
                                                  delivered_bursts, failures));
    end
  end

  // main sequence
  initial begin
    real period;

    // settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    case (test_name)
      "stoprestart", "resets", "resetstop": case_name = "stopwork";
      "stalls": case_name = "stall";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));

    // Stretch clk_smp and clk_dec by up to 0.2%, so that their phases drift against clk_ctl. The workload and
    // offsets runs keep the nominal periods.
    if (test_name != "workload" && test_name != "offsets") begin
      smp_period = 12.5 + draw_range(0, 24) / 1000.0;
      dec_period = 13.33 + draw_range(0, 26) / 1000.0;
    end
    $display("[%9.3f us] %s: seed %0d, clk_core %.3f ns, clk_smp %.3f ns, clk_dec %.3f ns, clk_ctl %.3f ns", now_us(),
             test_name, seed, core_period, smp_period, dec_period, ctl_period);

    if (test_name == "crossing") make_crossing_stream();
    else load_vectors();
    watchdog_ns = 3.0 * stream_ns() + config_count * 2000.0 + 400000.0;
    if (test_name == "crossing") watchdog_ns = 2.0e6;
    clocks_on = 1'b1;
    case (test_name)
      "workload": run_workload();
      "offsets": run_offsets();
      "modulations": run_plain(2, 80);
      "lagspread": run_plain(0, 90);
      "stoprestart": run_stoprestart();
      "resets": run_resets();
      "resetstop": run_resetstop();
      "collisions": run_collisions();
      "stalls": run_stalls();
      "wrap": run_wrap();
      "crossing": run_crossing();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule

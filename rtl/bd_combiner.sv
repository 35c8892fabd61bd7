// Beam combiner

module bd_combiner (
  input  logic        clk,
  input  logic        rst_n,

  // Scheduler
  input  logic        group_post,
  input  logic [1:0]  post_group,
  input  logic [3:0]  post_mask,
  output logic        group_free,
  output logic [1:0]  free_group,
  input  logic        since_old,

  // Solver
  input  logic        solve_done,
  input  logic [3:0]  done_entry,

  // Weight RAM, port 1
  output logic        wgt_en1,
  output logic [7:0]  wgt_addr1,
  input  logic [31:0] wgt_dout1,

  // Snapshot RAMs, port 1
  output logic        snap_en1,
  output logic [8:0]  snap_addr1,
  input  logic [31:0] snap_dout1_0,
  input  logic [31:0] snap_dout1_1,
  input  logic [31:0] snap_dout1_2,
  input  logic [31:0] snap_dout1_3,

  // Capture
  input  logic [15:0] write_time,
  input  logic [15:0] valid_since,
  input  logic        lapped,
  output logic [15:0] oldest_unread,
  output logic        oldest_unread_valid,

  // LLR output space
  input  logic [5:0]  llr_free,
  input  logic        beat_valid,

  // Event counters
  output logic        burst_lost,

  // Combined samples
  output logic        comb_valid,
  output logic [11:0] comb_i,
  output logic [11:0] comb_q,
  output logic        comb_erase,
  output logic [1:0]  comb_burst,
  output logic        comb_first,
  output logic        comb_last,
  output logic [3:0]  comb_frac,
  output logic [1:0]  comb_mod,
  output logic [7:0]  comb_tag
);

  // Samples older than write_time by more than this are treated as overwritten
  localparam logic [15:0] LAP_LIMIT = 16'd508;
  // A live burst this far behind cannot come back within LAP_LIMIT in its 527 samples at most
  localparam logic [15:0] FAR_LIMIT = 16'd2048;
  localparam logic [5:0] SPACE_MARGIN = 6'd2;
  localparam logic [4:0] SHIFT_LIMIT = 5'd25;
  localparam logic [2:0] WEIGHT_CUT = 3'd4;
  // Offset of every carry-save product, 2^12 for each of the five Booth rows
  localparam logic [25:0] PRODUCT_BIAS = 26'(4096 * 341);

  // Group queue
  logic [1:0] queue_group [4];
  logic [3:0] queue_mask [4];
  logic [1:0] queue_head;
  logic [2:0] queue_count;
  logic [1:0] current_group;
  logic [3:0] current_mask;
  logic       next_present;
  logic [1:0] next_group;
  logic [3:0] next_mask;
  logic       head_ready;
  logic       group_dropped;
  logic       group_started;
  logic [3:0] remaining;
  logic       group_done;

  // Entry flags, bit 4g + k
  logic [15:0] solved;
  logic [15:0] solved_now;
  logic [15:0] taken;

  // Weight load
  logic [3:0] want_current;
  logic [3:0] want_next;
  logic [3:0] retire_unloaded;
  logic       pick_valid;
  logic [1:0] pick_column;
  logic       pick_next;
  logic [3:0] pick_entry;
  logic       load_active;
  logic [3:0] load_entry;
  logic [2:0] load_word;
  logic       fetch_valid;
  logic [1:0] fetch_column;
  logic [2:0] fetch_word;
  logic       read_valid;
  logic [1:0] read_column;
  logic [2:0] read_word;
  logic       word_valid;
  logic [1:0] word_column;
  logic [2:0] word_word;
  logic [31:0] word_data;
  logic [2:0]  word_cut;
  logic [2:0]  cut;
  logic [4:0]  shift_left;
  logic        round_valid;
  logic [1:0]  round_column;
  logic [1:0]  round_index;
  logic [13:0] round_real;
  logic [13:0] round_imag;

  // Spare bank
  logic [23:0] spare_weight [4][4];
  logic [4:0]  spare_shift [4];
  logic [1:0]  spare_mod [4];
  logic [3:0]  spare_frac [4];
  logic [7:0]  spare_tag [4];
  logic [15:0] spare_start [4];
  logic [7:0]  spare_payload [4];
  logic [1:0]  spare_group [4];
  logic [3:0]  spare_full;
  logic [3:0]  spare_loading;
  logic [3:0]  spare_lapped;

  // Live bank
  logic [23:0] weight [4][4];
  logic [4:0]  shift [4];
  logic [1:0]  modulation [4];
  logic [3:0]  frac [4];
  logic [7:0]  tag [4];
  logic [8:0]  last_index [4];
  logic [3:0]  weight_load;

  // Run state
  logic [3:0]  busy;
  logic [15:0] next_time [4];
  logic [8:0]  sample_index [4];
  logic [1:0]  slot;
  logic [3:0]  slot_hot;
  logic [5:0]  in_flight;
  logic [3:0]  lost_count;
  logic [3:0]  live_far;

  // Start check for the column whose slot follows
  logic [1:0]  column;
  logic [3:0]  column_hot;
  logic        column_full;
  logic [1:0]  column_group;
  logic        column_busy;
  logic [15:0] column_oldest;
  logic [16:0] column_limit;
  logic        column_lapped;
  logic        column_owned;
  logic        column_ready;
  logic        start_try;
  logic        start;
  logic        drop;
  logic        retire_spare;
  logic [2:0]  mask_count;

  // Slot decision, with the burst's state prepared a cycle ahead
  logic [15:0] ahead_time;
  logic [8:0]  ahead_index;
  logic [8:0]  ahead_final;
  logic        ahead_far;
  logic [15:0] slot_time;
  logic [16:0] slot_limit;
  logic [8:0]  slot_index;
  logic        slot_first;
  logic        slot_beat;
  logic        slot_last;
  logic        slot_far;
  logic [15:0] slot_age;
  logic        slot_busy;
  logic [5:0]  in_flight_up;
  logic [5:0]  in_flight_down;
  logic        slot_available;
  logic        slot_stale;
  logic        slot_room;
  logic        slot_take;
  logic [3:0]  take_hot;
  logic [15:0] advance_time;
  logic [8:0]  advance_index;

  // Pipeline sideband, stages 0 to 5
  logic        stage_valid [6];
  logic        stage_erase [6];
  logic [1:0]  stage_burst [6];
  logic        stage_first [6];
  logic        stage_last [6];
  logic [3:0]  stage_frac [6];
  logic [1:0]  stage_mod [6];
  logic [7:0]  stage_tag [6];
  logic [15:0] time_a;
  logic [15:0] time_b;

  // Datapath
  logic [19:0] sample [4];
  logic [23:0] weight_q [4];
  logic [4:0]  shift_c;
  logic [4:0]  shift_d;
  logic [4:0]  shift_e;
  logic [4:0]  shift_f;
  logic [21:0] product_sum [4][4];
  logic [21:0] product_carry [4][4];
  logic signed [25:0] half_unit;
  logic signed [25:0] pair_real [2];
  logic signed [25:0] pair_imag [2];
  logic signed [25:0] total_real;
  logic signed [25:0] total_imag;
  logic signed [25:0] shifted_real;
  logic signed [25:0] shifted_imag;
  logic        unused_bits;

  // Oldest unread sample
  logic [15:0] column_time [4];
  logic [3:0]  column_valid;
  logic [15:0] pair_time [2];
  logic        pair_valid [2];
  logic [15:0] pair_oldest [2];
  logic [1:0]  pair_oldest_valid;

  function automatic logic older(input logic [15:0] first, input logic [15:0] second);
    return $signed(first - second) < 16'sd0;
  endfunction

  // Tell whether a sample time lies more than LAP_LIMIT behind the newest and not ahead of it. The limit
  // (sample time + LAP_LIMIT + 1, 17 bits) is formed a cycle early, so that the newest time, which arrives
  // late, meets comparators only and no subtraction.
  function automatic logic beyond_lap(input logic [15:0] newest, input logic [15:0] sample_time,
                                      input logic [16:0] limit);
    logic reached;
    if (newest >= sample_time) begin
      reached = !limit[16] && (newest >= limit[15:0]);
    end else begin
      reached = !limit[16] || (newest >= limit[15:0]);
    end
    return reached && !older(newest, sample_time);
  endfunction

  function automatic logic [11:0] saturate12(input logic signed [25:0] value);
    if (value > 26'sd2047) begin
      return 12'h7ff;
    end
    if (value < -26'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // Round a 16-bit weight part by up to four bits: whether the rounded part saturates high or low, and its
  // low 12 bits
  function automatic logic [13:0] round_part(input logic signed [15:0] value, input logic [2:0] amount);
    logic signed [15:0] shifted;
    logic        half;
    logic        high;
    logic        low;
    shifted = value >>> amount;
    half = (amount != 3'd0) && value[amount - 3'd1];
    high = (shifted > 16'sd2047) || ((shifted == 16'sd2047) && half);
    low = half ? (shifted < -16'sd2049) : (shifted < -16'sd2048);
    return {high, low, shifted[11:0] + 12'(half)};
  endfunction

  // Saturate a rounded weight part to 12 bits
  function automatic logic [11:0] saturate_part(input logic [13:0] rounded);
    if (rounded[13]) begin
      return 12'h7ff;
    end
    if (rounded[12]) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  // Add three words without propagating carries
  function automatic logic [43:0] compress(input logic [21:0] first, input logic [21:0] second,
                                          input logic [21:0] third);
    return {first ^ second ^ third, ((first & second) | (first & third) | (second & third)) << 1};
  endfunction

  // Multiply a 12-bit weight part by a 10-bit sample part into two words that add up to the product plus
  // PRODUCT_BIAS. Each radix-4 Booth row is offset by 2^12 to make it non-negative, so the carry-save tree
  // loses no carry above bit 21 and the words need no sign extension. The carry-propagating add is left to
  // the next stage, which has an adder tree anyway.
  function automatic logic [43:0] multiply(input logic [11:0] factor, input logic [9:0] multiplier);
    logic [10:0] bits;
    logic [2:0]  group;
    logic [12:0] multiple;
    logic [21:0] row [6];
    logic [43:0] first;
    logic [43:0] second;
    logic [43:0] third;
    bits = {multiplier, 1'b0};
    row[5] = '0;
    for (int j = 0; j < 5; j++) begin
      group = bits[2 * j +: 3];
      if (group[1] ^ group[0]) begin
        multiple = {factor[11], factor};
      end else if ((group == 3'b011) || (group == 3'b100)) begin
        multiple = {factor, 1'b0};
      end else begin
        multiple = '0;
      end
      multiple = multiple ^ {13{group[2]}};
      row[j] = 22'({~multiple[12], multiple[11:0]}) << (2 * j);
      row[5][2 * j] = group[2];
    end
    first = compress(row[0], row[1], row[2]);
    second = compress(row[3], row[4], row[5]);
    third = compress(first[43:22], first[21:0], second[43:22]);
    return compress(third[43:22], third[21:0], second[21:0]);
  endfunction

  // Read wshift first, so that the weights can be narrowed as they arrive
  function automatic logic [2:0] word_order(input logic [2:0] step);
    case (step)
      3'd0: return 3'd4;
      3'd1: return 3'd0;
      3'd2: return 3'd1;
      3'd3: return 3'd2;
      3'd4: return 3'd3;
      default: return step;
    endcase
  endfunction

  // Keep posted groups in order
  assign current_group = queue_group[queue_head];
  assign current_mask = queue_mask[queue_head];
  assign next_present = (queue_count >= 3'd2);
  assign next_group = queue_group[queue_head + 2'd1];
  assign next_mask = queue_mask[queue_head + 2'd1];
  assign group_done = head_ready && (remaining == 4'd0);

  always_ff @(posedge clk) begin
    if (group_post) begin
      queue_group[queue_head + queue_count[1:0]] <= post_group;
      queue_mask[queue_head + queue_count[1:0]] <= post_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (group_done) begin
        queue_head <= queue_head + 2'd1;
      end

      if (group_post && !group_done) begin
        queue_count <= queue_count + 3'd1;
      end else if (!group_post && group_done) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // Mark solved and loaded entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solved <= 16'd0;
      taken <= 16'd0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (solve_done && (done_entry == 4'(e))) begin
          solved[e] <= 1'b1;
        end
        if (pick_valid && (pick_entry == 4'(e))) begin
          solved[e] <= 1'b0;
          taken[e] <= 1'b1;
        end
        if ((e / 4 == int'(current_group)) && retire_unloaded[e % 4]) begin
          solved[e] <= 1'b0;
          taken[e] <= 1'b1;
        end
        if (group_done && (e / 4 == int'(current_group))) begin
          taken[e] <= 1'b0;
        end
      end
    end
  end

  // Let a burst solved in this cycle be picked at once
  assign solved_now = solved | (solve_done ? (16'd1 << done_entry) : 16'd0);

  // Choose the next burst to load, the running group before the next one
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      want_current[k] = head_ready && current_mask[k] && !taken[{current_group, 2'(k)}];
      want_next[k] = next_present && next_mask[k] && !taken[{next_group, 2'(k)}] && !want_current[k];
      retire_unloaded[k] = want_current[k] && group_dropped && solved_now[{current_group, 2'(k)}];
    end

    pick_valid = 1'b0;
    pick_column = 2'd0;
    pick_next = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (!spare_full[k] && !spare_loading[k] && want_current[k] && !group_dropped
          && solved_now[{current_group, 2'(k)}]) begin
        pick_valid = 1'b1;
        pick_column = 2'(k);
        pick_next = 1'b0;
      end
    end
    if (!pick_valid) begin
      for (int k = 3; k >= 0; k--) begin
        if (!spare_full[k] && !spare_loading[k] && want_next[k] && solved_now[{next_group, 2'(k)}]) begin
          pick_valid = 1'b1;
          pick_column = 2'(k);
          pick_next = 1'b1;
        end
      end
    end
    pick_valid = pick_valid && !load_active && !group_done;
    pick_entry = {pick_next ? next_group : current_group, pick_column};
  end

  // Step through the seven words of the burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_entry <= 4'd0;
      load_word <= 3'd0;
    end else if (pick_valid) begin
      load_active <= 1'b1;
      load_entry <= pick_entry;
      load_word <= 3'd0;
    end else if (load_active) begin
      load_word <= load_word + 3'd1;
      if (load_word == 3'd6) begin
        load_active <= 1'b0;
      end
    end
  end

  // Drive the weight RAM read from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_en1 <= 1'b0;
      wgt_addr1 <= 8'd0;
      fetch_valid <= 1'b0;
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      wgt_en1 <= load_active;
      wgt_addr1 <= {load_entry, 1'b0, word_order(load_word)};
      fetch_valid <= load_active;
      read_valid <= fetch_valid;
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_column <= load_entry[1:0];
    fetch_word <= word_order(load_word);
    read_column <= fetch_column;
    read_word <= fetch_word;
    word_column <= read_column;
    word_word <= read_word;
  end

  // Capture the weight word at the edge after its falling-edge data
  always_ff @(posedge clk) begin
    word_data <= wgt_dout1;
  end

  // Narrow the weights by up to four bits and take the same amount off wshift
  assign cut = (word_data[4:0] > 5'(WEIGHT_CUT)) ? WEIGHT_CUT : word_data[2:0];
  assign shift_left = word_data[4:0] - 5'(cut);

  // Round the weights in one cycle and saturate them into the spare bank in the next, which keeps the
  // rounding off the wide spare bank. The last weight then lands with word 5, still a cycle before the
  // column counts as full.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= word_valid && (word_word < 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    round_column <= word_column;
    round_index <= word_word[1:0];
    round_real <= round_part(word_data[31:16], word_cut);
    round_imag <= round_part(word_data[15:0], word_cut);
  end

  // Fill the spare bank
  always_ff @(posedge clk) begin
    if (pick_valid) begin
      spare_group[pick_column] <= pick_entry[3:2];
    end
    if (round_valid) begin
      spare_weight[round_column][round_index] <= {saturate_part(round_real), saturate_part(round_imag)};
    end
    if (word_valid) begin
      if (word_word == 3'd4) begin
        word_cut <= cut;
        spare_shift[word_column] <= (shift_left > SHIFT_LIMIT) ? SHIFT_LIMIT : shift_left;
      end
      if (word_word == 3'd5) begin
        spare_mod[word_column] <= word_data[30:29];
        spare_frac[word_column] <= word_data[28:25];
        spare_tag[word_column] <= word_data[24:17];
        spare_start[word_column] <= word_data[15:0];
      end
      if (word_word == 3'd6) begin
        spare_payload[word_column] <= word_data[23:16];
      end
    end
  end

  // Look at the column whose slot comes next, so that a new burst never meets its predecessor's last sample
  assign column = slot + 2'd1;
  assign column_hot = {slot_hot[2:0], slot_hot[3]};

  always_comb begin
    column_full = 1'b0;
    column_group = '0;
    column_busy = 1'b0;
    for (int k = 0; k < 4; k++) begin
      column_full = column_full | (spare_full[k] & column_hot[k]);
      column_group = column_group | (spare_group[k] & {2{column_hot[k]}});
      column_busy = column_busy | (busy[k] & column_hot[k]);
    end
  end

  // Form the start time of the column one cycle ahead. A start time written in that cycle is seen one cycle
  // late, which is harmless because the column cannot be full before the next cycle.
  always_ff @(posedge clk) begin
    column_oldest <= spare_start[slot + 2'd2] - 16'd1;
    column_limit <= {1'b0, spare_start[slot + 2'd2] - 16'd1} + 17'(LAP_LIMIT) + 17'd1;
    column_lapped <= spare_lapped[slot + 2'd2];
  end

  // Mask valid_since once it is old. It then lies 512 or more behind, so every sample older than it is beyond the
  // lap anyway, and its 16-bit distance to newer samples would wrap after 32,768 sample times.
  assign column_owned = column_full && head_ready && (column_group == current_group);
  assign column_ready = (since_old || !older(column_oldest, valid_since)) && !column_lapped
                        && !beyond_lap(write_time, column_oldest, column_limit);
  assign start_try = column_owned && !column_busy;
  assign drop = start_try && !group_started && !group_dropped && (lapped || !column_ready);
  assign start = start_try && !group_dropped && !drop;
  assign retire_spare = start_try && (group_dropped || drop);

  always_comb begin
    mask_count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      mask_count = mask_count + 3'(current_mask[k]);
    end
  end

  // Keep a spare burst marked once it is seen beyond the lap. A waiting burst only falls further behind, and the
  // mark holds the start check after a long llr_ready low, when the 16-bit distance would wrap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_lapped <= 4'd0;
    end else begin
      if (column_full && beyond_lap(write_time, column_oldest, column_limit)) begin
        spare_lapped[column] <= 1'b1;
      end
      if (pick_valid) begin
        spare_lapped[pick_column] <= 1'b0;
      end
    end
  end

  // Hold a column from its pick until its last word lands, because that word arrives three cycles after
  // load_active falls and a second pick in between would overwrite the first burst and strand its group.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_full <= 4'd0;
      spare_loading <= 4'd0;
    end else begin
      if (pick_valid) begin
        spare_loading[pick_column] <= 1'b1;
      end
      if (word_valid && (word_word == 3'd6)) begin
        spare_full[word_column] <= 1'b1;
        spare_loading[word_column] <= 1'b0;
      end
      if (start || retire_spare) begin
        spare_full[column] <= 1'b0;
      end
    end
  end

  // Move the burst into the live bank. The weights and the shift follow one cycle after the start, to take
  // most of the load off the start decision. Their first use is three cycles after the start, and the spare
  // column cannot be refilled before then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_load <= 4'd0;
    end else begin
      weight_load <= start ? column_hot : 4'd0;
    end
  end

  // Copy the rest of the burst while its column is idle, which keeps the start decision off these enables.
  // An idle column's live values are never used, and the copy in the start cycle is the one that counts.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (weight_load[k]) begin
        for (int b = 0; b < 4; b++) begin
          weight[k][b] <= spare_weight[k][b];
        end
        shift[k] <= spare_shift[k];
      end
      if (!busy[k]) begin
        modulation[k] <= spare_mod[k];
        frac[k] <= spare_frac[k];
        tag[k] <= spare_tag[k];
        last_index[k] <= {spare_payload[k], 1'b0} + 9'd16;
      end
    end
  end

  // Prepare the next slot's burst a cycle ahead. A burst that starts in this cycle is not yet busy, so its
  // spare values are taken, as the start copies them.
  always_comb begin
    ahead_time = '0;
    ahead_index = '0;
    ahead_final = '0;
    ahead_far = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (column_hot[k]) begin
        ahead_time = busy[k] ? next_time[k] : spare_start[k] - 16'd1;
        ahead_index = busy[k] ? sample_index[k] : 9'd0;
        ahead_final = busy[k] ? last_index[k] : {spare_payload[k], 1'b0} + 9'd16;
        ahead_far = busy[k] && live_far[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_time <= ahead_time;
    slot_limit <= {1'b0, ahead_time} + 17'(LAP_LIMIT) + 17'd1;
    slot_index <= ahead_index;
    slot_first <= (ahead_index == 9'd0);
    slot_beat <= !ahead_index[0] && (ahead_index >= 9'd18);
    slot_last <= (ahead_index == ahead_final);
    slot_far <= ahead_far;
  end

  always_comb begin
    slot_busy = 1'b0;
    for (int k = 0; k < 4; k++) begin
      slot_busy = slot_busy | (busy[k] & slot_hot[k]);
    end
  end

  // Decide one slot per cycle in fixed order
  assign slot_available = !older(write_time, slot_time);
  assign slot_stale = slot_far || (!since_old && older(slot_time, valid_since))
                      || beyond_lap(write_time, slot_time, slot_limit);
  assign slot_room = ({1'b0, in_flight} + {1'b0, SPACE_MARGIN} + 7'd1) <= {1'b0, llr_free};
  assign slot_take = slot_busy && (slot_stale || slot_available) && (!slot_beat || slot_room);

  // Run the group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 4'd0;
      slot <= 2'd0;
      slot_hot <= 4'b0001;
      head_ready <= 1'b0;
      remaining <= 4'd0;
      group_started <= 1'b0;
      group_dropped <= 1'b0;
      group_free <= 1'b0;
      free_group <= 2'd0;
      lost_count <= 4'd0;
      burst_lost <= 1'b0;
    end else begin
      slot <= slot + 2'd1;
      slot_hot <= {slot_hot[2:0], slot_hot[3]};
      group_free <= 1'b0;

      // Count lost bursts out one per cycle
      burst_lost <= (lost_count != 4'd0);
      lost_count <= lost_count - 4'(lost_count != 4'd0) + (drop ? 4'(mask_count) : 4'd0);

      // Take the mask of a new head
      if (!head_ready && (queue_count != 3'd0)) begin
        head_ready <= 1'b1;
        remaining <= current_mask;
      end

      if (drop) begin
        group_dropped <= 1'b1;
      end
      if (start) begin
        group_started <= 1'b1;
        busy[column] <= 1'b1;
      end
      if (retire_spare) begin
        remaining[column] <= 1'b0;
      end
      for (int k = 0; k < 4; k++) begin
        if (retire_unloaded[k]) begin
          remaining[k] <= 1'b0;
        end
      end

      // Finish a burst on its last sample
      if (slot_take && slot_last) begin
        busy[slot] <= 1'b0;
        remaining[slot] <= 1'b0;
      end

      if (group_done) begin
        head_ready <= 1'b0;
        group_started <= 1'b0;
        group_dropped <= 1'b0;
        group_free <= 1'b1;
        free_group <= current_group;
      end
    end
  end

  // Mark a live burst whose next sample lies FAR_LIMIT or more behind. Every sample left to it is then an erasure,
  // and the mark keeps it so while an llr_ready low holds the burst long enough for the 16-bit distance to wrap.
  assign slot_age = write_time - slot_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_far <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (!busy[k]) begin
          live_far[k] <= 1'b0;
        end else if (slot_hot[k] && !slot_age[15] && (slot_age >= FAR_LIMIT)) begin
          live_far[k] <= 1'b1;
        end
      end
    end
  end

  // Advance the sample pointers a cycle after the take, from registers only. The burst's next slot is three
  // cycles later, and oldest_unread takes the advanced time directly in the cycle between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_hot <= 4'd0;
    end else begin
      take_hot <= slot_take ? slot_hot : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    advance_time <= slot_time + 16'd1;
    advance_index <= slot_index + 9'd1;
    for (int k = 0; k < 4; k++) begin
      if (!busy[k]) begin
        next_time[k] <= spare_start[k] - 16'd1;
        sample_index[k] <= 9'd0;
      end else if (take_hot[k]) begin
        next_time[k] <= advance_time;
        sample_index[k] <= advance_index;
      end
    end
  end

  // Count beats between the slot and the output
  assign in_flight_up = in_flight + 6'd1;
  assign in_flight_down = in_flight - 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 6'd0;
    end else if (slot_take && slot_beat && !beat_valid) begin
      in_flight <= in_flight_up;
    end else if (!(slot_take && slot_beat) && beat_valid) begin
      in_flight <= in_flight_down;
    end
  end

  // Start the snapshot read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_en1 <= 1'b0;
      snap_addr1 <= 9'd0;
      stage_valid[0] <= 1'b0;
    end else begin
      snap_en1 <= slot_take && !slot_stale;
      if (slot_take) begin
        snap_addr1 <= slot_time[8:0];
      end
      stage_valid[0] <= slot_take;
    end
  end

  always_ff @(posedge clk) begin
    stage_erase[0] <= slot_stale;
    stage_burst[0] <= slot;
    stage_first[0] <= slot_first;
    stage_last[0] <= slot_last;
    stage_frac[0] <= frac[slot];
    stage_mod[0] <= modulation[slot];
    stage_tag[0] <= tag[slot];
    time_a <= slot_time;
  end

  // Carry the sideband along the datapath
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s < 6; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      for (int s = 1; s < 6; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s < 6; s++) begin
      stage_erase[s] <= stage_erase[s - 1];
      stage_burst[s] <= stage_burst[s - 1];
      stage_first[s] <= stage_first[s - 1];
      stage_last[s] <= stage_last[s - 1];
      stage_frac[s] <= stage_frac[s - 1];
      stage_mod[s] <= stage_mod[s - 1];
      stage_tag[s] <= stage_tag[s - 1];
    end
    time_b <= time_a;

    // Erase a sample whose time fell behind valid_since while it was read
    stage_erase[2] <= stage_erase[1] || (!since_old && older(time_b, valid_since));
  end

  // Capture the read buses and select the burst's weights
  always_ff @(posedge clk) begin
    sample[0] <= snap_dout1_0[19:0];
    sample[1] <= snap_dout1_1[19:0];
    sample[2] <= snap_dout1_2[19:0];
    sample[3] <= snap_dout1_3[19:0];
    for (int b = 0; b < 4; b++) begin
      weight_q[b] <= weight[stage_burst[1]][b];
    end
    shift_c <= shift[stage_burst[1]];
  end

  // Multiply conj(w) by x per beam
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      {product_sum[b][0], product_carry[b][0]} <= multiply(weight_q[b][23:12], sample[b][19:10]);
      {product_sum[b][1], product_carry[b][1]} <= multiply(weight_q[b][11:0], sample[b][9:0]);
      {product_sum[b][2], product_carry[b][2]} <= multiply(weight_q[b][23:12], sample[b][9:0]);
      {product_sum[b][3], product_carry[b][3]} <= multiply(weight_q[b][11:0], sample[b][19:10]);
    end
    shift_d <= shift_c;
    half_unit <= (shift_c == 5'd0) ? 26'sd0 : (26'sd1 <<< (shift_c - 5'd1));
  end

  // Ignore the unused snapshot bits
  assign unused_bits = ^{snap_dout1_0[31:20], snap_dout1_1[31:20], snap_dout1_2[31:20], snap_dout1_3[31:20]};

  // Add beams 0 and 1 with the rounding half, and beams 2 and 3, taking the product offsets back out. The
  // offsets of the imaginary parts cancel.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pair_real[p] <= ((p == 0) ? half_unit : 26'sd0) - 26'(PRODUCT_BIAS * 4)
                      + 26'(product_sum[2 * p][0]) + 26'(product_carry[2 * p][0])
                      + 26'(product_sum[2 * p][1]) + 26'(product_carry[2 * p][1])
                      + 26'(product_sum[2 * p + 1][0]) + 26'(product_carry[2 * p + 1][0])
                      + 26'(product_sum[2 * p + 1][1]) + 26'(product_carry[2 * p + 1][1]);
      pair_imag[p] <= ((p == 0) ? half_unit : 26'sd0)
                      + 26'(product_sum[2 * p][2]) + 26'(product_carry[2 * p][2])
                      - 26'(product_sum[2 * p][3]) - 26'(product_carry[2 * p][3])
                      + 26'(product_sum[2 * p + 1][2]) + 26'(product_carry[2 * p + 1][2])
                      - 26'(product_sum[2 * p + 1][3]) - 26'(product_carry[2 * p + 1][3]);
    end
    shift_e <= shift_d;
  end

  // Add the two pairs
  always_ff @(posedge clk) begin
    total_real <= pair_real[0] + pair_real[1];
    total_imag <= pair_imag[0] + pair_imag[1];
    shift_f <= shift_e;
  end

  // Shift and saturate to Q8
  assign shifted_real = total_real >>> shift_f;
  assign shifted_imag = total_imag >>> shift_f;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_valid <= 1'b0;
      comb_i <= 12'd0;
      comb_q <= 12'd0;
      comb_erase <= 1'b0;
      comb_burst <= 2'd0;
      comb_first <= 1'b0;
      comb_last <= 1'b0;
      comb_frac <= 4'd0;
      comb_mod <= 2'd0;
      comb_tag <= 8'd0;
    end else begin
      comb_valid <= stage_valid[5];
      if (stage_valid[5]) begin
        comb_i <= stage_erase[5] ? 12'd0 : saturate12(shifted_real);
        comb_q <= stage_erase[5] ? 12'd0 : saturate12(shifted_imag);
        comb_erase <= stage_erase[5];
        comb_burst <= stage_burst[5];
        comb_first <= stage_first[5];
        comb_last <= stage_last[5];
        comb_frac <= stage_frac[5];
        comb_mod <= stage_mod[5];
        comb_tag <= stage_tag[5];
      end
    end
  end

  // Report the oldest sample still to be read, a live burst before the spare one of its column
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      column_time[k] = !busy[k] ? spare_start[k] - 16'd1 : take_hot[k] ? advance_time : next_time[k];
      column_valid[k] = busy[k] || spare_full[k];
    end
    for (int p = 0; p < 2; p++) begin
      if (column_valid[2 * p] && column_valid[2 * p + 1]) begin
        pair_time[p] = older(column_time[2 * p + 1], column_time[2 * p]) ? column_time[2 * p + 1] : column_time[2 * p];
      end else if (column_valid[2 * p + 1]) begin
        pair_time[p] = column_time[2 * p + 1];
      end else begin
        pair_time[p] = column_time[2 * p];
      end
      pair_valid[p] = column_valid[2 * p] || column_valid[2 * p + 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_oldest_valid <= 2'd0;
    end else begin
      pair_oldest_valid <= {pair_valid[1], pair_valid[0]};
    end
  end

  always_ff @(posedge clk) begin
    pair_oldest[0] <= pair_time[0];
    pair_oldest[1] <= pair_time[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_unread <= 16'd0;
      oldest_unread_valid <= 1'b0;
    end else begin
      if (pair_oldest_valid == 2'b11) begin
        oldest_unread <= older(pair_oldest[1], pair_oldest[0]) ? pair_oldest[1] : pair_oldest[0];
      end else if (pair_oldest_valid[1]) begin
        oldest_unread <= pair_oldest[1];
      end else if (pair_oldest_valid[0]) begin
        oldest_unread <= pair_oldest[0];
      end
      oldest_unread_valid <= pair_oldest_valid != 2'b00;
    end
  end

endmodule

// Slot and group scheduler

module bd_scheduler (
  input  logic        clk,
  input  logic        rst_n,

  // sample stream
  input  logic        sample_valid,
  input  logic [1:0]  sample_beam,
  input  logic        sample_slot,
  input  logic        sample_restart,
  input  logic [15:0] sample_time,
  input  logic [7:0]  slot_count,
  input  logic [15:0] valid_since,

  // registers
  input  logic        run,
  input  logic        slot_load,
  input  logic [7:0]  slot_load_value,
  output logic        aligned,
  output logic        slot_load_armed,
  output logic [3:0]  bursts_lost,
  output logic [2:0]  bursts_missed,
  output logic        slot_skipped,

  // plan RAM port 1 and write interlock
  output logic        plan_en,
  output logic [7:0]  plan_addr,
  input  logic [31:0] plan_data,
  input  logic        plan_wr_req,
  output logic        plan_wr_grant,

  // estimate RAM port 0
  output logic        est_en,
  output logic        est_we,
  output logic [7:0]  est_addr,
  output logic [31:0] est_din,
  input  logic        est_rd_req,
  input  logic [7:0]  est_rd_addr,
  output logic        est_rd_grant,

  // solver and combiner
  input  logic        solve_ready,
  output logic        solve_start,
  output logic [3:0]  solve_entry,
  output logic        group_post,
  output logic [1:0]  post_group,
  output logic [3:0]  post_mask,
  input  logic        group_free,
  input  logic [1:0]  group_free_id,
  output logic        since_old,

  // correlator and covariance
  output logic        window_valid,
  output logic [15:0] window_nominal,
  output logic        results_hold,
  output logic        bank_load,
  input  logic        window_close,
  input  logic        window_blocked,
  output logic [3:0]  corr_select,
  input  logic [31:0] corr_word,
  input  logic [3:0]  corr_detected,
  input  logic [15:0] corr_lags,
  input  logic [15:0] corr_frac,
  output logic [5:0]  cov_select,
  input  logic [31:0] cov_word
);

  localparam int QUEUE = 4;

  logic        slot_word;
  logic [7:0]  slot_offset;
  logic [7:0]  load_value;
  logic [6:0]  slot_index;
  logic        aligned_next;
  logic        open_slot;

  logic        fetch_pending;
  logic [6:0]  fetch_index;
  logic [15:0] fetch_time;
  logic [3:0]  fetch_stage;
  logic [1:0]  lock_count;
  logic        start_fetch;
  logic        give_grant;
  logic [31:0] plan_word0;
  logic [31:0] plan_word1;

  logic [3:0]  planned;
  logic [2:0]  planned_count;
  logic [15:0] new_nominal;
  logic [15:0] start_gap;
  logic        start_early;
  logic        overlap;
  logic [3:0]  free_mask;
  logic        free_any;
  logic [1:0]  free_group;
  logic        queue_full;
  logic        accept_group;
  logic        refuse_group;
  logic [15:0] last_close;
  logic        last_close_valid;

  logic [15:0] queue_nominal [QUEUE];
  logic [15:0] queue_close [QUEUE];
  logic [7:0]  queue_payload [QUEUE];
  logic [7:0]  queue_mods [QUEUE];
  logic [31:0] queue_tags [QUEUE];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [1:0]  head_next;
  logic [1:0]  head_after;
  logic [15:0] head_nominal;
  logic [15:0] next_nominal;
  logic [7:0]  head_mods;
  logic [7:0]  next_mods;
  logic [15:0] head_close;
  logic [15:0] next_close;

  logic [3:0]  head_planned;
  logic [2:0]  head_count;
  logic [15:0] since_distance;
  logic [15:0] since_seen;
  logic        since_mark;
  logic [15:0] head_age;
  logic        head_stale;
  logic        keep_record;
  logic        drop_at_close;

  logic [1:0]  record_group;
  logic [15:0] record_nominal;
  logic [15:4] record_upper_up;
  logic [15:4] record_upper_down;
  logic [7:0]  record_payload;
  logic [7:0]  record_mods;
  logic [31:0] record_tags;
  logic        record_pending;
  logic [3:0]  record_planned;
  logic [3:0]  record_found;
  logic [2:0]  record_missed;
  logic        drop_undetected;
  logic        start_records;
  logic [1:0]  rank [4];
  logic [1:0]  order_next [4];
  logic [1:0]  order [4];
  logic [1:0]  record_last;

  logic        sequence_active;
  logic [1:0]  sequence_record;
  logic [3:0]  sequence_step;
  logic [1:0]  sequence_burst;
  logic        sequence_end;
  logic        stage_valid;
  logic [3:0]  stage_step;
  logic [1:0]  stage_burst;
  logic [31:0] stage_word;
  logic [15:0] stage_start;
  logic        write_valid;
  logic [3:0]  start_queue [16];
  logic [3:0]  start_head;
  logic [3:0]  start_tail;
  logic [4:0]  start_count;
  logic        start_push;
  logic        read_valid;
  logic        give_read;

  // Number the slot words
  assign slot_word = sample_valid && sample_slot && sample_beam == 2'd0;
  assign slot_index = slot_load_armed ? load_value[6:0] : 7'(slot_count + slot_offset);

  // An armed load also aligns a restart word, since firmware arms it before it restarts the sample clock.
  assign aligned_next = slot_load_armed || (aligned && !sample_restart);
  assign open_slot = slot_word && aligned_next && run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_load_armed <= 1'b0;
      aligned <= 1'b0;
      slot_skipped <= 1'b0;
    end else begin
      slot_skipped <= slot_word && !open_slot;

      // Clear alignment on a restart word
      if (sample_valid && sample_restart) begin
        aligned <= 1'b0;
      end

      // Apply an armed load on the slot word
      if (slot_word && slot_load_armed) begin
        aligned <= 1'b1;
        slot_load_armed <= 1'b0;
      end

      // Arm a load
      if (slot_load) begin
        slot_load_armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_word && slot_load_armed) begin
      slot_offset <= load_value - slot_count;
    end
    if (slot_load) begin
      load_value <= slot_load_value;
    end
  end

  // Queue the descriptor fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
    end else if (open_slot) begin
      fetch_pending <= 1'b1;
    end else if (start_fetch) begin
      fetch_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (open_slot) begin
      fetch_index <= slot_index;
      fetch_time <= sample_time;
    end
  end

  // Share the plan RAM with register writes
  // A grant blocks fetches for the next three cycles, so both words are written before a read can sample them.
  assign start_fetch = fetch_pending && fetch_stage[1:0] == 2'b00 && lock_count == 2'd0;
  assign give_grant = plan_wr_req && !fetch_pending && fetch_stage[1:0] == 2'b00 && lock_count == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage <= '0;
      lock_count <= '0;
      plan_wr_grant <= 1'b0;
      plan_en <= 1'b0;
    end else begin
      fetch_stage <= {fetch_stage[2:0], start_fetch};
      plan_wr_grant <= give_grant;

      // Hold off fetches after a grant
      if (give_grant) begin
        lock_count <= 2'd3;
      end else if (lock_count != 2'd0) begin
        lock_count <= lock_count - 2'd1;
      end

      // Read the two descriptor words
      plan_en <= start_fetch || fetch_stage[0];
    end
  end

  always_ff @(posedge clk) begin
    plan_addr <= {fetch_index, fetch_stage[0]};

    // Capture the words at the edge after their falling-edge data
    if (fetch_stage[1]) begin
      plan_word0 <= plan_data;
    end
    if (fetch_stage[2]) begin
      plan_word1 <= plan_data;
    end
  end

  // Decode the descriptor
  always_comb begin
    planned_count = '0;
    for (int b = 0; b < 4; b++) begin
      planned[b] = plan_word0[16 + 2 * b +: 2] != 2'b00;
      planned_count = planned_count + 3'(planned[b]);
    end
  end

  // Place the new window against the last close a cycle ahead of the decision
  // No accept moves last_close between the two cycles, because fetches are at least three cycles apart.
  assign start_gap = fetch_time + 16'(plan_word0[15:8]) + 16'd5 - last_close;

  always_ff @(posedge clk) begin
    if (fetch_stage[2]) begin
      new_nominal <= fetch_time + 16'(plan_word0[15:8]);
      start_early <= start_gap[15] || start_gap == 16'd0;
    end
  end

  assign overlap = last_close_valid && start_early;

  // Pick the lowest free group slot
  always_comb begin
    free_group = 2'd0;
    for (int g = 3; g >= 0; g--) begin
      if (free_mask[g]) begin
        free_group = 2'(g);
      end
    end
  end

  assign free_any = free_mask != 4'b0000;
  assign queue_full = queue_count == 3'(QUEUE);
  assign accept_group = fetch_stage[3] && planned != 4'b0000 && !overlap && !queue_full;
  assign refuse_group = fetch_stage[3] && planned != 4'b0000 && (overlap || queue_full);

  // Judge the closing group
  always_comb begin
    head_count = '0;
    for (int b = 0; b < 4; b++) begin
      head_planned[b] = head_mods[2 * b +: 2] != 2'b00;
      head_count = head_count + 3'(head_planned[b]);
    end
  end

  // Judge the age of valid_since while it is recent, because its modular distance wraps after 2^16 samples.
  // The mark is dropped in the cycle in which valid_since moves, not one later, because the combiner erases a
  // sample read across a gap word in that very cycle.
  assign since_distance = sample_time - valid_since;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_seen <= '0;
      since_mark <= 1'b0;
    end else begin
      since_seen <= valid_since;
      if (valid_since != since_seen) begin
        since_mark <= 1'b0;
      end else if (sample_valid && !since_distance[15] && since_distance >= 16'd512) begin
        since_mark <= 1'b1;
      end
    end
  end

  assign since_old = since_mark && (valid_since == since_seen);

  assign head_age = head_close - valid_since;
  assign head_stale = !since_old && head_age < 16'd31;
  // Take a group slot only at the close, since nothing before it uses one
  assign keep_record = window_close && !head_stale && !window_blocked && free_any;
  assign drop_at_close = window_close && (head_stale || window_blocked || !free_any);

  // Give the correlator the nominal time that the head will hold in the next cycle
  // The correlator places its next metric against it one cycle early, so the pop at a close and a write into the
  // head entry are both seen in advance. The nominal times, closes and modulations of the head entry and the one
  // behind it are kept in their own registers, so no queue read is in front of the correlator or the close.
  assign window_valid = queue_count != 3'd0;
  assign head_next = queue_head + 2'd1;
  assign head_after = queue_head + 2'd2;

  always_comb begin
    logic [15:0] head_entry;
    logic [15:0] next_entry;
    head_entry = accept_group && queue_tail == queue_head ? new_nominal : head_nominal;
    next_entry = accept_group && queue_tail == head_next ? new_nominal : next_nominal;
    window_nominal = window_close ? next_entry : head_entry;
  end

  // Follow the head entry and the one behind it
  always_ff @(posedge clk) begin
    head_nominal <= window_nominal;
    if (window_close) begin
      head_mods <= accept_group && queue_tail == head_next ? plan_word0[23:16] : next_mods;
      head_close <= accept_group && queue_tail == head_next ? new_nominal + 16'd22 : next_close;
      next_nominal <= accept_group && queue_tail == head_after ? new_nominal : queue_nominal[head_after];
      next_mods <= accept_group && queue_tail == head_after ? plan_word0[23:16] : queue_mods[head_after];
      next_close <= accept_group && queue_tail == head_after ? new_nominal + 16'd22 : queue_close[head_after];
    end else begin
      if (accept_group && queue_tail == queue_head) begin
        head_mods <= plan_word0[23:16];
        head_close <= new_nominal + 16'd22;
      end
      if (accept_group && queue_tail == head_next) begin
        next_nominal <= new_nominal;
        next_mods <= plan_word0[23:16];
        next_close <= new_nominal + 16'd22;
      end
    end
  end

  // Keep the queue of open groups
  always_ff @(posedge clk) begin
    if (accept_group) begin
      queue_nominal[queue_tail] <= new_nominal;
      queue_payload[queue_tail] <= plan_word0[7:0];
      queue_mods[queue_tail] <= plan_word0[23:16];
      queue_tags[queue_tail] <= plan_word1;
      queue_close[queue_tail] <= new_nominal + 16'd22;
      last_close <= new_nominal + 16'd22;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      last_close_valid <= 1'b0;
    end else begin
      if (accept_group) begin
        queue_tail <= queue_tail + 2'd1;
        last_close_valid <= 1'b1;
      end
      if (window_close) begin
        queue_head <= queue_head + 2'd1;
      end

      // Forget the last close once no window is left ahead of the stream
      if (window_close && !accept_group && queue_count == 3'd1) begin
        last_close_valid <= 1'b0;
      end

      if (accept_group && !window_close) begin
        queue_count <= queue_count + 3'd1;
      end else if (window_close && !accept_group) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // Take the kept group's fields
  always_ff @(posedge clk) begin
    if (keep_record) begin
      record_group <= free_group;
      record_nominal <= head_nominal;
      record_upper_up <= head_nominal[15:4] + 12'd1;
      record_upper_down <= head_nominal[15:4] - 12'd1;
      record_payload <= queue_payload[queue_head];
      record_mods <= head_mods;
      record_tags <= queue_tags[queue_head];
      record_planned <= head_planned;
    end
  end

  // Judge the detections in the cycle after the close
  assign record_found = corr_detected & record_planned;
  assign drop_undetected = record_pending && record_found == 4'b0000;
  assign start_records = record_pending && record_found != 4'b0000;

  always_comb begin
    record_missed = '0;
    for (int b = 0; b < 4; b++) begin
      record_missed = record_missed + 3'(record_planned[b] && !corr_detected[b]);
    end
  end

  // Rank the detected bursts by lag, the lower beam first on a tie
  always_comb begin
    logic signed [3:0] lag_j;
    logic signed [3:0] lag_k;
    for (int k = 0; k < 4; k++) begin
      rank[k] = '0;
      lag_k = corr_lags[4 * k +: 4];
      for (int j = 0; j < 4; j++) begin
        lag_j = corr_lags[4 * j +: 4];
        if (j != k && record_found[j] && (lag_j < lag_k || (lag_j == lag_k && j < k))) begin
          rank[k] = rank[k] + 2'd1;
        end
      end
    end
    for (int r = 0; r < 4; r++) begin
      order_next[r] = '0;
      for (int k = 0; k < 4; k++) begin
        if (record_found[k] && rank[k] == 2'(r)) begin
          order_next[r] = 2'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_records) begin
      for (int r = 0; r < 4; r++) begin
        order[r] <= order_next[r];
      end
      record_last <= 2'(3'(record_found[0]) + 3'(record_found[1]) + 3'(record_found[2]) + 3'(record_found[3]) - 3'd1);
      post_group <= record_group;
      post_mask <= record_found;
    end
  end

  // Keep the result bank taken until the last record word has been read from the units
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
      results_hold <= 1'b0;
      group_post <= 1'b0;
    end else begin
      group_post <= start_records;
      if (keep_record) begin
        record_pending <= 1'b1;
        results_hold <= 1'b1;
      end else if (record_pending) begin
        record_pending <= 1'b0;
      end
      if (drop_undetected || sequence_end) begin
        results_hold <= 1'b0;
      end
    end
  end

  // Copy the covariances into the bank in the cycle after the close
  assign bank_load = record_pending;

  // Count lost, missed and skipped bursts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts_lost <= '0;
      bursts_missed <= '0;
    end else begin
      bursts_lost <= (refuse_group ? 4'(planned_count) : 4'd0) + (drop_at_close ? 4'(head_count) : 4'd0);
      bursts_missed <= record_pending ? record_missed : 3'd0;
    end
  end

  // Track free group slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_mask <= 4'b1111;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (keep_record && free_group == 2'(g)) begin
          free_mask[g] <= 1'b0;
        end
        if (group_free && group_free_id == 2'(g)) begin
          free_mask[g] <= 1'b1;
        end
        if (drop_undetected && record_group == 2'(g)) begin
          free_mask[g] <= 1'b1;
        end
      end
    end
  end

  // Step through the records, words 0 to 13 each
  assign sequence_burst = order[sequence_record];
  assign sequence_end = sequence_active && sequence_step == 4'd13 && sequence_record == record_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_record <= '0;
      sequence_step <= '0;
    end else if (start_records) begin
      sequence_active <= 1'b1;
      sequence_record <= '0;
      sequence_step <= '0;
    end else if (sequence_active) begin
      if (sequence_step == 4'd13) begin
        sequence_step <= '0;
        sequence_record <= sequence_record + 2'd1;
        if (sequence_record == record_last) begin
          sequence_active <= 1'b0;
        end
      end else begin
        sequence_step <= sequence_step + 4'd1;
      end
    end
  end

  // Select the source words one cycle ahead
  assign cov_select = {sequence_burst, sequence_step};
  assign corr_select = {sequence_burst, 2'(sequence_step - 4'd9)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= sequence_active;
    end
  end

  always_ff @(posedge clk) begin
    stage_step <= sequence_step;
    stage_burst <= sequence_burst;
  end

  // Assemble the record word
  // The lag is added to the low four bits only, and its carry and sign pick one of three upper parts formed at
  // the close, so no long carry chain follows the lag select.
  always_comb begin
    logic [3:0] lag;
    logic [4:0] low;
    lag = corr_lags[4 * stage_burst +: 4];
    low = {1'b0, record_nominal[3:0]} + {1'b0, lag};
    if (low[4] == lag[3]) begin
      stage_start = {record_nominal[15:4], low[3:0]};
    end else if (low[4]) begin
      stage_start = {record_upper_up, low[3:0]};
    end else begin
      stage_start = {record_upper_down, low[3:0]};
    end
  end

  always_comb begin
    if (stage_step < 4'd8) begin
      stage_word = cov_word;
    end else if (stage_step == 4'd8) begin
      stage_word = {8'd0, record_payload, 11'd0, cov_word[4:0]};
    end else if (stage_step < 4'd13) begin
      stage_word = corr_word;
    end else begin
      stage_word = {1'b1, record_mods[2 * stage_burst +: 2], corr_frac[4 * stage_burst +: 4],
                    record_tags[8 * stage_burst +: 8], 1'b0, stage_start};
    end
  end

  // Drive the estimate RAM port
  // Firmware reads take the cycles between records and are never granted twice in a row.
  assign give_read = !stage_valid && est_rd_req && !read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      write_valid <= stage_valid;
      read_valid <= give_read;
    end
  end

  // Address and data are sampled by the RAM only while est_en is high.
  always_ff @(posedge clk) begin
    est_addr <= stage_valid ? {record_group, stage_burst, stage_step} : est_rd_addr;
    est_din <= stage_word;
  end

  assign est_we = write_valid;
  assign est_en = write_valid || read_valid;
  assign est_rd_grant = read_valid;

  // Queue the written records for the solver
  // Records are written without waiting for the solver, so the bank is free at most 58 cycles after the close
  // whatever the solver's pace. An entry joins the queue in the cycle its word 0 is written, and the solver reads
  // word c no earlier than c + 1 cycles after its start, so it never reads a word before it is written.
  assign start_push = stage_valid && stage_step == 4'd0;
  assign solve_start = start_count != 5'd0 && solve_ready;
  assign solve_entry = start_queue[start_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_head <= '0;
      start_tail <= '0;
      start_count <= '0;
    end else begin
      if (start_push) begin
        start_tail <= start_tail + 4'd1;
      end
      if (solve_start) begin
        start_head <= start_head + 4'd1;
      end
      if (start_push && !solve_start) begin
        start_count <= start_count + 5'd1;
      end else if (solve_start && !start_push) begin
        start_count <= start_count - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_push) begin
      start_queue[start_tail] <= {record_group, stage_burst};
    end
  end

endmodule

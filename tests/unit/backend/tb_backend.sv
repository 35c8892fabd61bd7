// Back end unit testbench

module tb_backend;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_TIMES = 4096;
  localparam int MAX_GROUPS = 16;
  localparam int GROUP_WORDS = 39;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.68 clk = !clk;

  // Case files
  logic [79:0] samples [MAX_TIMES];
  logic [31:0] group_words [MAX_GROUPS * GROUP_WORDS];
  int          first_time;
  int          time_count;
  int          group_count;
  int          gap_start;
  int          gap_end;
  int          gap_pause;

  // Unit ports
  logic        group_post;
  logic [1:0]  post_group;
  logic [3:0]  post_mask;
  logic        solve_done;
  logic [3:0]  done_entry;
  logic        wgt_en1;
  logic [7:0]  wgt_addr1;
  logic [31:0] wgt_dout1;
  logic        snap_en1;
  logic [8:0]  snap_addr1;
  logic [31:0] snap_dout1 [4];
  logic [15:0] write_time;
  logic [15:0] valid_since;
  logic        lapped;
  logic [15:0] oldest_unread;
  logic        oldest_unread_valid;
  logic        group_free;
  logic [1:0]  free_group;
  logic [4:0]  llr_free;
  logic        beat_valid;
  logic [23:0] beat_data;
  logic [7:0]  beat_tag;
  logic        beat_last;
  logic        burst_lost;
  logic        burst_done;

  logic        comb_valid;
  logic [11:0] comb_i;
  logic [11:0] comb_q;
  logic        comb_erase;
  logic [1:0]  comb_burst;
  logic        comb_first;
  logic        comb_last;
  logic [3:0]  comb_frac;
  logic [1:0]  comb_mod;
  logic [7:0]  comb_tag;
  logic        sym_valid;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic        sym_erase;
  logic [1:0]  sym_burst;
  logic [3:0]  sym_index;
  logic        sym_last;
  logic [1:0]  sym_mod;
  logic [7:0]  sym_tag;
  logic        rot_valid;
  logic [11:0] rot_i;
  logic [11:0] rot_q;
  logic        rot_erase;
  logic        rot_last;
  logic [1:0]  rot_mod;
  logic [7:0]  rot_tag;

  // Capture side writes
  logic        snap_we [4];
  logic [8:0]  snap_write_address;
  logic [31:0] snap_write_data;

  bd_combiner u_combiner (
    .clk (clk),
    .rst_n (rst_n),
    .group_post (group_post),
    .post_group (post_group),
    .post_mask (post_mask),
    .solve_done (solve_done),
    .done_entry (done_entry),
    .wgt_en1 (wgt_en1),
    .wgt_addr1 (wgt_addr1),
    .wgt_dout1 (wgt_dout1),
    .snap_en1 (snap_en1),
    .snap_addr1 (snap_addr1),
    .snap_dout1_0 (snap_dout1[0]),
    .snap_dout1_1 (snap_dout1[1]),
    .snap_dout1_2 (snap_dout1[2]),
    .snap_dout1_3 (snap_dout1[3]),
    .write_time (write_time),
    .valid_since (valid_since),
    .lapped (lapped),
    .oldest_unread (oldest_unread),
    .oldest_unread_valid (oldest_unread_valid),
    .group_free (group_free),
    .free_group (free_group),
    .since_old (1'b0),
    .llr_free (llr_free),
    .beat_valid (beat_valid),
    .burst_lost (burst_lost),
    .comb_valid (comb_valid),
    .comb_i (comb_i),
    .comb_q (comb_q),
    .comb_erase (comb_erase),
    .comb_burst (comb_burst),
    .comb_first (comb_first),
    .comb_last (comb_last),
    .comb_frac (comb_frac),
    .comb_mod (comb_mod),
    .comb_tag (comb_tag)
  );

  bd_interp u_interp (
    .clk (clk),
    .rst_n (rst_n),
    .comb_valid (comb_valid),
    .comb_i (comb_i),
    .comb_q (comb_q),
    .comb_erase (comb_erase),
    .comb_burst (comb_burst),
    .comb_first (comb_first),
    .comb_last (comb_last),
    .comb_frac (comb_frac),
    .comb_mod (comb_mod),
    .comb_tag (comb_tag),
    .sym_valid (sym_valid),
    .sym_i (sym_i),
    .sym_q (sym_q),
    .sym_erase (sym_erase),
    .sym_burst (sym_burst),
    .sym_index (sym_index),
    .sym_last (sym_last),
    .sym_mod (sym_mod),
    .sym_tag (sym_tag)
  );

  bd_derotate u_derotate (
    .clk (clk),
    .rst_n (rst_n),
    .sym_valid (sym_valid),
    .sym_i (sym_i),
    .sym_q (sym_q),
    .sym_erase (sym_erase),
    .sym_burst (sym_burst),
    .sym_index (sym_index),
    .sym_last (sym_last),
    .sym_mod (sym_mod),
    .sym_tag (sym_tag),
    .rot_valid (rot_valid),
    .rot_i (rot_i),
    .rot_q (rot_q),
    .rot_erase (rot_erase),
    .rot_last (rot_last),
    .rot_mod (rot_mod),
    .rot_tag (rot_tag)
  );

  bd_demap u_demap (
    .clk (clk),
    .rst_n (rst_n),
    .rot_valid (rot_valid),
    .rot_i (rot_i),
    .rot_q (rot_q),
    .rot_erase (rot_erase),
    .rot_last (rot_last),
    .rot_mod (rot_mod),
    .rot_tag (rot_tag),
    .beat_valid (beat_valid),
    .beat_data (beat_data),
    .beat_tag (beat_tag),
    .beat_last (beat_last),
    .burst_done (burst_done)
  );

  // RAM stand-ins
  for (genvar b = 0; b < 4; b++) begin : g_snap
    tb_ram #(.DEPTH(512), .ADDRESS_BITS(9)) u_snap (
      .clk (clk),
      .we0 (snap_we[b]),
      .addr0 (snap_write_address),
      .din0 (snap_write_data),
      .en1 (snap_en1),
      .addr1 (snap_addr1),
      .dout1 (snap_dout1[b])
    );
  end

  logic        wgt_we;
  logic [7:0]  wgt_write_address;
  logic [31:0] wgt_write_data;

  tb_ram #(.DEPTH(256), .ADDRESS_BITS(8)) u_wgt (
    .clk (clk),
    .we0 (wgt_we),
    .addr0 (wgt_write_address),
    .din0 (wgt_write_data),
    .en1 (wgt_en1),
    .addr1 (wgt_addr1),
    .dout1 (wgt_dout1)
  );

  // Capture stand-in: four beam words per time, an idle cycle after every other time
  int   next_offset;
  int   beam;
  int   pause;
  logic idle;
  logic gap_taken;

  logic [15:0] previous_oldest;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      snap_we[b] <= 1'b0;
    end

    // Clear lapped when the oldest unread sample moves
    previous_oldest <= oldest_unread;
    if (!oldest_unread_valid || (previous_oldest != oldest_unread)) begin
      lapped <= 1'b0;
    end

    if (!rst_n) begin
      next_offset <= 0;
      beam <= 0;
      pause <= 0;
      idle <= 1'b0;
      gap_taken <= 1'b0;
      write_time <= 16'(first_time - 1);
      valid_since <= 16'(first_time);
      lapped <= 1'b0;
    end else if (pause != 0) begin
      pause <= pause - 1;
      if (pause == 1) begin
        valid_since <= 16'(first_time + gap_end);
        next_offset <= gap_end;
      end
    end else if (!gap_taken && (next_offset == gap_start) && (beam == 0)) begin
      gap_taken <= 1'b1;
      pause <= gap_pause;
    end else if (idle) begin
      idle <= 1'b0;
    end else if (next_offset < time_count) begin
      snap_we[beam] <= 1'b1;
      snap_write_address <= 9'(first_time + next_offset);
      snap_write_data <= {12'd0, samples[next_offset][20 * beam +: 20]};

      // Raise lapped as capture does
      if (oldest_unread_valid && (16'(16'(first_time + next_offset) - oldest_unread) >= 16'd510)) begin
        lapped <= 1'b1;
      end
      if (beam == 3) begin
        write_time <= 16'(first_time + next_offset);
        next_offset <= next_offset + 1;
        idle <= next_offset[0];
      end
      beam <= (beam + 1) % 4;
    end
  end

  // Solver stand-in: post a group once its slot is free and its time has come, then solve its bursts
  logic [3:0] slot_busy;
  logic [MAX_GROUPS-1:0] released;
  int         groups_freed;
  int         release_group;
  int         base;
  int         column;
  int         records;
  logic [1:0] group_id;

  initial begin
    wgt_we = 1'b0;
    group_post = 1'b0;
    post_group = 2'd0;
    post_mask = 4'd0;
    solve_done = 1'b0;
    done_entry = 4'd0;
    slot_busy = 4'd0;
    released = '0;
    groups_freed = 0;
    wait (rst_n);
    forever begin
      @(posedge clk);
      release_group = -1;
      for (int n = 0; n < group_count; n++) begin
        if (release_group < 0 && !released[n] && !slot_busy[group_words[GROUP_WORDS * n][1:0]]
            && (int'($signed(16'(write_time - 16'(first_time)))) >= int'(group_words[GROUP_WORDS * n + 1]))) begin
          release_group = n;
        end
      end
      if (release_group >= 0) begin
        base = GROUP_WORDS * release_group;
        group_id = group_words[base][1:0];
        released[release_group] = 1'b1;
        slot_busy[group_id] = 1'b1;
        group_post <= 1'b1;
        post_group <= group_id;
        post_mask <= group_words[base + 2][3:0];
        @(posedge clk);
        group_post <= 1'b0;

        // Solve the detected bursts in order of start time, one record every 14 cycles at best
        records = 0;
        for (int k = 0; k < 4; k++) begin
          records = records + int'(group_words[base + 2][k]);
        end
        for (int r = 0; r < 4; r++) begin
          column = int'(group_words[base + 3 + r][1:0]);
          if (r < records) begin
            repeat (7 + 7 * r) @(posedge clk);
            for (int w = 0; w < 7; w++) begin
              @(posedge clk);
              wgt_we <= 1'b1;
              wgt_write_address <= {group_id, 2'(column), 4'(w)};
              wgt_write_data <= group_words[base + 7 + 8 * column + w];
            end
            @(posedge clk);
            wgt_we <= 1'b0;
            solve_done <= 1'b1;
            done_entry <= {group_id, 2'(column)};
            @(posedge clk);
            solve_done <= 1'b0;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && group_free) begin
      slot_busy[free_group] = 1'b0;
      groups_freed = groups_freed + 1;
    end
  end

  // LLR output stand-in: registered free count, pops at random
  int occupancy;
  int pop_percent;
  int fd;
  int beats;
  int lost;
  int done;
  int errors;

  always @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 0;
      llr_free <= 5'd16;
    end else begin
      occupancy <= occupancy + int'(beat_valid) - int'((occupancy > 0) && (int'($urandom % 100) < pop_percent));
      llr_free <= 5'(16 - occupancy);
      if (occupancy > 16) begin
        $display("ERROR: LLR FIFO overflow, %0d entries", occupancy);
        errors = errors + 1;
      end
    end
  end

  // Report the cycles from solve_done to the burst's first combined sample
  int clock_count;
  int solved_at [4];

  always @(posedge clk) begin
    clock_count <= clock_count + 1;
    if (solve_done) begin
      solved_at[done_entry[1:0]] <= clock_count;
    end
    if (rst_n && comb_valid && comb_first) begin
      $display("latency tag %0d: %0d cycles from solve_done to the first combined sample", comb_tag,
               clock_count - solved_at[comb_burst]);
    end
  end

  // Log erased combined samples by index within their burst
  int sample_count [4];

  always @(posedge clk) begin
    if (rst_n && comb_valid) begin
      if (comb_first) begin
        sample_count[comb_burst] = 0;
      end
      if (comb_erase) begin
        $fwrite(fd, "erased %0d %0d\n", comb_tag, sample_count[comb_burst]);
      end
      sample_count[comb_burst] = sample_count[comb_burst] + 1;
      if (comb_last) begin
        $fwrite(fd, "samples %0d %0d\n", comb_tag, sample_count[comb_burst]);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && beat_valid) begin
      $fwrite(fd, "%0d %0d %06x\n", beat_tag, beat_last, beat_data);
      beats = beats + 1;
    end
    if (rst_n && burst_lost) begin
      lost = lost + 1;
    end
    if (rst_n && burst_done) begin
      done = done + 1;
    end
  end

  // Run the case
  string folder;
  int    case_fd;
  int    cycles;

  initial begin
    clock_count = 0;
    beats = 0;
    lost = 0;
    done = 0;
    errors = 0;
    if (!$value$plusargs("case=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("pop=%d", pop_percent)) begin
      pop_percent = 75;
    end
    case_fd = $fopen({folder, "/case.txt"}, "r");
    if (case_fd == 0) begin
      $display("ERROR: no case.txt in %s", folder);
      $finish;
    end
    void'($fscanf(case_fd, "%d %d %d %d %d %d", first_time, time_count, group_count, gap_start, gap_end, gap_pause));
    $fclose(case_fd);
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/groups.hex"}, group_words);
    fd = $fopen({folder, "/beats.txt"}, "w");
    $display("case: %0d sample times from %0d, %0d groups, LLR pops %0d%% of cycles", time_count, first_time,
             group_count, pop_percent);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // Wait for every group to be freed and the pipeline to drain
    cycles = 0;
    while (groups_freed < group_count && cycles < 200000) begin
      @(posedge clk);
      cycles = cycles + 1;
      if (cycles % 2000 == 0) begin
        $display("cycle %0d: write_time %0d, groups freed %0d, beats %0d", cycles, write_time, groups_freed, beats);
      end
    end
    repeat (100) @(posedge clk);

    errors = errors + g_snap[0].u_snap.collisions + g_snap[1].u_snap.collisions + g_snap[2].u_snap.collisions
             + g_snap[3].u_snap.collisions + u_wgt.collisions;
    $display("groups freed %0d of %0d, beats %0d, bursts done %0d, bursts lost %0d, cycles %0d",
             groups_freed, group_count, beats, done, lost, cycles);
    $fwrite(fd, "lost %0d\n", lost);
    $fwrite(fd, "done %0d\n", done);
    $fwrite(fd, "errors %0d\n", errors + int'(groups_freed != group_count));
    $fclose(fd);
    $finish;
  end

endmodule

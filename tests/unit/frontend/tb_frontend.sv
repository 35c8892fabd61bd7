// Front end unit testbench

`timescale 1ns / 1ps

module tb_frontend;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5.68 clk = ~clk;

  // Interface A
  logic        sample_valid = 1'b0;
  logic [1:0]  sample_beam = '0;
  logic [9:0]  sample_i = '0;
  logic [9:0]  sample_q = '0;
  logic        sample_slot = 1'b0;
  logic        sample_restart = 1'b0;
  logic        sample_gap = 1'b0;
  logic [15:0] sample_time = '0;
  logic [7:0]  slot_count = '0;
  logic [15:0] valid_since = '0;

  // Registers
  logic        run = 1'b0;
  logic        slot_load = 1'b0;
  logic [7:0]  slot_load_value = '0;
  logic [15:0] threshold = '0;
  logic [23:0] noise = '0;
  logic        aligned;
  logic        slot_load_armed;
  logic [3:0]  bursts_lost;
  logic [2:0]  bursts_missed;
  logic        slot_skipped;

  // Plan RAM
  logic        plan_en1;
  logic [7:0]  plan_addr1;
  logic [31:0] plan_dout1;
  logic        plan_en0 = 1'b0;
  logic        plan_we0 = 1'b0;
  logic [7:0]  plan_addr0 = '0;
  logic [31:0] plan_din0 = '0;
  logic [31:0] plan_dout0;
  logic        plan_wr_req = 1'b0;
  logic        plan_wr_grant;
  int          plan_collisions;

  // Estimate RAM
  logic        est_en;
  logic        est_we;
  logic [7:0]  est_addr;
  logic [31:0] est_din;
  logic [31:0] est_dout0;
  logic [31:0] est_dout1;
  logic        est_rd_req = 1'b0;
  logic [7:0]  est_rd_addr = '0;
  logic        est_rd_grant;
  int          est_collisions;

  // Solver and combiner
  logic        solve_ready;
  logic        solve_start;
  logic [3:0]  solve_entry;
  logic        group_post;
  logic [1:0]  post_group;
  logic [3:0]  post_mask;
  logic        group_free;
  logic [1:0]  group_free_id;
  logic        script_free = 1'b0;
  logic [1:0]  script_free_id = '0;

  // Front end internals
  logic        window_valid;
  logic [15:0] window_nominal;
  logic        results_hold;
  logic        bank_load;
  logic        window_close;
  logic        window_blocked;
  logic [3:0]  peak_take;
  logic [10:0] old_sum;
  logic [10:0] old_diff;
  logic [3:0]  corr_select;
  logic [31:0] corr_word;
  logic [3:0]  corr_detected;
  logic [15:0] corr_lags;
  logic [15:0] corr_frac;
  logic [5:0]  cov_select;
  logic [31:0] cov_word;

  bd_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .sample_beam    (sample_beam),
    .sample_slot    (sample_slot),
    .sample_restart (sample_restart),
    .sample_time    (sample_time),
    .slot_count     (slot_count),
    .valid_since    (valid_since),
    .run            (run),
    .slot_load      (slot_load),
    .slot_load_value(slot_load_value),
    .aligned        (aligned),
    .slot_load_armed     (slot_load_armed),
    .bursts_lost    (bursts_lost),
    .bursts_missed  (bursts_missed),
    .slot_skipped   (slot_skipped),
    .plan_en        (plan_en1),
    .plan_addr      (plan_addr1),
    .plan_data      (plan_dout1),
    .plan_wr_req    (plan_wr_req),
    .plan_wr_grant  (plan_wr_grant),
    .est_en         (est_en),
    .est_we         (est_we),
    .est_addr       (est_addr),
    .est_din        (est_din),
    .est_rd_req     (est_rd_req),
    .est_rd_addr    (est_rd_addr),
    .est_rd_grant   (est_rd_grant),
    .solve_ready    (solve_ready),
    .solve_start    (solve_start),
    .solve_entry    (solve_entry),
    .group_post     (group_post),
    .post_group     (post_group),
    .post_mask      (post_mask),
    .group_free     (group_free),
    .group_free_id  (group_free_id),
    .since_old      (),
    .window_valid   (window_valid),
    .window_nominal (window_nominal),
    .results_hold   (results_hold),
    .bank_load      (bank_load),
    .window_close   (window_close),
    .window_blocked (window_blocked),
    .corr_select    (corr_select),
    .corr_word      (corr_word),
    .corr_detected  (corr_detected),
    .corr_lags      (corr_lags),
    .corr_frac      (corr_frac),
    .cov_select     (cov_select),
    .cov_word       (cov_word)
  );

  bd_correlator u_correlator (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .sample_beam    (sample_beam),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_time    (sample_time),
    .threshold      (threshold),
    .window_valid   (window_valid),
    .window_nominal (window_nominal),
    .results_hold   (results_hold),
    .window_close   (window_close),
    .window_blocked (window_blocked),
    .peak_take      (peak_take),
    .old_sum        (old_sum),
    .old_diff       (old_diff),
    .corr_select    (corr_select),
    .corr_word      (corr_word),
    .corr_detected  (corr_detected),
    .corr_lags      (corr_lags),
    .corr_frac      (corr_frac)
  );

  bd_covariance u_covariance (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_valid   (sample_valid),
    .sample_beam    (sample_beam),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_gap     (sample_gap),
    .sample_restart (sample_restart),
    .old_sum        (old_sum),
    .old_diff       (old_diff),
    .noise          (noise),
    .peak_take      (peak_take),
    .bank_load      (bank_load),
    .cov_select     (cov_select),
    .cov_word       (cov_word)
  );

  tb_ram u_plan (
    .clk        (clk),
    .en0        (plan_en0),
    .we0        (plan_we0),
    .addr0      (plan_addr0),
    .din0       (plan_din0),
    .dout0      (plan_dout0),
    .en1        (plan_en1),
    .addr1      (plan_addr1),
    .dout1      (plan_dout1),
    .collisions (plan_collisions)
  );

  tb_ram u_est (
    .clk        (clk),
    .en0        (est_en),
    .we0        (est_we),
    .addr0      (est_addr),
    .din0       (est_din),
    .dout0      (est_dout0),
    .en1        (1'b0),
    .addr1      (8'd0),
    .dout1      (est_dout1),
    .collisions (est_collisions)
  );

  // Log file and cycle count
  int          log_file;
  longint      cycle = 0;
  int          errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Solver stand-in: ready unless the script holds it off
  // With a period set, ready follows the solver's schedule. It is high while no record is in flight and otherwise
  // only in the last cycle of each period, and it comes from a flop as in the solver.
  logic        ready_forced = 1'b1;
  int          pace_period = 0;
  int          pace_phase = 1;
  logic [2:0]  pace_live = '0;
  logic        pace_ready = 1'b1;

  assign solve_ready = ready_forced && pace_ready;

  always @(posedge clk) begin
    logic       accept;
    logic       advance;
    int         phase_next;
    logic [2:0] live_next;
    if (pace_period == 0) begin
      pace_ready <= 1'b1;
      pace_phase <= 1;
      pace_live <= '0;
    end else begin
      accept = rst_n && solve_start && solve_ready;
      advance = pace_phase == pace_period || (accept && pace_live == '0);
      phase_next = advance ? 1 : pace_phase + 1;
      live_next = advance ? {pace_live[1:0], accept} : pace_live;
      pace_phase <= phase_next;
      pace_live <= live_next;
      pace_ready <= phase_next == pace_period || live_next == '0;
    end
  end

  // Combiner stand-in: with a delay set, free each group that long after the start of its last record
  int          free_delay = 0;
  int          free_left [4] = '{0, 0, 0, 0};
  logic [3:0]  free_due;
  logic [1:0]  auto_id;
  logic [3:0]  posted_mask [4];
  logic [3:0]  started_mask [4];

  always @(posedge clk) begin
    if (rst_n && group_post) begin
      posted_mask[post_group] <= post_mask;
      started_mask[post_group] <= '0;
    end
    if (rst_n && solve_start && solve_ready) begin
      started_mask[solve_entry[3:2]][solve_entry[1:0]] <= 1'b1;
      if ((started_mask[solve_entry[3:2]] | (4'd1 << solve_entry[1:0])) == posted_mask[solve_entry[3:2]]
          && free_delay != 0) begin
        free_left[solve_entry[3:2]] <= free_delay;
      end
    end
    for (int g = 0; g < 4; g++) begin
      if (free_left[g] > 1 || (free_left[g] == 1 && !script_free && auto_id == 2'(g))) begin
        if (!(rst_n && solve_start && solve_ready && solve_entry[3:2] == 2'(g))) begin
          free_left[g] <= free_left[g] - 1;
        end
      end
    end
  end

  // Give the script's frees priority and take one due group per cycle
  always_comb begin
    auto_id = '0;
    for (int g = 3; g >= 0; g--) begin
      free_due[g] = free_left[g] == 1;
      if (free_due[g]) begin
        auto_id = 2'(g);
      end
    end
  end

  assign group_free = script_free || (free_due != 4'b0000);
  assign group_free_id = script_free ? script_free_id : auto_id;

  always @(posedge clk) begin
    if (rst_n && solve_start) begin
      $fdisplay(log_file, "S %0d %0d %0d", cycle, solve_entry, solve_ready);
    end
    if (rst_n && solve_start && !solve_ready) begin
      $fdisplay(log_file, "E %0d solve_start without solve_ready", cycle);
      errors <= errors + 1;
    end
    if (rst_n && group_post) begin
      $fdisplay(log_file, "G %0d %0d %0d", cycle, post_group, post_mask);
    end
  end

  // Log record writes, events and beam 3 words
  always @(posedge clk) begin
    if (rst_n) begin
      if (est_en && est_we) begin
        $fdisplay(log_file, "W %0d %02x %08x", cycle, est_addr, est_din);
      end
      if (bursts_lost != 0) begin
        $fdisplay(log_file, "L %0d %0d", cycle, bursts_lost);
      end
      if (bursts_missed != 0) begin
        $fdisplay(log_file, "M %0d %0d", cycle, bursts_missed);
      end
      if (slot_skipped) begin
        $fdisplay(log_file, "K %0d", cycle);
      end
      if (sample_valid && sample_beam == 2'd3) begin
        $fdisplay(log_file, "B %0d %0d", cycle, sample_time);
      end
      if (window_close) begin
        $fdisplay(log_file, "C %0d %0d %0d", cycle, window_nominal, window_blocked);
      end
    end
  end

  // Flag unknown control outputs, and unknown data where it is sampled
  // Only a four-state simulator can see these, and flops without reset start unknown there. The reduction form
  // is used because the Icarus $isunknown misjudges some concatenations.
  always @(posedge clk) begin
    if (rst_n) begin
      if ((^{aligned, slot_load_armed, bursts_lost, bursts_missed, slot_skipped, plan_en1, plan_wr_grant, est_en,
             est_we, est_rd_grant, solve_start, group_post, window_valid, results_hold, bank_load, window_close,
             window_blocked, peak_take, corr_detected}) === 1'bx) begin
        $fdisplay(log_file, "E %0d unknown control output", cycle);
        errors <= errors + 1;
      end
      if ((plan_en1 && (^plan_addr1) === 1'bx) || (est_en && (^est_addr) === 1'bx)
          || (est_en && est_we && (^est_din) === 1'bx) || (solve_start && (^solve_entry) === 1'bx)
          || (group_post && (^{post_group, post_mask}) === 1'bx)) begin
        $fdisplay(log_file, "E %0d unknown address or data while sampled", cycle);
        errors <= errors + 1;
      end
    end
  end

  // Register unit stand-in for plan writes
  logic [70:0] plan_queue [$];
  logic [70:0] plan_item;

  initial begin
    forever begin
      @(posedge clk);
      if (plan_queue.size() != 0) begin
        plan_item = plan_queue.pop_front();
        plan_wr_req <= 1'b1;
        do begin
          @(posedge clk);
        end while (!plan_wr_grant);
        plan_wr_req <= 1'b0;
        plan_en0 <= 1'b1;
        plan_we0 <= 1'b1;
        plan_addr0 <= {plan_item[70:64], 1'b0};
        plan_din0 <= plan_item[31:0];
        @(posedge clk);
        plan_addr0 <= {plan_item[70:64], 1'b1};
        plan_din0 <= plan_item[63:32];
        @(posedge clk);
        plan_en0 <= 1'b0;
        plan_we0 <= 1'b0;
        $fdisplay(log_file, "P %0d %0d", cycle, plan_item[70:64]);
      end
    end
  end

  // Register unit stand-in for estimate reads
  logic [7:0]  read_queue [$];
  logic [31:0] read_expected;
  logic        read_capture = 1'b0;
  int          reads_done = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (read_queue.size() != 0) begin
        est_rd_addr <= read_queue.pop_front();
        est_rd_req <= 1'b1;
        do begin
          @(posedge clk);
        end while (!est_rd_grant);
        est_rd_req <= 1'b0;
      end
    end
  end

  // Capture read data at the edge after the falling-edge data
  // Flops are only cleared at the first edge in reset, so the check waits for the release.
  always @(posedge clk) begin
    read_capture <= rst_n && est_rd_grant;
    if (rst_n && est_rd_grant) begin
      read_expected <= u_est.memory[est_addr];
      if (est_addr != est_rd_addr) begin
        $fdisplay(log_file, "E %0d read address %02x granted for %02x", cycle, est_addr, est_rd_addr);
        errors <= errors + 1;
      end
    end
    if (read_capture) begin
      reads_done <= reads_done + 1;
      if (est_dout0 != read_expected) begin
        $fdisplay(log_file, "E %0d read data %08x expected %08x", cycle, est_dout0, read_expected);
        errors <= errors + 1;
      end
    end
  end

  // Replay the script
  logic [127:0] script [0:131071];
  logic [127:0] item;
  string        script_path;
  string        log_path;
  int           index;

  initial begin
    if (!$value$plusargs("script=%s", script_path)) begin
      script_path = "script.hex";
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      log_path = "frontend.log";
    end
    for (int a = 0; a < 131072; a++) begin
      script[a] = {8'h0F, 120'd0};
    end
    $readmemh(script_path, script);
    log_file = $fopen(log_path, "w");

    // Release reset
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    index = 0;
    forever begin
      item = script[index];
      index = index + 1;
      case (item[127:120])
        8'd0: begin
          @(posedge clk);
          sample_valid <= 1'b1;
          sample_beam <= item[61:60];
          sample_i <= item[59:50];
          sample_q <= item[49:40];
          sample_slot <= item[39];
          sample_restart <= item[38];
          sample_gap <= item[37];
          sample_time <= item[31:16];
          slot_count <= item[15:8];
          slot_load <= 1'b0;
          script_free <= 1'b0;
        end
        8'd1: begin
          for (int n = 0; n < int'(item[31:0]); n++) begin
            @(posedge clk);
            sample_valid <= 1'b0;
            slot_load <= 1'b0;
            script_free <= 1'b0;
          end
        end
        8'd2: begin
          @(posedge clk);
          sample_valid <= 1'b0;
          script_free <= 1'b1;
          script_free_id <= item[1:0];
        end
        8'd3: begin
          valid_since <= item[15:0];
        end
        8'd4: begin
          @(posedge clk);
          sample_valid <= 1'b0;
          slot_load <= 1'b1;
          slot_load_value <= item[7:0];
        end
        8'd5: begin
          run <= item[0];
        end
        8'd6: begin
          plan_queue.push_back(item[70:0]);
        end
        8'd7: begin
          ready_forced <= item[0];
        end
        8'd8: begin
          read_queue.push_back(item[7:0]);
        end
        8'd9: begin
          threshold <= item[15:0];
        end
        8'd10: begin
          noise <= item[23:0];
        end
        8'd11: begin
          pace_period <= int'(item[7:0]);
          free_delay <= int'(item[47:32]);
        end
        default: begin
          break;
        end
      endcase
    end

    // Report the final state
    @(posedge clk);
    sample_valid <= 1'b0;
    repeat (10) @(posedge clk);
    $fdisplay(log_file, "X plan_collisions %0d est_collisions %0d errors %0d reads %0d aligned %0d", plan_collisions,
              est_collisions, errors, reads_done, aligned);
    $fclose(log_file);
    $display("tb_frontend: %0d cycles, %0d script entries", cycle, index);
    $finish;
  end

endmodule

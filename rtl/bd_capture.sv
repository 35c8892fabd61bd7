// Sample capture

module bd_capture (
  input  logic        test_mode,

  // Sample side
  input  logic        clk_smp,
  input  logic        clk_smp_free,
  input  logic        smp_rst_n,
  input  logic        smp_restart,
  input  logic        smp_valid,
  input  logic [1:0]  smp_beam,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic        smp_slot,

  // Core side
  input  logic        clk_core,
  input  logic        clk_core_free,
  input  logic        rst_n,

  output logic        sample_valid,
  output logic [1:0]  sample_beam,
  output logic [9:0]  sample_i,
  output logic [9:0]  sample_q,
  output logic        sample_slot,
  output logic        sample_restart,
  output logic        sample_gap,
  output logic [15:0] sample_time,
  output logic [7:0]  slot_count,

  output logic [3:0]  snap_en,
  output logic [8:0]  snap_addr,
  output logic [31:0] snap_wdata,

  output logic [15:0] write_time,
  output logic [15:0] valid_since,
  input  logic [15:0] oldest_unread,
  input  logic        oldest_unread_valid,
  output logic        lapped
);

  localparam logic [15:0] LAP_DISTANCE = 16'd510;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Pin registers

  logic       pin_valid_q;
  logic [1:0] pin_beam_q;
  logic [9:0] pin_i_q;
  logic [9:0] pin_q_q;
  logic       pin_slot_q;

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      pin_valid_q <= 1'b0;
      pin_beam_q <= '0;
      pin_i_q <= '0;
      pin_q_q <= '0;
      pin_slot_q <= 1'b0;
    end else begin
      pin_valid_q <= smp_valid;
      pin_beam_q <= smp_beam;
      pin_i_q <= smp_i;
      pin_q_q <= smp_q;
      pin_slot_q <= smp_slot;
    end
  end

  // Sample index and slot count

  logic       pin_slot_word;
  logic       pin_last_beam;
  logic [8:0] index_q;
  logic [7:0] slot_binary_q;
  logic [7:0] slot_gray_q;
  logic [7:0] slot_binary_next;

  assign pin_slot_word = pin_valid_q & pin_slot_q & (pin_beam_q == 2'd0);
  assign pin_last_beam = pin_valid_q & (pin_beam_q == 2'd3);
  assign slot_binary_next = slot_binary_q + 8'd1;

  // Count slots here, two cycles ahead of the FIFO write, so that the core sees
  // the new count no later than the slot word itself
  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      index_q <= '0;
      slot_binary_q <= '0;
    end else begin
      if (pin_last_beam) begin
        index_q <= index_q + 9'd1;
      end
      if (pin_slot_word) begin
        slot_binary_q <= slot_binary_next;
      end
    end
  end

  // Keep the Gray copy through a clk_smp reset. A slot word already in the FIFO can still be taken by the core
  // after the reset falls, and a reset would move several bits of the count while it crosses.
  always_ff @(posedge clk_smp) begin
    if (pin_slot_word) begin
      slot_gray_q <= slot_binary_next ^ (slot_binary_next >> 1);
    end
  end

  // Restart marking

  logic restart_seen_q;
  logic restart_pending_q;

  // Mark the word captured after the restart, never one frozen in the pipeline by the stop
  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      restart_seen_q <= 1'b0;
      restart_pending_q <= 1'b1;
    end else begin
      restart_seen_q <= smp_restart;
      if (smp_restart && !restart_seen_q) begin
        restart_pending_q <= 1'b1;
      end else if (pin_valid_q) begin
        restart_pending_q <= 1'b0;
      end
    end
  end

  // Stage one

  logic       stage1_valid_q;
  logic       stage1_restart_q;
  logic       stage1_slot_q;
  logic [1:0] stage1_beam_q;
  logic [8:0] stage1_index_q;
  logic [9:0] stage1_i_q;
  logic [9:0] stage1_q_q;

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      stage1_valid_q <= 1'b0;
      stage1_restart_q <= 1'b0;
      stage1_slot_q <= 1'b0;
      stage1_beam_q <= '0;
      stage1_index_q <= '0;
      stage1_i_q <= '0;
      stage1_q_q <= '0;
    end else begin
      stage1_valid_q <= pin_valid_q;
      stage1_restart_q <= restart_pending_q;
      stage1_slot_q <= pin_slot_word;
      stage1_beam_q <= pin_beam_q;
      stage1_index_q <= index_q;
      stage1_i_q <= pin_i_q;
      stage1_q_q <= pin_q_q;
    end
  end

  // Stage two, FIFO write

  logic        stage2_valid_q;
  logic        stage2_restart_q;
  logic [31:0] stage2_word_q;
  logic        drop_gap_q;
  logic        drop_restart_q;
  logic        fifo_ready;
  logic        word_restart;
  logic        word_gap;
  logic [33:0] fifo_wdata;

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      stage2_valid_q <= 1'b0;
      stage2_restart_q <= 1'b0;
      stage2_word_q <= '0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
      stage2_restart_q <= stage1_restart_q;
      stage2_word_q <= {stage1_slot_q, stage1_beam_q, stage1_index_q, stage1_i_q, stage1_q_q};
    end
  end

  assign word_restart = stage2_restart_q | drop_restart_q;
  assign word_gap = word_restart | drop_gap_q;
  assign fifo_wdata = {word_restart, word_gap, stage2_word_q};

  // Remember dropped words for the next word that enters
  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      drop_gap_q <= 1'b0;
      drop_restart_q <= 1'b0;
    end else if (stage2_valid_q) begin
      drop_gap_q <= ~fifo_ready;
      drop_restart_q <= ~fifo_ready & word_restart;
    end
  end

  // Crossing

  logic        fifo_valid;
  logic [33:0] fifo_rdata;
  logic [7:0]  slot_gray_sync;
  logic [4:0]  unused_fifo_free;

  bd_async_fifo #(
    .WIDTH (34),
    .DEPTH (16)
  ) u_fifo (
    .test_mode   (test_mode),
    .wr_clk      (clk_smp),
    .wr_clk_free (clk_smp_free),
    .wr_rst_n    (smp_rst_n),
    .wr_push     (stage2_valid_q),
    .wr_data     (fifo_wdata),
    .wr_ready    (fifo_ready),
    .wr_free     (unused_fifo_free),
    .rd_clk      (clk_core),
    .rd_clk_free (clk_core_free),
    .rd_rst_n    (rst_n),
    .rd_pop      (1'b1),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_rdata)
  );

  bd_sync #(.WIDTH(8)) u_slot_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (slot_gray_q),
    .q     (slot_gray_sync)
  );

  // Core stage A, word register

  logic        word_valid_q;
  logic [33:0] word_q;
  logic [7:0]  word_slot_count_q;
  logic        slot_known_q;

  // Count on from the previous slot word while no word was dropped in between. The synchronized
  // count runs ahead for a slot word that waited in the FIFO while later slot words were dropped.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_q <= '0;
      word_slot_count_q <= '0;
      slot_known_q <= 1'b0;
    end else begin
      word_valid_q <= fifo_valid;
      if (fifo_valid) begin
        word_q <= fifo_rdata;
        if (fifo_rdata[31]) begin
          slot_known_q <= 1'b1;
          if (slot_known_q && !fifo_rdata[32]) begin
            word_slot_count_q <= word_slot_count_q + 8'd1;
          end else begin
            word_slot_count_q <= gray_to_binary(slot_gray_sync);
          end
        end else if (fifo_rdata[32]) begin
          slot_known_q <= 1'b0;
        end
      end
    end
  end

  // Core stage B, time extension and snapshot write

  logic        word_restart_bit;
  logic        word_gap_bit;
  logic        word_slot_bit;
  logic [1:0]  word_beam;
  logic [8:0]  word_index;
  logic [9:0]  word_i;
  logic [9:0]  word_q_part;
  logic [8:0]  previous_index_q;
  logic [15:0] previous_time_q;
  logic [8:0]  index_step;
  logic [15:0] word_time;

  assign word_restart_bit = word_q[33];
  assign word_gap_bit = word_q[32];
  assign word_slot_bit = word_q[31];
  assign word_beam = word_q[30:29];
  assign word_index = word_q[28:20];
  assign word_i = word_q[19:10];
  assign word_q_part = word_q[9:0];

  // Extend by the index step, which is always taken forward modulo 512
  assign index_step = word_index - previous_index_q;
  assign word_time = previous_time_q + {7'd0, index_step};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      previous_index_q <= '0;
      previous_time_q <= '0;
      sample_valid <= 1'b0;
      sample_beam <= '0;
      sample_i <= '0;
      sample_q <= '0;
      sample_slot <= 1'b0;
      sample_restart <= 1'b0;
      sample_gap <= 1'b0;
      sample_time <= '0;
      slot_count <= '0;
      snap_en <= '0;
    end else begin
      sample_valid <= word_valid_q;
      sample_gap <= word_valid_q & word_gap_bit;
      snap_en <= '0;
      if (word_valid_q) begin
        previous_index_q <= word_index;
        previous_time_q <= word_time;
        sample_beam <= word_beam;
        sample_i <= word_i;
        sample_q <= word_q_part;
        sample_slot <= word_slot_bit;
        sample_restart <= word_restart_bit;
        sample_time <= word_time;
        slot_count <= word_slot_count_q;
        snap_en[word_beam] <= 1'b1;
      end
    end
  end

  assign snap_addr = sample_time[8:0];
  assign snap_wdata = {12'd0, sample_i, sample_q};

  // Core stage C, write time, valid start and lapping

  logic        first_word_q;
  logic        lapped_q;
  logic [15:0] oldest_unread_q;
  logic [15:0] lap_distance;
  logic        lap_hit;
  logic        oldest_moved;

  assign lap_distance = sample_time - oldest_unread;
  assign lap_hit = sample_valid & oldest_unread_valid & (lap_distance >= LAP_DISTANCE);
  assign oldest_moved = ~oldest_unread_valid | (oldest_unread != oldest_unread_q);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      first_word_q <= 1'b1;
      write_time <= '0;
      valid_since <= '0;
      oldest_unread_q <= '0;
      lapped_q <= 1'b0;
    end else begin
      oldest_unread_q <= oldest_unread;

      if (sample_valid && sample_beam == 2'd3) begin
        write_time <= sample_time;
      end

      // Start the valid range at the next sample time when the gap falls inside one
      if (sample_valid && (sample_gap || first_word_q)) begin
        first_word_q <= 1'b0;
        if (sample_beam == 2'd0) begin
          valid_since <= sample_time;
        end else begin
          valid_since <= sample_time + 16'd1;
        end
      end

      if (lap_hit) begin
        lapped_q <= 1'b1;
      end else if (oldest_moved) begin
        lapped_q <= 1'b0;
      end
    end
  end

  assign lapped = lapped_q;

endmodule

// Per-burst covariance

module bd_covariance (
  input  logic        clk,
  input  logic        rst_n,

  // sample stream
  input  logic        sample_valid,
  input  logic [1:0]  sample_beam,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,
  input  logic        sample_gap,
  input  logic        sample_restart,

  // same beam 16 sample times back, from the correlator's delay line
  input  logic [10:0] old_sum,
  input  logic [10:0] old_diff,

  // settings
  input  logic [23:0] noise,

  // peak latch, result bank and record read-out
  input  logic [3:0]  peak_take,
  input  logic        bank_load,
  input  logic [5:0]  cov_select,
  output logic [31:0] cov_word
);

  // Fields 0 to 3 are the diagonal, 4 to 15 the real and imaginary parts of R01, R02, R03, R12, R13, R23.
  localparam int SUM = 24;
  localparam int DIAG = 23;
  localparam int SCALED = DIAG + 3;

  // Set that updates each field, two bits per field, field 0 lowest
  localparam logic [31:0] FIELD_SET = 32'b11_11_11_11_10_10_10_10_01_01_00_00_01_01_00_00;

  logic              beam3_word;
  logic              update_skip;
  logic              restart_pending;
  logic [4:0]        fill;

  logic signed [9:0] held_i [3];
  logic signed [9:0] held_q [3];
  logic signed [9:0] held_old_i [3];
  logic signed [9:0] held_old_q [3];
  logic signed [9:0] input_old_i;
  logic signed [9:0] input_old_q;

  logic signed [9:0] new_i [4];
  logic signed [9:0] new_q [4];
  logic signed [9:0] old_i [4];
  logic signed [9:0] old_q [4];
  logic signed [9:0] new_i_next [4];
  logic signed [9:0] new_q_next [4];
  logic signed [9:0] old_i_next [4];
  logic signed [9:0] old_q_next [4];
  logic              snap_write;
  logic              snap_load;

  logic [3:0]        set_mark;
  logic [3:0]        set_mark_next;
  logic [1:0]        set_number;
  logic [1:0]        set_number_next;
  logic signed [9:0] left [12];
  logic signed [9:0] right [12];
  logic signed [9:0] left_next [12];
  logic signed [9:0] right_next [12];

  logic signed [19:0] product [16];
  logic               product_valid;
  logic [1:0]         product_set;
  logic               product_write;
  logic               product_load;

  logic signed [SUM-1:0] base [4];
  logic signed [SUM-1:0] lane [4];
  logic                  lane_valid;
  logic [1:0]            lane_set;
  logic [3:0]            lane_write;

  logic signed [SUM-1:0] running [2][16];
  logic [3:0]            moved;

  logic                  diag_ready;
  logic                  prepare;
  logic [3:0]            quarter;
  logic [23:0]           noise_copy;
  logic [SCALED-1:0]     scaled_diag [4];
  logic [SCALED-1:0]     diag_any;
  logic [3:0]            shift_next;
  logic [3:0]            shift;

  logic [3:0]            take_delay [3];
  logic [3:0]            latch_mask;
  logic signed [SCALED-1:0] scale_in [4];
  logic [15:0]           scaled_field [4];

  logic [15:0]           latched [4][16];
  logic [3:0]            latched_shift [4];

  logic                  bank_late;
  logic [15:0]           held [4][16];
  logic [3:0]            held_shift [4];
  logic [31:0]           burst_word [4];

  // Convert the delay line's I+Q and I-Q back to I and Q
  assign input_old_i = 10'(({old_sum[10], old_sum} + {old_diff[10], old_diff}) >>> 1);
  assign input_old_q = 10'(({old_sum[10], old_sum} - {old_diff[10], old_diff}) >>> 1);

  // Hold beams 0 to 2 of the current sample time
  always_ff @(posedge clk) begin
    if (sample_valid && sample_beam != 2'd3) begin
      held_i[sample_beam] <= sample_i;
      held_q[sample_beam] <= sample_q;
      held_old_i[sample_beam] <= input_old_i;
      held_old_q[sample_beam] <= input_old_q;
    end
  end

  // Restart the running sums after reset, a gap or a restart
  // The update of the sample time that holds the gap word is skipped, because its held beams may predate the gap,
  // and the old samples are subtracted only once they are ones that were added.
  assign beam3_word = sample_valid && sample_beam == 2'd3;
  assign update_skip = restart_pending || sample_gap || sample_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
      fill <= '0;
    end else if (beam3_word) begin
      restart_pending <= 1'b0;
      if (update_skip) begin
        fill <= '0;
      end else begin
        if (fill != 5'd16) begin
          fill <= fill + 5'd1;
        end
      end
    end else if (sample_valid && (sample_gap || sample_restart)) begin
      restart_pending <= 1'b1;
    end
  end

  // Take a snapshot of the sample time and the one 16 sample times back
  // The operands are routed from the snapshot's next value, so that value is formed apart from its register.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      new_i_next[b] = new_i[b];
      new_q_next[b] = new_q[b];
      old_i_next[b] = old_i[b];
      old_q_next[b] = old_q[b];
    end
    if (beam3_word) begin
      for (int b = 0; b < 3; b++) begin
        new_i_next[b] = held_i[b];
        new_q_next[b] = held_q[b];
      end
      new_i_next[3] = sample_i;
      new_q_next[3] = sample_q;

      // Zero the old samples until the sums hold eight sample times
      for (int b = 0; b < 3; b++) begin
        old_i_next[b] = fill == 5'd16 ? held_old_i[b] : '0;
        old_q_next[b] = fill == 5'd16 ? held_old_q[b] : '0;
      end
      old_i_next[3] = fill == 5'd16 ? input_old_i : '0;
      old_q_next[3] = fill == 5'd16 ? input_old_q : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      new_i[b] <= new_i_next[b];
      new_q[b] <= new_q_next[b];
      old_i[b] <= old_i_next[b];
      old_q[b] <= old_q_next[b];
    end
    if (beam3_word) begin
      snap_write <= !update_skip;
      snap_load <= fill < 5'd2;
    end
  end

  // Run the four product sets in the four cycles after the snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_mark <= '0;
      product_valid <= 1'b0;
      lane_valid <= 1'b0;
      lane_write <= '0;
      diag_ready <= 1'b0;
      prepare <= 1'b0;
      quarter <= '0;
    end else begin
      set_mark <= set_mark_next;
      product_valid <= set_mark != 4'b0000;
      lane_valid <= product_valid;
      for (int s = 0; s < 4; s++) begin
        lane_write[s] <= product_valid && product_write && product_set == 2'(s);
      end
      diag_ready <= lane_valid && lane_set == 2'd1;
      prepare <= lane_valid && lane_set == 2'd3;
      quarter <= {quarter[2:0], prepare};
    end
  end

  assign set_mark_next = {set_mark[2:0], beam3_word};

  always_comb begin
    set_number_next = 2'd0;
    for (int s = 1; s < 4; s++) begin
      if (set_mark_next[s]) begin
        set_number_next = 2'(s);
      end
    end
  end

  // Route the operands of each set a cycle ahead
  // Multipliers 0 to 7 take the new sample time from registers 0 to 5, and 8 to 15 the old one from 6 to 11 in the
  // same pattern. The first cross term of a set needs only I and Q of its two beams, so its four multipliers share
  // two register pairs. The operands are registered so that the set decode and the routing do not sit in front of
  // the multipliers. The diagonals go in sets 0 and 1, so they are final three cycles before the last set and the
  // block exponent has cycles of its own.
  always_comb begin
    logic [1:0] a;
    logic [1:0] b;
    logic [1:0] c;
    logic [1:0] d;
    case (set_number_next)
      2'd0: begin
        // R01, D0, D1
        a = 2'd0;
        b = 2'd1;
        c = 2'd0;
        d = 2'd1;
      end
      2'd1: begin
        // R02, D2, D3
        a = 2'd0;
        b = 2'd2;
        c = 2'd2;
        d = 2'd3;
      end
      2'd2: begin
        // R03, R12
        a = 2'd0;
        b = 2'd3;
        c = 2'd1;
        d = 2'd2;
      end
      default: begin
        // R13, R23
        a = 2'd1;
        b = 2'd3;
        c = 2'd2;
        d = 2'd3;
      end
    endcase
    for (int half = 0; half < 2; half++) begin
      left_next[6 * half + 0] = half == 0 ? new_i_next[a] : old_i_next[a];
      right_next[6 * half + 0] = half == 0 ? new_i_next[b] : old_i_next[b];
      left_next[6 * half + 1] = half == 0 ? new_q_next[a] : old_q_next[a];
      right_next[6 * half + 1] = half == 0 ? new_q_next[b] : old_q_next[b];
      if (set_number_next == 2'd0 || set_number_next == 2'd1) begin
        // two diagonals
        left_next[6 * half + 2] = half == 0 ? new_i_next[c] : old_i_next[c];
        right_next[6 * half + 2] = half == 0 ? new_i_next[c] : old_i_next[c];
        left_next[6 * half + 3] = half == 0 ? new_q_next[c] : old_q_next[c];
        right_next[6 * half + 3] = half == 0 ? new_q_next[c] : old_q_next[c];
        left_next[6 * half + 4] = half == 0 ? new_i_next[d] : old_i_next[d];
        right_next[6 * half + 4] = half == 0 ? new_i_next[d] : old_i_next[d];
        left_next[6 * half + 5] = half == 0 ? new_q_next[d] : old_q_next[d];
        right_next[6 * half + 5] = half == 0 ? new_q_next[d] : old_q_next[d];
      end else begin
        // a second cross term
        left_next[6 * half + 2] = half == 0 ? new_i_next[c] : old_i_next[c];
        right_next[6 * half + 2] = half == 0 ? new_i_next[d] : old_i_next[d];
        left_next[6 * half + 3] = half == 0 ? new_q_next[c] : old_q_next[c];
        right_next[6 * half + 3] = half == 0 ? new_q_next[d] : old_q_next[d];
        left_next[6 * half + 4] = half == 0 ? new_q_next[c] : old_q_next[c];
        right_next[6 * half + 4] = half == 0 ? new_i_next[d] : old_i_next[d];
        left_next[6 * half + 5] = half == 0 ? new_i_next[c] : old_i_next[c];
        right_next[6 * half + 5] = half == 0 ? new_q_next[d] : old_q_next[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 12; r++) begin
      left[r] <= left_next[r];
      right[r] <= right_next[r];
    end
    set_number <= set_number_next;
  end

  // Multiply
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      product[8 * half + 0] <= left[6 * half + 0] * right[6 * half + 0];
      product[8 * half + 1] <= left[6 * half + 1] * right[6 * half + 1];
      product[8 * half + 2] <= left[6 * half + 1] * right[6 * half + 0];
      product[8 * half + 3] <= left[6 * half + 0] * right[6 * half + 1];
      for (int m = 4; m < 8; m++) begin
        product[8 * half + m] <= left[6 * half + m - 2] * right[6 * half + m - 2];
      end
    end
    product_set <= set_number;
    product_write <= snap_write;
    product_load <= snap_load;
  end

  // Pick the sum that each lane updates
  // Set 0 holds lanes R01re, R01im, D0, D1; set 1 R02, D2, D3; set 2 R03, R12; set 3 R13, R23.
  function automatic int lane_field(int set, int l);
    case (set)
      0: return l < 2 ? 4 + l : l - 2;
      1: return l < 2 ? 6 + l : l;
      2: return 8 + l;
      default: return 12 + l;
    endcase
  endfunction

  // The even and odd sums trade places at every update of a field, so running[0] always holds the sum to update
  // and running[1] the one just updated. No sample-time parity select then sits in front of the adders. The sum is
  // read alongside the multiply, two cycles ahead of its write, which is safe because the same field was last
  // written two or more cycles before the read.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      base[l] <= '0;
      for (int s = 0; s < 4; s++) begin
        if (set_number == 2'(s) && !snap_load) begin
          base[l] <= running[0][lane_field(s, l)];
        end
      end
    end
  end

  // Add new terms and subtract old terms
  // Lane 3 subtracts its second product in sets 2 and 3 (imaginary part) and adds it in sets 0 and 1 (diagonal).
  always_ff @(posedge clk) begin
    logic cross_set;
    cross_set = product_set[1];
    lane[0] <= base[0] + SUM'(product[0]) + SUM'(product[1]) - SUM'(product[8]) - SUM'(product[9]);
    lane[1] <= base[1] + SUM'(product[2]) - SUM'(product[3]) - SUM'(product[10]) + SUM'(product[11]);
    lane[2] <= base[2] + SUM'(product[4]) + SUM'(product[5]) - SUM'(product[12]) - SUM'(product[13]);
    if (cross_set) begin
      lane[3] <= base[3] + SUM'(product[6]) - SUM'(product[7]) - SUM'(product[14]) + SUM'(product[15]);
    end else begin
      lane[3] <= base[3] + SUM'(product[6]) + SUM'(product[7]) - SUM'(product[14]) - SUM'(product[15]);
    end
    lane_set <= product_set;
  end

  // Write the new sums
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (lane_write[s]) begin
        for (int l = 0; l < 4; l++) begin
          running[1][lane_field(s, l)] <= lane[l];
          running[0][lane_field(s, l)] <= running[1][lane_field(s, l)];
        end
      end
    end
  end

  // Mark the sets that the next sample time has already swapped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moved <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (lane_write[s]) begin
          moved[s] <= 1'b1;
        end else if (prepare) begin
          moved[s] <= 1'b0;
        end
      end
    end
  end

  // Copy NOISE
  // The adders read a local copy, so the wire from the register block ends at a flop. A write reaches the
  // covariance one cycle later, which no firmware sequence can observe.
  always_ff @(posedge clk) begin
    noise_copy <= noise;
  end

  // Add NOISE to the diagonal once sets 0 and 1 are in
  always_ff @(posedge clk) begin
    if (diag_ready) begin
      for (int a = 0; a < 4; a++) begin
        scaled_diag[a] <= SCALED'(running[1][a][DIAG-1:0]) + SCALED'(noise_copy);
      end
    end
  end

  // Find the block exponent
  // Every D is non-negative, so the bit length of the largest equals that of their OR. The exponent follows the
  // diagonal one cycle later, and the next sample time's diagonal comes four cycles after this one at the earliest,
  // so SHIFT holds through the last fetch.
  always_comb begin
    diag_any = scaled_diag[0] | scaled_diag[1] | scaled_diag[2] | scaled_diag[3];
    shift_next = '0;
    for (int j = 15; j < SCALED; j++) begin
      if (diag_any[j]) begin
        shift_next = 4'(j - 14);
      end
    end
  end

  always_ff @(posedge clk) begin
    shift <= shift_next;
  end

  // Delay the correlator's peak takes to the scaling of their sample time
  always_ff @(posedge clk) begin
    take_delay[0] <= peak_take;
    take_delay[1] <= take_delay[0];
    take_delay[2] <= take_delay[1];
    if (prepare) begin
      latch_mask <= take_delay[2];
    end
  end

  // Fetch and scale four fields per cycle, a cycle ahead of their latch, the diagonal first
  // A field that the next sample time has updated meanwhile is read from running[0], where its value moved. A
  // field that moves at the fetch edge is still read correctly from running[1].
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      scale_in[l] = $signed(scaled_diag[l]);
      for (int q = 1; q < 4; q++) begin
        if (quarter[q - 1]) begin
          if (moved[FIELD_SET[2 * (4 * q + l) +: 2]]) begin
            scale_in[l] = SCALED'(running[0][4 * q + l]);
          end else begin
            scale_in[l] = SCALED'(running[1][4 * q + l]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      scaled_field[l] <= 16'(scale_in[l] >>> shift);
    end
  end

  // Latch the scaled fields of every burst whose peak moved to this sample time
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (latch_mask[k]) begin
        for (int q = 0; q < 4; q++) begin
          if (quarter[q]) begin
            for (int l = 0; l < 4; l++) begin
              latched[k][4 * q + l] <= scaled_field[l];
            end
          end
        end
        if (quarter[0]) begin
          latched_shift[k] <= shift;
        end
      end
    end
  end

  // Copy the latches into the result bank in the two cycles after the close
  // The first four fields of the last possible peak are final one cycle before the others, and the first record
  // word is read from them in the cycle after this first copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_late <= 1'b0;
    end else begin
      bank_late <= bank_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (bank_load) begin
        held_shift[k] <= latched_shift[k];
        for (int f = 0; f < 4; f++) begin
          held[k][f] <= latched[k][f];
        end
      end
      if (bank_late) begin
        for (int f = 4; f < 16; f++) begin
          held[k][f] <= latched[k][f];
        end
      end
    end
  end

  // Register the selected record word
  // The burst bits of the select come through the scheduler's record order, so they pick among four words
  // already selected by the step bits.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      burst_word[k] = {held[k][2 * cov_select[2:0]], held[k][2 * cov_select[2:0] + 1]};
      if (cov_select[3]) begin
        burst_word[k] = {28'd0, held_shift[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    cov_word <= burst_word[cov_select[5:4]];
  end

endmodule

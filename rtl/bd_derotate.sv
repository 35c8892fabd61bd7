// Carrier derotator

module bd_derotate
  import bd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Symbols
  input  logic        sym_valid,
  input  logic [11:0] sym_i,
  input  logic [11:0] sym_q,
  input  logic        sym_erase,
  input  logic [1:0]  sym_burst,
  input  logic [3:0]  sym_index,
  input  logic        sym_last,
  input  logic [1:0]  sym_mod,
  input  logic [7:0]  sym_tag,

  // Derotated payload symbols
  output logic        rot_valid,
  output logic [11:0] rot_i,
  output logic [11:0] rot_q,
  output logic        rot_erase,
  output logic        rot_last,
  output logic [1:0]  rot_mod,
  output logic [7:0]  rot_tag
);

  // Step angles round(atan(2^-i) 2^16 / 2 pi), step i at [16i +: 16]
  localparam logic [191:0] CORDIC_ANGLES = {
    16'd5, 16'd10, 16'd20, 16'd41, 16'd81, 16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // The phase word holds theta + 0x20008, which rounds to the nearest quarter turn and to 16 bits at once.
  // The vectoring angle starts an eighth turn up so that its result needs no further addition.
  localparam logic [15:0] VECTOR_START = 16'h2000;
  localparam logic [15:0] VECTOR_START_NEGATIVE = 16'hA000;

  // One CORDIC step per stage: vectoring steps 0 to 11, rotation steps 2 to 11
  localparam int VECTOR_STAGES = 12;
  localparam int ROTATE_STAGES = 10;

  // Hold payload symbols back until the UW vectoring has written the burst's start phase
  localparam int PAYLOAD_DELAY = 7;

  // The loop update of a symbol is written from rotation stage 6, seven cycles after it read the phase.
  // Its own error is ready eight cycles later, in time for the update of the next symbol of the burst.
  localparam int UPDATE_STAGE = 6;

  localparam int PROPORTIONAL_SHIFT = 5;
  localparam int INTEGRAL_SHIFT = 1;

  // Outer 16QAM level: |saturate_12((311 x + 512) >>> 10)| >= 228 exactly when |x| >= 750
  localparam logic signed [14:0] QAM_OUTER = 15'sd750;

  // Per-burst state
  logic signed [16:0] sum_real [4];
  logic signed [16:0] sum_imag [4];
  logic               lost [4];
  logic [19:0]        phase [4];
  logic [19:0]        freq [4];
  logic signed [11:0] pending [4];

  // Unique word products
  logic [1:0]         code;
  logic               flip_valid;
  logic [1:0]         flip_burst;
  logic [2:0]         flip_index;
  logic signed [12:0] flip_i;
  logic signed [12:0] flip_q;
  logic signed [12:0] flip_q_by_i;
  logic signed [12:0] flip_i_by_q;
  logic               product_valid;
  logic [1:0]         product_burst;
  logic [2:0]         product_index;
  // A product holds the sum of two flipped parts, up to 4096 in magnitude
  logic signed [13:0] product_real;
  logic signed [13:0] product_imag;
  logic signed [16:0] base_real;
  logic signed [16:0] base_imag;
  logic               payload;

  // Payload delay
  logic               delay_valid [PAYLOAD_DELAY];
  logic [11:0]        delay_i [PAYLOAD_DELAY];
  logic [11:0]        delay_q [PAYLOAD_DELAY];
  logic               delay_erase [PAYLOAD_DELAY];
  logic [1:0]         delay_burst [PAYLOAD_DELAY];
  logic               delay_last [PAYLOAD_DELAY];
  logic [1:0]         delay_mod [PAYLOAD_DELAY];
  logic [7:0]         delay_tag [PAYLOAD_DELAY];

  // UW vectoring
  logic               vector_start;
  logic [1:0]         vector_start_burst;
  logic signed [13:0] eighth_real;
  logic signed [13:0] eighth_imag;
  logic               vector_valid [VECTOR_STAGES];
  logic [1:0]         vector_burst [VECTOR_STAGES];
  logic signed [14:0] vector_x [VECTOR_STAGES];
  logic signed [14:0] vector_y [VECTOR_STAGES];
  logic [15:0]        vector_angle [VECTOR_STAGES];
  logic signed [14:0] vector_step_x [VECTOR_STAGES];
  logic signed [14:0] vector_step_y [VECTOR_STAGES];
  logic [15:0]        vector_step_angle [VECTOR_STAGES];

  // Payload entry, steps 0 and 1 for every quadrant and sign of the residual
  logic signed [14:0] triple_i;
  logic signed [14:0] triple_q;
  logic signed [14:0] entry_value [8];
  logic               entry_valid;
  logic [1:0]         entry_burst;
  logic signed [14:0] entry [8];
  logic               entry_erase;
  logic               entry_last;
  logic [1:0]         entry_mod;
  logic [7:0]         entry_tag;
  logic [19:0]        entry_phase;
  logic               residual_high;
  logic signed [14:0] start_x;
  logic signed [14:0] start_y;
  logic [15:0]        start_angle;

  // Rotation stages, stage 0 holding the start values
  logic               turn_valid [ROTATE_STAGES + 1];
  logic [1:0]         turn_burst [ROTATE_STAGES + 1];
  logic signed [14:0] turn_x [ROTATE_STAGES + 1];
  logic signed [14:0] turn_y [ROTATE_STAGES + 1];
  logic [15:0]        turn_angle [ROTATE_STAGES + 1];
  logic               turn_erase [ROTATE_STAGES + 1];
  logic               turn_last [ROTATE_STAGES + 1];
  logic [1:0]         turn_mod [ROTATE_STAGES + 1];
  logic [7:0]         turn_tag [ROTATE_STAGES + 1];
  logic signed [14:0] step_x [ROTATE_STAGES];
  logic signed [14:0] step_y [ROTATE_STAGES];
  logic [15:0]        step_angle [ROTATE_STAGES];

  // Gain correction
  logic signed [14:0] final_x;
  logic signed [14:0] final_y;
  logic signed [24:0] scaled_real;
  logic signed [24:0] scaled_imag;
  logic               rot_outer_i;
  logic               rot_outer_q;
  logic [1:0]         rot_burst;

  // Loop error
  logic signed [12:0] negated_i;
  logic signed [12:0] negated_q;
  logic [12:0]        magnitude_i;
  logic [12:0]        magnitude_q;
  logic               slice_valid;
  logic               slice_erase;
  logic [1:0]         slice_burst;
  logic [1:0]         slice_mod;
  logic               slice_major_i;
  logic               slice_outer_i;
  logic               slice_outer_q;
  logic signed [12:0] value_q;
  logic signed [12:0] value_i;
  logic signed [17:0] error_main;
  logic signed [17:0] error_minor;
  logic               term_valid;
  logic               term_erase;
  logic [1:0]         term_burst;
  logic [1:0]         term_shift;
  logic signed [17:0] raw_error;
  logic signed [17:0] scaled_error;
  logic [19:0]        loop_phase;
  logic signed [11:0] error;
  logic               unused_bits;

  function automatic logic [11:0] saturate12(input logic signed [24:0] value);
    if (value > 25'sd2047) begin
      return 12'h7ff;
    end
    if (value < -25'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // Multiply by 311, about 1024 / (2 K) for the CORDIC gain K and the guard bit
  function automatic logic signed [24:0] times311(input logic signed [14:0] value);
    logic signed [24:0] wide;
    wide = 25'(value);
    return (wide <<< 8) + (wide <<< 6) - (wide <<< 3) - wide;
  endfunction

  // Multiply the symbol by conj(UW)
  assign code = UW_CODES[16 * sym_burst + 2 * sym_index[2:0] +: 2];

  assign payload = sym_valid && sym_index[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      flip_valid <= sym_valid && !sym_index[3];
      product_valid <= flip_valid;
    end
  end

  always_ff @(posedge clk) begin
    flip_burst <= sym_burst;
    flip_index <= sym_index[2:0];
    flip_i <= code[0] ? -13'(signed'(sym_i)) : 13'(signed'(sym_i));
    flip_q <= code[1] ? -13'(signed'(sym_q)) : 13'(signed'(sym_q));
    flip_q_by_i <= code[0] ? -13'(signed'(sym_q)) : 13'(signed'(sym_q));
    flip_i_by_q <= code[1] ? -13'(signed'(sym_i)) : 13'(signed'(sym_i));
    if (sym_valid && !sym_index[3]) begin
      lost[sym_burst] <= sym_erase || (lost[sym_burst] && (sym_index != 4'd0));
    end
  end

  // Read the running sum beside the product, eight cycles after the burst's previous UW symbol wrote it
  always_ff @(posedge clk) begin
    product_burst <= flip_burst;
    product_index <= flip_index;
    product_real <= 14'(flip_i) + 14'(flip_q);
    product_imag <= 14'(flip_q_by_i) - 14'(flip_i_by_q);
    base_real <= (flip_index == 3'd0) ? 17'sd0 : sum_real[flip_burst];
    base_imag <= (flip_index == 3'd0) ? 17'sd0 : sum_imag[flip_burst];
  end

  // Sum the products over the whole UW
  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_real[product_burst] <= base_real + 17'(product_real);
      sum_imag[product_burst] <= base_imag + 17'(product_imag);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_start <= 1'b0;
    end else begin
      vector_start <= product_valid && (product_index == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    vector_start_burst <= product_burst;
  end

  // Enter an eighth of the UW sum in the right half plane
  assign eighth_real = sum_real[vector_start_burst][16:3];
  assign eighth_imag = sum_imag[vector_start_burst][16:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < VECTOR_STAGES; s++) begin
        vector_valid[s] <= 1'b0;
      end
    end else begin
      vector_valid[0] <= vector_start;
      for (int s = 1; s < VECTOR_STAGES; s++) begin
        vector_valid[s] <= vector_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    vector_burst[0] <= vector_start_burst;
    if (eighth_real < 14'sd0) begin
      vector_x[0] <= -15'(eighth_real);
      vector_y[0] <= -15'(eighth_imag);
      vector_angle[0] <= VECTOR_START_NEGATIVE;
    end else begin
      vector_x[0] <= 15'(eighth_real);
      vector_y[0] <= 15'(eighth_imag);
      vector_angle[0] <= VECTOR_START;
    end
  end

  // Turn y to zero
  always_comb begin
    for (int s = 0; s < VECTOR_STAGES; s++) begin
      if (vector_y[s] >= 15'sd0) begin
        vector_step_x[s] = vector_x[s] + (vector_y[s] >>> s);
        vector_step_y[s] = vector_y[s] - (vector_x[s] >>> s);
        vector_step_angle[s] = vector_angle[s] + CORDIC_ANGLES[16 * s +: 16];
      end else begin
        vector_step_x[s] = vector_x[s] - (vector_y[s] >>> s);
        vector_step_y[s] = vector_y[s] + (vector_x[s] >>> s);
        vector_step_angle[s] = vector_angle[s] - CORDIC_ANGLES[16 * s +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s < VECTOR_STAGES; s++) begin
      vector_burst[s] <= vector_burst[s - 1];
      vector_x[s] <= vector_step_x[s - 1];
      vector_y[s] <= vector_step_y[s - 1];
      vector_angle[s] <= vector_step_angle[s - 1];
    end
  end

  // Delay the payload symbols, with the UW erasure taken in on entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < PAYLOAD_DELAY; s++) begin
        delay_valid[s] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= payload;
      for (int s = 1; s < PAYLOAD_DELAY; s++) begin
        delay_valid[s] <= delay_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_i[0] <= sym_i;
    delay_q[0] <= sym_q;
    delay_erase[0] <= sym_erase || lost[sym_burst];
    delay_burst[0] <= sym_burst;
    delay_last[0] <= sym_last;
    delay_mod[0] <= sym_mod;
    delay_tag[0] <= sym_tag;
    for (int s = 1; s < PAYLOAD_DELAY; s++) begin
      delay_i[s] <= delay_i[s - 1];
      delay_q[s] <= delay_q[s - 1];
      delay_erase[s] <= delay_erase[s - 1];
      delay_burst[s] <= delay_burst[s - 1];
      delay_last[s] <= delay_last[s - 1];
      delay_mod[s] <= delay_mod[s - 1];
      delay_tag[s] <= delay_tag[s - 1];
    end
  end

  // Form 3i - q, i + 3q, 3i + q and 3q - i and their negatives ahead of the loop
  assign triple_i = 15'(signed'(delay_i[PAYLOAD_DELAY - 1])) + (15'(signed'(delay_i[PAYLOAD_DELAY - 1])) <<< 1);
  assign triple_q = 15'(signed'(delay_q[PAYLOAD_DELAY - 1])) + (15'(signed'(delay_q[PAYLOAD_DELAY - 1])) <<< 1);
  assign entry_value[0] = triple_i - 15'(signed'(delay_q[PAYLOAD_DELAY - 1]));
  assign entry_value[1] = 15'(signed'(delay_i[PAYLOAD_DELAY - 1])) + triple_q;
  assign entry_value[2] = triple_i + 15'(signed'(delay_q[PAYLOAD_DELAY - 1]));
  assign entry_value[3] = triple_q - 15'(signed'(delay_i[PAYLOAD_DELAY - 1]));
  assign entry_value[4] = 15'(signed'(delay_q[PAYLOAD_DELAY - 1])) - triple_i;
  assign entry_value[5] = -15'(signed'(delay_i[PAYLOAD_DELAY - 1])) - triple_q;
  assign entry_value[6] = -triple_i - 15'(signed'(delay_q[PAYLOAD_DELAY - 1]));
  assign entry_value[7] = 15'(signed'(delay_i[PAYLOAD_DELAY - 1])) - triple_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= delay_valid[PAYLOAD_DELAY - 1];
    end
  end

  always_ff @(posedge clk) begin
    entry_burst <= delay_burst[PAYLOAD_DELAY - 1];
    entry_erase <= delay_erase[PAYLOAD_DELAY - 1];
    entry_last <= delay_last[PAYLOAD_DELAY - 1];
    entry_mod <= delay_mod[PAYLOAD_DELAY - 1];
    entry_tag <= delay_tag[PAYLOAD_DELAY - 1];
    for (int n = 0; n < 8; n++) begin
      entry[n] <= entry_value[n];
    end
  end

  // Pick steps 0 and 1 by the quarter turn and the residual sign
  assign entry_phase = phase[entry_burst];
  assign residual_high = entry_phase[17];

  always_comb begin
    case ({entry_phase[19:18], residual_high})
      3'b000: begin
        start_x = entry[0];
        start_y = entry[1];
      end
      3'b001: begin
        start_x = entry[2];
        start_y = entry[3];
      end
      3'b010: begin
        start_x = entry[1];
        start_y = entry[4];
      end
      3'b011: begin
        start_x = entry[3];
        start_y = entry[6];
      end
      3'b100: begin
        start_x = entry[4];
        start_y = entry[5];
      end
      3'b101: begin
        start_x = entry[6];
        start_y = entry[7];
      end
      3'b110: begin
        start_x = entry[5];
        start_y = entry[0];
      end
      default: begin
        start_x = entry[7];
        start_y = entry[2];
      end
    endcase
  end

  // Residual after steps 0 and 1: {u[17], u[16:4]} as a signed 14-bit angle, moved by step 1
  always_comb begin
    if (residual_high) begin
      start_angle = {{3{1'b1}}, entry_phase[16:4]} + CORDIC_ANGLES[16 +: 16];
    end else begin
      start_angle = {{3{1'b0}}, entry_phase[16:4]} - CORDIC_ANGLES[16 +: 16];
    end
  end

  // Turn the residual angle to zero, step s + 2 in stage s
  always_comb begin
    for (int s = 0; s < ROTATE_STAGES; s++) begin
      if (!turn_angle[s][15]) begin
        step_x[s] = turn_x[s] + (turn_y[s] >>> (s + 2));
        step_y[s] = turn_y[s] - (turn_x[s] >>> (s + 2));
        step_angle[s] = turn_angle[s] - CORDIC_ANGLES[16 * (s + 2) +: 16];
      end else begin
        step_x[s] = turn_x[s] - (turn_y[s] >>> (s + 2));
        step_y[s] = turn_y[s] + (turn_x[s] >>> (s + 2));
        step_angle[s] = turn_angle[s] + CORDIC_ANGLES[16 * (s + 2) +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s <= ROTATE_STAGES; s++) begin
        turn_valid[s] <= 1'b0;
      end
    end else begin
      turn_valid[0] <= entry_valid;
      for (int s = 1; s <= ROTATE_STAGES; s++) begin
        turn_valid[s] <= turn_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    turn_burst[0] <= entry_burst;
    turn_erase[0] <= entry_erase;
    turn_last[0] <= entry_last;
    turn_mod[0] <= entry_mod;
    turn_tag[0] <= entry_tag;
    turn_x[0] <= start_x;
    turn_y[0] <= start_y;
    turn_angle[0] <= start_angle;
    for (int s = 1; s <= ROTATE_STAGES; s++) begin
      turn_burst[s] <= turn_burst[s - 1];
      turn_erase[s] <= turn_erase[s - 1];
      turn_last[s] <= turn_last[s - 1];
      turn_mod[s] <= turn_mod[s - 1];
      turn_tag[s] <= turn_tag[s - 1];
      turn_x[s] <= step_x[s - 1];
      turn_y[s] <= step_y[s - 1];
      turn_angle[s] <= step_angle[s - 1];
    end
  end

  // Remove the CORDIC gain with rounding
  assign final_x = turn_x[ROTATE_STAGES];
  assign final_y = turn_y[ROTATE_STAGES];
  assign scaled_real = (times311(final_x) + 25'sd512) >>> 10;
  assign scaled_imag = (times311(final_y) + 25'sd512) >>> 10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_valid <= 1'b0;
      rot_i <= 12'd0;
      rot_q <= 12'd0;
      rot_erase <= 1'b0;
      rot_last <= 1'b0;
      rot_mod <= 2'd0;
      rot_tag <= 8'd0;
      rot_burst <= 2'd0;
      rot_outer_i <= 1'b0;
      rot_outer_q <= 1'b0;
    end else begin
      rot_valid <= turn_valid[ROTATE_STAGES];
      if (turn_valid[ROTATE_STAGES]) begin
        rot_i <= saturate12(scaled_real);
        rot_q <= saturate12(scaled_imag);
        rot_erase <= turn_erase[ROTATE_STAGES];
        rot_last <= turn_last[ROTATE_STAGES];
        rot_mod <= turn_mod[ROTATE_STAGES];
        rot_tag <= turn_tag[ROTATE_STAGES];
        rot_burst <= turn_burst[ROTATE_STAGES];
        rot_outer_i <= (final_x >= QAM_OUTER) || (final_x <= -QAM_OUTER);
        rot_outer_q <= (final_y >= QAM_OUTER) || (final_y <= -QAM_OUTER);
      end
    end
  end

  // Slice to the nearest point: QPSK (1, 1), 16QAM 1 or 3 per axis, 8PSK (12, 5) or (5, 12)
  assign negated_i = -13'(signed'(rot_i));
  assign negated_q = -13'(signed'(rot_q));
  assign magnitude_i = rot_i[11] ? negated_i : {1'b0, rot_i};
  assign magnitude_q = rot_q[11] ? negated_q : {1'b0, rot_q};

  // Take the signs of d into the values of Im(r conj(d)) = d_i r_q - d_q r_i
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= rot_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_erase <= rot_erase;
    slice_burst <= rot_burst;
    slice_mod <= rot_mod;
    slice_major_i <= magnitude_i >= magnitude_q;
    slice_outer_i <= rot_outer_i;
    slice_outer_q <= rot_outer_q;
    value_q <= rot_i[11] ? negated_q : 13'(signed'(rot_q));
    value_i <= rot_q[11] ? negated_i : 13'(signed'(rot_i));
  end

  always_comb begin
    case (slice_mod)
      MOD_16QAM: begin
        error_main = 18'(value_q) + (slice_outer_i ? 18'(value_q) <<< 1 : 18'sd0)
                     - 18'(value_i) - (slice_outer_q ? 18'(value_i) <<< 1 : 18'sd0);
      end
      MOD_8PSK: begin
        error_main = (18'(value_q) <<< 3) + (18'(value_q) <<< 2) - (18'(value_i) <<< 2) - 18'(value_i);
      end
      default: begin
        error_main = 18'(value_q) - 18'(value_i);
      end
    endcase
  end

  assign error_minor = (18'(value_q) <<< 2) + 18'(value_q) - (18'(value_i) <<< 3) - (18'(value_i) <<< 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_erase <= slice_erase;
    term_burst <= slice_burst;
    raw_error <= ((slice_mod == MOD_8PSK) && !slice_major_i) ? error_minor : error_main;
    case (slice_mod)
      MOD_16QAM: term_shift <= 2'd1;
      MOD_8PSK: term_shift <= 2'd3;
      default: term_shift <= 2'd0;
    endcase
  end

  // Scale the error and saturate
  assign scaled_error = raw_error >>> term_shift;

  always_comb begin
    if (term_erase) begin
      error = 12'sd0;
    end else if (scaled_error > 18'sd2047) begin
      error = 12'sd2047;
    end else if (scaled_error < -18'sd2048) begin
      error = -12'sd2048;
    end else begin
      error = scaled_error[11:0];
    end
  end

  assign unused_bits = ^{scaled_real[24:22], scaled_imag[24:22], turn_angle[ROTATE_STAGES],
                         vector_step_x[VECTOR_STAGES - 1], vector_step_y[VECTOR_STAGES - 1]};

  // Add the frequency ahead of the update
  always_ff @(posedge clk) begin
    loop_phase <= phase[turn_burst[UPDATE_STAGE - 1]] + freq[turn_burst[UPDATE_STAGE - 1]];
  end

  // Keep the phase, frequency and pending error of each burst
  always_ff @(posedge clk) begin
    // Start from the mean UW phase with no frequency, which the loop acquires
    if (vector_valid[VECTOR_STAGES - 1]) begin
      phase[vector_burst[VECTOR_STAGES - 1]] <= {vector_step_angle[VECTOR_STAGES - 1], 4'b1000};
      freq[vector_burst[VECTOR_STAGES - 1]] <= 20'd0;
      pending[vector_burst[VECTOR_STAGES - 1]] <= 12'sd0;
    end

    // Track the phase with the error of the burst's previous symbol
    if (turn_valid[UPDATE_STAGE]) begin
      phase[turn_burst[UPDATE_STAGE]] <= loop_phase + (20'(pending[turn_burst[UPDATE_STAGE]]) <<< PROPORTIONAL_SHIFT);
      freq[turn_burst[UPDATE_STAGE]] <= freq[turn_burst[UPDATE_STAGE]]
                                        + (20'(pending[turn_burst[UPDATE_STAGE]]) <<< INTEGRAL_SHIFT);
    end

    if (term_valid) begin
      pending[term_burst] <= error;
    end
  end

endmodule

// Least-squares weight solver

module bd_solver #(
  parameter int N = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        solve_start,
  input  logic [3:0]  solve_entry,
  output logic        solve_ready,
  output logic        solve_done,
  output logic [3:0]  done_entry,

  output logic        est_en1,
  output logic [7:0]  est_addr1,
  input  logic [31:0] est_dout1,

  output logic        wgt_en0,
  output logic        wgt_we0,
  output logic [3:0]  wgt_wmask0,
  output logic [7:0]  wgt_addr0,
  output logic [31:0] wgt_din0,

  input  logic        wgt_rd_req,
  input  logic [7:0]  wgt_rd_addr,
  output logic        wgt_rd_grant
);

  // Schedule constants, checked against model/solver.py --constants by the unit test
  localparam int PERIOD = (N == 2) ? 27 : (N == 3) ? 22 : 17;
  localparam int BANKS = (N == 2) ? 3 : 4;

  // Number formats, as in model/solver.py: WIDTH-bit register file entries, a FRACTION-bit fraction in the normalized
  // rows, substitution terms and weights, a RECIPROCAL_BITS-bit reciprocal from a table indexed by TABLE_BITS bits
  localparam int W = 18;
  localparam int F = 13;
  localparam int RB = W - 1;
  localparam int TB = 9;
  // Load added to every diagonal field of the record (model/solver.py, DIAGONAL_LOAD); a negative field counts as
  // 0 and the sum saturates at the largest 15-bit field
  localparam int DIAGONAL_LOAD = 8;
  localparam int ACC = 2 * W + 3;

  localparam int LANE_BITS = 42;
  localparam int WORD = LANE_BITS * N + 28;
  localparam int COMMON = LANE_BITS * N;
  localparam logic signed [6:0] SCAN_EMPTY = -7'sd64;

  typedef logic [1:0] bank_t;

  // Sequencing
  logic [5:0]       phase;
  logic [BANKS-1:0] live;
  bank_t            pointer;
  logic             accept;
  logic             wrap;
  logic [5:0]       phase_step;
  logic [BANKS-1:0] live_restart;
  bank_t            pointer_restart;
  logic             wrap_next;
  logic [5:0]       program_phase;
  logic [WORD-1:0]  rom_following;
  logic [WORD-1:0]  rom_word;

  // Program word for this cycle, gated by the records in flight
  logic       issue_valid [N];
  logic       issue_conjugate [N];
  logic [BANKS-1:0][31:0] issue_a [N];
  logic [BANKS-1:0][31:0] issue_b [N];
  logic       accumulate_valid [N];
  bank_t      accumulate_bank [N];
  logic       accumulate_first [N];
  logic       accumulate_negate [N];
  logic       accumulate_init [N];
  logic [4:0] accumulate_init_code [N];
  logic [1:0] accumulate_shift [N];
  logic       accumulate_use_pivot [N];
  logic [1:0] accumulate_pivot [N];
  logic       write_valid [N];
  bank_t      write_bank [N];
  logic [4:0] write_code [N];
  logic       write_clamp [N];
  logic       norm_valid;
  bank_t      norm_bank;
  logic [1:0] norm_pivot;
  logic       scan_valid;
  bank_t      scan_bank;
  logic [1:0] scan_beam;
  logic       scan_first;
  logic       shift_valid;
  bank_t      shift_bank;
  logic       port_valid;
  bank_t      port_bank;
  logic [2:0] port_word;
  logic       done_valid;
  bank_t      done_bank;

  // Register file, one bank per record in flight
  logic signed [W-1:0] diagonal [BANKS][4];
  logic signed [W-1:0] complex_re [BANKS][13];
  logic signed [W-1:0] complex_im [BANKS][13];
  logic [RB-1:0]       reciprocal [BANKS][4];
  logic [4:0]          pivot_bits [BANKS][4];
  logic [2:0]         scale [BANKS][4];
  logic [4:0]         exponent [BANKS];
  logic [3:0]         entry [BANKS];
  logic signed [6:0]  largest [BANKS];
  logic [4:0]         wshift [BANKS];

  // Load unit
  logic [4:0]         load_cycle;
  bank_t              load_bank;
  logic [3:0]         load_entry;
  logic [31:0]        record_word;
  logic [3:0]         load_word;
  logic signed [15:0] load_high;
  logic signed [15:0] load_low;
  logic signed [5:0]  load_shift;
  logic               diagonal_stage;
  logic [1:0]         diagonal_pair;
  logic [14:0]        diagonal_value [2];
  logic [2:0]         diagonal_scale [2];
  logic [2:0]         scale_now [2];
  logic signed [15:0] diagonal_field [2];
  logic [15:0]        diagonal_sum [2];
  logic [14:0]        diagonal_loaded [2];
  logic               general_stage;
  logic [4:0]         general_code;
  logic signed [W+15:0] general_re;
  logic signed [W+15:0] general_im;
  logic signed [W-1:0]  general_result_re;
  logic signed [W-1:0]  general_result_im;
  logic [W-2:0]         diagonal_result [2];
  logic signed [5:0]  next_shift;
  logic [3:0]         next_word;
  logic [4:0]         next_exponent;
  logic [12:0]        copy_group;
  logic [31:0]        copy_timing;

  // Lanes
  logic signed [W-1:0]   lane_a_re [N];
  logic signed [W-1:0]   lane_a_im [N];
  logic signed [W-1:0]   lane_b_re [N];
  logic signed [W-1:0]   lane_b_im [N];
  logic signed [W-1:0]   init_re [N];
  logic signed [W-1:0]   init_im [N];
  logic                  init_used [N];
  logic signed [ACC-1:0] lane_start_re [N];
  logic signed [ACC-1:0] lane_start_im [N];
  logic [4:0]            lane_shift [N];
  logic signed [W-1:0]   lane_result_re [N];
  logic signed [W-1:0]   lane_result_im [N];
  logic                  lane_below_one [N];
  logic signed [W-1:0]   lane_write_re [N];
  logic signed [W-1:0]   lane_write_im [N];

  // Pivot unit
  logic [RB-1:0] pivot_value;
  logic [4:0]    pivot_length;
  logic          norm_stage1;
  bank_t         norm_bank1;
  logic [1:0]    norm_pivot1;
  logic [RB-1:0] norm_value1;
  // A plain register, not a state machine: synthesis keeps its encoding and name, so that the netlist's
  // norm_index2 can be matched with this code
  (* fsm_encoding = "none" *)
  logic [4:0]    norm_length1;
  logic          norm_stage2;
  bank_t         norm_bank2;
  logic [1:0]    norm_pivot2;
  logic [TB-1:0] norm_index2;
  logic [RB-1:0] normalized;
  logic [RB-1:0] table_value;

  // Scan and shift units
  logic signed [W-1:0] scan_re;
  logic signed [W-1:0] scan_im;
  logic                scan_stage;
  bank_t               scan_bank1;
  logic [1:0]          scan_beam1;
  logic                scan_first1;
  logic [4:0]          scan_length;
  logic signed [6:0]  scan_candidate;
  logic signed [6:0]  scan_best;
  logic signed [7:0]  shift_total;

  // Write port
  logic               align_stage;
  bank_t              align_bank;
  logic [2:0]         align_word;
  logic signed [W-1:0]  align_re;
  logic signed [W-1:0]  align_im;
  logic [5:0]           align_distance;
  logic                 format_stage;
  bank_t                format_bank;
  logic [2:0]           format_word;
  logic signed [W+16:0] format_value_re;
  logic signed [W+16:0] format_value_im;
  logic signed [W-1:0]  emit_re;
  logic signed [W-1:0]  emit_im;
  logic signed [7:0]    emit_total;
  logic signed [6:0]    emit_clipped;
  logic [5:0]           emit_distance;
  logic signed [15:0] rounded_re;
  logic signed [15:0] rounded_im;
  logic               read_holdoff;

  // Advance the phase; a record may start at the end of a period or when nothing is in flight
  // The phase holds at the end of a period while nothing is in flight, so that every start falls in a wrap cycle
  // and solve_start selects neither the banks nor the program word of that cycle.
  always_comb begin
    phase_step = phase + 6'd1;
    accept = solve_start && solve_ready;
    live_restart = {live[BANKS-2:0], accept};
    pointer_restart = (pointer == bank_t'(BANKS - 1)) ? bank_t'(0) : pointer + bank_t'(1);
    wrap_next = wrap ? live_restart == '0 : phase_step == 6'(PERIOD);
    program_phase = wrap_next ? 6'd1 : wrap ? 6'd2 : phase + 6'd2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 6'(PERIOD);
      wrap <= 1'b1;
      live <= '0;
      pointer <= '0;
      solve_ready <= 1'b0;
    end else if (wrap) begin
      phase <= (live_restart == '0) ? 6'(PERIOD) : 6'd1;
      wrap <= live_restart == '0;
      live <= live_restart;
      pointer <= pointer_restart;
      solve_ready <= live_restart == '0;
    end else begin
      phase <= phase_step;
      wrap <= phase_step == 6'(PERIOD);
      solve_ready <= phase_step == 6'(PERIOD);
    end
  end

  // Look up the word a cycle ahead
  // Every wrap takes the period's first word, so that word is looked up in the cycle before each wrap. The word has
  // no reset. The solver sits in a wrap with nothing in flight through its reset, so the clock edges under reset
  // load the first word before a record can start.
  always_ff @(posedge clk) begin
    rom_word <= rom_following;
  end

  bd_solver_program #(
    .N    (N),
    .WORD (WORD)
  ) u_program (
    .phase (program_phase),
    .word  (rom_following)
  );

  // Register the program word with the bank of every unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < N; l++) begin
        issue_valid[l] <= 1'b0;
        accumulate_valid[l] <= 1'b0;
        write_valid[l] <= 1'b0;
      end
      norm_valid <= 1'b0;
      scan_valid <= 1'b0;
      shift_valid <= 1'b0;
      port_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      for (int l = 0; l < N; l++) begin
        issue_valid[l] <= unit_valid(LANE_BITS * l);
        accumulate_valid[l] <= unit_valid(LANE_BITS * l + 15);
        write_valid[l] <= unit_valid(LANE_BITS * l + 32);
      end
      norm_valid <= unit_valid(COMMON);
      scan_valid <= unit_valid(COMMON + 6);
      shift_valid <= unit_valid(COMMON + 13);
      port_valid <= unit_valid(COMMON + 17);
      done_valid <= unit_valid(COMMON + 24);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < N; l++) begin
      issue_conjugate[l] <= rom_word[LANE_BITS * l + 4];
      issue_a[l] <= operand_select(LANE_BITS * l, LANE_BITS * l + 5);
      issue_b[l] <= operand_select(LANE_BITS * l, LANE_BITS * l + 10);
      accumulate_bank[l] <= unit_bank(LANE_BITS * l + 15);
      accumulate_first[l] <= rom_word[LANE_BITS * l + 19];
      accumulate_negate[l] <= rom_word[LANE_BITS * l + 20];
      accumulate_init[l] <= rom_word[LANE_BITS * l + 21];
      accumulate_init_code[l] <= rom_word[LANE_BITS * l + 22 +: 5];
      accumulate_shift[l] <= rom_word[LANE_BITS * l + 27 +: 2];
      accumulate_use_pivot[l] <= rom_word[LANE_BITS * l + 29];
      accumulate_pivot[l] <= rom_word[LANE_BITS * l + 30 +: 2];
      write_bank[l] <= unit_bank(LANE_BITS * l + 32);
      write_code[l] <= rom_word[LANE_BITS * l + 36 +: 5];
      write_clamp[l] <= rom_word[LANE_BITS * l + 41];
    end
    norm_bank <= unit_bank(COMMON);
    norm_pivot <= rom_word[COMMON + 4 +: 2];
    scan_bank <= unit_bank(COMMON + 6);
    scan_beam <= rom_word[COMMON + 10 +: 2];
    scan_first <= rom_word[COMMON + 12];
    shift_bank <= unit_bank(COMMON + 13);
    port_bank <= unit_bank(COMMON + 17);
    port_word <= rom_word[COMMON + 21 +: 3];
    done_bank <= unit_bank(COMMON + 24);
  end

  // Load the record: word w is read in record cycle w+1 and arrives in cycle w+3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_cycle <= 5'd31;
      est_en1 <= 1'b0;
    end else begin
      if (accept) begin
        load_cycle <= 5'd1;
      end else if (load_cycle != 5'd31) begin
        load_cycle <= load_cycle + 5'd1;
      end
      est_en1 <= accept || (load_cycle < 5'd14);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      load_bank <= pointer_restart;
      load_entry <= solve_entry;
      entry[pointer_restart] <= solve_entry;
      est_addr1 <= {solve_entry, 4'd0};
    end else begin
      est_addr1 <= {load_entry, load_cycle[3:0]};
    end
    record_word <= est_dout1;
  end

  // Split the arriving word and load the diagonal fields
  always_comb begin
    load_word = 4'(load_cycle - 5'd3);
    load_high = record_word[31:16];
    load_low = record_word[15:0];
    diagonal_field[0] = load_high;
    diagonal_field[1] = load_low;
    for (int i = 0; i < 2; i++) begin
      diagonal_sum[i] = (diagonal_field[i][15] ? 16'd0 : {1'b0, diagonal_field[i][14:0]}) + 16'(DIAGONAL_LOAD);
      diagonal_loaded[i] = diagonal_sum[i][15] ? 15'h7fff : diagonal_sum[i][14:0];
      scale_now[i] = 3'((5'd15 - bit_length(18'(diagonal_loaded[i]))) >> 1);
    end
  end

  // Prepare the shift of the next word from the scales already known
  always_comb begin
    next_word = 4'(load_cycle - 5'd2);
    next_exponent = (next_word == 4'd9) ? record_word[4:0] : exponent[load_bank];
    next_shift = '0;
    case (next_word)
      4'd2: next_shift = cross_shift(0, 1);
      4'd3: next_shift = cross_shift(0, 2);
      4'd4: next_shift = cross_shift(0, 3);
      4'd5: next_shift = cross_shift(1, 2);
      4'd6: next_shift = cross_shift(1, 3);
      4'd7: next_shift = cross_shift(2, 3);
      4'd9, 4'd10, 4'd11, 4'd12: begin
        next_shift = 6'(signed'({3'd0, scale[load_bank][2'(next_word - 4'd9)]})) + 6'sd6
                     - 6'(signed'({2'd0, next_exponent[4:1]}));
      end
      default: next_shift = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    load_shift <= next_shift;
  end

  // Scale the arriving word: first stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diagonal_stage <= 1'b0;
      general_stage <= 1'b0;
    end else begin
      diagonal_stage <= (load_cycle == 5'd3) || (load_cycle == 5'd4);
      general_stage <= (load_cycle >= 5'd5 && load_cycle <= 5'd10) || (load_cycle >= 5'd12 && load_cycle <= 5'd15);
    end
  end

  always_ff @(posedge clk) begin
    diagonal_pair <= {load_word[0], 1'b0};
    for (int i = 0; i < 2; i++) begin
      diagonal_value[i] <= diagonal_loaded[i];
      diagonal_scale[i] <= scale_now[i];
    end
    if (load_cycle == 5'd3 || load_cycle == 5'd4) begin
      scale[load_bank][{load_word[0], 1'b0}] <= scale_now[0];
      scale[load_bank][{load_word[0], 1'b1}] <= scale_now[1];
    end
    if (load_cycle == 5'd11) begin
      exponent[load_bank] <= record_word[4:0];
      copy_group <= {record_word[23:16], record_word[4:0]};
    end
    if (load_cycle == 5'd16) begin
      copy_timing <= record_word;
    end
    general_code <= (load_word < 4'd9) ? 5'(load_word + 4'd2) : 5'(load_word + 4'd1);
    general_re <= ($signed({load_high, 18'd0})) >>> (6'sd17 - load_shift);
    general_im <= ($signed({load_low, 18'd0})) >>> (6'sd17 - load_shift);
  end

  // Scale the arriving word: second stage, rounding and saturation
  // A diagonal times 4^k is below 2^15, so the diagonal needs neither rounding nor a limit.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      diagonal_result[i] = (W - 1)'(diagonal_value[i]) << {diagonal_scale[i], 1'b0} << (W - 16);
    end
    general_result_re = round_general(general_re);
    general_result_im = round_general(general_im);
  end

  // Lane operands: the first from the matrix, reciprocals and responses, the second from everything else
  always_comb begin
    for (int l = 0; l < N; l++) begin
      {lane_a_re[l], lane_a_im[l]} = read_first(issue_a[l]);
      {lane_b_re[l], lane_b_im[l]} = read_second(issue_b[l]);
    end
  end

  // Read the initial value and the pivot bit length, and find the shift of each operation
  always_ff @(posedge clk) begin
    for (int l = 0; l < N; l++) begin
      logic [4:0] shift_code;
      {init_re[l], init_im[l]} <= read_init(accumulate_init_code[l], accumulate_bank[l]);
      init_used[l] <= accumulate_init[l];
      case (accumulate_shift[l])
        2'd1: shift_code = 5'(RB - 1 - F);
        2'd2: shift_code = 5'(F);
        default: shift_code = 5'd0;
      endcase
      if (accumulate_use_pivot[l]) begin
        shift_code = shift_code + 5'(pivot_bits[accumulate_bank[l]][accumulate_pivot[l]]);
      end
      lane_shift[l] <= shift_code;
    end
  end

  // Start each operation with its initial value and the rounding half
  always_comb begin
    for (int l = 0; l < N; l++) begin
      lane_start_re[l] = (lane_shift[l] == 5'd0) ? '0 : ACC'(1) <<< (lane_shift[l] - 5'd1);
      lane_start_im[l] = lane_start_re[l];
      if (init_used[l]) begin
        lane_start_re[l] = lane_start_re[l] + (ACC'(init_re[l]) <<< F);
        lane_start_im[l] = lane_start_im[l] + (ACC'(init_im[l]) <<< F);
      end
    end
  end

  for (genvar l = 0; l < N; l++) begin : g_lane
    bd_solver_lane #(
      .W (W)
    ) u_lane (
      .clk               (clk),
      .issue_conjugate   (issue_conjugate[l]),
      .a_re              (lane_a_re[l]),
      .a_im              (lane_a_im[l]),
      .b_re              (lane_b_re[l]),
      .b_im              (lane_b_im[l]),
      .accumulate_valid  (accumulate_valid[l]),
      .accumulate_first  (accumulate_first[l]),
      .accumulate_negate (accumulate_negate[l]),
      .start_re          (lane_start_re[l]),
      .start_im          (lane_start_im[l]),
      .start_shift       (lane_shift[l]),
      .result_re         (lane_result_re[l]),
      .result_im         (lane_result_im[l]),
      .result_below_one  (lane_below_one[l])
    );
  end

  // Clamp a pivot to a positive real value
  always_comb begin
    for (int l = 0; l < N; l++) begin
      lane_write_re[l] = lane_result_re[l];
      lane_write_im[l] = lane_result_im[l];
      if (write_clamp[l]) begin
        lane_write_re[l] = lane_below_one[l] ? W'(1) : lane_result_re[l];
        lane_write_im[l] = '0;
      end
    end
  end

  // Write the register file from the load unit, the lanes and the pivot unit
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int a = 0; a < 4; a++) begin
        if (diagonal_stage && load_bank == bank_t'(bank) && diagonal_pair == 2'(a & 2)) begin
          diagonal[bank][a] <= signed'({1'b0, diagonal_result[a & 1]});
        end
        for (int l = 0; l < N; l++) begin
          if (write_valid[l] && write_bank[l] == bank_t'(bank) && write_code[l] == 5'(a)) begin
            diagonal[bank][a] <= lane_write_re[l];
          end
        end
      end
      for (int c = 0; c < 13; c++) begin
        if (general_stage && load_bank == bank_t'(bank) && general_code == complex_code(c)) begin
          complex_re[bank][c] <= general_result_re;
          complex_im[bank][c] <= general_result_im;
        end
        for (int l = 0; l < N; l++) begin
          if (write_valid[l] && write_bank[l] == bank_t'(bank) && write_code[l] == complex_code(c)) begin
            complex_re[bank][c] <= lane_write_re[l];
            complex_im[bank][c] <= lane_write_im[l];
          end
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (norm_valid && norm_bank == bank_t'(bank) && norm_pivot == 2'(j)) begin
          pivot_bits[bank][j] <= pivot_length;
        end
        if (norm_stage2 && norm_bank2 == bank_t'(bank) && norm_pivot2 == 2'(j)) begin
          reciprocal[bank][j] <= table_value;
        end
      end
    end
  end

  // Find the pivot length, normalize the pivot and look up its reciprocal
  always_comb begin
    pivot_value = diagonal[norm_bank][norm_pivot][RB-1:0];
    pivot_length = bit_length(18'(pivot_value));
    normalized = norm_value1 << (5'(RB) - norm_length1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_stage1 <= 1'b0;
      norm_stage2 <= 1'b0;
    end else begin
      norm_stage1 <= norm_valid;
      norm_stage2 <= norm_stage1;
    end
  end

  always_ff @(posedge clk) begin
    norm_bank1 <= norm_bank;
    norm_pivot1 <= norm_pivot;
    norm_value1 <= pivot_value;
    norm_length1 <= pivot_length;
    norm_bank2 <= norm_bank1;
    norm_pivot2 <= norm_pivot1;
    norm_index2 <= normalized[RB-2:RB-1-TB];
  end

  bd_solver_recip u_recip (
    .index (norm_index2),
    .value (table_value)
  );

  // Scan the weights for the largest exponent
  always_comb begin
    scan_re = complex_re[scan_bank][4'(6) + 4'(scan_beam)];
    scan_im = complex_im[scan_bank][4'(6) + 4'(scan_beam)];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_stage <= 1'b0;
    end else begin
      scan_stage <= scan_valid;
    end
  end

  always_ff @(posedge clk) begin
    scan_bank1 <= scan_bank;
    scan_beam1 <= scan_beam;
    scan_first1 <= scan_first;
    scan_length <= larger_length(magnitude_length(scan_re), magnitude_length(scan_im));
  end

  always_comb begin
    scan_candidate = SCAN_EMPTY;
    if (scan_length != '0) begin
      scan_candidate = 7'(scan_length) + 7'(scale[scan_bank1][scan_beam1]);
    end
    scan_best = largest[scan_bank1];
    if (scan_first1 || scan_candidate > scan_best) begin
      scan_best = scan_candidate;
    end
  end

  // Derive the weight shift from the largest exponent
  always_comb begin
    shift_total = 8'(11 + F) + 8'(({1'b0, exponent[shift_bank]} + 6'd1) >> 1)
                  - 8'(largest[shift_bank]);
  end

  always_ff @(posedge clk) begin
    if (scan_stage) begin
      largest[scan_bank1] <= scan_best;
    end
    if (shift_valid) begin
      if (largest[shift_bank] == SCAN_EMPTY || shift_total > 8'sd31) begin
        wshift[shift_bank] <= 5'd31;
      end else if (shift_total < 8'sd0) begin
        wshift[shift_bank] <= 5'd0;
      end else begin
        wshift[shift_bank] <= 5'(shift_total);
      end
    end
  end

  // Format a weight: first stage selects the weight and finds its shift
  always_comb begin
    emit_re = complex_re[port_bank][4'(6) + 4'(port_word[1:0])];
    emit_im = complex_im[port_bank][4'(6) + 4'(port_word[1:0])];
    emit_total = 8'(scale[port_bank][port_word[1:0]]) + 8'(wshift[port_bank]) + 8'(4 - F)
                 - 8'(({1'b0, exponent[port_bank]} + 6'd1) >> 1);
    if (emit_total > 8'sd16) begin
      emit_clipped = 7'sd16;
    end else if (emit_total < -8'(W)) begin
      emit_clipped = -7'(W);
    end else begin
      emit_clipped = 7'(emit_total);
    end
    emit_distance = 6'(7'sd16 - emit_clipped);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_stage <= 1'b0;
      format_stage <= 1'b0;
    end else begin
      align_stage <= port_valid;
      format_stage <= align_stage;
    end
  end

  always_ff @(posedge clk) begin
    align_bank <= port_bank;
    align_word <= port_word;
    align_re <= emit_re;
    align_im <= emit_im;
    align_distance <= emit_distance;
  end

  // Format a weight: second stage shifts with one guard bit
  always_ff @(posedge clk) begin
    format_bank <= align_bank;
    format_word <= align_word;
    format_value_re <= $signed({align_re, 17'd0}) >>> align_distance;
    format_value_im <= $signed({align_im, 17'd0}) >>> align_distance;
  end

  // Format a weight: third stage rounds and saturates to 16 bits
  always_comb begin
    rounded_re = round_weight(format_value_re);
    rounded_im = round_weight(format_value_im);
  end

  // Drive the weight port: results first, firmware reads in the free cycles
  assign wgt_wmask0 = 4'hF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_en0 <= 1'b0;
      wgt_we0 <= 1'b0;
      wgt_rd_grant <= 1'b0;
      read_holdoff <= 1'b0;
      solve_done <= 1'b0;
    end else begin
      wgt_en0 <= 1'b0;
      wgt_we0 <= 1'b0;
      wgt_rd_grant <= 1'b0;
      read_holdoff <= wgt_rd_grant;
      if (format_stage) begin
        wgt_en0 <= 1'b1;
        wgt_we0 <= 1'b1;
      end else if (wgt_rd_req && !wgt_rd_grant && !read_holdoff) begin
        wgt_en0 <= 1'b1;
        wgt_rd_grant <= 1'b1;
      end
      solve_done <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (format_stage) begin
      wgt_addr0 <= {entry[format_bank], 1'b0, format_word};
      case (format_word)
        3'd4: wgt_din0 <= {27'd0, wshift[format_bank]};
        3'd5: wgt_din0 <= copy_timing;
        3'd6: wgt_din0 <= {8'd0, copy_group[12:5], 11'd0, copy_group[4:0]};
        default: wgt_din0 <= {rounded_re, rounded_im};
      endcase
    end else begin
      wgt_addr0 <= wgt_rd_addr;
    end
    done_entry <= entry[done_bank];
  end

  // Valid bit of one unit of the program word, for a record that is in flight
  function automatic logic unit_valid(input int position);
    logic [2:0] age;
    age = rom_word[position + 1 +: 3];
    return rom_word[position] && (int'(age) < BANKS) && (wrap ? live_restart[age[1:0]] : live[age[1:0]]);
  endfunction

  // Bank of one unit of the program word
  function automatic bank_t unit_bank(input int position);
    return bank_of(rom_word[position + 1 +: 3], wrap ? pointer_restart : pointer);
  endfunction

  function automatic bank_t bank_of(input logic [2:0] age, input bank_t current);
    logic signed [3:0] bank;
    bank = 4'(signed'({2'd0, current})) - 4'(signed'({1'b0, age}));
    if (bank < 4'sd0) begin
      bank = bank + 4'(BANKS);
    end
    return bank_t'(bank);
  endfunction

  // Register code of complex slot c
  function automatic logic [4:0] complex_code(input int c);
    return (c < 10) ? 5'(c + 4) : 5'(c + 8);
  endfunction

  // Operand select of one issue unit, one bit per bank and register code
  // The selects are decoded here so that the register file read is a plain AND-OR.
  function automatic logic [BANKS-1:0][31:0] operand_select(input int position, input int field);
    logic [BANKS-1:0][31:0] select;
    bank_t                  bank_used;
    bank_used = unit_bank(position);
    for (int bank = 0; bank < BANKS; bank++) begin
      select[bank] = (bank_used == bank_t'(bank)) ? 32'd1 << rom_word[field +: 5] : '0;
    end
    return select;
  endfunction

  // Read a first operand as {re, im}: pivots, cross terms, reciprocals and responses
  function automatic logic [2*W-1:0] read_first(input logic [BANKS-1:0][31:0] select);
    logic [BANKS*15-1:0][2*W-1:0] terms;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int a = 0; a < 3; a++) begin
        terms[bank * 15 + a] = select[bank][a] ? {diagonal[bank][a], W'(0)} : '0;
      end
      for (int c = 0; c < 6; c++) begin
        terms[bank * 15 + 3 + c] = select[bank][c + 4] ? {complex_re[bank][c], complex_im[bank][c]} : '0;
      end
      for (int j = 0; j < 4; j++) begin
        terms[bank * 15 + 9 + j] = select[bank][j + 14] ? {1'b0, reciprocal[bank][j], W'(0)} : '0;
      end
      for (int c = 10; c < 12; c++) begin
        terms[bank * 15 + 3 + c] = select[bank][c + 8] ? {complex_re[bank][c], complex_im[bank][c]} : '0;
      end
    end
    return merge(terms);
  endfunction

  // Read a second operand as {re, im}: matrix, right-hand side and responses
  function automatic logic [2*W-1:0] read_second(input logic [BANKS-1:0][31:0] select);
    logic [BANKS*15-1:0][2*W-1:0] terms;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int a = 1; a < 4; a++) begin
        terms[bank * 15 + a - 1] = select[bank][a] ? {diagonal[bank][a], W'(0)} : '0;
      end
      for (int c = 0; c < 10; c++) begin
        terms[bank * 15 + 3 + c] = select[bank][c + 4] ? {complex_re[bank][c], complex_im[bank][c]} : '0;
      end
      for (int c = 11; c < 13; c++) begin
        terms[bank * 15 + 2 + c] = select[bank][c + 8] ? {complex_re[bank][c], complex_im[bank][c]} : '0;
      end
    end
    return merge(terms);
  endfunction

  // OR the selected operands pairwise, as a balanced tree
  function automatic logic [2*W-1:0] merge(input logic [BANKS*15-1:0][2*W-1:0] terms);
    logic [BANKS*15-1:0][2*W-1:0] level;
    level = terms;
    for (int width = BANKS * 15; width > 1; width = (width + 1) / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        level[i] = level[2 * i] | level[2 * i + 1];
      end
      if (width % 2 == 1) begin
        level[width / 2] = level[width - 1];
      end
    end
    return level[0];
  endfunction

  // Read an initial value as {re, im}
  function automatic logic [2*W-1:0] read_init(input logic [4:0] code, input bank_t bank);
    logic [2*W-1:0] value;
    value = '0;
    case (code)
      5'd6, 5'd8, 5'd10, 5'd11, 5'd12: begin
        value = {complex_re[bank][4'(code - 5'd4)], complex_im[bank][4'(code - 5'd4)]};
      end
      default: value = '0;
    endcase
    return value;
  endfunction

  function automatic logic signed [5:0] cross_shift(input int a, input int b);
    return 6'(scale[load_bank][a]) + 6'(scale[load_bank][b]) + 6'(W - 16);
  endfunction

  function automatic logic [4:0] bit_length(input logic [17:0] value);
    logic [4:0] length;
    length = '0;
    for (int i = 0; i < 18; i++) begin
      if (value[i]) begin
        length = 5'(i + 1);
      end
    end
    return length;
  endfunction

  // Bit length of |value| without the negation: for a negative value, the bit length of ~value, one more when
  // ~value has no zero below its top one, so that ~value + 1 is a power of two
  function automatic logic [4:0] magnitude_length(input logic signed [W-1:0] value);
    logic [W-1:0] ones;
    logic [4:0]   length;
    ones = value[W-1] ? ~value : value;
    length = bit_length(18'(ones));
    if (value[W-1] && ((ones >> 1) & ~ones) == '0) begin
      length = length + 5'd1;
    end
    return length;
  endfunction

  // The bit length of the larger of two magnitudes is the larger of their bit lengths
  function automatic logic [4:0] larger_length(input logic [4:0] a, input logic [4:0] b);
    return (a > b) ? a : b;
  endfunction

  // Halve with rounding and saturate to W bits
  // The range is tested on the input, so that the adder only spans the bits that are kept.
  function automatic logic signed [W-1:0] round_general(input logic signed [W+15:0] value);
    logic [W:0] sum;
    sum = value[W:0] + (W + 1)'(1);
    if (value > (W + 16)'((1 << W) - 2)) begin
      return {1'b0, {(W - 1){1'b1}}};
    end
    if (value < -(W + 16)'((1 << W) + 1)) begin
      return {1'b1, {(W - 1){1'b0}}};
    end
    return sum[W:1];
  endfunction

  // Halve with rounding and saturate to 16 bits, tested on the input as above
  function automatic logic signed [15:0] round_weight(input logic signed [W+16:0] value);
    logic [16:0] sum;
    sum = value[16:0] + 17'd1;
    if (value > (W + 17)'(65534)) begin
      return 16'sh7FFF;
    end
    if (value < -(W + 17)'(65537)) begin
      return 16'sh8000;
    end
    return sum[16:1];
  endfunction

endmodule

// Solver complex MAC lane

module bd_solver_lane #(
  parameter int W = 18,
  localparam int A = 2 * W + 3
) (
  input  logic                 clk,
  input  logic                 issue_conjugate,
  input  logic signed [W-1:0]  a_re,
  input  logic signed [W-1:0]  a_im,
  input  logic signed [W-1:0]  b_re,
  input  logic signed [W-1:0]  b_im,
  input  logic                 accumulate_valid,
  input  logic                 accumulate_first,
  input  logic                 accumulate_negate,
  input  logic signed [A-1:0]  start_re,
  input  logic signed [A-1:0]  start_im,
  input  logic [4:0]           start_shift,
  output logic signed [W-1:0]  result_re,
  output logic signed [W-1:0]  result_im,
  output logic                 result_below_one
);

  // Widths: a real product, a complex product and the accumulator (A, above)
  localparam int PRODUCT = 2 * W;
  localparam int COMPLEX = 2 * W + 1;

  // Operands
  logic signed [W-1:0] operand_a_re;
  logic signed [W-1:0] operand_a_im;
  logic signed [W-1:0] operand_b_re;
  logic signed [W-1:0] operand_b_im;
  logic                conjugate_1;
  logic                conjugate_2;
  logic                conjugate_3;

  // Partial products in carry-save form: two words whose sum is the product modulo 2^PRODUCT
  logic signed [W-1:0]       multiplicand [4];
  logic signed [W-1:0]       multiplier [4];
  logic [2*PRODUCT-1:0]      carry_save [4];
  logic [PRODUCT-1:0]        partial_sum [4];
  logic [PRODUCT-1:0]        partial_carry [4];

  // Products and accumulator
  logic signed [PRODUCT-1:0] product [4];
  logic signed [PRODUCT-1:0] product_q [4];
  logic                      subtract_re;
  logic                      subtract_im;
  logic [COMPLEX:0]          sum_re;
  logic [COMPLEX:0]          sum_im;
  logic signed [COMPLEX-1:0] product_re;
  logic signed [COMPLEX-1:0] product_im;
  logic                      valid_1;
  logic                      first_1;
  logic                      negate_1;
  logic                      valid_2;
  logic                      first_2;
  logic                      negate_2;
  logic signed [A-1:0]       start_q_re;
  logic signed [A-1:0]       start_q_im;
  logic [4:0]                start_q_shift;
  logic signed [A-1:0]       base_re;
  logic signed [A-1:0]       base_im;
  logic signed [A:0]         total_re;
  logic signed [A:0]         total_im;
  logic signed [A-1:0]       accumulator_re;
  logic signed [A-1:0]       accumulator_im;
  logic [4:0]                shift;
  logic [A-1:0]              kept_mask;
  logic [A-1:0]              sign_mask;
  logic signed [A-1:0]       shifted_re;
  logic signed [A-1:0]       shifted_im;
  logic                      fits_re;
  logic                      fits_im;

  // Register the operands
  always_ff @(posedge clk) begin
    operand_a_re <= a_re;
    operand_a_im <= a_im;
    operand_b_re <= b_re;
    operand_b_im <= b_im;
    conjugate_1 <= issue_conjugate;
    conjugate_2 <= conjugate_1;
    conjugate_3 <= conjugate_2;
  end

  // Pair the real products: re*re, im*im, re*im, im*re
  always_comb begin
    multiplicand[0] = operand_a_re;
    multiplier[0] = operand_b_re;
    multiplicand[1] = operand_a_im;
    multiplier[1] = operand_b_im;
    multiplicand[2] = operand_a_re;
    multiplier[2] = operand_b_im;
    multiplicand[3] = operand_a_im;
    multiplier[3] = operand_b_re;
  end

  // Reduce the partial products to two words in the first stage
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      carry_save[i] = carry_save_product(multiplicand[i], multiplier[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      partial_sum[i] <= carry_save[i][PRODUCT-1:0];
      partial_carry[i] <= carry_save[i][2*PRODUCT-1:PRODUCT];
    end
  end

  // Add the two words in the second stage
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      product[i] = signed'(partial_sum[i] + partial_carry[i]);
    end
  end

  always_ff @(posedge clk) begin
    product_q <= product;
  end

  // Form the complex product in the third stage, inverted for a subtraction
  always_comb begin
    subtract_re = !conjugate_3;
    subtract_im = conjugate_3;
    sum_re = {COMPLEX'(product_q[0]), subtract_re} + {COMPLEX'(product_q[1]) ^ {COMPLEX{subtract_re}}, subtract_re};
    sum_im = {COMPLEX'(product_q[2]), subtract_im} + {COMPLEX'(product_q[3]) ^ {COMPLEX{subtract_im}}, subtract_im};
  end

  always_ff @(posedge clk) begin
    valid_1 <= accumulate_valid;
    first_1 <= accumulate_first;
    negate_1 <= accumulate_negate;
    valid_2 <= valid_1;
    first_2 <= first_1;
    negate_2 <= negate_1;
    product_re <= COMPLEX'(sum_re[COMPLEX:1]) ^ {COMPLEX{negate_1}};
    product_im <= COMPLEX'(sum_im[COMPLEX:1]) ^ {COMPLEX{negate_1}};
  end

  // Register the start value beside the product
  always_ff @(posedge clk) begin
    start_q_re <= start_re;
    start_q_im <= start_im;
    start_q_shift <= start_shift;
  end

  // Accumulate onto the start value or the running sum
  always_comb begin
    base_re = first_2 ? start_q_re : accumulator_re;
    base_im = first_2 ? start_q_im : accumulator_im;
  end

  // Complete the two's complement through the carry into a guard bit, to keep one adder per part
  always_comb begin
    total_re = {base_re, negate_2} + {A'(product_re), negate_2};
    total_im = {base_im, negate_2} + {A'(product_im), negate_2};
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      accumulator_re <= total_re[A:1];
      accumulator_im <= total_im[A:1];
    end
    if (valid_2 && first_2) begin
      shift <= start_q_shift;
      kept_mask <= {A{1'b1}} << start_q_shift;
      sign_mask <= {A{1'b1}} << (6'(start_q_shift) + 6'(W - 1));
    end
  end

  // Shift out the result and saturate; the rounding half is in the start value
  // The saturation and the test for a result below one are read from the accumulator through masks set with the
  // shift, in parallel with the shifter.
  always_comb begin
    shifted_re = accumulator_re >>> shift;
    shifted_im = accumulator_im >>> shift;
    fits_re = &(accumulator_re | ~sign_mask) || ~|(accumulator_re & sign_mask);
    fits_im = &(accumulator_im | ~sign_mask) || ~|(accumulator_im & sign_mask);
    result_re = fits_re ? shifted_re[W-1:0] : {accumulator_re[A-1], {(W - 1){!accumulator_re[A-1]}}};
    result_im = fits_im ? shifted_im[W-1:0] : {accumulator_im[A-1], {(W - 1){!accumulator_im[A-1]}}};
    result_below_one = accumulator_re[A-1] || (accumulator_re & kept_mask) == '0;
  end

  // Signed product as two words, carry above sum, whose sum is a * b modulo 2^PRODUCT
  // The rows are those of the modified Baugh-Wooley form: a_i b_j, inverted where exactly one of i and j is the sign
  // bit, and the constant 2^W + 2^(2W-1). Full adders (3:2 compressors) reduce them in first-in, first-out order,
  // which gives a tree of logarithmic depth: compressor k takes rows 3k to 3k+2 and appends rows W+1+2k and W+2+2k,
  // and the last two rows are the result. Only the second stage has a carry-propagate adder.
  localparam int ROWS = W + 1;
  localparam int QUEUE = 3 * W - 1;

  function automatic logic [2*PRODUCT-1:0] carry_save_product(input logic signed [W-1:0] a,
                                                              input logic signed [W-1:0] b);
    logic [PRODUCT-1:0] queue [QUEUE];
    logic [PRODUCT-1:0] x;
    logic [PRODUCT-1:0] y;
    logic [PRODUCT-1:0] z;
    for (int j = 0; j < W; j++) begin
      queue[j] = '0;
      for (int i = 0; i < W; i++) begin
        queue[j][i + j] = (a[i] & b[j]) ^ ((i == W - 1) != (j == W - 1));
      end
    end
    queue[W] = (PRODUCT'(1) << W) | (PRODUCT'(1) << (PRODUCT - 1));
    for (int k = 0; k < ROWS - 2; k++) begin
      x = queue[3 * k];
      y = queue[3 * k + 1];
      z = queue[3 * k + 2];
      queue[ROWS + 2 * k] = x ^ y ^ z;
      queue[ROWS + 2 * k + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    return {queue[QUEUE - 1], queue[QUEUE - 2]};
  endfunction

endmodule

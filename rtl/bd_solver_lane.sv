// Solver complex MAC lane

module bd_solver_lane (
  input  logic               clk,
  input  logic               issue_conjugate,
  input  logic signed [13:0] a_re,
  input  logic signed [13:0] a_im,
  input  logic signed [13:0] b_re,
  input  logic signed [13:0] b_im,
  input  logic               accumulate_valid,
  input  logic               accumulate_first,
  input  logic               accumulate_negate,
  input  logic signed [30:0] start_re,
  input  logic signed [30:0] start_im,
  input  logic [4:0]         start_shift,
  output logic signed [13:0] result_re,
  output logic signed [13:0] result_im,
  output logic               result_below_one
);

  // Operands
  logic signed [13:0] operand_a_re;
  logic signed [13:0] operand_a_im;
  logic signed [13:0] operand_b_re;
  logic signed [13:0] operand_b_im;
  logic               conjugate_1;
  logic               conjugate_2;
  logic               conjugate_3;

  // Partial products, by three slices of the second operand
  logic signed [13:0] multiplicand [4];
  logic signed [13:0] multiplier [4];
  logic signed [18:0] partial_high [4];
  logic signed [19:0] partial_middle [4];
  logic signed [18:0] partial_low [4];

  // Products and accumulator
  logic signed [27:0] product [4];
  logic signed [27:0] product_q [4];
  logic               subtract_re;
  logic               subtract_im;
  logic [29:0]        sum_re;
  logic [29:0]        sum_im;
  logic signed [28:0] product_re;
  logic signed [28:0] product_im;
  logic               valid_1;
  logic               first_1;
  logic               negate_1;
  logic               valid_2;
  logic               first_2;
  logic               negate_2;
  logic signed [30:0] start_q_re;
  logic signed [30:0] start_q_im;
  logic [4:0]         start_q_shift;
  logic signed [30:0] base_re;
  logic signed [30:0] base_im;
  logic signed [31:0] total_re;
  logic signed [31:0] total_im;
  logic signed [30:0] accumulator_re;
  logic signed [30:0] accumulator_im;
  logic [4:0]         shift;
  logic [30:0]        kept_mask;
  logic [30:0]        sign_mask;
  logic signed [30:0] shifted_re;
  logic signed [30:0] shifted_im;
  logic               fits_re;
  logic               fits_im;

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

  // Multiply by the slices of the multiplier in the first stage
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      partial_high[i] <= high_rows(multiplicand[i], multiplier[i][13:9]);
      partial_middle[i] <= middle_rows(multiplicand[i], multiplier[i][8:4]);
      partial_low[i] <= low_rows(multiplicand[i], multiplier[i][3:0]);
    end
  end

  // Add the slices in the second stage
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      product[i] = (28'(partial_high[i]) <<< 9) + (28'(partial_middle[i]) <<< 4) + 28'(partial_low[i]);
    end
  end

  always_ff @(posedge clk) begin
    product_q <= product;
  end

  // Form the complex product in the third stage, inverted for a subtraction
  always_comb begin
    subtract_re = !conjugate_3;
    subtract_im = conjugate_3;
    sum_re = {29'(product_q[0]), subtract_re} + {29'(product_q[1]) ^ {29{subtract_re}}, subtract_re};
    sum_im = {29'(product_q[2]), subtract_im} + {29'(product_q[3]) ^ {29{subtract_im}}, subtract_im};
  end

  always_ff @(posedge clk) begin
    valid_1 <= accumulate_valid;
    first_1 <= accumulate_first;
    negate_1 <= accumulate_negate;
    valid_2 <= valid_1;
    first_2 <= first_1;
    negate_2 <= negate_1;
    product_re <= 29'(sum_re[29:1]) ^ {29{negate_1}};
    product_im <= 29'(sum_im[29:1]) ^ {29{negate_1}};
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
    total_re = {base_re, negate_2} + {31'(product_re), negate_2};
    total_im = {base_im, negate_2} + {31'(product_im), negate_2};
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      accumulator_re <= total_re[31:1];
      accumulator_im <= total_im[31:1];
    end
    if (valid_2 && first_2) begin
      shift <= start_q_shift;
      kept_mask <= {31{1'b1}} << start_q_shift;
      sign_mask <= {31{1'b1}} << (6'(start_q_shift) + 6'd13);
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
    result_re = fits_re ? shifted_re[13:0] : {accumulator_re[30], {13{!accumulator_re[30]}}};
    result_im = fits_im ? shifted_im[13:0] : {accumulator_im[30], {13{!accumulator_im[30]}}};
    result_below_one = accumulator_re[30] || (accumulator_re & kept_mask) == '0;
  end

  // Slice products as sums of shifted rows, paired for a balanced adder tree
  // Written out rather than as a multiply, because the Booth mapping of a 5-bit slice was 1.3 ns slower.
  function automatic logic signed [18:0] high_rows(input logic signed [13:0] a, input logic [4:0] b);
    logic signed [18:0] x;
    x = 19'(a);
    return ((b[0] ? x : '0) + (b[1] ? x <<< 1 : '0)) + ((b[2] ? x <<< 2 : '0) + (b[3] ? x <<< 3 : '0))
           - (b[4] ? x <<< 4 : '0);
  endfunction

  function automatic logic signed [19:0] middle_rows(input logic signed [13:0] a, input logic [4:0] b);
    logic signed [19:0] x;
    x = 20'(a);
    return ((b[0] ? x : '0) + (b[1] ? x <<< 1 : '0)) + ((b[2] ? x <<< 2 : '0) + (b[3] ? x <<< 3 : '0))
           + (b[4] ? x <<< 4 : '0);
  endfunction

  function automatic logic signed [18:0] low_rows(input logic signed [13:0] a, input logic [3:0] b);
    logic signed [18:0] x;
    x = 19'(a);
    return ((b[0] ? x : '0) + (b[1] ? x <<< 1 : '0)) + ((b[2] ? x <<< 2 : '0) + (b[3] ? x <<< 3 : '0));
  endfunction

endmodule

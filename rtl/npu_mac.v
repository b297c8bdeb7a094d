// Booth multiply-accumulate

module npu_mac (
  input             clk,
  input      [7:0]  weight,
  input      [11:0] booth,
  input             valid,
  input             first,
  input      [22:0] bias,
  output     [47:0] accumulator
);

  reg [15:0] sum_q;
  reg [15:0] carry_q;
  reg [15:0] product_q;
  reg [22:0] bias_q;
  reg [23:0] accumulator_sum;
  reg [23:0] accumulator_carry;

  wire [15:0] multiplicand = {{8{weight[7]}}, weight};

  // select each partial product from its Booth digit
  wire [15:0] partial [0:3];
  wire [15:0] negate_bits;

  genvar digit;
  generate
    for (digit = 0; digit < 4; digit = digit + 1) begin : g_partial
      wire one = booth[3 * digit];
      wire two = booth[3 * digit + 1];
      wire negative = booth[3 * digit + 2];
      wire [15:0] magnitude = two ? {multiplicand[14:0], 1'b0} : (one ? multiplicand : 16'd0);
      wire [15:0] signed_magnitude = negative ? ~magnitude : magnitude;
      assign partial[digit] = signed_magnitude << (2 * digit);
      assign negate_bits[2 * digit] = negative;
      assign negate_bits[2 * digit + 1] = 1'b0;
    end
  endgenerate

  assign negate_bits[15:8] = 8'd0;

  // compress five rows to carry-save form
  wire [15:0] sum_a = partial[0] ^ partial[1] ^ partial[2];
  wire [15:0] carry_a = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  wire [15:0] sum_b = partial[3] ^ negate_bits ^ sum_a;
  wire [15:0] carry_b = ((partial[3] & negate_bits) | (partial[3] & sum_a) | (negate_bits & sum_a)) << 1;
  wire [15:0] sum_c = carry_a ^ sum_b ^ carry_b;
  wire [15:0] carry_c = ((carry_a & sum_b) | (carry_a & carry_b) | (sum_b & carry_b)) << 1;

  always @(posedge clk) begin
    sum_q <= sum_c;
    carry_q <= carry_c;
  end

  // resolve the product, and take the bias of the group's layer
  always @(posedge clk) begin
    product_q <= sum_q + carry_q;
    bias_q <= bias;
  end

  // The accumulator stays in carry-save form, so that its loop is one
  // full-adder row and the first and valid selects. The requantizer adds the
  // two rows. The first product of a group loads the bias beside it.
  wire [23:0] extended = {{8{product_q[15]}}, product_q};
  wire [23:0] next_sum = accumulator_sum ^ accumulator_carry ^ extended;
  wire [23:0] next_carry = ((accumulator_sum & accumulator_carry) | (accumulator_sum & extended) | (accumulator_carry & extended)) << 1;

  always @(posedge clk) begin
    if (valid) begin
      accumulator_sum <= first ? {bias_q[22], bias_q} : next_sum;
      accumulator_carry <= first ? extended : next_carry;
    end
  end

  assign accumulator = {accumulator_carry, accumulator_sum};

endmodule

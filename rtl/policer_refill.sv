module policer_refill (
  input  logic [27:0] product_sum,
  input  logic [27:0] product_carry,
  input  logic [3:0]  exponent,
  input  logic [5:0]  phase,
  input  logic [23:0] bucket,
  input  logic [15:0] burst,
  output logic [23:0] refilled
);

  // scale both product vectors
  logic [43:0] shifted_sum;
  logic [43:0] shifted_carry;

  assign shifted_sum = {16'd0, product_sum} << exponent;
  assign shifted_carry = {16'd0, product_carry} << exponent;

  // bucket plus fill, kept in 1/16384 byte so that the fill is truncated only after the carries out of its low six
  // bits and the stamp's phase are added
  logic [43:0] total_sum;
  logic [43:0] total_carry;

  policer_csa #(.WIDTH(44)) u_csa_total (
    .a        (shifted_sum),
    .b        (shifted_carry),
    .c        ({14'd0, bucket, phase}),
    .carry_in (1'b0),
    .sum      (total_sum),
    .carry    (total_carry)
  );

  logic [23:0] refilled_unclipped;

  assign refilled_unclipped = 24'((total_sum + total_carry) >> 6);

  // burst comparison beside the sum
  logic [44:0] margin_sum;
  logic [44:0] margin_carry;
  logic        over;

  policer_csa #(.WIDTH(45)) u_csa_margin (
    .a        ({1'b0, total_sum}),
    .b        ({1'b0, total_carry}),
    .c        (~{15'd0, burst, 14'd0}),
    .carry_in (1'b1),
    .sum      (margin_sum),
    .carry    (margin_carry)
  );

  assign over = $signed(margin_sum + margin_carry) >= 45'sd0;

  assign refilled = over ? {burst, 8'd0} : refilled_unclipped;

endmodule

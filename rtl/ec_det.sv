// Determinant and numerators of the regularized 2x2 solve. The correlation
// words arrive on consecutive cycles (r00 and r01, then r11), so a and b are
// formed one cycle ahead of c. Each 31-bit product is split at bit 16 of its
// second operand over two stages, and det = a*c - b*b is kept at full width
// because a correlated reference cancels all but its low bits.
module ec_det (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_in,
  input  logic [60:0] corr_word,
  input  logic [2:0]  delta_exponent,
  input  logic [16:0] step_mag,
  input  logic        step_neg,
  output logic        valid_out,
  output logic [61:0] det,
  output logic [47:0] n0_mag,
  output logic [47:0] n1_mag,
  output logic        n0_neg,
  output logic        n1_neg
);

  logic [30:0] delta;
  logic [30:0] b_word;

  assign delta = 31'd1 << (5'd16 + 5'(delta_exponent));
  assign b_word = corr_word[60:30];

  // Stage A: a and b from word 2l
  logic        a_valid;
  logic [30:0] a_value;
  logic [30:0] b_mag;
  logic        b_neg;
  logic [16:0] a_step_mag;
  logic        a_step_neg;

  always_ff @(posedge clk) begin
    a_value <= {1'b0, corr_word[29:0]} + delta;
    b_neg <= b_word[30];
    b_mag <= b_word[30] ? 31'd0 - b_word : b_word;
    a_step_mag <= step_mag;
    a_step_neg <= step_neg;
  end

  // Stage C: c from word 2l+1
  logic        c_valid;
  logic [30:0] c_value;
  logic [30:0] c_a;
  logic [30:0] c_b;
  logic        c_b_neg;
  logic [16:0] c_step_mag;
  logic        c_step_neg;

  always_ff @(posedge clk) begin
    c_value <= {1'b0, corr_word[29:0]} + delta;
    c_a <= a_value;
    c_b <= b_mag;
    c_b_neg <= b_neg;
    c_step_mag <= a_step_mag;
    c_step_neg <= a_step_neg;
  end

  // Stage P: partial products
  logic        p_valid;
  logic [46:0] ac_low;
  logic [45:0] ac_high;
  logic [46:0] bb_low;
  logic [45:0] bb_high;
  logic [32:0] n0_low;
  logic [31:0] n0_high;
  logic [32:0] n1_low;
  logic [31:0] n1_high;
  logic        p_n0_neg;
  logic        p_n1_neg;

  always_ff @(posedge clk) begin
    ac_low <= c_a * c_value[15:0];
    ac_high <= c_a * c_value[30:16];
    bb_low <= c_b * c_b[15:0];
    bb_high <= c_b * c_b[30:16];
    n0_low <= c_step_mag * c_value[15:0];
    n0_high <= c_step_mag * c_value[30:16];
    n1_low <= c_step_mag * c_b[15:0];
    n1_high <= c_step_mag * c_b[30:16];
    p_n0_neg <= c_step_neg;
    p_n1_neg <= ~(c_step_neg ^ c_b_neg);
  end

  // Stage S: sums
  always_ff @(posedge clk) begin
    det <= 62'({ac_high, 16'd0}) + 62'(ac_low) - 62'({bb_high, 16'd0}) - 62'(bb_low);
    n0_mag <= 48'({n0_high, 16'd0}) + 48'(n0_low);
    n1_mag <= 48'({n1_high, 16'd0}) + 48'(n1_low);
    n0_neg <= p_n0_neg;
    n1_neg <= p_n1_neg;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      c_valid <= 1'b0;
      p_valid <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      a_valid <= valid_in;
      c_valid <= a_valid;
      p_valid <= c_valid;
      valid_out <= p_valid;
    end
  end

  // The regularization keeps the matrix positive definite, and det stays
  // below 2^61, so a set top bit means the subtraction went negative.
  det_positive_check: assert property (@(posedge clk) disable iff (!rst_n) !valid_out || ((det != 62'd0) && !det[61]));

endmodule

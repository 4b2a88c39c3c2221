// Restoring division of two 15-bit numerators by one normalized 16-bit
// divisor, giving floor(n * 2^15 / d) for each. Every numerator is below the
// divisor, so the remainder fits 16 bits and the quotient 15 bits. Messages
// come at least two cycles apart, so the second numerator follows the first
// through the same eight stages one cycle later (one quotient bit in the
// first stage, two in each of the others).
module ec_divider #(
  parameter int SIDE = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            valid_in,
  input  logic [15:0]     divisor,
  input  logic [14:0]     dividend0,
  input  logic [14:0]     dividend1,
  input  logic [SIDE-1:0] side_in,
  output logic [7:0]      second_in_stage,
  output logic            valid_out,
  output logic [14:0]     quotient0,
  output logic [14:0]     quotient1,
  output logic [SIDE-1:0] side_out
);

  localparam int STAGES = 8;

  // One quotient bit: {bit, new remainder}
  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic [15:0] divisor_value);
    logic [16:0] doubled;
    logic [15:0] difference;
    doubled = {remainder, 1'b0};
    difference = doubled[15:0] - divisor_value;
    if (doubled < {1'b0, divisor_value}) begin
      divide_step = {1'b0, doubled[15:0]};
    end else begin
      divide_step = {1'b1, difference};
    end
  endfunction

  // Second numerator, one cycle behind the first
  logic            second_valid;
  logic [15:0]     second_divisor;
  logic [14:0]     second_dividend;
  logic [SIDE-1:0] second_side;

  logic second_clk;

  ec_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (valid_in) begin
      second_divisor <= divisor;
      second_dividend <= dividend1;
      second_side <= side_in;
    end
  end

  logic [STAGES:0]           stage_valid;
  logic [STAGES:0]           stage_second;
  logic [STAGES-1:0][15:0]   stage_divisor;
  logic [STAGES-1:0][15:0]   stage_remainder;
  // Stage s adds its quotient bits below those of the stages before it, so
  // after stage s the quotient has (s+1)^2 bits, kept at [(s+1)^2-1 : s^2].
  logic [STAGES*STAGES-1:0]  quotient_bits;
  logic [STAGES:0][SIDE-1:0] stage_side;

  assign stage_valid[0] = valid_in | second_valid;
  assign stage_second[0] = second_valid;
  assign stage_divisor[0] = second_valid ? second_divisor : divisor;
  assign stage_remainder[0] = {1'b0, second_valid ? second_dividend : dividend0};
  assign stage_side[0] = second_side;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int BITS = (s == 0) ? 1 : 2;

    logic [15:0]     remainder;
    logic [BITS-1:0] bits;
    logic [16:0]     step;

    always_comb begin
      remainder = stage_remainder[s];
      bits = '0;
      step = '0;
      for (int b = BITS - 1; b >= 0; b--) begin
        step = divide_step(remainder, stage_divisor[s]);
        bits[b] = step[16];
        remainder = step[15:0];
      end
    end

    localparam int DONE = s * s;
    localparam int WIDTH = 2 * s + 1;

    // Open on both numerators' edges
    logic stage_clk;

    ec_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_valid[s]),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    if (s == 0) begin : g_first
      always_ff @(posedge stage_clk) begin
        quotient_bits[0] <= bits[0];
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        quotient_bits[DONE +: WIDTH] <= {quotient_bits[(s-1)*(s-1) +: WIDTH - BITS], bits};
      end
    end

    always_ff @(posedge stage_clk) begin
      stage_side[s+1] <= stage_side[s];
    end

    // The last stage's remainder is not needed
    if (s < STAGES - 1) begin : g_carry
      always_ff @(posedge stage_clk) begin
        stage_divisor[s+1] <= stage_divisor[s];
        stage_remainder[s+1] <= remainder;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[s+1] <= 1'b0;
        stage_second[s+1] <= 1'b0;
      end else begin
        stage_valid[s+1] <= stage_valid[s];
        stage_second[s+1] <= stage_second[s];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= valid_in;
    end
  end

  // First quotient, held until the second leaves
  logic [14:0] first_quotient;
  logic        first_clk;
  logic        first_enable;

  assign first_enable = stage_valid[STAGES] & ~stage_second[STAGES];

  ec_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (stage_valid[STAGES] && !stage_second[STAGES]) begin
      first_quotient <= quotient_bits[(STAGES-1)*(STAGES-1) +: 15];
    end
  end

  assign second_in_stage = stage_second[STAGES-1:0];
  assign valid_out = stage_valid[STAGES] & stage_second[STAGES];
  assign quotient0 = first_quotient;
  assign quotient1 = quotient_bits[(STAGES-1)*(STAGES-1) +: 15];
  assign side_out = stage_side[STAGES];

  one_numerator_check: assert property (@(posedge clk) disable iff (!rst_n) !(valid_in && second_valid));

endmodule

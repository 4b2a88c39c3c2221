// Restoring division of two 15-bit numerators by one normalized 16-bit
// divisor, giving floor(n * 2^15 / d) for each. Every numerator is below the
// divisor, so the remainder fits 16 bits and the quotient 15 bits. Three
// quotient bits are formed per stage over five stages.
module ec_divider #(
  parameter int SIDE = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            valid_in,
  input  logic [15:0]     divisor,
  input  logic [14:0]     dividend0,
  input  logic [14:0]     dividend1,
  input  logic [SIDE-1:0] side_in,
  output logic            valid_out,
  output logic [14:0]     quotient0,
  output logic [14:0]     quotient1,
  output logic [SIDE-1:0] side_out
);

  localparam int BITS_PER_STAGE = 3;
  localparam int STAGES = 5;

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

  logic [STAGES:0]           stage_valid;
  logic [STAGES-1:0][15:0]   stage_divisor;
  logic [STAGES-1:0][15:0]   stage_remainder0;
  logic [STAGES-1:0][15:0]   stage_remainder1;
  logic [STAGES:0][14:0]     stage_quotient0;
  logic [STAGES:0][14:0]     stage_quotient1;
  logic [STAGES:0][SIDE-1:0] stage_side;

  assign stage_valid[0] = valid_in;
  assign stage_divisor[0] = divisor;
  assign stage_remainder0[0] = {1'b0, dividend0};
  assign stage_remainder1[0] = {1'b0, dividend1};
  assign stage_quotient0[0] = 15'd0;
  assign stage_quotient1[0] = 15'd0;
  assign stage_side[0] = side_in;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [15:0]               remainder0;
    logic [15:0]               remainder1;
    logic [BITS_PER_STAGE-1:0] bits0;
    logic [BITS_PER_STAGE-1:0] bits1;
    logic [16:0]               step0;
    logic [16:0]               step1;

    always_comb begin
      remainder0 = stage_remainder0[s];
      remainder1 = stage_remainder1[s];
      bits0 = '0;
      bits1 = '0;
      step0 = '0;
      step1 = '0;
      for (int b = BITS_PER_STAGE - 1; b >= 0; b--) begin
        step0 = divide_step(remainder0, stage_divisor[s]);
        step1 = divide_step(remainder1, stage_divisor[s]);
        bits0[b] = step0[16];
        bits1[b] = step1[16];
        remainder0 = step0[15:0];
        remainder1 = step1[15:0];
      end
    end

    always_ff @(posedge clk) begin
      stage_quotient0[s+1] <= {stage_quotient0[s][14-BITS_PER_STAGE:0], bits0};
      stage_quotient1[s+1] <= {stage_quotient1[s][14-BITS_PER_STAGE:0], bits1};
      stage_side[s+1] <= stage_side[s];
    end

    // The last stage's remainder is not needed
    if (s < STAGES - 1) begin : g_carry
      always_ff @(posedge clk) begin
        stage_divisor[s+1] <= stage_divisor[s];
        stage_remainder0[s+1] <= remainder0;
        stage_remainder1[s+1] <= remainder1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[s+1] <= 1'b0;
      end else begin
        stage_valid[s+1] <= stage_valid[s];
      end
    end
  end

  assign valid_out = stage_valid[STAGES];
  assign quotient0 = stage_quotient0[STAGES];
  assign quotient1 = stage_quotient1[STAGES];
  assign side_out = stage_side[STAGES];

endmodule

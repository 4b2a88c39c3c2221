// Signs the quotients into g0 and g1 and registers the update message
module ec_step (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid_in,
  input  logic [4:0]  line_in,
  input  logic        seq_in,
  input  logic        flag_in,
  input  logic [15:0] bound_in,
  input  logic [14:0] quotient0,
  input  logic [14:0] quotient1,
  input  logic        n0_neg,
  input  logic        n1_neg,
  input  logic [4:0]  shift_in,
  output logic        upd_valid,
  output logic [4:0]  upd_line,
  output logic        upd_seq,
  output logic        upd_enable,
  output logic [15:0] upd_g0,
  output logic [15:0] upd_g1,
  output logic [4:0]  upd_shift,
  output logic [15:0] upd_bound
);

  logic [15:0] g0;
  logic [15:0] g1;

  assign g0 = n0_neg ? 16'd0 - {1'b0, quotient0} : {1'b0, quotient0};
  assign g1 = n1_neg ? 16'd0 - {1'b0, quotient1} : {1'b0, quotient1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= valid_in;
    end
  end

  logic message_clk;

  ec_clock_gate u_message_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gclk        (message_clk)
  );

  // A step that was not requested carries no gain and no shift
  always_ff @(posedge message_clk) begin
    upd_line <= line_in;
    upd_seq <= seq_in;
    upd_enable <= flag_in;
    upd_g0 <= flag_in ? g0 : 16'd0;
    upd_g1 <= flag_in ? g1 : 16'd0;
    upd_shift <= flag_in ? shift_in : 5'd0;
    upd_bound <= bound_in;
  end

endmodule

// One register stage of the synchronized reset on its way to a partition.
// The stage clears at once from the raw board reset, like the synchronizer
// ahead of it, and is released one edge after its input.
module ec_reset_stage (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage;

  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= rst_n_in;
    end
  end

  assign rst_n_out = stage | test_mode;

endmodule

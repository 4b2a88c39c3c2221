// Walks all 64 words of the top RAMs once after reset
module ec_top_init (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  output logic       active,
  output logic [5:0] address,
  output logic       done
);

  // Closed once the walk ends. It also opens in reset, because a simulation
  // that starts with rst_n low has no reset edge and needs a clock edge.
  logic walk_clk;
  logic walk_enable;

  assign walk_enable = ~done | ~rst_n;

  ec_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_enable),
    .test_enable (scan_en),
    .gclk        (walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 6'd0;
      done <= 1'b0;
    end else if (!done) begin
      address <= address + 6'd1;
      if (address == 6'd63) begin
        done <= 1'b1;
      end
    end
  end

  assign active = ~done;

endmodule

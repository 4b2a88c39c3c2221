// Walks all 64 words of the top RAMs once after reset
module ec_top_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       active,
  output logic [5:0] address,
  output logic       done
);

  always_ff @(posedge clk or negedge rst_n) begin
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

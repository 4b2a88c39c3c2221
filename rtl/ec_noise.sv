// Per-line noise estimator that sets the bound of the next comparison. The
// mean of |e| (16 integer and 8 fraction bits) moves towards each new |e| by
// a shift-only rate, and the bound is that mean times a register-set factor
// unless a fixed bound is selected. A line whose restart bit is set starts
// again from a mean of zero, and a held line keeps its mean.
module ec_noise (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_in,
  input  logic [4:0]  line_in,
  input  logic        hold_in,
  input  logic [16:0] error_mag,
  input  logic [23:0] mean_word,
  input  logic        restart_all,
  input  logic [3:0]  rate,
  input  logic [5:0]  mult,
  input  logic        bound_fixed_enable,
  input  logic [15:0] bound_fixed,
  output logic        valid_out,
  output logic [4:0]  line_out,
  output logic [23:0] mean_out,
  output logic [15:0] bound_out
);

  logic [31:0] restart;
  logic [23:0] mean_old;

  assign mean_old = restart[line_in] ? 24'd0 : mean_word;

  // Restart bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= '0;
    end else if (restart_all) begin
      restart <= '1;
    end else if (valid_in) begin
      restart[line_in] <= 1'b0;
    end
  end

  // Difference to the new sample
  logic               difference_valid;
  logic [4:0]         difference_line;
  logic [23:0]        difference_mean;
  logic signed [25:0] difference;

  always_ff @(posedge clk) begin
    difference_line <= line_in;
    difference_mean <= mean_old;
    difference <= hold_in ? 26'sd0 : signed'({1'b0, error_mag, 8'd0}) - signed'({2'b00, mean_old});
  end

  // Mean update
  logic [3:0]  rate_used;
  logic        step_valid;
  logic        mean_valid;
  logic [4:0]  step_line;
  logic [4:0]  mean_line;
  logic [23:0] step_mean;
  logic [23:0] step;
  logic [23:0] mean;

  assign rate_used = (rate == 4'd0) ? 4'd1 : rate;

  always_ff @(posedge clk) begin
    step_line <= difference_line;
    step_mean <= difference_mean;
    step <= 24'(difference >>> rate_used);
    mean_line <= step_line;
    mean <= step_mean + step;
  end

  // Bound from the new mean
  logic [19:0] scaled;
  logic [15:0] bound_estimate;

  assign scaled = 20'((30'(mean) * 30'(mult)) >> 10);
  assign bound_estimate = (scaled[19:16] != 4'd0) ? 16'hFFFF : scaled[15:0];

  // The result holds until the next message, because the solver's write-back
  // can wait one cycle behind an error's RAM read.
  always_ff @(posedge clk) begin
    if (mean_valid) begin
      line_out <= mean_line;
      mean_out <= mean;
      bound_out <= bound_fixed_enable ? bound_fixed : bound_estimate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      step_valid <= 1'b0;
      mean_valid <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      difference_valid <= valid_in;
      step_valid <= difference_valid;
      mean_valid <= step_valid;
      valid_out <= mean_valid;
    end
  end

endmodule

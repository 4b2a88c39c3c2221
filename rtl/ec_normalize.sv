// Normalizes det to a 16-bit divisor and both numerators to 15 bits with one
// shared shift, a byte at a time. The coarse step finds the highest nonzero
// byte and keeps a window just wide enough below it, and the fine step finds
// the leading one in that byte and forms the step shift R = L - K.
module ec_normalize #(
  parameter int SIDE = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            valid_in,
  input  logic [61:0]     det,
  input  logic [47:0]     n0_mag,
  input  logic [47:0]     n1_mag,
  input  logic [SIDE-1:0] side_in,
  output logic            window_valid,
  output logic            valid_out,
  output logic [15:0]     divisor,
  output logic [14:0]     dividend0,
  output logic [14:0]     dividend1,
  output logic [4:0]      shift,
  output logic [SIDE-1:0] side_out
);

  function automatic logic [2:0] leading_one(input logic [7:0] value);
    leading_one = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) begin
        leading_one = 3'(i);
      end
    end
  endfunction

  // Coarse: windows of {det, 15'b0} and {n, 14'b0} from bit 8c up
  logic [78:0]     det_padded;
  logic [77:0]     n0_padded;
  logic [77:0]     n1_padded;
  logic [47:0]     n_either;
  logic [2:0]      det_byte;
  logic [2:0]      n_byte;
  logic [22:0]     det_window;
  logic [21:0]     n0_window;
  logic [21:0]     n1_window;
  logic [2:0]      det_coarse;
  logic [2:0]      n_coarse;
  logic [SIDE-1:0] window_side;

  assign det_padded = {2'b00, det, 15'd0};
  assign n0_padded = {16'd0, n0_mag, 14'd0};
  assign n1_padded = {16'd0, n1_mag, 14'd0};
  assign n_either = n0_mag | n1_mag;

  always_comb begin
    det_byte = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (det_padded[8*i+15 +: 8] != 8'd0) begin
        det_byte = 3'(i);
      end
    end
  end

  always_comb begin
    n_byte = 3'd0;
    for (int i = 0; i < 6; i++) begin
      if (n_either[8*i +: 8] != 8'd0) begin
        n_byte = 3'(i);
      end
    end
  end

  logic coarse_clk;

  ec_clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gclk        (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    det_window <= det_padded[{1'b0, det_byte, 3'd0} +: 23];
    n0_window <= n0_padded[{1'b0, n_byte, 3'd0} +: 22];
    n1_window <= n1_padded[{1'b0, n_byte, 3'd0} +: 22];
    det_coarse <= det_byte;
    n_coarse <= n_byte;
    window_side <= side_in;
  end

  // Fine: leading one within the top byte of each window
  logic [2:0]        det_fine;
  logic [2:0]        n_fine;
  logic signed [6:0] shift_raw;
  logic [4:0]        shift_clamped;

  assign det_fine = leading_one(det_window[22:15]);
  assign n_fine = leading_one(n0_window[21:14] | n1_window[21:14]);
  assign shift_raw = signed'({1'b0, det_coarse, det_fine}) - signed'({1'b0, n_coarse, n_fine});

  always_comb begin
    if (shift_raw < 7'sd0) begin
      shift_clamped = 5'd0;
    end else if (shift_raw > 7'sd31) begin
      shift_clamped = 5'd31;
    end else begin
      shift_clamped = shift_raw[4:0];
    end
  end

  logic fine_clk;

  ec_clock_gate u_fine_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gclk        (fine_clk)
  );

  always_ff @(posedge fine_clk) begin
    divisor <= det_window[{2'b00, det_fine} +: 16];
    dividend0 <= n0_window[{2'b00, n_fine} +: 15];
    dividend1 <= n1_window[{2'b00, n_fine} +: 15];
    shift <= shift_clamped;
    side_out <= window_side;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      window_valid <= valid_in;
      valid_out <= window_valid;
    end
  end

endmodule

// Normalizes det to a 16-bit divisor and both numerators to 15 bits with one
// shared shift. The first stage finds the leading ones of det and of the
// larger numerator (the OR of both has the same leading one), and the second
// takes the windows below them and forms the step shift R = L - K.
module ec_normalize #(
  parameter int SIDE = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            valid_in,
  input  logic [61:0]     det,
  input  logic [47:0]     n0_mag,
  input  logic [47:0]     n1_mag,
  input  logic [SIDE-1:0] side_in,
  output logic            valid_out,
  output logic [15:0]     divisor,
  output logic [14:0]     dividend0,
  output logic [14:0]     dividend1,
  output logic [4:0]      shift,
  output logic [SIDE-1:0] side_out
);

  // Leading ones
  logic [47:0] n_either;
  logic [5:0]  det_lead;
  logic [5:0]  n_lead;

  assign n_either = n0_mag | n1_mag;

  always_comb begin
    det_lead = 6'd0;
    for (int i = 0; i < 62; i++) begin
      if (det[i]) begin
        det_lead = 6'(i);
      end
    end
  end

  always_comb begin
    n_lead = 6'd0;
    for (int i = 0; i < 48; i++) begin
      if (n_either[i]) begin
        n_lead = 6'(i);
      end
    end
  end

  logic            lead_valid;
  logic [61:0]     lead_det;
  logic [47:0]     lead_n0;
  logic [47:0]     lead_n1;
  logic [5:0]      lead_l;
  logic [5:0]      lead_k;
  logic [SIDE-1:0] lead_side;

  always_ff @(posedge clk) begin
    lead_det <= det;
    lead_n0 <= n0_mag;
    lead_n1 <= n1_mag;
    lead_l <= det_lead;
    lead_k <= n_lead;
    lead_side <= side_in;
  end

  // Windows below the leading ones
  logic [15:0]       det_shifted;
  logic [14:0]       n0_shifted;
  logic [14:0]       n1_shifted;
  logic signed [6:0] shift_raw;
  logic [4:0]        shift_clamped;

  assign det_shifted = 16'({lead_det, 15'd0} >> lead_l);
  assign n0_shifted = 15'({lead_n0, 14'd0} >> lead_k);
  assign n1_shifted = 15'({lead_n1, 14'd0} >> lead_k);
  assign shift_raw = signed'({1'b0, lead_l}) - signed'({1'b0, lead_k});

  always_comb begin
    if (shift_raw < 7'sd0) begin
      shift_clamped = 5'd0;
    end else if (shift_raw > 7'sd31) begin
      shift_clamped = 5'd31;
    end else begin
      shift_clamped = shift_raw[4:0];
    end
  end

  always_ff @(posedge clk) begin
    divisor <= det_shifted;
    dividend0 <= n0_shifted;
    dividend1 <= n1_shifted;
    shift <= shift_clamped;
    side_out <= lead_side;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_valid <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      lead_valid <= valid_in;
      valid_out <= lead_valid;
    end
  end

endmodule

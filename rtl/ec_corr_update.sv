// Sliding-window update of r00, r01 and r11 for one line per window message.
// Each partition's window message waits in its own holding register until
// the scheduler grants the correlation RAM. The update then reads word 2l,
// forms x0^2 - x128^2 as (x0 - x128)(x0 + x128) and both cross products
// meanwhile, and writes word 2l+1 (the old r00 as r11) two cycles after the
// read and word 2l one cycle later.
module ec_corr_update
  import ec_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [PARTITIONS-1:0]            win_valid,
  input  logic [PARTITIONS-1:0][2:0]       win_slot,
  input  logic [PARTITIONS-1:0][11:0]      win_x0,
  input  logic [PARTITIONS-1:0][11:0]      win_x1,
  input  logic [PARTITIONS-1:0][11:0]      win_x128,
  input  logic [PARTITIONS-1:0][11:0]      win_x129,
  input  logic                             start,
  input  logic [60:0]                      corr_word,
  output logic                             pending,
  output logic                             urgent,
  output logic [4:0]                       pending_line,
  output logic                             busy,
  output logic                             write_valid,
  output logic [5:0]                       write_address,
  output logic [63:0]                      write_data,
  output logic                             overflow
);

  // A window that has waited 16 cycles (top age bit set) takes the RAM
  // ahead of errors, so it is served before its partition's next window
  // arrives 32 cycles later. Errors then wait in their queue.
  localparam int AGE_BITS = 5;

  logic [PARTITIONS-1:0] hold_valid;
  logic [PARTITIONS-1:0][2:0] hold_slot;
  logic [PARTITIONS-1:0][11:0] hold_x0;
  logic [PARTITIONS-1:0][11:0] hold_x1;
  logic [PARTITIONS-1:0][11:0] hold_x128;
  logic [PARTITIONS-1:0][11:0] hold_x129;
  logic [PARTITIONS-1:0][AGE_BITS-1:0] hold_age;
  logic [PARTITIONS-1:0] hold_urgent;
  logic [PARTITIONS-1:0] candidates;
  logic [PARTITIONS-1:0] taken;
  logic [1:0] pick;

  // Holding registers
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      hold_urgent[p] = hold_valid[p] & hold_age[p][AGE_BITS-1];
      taken[p] = start & (pick == 2'(p));
    end
  end

  assign pending = |hold_valid;
  assign urgent = |hold_urgent;
  assign candidates = urgent ? hold_urgent : hold_valid;

  always_comb begin
    pick = 2'd0;
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      if (candidates[p]) begin
        pick = 2'(p);
      end
    end
  end

  assign pending_line = {hold_slot[pick], pick};
  assign overflow = |(win_valid & hold_valid & ~taken);

  // Each partition's holding register has its own gates. The age counts
  // only while a window waits and is still young, and its gate leaves out
  // the grant, which comes through the RAM schedule. The age gate also
  // opens in reset, so that a simulation that starts in reset clears it.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_hold
    logic hold_clk;
    logic age_clk;
    logic age_enable;

    assign age_enable = win_valid[p] | (hold_valid[p] & ~hold_age[p][AGE_BITS-1]) | ~rst_n;

    ec_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (win_valid[p]),
      .test_enable (scan_en),
      .gclk        (hold_clk)
    );

    ec_clock_gate u_age_gate (
      .clk         (clk),
      .enable      (age_enable),
      .test_enable (scan_en),
      .gclk        (age_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid[p] <= 1'b0;
      end else begin
        if (win_valid[p]) begin
          hold_valid[p] <= 1'b1;
        end else if (taken[p]) begin
          hold_valid[p] <= 1'b0;
        end
      end
    end

    always_ff @(posedge age_clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_age[p] <= '0;
      end else begin
        if (win_valid[p]) begin
          hold_age[p] <= '0;
        end else if (!taken[p] && hold_valid[p] && !hold_age[p][AGE_BITS-1]) begin
          hold_age[p] <= hold_age[p] + 1'b1;
        end
      end
    end

    always_ff @(posedge hold_clk) begin
      if (win_valid[p]) begin
        hold_slot[p] <= win_slot[p];
        hold_x0[p] <= win_x0[p];
        hold_x1[p] <= win_x1[p];
        hold_x128[p] <= win_x128[p];
        hold_x129[p] <= win_x129[p];
      end
    end
  end

  // Update pipeline
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic [4:0] stage1_line;
  logic [4:0] stage2_line;
  logic [4:0] stage3_line;
  logic signed [11:0] x0;
  logic signed [11:0] x1;
  logic signed [11:0] x128;
  logic signed [11:0] x129;
  logic signed [12:0] x_difference;
  logic signed [12:0] x_sum;
  logic signed [25:0] square_delta;
  logic signed [23:0] cross0;
  logic signed [23:0] cross128;
  logic [29:0] r00_next;
  logic [30:0] r01_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= start;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  assign x_difference = {x0[11], x0} - {x128[11], x128};
  assign x_sum = {x0[11], x0} + {x128[11], x128};

  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  ec_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  ec_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gclk        (stage2_clk)
  );

  ec_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gclk        (stage3_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_line <= pending_line;
    x0 <= hold_x0[pick];
    x1 <= hold_x1[pick];
    x128 <= hold_x128[pick];
    x129 <= hold_x129[pick];
  end

  always_ff @(posedge stage2_clk) begin
    stage2_line <= stage1_line;
    square_delta <= x_difference * x_sum;
    cross0 <= x0 * x1;
    cross128 <= x128 * x129;
  end

  // The window sums are exact, so each result fits its field
  always_ff @(posedge stage3_clk) begin
    stage3_line <= stage2_line;
    r00_next <= corr_word[29:0] + 30'(square_delta);
    r01_next <= corr_word[60:30] + 31'(cross0) - 31'(cross128);
  end

  // RAM writes
  assign busy = stage1_valid | stage2_valid | stage3_valid;
  assign write_valid = stage2_valid | stage3_valid;
  assign write_address = stage2_valid ? {stage2_line, 1'b1} : {stage3_line, 1'b0};
  assign write_data = stage2_valid ? {34'd0, corr_word[29:0]} : {3'd0, r01_next, r00_next};

endmodule

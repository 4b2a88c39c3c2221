// One tap lane: 32 taps of every pass, one tap a cycle.
// For an updating pass we form w' = sat16(w + round((g0*x1 + g1*x2) >> R))
// over four stages, write w' back and filter with it. Otherwise the
// coefficient goes to the filter as read and is not written. The update
// registers run on their own gated clock, enabled while any tap in those
// stages carries its update bit. The stage tags come from pass control.

module ec_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        tag_valid,
    input  logic [4:0]  tag_tap,
    input  logic        tag_apply,
    input  logic [10:4] stage_valid,
    input  logic [10:4] stage_apply,
    input  logic        stage5_first,
    input  logic        stage5_second,
    input  logic        stage9_first,

    input  logic [11:0] sample_raw,
    input  logic [11:0] sample,
    input  logic [11:0] neighbour_sample,
    output logic [11:0] sample_late,

    input  logic [15:0] step_g0,
    input  logic [15:0] step_g1,
    input  logic [4:0]  step_shift,

    input  logic [15:0] coef_rdata,
    output logic [15:0] coef_wdata,
    output logic        coef_wen,

    output logic signed [32:0] sum
);

    // Stages count cycles from the history read: 3 holds the newest sample,
    // 4 to 7 the update, 8 to 10 the filter.
    localparam int FIRST = 3;
    localparam int LAST  = 10;

    // Stage tags
    logic apply_input;
    logic first_input;

    assign apply_input = tag_valid && tag_apply;
    assign first_input = tag_tap == 5'd0;

    logic [LAST:FIRST+1] valid;
    logic [LAST:FIRST+1] apply;

    assign valid = stage_valid;
    assign apply = stage_apply;

    // Decodes kept in the lane, since they start its tightest paths
    logic first_last;
    logic penultimate_tap;
    logic last_tap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_last      <= 1'b0;
            penultimate_tap <= 1'b0;
            last_tap        <= 1'b0;
        end else begin
            first_last      <= stage9_first;
            penultimate_tap <= tag_tap == 5'd30;
            last_tap        <= tag_tap == 5'd31;
        end
    end

    // Sample delay line
    logic [8:FIRST+1][11:0] delayed;

    always_ff @(posedge clk) begin
        delayed[FIRST+1] <= sample;
        for (int d = FIRST + 2; d <= 8; d++) begin
            delayed[d] <= delayed[d-1];
        end
    end

    assign sample_late = delayed[5];

    // Clock gate for the update registers
    logic update_clk;
    logic update_enable;

    assign update_enable = apply_input || apply[4] || apply[5] || apply[6];

    ec_clock_gate u_update_gate (
        .clk         (clk),
        .enable      (update_enable),
        .test_enable (scan_en),
        .gclk        (update_clk)
    );

    // Step and end-of-lane samples of the pass. Each group has a gate of
    // its own that opens on the one edge of a pass that loads it, because
    // the update gate is open on every edge of back-to-back updating passes.
    logic signed [15:0] g0;
    logic signed [15:0] g1;
    logic        [4:0]  shift_u0;
    logic        [1:0][11:0] beyond;
    logic               step_load;
    logic               step_clk;
    logic        [1:0]  neighbour_load;
    logic        [1:0]  neighbour_clk;

    assign step_load         = apply_input && first_input;
    assign neighbour_load[0] = apply[5] && stage5_first;
    assign neighbour_load[1] = apply[5] && stage5_second;

    ec_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_load),
        .test_enable (scan_en),
        .gclk        (step_clk)
    );

    always_ff @(posedge step_clk) begin
        g0       <= step_g0;
        g1       <= step_g1;
        shift_u0 <= step_shift;
    end

    for (genvar k = 0; k < 2; k++) begin : g_neighbour
        ec_clock_gate u_neighbour_gate (
            .clk         (clk),
            .enable      (neighbour_load[k]),
            .test_enable (scan_en),
            .gclk        (neighbour_clk[k])
        );

        always_ff @(posedge neighbour_clk[k]) begin
            beyond[k] <= neighbour_sample;
        end
    end

    // Update stage 4: four partial products.
    // x2 is taken from the raw bank field, because the tap-0 shift never
    // reaches two taps ahead within a pass.
    logic signed [11:0] x1;
    logic signed [11:0] x2;

    always_comb begin
        x1 = last_tap ? beyond[0] : sample;
        if (penultimate_tap) begin
            x2 = beyond[0];
        end else if (last_tap) begin
            x2 = beyond[1];
        end else begin
            x2 = sample_raw;
        end
    end

    logic signed [21:0] partial_low  [2];
    logic signed [21:0] partial_high [2];
    logic        [4:0]  shift_u1;

    always_ff @(posedge update_clk) begin
        partial_low[0]  <= g0 * $signed({1'b0, x1[5:0]});
        partial_high[0] <= g0 * $signed(x1[11:6]);
        partial_low[1]  <= g1 * $signed({1'b0, x2[5:0]});
        partial_high[1] <= g1 * $signed(x2[11:6]);
        shift_u1        <= shift_u0;
    end

    // Update stage 5: sum of the products
    logic signed [28:0] step_sum;
    logic        [4:0]  shift_u2;

    always_ff @(posedge update_clk) begin
        step_sum <= 29'(partial_low[0]) + (29'(partial_high[0]) <<< 6)
                  + 29'(partial_low[1]) + (29'(partial_high[1]) <<< 6);
        shift_u2 <= shift_u1;
    end

    // Update stage 6: shift by R-1, or left by one for R = 0
    logic signed [29:0] scaled;

    always_ff @(posedge update_clk) begin
        if (shift_u2 == 5'd0) begin
            scaled <= {step_sum, 1'b0};
        end else begin
            scaled <= 30'(step_sum) >>> (shift_u2 - 5'd1);
        end
    end

    // Update stage 7: round, add and saturate.
    // (2w + scaled + 1) >>> 1 equals w + ((P + 2^(R-1)) >>> R) for every R.
    logic signed [15:0] coef_read;
    logic signed [29:0] updated;
    logic signed [15:0] coef_next;

    always_ff @(posedge clk) begin
        coef_read <= coef_rdata;
    end

    always_comb begin
        updated = 30'(((31'(coef_read) <<< 1) + 31'(scaled) + 31'sd1) >>> 1);
        if (!apply[7]) begin
            coef_next = coef_read;
        end else if (updated > 30'sd32767) begin
            coef_next = 16'sh7fff;
        end else if (updated < -30'sd32768) begin
            coef_next = 16'sh8000;
        end else begin
            coef_next = updated[15:0];
        end
    end

    logic signed [15:0] coef_used;

    always_ff @(posedge clk) begin
        coef_used <= coef_next;
    end

    assign coef_wen = apply[8];

    assign coef_wdata = coef_used;

    // Filter stage 8: two partial products
    logic signed [21:0] filter_low;
    logic signed [21:0] filter_high;

    always_ff @(posedge clk) begin
        filter_low  <= coef_used * $signed({1'b0, delayed[8][5:0]});
        filter_high <= coef_used * $signed(delayed[8][11:6]);
    end

    // Filter stage 9: product
    logic signed [27:0] filter_product;

    always_ff @(posedge clk) begin
        filter_product <= 28'(filter_low) + (28'(filter_high) <<< 6);
    end

    // Filter stage 10: accumulate over the lane's 32 taps
    always_ff @(posedge clk) begin
        if (valid[LAST]) begin
            sum <= (first_last ? 33'sd0 : sum) + 33'(filter_product);
        end
    end

    // A tap without its update bit is filtered with the word as read.
    logic signed [15:0] coef_read_seen;

    always_ff @(posedge clk) begin
        coef_read_seen <= coef_read;
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        !valid[8] || apply[8] || coef_used == coef_read_seen);

endmodule

// One tap lane: 32 taps of every pass, one tap a cycle.
// For an updating pass we form w' = sat16(w + round((g0*x1 + g1*x2) >> R))
// over four stages, write w' back and filter with it. Otherwise the
// coefficient goes to the filter as read and is not written. The update
// registers run on their own gated clock, enabled while any tap in those
// stages carries its update bit.

module ec_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        tag_valid,
    input  logic [4:0]  tag_tap,
    input  logic        tag_apply,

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

    // Local tags, from stage 4 on
    logic apply_input;
    logic first_input;

    assign apply_input = tag_valid && tag_apply;
    assign first_input = tag_tap == 5'd0;

    logic [LAST:FIRST+1] valid;
    logic [LAST:FIRST+1] apply;
    logic [LAST:FIRST+1] first;
    logic second_tap;
    logic second_late;
    logic penultimate_tap;
    logic last_tap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int d = FIRST + 1; d <= LAST; d++) begin
                valid[d] <= 1'b0;
                apply[d] <= 1'b0;
                first[d] <= 1'b0;
            end
            second_tap      <= 1'b0;
            second_late     <= 1'b0;
            penultimate_tap <= 1'b0;
            last_tap        <= 1'b0;
        end else begin
            valid[FIRST+1] <= tag_valid;
            apply[FIRST+1] <= apply_input;
            first[FIRST+1] <= first_input;
            for (int d = FIRST + 2; d <= LAST; d++) begin
                valid[d] <= valid[d-1];
                apply[d] <= valid[d-1] && apply[d-1];
                first[d] <= first[d-1];
            end
            second_tap      <= tag_tap == 5'd1;
            second_late     <= second_tap;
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

    // Step and end-of-lane samples of the pass
    logic signed [15:0] g0;
    logic signed [15:0] g1;
    logic        [4:0]  shift_u0;
    logic signed [11:0] beyond [2];

    always_ff @(posedge update_clk) begin
        if (apply_input && first_input) begin
            g0       <= step_g0;
            g1       <= step_g1;
            shift_u0 <= step_shift;
        end
        if (apply[5] && first[5]) begin
            beyond[0] <= neighbour_sample;
        end
        if (apply[5] && second_late) begin
            beyond[1] <= neighbour_sample;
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_wen <= 1'b0;
        end else begin
            coef_wen <= valid[7] && apply[7];
        end
    end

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
            sum <= (first[LAST] ? 33'sd0 : sum) + 33'(filter_product);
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

// One tap lane: 32 taps of every pass, one tap a cycle.
// For an updating pass we form w' = sat16(w + round((g0*x1 + g1*x2) >> R))
// over three stages, write w' back and filter with it. Otherwise the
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

    // Stage names follow the cycle after the history read: 3 is the newest
    // sample, 5 to 7 the update, 8 the filter product, 9 the accumulator.
    localparam int FIRST = 3;
    localparam int LAST  = 9;

    // Local tags
    logic       valid [FIRST:LAST];
    logic [4:0] tap   [FIRST:LAST];
    logic       apply [FIRST:LAST];

    always_comb begin
        valid[FIRST] = tag_valid;
        tap[FIRST]   = tag_tap;
        apply[FIRST] = tag_apply;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int d = FIRST + 1; d <= LAST; d++) begin
                valid[d] <= 1'b0;
                apply[d] <= 1'b0;
            end
        end else begin
            for (int d = FIRST + 1; d <= LAST; d++) begin
                valid[d] <= valid[d-1];
                apply[d] <= valid[d-1] && apply[d-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int d = FIRST + 1; d <= LAST; d++) begin
            tap[d] <= tap[d-1];
        end
    end

    // Sample delay line
    logic signed [11:0] delayed [FIRST:8];

    assign delayed[FIRST] = sample;

    always_ff @(posedge clk) begin
        for (int d = FIRST + 1; d <= 8; d++) begin
            delayed[d] <= delayed[d-1];
        end
    end

    assign sample_late = delayed[5];

    // Clock gate for the update registers
    logic update_clk;
    logic update_enable;

    assign update_enable = apply[4] || apply[5] || apply[6];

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
        if (apply[4] && tap[4] == 5'd0) begin
            g0       <= step_g0;
            g1       <= step_g1;
            shift_u0 <= step_shift;
        end
        if (apply[5] && tap[5] == 5'd0) begin
            beyond[0] <= neighbour_sample;
        end
        if (apply[5] && tap[5] == 5'd1) begin
            beyond[1] <= neighbour_sample;
        end
    end

    // Update stage 5: two products
    logic signed [11:0] x1;
    logic signed [11:0] x2;

    always_comb begin
        x1 = (tap[5] == 5'd31) ? beyond[0] : delayed[4];
        case (tap[5])
            5'd30:   x2 = beyond[0];
            5'd31:   x2 = beyond[1];
            default: x2 = delayed[FIRST];
        endcase
    end

    logic signed [27:0] product0;
    logic signed [27:0] product1;
    logic        [4:0]  shift_u1;

    always_ff @(posedge update_clk) begin
        product0 <= g0 * x1;
        product1 <= g1 * x2;
        shift_u1 <= shift_u0;
    end

    // Update stage 6: sum, then shift by R-1 (or left by one for R = 0)
    logic signed [28:0] step_sum;
    logic signed [29:0] scaled;
    logic signed [29:0] scaled_u2;

    always_comb begin
        step_sum = 29'(product0) + 29'(product1);
        if (shift_u1 == 5'd0) begin
            scaled = {step_sum, 1'b0};
        end else begin
            scaled = 30'(step_sum) >>> (shift_u1 - 5'd1);
        end
    end

    always_ff @(posedge update_clk) begin
        scaled_u2 <= scaled;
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
        updated = 30'(((31'(coef_read) <<< 1) + 31'(scaled_u2) + 31'sd1) >>> 1);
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

    // Filter stage 8: product
    logic signed [27:0] filter_product;

    always_ff @(posedge clk) begin
        filter_product <= coef_used * delayed[8];
    end

    // Filter stage 9: accumulate over the lane's 32 taps
    always_ff @(posedge clk) begin
        if (valid[LAST]) begin
            if (tap[LAST] == 5'd0) begin
                sum <= 33'(filter_product);
            end else begin
                sum <= sum + 33'(filter_product);
            end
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

// Adds the lane sums of a finished pass and rounds them to y

module ec_lane_sum #(
    parameter int LANES = 4
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               tag_valid,
    input  logic [4:0]         tag_tap,
    input  logic [2:0]         tag_slot,
    input  logic               tag_seq,
    input  logic signed [32:0] lane_sum [LANES],

    output logic               y_valid,
    output logic [2:0]         y_slot,
    output logic               y_seq,
    output logic signed [20:0] y
);

    logic signed [32:0] lane [4];

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            lane[j] = (j < LANES) ? lane_sum[j % LANES] : 33'sd0;
        end
    end

    // Pairs, placed beside their lanes
    logic               pair_valid;
    logic [2:0]         pair_slot;
    logic               pair_seq;
    logic signed [33:0] pair [2];
    logic               pair_enable;

    assign pair_enable = tag_valid && tag_tap == 5'd31;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= pair_enable;
        end
    end

    // Clock gates for the pairs and the total
    logic pair_clk;
    logic total_clk;

    ec_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (pair_enable),
        .test_enable (scan_en),
        .gclk        (pair_clk)
    );

    ec_clock_gate u_total_gate (
        .clk         (clk),
        .enable      (pair_valid),
        .test_enable (scan_en),
        .gclk        (total_clk)
    );

    always_ff @(posedge pair_clk) begin
        pair_slot <= tag_slot;
        pair_seq  <= tag_seq;
        pair[0]   <= 34'(lane[0]) + 34'(lane[1]);
        pair[1]   <= 34'(lane[2]) + 34'(lane[3]);
    end

    // Total, rounded
    logic signed [20:0] rounded;

    assign rounded = 21'((35'(pair[0]) + 35'(pair[1]) + 35'sd8192) >>> 14);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_valid <= 1'b0;
        end else begin
            y_valid <= pair_valid;
        end
    end

    always_ff @(posedge total_clk) begin
        y_slot <= pair_slot;
        y_seq  <= pair_seq;
        y      <= rounded;
    end

endmodule

// Echo canceller partition: eight lines, one 32*LANES-tap pass per reference.
// The pass control starts a pass per accepted reference and tags every read,
// the history unit feeds each lane its samples from the delay line, and the
// lanes update and filter one tap each a cycle against two coefficient banks.
// The lane sums become y per slot, which the error former subtracts from the
// received sample.

module ec_partition #(
    parameter int LANES = 3
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    input  logic        ref_valid,
    input  logic [2:0]  ref_slot,
    input  logic [11:0] ref_data,

    output logic        win_valid,
    output logic [2:0]  win_slot,
    output logic [11:0] win_x0,
    output logic [11:0] win_x1,
    output logic [11:0] win_x128,
    output logic [11:0] win_x129,

    input  logic        upd_valid,
    input  logic [2:0]  upd_slot,
    input  logic        upd_seq,
    input  logic        upd_enable,
    input  logic [15:0] upd_g0,
    input  logic [15:0] upd_g1,
    input  logic [4:0]  upd_shift,
    input  logic [15:0] upd_bound,

    output logic        status_init_done,
    output logic        status_ref_error,
    output logic        status_rx_error,
    output logic        status_late_step,
    input  logic        status_clear,

    input  logic        rx_valid,
    input  logic [2:0]  rx_slot,
    input  logic [13:0] rx_data,

    output logic        can_valid,
    output logic [2:0]  can_slot,
    output logic        can_seq,
    output logic [15:0] can_data,
    output logic        can_update,
    output logic [15:0] can_bound
);

    localparam int STAGES = 12;

    // Scan chains are stitched after synthesis, and test_mode acts in the top.
    assign scan_out = 4'd0;

    logic unused_test_inputs;

    assign unused_test_inputs = ^{test_mode, scan_in};

    // Initialization
    logic       init_active;
    logic [7:0] init_addr;
    logic       init_done;

    ec_bank_init u_init (
        .clk    (core_clk),
        .rst_n  (core_rst_n),
        .active (init_active),
        .addr   (init_addr),
        .done   (init_done)
    );

    assign status_init_done = init_done;

    // Pass control
    logic [7:0]  armed;
    logic        ref_error;
    logic        hist_ren;
    logic [7:0]  hist_raddr;
    logic [2:0]  pass_slot;
    logic [4:0]  pass_pointer;
    logic [11:0] pass_data;
    logic        store_read;
    logic [2:0]  store_slot;
    logic        store_enable;
    logic        store_seq;
    logic [15:0] store_g0;
    logic [15:0] store_g1;
    logic [4:0]  store_shift;
    logic        late_step;
    logic [15:0] step_g0;
    logic [15:0] step_g1;
    logic [4:0]  step_shift;
    logic [STAGES-1:1]       tag_valid;
    logic [STAGES-1:1][4:0]  tag_tap;
    logic [STAGES-1:1][2:0]  tag_slot;
    logic [STAGES-1:1]       tag_seq;
    logic [STAGES-1:1]       tag_apply;

    ec_pass_control #(
        .STAGES (STAGES)
    ) u_pass_control (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .init_done    (init_done),
        .ref_valid    (ref_valid),
        .ref_slot     (ref_slot),
        .ref_data     (ref_data),
        .armed        (armed),
        .ref_error    (ref_error),
        .hist_ren     (hist_ren),
        .hist_addr    (hist_raddr),
        .pass_slot    (pass_slot),
        .pass_pointer (pass_pointer),
        .pass_data    (pass_data),
        .store_read   (store_read),
        .store_slot   (store_slot),
        .store_enable (store_enable),
        .store_seq    (store_seq),
        .store_g0     (store_g0),
        .store_g1     (store_g1),
        .store_shift  (store_shift),
        .late_step    (late_step),
        .step_g0      (step_g0),
        .step_g1      (step_g1),
        .step_shift   (step_shift),
        .tag_valid    (tag_valid),
        .tag_tap      (tag_tap),
        .tag_slot     (tag_slot),
        .tag_seq      (tag_seq),
        .tag_apply    (tag_apply)
    );

    // Update store
    logic [2:0]  bound_slot;
    logic [15:0] bound;

    ec_update_store u_update_store (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .upd_valid   (upd_valid),
        .upd_slot    (upd_slot),
        .upd_seq     (upd_seq),
        .upd_enable  (upd_enable),
        .upd_g0      (upd_g0),
        .upd_g1      (upd_g1),
        .upd_shift   (upd_shift),
        .upd_bound   (upd_bound),
        .read        (store_read),
        .read_slot   (store_slot),
        .read_enable (store_enable),
        .read_seq    (store_seq),
        .read_g0     (store_g0),
        .read_g1     (store_g1),
        .read_shift  (store_shift),
        .bound_slot  (bound_slot),
        .bound       (bound)
    );

    // History banks
    logic [31:0] hist_rdata [2];
    logic        hist_wen;
    logic [7:0]  hist_waddr;
    logic [31:0] hist_wdata [2];
    logic [11:0] field      [LANES];
    logic [11:0] sample     [LANES];
    logic [11:0] tail_late;

    ec_history #(
        .LANES (LANES)
    ) u_history (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .init_active  (init_active),
        .init_addr    (init_addr),
        .hist_rdata   (hist_rdata),
        .hist_wen     (hist_wen),
        .hist_waddr   (hist_waddr),
        .hist_wdata   (hist_wdata),
        .tag2_valid   (tag_valid[2]),
        .tag2_tap     (tag_tap[2]),
        .tag2_slot    (tag_slot[2]),
        .tag3_valid   (tag_valid[3]),
        .tag3_tap     (tag_tap[3]),
        .tag3_slot    (tag_slot[3]),
        .pass_slot    (pass_slot),
        .pass_pointer (pass_pointer),
        .pass_data    (pass_data),
        .field        (field),
        .sample       (sample),
        .tail_late    (tail_late),
        .win_valid    (win_valid),
        .win_slot     (win_slot),
        .win_x0       (win_x0),
        .win_x1       (win_x1),
        .win_x128     (win_x128),
        .win_x129     (win_x129)
    );

    // Tap decodes shared by the lanes
    logic stage5_first;
    logic stage5_second;
    logic stage9_first;

    assign stage5_first  = tag_tap[5] == 5'd0;
    assign stage5_second = tag_tap[5] == 5'd1;
    assign stage9_first  = tag_tap[9] == 5'd0;

    // Lanes
    logic [31:0]        coef_rdata [2];
    logic [15:0]        coef_wdata [LANES];
    logic               coef_wen   [LANES];
    logic [11:0]        sample_late [LANES];
    logic signed [32:0] lane_sum   [LANES];

    for (genvar j = 0; j < LANES; j++) begin : g_lane
        logic [11:0] neighbour_sample;

        if (j == LANES - 1) begin : g_last
            assign neighbour_sample = tail_late;
        end else begin : g_inner
            assign neighbour_sample = sample_late[j+1];
        end

        ec_lane u_lane (
            .clk              (core_clk),
            .rst_n            (core_rst_n),
            .scan_en          (scan_en),
            .tag_valid        (tag_valid[3]),
            .tag_tap          (tag_tap[3]),
            .tag_apply        (tag_apply[3]),
            .stage_valid      (tag_valid[10:4]),
            .stage_apply      (tag_apply[10:4]),
            .stage5_first     (stage5_first),
            .stage5_second    (stage5_second),
            .stage9_first     (stage9_first),
            .sample_raw       (field[j]),
            .sample           (sample[j]),
            .neighbour_sample (neighbour_sample),
            .sample_late      (sample_late[j]),
            .step_g0          (step_g0),
            .step_g1          (step_g1),
            .step_shift       (step_shift),
            .coef_rdata       (coef_rdata[j/2][16*(j%2) +: 16]),
            .coef_wdata       (coef_wdata[j]),
            .coef_wen         (coef_wen[j]),
            .sum              (lane_sum[j])
        );
    end

    // Coefficient write-back, two lanes a bank
    logic        coef_wen_bank  [2];
    logic [15:0] coef_data_lane [4];
    logic        coef_wen_lane  [4];
    logic        coef_b_wen     [2];
    logic [7:0]  coef_b_addr;
    logic [31:0] coef_b_din     [2];
    logic [31:0] coef_b_mask    [2];

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            coef_data_lane[j] = (j < LANES) ? coef_wdata[j % LANES] : 16'd0;
            coef_wen_lane[j]  = (j < LANES) ? coef_wen[j % LANES] : 1'b0;
        end
        coef_b_addr = init_active ? init_addr : {tag_slot[8], tag_tap[8]};
        for (int b = 0; b < 2; b++) begin
            coef_wen_bank[b] = coef_wen_lane[2*b] || coef_wen_lane[2*b+1];
            if (init_active) begin
                coef_b_wen[b]  = 1'b1;
                coef_b_din[b]  = 32'd0;
                coef_b_mask[b] = {32{1'b1}};
            end else begin
                coef_b_wen[b]  = coef_wen_bank[b];
                coef_b_din[b]  = {coef_data_lane[2*b+1], coef_data_lane[2*b]};
                coef_b_mask[b] = {{16{coef_wen_lane[2*b+1]}}, {16{coef_wen_lane[2*b]}}};
            end
        end
    end

    // Banks. The second pair idles when LANES is 2.
    localparam logic SECOND_PAIR = LANES > 2;

    logic [7:0] coef_raddr;

    assign coef_raddr = {tag_slot[5], tag_tap[5]};

    ec_ram_2p256x32 u_hist0 (
        .clk    (core_clk),
        .a_ren  (hist_ren),
        .a_addr (hist_raddr),
        .a_dout (hist_rdata[0]),
        .b_wen  (hist_wen),
        .b_addr (hist_waddr),
        .b_din  (hist_wdata[0]),
        .b_mask ({32{1'b1}})
    );

    ec_ram_2p256x32 u_hist1 (
        .clk    (core_clk),
        .a_ren  (hist_ren && SECOND_PAIR),
        .a_addr (hist_raddr),
        .a_dout (hist_rdata[1]),
        .b_wen  (hist_wen && SECOND_PAIR),
        .b_addr (hist_waddr),
        .b_din  (hist_wdata[1]),
        .b_mask ({32{1'b1}})
    );

    ec_ram_2p256x32 u_coef0 (
        .clk    (core_clk),
        .a_ren  (tag_valid[5]),
        .a_addr (coef_raddr),
        .a_dout (coef_rdata[0]),
        .b_wen  (coef_b_wen[0]),
        .b_addr (coef_b_addr),
        .b_din  (coef_b_din[0]),
        .b_mask (coef_b_mask[0])
    );

    ec_ram_2p256x32 u_coef1 (
        .clk    (core_clk),
        .a_ren  (tag_valid[5] && SECOND_PAIR),
        .a_addr (coef_raddr),
        .a_dout (coef_rdata[1]),
        .b_wen  (coef_b_wen[1] && SECOND_PAIR),
        .b_addr (coef_b_addr),
        .b_din  (coef_b_din[1]),
        .b_mask (coef_b_mask[1])
    );

    // Lane sum and error former
    logic               y_valid;
    logic [2:0]         y_slot;
    logic               y_seq;
    logic signed [20:0] y;
    logic               rx_error;

    ec_lane_sum #(
        .LANES (LANES)
    ) u_lane_sum (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .tag_valid (tag_valid[11]),
        .tag_tap   (tag_tap[11]),
        .tag_slot  (tag_slot[11]),
        .tag_seq   (tag_seq[11]),
        .lane_sum  (lane_sum),
        .y_valid   (y_valid),
        .y_slot    (y_slot),
        .y_seq     (y_seq),
        .y         (y)
    );

    ec_error_former u_error_former (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .rx_valid   (rx_valid),
        .rx_slot    (rx_slot),
        .rx_data    (rx_data),
        .armed      (armed),
        .bound_slot (bound_slot),
        .bound      (bound),
        .y_valid    (y_valid),
        .y_slot     (y_slot),
        .y_seq      (y_seq),
        .y          (y),
        .can_valid  (can_valid),
        .can_slot   (can_slot),
        .can_seq    (can_seq),
        .can_data   (can_data),
        .can_update (can_update),
        .can_bound  (can_bound),
        .rx_error   (rx_error)
    );

    // Status
    ec_status u_status (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .status_clear     (status_clear),
        .ref_error        (ref_error),
        .rx_error         (rx_error),
        .late_step        (late_step),
        .status_ref_error (status_ref_error),
        .status_rx_error  (status_rx_error),
        .status_late_step (status_late_step)
    );

endmodule

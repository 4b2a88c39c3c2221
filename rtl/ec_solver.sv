// Order-2 set-membership projection solver shared by all 32 lines. Error
// messages take the correlation RAM for two cycles (words 2l and 2l+1) and
// then run through a fixed pipeline (det, normalization, division, signs)
// that ends in the update message, while the noise estimator runs beside it
// on the same message. Window messages update the correlation terms in cycles
// that no error can claim, and register reads of either RAM take what is left.
module ec_solver
  import ec_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        rx_accepted,
  input  logic                        err_valid,
  input  error_message_t              err_message,
  input  logic [PARTITIONS-1:0]       win_valid,
  input  logic [PARTITIONS-1:0][2:0]  win_slot,
  input  logic [PARTITIONS-1:0][11:0] win_x0,
  input  logic [PARTITIONS-1:0][11:0] win_x1,
  input  logic [PARTITIONS-1:0][11:0] win_x128,
  input  logic [PARTITIONS-1:0][11:0] win_x129,
  input  logic                        bound_fixed_enable,
  input  logic [15:0]                 bound_fixed,
  input  logic [3:0]                  noise_rate,
  input  logic [5:0]                  noise_mult,
  input  logic [2:0]                  delta_exponent,
  input  logic                        restart_all,
  input  logic                        ram_request,
  input  logic                        ram_select,
  input  logic [5:0]                  ram_word,
  output logic                        ram_data_valid,
  output logic                        ram_read_busy,
  output logic [63:0]                 ram_data,
  output logic                        upd_valid,
  output logic [4:0]                  upd_line,
  output logic                        upd_seq,
  output logic                        upd_enable,
  output logic [15:0]                 upd_g0,
  output logic [15:0]                 upd_g1,
  output logic [4:0]                  upd_shift,
  output logic [15:0]                 upd_bound,
  output logic                        init_done,
  output logic                        overrun
);

  // RAM initialization
  logic       init_active;
  logic [5:0] init_address;

  ec_top_init u_init (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .active  (init_active),
    .address (init_address),
    .done    (init_done)
  );

  // Intake
  logic           head_valid;
  error_message_t head;
  logic           queue_overflow;
  logic           error_start;

  ec_error_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (err_valid),
    .in_message   (err_message),
    .pop          (error_start),
    .head_valid   (head_valid),
    .head_message (head),
    .overflow     (queue_overflow)
  );

  logic        window_pending;
  logic        window_urgent;
  logic [4:0]  window_line;
  logic        window_busy;
  logic        window_start;
  logic        corr_write_valid;
  logic [5:0]  corr_write_address;
  logic [63:0] corr_write_data;
  logic        window_overflow;
  logic [63:0] corr_word;

  ec_corr_update u_corr_update (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .win_valid     (win_valid),
    .win_slot      (win_slot),
    .win_x0        (win_x0),
    .win_x1        (win_x1),
    .win_x128      (win_x128),
    .win_x129      (win_x129),
    .start         (window_start),
    .corr_word     (corr_word[60:0]),
    .pending       (window_pending),
    .urgent        (window_urgent),
    .pending_line  (window_line),
    .busy          (window_busy),
    .write_valid   (corr_write_valid),
    .write_address (corr_write_address),
    .write_data    (corr_write_data),
    .overflow      (window_overflow)
  );

  assign overrun = queue_overflow | window_overflow;

  // Received samples in flight through the partitions. An error message
  // reaches the solver five edges after its sample, so a window may start
  // only where no sample of the last four edges can claim its four cycles.
  logic [4:1] rx_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_age <= '0;
    end else begin
      rx_age <= {rx_age[3:1], rx_accepted};
    end
  end

  // RAM schedule
  logic service_second;
  logic lookahead;
  logic window_force;
  logic read_busy;
  logic register_read_start;
  logic noise_pending;
  logic noise_write_go;
  logic noise_valid;

  assign lookahead = rx_age[2] | rx_age[3] | rx_age[4];
  assign window_force = ~init_active & window_urgent & ~service_second & ~window_busy;
  assign error_start = ~init_active & head_valid & ~service_second & ~window_busy & ~window_force;
  assign window_start = window_force | (~init_active & window_pending & ~head_valid & ~service_second & ~window_busy & ~lookahead);

  // A register read takes one cycle that no error or window claims. A window
  // that waits for an error to pass leaves such cycles, so it does not block
  // the read.
  assign register_read_start = ~init_active & ram_request & ~read_busy & ~service_second & ~window_busy & ~head_valid & ~window_start & ~(ram_select & (noise_valid | noise_pending));
  assign noise_write_go = (noise_valid | noise_pending) & ~error_start & ~init_active;

  // Correlation RAM
  logic        corr_en;
  logic        corr_we;
  logic [5:0]  corr_address;
  logic [63:0] corr_din;
  logic [63:0] corr_dout;
  logic [4:0]  service_line;

  assign corr_en = init_active | service_second | error_start | window_start | corr_write_valid | (register_read_start & ~ram_select);
  assign corr_we = init_active | corr_write_valid;
  assign corr_din = init_active ? 64'd0 : corr_write_data;

  always_comb begin
    if (init_active) begin
      corr_address = init_address;
    end else if (corr_write_valid) begin
      corr_address = corr_write_address;
    end else if (service_second) begin
      corr_address = {service_line, 1'b1};
    end else if (error_start) begin
      corr_address = {head.line, 1'b0};
    end else if (window_start) begin
      corr_address = {window_line, 1'b0};
    end else begin
      corr_address = ram_word;
    end
  end

  ec_ram_1p64x64 u_corr_ram (
    .clk  (clk),
    .en   (corr_en),
    .we   (corr_we),
    .addr (corr_address),
    .din  (corr_din),
    .dout (corr_dout)
  );

  // Noise RAM
  logic        noise_en;
  logic        noise_we;
  logic [5:0]  noise_address;
  logic [63:0] noise_din;
  logic [63:0] noise_dout;
  logic [4:0]  noise_write_line;
  logic [39:0] noise_write_data;

  assign noise_en = init_active | error_start | noise_write_go | (register_read_start & ram_select);
  assign noise_we = init_active | noise_write_go;
  assign noise_din = init_active ? 64'd0 : {24'd0, noise_write_data};

  always_comb begin
    if (init_active) begin
      noise_address = init_address;
    end else if (error_start) begin
      noise_address = {1'b0, head.line};
    end else if (noise_write_go) begin
      noise_address = {1'b0, noise_write_line};
    end else begin
      noise_address = ram_word;
    end
  end

  ec_ram_1p64x64 u_noise_ram (
    .clk  (clk),
    .en   (noise_en),
    .we   (noise_we),
    .addr (noise_address),
    .din  (noise_din),
    .dout (noise_dout)
  );

  // Read data goes straight into these registers
  logic [63:0] noise_word;

  always_ff @(posedge clk) begin
    corr_word <= corr_dout;
    noise_word <= noise_dout;
  end

  // Register reads
  logic read_stage1;
  logic read_stage2;
  logic read_select1;
  logic read_select2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= register_read_start;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clk) begin
    read_select1 <= ram_select;
    read_select2 <= read_select1;
  end

  assign read_busy = read_stage1 | read_stage2;
  assign ram_data_valid = read_stage2;
  assign ram_read_busy = read_busy;
  assign ram_data = read_select2 ? noise_word : corr_word;

  // Step size s = e - bound * sign(e), with the bound the flag was decided on
  logic [16:0] error_ext;
  logic [16:0] error_mag;
  logic [16:0] step_mag;

  assign error_ext = {head.error[15], head.error};
  assign error_mag = head.error[15] ? 17'd0 - error_ext : error_ext;
  assign step_mag = head.flag ? error_mag - {1'b0, head.bound} : 17'd0;

  step_sign_check: assert property (@(posedge clk) disable iff (!rst_n)
    !(error_start && head.flag) || ((error_mag > {1'b0, head.bound}) && (step_mag != 17'd0) && (step_mag <= error_mag) && ((step_mag < error_mag) || (head.bound == 16'd0))));

  // Restart bits. A line's next message after a restart starts its mean
  // from zero. The pulse counts for a message that starts with it, so that
  // the message sees the restart together with the CONTROL value that gave it.
  // The gate opens on either writer and in reset, so that a simulation that
  // starts in reset clears the bits.
  logic [31:0] restart;
  logic        restart_clk;
  logic        restart_enable;

  assign restart_enable = restart_all | error_start | ~rst_n;

  ec_clock_gate u_restart_gate (
    .clk         (clk),
    .enable      (restart_enable),
    .test_enable (scan_en),
    .gclk        (restart_clk)
  );

  always_ff @(posedge restart_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= '0;
    end else begin
      if (restart_all) begin
        restart <= '1;
      end
      if (error_start) begin
        restart[head.line] <= 1'b0;
      end
    end
  end

  // Service stages 1 and 2
  logic        service_valid1;
  logic        service_valid2;
  logic [16:0] step_mag1;
  logic [16:0] step_mag2;
  logic        step_neg1;
  logic        step_neg2;
  logic [16:0] error_mag1;
  logic [16:0] error_mag2;

  localparam int TAG_LAST = 17;
  localparam int BOUND_FIRST = 7;

  // A held line's message gives no step and leaves its noise mean alone
  logic [2:1] tag_hold;

  // The settings registers and the line's restart bit are taken once, at the
  // message's start, and travel with it. det and the estimator read them on
  // several edges, and a write between those edges must not split a message.
  logic [2:1][2:0]  tag_delta;
  logic [2:1][3:0]  tag_rate;
  logic [2:1][5:0]  tag_mult;
  logic [2:1]       tag_fixed_enable;
  logic [2:1][15:0] tag_fixed;
  logic [2:1]       tag_restart;

  logic [TAG_LAST:1][4:0] tag_line;
  logic [TAG_LAST:1]      tag_seq;
  logic [TAG_LAST:1]      tag_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      service_valid1 <= 1'b0;
      service_valid2 <= 1'b0;
    end else begin
      service_valid1 <= error_start;
      service_valid2 <= service_valid1;
    end
  end

  assign service_second = service_valid1;
  assign service_line = tag_line[1];

  logic service1_clk;
  logic service2_clk;

  ec_clock_gate u_service1_gate (
    .clk         (clk),
    .enable      (error_start),
    .test_enable (scan_en),
    .gclk        (service1_clk)
  );

  ec_clock_gate u_service2_gate (
    .clk         (clk),
    .enable      (service_valid1),
    .test_enable (scan_en),
    .gclk        (service2_clk)
  );

  always_ff @(posedge service1_clk) begin
    step_mag1 <= step_mag;
    step_neg1 <= head.error[15];
    error_mag1 <= error_mag;
    tag_line[1] <= head.line;
    tag_seq[1] <= head.seq;
    tag_flag[1] <= head.flag & ~head.held;
    tag_hold[1] <= head.held;
    tag_delta[1] <= delta_exponent;
    tag_rate[1] <= noise_rate;
    tag_mult[1] <= noise_mult;
    tag_fixed_enable[1] <= bound_fixed_enable;
    tag_fixed[1] <= bound_fixed;
    tag_restart[1] <= restart[head.line] | restart_all;
  end

  always_ff @(posedge service2_clk) begin
    step_mag2 <= step_mag1;
    step_neg2 <= step_neg1;
    error_mag2 <= error_mag1;
    tag_line[2] <= tag_line[1];
    tag_seq[2] <= tag_seq[1];
    tag_flag[2] <= tag_flag[1];
    tag_hold[2] <= tag_hold[1];
    tag_delta[2] <= tag_delta[1];
    tag_rate[2] <= tag_rate[1];
    tag_mult[2] <= tag_mult[1];
    tag_fixed_enable[2] <= tag_fixed_enable[1];
    tag_fixed[2] <= tag_fixed[1];
    tag_restart[2] <= tag_restart[1];
  end

  // Seven bits a stage through det are too few to pay for a gate
  for (genvar k = 3; k < BOUND_FIRST; k++) begin : g_tag_det
    always_ff @(posedge clk) begin
      tag_line[k] <= tag_line[k-1];
      tag_seq[k] <= tag_seq[k-1];
      tag_flag[k] <= tag_flag[k-1];
    end
  end

  // Noise estimator and its write-back
  logic [4:0]  noise_line;
  logic [23:0] noise_mean;
  logic [15:0] noise_bound;

  ec_noise u_noise (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .valid_in           (service_valid2),
    .line_in            (tag_line[2]),
    .hold_in            (tag_hold[2]),
    .restart_in         (tag_restart[2]),
    .error_mag          (error_mag2),
    .mean_word          (noise_word[23:0]),
    .rate               (tag_rate[2]),
    .mult               (tag_mult[2]),
    .bound_fixed_enable (tag_fixed_enable[2]),
    .bound_fixed        (tag_fixed[2]),
    .valid_out          (noise_valid),
    .line_out           (noise_line),
    .mean_out           (noise_mean),
    .bound_out          (noise_bound)
  );

  // The estimator holds its result until the next message, at least two
  // cycles later. A write that meets an error's read waits one cycle, so
  // one pending flag is enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_pending <= 1'b0;
    end else begin
      noise_pending <= (noise_valid | noise_pending) & ~noise_write_go;
    end
  end

  assign noise_write_line = noise_line;
  assign noise_write_data = {noise_bound, noise_mean};

  noise_write_check: assert property (@(posedge clk) disable iff (!rst_n) !(noise_valid && noise_pending));

  // Determinant and numerators
  logic        det_valid;
  logic [61:0] det;
  logic [47:0] n0_mag;
  logic [47:0] n1_mag;
  logic        n0_neg;
  logic        n1_neg;

  ec_det u_det (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .valid_in       (service_valid2),
    .corr_word      (corr_word[60:0]),
    .delta_exponent (tag_delta[2]),
    .step_mag       (step_mag2),
    .step_neg       (step_neg2),
    .valid_out      (det_valid),
    .det            (det),
    .n0_mag         (n0_mag),
    .n1_mag         (n1_mag),
    .n0_neg         (n0_neg),
    .n1_neg         (n1_neg)
  );

  // Normalization
  logic        norm_window_valid;
  logic        norm_valid;
  logic [15:0] divisor;
  logic [14:0] dividend0;
  logic [14:0] dividend1;
  logic [4:0]  shift;
  logic [1:0]  norm_signs;

  ec_normalize #(
    .SIDE (2)
  ) u_normalize (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid_in     (det_valid),
    .det          (det),
    .n0_mag       (n0_mag),
    .n1_mag       (n1_mag),
    .side_in      ({n0_neg, n1_neg}),
    .window_valid (norm_window_valid),
    .valid_out    (norm_valid),
    .divisor      (divisor),
    .dividend0    (dividend0),
    .dividend1    (dividend1),
    .shift        (shift),
    .side_out     (norm_signs)
  );

  // Division
  logic [7:0]  divide_second;
  logic        divide_valid;
  logic [14:0] quotient0;
  logic [14:0] quotient1;
  logic [6:0]  divide_side;

  ec_divider #(
    .SIDE (7)
  ) u_divider (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .valid_in        (norm_valid),
    .divisor         (divisor),
    .dividend0       (dividend0),
    .dividend1       (dividend1),
    .side_in         ({norm_signs, shift}),
    .second_in_stage (divide_second),
    .valid_out       (divide_valid),
    .quotient0       (quotient0),
    .quotient1       (quotient1),
    .side_out        (divide_side)
  );

  // Tags and bound from stage 7 on. Stage k loads on the valid of stage k-1.
  // In the divider a message takes two edges a stage, and the tags move with
  // its second numerator.
  logic [TAG_LAST:BOUND_FIRST][15:0] bound_pipe;
  logic [TAG_LAST:BOUND_FIRST]       tag_load;

  assign tag_load[BOUND_FIRST] = det_valid;
  assign tag_load[BOUND_FIRST+1] = norm_window_valid;
  assign tag_load[BOUND_FIRST+2] = norm_valid;
  assign tag_load[TAG_LAST:BOUND_FIRST+3] = divide_second;

  for (genvar k = BOUND_FIRST; k <= TAG_LAST; k++) begin : g_tag
    logic tag_clk;

    ec_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_load[k]),
      .test_enable (scan_en),
      .gclk        (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_line[k] <= tag_line[k-1];
      tag_seq[k] <= tag_seq[k-1];
      tag_flag[k] <= tag_flag[k-1];
    end

    if (k == BOUND_FIRST) begin : g_first
      always_ff @(posedge tag_clk) begin
        bound_pipe[k] <= noise_bound;
      end
    end else begin : g_next
      always_ff @(posedge tag_clk) begin
        bound_pipe[k] <= bound_pipe[k-1];
      end
    end
  end

  // Update message
  ec_step u_step (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .valid_in   (divide_valid),
    .line_in    (tag_line[TAG_LAST]),
    .seq_in     (tag_seq[TAG_LAST]),
    .flag_in    (tag_flag[TAG_LAST]),
    .bound_in   (bound_pipe[TAG_LAST]),
    .quotient0  (quotient0),
    .quotient1  (quotient1),
    .n0_neg     (divide_side[6]),
    .n1_neg     (divide_side[5]),
    .shift_in   (divide_side[4:0]),
    .upd_valid  (upd_valid),
    .upd_line   (upd_line),
    .upd_seq    (upd_seq),
    .upd_enable (upd_enable),
    .upd_g0     (upd_g0),
    .upd_g1     (upd_g1),
    .upd_shift  (upd_shift),
    .upd_bound  (upd_bound)
  );

endmodule

// Top of the echo canceller. Four partitions each filter and adapt eight
// lines, and the shared solver turns every cancelled sample into an update
// message for its line. Every bus between the centre and a partition has
// the same number of register stages, so all partitions see one schedule.
// The register file runs on core_clk behind a four-phase reg_clk handshake.
module gangkhar_ec
  import ec_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  input  logic        ref_valid,
  input  logic [4:0]  ref_line,
  input  logic [11:0] ref_data,
  input  logic        rx_valid,
  input  logic [4:0]  rx_line,
  input  logic [13:0] rx_data,
  output logic        can_valid,
  output logic [4:0]  can_line,
  output logic [15:0] can_data,
  output logic        can_update,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata
);

  // Resets
  logic                  core_sync_n;
  logic [PARTITIONS:0]   reset_stage_n;
  logic [PARTITIONS:0]   reset_out_n;
  logic [PARTITIONS-1:0] part_rst_n;
  logic                  rst_n;
  logic                  reg_sync_n;

  ec_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_n)
  );

  // Two stages to every partition and to the top's own logic, so that all
  // of them leave reset on the same edge. Every stage clears from the raw
  // reset, so a stage that powers up low cannot hold stale state behind it.
  for (genvar p = 0; p <= PARTITIONS; p++) begin : g_reset
    ec_reset_stage u_stage1 (
      .clk       (core_clk),
      .raw_rst_n (core_rst_n),
      .rst_n_in  (core_sync_n),
      .test_mode (test_mode),
      .rst_n_out (reset_stage_n[p])
    );

    ec_reset_stage u_stage2 (
      .clk       (core_clk),
      .raw_rst_n (core_rst_n),
      .rst_n_in  (reset_stage_n[p]),
      .test_mode (test_mode),
      .rst_n_out (reset_out_n[p])
    );
  end

  assign part_rst_n = reset_out_n[PARTITIONS-1:0];
  assign rst_n = reset_out_n[PARTITIONS];

  ec_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_sync_n)
  );

  // Status from the partitions
  logic [PARTITIONS-1:0] part_init_done;
  logic [PARTITIONS-1:0] part_ref_error;
  logic [PARTITIONS-1:0] part_rx_error;
  logic [PARTITIONS-1:0] part_late_step;
  logic [PARTITIONS-1:0] status_bus_init_done;
  logic [PARTITIONS-1:0] status_bus_ref_error;
  logic [PARTITIONS-1:0] status_bus_rx_error;
  logic [PARTITIONS-1:0] status_bus_late_step;
  logic [PARTITIONS-1:0] status_init_done;
  logic [PARTITIONS-1:0] status_ref_error;
  logic [PARTITIONS-1:0] status_rx_error;
  logic [PARTITIONS-1:0] status_late_step;
  logic                  top_init_done;
  logic                  ready;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_bus_init_done <= '0;
      status_bus_ref_error <= '0;
      status_bus_rx_error <= '0;
      status_bus_late_step <= '0;
      status_init_done <= '0;
      status_ref_error <= '0;
      status_rx_error <= '0;
      status_late_step <= '0;
      ready <= 1'b0;
    end else begin
      status_bus_init_done <= part_init_done;
      status_bus_ref_error <= part_ref_error;
      status_bus_rx_error <= part_rx_error;
      status_bus_late_step <= part_late_step;
      status_init_done <= status_bus_init_done;
      status_ref_error <= status_bus_ref_error;
      status_rx_error <= status_bus_rx_error;
      status_late_step <= status_bus_late_step;
      ready <= top_init_done & (&status_init_done);
    end
  end

  // Port registers for the samples, closed until every level is initialized
  logic        ref_in_valid;
  logic [4:0]  ref_in_line;
  logic [11:0] ref_in_data;
  logic        rx_in_valid;
  logic [4:0]  rx_in_line;
  logic [13:0] rx_in_data;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_in_valid <= 1'b0;
      rx_in_valid <= 1'b0;
    end else begin
      ref_in_valid <= ref_valid & ready;
      rx_in_valid <= rx_valid & ready;
    end
  end

  logic ref_in_clk;
  logic ref_in_enable;
  logic rx_in_clk;
  logic rx_in_enable;

  assign ref_in_enable = ref_valid & ready;
  assign rx_in_enable = rx_valid & ready;

  ec_clock_gate u_ref_in_gate (
    .clk         (core_clk),
    .enable      (ref_in_enable),
    .test_enable (scan_en),
    .gclk        (ref_in_clk)
  );

  ec_clock_gate u_rx_in_gate (
    .clk         (core_clk),
    .enable      (rx_in_enable),
    .test_enable (scan_en),
    .gclk        (rx_in_clk)
  );

  always_ff @(posedge ref_in_clk) begin
    ref_in_line <= ref_line;
    ref_in_data <= ref_data;
  end

  always_ff @(posedge rx_in_clk) begin
    rx_in_line <= rx_line;
    rx_in_data <= rx_data;
  end

  // Bus stages towards the partitions
  logic [PARTITIONS-1:0]       ref_bus_valid;
  logic [PARTITIONS-1:0][2:0]  ref_bus_slot;
  logic [PARTITIONS-1:0][11:0] ref_bus_data;
  logic [PARTITIONS-1:0]       rx_bus_valid;
  logic [PARTITIONS-1:0][2:0]  rx_bus_slot;
  logic [PARTITIONS-1:0][13:0] rx_bus_data;
  logic [PARTITIONS-1:0]       upd_bus_valid;
  logic [PARTITIONS-1:0][2:0]  upd_bus_slot;
  logic [PARTITIONS-1:0]       upd_bus_seq;
  logic [PARTITIONS-1:0]       upd_bus_enable;
  logic [PARTITIONS-1:0][15:0] upd_bus_g0;
  logic [PARTITIONS-1:0][15:0] upd_bus_g1;
  logic [PARTITIONS-1:0][4:0]  upd_bus_shift;
  logic [PARTITIONS-1:0][15:0] upd_bus_bound;
  logic [PARTITIONS-1:0]       clear_bus;
  logic                        upd_valid;
  logic [4:0]                  upd_line;
  logic                        upd_seq;
  logic                        upd_enable;
  logic [15:0]                 upd_g0;
  logic [15:0]                 upd_g1;
  logic [4:0]                  upd_shift;
  logic [15:0]                 upd_bound;
  logic                        status_clear;
  logic [PARTITIONS-1:0]       ref_bus_load;
  logic [PARTITIONS-1:0]       rx_bus_load;
  logic [PARTITIONS-1:0]       upd_bus_load;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      ref_bus_load[p] = ref_in_valid & (ref_in_line[1:0] == 2'(p));
      rx_bus_load[p] = rx_in_valid & (rx_in_line[1:0] == 2'(p));
      upd_bus_load[p] = upd_valid & (upd_line[1:0] == 2'(p));
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_bus_valid <= '0;
      rx_bus_valid <= '0;
      upd_bus_valid <= '0;
      clear_bus <= '0;
    end else begin
      ref_bus_valid <= ref_bus_load;
      rx_bus_valid <= rx_bus_load;
      upd_bus_valid <= upd_bus_load;
      for (int p = 0; p < PARTITIONS; p++) begin
        clear_bus[p] <= status_clear;
      end
    end
  end

  // Each copy of a bus loads only for its own partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_bus
    logic ref_clk;
    logic rx_clk;
    logic upd_clk;

    ec_clock_gate u_ref_gate (
      .clk         (core_clk),
      .enable      (ref_bus_load[p]),
      .test_enable (scan_en),
      .gclk        (ref_clk)
    );

    ec_clock_gate u_rx_gate (
      .clk         (core_clk),
      .enable      (rx_bus_load[p]),
      .test_enable (scan_en),
      .gclk        (rx_clk)
    );

    ec_clock_gate u_upd_gate (
      .clk         (core_clk),
      .enable      (upd_bus_load[p]),
      .test_enable (scan_en),
      .gclk        (upd_clk)
    );

    always_ff @(posedge ref_clk) begin
      ref_bus_slot[p] <= ref_in_line[4:2];
      ref_bus_data[p] <= ref_in_data;
    end

    always_ff @(posedge rx_clk) begin
      rx_bus_slot[p] <= rx_in_line[4:2];
      rx_bus_data[p] <= rx_in_data;
    end

    always_ff @(posedge upd_clk) begin
      upd_bus_slot[p] <= upd_line[4:2];
      upd_bus_seq[p] <= upd_seq;
      upd_bus_enable[p] <= upd_enable;
      upd_bus_g0[p] <= upd_g0;
      upd_bus_g1[p] <= upd_g1;
      upd_bus_shift[p] <= upd_shift;
      upd_bus_bound[p] <= upd_bound;
    end
  end

  // Window messages, one bus stage before the solver's holding registers
  logic [PARTITIONS-1:0]       part_win_valid;
  logic [PARTITIONS-1:0][2:0]  part_win_slot;
  logic [PARTITIONS-1:0][11:0] part_win_x0;
  logic [PARTITIONS-1:0][11:0] part_win_x1;
  logic [PARTITIONS-1:0][11:0] part_win_x128;
  logic [PARTITIONS-1:0][11:0] part_win_x129;
  logic [PARTITIONS-1:0]       win_valid;
  logic [PARTITIONS-1:0][2:0]  win_slot;
  logic [PARTITIONS-1:0][11:0] win_x0;
  logic [PARTITIONS-1:0][11:0] win_x1;
  logic [PARTITIONS-1:0][11:0] win_x128;
  logic [PARTITIONS-1:0][11:0] win_x129;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= '0;
    end else begin
      win_valid <= part_win_valid;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_win
    logic win_clk;

    ec_clock_gate u_win_gate (
      .clk         (core_clk),
      .enable      (part_win_valid[p]),
      .test_enable (scan_en),
      .gclk        (win_clk)
    );

    always_ff @(posedge win_clk) begin
      win_slot[p] <= part_win_slot[p];
      win_x0[p] <= part_win_x0[p];
      win_x1[p] <= part_win_x1[p];
      win_x128[p] <= part_win_x128[p];
      win_x129[p] <= part_win_x129[p];
    end
  end

  // Cancelled samples, merged into one bus stage
  logic [PARTITIONS-1:0]       part_can_valid;
  logic [PARTITIONS-1:0][2:0]  part_can_slot;
  logic [PARTITIONS-1:0]       part_can_seq;
  logic [PARTITIONS-1:0][15:0] part_can_data;
  logic [PARTITIONS-1:0]       part_can_update;
  logic [PARTITIONS-1:0][15:0] part_can_bound;
  logic                        merge_valid;
  error_message_t              merge_message;
  logic                        can_stage_valid;
  error_message_t              can_stage;
  logic [31:0]                 adapt_hold;
  logic                        adapt_hold_all;

  // The partitions answer a fixed number of edges after their rx input, and
  // rx enters one partition per edge, so at most one can_valid is high.
  always_comb begin
    merge_valid = |part_can_valid;
    merge_message = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (part_can_valid[p]) begin
        merge_message.line = merge_message.line | {part_can_slot[p], 2'(p)};
        merge_message.seq = merge_message.seq | part_can_seq[p];
        merge_message.flag = merge_message.flag | part_can_update[p];
        merge_message.error = merge_message.error | part_can_data[p];
        merge_message.bound = merge_message.bound | part_can_bound[p];
      end
    end
    merge_message.held = adapt_hold[merge_message.line] | adapt_hold_all;
  end

  one_can_check: assert property (@(posedge core_clk) disable iff (!rst_n) (part_can_valid & (part_can_valid - 1'b1)) == '0);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      can_stage_valid <= 1'b0;
      can_valid <= 1'b0;
      can_update <= 1'b0;
    end else begin
      can_stage_valid <= merge_valid;
      can_valid <= can_stage_valid;
      can_update <= can_stage_valid & can_stage.flag;
    end
  end

  // The stage and the output data hold between samples, where the interface
  // gives can_line and can_data no meaning. The output gate keeps them at
  // their reset value until the first sample, so no unknown reaches a port.
  logic can_stage_clk;
  logic can_out_clk;

  ec_clock_gate u_can_stage_gate (
    .clk         (core_clk),
    .enable      (merge_valid),
    .test_enable (scan_en),
    .gclk        (can_stage_clk)
  );

  // The gate opens in reset too, so the outputs clear in a simulation that
  // starts with rst_n already low.
  logic can_out_enable;

  assign can_out_enable = can_stage_valid | ~rst_n;

  ec_clock_gate u_can_out_gate (
    .clk         (core_clk),
    .enable      (can_out_enable),
    .test_enable (scan_en),
    .gclk        (can_out_clk)
  );

  always_ff @(posedge can_stage_clk) begin
    can_stage <= merge_message;
  end

  always_ff @(posedge can_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      can_line <= 5'd0;
      can_data <= 16'd0;
    end else begin
      can_line <= can_stage.line;
      can_data <= can_stage.error;
    end
  end

  // Solver
  logic        bound_fixed_enable;
  logic [15:0] bound_fixed;
  logic [3:0]  noise_rate;
  logic [5:0]  noise_mult;
  logic [2:0]  delta_exponent;
  logic        restart_all;
  logic        ram_request;
  logic        ram_select;
  logic [5:0]  ram_word;
  logic        ram_data_valid;
  logic        ram_read_busy;
  logic [63:0] ram_data;
  logic        overrun_event;

  ec_solver u_solver (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .rx_accepted        (rx_in_valid),
    .err_valid          (can_stage_valid),
    .err_message        (can_stage),
    .win_valid          (win_valid),
    .win_slot           (win_slot),
    .win_x0             (win_x0),
    .win_x1             (win_x1),
    .win_x128           (win_x128),
    .win_x129           (win_x129),
    .bound_fixed_enable (bound_fixed_enable),
    .bound_fixed        (bound_fixed),
    .noise_rate         (noise_rate),
    .noise_mult         (noise_mult),
    .delta_exponent     (delta_exponent),
    .restart_all        (restart_all),
    .ram_request        (ram_request),
    .ram_select         (ram_select),
    .ram_word           (ram_word),
    .ram_data_valid     (ram_data_valid),
    .ram_read_busy      (ram_read_busy),
    .ram_data           (ram_data),
    .upd_valid          (upd_valid),
    .upd_line           (upd_line),
    .upd_seq            (upd_seq),
    .upd_enable         (upd_enable),
    .upd_g0             (upd_g0),
    .upd_g1             (upd_g1),
    .upd_shift          (upd_shift),
    .upd_bound          (upd_bound),
    .init_done          (top_init_done),
    .overrun            (overrun_event)
  );

  // Register port
  logic        request_level;
  logic        ack_level;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [15:0] hold_wdata;
  logic [15:0] read_hold;
  logic        access_start;
  logic        access_cancel;
  logic        access_done;
  logic [15:0] access_rdata;

  ec_reg_port u_reg_port (
    .clk            (reg_clk),
    .rst_n          (reg_sync_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request_level  (request_level),
    .hold_write     (hold_write),
    .hold_address   (hold_address),
    .hold_wdata     (hold_wdata),
    .ack_level      (ack_level),
    .core_read_data (read_hold)
  );

  ec_reg_core u_reg_core (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ready         (ready),
    .access_busy   (ram_read_busy),
    .request_level (request_level),
    .ack_level     (ack_level),
    .read_hold     (read_hold),
    .access_start  (access_start),
    .access_cancel (access_cancel),
    .access_done   (access_done),
    .access_rdata  (access_rdata)
  );

  ec_regfile u_regfile (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .access_start       (access_start),
    .access_cancel      (access_cancel),
    .access_write       (hold_write),
    .access_address     (hold_address),
    .access_wdata       (hold_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .ready              (ready),
    .top_init_done      (top_init_done),
    .part_init_done     (status_init_done),
    .part_ref_error     (status_ref_error),
    .part_rx_error      (status_rx_error),
    .part_late_step     (status_late_step),
    .overrun_event      (overrun_event),
    .bound_fixed_enable (bound_fixed_enable),
    .bound_fixed        (bound_fixed),
    .noise_rate         (noise_rate),
    .noise_mult         (noise_mult),
    .delta_exponent     (delta_exponent),
    .adapt_hold         (adapt_hold),
    .adapt_hold_all     (adapt_hold_all),
    .restart_all        (restart_all),
    .status_clear       (status_clear),
    .ram_request        (ram_request),
    .ram_select         (ram_select),
    .ram_word           (ram_word),
    .ram_data_valid     (ram_data_valid),
    .ram_data           (ram_data)
  );

  // Partitions
  logic [PARTITIONS-1:0][3:0] part_scan_out;
  logic                       unused_scan_in;

  assign unused_scan_in = &scan_in[19:16];

  ec_partition u_part0 (
    .core_clk         (core_clk),
    .core_rst_n       (part_rst_n[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (part_scan_out[0]),
    .ref_valid        (ref_bus_valid[0]),
    .ref_slot         (ref_bus_slot[0]),
    .ref_data         (ref_bus_data[0]),
    .win_valid        (part_win_valid[0]),
    .win_slot         (part_win_slot[0]),
    .win_x0           (part_win_x0[0]),
    .win_x1           (part_win_x1[0]),
    .win_x128         (part_win_x128[0]),
    .win_x129         (part_win_x129[0]),
    .upd_valid        (upd_bus_valid[0]),
    .upd_slot         (upd_bus_slot[0]),
    .upd_seq          (upd_bus_seq[0]),
    .upd_enable       (upd_bus_enable[0]),
    .upd_g0           (upd_bus_g0[0]),
    .upd_g1           (upd_bus_g1[0]),
    .upd_shift        (upd_bus_shift[0]),
    .upd_bound        (upd_bus_bound[0]),
    .status_init_done (part_init_done[0]),
    .status_ref_error (part_ref_error[0]),
    .status_rx_error  (part_rx_error[0]),
    .status_late_step (part_late_step[0]),
    .status_clear     (clear_bus[0]),
    .rx_valid         (rx_bus_valid[0]),
    .rx_slot          (rx_bus_slot[0]),
    .rx_data          (rx_bus_data[0]),
    .can_valid        (part_can_valid[0]),
    .can_slot         (part_can_slot[0]),
    .can_seq          (part_can_seq[0]),
    .can_data         (part_can_data[0]),
    .can_update       (part_can_update[0]),
    .can_bound        (part_can_bound[0])
  );

  ec_partition u_part1 (
    .core_clk         (core_clk),
    .core_rst_n       (part_rst_n[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (part_scan_out[1]),
    .ref_valid        (ref_bus_valid[1]),
    .ref_slot         (ref_bus_slot[1]),
    .ref_data         (ref_bus_data[1]),
    .win_valid        (part_win_valid[1]),
    .win_slot         (part_win_slot[1]),
    .win_x0           (part_win_x0[1]),
    .win_x1           (part_win_x1[1]),
    .win_x128         (part_win_x128[1]),
    .win_x129         (part_win_x129[1]),
    .upd_valid        (upd_bus_valid[1]),
    .upd_slot         (upd_bus_slot[1]),
    .upd_seq          (upd_bus_seq[1]),
    .upd_enable       (upd_bus_enable[1]),
    .upd_g0           (upd_bus_g0[1]),
    .upd_g1           (upd_bus_g1[1]),
    .upd_shift        (upd_bus_shift[1]),
    .upd_bound        (upd_bus_bound[1]),
    .status_init_done (part_init_done[1]),
    .status_ref_error (part_ref_error[1]),
    .status_rx_error  (part_rx_error[1]),
    .status_late_step (part_late_step[1]),
    .status_clear     (clear_bus[1]),
    .rx_valid         (rx_bus_valid[1]),
    .rx_slot          (rx_bus_slot[1]),
    .rx_data          (rx_bus_data[1]),
    .can_valid        (part_can_valid[1]),
    .can_slot         (part_can_slot[1]),
    .can_seq          (part_can_seq[1]),
    .can_data         (part_can_data[1]),
    .can_update       (part_can_update[1]),
    .can_bound        (part_can_bound[1])
  );

  ec_partition u_part2 (
    .core_clk         (core_clk),
    .core_rst_n       (part_rst_n[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (part_scan_out[2]),
    .ref_valid        (ref_bus_valid[2]),
    .ref_slot         (ref_bus_slot[2]),
    .ref_data         (ref_bus_data[2]),
    .win_valid        (part_win_valid[2]),
    .win_slot         (part_win_slot[2]),
    .win_x0           (part_win_x0[2]),
    .win_x1           (part_win_x1[2]),
    .win_x128         (part_win_x128[2]),
    .win_x129         (part_win_x129[2]),
    .upd_valid        (upd_bus_valid[2]),
    .upd_slot         (upd_bus_slot[2]),
    .upd_seq          (upd_bus_seq[2]),
    .upd_enable       (upd_bus_enable[2]),
    .upd_g0           (upd_bus_g0[2]),
    .upd_g1           (upd_bus_g1[2]),
    .upd_shift        (upd_bus_shift[2]),
    .upd_bound        (upd_bus_bound[2]),
    .status_init_done (part_init_done[2]),
    .status_ref_error (part_ref_error[2]),
    .status_rx_error  (part_rx_error[2]),
    .status_late_step (part_late_step[2]),
    .status_clear     (clear_bus[2]),
    .rx_valid         (rx_bus_valid[2]),
    .rx_slot          (rx_bus_slot[2]),
    .rx_data          (rx_bus_data[2]),
    .can_valid        (part_can_valid[2]),
    .can_slot         (part_can_slot[2]),
    .can_seq          (part_can_seq[2]),
    .can_data         (part_can_data[2]),
    .can_update       (part_can_update[2]),
    .can_bound        (part_can_bound[2])
  );

  ec_partition u_part3 (
    .core_clk         (core_clk),
    .core_rst_n       (part_rst_n[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (part_scan_out[3]),
    .ref_valid        (ref_bus_valid[3]),
    .ref_slot         (ref_bus_slot[3]),
    .ref_data         (ref_bus_data[3]),
    .win_valid        (part_win_valid[3]),
    .win_slot         (part_win_slot[3]),
    .win_x0           (part_win_x0[3]),
    .win_x1           (part_win_x1[3]),
    .win_x128         (part_win_x128[3]),
    .win_x129         (part_win_x129[3]),
    .upd_valid        (upd_bus_valid[3]),
    .upd_slot         (upd_bus_slot[3]),
    .upd_seq          (upd_bus_seq[3]),
    .upd_enable       (upd_bus_enable[3]),
    .upd_g0           (upd_bus_g0[3]),
    .upd_g1           (upd_bus_g1[3]),
    .upd_shift        (upd_bus_shift[3]),
    .upd_bound        (upd_bus_bound[3]),
    .status_init_done (part_init_done[3]),
    .status_ref_error (part_ref_error[3]),
    .status_rx_error  (part_rx_error[3]),
    .status_late_step (part_late_step[3]),
    .status_clear     (clear_bus[3]),
    .rx_valid         (rx_bus_valid[3]),
    .rx_slot          (rx_bus_slot[3]),
    .rx_data          (rx_bus_data[3]),
    .can_valid        (part_can_valid[3]),
    .can_slot         (part_can_slot[3]),
    .can_seq          (part_can_seq[3]),
    .can_data         (part_can_data[3]),
    .can_update       (part_can_update[3]),
    .can_bound        (part_can_bound[3])
  );
  // Scan chains 16 to 19 are stitched after synthesis
  assign scan_out = {4'd0, part_scan_out[3], part_scan_out[2], part_scan_out[1], part_scan_out[0]};

endmodule

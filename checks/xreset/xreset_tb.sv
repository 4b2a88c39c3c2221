// Four-state reset check: from an unknown start, every control output of the
// top and of each partition must be known from the end of reset on
`timescale 1ns/1ps

module xreset_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real REG_PERIOD = 40.0;
  localparam int RESET_CYCLES = 4;
  localparam int START_CYCLES = 8;
  localparam int CHECK_CYCLES = 1200;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic ref_valid = 1'b0;
  logic [4:0] ref_line = '0;
  logic [11:0] ref_data = '0;
  logic rx_valid = 1'b0;
  logic [4:0] rx_line = '0;
  logic [13:0] rx_data = '0;
  logic can_valid;
  logic [4:0] can_line;
  logic [15:0] can_data;
  logic can_update;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  gangkhar_ec dut (.*);

  // Control outputs of both levels
  logic [2:0] top_controls;
  logic [6:0] partition_controls [4];

  assign top_controls = {can_valid, can_update, reg_ack};
  assign partition_controls[0] = {dut.u_part0.can_valid, dut.u_part0.can_update, dut.u_part0.win_valid,
                                  dut.u_part0.status_init_done, dut.u_part0.status_ref_error,
                                  dut.u_part0.status_rx_error, dut.u_part0.status_late_step};
  assign partition_controls[1] = {dut.u_part1.can_valid, dut.u_part1.can_update, dut.u_part1.win_valid,
                                  dut.u_part1.status_init_done, dut.u_part1.status_ref_error,
                                  dut.u_part1.status_rx_error, dut.u_part1.status_late_step};
  assign partition_controls[2] = {dut.u_part2.can_valid, dut.u_part2.can_update, dut.u_part2.win_valid,
                                  dut.u_part2.status_init_done, dut.u_part2.status_ref_error,
                                  dut.u_part2.status_rx_error, dut.u_part2.status_late_step};
  assign partition_controls[3] = {dut.u_part3.can_valid, dut.u_part3.can_update, dut.u_part3.win_valid,
                                  dut.u_part3.status_init_done, dut.u_part3.status_ref_error,
                                  dut.u_part3.status_rx_error, dut.u_part3.status_late_step};

  int errors = 0;

  task automatic report_unknown(string name, int cycle, logic [6:0] value);
    errors++;
    if (errors <= 10) begin
      $error("%0s: %b in cycle %0d after its reset", name, value, cycle);
    end
  endtask

  // Each domain's outputs are checked from the end of its own reset, on every
  // cycle of its clock, past the end of initialization
  task automatic check_core;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      if ($isunknown({can_valid, can_update})) begin
        report_unknown("can_valid, can_update", cycle, {can_valid, can_update});
      end
      for (int part = 0; part < 4; part++) begin
        if ($isunknown(partition_controls[part])) begin
          report_unknown($sformatf("u_part%0d can_valid, can_update, win_valid, status_*", part), cycle,
                         partition_controls[part]);
        end
      end
      @(negedge core_clk);
    end
  endtask

  task automatic check_reg;
    for (int cycle = 0; cycle < CHECK_CYCLES * CORE_PERIOD / REG_PERIOD; cycle++) begin
      if ($isunknown(reg_ack)) begin
        report_unknown("reg_ack", cycle, reg_ack);
      end
      @(negedge reg_clk);
    end
  endtask

  // The clocks run from the unknown start before either reset is asserted.
  // Both resets are then held for their minimum length and released. The
  // design's own assertions are held off until reset is asserted, because
  // they see the unknown start as a fault.
  initial begin
    $assertoff(0, dut);
    repeat (START_CYCLES) @(posedge core_clk);
    if (!$isunknown(top_controls)) begin
      $fatal(1, "XRESET FAIL: the outputs are known before reset, so the start is not unknown");
    end
    @(negedge core_clk);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $asserton(0, dut);

    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        check_core();
      end
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        check_reg();
      end
    join

    if (errors) begin
      $fatal(1, "XRESET FAIL: %0d unknown control outputs", errors);
    end
    $display("XRESET PASS: controls known for %0d core cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule

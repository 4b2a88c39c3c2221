// Four-state reset check: from an unknown start, every control output and
// every clock gate enable of the top and of each partition must be known from
// the end of reset on
`timescale 1ns/1ps

module xreset_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real REG_PERIOD = 40.0;
  localparam int RESET_CYCLES = 4;
  localparam int START_CYCLES = 8;
  localparam int CHECK_CYCLES = 1200;
  localparam real DOMAIN_SPLIT = (CORE_PERIOD + REG_PERIOD) / 2;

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
  int core_cycle = 0;
  int reg_cycle = 0;
  event core_sample;
  event reg_sample;

  // Clock gates, as their bound probes report them
  localparam int TOP_LEVEL = 4;
  int gates_found[5] = '{default: 0};
  bit gates_checked[string];
  int gate_errors = 0;

  function automatic int gate_level(string gate);
    for (int i = 0; i + 10 < gate.len(); i++) begin
      if (gate.substr(i, i + 9) == "dut.u_part") begin
        return gate.substr(i + 10, i + 10).atoi();
      end
    end
    return TOP_LEVEL;
  endfunction

  function automatic void add_gate(string gate);
    gates_found[gate_level(gate)]++;
  endfunction

  function automatic void check_gate(string gate, int cycle, logic enable);
    gates_checked[gate] = 1'b1;
    if ($isunknown(enable)) begin
      gate_errors++;
      if (errors + gate_errors <= 10) begin
        $error("gate enable %0s: %b in cycle %0d after its reset", gate, enable, cycle);
      end
    end
  endfunction

  function automatic void gate_without_clock(string gate);
    gate_errors++;
    if (errors + gate_errors <= 10) begin
      $error("gate %0s: its clock never fell, so its domain is unknown", gate);
    end
  endfunction

  // Every gate must have been sampled, in the same number at each partition,
  // and in the netlist run as many as the netlists hold
  function automatic int count_gates();
    int expected;
    int total;
    int problems;

    problems = 0;
    total = 0;
    foreach (gates_found[level]) begin
      total += gates_found[level];
    end
    if (gates_found[TOP_LEVEL] == 0 || gates_found[0] == 0) begin
      $error("XRESET FAIL: no clock gate found at the top or in u_part0");
      problems++;
    end
    for (int part = 1; part < 4; part++) begin
      if (gates_found[part] != gates_found[0]) begin
        $error("XRESET FAIL: u_part%0d holds %0d gates, u_part0 %0d", part, gates_found[part], gates_found[0]);
        problems++;
      end
    end
    if ($value$plusargs("top_gates=%d", expected) && expected != gates_found[TOP_LEVEL]) begin
      $error("XRESET FAIL: %0d gates found at the top, the netlist holds %0d", gates_found[TOP_LEVEL], expected);
      problems++;
    end
    if ($value$plusargs("partition_gates=%d", expected) && expected != gates_found[0]) begin
      $error("XRESET FAIL: %0d gates found in u_part0, the netlist holds %0d", gates_found[0], expected);
      problems++;
    end
    if (gates_checked.num() != total) begin
      $error("XRESET FAIL: %0d of %0d gates were never sampled", total - gates_checked.num(), total);
      problems++;
    end
    $display("gate enables checked: %0d at the top, %0d %0d %0d %0d in u_part0 to u_part3, %0d in all",
             gates_found[TOP_LEVEL], gates_found[0], gates_found[1], gates_found[2], gates_found[3],
             gates_checked.num());
    return problems;
  endfunction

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
      core_cycle = cycle;
      -> core_sample;
      @(negedge core_clk);
    end
  endtask

  task automatic check_reg;
    for (int cycle = 0; cycle < CHECK_CYCLES * CORE_PERIOD / REG_PERIOD; cycle++) begin
      if ($isunknown(reg_ack)) begin
        report_unknown("reg_ack", cycle, reg_ack);
      end
      reg_cycle = cycle;
      -> reg_sample;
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

    gate_errors += count_gates();
    if (errors || gate_errors) begin
      $fatal(1, "XRESET FAIL: %0d unknown control outputs, %0d unknown gate enables or gate faults", errors, gate_errors);
    end
    $display("XRESET PASS: controls and gate enables known for %0d core cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule

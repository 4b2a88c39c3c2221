// Clock gates against the events that load their registers, around the main bench
`timescale 1ns/1ps

module gangkhar_ec_gating_tb;

  gangkhar_ec_tb bench ();

  localparam int PARTITIONS = 4;
  localparam int HISTORY = 8;
  localparam int SETTLE_EDGES = 16;
  localparam int PASSES_IN_FLIGHT = 2;
  localparam int LANES = 3;
  localparam int NEIGHBOURS = 2;
  localparam int LANE_LOADS = 1 + NEIGHBOURS;
  localparam int LANE_HISTORY = 48;
  localparam int AGE_RUN = 17;
  localparam int INIT_EDGES = 264;
  localparam int REG_RESET_EDGES = 4;

  // Lane pipeline, in tag stages of ec_pass_control.sv as ec_lane.sv and ec_lane_sum.sv use them
  localparam int PASS_EDGES = 32;
  localparam int STEP_STAGE = 3;
  localparam int NEIGHBOUR_STAGE = 5;
  localparam int UPDATE_FIRST_STAGE = 4;
  localparam int UPDATE_LAST_STAGE = 7;
  localparam int FILTER_LAST_STAGE = 10;

  // Edges from a lane event to the opening of the pair gate, which takes the
  // lane sums one stage after the last filter stage. The update gate opens
  // with the step load and stays open while the last tap drains the update stages.
  localparam int PAIR_STAGE = FILTER_LAST_STAGE + 1;
  localparam int LAST_TAP_TO_PAIR = PAIR_STAGE - STEP_STAGE;
  localparam int FIRST_TAP_TO_PAIR = LAST_TAP_TO_PAIR + PASS_EDGES - 1;
  localparam int DRAIN_EDGES = UPDATE_LAST_STAGE - UPDATE_FIRST_STAGE;
  localparam int LAST_DRAIN_TO_PAIR = LAST_TAP_TO_PAIR - DRAIN_EDGES;
  localparam int NEIGHBOUR_TO_PAIR = PAIR_STAGE - NEIGHBOUR_STAGE + PASS_EDGES - 1;

  // Gates by number
  localparam int REF_IN = 0;
  localparam int RX_IN = 1;
  localparam int CAN_STAGE = 2;
  localparam int CAN_OUT = 3;
  localparam int BUS_REF = 4;
  localparam int BUS_RX = 8;
  localparam int BUS_UPD = 12;
  localparam int WINDOW = 16;
  localparam int HOLD = 20;
  localparam int SERVICE1 = 24;
  localparam int SERVICE2 = 25;
  localparam int CORR_STAGE1 = 26;
  localparam int CORR_STAGE2 = 27;
  localparam int CORR_STAGE3 = 28;
  localparam int NOISE_DIFFERENCE = 29;
  localparam int NOISE_STEP = 30;
  localparam int NOISE_MEAN = 31;
  localparam int NOISE_RESULT = 32;
  localparam int DET_OPERAND = 33;
  localparam int DET_PRODUCT = 34;
  localparam int DET_MESSAGE = 35;
  localparam int DET_B_SUM = 36;
  localparam int DET_C_SUM = 37;
  localparam int NORM_COARSE = 38;
  localparam int NORM_FINE = 39;
  localparam int DIVIDER_STAGE = 40;
  localparam int DIVIDER_STAGES = 8;
  localparam int DIVIDER_SECOND = 48;
  localparam int DIVIDER_FIRST = 49;
  localparam int TAG = 50;
  localparam int TAG_FIRST = 7;
  localparam int TAG_LAST = 17;
  localparam int STEP_MESSAGE = 61;
  localparam int QUEUE_ENTRY = 62;
  localparam int QUEUE_ENTRIES = 4;
  localparam int PART_REF = 66;
  localparam int PART_RX = 70;
  localparam int PART_MESSAGE = 74;
  localparam int PAIR = 78;
  localparam int TOTAL = 82;
  localparam int SNAPSHOT = 86;
  localparam int LANE_UPDATE = 87;
  localparam int LANE_STEP = 99;
  localparam int LANE_NEIGHBOUR = 111;
  localparam int AGE = 135;
  localparam int RESTART = 139;
  localparam int WALK = 140;
  localparam int SETTINGS = 141;
  localparam int SETTINGS_GATES = 5;
  localparam int READ = 146;
  localparam int ACCEPT = 147;
  localparam int COMPLETE = 148;
  localparam int GATES = 149;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_RAM_DATA0 = 8'h11;
  localparam logic [7:0] SETTINGS_ADDRESS [SETTINGS_GATES] = '{8'h02, 8'h03, 8'h06, 8'h07, 8'h10};

  // The mutant check simulates a flattened copy of the design, in which only
  // the kit's cells keep their names. So every gate is watched through a probe
  // bound into its gate cell, and found by the name that the probe reports.
  bind sg13g2_slgcp_1 gangkhar_ec_gate_probe probe (.CLK(CLK), .GATE(GATE), .SCE(SCE));

  string gate_name [GATES];
  bit gate_found [GATES];
  logic gate_open [GATES];
  int opens [GATES];

  function automatic string plain_name(input string path);
    string name;
    int start;
    name = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        name = {name, string'(path[i])};
    start = -1;
    for (int i = 0; i + 5 <= name.len() && start < 0; i++)
      if (name.substr(i, i + 4) == ".dut.")
        start = i + 5;
    if (start < 0)
      return "";
    for (int i = name.len() - 7; i >= start; i--)
      if (name.substr(i, i + 6) == ".u_cell")
        return name.substr(start, i - 1);
    return "";
  endfunction

  function automatic int gate_number(input string path);
    string name;
    name = plain_name(path);
    for (int g = 0; g < GATES; g++)
      if (gate_name[g] == name)
        return g;
    return -1;
  endfunction

  // Every RTL gate of both levels is listed. Two rules are looser than the
  // rest, because the ports do not show the event that ends the load. A lane's
  // update gate is held to whole passes that apply a step, but whether a
  // flagged sample's step is applied (late, held or after the run) is not
  // counted, so only the upper bound on applied steps holds. An age gate is
  // held to an unbroken run from its window's arrival of 17 edges at most,
  // since the grant that ends the wait is not tied to one partition at a port.
  initial begin
    gate_name[REF_IN] = "u_ref_in_gate";
    gate_name[RX_IN] = "u_rx_in_gate";
    gate_name[CAN_STAGE] = "u_can_stage_gate";
    gate_name[CAN_OUT] = "u_can_out_gate";
    for (int p = 0; p < PARTITIONS; p++) begin
      gate_name[BUS_REF + p] = $sformatf("g_bus[%0d].u_ref_gate", p);
      gate_name[BUS_RX + p] = $sformatf("g_bus[%0d].u_rx_gate", p);
      gate_name[BUS_UPD + p] = $sformatf("g_bus[%0d].u_upd_gate", p);
      gate_name[WINDOW + p] = $sformatf("g_win[%0d].u_win_gate", p);
      gate_name[HOLD + p] = $sformatf("u_solver.u_corr_update.g_hold[%0d].u_hold_gate", p);
      gate_name[PART_REF + p] = $sformatf("u_part%0d.u_pass_control.u_ref_gate", p);
      gate_name[PART_RX + p] = $sformatf("u_part%0d.u_error_former.u_rx_gate", p);
      gate_name[PART_MESSAGE + p] = $sformatf("u_part%0d.u_update_store.u_message_gate", p);
      gate_name[PAIR + p] = $sformatf("u_part%0d.u_lane_sum.u_pair_gate", p);
      gate_name[TOTAL + p] = $sformatf("u_part%0d.u_lane_sum.u_total_gate", p);
    end
    gate_name[SERVICE1] = "u_solver.u_service1_gate";
    gate_name[SERVICE2] = "u_solver.u_service2_gate";
    gate_name[CORR_STAGE1] = "u_solver.u_corr_update.u_stage1_gate";
    gate_name[CORR_STAGE2] = "u_solver.u_corr_update.u_stage2_gate";
    gate_name[CORR_STAGE3] = "u_solver.u_corr_update.u_stage3_gate";
    gate_name[NOISE_DIFFERENCE] = "u_solver.u_noise.u_difference_gate";
    gate_name[NOISE_STEP] = "u_solver.u_noise.u_step_gate";
    gate_name[NOISE_MEAN] = "u_solver.u_noise.u_mean_gate";
    gate_name[NOISE_RESULT] = "u_solver.u_noise.u_result_gate";
    gate_name[DET_OPERAND] = "u_solver.u_det.u_operand_gate";
    gate_name[DET_PRODUCT] = "u_solver.u_det.u_product_gate";
    gate_name[DET_MESSAGE] = "u_solver.u_det.u_message_gate";
    gate_name[DET_B_SUM] = "u_solver.u_det.u_b_sum_gate";
    gate_name[DET_C_SUM] = "u_solver.u_det.u_c_sum_gate";
    gate_name[NORM_COARSE] = "u_solver.u_normalize.u_coarse_gate";
    gate_name[NORM_FINE] = "u_solver.u_normalize.u_fine_gate";
    for (int s = 0; s < DIVIDER_STAGES; s++)
      gate_name[DIVIDER_STAGE + s] = $sformatf("u_solver.u_divider.g_stage[%0d].u_stage_gate", s);
    gate_name[DIVIDER_SECOND] = "u_solver.u_divider.u_second_gate";
    gate_name[DIVIDER_FIRST] = "u_solver.u_divider.u_first_gate";
    for (int k = TAG_FIRST; k <= TAG_LAST; k++)
      gate_name[TAG + k - TAG_FIRST] = $sformatf("u_solver.g_tag[%0d].u_tag_gate", k);
    gate_name[STEP_MESSAGE] = "u_solver.u_step.u_message_gate";
    for (int i = 0; i < QUEUE_ENTRIES; i++)
      gate_name[QUEUE_ENTRY + i] = $sformatf("u_solver.u_queue.g_entry[%0d].u_entry_gate", i);
    gate_name[SNAPSHOT] = "u_regfile.u_snapshot_gate";
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int j = 0; j < LANES; j++) begin
        gate_name[LANE_UPDATE + LANES * p + j] = $sformatf("u_part%0d.g_lane[%0d].u_lane.u_update_gate", p, j);
        gate_name[lane_load_gate(p, j, 0)] = $sformatf("u_part%0d.g_lane[%0d].u_lane.u_step_gate", p, j);
        for (int k = 0; k < NEIGHBOURS; k++)
          gate_name[lane_load_gate(p, j, 1 + k)] = $sformatf("u_part%0d.g_lane[%0d].u_lane.g_neighbour[%0d].u_neighbour_gate", p, j, k);
      end
      gate_name[AGE + p] = $sformatf("u_solver.u_corr_update.g_hold[%0d].u_age_gate", p);
    end
    gate_name[RESTART] = "u_solver.u_restart_gate";
    gate_name[WALK] = "u_solver.u_init.u_walk_gate";
    gate_name[SETTINGS] = "u_regfile.u_bound_gate";
    gate_name[SETTINGS + 1] = "u_regfile.u_noise_gate";
    gate_name[SETTINGS + 2] = "u_regfile.u_hold_low_gate";
    gate_name[SETTINGS + 3] = "u_regfile.u_hold_high_gate";
    gate_name[SETTINGS + 4] = "u_regfile.u_ram_address_gate";
    gate_name[READ] = "u_reg_core.u_read_gate";
    gate_name[ACCEPT] = "u_reg_port.u_accept_gate";
    gate_name[COMPLETE] = "u_reg_port.u_complete_gate";
  end

  // Failure
  int edge_count = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (gating, core edge %0d)", message, edge_count);
    $fatal(1, "gating check failed");
  endtask

  // Port events at each rising edge, taken as the design takes them. The
  // bench offers random references and samples only while the core is in
  // reset or initializing, and the design must take none of them.
  logic core_up;
  logic ref_taken;
  logic [1:0] ref_partition;
  logic rx_taken;
  logic [1:0] rx_partition;
  logic can_seen;
  logic [1:0] can_partition;
  logic can_flag;
  logic transfer_open;
  logic transfer_write;
  logic [7:0] transfer_address;

  always @(posedge bench.core_clk) begin
    core_up <= bench.core_rst_n;
    ref_taken <= bench.ref_valid && bench.replay_on;
    ref_partition <= bench.ref_line[1:0];
    rx_taken <= bench.rx_valid && bench.replay_on;
    rx_partition <= bench.rx_line[1:0];
    can_seen <= bench.can_valid === 1'b1;
    can_partition <= bench.can_line[1:0];
    can_flag <= bench.can_update === 1'b1;
    transfer_open <= bench.reg_req === 1'b1 && bench.reg_ack !== 1'b1;
    transfer_write <= bench.reg_we === 1'b1;
    transfer_address <= bench.reg_addr;
  end

  bit checking = 1'b0;

  // Register transfers as the master sees them. A transfer is performed in
  // the core while reg_req is high and before reg_ack rises.
  logic request_sampled = 1'b0;
  logic [2:0] request_history = '0;
  logic ack_before = 1'b0;
  logic [7:0] request_address;
  logic request_write;
  logic [15:0] request_data;
  int reg_up_edges = 0;
  int requests = 0;
  int transfers = 0;
  int ram_reads = 0;
  int writes_requested [SETTINGS_GATES];
  int writes_done [SETTINGS_GATES];
  bit control_set = 1'b0;
  bit restart_pending = 1'b0;
  bit restart_seen = 1'b0;
  int restart_writes = 0;
  int restart_alone = 0;

  initial
    for (int s = 0; s < SETTINGS_GATES; s++) begin
      writes_requested[s] = 0;
      writes_done[s] = 0;
    end

  function automatic int settings_gate(input logic [7:0] address);
    for (int s = 0; s < SETTINGS_GATES; s++)
      if (SETTINGS_ADDRESS[s] == address)
        return s;
    return -1;
  endfunction

  always @(posedge bench.reg_clk)
    request_sampled <= bench.reg_req === 1'b1;

  always @(negedge bench.reg_clk) begin
    reg_up_edges = bench.reg_rst_n === 1'b1 ? reg_up_edges + 1 : 0;
    request_history = {request_history[1:0], request_sampled};
    if (checking && reg_up_edges > 0)
      check_register_edge(bench.reg_ack === 1'b1);
    ack_before = bench.reg_ack === 1'b1;
  end

  // The port takes reg_req at the first reg_clk edge after it rises and
  // raises its request level at the next, together with the hold registers.
  // reg_ack rises at the edge that captures the read data.
  task automatic check_register_edge(input logic ack_now);
    if (request_history[0] && !request_history[1])
      note_request();
    if (ack_now && !ack_before)
      note_transfer();

    if (gate_open[ACCEPT] === 1'b1) begin
      opens[ACCEPT]++;
      if (opens[ACCEPT] > requests)
        fail($sformatf("%s opened %0d times for %0d requests", gate_name[ACCEPT], opens[ACCEPT], requests));
    end
    if (ack_now && !ack_before && opens[ACCEPT] != transfers)
      fail($sformatf("%s opened %0d times for %0d acknowledged transfers", gate_name[ACCEPT], opens[ACCEPT], transfers));

    // The port's own reset synchronizer holds a request raised with the reset's release for two more edges.
    if (reg_up_edges > REG_RESET_EDGES && (gate_open[ACCEPT] === 1'b1) != (request_history[1] && !request_history[2]))
      fail($sformatf("%s is %s on the second reg_clk edge after reg_req rose", gate_name[ACCEPT],
                     gate_open[ACCEPT] === 1'b1 ? "open other than" : "closed"));
    if ((gate_open[COMPLETE] === 1'b1) != (ack_now && !ack_before))
      fail($sformatf("%s is %s on the reg_clk edge at which reg_ack rises", gate_name[COMPLETE],
                     gate_open[COMPLETE] === 1'b1 ? "open other than" : "closed"));
  endtask

  task automatic note_request();
    int s;
    requests++;
    request_address = bench.reg_addr;
    request_write = bench.reg_we === 1'b1;
    request_data = bench.reg_wdata;
    s = settings_gate(request_address);
    if (request_write && s >= 0)
      writes_requested[s]++;
    if (!request_write && request_address == ADDR_RAM_DATA0)
      ram_reads++;
    if (request_write && request_address == ADDR_CONTROL && control_set && !request_data[0]) begin
      restart_writes++;
      restart_pending = 1'b1;
      restart_seen = 1'b0;
    end
  endtask

  // Every access is performed by the time the master sees reg_ack.
  task automatic note_transfer();
    int s;
    transfers++;
    if (opens[READ] != transfers)
      fail($sformatf("%s opened %0d times for %0d acknowledged transfers", gate_name[READ], opens[READ], transfers));
    s = settings_gate(request_address);
    if (request_write && s >= 0) begin
      writes_done[s]++;
      if (opens[SETTINGS + s] != writes_done[s])
        fail($sformatf("%s opened %0d times for %0d acknowledged writes to %02h", gate_name[SETTINGS + s],
                       opens[SETTINGS + s], writes_done[s], SETTINGS_ADDRESS[s]));
    end
    if (restart_pending && !restart_seen)
      fail($sformatf("%s never opened for a write that cleared CONTROL[0]", gate_name[RESTART]));
    restart_pending = 1'b0;
    if (request_write && request_address == ADDR_CONTROL)
      control_set = request_data[0];
  endtask

  // Histories and counts, bit k of a history being k edges back
  logic [HISTORY-1:0] opened [GATES];
  logic [HISTORY-1:0] ref_history [PARTITIONS];
  logic [HISTORY-1:0] rx_history [PARTITIONS];
  logic [HISTORY-1:0] can_history;
  int refs [PARTITIONS];
  int cans [PARTITIONS];
  int flagged [PARTITIONS];
  int messages = 0;
  int last_pair [PARTITIONS];
  int up_edges = 0;
  int checked_edges = 0;
  logic [LANE_HISTORY-1:0] lane_opened [PARTITIONS][LANES];
  logic [LANE_HISTORY-1:0] lane_allowed [PARTITIONS];
  logic [LANE_HISTORY-1:0] load_opened [PARTITIONS][LANES][LANE_LOADS];
  logic [LANE_HISTORY-1:0] load_allowed [PARTITIONS][LANE_LOADS];
  int updating_passes [PARTITIONS];
  int age_run [PARTITIONS];

  initial begin
    for (int g = 0; g < GATES; g++) begin
      opened[g] = '0;
      opens[g] = 0;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      ref_history[p] = '0;
      rx_history[p] = '0;
      refs[p] = 0;
      cans[p] = 0;
      flagged[p] = 0;
      last_pair[p] = -PASS_EDGES;
      lane_allowed[p] = '0;
      updating_passes[p] = 0;
      age_run[p] = 0;
      for (int l = 0; l < LANE_LOADS; l++)
        load_allowed[p][l] = '0;
      for (int j = 0; j < LANES; j++) begin
        lane_opened[p][j] = '0;
        for (int l = 0; l < LANE_LOADS; l++)
          load_opened[p][j][l] = '0;
      end
    end
    can_history = '0;
  end

  // Everything sampled at a rising edge is settled by the falling edge that follows.
  always @(negedge bench.core_clk) begin
    edge_count++;
    up_edges = core_up === 1'b1 ? up_edges + 1 : 0;
    if (!checking && up_edges > SETTLE_EDGES) begin
      for (int g = 0; g < GATES; g++)
        if (!gate_found[g])
          fail($sformatf("no clock gate %s in the design", gate_name[g]));
      checking = 1'b1;
    end
    if (up_edges == 0) begin
      checking = 1'b0;
      checked_edges = 0;
      control_set = 1'b0;
    end
    if (checking)
      checked_edges++;

    for (int g = 0; g < GATES; g++)
      opened[g] = {opened[g][HISTORY-2:0], gate_open[g] === 1'b1};
    for (int p = 0; p < PARTITIONS; p++) begin
      ref_history[p] = {ref_history[p][HISTORY-2:0], ref_taken === 1'b1 && ref_partition == 2'(p)};
      rx_history[p] = {rx_history[p][HISTORY-2:0], rx_taken === 1'b1 && rx_partition == 2'(p)};
      lane_allowed[p] = {lane_allowed[p][LANE_HISTORY-2:0], 1'b0};
      for (int l = 0; l < LANE_LOADS; l++)
        load_allowed[p][l] = {load_allowed[p][l][LANE_HISTORY-2:0], 1'b0};
      for (int j = 0; j < LANES; j++) begin
        lane_opened[p][j] = {lane_opened[p][j][LANE_HISTORY-2:0], gate_open[LANE_UPDATE + LANES * p + j] === 1'b1};
        for (int l = 0; l < LANE_LOADS; l++)
          load_opened[p][j][l] = {load_opened[p][j][l][LANE_HISTORY-2:0], gate_open[lane_load_gate(p, j, l)] === 1'b1};
      end
    end
    can_history = {can_history[HISTORY-2:0], can_seen === 1'b1};

    if (checking)
      check_edge();
  end

  task automatic check_edge();
    for (int g = 0; g < GATES; g++)
      if (opened[g][0] && g != ACCEPT && g != COMPLETE)
        opens[g]++;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (ref_history[p][0])
        refs[p]++;
      if (can_history[0] && can_partition == 2'(p))
        cans[p]++;
      if (can_history[0] && can_partition == 2'(p) && can_flag)
        flagged[p]++;
    end
    if (opened[CAN_STAGE][0])
      messages++;

    // Input registers and bus stages, on the edges that take a sample
    edge_rule(REF_IN, ref_history[0][0] | ref_history[1][0] | ref_history[2][0] | ref_history[3][0], "a reference taken at the port");
    edge_rule(RX_IN, rx_history[0][0] | rx_history[1][0] | rx_history[2][0] | rx_history[3][0], "a received sample taken at the port");
    for (int p = 0; p < PARTITIONS; p++) begin
      edge_rule(BUS_REF + p, ref_history[p][1], $sformatf("a reference to partition %0d one edge before", p));
      edge_rule(BUS_RX + p, rx_history[p][1], $sformatf("a received sample for partition %0d one edge before", p));
      edge_rule(PART_REF + p, ref_history[p][2], "its reference two edges before");
      edge_rule(PART_RX + p, rx_history[p][2], "its received sample two edges before");
      edge_rule(PART_MESSAGE + p, opened[BUS_UPD + p][1], "its update bus stage one edge before");
      edge_rule(TOTAL + p, opened[PAIR + p][1], "its pair stage one edge before");
      edge_rule(HOLD + p, opened[WINDOW + p][1], "the window bus stage one edge before");
    end

    // Cancelled samples, two and one edges ahead of the port
    if (opened[CAN_STAGE][2] != can_history[0])
      fail($sformatf("%s opened %0d two edges before can_valid %0d", gate_name[CAN_STAGE], opened[CAN_STAGE][2], can_history[0]));
    if (opened[CAN_OUT][1] != can_history[0])
      fail($sformatf("%s opened %0d one edge before can_valid %0d", gate_name[CAN_OUT], opened[CAN_OUT][1], can_history[0]));

    // One pass a reference, and passes at least a pass apart
    for (int p = 0; p < PARTITIONS; p++) begin
      if (opened[PAIR + p][0]) begin
        if (edge_count - last_pair[p] < PASS_EDGES)
          fail($sformatf("%s opened %0d edges after its last opening, less than a pass", gate_name[PAIR + p], edge_count - last_pair[p]));
        last_pair[p] = edge_count;
      end
      behind(gate_name[PAIR + p], opens[PAIR + p], refs[p], reference_lag(), "references to its partition");
      behind(gate_name[WINDOW + p], opens[WINDOW + p], refs[p], reference_lag(), "references to its partition");
      behind(gate_name[BUS_UPD + p], opens[BUS_UPD + p], cans[p], cans[p], "cancelled samples of its partition");
    end

    // Window processing, one stage after another
    behind(gate_name[CORR_STAGE1], opens[CORR_STAGE1], window_opens(), PARTITIONS + 1, "window messages");
    edge_rule(CORR_STAGE2, opened[CORR_STAGE1][1], "the first window stage one edge before");
    edge_rule(CORR_STAGE3, opened[CORR_STAGE2][1], "the second window stage one edge before");

    // Error messages through the solver: once a message, or on both edges of a two-edge stage
    edge_rule(SERVICE2, opened[SERVICE1][1], "the first service stage one edge before");
    if (opened[SERVICE1][0] && opened[SERVICE1][1])
      fail($sformatf("%s is open on two edges in a row, but a message holds the RAM for two edges", gate_name[SERVICE1]));
    behind("the error queue's entry gates", queue_opens(), messages, 1, "merged cancelled samples");
    behind(gate_name[SNAPSHOT], opens[SNAPSHOT], ram_reads, 1, "reads of RAM_DATA0");
    for (int g = SERVICE1; g < GATES; g++)
      if (per_message(g) > 0)
        behind(gate_name[g], opens[g], per_message(g) * messages, per_message(g) * messages, "openings for the merged cancelled samples");

    // Restart bits, at each message start and on a write that clears CONTROL[0]
    if (opened[SERVICE1][0] && !opened[RESTART][0])
      fail($sformatf("%s is closed at the start of an error message", gate_name[RESTART]));
    if (opened[RESTART][0] && !opened[SERVICE1][0]) begin
      if (!restart_pending || restart_seen)
        fail($sformatf("%s is open with neither an error message nor a write that clears CONTROL[0]", gate_name[RESTART]));
      restart_alone++;
    end
    if (opened[RESTART][0] && restart_pending)
      restart_seen = 1'b1;

    // Initialization walk of the top RAMs, once after each core reset
    if (opened[WALK][0] && !opened[WALK][1])
      fail($sformatf("%s opened again after its walk", gate_name[WALK]));
    if (opened[WALK][0] && up_edges > INIT_EDGES)
      fail($sformatf("%s is open %0d edges after core_rst_n rose, after initialization", gate_name[WALK], up_edges - 1));

    // Register writes and reads, each performed once inside its handshake
    for (int s = 0; s < SETTINGS_GATES; s++)
      if (opened[SETTINGS + s][0]) begin
        if (!transfer_open || !transfer_write || transfer_address != SETTINGS_ADDRESS[s])
          fail($sformatf("%s is open with no write to %02h in flight at the port", gate_name[SETTINGS + s], SETTINGS_ADDRESS[s]));
        if (opens[SETTINGS + s] > writes_requested[s])
          fail($sformatf("%s opened %0d times for %0d writes to %02h", gate_name[SETTINGS + s], opens[SETTINGS + s],
                         writes_requested[s], SETTINGS_ADDRESS[s]));
      end
    if (opened[READ][0] && (!transfer_open || opens[READ] > requests))
      fail($sformatf("%s opened %0d times for %0d requests, or with none in flight", gate_name[READ], opens[READ], requests));

    // Waiting windows: the age counts from the window's own edge while it waits, 16 edges at most
    for (int p = 0; p < PARTITIONS; p++) begin
      if (opened[HOLD + p][0] && !opened[AGE + p][0])
        fail($sformatf("%s is closed on the edge its window arrives", gate_name[AGE + p]));
      if (opened[AGE + p][0] && !opened[HOLD + p][0] && age_run[p] == 0)
        fail($sformatf("%s opened with no window arriving or waiting", gate_name[AGE + p]));
      if (opened[AGE + p][0])
        age_run[p] = opened[HOLD + p][0] ? 1 : age_run[p] + 1;
      else
        age_run[p] = 0;
      if (age_run[p] > AGE_RUN)
        fail($sformatf("%s is open for %0d edges in a row, beyond a window's arrival and 16 edges of waiting",
                       gate_name[AGE + p], age_run[p]));
    end

    for (int p = 0; p < PARTITIONS; p++)
      check_lanes(p);
  endtask

  // Each lane's update gate opens on the 32 taps of a pass that applies a
  // step and on the three edges that drain its update stages, or not at all.
  // The pass ends with the pair gate, FIRST_TAP_TO_PAIR edges after its first tap.
  task automatic check_lanes(input int p);
    logic [LANE_HISTORY-1:0] pass_edges;
    logic [LANE_HISTORY-1:0] own_taps;
    bit updating;

    pass_edges = '0;
    own_taps = '0;
    updating = 1'b0;
    for (int k = LAST_DRAIN_TO_PAIR; k <= FIRST_TAP_TO_PAIR; k++)
      pass_edges[k] = 1'b1;
    for (int k = LAST_TAP_TO_PAIR; k <= FIRST_TAP_TO_PAIR - DRAIN_EDGES; k++)
      own_taps[k] = 1'b1;

    if (opened[PAIR + p][0] && checked_edges > LANE_HISTORY) begin
      updating = (lane_opened[p][0] & pass_edges) == pass_edges;
      for (int j = 0; j < LANES; j++) begin
        if (updating && (lane_opened[p][j] & pass_edges) != pass_edges)
          fail($sformatf("%s is closed on part of a pass that applies a step", gate_name[LANE_UPDATE + LANES * p + j]));
        if (!updating && (lane_opened[p][j] & own_taps) != '0)
          fail($sformatf("%s is open on some taps of a pass that applies no step", gate_name[LANE_UPDATE + LANES * p + j]));
      end
      if (updating) begin
        lane_allowed[p] |= pass_edges;
        updating_passes[p]++;
      end
      if (updating_passes[p] > flagged[p])
        fail($sformatf("partition %0d applied %0d steps for %0d flagged cancelled samples", p, updating_passes[p], flagged[p]));
    end

    if (checked_edges > LANE_HISTORY)
      for (int j = 0; j < LANES; j++)
        if (lane_opened[p][j][LANE_HISTORY-1] && !lane_allowed[p][LANE_HISTORY-1])
          fail($sformatf("%s opened %0d edges ago outside every pass that applies a step", gate_name[LANE_UPDATE + LANES * p + j],
                         LANE_HISTORY - 1));

    check_lane_loads(p, updating);
  endtask

  // The step gate opens on the one edge of a pass on which tap 0 is at the
  // step stage, and neighbour gate k on the one on which tap k is at the
  // neighbour stage, in a pass that applies a step and in no other. Such a
  // pass is the one that the update gates mark above, so these gates are
  // exact against the update gates but, like them, only bounded by the
  // flagged cancelled samples.
  task automatic check_lane_loads(input int p, input bit updating);
    int gate;
    int edges;

    if (opened[PAIR + p][0] && checked_edges > LANE_HISTORY) begin
      for (int j = 0; j < LANES; j++)
        for (int l = 0; l < LANE_LOADS; l++) begin
          gate = lane_load_gate(p, j, l);
          edges = load_to_pair(l);
          if (updating && !load_opened[p][j][l][edges])
            fail($sformatf("%s is closed on the edge with %s of a pass that applies a step", gate_name[gate], load_edge(l)));
          if (!updating && load_opened[p][j][l][edges])
            fail($sformatf("%s is open on the edge with %s of a pass that applies no step", gate_name[gate], load_edge(l)));
        end
      if (updating)
        for (int l = 0; l < LANE_LOADS; l++)
          load_allowed[p][l][load_to_pair(l)] = 1'b1;
    end

    if (checked_edges > LANE_HISTORY)
      for (int j = 0; j < LANES; j++)
        for (int l = 0; l < LANE_LOADS; l++)
          if (load_opened[p][j][l][LANE_HISTORY-1] && !load_allowed[p][l][LANE_HISTORY-1])
            fail($sformatf("%s opened %0d edges ago on an edge other than %s of a pass that applies a step",
                           gate_name[lane_load_gate(p, j, l)], LANE_HISTORY - 1, load_edge(l)));
  endtask

  // Load gates of a lane: 0 is the step gate, 1 + k neighbour gate k
  function automatic int lane_load_gate(input int p, input int j, input int l);
    if (l == 0)
      return LANE_STEP + LANES * p + j;
    return LANE_NEIGHBOUR + NEIGHBOURS * (LANES * p + j) + l - 1;
  endfunction

  function automatic int load_to_pair(input int l);
    if (l == 0)
      return FIRST_TAP_TO_PAIR;
    return NEIGHBOUR_TO_PAIR - (l - 1);
  endfunction

  function automatic string load_edge(input int l);
    if (l == 0)
      return $sformatf("tap 0 at stage %0d", STEP_STAGE);
    return $sformatf("tap %0d at stage %0d", l - 1, NEIGHBOUR_STAGE);
  endfunction

  // The register port run sends references and received samples that the
  // design drops (out of turn, a second one in a window, a full error queue),
  // and no port shows which. There a gate may fall any distance behind the
  // samples, and only the upper bounds and the rules per edge apply.
  function automatic bit samples_dropped();
    return bench.test_name == "regport" || bench.test_name == "protocol";
  endfunction

  function automatic int reference_lag();
    return samples_dropped() ? 1 << 30 : PASSES_IN_FLIGHT;
  endfunction

  // A gate opens exactly on the edges where its stage takes data.
  task automatic edge_rule(input int gate, input logic loads, input string cause);
    if (opened[gate][0] && !loads)
      fail($sformatf("%s is open on an edge without %s", gate_name[gate], cause));
    if (!opened[gate][0] && loads)
      fail($sformatf("%s is closed on an edge with %s", gate_name[gate], cause));
  endtask

  // A gate never opens more often than its cause allows, and falls at most so far behind.
  task automatic behind(input string gate, input int count, input int allowed, input int lag, input string cause);
    if (count > allowed)
      fail($sformatf("%s opened %0d times for %0d %s", gate, count, allowed, cause));
    if (allowed - count > lag)
      fail($sformatf("%s opened %0d times, %0d behind %0d %s", gate, count, allowed - count, allowed, cause));
  endtask

  function automatic int window_opens();
    return opens[WINDOW] + opens[WINDOW + 1] + opens[WINDOW + 2] + opens[WINDOW + 3];
  endfunction

  // One entry takes each message, so only the sum over the entries is fixed.
  function automatic int queue_opens();
    return opens[QUEUE_ENTRY] + opens[QUEUE_ENTRY + 1] + opens[QUEUE_ENTRY + 2] + opens[QUEUE_ENTRY + 3];
  endfunction

  // Openings of a solver gate for each error message
  function automatic int per_message(input int gate);
    if (gate == DET_OPERAND || gate == DET_PRODUCT || (gate >= DIVIDER_STAGE && gate < DIVIDER_STAGE + DIVIDER_STAGES))
      return 2;
    if (gate == SERVICE1 || gate == SERVICE2 || (gate >= NOISE_DIFFERENCE && gate <= NOISE_RESULT) || gate == DET_MESSAGE
        || gate == DET_B_SUM || gate == DET_C_SUM || gate == NORM_COARSE || gate == NORM_FINE || gate == DIVIDER_SECOND
        || gate == DIVIDER_FIRST || (gate >= TAG && gate <= TAG + TAG_LAST - TAG_FIRST) || gate == STEP_MESSAGE)
      return 1;
    return 0;
  endfunction

  // Totals once the run has drained: the bench's last reads leave every pass and message time to finish.
  // A run that stopped in mid-replay has failed already, and its totals are left alone.
  final begin
    if (bench.replay_on)
      $display("gating: totals not judged, the run stopped in mid-replay");
    else
      check_totals();
  end

  function automatic void check_totals();
    bit good;
    good = checking;
    for (int p = 0; p < PARTITIONS; p++) begin
      good &= total_rule(gate_name[PAIR + p], opens[PAIR + p], refs[p], samples_dropped(), "references");
      good &= total_rule(gate_name[WINDOW + p], opens[WINDOW + p], refs[p], samples_dropped(), "references");
      good &= total_rule(gate_name[BUS_UPD + p], opens[BUS_UPD + p], cans[p], samples_dropped(), "cancelled samples");
      good &= total_rule($sformatf("partition %0d's lane update gates", p), updating_passes[p], flagged[p], 1'b1,
                         "flagged cancelled samples (passes)");
    end
    good &= total_rule(gate_name[CORR_STAGE1], opens[CORR_STAGE1], window_opens(), 1'b0, "window messages");
    good &= total_rule("the error queue's entry gates", queue_opens(), messages, 1'b0, "merged cancelled samples");
    good &= total_rule(gate_name[SNAPSHOT], opens[SNAPSHOT], ram_reads, 1'b0, "reads of RAM_DATA0");
    for (int g = SERVICE1; g < GATES; g++)
      if (per_message(g) > 0)
        good &= total_rule(gate_name[g], opens[g], per_message(g) * messages, samples_dropped(),
                           "openings for the merged cancelled samples");
    for (int s = 0; s < SETTINGS_GATES; s++)
      good &= total_rule(gate_name[SETTINGS + s], opens[SETTINGS + s], writes_done[s], 1'b0, "acknowledged writes");
    good &= total_rule(gate_name[READ], opens[READ], transfers, 1'b0, "acknowledged transfers");
    good &= total_rule(gate_name[RESTART], restart_alone, restart_writes, 1'b1, "writes that clear CONTROL[0] (without a message)");
    if (!checking)
      $display("BENCH FAIL: the gating checks never started");
    $display("gating: %0d references, %0d cancelled samples, %0d RAM word reads, %0d register transfers, %0d gates checked: %s",
             refs[0] + refs[1] + refs[2] + refs[3], messages, ram_reads, transfers, GATES, good ? "pass" : "fail");
    $display("gating: steps applied by partition %0d %0d %0d %0d, flagged cancelled samples %0d %0d %0d %0d, restart writes %0d",
             updating_passes[0], updating_passes[1], updating_passes[2], updating_passes[3],
             flagged[0], flagged[1], flagged[2], flagged[3], restart_writes);
  endfunction

  // A count must equal its cause, or where the cause may be dropped, stay within it.
  function automatic bit total_rule(input string gate, input int count, input int expected, input bit at_most, input string cause);
    if (count == expected || (at_most && count < expected))
      return 1'b1;
    $display("BENCH FAIL: %s opened %0d times for %0d %s (gating)", gate, count, expected, cause);
    return 1'b0;
  endfunction

endmodule

// Reports the enable of one gate cell at each rising edge of its clock
module gangkhar_ec_gate_probe (
  input logic CLK,
  input logic GATE,
  input logic SCE
);

  int number = -1;

  // After the names are filled in, well before the first clock edge
  initial begin
    #1;
    number = gangkhar_ec_gating_tb.gate_number($sformatf("%m"));
    if (number >= 0)
      gangkhar_ec_gating_tb.gate_found[number] = 1'b1;
  end

  always @(posedge CLK)
    if (number >= 0)
      gangkhar_ec_gating_tb.gate_open[number] <= GATE | SCE;

endmodule

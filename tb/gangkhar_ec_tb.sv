// Self-checking top-level testbench for gangkhar_ec.
`timescale 1ns/1ps

module gangkhar_ec_tb;

  // Bench constants
  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_FIRST_EDGE_NS = 21.7;
  localparam int REG_PERIOD_PS = 40000;
  localparam int RX_TO_CAN = 7;
  localparam int LATENCY_LIMIT = 10;
  localparam int UPD_LAT_LIMIT = 64;
  // Two synchronizer flops, two distribution stages and one cycle per bank word
  localparam int INIT_CYCLES = 260;
  localparam int ACK_GRACE = 3;
  localparam int ACK_TIMEOUT = 400;

  // Register handshake. A transfer raises reg_req on the first falling reg_clk
  // edge after the falling core_clk edge that follows its stim edge, up to one
  // reg_clk period later. The port raises its request level one and a half
  // reg_clk periods after reg_req, the core performs the access on the third
  // core_clk edge after that, and its acknowledge reaches this bench on the
  // fourth rising reg_clk edge after the access, through two synchronizer
  // flops and reg_ack. The model derives its window of performed edges (11 to
  // 16 at 7.5 ns, 12 to 18 at 6.666 ns) the same way, so an acknowledge later
  // than hold_ack_last edges (35 and 39) may have landed outside it.
  localparam int REQUEST_TO_LEVEL_PS = REG_PERIOD_PS / 2 + REG_PERIOD_PS;
  localparam int LEVEL_TO_ACK_SEEN_PS = 4 * REG_PERIOD_PS;
  localparam int JUNK_CYCLES = 200;
  localparam int STIM_DEPTH = 65536;
  localparam int EXP_DEPTH = 32768;
  localparam int RING = 64;
  localparam int LINES = 32;
  localparam int MAX_FRAMES = 160;
  localparam int LANES = 3;
  localparam int TAPS = 32 * LANES;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_BOUND_FIXED = 8'h02;
  localparam logic [7:0] ADDR_NOISE_CFG = 8'h03;
  localparam logic [7:0] ADDR_DELTA_CFG = 8'h04;
  localparam logic [7:0] ADDR_ADAPT_HOLD0 = 8'h06;
  localparam logic [7:0] ADDR_ADAPT_HOLD1 = 8'h07;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_STATUS_CLEAR = 8'h09;
  localparam logic [7:0] ADDR_INIT_DONE = 8'h0A;
  localparam logic [7:0] ADDR_RAM_ADDR = 8'h10;
  localparam logic [7:0] ADDR_RAM_DATA0 = 8'h11;
  localparam logic [15:0] ID_VALUE = 16'hEC04;
  localparam logic [15:0] STATUS_READY = 16'h0001;
  localparam logic [15:0] INIT_ALL_DONE = 16'h001F;

  // Stim kinds
  localparam int KIND_END = 0;
  localparam int KIND_REF = 1;
  localparam int KIND_RX = 2;
  localparam int KIND_WRITE = 3;
  localparam int KIND_READ = 4;

  // Reset kinds
  localparam int RESET_CORE = 0;
  localparam int RESET_REG = 1;
  localparam int RESET_BOTH = 2;

  // What a received sample must give
  localparam int CAN_FROM_EXP = 0;
  localparam int CAN_REQUIRED = 1;
  localparam int CAN_FORBIDDEN = 2;

  // Case files of the standard grade carry no period line and sit in
  // tests/cases. Those of another core period sit in their own folder and
  // name their period, and a case made for another period than this run's stops it.
  localparam int STANDARD_PERIOD_PS = 7500;
  localparam string STANDARD_CASES = "tests/cases";
  localparam string FAST_CASES = "tests/cases/fast";

  real period_ns = 7.5;
  int period_ps;
  int hold_ack_last;
  string cases_dir;
  string test_name = "traffic";

  // Design under test
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;
  logic ref_valid = 1'b0;
  logic [4:0] ref_line = '0;
  logic [11:0] ref_data = '0;
  logic rx_valid = 1'b0;
  logic [4:0] rx_line = '0;
  logic [13:0] rx_data = '0;
  wire can_valid;
  wire [4:0] can_line;
  wire [15:0] can_data;
  wire can_update;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  wire reg_ack;
  wire [15:0] reg_rdata;

  gangkhar_ec dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ref_valid(ref_valid),
    .ref_line(ref_line),
    .ref_data(ref_data),
    .rx_valid(rx_valid),
    .rx_line(rx_line),
    .rx_data(rx_data),
    .can_valid(can_valid),
    .can_line(can_line),
    .can_data(can_data),
    .can_update(can_update),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    hold_ack_last = (period_ps / 2 + REG_PERIOD_PS + REQUEST_TO_LEVEL_PS + LEVEL_TO_ACK_SEEN_PS) / period_ps;
    cases_dir = period_ps == STANDARD_PERIOD_PS ? STANDARD_CASES : FAST_CASES;
    void'($value$plusargs("cases=%s", cases_dir));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The reg_clk edges sit at a fractional offset from core_clk to avoid coincident edges.
  initial begin
    #(REG_FIRST_EDGE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // Failure and watchdog
  int cycle = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (at %.3f ns, core edge %0d, test=%s)", message, $realtime, cycle, test_name);
    $fatal(1, "testbench check failed");
  endtask

  int watchdog_cycle = 100000;

  // Reset bookkeeping
  real core_release_time = 1.0e30;
  int reg_edges_since_core_reset = 0;
  bit core_monitor_on = 1'b0;
  bit reg_monitor_on = 1'b0;
  int junk_until = 0;
  bit junk_on = 1'b0;

  // Received samples in flight
  int ring_edge [RING];
  int ring_line [RING];
  int ring_rule [RING];
  int last_rx_edge [LINES];

  // Can bookkeeping
  bit exp_on = 1'b0;
  int exp_ptr = 0;
  int exp_count = 0;
  int can_count = 0;
  int first_can_edge = -1;
  int last_can_edge = -1;
  int max_latency = 0;
  int cans_per_line [LINES];
  int rx_per_line [LINES];

  task automatic clear_ring();
    for (int i = 0; i < RING; i++) begin
      ring_edge[i] = -1;
      ring_rule[i] = CAN_FROM_EXP;
    end
    for (int l = 0; l < LINES; l++)
      last_rx_edge[l] = -1;
  endtask

  task automatic clear_can_counts();
    can_count = 0;
    first_can_edge = -1;
    last_can_edge = -1;
    for (int l = 0; l < LINES; l++) begin
      cans_per_line[l] = 0;
      rx_per_line[l] = 0;
    end
  endtask

  // Case storage
  logic [79:0] stim_mem [STIM_DEPTH];
  logic [23:0] exp_mem [EXP_DEPTH];

  int traffic_count = 0;
  int traffic_ptr = 0;
  int traffic_edge [STIM_DEPTH];
  int traffic_kind [STIM_DEPTH];
  int traffic_line [STIM_DEPTH];
  int traffic_data [STIM_DEPTH];
  int traffic_rule [STIM_DEPTH];

  int access_count = 0;
  int access_ptr = 0;
  int access_edge [STIM_DEPTH];
  int access_kind [STIM_DEPTH];
  logic [7:0] access_addr [STIM_DEPTH];
  logic [15:0] access_mask [STIM_DEPTH];
  logic [15:0] access_data [STIM_DEPTH];
  int access_deadline [STIM_DEPTH];

  int last_event_edge = 0;
  int base = 0;
  bit replay_on = 1'b0;
  bit port_busy = 1'b0;

  // Core clock side: count, check, watchdog
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycle)
      fail("watchdog expired");
    if (core_monitor_on)
      check_can(cycle);
  end

  task automatic check_can(input int edge_now);
    int slot;
    int latency;
    bit rx_there;
    logic [23:0] expected;

    if ($isunknown(can_valid))
      fail("can_valid is unknown");
    slot = (edge_now - RX_TO_CAN) % RING;
    rx_there = edge_now >= RX_TO_CAN && ring_edge[slot] == edge_now - RX_TO_CAN;

    if (can_valid) begin
      if ($isunknown({can_line, can_data, can_update}))
        fail("can fields are unknown while can_valid is high");
      if (!rx_there) begin
        latency = last_rx_edge[can_line] < 0 ? -1 : edge_now - last_rx_edge[can_line];
        fail($sformatf("can on line %0d with no received sample %0d edges before (latest sample of that line %0d edges before)",
                       can_line, RX_TO_CAN, latency));
      end
      if (ring_line[slot] != int'(can_line))
        fail($sformatf("can on line %0d, but the received sample %0d edges before was for line %0d",
                       can_line, RX_TO_CAN, ring_line[slot]));
      if (ring_rule[slot] == CAN_FORBIDDEN)
        fail($sformatf("can on line %0d for a received sample that must be dropped", can_line));
      if (RX_TO_CAN > max_latency)
        max_latency = RX_TO_CAN;

      if (exp_on) begin
        if (exp_ptr >= exp_count)
          fail($sformatf("extra can on line %0d (data %04h) after all %0d expected cans", can_line, can_data, exp_count));
        expected = exp_mem[exp_ptr];
        if (int'(can_line) != int'(expected[23:19]) || can_update !== expected[18] || can_data !== expected[15:0])
          fail($sformatf("can %0d: line %0d update %0d data %04h, expected line %0d update %0d data %04h",
                         exp_ptr, can_line, can_update, can_data, expected[23:19], expected[18], expected[15:0]));
        exp_ptr++;
      end

      can_count++;
      cans_per_line[can_line]++;
      if (first_can_edge < 0)
        first_can_edge = edge_now;
      last_can_edge = edge_now;
    end else if (rx_there && ring_rule[slot] == CAN_REQUIRED) begin
      fail($sformatf("no can for the received sample of line %0d sampled %0d edges before", ring_line[slot], RX_TO_CAN));
    end
  endtask

  // Core inputs change on the falling edge, away from every sampling edge.
  always @(negedge core_clk) begin
    drive_core_inputs(cycle + 1);
  end

  task automatic drive_core_inputs(input int next_edge);
    int relative;
    bit ref_taken;
    bit rx_taken;

    ref_valid = 1'b0;
    rx_valid = 1'b0;
    ref_line = 5'($urandom);
    ref_data = 12'($urandom);
    rx_line = 5'($urandom);
    rx_data = 14'($urandom);

    // Junk traffic while in reset or initializing
    if (junk_on && (!core_rst_n || next_edge < junk_until)) begin
      ref_valid = 1'($urandom);
      rx_valid = 1'($urandom);
    end

    if (!replay_on)
      return;

    relative = next_edge - base;
    ref_taken = 1'b0;
    rx_taken = 1'b0;
    while (traffic_ptr < traffic_count && traffic_edge[traffic_ptr] <= relative) begin
      if (traffic_edge[traffic_ptr] < relative)
        fail($sformatf("traffic event %0d at edge %0d is out of order", traffic_ptr, traffic_edge[traffic_ptr]));
      if (traffic_kind[traffic_ptr] == KIND_REF) begin
        if (ref_taken)
          fail($sformatf("two references at edge %0d", relative));
        ref_taken = 1'b1;
        ref_valid = 1'b1;
        ref_line = 5'(traffic_line[traffic_ptr]);
        ref_data = 12'(traffic_data[traffic_ptr]);
      end else begin
        if (rx_taken)
          fail($sformatf("two received samples at edge %0d", relative));
        rx_taken = 1'b1;
        rx_valid = 1'b1;
        rx_line = 5'(traffic_line[traffic_ptr]);
        rx_data = 14'(traffic_data[traffic_ptr]);
        ring_edge[next_edge % RING] = next_edge;
        ring_line[next_edge % RING] = traffic_line[traffic_ptr];
        ring_rule[next_edge % RING] = traffic_rule[traffic_ptr];
        last_rx_edge[traffic_line[traffic_ptr]] = next_edge;
        rx_per_line[traffic_line[traffic_ptr]]++;
      end
      traffic_ptr++;
    end
  endtask

  task automatic wait_cycle(input int edge_number);
    while (cycle < edge_number)
      @(negedge core_clk);
  endtask

  // Register port master
  bit reg_abandoned = 1'b0;
  bit last_acked = 1'b0;
  bit last_finished = 1'b0;
  logic [15:0] last_rdata = '0;
  real last_ack_time = 0.0;
  int last_ack_cycle = 0;
  int last_transfer_cycles = 0;

  task automatic idle_register_inputs();
    reg_we = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = 16'($urandom);
  endtask

  // A transfer starts on the next falling reg_clk edge, or at once for an access right after a reset.
  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [15:0] data, input bit at_once);
    int waited;

    if (!at_once)
      @(negedge reg_clk);
    reg_abandoned = 1'b0;
    last_acked = 1'b0;
    last_finished = 1'b0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    last_transfer_cycles = 0;

    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_abandoned)
        return;
      last_transfer_cycles++;
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > ACK_TIMEOUT)
        fail($sformatf("no reg_ack within %0d reg_clk cycles (address %02h, %s)", ACK_TIMEOUT, address, write ? "write" : "read"));
    end
    last_acked = 1'b1;
    last_rdata = reg_rdata;
    last_ack_time = $realtime;
    last_ack_cycle = cycle;

    @(negedge reg_clk);
    if (reg_abandoned)
      return;
    reg_req = 1'b0;
    idle_register_inputs();

    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_abandoned)
        return;
      last_transfer_cycles++;
      if (reg_ack === 1'b0)
        break;
      if (!write && reg_rdata !== last_rdata)
        fail($sformatf("reg_rdata changed from %04h to %04h while reg_ack was high", last_rdata, reg_rdata));
      waited++;
      if (waited > ACK_TIMEOUT)
        fail($sformatf("reg_ack stays high after reg_req fell (address %02h)", address));
    end
    last_finished = 1'b1;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
    reg_transfer(1'b1, address, data, 1'b0);
    if (!last_finished)
      fail($sformatf("write to %02h was cut off", address));
    note_write(address, data);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] data);
    reg_transfer(1'b0, address, 16'($urandom), 1'b0);
    if (!last_finished)
      fail($sformatf("read of %02h was cut off", address));
    data = last_rdata;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask, input string what);
    logic [15:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h reads %04h, expected %04h (mask %04h)", what, address, data, expected, mask));
  endtask

  // Shadow of the read/write registers
  localparam int RW_COUNT = 7;
  logic [15:0] shadow [RW_COUNT];
  localparam logic [7:0] RW_ADDRESS [RW_COUNT] = '{ADDR_CONTROL, ADDR_BOUND_FIXED, ADDR_NOISE_CFG, ADDR_DELTA_CFG,
                                                   ADDR_RAM_ADDR, ADDR_ADAPT_HOLD0, ADDR_ADAPT_HOLD1};
  localparam logic [15:0] RW_RESET [RW_COUNT] = '{16'h0000, 16'h0000, 16'h0604, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
  localparam logic [15:0] RW_MASK [RW_COUNT] = '{16'h0001, 16'hFFFF, 16'h3F0F, 16'h0007, 16'h013F, 16'hFFFF, 16'hFFFF};

  function automatic int rw_index(input logic [7:0] address);
    for (int i = 0; i < RW_COUNT; i++)
      if (RW_ADDRESS[i] == address)
        return i;
    return -1;
  endfunction

  task automatic note_write(input logic [7:0] address, input logic [15:0] data);
    int i;
    i = rw_index(address);
    if (i >= 0)
      shadow[i] = data & RW_MASK[i];
  endtask

  task automatic shadow_reset();
    for (int i = 0; i < RW_COUNT; i++)
      shadow[i] = RW_RESET[i];
  endtask

  task automatic check_registers(input logic [7:0] skip, input string what);
    for (int i = 0; i < RW_COUNT; i++)
      if (RW_ADDRESS[i] != skip)
        reg_expect(RW_ADDRESS[i], shadow[i], 16'hFFFF, what);
  endtask

  // Four-phase handshake monitor
  bit ack_before = 1'b0;

  always @(posedge reg_clk) begin
    reg_edges_since_core_reset++;
    if (reg_monitor_on) begin
      if (!reg_rst_n) begin
        if (reg_ack !== 1'b0)
          fail("reg_ack is not low during reg_rst_n");
      end else begin
        if ($isunknown(reg_ack))
          fail("reg_ack is unknown");
        if (reg_ack && !ack_before) begin
          if (!reg_req)
            fail("reg_ack rose with no request");
          if (core_blocked() && reg_edges_since_core_reset > ACK_GRACE)
            fail($sformatf("reg_ack rose %0d reg_clk edges after core_rst_n fell, during reset or initialization",
                           reg_edges_since_core_reset));
        end
        if (!reg_ack && ack_before && reg_req)
          fail("reg_ack fell while reg_req was still high");
      end
    end
    ack_before = reg_rst_n ? reg_ack : 1'b0;
  end

  function automatic bit core_blocked();
    return !core_rst_n || $realtime < core_release_time + INIT_CYCLES * period_ns;
  endfunction

  // Resets
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_release_time = 1.0e30;
    reg_edges_since_core_reset = 0;
    replay_on = 1'b0;
    exp_on = 1'b0;
    junk_on = 1'b1;
    clear_ring();
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    junk_until = cycle + JUNK_CYCLES;
    shadow_reset();
  endtask

  task automatic assert_reg_reset();
    reg_rst_n = 1'b0;
    reg_abandoned = 1'b1;
    reg_req = 1'b0;
    idle_register_inputs();
  endtask

  // Each reset is held for exactly its minimum, four cycles of its own clock, and both together for the longer.
  task automatic pulse_reset(input int kind);
    case (kind)
      RESET_CORE: begin
        assert_core_reset();
        #(4.0 * period_ns);
        release_core_reset();
      end
      RESET_REG: begin
        assert_reg_reset();
        #(4.0 * REG_PERIOD_NS);
        reg_rst_n = 1'b1;
      end
      default: begin
        assert_core_reset();
        assert_reg_reset();
        #(4.0 * REG_PERIOD_NS);
        release_core_reset();
        reg_rst_n = 1'b1;
      end
    endcase
  endtask

  // Both resets fall before the first clock edge, so that every register with an
  // asynchronous reset is cleared from whatever state it powered up in.
  task automatic power_on();
    #(period_ns / 8.0);
    clear_ring();
    clear_can_counts();
    shadow_reset();
    idle_register_inputs();
    assert_core_reset();
    assert_reg_reset();
    #(8.0 * period_ns + 0.37);
    release_core_reset();
    core_monitor_on = 1'b1;
    #(6.0 * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
    reg_monitor_on = 1'b1;
  endtask

  real shortest_init = 1.0e9;

  // The port holds the first access until initialization is done, so that read is the poll.
  task automatic wait_ready(input bit at_once);
    logic [15:0] data;
    reg_transfer(1'b0, ADDR_INIT_DONE, 16'($urandom), at_once);
    if (!last_finished)
      fail("INIT_DONE read was cut off");
    if (last_rdata !== INIT_ALL_DONE)
      fail($sformatf("first access after reset read INIT_DONE = %04h, expected %04h", last_rdata, INIT_ALL_DONE));
    if (last_ack_time < core_release_time + INIT_CYCLES * period_ns)
      fail("first access after reset acknowledged before initialization could finish");
    if ((last_ack_time - core_release_time) / period_ns < shortest_init)
      shortest_init = (last_ack_time - core_release_time) / period_ns;
    for (int poll = 0; poll < 8; poll++) begin
      reg_read(ADDR_STATUS, data);
      if (data[0] === 1'b1) begin
        if (data !== STATUS_READY)
          fail($sformatf("STATUS after reset is %04h, expected %04h", data, STATUS_READY));
        return;
      end
    end
    fail("STATUS.ready never set");
  endtask

  // Case files
  function automatic bit hold_access(input logic [7:0] address);
    return address == ADDR_ADAPT_HOLD0 || address == ADDR_ADAPT_HOLD1;
  endfunction

  function automatic int case_period_ps(input string path);
    int file;
    string text;
    real found;
    int result;
    result = STANDARD_PERIOD_PS;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    while ($fgets(text, file) > 0 && text.substr(0, 1) == "//")
      if ($sscanf(text, "// core_clk period %f ns", found) == 1)
        result = $rtoi(found * 1000.0 + 0.5);
    $fclose(file);
    return result;
  endfunction

  task automatic check_case_period(input string path);
    int made_for;
    made_for = case_period_ps(path);
    if (made_for < 0)
      fail($sformatf("%s cannot be opened", path));
    if (made_for != period_ps)
      fail($sformatf("%s was made for a core_clk period of %.3f ns, this run has %.3f ns", path, made_for / 1000.0,
                     period_ns));
  endtask

  task automatic load_case(input string name);
    string stim_file;
    string exp_file;
    logic [79:0] word;
    int kind;
    int edge_number;
    int previous_edge;
    bit ended;

    stim_file = {cases_dir, "/", name, ".stim.hex"};
    exp_file = {cases_dir, "/", name, ".exp.hex"};
    check_case_period(stim_file);
    check_case_period(exp_file);
    for (int i = 0; i < STIM_DEPTH; i++)
      stim_mem[i] = '1;
    for (int i = 0; i < EXP_DEPTH; i++)
      exp_mem[i] = '1;
    $readmemh(stim_file, stim_mem);
    $readmemh(exp_file, exp_mem);

    traffic_count = 0;
    access_count = 0;
    previous_edge = 0;
    ended = 1'b0;
    for (int i = 0; i < STIM_DEPTH && !ended; i++) begin
      word = stim_mem[i];
      if ($isunknown(word))
        fail($sformatf("%s: word %0d is unknown", stim_file, i));
      kind = int'(word[47:40]);
      edge_number = int'(word[79:48]);
      if (kind == KIND_END) begin
        ended = 1'b1;
      end else begin
        if (edge_number < previous_edge)
          fail($sformatf("%s: word %0d goes back in time", stim_file, i));
        previous_edge = edge_number;
        case (kind)
          KIND_REF, KIND_RX: begin
            traffic_edge[traffic_count] = edge_number;
            traffic_kind[traffic_count] = kind;
            traffic_line[traffic_count] = int'(word[36:32]);
            traffic_data[traffic_count] = int'(word[15:0]);
            traffic_rule[traffic_count] = CAN_FROM_EXP;
            traffic_count++;
          end
          KIND_WRITE, KIND_READ: begin
            access_edge[access_count] = edge_number;
            access_kind[access_count] = kind;
            access_addr[access_count] = word[39:32];
            access_mask[access_count] = word[31:16];
            access_data[access_count] = word[15:0];
            access_deadline[access_count] = -1;
            access_count++;
          end
          default:
            fail($sformatf("%s: word %0d has unknown kind %0d", stim_file, i, kind));
        endcase
      end
    end
    if (!ended)
      fail($sformatf("%s has no end word", stim_file));
    last_event_edge = previous_edge;

    // Deadline of each access: the edge of the next event of any kind, or of the next access for a
    // hold access, which may land in traffic
    begin
      int next_traffic;
      int next_edge;
      next_traffic = 0;
      for (int a = 0; a < access_count; a++) begin
        while (next_traffic < traffic_count && traffic_edge[next_traffic] < access_edge[a])
          next_traffic++;
        next_edge = next_traffic < traffic_count && !hold_access(access_addr[a]) ? traffic_edge[next_traffic] : -1;
        if (a + 1 < access_count && (next_edge < 0 || access_edge[a + 1] < next_edge))
          next_edge = access_edge[a + 1];
        access_deadline[a] = next_edge;
      end
    end

    exp_count = 0;
    while (exp_count < EXP_DEPTH && exp_mem[exp_count] !== 24'hFFFFFF) begin
      if ($isunknown(exp_mem[exp_count]))
        fail($sformatf("%s: word %0d is unknown", exp_file, exp_count));
      exp_count++;
    end
    if (exp_count >= EXP_DEPTH)
      fail($sformatf("%s has no end word", exp_file));
    $display("case %s: %0d traffic events, %0d register accesses, %0d cans, last edge %0d",
             name, traffic_count, access_count, exp_count, last_event_edge);
  endtask

  task automatic start_replay(input bit compare);
    traffic_ptr = 0;
    access_ptr = 0;
    exp_ptr = 0;
    clear_can_counts();
    base = cycle + 2;
    watchdog_cycle = base + last_event_edge + 200000;
    exp_on = compare;
    replay_on = 1'b1;
  endtask

  // Register events of the case, each in the gap that starts at its edge. The release 1.0 cases hold
  // that release's ID, so an ID read is checked against this bench's own.
  task automatic run_accesses(input int stop_edge);
    logic [15:0] data;
    logic [15:0] expected;
    while (access_ptr < access_count && access_edge[access_ptr] < stop_edge) begin
      wait_cycle(base + access_edge[access_ptr]);
      wait (!port_busy);
      port_busy = 1'b1;
      if (access_kind[access_ptr] == KIND_WRITE) begin
        reg_transfer(1'b1, access_addr[access_ptr], access_data[access_ptr], 1'b0);
        note_write(access_addr[access_ptr], access_data[access_ptr]);
      end else begin
        reg_transfer(1'b0, access_addr[access_ptr], 16'($urandom), 1'b0);
      end
      port_busy = 1'b0;
      if (!last_finished)
        fail($sformatf("case access %0d was cut off", access_ptr));
      if (access_deadline[access_ptr] >= 0 && last_ack_cycle >= base + access_deadline[access_ptr])
        fail($sformatf("access %0d to %02h at edge %0d acknowledged at edge %0d, after the next event at %0d",
                       access_ptr, access_addr[access_ptr], access_edge[access_ptr], last_ack_cycle - base,
                       access_deadline[access_ptr]));
      if (hold_access(access_addr[access_ptr]) && last_ack_cycle > base + access_edge[access_ptr] + hold_ack_last)
        fail($sformatf("hold access %0d at edge %0d acknowledged %0d edges later, beyond the %0d that the model assumes",
                       access_ptr, access_edge[access_ptr], last_ack_cycle - base - access_edge[access_ptr], hold_ack_last));
      expected = access_addr[access_ptr] == ADDR_ID ? ID_VALUE : access_data[access_ptr];
      if (access_kind[access_ptr] == KIND_READ && (last_rdata & access_mask[access_ptr]) !== (expected & access_mask[access_ptr]))
        fail($sformatf("access %0d at edge %0d: register %02h reads %04h, expected %04h (mask %04h)",
                       access_ptr, access_edge[access_ptr], access_addr[access_ptr], last_rdata,
                       expected, access_mask[access_ptr]));
      access_ptr++;
    end
  endtask

  task automatic finish_replay();
    run_accesses(32'h7FFFFFFF);
    wait_cycle(base + last_event_edge + LATENCY_LIMIT + 8);
    if (traffic_ptr != traffic_count)
      fail("traffic was not all driven");
    if (exp_on && exp_ptr != exp_count)
      fail($sformatf("%0d cans seen, %0d expected", exp_ptr, exp_count));
    replay_on = 1'b0;
    exp_on = 1'b0;
  endtask

  task automatic run_case(input string name);
    load_case(name);
    start_replay(1'b1);
    finish_replay();
  endtask

  task automatic expect_clean_status(input string what);
    reg_expect(ADDR_STATUS, STATUS_READY, 16'hFFFF, what);
    reg_expect(ADDR_INIT_DONE, INIT_ALL_DONE, 16'hFFFF, what);
  endtask

  // Full-rate throughput
  task automatic report_throughput();
    real msps;
    int span;
    if (can_count < 2)
      fail("too few cans to measure the rate");
    span = last_can_edge - first_can_edge;
    msps = (can_count - 1) * 1000.0 / (span * period_ns);
    $display("FIGURE cancelled_msps %.2f", msps);
    if (span != 8 * (can_count - 1))
      fail($sformatf("%0d cans over %0d edges, below one can every 8 edges", can_count, span));
    for (int l = 0; l < LINES; l++)
      if (cans_per_line[l] != rx_per_line[l])
        fail($sformatf("line %0d gave %0d cans for %0d received samples", l, cans_per_line[l], rx_per_line[l]));
  endtask

  // Handshake against resets
  localparam int MID_TRAFFIC_EDGE = 1500;
  localparam int ACCESS_GUARD = 1500;

  int sweep_cycles = 0;

  function automatic logic [15:0] random_value(input logic [15:0] mask, input logic [15:0] avoid);
    logic [15:0] value;
    do
      value = 16'($urandom) & mask;
    while (value == 16'h0000 || value == avoid);
    return value;
  endfunction

  task automatic sweep_step(input int kind, input bit write, input int step);
    logic [7:0] target;
    logic [15:0] mask;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] now_value;
    logic [15:0] acked_data;
    real delay;
    bit acked;
    bit early;
    string what;

    // BOUND_FIXED is unused while CONTROL[0] is clear, so it serves as a scratch register during traffic.
    target = step % 2 == 1 || shadow[0][0] ? ADDR_RAM_ADDR : ADDR_BOUND_FIXED;
    mask = RW_MASK[rw_index(target)];
    old_value = random_value(mask, 16'h0000);
    new_value = random_value(mask, old_value);
    reg_write(target, old_value);
    delay = step * REG_PERIOD_NS / 2.0 + 3.1 + (step % 4) * 1.9 + (write ? 0.7 : 0.0);
    what = $sformatf("%s reset %0.2f ns after a %s of %02h was raised",
                     kind == RESET_CORE ? "core" : kind == RESET_REG ? "reg" : "both", delay,
                     write ? "write" : "read", target);

    fork
      reg_transfer(write, target, write ? new_value : 16'($urandom), 1'b0);
      begin
        @(negedge reg_clk);
        #(delay);
        pulse_reset(kind);
      end
    join
    acked = last_acked;
    acked_data = last_rdata;

    // Core reset: performed before the reset (then cleared) or once after initialization
    if (kind == RESET_CORE) begin
      if (!last_finished)
        fail({what, ": transfer did not complete"});
      early = last_ack_time < core_release_time + INIT_CYCLES * period_ns;
      if (write) begin
        reg_read(target, now_value);
        if (now_value !== (early ? 16'h0000 : new_value))
          fail($sformatf("%s: acknowledged %s, register reads %04h (written %04h)", what,
                         early ? "before the reset" : "after initialization", now_value, new_value));
        note_write(target, now_value);
      end else if (acked_data !== (early ? old_value : 16'h0000)) begin
        fail($sformatf("%s: acknowledged %s with %04h, register held %04h before the reset", what,
                       early ? "before the reset" : "after initialization", acked_data, old_value));
      end
      check_registers(target, what);
      return;
    end

    if (!write && acked && acked_data !== old_value)
      fail($sformatf("%s: read acknowledged with %04h, register holds %04h", what, acked_data, old_value));

    // Access in the first reg_clk cycle after reg_rst_n ends
    if (kind == RESET_BOTH) begin
      wait_ready(1'b1);
      reg_read(target, now_value);
      if (now_value !== 16'h0000)
        fail($sformatf("%s: register reads %04h after both resets", what, now_value));
    end else begin
      // A different register first, so a stale acknowledge of the cut-off transfer shows
      reg_transfer(1'b0, ADDR_ID, 16'($urandom), 1'b1);
      if (!last_finished || last_rdata !== ID_VALUE)
        fail($sformatf("%s: first access after the reset read ID = %04h", what, last_rdata));
      reg_read(target, now_value);
      if (write && acked && now_value !== new_value)
        fail($sformatf("%s: write acknowledged but register reads %04h, expected %04h", what, now_value, new_value));
      if (write && now_value !== new_value && now_value !== old_value)
        fail($sformatf("%s: register reads %04h, neither old %04h nor written %04h", what, now_value, old_value, new_value));
      if (!write && now_value !== old_value)
        fail($sformatf("%s: register changed to %04h during a read", what, now_value));
      note_write(target, now_value);
    end
    check_registers(target, what);
  endtask

  // A fetch waits for a free solver cycle, so the reset can land while the core still holds it.
  task automatic sweep_fetch_step(input int kind, input int step);
    real delay;
    string what;

    delay = step * REG_PERIOD_NS / 2.0 + 2.3 + (step % 4) * 1.9;
    what = $sformatf("%s reset %0.2f ns after a RAM_DATA0 read was raised",
                     kind == RESET_CORE ? "core" : kind == RESET_REG ? "reg" : "both", delay);
    fork
      reg_transfer(1'b0, ADDR_RAM_DATA0, 16'($urandom), 1'b0);
      begin
        @(negedge reg_clk);
        #(delay);
        pulse_reset(kind);
      end
    join

    // Without traffic every RAM word is still zero
    if (kind != RESET_REG && last_acked && last_rdata !== 16'h0000)
      fail($sformatf("%s: acknowledged with %04h from a cleared RAM", what, last_rdata));
    if (kind == RESET_CORE && !last_finished)
      fail({what, ": transfer did not complete"});

    if (kind == RESET_BOTH) begin
      wait_ready(1'b1);
    end else if (kind == RESET_REG) begin
      reg_transfer(1'b0, ADDR_ID, 16'($urandom), 1'b1);
      if (!last_finished || last_rdata !== ID_VALUE)
        fail($sformatf("%s: first access after the reset read ID = %04h", what, last_rdata));
    end
    check_registers(8'hFF, what);
  endtask

  task automatic measure_transfer();
    reg_transfer(1'b0, ADDR_ID, 16'($urandom), 1'b0);
    if (!last_finished || last_rdata !== ID_VALUE)
      fail($sformatf("ID reads %04h", last_rdata));
    sweep_cycles = last_transfer_cycles;
    $display("handshake: %0d reg_clk cycles per transfer", sweep_cycles);
  endtask

  // Resets land just after each edge of reg_clk, where the synchronizers hold a change in flight.
  task automatic handshake_sweep(input int kind);
    watchdog_cycle = cycle + 200000;
    measure_transfer();
    for (int step = 0; step <= 2 * sweep_cycles + 2; step++) begin
      for (int write = 0; write < 2; write++)
        sweep_step(kind, write[0], step);
      if (step % 2 == 0)
        sweep_fetch_step(kind, step);
    end
  endtask

  // Wait until the case has no register access due soon, then take the port.
  task automatic claim_port_between_accesses();
    forever begin
      wait (!port_busy);
      if (access_ptr >= access_count || base + access_edge[access_ptr] - cycle > ACCESS_GUARD) begin
        port_busy = 1'b1;
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic reg_sweep_in_traffic();
    wait_cycle(base + 400);
    claim_port_between_accesses();
    measure_transfer();
    port_busy = 1'b0;
    for (int step = 0; step <= 2 * sweep_cycles + 2; step++) begin
      for (int write = 0; write < 2; write++) begin
        claim_port_between_accesses();
        sweep_step(RESET_REG, write[0], step);
        port_busy = 1'b0;
      end
      if (step % 2 == 0) begin
        claim_port_between_accesses();
        sweep_fetch_step(RESET_REG, step);
        port_busy = 1'b0;
      end
    end

    // Reset with no transfer in flight
    claim_port_between_accesses();
    #(0.41 * REG_PERIOD_NS);
    pulse_reset(RESET_REG);
    reg_transfer(1'b0, ADDR_ID, 16'($urandom), 1'b1);
    if (!last_finished || last_rdata !== ID_VALUE)
      fail($sformatf("first access after reg_rst_n read ID = %04h", last_rdata));
    check_registers(8'hFF, "after a lone reg_rst_n");
    port_busy = 1'b0;
  endtask

  localparam int MID_RESETS = 8;

  // Nominal round-robin traffic on every line, each received sample giving a can
  task automatic build_plain_traffic(input int frames);
    int line;
    int rx_frame;

    traffic_count = 0;
    access_count = 0;
    exp_count = 0;
    for (int edge_number = 0; edge_number < 256 * (frames + 1); edge_number += 8) begin
      if (edge_number / 256 < frames)
        add_traffic(edge_number, KIND_REF, (edge_number % 256) / 8, int'($urandom_range(4095)), CAN_FROM_EXP);
      line = ((edge_number % 256) / 8 + 16) % LINES;
      rx_frame = edge_number % 256 >= 128 ? edge_number / 256 : edge_number / 256 - 1;
      if (rx_frame >= 0 && rx_frame < frames)
        add_traffic(edge_number, KIND_RX, line, int'($urandom_range(16383)), CAN_REQUIRED);
    end
    last_event_edge = traffic_edge[traffic_count - 1];
  endtask

  task automatic run_reset_test(input int kind);
    if (kind == RESET_REG) begin
      load_case("traffic");
      start_replay(1'b1);
      fork
        run_accesses(32'h7FFFFFFF);
        reg_sweep_in_traffic();
      join
      finish_replay();
      expect_clean_status("after traffic with reg resets");
      return;
    end

    handshake_sweep(kind);

    // Resets at several points of a pass, each followed by traffic that must find every line fresh
    for (int k = 0; k < MID_RESETS; k++) begin
      build_plain_traffic(3);
      start_replay(1'b0);
      wait_cycle(base + 300 + 61 * k);
      #((0.13 + 0.11 * k) * period_ns);
      pulse_reset(kind);
      wait_ready(1'b1);
    end
    build_plain_traffic(3);
    start_replay(1'b0);
    finish_replay();
    expect_clean_status("after traffic between resets");

    // Reset in mid-traffic, then a fresh case from the state it leaves
    load_case("traffic");
    start_replay(1'b1);
    run_accesses(MID_TRAFFIC_EDGE);
    wait_cycle(base + MID_TRAFFIC_EDGE);
    #(0.37 * period_ns);
    pulse_reset(kind);
    wait_ready(1'b1);
    check_registers(8'hFF, "after the mid-traffic reset");
    run_case("post_reset");
    expect_clean_status("after post_reset");
  endtask

  // Register map
  function automatic bit used_address(input logic [7:0] address);
    return address <= 8'h0A || (address >= 8'h10 && address <= 8'h14);
  endfunction

  task automatic check_register_map();
    logic [15:0] data;
    logic [15:0] pattern;
    logic [7:0] address;
    bit near;

    watchdog_cycle = cycle + 200000;

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, 16'hFFFF, "reset value");
    check_registers(8'hFF, "reset value");
    reg_expect(ADDR_STATUS, STATUS_READY, 16'hFFFF, "reset value");
    reg_expect(ADDR_INIT_DONE, INIT_ALL_DONE, 16'hFFFF, "reset value");
    for (int i = 0; i < 4; i++)
      reg_expect(ADDR_RAM_DATA0 + 8'(i), 16'h0000, 16'hFFFF, "cleared correlation word");

    // Every bit of every read/write register
    for (int i = 0; i < RW_COUNT; i++) begin
      for (int bit_index = 0; bit_index <= 17; bit_index++) begin
        pattern = bit_index < 16 ? 16'h0001 << bit_index : bit_index == 16 ? 16'hFFFF : 16'($urandom);
        reg_write(RW_ADDRESS[i], pattern);
        reg_expect(RW_ADDRESS[i], pattern & RW_MASK[i], 16'hFFFF, "read back");
      end
      check_registers(8'hFF, "after writes to one register");
      reg_write(RW_ADDRESS[i], RW_RESET[i]);
    end

    // Read-only registers ignore writes
    reg_write(ADDR_ID, 16'h1234);
    reg_write(ADDR_STATUS, 16'hFFFF);
    reg_write(ADDR_INIT_DONE, 16'h0000);
    for (int i = 0; i < 4; i++)
      reg_write(ADDR_RAM_DATA0 + 8'(i), 16'hFFFF);
    reg_expect(ADDR_ID, ID_VALUE, 16'hFFFF, "ID after a write");
    reg_expect(ADDR_STATUS, STATUS_READY, 16'hFFFF, "STATUS after a write");
    reg_expect(ADDR_INIT_DONE, INIT_ALL_DONE, 16'hFFFF, "INIT_DONE after a write");
    for (int i = 0; i < 4; i++)
      reg_expect(ADDR_RAM_DATA0 + 8'(i), 16'h0000, 16'hFFFF, "RAM word after port writes");

    // Unused addresses one bit away from a used one, and the extremes
    for (int a = 0; a < 256; a++) begin
      address = 8'(a);
      if (used_address(address))
        continue;
      near = address == 8'hFF || address == 8'h80;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if (used_address(address ^ (8'h01 << bit_index)))
          near = 1'b1;
      if (!near)
        continue;
      reg_write(address, 16'($urandom) | 16'h0001);
      reg_expect(address, 16'h0000, 16'hFFFF, "unused address");
    end
    check_registers(8'hFF, "after writes to unused addresses");
    reg_expect(ADDR_STATUS, STATUS_READY, 16'hFFFF, "STATUS after writes to unused addresses");
  endtask

  // Own traffic for the snapshot and status checks
  localparam int OWN_FRAMES = 140;
  localparam int WINDOW_FRAME = 106;
  localparam int TURN_FRAME = 110;
  localparam int RX_ERROR_FRAME = 114;
  localparam int LATE_FRAME = 118;
  localparam int SKIP_FRAME = 122;
  localparam int BOUNDARY_FRAME = 124;
  localparam int EQUAL_FRAME = 126;
  localparam int BURST_FRAME = 139;
  localparam int BURST_LINES = 16;
  localparam int BURST_OFFSET = 184;
  localparam int SWEEP_FIRST_FRAME = 44;
  localparam int SWEEP_FRAMES = 24;
  localparam int SNAPSHOT_LINES [4] = '{5, 10, 21, 30};
  localparam int SWEEP_LINES [2] = '{13, 22};

  int line_sample [LINES][MAX_FRAMES + 1];
  int ref_edge [LINES][MAX_FRAMES];

  task automatic add_traffic(input int edge_number, input int kind, input int line, input int data, input int rule);
    traffic_edge[traffic_count] = edge_number;
    traffic_kind[traffic_count] = kind;
    traffic_line[traffic_count] = line;
    traffic_data[traffic_count] = data;
    traffic_rule[traffic_count] = rule;
    traffic_count++;
  endtask

  function automatic int rx_edge(input int line, input int frame);
    return 256 * frame + 8 * line + 128;
  endfunction

  function automatic bit nominal_frame(input int frame);
    return frame == 0 || frame == WINDOW_FRAME || frame == TURN_FRAME - 1 || frame == TURN_FRAME ||
           frame == RX_ERROR_FRAME || frame == BOUNDARY_FRAME || frame == EQUAL_FRAME;
  endfunction

  // Pass starts follow S = max(F+4, S_prev+32) in each partition. A pass delayed by a late
  // reference keeps the passes after it delayed as long as references come at the nominal rate.
  int late_rx_edge [4];

  function automatic bit edge_taken(input int edge_number, input int count);
    for (int p = 0; p < count; p++)
      if (late_rx_edge[p] == edge_number)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic plan_late_samples();
    int pass_start;
    int next_start;
    int candidate;

    for (int p = 0; p < 4; p++) begin
      pass_start = -1000;
      next_start = 0;
      for (int n = 0; n <= LATE_FRAME + 1; n++)
        for (int slot = 0; slot < 8; slot++) begin
          pass_start = ref_edge[p + 4 * slot][n] + 4 > pass_start + 32 ? ref_edge[p + 4 * slot][n] + 4 : pass_start + 32;
          if (n == LATE_FRAME + 1 && slot == 0)
            next_start = pass_start;
        end

      // Just before the next pass, off the nominal received-sample edges
      candidate = next_start - 3;
      while (candidate % 8 == 0 || edge_taken(candidate, p))
        candidate--;
      late_rx_edge[p] = candidate;
    end
  endtask

  bit edge_used [256 * (OWN_FRAMES + 1)];

  // References come up to 23 edges late within their window, so passes overlap and references wait.
  // A late reference never lands on a multiple of 8, where a nominal one may sit.
  task automatic build_own_traffic();
    int frame;
    int offset;
    int line;
    int rx_frame;
    int delay;
    bit skip;

    traffic_count = 0;
    access_count = 0;
    exp_count = 0;
    for (int l = 0; l < LINES; l++) begin
      line_sample[l][0] = 0;
      for (int n = 1; n <= OWN_FRAMES; n++)
        line_sample[l][n] = int'($urandom_range(4095)) - 2048;
    end
    foreach (edge_used[i])
      edge_used[i] = 1'b0;
    for (int n = 0; n < OWN_FRAMES; n++)
      for (int l = 0; l < LINES; l++) begin
        ref_edge[l][n] = 256 * n + 8 * l;
        if (!nominal_frame(n))
          do
            delay = int'($urandom_range(23));
          while ((delay % 8 == 0 && delay != 0) || edge_used[ref_edge[l][n] + delay]);
        else
          delay = 0;
        ref_edge[l][n] += delay;
        edge_used[ref_edge[l][n]] = 1'b1;
      end

    // Slot 0 comes late after an out-of-turn reference. At the boundaries, slot 3 takes the last
    // edge of its window and slot 6 the last edge of the window before its own. Slot 4 is left out,
    // because the pass of slot 3 would still be waiting when its reference arrived. Later, slot 1
    // comes 30 edges late, so slot 2 arrives on the very edge on which the pass of slot 1 starts.
    for (int p = 0; p < 4; p++) begin
      ref_edge[p + 4][EQUAL_FRAME] += 30;
      ref_edge[p][TURN_FRAME] += 12;
      ref_edge[p + 12][BOUNDARY_FRAME] += 31;
      ref_edge[p + 16][BOUNDARY_FRAME] = -1;
      ref_edge[p + 24][BOUNDARY_FRAME] -= 1;
    end
    plan_late_samples();

    for (int edge_number = 0; edge_number < 256 * (OWN_FRAMES + 1); edge_number++) begin
      frame = edge_number / 256;
      offset = edge_number % 256;

      // A late reference of the last slots falls into the next frame
      for (int l = 0; l < LINES; l++)
        for (int f = frame - 1; f <= frame; f++) begin
          if (f < 0 || f >= OWN_FRAMES || edge_number != ref_edge[l][f])
            continue;

          add_traffic(edge_number, KIND_REF, l, line_sample[l][f + 1] & 12'hFFF, CAN_FROM_EXP);
        end

      if (offset % 8 == 0) begin
        line = (offset / 8 + 16) % LINES;
        rx_frame = offset >= 128 ? frame : frame - 1;
        skip = rx_frame < 0 || rx_frame >= OWN_FRAMES;
        skip |= line < 4 && (rx_frame == LATE_FRAME || rx_frame == LATE_FRAME + 1);
        skip |= line < BURST_LINES && rx_frame == BURST_FRAME;
        skip |= line >= 4 && line < 8 && rx_frame == SKIP_FRAME;
        skip |= line >= 16 && line < 20 && rx_frame == BOUNDARY_FRAME;
        skip |= line >= 24 && line < 28 && rx_frame == BOUNDARY_FRAME;
        if (!skip)
          add_traffic(edge_number, KIND_RX, line, int'($urandom_range(16383)), CAN_REQUIRED);
      end

      for (int p = 0; p < 4; p++) begin
        // Second reference at the end of a window, after the first has started its pass
        if (edge_number == 256 * WINDOW_FRAME + 8 * p + 29)
          add_traffic(edge_number, KIND_REF, p, int'($urandom_range(4095)), CAN_FROM_EXP);

        // Out of turn: the slot-2 line takes the start of the slot-0 window, whose own reference then comes late
        if (edge_number == 256 * TURN_FRAME + 8 * p)
          add_traffic(edge_number, KIND_REF, p + 8, int'($urandom_range(4095)), CAN_FROM_EXP);

        // Second received sample, with no fresh estimate
        if (edge_number == rx_edge(p, RX_ERROR_FRAME) + 1)
          add_traffic(edge_number, KIND_RX, p, int'($urandom_range(16383)), CAN_FORBIDDEN);

        // Received sample just before the next reference, so its step misses that pass and the one after drops it
        if (edge_number == late_rx_edge[p])
          add_traffic(edge_number, KIND_RX, p, 14'h2000, CAN_REQUIRED);
      end

      // Burst of received samples on consecutive edges, to overrun the solver queue
      if (frame == BURST_FRAME && offset >= BURST_OFFSET && offset < BURST_OFFSET + BURST_LINES)
        add_traffic(edge_number, KIND_RX, offset - BURST_OFFSET, int'($urandom_range(16383)), CAN_REQUIRED);
    end
    last_event_edge = traffic_edge[traffic_count - 1];
  endtask

  function automatic int sample_at(input int line, input int n);
    return n >= 1 ? line_sample[line][n] : 0;
  endfunction

  function automatic longint window_r00(input int line, input int n);
    longint sum = 0;
    for (int i = 0; i < TAPS; i++)
      sum += longint'(sample_at(line, n - i)) * sample_at(line, n - i);
    return sum;
  endfunction

  function automatic longint window_r01(input int line, input int n);
    longint sum = 0;
    for (int i = 0; i < TAPS; i++)
      sum += longint'(sample_at(line, n - i)) * sample_at(line, n - i - 1);
    return sum;
  endfunction

  // References of a line sampled up to a given edge
  function automatic int refs_sampled(input int line, input int edge_number);
    int count = 0;
    for (int n = 0; n < OWN_FRAMES; n++)
      if (base + ref_edge[line][n] <= edge_number)
        count++;
    return count;
  endfunction

  task automatic fetch_ram_word(output logic [63:0] word, output int fetch_cycle);
    logic [15:0] data;
    reg_transfer(1'b0, ADDR_RAM_DATA0, 16'($urandom), 1'b0);
    if (!last_finished)
      fail("RAM_DATA0 read was cut off");
    fetch_cycle = last_ack_cycle;
    word[15:0] = last_rdata;
    for (int i = 1; i < 4; i++) begin
      reg_read(ADDR_RAM_DATA0 + 8'(i), data);
      word[16 * i +: 16] = data;
    end
  endtask

  // The four parts of a word must come from one fetch, so together they form one window sum.
  task automatic check_corr_word(input int line, input logic [63:0] word, input int n_low, input int n_high);
    longint r00;
    longint r01;
    int found;

    if (word[63:61] !== 3'b000)
      fail($sformatf("correlation word of line %0d has %b above r01", line, word[63:61]));
    r00 = longint'(word[29:0]);
    r01 = longint'(signed'(word[60:30]));
    found = -1;
    for (int n = n_low < 0 ? 0 : n_low; n <= n_high; n++)
      if (window_r00(line, n) == r00 && window_r01(line, n) == r01)
        found = n;
    if (found < 0)
      fail($sformatf("line %0d snapshot r00 = %0d, r01 = %0d is no window sum of samples %0d to %0d",
                     line, r00, r01, n_low, n_high));
  endtask

  task automatic snapshot(input int line, input int frame);
    logic [63:0] word;
    int fetch_cycle;
    int n_low;
    int found;

    if (cycle > base + ref_edge[line][frame] - 140)
      fail($sformatf("snapshot of line %0d at frame %0d starts %0d edges late", line, frame,
                     cycle - (base + ref_edge[line][frame] - 140)));

    // Fetch shortly before the line's next reference, so the word changes while it is read out
    wait_cycle(base + ref_edge[line][frame] - 140);
    n_low = refs_sampled(line, cycle) - 1;
    reg_write(ADDR_RAM_ADDR, 16'(2 * line));
    fetch_ram_word(word, fetch_cycle);
    check_corr_word(line, word, n_low, refs_sampled(line, fetch_cycle));

    reg_write(ADDR_RAM_ADDR, 16'(2 * line + 1));
    fetch_ram_word(word, fetch_cycle);
    if (word[63:30] !== '0)
      fail($sformatf("r11 word of line %0d has nonzero upper bits %h", line, word[63:30]));
    found = -1;
    for (int n = n_low < 1 ? 0 : n_low - 1; n <= refs_sampled(line, fetch_cycle); n++)
      if (window_r00(line, n) == longint'(word[29:0]))
        found = n;
    if (found < 0)
      fail($sformatf("line %0d r11 = %0d is no window sum", line, word[29:0]));

    reg_write(ADDR_RAM_ADDR, 16'h0100 | 16'(line));
    fetch_ram_word(word, fetch_cycle);
    if (word[63:24] !== '0)
      fail($sformatf("noise word of line %0d holds %h above its mean, expected a zero bound", line, word[63:24]));
  endtask

  // One fetch a frame, stepped across the moment the solver rewrites the word
  task automatic fetch_sweep(input int line, input int first_frame);
    logic [63:0] word;
    int fetch_cycle;
    int n_low;
    int frame;

    reg_write(ADDR_RAM_ADDR, 16'(2 * line));
    for (int k = 0; k < SWEEP_FRAMES; k++) begin
      frame = first_frame + k;
      wait_cycle(base + ref_edge[line][frame] - 30 + 3 * k);
      n_low = refs_sampled(line, cycle) - 1;
      fetch_ram_word(word, fetch_cycle);
      check_corr_word(line, word, n_low, refs_sampled(line, fetch_cycle));
    end
  endtask

  task automatic expect_sticky(input logic [15:0] expected, input string what);
    reg_expect(ADDR_STATUS, expected, 16'hFFFF, what);
    reg_write(ADDR_STATUS_CLEAR, 16'hFFFE);
    reg_expect(ADDR_STATUS, expected, 16'hFFFF, {what, ", after a clear without bit 0"});
    reg_write(ADDR_STATUS_CLEAR, 16'h0001);
    reg_expect(ADDR_STATUS, STATUS_READY, 16'hFFFF, {what, ", after STATUS_CLEAR"});
  endtask

  task automatic run_regport();
    check_register_map();

    // Every sample requests an update, so every late step is a real one
    reg_write(ADDR_CONTROL, 16'h0001);
    reg_write(ADDR_BOUND_FIXED, 16'h0000);
    build_own_traffic();
    start_replay(1'b0);
    snapshot(SNAPSHOT_LINES[0], 3);
    snapshot(SNAPSHOT_LINES[1], 40);
    fetch_sweep(SWEEP_LINES[0], SWEEP_FIRST_FRAME);
    fetch_sweep(SWEEP_LINES[1], SWEEP_FIRST_FRAME + SWEEP_FRAMES + 2);

    // Window just full, then the first samples leaving it
    snapshot(SNAPSHOT_LINES[2], TAPS);
    snapshot(SNAPSHOT_LINES[3], TAPS + 4);

    // Each sticky group alone, in every partition
    wait_cycle(base + 256 * (WINDOW_FRAME + 1) + 160);
    expect_sticky(16'h00F1, "STATUS after a second reference in one window");
    wait_cycle(base + 256 * (TURN_FRAME + 1) + 160);
    expect_sticky(16'h00F1, "STATUS after an out-of-turn reference");
    wait_cycle(base + 256 * (RX_ERROR_FRAME + 1) + 160);
    expect_sticky(16'h0F01, "STATUS after a second received sample");
    wait_cycle(base + 256 * (LATE_FRAME + 2) + 160);
    expect_sticky(16'hF001, "STATUS after late steps");
    wait_cycle(base + 256 * (SKIP_FRAME + 1) + 200);
    reg_expect(ADDR_STATUS, STATUS_READY, 16'hFFFF, "STATUS after a line skipped one received sample");
    wait_cycle(base + 256 * (BOUNDARY_FRAME + 1) + 160);
    expect_sticky(16'h00F1, "STATUS after references at window boundaries");
    wait_cycle(base + 256 * (EQUAL_FRAME + 1) + 160);
    reg_expect(ADDR_STATUS, STATUS_READY, 16'hFFFF, "STATUS after a reference on the edge its predecessor's pass starts");

    finish_replay();
    if (can_count == 0)
      fail("no cans in the register port traffic");
    expect_sticky(16'h0003, "STATUS after a burst of received samples");
    expect_clean_status("after the register port traffic");
  endtask

  // Hold registers against the resets: a lone reg_rst_n keeps them, also in traffic while lines are
  // held, and core_rst_n clears them, after which every line adapts again.
  localparam int HOLD_RESET_ROOM = 200;

  int hold_resets_in_traffic = 0;

  task automatic expect_hold_registers(input string what);
    reg_transfer(1'b0, ADDR_ADAPT_HOLD0, 16'($urandom), 1'b1);
    if (!last_finished || last_rdata !== shadow[rw_index(ADDR_ADAPT_HOLD0)])
      fail($sformatf("%s: first access after reg_rst_n read ADAPT_HOLD0 = %04h, expected %04h", what, last_rdata,
                     shadow[rw_index(ADDR_ADAPT_HOLD0)]));
    reg_expect(ADDR_ADAPT_HOLD1, shadow[rw_index(ADDR_ADAPT_HOLD1)], 16'hFFFF, what);
  endtask

  // Behind each hold write of the case, while the next access is far enough away
  task automatic reg_resets_after_hold_writes();
    int done;
    done = 0;
    while (access_ptr < access_count) begin
      wait (access_ptr > done);
      done = access_ptr;
      if (!hold_access(access_addr[done - 1]))
        continue;
      if (done < access_count && base + access_edge[done] - cycle < HOLD_RESET_ROOM)
        continue;
      wait (!port_busy);
      port_busy = 1'b1;
      pulse_reset(RESET_REG);
      expect_hold_registers($sformatf("after reg_rst_n behind hold access %0d", done - 1));
      port_busy = 1'b0;
      hold_resets_in_traffic++;
    end
  endtask

  task automatic run_hold_resets();
    watchdog_cycle = cycle + 400000;
    reg_write(ADDR_ADAPT_HOLD0, random_value(16'hFFFF, 16'h0000));
    reg_write(ADDR_ADAPT_HOLD1, random_value(16'hFFFF, 16'h0000));
    pulse_reset(RESET_REG);
    expect_hold_registers("after a lone reg_rst_n");
    check_registers(8'hFF, "after a lone reg_rst_n with lines held");
    reg_write(ADDR_ADAPT_HOLD0, 16'h0000);
    reg_write(ADDR_ADAPT_HOLD1, 16'h0000);

    load_case("hold");
    start_replay(1'b1);
    fork
      run_accesses(32'h7FFFFFFF);
      reg_resets_after_hold_writes();
    join
    finish_replay();
    if (hold_resets_in_traffic == 0)
      fail("no reg_rst_n while lines were held");
    expect_clean_status("after the hold case with reg resets");

    reg_write(ADDR_ADAPT_HOLD0, 16'hFFFF);
    reg_write(ADDR_ADAPT_HOLD1, 16'hFFFF);
    pulse_reset(RESET_CORE);
    wait_ready(1'b1);
    check_registers(8'hFF, "after core_rst_n with every line held");
    run_case("post_reset");
    expect_clean_status("after post_reset");
  endtask

  // Runs
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (ec_pkg::UPD_LAT > UPD_LAT_LIMIT)
      fail($sformatf("ec_pkg::UPD_LAT is %0d, above the update latency limit of %0d", ec_pkg::UPD_LAT, UPD_LAT_LIMIT));
    power_on();
    wait_ready(1'b1);

    case (test_name)
      "virus": begin
        run_case("virus");
        report_throughput();
        expect_clean_status("after virus");
      end
      "traffic", "impulse", "correlated", "neighbours", "bounds", "deadline", "hold", "hold_all", "hold_phases",
      "hold_edges": begin
        run_case(test_name);
        expect_clean_status({"after ", test_name});
      end
      "protocol":
        run_case("protocol");
      "reset_core":
        run_reset_test(RESET_CORE);
      "reset_reg":
        run_reset_test(RESET_REG);
      "reset_both":
        run_reset_test(RESET_BOTH);
      "regport":
        run_regport();
      "hold_resets":
        run_hold_resets();
      default:
        fail({"unknown test ", test_name});
    endcase

    $display("first access after a core reset acknowledged %.1f core cycles after the release at the earliest", shortest_init);
    $display("FIGURE rx_to_can_cycles %0d", max_latency);
    if (max_latency > LATENCY_LIMIT)
      fail($sformatf("rx to can latency %0d above %0d", max_latency, LATENCY_LIMIT));
    $display("BENCH PASS");
    $finish;
  end

endmodule

// Register port reset while a RAM_DATA0 fetch still waits for the correlation RAM
`timescale 1ns/1ps

module gangkhar_ec_regport_reset_tb;

  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_FIRST_EDGE_NS = 21.7;
  localparam int RX_TO_CAN = 7;
  localparam int FRAME = 256;
  localparam int LINES = 32;
  localparam int LINE_SPACING = 8;
  localparam int RX_DELAY = 128;
  localparam int HISTORY = 96;
  localparam int ACK_TIMEOUT = 100;

  // The burst frame. Lines from 0 up send their received samples four edges
  // apart from edge 200, so error messages take the correlation RAM on two
  // edges of every four and windows that have waited 16 edges take the rest,
  // from about edge 218 until some edges after the last message. The cut
  // RAM_DATA0 read is raised on the first falling reg_clk edge from which it
  // reaches the core at edge 226 or later, and reg_rst_n falls four edges
  // after the fetch starts.
  localparam int BURST_START = 200;
  localparam int BURST_SPACING = 4;
  localparam int FETCH_FROM = 226;
  localparam int RESET_AFTER_FETCH = 4;

  // A window reaches the sums before its line's y is fresh, 48 edges after
  // the reference is sampled
  localparam int WINDOW_DONE = 48;

  // One scenario per reset length, each in its own burst frame. Longer
  // resets need a longer burst to keep the fetch waiting until the next
  // request reaches the core.
  localparam int SCENARIOS = 4;
  localparam int FRAMES_PER_SCENARIO = 3;
  localparam int FIRST_BURST_FRAME = 3;
  localparam int FRAMES = FIRST_BURST_FRAME + SCENARIOS * FRAMES_PER_SCENARIO;
  localparam int EDGES = FRAMES * FRAME + FRAME;
  localparam int RESET_NS [SCENARIOS] = '{200, 160, 240, 280};
  localparam int BURST_LINES [SCENARIOS] = '{20, 20, 24, 28};

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_BOUND_FIXED = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_INIT_DONE = 8'h0A;
  localparam logic [7:0] ADDR_RAM_ADDR = 8'h10;
  localparam logic [7:0] ADDR_RAM_DATA0 = 8'h11;
  localparam logic [15:0] ID_VALUE = 16'hEC04;
  localparam logic [15:0] STATUS_READY = 16'h0001;
  localparam logic [15:0] INIT_ALL_DONE = 16'h001F;
  localparam logic [15:0] BOUND_OLD = 16'h8510;
  localparam logic [15:0] BOUND_NEW = 16'hBC67;

  // Correlation RAM words (r00 and r01 of a line). The cut fetch reads line
  // 5's and the repeated one line 26's, whose reference comes at frame edge
  // 208, so its sums stay still from before the reset until after the
  // repeated read. Line 0's word is read once with no reset around it.
  localparam int CUT_LINE = 5;
  localparam int REPEAT_LINE = 26;
  localparam int CHECK_LINE = 0;

  real period_ns = 7.5;
  string test_name = "fetch_write";
  int only_reset_ns = 0;

  // Design under test
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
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
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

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
  int watchdog_cycle = 4000;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (at %.3f ns, core edge %0d, test=%s, period %.3f ns)", message, $realtime, cycle,
             test_name, period_ns);
    $fatal(1, "testbench check failed");
  endtask

  task automatic wait_cycle(input int edge_number);
    while (cycle < edge_number)
      @(negedge core_clk);
  endtask

  // Samples, fixed by line and frame so that every simulator sees the same traffic
  function automatic logic [31:0] mix(input int line, input int frame, input int salt);
    logic [31:0] value;
    value = 32'(line * 977 + frame * 7919 + salt);
    value = value * 32'd2654435761;
    return value ^ (value >> 15);
  endfunction

  function automatic logic [11:0] ref_sample(input int line, input int frame);
    logic [31:0] value;
    value = mix(line, frame, 13);
    return value[27:16];
  endfunction

  function automatic logic [13:0] rx_sample(input int line, input int frame);
    logic [31:0] value;
    value = mix(line, frame, 4099);
    return value[29:16];
  endfunction

  // Schedule, by edge counted from the first reference. Every reference
  // runs at 8l, every received sample at its reference plus 128, except in
  // the burst frames.
  int base = 0;
  bit traffic_on = 1'b0;
  int ref_at [EDGES];
  int rx_at [EDGES];
  int rx_frame_at [EDGES];
  int burst_frame [SCENARIOS];
  int rx_total = 0;

  function automatic int burst_lines_of(input int frame);
    for (int k = 0; k < SCENARIOS; k++)
      if (burst_frame[k] == frame)
        return BURST_LINES[k];
    return 0;
  endfunction

  task automatic build_schedule();
    int rx_edge;
    int lines_early;
    for (int e = 0; e < EDGES; e++) begin
      ref_at[e] = -1;
      rx_at[e] = -1;
      rx_frame_at[e] = -1;
    end
    for (int k = 0; k < SCENARIOS; k++)
      burst_frame[k] = FIRST_BURST_FRAME + FRAMES_PER_SCENARIO * k;
    rx_total = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      lines_early = burst_lines_of(frame);
      for (int line = 0; line < LINES; line++) begin
        ref_at[frame * FRAME + line * LINE_SPACING] = line;
        rx_edge = line < lines_early ? frame * FRAME + BURST_START + line * BURST_SPACING
                                     : frame * FRAME + line * LINE_SPACING + RX_DELAY;
        if (rx_at[rx_edge] >= 0)
          fail($sformatf("two received samples at schedule edge %0d", rx_edge));
        rx_at[rx_edge] = line;
        rx_frame_at[rx_edge] = frame;
        rx_total++;
      end
    end
  endtask

  // Inputs change on the falling edge before the edge that samples them
  always @(negedge core_clk) begin
    int relative;
    relative = cycle + 1 - base;
    ref_valid = 1'b0;
    rx_valid = 1'b0;
    if (traffic_on && relative >= 0 && relative < EDGES) begin
      if (ref_at[relative] >= 0) begin
        ref_valid = 1'b1;
        ref_line = 5'(ref_at[relative]);
        ref_data = ref_sample(ref_at[relative], relative / FRAME);
      end
      if (rx_at[relative] >= 0) begin
        rx_valid = 1'b1;
        rx_line = 5'(rx_at[relative]);
        rx_data = rx_sample(rx_at[relative], rx_frame_at[relative]);
      end
    end
  end

  // Every received sample gives its cancelled sample RX_TO_CAN edges later,
  // and no other edge carries one
  int can_count = 0;

  always @(posedge core_clk) begin
    int relative;
    cycle = cycle + 1;
    if (cycle > watchdog_cycle)
      fail("watchdog expired");
    if (core_rst_n && cycle > 8) begin
      relative = cycle - RX_TO_CAN - base;
      if ($isunknown(can_valid))
        fail("can_valid is unknown");
      if (traffic_on && relative >= 0 && relative < EDGES && rx_at[relative] >= 0) begin
        if (can_valid !== 1'b1)
          fail($sformatf("no cancelled sample for line %0d received at schedule edge %0d", rx_at[relative], relative));
        if (int'(can_line) != rx_at[relative])
          fail($sformatf("cancelled sample on line %0d for the received sample of line %0d", can_line,
                         rx_at[relative]));
        can_count++;
      end else if (can_valid) begin
        fail($sformatf("cancelled sample on line %0d with no received sample %0d edges before", can_line, RX_TO_CAN));
      end
    end
  end

  // The port raises its request level one and a half reg_clk periods after
  // reg_req, and the core performs the access on the third core_clk edge
  // after that
  function automatic int edge_performed(input real raise_ns);
    return $rtoi($floor((raise_ns + 1.5 * REG_PERIOD_NS) / period_ns + 0.5)) + 3;
  endfunction

  // The bench sees inside the design only through kit cells, since sign-off's
  // mutant runs flatten the RTL and keep only their names. A probe bound into
  // each cell finds its own by the name that it reports: the correlation
  // RAM, the register file's snapshot gate, whose enable is the fetch's data
  // valid, and the port's accept gate.
  localparam int PROBE_CORR_RAM = 1;
  localparam int PROBE_SNAPSHOT = 2;
  localparam int PROBE_ACCEPT = 3;
  localparam int PROBES = 4;

  bind sg13g2_slgcp_1 gangkhar_ec_regport_reset_gate_probe regport_reset_probe (.GATE(GATE));
  bind RM_IHPSG13_1P_64x64_c2_bm_bist gangkhar_ec_regport_reset_ram_probe regport_reset_probe (.A_MEN(A_MEN), .A_WEN(A_WEN));

  int probes_found [PROBES];
  logic corr_ram_enable;
  logic corr_ram_write;
  logic snapshot_enable;
  logic accept_enable;

  function automatic int probe_role(input string path);
    string name;
    string below_dut;
    name = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        name = {name, string'(path[i])};
    below_dut = "";
    for (int i = 0; i + 5 <= name.len() && below_dut == ""; i++)
      if (name.substr(i, i + 4) == ".dut.")
        below_dut = name.substr(i + 5, name.len() - 1);
    case (below_dut)
      "u_solver.u_corr_ram.u_mem.regport_reset_probe": return PROBE_CORR_RAM;
      "u_regfile.u_snapshot_gate.u_cell.regport_reset_probe": return PROBE_SNAPSHOT;
      "u_reg_port.u_accept_gate.u_cell.regport_reset_probe": return PROBE_ACCEPT;
      default: return 0;
    endcase
  endfunction

  // An error message
  // holds the RAM at its start and the next edge, and a register read gets
  // only an edge free of messages. A window holds it for four edges but
  // leaves it idle on the second, between its read and its two writes. A
  // register read's data is valid two edges after the read.
  localparam int EDGE_RECORD = 8192;
  bit ram_enabled [EDGE_RECORD];
  bit ram_write [EDGE_RECORD];
  bit fetch_valid [EDGE_RECORD];

  always @(negedge core_clk) begin
    if (cycle < EDGE_RECORD) begin
      ram_enabled[cycle] = corr_ram_enable === 1'b1;
      ram_write[cycle] = corr_ram_write === 1'b1;
      fetch_valid[cycle] = snapshot_enable === 1'b1;
    end
  end

  // Whether messages leave the RAM free for the edge that ends a cycle
  function automatic bit ram_free(input int edge_number);
    int held;
    held = edge_number - 1;
    if (ram_enabled[held] && !fetch_valid[held + 2])
      return 1'b0;
    if (ram_enabled[held - 1] && !ram_write[held - 1] && ram_enabled[held + 1] && ram_write[held + 1])
      return 1'b0;
    return 1'b1;
  endfunction

  // A request level rises on the reg_clk edge after a cycle with the accept
  // gate enabled. The core's synchronizer shows it on the second core_clk
  // edge after that, and an access starts on the third.
  bit watch_level = 1'b0;
  real level_ns = -1.0;
  int level_edge = -1;
  int fetch_edge = -1;
  bit watch_arrival = 1'b0;
  int arrival_edge = -1;

  always @(negedge reg_clk) begin
    if (watch_level && level_ns < 0.0 && accept_enable === 1'b1)
      level_ns = $realtime + REG_PERIOD_NS / 2.0;
  end

  always @(negedge core_clk) begin
    if (level_ns >= 0.0 && level_edge < 0 && $realtime - period_ns / 2.0 > level_ns)
      level_edge = cycle;
    if (watch_level && fetch_edge < 0 && level_edge >= 0 && cycle >= level_edge + 2)
      fetch_edge = level_edge + 2;
    if (watch_arrival && arrival_edge < 0 && level_edge >= 0 && cycle >= level_edge + 1)
      arrival_edge = level_edge + 1;
  end

  function automatic bit fetch_ended(input int from_edge, input int to_edge);
    for (int edge_number = from_edge; edge_number <= to_edge; edge_number++)
      if (fetch_valid[edge_number])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic watch_next_level();
    level_ns = -1.0;
    level_edge = -1;
    watch_level = 1'b1;
  endtask

  // Register port master. A transfer raises reg_req on the next falling reg_clk edge.
  bit cut_read = 1'b0;
  bit ack_before = 1'b0;
  bit port_checked = 1'b0;
  int accesses = 0;

  always @(posedge reg_clk) begin
    if (port_checked) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (!reg_rst_n && reg_ack !== 1'b0)
        fail("reg_ack is high during reg_rst_n");
      if (reg_ack && !ack_before && (!reg_req || cut_read))
        fail(cut_read ? "reg_ack rose for the RAM_DATA0 read that reg_rst_n cuts" : "reg_ack rose with no request");
    end
    ack_before = reg_ack;
  end

  task automatic idle_register_inputs();
    reg_we = 1'b0;
    reg_addr = 8'hFF;
    reg_wdata = 16'h0000;
  endtask

  task automatic transfer(input bit write, input logic [7:0] address, input logic [15:0] data,
                          output logic [15:0] read_data);
    int waited;
    if (reg_req !== 1'b0 || reg_ack !== 1'b0)
      fail($sformatf("register port busy at the start of an access to %02h", address));
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (++waited > ACK_TIMEOUT)
        fail($sformatf("no reg_ack for a %s of %02h", write ? "write" : "read", address));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    idle_register_inputs();
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (++waited > ACK_TIMEOUT)
        fail($sformatf("reg_ack stays high after an access to %02h", address));
    end while (reg_ack !== 1'b0);
    accesses++;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    transfer(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    transfer(1'b0, address, 16'h0000, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, data, expected));
  endtask

  // Window sums of a line from its references, as a correlation RAM word.
  // Every reference sampled at least WINDOW_DONE edges before limit_edge is
  // in the sums, and none may be sampled from then until last_edge, where
  // the word may already have been read.
  task automatic corr_word(input int line, input int limit_edge, input int last_edge, output logic [63:0] word);
    longint r00;
    longint r01;
    longint x;
    longint x_before;
    int taken;
    logic [29:0] r00_field;
    logic [30:0] r01_field;
    r00 = 0;
    r01 = 0;
    x_before = 0;
    taken = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      int edge_number;
      edge_number = base + frame * FRAME + line * LINE_SPACING;
      if (edge_number > limit_edge - WINDOW_DONE && edge_number <= last_edge)
        fail($sformatf("the reference of line %0d at edge %0d may or may not be in the word read by edge %0d", line,
                       edge_number, last_edge));
      if (edge_number <= limit_edge - WINDOW_DONE) begin
        x = longint'(signed'(ref_sample(line, frame)));
        r00 += x * x;
        r01 += x * x_before;
        x_before = x;
        taken++;
      end
    end
    if (taken > HISTORY)
      fail("the bench's sums cover no more than the first 96 references of a line");
    r00_field = 30'(r00);
    r01_field = 31'(r01);
    word = {3'b000, r01_field, r00_field};
  endtask

  // The whole RAM read: RAM_ADDR, then RAM_DATA0 to RAM_DATA3
  task automatic read_corr_word(input int line, input string what);
    int raised;
    logic [63:0] word;
    logic [63:0] expected;
    logic [15:0] part;
    write_register(ADDR_RAM_ADDR, 16'(2 * line));
    raised = cycle;
    transfer(1'b0, ADDR_RAM_DATA0, 16'h0000, part);
    corr_word(line, raised, cycle, expected);
    word[15:0] = part;
    for (int i = 1; i < 4; i++) begin
      transfer(1'b0, ADDR_RAM_DATA0 + 8'(i), 16'h0000, part);
      word[16 * i +: 16] = part;
    end
    if (word !== expected)
      fail($sformatf("%s: correlation RAM word %0d (line %0d) reads %016h, expected %016h", what, 2 * line, line,
                     word, expected));
    expect_register(ADDR_RAM_ADDR, 16'(2 * line), what);
  endtask

  // Configuration that each burst frame starts from
  task automatic prepare_scenario(input int scenario);
    int due;
    due = base + burst_frame[scenario] * FRAME + FETCH_FROM - 24;
    write_register(ADDR_BOUND_FIXED, BOUND_OLD);
    write_register(ADDR_RAM_ADDR, 16'(2 * CUT_LINE));
    expect_register(ADDR_CONTROL, 16'h0000, "before the burst");
    expect_register(ADDR_BOUND_FIXED, BOUND_OLD, "before the burst");
    expect_register(ADDR_RAM_ADDR, 16'(2 * CUT_LINE), "before the burst");
    if (cycle >= due)
      fail($sformatf("scenario %0d is set up only at edge %0d, after its read is due at edge %0d", scenario, cycle, due));
  endtask

  // A RAM_DATA0 read raised into the burst and cut by reg_rst_n while its
  // fetch waits. The bench first checks that the stimulus still reaches that
  // case: the fetch starts and still waits when reg_rst_n falls.
  task automatic cut_fetch(input int scenario);
    int frame_start;
    real raise_ns;
    real reset_ns;
    frame_start = base + burst_frame[scenario] * FRAME;
    reset_ns = real'(RESET_NS[scenario]);

    raise_ns = REG_FIRST_EDGE_NS + REG_PERIOD_NS / 2.0;
    while (raise_ns <= $realtime)
      raise_ns += REG_PERIOD_NS;
    while (edge_performed(raise_ns) < frame_start + FETCH_FROM)
      raise_ns += REG_PERIOD_NS;
    #(raise_ns - $realtime - 1.0);
    fetch_edge = -1;
    watch_next_level();
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_RAM_DATA0;
    reg_wdata = 16'h0000;
    cut_read = 1'b1;

    while (fetch_edge < 0) begin
      if (cycle > edge_performed(raise_ns))
        fail($sformatf("the RAM_DATA0 read raised at %.3f ns was not performed at edge %0d", raise_ns,
                       edge_performed(raise_ns)));
      @(negedge core_clk);
    end
    watch_level = 1'b0;
    if (fetch_edge != edge_performed(raise_ns))
      fail($sformatf("the RAM_DATA0 read raised at %.3f ns was performed at edge %0d, not %0d", raise_ns, fetch_edge,
                     edge_performed(raise_ns)));

    wait_cycle(fetch_edge + RESET_AFTER_FETCH);
    #(0.25 * period_ns);
    if (fetch_ended(fetch_edge, cycle))
      fail($sformatf("the RAM_DATA0 fetch started at edge %0d no longer waits when reg_rst_n falls (burst edge %0d)",
                     fetch_edge, cycle - frame_start));
    $display("scenario %0d: fetch at burst edge %0d, reg_rst_n low for %0d ns after burst edge %0d", scenario,
             fetch_edge - frame_start, RESET_NS[scenario], cycle - frame_start);
    reg_rst_n = 1'b0;
    cut_read = 1'b0;
    reg_req = 1'b0;
    idle_register_inputs();
    #(reset_ns);
    reg_rst_n = 1'b1;
    arrival_edge = -1;
    watch_next_level();
    watch_arrival = 1'b1;
  endtask

  // Release 1.8 acknowledged the first access after the release with the
  // fetched word when the fetch still waited as that access reached the
  // core. The RAM must therefore have been taken by messages on every edge
  // from the fetch to that arrival.
  task automatic check_fetch_still_waits(input int scenario);
    int frame_start;
    int busy_until;
    frame_start = base + burst_frame[scenario] * FRAME;
    if (arrival_edge < 0)
      fail("the first access after reg_rst_n never reached the core");
    busy_until = fetch_edge;
    while (busy_until < cycle - 2 && !ram_free(busy_until + 1))
      busy_until++;
    if (busy_until < arrival_edge)
      fail($sformatf("the correlation RAM was free at burst edge %0d, before the next request reached the core at %0d, so the fetch from edge %0d no longer waits",
                     busy_until + 1 - frame_start, arrival_edge - frame_start, fetch_edge - frame_start));
    $display("scenario %0d: next request at the core at burst edge %0d, RAM taken from the fetch through burst edge %0d%s",
             scenario, arrival_edge - frame_start, busy_until - frame_start, busy_until == cycle - 2 ? " at least" : "");
    watch_arrival = 1'b0;
    watch_level = 1'b0;
  endtask

  task automatic after_release(input int scenario);
    string what;
    logic [15:0] data;
    what = $sformatf("after a %0d ns reg_rst_n during a fetch", RESET_NS[scenario]);
    case (test_name)
      "fetch_write": begin
        write_register(ADDR_BOUND_FIXED, BOUND_NEW);
        check_fetch_still_waits(scenario);
        expect_register(ADDR_BOUND_FIXED, BOUND_NEW, {"BOUND_FIXED write ", what});
        expect_register(ADDR_ID, ID_VALUE, {"ID ", what});
      end
      "fetch_id": begin
        transfer(1'b0, ADDR_ID, 16'h0000, data);
        check_fetch_still_waits(scenario);
        if (data !== ID_VALUE)
          fail($sformatf("first access %s: ID reads %04h, expected %04h", what, data, ID_VALUE));
        write_register(ADDR_BOUND_FIXED, BOUND_NEW);
        expect_register(ADDR_BOUND_FIXED, BOUND_NEW, {"BOUND_FIXED write ", what});
      end
      "fetch_repeat": begin
        fork
          read_corr_word(REPEAT_LINE, {"repeated RAM read ", what});
          begin
            wait (arrival_edge >= 0 || !watch_arrival);
            wait_cycle(arrival_edge + 10);
            check_fetch_still_waits(scenario);
          end
        join
      end
      default:
        fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin
    bit length_known;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("reset_ns=%d", only_reset_ns));
    if (!(test_name inside {"fetch_write", "fetch_id", "fetch_repeat"}))
      fail({"unknown test ", test_name});
    length_known = only_reset_ns == 0;
    for (int scenario = 0; scenario < SCENARIOS; scenario++)
      length_known |= RESET_NS[scenario] == only_reset_ns;
    if (!length_known)
      fail($sformatf("no scenario has a %0d ns reset", only_reset_ns));
    idle_register_inputs();
    #2;
    for (int role = 1; role < PROBES; role++)
      if (probes_found[role] != 1)
        fail($sformatf("probe %0d found in %0d cells, not one", role, probes_found[role]));

    // Both resets from the start
    #(period_ns / 8.0);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(8.0 * period_ns);
    core_rst_n = 1'b1;
    #(6.0 * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
    port_checked = 1'b1;

    expect_register(ADDR_INIT_DONE, INIT_ALL_DONE, "first access after power-up");
    expect_register(ADDR_STATUS, STATUS_READY, "after power-up");
    expect_register(ADDR_ID, ID_VALUE, "after power-up");
    write_register(ADDR_CONTROL, 16'h0000);

    build_schedule();
    base = cycle + 4;
    watchdog_cycle = base + EDGES + 2000;
    traffic_on = 1'b1;

    // The bench's sums against a fetch with no reset around it
    wait_cycle(base + FRAME + 20);
    read_corr_word(CHECK_LINE, "fetch without a reset");

    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      if (only_reset_ns != 0 && RESET_NS[scenario] != only_reset_ns)
        continue;
      prepare_scenario(scenario);
      cut_fetch(scenario);
      after_release(scenario);
      expect_register(ADDR_STATUS, STATUS_READY, $sformatf("after the burst of scenario %0d", scenario));
    end

    wait_cycle(base + EDGES);
    traffic_on = 1'b0;
    if (can_count != rx_total)
      fail($sformatf("%0d cancelled samples for %0d received", can_count, rx_total));
    expect_register(ADDR_STATUS, STATUS_READY, "at the end");
    $display("%s: %0d received samples cancelled, %0d register accesses", test_name, can_count, accesses);
    $display("BENCH PASS");
    $finish;
  end

endmodule

// Reports the enable of the snapshot or accept gate cell
module gangkhar_ec_regport_reset_gate_probe (
  input logic GATE
);

  int role = 0;

  initial begin
    #1;
    role = gangkhar_ec_regport_reset_tb.probe_role($sformatf("%m"));
    gangkhar_ec_regport_reset_tb.probes_found[role]++;
  end

  always @(GATE or role)
    if (role == gangkhar_ec_regport_reset_tb.PROBE_SNAPSHOT)
      gangkhar_ec_regport_reset_tb.snapshot_enable = GATE;
    else if (role == gangkhar_ec_regport_reset_tb.PROBE_ACCEPT)
      gangkhar_ec_regport_reset_tb.accept_enable = GATE;

endmodule

// Reports the enable and write pins of the correlation RAM
module gangkhar_ec_regport_reset_ram_probe (
  input logic A_MEN,
  input logic A_WEN
);

  int role = 0;

  initial begin
    #1;
    role = gangkhar_ec_regport_reset_tb.probe_role($sformatf("%m"));
    gangkhar_ec_regport_reset_tb.probes_found[role]++;
  end

  always @(A_MEN or A_WEN or role)
    if (role == gangkhar_ec_regport_reset_tb.PROBE_CORR_RAM) begin
      gangkhar_ec_regport_reset_tb.corr_ram_enable = A_MEN;
      gangkhar_ec_regport_reset_tb.corr_ram_write = A_WEN;
    end

endmodule

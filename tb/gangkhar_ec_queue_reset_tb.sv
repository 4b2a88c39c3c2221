// The solver's error queue across a core reset: a case whose messages leave
// the queue's read pointer away from entry 0, replayed after power-up, then
// after a core reset, each replay held to the model's cans
`timescale 1ns/1ps

module gangkhar_ec_queue_reset_tb;

  localparam int REG_PERIOD_PS = 40000;
  localparam int REG_FIRST_EDGE_PS = 21700;
  localparam real REG_PERIOD_NS = REG_PERIOD_PS / 1000.0;
  localparam real REG_FIRST_EDGE_NS = REG_FIRST_EDGE_PS / 1000.0;
  localparam int STANDARD_PERIOD_PS = 7500;
  localparam string STANDARD_CASES = "tests/cases";
  localparam string FAST_CASES = "tests/cases/fast";
  localparam string CASE_NAME = "queue_reset";
  localparam int RX_TO_CAN = 7;

  // Counted from the first core_clk edge after core_rst_n rises: two
  // synchronizer flops, two distribution stages, the 256-word bank
  // initialization and the path to the partition's reference register
  localparam int FIRST_ACCEPTED = 264;
  localparam int RING = 64;
  localparam int STIM_DEPTH = 4096;
  localparam int EXP_DEPTH = 2048;
  localparam int ACK_TIMEOUT = 100;
  localparam int KIND_END = 0;
  localparam int KIND_REF = 1;
  localparam int KIND_RX = 2;
  localparam int KIND_WRITE = 3;
  localparam int KIND_READ = 4;
  localparam real TIME_TOLERANCE_NS = 0.001;

  // The queue has four entries. The case makes five error messages wait
  // (model/gen_queue_reset.py), and every other message finds the queue empty
  // and the RAM free, so after a replay from a reset both pointers stand at
  // entry 1.
  localparam int QUEUE_ENTRIES = 4;
  localparam int ENTRY_AFTER_CASE = 1;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_INIT_DONE = 8'h0A;
  localparam logic [15:0] ID_VALUE = 16'hEC04;
  localparam logic [15:0] STATUS_READY = 16'h0001;
  localparam logic [15:0] INIT_ALL_DONE = 16'h001F;

  // The cases are generated for a replay base on an edge at which the clocks
  // take one fixed phase, with a rising reg_clk edge base_to_reg_rise_ns after
  // it. The phase recurs every common_cycles core cycles: 16 (120 ns) at
  // 7.5 ns and 20000 (133.32 us) at 6.666 ns. Case files of another period
  // than 7.5 ns sit in their own folder and name their period.
  real period_ns = 7.5;
  int period_ps;
  int common_cycles;
  real base_to_reg_rise_ns;
  string cases_dir;
  string test_name = "core_reset";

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
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    common_cycles = REG_PERIOD_PS / greatest_divisor(period_ps, REG_PERIOD_PS);
    base_to_reg_rise_ns = ((REG_FIRST_EDGE_PS - period_ps / 2) % REG_PERIOD_PS) / 1000.0;
    cases_dir = period_ps == STANDARD_PERIOD_PS ? STANDARD_CASES : FAST_CASES;
    void'($value$plusargs("cases=%s", cases_dir));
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
  int watchdog_cycle = 20000;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (at %.3f ns, core edge %0d, test=%s)", message, $realtime, cycle, test_name);
    $fatal(1, "testbench check failed");
  endtask

  function automatic int greatest_divisor(input int a, input int b);
    int rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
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

  // Stimulus words, from the case file
  logic [79:0] stim_mem [STIM_DEPTH];
  logic [23:0] exp_mem [EXP_DEPTH];
  int stim_count = 0;
  int exp_count = 0;
  int last_edge = 0;

  task automatic clear_words();
    for (int i = 0; i < STIM_DEPTH; i++)
      stim_mem[i] = '1;
    for (int i = 0; i < EXP_DEPTH; i++)
      exp_mem[i] = '1;
    stim_count = 0;
    exp_count = 0;
  endtask

  task automatic load_case(input string name);
    clear_words();
    check_case_period({cases_dir, "/", name, ".stim.hex"});
    check_case_period({cases_dir, "/", name, ".exp.hex"});
    $readmemh({cases_dir, "/", name, ".stim.hex"}, stim_mem);
    $readmemh({cases_dir, "/", name, ".exp.hex"}, exp_mem);
    while (stim_count < STIM_DEPTH && stim_mem[stim_count][47:40] != 8'(KIND_END)) begin
      if ($isunknown(stim_mem[stim_count]))
        fail($sformatf("stim word %0d of %s is missing or unknown", stim_count, name));
      if (stim_count > 0 && stim_mem[stim_count][79:48] < stim_mem[stim_count - 1][79:48])
        fail($sformatf("stim word %0d of %s goes back in time", stim_count, name));
      stim_count++;
    end
    while (exp_count < EXP_DEPTH && exp_mem[exp_count] !== 24'hFFFFFF) begin
      if ($isunknown(exp_mem[exp_count]))
        fail($sformatf("exp word %0d of %s is missing or unknown", exp_count, name));
      exp_count++;
    end
    if (stim_count == 0 || stim_count >= STIM_DEPTH || exp_count >= EXP_DEPTH)
      fail($sformatf("case %s has no end word", name));
    last_edge = int'(stim_mem[stim_count - 1][79:48]);
  endtask

  // Traffic, driven on the falling edge before the edge that samples it.
  // Up to the edge before junk_until, every cycle carries a reference and a
  // received sample that the design must ignore.
  int base = 0;
  bit replay_on = 1'b0;
  int junk_until = 0;
  int traffic_ptr = 0;
  int ring_edge [RING];
  int ring_line [RING];

  always @(negedge core_clk) begin
    logic [79:0] word;
    ref_valid = cycle + 1 < junk_until;
    rx_valid = cycle + 1 < junk_until;
    ref_line = 5'($urandom);
    ref_data = 12'($urandom);
    rx_line = 5'($urandom);
    rx_data = 14'($urandom);
    while (replay_on && traffic_ptr < stim_count && int'(stim_mem[traffic_ptr][79:48]) <= cycle + 1 - base) begin
      word = stim_mem[traffic_ptr];
      if (word[47:40] <= 8'(KIND_RX) && int'(word[79:48]) < cycle + 1 - base)
        fail($sformatf("stim word %0d at edge %0d was not driven in time", traffic_ptr, word[79:48]));
      if (word[47:40] == 8'(KIND_REF)) begin
        ref_valid = 1'b1;
        ref_line = word[36:32];
        ref_data = word[11:0];
      end else if (word[47:40] == 8'(KIND_RX)) begin
        rx_valid = 1'b1;
        rx_line = word[36:32];
        rx_data = word[13:0];
        ring_edge[(cycle + 1) % RING] = cycle + 1;
        ring_line[(cycle + 1) % RING] = int'(word[36:32]);
      end
      traffic_ptr++;
    end
  end

  // Cancelled samples, each RX_TO_CAN edges after its received sample and in
  // the order of the expected words. They go unchecked before the power-up
  // reset ends, and none may come outside a replay.
  int exp_ptr = 0;
  string replay_name = "power-up";
  bit can_allowed = 1'b0;
  bit can_checked = 1'b0;

  always @(posedge core_clk) begin
    int slot;
    logic [23:0] expected;
    cycle = cycle + 1;
    if (cycle > watchdog_cycle)
      fail("watchdog expired");
    if (core_rst_n && $isunknown(can_valid))
      fail("can_valid is unknown");
    if (can_valid === 1'b1 && can_checked) begin
      slot = (cycle - RX_TO_CAN) % RING;
      if (!can_allowed)
        fail($sformatf("can on line %0d where none is due", can_line));
      if (ring_edge[slot] != cycle - RX_TO_CAN || ring_line[slot] != int'(can_line))
        fail($sformatf("can on line %0d without its received sample %0d edges before", can_line, RX_TO_CAN));
      if (exp_ptr >= exp_count)
        fail($sformatf("extra can on line %0d after all %0d expected", can_line, exp_count));
      expected = exp_mem[exp_ptr];
      if (int'(can_line) != int'(expected[23:19]) || can_update !== expected[18] || can_data !== expected[15:0])
        fail($sformatf("%s: can %0d: line %0d update %0d data %04h, expected line %0d update %0d data %04h",
                       replay_name, exp_ptr, can_line, can_update, can_data, expected[23:19], expected[18],
                       expected[15:0]));
      exp_ptr++;
    end
  end

  task automatic clear_ring();
    for (int i = 0; i < RING; i++)
      ring_edge[i] = -1;
  endtask

  // Register port master. A transfer raises reg_req on the next falling reg_clk
  // edge, or at once for the first access after a reset.
  real request_time = 0.0;
  real ack_time = 0.0;
  real ack_latency_ns = 0.0;
  real reg_rise_time = 0.0;
  logic [15:0] read_data;

  function automatic bit apart(input real first, input real second);
    return first > second + TIME_TOLERANCE_NS || first < second - TIME_TOLERANCE_NS;
  endfunction

  always @(posedge reg_ack)
    ack_time = $realtime;

  always @(posedge reg_clk)
    reg_rise_time = $realtime;

  task automatic transfer(input bit write, input logic [7:0] address, input logic [15:0] data, input bit at_once = 1'b0);
    int waited;
    if (reg_req !== 1'b0 || reg_ack !== 1'b0)
      fail($sformatf("register port busy at the start of an access to %02h", address));
    if (!at_once)
      @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    request_time = $realtime;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (++waited > ACK_TIMEOUT)
        fail($sformatf("no reg_ack for an access to %02h", address));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = 16'($urandom);
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (++waited > ACK_TIMEOUT)
        fail($sformatf("reg_ack stays high after an access to %02h", address));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what,
                                 input bit at_once = 1'b0);
    transfer(1'b0, address, 16'($urandom), at_once);
    if (read_data !== expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, read_data, expected));
  endtask

  task automatic wait_cycle(input int edge_number);
    while (cycle < edge_number)
      @(negedge core_clk);
  endtask

  // The first access after a core reset waits for initialization
  task automatic wait_ready(input bit at_once, input string what);
    expect_register(ADDR_INIT_DONE, INIT_ALL_DONE, {"first access after ", what}, at_once);
    expect_register(ADDR_STATUS, STATUS_READY, {"after ", what});
  endtask

  // Replay of a model case on the clocks' common phase. Every access must be
  // acknowledged after as many reg_clk cycles as the one measured before the
  // replay, because the case takes each write as performed at a fixed edge.
  task automatic replay_accesses();
    logic [79:0] word;
    for (int i = 0; i < stim_count; i++) begin
      word = stim_mem[i];
      if (word[47:40] != 8'(KIND_WRITE) && word[47:40] != 8'(KIND_READ))
        continue;
      if (cycle > base + int'(word[79:48]))
        fail($sformatf("access %0d at edge %0d found the port still busy at edge %0d", i, word[79:48], cycle - base));
      wait_cycle(base + int'(word[79:48]));
      transfer(word[47:40] == 8'(KIND_WRITE), word[39:32], word[15:0]);
      if (apart(ack_time - request_time, ack_latency_ns))
        fail($sformatf("access %0d at edge %0d acknowledged %.2f ns after reg_req, not %.2f ns", i, word[79:48],
                       ack_time - request_time, ack_latency_ns));
      if (word[47:40] != 8'(KIND_WRITE) && (read_data & word[31:16]) !== (word[15:0] & word[31:16]))
        fail($sformatf("access %0d at edge %0d: register %02h reads %04h, expected %04h (mask %04h)", i,
                       word[79:48], word[39:32], read_data, word[15:0], word[31:16]));
    end
  endtask

  task automatic run_case(input string name);
    real base_time;
    load_case(name);
    clear_ring();
    traffic_ptr = 0;
    exp_ptr = 0;
    base = cycle + 2;
    while ((base - 1) % common_cycles != 0)
      base++;
    watchdog_cycle = base + last_edge + 1000;
    can_allowed = 1'b1;
    replay_on = 1'b1;
    wait_cycle(base);
    base_time = $realtime - period_ns / 2.0;
    if (apart(reg_rise_time + REG_PERIOD_NS - base_time, base_to_reg_rise_ns))
      fail($sformatf("reg_clk rises %.3f ns after the replay base, the cases need %.3f ns",
                     reg_rise_time + REG_PERIOD_NS - base_time, base_to_reg_rise_ns));
    $display("case %s: %0d stim words, %0d cans, replay from core edge %0d", name, stim_count, exp_count, base);
    replay_accesses();
    finish_traffic();
  endtask

  task automatic finish_traffic();
    wait_cycle(base + last_edge + RX_TO_CAN + 8);
    if (traffic_ptr != stim_count)
      fail("the traffic was not all driven");
    if (exp_ptr != exp_count)
      fail($sformatf("%0d cans seen, %0d expected", exp_ptr, exp_count));
    replay_on = 1'b0;
    can_allowed = 1'b0;
    watchdog_cycle = cycle + 20000;
  endtask

  // The bench sees inside the design only through kit cells, since sign-off's
  // mutant runs flatten the RTL and keep only their names. A probe bound into
  // each clock gate cell finds its own by the name that it reports. The gate
  // of queue entry i opens on every error message that reaches the queue
  // while the write pointer stands at entry i, whether the message is written
  // there or taken straight from the input, so the entries that successive
  // messages open follow the write pointer.
  bind sg13g2_slgcp_1 gangkhar_ec_queue_reset_probe queue_reset_probe (.GATE(GATE));

  int probes_found [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0] entry_enable = '0;

  function automatic int probe_entry(input string path);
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
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++)
      if (below_dut == $sformatf("u_solver.u_queue.g_entry[%0d].u_entry_gate.u_cell.queue_reset_probe", entry))
        return entry;
    return -1;
  endfunction

  // The entry that each error message of a replay opens, sampled while core_clk is low
  localparam int MESSAGES = 1024;
  bit watch_entries = 1'b0;
  int opened [MESSAGES];
  int opened_count = 0;

  always @(negedge core_clk) begin
    int found;
    found = -1;
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      if ($isunknown(entry_enable[entry]) && core_rst_n)
        fail($sformatf("the enable of queue entry %0d is unknown", entry));
      if (entry_enable[entry] === 1'b1) begin
        if (found >= 0)
          fail($sformatf("queue entries %0d and %0d open on one edge", found, entry));
        found = entry;
      end
    end
    if (watch_entries && found >= 0) begin
      if (opened_count >= MESSAGES)
        fail("too many error messages in one replay");
      opened[opened_count] = found;
      opened_count++;
    end
  end

  // The queue's entries after a replay from a reset. Each message opens the
  // entry of the write pointer, which moves on only past a message that
  // waits. Two messages that open one entry show that the first did not
  // wait, so once the last two open entry 1 the write pointer stands at
  // entry 1, or at entry 2 if the very last one waited. With the queue
  // empty the read pointer stands where the write pointer does.
  int first_opened [MESSAGES];
  int first_count = 0;

  task automatic check_entries(input string what);
    if (opened_count != exp_count)
      fail($sformatf("%s: queue entries opened %0d times for %0d error messages", what, opened_count, exp_count));
    if (opened[0] != 0)
      fail($sformatf("%s: the first error message opens queue entry %0d, not 0", what, opened[0]));
    for (int i = 1; i < opened_count; i++)
      if (opened[i] != opened[i - 1] && opened[i] != (opened[i - 1] + 1) % QUEUE_ENTRIES)
        fail($sformatf("%s: error message %0d opens queue entry %0d after entry %0d", what, i, opened[i],
                       opened[i - 1]));
    if (opened[opened_count - 1] != ENTRY_AFTER_CASE || opened[opened_count - 2] != ENTRY_AFTER_CASE)
      fail($sformatf("%s: the last two error messages open queue entries %0d and %0d, the case needs %0d twice",
                     what, opened[opened_count - 2], opened[opened_count - 1], ENTRY_AFTER_CASE));
    if (first_count > 0)
      for (int i = 0; i < opened_count; i++)
        if (opened[i] != first_opened[i])
          fail($sformatf("%s: error message %0d opens queue entry %0d, %0d in the first replay", what, i,
                         opened[i], first_opened[i]));
  endtask

  task automatic replay_watched(input string what);
    replay_name = what;
    opened_count = 0;
    watch_entries = 1'b1;
    run_case(CASE_NAME);
    watch_entries = 1'b0;
    check_entries(what);
    $display("%s: %0d cans as the model gives them, %0d error messages, the last two at queue entry %0d", what,
             exp_ptr, opened_count, opened[opened_count - 1]);
  endtask

  initial begin
    int release_edge;
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "core_reset" && test_name != "both_resets")
      fail({"unknown test ", test_name});
    clear_ring();
    #2;
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++)
      if (probes_found[entry] != 1)
        fail($sformatf("the probe of queue entry %0d found in %0d cells, not one", entry, probes_found[entry]));

    // Both resets before the first clock edge
    #(period_ns / 8.0);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(8.0 * period_ns);
    core_rst_n = 1'b1;
    #(6.0 * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
    can_checked = 1'b1;

    wait_ready(1'b0, "power-up");
    ack_latency_ns = ack_time - request_time;

    replay_watched("replay after power-up");
    first_count = opened_count;
    for (int i = 0; i < opened_count; i++)
      first_opened[i] = opened[i];

    // A reset of exactly its minimum length, asserted a quarter period after
    // a falling core_clk edge, with the queue empty and its pointers at entry
    // 1 or 2. Junk transfers run from the assertion to two edges before the
    // first accepted one. The replay after the reset gives the model's cans
    // only if the reset has returned both pointers to entry 0.
    wait_cycle(cycle + 64);
    @(negedge core_clk);
    #(0.25 * period_ns);
    junk_until = cycle + 100000;
    core_rst_n = 1'b0;
    if (test_name == "both_resets")
      reg_rst_n = 1'b0;
    #(test_name == "both_resets" ? 4.0 * REG_PERIOD_NS : 4.0 * period_ns);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    release_edge = cycle + 1;
    junk_until = release_edge + FIRST_ACCEPTED - 1;
    #(0.1 * REG_PERIOD_NS);
    wait_ready(1'b1, test_name == "both_resets" ? "both resets" : "core_rst_n");

    replay_watched(test_name == "both_resets" ? "replay after both resets" : "replay after core_rst_n");

    expect_register(ADDR_ID, ID_VALUE, "revision");
    expect_register(ADDR_STATUS, STATUS_READY, {"after ", test_name});
    $display("BENCH PASS");
    $finish;
  end

endmodule

// Reports the enable of one queue entry's clock gate cell
module gangkhar_ec_queue_reset_probe (
  input logic GATE
);

  int entry = -1;

  initial begin
    #1;
    entry = gangkhar_ec_queue_reset_tb.probe_entry($sformatf("%m"));
    if (entry >= 0)
      gangkhar_ec_queue_reset_tb.probes_found[entry]++;
  end

  always @(GATE or entry)
    if (entry >= 0)
      gangkhar_ec_queue_reset_tb.entry_enable[entry] = GATE;

endmodule

// Value dump of the design over a window of steady operation of the main bench
`timescale 1ns/1ps

module gangkhar_ec_activity_tb;

  gangkhar_ec_tb bench ();

  string dump_file = "activity.vcd";
  int settle_cans = 64;
  int window_edges = 4096;
  int from_edge = -1;
  int to_edge = -1;

  int cans = 0;
  int window_edge = -1;
  bit replay_seen = 1'b0;

  initial begin
    void'($value$plusargs("dump=%s", dump_file));
    void'($value$plusargs("settle_cans=%d", settle_cans));
    void'($value$plusargs("window_edges=%d", window_edges));
    void'($value$plusargs("from_edge=%d", from_edge));
    void'($value$plusargs("to_edge=%d", to_edge));
    if (from_edge >= 0)
      window_edges = to_edge - from_edge;
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    $dumpoff;
  end

  // Edge 0 of the first replay, from which the case files count their edges.
  // The bench counts its edges on the same rising edge, so look just after it.
  // By default the window opens once every line has given two cancelled
  // samples. With +from_edge and +to_edge it spans those edges of the first
  // replay, as the power window does.
  always @(posedge bench.core_clk) begin
    #0.001;
    if (!replay_seen && bench.replay_on && bench.cycle == bench.base) begin
      replay_seen = 1'b1;
      $display("ACTIVITY replay edge 0 at %.3f ns", $realtime - 0.001);
    end
    if (bench.can_valid)
      cans = cans + 1;
    if (window_edge < 0 && (from_edge >= 0 ? replay_seen && bench.cycle - bench.base == from_edge
                                           : cans == settle_cans)) begin
      window_edge = 0;
      $dumpon;
      $display("ACTIVITY window opens at %.3f ns", $realtime - 0.001);
    end else if (window_edge >= 0 && window_edge < window_edges) begin
      window_edge = window_edge + 1;
      if (window_edge == window_edges) begin
        $dumpoff;
        $display("ACTIVITY window of %0d edges closes at %.3f ns", window_edges, $realtime - 0.001);
      end
    end
  end

endmodule

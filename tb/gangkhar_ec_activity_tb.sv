// Value dump of the design over a window of steady operation of the main bench
`timescale 1ns/1ps

module gangkhar_ec_activity_tb;

  gangkhar_ec_tb bench ();

  string dump_file = "activity.vcd";
  int settle_cans = 64;
  int window_edges = 4096;

  int cans = 0;
  int window_edge = -1;

  initial begin
    void'($value$plusargs("dump=%s", dump_file));
    void'($value$plusargs("settle_cans=%d", settle_cans));
    void'($value$plusargs("window_edges=%d", window_edges));
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    $dumpoff;
  end

  // The window opens once every line has given two cancelled samples, so
  // the pipelines, the solver and the update stores carry traffic.
  always @(posedge bench.core_clk) begin
    if (bench.can_valid)
      cans <= cans + 1;
    if (window_edge < 0 && cans == settle_cans) begin
      window_edge <= 0;
      $dumpon;
      $display("ACTIVITY window opens at %0t", $time);
    end else if (window_edge >= 0 && window_edge < window_edges) begin
      window_edge <= window_edge + 1;
      if (window_edge + 1 == window_edges) begin
        $dumpoff;
        $display("ACTIVITY window of %0d edges closes at %0t", window_edges, $time);
      end
    end
  end

endmodule

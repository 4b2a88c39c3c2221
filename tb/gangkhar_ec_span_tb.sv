// Stretches of sample flow in one run of the main bench
`timescale 1ns/1ps

module gangkhar_ec_span_tb;

  gangkhar_ec_tb bench ();

  // A stretch ends where samples stop for longer than a frame
  localparam int FRAME_EDGES = 256;

  int stretches = 0;
  bit open = 1'b0;
  int replay_base = -1;
  int first_edge;
  int last_sample_edge;
  int last_can_edge;
  real first_ns;
  real last_can_ns;
  int sample_edges;
  int cans;
  int partition_samples;

  int longest_edges = 0;
  string longest = "";

  function automatic void close_stretch();
    int last_edge;
    int edges;
    real last_ns;
    string line;

    if (!open)
      return;
    open = 1'b0;
    last_edge = cans > 0 ? last_can_edge : last_sample_edge;
    last_ns = cans > 0 ? last_can_ns : first_ns + (last_sample_edge - first_edge) * bench.period_ns;
    edges = last_edge - first_edge + 1;
    line = $sformatf("%0d %0d %0d %0d %.3f %.3f %0d %0d %0d", stretches, first_edge - replay_base,
                     last_edge - replay_base, edges, first_ns, last_ns, sample_edges, cans, partition_samples);
    $display("SPAN stretch %s", line);
    if (edges > longest_edges) begin
      longest_edges = edges;
      longest = line;
    end
    stretches++;
  endfunction

  // Inputs change on the falling edge, so just after a rising edge they still
  // hold what that edge sampled. A can seen here is counted by the bench on
  // the next edge.
  always @(posedge bench.core_clk) begin
    #0.001;
    if (!bench.replay_on)
      close_stretch();
    else if (bench.ref_valid || bench.rx_valid) begin
      if (open && (bench.base != replay_base || bench.cycle - last_sample_edge > FRAME_EDGES))
        close_stretch();
      if (!open) begin
        open = 1'b1;
        replay_base = bench.base;
        first_edge = bench.cycle;
        first_ns = $realtime - 0.001;
        sample_edges = 0;
        cans = 0;
        partition_samples = 0;
      end
      last_sample_edge = bench.cycle;
      sample_edges++;
    end
    if (open && bench.can_valid) begin
      last_can_edge = bench.cycle + 1;
      last_can_ns = $realtime - 0.001 + bench.period_ns;
      cans++;
    end
    if (open && (bench.dut.u_part0.ref_valid || bench.dut.u_part0.rx_valid))
      partition_samples++;
  end

  // The bench may finish on the step that ends its last replay
  final begin
    close_stretch();
    $display("SPAN run ends at %.3f ns", $realtime);
    if (stretches == 0)
      $display("SPAN none");
    else
      $display("SPAN longest %s", longest);
  end

endmodule

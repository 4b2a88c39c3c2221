// Shifts 0011 repeating, then a single one, through every chain and checks
// that each scan_out shows the stream after exactly its chain's length.
`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 4
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int lengths[CHAINS];
  int longest;
  int span;
  int edges;
  int errors;

  function automatic logic stream_bit(int position);
    if (position < span) begin
      return (position % 4) >= 2;
    end
    return position == 2 * span;
  endfunction

  initial begin
    int chains;
    string name;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "SCAN FAIL: +chains must give %0d chains", CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length_%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain]) || lengths[chain] < 1) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d", chain);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    span = longest + 8;
    edges = 2 * span + longest + 8;
    errors = 0;
    scan_in = '0;

    // Data changes on the falling edge and is read just before the next one
    for (int edge_count = 0; edge_count < edges; edge_count++) begin
      @(negedge clock);
      scan_in = {CHAINS{stream_bit(edge_count)}};
      @(posedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = edge_count - lengths[chain] + 1;
        if (position >= 0 && scan_out[chain] !== stream_bit(position)) begin
          errors++;
          if (errors <= 10) begin
            $error("chain %0d: scan_out is %b after %0d edges, expected %b", chain, scan_out[chain],
                   edge_count + 1, stream_bit(position));
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d edges shifted", chain, lengths[chain], edges);
    end
    if (errors) begin
      $fatal(1, "SCAN FAIL: %0d mismatches", errors);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule

// Enable watch of one clock gate, bound into every gate cell by clock_gates.py
`timescale 1ns/1ps

module xreset_gate_probe (
  input logic clock,
  input logic enable
);

  realtime last_fall = 0.0;
  realtime period = 0.0;
  string gate;

  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

  initial begin
    gate = parent($sformatf("%m"));
    xreset_tb.add_gate(gate);
  end

  // The gate belongs to the domain whose period its clock shows. Both clocks
  // run for several cycles before either reset ends, so the period is known
  // by the first sample.
  always @(negedge clock) begin
    if (last_fall > 0.0) begin
      period = $realtime - last_fall;
    end
    last_fall = $realtime;
  end

  always @(xreset_tb.core_sample) begin
    if (period == 0.0) begin
      xreset_tb.gate_without_clock(gate);
    end else if (period < xreset_tb.DOMAIN_SPLIT) begin
      xreset_tb.check_gate(gate, xreset_tb.core_cycle, enable);
    end
  end

  always @(xreset_tb.reg_sample) begin
    if (period >= xreset_tb.DOMAIN_SPLIT) begin
      xreset_tb.check_gate(gate, xreset_tb.reg_cycle, enable);
    end
  end

endmodule

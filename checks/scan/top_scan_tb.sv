// Scan shift through the twenty chains of the top netlist and its partitions
`timescale 1ns/1ps

module top_scan_tb;

  localparam real SHIFT_PERIOD = 40.0;

  // Both clocks shift at 25 MHz, in phase
  logic shift_clock = 1'b0;
  logic core_clk;
  logic reg_clk;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [19:0] scan_in;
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

  always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;
  assign core_clk = shift_clock;
  assign reg_clk = shift_clock;

  gangkhar_ec dut (.*);

  scan_shifter #(.CHAINS(20)) shifter (
    .clock(shift_clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    #(SHIFT_PERIOD * 20000);
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule

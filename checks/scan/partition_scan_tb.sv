// Scan shift through the four chains of the partition netlist
`timescale 1ns/1ps

module partition_scan_tb;

  localparam real SHIFT_PERIOD = 40.0;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic ref_valid = 1'b0;
  logic [2:0] ref_slot = '0;
  logic [11:0] ref_data = '0;
  logic win_valid;
  logic [2:0] win_slot;
  logic [11:0] win_x0;
  logic [11:0] win_x1;
  logic [11:0] win_x128;
  logic [11:0] win_x129;
  logic upd_valid = 1'b0;
  logic [2:0] upd_slot = '0;
  logic upd_seq = 1'b0;
  logic upd_enable = 1'b0;
  logic [15:0] upd_g0 = '0;
  logic [15:0] upd_g1 = '0;
  logic [4:0] upd_shift = '0;
  logic [15:0] upd_bound = '0;
  logic status_init_done;
  logic status_ref_error;
  logic status_rx_error;
  logic status_late_step;
  logic status_clear = 1'b0;
  logic rx_valid = 1'b0;
  logic [2:0] rx_slot = '0;
  logic [13:0] rx_data = '0;
  logic can_valid;
  logic [2:0] can_slot;
  logic can_seq;
  logic [15:0] can_data;
  logic can_update;
  logic [15:0] can_bound;

  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  ec_partition dut (.*);

  scan_shifter #(.CHAINS(4)) shifter (
    .clock(core_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    #(SHIFT_PERIOD * 20000);
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule

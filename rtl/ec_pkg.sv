// Shared sizes, latencies and register map of the echo canceller
package ec_pkg;

  localparam int PARTITIONS = 4;

  // Edges after the port register, counted at the top ports
  localparam int REF_TO_PART = 2;
  localparam int RX_TO_CAN = 7;

  // A received sample sampled at edge R gives its update message in the
  // partition's input register at R+UPD_LAT-1, and the partition writes its
  // update store from there at R+UPD_LAT.
  localparam int UPD_LAT = 26;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_BOUND_FIXED = 8'h02;
  localparam logic [7:0] ADDR_NOISE_CFG = 8'h03;
  localparam logic [7:0] ADDR_DELTA_CFG = 8'h04;
  localparam logic [7:0] ADDR_ADAPT_HOLD_ALL = 8'h05;
  localparam logic [7:0] ADDR_ADAPT_HOLD0 = 8'h06;
  localparam logic [7:0] ADDR_ADAPT_HOLD1 = 8'h07;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_STATUS_CLEAR = 8'h09;
  localparam logic [7:0] ADDR_INIT_DONE = 8'h0A;
  localparam logic [7:0] ADDR_RAM_ADDR = 8'h10;
  localparam logic [7:0] ADDR_RAM_DATA0 = 8'h11;
  localparam logic [7:0] ADDR_RAM_DATA1 = 8'h12;
  localparam logic [7:0] ADDR_RAM_DATA2 = 8'h13;
  localparam logic [7:0] ADDR_RAM_DATA3 = 8'h14;

  localparam logic [15:0] ID_VALUE = 16'hEC04;
  localparam logic [3:0] NOISE_RATE_RESET = 4'd4;
  localparam logic [5:0] NOISE_MULT_RESET = 6'd6;

  // Error message as it leaves the merged can stage. held is the line's
  // adaptation hold or the hold of every line, read once as the message
  // enters that stage.
  typedef struct packed {
    logic        held;
    logic [4:0]  line;
    logic        seq;
    logic        flag;
    logic [15:0] error;
    logic [15:0] bound;
  } error_message_t;

endpackage

// Logic that the adaptation hold adds to the release 1.0 top, as the ECO
// places it. Inputs are nets of the routed top, taken at register outputs or
// at the D pins that the change cuts; each *_next input is the old net of a
// cut D pin and each *_eco output drives that pin instead. Proven equal, as
// part of the patched top, to the new RTL.
module ec_hold_patch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  core_state,
  input  logic        core_request,
  input  logic        ready,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [15:0] access_wdata,
  input  logic        ram_data_valid,
  input  logic [15:0] read_hold_next,
  output logic [15:0] read_hold_eco,
  input  logic [4:0]  merge_line,
  input  logic [1:0]  write_pointer,
  input  logic        write_pointer_next,
  input  logic [1:0]  read_pointer,
  input  logic [2:0]  queue_count,
  input  logic        head_flag,
  output logic        tag_flag_eco,
  input  logic [25:1] difference_next,
  output logic [25:1] difference_eco
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_ADAPT_HOLD0 = 8'h06;
  localparam logic [7:0] ADDR_ADAPT_HOLD1 = 8'h07;

  // Release 1.0 read 0xEC01 and release 1.1 reads 0xEC02
  localparam logic [15:0] ID_CHANGE = 16'hEC01 ^ 16'hEC02;

  // Access of the core side, as ec_reg_core starts it in its idle state
  logic access_start;
  logic write;

  assign access_start = (core_state == 2'd0) & core_request & ready;
  assign write = access_start & access_write;

  // Hold registers
  logic [31:0] adapt_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_hold <= 32'd0;
    end else if (write && access_address == ADDR_ADAPT_HOLD0) begin
      adapt_hold[15:0] <= access_wdata;
    end else if (write && access_address == ADDR_ADAPT_HOLD1) begin
      adapt_hold[31:16] <= access_wdata;
    end
  end

  // Read data
  // The release read 0 at both hold addresses, so the new words and the ID's
  // changed bits are added to the old read data on its way into read_hold.
  logic [15:0] read_change;

  always_comb begin
    read_change = 16'd0;
    if (access_start && !ram_data_valid) begin
      case (access_address)
        ADDR_ID: begin
          read_change = ID_CHANGE;
        end
        ADDR_ADAPT_HOLD0: begin
          read_change = adapt_hold[15:0];
        end
        ADDR_ADAPT_HOLD1: begin
          read_change = adapt_hold[31:16];
        end
        default: begin
          read_change = 16'd0;
        end
      endcase
    end
  end

  assign read_hold_eco = read_hold_next ^ read_change;

  // Hold bit of the merged can stage, carried through the solver's queue
  // write_pointer[0] toggles exactly when the queue takes a message, so its
  // next value against its present one is the queue's push.
  logic       held_stage;
  logic [3:0] held_entry;
  logic       push;
  logic       head_held;
  logic [2:1] tag_hold;

  assign push = write_pointer_next ^ write_pointer[0];

  always_ff @(posedge clk) begin
    held_stage <= adapt_hold[merge_line];
    for (int k = 0; k < 4; k++) begin
      if (push && write_pointer == 2'(k)) begin
        held_entry[k] <= held_stage;
      end
    end
  end

  assign head_held = (queue_count != 3'd0) ? held_entry[read_pointer] : held_stage;
  assign tag_flag_eco = head_flag & ~head_held;

  always_ff @(posedge clk) begin
    tag_hold[1] <= head_held;
    tag_hold[2] <= tag_hold[1];
  end

  // Noise mean kept while held
  // Bit 0 of the difference is shifted out by every rate, so the top has no
  // register for it.
  assign difference_eco = tag_hold[2] ? 25'd0 : difference_next;

endmodule

// Error messages waiting for the correlation RAM. A message that finds the
// queue empty and the RAM free is taken straight from the input, so it sees
// no extra latency. Otherwise it waits in one of four entries, and a message
// that finds all four taken is dropped and reported.
module ec_error_queue
  import ec_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           in_valid,
  input  error_message_t in_message,
  input  logic           pop,
  output logic           head_valid,
  output error_message_t head_message,
  output logic           overflow
);

  localparam int DEPTH = 4;

  error_message_t [DEPTH-1:0] entry;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] count;
  logic queued;
  logic take;
  logic bypass;
  logic full;
  logic push;

  assign queued = count != 3'd0;
  assign full = count == 3'(DEPTH);
  assign head_valid = queued | in_valid;
  assign head_message = queued ? entry[read_pointer] : in_message;

  assign take = pop & queued;
  assign bypass = pop & ~queued;
  assign push = in_valid & ~bypass & (~full | take);
  assign overflow = in_valid & ~bypass & full & ~take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(take);
    end
  end

  // One gate per entry. The push term passes through the solver's RAM
  // schedule, so the gate opens on any message that finds the write pointer
  // at its entry and the load condition stays in the entry's own mux.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_enable;

    assign entry_enable = in_valid & (write_pointer == 2'(i));

    ec_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push && write_pointer == 2'(i)) begin
        entry[i] <= in_message;
      end
    end
  end

endmodule

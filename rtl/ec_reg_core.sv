// Core side of the register handshake. It performs a request once the core is
// ready, raises its acknowledge level with the read data held, and drops it
// when the request level falls. An access that is still waiting when the
// request level falls is cancelled at once and never acknowledged, and no new
// access starts while the cancelled one's RAM read is still in flight.
module ec_reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ready,
  input  logic        access_busy,
  input  logic        request_level,
  output logic        ack_level,
  output logic [15:0] read_hold,
  output logic        access_start,
  output logic        access_cancel,
  input  logic        access_done,
  input  logic [15:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request;

  ec_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request)
  );

  assign access_start = (state == IDLE) & request & ready & ~access_busy;
  assign access_cancel = (state == BUSY) & ~request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack_level <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (access_start && access_done) begin
            ack_level <= 1'b1;
            state <= ACKNOWLEDGE;
          end else if (access_start) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (access_cancel) begin
            state <= IDLE;
          end else if (access_done) begin
            ack_level <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request) begin
            ack_level <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Held for the other domain while the acknowledge is up, so it takes no reset
  logic read_clk;

  ec_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (access_done) begin
      read_hold <= access_rdata;
    end
  end

endmodule

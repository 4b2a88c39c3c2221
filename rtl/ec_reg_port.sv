// Register port in the reg_clk domain. A request is taken only while the
// core's acknowledge level is low, its address and data are held for the
// core, and reg_ack rises with the core's read data once that level is seen
// high. Neither side's reset touches the held address, data or read data.
module ec_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        request_level,
  output logic        hold_write,
  output logic [7:0]  hold_address,
  output logic [15:0] hold_wdata,
  input  logic        ack_level,
  input  logic [15:0] core_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request;
  logic   ack;
  logic   accept;
  logic   complete;

  ec_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  assign accept = (state == IDLE) & request & ~ack;
  assign complete = (state == WAIT) & ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            request_level <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (complete) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request && !ack) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Handshake data registers
  logic accept_clk;
  logic complete_clk;

  ec_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (accept_clk)
  );

  ec_clock_gate u_complete_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gclk        (complete_clk)
  );

  always_ff @(posedge accept_clk) begin
    if (accept) begin
      hold_write <= reg_we;
      hold_address <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge complete_clk) begin
    if (complete) begin
      reg_rdata <= core_read_data;
    end
  end

endmodule

// Register file in the core domain. Accesses come from the handshake one at
// a time and finish in their first cycle, except a read of RAM_DATA0, which
// waits for an idle solver slot to fetch a whole RAM word into the snapshot
// register. RAM_DATA1 to RAM_DATA3 then read the rest of that word. A
// cancelled fetch leaves the solver's queue at once, and a RAM read that the
// solver has already started still loads the snapshot.
module ec_regfile
  import ec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access_start,
  input  logic        access_cancel,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [15:0] access_wdata,
  output logic        access_done,
  output logic [15:0] access_rdata,
  input  logic        ready,
  input  logic        top_init_done,
  input  logic [3:0]  part_init_done,
  input  logic [3:0]  part_ref_error,
  input  logic [3:0]  part_rx_error,
  input  logic [3:0]  part_late_step,
  input  logic        overrun_event,
  output logic        bound_fixed_enable,
  output logic [15:0] bound_fixed,
  output logic [3:0]  noise_rate,
  output logic [5:0]  noise_mult,
  output logic [2:0]  delta_exponent,
  output logic [31:0] adapt_hold,
  output logic        adapt_hold_all,
  output logic        restart_all,
  output logic        status_clear,
  output logic        ram_request,
  output logic        ram_select,
  output logic [5:0]  ram_word,
  input  logic        ram_data_valid,
  input  logic [63:0] ram_data
);

  logic        write;
  logic        fetch_start;
  logic        overrun;
  logic [63:16] snapshot;

  assign write = access_start & access_write;
  assign fetch_start = access_start & ~access_write & (access_address == ADDR_RAM_DATA0);

  // Writable registers. Those of four bits or more sit behind a gate for
  // their own address, and the few single bits and the delta stay on clk.
  // Each gate also opens while rst_n is low. A simulation that starts with
  // rst_n already low sees no reset edge, and the registers would then take
  // their reset values only on a clock edge that the gate holds back.
  logic bound_write;
  logic noise_write;
  logic hold_low_write;
  logic hold_high_write;
  logic ram_address_write;
  logic bound_enable;
  logic noise_enable;
  logic hold_low_enable;
  logic hold_high_enable;
  logic ram_address_enable;

  assign bound_write = write & (access_address == ADDR_BOUND_FIXED);
  assign noise_write = write & (access_address == ADDR_NOISE_CFG);
  assign hold_low_write = write & (access_address == ADDR_ADAPT_HOLD0);
  assign hold_high_write = write & (access_address == ADDR_ADAPT_HOLD1);
  assign ram_address_write = write & (access_address == ADDR_RAM_ADDR);

  assign bound_enable = bound_write | ~rst_n;
  assign noise_enable = noise_write | ~rst_n;
  assign hold_low_enable = hold_low_write | ~rst_n;
  assign hold_high_enable = hold_high_write | ~rst_n;
  assign ram_address_enable = ram_address_write | ~rst_n;

  logic bound_clk;
  logic noise_clk;
  logic hold_low_clk;
  logic hold_high_clk;
  logic ram_address_clk;

  ec_clock_gate u_bound_gate (
    .clk         (clk),
    .enable      (bound_enable),
    .test_enable (scan_en),
    .gclk        (bound_clk)
  );

  ec_clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (noise_enable),
    .test_enable (scan_en),
    .gclk        (noise_clk)
  );

  ec_clock_gate u_hold_low_gate (
    .clk         (clk),
    .enable      (hold_low_enable),
    .test_enable (scan_en),
    .gclk        (hold_low_clk)
  );

  ec_clock_gate u_hold_high_gate (
    .clk         (clk),
    .enable      (hold_high_enable),
    .test_enable (scan_en),
    .gclk        (hold_high_clk)
  );

  ec_clock_gate u_ram_address_gate (
    .clk         (clk),
    .enable      (ram_address_enable),
    .test_enable (scan_en),
    .gclk        (ram_address_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_fixed_enable <= 1'b0;
      delta_exponent <= 3'd0;
      adapt_hold_all <= 1'b0;
    end else if (write) begin
      case (access_address)
        ADDR_CONTROL: begin
          bound_fixed_enable <= access_wdata[0];
        end
        ADDR_DELTA_CFG: begin
          delta_exponent <= access_wdata[2:0];
        end
        ADDR_ADAPT_HOLD_ALL: begin
          adapt_hold_all <= access_wdata[0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge bound_clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_fixed <= 16'd0;
    end else if (bound_write) begin
      bound_fixed <= access_wdata;
    end
  end

  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_rate <= NOISE_RATE_RESET;
      noise_mult <= NOISE_MULT_RESET;
    end else if (noise_write) begin
      noise_rate <= access_wdata[3:0];
      noise_mult <= access_wdata[13:8];
    end
  end

  always_ff @(posedge hold_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_hold[15:0] <= 16'd0;
    end else if (hold_low_write) begin
      adapt_hold[15:0] <= access_wdata;
    end
  end

  always_ff @(posedge hold_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_hold[31:16] <= 16'd0;
    end else if (hold_high_write) begin
      adapt_hold[31:16] <= access_wdata;
    end
  end

  always_ff @(posedge ram_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_select <= 1'b0;
      ram_word <= 6'd0;
    end else if (ram_address_write) begin
      ram_select <= access_wdata[8];
      ram_word <= access_wdata[5:0];
    end
  end

  // Pulses and sticky status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_all <= 1'b0;
      status_clear <= 1'b0;
      overrun <= 1'b0;
    end else begin
      restart_all <= write & (access_address == ADDR_CONTROL) & bound_fixed_enable & ~access_wdata[0];
      status_clear <= write & (access_address == ADDR_STATUS_CLEAR) & access_wdata[0];
      if (overrun_event) begin
        overrun <= 1'b1;
      end else if (write && access_address == ADDR_STATUS_CLEAR && access_wdata[0]) begin
        overrun <= 1'b0;
      end
    end
  end

  // RAM word fetch
  logic snapshot_clk;
  logic snapshot_enable;

  assign snapshot_enable = ram_data_valid | ~rst_n;

  ec_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_request <= 1'b0;
    end else begin
      if (fetch_start) begin
        ram_request <= 1'b1;
      end else if (ram_data_valid || access_cancel) begin
        ram_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else begin
      if (ram_data_valid) begin
        snapshot <= ram_data[63:16];
      end
    end
  end

  assign access_done = (access_start & ~fetch_start) | ram_data_valid;

  // Read data
  always_comb begin
    access_rdata = 16'd0;
    if (ram_data_valid) begin
      access_rdata = ram_data[15:0];
    end else begin
      case (access_address)
        ADDR_ID: begin
          access_rdata = ID_VALUE;
        end
        ADDR_CONTROL: begin
          access_rdata = {15'd0, bound_fixed_enable};
        end
        ADDR_BOUND_FIXED: begin
          access_rdata = bound_fixed;
        end
        ADDR_NOISE_CFG: begin
          access_rdata = {2'd0, noise_mult, 4'd0, noise_rate};
        end
        ADDR_DELTA_CFG: begin
          access_rdata = {13'd0, delta_exponent};
        end
        ADDR_ADAPT_HOLD_ALL: begin
          access_rdata = {15'd0, adapt_hold_all};
        end
        ADDR_ADAPT_HOLD0: begin
          access_rdata = adapt_hold[15:0];
        end
        ADDR_ADAPT_HOLD1: begin
          access_rdata = adapt_hold[31:16];
        end
        ADDR_STATUS: begin
          access_rdata = {part_late_step, part_rx_error, part_ref_error, 2'd0, overrun, ready};
        end
        ADDR_INIT_DONE: begin
          access_rdata = {11'd0, top_init_done, part_init_done};
        end
        ADDR_RAM_ADDR: begin
          access_rdata = {7'd0, ram_select, 2'd0, ram_word};
        end
        ADDR_RAM_DATA1: begin
          access_rdata = snapshot[31:16];
        end
        ADDR_RAM_DATA2: begin
          access_rdata = snapshot[47:32];
        end
        ADDR_RAM_DATA3: begin
          access_rdata = snapshot[63:48];
        end
        default: begin
          access_rdata = 16'd0;
        end
      endcase
    end
  end

endmodule

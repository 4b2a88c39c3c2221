// Update store: the solver's last message per slot. A pass reads its slot's
// entry at pass start and clears the enable, so a step is applied at most
// once. A message written in the same cycle as that read is kept whole and
// seen by the next pass.

module ec_update_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        upd_valid,
    input  logic [2:0]  upd_slot,
    input  logic        upd_seq,
    input  logic        upd_enable,
    input  logic [15:0] upd_g0,
    input  logic [15:0] upd_g1,
    input  logic [4:0]  upd_shift,
    input  logic [15:0] upd_bound,

    input  logic        read,
    input  logic [2:0]  read_slot,
    output logic        read_enable,
    output logic        read_seq,
    output logic [15:0] read_g0,
    output logic [15:0] read_g1,
    output logic [4:0]  read_shift,

    input  logic [2:0]  bound_slot,
    output logic [15:0] bound
);

    // Message input register
    logic        upd_valid_q;
    logic [2:0]  upd_slot_q;
    logic        upd_seq_q;
    logic        upd_enable_q;
    logic [15:0] upd_g0_q;
    logic [15:0] upd_g1_q;
    logic [4:0]  upd_shift_q;
    logic [15:0] upd_bound_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upd_valid_q <= 1'b0;
        end else begin
            upd_valid_q <= upd_valid;
        end
    end

    // The gate takes upd_valid straight from the pin. Only the entries read
    // these registers, and only under upd_valid_q.
    logic message_clk;

    ec_clock_gate u_message_gate (
        .clk         (clk),
        .enable      (upd_valid),
        .test_enable (scan_en),
        .gclk        (message_clk)
    );

    always_ff @(posedge message_clk) begin
        upd_slot_q   <= upd_slot;
        upd_seq_q    <= upd_seq;
        upd_enable_q <= upd_enable;
        upd_g0_q     <= upd_g0;
        upd_g1_q     <= upd_g1;
        upd_shift_q  <= upd_shift;
        upd_bound_q  <= upd_bound;
    end

    // Entries
    logic [7:0]  entry_enable;
    logic [7:0]  entry_seq;
    logic [15:0] entry_g0    [8];
    logic [15:0] entry_g1    [8];
    logic [4:0]  entry_shift [8];
    logic [15:0] entry_bound [8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_enable <= 8'd0;
            for (int s = 0; s < 8; s++) begin
                entry_seq[s]   <= 1'b0;
                entry_g0[s]    <= 16'd0;
                entry_g1[s]    <= 16'd0;
                entry_shift[s] <= 5'd0;
                entry_bound[s] <= 16'd0;
            end
        end else begin
            if (read) begin
                entry_enable[read_slot] <= 1'b0;
            end
            if (upd_valid_q) begin
                entry_enable[upd_slot_q] <= upd_enable_q;
                entry_seq[upd_slot_q]    <= upd_seq_q;
                entry_g0[upd_slot_q]     <= upd_g0_q;
                entry_g1[upd_slot_q]     <= upd_g1_q;
                entry_shift[upd_slot_q]  <= upd_shift_q;
                entry_bound[upd_slot_q]  <= upd_bound_q;
            end
        end
    end

    assign read_enable = entry_enable[read_slot];
    assign read_seq    = entry_seq[read_slot];
    assign read_g0     = entry_g0[read_slot];
    assign read_g1     = entry_g1[read_slot];
    assign read_shift  = entry_shift[read_slot];
    assign bound       = entry_bound[bound_slot];

    // Each entry is taken at most once between two messages.
    logic [7:0] entry_taken;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_taken <= 8'd0;
        end else begin
            if (read && read_enable) begin
                entry_taken[read_slot] <= 1'b1;
            end
            if (upd_valid_q) begin
                entry_taken[upd_slot_q] <= 1'b0;
            end
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        !(read && read_enable && entry_taken[read_slot]));

endmodule

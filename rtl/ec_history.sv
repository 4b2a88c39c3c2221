// Reference history of one partition, kept as a delay line in the history
// banks. At tap 0 of a pass we shift the word at the slot's pointer up one
// lane, insert the new reference in lane 0 and write the word back, while the
// sample leaving the last lane replaces the slot's entry in the X129 register
// file after the old entry has been read. Each lane gets its newest sample
// here, and the sample after the last lane arrives on a separate tail stream.

module ec_history #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        init_active,
    input  logic [7:0]  init_addr,

    input  logic [31:0] hist_rdata [2],
    output logic        hist_wen,
    output logic [7:0]  hist_waddr,
    output logic [31:0] hist_wdata [2],

    input  logic        tag2_valid,
    input  logic [4:0]  tag2_tap,
    input  logic [2:0]  tag2_slot,
    input  logic        tag3_valid,
    input  logic [4:0]  tag3_tap,
    input  logic [2:0]  tag3_slot,
    input  logic [2:0]  pass_slot,
    input  logic [4:0]  pass_pointer,
    input  logic [11:0] pass_data,

    output logic [11:0] field  [LANES],
    output logic [11:0] sample [LANES],
    output logic [11:0] tail_late,

    output logic        win_valid,
    output logic [2:0]  win_slot,
    output logic [11:0] win_x0,
    output logic [11:0] win_x1,
    output logic [11:0] win_x128,
    output logic [11:0] win_x129
);

    // Read data registers at the bank pins
    logic [31:0] read_word [2];

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            read_word[b] <= hist_rdata[b];
        end
    end

    always_comb begin
        for (int j = 0; j < LANES; j++) begin
            field[j] = read_word[j / 2][16 * (j % 2) +: 12];
        end
    end

    // Lane samples, shifted by one lane at tap 0
    logic shift;

    assign shift = tag2_tap == 5'd0;

    always_ff @(posedge clk) begin
        sample[0] <= shift ? pass_data : field[0];
        for (int j = 1; j < LANES; j++) begin
            sample[j] <= shift ? field[j-1] : field[j];
        end
    end

    // Tail stream and X129 register file
    logic [11:0] x129_file [8];
    logic [11:0] tail [3];
    logic        tail_swap;

    assign tail_swap = tag2_valid && tag2_tap == 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 8; s++) begin
                x129_file[s] <= 12'd0;
            end
        end else if (tail_swap) begin
            x129_file[tag2_slot] <= tail[0];
        end
    end

    always_ff @(posedge clk) begin
        tail[0] <= tail_swap ? x129_file[tag2_slot] : field[LANES-1];
        tail[1] <= tail[0];
        tail[2] <= tail[1];
    end

    assign tail_late = tail[2];

    // Write-back of the shifted word
    logic write_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= tag2_valid && tag2_tap == 5'd0;
        end
    end

    logic [11:0] write_field [4];

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            write_field[j] = (j < LANES && !init_active) ? sample[j % LANES] : 12'd0;
        end
        for (int b = 0; b < 2; b++) begin
            hist_wdata[b] = {4'd0, write_field[2*b+1], 4'd0, write_field[2*b]};
        end
        hist_wen   = init_active || write_pending;
        hist_waddr = init_active ? init_addr : {pass_slot, pass_pointer};
    end

    // Window message, held until the next one and zero after reset
    logic window_edge;

    assign window_edge = tag3_valid && tag3_tap == 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_valid <= 1'b0;
            win_slot  <= 3'd0;
            win_x0    <= 12'd0;
            win_x1    <= 12'd0;
            win_x128  <= 12'd0;
            win_x129  <= 12'd0;
        end else begin
            win_valid <= window_edge;
            if (window_edge) begin
                win_slot <= tag3_slot;
                win_x0   <= pass_data;
                win_x1   <= sample[0];
                win_x128 <= tail[1];
                win_x129 <= tail[0];
            end
        end
    end

endmodule

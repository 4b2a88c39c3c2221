// Clears every word of the partition's banks after reset

module ec_bank_init (
    input  logic       clk,
    input  logic       rst_n,
    output logic       active,
    output logic [7:0] addr,
    output logic       done
);

    logic started;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            addr    <= 8'd0;
            done    <= 1'b0;
        end else begin
            started <= 1'b1;
            if (active) begin
                addr <= addr + 8'd1;
                done <= addr == 8'd255;
            end
        end
    end

    assign active = started && !done;

endmodule

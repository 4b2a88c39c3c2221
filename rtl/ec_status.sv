// Sticky protocol errors, cleared by a status_clear pulse

module ec_status (
    input  logic clk,
    input  logic rst_n,
    input  logic status_clear,
    input  logic ref_error,
    input  logic rx_error,
    input  logic late_step,
    output logic status_ref_error,
    output logic status_rx_error,
    output logic status_late_step
);

    logic clear_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_q <= 1'b0;
        end else begin
            clear_q <= status_clear;
        end
    end

    // An error in the cycle of a clear is kept.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_ref_error <= 1'b0;
            status_rx_error  <= 1'b0;
            status_late_step <= 1'b0;
        end else begin
            status_ref_error <= ref_error || (status_ref_error && !clear_q);
            status_rx_error  <= rx_error  || (status_rx_error  && !clear_q);
            status_late_step <= late_step || (status_late_step && !clear_q);
        end
    end

endmodule

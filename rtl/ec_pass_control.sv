// Reference intake and pass sequencing for one partition.
// We accept a reference only in its own 32-cycle window and only when no
// earlier reference is still waiting, then start its 32-read pass at once or
// on the cycle after the previous pass's last read. Every read carries a tag
// (tap, slot, sequence bit, update bit) down a shift register, so the
// pipeline tail of one pass can overlap the start of the next.

module ec_pass_control #(
    parameter int STAGES = 12
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        init_done,

    input  logic        ref_valid,
    input  logic [2:0]  ref_slot,
    input  logic [11:0] ref_data,

    output logic [7:0]  armed,
    output logic        ref_error,

    output logic        hist_ren,
    output logic [7:0]  hist_addr,

    output logic [2:0]  pass_slot,
    output logic [4:0]  pass_pointer,
    output logic [11:0] pass_data,

    output logic        store_read,
    output logic [2:0]  store_slot,
    input  logic        store_enable,
    input  logic        store_seq,
    input  logic [15:0] store_g0,
    input  logic [15:0] store_g1,
    input  logic [4:0]  store_shift,
    output logic        late_step,

    output logic [15:0] step_g0,
    output logic [15:0] step_g1,
    output logic [4:0]  step_shift,

    output logic [STAGES-1:1]       tag_valid,
    output logic [STAGES-1:1][4:0]  tag_tap,
    output logic [STAGES-1:1][2:0]  tag_slot,
    output logic [STAGES-1:1]       tag_seq,
    output logic [STAGES-1:1]       tag_apply
);

    // Reference input register
    logic        ref_valid_q;
    logic [2:0]  ref_slot_q;
    logic [11:0] ref_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_valid_q <= 1'b0;
        end else begin
            ref_valid_q <= ref_valid;
        end
    end

    // The gate takes ref_valid straight from the pin, so slot and data clock
    // only on the edge that takes a reference. Nothing reads them while
    // ref_valid_q is clear.
    logic ref_input_clk;

    ec_clock_gate u_ref_gate (
        .clk         (clk),
        .enable      (ref_valid),
        .test_enable (scan_en),
        .gclk        (ref_input_clk)
    );

    always_ff @(posedge ref_input_clk) begin
        ref_slot_q <= ref_slot;
        ref_data_q <= ref_data;
    end

    // Per-slot state
    logic [7:0] slot_seq;
    logic [4:0] slot_pointer [8];

    // Window and read state
    logic        window_open;
    logic [4:0]  window_phase;
    logic [2:0]  window_slot;
    logic        window_taken;

    logic        wait_valid;
    logic [2:0]  wait_slot;
    logic        wait_seq;
    logic [4:0]  wait_pointer;
    logic [11:0] wait_data;

    logic        read_valid;
    logic [4:0]  read_tap;
    logic [4:0]  read_line;
    logic        pass_seq;

    // Acceptance
    logic pending;
    logic slot_expected;
    logic accept;
    logic read_free;
    logic start_new;
    logic start_waiting;
    logic new_seq;

    always_comb begin
        pending       = wait_valid || (read_valid && read_tap == 5'd0);
        slot_expected = !window_open || (ref_slot_q == window_slot && !window_taken && !pending);
        accept        = ref_valid_q && init_done && slot_expected;
        read_free     = !read_valid || read_tap == 5'd31;
        start_new     = accept && read_free;
        start_waiting = wait_valid && read_free;
        new_seq       = !slot_seq[ref_slot_q];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_error <= 1'b0;
        end else begin
            ref_error <= ref_valid_q && init_done && !slot_expected;
        end
    end

    // Windows
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_open  <= 1'b0;
            window_phase <= 5'd0;
            window_slot  <= 3'd0;
            window_taken <= 1'b0;
        end else if (!window_open) begin
            if (accept) begin
                window_open  <= 1'b1;
                window_phase <= 5'd1;
                window_slot  <= ref_slot_q;
                window_taken <= 1'b1;
            end
        end else begin
            window_phase <= window_phase + 5'd1;
            if (window_phase == 5'd31) begin
                window_slot  <= window_slot + 3'd1;
                window_taken <= 1'b0;
            end else if (accept) begin
                window_taken <= 1'b1;
            end
        end
    end

    // Arming, sequence bits and history pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 8'd0;
            for (int s = 0; s < 8; s++) begin
                slot_seq[s]     <= 1'b0;
                slot_pointer[s] <= 5'd0;
            end
        end else if (accept) begin
            armed[ref_slot_q]        <= 1'b1;
            slot_seq[ref_slot_q]     <= new_seq;
            slot_pointer[ref_slot_q] <= slot_pointer[ref_slot_q] + 5'd1;
        end
    end

    // Waiting reference
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_valid <= 1'b0;
        end else begin
            wait_valid <= !read_free && (wait_valid || accept);
        end
    end

    always_ff @(posedge clk) begin
        if (accept && !read_free) begin
            wait_slot    <= ref_slot_q;
            wait_seq     <= new_seq;
            wait_pointer <= slot_pointer[ref_slot_q];
            wait_data    <= ref_data_q;
        end
    end

    // Read address sequence
    logic pass_load;

    assign pass_load = start_new || start_waiting;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_tap   <= 5'd0;
        end else if (pass_load) begin
            read_valid <= 1'b1;
            read_tap   <= 5'd0;
        end else if (read_valid) begin
            read_valid <= read_tap != 5'd31;
            read_tap   <= read_tap + 5'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_slot    <= 3'd0;
            pass_seq     <= 1'b0;
            pass_pointer <= 5'd0;
            pass_data    <= 12'd0;
            read_line    <= 5'd0;
        end else if (start_waiting) begin
            pass_slot    <= wait_slot;
            pass_seq     <= wait_seq;
            pass_pointer <= wait_pointer;
            pass_data    <= wait_data;
            read_line    <= wait_pointer;
        end else if (start_new) begin
            pass_slot    <= ref_slot_q;
            pass_seq     <= new_seq;
            pass_pointer <= slot_pointer[ref_slot_q];
            pass_data    <= ref_data_q;
            read_line    <= slot_pointer[ref_slot_q];
        end else if (read_valid) begin
            read_line    <= read_line - 5'd1;
        end
    end

    assign hist_ren  = read_valid;
    assign hist_addr = {pass_slot, read_line};

    // Update store read at pass start
    logic step_apply;

    assign store_read = read_valid && read_tap == 5'd0;
    assign store_slot = pass_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_apply <= 1'b0;
            late_step  <= 1'b0;
        end else if (store_read) begin
            step_apply <= store_enable && store_seq != pass_seq;
            late_step  <= store_enable && store_seq == pass_seq;
        end else begin
            late_step  <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (store_read) begin
            step_g0    <= store_g0;
            step_g1    <= store_g1;
            step_shift <= store_shift;
        end
    end

    // Tap tags. Stage d holds the read made d-1 edges earlier.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int d = 1; d < STAGES; d++) begin
                tag_valid[d] <= 1'b0;
                tag_apply[d] <= 1'b0;
                tag_tap[d]   <= 5'd0;
                tag_slot[d]  <= 3'd0;
                tag_seq[d]   <= 1'b0;
            end
        end else begin
            tag_valid[1] <= read_valid;
            tag_apply[1] <= 1'b0;
            tag_tap[1]   <= read_tap;
            tag_slot[1]  <= pass_slot;
            tag_seq[1]   <= pass_seq;
            tag_valid[2] <= tag_valid[1];
            tag_apply[2] <= tag_valid[1] && step_apply;
            for (int d = 3; d < STAGES; d++) begin
                tag_valid[d] <= tag_valid[d-1];
                tag_apply[d] <= tag_apply[d-1];
            end
            for (int d = 2; d < STAGES; d++) begin
                tag_tap[d]  <= tag_tap[d-1];
                tag_slot[d] <= tag_slot[d-1];
                tag_seq[d]  <= tag_seq[d-1];
            end
        end
    end

    // A new reference never meets a waiting one: the window rule drops it.
    assert property (@(posedge clk) disable iff (!rst_n) !(accept && wait_valid));

endmodule

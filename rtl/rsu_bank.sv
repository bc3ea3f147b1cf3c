// =============================================================================
// rsu_bank.sv
// One scratchpad bank with read capture and write queue
// =============================================================================

module rsu_bank
    import rsu_pkg::*;
(
    input  logic         clk,
    input  logic         rst_q,
    input  logic         scan_en,
    input  logic         freeze,
    input  logic         age_tick,

    // Port use of the pass entering the P register
    input  logic         pass_valid,
    input  logic         read_next,
    input  logic [7:0]   read_row,
    output logic         drain,
    output logic         occupied,

    // Capture of the pass in the A register
    input  logic [7:0]   capture_row,
    output logic [127:0] capture_data,

    // Merged row from W
    input  logic         enqueue,
    input  logic [7:0]   enqueue_row,
    input  logic [127:0] enqueue_data,

    // Entry that entered at the last edge
    output logic         newest_fresh,
    output logic [7:0]   newest_row,
    output logic [127:0] newest_data,

    output logic         wait_over
);

    // -------------------------------------------------------------------------
    // Queue state
    // -------------------------------------------------------------------------
    // New entries shift in at index 0, so the youngest entry is always entry 0
    // and the oldest is the highest valid one.
    // Packed, so that synthesis keeps the RTL's register names. As unpacked
    // arrays of 8 they were inferred as memories and renamed as wider words.
    logic [WQ_DEPTH-1:0]        entry_valid;
    logic [WQ_DEPTH-1:0][1:0]   entry_ticks;
    logic [WQ_DEPTH-1:0][7:0]   entry_row;
    logic [WQ_DEPTH-1:0][127:0] entry_data;

    logic [WQ_DEPTH-1:0] head;
    logic [7:0]          head_row;
    logic [127:0]        head_data;

    always_comb begin
        head_row  = 8'd0;
        head_data = 128'd0;
        for (int index = 0; index < WQ_DEPTH; index++) begin
            head[index] = entry_valid[index] && (index == WQ_DEPTH - 1 || !entry_valid[(index + 1) % WQ_DEPTH]);
            if (head[index]) begin
                head_row  = head_row  | entry_row[index];
                head_data = head_data | entry_data[index];
            end
        end
    end

    logic read_flag;
    logic read;
    logic capture_read;

    assign read = read_flag && pass_valid;

    assign occupied = entry_valid[0];
    assign drain    = !read && occupied && !freeze && rst_q;

    // -------------------------------------------------------------------------
    // Macro
    // -------------------------------------------------------------------------
    logic macro_clk;

    rsu_clock_gate u_gate_macro (
        .clk         (clk),
        .enable      (!freeze || !rst_q),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    logic [127:0] read_data;

    rsu_sram_256x128 u_sram (
        .clk          (macro_clk),
        .chip_enable  (rst_q && (read || drain)),
        .write_enable (drain),
        .address      (drain ? head_row : read_row),
        .write_data   (head_data),
        .read_data    (read_data)
    );

    // -------------------------------------------------------------------------
    // Read capture
    // -------------------------------------------------------------------------
    // Rows are compared in the A cycle against read_row, which bank control
    // copies into capture_row at the same edge. A row that enters the queue at
    // that edge is matched by fresh_hit and taken from entry 0.
    logic         queue_hit_next;
    logic [127:0] queue_data_next;
    logic         fresh_hit_next;

    always_comb begin
        queue_hit_next  = 1'b0;
        queue_data_next = 128'd0;
        for (int index = WQ_DEPTH - 1; index >= 0; index--) begin
            if (entry_valid[index] && entry_row[index] == read_row) begin
                queue_hit_next  = 1'b1;
                queue_data_next = entry_data[index];
            end
        end
    end

    assign fresh_hit_next = enqueue && enqueue_row == read_row;

    logic         lookup_clk;
    logic         fresh_hit;
    logic         any_hit;
    logic [127:0] queue_data;

    rsu_clock_gate u_gate_lookup (
        .clk         (clk),
        .enable      ((read && !freeze) || !rst_q),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
        fresh_hit  <= fresh_hit_next;
        any_hit    <= queue_hit_next || fresh_hit_next;
        queue_data <= queue_data_next;
    end

    logic         capture_clk;
    logic [127:0] hit_data;

    assign hit_data = fresh_hit ? entry_data[0] : queue_data;

    rsu_clock_gate u_gate_capture (
        .clk         (clk),
        .enable      ((capture_read && !freeze) || !rst_q),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_data <= any_hit ? hit_data : read_data;
    end

    // -------------------------------------------------------------------------
    // Queue update
    // -------------------------------------------------------------------------
    logic [WQ_DEPTH-1:0] kept;
    logic [1:0]          aged [WQ_DEPTH];

    always_comb begin
        for (int index = 0; index < WQ_DEPTH; index++) begin
            kept[index] = entry_valid[index] && !(drain && head[index]);
            aged[index] = (age_tick && entry_ticks[index] != 2'd2) ? entry_ticks[index] + 2'd1 : entry_ticks[index];
        end
    end

    logic queue_clk;
    logic entry_clk;

    rsu_clock_gate u_gate_queue (
        .clk         (clk),
        .enable      (!freeze || !rst_q),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        if (!rst_q) begin
            entry_valid  <= '0;
            newest_fresh <= 1'b0;
            read_flag    <= 1'b0;
        end else begin
            entry_valid  <= enqueue ? {kept[WQ_DEPTH-2:0], 1'b1} : kept;
            newest_fresh <= enqueue;
            read_flag    <= read_next;
        end
        capture_read <= read;
        for (int index = 0; index < WQ_DEPTH; index++) begin
            if (!enqueue) begin
                entry_ticks[index] <= aged[index];
            end else if (index == 0) begin
                entry_ticks[index] <= 2'd0;
            end else begin
                entry_ticks[index] <= aged[index-1];
            end
        end
    end

    rsu_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      ((enqueue && !freeze) || !rst_q),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        entry_row[0]  <= enqueue_row;
        entry_data[0] <= enqueue_data;
        for (int index = 1; index < WQ_DEPTH; index++) begin
            entry_row[index]  <= entry_row[index-1];
            entry_data[index] <= entry_data[index-1];
        end
    end

    assign newest_row  = entry_row[0];
    assign newest_data = entry_data[0];

    // An entry that has seen two age ticks has waited more than one tick
    // period, and one that has waited two periods has always seen two.
    always_comb begin
        wait_over = 1'b0;
        for (int index = 0; index < WQ_DEPTH; index++) begin
            wait_over = wait_over || (entry_valid[index] && entry_ticks[index] == 2'd2);
        end
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------
    a_queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_q)
        !(enqueue && !freeze && kept[WQ_DEPTH-1]));

    a_no_macro_access_frozen: assert property (@(posedge clk)
        !(freeze && rst_q && drain));

    a_capture_row_known: assert property (@(posedge clk) disable iff (!rst_q)
        !(capture_read && $past(read && !freeze && rst_q)) || capture_row == $past(read_row));

endmodule

// =============================================================================
// rsu_response.sv
// Store merge, response lanes, response register and skid
// =============================================================================

module rsu_response
    import rsu_pkg::*;
(
    input  logic          clk,
    input  logic          rst_n,
    input  logic          rst_q,
    input  logic          scan_en,

    // N2 register
    input  logic          n2_valid,
    input  kind_t         n2_kind,
    input  logic          n2_first,
    input  logic          n2_last,
    input  logic [7:0]    n2_tag,
    input  logic [1023:0] n2_net,
    input  logic [1023:0] n2_old,
    input  logic [31:0]   n2_bits,
    input  logic [31:0]   n2_own,
    input  logic [1023:0] scan_result,

    // Write queues
    output logic [7:0]    enqueue,
    output logic [1023:0] merged,

    output logic          freeze,
    output logic [7:0]    freeze_bank,
    output logic          freeze_forward,
    output logic          freeze_scan,

    output logic          rsp_valid,
    input  logic          rsp_ready,
    output logic [1023:0] rsp_data,
    output logic [31:0]   rsp_mask,
    output logic [7:0]    rsp_tag
);

    // -------------------------------------------------------------------------
    // Store merge
    // -------------------------------------------------------------------------
    for (genvar slot = 0; slot < 32; slot++) begin : g_merge
        assign merged[32*slot +: 32] = n2_bits[slot] ? n2_net[32*slot +: 32] : n2_old[32*slot +: 32];
    end

    for (genvar b = 0; b < 8; b++) begin : g_enqueue
        assign enqueue[b] = n2_valid && n2_kind == KIND_STORE && |n2_bits[4*b +: 4];
    end

    // -------------------------------------------------------------------------
    // Response lanes
    // -------------------------------------------------------------------------
    // Passes of a load arrive back to back, so the W register gathers the
    // lanes of every pass and holds the warp until its last pass.
    logic          skid_full;
    logic          freeze_w;
    logic          w_done;
    logic [1023:0] w_data;
    logic [31:0]   w_mask;
    logic [7:0]    w_tag;
    logic          responds;
    logic          load;

    assign load     = n2_kind == KIND_LOAD;
    assign responds = n2_kind == KIND_LOAD || n2_kind == KIND_PERMUTE
                   || n2_kind == KIND_SCAN || n2_kind == KIND_CFG_READ;

    logic       w_ctrl_clk;
    logic [7:0] w_slice_clk;

    rsu_clock_gate u_gate_w_ctrl (
        .clk         (clk),
        .enable      (!freeze_w || !rst_q),
        .test_enable (scan_en),
        .gated_clk   (w_ctrl_clk)
    );

    always_ff @(posedge w_ctrl_clk) begin
        if (!rst_q) begin
            w_done <= 1'b0;
        end else begin
            w_done <= n2_valid && n2_last && responds;
        end
        w_tag <= n2_tag;
    end

    for (genvar slice = 0; slice < 8; slice++) begin : g_w_slice
        rsu_clock_gate u_gate (
            .clk         (clk),
            .enable      (!freeze_w || !rst_q),
            .test_enable (scan_en),
            .gated_clk   (w_slice_clk[slice])
        );

        for (genvar index = 0; index < 4; index++) begin : g_lane
            localparam int LANE = 4 * slice + index;

            always_ff @(posedge w_slice_clk[slice]) begin
                if (n2_bits[LANE]) begin
                    if (n2_kind == KIND_SCAN) begin
                        w_data[32*LANE +: 32] <= scan_result[32*LANE +: 32];
                    end else if (n2_own[LANE]) begin
                        w_data[32*LANE +: 32] <= n2_old[32*LANE +: 32];
                    end else begin
                        w_data[32*LANE +: 32] <= n2_net[32*LANE +: 32];
                    end
                end else if (!load || n2_first) begin
                    w_data[32*LANE +: 32] <= 32'd0;
                end
                w_mask[LANE] <= n2_bits[LANE] || (load && !n2_first && w_mask[LANE]);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Response register and skid
    // -------------------------------------------------------------------------
    // Only these gates see the raw rsp_ready and rst_n. The rest of the
    // pipeline freezes on the skid's full flag a cycle later.
    logic          o_ctrl_clk;
    logic [7:0]    o_slice_clk;
    logic          skid_ctrl_clk;
    logic [7:0]    skid_slice_clk;
    logic [1023:0] skid_data;
    logic [31:0]   skid_mask;
    logic [7:0]    skid_tag;
    logic          o_enable;
    logic          skid_capture;
    logic          skid_next;

    assign o_enable     = !rsp_valid || rsp_ready || !rst_n;
    assign skid_capture = !skid_full && rsp_valid && !rsp_ready;
    assign skid_next    = rst_n && !skid_full && w_done;

    rsu_clock_gate u_gate_o_ctrl (
        .clk         (clk),
        .enable      (o_enable),
        .test_enable (scan_en),
        .gated_clk   (o_ctrl_clk)
    );

    always_ff @(posedge o_ctrl_clk) begin
        rsp_valid <= rst_n && (skid_full || w_done);
        rsp_tag   <= skid_full ? skid_tag : w_tag;
    end

    rsu_clock_gate u_gate_skid_ctrl (
        .clk         (clk),
        .enable      (skid_capture || (skid_full && rsp_ready) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (skid_ctrl_clk)
    );

    always_ff @(posedge skid_ctrl_clk) begin
        skid_full <= skid_next;
        skid_tag  <= w_tag;
    end

    // The skid's full flag is copied once per large consumer to keep its
    // fan-out off the paths behind it. The keep attributes stop synthesis
    // from merging the copies.
    (* keep *) always_ff @(posedge skid_ctrl_clk) begin
        freeze <= skid_next;
    end

    (* keep *) always_ff @(posedge skid_ctrl_clk) begin
        freeze_forward <= skid_next;
    end

    (* keep *) always_ff @(posedge skid_ctrl_clk) begin
        freeze_scan <= skid_next;
    end

    (* keep *) always_ff @(posedge skid_ctrl_clk) begin
        freeze_w <= skid_next;
    end

    for (genvar b = 0; b < 8; b++) begin : g_freeze_bank
        (* keep *) always_ff @(posedge skid_ctrl_clk) begin
            freeze_bank[b] <= skid_next;
        end
    end

    for (genvar slice = 0; slice < 8; slice++) begin : g_o_slice
        rsu_clock_gate u_gate_o (
            .clk         (clk),
            .enable      (o_enable),
            .test_enable (scan_en),
            .gated_clk   (o_slice_clk[slice])
        );

        rsu_clock_gate u_gate_skid (
            .clk         (clk),
            .enable      (skid_capture || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (skid_slice_clk[slice])
        );

        // Skid flag copy for this slice's output mux
        logic skid_select;

        (* keep *) always_ff @(posedge skid_ctrl_clk) begin
            skid_select <= skid_next;
        end

        always_ff @(posedge o_slice_clk[slice]) begin
            rsp_data[128*slice +: 128] <= skid_select ? skid_data[128*slice +: 128] : w_data[128*slice +: 128];
            rsp_mask[4*slice +: 4]     <= skid_select ? skid_mask[4*slice +: 4] : w_mask[4*slice +: 4];
        end

        always_ff @(posedge skid_slice_clk[slice]) begin
            skid_data[128*slice +: 128] <= w_data[128*slice +: 128];
            skid_mask[4*slice +: 4]     <= w_mask[4*slice +: 4];
        end
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------
    a_skid_behind_response: assert property (@(posedge clk) disable iff (!rst_n)
        !(skid_full && !rsp_valid));

endmodule

// =============================================================================
// rsu_request.sv
// Request register, request skid, swizzled bank and ready throttle
// =============================================================================

module rsu_request
    import rsu_pkg::*;
(
    input  logic          clk,
    input  logic          rst_n,
    input  logic          rst_q,
    input  logic          scan_en,

    input  logic          req_valid,
    output logic          req_ready,
    output logic          req_ready_q,
    input  logic [1023:0] req_data,
    input  logic [415:0]  req_addr,
    input  logic [31:0]   req_mask,
    input  logic [14:0]   req_desc,
    input  logic [7:0]    req_tag,

    input  logic          front_move,
    input  logic          room,
    input  logic          wait_over,
    input  logic [3:0]    config_value,

    output logic          r_valid,
    output logic [1023:0] r_data,
    output logic [415:0]  r_addr,
    output logic [95:0]   r_bank,
    output logic [31:0]   r_mask,
    output logic [14:0]   r_desc,
    output logic [7:0]    r_tag,
    output logic          r_cost,
    output logic          r_store,
    output logic          skid_store,
    output logic          queue_block
);

    // -------------------------------------------------------------------------
    // Transfer steering
    // -------------------------------------------------------------------------
    logic          skid_valid;
    logic [1023:0] skid_data;
    logic [415:0]  skid_addr;
    logic [31:0]   skid_mask;
    logic [14:0]   skid_desc;
    logic [7:0]    skid_tag;
    logic          r_free;
    logic          accept;
    logic          r_load;
    logic          skid_capture;
    logic          skid_release;
    logic          skid_valid_next;

    assign r_free       = !r_valid || front_move;
    assign accept       = req_valid && req_ready;
    assign r_load       = r_free && (skid_valid || req_ready_q);
    assign skid_capture = !r_free && !skid_valid && req_ready_q;
    assign skid_release = r_free && skid_valid;

    assign skid_valid_next = skid_valid ? !r_free : (!r_free && accept);

    // -------------------------------------------------------------------------
    // Partial store flags
    // -------------------------------------------------------------------------
    // A store passes the quad test when every lane quad is idle or writes the
    // four words of one row with no route collision inside the quad. Quads
    // then move through the pass select whole, so every pass writes full rows.
    // The test compares only the four lanes of a quad, so it is made at the
    // pins and registered in the skid and R. A store in R that fails it is
    // charged one queue entry; decode adds the row test, which needs all 32
    // lanes, from R's flops, so a store that passes the row test is uncharged
    // from D on. A store in the skid is charged whatever its flags, because
    // the skid holds a request only while the front is held.
    logic [7:0] quad_full;
    logic       arriving_store;
    logic [7:0] r_quad_full;
    logic       r_store_flag;
    logic [7:0] skid_quad_full;
    logic       skid_store_flag;

    // Quad test
    for (genvar quad = 0; quad < 8; quad++) begin : g_quad
        localparam int BASE = 13 * 4 * quad;

        logic [3:0] same_row;
        logic [3:0] words_named;
        logic       pairs_apart;

        for (genvar word = 0; word < 4; word++) begin : g_word
            assign same_row[word] = req_addr[BASE+13*word+2 +: 11] == req_addr[BASE+2 +: 11];
        end

        always_comb begin
            words_named = 4'b0000;
            for (int word = 0; word < 4; word++) begin
                words_named[req_addr[BASE+13*word +: 2]] = 1'b1;
            end
        end

        assign pairs_apart = req_addr[BASE] != req_addr[BASE+13]
                          && req_addr[BASE+26] != req_addr[BASE+39];

        assign quad_full[quad] = req_mask[4*quad +: 4] == 4'b0000
                              || (req_mask[4*quad +: 4] == 4'b1111 && &same_row && &words_named && pairs_apart);
    end

    assign arriving_store = !req_desc[14] && req_desc[3:0] == OP_STORE;

    // -------------------------------------------------------------------------
    // Swizzled bank
    // -------------------------------------------------------------------------
    // R holds each lane's bank under the mapping that applies to the request.
    // A configuration write that leaves R at this edge applies to the request
    // that enters R at the same edge, so that request takes the written value.
    // Both banks are formed ahead of the select, which keeps front_move off
    // the swizzle path.
    function automatic logic [2:0] swizzle(input logic [3:0] setting, input logic [7:0] row);
        logic [2:0] position;
        position = (setting[2:0] > 3'd5) ? 3'd5 : setting[2:0];
        return setting[3] ? row[position +: 3] : 3'd0;
    endfunction

    logic [415:0] load_addr;
    logic         config_change;
    logic [95:0]  load_bank;

    assign load_addr     = skid_valid ? skid_addr : req_addr;
    assign config_change = front_move && r_valid && r_desc[14] && r_desc[3:0] == OP_CFG_WRITE;

    for (genvar lane = 0; lane < 32; lane++) begin : g_bank
        logic [7:0] lane_row;
        logic [2:0] kept_bank;
        logic [2:0] written_bank;

        assign lane_row     = load_addr[13*lane+5 +: 8];
        assign kept_bank    = load_addr[13*lane+2 +: 3] ^ swizzle(config_value, lane_row);
        assign written_bank = load_addr[13*lane+2 +: 3] ^ swizzle(r_data[3:0], lane_row);

        assign load_bank[3*lane +: 3] = config_change ? written_bank : kept_bank;
    end

    // -------------------------------------------------------------------------
    // Request register
    // -------------------------------------------------------------------------
    logic       r_ctrl_clk;
    logic [7:0] r_slice_clk;

    rsu_clock_gate u_gate_r_ctrl (
        .clk         (clk),
        .enable      (r_free || !rst_q),
        .test_enable (scan_en),
        .gated_clk   (r_ctrl_clk)
    );

    always_ff @(posedge r_ctrl_clk) begin
        if (!rst_q) begin
            r_valid <= 1'b0;
        end else begin
            r_valid <= skid_valid || accept;
        end
    end

    for (genvar slice = 0; slice < 8; slice++) begin : g_r_slice
        rsu_clock_gate u_gate (
            .clk         (clk),
            .enable      (r_load || !rst_q),
            .test_enable (scan_en),
            .gated_clk   (r_slice_clk[slice])
        );

        always_ff @(posedge r_slice_clk[slice]) begin
            r_bank[12*slice +: 12] <= load_bank[12*slice +: 12];
            if (skid_valid) begin
                r_data[128*slice +: 128] <= skid_data[128*slice +: 128];
                r_addr[52*slice +: 52]   <= skid_addr[52*slice +: 52];
                r_mask[4*slice +: 4]     <= skid_mask[4*slice +: 4];
                r_quad_full[slice]       <= skid_quad_full[slice];
            end else begin
                r_data[128*slice +: 128] <= req_data[128*slice +: 128];
                r_addr[52*slice +: 52]   <= req_addr[52*slice +: 52];
                r_mask[4*slice +: 4]     <= req_mask[4*slice +: 4];
                r_quad_full[slice]       <= quad_full[slice];
            end
        end
    end

    always_ff @(posedge r_slice_clk[4]) begin
        if (skid_valid) begin
            r_desc       <= skid_desc;
            r_tag        <= skid_tag;
            r_store_flag <= skid_store_flag;
        end else begin
            r_desc       <= req_desc;
            r_tag        <= req_tag;
            r_store_flag <= arriving_store;
        end
    end

    // -------------------------------------------------------------------------
    // Request skid
    // -------------------------------------------------------------------------
    logic       skid_ctrl_clk;
    logic [7:0] skid_slice_clk;

    rsu_clock_gate u_gate_skid_ctrl (
        .clk         (clk),
        .enable      (skid_capture || skid_release || !rst_q),
        .test_enable (scan_en),
        .gated_clk   (skid_ctrl_clk)
    );

    always_ff @(posedge skid_ctrl_clk) begin
        if (!rst_q) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
        end
    end

    for (genvar slice = 0; slice < 8; slice++) begin : g_skid_slice
        rsu_clock_gate u_gate (
            .clk         (clk),
            .enable      (skid_capture || !rst_q),
            .test_enable (scan_en),
            .gated_clk   (skid_slice_clk[slice])
        );

        always_ff @(posedge skid_slice_clk[slice]) begin
            skid_data[128*slice +: 128] <= req_data[128*slice +: 128];
            skid_addr[52*slice +: 52]   <= req_addr[52*slice +: 52];
            skid_mask[4*slice +: 4]     <= req_mask[4*slice +: 4];
            skid_quad_full[slice]       <= quad_full[slice];
        end
    end

    always_ff @(posedge skid_slice_clk[4]) begin
        skid_desc       <= req_desc;
        skid_tag        <= req_tag;
        skid_store_flag <= arriving_store;
    end

    // Flags seen by bank control
    assign r_store    = r_valid && r_store_flag;
    assign r_cost     = r_store && !(&r_quad_full);
    assign skid_store = skid_valid && skid_store_flag;

    // -------------------------------------------------------------------------
    // Ready throttle
    // -------------------------------------------------------------------------
    // rst_n also gates the port, so no request transfers at the first edge
    // that samples reset, before the flop has cleared. This makes rst_n to
    // req_ready the block's one path from an input to an output. Bank control
    // and the clock gate enables take the flop.
    always_ff @(posedge clk) begin
        req_ready_q <= rst_n && rst_q && !skid_valid_next && room && !wait_over;
        queue_block <= rst_n && rst_q && !(room && !wait_over);
    end

    assign req_ready = req_ready_q && rst_n;

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------
    a_skid_no_overflow: assert property (@(posedge clk) disable iff (!rst_q)
        !(skid_valid && !r_free && accept));

endmodule

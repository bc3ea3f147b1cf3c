// =============================================================================
// rsu_request.sv
// Request register, request skid and ready throttle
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

    output logic          r_valid,
    output logic [1023:0] r_data,
    output logic [415:0]  r_addr,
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
    logic skid_valid;
    logic r_free;
    logic accept;
    logic r_load;
    logic skid_capture;
    logic skid_release;
    logic skid_valid_next;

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
    // A store passes the row test when its lanes name one row, no word twice,
    // every bank they reach in full, and collide on no route. It then takes
    // one pass of full rows. With one row the swizzle XORs one value into
    // every bank field, which changes none of these relations, so both tests
    // read the raw address. Any other store is charged one queue entry while
    // it waits in front of P. The flags are made at the pins and registered
    // in the skid and R, which keeps the address compares out of the
    // req_ready path. A store in the skid is charged whatever its flags,
    // because the skid holds a request only while the front is held.
    logic [7:0] quad_full;
    logic [6:0] row_parts;
    logic       arriving_store;
    logic [7:0] r_quad_full;
    logic [6:0] r_row_parts;
    logic       r_row_full;
    logic       r_store_flag;
    logic [7:0] skid_quad_full;
    logic [6:0] skid_row_parts;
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

    // Row test: one row
    logic [7:0] row_any;
    logic [7:0] row_all;
    logic       one_row;

    always_comb begin
        row_any = 8'h00;
        row_all = 8'hFF;
        for (int lane = 0; lane < 32; lane++) begin
            if (req_mask[lane]) begin
                row_any = row_any | req_addr[13*lane+5 +: 8];
                row_all = row_all & req_addr[13*lane+5 +: 8];
            end
        end
    end

    assign one_row = row_any == row_all;

    // Row test: whole banks
    logic [31:0] slots_named;
    logic [7:0]  bank_whole;

    always_comb begin
        slots_named = 32'd0;
        for (int lane = 0; lane < 32; lane++) begin
            if (req_mask[lane]) begin
                slots_named[req_addr[13*lane +: 5]] = 1'b1;
            end
        end
    end

    for (genvar b = 0; b < 8; b++) begin : g_bank_whole
        assign bank_whole[b] = slots_named[4*b +: 4] == 4'b0000 || slots_named[4*b +: 4] == 4'b1111;
    end

    // Row test: route collisions
    // Lanes that first differ in bit m collide when their words agree in
    // a[m:0] (m up to 3), so each aligned block of 2^(m+1) lanes compares the
    // a[m:0] values named by its two halves. Level 4 compares all of a[4:0]
    // across the two half warps, which with the lower levels rules out a word
    // named twice.
    logic [4:0] level_clash;

    for (genvar level = 0; level < 5; level++) begin : g_level
        localparam int HALF   = 1 << level;
        localparam int KEYS   = 2 << level;
        localparam int BLOCKS = 16 >> level;

        logic [BLOCKS-1:0] block_clash;

        for (genvar block = 0; block < BLOCKS; block++) begin : g_block
            localparam int LOWER = 2 * HALF * block;
            localparam int UPPER = LOWER + HALF;

            logic [KEYS-1:0] lower_keys;
            logic [KEYS-1:0] upper_keys;

            always_comb begin
                lower_keys = '0;
                upper_keys = '0;
                for (int lane = 0; lane < HALF; lane++) begin
                    if (req_mask[LOWER+lane]) begin
                        lower_keys[req_addr[13*(LOWER+lane) +: level+1]] = 1'b1;
                    end
                    if (req_mask[UPPER+lane]) begin
                        upper_keys[req_addr[13*(UPPER+lane) +: level+1]] = 1'b1;
                    end
                end
            end

            assign block_clash[block] = |(lower_keys & upper_keys);
        end

        assign level_clash[level] = |block_clash;
    end

    // The parts are registered apart and joined behind R, which takes the
    // last gates of this input path off the pins.
    assign row_parts = {level_clash, &bank_whole, one_row};

    assign arriving_store = !req_desc[14] && req_desc[3:0] == OP_STORE;

    // -------------------------------------------------------------------------
    // Request register
    // -------------------------------------------------------------------------
    logic       r_ctrl_clk;
    logic [7:0] r_slice_clk;

    logic [1023:0] skid_data;
    logic [415:0]  skid_addr;
    logic [31:0]   skid_mask;
    logic [14:0]   skid_desc;
    logic [7:0]    skid_tag;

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
            r_row_parts  <= skid_row_parts;
        end else begin
            r_desc       <= req_desc;
            r_tag        <= req_tag;
            r_store_flag <= arriving_store;
            r_row_parts  <= row_parts;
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
        skid_row_parts  <= row_parts;
    end

    // Flags seen by bank control
    assign r_store    = r_valid && r_store_flag;
    assign r_row_full = r_row_parts[0] && r_row_parts[1] && !(|r_row_parts[6:2]);
    assign r_cost     = r_store && !(&r_quad_full || r_row_full);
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

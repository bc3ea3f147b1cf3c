// =============================================================================
// rsu_decode.sv
// Descriptor decode, lane fields and row test
// =============================================================================

module rsu_decode
    import rsu_pkg::*;
(
    input  logic          clk,
    input  logic          rst_q,
    input  logic          scan_en,
    input  logic          front_move,

    input  logic          r_valid,
    input  logic [1023:0] r_data,
    input  logic [415:0]  r_addr,
    input  logic [95:0]   r_bank,
    input  logic [31:0]   r_mask,
    input  logic [14:0]   r_desc,
    input  logic [7:0]    r_tag,
    input  logic          r_cost,

    output logic [3:0]    config_value,

    output logic          d_valid,
    output kind_t         d_kind,
    output logic [1023:0] d_data,
    output logic [31:0]   d_mask,
    output logic [31:0]   d_pend,
    output logic [14:0]   d_desc,
    output logic [7:0]    d_tag,
    output logic [95:0]   d_bank,
    output logic [63:0]   d_word,
    output logic [255:0]  d_row,
    output logic          d_cost,
    output logic [7:0]    d_store_banks,
    output logic [7:0]    d_load_banks,

    // Lane pairs j < i at index i*(i-1)/2 + j
    output logic [495:0]  d_pair_bank,
    output logic [495:0]  d_pair_row,
    output logic [495:0]  d_pair_word,
    output logic [495:0]  d_pair_load,
    output logic [495:0]  d_pair_store
);

    // -------------------------------------------------------------------------
    // Operation kind
    // -------------------------------------------------------------------------
    kind_t kind;
    logic  cfg_write;

    always_comb begin
        kind = KIND_NONE;
        if (r_desc[14]) begin
            if (r_desc[3:0] == OP_CFG_READ) begin
                kind = KIND_CFG_READ;
            end
        end else begin
            case (r_desc[3:0])
                4'd0:                      kind = KIND_LOAD;
                4'd1:                      kind = KIND_STORE;
                4'd2, 4'd3, 4'd4, 4'd5,
                4'd6:                      kind = KIND_PERMUTE;
                4'd7, 4'd8, 4'd9:          kind = KIND_SCAN;
                default:                   kind = KIND_NONE;
            endcase
        end
    end

    assign cfg_write = r_valid && r_desc[14] && r_desc[3:0] == OP_CFG_WRITE;

    // -------------------------------------------------------------------------
    // Configuration register
    // -------------------------------------------------------------------------
    // The swizzle changes at the edge that moves the write into D, and the
    // request that enters R at that edge is the first to take it (rsu_request).
    logic cfg_clk;

    rsu_clock_gate u_gate_cfg (
        .clk         (clk),
        .enable      ((front_move && cfg_write) || !rst_q),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
        if (!rst_q) begin
            config_value <= 4'd0;
        end else begin
            config_value <= r_data[3:0];
        end
    end

    // -------------------------------------------------------------------------
    // Lane address fields
    // -------------------------------------------------------------------------
    logic [95:0]  bank;
    logic [255:0] row;
    logic         is_memory;

    assign bank      = r_bank;
    assign is_memory = kind == KIND_LOAD || kind == KIND_STORE;

    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
        assign row[8*lane +: 8] = r_addr[13*lane+5 +: 8];
    end

    logic [7:0] store_banks;
    logic [7:0] load_banks;

    for (genvar b = 0; b < 8; b++) begin : g_store_bank
        logic [31:0] in_bank;

        for (genvar lane = 0; lane < 32; lane++) begin : g_lane
            assign in_bank[lane] = bank[3*lane +: 3] == 3'(b);
        end

        assign store_banks[b] = kind == KIND_STORE && |(r_mask & in_bank);
        assign load_banks[b]  = kind == KIND_LOAD && |(r_mask & in_bank);
    end

    // -------------------------------------------------------------------------
    // Lane pair relations
    // -------------------------------------------------------------------------
    // The pairs are compared here and registered with the warp, so the first
    // pass select at P reads flops and its path to replay_active holds no
    // compare. They load under the same gates as the lane fields in D.
    logic [495:0] pair_bank;
    logic [495:0] pair_row;
    logic [495:0] pair_word;
    logic [495:0] pair_load;
    logic [495:0] pair_store;

    for (genvar lane = 1; lane < 32; lane++) begin : g_pair_lane
        for (genvar other = 0; other < lane; other++) begin : g_pair_other
            localparam int PAIR = lane * (lane - 1) / 2 + other;
            localparam int DIFF = lane ^ other;
            localparam int LOW  = (DIFF % 2 == 1) ? 0 : (DIFF % 4 == 2) ? 1 : (DIFF % 8 == 4) ? 2 : (DIFF % 16 == 8) ? 3 : 4;
            localparam int HIGH = (DIFF >= 16) ? 4 : (DIFF >= 8) ? 3 : (DIFF >= 4) ? 2 : (DIFF >= 2) ? 1 : 0;

            logic [1:0] word_lane;
            logic [1:0] word_other;
            logic [4:0] slot_lane;
            logic [4:0] slot_other;

            assign word_lane  = r_addr[13*lane +: 2];
            assign word_other = r_addr[13*other +: 2];
            assign slot_lane  = {bank[3*lane +: 3], word_lane};
            assign slot_other = {bank[3*other +: 3], word_other};

            assign pair_bank[PAIR] = bank[3*lane +: 3] == bank[3*other +: 3];
            assign pair_row[PAIR]  = pair_bank[PAIR] && row[8*lane +: 8] == row[8*other +: 8];
            assign pair_word[PAIR] = pair_row[PAIR] && word_lane == word_other;

            // Source-tag routing collisions in the inverse butterfly
            if (LOW >= 1) begin : g_load_conflict
                assign pair_load[PAIR] = slot_lane != slot_other && slot_lane[4:LOW] == slot_other[4:LOW];
            end else begin : g_load_free
                assign pair_load[PAIR] = 1'b0;
            end

            if (HIGH <= 3) begin : g_store_conflict
                assign pair_store[PAIR] = slot_lane[HIGH:0] == slot_other[HIGH:0];
            end else begin : g_store_free
                assign pair_store[PAIR] = 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Row test of the store charge
    // -------------------------------------------------------------------------
    // R charges a store that fails the quad test (rsu_request). A store
    // passes the row test when, under the mapping in force, no two active
    // lanes meet in one bank on different rows, no slot (bank and word) is
    // named twice, every bank they reach is named in all four words, and no
    // two of them collide on a route. It then takes one pass of full rows
    // and reads no bank, so D and P carry it uncharged. It reads the swizzled
    // banks held in R, and it gathers all 32 lanes, so it is made from R's
    // flops in the R cycle and not at the request pins.
    logic [4:0] slot [32];

    for (genvar lane = 0; lane < 32; lane++) begin : g_slot
        assign slot[lane] = {bank[3*lane +: 3], r_addr[13*lane +: 2]};
    end

    // Bank conflicts: two active lanes in one bank on different rows
    logic [495:0] pair_split;

    for (genvar lane = 1; lane < 32; lane++) begin : g_split_lane
        for (genvar other = 0; other < lane; other++) begin : g_split_other
            localparam int PAIR = lane * (lane - 1) / 2 + other;

            assign pair_split[PAIR] = r_mask[lane] && r_mask[other] && pair_bank[PAIR] && !pair_row[PAIR];
        end
    end

    // Whole banks
    logic [31:0] slots_named;
    logic [7:0]  bank_whole;

    always_comb begin
        slots_named = 32'd0;
        for (int lane = 0; lane < 32; lane++) begin
            if (r_mask[lane]) begin
                slots_named[slot[lane]] = 1'b1;
            end
        end
    end

    for (genvar b = 0; b < 8; b++) begin : g_bank_whole
        assign bank_whole[b] = slots_named[4*b +: 4] == 4'b0000 || slots_named[4*b +: 4] == 4'b1111;
    end

    // Route collisions
    // Lanes that first differ in bit m collide when their slots agree in
    // bits m:0 (m up to 3), so each aligned block of 2^(m+1) lanes compares
    // the slot bits m:0 named by its two halves. Level 4 compares the whole
    // slot across the two half warps, which with the lower levels rules out
    // a slot named twice.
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
                    if (r_mask[LOWER+lane]) begin
                        lower_keys[slot[LOWER+lane][level:0]] = 1'b1;
                    end
                    if (r_mask[UPPER+lane]) begin
                        upper_keys[slot[UPPER+lane][level:0]] = 1'b1;
                    end
                end
            end

            assign block_clash[block] = |(lower_keys & upper_keys);
        end

        assign level_clash[level] = |block_clash;
    end

    logic row_full;

    assign row_full = !(|pair_split) && &bank_whole && !(|level_clash);

    // Configuration read takes the setting here, ahead of any younger write
    logic [1023:0] data;

    assign data = (kind == KIND_CFG_READ) ? {r_data[1023:32], 28'd0, config_value} : r_data;

    // -------------------------------------------------------------------------
    // D register
    // -------------------------------------------------------------------------
    logic       d_ctrl_clk;
    logic [7:0] d_slice_clk;

    rsu_clock_gate u_gate_d_ctrl (
        .clk         (clk),
        .enable      (front_move || !rst_q),
        .test_enable (scan_en),
        .gated_clk   (d_ctrl_clk)
    );

    always_ff @(posedge d_ctrl_clk) begin
        if (!rst_q) begin
            d_valid <= 1'b0;
        end else begin
            d_valid <= r_valid;
        end
        d_kind        <= kind;
        d_desc        <= r_desc;
        d_tag         <= r_tag;
        d_cost        <= r_cost && !row_full;
        d_store_banks <= store_banks;
        d_load_banks  <= load_banks;
        d_pair_bank   <= pair_bank;
        d_pair_row    <= pair_row;
        d_pair_word   <= pair_word;
        d_pair_load   <= pair_load;
        d_pair_store  <= pair_store;
    end

    for (genvar slice = 0; slice < 8; slice++) begin : g_d_slice
        rsu_clock_gate u_gate (
            .clk         (clk),
            .enable      (front_move || !rst_q),
            .test_enable (scan_en),
            .gated_clk   (d_slice_clk[slice])
        );

        always_ff @(posedge d_slice_clk[slice]) begin
            d_data[128*slice +: 128] <= data[128*slice +: 128];
            d_mask[4*slice +: 4]     <= r_mask[4*slice +: 4];
            d_pend[4*slice +: 4]     <= is_memory ? r_mask[4*slice +: 4] : 4'hF;
            d_bank[12*slice +: 12]   <= bank[12*slice +: 12];
            d_word[8*slice +: 8]     <= {r_addr[13*(4*slice+3) +: 2], r_addr[13*(4*slice+2) +: 2],
                                         r_addr[13*(4*slice+1) +: 2], r_addr[13*(4*slice) +: 2]};
            d_row[32*slice +: 32]    <= row[32*slice +: 32];
        end
    end

endmodule

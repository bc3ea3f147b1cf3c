// =============================================================================
// rsu_pass_select.sv
// Lanes served by one pass
// =============================================================================

module rsu_pass_select
    import rsu_pkg::*;
#(
    parameter int SCAN_LANES = 16
) (
    input  kind_t        kind,
    input  logic [31:0]  pend,
    input  logic [95:0]  bank,
    input  logic [255:0] row,

    // Lane pairs j < i at index i*(i-1)/2 + j
    input  logic [495:0] pair_bank,
    input  logic [495:0] pair_row,
    input  logic [495:0] pair_word,
    input  logic [495:0] pair_load,
    input  logic [495:0] pair_store,

    output logic [31:0]  served,
    output logic [31:0]  write_lanes,
    output logic [63:0]  win_row,
    output logic         more
);

    // -------------------------------------------------------------------------
    // Lowest pending lane of each bank
    // -------------------------------------------------------------------------
    logic [31:0] lowest;
    logic [31:0] cand;
    logic [31:0] shadow;
    logic [31:0] load_blocked;
    logic [31:0] store_blocked;

    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
        logic [31:0] below_same_bank;
        logic [31:0] winner_same_row;
        logic [31:0] above_same_word;
        logic [31:0] load_conflict;
        logic [31:0] store_conflict;

        for (genvar other = 0; other < 32; other++) begin : g_other
            localparam int DIFF = lane ^ other;
            localparam int LOW  = (DIFF % 2 == 1) ? 0 : (DIFF % 4 == 2) ? 1 : (DIFF % 8 == 4) ? 2 : (DIFF % 16 == 8) ? 3 : 4;
            localparam int HIGH = (DIFF >= 16) ? 4 : (DIFF >= 8) ? 3 : (DIFF >= 4) ? 2 : (DIFF >= 2) ? 1 : 0;

            if (other < lane) begin : g_lower
                localparam int PAIR = lane * (lane - 1) / 2 + other;

                assign below_same_bank[other] = pend[other] && pair_bank[PAIR];
                assign winner_same_row[other] = lowest[other] && pair_row[PAIR];
                assign above_same_word[other] = 1'b0;

                // Source-tag routing collisions in the inverse butterfly
                if (LOW >= 1) begin : g_load_conflict
                    assign load_conflict[other] = cand[other] && pair_load[PAIR];
                end else begin : g_load_free
                    assign load_conflict[other] = 1'b0;
                end

                if (HIGH <= 3) begin : g_store_conflict
                    assign store_conflict[other] = cand[other] && !shadow[other] && pair_store[PAIR];
                end else begin : g_store_free
                    assign store_conflict[other] = 1'b0;
                end
            end else if (other > lane) begin : g_higher
                localparam int PAIR = other * (other - 1) / 2 + lane;

                assign below_same_bank[other] = 1'b0;
                assign winner_same_row[other] = 1'b0;
                assign above_same_word[other] = pend[other] && pair_word[PAIR];
                assign load_conflict[other]   = 1'b0;
                assign store_conflict[other]  = 1'b0;
            end else begin : g_self
                assign below_same_bank[other] = 1'b0;
                assign winner_same_row[other] = lowest[lane];
                assign above_same_word[other] = 1'b0;
                assign load_conflict[other]   = 1'b0;
                assign store_conflict[other]  = 1'b0;
            end
        end

        assign lowest[lane]        = pend[lane] && !(|below_same_bank);
        assign cand[lane]          = pend[lane] && |winner_same_row;
        assign shadow[lane]        = |above_same_word;
        assign load_blocked[lane]  = |load_conflict;
        assign store_blocked[lane] = |store_conflict;
    end

    // -------------------------------------------------------------------------
    // Winning row
    // -------------------------------------------------------------------------
    // Decoded per bank rather than written through a variable index, so the
    // netlist holds plain comparators.
    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic [31:0]  in_bank;
        logic [255:0] lowest_row;

        for (genvar lane = 0; lane < 32; lane++) begin : g_lane
            assign in_bank[lane]            = bank[3*lane +: 3] == 3'(b);
            assign lowest_row[8*lane +: 8] = (lowest[lane] && in_bank[lane]) ? row[8*lane +: 8] : 8'd0;
        end

        // lowest is one-hot within a bank, so an OR selects its row
        always_comb begin
            win_row[8*b +: 8] = 8'd0;
            for (int lane = 0; lane < 32; lane++) begin
                win_row[8*b +: 8] = win_row[8*b +: 8] | lowest_row[8*lane +: 8];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Scan chunk
    // -------------------------------------------------------------------------
    // A scan serves the lowest chunk of SCAN_LANES lanes that is still pending.
    localparam int CHUNKS = 32 / SCAN_LANES;

    logic [31:0] scan_lanes;

    always_comb begin
        scan_lanes = 32'd0;
        for (int chunk = CHUNKS - 1; chunk >= 0; chunk--) begin
            if (pend[chunk*SCAN_LANES]) begin
                scan_lanes = {32{1'b0}};
                scan_lanes[chunk*SCAN_LANES +: SCAN_LANES] = {SCAN_LANES{1'b1}};
            end
        end
    end

    // -------------------------------------------------------------------------
    // Served lanes
    // -------------------------------------------------------------------------
    always_comb begin
        case (kind)
            KIND_LOAD: begin
                served      = cand & ~load_blocked;
                write_lanes = served;
            end
            KIND_STORE: begin
                served      = cand & (shadow | ~store_blocked);
                write_lanes = cand & ~shadow & ~store_blocked;
            end
            KIND_SCAN: begin
                served      = scan_lanes;
                write_lanes = 32'd0;
            end
            default: begin
                served      = pend;
                write_lanes = 32'd0;
            end
        endcase
    end

    // -------------------------------------------------------------------------
    // Lanes left after the pass
    // -------------------------------------------------------------------------
    // more equals |(pend & ~served) but is built from pending pairs alone, so
    // the replay decision does not wait for the select chain. A pass leaves a
    // lane behind exactly when some bank holds two pending lanes on different
    // rows, or else, with every pending lane a candidate, when two pending
    // lanes collide on a route.
    logic [495:0] row_split;
    logic [495:0] load_clash;
    logic [495:0] store_clash;
    logic [31:0]  scan_left;

    for (genvar lane = 1; lane < 32; lane++) begin : g_more_lane
        for (genvar other = 0; other < lane; other++) begin : g_more_other
            localparam int PAIR = lane * (lane - 1) / 2 + other;
            localparam int DIFF = lane ^ other;
            localparam int LOW  = (DIFF % 2 == 1) ? 0 : (DIFF % 4 == 2) ? 1 : (DIFF % 8 == 4) ? 2 : (DIFF % 16 == 8) ? 3 : 4;
            localparam int HIGH = (DIFF >= 16) ? 4 : (DIFF >= 8) ? 3 : (DIFF >= 4) ? 2 : (DIFF >= 2) ? 1 : 0;

            assign row_split[PAIR] = pend[lane] && pend[other] && pair_bank[PAIR] && !pair_row[PAIR];

            if (LOW >= 1) begin : g_load_clash
                assign load_clash[PAIR] = pend[lane] && pend[other] && pair_load[PAIR];
            end else begin : g_load_clear
                assign load_clash[PAIR] = 1'b0;
            end

            if (HIGH <= 3) begin : g_store_clash
                assign store_clash[PAIR] = pend[lane] && !shadow[lane] && pend[other] && !shadow[other] && pair_store[PAIR];
            end else begin : g_store_clear
                assign store_clash[PAIR] = 1'b0;
            end
        end
    end

    assign scan_left = pend & ~scan_lanes;

    always_comb begin
        case (kind)
            KIND_LOAD:  more = |row_split || |load_clash;
            KIND_STORE: more = |row_split || |store_clash;
            KIND_SCAN:  more = |scan_left;
            default:    more = 1'b0;
        endcase
    end

endmodule

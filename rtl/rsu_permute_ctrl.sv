// =============================================================================
// rsu_permute_ctrl.sv
// Network selects, own-value lanes and mask for permutes
// =============================================================================

module rsu_permute_ctrl (
    input  logic [3:0]   opcode,
    input  logic [1:0]   group,
    input  logic [4:0]   amount,
    input  logic [31:0]  mask,
    output logic [159:0] select,
    output logic [31:0]  own_value,
    output logic [31:0]  out_mask
);

    // -------------------------------------------------------------------------
    // Opcode decode
    // -------------------------------------------------------------------------
    logic is_xor;
    logic is_rotate;
    logic is_shift_up;
    logic is_shift_down;
    logic is_compact;

    assign is_xor        = opcode == 4'd2;
    assign is_rotate     = opcode == 4'd3 || opcode == 4'd5;
    assign is_shift_up   = opcode == 4'd4;
    assign is_shift_down = opcode == 4'd5;
    assign is_compact    = opcode == 4'd6;

    // Stage k switches only inside groups of more than 2^k lanes.
    logic [4:0] stage_on;

    assign stage_on = {group == 2'd3, group >= 2'd2, group != 2'd0, 2'b11};

    // -------------------------------------------------------------------------
    // Block population counts
    // -------------------------------------------------------------------------
    logic [1:0] pair_count   [16];
    logic [2:0] quad_count   [8];
    logic [3:0] octet_count  [4];
    logic [4:0] sixteen_count[2];
    logic [5:0] warp_count;

    for (genvar block = 0; block < 16; block++) begin : g_pair
        assign pair_count[block] = 2'(mask[2*block]) + 2'(mask[2*block+1]);
    end

    for (genvar block = 0; block < 8; block++) begin : g_quad
        assign quad_count[block] = 3'(pair_count[2*block]) + 3'(pair_count[2*block+1]);
    end

    for (genvar block = 0; block < 4; block++) begin : g_octet
        assign octet_count[block] = 4'(quad_count[2*block]) + 4'(quad_count[2*block+1]);
    end

    for (genvar block = 0; block < 2; block++) begin : g_sixteen
        assign sixteen_count[block] = 5'(octet_count[2*block]) + 5'(octet_count[2*block+1]);
    end

    assign warp_count = 6'(sixteen_count[0]) + 6'(sixteen_count[1]);

    // Count of the aligned block of 2^level lanes at the given index.
    function automatic logic [5:0] block_count(int level, logic [4:0] index);
        case (level)
            0:       return 6'(mask[index]);
            1:       return 6'(pair_count[index[3:0]]);
            2:       return 6'(quad_count[index[2:0]]);
            3:       return 6'(octet_count[index[1:0]]);
            4:       return 6'(sixteen_count[index[0]]);
            default: return warp_count;
        endcase
    endfunction

    // -------------------------------------------------------------------------
    // Switch selects
    // -------------------------------------------------------------------------
    // Rotation follows the parallel control of the rotation unit on the inverse
    // butterfly (High Speed Reconfigurable Rotation Unit, section 3.2): switch m of
    // a stage-k sub-network takes bit k of (m + amount), a thermometer of the low
    // amount bits. A rotation the other way uses the switches in reverse order
    // (section 3.3, property 5), which gives the clamped shift up.
    //
    // Compaction follows the extract-shift routing (Research and Design of
    // High-speed Reconfigurable Extract-shift Unit, sections 3 and 4): each stage-k
    // sub-network rotates by the prefix population count at its midpoint, taken
    // from the start of the group, modulo 2^(k+1).
    for (genvar stage = 0; stage < 5; stage++) begin : g_stage
        localparam int HALF = 1 << stage;

        // amount_above[t] = low amount bits above t
        logic [HALF-1:0] amount_above;

        for (genvar threshold = 0; threshold < HALF; threshold++) begin : g_threshold
            if (threshold == HALF - 1) begin : g_top
                assign amount_above[threshold] = 1'b0;
            end else begin : g_compare
                assign amount_above[threshold] = amount[stage-1:0] > stage'(threshold);
            end
        end

        for (genvar block = 0; block < (16 >> stage); block++) begin : g_block
            logic [stage:0] midpoint_count;

            always_comb begin
                midpoint_count = block_count(stage, 5'(2*block))[stage:0];
                for (int level = stage + 1; level < 5; level++) begin
                    if (((block >> (level - stage - 1)) & 1) == 1 && stage_on[level]) begin
                        midpoint_count = midpoint_count
                                       + block_count(level, 5'((block >> (level - stage - 1)) - 1))[stage:0];
                    end
                end
            end

            for (genvar switch_index = 0; switch_index < HALF; switch_index++) begin : g_switch
                logic rotate_carry;
                logic shift_up_carry;
                logic compact_carry;
                logic switch_select;

                assign rotate_carry   = amount_above[HALF - 1 - switch_index];
                assign shift_up_carry = amount_above[switch_index];

                if (switch_index == HALF - 1) begin : g_top
                    assign compact_carry = 1'b1;
                end else begin : g_compare
                    assign compact_carry = midpoint_count[stage-1:0] <= stage'(switch_index);
                end

                assign switch_select = stage_on[stage]
                                     && ((is_xor && amount[stage])
                                      || (is_rotate && (amount[stage] ^ rotate_carry))
                                      || (is_shift_up && (amount[stage] ^ shift_up_carry))
                                      || (is_compact && (midpoint_count[stage] ^ compact_carry)));

                assign select[32*stage + 2*HALF*block + switch_index]        = switch_select;
                assign select[32*stage + 2*HALF*block + HALF + switch_index] = switch_select;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Own-value lanes and response mask
    // -------------------------------------------------------------------------
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
        logic [3:0] below_amount;
        logic [3:0] past_edge;
        logic [3:0] packed_lane;

        for (genvar size = 0; size < 4; size++) begin : g_size
            localparam int GROUP_LANES = 4 << size;
            localparam int OFFSET      = lane % GROUP_LANES;

            assign below_amount[size] = 6'(amount) > 6'(OFFSET);
            assign past_edge[size]    = 6'(amount) > 6'(GROUP_LANES - 1 - OFFSET);
            assign packed_lane[size]  = block_count(size + 2, 5'(lane / GROUP_LANES)) > 6'(OFFSET);
        end

        assign own_value[lane] = (is_shift_up && below_amount[group]) || (is_shift_down && past_edge[group]);
        assign out_mask[lane]  = is_compact ? packed_lane[group] : mask[lane];
    end

endmodule

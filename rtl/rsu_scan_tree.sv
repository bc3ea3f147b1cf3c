// =============================================================================
// rsu_scan_tree.sv
// Pipelined parallel-prefix scan and reduction tree
// =============================================================================

module rsu_scan_tree #(
    parameter int SCAN_LANES = 16
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic                     advance_a,
    input  logic                     advance_m,
    input  logic                     advance_n1,
    input  logic                     advance_n2,
    input  logic                     advance_p,
    input  logic [2:0]               next_function,
    input  logic                     in_valid,
    input  logic [32*SCAN_LANES-1:0] in_data,
    input  logic [SCAN_LANES-1:0]    in_active,
    input  logic [2:0]               in_function,
    input  logic [1:0]               in_group,
    input  logic                     in_reduce,
    input  logic                     in_exclusive,
    input  logic                     in_first,
    output logic [1023:0]            result_data
);

    localparam int WIDTH      = 32 * SCAN_LANES;
    localparam int SLICES     = SCAN_LANES / 4;
    localparam bit TWO_PASSES = SCAN_LANES == 16;

    // Combiner select bits, one-hot except signed
    localparam int SELECT_PASS    = 0;
    localparam int SELECT_ADD     = 1;
    localparam int SELECT_MINIMUM = 2;
    localparam int SELECT_MAXIMUM = 3;
    localparam int SELECT_SIGNED  = 4;
    localparam int SELECT_AND     = 5;
    localparam int SELECT_OR      = 6;
    localparam int SELECT_XOR     = 7;

    function automatic logic [7:0] decode(logic [2:0] scan_function, logic enable);
        logic [7:0] select;

        select                 = '0;
        select[SELECT_PASS]    = !enable;
        select[SELECT_ADD]     = enable && scan_function == 3'd0;
        select[SELECT_MINIMUM] = enable && (scan_function == 3'd1 || scan_function == 3'd2);
        select[SELECT_MAXIMUM] = enable && (scan_function == 3'd3 || scan_function == 3'd4);
        select[SELECT_SIGNED]  = enable && (scan_function == 3'd1 || scan_function == 3'd3);
        select[SELECT_AND]     = enable && scan_function == 3'd5;
        select[SELECT_OR]      = enable && scan_function == 3'd6;
        select[SELECT_XOR]     = enable && scan_function == 3'd7;
        return select;
    endfunction

    // Identities are {high, 31 x low}
    function automatic logic identity_high(logic [2:0] scan_function);
        return scan_function == 3'd2 || scan_function == 3'd3 || scan_function == 3'd5;
    endfunction

    function automatic logic identity_low(logic [2:0] scan_function);
        return scan_function == 3'd1 || scan_function == 3'd2 || scan_function == 3'd5;
    endfunction

    // -------------------------------------------------------------------------
    // Control pipeline
    // -------------------------------------------------------------------------
    // Each stage registers the combiner selects of the level that follows it,
    // so no function decode sits between a data register and a combiner.
    logic       a_valid;
    logic [2:0] a_function;
    logic [1:0] a_group;
    logic       a_reduce;
    logic       a_exclusive;
    logic       m_valid;
    logic [2:0] m_function;
    logic [1:0] m_group;
    logic       m_reduce;
    logic       m_exclusive;
    logic       n1_valid;
    logic       n1_whole;
    logic       n1_keep;
    logic       n1_shift;
    logic       n1_start4;
    logic       n1_start8;
    logic       n1_last4;
    logic       n1_last8;
    logic       n1_last16;
    logic       n1_identity_high;
    logic       n1_identity_low;
    logic       a_control_clk;
    logic       m_control_clk;
    logic       n1_control_clk;

    // Control gates stay on in reset so that the valid bits clear while frozen.
    rsu_clock_gate u_a_control_gate (
        .clk         (clk),
        .enable      (advance_a || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (a_control_clk)
    );

    rsu_clock_gate u_m_control_gate (
        .clk         (clk),
        .enable      (advance_m || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (m_control_clk)
    );

    rsu_clock_gate u_n1_control_gate (
        .clk         (clk),
        .enable      (advance_n1 || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (n1_control_clk)
    );

    always_ff @(posedge a_control_clk) begin
        a_valid     <= rst_n && in_valid;
        a_function  <= in_function;
        a_group     <= in_group;
        a_reduce    <= in_reduce;
        a_exclusive <= in_exclusive;
    end

    always_ff @(posedge m_control_clk) begin
        m_valid     <= rst_n && a_valid;
        m_function  <= a_function;
        m_group     <= a_group;
        m_reduce    <= a_reduce;
        m_exclusive <= a_exclusive;
    end

    always_ff @(posedge n1_control_clk) begin
        n1_valid         <= rst_n && m_valid;
        n1_whole         <= m_group == 2'd3;
        n1_keep          <= !m_reduce && !m_exclusive;
        n1_shift         <= m_exclusive;
        n1_start4        <= m_exclusive && m_group == 2'd0;
        n1_start8        <= m_exclusive && m_group <= 2'd1;
        n1_last4         <= m_reduce && m_group == 2'd0;
        n1_last8         <= m_reduce && m_group == 2'd1;
        n1_last16        <= m_reduce && m_group >= 2'd2;
        n1_identity_high <= identity_high(m_function);
        n1_identity_low  <= identity_low(m_function);
    end

    // -------------------------------------------------------------------------
    // Prefix level 0
    // -------------------------------------------------------------------------
    // Sklansky prefix, one level per stage: at level k every lane with bit k
    // set combines with the last lane of the lower half of its 2^(k+1) block.
    // A level at or above the group size passes, so groups never mix. Level 0
    // combines the raw lanes and swaps in an operand for an inactive lane
    // afterwards, to keep the active mask out of the adder path.
    logic [WIDTH-1:0] level_0;
    logic             p_control_clk;

    // The level 0 selects are decoded from the function entering P and load
    // with the P register, so the P to A cycle holds no decode.
    rsu_clock_gate u_p_control_gate (
        .clk         (clk),
        .enable      (advance_p || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (p_control_clk)
    );

    for (genvar lane = 0; lane < SCAN_LANES; lane += 2) begin : g_level_0
        logic [31:0] both;
        logic [31:0] upper;
        logic [31:0] in_identity;

        // One select copy per lane pair to keep the fan-out off the combine
        // path. The keep attribute stops synthesis from merging the copies.
        logic [7:0] in_select;
        logic       in_identity_high;
        logic       in_identity_low;

        (* keep *) always_ff @(posedge p_control_clk) begin
            in_select        <= decode(next_function, 1'b1);
            in_identity_high <= identity_high(next_function);
            in_identity_low  <= identity_low(next_function);
        end

        assign in_identity = {in_identity_high, {31{in_identity_low}}};

        rsu_scan_combine u_combine (
            .pass           (in_select[SELECT_PASS]),
            .add            (in_select[SELECT_ADD]),
            .minimum        (in_select[SELECT_MINIMUM]),
            .maximum        (in_select[SELECT_MAXIMUM]),
            .signed_compare (in_select[SELECT_SIGNED]),
            .bit_and        (in_select[SELECT_AND]),
            .bit_or         (in_select[SELECT_OR]),
            .bit_xor        (in_select[SELECT_XOR]),
            .left           (in_data[32*lane +: 32]),
            .right          (in_data[32*(lane+1) +: 32]),
            .result         (both)
        );

        always_comb begin
            case (in_active[lane +: 2])
                2'b11:   upper = both;
                2'b01:   upper = in_data[32*lane +: 32];
                2'b10:   upper = in_data[32*(lane+1) +: 32];
                default: upper = in_identity;
            endcase
        end

        assign level_0[32*lane +: 32]     = in_active[lane] ? in_data[32*lane +: 32] : in_identity;
        assign level_0[32*(lane+1) +: 32] = upper;
    end

    // -------------------------------------------------------------------------
    // Prefix levels 1 to 3
    // -------------------------------------------------------------------------
    // The 16-lane tree folds level 3 into the carry stage below.
    localparam int LEVELS = TWO_PASSES ? 3 : 4;

    logic [WIDTH-1:0] a_data;
    logic [WIDTH-1:0] m_data;
    logic [WIDTH-1:0] n1_data;

    for (genvar level = 1; level < LEVELS; level++) begin : g_level
        localparam int HALF = 1 << level;

        logic [WIDTH-1:0] value_in;
        logic [WIDTH-1:0] value_out;
        logic             select_clk;
        logic [7:0]       select_next;

        if (level == 1) begin : g_source_a
            assign value_in    = a_data;
            assign select_clk  = a_control_clk;
            assign select_next = decode(in_function, 1'b1);
        end else if (level == 2) begin : g_source_m
            assign value_in    = m_data;
            assign select_clk  = m_control_clk;
            assign select_next = decode(a_function, a_group != 2'd0);
        end else begin : g_source_n1
            assign value_in    = n1_data;
            assign select_clk  = n1_control_clk;
            assign select_next = decode(m_function, m_group >= 2'd2);
        end

        // Both lanes of a pair combine or pass together from level 1 on.
        for (genvar pair = 0; pair < SCAN_LANES / 2; pair++) begin : g_pair
            if (((2 * pair) & HALF) != 0) begin : g_combine
                // Select copy per lane pair, kept apart for fan-out
                logic [7:0] select;

                (* keep *) always_ff @(posedge select_clk) begin
                    select <= select_next;
                end

                for (genvar lane = 2 * pair; lane < 2 * pair + 2; lane++) begin : g_lane
                    localparam int PARTNER = (lane & ~(2 * HALF - 1)) + HALF - 1;

                    rsu_scan_combine u_combine (
                        .pass           (select[SELECT_PASS]),
                        .add            (select[SELECT_ADD]),
                        .minimum        (select[SELECT_MINIMUM]),
                        .maximum        (select[SELECT_MAXIMUM]),
                        .signed_compare (select[SELECT_SIGNED]),
                        .bit_and        (select[SELECT_AND]),
                        .bit_or         (select[SELECT_OR]),
                        .bit_xor        (select[SELECT_XOR]),
                        .left           (value_in[32*PARTNER +: 32]),
                        .right          (value_in[32*lane +: 32]),
                        .result         (value_out[32*lane +: 32])
                    );
                end
            end else begin : g_pass
                assign value_out[64*pair +: 64] = value_in[64*pair +: 64];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Data registers A, M and N1
    // -------------------------------------------------------------------------
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        logic         a_clk;
        logic         m_clk;
        logic         n1_clk;
        logic [127:0] a_stored;
        logic [127:0] m_stored;
        logic [127:0] n1_stored;

        rsu_clock_gate u_a_gate (
            .clk         (clk),
            .enable      (advance_a && in_valid),
            .test_enable (scan_en),
            .gated_clk   (a_clk)
        );

        rsu_clock_gate u_m_gate (
            .clk         (clk),
            .enable      (advance_m && a_valid),
            .test_enable (scan_en),
            .gated_clk   (m_clk)
        );

        rsu_clock_gate u_n1_gate (
            .clk         (clk),
            .enable      (advance_n1 && m_valid),
            .test_enable (scan_en),
            .gated_clk   (n1_clk)
        );

        always_ff @(posedge a_clk) begin
            a_stored <= level_0[128*slice +: 128];
        end

        always_ff @(posedge m_clk) begin
            m_stored <= g_level[1].value_out[128*slice +: 128];
        end

        always_ff @(posedge n1_clk) begin
            n1_stored <= g_level[2].value_out[128*slice +: 128];
        end

        assign a_data[128*slice +: 128]  = a_stored;
        assign m_data[128*slice +: 128]  = m_stored;
        assign n1_data[128*slice +: 128] = n1_stored;
    end

    // -------------------------------------------------------------------------
    // Carry and level 3
    // -------------------------------------------------------------------------
    // The carry holds the inclusive value of warp lane 15 for a group of 32.
    logic [WIDTH-1:0] prefix;
    logic [31:0]      n1_identity;
    logic [31:0]      first_start;
    logic             n1_first;
    logic [31:0]      carry;
    logic             carry_clk;

    assign n1_identity = {n1_identity_high, {31{n1_identity_low}}};

    rsu_clock_gate u_carry_gate (
        .clk         (clk),
        .enable      (advance_n2 && n1_valid && n1_first),
        .test_enable (scan_en),
        .gated_clk   (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
        carry <= prefix[32*15 +: 32];
    end

    if (TWO_PASSES) begin : g_two_passes
        logic a_first;
        logic m_first;
        logic n1_carry_pass;

        always_ff @(posedge a_control_clk) begin
            a_first <= in_first;
        end

        always_ff @(posedge m_control_clk) begin
            m_first <= a_first;
        end

        always_ff @(posedge n1_control_clk) begin
            n1_first <= m_first;
        end

        // Own flop for the carry mux, kept apart from the lane pair copies
        (* keep *) always_ff @(posedge n1_control_clk) begin
            n1_carry_pass <= m_group != 2'd3 || m_first;
        end

        // Pass 1 of a group of 32 takes the carry of pass 0 here rather than
        // in W, so the result leaves this stage complete. Lanes 8 to 15 fold
        // three operands at once with parallel compares and a three-input add.
        logic [31:0] carry_value;

        assign carry_value = n1_carry_pass ? n1_identity : carry;
        assign first_start = carry_value;

        // Select copies per lane pair, kept distinct for fan-out
        for (genvar pair = 0; pair < 4; pair++) begin : g_lower
            logic [7:0] carry_select;

            (* keep *) always_ff @(posedge n1_control_clk) begin
                carry_select <= decode(m_function, m_group == 2'd3 && !m_first);
            end

            for (genvar lane = 2 * pair; lane < 2 * pair + 2; lane++) begin : g_lane
                rsu_scan_combine u_combine (
                    .pass           (carry_select[SELECT_PASS]),
                    .add            (carry_select[SELECT_ADD]),
                    .minimum        (carry_select[SELECT_MINIMUM]),
                    .maximum        (carry_select[SELECT_MAXIMUM]),
                    .signed_compare (carry_select[SELECT_SIGNED]),
                    .bit_and        (carry_select[SELECT_AND]),
                    .bit_or         (carry_select[SELECT_OR]),
                    .bit_xor        (carry_select[SELECT_XOR]),
                    .left           (carry),
                    .right          (n1_data[32*lane +: 32]),
                    .result         (prefix[32*lane +: 32])
                );
            end
        end

        for (genvar pair = 4; pair < 8; pair++) begin : g_upper
            logic [7:0] select;

            (* keep *) always_ff @(posedge n1_control_clk) begin
                select <= decode(m_function, m_group >= 2'd2);
            end

            for (genvar lane = 2 * pair; lane < 2 * pair + 2; lane++) begin : g_lane
                logic [31:0] low;
                logic [31:0] middle;
                logic [31:0] own;
                logic [31:0] low_key;
                logic [31:0] middle_key;
                logic [31:0] own_key;
                logic        low_below_middle;
                logic        low_below_own;
                logic        middle_below_own;
                logic [31:0] total;
                logic [31:0] smallest;
                logic [31:0] largest;

                assign low    = carry_value;
                assign middle = n1_data[32*7 +: 32];
                assign own    = n1_data[32*lane +: 32];

                // Signed compare
                assign low_key    = {low[31] ^ select[SELECT_SIGNED], low[30:0]};
                assign middle_key = {middle[31] ^ select[SELECT_SIGNED], middle[30:0]};
                assign own_key    = {own[31] ^ select[SELECT_SIGNED], own[30:0]};

                assign low_below_middle = low_key < middle_key;
                assign low_below_own    = low_key < own_key;
                assign middle_below_own = middle_key < own_key;

                assign total    = low + middle + own;
                assign smallest = (low_below_middle && low_below_own) ? low
                                : (!low_below_middle && middle_below_own) ? middle
                                : own;
                assign largest  = (!low_below_middle && !low_below_own) ? low
                                : (low_below_middle && !middle_below_own) ? middle
                                : own;

                assign prefix[32*lane +: 32] = ({32{select[SELECT_PASS]}} & own)
                                             | ({32{select[SELECT_ADD]}} & total)
                                             | ({32{select[SELECT_MINIMUM]}} & smallest)
                                             | ({32{select[SELECT_MAXIMUM]}} & largest)
                                             | ({32{select[SELECT_AND]}} & low & middle & own)
                                             | ({32{select[SELECT_OR]}} & (low | middle | own))
                                             | ({32{select[SELECT_XOR]}} & (low ^ middle ^ own));
            end
        end
    end else begin : g_one_pass
        // Every pass of a 32-lane tree is a whole warp.
        /* verilator lint_off UNUSEDSIGNAL */
        logic unused_first;
        /* verilator lint_on UNUSEDSIGNAL */

        assign unused_first = in_first;
        assign n1_first     = 1'b1;
        assign first_start  = n1_identity;
        assign prefix       = g_level[3].value_out;
    end

    // -------------------------------------------------------------------------
    // Exclusive shift and reduction broadcast within 16 lanes
    // -------------------------------------------------------------------------
    logic [WIDTH-1:0] n2_next;

    for (genvar lane = 0; lane < SCAN_LANES; lane++) begin : g_shift
        logic        start;
        logic [31:0] start_value;
        logic [31:0] previous;

        if (lane == 0) begin : g_start0
            assign start       = n1_shift;
            assign start_value = first_start;
            assign previous    = '0;
        end else if (lane % 16 == 0) begin : g_start16
            assign start       = n1_shift;
            assign start_value = n1_identity;
            assign previous    = '0;
        end else if (lane % 8 == 0) begin : g_start8
            assign start       = n1_start8;
            assign start_value = n1_identity;
            assign previous    = n1_shift && !start ? prefix[32*(lane-1) +: 32] : '0;
        end else if (lane % 4 == 0) begin : g_start4
            assign start       = n1_start4;
            assign start_value = n1_identity;
            assign previous    = n1_shift && !start ? prefix[32*(lane-1) +: 32] : '0;
        end else begin : g_inner
            assign start       = 1'b0;
            assign start_value = n1_identity;
            assign previous    = n1_shift ? prefix[32*(lane-1) +: 32] : '0;
        end

        assign n2_next[32*lane +: 32] = ({32{n1_keep}} & prefix[32*lane +: 32])
                                      | previous
                                      | ({32{start}} & start_value)
                                      | ({32{n1_last4}} & prefix[32*(lane | 3) +: 32])
                                      | ({32{n1_last8}} & prefix[32*(lane | 7) +: 32])
                                      | ({32{n1_last16}} & prefix[32*(lane | 15) +: 32]);
    end

    // -------------------------------------------------------------------------
    // Result register N2
    // -------------------------------------------------------------------------
    // The 16-lane tree keeps pass 0 in the low half until pass 1 arrives. A
    // reduction over 32 lanes loads the total of pass 1 into both halves.
    logic [1023:0] n2_data;

    for (genvar slice = 0; slice < 8; slice++) begin : g_result_slice
        localparam bit LOW = slice < 4;

        logic         n2_clk;
        logic         load;
        logic [127:0] n2_stored;

        if (!TWO_PASSES) begin : g_every_pass
            assign load = 1'b1;
        end else if (LOW) begin : g_first_pass
            assign load = n1_first || (n1_last16 && n1_whole);
        end else begin : g_second_pass
            assign load = !n1_first;
        end

        rsu_clock_gate u_n2_gate (
            .clk         (clk),
            .enable      (advance_n2 && n1_valid && load),
            .test_enable (scan_en),
            .gated_clk   (n2_clk)
        );

        always_ff @(posedge n2_clk) begin
            n2_stored <= n2_next[128*(slice % SLICES) +: 128];
        end

        assign n2_data[128*slice +: 128] = n2_stored;
    end

    // -------------------------------------------------------------------------
    // Result in W
    // -------------------------------------------------------------------------
    if (TWO_PASSES) begin : g_result_direct
        assign result_data = n2_data;
    end else begin : g_result_top
        // Lanes 16 to 31 fold in the carry for a group of 32 and pass
        // otherwise, combinationally ahead of the response register. A
        // reduction over 32 lanes copies the total to lanes 0 to 15.
        logic [2:0] n1_function;
        logic       n2_control_clk;
        logic [7:0] n2_select;
        logic       n2_broadcast;

        rsu_clock_gate u_n2_control_gate (
            .clk         (clk),
            .enable      (advance_n2 && n1_valid),
            .test_enable (scan_en),
            .gated_clk   (n2_control_clk)
        );

        always_ff @(posedge n1_control_clk) begin
            n1_function <= m_function;
        end

        always_ff @(posedge n2_control_clk) begin
            n2_select    <= decode(n1_function, n1_whole);
            n2_broadcast <= n1_last16 && n1_whole;
        end

        for (genvar lane = 16; lane < 32; lane++) begin : g_top
            rsu_scan_combine u_combine (
                .pass           (n2_select[SELECT_PASS]),
                .add            (n2_select[SELECT_ADD]),
                .minimum        (n2_select[SELECT_MINIMUM]),
                .maximum        (n2_select[SELECT_MAXIMUM]),
                .signed_compare (n2_select[SELECT_SIGNED]),
                .bit_and        (n2_select[SELECT_AND]),
                .bit_or         (n2_select[SELECT_OR]),
                .bit_xor        (n2_select[SELECT_XOR]),
                .left           (carry),
                .right          (n2_data[32*lane +: 32]),
                .result         (result_data[32*lane +: 32])
            );

            assign result_data[32*(lane-16) +: 32] = n2_broadcast ? result_data[32*lane +: 32]
                                                                   : n2_data[32*(lane-16) +: 32];
        end
    end

endmodule

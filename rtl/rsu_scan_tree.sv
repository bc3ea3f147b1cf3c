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

    localparam int  WIDTH        = 32 * SCAN_LANES;
    localparam int  LEVELS       = (SCAN_LANES == 32) ? 5 : 4;
    localparam int  SLICES       = SCAN_LANES / 4;
    localparam bit  TWO_PASSES   = SCAN_LANES == 16;
    localparam int  CONTROL_BITS = TWO_PASSES ? 8 : 7;

    function automatic logic [31:0] identity(logic [2:0] scan_function);
        case (scan_function)
            3'd1:    return 32'h7fff_ffff;
            3'd2:    return 32'hffff_ffff;
            3'd3:    return 32'h8000_0000;
            3'd5:    return 32'hffff_ffff;
            default: return 32'h0000_0000;
        endcase
    endfunction

    // -------------------------------------------------------------------------
    // Control pipeline
    // -------------------------------------------------------------------------
    // Control word: [2:0] function, [4:3] group, [5] reduce, [6] exclusive,
    // [7] first pass (two-pass tree only).
    logic [CONTROL_BITS-1:0] in_control;
    logic [CONTROL_BITS-1:0] a_control;
    logic [CONTROL_BITS-1:0] m_control;
    logic [CONTROL_BITS-1:0] n1_control;
    logic                    a_valid;
    logic                    m_valid;
    logic                    n1_valid;
    logic                    a_control_clk;
    logic                    m_control_clk;
    logic                    n1_control_clk;

    if (TWO_PASSES) begin : g_control_two
        assign in_control = {in_first, in_exclusive, in_reduce, in_group, in_function};
    end else begin : g_control_one
        // Every pass of a 32-lane tree is a whole warp.
        /* verilator lint_off UNUSEDSIGNAL */
        logic unused_first;
        /* verilator lint_on UNUSEDSIGNAL */

        assign unused_first = in_first;
        assign in_control   = {in_exclusive, in_reduce, in_group, in_function};
    end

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
        a_valid   <= rst_n && in_valid;
        a_control <= in_control;
    end

    always_ff @(posedge m_control_clk) begin
        m_valid   <= rst_n && a_valid;
        m_control <= a_control;
    end

    always_ff @(posedge n1_control_clk) begin
        n1_valid   <= rst_n && m_valid;
        n1_control <= m_control;
    end

    // -------------------------------------------------------------------------
    // Prefix levels
    // -------------------------------------------------------------------------
    // Sklansky prefix: at level k every lane with bit k set combines with the
    // last lane of the lower half of its 2^(k+1) block. Levels at or above the
    // group size pass their input through, so groups never mix.
    logic [WIDTH-1:0] operand;
    logic [WIDTH-1:0] a_data;
    logic [WIDTH-1:0] m_data;
    logic [WIDTH-1:0] n1_data;
    logic [31:0]      in_identity;

    assign in_identity = identity(in_function);

    for (genvar lane = 0; lane < SCAN_LANES; lane++) begin : g_operand
        assign operand[32*lane +: 32] = in_active[lane] ? in_data[32*lane +: 32] : in_identity;
    end

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int HALF = 1 << level;

        logic [WIDTH-1:0] value_in;
        logic [WIDTH-1:0] value_out;
        logic [2:0]       scan_function;
        logic             enable;

        // Levels 0 in A, 1 and 2 in M, 3 and 4 in N1.
        if (level == 0) begin : g_source_input
            assign value_in      = operand;
            assign scan_function = in_function;
        end else if (level == 1) begin : g_source_a
            assign value_in      = a_data;
            assign scan_function = a_control[2:0];
        end else if (level == 2) begin : g_source_level1
            assign value_in      = g_level[1].value_out;
            assign scan_function = a_control[2:0];
        end else if (level == 3) begin : g_source_m
            assign value_in      = m_data;
            assign scan_function = m_control[2:0];
        end else begin : g_source_level3
            assign value_in      = g_level[3].value_out;
            assign scan_function = m_control[2:0];
        end

        if (level < 2) begin : g_always
            assign enable = 1'b1;
        end else if (level == 2) begin : g_group8
            assign enable = a_control[4:3] != 2'd0;
        end else if (level == 3) begin : g_group16
            assign enable = m_control[4:3] >= 2'd2;
        end else begin : g_group32
            assign enable = m_control[4:3] == 2'd3;
        end

        for (genvar lane = 0; lane < SCAN_LANES; lane++) begin : g_lane
            localparam int PARTNER = (lane & ~(2 * HALF - 1)) + HALF - 1;

            if ((lane & HALF) != 0) begin : g_combine
                logic [31:0] result;

                rsu_scan_combine u_combine (
                    .scan_function (scan_function),
                    .left          (value_in[32*PARTNER +: 32]),
                    .right         (value_in[32*lane +: 32]),
                    .result        (result)
                );

                assign value_out[32*lane +: 32] = enable ? result : value_in[32*lane +: 32];
            end else begin : g_pass
                assign value_out[32*lane +: 32] = value_in[32*lane +: 32];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Carry between passes
    // -------------------------------------------------------------------------
    // A group of 32 on the 16-lane tree: the total of pass 0 is kept from its
    // N1 edge and folded into every lane of pass 1.
    logic [WIDTH-1:0] n1_next;

    if (TWO_PASSES) begin : g_carry
        logic [31:0] carry;
        logic        carry_clk;
        logic        apply;

        rsu_clock_gate u_carry_gate (
            .clk         (clk),
            .enable      (advance_n1 && m_valid && m_control[7] && m_control[4:3] == 2'd3),
            .test_enable (scan_en),
            .gated_clk   (carry_clk)
        );

        always_ff @(posedge carry_clk) begin
            carry <= g_level[LEVELS-1].value_out[WIDTH-1 -: 32];
        end

        assign apply = m_control[4:3] == 2'd3 && !m_control[7];

        for (genvar lane = 0; lane < SCAN_LANES; lane++) begin : g_lane
            logic [31:0] result;

            rsu_scan_combine u_combine (
                .scan_function (m_control[2:0]),
                .left          (carry),
                .right         (g_level[LEVELS-1].value_out[32*lane +: 32]),
                .result        (result)
            );

            assign n1_next[32*lane +: 32] = apply ? result : g_level[LEVELS-1].value_out[32*lane +: 32];
        end
    end else begin : g_no_carry
        assign n1_next = g_level[LEVELS-1].value_out;
    end

    // -------------------------------------------------------------------------
    // Data registers A, M and N1
    // -------------------------------------------------------------------------
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        logic        a_clk;
        logic        m_clk;
        logic        n1_clk;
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
            a_stored <= g_level[0].value_out[128*slice +: 128];
        end

        always_ff @(posedge m_clk) begin
            m_stored <= g_level[2].value_out[128*slice +: 128];
        end

        always_ff @(posedge n1_clk) begin
            n1_stored <= n1_next[128*slice +: 128];
        end

        assign a_data[128*slice +: 128]  = a_stored;
        assign m_data[128*slice +: 128]  = m_stored;
        assign n1_data[128*slice +: 128] = n1_stored;
    end

    // -------------------------------------------------------------------------
    // Exclusive shift and reduction broadcast
    // -------------------------------------------------------------------------
    logic [WIDTH-1:0] n2_next;
    logic [31:0]      n1_identity;
    logic [1:0]       n1_group;

    assign n1_identity = identity(n1_control[2:0]);
    assign n1_group    = n1_control[4:3];

    for (genvar lane = 0; lane < SCAN_LANES; lane++) begin : g_result
        logic [31:0] group_last;
        logic [31:0] previous;

        always_comb begin
            case (n1_group)
                2'd0:    group_last = n1_data[32*(lane | 3) +: 32];
                2'd1:    group_last = n1_data[32*(lane | 7) +: 32];
                2'd2:    group_last = n1_data[32*(lane | 15) +: 32];
                default: group_last = n1_data[WIDTH-32 +: 32];
            endcase
        end

        if (lane == 0) begin : g_first_lane
            if (TWO_PASSES) begin : g_two
                assign previous = (n1_group == 2'd3 && !n1_control[7]) ? g_carry.carry : n1_identity;
            end else begin : g_one
                assign previous = n1_identity;
            end
        end else begin : g_later_lane
            logic group_start;

            assign group_start = (lane % 16 == 0 && n1_group != 2'd3)
                              || (lane % 8 == 0 && n1_group <= 2'd1)
                              || (lane % 4 == 0 && n1_group == 2'd0);
            assign previous    = group_start ? n1_identity : n1_data[32*(lane-1) +: 32];
        end

        assign n2_next[32*lane +: 32] = n1_control[5] ? group_last
                                      : n1_control[6] ? previous
                                      : n1_data[32*lane +: 32];
    end

    // -------------------------------------------------------------------------
    // Result register N2
    // -------------------------------------------------------------------------
    // The 16-lane tree keeps pass 0 in the low half until pass 1 arrives. A
    // group-32 reduction reloads the low half from pass 1, which holds the total.
    logic [1:0] bank_load;

    if (TWO_PASSES) begin : g_two_banks
        assign bank_load[0] = n1_control[7] || (n1_control[5] && n1_group == 2'd3);
        assign bank_load[1] = !n1_control[7];
    end else begin : g_one_bank
        assign bank_load = 2'b11;
    end

    for (genvar slice = 0; slice < 8; slice++) begin : g_result_slice
        localparam int BANK = (slice * 4) / SCAN_LANES;

        logic        n2_clk;
        logic [127:0] n2_stored;

        rsu_clock_gate u_n2_gate (
            .clk         (clk),
            .enable      (advance_n2 && n1_valid && bank_load[BANK]),
            .test_enable (scan_en),
            .gated_clk   (n2_clk)
        );

        always_ff @(posedge n2_clk) begin
            n2_stored <= n2_next[128*(slice % SLICES) +: 128];
        end

        assign result_data[128*slice +: 128] = n2_stored;
    end

endmodule

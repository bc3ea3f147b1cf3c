// =============================================================================
// rsu_forward.sv
// Slot assembly with store forwards and the network
// =============================================================================

module rsu_forward
    import rsu_pkg::*;
(
    input  logic          clk,
    input  logic          rst_q,
    input  logic          scan_en,
    input  logic          freeze,

    // M register
    input  logic          m_valid,
    input  kind_t         m_kind,
    input  logic          m_first,
    input  logic          m_last,
    input  logic [7:0]    m_tag,
    input  logic [1023:0] m_data,
    input  logic [159:0]  m_select,
    input  logic [31:0]   m_bits,
    input  logic [31:0]   m_own,
    input  logic [63:0]   m_row,

    // Banks
    input  logic [1023:0] capture_data,
    input  logic [7:0]    newest_fresh,
    input  logic [63:0]   newest_row,
    input  logic [1023:0] newest_data,

    // N2 register
    output logic          n2_valid,
    output kind_t         n2_kind,
    output logic          n2_first,
    output logic          n2_last,
    output logic [7:0]    n2_tag,
    output logic [1023:0] n2_net,
    output logic [1023:0] n2_old,
    output logic [31:0]   n2_bits,
    output logic [31:0]   n2_own,
    output logic [63:0]   n2_row
);

    logic          n1_valid;
    kind_t         n1_kind;
    logic          n1_first;
    logic          n1_last;
    logic [7:0]    n1_tag;
    logic [1023:0] n1_net;
    logic [1023:0] n1_old;
    logic [63:0]   n1_select;
    logic [31:0]   n1_bits;
    logic [31:0]   n1_own;
    logic [63:0]   n1_row;
    logic [7:0]    n1_store;
    logic [7:0]    n2_store;
    logic [1023:0] crossing;

    // -------------------------------------------------------------------------
    // Slot assembly
    // -------------------------------------------------------------------------
    // Priority per slot: the store one ahead (its N2 network output in this
    // cycle), the store two ahead (its N2 register), the queue entry of the
    // store three ahead, then the captured row. Each bank keeps its own copy
    // of the store flags, so no single kind register drives the whole row.
    logic [1023:0] assembled;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic one_ahead_row;
        logic two_ahead_row;
        logic queue_hit;

        assign one_ahead_row = n1_store[b] && n1_row[8*b +: 8] == m_row[8*b +: 8];
        assign two_ahead_row = n2_store[b] && n2_row[8*b +: 8] == m_row[8*b +: 8];
        assign queue_hit     = newest_fresh[b] && newest_row[8*b +: 8] == m_row[8*b +: 8];

        for (genvar word = 0; word < 4; word++) begin : g_word
            localparam int SLOT = 4 * b + word;

            always_comb begin
                if (one_ahead_row && n1_bits[SLOT]) begin
                    assembled[32*SLOT +: 32] = crossing[32*SLOT +: 32];
                end else if (two_ahead_row && n2_bits[SLOT]) begin
                    assembled[32*SLOT +: 32] = n2_net[32*SLOT +: 32];
                end else if (queue_hit) begin
                    assembled[32*SLOT +: 32] = newest_data[32*SLOT +: 32];
                end else begin
                    assembled[32*SLOT +: 32] = capture_data[32*SLOT +: 32];
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Network stages of distance 1, 2 and 4
    // -------------------------------------------------------------------------
    logic [1023:0] stage_in;
    logic [1023:0] stage_1;
    logic [1023:0] stage_2;
    logic [1023:0] stage_4;

    assign stage_in = (m_kind == KIND_LOAD) ? assembled : m_data;

    rsu_butterfly_stage #(.DISTANCE(1)) u_stage_1 (
        .in_data  (stage_in),
        .select   (m_select[31:0]),
        .out_data (stage_1)
    );

    rsu_butterfly_stage #(.DISTANCE(2)) u_stage_2 (
        .in_data  (stage_1),
        .select   (m_select[63:32]),
        .out_data (stage_2)
    );

    rsu_butterfly_stage #(.DISTANCE(4)) u_stage_4 (
        .in_data  (stage_2),
        .select   (m_select[95:64]),
        .out_data (stage_4)
    );

    // -------------------------------------------------------------------------
    // N1 register
    // -------------------------------------------------------------------------
    logic       n1_ctrl_clk;
    logic [7:0] n1_slice_clk;

    rsu_clock_gate u_gate_n1_ctrl (
        .clk         (clk),
        .enable      (!freeze || !rst_q),
        .test_enable (scan_en),
        .gated_clk   (n1_ctrl_clk)
    );

    always_ff @(posedge n1_ctrl_clk) begin
        if (!rst_q) begin
            n1_valid <= 1'b0;
        end else begin
            n1_valid <= m_valid;
        end
        n1_kind  <= m_kind;
        n1_first <= m_first;
        n1_last  <= m_last;
        n1_tag   <= m_tag;
        n1_row   <= m_row;
    end

    for (genvar slice = 0; slice < 8; slice++) begin : g_n1_slice
        rsu_clock_gate u_gate (
            .clk         (clk),
            .enable      (!freeze || !rst_q),
            .test_enable (scan_en),
            .gated_clk   (n1_slice_clk[slice])
        );

        always_ff @(posedge n1_slice_clk[slice]) begin
            n1_net[128*slice +: 128] <= stage_4[128*slice +: 128];
            n1_old[128*slice +: 128] <= (m_kind == KIND_STORE) ? assembled[128*slice +: 128] : m_data[128*slice +: 128];
            n1_bits[4*slice +: 4]    <= m_bits[4*slice +: 4];
            n1_own[4*slice +: 4]     <= m_own[4*slice +: 4];
            n1_select[4*slice +: 4]      <= m_select[96+4*slice +: 4];
            n1_select[32+4*slice +: 4]   <= m_select[128+4*slice +: 4];
            n1_store[slice]              <= rst_q && m_valid && m_kind == KIND_STORE;
        end
    end

    // -------------------------------------------------------------------------
    // Network stages of distance 8 and 16
    // -------------------------------------------------------------------------
    logic [1023:0] stage_8;

    rsu_butterfly_stage #(.DISTANCE(8)) u_stage_8 (
        .in_data  (n1_net),
        .select   (n1_select[31:0]),
        .out_data (stage_8)
    );

    rsu_butterfly_stage #(.DISTANCE(16)) u_stage_16 (
        .in_data  (stage_8),
        .select   (n1_select[63:32]),
        .out_data (crossing)
    );

    // -------------------------------------------------------------------------
    // N2 register
    // -------------------------------------------------------------------------
    logic       n2_ctrl_clk;
    logic [7:0] n2_slice_clk;

    rsu_clock_gate u_gate_n2_ctrl (
        .clk         (clk),
        .enable      (!freeze || !rst_q),
        .test_enable (scan_en),
        .gated_clk   (n2_ctrl_clk)
    );

    always_ff @(posedge n2_ctrl_clk) begin
        if (!rst_q) begin
            n2_valid <= 1'b0;
        end else begin
            n2_valid <= n1_valid;
        end
        n2_kind  <= n1_kind;
        n2_first <= n1_first;
        n2_last  <= n1_last;
        n2_tag   <= n1_tag;
        n2_row   <= n1_row;
    end

    for (genvar slice = 0; slice < 8; slice++) begin : g_n2_slice
        rsu_clock_gate u_gate (
            .clk         (clk),
            .enable      (!freeze || !rst_q),
            .test_enable (scan_en),
            .gated_clk   (n2_slice_clk[slice])
        );

        always_ff @(posedge n2_slice_clk[slice]) begin
            n2_net[128*slice +: 128] <= crossing[128*slice +: 128];
            n2_old[128*slice +: 128] <= n1_old[128*slice +: 128];
            n2_bits[4*slice +: 4]    <= n1_bits[4*slice +: 4];
            n2_own[4*slice +: 4]     <= n1_own[4*slice +: 4];
            n2_store[slice]          <= n1_store[slice];
        end
    end

endmodule

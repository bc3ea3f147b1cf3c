// =============================================================================
// skipper_rsu.sv
// Shared-memory reduction and scan unit top level
// =============================================================================

module skipper_rsu
    import rsu_pkg::*;
#(
    parameter int SCAN_LANES = 16
) (
    input  logic          clk,
    input  logic          rst_n,

    input  logic          req_valid,
    output logic          req_ready,
    input  logic [1023:0] req_data,
    input  logic [415:0]  req_addr,
    input  logic [31:0]   req_mask,
    input  logic [14:0]   req_desc,
    input  logic [7:0]    req_tag,

    output logic          rsp_valid,
    input  logic          rsp_ready,
    output logic [1023:0] rsp_data,
    output logic [31:0]   rsp_mask,
    output logic [7:0]    rsp_tag,

    input  logic          scan_en,
    input  logic [15:0]   scan_in,
    output logic [15:0]   scan_out
);

    // Chains are stitched after placement.
    assign scan_out = 16'd0;

    // -------------------------------------------------------------------------
    // Reset
    // -------------------------------------------------------------------------
    logic rst_q;

    rsu_reset u_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .rst_q (rst_q)
    );

    // -------------------------------------------------------------------------
    // Request stage
    // -------------------------------------------------------------------------
    logic          freeze;
    logic [7:0]    freeze_bank;
    logic          freeze_forward;
    logic          freeze_scan;
    logic          front_move;
    logic          room;
    logic [7:0]    bank_wait_over;
    logic          r_valid;
    logic [1023:0] r_data;
    logic [415:0]  r_addr;
    logic [95:0]   r_bank;
    logic [3:0]    config_value;
    logic [31:0]   r_mask;
    logic [14:0]   r_desc;
    logic [7:0]    r_tag;
    logic          r_cost;
    logic          r_store;
    logic          skid_store;
    logic          queue_block;
    logic          req_ready_q;

    rsu_request u_request (
        .clk          (clk),
        .rst_n        (rst_n),
        .rst_q        (rst_q),
        .scan_en      (scan_en),
        .req_valid    (req_valid),
        .req_ready    (req_ready),
        .req_ready_q  (req_ready_q),
        .req_data     (req_data),
        .req_addr     (req_addr),
        .req_mask     (req_mask),
        .req_desc     (req_desc),
        .req_tag      (req_tag),
        .front_move   (front_move),
        .room         (room),
        .wait_over    (|bank_wait_over),
        .config_value (config_value),
        .r_valid      (r_valid),
        .r_data       (r_data),
        .r_addr       (r_addr),
        .r_bank       (r_bank),
        .r_mask       (r_mask),
        .r_desc       (r_desc),
        .r_tag        (r_tag),
        .r_cost       (r_cost),
        .r_store      (r_store),
        .skid_store   (skid_store),
        .queue_block  (queue_block)
    );

    // -------------------------------------------------------------------------
    // Decode
    // -------------------------------------------------------------------------
    logic          d_valid;
    kind_t         d_kind;
    logic [1023:0] d_data;
    logic [31:0]   d_mask;
    logic [31:0]   d_pend;
    logic [14:0]   d_desc;
    logic [7:0]    d_tag;
    logic [95:0]   d_bank;
    logic [63:0]   d_word;
    logic [255:0]  d_row;
    logic          d_cost;
    logic [7:0]    d_store_banks;
    logic [7:0]    d_load_banks;
    logic [495:0]  d_pair_bank;
    logic [495:0]  d_pair_row;
    logic [495:0]  d_pair_word;
    logic [495:0]  d_pair_load;
    logic [495:0]  d_pair_store;

    rsu_decode u_decode (
        .clk           (clk),
        .rst_q         (rst_q),
        .scan_en       (scan_en),
        .front_move    (front_move),
        .r_valid       (r_valid),
        .r_data        (r_data),
        .r_addr        (r_addr),
        .r_bank        (r_bank),
        .r_mask        (r_mask),
        .r_desc        (r_desc),
        .r_tag         (r_tag),
        .r_cost        (r_cost),
        .config_value  (config_value),
        .d_valid       (d_valid),
        .d_kind        (d_kind),
        .d_data        (d_data),
        .d_mask        (d_mask),
        .d_pend        (d_pend),
        .d_desc        (d_desc),
        .d_tag         (d_tag),
        .d_bank        (d_bank),
        .d_word        (d_word),
        .d_row         (d_row),
        .d_cost        (d_cost),
        .d_store_banks (d_store_banks),
        .d_load_banks  (d_load_banks),
        .d_pair_bank   (d_pair_bank),
        .d_pair_row    (d_pair_row),
        .d_pair_word   (d_pair_word),
        .d_pair_load   (d_pair_load),
        .d_pair_store  (d_pair_store)
    );

    // -------------------------------------------------------------------------
    // Bank control
    // -------------------------------------------------------------------------
    localparam int CHUNKS = 32 / SCAN_LANES;

    logic [7:0]    drain;
    logic [7:0]    queue_used;
    logic          age_tick;
    logic          pass_valid;
    logic [7:0]    bank_read_next;
    logic [63:0]   bank_row;
    logic          p_scan_valid;
    logic [1023:0] p_data;
    logic [31:0]   p_mask;
    logic [SCAN_LANES/2*CHUNKS-1:0] p_scan_chunk;
    logic [14:0]   p_desc;
    logic          p_first;
    logic [63:0]   a_row;
    logic          m_valid;
    kind_t         m_kind;
    logic          m_first;
    logic          m_last;
    logic [7:0]    m_tag;
    logic [1023:0] m_data;
    logic [159:0]  m_select;
    logic [31:0]   m_bits;
    logic [31:0]   m_own;
    logic [63:0]   m_row;

    rsu_bank_ctrl #(
        .SCAN_LANES     (SCAN_LANES)
    ) u_bank_ctrl (
        .clk            (clk),
        .rst_q          (rst_q),
        .scan_en        (scan_en),
        .freeze         (freeze),
        .d_valid        (d_valid),
        .d_kind         (d_kind),
        .d_data         (d_data),
        .d_mask         (d_mask),
        .d_pend         (d_pend),
        .d_desc         (d_desc),
        .d_tag          (d_tag),
        .d_bank         (d_bank),
        .d_word         (d_word),
        .d_row          (d_row),
        .d_cost         (d_cost),
        .d_store_banks  (d_store_banks),
        .d_load_banks   (d_load_banks),
        .d_pair_bank    (d_pair_bank),
        .d_pair_row     (d_pair_row),
        .d_pair_word    (d_pair_word),
        .d_pair_load    (d_pair_load),
        .d_pair_store   (d_pair_store),
        .r_cost         (r_cost),
        .r_store        (r_store),
        .skid_store     (skid_store),
        .req_ready      (req_ready_q),
        .queue_block    (queue_block),
        .front_move     (front_move),
        .room           (room),
        .drain          (drain),
        .queue_used     (queue_used),
        .age_tick       (age_tick),
        .pass_valid     (pass_valid),
        .bank_read_next (bank_read_next),
        .bank_row       (bank_row),
        .p_scan_valid   (p_scan_valid),
        .p_data         (p_data),
        .p_mask         (p_mask),
        .p_scan_chunk   (p_scan_chunk),
        .p_desc         (p_desc),
        .p_first        (p_first),
        .a_row          (a_row),
        .m_valid        (m_valid),
        .m_kind         (m_kind),
        .m_first        (m_first),
        .m_last         (m_last),
        .m_tag          (m_tag),
        .m_data         (m_data),
        .m_select       (m_select),
        .m_bits         (m_bits),
        .m_own          (m_own),
        .m_row          (m_row)
    );

    // -------------------------------------------------------------------------
    // Banks
    // -------------------------------------------------------------------------
    logic [1023:0] capture_data;
    logic [7:0]    newest_fresh;
    logic [63:0]   newest_row;
    logic [1023:0] newest_data;
    logic [7:0]    enqueue;
    logic [1023:0] merged;
    logic [63:0]   n2_row;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        rsu_bank u_bank (
            .clk            (clk),
            .rst_q          (rst_q),
            .scan_en        (scan_en),
            .freeze         (freeze_bank[b]),
            .age_tick       (age_tick),
            .pass_valid     (pass_valid),
            .read_next      (bank_read_next[b]),
            .read_row       (bank_row[8*b +: 8]),
            .drain          (drain[b]),
            .occupied       (queue_used[b]),
            .capture_row    (a_row[8*b +: 8]),
            .capture_data   (capture_data[128*b +: 128]),
            .enqueue        (enqueue[b]),
            .enqueue_row    (n2_row[8*b +: 8]),
            .enqueue_data   (merged[128*b +: 128]),
            .newest_fresh   (newest_fresh[b]),
            .newest_row     (newest_row[8*b +: 8]),
            .newest_data    (newest_data[128*b +: 128]),
            .wait_over      (bank_wait_over[b])
        );
    end

    // -------------------------------------------------------------------------
    // Forward and network
    // -------------------------------------------------------------------------
    logic          n2_valid;
    kind_t         n2_kind;
    logic          n2_first;
    logic          n2_last;
    logic [7:0]    n2_tag;
    logic [1023:0] n2_net;
    logic [1023:0] n2_old;
    logic [31:0]   n2_bits;
    logic [31:0]   n2_own;

    rsu_forward u_forward (
        .clk          (clk),
        .rst_q        (rst_q),
        .scan_en      (scan_en),
        .freeze       (freeze_forward),
        .m_valid      (m_valid),
        .m_kind       (m_kind),
        .m_first      (m_first),
        .m_last       (m_last),
        .m_tag        (m_tag),
        .m_data       (m_data),
        .m_select     (m_select),
        .m_bits       (m_bits),
        .m_own        (m_own),
        .m_row        (m_row),
        .capture_data (capture_data),
        .newest_fresh (newest_fresh),
        .newest_row   (newest_row),
        .newest_data  (newest_data),
        .n2_valid     (n2_valid),
        .n2_kind      (n2_kind),
        .n2_first     (n2_first),
        .n2_last      (n2_last),
        .n2_tag       (n2_tag),
        .n2_net       (n2_net),
        .n2_old       (n2_old),
        .n2_bits      (n2_bits),
        .n2_own       (n2_own),
        .n2_row       (n2_row)
    );

    // -------------------------------------------------------------------------
    // Scan tree
    // -------------------------------------------------------------------------
    logic [32*SCAN_LANES-1:0] scan_data;
    logic [SCAN_LANES-1:0]    scan_active;
    logic [1023:0]            scan_result;

    // Each lane pair takes its input through its own copy of the chunk select.
    for (genvar pair = 0; pair < SCAN_LANES / 2; pair++) begin : g_scan_input
        logic [63:0] data;
        logic [1:0]  active;

        always_comb begin
            data   = '0;
            active = '0;
            for (int chunk = 0; chunk < CHUNKS; chunk++) begin
                if (p_scan_chunk[CHUNKS*pair+chunk]) begin
                    data   = data   | p_data[32*SCAN_LANES*chunk+64*pair +: 64];
                    active = active | p_mask[SCAN_LANES*chunk+2*pair +: 2];
                end
            end
        end

        assign scan_data[64*pair +: 64] = data;
        assign scan_active[2*pair +: 2] = active;
    end

    rsu_scan_tree #(
        .SCAN_LANES (SCAN_LANES)
    ) u_scan_tree (
        .clk           (clk),
        .rst_n         (rst_q),
        .scan_en       (scan_en),
        .advance_a     (!freeze_scan),
        .advance_m     (!freeze_scan),
        .advance_n1    (!freeze_scan),
        .advance_n2    (!freeze_scan),
        .advance_p     (front_move),
        .next_function (d_desc[6:4]),
        .in_valid      (p_scan_valid),
        .in_data       (scan_data),
        .in_active     (scan_active),
        .in_function   (p_desc[6:4]),
        .in_group      (p_desc[8:7]),
        .in_reduce     (p_desc[3:0] == OP_REDUCE),
        .in_exclusive  (p_desc[3:0] == OP_SCAN_EXCL),
        .in_first      (p_first),
        .result_data   (scan_result)
    );

    // -------------------------------------------------------------------------
    // Response
    // -------------------------------------------------------------------------
    rsu_response u_response (
        .clk            (clk),
        .rst_n          (rst_n),
        .rst_q          (rst_q),
        .scan_en        (scan_en),
        .n2_valid       (n2_valid),
        .n2_kind        (n2_kind),
        .n2_first       (n2_first),
        .n2_last        (n2_last),
        .n2_tag         (n2_tag),
        .n2_net         (n2_net),
        .n2_old         (n2_old),
        .n2_bits        (n2_bits),
        .n2_own         (n2_own),
        .scan_result    (scan_result),
        .enqueue        (enqueue),
        .merged         (merged),
        .freeze         (freeze),
        .freeze_bank    (freeze_bank),
        .freeze_forward (freeze_forward),
        .freeze_scan    (freeze_scan),
        .rsp_valid      (rsp_valid),
        .rsp_ready      (rsp_ready),
        .rsp_data       (rsp_data),
        .rsp_mask       (rsp_mask),
        .rsp_tag        (rsp_tag)
    );

endmodule

// =============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    // Chain lengths and the flop check, written from the chain file
    `include "scan_chains.svh"

    localparam int  CHAINS = 16;
    localparam int  BITS   = LONGEST + 64;
    localparam real PERIOD = 10.0;

    logic           clk;
    logic           rst_n;
    logic           scan_en;
    logic [15:0]    scan_in;
    wire  [15:0]    scan_out;
    wire            req_ready;
    wire            rsp_valid;
    wire  [1023:0]  rsp_data;
    wire  [31:0]    rsp_mask;
    wire  [7:0]     rsp_tag;

    logic           pattern [CHAINS][BITS];
    int             compared [CHAINS];
    int             mismatches [CHAINS];
    int             first_mismatch [CHAINS];
    int             flop_errors;
    int             flops_checked;
    int             failed_chains;

    skipper_rsu dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .req_valid (1'b0),
        .req_ready (req_ready),
        .req_data  (1024'b0),
        .req_addr  (416'b0),
        .req_mask  (32'b0),
        .req_desc  (15'b0),
        .req_tag   (8'b0),
        .rsp_valid (rsp_valid),
        .rsp_ready (1'b1),
        .rsp_data  (rsp_data),
        .rsp_mask  (rsp_mask),
        .rsp_tag   (rsp_tag),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // -------------------------------------------------------------------------
    // Patterns
    // -------------------------------------------------------------------------
    // One xorshift sequence per chain, each from its own seed, so that a
    // chain wired to another chain's port cannot match.
    function automatic logic [31:0] xorshift(logic [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [31:0] state;
            state = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
            for (int bit_index = 0; bit_index < BITS; bit_index++) begin
                state = xorshift(state);
                pattern[chain][bit_index] = state[16];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Flop check after the shift
    // -------------------------------------------------------------------------
    // The flop at position p (0 at scan_in) holds the bit shifted in p edges
    // before the last one, inverted p + 1 times.
    task automatic check_flop(input int chain, input int position, input logic value);
        logic expected;
        expected = pattern[chain][BITS - 1 - position] ^ ((position + 1) % 2);
        flops_checked++;
        if (value !== expected) begin
            if (flop_errors < 10) begin
                $display("chain %0d position %0d holds %b, %b expected", chain, position, value, expected);
            end
            flop_errors++;
        end
    endtask

    // -------------------------------------------------------------------------
    // Shift
    // -------------------------------------------------------------------------
    // Bit e is applied before edge e. A chain of length N returns it on
    // scan_out before edge e + N, inverted when N is odd.
    initial begin
        clk     = 1'b0;
        rst_n   = 1'b0;
        scan_en = 1'b1;
        scan_in = '0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            compared[chain]       = 0;
            mismatches[chain]     = 0;
            first_mismatch[chain] = -1;
        end
        flop_errors   = 0;
        flops_checked = 0;
        #(PERIOD / 2);

        for (int edge_index = 0; edge_index <= BITS; edge_index++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                int source;
                logic expected;
                source = edge_index - chain_length(chain);
                if (source < 0) continue;
                expected = pattern[chain][source] ^ (chain_length(chain) % 2);
                compared[chain]++;
                if (scan_out[chain] !== expected) begin
                    if (first_mismatch[chain] < 0) first_mismatch[chain] = edge_index;
                    mismatches[chain]++;
                end
            end
            if (edge_index == BITS) break;

            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][edge_index];
            end
            #(PERIOD / 2) clk = 1'b1;
            #(PERIOD / 2) clk = 1'b0;
        end

        check_chain_flops();

        // ---------------------------------------------------------------------
        // Results
        // ---------------------------------------------------------------------
        failed_chains = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %2d  length %5d  %-10s  compared %4d  mismatches %4d  first at edge %0d",
                     chain, chain_length(chain), chain_length(chain) % 2 ? "inverting" : "true",
                     compared[chain], mismatches[chain], first_mismatch[chain]);
            if (mismatches[chain] != 0 || compared[chain] < 65) failed_chains++;
        end
        $display("flops %0d of %0d checked after the shift, %0d wrong", flops_checked, FLOPS, flop_errors);

        if (failed_chains == 0 && flop_errors == 0 && flops_checked == FLOPS) begin
            $display("SCAN SHIFT PASS %0d chains, %0d flops, %0d bits shifted", CHAINS, FLOPS, BITS);
        end else begin
            $display("SCAN SHIFT FAIL %0d of %0d chains wrong at scan_out, %0d of %0d flops wrong",
                     failed_chains, CHAINS, flop_errors, FLOPS);
        end
        $finish;
    end

endmodule

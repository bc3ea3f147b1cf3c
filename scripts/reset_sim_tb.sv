// =============================================================================
// reset_sim_tb.sv
// Four-state reset of a netlist from unknown state
// =============================================================================

`timescale 1ns/1ps

module reset_sim_tb;

    // The shortest reset that the interface allows
    localparam real PERIOD      = 1.0;
    localparam int  RESET_EDGES = 2;
    localparam int  AFTER_EDGES = 300;

    logic           clk;
    logic           rst_n;
    wire            req_ready;
    wire            rsp_valid;
    wire  [1023:0]  rsp_data;
    wire  [31:0]    rsp_mask;
    wire  [7:0]     rsp_tag;
    wire  [15:0]    scan_out;

    int             errors;
    int             failed_edges;
    int             ready_edge;
    logic           edge_failed;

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
        .scan_en   (1'b0),
        .scan_in   (16'b0),
        .scan_out  (scan_out)
    );

    task automatic report(input string phase, input int edge_index, input string detail);
        if (errors < 20) begin
            $display("%s edge %0d: %s (req_ready %b, rsp_valid %b, scan_out %b)",
                     phase, edge_index, detail, req_ready, rsp_valid, scan_out);
        end
        errors++;
        edge_failed = 1'b1;
    endtask

    // -------------------------------------------------------------------------
    // Stimulus and checks
    // -------------------------------------------------------------------------
    // Outputs are sampled half a period after each rising edge. Edge 0 is the
    // first edge that samples rst_n low, edge RESET_EDGES the first that
    // samples it high.
    initial begin
        clk          = 1'b0;
        rst_n        = 1'b0;
        errors       = 0;
        failed_edges = 0;
        ready_edge   = -1;

        for (int edge_index = 0; edge_index < RESET_EDGES + AFTER_EDGES; edge_index++) begin
            if (edge_index == RESET_EDGES) rst_n = 1'b1;
            #(PERIOD / 2) clk = 1'b1;
            #(PERIOD / 2) clk = 1'b0;
            edge_failed = 1'b0;

            // In reset, both handshake flops are cleared by the raw rst_n
            if (edge_index < RESET_EDGES) begin
                if (req_ready !== 1'b0) report("reset", edge_index, "req_ready not 0");
                if (rsp_valid !== 1'b0) report("reset", edge_index, "rsp_valid not 0");
                failed_edges += edge_failed;
                continue;
            end

            // After release, with no request sent
            // Icarus 13 reports a known concatenation of these nets as unknown
            if ($isunknown(req_ready) || $isunknown(rsp_valid) || $isunknown(scan_out)) begin
                report("run", edge_index, "control output unknown");
            end
            if (edge_index == RESET_EDGES && req_ready !== 1'b0) report("run", edge_index, "req_ready high at e0");
            if (rsp_valid !== 1'b0) report("run", edge_index, "rsp_valid high without a request");
            if (ready_edge < 0 && req_ready === 1'b1) ready_edge = edge_index;
            failed_edges += edge_failed;
        end

        // ---------------------------------------------------------------------
        // Results
        // ---------------------------------------------------------------------
        if (errors == 0 && ready_edge >= 0) begin
            $display("RESET SIM PASS %0d edges in reset, %0d after it with every control output known, req_ready high from e0+%0d",
                     RESET_EDGES, AFTER_EDGES, ready_edge - RESET_EDGES);
        end else if (errors == 0) begin
            $display("RESET SIM FAIL req_ready still low %0d edges after reset", AFTER_EDGES);
        end else begin
            $display("RESET SIM FAIL %0d of %0d edges with a wrong or unknown control output",
                     failed_edges, RESET_EDGES + AFTER_EDGES);
        end
        $finish;
    end

endmodule

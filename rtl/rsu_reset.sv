// =============================================================================
// rsu_reset.sv
// Registered reset at the west edge
// =============================================================================

module rsu_reset (
    input  logic clk,
    input  logic rst_n,
    output logic rst_q
);

    // Plain flop, not a synchronizer: rst_n is synchronous to clk.
    always_ff @(posedge clk) begin
        rst_q <= rst_n;
    end

endmodule

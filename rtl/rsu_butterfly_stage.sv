// =============================================================================
// rsu_butterfly_stage.sv
// One stage of the lane permute network
// =============================================================================

module rsu_butterfly_stage #(
    parameter int DISTANCE = 1
) (
    input  logic [1023:0] in_data,
    input  logic [31:0]   select,
    output logic [1023:0] out_data
);

    // Each node has its own select, so a pair can pass, swap or broadcast.
    for (genvar node = 0; node < 32; node++) begin : g_node
        assign out_data[32*node +: 32] = select[node] ? in_data[32*(node ^ DISTANCE) +: 32]
                                                      : in_data[32*node +: 32];
    end

endmodule

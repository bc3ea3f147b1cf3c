// =============================================================================
// rsu_route_ctrl.sv
// Network switch selects from source tags
// =============================================================================

module rsu_route_ctrl (
    input  logic [159:0] source,
    input  logic [31:0]  valid,
    output logic [159:0] select
);

    // After stage k, node n holds the word of every valid destination d with
    // d[k:0] == n[k:0] and source[4:k+1] == n[4:k+1]. Such destinations share one
    // source, so an OR over them gives the select even for a broadcast.
    for (genvar stage = 0; stage < 5; stage++) begin : g_stage
        localparam int SPAN  = 2 << stage;
        localparam int COUNT = 32 / SPAN;

        for (genvar node = 0; node < 32; node++) begin : g_node
            localparam int LOW  = node % SPAN;
            localparam int HIGH = node / SPAN;
            localparam bit SIDE = 1'((node >> stage) & 1);

            logic [COUNT-1:0] swap;

            for (genvar index = 0; index < COUNT; index++) begin : g_dest
                localparam int DEST = LOW + SPAN * index;

                logic [4:stage] tag;

                assign tag = source[5*DEST+stage +: 5-stage];

                if (stage < 4) begin : g_upper
                    assign swap[index] = valid[DEST] && tag[4:stage+1] == (4-stage)'(HIGH) && tag[stage] != SIDE;
                end else begin : g_top
                    assign swap[index] = valid[DEST] && tag[stage] != SIDE;
                end
            end

            assign select[32*stage+node] = |swap;
        end
    end

endmodule

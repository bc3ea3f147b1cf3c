// =============================================================================
// rsu_scan_combine.sv
// One scan operator on two 32-bit operands
// =============================================================================

module rsu_scan_combine (
    input  logic [2:0]  scan_function,
    input  logic [31:0] left,
    input  logic [31:0] right,
    output logic [31:0] result
);

    // Min and max share the adder: it computes left - right, and the carry out
    // is the compare. Signed compares flip both sign bits first.
    logic        subtract;
    logic        signed_compare;
    logic        take_larger;
    logic [31:0] sign_flip;
    logic [32:0] sum;
    logic        left_smaller;

    assign subtract       = scan_function >= 3'd1 && scan_function <= 3'd4;
    assign signed_compare = scan_function == 3'd1 || scan_function == 3'd3;
    assign take_larger    = scan_function == 3'd3 || scan_function == 3'd4;
    assign sign_flip      = {signed_compare, 31'd0};

    assign sum          = {1'b0, left ^ sign_flip} + {1'b0, right ^ sign_flip ^ {32{subtract}}} + 33'(subtract);
    assign left_smaller = !sum[32];

    always_comb begin
        case (scan_function)
            3'd0:    result = sum[31:0];
            3'd5:    result = left & right;
            3'd6:    result = left | right;
            3'd7:    result = left ^ right;
            default: result = (left_smaller ^ take_larger) ? left : right;
        endcase
    end

endmodule

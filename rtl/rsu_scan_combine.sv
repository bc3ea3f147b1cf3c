// =============================================================================
// rsu_scan_combine.sv
// One scan operator on two 32-bit operands
// =============================================================================

module rsu_scan_combine (
    input  logic        pass,
    input  logic        add,
    input  logic        minimum,
    input  logic        maximum,
    input  logic        signed_compare,
    input  logic        bit_and,
    input  logic        bit_or,
    input  logic        bit_xor,
    input  logic [31:0] left,
    input  logic [31:0] right,
    output logic [31:0] result
);

    // -------------------------------------------------------------------------
    // Adder
    // -------------------------------------------------------------------------
    logic [31:0] propagate;
    logic [31:0] generate_bit;
    logic [31:0] carry [6];
    logic [31:0] span [5];
    logic [31:0] sum;

    assign propagate    = left ^ right;
    assign generate_bit = left & right;

    // Sklansky carry tree
    assign carry[0] = generate_bit;
    assign span[0]  = propagate;

    for (genvar level = 0; level < 5; level++) begin : g_carry_level
        for (genvar position = 0; position < 32; position++) begin : g_position
            localparam int PARTNER = (position & ~((2 << level) - 1)) + (1 << level) - 1;

            if ((position & (1 << level)) != 0) begin : g_merge
                assign carry[level+1][position] = carry[level][position] || (span[level][position] && carry[level][PARTNER]);
            end else begin : g_keep
                assign carry[level+1][position] = carry[level][position];
            end

            // The last level needs no span.
            if (level < 4 && (position & (1 << level)) != 0) begin : g_span_merge
                assign span[level+1][position] = span[level][position] && span[level][PARTNER];
            end else if (level < 4) begin : g_span_keep
                assign span[level+1][position] = span[level][position];
            end
        end
    end

    assign sum = propagate ^ {carry[5][30:0], 1'b0};

    // -------------------------------------------------------------------------
    // Magnitude compare
    // -------------------------------------------------------------------------
    // Min and max use their own compare beside the adder, so the result select
    // waits only for the compare. Signed compares flip both sign bits.
    logic [31:0] left_key;
    logic [31:0] right_key;
    logic        left_smaller;

    assign left_key     = {left[31] ^ signed_compare, left[30:0]};
    assign right_key    = {right[31] ^ signed_compare, right[30:0]};
    assign left_smaller = left_key < right_key;

    // -------------------------------------------------------------------------
    // Result select
    // -------------------------------------------------------------------------
    // The selects are one-hot and come from registers. Pass gives the right
    // operand, for levels that would cross a group edge.
    logic take_left;
    logic take_right;

    assign take_left  = (minimum && left_smaller) || (maximum && !left_smaller);
    assign take_right = pass || (minimum && !left_smaller) || (maximum && left_smaller);

    assign result = ({32{add}} & sum)
                  | ({32{take_left}} & left)
                  | ({32{take_right}} & right)
                  | ({32{bit_and}} & left & right)
                  | ({32{bit_or}} & (left | right))
                  | ({32{bit_xor}} & (left ^ right));

endmodule

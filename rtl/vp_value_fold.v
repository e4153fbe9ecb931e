//------------------------------------------------------------------
// vp_value_fold.v  Fold of a 64-bit value to 16 bits
//------------------------------------------------------------------
module vp_value_fold (
    input  wire [63:0] value,
    output wire [15:0] fold
);

    assign fold = value[15:0] ^ value[31:16] ^ value[47:32] ^ value[63:48];

endmodule

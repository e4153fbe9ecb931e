//------------------------------------------------------------------
// vp_pc_hash.v  Address parts of the L2 index and tag
//------------------------------------------------------------------
module vp_pc_hash (
    input  wire [47:0] pc,
    output wire [9:0]  index_part,
    output wire [27:0] tag_part
);

    assign index_part = pc[9:0] ^ pc[19:10] ^ pc[29:20] ^ pc[39:30] ^ {2'b00, pc[47:40]};
    assign tag_part   = pc[27:0] ^ {pc[47:28], 8'b0};

endmodule

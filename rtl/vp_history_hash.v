//------------------------------------------------------------------
// vp_history_hash.v  History parts of the L2 index and tag
//------------------------------------------------------------------
module vp_history_hash (
    input  wire [41:0] history,
    output wire [9:0]  index_part,
    output wire [27:0] tag_part
);

    assign index_part = history[9:0] ^ history[19:10] ^ history[29:20] ^ history[39:30] ^ {8'b0, history[41:40]};
    assign tag_part   = history[41:14] ^ {history[13:0], 14'b0};

endmodule

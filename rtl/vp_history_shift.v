//------------------------------------------------------------------
// vp_history_shift.v  Shift of a folded value into a history
//------------------------------------------------------------------
module vp_history_shift (
    input  wire [41:0] history,
    input  wire [15:0] value_fold,
    output wire [41:0] shifted
);

    assign shifted = {value_fold,
                      history[37:26] ^ {8'b0, history[41:38]},
                      history[20:14] ^ {2'b00, history[25:21]},
                      history[13:7]};

endmodule

//------------------------------------------------------------------
// vp_l1_update.v  New L1 entry of one training update
//------------------------------------------------------------------
module vp_l1_update (
    input  wire [63:0] way0_entry,
    input  wire [63:0] way1_entry,
    input  wire [18:0] tag,
    input  wire        correct,
    input  wire [15:0] value_fold,
    output wire        way,
    output wire [63:0] entry
);

    wire        hit0 = way0_entry[63] & (way0_entry[62:44] == tag);
    wire        hit1 = way1_entry[63] & (way1_entry[62:44] == tag);
    wire        hit  = hit0 | hit1;

    // Victim
    wire        victim = way0_entry[63] & (~way1_entry[63] | (way1_entry[43:42] < way0_entry[43:42]));

    assign way = hit ? ~hit0 : victim;

    // Confidence
    wire [1:0]  old_confidence = hit0 ? way0_entry[43:42] : way1_entry[43:42];
    wire        raise          = hit & correct;
    wire [1:0]  new_confidence = (old_confidence == 2'd3) ? 2'd3 : old_confidence + 2'd1;

    // History of the hit way, zero on a miss
    wire [41:0] old_history = ({42{hit0}} & way0_entry[41:0]) | ({42{~hit0 & hit1}} & way1_entry[41:0]);
    wire [41:0] new_history;

    vp_history_shift u_shift (
        .history    (old_history),
        .value_fold (value_fold),
        .shifted    (new_history)
    );

    assign entry = {1'b1, tag, {2{raise}} & new_confidence, new_history};

endmodule

//------------------------------------------------------------------
// vp_l1_update.v  New L1 entry of one training update
//------------------------------------------------------------------
module vp_l1_update (
    input  wire [63:0] way0_entry,
    input  wire [63:0] way1_entry,
    input  wire [18:0] tag,
    input  wire        correct,
    input  wire [15:0] value_fold,
    output wire        hit,
    output wire        way,
    output wire [63:0] entry,
    output wire [63:0] way0_after,
    output wire [63:0] way1_after
);

    //------------------------------------------------------------------
    // Hit and victim
    //------------------------------------------------------------------
    wire        hit0   = way0_entry[63] & (way0_entry[62:44] == tag);
    wire        hit1   = way1_entry[63] & (way1_entry[62:44] == tag);
    wire        take1  = ~hit0 & hit1;
    wire        victim = way0_entry[63] & (~way1_entry[63] | (way1_entry[43:42] < way0_entry[43:42]));

    assign hit = hit0 | hit1;
    assign way = ~hit0 & (hit1 | victim);

    //------------------------------------------------------------------
    // Candidates of both ways, chosen by the hit
    //------------------------------------------------------------------
    // The raised confidences and shifted histories do not wait for the
    // tag compare, so the hit only drives the last select.
    wire [1:0]  old_confidence0 = way0_entry[43:42];
    wire [1:0]  old_confidence1 = way1_entry[43:42];
    wire [1:0]  raised0         = (old_confidence0 == 2'd3) ? 2'd3 : old_confidence0 + 2'd1;
    wire [1:0]  raised1         = (old_confidence1 == 2'd3) ? 2'd3 : old_confidence1 + 2'd1;
    wire [41:0] shifted0;
    wire [41:0] shifted1;
    wire [41:0] shifted_empty;

    vp_history_shift u_shift0 (
        .history    (way0_entry[41:0]),
        .value_fold (value_fold),
        .shifted    (shifted0)
    );

    vp_history_shift u_shift1 (
        .history    (way1_entry[41:0]),
        .value_fold (value_fold),
        .shifted    (shifted1)
    );

    vp_history_shift u_shift_empty (
        .history    (42'b0),
        .value_fold (value_fold),
        .shifted    (shifted_empty)
    );

    // A new entry starts at 1, above an entry that mispredicted or has
    // aged out, so that a running address displaces one that stopped.
    wire [1:0]  new_confidence = ~hit ? 2'd1
                               : {2{correct}} & (({2{hit0}} & raised0) | ({2{take1}} & raised1));
    wire [41:0] new_history    = ({42{hit0}} & shifted0)
                               | ({42{take1}} & shifted1)
                               | ({42{~hit}} & shifted_empty);

    assign entry = {1'b1, tag, new_confidence, new_history};

    //------------------------------------------------------------------
    // Set after the update
    //------------------------------------------------------------------
    // A new entry ages the way it keeps by one step of confidence.
    wire [1:0]  lowered0 = old_confidence0 - {1'b0, |old_confidence0};
    wire [1:0]  lowered1 = old_confidence1 - {1'b0, |old_confidence1};
    wire [63:0] kept0    = hit ? way0_entry : {way0_entry[63:44], lowered0, way0_entry[41:0]};
    wire [63:0] kept1    = hit ? way1_entry : {way1_entry[63:44], lowered1, way1_entry[41:0]};

    assign way0_after = way ? kept0 : entry;
    assign way1_after = way ? entry : kept1;

endmodule

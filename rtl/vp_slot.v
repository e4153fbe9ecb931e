//------------------------------------------------------------------
// vp_slot.v  Request pipeline of one slot, S2 to S4
//------------------------------------------------------------------
module vp_slot (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         squash_active,
    input  wire [7:0]   squash_tag,
    // S1
    input  wire         s1_valid,
    input  wire         s1_active,
    input  wire [47:0]  s1_pc,
    input  wire [7:0]   s1_seq,
    input  wire [3:0]   s1_l1_grant,
    input  wire         s1_near,
    input  wire [3:0]   s1_bypass_select,
    input  wire [3:0]   s1_newest_select,
    input  wire         s1_window_select,
    input  wire [41:0]  s1_window_history,
    input  wire         s1_window_good,
    input  wire [1:0]   s1_window_missing,
    input  wire [7:0]   s1_window_seq,
    // S2
    output reg  [3:0]   s2_l1_grant,
    input  wire         s2_l1_hit,
    input  wire         s2_l1_way,
    input  wire [1:0]   s2_l1_conf,
    input  wire [41:0]  s2_l1_history,
    input  wire [9:0]   s2_l1_index,
    input  wire [27:0]  s2_l1_tag,
    input  wire [167:0] bypass_history,
    input  wire [39:0]  bypass_index,
    input  wire [111:0] bypass_tag,
    input  wire [3:0]   bypass_usable,
    input  wire [7:0]   bypass_missing,
    input  wire [167:0] newest_history,
    input  wire [39:0]  newest_index,
    input  wire [111:0] newest_tag,
    input  wire [3:0]   newest_usable,
    input  wire [7:0]   newest_missing,
    output wire         s2_candidate,
    output reg  [47:0]  s2_pc,
    // S3
    output wire         s3_candidate,
    output reg  [47:0]  s3_pc,
    output reg          s3_active,
    output reg  [9:0]   s3_l2_address,
    output reg  [27:0]  s3_l2_tag,
    input  wire [3:0]   s3_l2_grant,
    // S4
    output reg  [3:0]   s4_l2_grant,
    input  wire         s4_l2_hit,
    input  wire [15:0]  s4_l2_fold,
    input  wire [9:0]   s4_l2_fold_index,
    input  wire [27:0]  s4_l2_fold_tag,
    output reg          s4_valid,
    output reg          s4_active,
    output wire         s4_alive,
    output reg  [47:0]  s4_pc,
    output reg  [7:0]   s4_seq,
    output reg          s4_complete,
    output reg  [1:0]   s4_missing,
    output reg          s4_l1_read,
    output reg          s4_l1_hit,
    output reg          s4_l1_way,
    output reg  [1:0]   s4_l1_conf,
    output reg  [41:0]  s4_history,
    output wire [41:0]  s4_next_history,
    output wire         s4_good,
    output wire [41:0]  s4_bypass_history,
    output wire [9:0]   s4_bypass_index,
    output wire [27:0]  s4_bypass_tag,
    output wire         s4_bypass_usable,
    output wire [1:0]   s4_bypass_missing
);

    integer source;

    //------------------------------------------------------------------
    // S1 address hash parts
    //------------------------------------------------------------------
    wire [9:0]  s1_pc_index;
    wire [27:0] s1_pc_tag;

    vp_pc_hash u_pc_hash (
        .pc         (s1_pc),
        .index_part (s1_pc_index),
        .tag_part   (s1_pc_tag)
    );

    //------------------------------------------------------------------
    // S2 registers
    //------------------------------------------------------------------
    reg         s2_valid;
    reg         s2_active;
    reg  [7:0]  s2_seq;
    reg  [9:0]  s2_pc_index;
    reg  [27:0] s2_pc_tag;
    reg         s2_near;
    reg  [3:0]  s2_bypass_select;
    reg  [3:0]  s2_newest_select;
    reg         s2_window_select;
    reg  [41:0] s2_window_history;
    reg         s2_window_good;
    reg  [1:0]  s2_window_missing;
    reg  [7:0]  s2_window_seq;
    wire        s2_clock;

    always @(posedge clock) begin
        if (reset) begin
            s2_valid  <= 1'b0;
            s2_active <= 1'b0;
        end else begin
            s2_valid  <= s1_valid;
            s2_active <= s1_active;
        end
    end

    vp_clock_gate u_s2_gate (
        .clock       (clock),
        .enable      (s1_active | reset),
        .test_enable (scan_en),
        .gated_clock (s2_clock)
    );

    always @(posedge s2_clock) begin
        s2_pc             <= s1_pc;
        s2_seq            <= s1_seq;
        s2_pc_index       <= s1_pc_index;
        s2_pc_tag         <= s1_pc_tag;
        s2_l1_grant       <= s1_l1_grant;
        s2_near           <= s1_near;
        s2_bypass_select  <= s1_bypass_select;
        s2_newest_select  <= s1_newest_select;
        s2_window_select  <= s1_window_select;
        s2_window_history <= s1_window_history;
        s2_window_good    <= s1_window_good;
        s2_window_missing <= s1_window_missing;
        s2_window_seq     <= s1_window_seq;
    end

    //------------------------------------------------------------------
    // S2 squash checks
    //------------------------------------------------------------------
    wire [7:0] s2_age     = s2_seq - squash_tag;
    wire       s2_killed  = squash_active & ~s2_age[7];
    wire [7:0] window_age = s2_window_seq - squash_tag;
    wire       window_killed = squash_active & ~window_age[7];

    assign s2_candidate = s2_active & ~s2_killed;

    //------------------------------------------------------------------
    // S2 window entry found in S1
    //------------------------------------------------------------------
    wire [41:0] window_history = {s2_window_history[41:26] & {16{~window_killed}}, s2_window_history[25:0]};
    wire        window_usable  = s2_window_good & ~window_killed;
    wire [9:0]  window_index;
    wire [27:0] window_tag;

    vp_history_hash u_window_hash (
        .history    (window_history),
        .index_part (window_index),
        .tag_part   (window_tag)
    );

    //------------------------------------------------------------------
    // S2 predecessor select
    //------------------------------------------------------------------
    wire        use_l1  = ~(|s2_bypass_select | |s2_newest_select | s2_window_select);
    wire        l1_read = |s2_l1_grant;
    reg  [41:0] history;
    reg  [9:0]  history_index;
    reg  [27:0] history_tag;
    reg         usable;
    reg  [1:0]  predecessor_missing;

    always @(*) begin
        history             = ({42{use_l1}} & s2_l1_history) | ({42{s2_window_select}} & window_history);
        history_index       = ({10{use_l1}} & s2_l1_index) | ({10{s2_window_select}} & window_index);
        history_tag         = ({28{use_l1}} & s2_l1_tag) | ({28{s2_window_select}} & window_tag);
        usable              = (use_l1 & ~s2_near & l1_read) | (s2_window_select & window_usable);
        predecessor_missing = {2{s2_window_select}} & s2_window_missing;
        for (source = 0; source < 4; source = source + 1) begin
            history             = history | ({42{s2_bypass_select[source]}} & bypass_history[source*42 +: 42])
                                          | ({42{s2_newest_select[source]}} & newest_history[source*42 +: 42]);
            history_index       = history_index | ({10{s2_bypass_select[source]}} & bypass_index[source*10 +: 10])
                                                | ({10{s2_newest_select[source]}} & newest_index[source*10 +: 10]);
            history_tag         = history_tag | ({28{s2_bypass_select[source]}} & bypass_tag[source*28 +: 28])
                                              | ({28{s2_newest_select[source]}} & newest_tag[source*28 +: 28]);
            usable              = usable | (s2_bypass_select[source] & bypass_usable[source])
                                         | (s2_newest_select[source] & newest_usable[source]);
            predecessor_missing = predecessor_missing | ({2{s2_bypass_select[source]}} & bypass_missing[source*2 +: 2])
                                                      | ({2{s2_newest_select[source]}} & newest_missing[source*2 +: 2]);
        end
    end

    // A missing value stays in the history for four shifts. The count is
    // the shifts still needed after the successor's own.
    wire       complete = usable & (predecessor_missing == 2'd0);
    wire [1:0] missing  = ~usable ? 2'd3 : predecessor_missing - {1'b0, |predecessor_missing};

    //------------------------------------------------------------------
    // S3 registers
    //------------------------------------------------------------------
    reg         s3_valid;
    reg         s3_killed;
    reg  [7:0]  s3_seq;
    reg  [41:0] s3_history;
    reg         s3_complete;
    reg  [1:0]  s3_missing;
    reg         s3_l1_read;
    reg         s3_l1_hit;
    reg         s3_l1_way;
    reg  [1:0]  s3_l1_conf;
    wire        s3_clock;

    always @(posedge clock) begin
        if (reset) begin
            s3_valid  <= 1'b0;
            s3_active <= 1'b0;
            s3_killed <= 1'b0;
        end else begin
            s3_valid  <= s2_valid;
            s3_active <= s2_active;
            s3_killed <= s2_killed;
        end
    end

    vp_clock_gate u_s3_gate (
        .clock       (clock),
        .enable      (s2_active | reset),
        .test_enable (scan_en),
        .gated_clock (s3_clock)
    );

    // Bank from the address, index from the hash
    always @(posedge s3_clock) begin
        s3_pc         <= s2_pc;
        s3_seq        <= s2_seq;
        s3_history    <= history;
        s3_l2_address <= {s2_pc_index[9:2] ^ history_index[9:2], s2_pc[1:0] ^ s2_pc[3:2]};
        s3_l2_tag     <= s2_pc_tag ^ history_tag;
        s3_complete   <= complete;
        s3_missing    <= missing;
        s3_l1_read    <= l1_read;
        s3_l1_hit     <= s2_l1_hit;
        s3_l1_way     <= s2_l1_way;
        s3_l1_conf    <= s2_l1_conf;
    end

    wire [7:0] s3_age = s3_seq - squash_tag;
    wire       s3_dead = s3_killed | (squash_active & ~s3_age[7]);

    assign s3_candidate = s3_active & ~s3_dead;

    //------------------------------------------------------------------
    // S4 registers
    //------------------------------------------------------------------
    reg  s4_killed;
    wire s4_clock;

    always @(posedge clock) begin
        if (reset) begin
            s4_valid  <= 1'b0;
            s4_active <= 1'b0;
            s4_killed <= 1'b0;
        end else begin
            s4_valid  <= s3_valid;
            s4_active <= s3_active;
            s4_killed <= s3_dead;
        end
    end

    vp_clock_gate u_s4_gate (
        .clock       (clock),
        .enable      (s3_active | reset),
        .test_enable (scan_en),
        .gated_clock (s4_clock)
    );

    always @(posedge s4_clock) begin
        s4_pc       <= s3_pc;
        s4_seq      <= s3_seq;
        s4_history  <= s3_history;
        s4_complete <= s3_complete;
        s4_missing  <= s3_missing;
        s4_l1_read  <= s3_l1_read;
        s4_l1_hit   <= s3_l1_hit;
        s4_l1_way   <= s3_l1_way;
        s4_l1_conf  <= s3_l1_conf;
        s4_l2_grant <= s3_l2_grant;
    end

    wire [7:0] s4_age = s4_seq - squash_tag;

    assign s4_alive = s4_active & ~s4_killed & ~(squash_active & ~s4_age[7]);

    //------------------------------------------------------------------
    // S4 history for successors and the window
    //------------------------------------------------------------------
    // The L2 fold is zero unless the slot won its bank and hit
    vp_history_shift u_shift (
        .history    (s4_history),
        .value_fold (s4_l2_fold),
        .shifted    (s4_next_history)
    );

    assign s4_good = s4_l2_hit;

    // Hash the older fields early and add the late value fold last
    wire        bypass_take = s4_alive;
    wire [9:0]  older_index;
    wire [27:0] older_tag;

    vp_history_hash u_bypass_hash (
        .history    ({16'b0, s4_next_history[25:0]}),
        .index_part (older_index),
        .tag_part   (older_tag)
    );

    assign s4_bypass_history = {s4_l2_fold & {16{bypass_take}}, s4_next_history[25:0]};
    assign s4_bypass_index   = older_index ^ (s4_l2_fold_index & {10{bypass_take}});
    assign s4_bypass_tag     = older_tag ^ (s4_l2_fold_tag & {28{bypass_take}});
    assign s4_bypass_usable  = s4_good & s4_alive;
    assign s4_bypass_missing = s4_missing;

endmodule

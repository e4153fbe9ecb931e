//------------------------------------------------------------------
// vp_training.v  Training unit, T1 to T3 of both slots
//------------------------------------------------------------------
module vp_training (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         sweep_active,
    // T1 port registers
    input  wire [1:0]   t1_valid,
    input  wire [95:0]  t1_pc,
    input  wire [127:0] t1_result,
    input  wire [103:0] t1_context,
    input  wire [127:0] t1_predicted,
    // T1 L1 reads
    output wire [1:0]   t1_read,
    output wire [3:0]   t1_bank,
    output wire [13:0]  t1_set,
    // T2 L1 update
    input  wire [511:0] t2_entries,
    output wire [1:0]   t2_write,
    output wire [3:0]   t2_bank_out,
    output wire [13:0]  t2_set_out,
    output wire [255:0] t2_set_data,
    // T3 L2 writes
    output reg  [1:0]   t3_write,
    output wire [3:0]   t3_bank,
    output wire [15:0]  t3_index,
    output wire [63:0]  t3_tag,
    output wire [127:0] t3_value
);

    genvar slot;

    //------------------------------------------------------------------
    // T1 address fields and L2 decision
    //------------------------------------------------------------------
    wire [1:0]   t1_active = t1_valid & {2{~sweep_active}};
    wire [37:0]  t1_tag;
    wire [1:0]   t1_correct;
    wire [31:0]  t1_fold;
    wire [1:0]   t1_l2_write;
    wire [19:0]  t1_l2_hash;
    wire [63:0]  t1_l2_tag;

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : decide
            wire [47:0] pc      = t1_pc[slot*48 +: 48];
            wire [63:0] result  = t1_result[slot*64 +: 64];
            wire [51:0] update_context = t1_context[slot*52 +: 52];
            wire [9:0]  pc_index;
            wire [27:0] pc_tag;
            wire [9:0]  history_index;
            wire [27:0] history_tag;

            assign t1_bank[slot*2 +: 2]  = pc[1:0] ^ pc[3:2];
            assign t1_set[slot*7 +: 7]   = pc[10:4];
            assign t1_tag[slot*19 +: 19] = pc[29:11] ^ {1'b0, pc[47:30]};
            assign t1_correct[slot]      = t1_predicted[slot*64 +: 64] == result;

            vp_value_fold u_fold (
                .value (result),
                .fold  (t1_fold[slot*16 +: 16])
            );

            vp_pc_hash u_pc_hash (
                .pc         (pc),
                .index_part (pc_index),
                .tag_part   (pc_tag)
            );

            vp_history_hash u_history_hash (
                .history    (update_context[41:0]),
                .index_part (history_index),
                .tag_part   (history_tag)
            );

            // A confirmed entry at full confidence needs no write
            wire       l2_read   = update_context[47];
            wire       l2_hit    = update_context[48];
            wire [2:0] l2_conf   = update_context[51:49];
            wire       confirmed = l2_hit & t1_correct[slot];

            assign t1_l2_write[slot]       = t1_active[slot] & l2_read & ~(confirmed & (l2_conf == 3'd7));
            assign t1_l2_hash[slot*10 +: 10] = pc_index ^ history_index;
            assign t1_l2_tag[slot*32 +: 32]  = {1'b1, confirmed ? l2_conf + 3'd1 : 3'd0, pc_tag ^ history_tag};
        end
    endgenerate

    // Slot 1 shares the read of slot 0 on the same set, and loses a bank taken for another set
    wire same_bank = t1_bank[1:0] == t1_bank[3:2];
    wire same_set  = t1_set[6:0] == t1_set[13:7];
    wire t1_share  = t1_active[0] & t1_active[1] & same_bank & same_set;
    wire t1_lost   = t1_active[0] & same_bank & ~same_set;

    assign t1_read = {t1_active[1] & ~t1_lost, t1_active[0]};

    //------------------------------------------------------------------
    // T2 registers
    //------------------------------------------------------------------
    reg  [1:0]   t2_active;
    reg          t2_read;
    reg          t2_share;
    reg  [1:0]   t2_l2_write;
    wire [3:0]   t2_bank;
    wire [13:0]  t2_set;
    wire [37:0]  t2_tag;
    wire [1:0]   t2_correct;
    wire [31:0]  t2_fold;
    wire [19:0]  t2_l2_hash;
    wire [63:0]  t2_l2_tag;
    wire [127:0] t2_value;

    always @(posedge clock) begin
        if (reset) begin
            t2_active   <= 2'b0;
            t2_read     <= 1'b0;
            t2_share    <= 1'b0;
            t2_l2_write <= 2'b0;
        end else begin
            t2_active   <= t1_active;
            t2_read     <= t1_read[1];
            t2_share    <= t1_share;
            t2_l2_write <= t1_l2_write;
        end
    end

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : t2_stage
            wire        t2_clock;
            reg  [1:0]  bank;
            reg  [6:0]  set;
            reg  [18:0] tag;
            reg         correct;
            reg  [15:0] fold;
            reg  [9:0]  l2_hash;
            reg  [31:0] l2_tag;
            reg  [63:0] value;

            vp_clock_gate u_gate (
                .clock       (clock),
                .enable      (t1_active[slot] | reset),
                .test_enable (scan_en),
                .gated_clock (t2_clock)
            );

            always @(posedge t2_clock) begin
                bank    <= t1_bank[slot*2 +: 2];
                set     <= t1_set[slot*7 +: 7];
                tag     <= t1_tag[slot*19 +: 19];
                correct <= t1_correct[slot];
                fold    <= t1_fold[slot*16 +: 16];
                l2_hash <= t1_l2_hash[slot*10 +: 10];
                l2_tag  <= t1_l2_tag[slot*32 +: 32];
                value   <= t1_result[slot*64 +: 64];
            end

            assign t2_bank[slot*2 +: 2]     = bank;
            assign t2_set[slot*7 +: 7]      = set;
            assign t2_tag[slot*19 +: 19]    = tag;
            assign t2_correct[slot]         = correct;
            assign t2_fold[slot*16 +: 16]   = fold;
            assign t2_l2_hash[slot*10 +: 10] = l2_hash;
            assign t2_l2_tag[slot*32 +: 32]  = l2_tag;
            assign t2_value[slot*64 +: 64]   = value;
        end
    endgenerate

    //------------------------------------------------------------------
    // T2 forwarding of the writes made at the last edge
    //------------------------------------------------------------------
    reg  [1:0]   record_valid;
    reg  [3:0]   record_bank;
    reg  [13:0]  record_set;
    reg  [255:0] record_data;
    wire [255:0] set_entries;

    // Read data of each slot's bank, then the newer word of a matching record
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : bank_select
            wire [1:0] select = t2_bank[slot*2 +: 2];

            assign set_entries[slot*128 +: 128] = ({128{select == 2'd0}} & t2_entries[127:0])
                                                | ({128{select == 2'd1}} & t2_entries[255:128])
                                                | ({128{select == 2'd2}} & t2_entries[383:256])
                                                | ({128{select == 2'd3}} & t2_entries[511:384]);
        end
    endgenerate

    wire [255:0] forwarded;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : forward
            // Index is training slot * 2 + way
            localparam WAY        = slot % 2;
            wire [1:0] owner_bank = t2_bank[(slot/2)*2 +: 2];
            wire [6:0] owner_set  = t2_set[(slot/2)*7 +: 7];
            wire       from0 = record_valid[0] & (record_bank[1:0] == owner_bank) & (record_set[6:0] == owner_set);
            wire       from1 = record_valid[1] & (record_bank[3:2] == owner_bank) & (record_set[13:7] == owner_set);

            assign forwarded[slot*64 +: 64] = ({64{from0}} & record_data[WAY*64 +: 64])
                                            | ({64{from1}} & record_data[128 + WAY*64 +: 64])
                                            | ({64{~from0 & ~from1}} & set_entries[slot*64 +: 64]);
        end
    endgenerate

    //------------------------------------------------------------------
    // T2 update of slot 0, then slot 1 on the result
    //------------------------------------------------------------------
    wire        way0;
    wire [63:0] entry0;
    wire        way1;
    wire [63:0] entry1;

    vp_l1_update u_update0 (
        .way0_entry (forwarded[63:0]),
        .way1_entry (forwarded[127:64]),
        .tag        (t2_tag[18:0]),
        .correct    (t2_correct[0]),
        .value_fold (t2_fold[15:0]),
        .way        (way0),
        .entry      (entry0)
    );

    // Set of slot 0 after its update
    wire [63:0] after0_way0 = way0 ? forwarded[63:0] : entry0;
    wire [63:0] after0_way1 = way0 ? entry0 : forwarded[127:64];

    wire [63:0] before1_way0 = t2_share ? after0_way0 : forwarded[191:128];
    wire [63:0] before1_way1 = t2_share ? after0_way1 : forwarded[255:192];

    vp_l1_update u_update1 (
        .way0_entry (before1_way0),
        .way1_entry (before1_way1),
        .tag        (t2_tag[37:19]),
        .correct    (t2_correct[1]),
        .value_fold (t2_fold[31:16]),
        .way        (way1),
        .entry      (entry1)
    );

    wire [63:0] after1_way0 = way1 ? before1_way0 : entry1;
    wire [63:0] after1_way1 = way1 ? entry1 : before1_way1;

    // Both ways of the set are written, the untouched one with its current
    // word, so the write enables and addresses do not wait for the tag
    // compare. Slot 1 already holds slot 0's update when they share a set.
    assign t2_write    = {t2_read, t2_active[0] & ~t2_share};
    assign t2_bank_out = t2_bank;
    assign t2_set_out  = t2_set;
    assign t2_set_data = {after1_way1, after1_way0, after0_way1, after0_way0};

    //------------------------------------------------------------------
    // Forwarding records
    //------------------------------------------------------------------
    wire record_clock;

    always @(posedge clock) begin
        if (reset)
            record_valid <= 2'b0;
        else
            record_valid <= t2_write;
    end

    vp_clock_gate u_record_gate (
        .clock       (clock),
        .enable      (|t2_active | reset),
        .test_enable (scan_en),
        .gated_clock (record_clock)
    );

    always @(posedge record_clock) begin
        record_bank  <= t2_bank;
        record_set   <= t2_set;
        record_data  <= t2_set_data;
    end

    //------------------------------------------------------------------
    // T3 L2 writes
    //------------------------------------------------------------------
    always @(posedge clock) begin
        if (reset)
            t3_write <= 2'b0;
        else
            t3_write <= t2_l2_write;
    end

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : t3_stage
            wire        t3_clock;
            reg  [9:0]  l2_hash;
            reg  [31:0] l2_tag;
            reg  [63:0] l2_value;

            vp_clock_gate u_gate (
                .clock       (clock),
                .enable      (t2_l2_write[slot] | reset),
                .test_enable (scan_en),
                .gated_clock (t3_clock)
            );

            always @(posedge t3_clock) begin
                l2_hash  <= t2_l2_hash[slot*10 +: 10];
                l2_tag   <= t2_l2_tag[slot*32 +: 32];
                l2_value <= t2_value[slot*64 +: 64];
            end

            assign t3_bank[slot*2 +: 2]    = l2_hash[1:0];
            assign t3_index[slot*8 +: 8]   = l2_hash[9:2];
            assign t3_tag[slot*32 +: 32]   = l2_tag;
            assign t3_value[slot*64 +: 64] = l2_value;
        end
    endgenerate

endmodule

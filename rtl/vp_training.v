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
    genvar ring;
    genvar place;
    genvar kept;

    //------------------------------------------------------------------
    // T1 address fields and L2 decision
    //------------------------------------------------------------------
    wire [1:0]   t1_active = t1_valid & {2{~sweep_active}};
    wire [37:0]  t1_tag;
    wire [1:0]   t1_correct;
    wire [31:0]  t1_fold;
    wire [1:0]   t1_l2_write;
    wire [19:0]  t1_l2_address;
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
            // Bank from the address, index from the hash
            assign t1_l2_address[slot*10 +: 10] = {pc_index[9:2] ^ history_index[9:2], pc[1:0] ^ pc[3:2]};
            assign t1_l2_tag[slot*32 +: 32]  = {1'b1, confirmed ? l2_conf + 3'd1 : 3'd0, pc_tag ^ history_tag};
        end
    endgenerate

    // Slot 1 shares slot 0's set on the same set, and leaves L1 unchanged on another set of that bank
    wire same_bank = t1_bank[1:0] == t1_bank[3:2];
    wire same_set  = t1_set[6:0] == t1_set[13:7];
    wire t1_share  = t1_active[0] & t1_active[1] & same_bank & same_set;
    wire t1_lost   = t1_active[0] & same_bank & ~same_set;
    wire [1:0] t1_update = {t1_active[1] & ~t1_lost, t1_active[0]};
    wire [1:0] t1_held;

    assign t1_read = t1_update & ~t1_held;

    //------------------------------------------------------------------
    // T2 registers
    //------------------------------------------------------------------
    reg  [1:0]   t2_active;
    reg          t2_update1;
    reg          t2_share;
    reg  [1:0]   t2_l2_write;
    wire [3:0]   t2_bank;
    wire [13:0]  t2_set;
    wire [37:0]  t2_tag;
    wire [1:0]   t2_correct;
    wire [31:0]  t2_fold;
    wire [19:0]  t2_l2_address;
    wire [63:0]  t2_l2_tag;
    wire [127:0] t2_value;
    wire [13:0]  t2_source;
    wire [5:0]   t2_place;

    always @(posedge clock) begin
        if (reset) begin
            t2_active   <= 2'b0;
            t2_update1  <= 1'b0;
            t2_share    <= 1'b0;
            t2_l2_write <= 2'b0;
        end else begin
            t2_active   <= t1_active;
            t2_update1  <= t1_update[1];
            t2_share    <= t1_share;
            t2_l2_write <= t1_l2_write;
        end
    end

    // Both ways of the set are written, the untouched one with its current
    // word, so the write enables and addresses do not wait for the tag
    // compare. Slot 1 already holds slot 0's update when they share a set.
    assign t2_write    = {t2_update1, t2_active[0] & ~t2_share};
    assign t2_bank_out = t2_bank;
    assign t2_set_out  = t2_set;

    //------------------------------------------------------------------
    // T1 source of each slot's set
    //------------------------------------------------------------------
    // The updates now in T2 write at the end of this cycle, the edge on
    // which this read is sampled, so a match takes their words in T2
    // instead of the bank's. Each bank's ring is matched as it will stand
    // after this edge: the pending set enters it, and the place it enters
    // no longer counts. Bits 3:0 select a bank, 4 and 5 the words of
    // training slot 0 and 1, and 6 the ring.
    reg  [1:0]    pending_write;
    reg  [3:0]    pending_bank;
    reg  [13:0]   pending_set;
    reg  [255:0]  record_data;
    reg  [11:0]   ring_valid;
    reg  [7:0]    ring_next;
    wire [83:0]   ring_set;
    wire [1535:0] ring_words;
    wire [3:0]    entering;
    wire [11:0]   displaced;
    wire [13:0]   t1_source;
    wire [5:0]    t1_place;

    generate
        for (place = 0; place < 12; place = place + 1) begin : ring_displaced
            assign displaced[place] = entering[place / 3] & (ring_next[(place / 3)*2 +: 2] == 2'(place % 3));
        end

        for (slot = 0; slot < 2; slot = slot + 1) begin : source_match
            wire [1:0]  bank     = t1_bank[slot*2 +: 2];
            wire [6:0]  set      = t1_set[slot*7 +: 7];
            wire        from0    = t2_write[0] & (t2_bank[1:0] == bank) & (t2_set[6:0] == set);
            wire        from1    = t2_write[1] & (t2_bank[3:2] == bank) & (t2_set[13:7] == set);
            wire        pending0 = pending_write[0] & (pending_bank[1:0] == bank) & (pending_set[6:0] == set);
            wire        pending1 = pending_write[1] & (pending_bank[3:2] == bank) & (pending_set[13:7] == set);
            wire [11:0] ring_match;
            wire [2:0]  place_match;
            wire [2:0]  next_place;
            wire [3:0]  banks    = {bank == 2'd3, bank == 2'd2, bank == 2'd1, bank == 2'd0};

            for (place = 0; place < 12; place = place + 1) begin : ring_compare
                assign ring_match[place] = banks[place / 3] & ring_valid[place] & ~displaced[place]
                                         & (ring_set[place*7 +: 7] == set);
            end

            for (place = 0; place < 3; place = place + 1) begin : ring_place
                assign place_match[place] = ring_match[place] | ring_match[3 + place]
                                          | ring_match[6 + place] | ring_match[9 + place];
                assign next_place[place]  = ring_next[bank*2 +: 2] == 2'(place);
            end

            wire forward = from0 | from1;
            wire entered = pending0 | pending1;
            wire held    = ~forward & (entered | |ring_match);

            assign t1_held[slot]            = forward | held;
            assign t1_source[slot*7 +: 7]   = {held, from1, from0, banks & {4{~forward & ~held}}};
            assign t1_place[slot*3 +: 3]    = entered ? next_place : place_match;
        end
    endgenerate

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : t2_stage
            wire        t2_clock;
            reg  [1:0]  bank;
            reg  [6:0]  set;
            reg  [18:0] tag;
            reg         correct;
            reg  [15:0] fold;
            reg  [9:0]  l2_address;
            reg  [31:0] l2_tag;
            reg  [63:0] value;
            reg  [6:0]  source;
            reg  [2:0]  ring_place;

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
                l2_address <= t1_l2_address[slot*10 +: 10];
                l2_tag  <= t1_l2_tag[slot*32 +: 32];
                value   <= t1_result[slot*64 +: 64];
                source  <= t1_source[slot*7 +: 7];
                ring_place <= t1_place[slot*3 +: 3];
            end

            assign t2_bank[slot*2 +: 2]      = bank;
            assign t2_set[slot*7 +: 7]       = set;
            assign t2_tag[slot*19 +: 19]     = tag;
            assign t2_correct[slot]          = correct;
            assign t2_fold[slot*16 +: 16]    = fold;
            assign t2_l2_address[slot*10 +: 10] = l2_address;
            assign t2_l2_tag[slot*32 +: 32]  = l2_tag;
            assign t2_value[slot*64 +: 64]   = value;
            assign t2_source[slot*7 +: 7]    = source;
            assign t2_place[slot*3 +: 3]     = ring_place;
        end
    endgenerate

    //------------------------------------------------------------------
    // T2 ring read
    //------------------------------------------------------------------
    // At most one updating slot in T2 takes words from a bank's ring, since
    // two slots on one bank share a set or the second leaves L1 unchanged.
    // An idle or refused slot keeps stale select bits, so it is masked.
    wire [511:0] ring_out;
    wire [255:0] t2_ring_words;

    generate
        for (ring = 0; ring < 4; ring = ring + 1) begin : ring_read
            wire [2:0]   select = ({3{t2_active[0] & t2_source[6] & (t2_bank[1:0] == ring)}} & t2_place[2:0])
                                | ({3{t2_update1 & t2_source[13] & (t2_bank[3:2] == ring)}} & t2_place[5:3]);
            wire [383:0] words  = ring_words[ring*384 +: 384];

            assign ring_out[ring*128 +: 128] = ({128{select[0]}} & words[127:0])
                                              | ({128{select[1]}} & words[255:128])
                                              | ({128{select[2]}} & words[383:256]);
        end

        for (slot = 0; slot < 2; slot = slot + 1) begin : ring_slot
            assign t2_ring_words[slot*128 +: 128] = ring_out[t2_bank[slot*2 +: 2]*128 +: 128];
        end
    endgenerate

    //------------------------------------------------------------------
    // T2 set of each slot
    //------------------------------------------------------------------
    wire [255:0] forwarded;

    // Index is training slot * 2 + way
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : forward
            localparam WAY  = slot % 2;
            localparam BASE = (slot / 2) * 7;

            assign forwarded[slot*64 +: 64] = ({64{t2_source[BASE]}} & t2_entries[WAY*64 +: 64])
                                            | ({64{t2_source[BASE + 1]}} & t2_entries[128 + WAY*64 +: 64])
                                            | ({64{t2_source[BASE + 2]}} & t2_entries[256 + WAY*64 +: 64])
                                            | ({64{t2_source[BASE + 3]}} & t2_entries[384 + WAY*64 +: 64])
                                            | ({64{t2_source[BASE + 4]}} & record_data[WAY*64 +: 64])
                                            | ({64{t2_source[BASE + 5]}} & record_data[128 + WAY*64 +: 64])
                                            | ({64{t2_source[BASE + 6]}} & t2_ring_words[(slot / 2)*128 + WAY*64 +: 64]);
        end
    endgenerate

    //------------------------------------------------------------------
    // T2 update of slot 0
    //------------------------------------------------------------------
    wire [63:0] slot0_way0 = forwarded[63:0];
    wire [63:0] slot0_way1 = forwarded[127:64];
    wire [63:0] slot1_way0 = forwarded[191:128];
    wire [63:0] slot1_way1 = forwarded[255:192];
    wire        hit0;
    wire        way0;
    wire [63:0] after0_way0;
    wire [63:0] after0_way1;
    wire [63:0] entry0_in_way0;
    wire [63:0] entry0_in_way1;

    vp_l1_update u_update0 (
        .way0_entry (slot0_way0),
        .way1_entry (slot0_way1),
        .tag        (t2_tag[18:0]),
        .correct    (t2_correct[0]),
        .value_fold (t2_fold[15:0]),
        .hit        (hit0),
        .way        (way0),
        .entry      (),
        .way0_after (after0_way0),
        .way1_after (after0_way1)
    );

    // Slot 0's entry in a given way is its update with the other way
    // empty, since it takes that way only when the other way missed.
    vp_l1_update u_update0_way0 (
        .way0_entry (slot0_way0),
        .way1_entry (64'b0),
        .tag        (t2_tag[18:0]),
        .correct    (t2_correct[0]),
        .value_fold (t2_fold[15:0]),
        .hit        (),
        .way        (),
        .entry      (entry0_in_way0),
        .way0_after (),
        .way1_after ()
    );

    vp_l1_update u_update0_way1 (
        .way0_entry (64'b0),
        .way1_entry (slot0_way1),
        .tag        (t2_tag[18:0]),
        .correct    (t2_correct[0]),
        .value_fold (t2_fold[15:0]),
        .hit        (),
        .way        (),
        .entry      (entry0_in_way1),
        .way0_after (),
        .way1_after ()
    );

    //------------------------------------------------------------------
    // T2 update of slot 1
    //------------------------------------------------------------------
    // Slot 1 is updated once for each way that slot 0 may take, in
    // parallel with slot 0, and slot 0's way picks the result at the end
    // instead of feeding a second tag compare. A shared set reads the same
    // words for both slots, so slot 0's new entry replaces the way it
    // takes, and a miss of slot 0 ages the other way. On a set of its own
    // both updates see slot 1's words and agree.
    wire        aged    = t2_share & ~hit0;
    wire [63:0] lowered1_way0 = {slot1_way0[63:44], slot1_way0[43:42] - {1'b0, |slot1_way0[43:42]}, slot1_way0[41:0]};
    wire [63:0] lowered1_way1 = {slot1_way1[63:44], slot1_way1[43:42] - {1'b0, |slot1_way1[43:42]}, slot1_way1[41:0]};
    wire [63:0] before1_way0  = t2_share ? entry0_in_way0 : slot1_way0;
    wire [63:0] before1_way1  = t2_share ? entry0_in_way1 : slot1_way1;
    wire [63:0] kept1_way0    = aged ? lowered1_way0 : slot1_way0;
    wire [63:0] kept1_way1    = aged ? lowered1_way1 : slot1_way1;
    wire [63:0] after1_way0_a;
    wire [63:0] after1_way1_a;
    wire [63:0] after1_way0_b;
    wire [63:0] after1_way1_b;

    vp_l1_update u_update1_way0 (
        .way0_entry (before1_way0),
        .way1_entry (kept1_way1),
        .tag        (t2_tag[37:19]),
        .correct    (t2_correct[1]),
        .value_fold (t2_fold[31:16]),
        .hit        (),
        .way        (),
        .entry      (),
        .way0_after (after1_way0_a),
        .way1_after (after1_way1_a)
    );

    vp_l1_update u_update1_way1 (
        .way0_entry (kept1_way0),
        .way1_entry (before1_way1),
        .tag        (t2_tag[37:19]),
        .correct    (t2_correct[1]),
        .value_fold (t2_fold[31:16]),
        .hit        (),
        .way        (),
        .entry      (),
        .way0_after (after1_way0_b),
        .way1_after (after1_way1_b)
    );

    //------------------------------------------------------------------
    // T2 write data of slot 1
    //------------------------------------------------------------------
    // Slot 0 counts as way 0 when the sets differ.
    wire        shared_way1 = t2_share & way0;
    wire [63:0] after1_way0 = shared_way1 ? after1_way0_b : after1_way0_a;
    wire [63:0] after1_way1 = shared_way1 ? after1_way1_b : after1_way1_a;

    assign t2_set_data = {after1_way1, after1_way0, after0_way1, after0_way0};

    //------------------------------------------------------------------
    // Forwarding records
    //------------------------------------------------------------------
    wire record_clock;

    vp_clock_gate u_record_gate (
        .clock       (clock),
        .enable      (|t2_active | reset),
        .test_enable (scan_en),
        .gated_clock (record_clock)
    );

    always @(posedge record_clock) begin
        record_data  <= t2_set_data;
        pending_bank <= t2_bank;
        pending_set  <= t2_set;
    end

    always @(posedge clock) begin
        if (reset)
            pending_write <= 2'b0;
        else
            pending_write <= t2_write;
    end

    //------------------------------------------------------------------
    // Rings of written sets
    //------------------------------------------------------------------
    // A pending set takes the next of the three places of its bank's ring,
    // and an older copy of it leaves the ring. Only one slot writes a bank
    // at an edge.
    generate
        for (ring = 0; ring < 4; ring = ring + 1) begin : ring_bank
            wire        from0 = pending_write[0] & (pending_bank[1:0] == ring);
            wire [6:0]  set   = from0 ? pending_set[6:0] : pending_set[13:7];
            wire [127:0] words = from0 ? record_data[127:0] : record_data[255:128];

            assign entering[ring] = from0 | (pending_write[1] & (pending_bank[3:2] == ring));

            for (place = 0; place < 3; place = place + 1) begin : entry
                localparam INDEX = ring*3 + place;
                wire        entry_clock;
                wire        load = entering[ring] & (ring_next[ring*2 +: 2] == place);
                reg  [6:0]  entry_set;
                reg  [127:0] entry_words;

                vp_clock_gate u_gate (
                    .clock       (clock),
                    .enable      (load | reset),
                    .test_enable (scan_en),
                    .gated_clock (entry_clock)
                );

                always @(posedge entry_clock) begin
                    entry_set   <= set;
                    entry_words <= words;
                end

                always @(posedge clock) begin
                    if (reset)
                        ring_valid[INDEX] <= 1'b0;
                    else if (load)
                        ring_valid[INDEX] <= 1'b1;
                    else if (entering[ring] & (entry_set == set))
                        ring_valid[INDEX] <= 1'b0;
                end

                assign ring_set[INDEX*7 +: 7]       = entry_set;
                assign ring_words[INDEX*128 +: 128] = entry_words;
            end

            always @(posedge clock) begin
                if (reset)
                    ring_next[ring*2 +: 2] <= 2'd0;
                else
                    ring_next[ring*2 +: 2] <= ~entering[ring] ? ring_next[ring*2 +: 2]
                                            : (ring_next[ring*2 +: 2] == 2'd2) ? 2'd0
                                            : ring_next[ring*2 +: 2] + 2'd1;
            end
        end
    endgenerate

    //------------------------------------------------------------------
    // Kept L2 writes
    //------------------------------------------------------------------
    // Each bank keeps its last two writes, at different indices, in two
    // entries. A write replaces the newer entry when that has its index,
    // else the older one, which then becomes the newer. A pointer marks
    // the newer entry, so no entry is ever copied.
    wire [1:0]   t3_done;
    wire [839:0] kept_entries;
    wire [7:0]   kept_load;

    // Writes made at this edge, without a slot 1 write that lost its bank
    assign t3_done = {t3_write[1] & ~(t3_write[0] & (t3_bank[1:0] == t3_bank[3:2])), t3_write[0]};

    generate
        for (place = 0; place < 4; place = place + 1) begin : kept_write
            wire         by0     = t3_done[0] & (t3_bank[1:0] == place);
            wire         by1     = t3_done[1] & (t3_bank[3:2] == place);
            wire [209:0] entries = kept_entries[place*210 +: 210];
            wire [8:0]   newer;
            wire         same_index;
            wire         target;
            reg          newest;

            // Valid and index of the newer entry
            assign newer      = newest ? entries[209:201] : entries[104:96];
            assign same_index = newer[8] & (newer[7:0] == (by1 ? t3_index[15:8] : t3_index[7:0]));
            assign target     = same_index ? newest : ~newest;

            assign kept_load[place*2 +: 2] = {2{by0 | by1}} & {target, ~target};

            // Any pointer value works after a reset, which leaves both
            // entries invalid. It is reset only to stay known in simulation.
            always @(posedge clock) begin
                if (reset)
                    newest <= 1'b0;
                else if (by0 | by1)
                    newest <= target;
            end

            // Valid, index, tag word, value
            for (kept = 0; kept < 2; kept = kept + 1) begin : kept_entry
                wire        entry_clock;
                reg         valid;
                reg  [7:0]  index;
                reg  [31:0] tag;
                reg  [63:0] value;

                vp_clock_gate u_gate (
                    .clock       (clock),
                    .enable      (kept_load[place*2 + kept] | reset),
                    .test_enable (scan_en),
                    .gated_clock (entry_clock)
                );

                always @(posedge entry_clock) begin
                    if (reset)
                        valid <= 1'b0;
                    else
                        valid <= 1'b1;
                    index <= by1 ? t3_index[15:8] : t3_index[7:0];
                    tag   <= by1 ? t3_tag[63:32] : t3_tag[31:0];
                    value <= by1 ? t3_value[127:64] : t3_value[63:0];
                end

                assign kept_entries[(place*2 + kept)*105 +: 105] = {valid, index, tag, value};
            end
        end
    endgenerate

    //------------------------------------------------------------------
    // T2 compare with the kept L2 writes
    //------------------------------------------------------------------
    // Each write meets its bank's entries as they stand after this edge,
    // with the T3 write of the bank in place of the entry that it loads.
    // At most one of them has the write's index, since the entry that a
    // write does not replace never has that index.
    wire [1:0]  t2_skip;
    wire [5:0]  t2_l2_conf;

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : follow
            wire [1:0]   bank       = t2_l2_address[slot*10 +: 2];
            wire [7:0]   index      = t2_l2_address[slot*10+2 +: 8];
            wire [31:0]  word       = t2_l2_tag[slot*32 +: 32];
            wire [63:0]  value      = t2_value[slot*64 +: 64];
            wire         from0      = t3_done[0] & (t3_bank[1:0] == bank) & (t3_index[7:0] == index);
            wire         from1      = t3_done[1] & (t3_bank[3:2] == bank) & (t3_index[15:8] == index);
            wire [7:0]   from_kept;

            // Each entry is matched on its own before the bank is chosen,
            // so that no bank select fans out over whole entries.
            for (kept = 0; kept < 8; kept = kept + 1) begin : kept_match
                assign from_kept[kept] = ~from0 & ~from1 & (bank == 2'(kept / 2)) & kept_entries[kept*105 + 104]
                                       & (kept_entries[kept*105 + 96 +: 8] == index);
            end

            wire [94:0]  found      = ({95{from0}} & {t3_tag[30:0], t3_value[63:0]})
                                    | ({95{from1}} & {t3_tag[62:32], t3_value[127:64]})
                                    | ({95{from_kept[0]}} & kept_entries[94:0])
                                    | ({95{from_kept[1]}} & kept_entries[199:105])
                                    | ({95{from_kept[2]}} & kept_entries[304:210])
                                    | ({95{from_kept[3]}} & kept_entries[409:315])
                                    | ({95{from_kept[4]}} & kept_entries[514:420])
                                    | ({95{from_kept[5]}} & kept_entries[619:525])
                                    | ({95{from_kept[6]}} & kept_entries[724:630])
                                    | ({95{from_kept[7]}} & kept_entries[829:735]);
            wire [2:0]   found_conf = found[94:92];

            // An entry loaded at this edge drops out after the compare,
            // which keeps the load decision off the select path.
            wire         present    = from0 | from1 | |(from_kept & ~kept_load);
            wire         same       = present & (found[91:0] == {word[27:0], value});

            // Only an increment leaves T1 with a nonzero confidence. It
            // counts on from the kept confidence and is skipped at 7, and
            // any other write equals a kept word only at confidence 0.
            wire         increment  = |word[30:28];

            assign t2_skip[slot]           = same & (found_conf == {3{increment}});
            assign t2_l2_conf[slot*3 +: 3] = (same & increment) ? found_conf + 3'd1 : word[30:28];
        end
    endgenerate

    //------------------------------------------------------------------
    // T3 L2 writes
    //------------------------------------------------------------------
    always @(posedge clock) begin
        if (reset)
            t3_write <= 2'b0;
        else
            t3_write <= t2_l2_write & ~t2_skip;
    end

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : t3_stage
            wire        t3_clock;
            reg  [9:0]  l2_address;
            reg  [31:0] l2_tag;
            reg  [63:0] l2_value;

            vp_clock_gate u_gate (
                .clock       (clock),
                .enable      (t2_l2_write[slot] | reset),
                .test_enable (scan_en),
                .gated_clock (t3_clock)
            );

            always @(posedge t3_clock) begin
                l2_address <= t2_l2_address[slot*10 +: 10];
                l2_tag     <= {t2_l2_tag[slot*32+31], t2_l2_conf[slot*3 +: 3], t2_l2_tag[slot*32 +: 28]};
                l2_value   <= t2_value[slot*64 +: 64];
            end

            assign t3_bank[slot*2 +: 2]    = l2_address[1:0];
            assign t3_index[slot*8 +: 8]   = l2_address[9:2];
            assign t3_tag[slot*32 +: 32]   = l2_tag;
            assign t3_value[slot*64 +: 64] = l2_value;
        end
    endgenerate

endmodule

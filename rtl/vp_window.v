//------------------------------------------------------------------
// vp_window.v  Speculative window of in-flight instances
//------------------------------------------------------------------
module vp_window #(
    parameter WINDOW_ENTRIES = 16
) (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         squash_active,
    input  wire [7:0]   squash_tag,
    // Search by the S1 requests
    input  wire [191:0] search_pc,
    output wire [3:0]   found,
    output wire [167:0] found_history,
    output wire [3:0]   found_good,
    output wire [7:0]   found_missing,
    output wire [31:0]  found_seq,
    // Group written at the end of S4
    input  wire [3:0]   write_alive,
    input  wire [191:0] write_pc,
    input  wire [31:0]  write_seq,
    input  wire [167:0] write_history,
    input  wire [3:0]   write_good,
    input  wire [7:0]   write_missing,
    // Newest group, read in S2
    output wire [167:0] newest_history,
    output wire [39:0]  newest_index,
    output wire [111:0] newest_tag,
    output wire [3:0]   newest_usable,
    output wire [7:0]   newest_missing
);

    localparam GROUPS  = WINDOW_ENTRIES / 4;
    localparam ENTRIES = WINDOW_ENTRIES;

    // Bit p is set when group h is younger than group g while the pointer is at p
    function [GROUPS-1:0] younger_mask;
        input integer h;
        input integer g;
        integer p;
        begin
            for (p = 0; p < GROUPS; p = p + 1)
                younger_mask[p] = ((p + 2*GROUPS - 1 - h) % GROUPS) < ((p + 2*GROUPS - 1 - g) % GROUPS);
        end
    endfunction

    genvar group;
    genvar other;
    genvar entry;
    genvar slot;

    reg  [GROUPS-1:0]     pointer;
    reg  [ENTRIES-1:0]    valid;
    wire [ENTRIES-1:0]    valid_next;
    wire [ENTRIES-1:0]    killed;
    wire [ENTRIES-1:0]    searchable;
    wire [ENTRIES*48-1:0] entry_pc;
    wire [ENTRIES*8-1:0]  entry_seq;
    wire [ENTRIES*42-1:0] entry_history;
    wire [ENTRIES-1:0]    entry_good;
    wire [ENTRIES*2-1:0]  entry_missing;

    //------------------------------------------------------------------
    // Group storage
    //------------------------------------------------------------------
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : storage
            wire         group_clock;
            reg  [191:0] pc;
            reg  [31:0]  seq;
            reg  [167:0] history;
            reg  [3:0]   good;
            reg  [7:0]   missing;

            vp_clock_gate u_gate (
                .clock       (clock),
                .enable      (pointer[group] | reset),
                .test_enable (scan_en),
                .gated_clock (group_clock)
            );

            always @(posedge group_clock) begin
                pc      <= write_pc;
                seq     <= write_seq;
                history <= write_history;
                good    <= write_good;
                missing <= write_missing;
            end

            assign entry_pc[group*192 +: 192]      = pc;
            assign entry_seq[group*32 +: 32]       = seq;
            assign entry_history[group*168 +: 168] = history;
            assign entry_good[group*4 +: 4]        = good;
            assign entry_missing[group*8 +: 8]     = missing;
        end
    endgenerate

    //------------------------------------------------------------------
    // Valid bits and squash
    //------------------------------------------------------------------
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : entry_state
            wire [7:0] age = entry_seq[entry*8 +: 8] - squash_tag;

            assign killed[entry]     = squash_active & ~age[7];
            assign valid_next[entry] = pointer[entry/4] ? write_alive[entry%4] : valid[entry] & ~killed[entry];

            // The group overwritten at the end of this cycle is left out
            assign searchable[entry] = valid[entry] & ~killed[entry] & ~pointer[entry/4];
        end
    endgenerate

    always @(posedge clock) begin
        if (reset) begin
            pointer <= {{(GROUPS-1){1'b0}}, 1'b1};
            valid   <= {ENTRIES{1'b0}};
        end else begin
            pointer <= {pointer[GROUPS-2:0], pointer[GROUPS-1]};
            valid   <= valid_next;
        end
    end

    //------------------------------------------------------------------
    // Age order of the groups
    //------------------------------------------------------------------
    wire [GROUPS*GROUPS-1:0] younger;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : age_row
            for (other = 0; other < GROUPS; other = other + 1) begin : age_column
                localparam [GROUPS-1:0] MASK = younger_mask(other, group);

                assign younger[group*GROUPS + other] = |(pointer & MASK);
            end
        end
    endgenerate

    //------------------------------------------------------------------
    // Search, youngest match
    //------------------------------------------------------------------
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : search
            wire [ENTRIES-1:0] match;
            wire [GROUPS-1:0]  group_match;
            wire [GROUPS-1:0]  group_select;
            wire [ENTRIES-1:0] entry_select;
            reg  [41:0]        history;
            reg                good;
            reg  [1:0]         missing;
            reg  [7:0]         seq;
            integer            index;

            for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : compare
                assign match[entry] = searchable[entry] & (entry_pc[entry*48 +: 48] == search_pc[slot*48 +: 48]);
            end

            for (group = 0; group < GROUPS; group = group + 1) begin : pick_group
                assign group_match[group]  = |match[group*4 +: 4];
                assign group_select[group] = group_match[group] & ~|(group_match & younger[group*GROUPS +: GROUPS]);
            end

            for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : pick_entry
                assign entry_select[entry] = group_select[entry/4] & match[entry] & ~|(match[(entry/4)*4 +: 4] >> (entry%4 + 1));
            end

            always @(*) begin
                history = 42'b0;
                good    = 1'b0;
                missing = 2'b0;
                seq     = 8'b0;
                for (index = 0; index < ENTRIES; index = index + 1) begin
                    history = history | ({42{entry_select[index]}} & entry_history[index*42 +: 42]);
                    good    = good | (entry_select[index] & entry_good[index]);
                    missing = missing | ({2{entry_select[index]}} & entry_missing[index*2 +: 2]);
                    seq     = seq | ({8{entry_select[index]}} & entry_seq[index*8 +: 8]);
                end
            end

            assign found[slot]                 = |group_match;
            assign found_history[slot*42 +: 42] = history;
            assign found_good[slot]            = good;
            assign found_missing[slot*2 +: 2]  = missing;
            assign found_seq[slot*8 +: 8]      = seq;
        end
    endgenerate

    //------------------------------------------------------------------
    // Newest group for the distance 3 predecessor
    //------------------------------------------------------------------
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : newest
            reg  [41:0] history;
            reg         good;
            reg  [1:0]  missing;
            reg         dead;
            wire [41:0] source;
            integer     index;

            // The newest group sits just behind the pointer
            always @(*) begin
                history = 42'b0;
                good    = 1'b0;
                missing = 2'b0;
                dead    = 1'b0;
                for (index = 0; index < GROUPS; index = index + 1) begin
                    history = history | ({42{pointer[(index+1)%GROUPS]}} & entry_history[(index*4+slot)*42 +: 42]);
                    good    = good | (pointer[(index+1)%GROUPS] & entry_good[index*4+slot]);
                    missing = missing | ({2{pointer[(index+1)%GROUPS]}} & entry_missing[(index*4+slot)*2 +: 2]);
                    dead    = dead | (pointer[(index+1)%GROUPS] & killed[index*4+slot]);
                end
            end

            assign source = {history[41:26] & {16{~dead}}, history[25:0]};

            vp_history_hash u_hash (
                .history    (source),
                .index_part (newest_index[slot*10 +: 10]),
                .tag_part   (newest_tag[slot*28 +: 28])
            );

            assign newest_history[slot*42 +: 42] = source;
            assign newest_usable[slot]           = good & ~dead;
            assign newest_missing[slot*2 +: 2]   = missing;
        end
    endgenerate

endmodule

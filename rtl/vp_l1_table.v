//------------------------------------------------------------------
// vp_l1_table.v  L1 history table, arbitration and crossbars
//------------------------------------------------------------------
module vp_l1_table (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         sweep_active,
    input  wire [7:0]   sweep_count,
    // S1 requests
    input  wire [3:0]   s1_active,
    input  wire [191:0] s1_pc,
    output wire [15:0]  s1_grant,
    // T1 training reads
    input  wire [1:0]   t1_read,
    input  wire [3:0]   t1_bank,
    input  wire [13:0]  t1_set,
    // S2 return to the slots
    input  wire [15:0]  s2_grant,
    output wire [3:0]   s2_hit,
    output wire [3:0]   s2_way,
    output wire [7:0]   s2_conf,
    output wire [167:0] s2_history,
    output wire [39:0]  s2_index,
    output wire [111:0] s2_tag,
    // T2 sets and writes
    output wire [511:0] t2_entries,
    input  wire [1:0]   t2_write,
    input  wire [3:0]   t2_bank,
    input  wire [13:0]  t2_set,
    input  wire [255:0] t2_set_data
);

    genvar slot;
    genvar bank;
    integer index;

    //------------------------------------------------------------------
    // Request address fields
    //------------------------------------------------------------------
    wire [7:0]  request_bank;
    wire [27:0] request_set;
    wire [75:0] request_tag;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : request
            wire [47:0] pc = s1_pc[slot*48 +: 48];

            assign request_bank[slot*2 +: 2] = pc[1:0] ^ pc[3:2];
            assign request_set[slot*7 +: 7]  = pc[10:4];
            assign request_tag[slot*19 +: 19] = pc[29:11] ^ {1'b0, pc[47:30]};
        end
    endgenerate

    //------------------------------------------------------------------
    // Banks
    //------------------------------------------------------------------
    wire [3:0]   bank_hit;
    wire [3:0]   bank_way;
    wire [7:0]   bank_conf;
    wire [167:0] bank_history;
    wire [39:0]  bank_index;
    wire [111:0] bank_tag;
    wire [3:0]   read_enable;
    wire [27:0]  read_address;
    wire [3:0]   request_read;
    wire [75:0]  winner_tag;
    wire [3:0]   way0_write;
    wire [27:0]  way0_address;
    wire [255:0] way0_data;
    wire [3:0]   way1_write;
    wire [27:0]  way1_address;
    wire [255:0] way1_data;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : arbiter
            // Training first, slot 1 of training shares the read of slot 0
            wire       train0 = t1_read[0] & (t1_bank[1:0] == bank);
            wire       train1 = t1_read[1] & (t1_bank[3:2] == bank) & ~train0;
            wire [3:0] want;
            wire [3:0] grant;

            for (slot = 0; slot < 4; slot = slot + 1) begin : request_slot
                assign want[slot]           = s1_active[slot] & (request_bank[slot*2 +: 2] == bank);
                assign grant[slot]          = want[slot] & ~train0 & ~train1 & ~|(want << (4 - slot));
                assign s1_grant[slot*4 + bank] = grant[slot];
            end

            assign read_enable[bank]         = train0 | train1 | |want;
            assign request_read[bank]        = |grant;
            assign read_address[bank*7 +: 7] = ({7{train0}} & t1_set[6:0])
                                             | ({7{train1}} & t1_set[13:7])
                                             | ({7{grant[0]}} & request_set[6:0])
                                             | ({7{grant[1]}} & request_set[13:7])
                                             | ({7{grant[2]}} & request_set[20:14])
                                             | ({7{grant[3]}} & request_set[27:21]);
            assign winner_tag[bank*19 +: 19] = ({19{grant[0]}} & request_tag[18:0])
                                             | ({19{grant[1]}} & request_tag[37:19])
                                             | ({19{grant[2]}} & request_tag[56:38])
                                             | ({19{grant[3]}} & request_tag[75:57]);

            // Writes of training, at most one slot per bank
            wire write0 = t2_write[0] & (t2_bank[1:0] == bank);
            wire write1 = t2_write[1] & (t2_bank[3:2] == bank);

            assign way0_write[bank]          = write0 | write1 | sweep_active;
            assign way0_address[bank*7 +: 7] = ({7{write0}} & t2_set[6:0]) | ({7{write1}} & t2_set[13:7]) | ({7{sweep_active}} & sweep_count[6:0]);
            assign way0_data[bank*64 +: 64]  = ({64{write0}} & t2_set_data[63:0]) | ({64{write1}} & t2_set_data[191:128]);
            assign way1_write[bank]          = write0 | write1 | sweep_active;
            assign way1_address[bank*7 +: 7] = ({7{write0}} & t2_set[6:0]) | ({7{write1}} & t2_set[13:7]) | ({7{sweep_active}} & sweep_count[6:0]);
            assign way1_data[bank*64 +: 64]  = ({64{write0}} & t2_set_data[127:64]) | ({64{write1}} & t2_set_data[255:192]);
        end
    endgenerate

    // Instance names carry the bank number for the floorplan scripts
    vp_l1_bank u_l1_bank0 (
        .clock        (clock),
        .reset        (reset),
        .scan_en      (scan_en),
        .read_enable  (read_enable[0]),
        .read_address (read_address[6:0]),
        .request_read (request_read[0]),
        .request_tag  (winner_tag[18:0]),
        .way0_write   (way0_write[0]),
        .way0_address (way0_address[6:0]),
        .way0_data    (way0_data[63:0]),
        .way1_write   (way1_write[0]),
        .way1_address (way1_address[6:0]),
        .way1_data    (way1_data[63:0]),
        .way0_entry   (t2_entries[63:0]),
        .way1_entry   (t2_entries[127:64]),
        .hit          (bank_hit[0]),
        .way          (bank_way[0]),
        .confidence   (bank_conf[1:0]),
        .history      (bank_history[41:0]),
        .index_part   (bank_index[9:0]),
        .tag_part     (bank_tag[27:0])
    );

    vp_l1_bank u_l1_bank1 (
        .clock        (clock),
        .reset        (reset),
        .scan_en      (scan_en),
        .read_enable  (read_enable[1]),
        .read_address (read_address[13:7]),
        .request_read (request_read[1]),
        .request_tag  (winner_tag[37:19]),
        .way0_write   (way0_write[1]),
        .way0_address (way0_address[13:7]),
        .way0_data    (way0_data[127:64]),
        .way1_write   (way1_write[1]),
        .way1_address (way1_address[13:7]),
        .way1_data    (way1_data[127:64]),
        .way0_entry   (t2_entries[191:128]),
        .way1_entry   (t2_entries[255:192]),
        .hit          (bank_hit[1]),
        .way          (bank_way[1]),
        .confidence   (bank_conf[3:2]),
        .history      (bank_history[83:42]),
        .index_part   (bank_index[19:10]),
        .tag_part     (bank_tag[55:28])
    );

    vp_l1_bank u_l1_bank2 (
        .clock        (clock),
        .reset        (reset),
        .scan_en      (scan_en),
        .read_enable  (read_enable[2]),
        .read_address (read_address[20:14]),
        .request_read (request_read[2]),
        .request_tag  (winner_tag[56:38]),
        .way0_write   (way0_write[2]),
        .way0_address (way0_address[20:14]),
        .way0_data    (way0_data[191:128]),
        .way1_write   (way1_write[2]),
        .way1_address (way1_address[20:14]),
        .way1_data    (way1_data[191:128]),
        .way0_entry   (t2_entries[319:256]),
        .way1_entry   (t2_entries[383:320]),
        .hit          (bank_hit[2]),
        .way          (bank_way[2]),
        .confidence   (bank_conf[5:4]),
        .history      (bank_history[125:84]),
        .index_part   (bank_index[29:20]),
        .tag_part     (bank_tag[83:56])
    );

    vp_l1_bank u_l1_bank3 (
        .clock        (clock),
        .reset        (reset),
        .scan_en      (scan_en),
        .read_enable  (read_enable[3]),
        .read_address (read_address[27:21]),
        .request_read (request_read[3]),
        .request_tag  (winner_tag[75:57]),
        .way0_write   (way0_write[3]),
        .way0_address (way0_address[27:21]),
        .way0_data    (way0_data[255:192]),
        .way1_write   (way1_write[3]),
        .way1_address (way1_address[27:21]),
        .way1_data    (way1_data[255:192]),
        .way0_entry   (t2_entries[447:384]),
        .way1_entry   (t2_entries[511:448]),
        .hit          (bank_hit[3]),
        .way          (bank_way[3]),
        .confidence   (bank_conf[7:6]),
        .history      (bank_history[167:126]),
        .index_part   (bank_index[39:30]),
        .tag_part     (bank_tag[111:84])
    );

    //------------------------------------------------------------------
    // Return crossbar, one bank per slot
    //------------------------------------------------------------------
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : return_slot
            reg         hit;
            reg         way;
            reg  [1:0]  conf;
            reg  [41:0] history;
            reg  [9:0]  index_part;
            reg  [27:0] tag_part;

            always @(*) begin
                hit        = 1'b0;
                way        = 1'b0;
                conf       = 2'b0;
                history    = 42'b0;
                index_part = 10'b0;
                tag_part   = 28'b0;
                for (index = 0; index < 4; index = index + 1) begin
                    hit        = hit | (s2_grant[slot*4 + index] & bank_hit[index]);
                    way        = way | (s2_grant[slot*4 + index] & bank_way[index]);
                    conf       = conf | ({2{s2_grant[slot*4 + index]}} & bank_conf[index*2 +: 2]);
                    history    = history | ({42{s2_grant[slot*4 + index]}} & bank_history[index*42 +: 42]);
                    index_part = index_part | ({10{s2_grant[slot*4 + index]}} & bank_index[index*10 +: 10]);
                    tag_part   = tag_part | ({28{s2_grant[slot*4 + index]}} & bank_tag[index*28 +: 28]);
                end
            end

            assign s2_hit[slot]              = hit;
            assign s2_way[slot]              = way;
            assign s2_conf[slot*2 +: 2]      = conf;
            assign s2_history[slot*42 +: 42] = history;
            assign s2_index[slot*10 +: 10]   = index_part;
            assign s2_tag[slot*28 +: 28]     = tag_part;
        end
    endgenerate

endmodule

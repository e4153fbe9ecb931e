//------------------------------------------------------------------
// vp_l2_table.v  L2 value table, arbitration and crossbars
//------------------------------------------------------------------
module vp_l2_table (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         sweep_active,
    input  wire [7:0]   sweep_count,
    // S3 requests
    input  wire [3:0]   s3_active,
    input  wire [39:0]  s3_address,
    input  wire [111:0] s3_tag,
    output wire [15:0]  s3_grant,
    // T3 training writes
    input  wire [1:0]   t3_write,
    input  wire [3:0]   t3_bank,
    input  wire [15:0]  t3_index,
    input  wire [63:0]  t3_tag,
    input  wire [127:0] t3_value,
    // S4 return to the slots
    input  wire [15:0]  s4_grant,
    output wire [3:0]   s4_hit,
    output wire [11:0]  s4_conf,
    output wire [255:0] s4_value,
    output wire [63:0]  s4_fold,
    output wire [39:0]  s4_fold_index,
    output wire [111:0] s4_fold_tag
);

    genvar slot;
    genvar bank;
    integer index;

    //------------------------------------------------------------------
    // Arbitration, training writes first
    //------------------------------------------------------------------
    wire [3:0]   enable;
    wire [3:0]   write_enable;
    wire [31:0]  address;
    wire [255:0] write_value;
    wire [127:0] write_tag;
    wire [3:0]   request_read;
    wire [111:0] winner_tag;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : arbiter
            // Slot 1 of training drops its write when slot 0 takes the bank
            wire       train0 = t3_write[0] & (t3_bank[1:0] == bank);
            wire       train1 = t3_write[1] & (t3_bank[3:2] == bank) & ~train0;
            wire [3:0] want;
            wire [3:0] grant;

            for (slot = 0; slot < 4; slot = slot + 1) begin : request_slot
                assign want[slot]              = s3_active[slot] & (s3_address[slot*10 +: 2] == bank);
                assign grant[slot]             = want[slot] & ~train0 & ~train1 & ~|(want << (4 - slot));
                assign s3_grant[slot*4 + bank] = grant[slot];
            end

            assign request_read[bank]        = |grant;
            assign enable[bank]              = train0 | train1 | |grant | sweep_active;
            assign write_enable[bank]        = train0 | train1 | sweep_active;
            assign address[bank*8 +: 8]      = ({8{train0}} & t3_index[7:0])
                                             | ({8{train1}} & t3_index[15:8])
                                             | ({8{grant[0]}} & s3_address[9:2])
                                             | ({8{grant[1]}} & s3_address[19:12])
                                             | ({8{grant[2]}} & s3_address[29:22])
                                             | ({8{grant[3]}} & s3_address[39:32])
                                             | ({8{sweep_active}} & sweep_count);
            assign write_value[bank*64 +: 64] = ({64{train0}} & t3_value[63:0]) | ({64{train1}} & t3_value[127:64]);
            assign write_tag[bank*32 +: 32]   = ({32{train0}} & t3_tag[31:0]) | ({32{train1}} & t3_tag[63:32]);
            assign winner_tag[bank*28 +: 28]  = ({28{grant[0]}} & s3_tag[27:0])
                                              | ({28{grant[1]}} & s3_tag[55:28])
                                              | ({28{grant[2]}} & s3_tag[83:56])
                                              | ({28{grant[3]}} & s3_tag[111:84]);
        end
    endgenerate

    //------------------------------------------------------------------
    // Banks
    //------------------------------------------------------------------
    wire [3:0]   bank_hit;
    wire [11:0]  bank_conf;
    wire [255:0] bank_value;
    wire [63:0]  bank_fold;
    wire [39:0]  bank_fold_index;
    wire [111:0] bank_fold_tag;

    // Instance names carry the bank number for the floorplan scripts
    vp_l2_bank u_l2_bank0 (
        .clock        (clock),
        .reset        (reset),
        .scan_en      (scan_en),
        .enable       (enable[0]),
        .write_enable (write_enable[0]),
        .address      (address[7:0]),
        .write_value  (write_value[63:0]),
        .write_tag    (write_tag[31:0]),
        .request_read (request_read[0]),
        .request_tag  (winner_tag[27:0]),
        .hit          (bank_hit[0]),
        .confidence   (bank_conf[2:0]),
        .value        (bank_value[63:0]),
        .fold         (bank_fold[15:0]),
        .fold_index   (bank_fold_index[9:0]),
        .fold_tag     (bank_fold_tag[27:0])
    );

    vp_l2_bank u_l2_bank1 (
        .clock        (clock),
        .reset        (reset),
        .scan_en      (scan_en),
        .enable       (enable[1]),
        .write_enable (write_enable[1]),
        .address      (address[15:8]),
        .write_value  (write_value[127:64]),
        .write_tag    (write_tag[63:32]),
        .request_read (request_read[1]),
        .request_tag  (winner_tag[55:28]),
        .hit          (bank_hit[1]),
        .confidence   (bank_conf[5:3]),
        .value        (bank_value[127:64]),
        .fold         (bank_fold[31:16]),
        .fold_index   (bank_fold_index[19:10]),
        .fold_tag     (bank_fold_tag[55:28])
    );

    vp_l2_bank u_l2_bank2 (
        .clock        (clock),
        .reset        (reset),
        .scan_en      (scan_en),
        .enable       (enable[2]),
        .write_enable (write_enable[2]),
        .address      (address[23:16]),
        .write_value  (write_value[191:128]),
        .write_tag    (write_tag[95:64]),
        .request_read (request_read[2]),
        .request_tag  (winner_tag[83:56]),
        .hit          (bank_hit[2]),
        .confidence   (bank_conf[8:6]),
        .value        (bank_value[191:128]),
        .fold         (bank_fold[47:32]),
        .fold_index   (bank_fold_index[29:20]),
        .fold_tag     (bank_fold_tag[83:56])
    );

    vp_l2_bank u_l2_bank3 (
        .clock        (clock),
        .reset        (reset),
        .scan_en      (scan_en),
        .enable       (enable[3]),
        .write_enable (write_enable[3]),
        .address      (address[31:24]),
        .write_value  (write_value[255:192]),
        .write_tag    (write_tag[127:96]),
        .request_read (request_read[3]),
        .request_tag  (winner_tag[111:84]),
        .hit          (bank_hit[3]),
        .confidence   (bank_conf[11:9]),
        .value        (bank_value[255:192]),
        .fold         (bank_fold[63:48]),
        .fold_index   (bank_fold_index[39:30]),
        .fold_tag     (bank_fold_tag[111:84])
    );

    //------------------------------------------------------------------
    // Return crossbar, one bank per slot
    //------------------------------------------------------------------
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : return_slot
            reg        hit;
            reg [2:0]  conf;
            reg [63:0] value;
            reg [15:0] fold;
            reg [9:0]  fold_index;
            reg [27:0] fold_tag;

            always @(*) begin
                hit        = 1'b0;
                conf       = 3'b0;
                value      = 64'b0;
                fold       = 16'b0;
                fold_index = 10'b0;
                fold_tag   = 28'b0;
                for (index = 0; index < 4; index = index + 1) begin
                    hit        = hit | (s4_grant[slot*4 + index] & bank_hit[index]);
                    conf       = conf | ({3{s4_grant[slot*4 + index]}} & bank_conf[index*3 +: 3]);
                    value      = value | ({64{s4_grant[slot*4 + index]}} & bank_value[index*64 +: 64]);
                    fold       = fold | ({16{s4_grant[slot*4 + index]}} & bank_fold[index*16 +: 16]);
                    fold_index = fold_index | ({10{s4_grant[slot*4 + index]}} & bank_fold_index[index*10 +: 10]);
                    fold_tag   = fold_tag | ({28{s4_grant[slot*4 + index]}} & bank_fold_tag[index*28 +: 28]);
                end
            end

            assign s4_hit[slot]            = hit;
            assign s4_conf[slot*3 +: 3]    = conf;
            assign s4_value[slot*64 +: 64] = value;
            assign s4_fold[slot*16 +: 16]  = fold;
            assign s4_fold_index[slot*10 +: 10] = fold_index;
            assign s4_fold_tag[slot*28 +: 28]   = fold_tag;
        end
    endgenerate

endmodule

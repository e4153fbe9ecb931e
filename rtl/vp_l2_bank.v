//------------------------------------------------------------------
// vp_l2_bank.v  One L2 bank, value and tag arrays
//------------------------------------------------------------------
module vp_l2_bank (
    input  wire        clock,
    input  wire        reset,
    input  wire        scan_en,
    // S3 access
    input  wire        enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [63:0] write_value,
    input  wire [31:0] write_tag,
    input  wire        request_read,
    input  wire [27:0] request_tag,
    // S4 return
    output wire        hit,
    output wire [2:0]  confidence,
    output wire [63:0] value,
    output wire [15:0] fold,
    output wire [9:0]  fold_index,
    output wire [27:0] fold_tag
);

    wire [63:0] read_value;
    wire [31:0] read_tag;

    vp_sram_l2_value u_value (
        .clock        (clock),
        .enable       (enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_value),
        .read_data    (read_value)
    );

    vp_sram_l2_tag u_tag (
        .clock        (clock),
        .enable       (enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_tag),
        .read_data    (read_tag)
    );

    //------------------------------------------------------------------
    // Tag of the request that won the bank
    //------------------------------------------------------------------
    reg  [27:0] tag;
    wire        tag_clock;

    vp_clock_gate u_gate (
        .clock       (clock),
        .enable      (request_read | reset),
        .test_enable (scan_en),
        .gated_clock (tag_clock)
    );

    always @(posedge tag_clock) begin
        tag <= request_tag;
    end

    //------------------------------------------------------------------
    // Compare and return
    //------------------------------------------------------------------
    wire [15:0] read_fold;
    wire [9:0]  read_fold_index;
    wire [27:0] read_fold_tag;

    // Fold and hash the value while the tag compares
    vp_value_fold u_fold (
        .value (read_value),
        .fold  (read_fold)
    );

    vp_history_hash u_fold_hash (
        .history    ({read_fold, 26'b0}),
        .index_part (read_fold_index),
        .tag_part   (read_fold_tag)
    );

    assign hit        = read_tag[31] & (read_tag[27:0] == tag);
    assign confidence = {3{hit}} & read_tag[30:28];
    assign value      = {64{hit}} & read_value;
    assign fold       = {16{hit}} & read_fold;
    assign fold_index = {10{hit}} & read_fold_index;
    assign fold_tag   = {28{hit}} & read_fold_tag;

endmodule

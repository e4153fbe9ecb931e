//------------------------------------------------------------------
// vp_l1_bank.v  One L1 bank, two ways with tag compare
//------------------------------------------------------------------
module vp_l1_bank (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_en,
    // S1 read
    input  wire         read_enable,
    input  wire [6:0]   read_address,
    input  wire         request_read,
    input  wire [18:0]  request_tag,
    // T2 writes
    input  wire         way0_write,
    input  wire [6:0]   way0_address,
    input  wire [63:0]  way0_data,
    input  wire         way1_write,
    input  wire [6:0]   way1_address,
    input  wire [63:0]  way1_data,
    // S2 return
    output wire [63:0]  way0_entry,
    output wire [63:0]  way1_entry,
    output wire         hit,
    output wire         way,
    output wire [1:0]   confidence,
    output wire [41:0]  history,
    output wire [9:0]   index_part,
    output wire [27:0]  tag_part
);

    //------------------------------------------------------------------
    // Ways
    //------------------------------------------------------------------
    vp_sram_l1 u_way0 (
        .clock         (clock),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (way0_entry),
        .write_enable  (way0_write),
        .write_address (way0_address),
        .write_data    (way0_data)
    );

    vp_sram_l1 u_way1 (
        .clock         (clock),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (way1_entry),
        .write_enable  (way1_write),
        .write_address (way1_address),
        .write_data    (way1_data)
    );

    //------------------------------------------------------------------
    // Tag of the request that won the bank
    //------------------------------------------------------------------
    reg  [18:0] tag;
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
    // Compare and return one way
    //------------------------------------------------------------------
    wire        hit0   = way0_entry[63] & (way0_entry[62:44] == tag);
    wire        hit1   = way1_entry[63] & (way1_entry[62:44] == tag);
    wire        take0  = hit0;
    wire        take1  = ~hit0 & hit1;
    wire        victim = way0_entry[63] & (~way1_entry[63] | (way1_entry[43:42] < way0_entry[43:42]));
    wire [9:0]  way0_index;
    wire [27:0] way0_tag;
    wire [9:0]  way1_index;
    wire [27:0] way1_tag;

    // Hash both ways while the tags compare
    vp_history_hash u_way0_hash (
        .history    (way0_entry[41:0]),
        .index_part (way0_index),
        .tag_part   (way0_tag)
    );

    vp_history_hash u_way1_hash (
        .history    (way1_entry[41:0]),
        .index_part (way1_index),
        .tag_part   (way1_tag)
    );

    assign hit        = hit0 | hit1;
    assign way        = hit ? take1 : victim;
    assign confidence = ({2{take0}} & way0_entry[43:42]) | ({2{take1}} & way1_entry[43:42]);
    assign history    = ({42{take0}} & way0_entry[41:0]) | ({42{take1}} & way1_entry[41:0]);
    assign index_part = ({10{take0}} & way0_index) | ({10{take1}} & way1_index);
    assign tag_part   = ({28{take0}} & way0_tag) | ({28{take1}} & way1_tag);

endmodule

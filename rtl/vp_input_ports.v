//------------------------------------------------------------------
// vp_input_ports.v  Port registers of requests, training, squash
//------------------------------------------------------------------
module vp_input_ports (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [3:0]   req_valid,
    input  wire [191:0] req_pc,
    input  wire [31:0]  req_seq,
    input  wire [1:0]   trn_valid,
    input  wire [95:0]  trn_pc,
    input  wire [127:0] trn_result,
    input  wire [103:0] trn_context,
    input  wire [127:0] trn_predicted,
    input  wire         squash_valid,
    input  wire [7:0]   squash_seq,
    output reg  [3:0]   s1_valid,
    output wire [191:0] s1_pc,
    output wire [31:0]  s1_seq,
    output reg  [1:0]   t1_valid,
    output wire [95:0]  t1_pc,
    output wire [127:0] t1_result,
    output wire [103:0] t1_context,
    output wire [127:0] t1_predicted,
    output reg          squash_active,
    output reg  [7:0]   squash_tag
);

    genvar slot;

    //------------------------------------------------------------------
    // Valid bits
    //------------------------------------------------------------------
    always @(posedge clock) begin
        if (reset) begin
            s1_valid      <= 4'b0;
            t1_valid      <= 2'b0;
            squash_active <= 1'b0;
        end else begin
            s1_valid      <= req_valid;
            t1_valid      <= trn_valid;
            squash_active <= squash_valid;
        end
    end

    //------------------------------------------------------------------
    // Requests
    //------------------------------------------------------------------
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : request
            wire        request_clock;
            reg  [47:0] pc;
            reg  [7:0]  seq;

            vp_clock_gate u_gate (
                .clock       (clock),
                .enable      (req_valid[slot] | reset),
                .test_enable (scan_en),
                .gated_clock (request_clock)
            );

            always @(posedge request_clock) begin
                pc  <= req_pc[slot*48 +: 48];
                seq <= req_seq[slot*8 +: 8];
            end

            assign s1_pc[slot*48 +: 48] = pc;
            assign s1_seq[slot*8 +: 8]  = seq;
        end
    endgenerate

    //------------------------------------------------------------------
    // Training updates
    //------------------------------------------------------------------
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : training
            wire        training_clock;
            reg  [47:0] pc;
            reg  [63:0] result;
            reg  [51:0] update_context;
            reg  [63:0] predicted;

            vp_clock_gate u_gate (
                .clock       (clock),
                .enable      (trn_valid[slot] | reset),
                .test_enable (scan_en),
                .gated_clock (training_clock)
            );

            always @(posedge training_clock) begin
                pc        <= trn_pc[slot*48 +: 48];
                result    <= trn_result[slot*64 +: 64];
                update_context   <= trn_context[slot*52 +: 52];
                predicted <= trn_predicted[slot*64 +: 64];
            end

            assign t1_pc[slot*48 +: 48]        = pc;
            assign t1_result[slot*64 +: 64]    = result;
            assign t1_context[slot*52 +: 52]   = update_context;
            assign t1_predicted[slot*64 +: 64] = predicted;
        end
    endgenerate

    //------------------------------------------------------------------
    // Squash tag
    //------------------------------------------------------------------
    wire squash_clock;

    vp_clock_gate u_squash_gate (
        .clock       (clock),
        .enable      (squash_valid | reset),
        .test_enable (scan_en),
        .gated_clock (squash_clock)
    );

    always @(posedge squash_clock) begin
        squash_tag <= squash_seq;
    end

endmodule

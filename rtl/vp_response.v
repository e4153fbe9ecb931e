//------------------------------------------------------------------
// vp_response.v  S4 decision and S5 response registers
//------------------------------------------------------------------
module vp_response (
    input  wire         clock,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         control_enable,
    input  wire [2:0]   threshold,
    // S4
    input  wire [3:0]   s4_valid,
    input  wire [3:0]   s4_active,
    input  wire [3:0]   s4_alive,
    input  wire [3:0]   s4_complete,
    input  wire [3:0]   s4_l1_read,
    input  wire [3:0]   s4_l1_hit,
    input  wire [3:0]   s4_l1_way,
    input  wire [7:0]   s4_l1_conf,
    input  wire [3:0]   s4_l2_read,
    input  wire [3:0]   s4_l2_hit,
    input  wire [11:0]  s4_l2_conf,
    input  wire [255:0] s4_value,
    input  wire [167:0] s4_history,
    output wire [3:0]   s4_confident,
    // S5
    output wire [3:0]   rsp_valid,
    output wire [3:0]   rsp_confident,
    output wire [255:0] rsp_value,
    output wire [207:0] rsp_context
);

    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : response
            wire [2:0]  l2_conf = s4_l2_conf[slot*3 +: 3];
            wire        active  = s4_active[slot];
            wire [51:0] response_context = {l2_conf,
                                   s4_l2_hit[slot],
                                   s4_l2_read[slot],
                                   s4_l1_conf[slot*2 +: 2],
                                   s4_l1_way[slot],
                                   s4_l1_hit[slot],
                                   s4_l1_read[slot],
                                   s4_history[slot*42 +: 42]};

            assign s4_confident[slot] = control_enable & s4_alive[slot] & s4_complete[slot] & s4_l1_read[slot]
                                      & s4_l2_hit[slot] & (l2_conf > threshold);

            //------------------------------------------------------------------
            // S5 registers, zero without a response
            //------------------------------------------------------------------
            reg         valid;
            reg         confident;
            reg  [63:0] value;
            reg  [51:0] context_out;
            wire        response_clock;

            vp_clock_gate u_gate (
                .clock       (clock),
                .enable      (s4_valid[slot] | valid | reset),
                .test_enable (scan_en),
                .gated_clock (response_clock)
            );

            always @(posedge response_clock) begin
                if (reset) begin
                    valid       <= 1'b0;
                    confident   <= 1'b0;
                    value       <= 64'b0;
                    context_out <= 52'b0;
                end else begin
                    valid       <= s4_valid[slot];
                    confident   <= s4_confident[slot];
                    value       <= {64{active}} & s4_value[slot*64 +: 64];
                    context_out <= {52{active}} & response_context;
                end
            end

            assign rsp_valid[slot]           = valid;
            assign rsp_confident[slot]       = confident;
            assign rsp_value[slot*64 +: 64]  = value;
            assign rsp_context[slot*52 +: 52] = context_out;
        end
    endgenerate

endmodule

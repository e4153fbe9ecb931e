//------------------------------------------------------------------
// vp_counters.v  Response counters of the register bank
//------------------------------------------------------------------
module vp_counters (
    input  wire        clock,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [3:0]  s4_valid,
    input  wire [3:0]  s4_active,
    input  wire [3:0]  s4_l1_hit,
    input  wire [3:0]  s4_l2_hit,
    input  wire [3:0]  s4_confident,
    input  wire [3:0]  s4_lost,
    output reg  [31:0] requests,
    output reg  [31:0] l1_hits,
    output reg  [31:0] l2_hits,
    output reg  [31:0] confident,
    output reg  [31:0] lost_banks
);

    // Responses of the sweep count in requests only
    wire [3:0] l1_hit_slots = s4_active & s4_l1_hit;
    wire [3:0] l2_hit_slots = s4_active & s4_l2_hit;
    wire [3:0] lost_slots   = s4_active & s4_lost;

    wire [2:0] request_count   = {2'b0, s4_valid[0]} + {2'b0, s4_valid[1]} + {2'b0, s4_valid[2]} + {2'b0, s4_valid[3]};
    wire [2:0] l1_hit_count    = {2'b0, l1_hit_slots[0]} + {2'b0, l1_hit_slots[1]} + {2'b0, l1_hit_slots[2]} + {2'b0, l1_hit_slots[3]};
    wire [2:0] l2_hit_count    = {2'b0, l2_hit_slots[0]} + {2'b0, l2_hit_slots[1]} + {2'b0, l2_hit_slots[2]} + {2'b0, l2_hit_slots[3]};
    wire [2:0] confident_count = {2'b0, s4_confident[0]} + {2'b0, s4_confident[1]} + {2'b0, s4_confident[2]} + {2'b0, s4_confident[3]};
    wire [2:0] lost_count      = {2'b0, lost_slots[0]} + {2'b0, lost_slots[1]} + {2'b0, lost_slots[2]} + {2'b0, lost_slots[3]};

    wire counter_clock;

    vp_clock_gate u_gate (
        .clock       (clock),
        .enable      (|s4_valid | reset),
        .test_enable (scan_en),
        .gated_clock (counter_clock)
    );

    always @(posedge counter_clock) begin
        if (reset) begin
            requests   <= 32'b0;
            l1_hits    <= 32'b0;
            l2_hits    <= 32'b0;
            confident  <= 32'b0;
            lost_banks <= 32'b0;
        end else begin
            requests   <= requests + {29'b0, request_count};
            l1_hits    <= l1_hits + {29'b0, l1_hit_count};
            l2_hits    <= l2_hits + {29'b0, l2_hit_count};
            confident  <= confident + {29'b0, confident_count};
            lost_banks <= lost_banks + {29'b0, lost_count};
        end
    end

endmodule

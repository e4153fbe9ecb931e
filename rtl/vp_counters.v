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
    output wire [31:0] requests,
    output wire [31:0] l1_hits,
    output wire [31:0] l2_hits,
    output wire [31:0] confident,
    output wire [31:0] lost_banks
);

    //------------------------------------------------------------------
    // Counts of the responses registered this edge
    //------------------------------------------------------------------
    // Responses of the sweep count in requests only
    wire [3:0] l1_hit_slots = s4_active & s4_l1_hit;
    wire [3:0] l2_hit_slots = s4_active & s4_l2_hit;
    wire [3:0] lost_slots   = s4_active & s4_lost;

    wire [2:0] request_count   = {2'b0, s4_valid[0]} + {2'b0, s4_valid[1]} + {2'b0, s4_valid[2]} + {2'b0, s4_valid[3]};
    wire [2:0] l1_hit_count    = {2'b0, l1_hit_slots[0]} + {2'b0, l1_hit_slots[1]} + {2'b0, l1_hit_slots[2]} + {2'b0, l1_hit_slots[3]};
    wire [2:0] l2_hit_count    = {2'b0, l2_hit_slots[0]} + {2'b0, l2_hit_slots[1]} + {2'b0, l2_hit_slots[2]} + {2'b0, l2_hit_slots[3]};
    wire [2:0] confident_count = {2'b0, s4_confident[0]} + {2'b0, s4_confident[1]} + {2'b0, s4_confident[2]} + {2'b0, s4_confident[3]};
    wire [2:0] lost_count      = {2'b0, lost_slots[0]} + {2'b0, lost_slots[1]} + {2'b0, lost_slots[2]} + {2'b0, lost_slots[3]};

    // The counts are registered beside the responses and added one edge
    // later, so the wide add stays off the late confident path. The
    // outputs add the pending counts back in, so a read still sees every
    // response registered before its edge.
    reg [2:0] pending_requests;
    reg [2:0] pending_l1_hits;
    reg [2:0] pending_l2_hits;
    reg [2:0] pending_confident;
    reg [2:0] pending_lost;

    always @(posedge clock) begin
        if (reset) begin
            pending_requests  <= 3'b0;
            pending_l1_hits   <= 3'b0;
            pending_l2_hits   <= 3'b0;
            pending_confident <= 3'b0;
            pending_lost      <= 3'b0;
        end else begin
            pending_requests  <= request_count;
            pending_l1_hits   <= l1_hit_count;
            pending_l2_hits   <= l2_hit_count;
            pending_confident <= confident_count;
            pending_lost      <= lost_count;
        end
    end

    //------------------------------------------------------------------
    // Running totals
    //------------------------------------------------------------------
    reg [31:0] total_requests;
    reg [31:0] total_l1_hits;
    reg [31:0] total_l2_hits;
    reg [31:0] total_confident;
    reg [31:0] total_lost;

    assign requests   = total_requests + {29'b0, pending_requests};
    assign l1_hits    = total_l1_hits + {29'b0, pending_l1_hits};
    assign l2_hits    = total_l2_hits + {29'b0, pending_l2_hits};
    assign confident  = total_confident + {29'b0, pending_confident};
    assign lost_banks = total_lost + {29'b0, pending_lost};

    wire counter_clock;

    vp_clock_gate u_gate (
        .clock       (clock),
        .enable      (|pending_requests | reset),
        .test_enable (scan_en),
        .gated_clock (counter_clock)
    );

    always @(posedge counter_clock) begin
        if (reset) begin
            total_requests  <= 32'b0;
            total_l1_hits   <= 32'b0;
            total_l2_hits   <= 32'b0;
            total_confident <= 32'b0;
            total_lost      <= 32'b0;
        end else begin
            total_requests  <= requests;
            total_l1_hits   <= l1_hits;
            total_l2_hits   <= l2_hits;
            total_confident <= confident;
            total_lost      <= lost_banks;
        end
    end

endmodule

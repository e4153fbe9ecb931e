//------------------------------------------------------------------
// vp_search.v  Predecessor search of the S1 requests
//------------------------------------------------------------------
module vp_search (
    input  wire [3:0]   s1_active,
    input  wire [191:0] s1_pc,
    input  wire [3:0]   s2_candidate,
    input  wire [191:0] s2_pc,
    input  wire [3:0]   s3_candidate,
    input  wire [191:0] s3_pc,
    input  wire [3:0]   s4_candidate,
    input  wire [191:0] s4_pc,
    input  wire [3:0]   window_found,
    output wire [3:0]   near,
    output wire [15:0]  bypass_select,
    output wire [15:0]  newest_select,
    output wire [3:0]   window_select
);

    genvar slot;
    genvar other;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : requester
            wire [47:0] pc = s1_pc[slot*48 +: 48];
            wire [3:0]  same_cycle;
            wire [3:0]  distance1;
            wire [3:0]  distance2;
            wire [3:0]  distance3;

            for (other = 0; other < 4; other = other + 1) begin : compare
                if (other < slot) begin : older
                    assign same_cycle[other] = s1_active[other] & (s1_pc[other*48 +: 48] == pc);
                end else begin : younger
                    assign same_cycle[other] = 1'b0;
                end
                assign distance1[other] = s2_candidate[other] & (s2_pc[other*48 +: 48] == pc);
                assign distance2[other] = s3_candidate[other] & (s3_pc[other*48 +: 48] == pc);
                assign distance3[other] = s4_candidate[other] & (s4_pc[other*48 +: 48] == pc);
            end

            // Youngest candidate first, highest slot within a distance
            wire close = |same_cycle | |distance1;

            for (other = 0; other < 4; other = other + 1) begin : pick
                assign bypass_select[slot*4 + other] = ~close & distance2[other] & ~|(distance2 >> (other + 1));
                assign newest_select[slot*4 + other] = ~close & ~|distance2 & distance3[other] & ~|(distance3 >> (other + 1));
            end

            assign near[slot]          = close;
            assign window_select[slot] = ~close & ~|distance2 & ~|distance3 & window_found[slot];
        end
    endgenerate

endmodule

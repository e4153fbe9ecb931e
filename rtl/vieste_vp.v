//------------------------------------------------------------------
// vieste_vp.v  Vieste-VP value predictor, top level
//------------------------------------------------------------------
module vieste_vp #(
    parameter WINDOW_ENTRIES = 24
) (
    // Clock, reset and scan
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        axi_rst_n,
    output wire        axi_phase,
    output wire        axi_reset_out_n,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    // Requests
    input  wire        req0_valid,
    input  wire [47:0] req0_pc,
    input  wire [7:0]  req0_seq,
    input  wire        req1_valid,
    input  wire [47:0] req1_pc,
    input  wire [7:0]  req1_seq,
    input  wire        req2_valid,
    input  wire [47:0] req2_pc,
    input  wire [7:0]  req2_seq,
    input  wire        req3_valid,
    input  wire [47:0] req3_pc,
    input  wire [7:0]  req3_seq,
    // Responses
    output wire        rsp0_valid,
    output wire        rsp0_confident,
    output wire [63:0] rsp0_value,
    output wire [51:0] rsp0_context,
    output wire        rsp1_valid,
    output wire        rsp1_confident,
    output wire [63:0] rsp1_value,
    output wire [51:0] rsp1_context,
    output wire        rsp2_valid,
    output wire        rsp2_confident,
    output wire [63:0] rsp2_value,
    output wire [51:0] rsp2_context,
    output wire        rsp3_valid,
    output wire        rsp3_confident,
    output wire [63:0] rsp3_value,
    output wire [51:0] rsp3_context,
    // Training
    input  wire        trn0_valid,
    input  wire [47:0] trn0_pc,
    input  wire [63:0] trn0_result,
    input  wire [51:0] trn0_context,
    input  wire [63:0] trn0_predicted,
    input  wire        trn1_valid,
    input  wire [47:0] trn1_pc,
    input  wire [63:0] trn1_result,
    input  wire [51:0] trn1_context,
    input  wire [63:0] trn1_predicted,
    // Squash
    input  wire        squash_valid,
    input  wire [7:0]  squash_seq,
    // AXI4-Lite slave on axi_clk
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire [2:0]  s_axi_awprot,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    input  wire [2:0]  s_axi_arprot,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp
);

    genvar slot;

    //------------------------------------------------------------------
    // Clocks and resets
    //------------------------------------------------------------------
    wire core_reset;
    wire axi_clk;
    wire axi_sync_reset;
    wire axi_reset;

    vp_reset_sync u_core_reset_sync (
        .clock      (core_clk),
        .reset_in_n (core_rst_n),
        .reset      (core_reset)
    );

    vp_clock_divider u_clock_divider (
        .core_clk   (core_clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .axi_clk    (axi_clk),
        .axi_phase  (axi_phase)
    );

    vp_reset_sync u_axi_reset_sync (
        .clock      (axi_clk),
        .reset_in_n (axi_rst_n),
        .reset      (axi_sync_reset)
    );

    assign axi_reset = axi_sync_reset | core_reset;

    // Scan chains are stitched after synthesis
    assign scan_out    = 8'b0;
    assign s_axi_bresp = 2'b00;
    assign s_axi_rresp = 2'b00;

    //------------------------------------------------------------------
    // Port registers, S0
    //------------------------------------------------------------------
    wire [3:0]   s1_valid;
    wire [191:0] s1_pc;
    wire [31:0]  s1_seq;
    wire [1:0]   t1_valid;
    wire [95:0]  t1_pc;
    wire [127:0] t1_result;
    wire [103:0] t1_context;
    wire [127:0] t1_predicted;
    wire         squash_active;
    wire [7:0]   squash_tag;

    vp_input_ports u_input_ports (
        .clock         (core_clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .req_valid     ({req3_valid, req2_valid, req1_valid, req0_valid}),
        .req_pc        ({req3_pc, req2_pc, req1_pc, req0_pc}),
        .req_seq       ({req3_seq, req2_seq, req1_seq, req0_seq}),
        .trn_valid     ({trn1_valid, trn0_valid}),
        .trn_pc        ({trn1_pc, trn0_pc}),
        .trn_result    ({trn1_result, trn0_result}),
        .trn_context   ({trn1_context, trn0_context}),
        .trn_predicted ({trn1_predicted, trn0_predicted}),
        .squash_valid  (squash_valid),
        .squash_seq    (squash_seq),
        .s1_valid      (s1_valid),
        .s1_pc         (s1_pc),
        .s1_seq        (s1_seq),
        .t1_valid      (t1_valid),
        .t1_pc         (t1_pc),
        .t1_result     (t1_result),
        .t1_context    (t1_context),
        .t1_predicted  (t1_predicted),
        .squash_active (squash_active),
        .squash_tag    (squash_tag)
    );

    //------------------------------------------------------------------
    // Sweep
    //------------------------------------------------------------------
    wire       sweep_active;
    wire [7:0] sweep_count;

    vp_sweep u_sweep (
        .clock   (core_clk),
        .reset   (core_reset),
        .scan_en (scan_en),
        .active  (sweep_active),
        .count   (sweep_count)
    );

    // Requests of the sweep read no table and are no candidates
    wire [3:0] s1_active = s1_valid & {4{~sweep_active}};

    //------------------------------------------------------------------
    // Training
    //------------------------------------------------------------------
    wire [1:0]   t1_read;
    wire [3:0]   t1_bank;
    wire [13:0]  t1_set;
    wire [511:0] t2_entries;
    wire [1:0]   t2_write;
    wire [3:0]   t2_bank;
    wire [13:0]  t2_set;
    wire [255:0] t2_set_data;
    wire [1:0]   t3_write;
    wire [3:0]   t3_bank;
    wire [15:0]  t3_index;
    wire [63:0]  t3_tag;
    wire [127:0] t3_value;

    vp_training u_training (
        .clock        (core_clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .sweep_active (sweep_active),
        .t1_valid     (t1_valid),
        .t1_pc        (t1_pc),
        .t1_result    (t1_result),
        .t1_context   (t1_context),
        .t1_predicted (t1_predicted),
        .t1_read      (t1_read),
        .t1_bank      (t1_bank),
        .t1_set       (t1_set),
        .t2_entries   (t2_entries),
        .t2_write     (t2_write),
        .t2_bank_out  (t2_bank),
        .t2_set_out   (t2_set),
        .t2_set_data  (t2_set_data),
        .t3_write     (t3_write),
        .t3_bank      (t3_bank),
        .t3_index     (t3_index),
        .t3_tag       (t3_tag),
        .t3_value     (t3_value)
    );

    //------------------------------------------------------------------
    // L1 table
    //------------------------------------------------------------------
    wire [15:0]  s1_l1_grant;
    wire [15:0]  s2_l1_grant;
    wire [3:0]   s2_l1_hit;
    wire [3:0]   s2_l1_way;
    wire [7:0]   s2_l1_conf;
    wire [167:0] s2_l1_history;
    wire [39:0]  s2_l1_index;
    wire [111:0] s2_l1_tag;

    vp_l1_table u_l1_table (
        .clock        (core_clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .sweep_active (sweep_active),
        .sweep_count  (sweep_count),
        .s1_active    (s1_active),
        .s1_pc        (s1_pc),
        .s1_grant     (s1_l1_grant),
        .t1_read      (t1_read),
        .t1_bank      (t1_bank),
        .t1_set       (t1_set),
        .s2_grant     (s2_l1_grant),
        .s2_hit       (s2_l1_hit),
        .s2_way       (s2_l1_way),
        .s2_conf      (s2_l1_conf),
        .s2_history   (s2_l1_history),
        .s2_index     (s2_l1_index),
        .s2_tag       (s2_l1_tag),
        .t2_entries   (t2_entries),
        .t2_write     (t2_write),
        .t2_bank      (t2_bank),
        .t2_set       (t2_set),
        .t2_set_data  (t2_set_data)
    );

    //------------------------------------------------------------------
    // Window and predecessor search
    //------------------------------------------------------------------
    wire [3:0]   window_found;
    wire [167:0] window_history;
    wire [3:0]   window_good;
    wire [7:0]   window_missing;
    wire [31:0]  window_seq;
    wire [167:0] newest_history;
    wire [39:0]  newest_index;
    wire [111:0] newest_tag;
    wire [3:0]   newest_usable;
    wire [7:0]   newest_missing;
    wire [3:0]   near;
    wire [15:0]  bypass_select;
    wire [15:0]  newest_select;
    wire [3:0]   window_select;
    wire [3:0]   s2_candidate;
    wire [191:0] s2_pc;
    wire [3:0]   s3_candidate;
    wire [191:0] s3_pc;
    wire [3:0]   s4_alive;
    wire [191:0] s4_pc;
    wire [31:0]  s4_seq;
    wire [167:0] s4_next_history;
    wire [3:0]   s4_good;
    wire [7:0]   s4_missing;

    vp_window #(
        .WINDOW_ENTRIES (WINDOW_ENTRIES)
    ) u_window (
        .clock          (core_clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .squash_active  (squash_active),
        .squash_tag     (squash_tag),
        .search_pc      (s1_pc),
        .found          (window_found),
        .found_history  (window_history),
        .found_good     (window_good),
        .found_missing  (window_missing),
        .found_seq      (window_seq),
        .write_alive    (s4_alive),
        .write_pc       (s4_pc),
        .write_seq      (s4_seq),
        .write_history  (s4_next_history),
        .write_good     (s4_good),
        .write_missing  (s4_missing),
        .newest_history (newest_history),
        .newest_index   (newest_index),
        .newest_tag     (newest_tag),
        .newest_usable  (newest_usable),
        .newest_missing (newest_missing)
    );

    vp_search u_search (
        .s1_active     (s1_active),
        .s1_pc         (s1_pc),
        .s2_candidate  (s2_candidate),
        .s2_pc         (s2_pc),
        .s3_candidate  (s3_candidate),
        .s3_pc         (s3_pc),
        .s4_candidate  (s4_alive),
        .s4_pc         (s4_pc),
        .window_found  (window_found),
        .near          (near),
        .bypass_select (bypass_select),
        .newest_select (newest_select),
        .window_select (window_select)
    );

    //------------------------------------------------------------------
    // Request slots, S2 to S4
    //------------------------------------------------------------------
    wire [3:0]   s3_active;
    wire [39:0]  s3_l2_address;
    wire [111:0] s3_l2_tag;
    wire [15:0]  s3_l2_grant;
    wire [15:0]  s4_l2_grant;
    wire [3:0]   s4_l2_hit;
    wire [11:0]  s4_l2_conf;
    wire [255:0] s4_l2_value;
    wire [63:0]  s4_l2_fold;
    wire [39:0]  s4_l2_fold_index;
    wire [111:0] s4_l2_fold_tag;
    wire [3:0]   s4_valid;
    wire [3:0]   s4_active;
    wire [3:0]   s4_complete;
    wire [3:0]   s4_l1_read;
    wire [3:0]   s4_l1_hit;
    wire [3:0]   s4_l1_way;
    wire [7:0]   s4_l1_conf;
    wire [167:0] s4_history;
    wire [167:0] bypass_history;
    wire [39:0]  bypass_index;
    wire [111:0] bypass_tag;
    wire [3:0]   bypass_usable;
    wire [7:0]   bypass_missing;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : request_slot
            vp_slot u_slot (
                .clock             (core_clk),
                .reset             (core_reset),
                .scan_en           (scan_en),
                .squash_active     (squash_active),
                .squash_tag        (squash_tag),
                .s1_valid          (s1_valid[slot]),
                .s1_active         (s1_active[slot]),
                .s1_pc             (s1_pc[slot*48 +: 48]),
                .s1_seq            (s1_seq[slot*8 +: 8]),
                .s1_l1_grant       (s1_l1_grant[slot*4 +: 4]),
                .s1_near           (near[slot]),
                .s1_bypass_select  (bypass_select[slot*4 +: 4]),
                .s1_newest_select  (newest_select[slot*4 +: 4]),
                .s1_window_select  (window_select[slot]),
                .s1_window_history (window_history[slot*42 +: 42]),
                .s1_window_good    (window_good[slot]),
                .s1_window_missing (window_missing[slot*2 +: 2]),
                .s1_window_seq     (window_seq[slot*8 +: 8]),
                .s2_l1_grant       (s2_l1_grant[slot*4 +: 4]),
                .s2_l1_hit         (s2_l1_hit[slot]),
                .s2_l1_way         (s2_l1_way[slot]),
                .s2_l1_conf        (s2_l1_conf[slot*2 +: 2]),
                .s2_l1_history     (s2_l1_history[slot*42 +: 42]),
                .s2_l1_index       (s2_l1_index[slot*10 +: 10]),
                .s2_l1_tag         (s2_l1_tag[slot*28 +: 28]),
                .bypass_history    (bypass_history),
                .bypass_index      (bypass_index),
                .bypass_tag        (bypass_tag),
                .bypass_usable     (bypass_usable),
                .bypass_missing    (bypass_missing),
                .newest_history    (newest_history),
                .newest_index      (newest_index),
                .newest_tag        (newest_tag),
                .newest_usable     (newest_usable),
                .newest_missing    (newest_missing),
                .s2_candidate      (s2_candidate[slot]),
                .s2_pc             (s2_pc[slot*48 +: 48]),
                .s3_candidate      (s3_candidate[slot]),
                .s3_pc             (s3_pc[slot*48 +: 48]),
                .s3_active         (s3_active[slot]),
                .s3_l2_address     (s3_l2_address[slot*10 +: 10]),
                .s3_l2_tag         (s3_l2_tag[slot*28 +: 28]),
                .s3_l2_grant       (s3_l2_grant[slot*4 +: 4]),
                .s4_l2_grant       (s4_l2_grant[slot*4 +: 4]),
                .s4_l2_hit         (s4_l2_hit[slot]),
                .s4_l2_fold        (s4_l2_fold[slot*16 +: 16]),
                .s4_l2_fold_index  (s4_l2_fold_index[slot*10 +: 10]),
                .s4_l2_fold_tag    (s4_l2_fold_tag[slot*28 +: 28]),
                .s4_valid          (s4_valid[slot]),
                .s4_active         (s4_active[slot]),
                .s4_alive          (s4_alive[slot]),
                .s4_pc             (s4_pc[slot*48 +: 48]),
                .s4_seq            (s4_seq[slot*8 +: 8]),
                .s4_complete       (s4_complete[slot]),
                .s4_missing        (s4_missing[slot*2 +: 2]),
                .s4_l1_read        (s4_l1_read[slot]),
                .s4_l1_hit         (s4_l1_hit[slot]),
                .s4_l1_way         (s4_l1_way[slot]),
                .s4_l1_conf        (s4_l1_conf[slot*2 +: 2]),
                .s4_history        (s4_history[slot*42 +: 42]),
                .s4_next_history   (s4_next_history[slot*42 +: 42]),
                .s4_good           (s4_good[slot]),
                .s4_bypass_history (bypass_history[slot*42 +: 42]),
                .s4_bypass_index   (bypass_index[slot*10 +: 10]),
                .s4_bypass_tag     (bypass_tag[slot*28 +: 28]),
                .s4_bypass_usable  (bypass_usable[slot]),
                .s4_bypass_missing (bypass_missing[slot*2 +: 2])
            );
        end
    endgenerate

    //------------------------------------------------------------------
    // L2 table
    //------------------------------------------------------------------
    vp_l2_table u_l2_table (
        .clock         (core_clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .sweep_active  (sweep_active),
        .sweep_count   (sweep_count),
        .s3_active     (s3_active),
        .s3_address    (s3_l2_address),
        .s3_tag        (s3_l2_tag),
        .s3_grant      (s3_l2_grant),
        .t3_write      (t3_write),
        .t3_bank       (t3_bank),
        .t3_index      (t3_index),
        .t3_tag        (t3_tag),
        .t3_value      (t3_value),
        .s4_grant      (s4_l2_grant),
        .s4_hit        (s4_l2_hit),
        .s4_conf       (s4_l2_conf),
        .s4_value      (s4_l2_value),
        .s4_fold       (s4_l2_fold),
        .s4_fold_index (s4_l2_fold_index),
        .s4_fold_tag   (s4_l2_fold_tag)
    );

    //------------------------------------------------------------------
    // Responses and counters
    //------------------------------------------------------------------
    wire         control_enable;
    wire [2:0]   threshold;
    wire [3:0]   s4_l2_read;
    wire [3:0]   s4_confident;
    wire [255:0] rsp_value;
    wire [207:0] rsp_context;
    wire [3:0]   rsp_valid;
    wire [3:0]   rsp_confident;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : l2_read
            assign s4_l2_read[slot] = |s4_l2_grant[slot*4 +: 4];
        end
    endgenerate

    vp_response u_response (
        .clock          (core_clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .control_enable (control_enable),
        .threshold      (threshold),
        .s4_valid       (s4_valid),
        .s4_active      (s4_active),
        .s4_alive       (s4_alive),
        .s4_complete    (s4_complete),
        .s4_l1_read     (s4_l1_read),
        .s4_l1_hit      (s4_l1_hit),
        .s4_l1_way      (s4_l1_way),
        .s4_l1_conf     (s4_l1_conf),
        .s4_l2_read     (s4_l2_read),
        .s4_l2_hit      (s4_l2_hit),
        .s4_l2_conf     (s4_l2_conf),
        .s4_value       (s4_l2_value),
        .s4_history     (s4_history),
        .s4_confident   (s4_confident),
        .rsp_valid      (rsp_valid),
        .rsp_confident  (rsp_confident),
        .rsp_value      (rsp_value),
        .rsp_context    (rsp_context)
    );

    assign {rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid}                 = rsp_valid;
    assign {rsp3_confident, rsp2_confident, rsp1_confident, rsp0_confident} = rsp_confident;
    assign {rsp3_value, rsp2_value, rsp1_value, rsp0_value}                 = rsp_value;
    assign {rsp3_context, rsp2_context, rsp1_context, rsp0_context}         = rsp_context;

    wire [31:0] requests;
    wire [31:0] l1_hits;
    wire [31:0] l2_hits;
    wire [31:0] confident;
    wire [31:0] lost_banks;

    vp_counters u_counters (
        .clock        (core_clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .s4_valid     (s4_valid),
        .s4_active    (s4_active),
        .s4_l1_hit    (s4_l1_hit),
        .s4_l2_hit    (s4_l2_hit),
        .s4_confident (s4_confident),
        .s4_lost      (~s4_l1_read | ~s4_l2_read),
        .requests     (requests),
        .l1_hits      (l1_hits),
        .l2_hits      (l2_hits),
        .confident    (confident),
        .lost_banks   (lost_banks)
    );

    //------------------------------------------------------------------
    // AXI4-Lite slave
    //------------------------------------------------------------------
    vp_axi_slave #(
        .WINDOW_ENTRIES (WINDOW_ENTRIES)
    ) u_axi_slave (
        .clock          (axi_clk),
        .reset          (axi_reset),
        .scan_en        (scan_en),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .s_axi_rdata    (s_axi_rdata),
        .sweep_active   (sweep_active),
        .requests       (requests),
        .l1_hits        (l1_hits),
        .l2_hits        (l2_hits),
        .confident      (confident),
        .lost_banks     (lost_banks),
        .control_enable (control_enable),
        .threshold      (threshold),
        .reset_out_n    (axi_reset_out_n)
    );

endmodule

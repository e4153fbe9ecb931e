//------------------------------------------------------------------
// vieste_vp_tb.sv  Top-level self-checking testbench
//------------------------------------------------------------------

`timescale 1ns/1ps

module vieste_vp_tb;
  import vieste_vp_model_pkg::*;
  import vieste_vp_bench_pkg::*;

  //------------------------------------------------------------------
  // Clock, ports and design under test
  //------------------------------------------------------------------

  real         period_ns = 1.25;
  realtime     half_period;
  logic        core_clk  = 1'b0;
  inputs_t     pins      = '0;
  outputs_t    seen;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = 8'b0;
  wire  [7:0]  scan_out;

  wire         axi_phase;
  wire         axi_reset_out_n;
  wire         rsp0_valid, rsp1_valid, rsp2_valid, rsp3_valid;
  wire         rsp0_confident, rsp1_confident, rsp2_confident, rsp3_confident;
  wire  [63:0] rsp0_value, rsp1_value, rsp2_value, rsp3_value;
  wire  [51:0] rsp0_context, rsp1_context, rsp2_context, rsp3_context;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  // With VIESTE_VP_MODEL_ONLY defined the model's outputs stand in for the
  // design's, so that figures can be had without the RTL.
`ifndef VIESTE_VP_MODEL_ONLY
  vieste_vp dut (
    .core_clk        (core_clk),
    .core_rst_n      (pins.core_rst_n),
    .axi_rst_n       (pins.axi_rst_n),
    .axi_phase       (axi_phase),
    .axi_reset_out_n (axi_reset_out_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .req0_valid      (pins.req[0].valid),
    .req0_pc         (pins.req[0].pc),
    .req0_seq        (pins.req[0].seq),
    .req1_valid      (pins.req[1].valid),
    .req1_pc         (pins.req[1].pc),
    .req1_seq        (pins.req[1].seq),
    .req2_valid      (pins.req[2].valid),
    .req2_pc         (pins.req[2].pc),
    .req2_seq        (pins.req[2].seq),
    .req3_valid      (pins.req[3].valid),
    .req3_pc         (pins.req[3].pc),
    .req3_seq        (pins.req[3].seq),
    .rsp0_valid      (rsp0_valid),
    .rsp0_confident  (rsp0_confident),
    .rsp0_value      (rsp0_value),
    .rsp0_context    (rsp0_context),
    .rsp1_valid      (rsp1_valid),
    .rsp1_confident  (rsp1_confident),
    .rsp1_value      (rsp1_value),
    .rsp1_context    (rsp1_context),
    .rsp2_valid      (rsp2_valid),
    .rsp2_confident  (rsp2_confident),
    .rsp2_value      (rsp2_value),
    .rsp2_context    (rsp2_context),
    .rsp3_valid      (rsp3_valid),
    .rsp3_confident  (rsp3_confident),
    .rsp3_value      (rsp3_value),
    .rsp3_context    (rsp3_context),
    .trn0_valid      (pins.trn[0].valid),
    .trn0_pc         (pins.trn[0].pc),
    .trn0_result     (pins.trn[0].result),
    .trn0_context    (pins.trn[0].context_word),
    .trn0_predicted  (pins.trn[0].predicted),
    .trn1_valid      (pins.trn[1].valid),
    .trn1_pc         (pins.trn[1].pc),
    .trn1_result     (pins.trn[1].result),
    .trn1_context    (pins.trn[1].context_word),
    .trn1_predicted  (pins.trn[1].predicted),
    .squash_valid    (pins.squash_valid),
    .squash_seq      (pins.squash_seq),
    .s_axi_awvalid   (pins.axi.awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (pins.axi.awaddr),
    .s_axi_awprot    (3'b010),
    .s_axi_wvalid    (pins.axi.wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (pins.axi.wdata),
    .s_axi_wstrb     (pins.axi.wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (pins.axi.bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (pins.axi.arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (pins.axi.araddr),
    .s_axi_arprot    (3'b101),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (pins.axi.rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp)
  );

  assign seen = {rsp3_valid, rsp3_confident, rsp3_value, rsp3_context,
                 rsp2_valid, rsp2_confident, rsp2_value, rsp2_context,
                 rsp1_valid, rsp1_confident, rsp1_value, rsp1_context,
                 rsp0_valid, rsp0_confident, rsp0_value, rsp0_context,
                 axi_phase, axi_reset_out_n,
                 s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                 s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp};
`else
  assign seen = '0;
`endif

  //------------------------------------------------------------------
  // Cycle engine
  //------------------------------------------------------------------

  vieste_vp_bench bench;

  task automatic next_cycle();
    bench.prepare();
    pins = bench.drive;
    @(posedge core_clk);
    #(half_period / 2.0);
    bench.after_edge(seen);
    pins = bench.drive;
  endtask

  task automatic run(int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic axi_wait();
    while (bench.axi_busy()) next_cycle();
  endtask

  task automatic drain_training();
    while (bench.train_queue.size() != 0) next_cycle();
    run(6);
  endtask

  //------------------------------------------------------------------
  // Common sequences
  //------------------------------------------------------------------

  // hold both resets, release them in the given order and wait out the sweep
  task automatic power_up(int axi_first, int squash_in_sweep = 0, int wait_sweep = 1);
    bench.drive.core_rst_n = 1'b0;
    bench.drive.axi_rst_n  = 1'b0;
    run(4);
    if (axi_first) bench.drive.axi_rst_n = 1'b1;
    run(6);
    bench.drive.core_rst_n = 1'b1;
    run(2);
    bench.require(bench.now == bench.model.reset_exit_cycle, "reset exit cycle");

    // first cycle out of reset
    bench.request(1, bench.make_pc(KIND_CONSTANT, 1));
    bench.train(1, bench.make_pc(KIND_CONSTANT, 2), 64'h9, 52'h0_8000_0000_0000, 64'h9);
    bench.axi_read(ADDR_STATUS);
    if (!axi_first) begin
      run(24);
      bench.drive.axi_rst_n = 1'b1;
    end
    while (wait_sweep && bench.model.sweep_active()) begin
      if (squash_in_sweep && bench.now % 7 == 0) begin
        bench.request(bench.now % 4, bench.make_pc(KIND_CONSTANT, bench.now % 4));
        bench.squash(bench.next_seq - 8'd3);
      end
      next_cycle();
    end
  endtask

  task automatic configure(logic enable, logic [2:0] threshold);
    bench.axi_write(ADDR_CONTROL, {31'b0, enable});
    bench.axi_write(ADDR_THRESHOLD, {29'b0, threshold});
    axi_wait();
  endtask

  // request each address once per round, four a cycle in their own L1 bank
  task automatic warm(logic [47:0] pcs [$], int rounds);
    int saved;
    saved   = bench.traffic;
    bench.traffic = TRAFFIC_NONE;
    repeat (rounds) begin
      for (int i = 0; i < pcs.size(); i++) begin
        bench.request(i % 4, pcs[i], 1);
        if (i % 4 == 3 || i == pcs.size() - 1) next_cycle();
      end
      run(10);
      drain_training();
    end
    bench.traffic = saved;
  endtask

  task automatic read_all_registers();
    foreach (REGISTER_MAP[i]) bench.axi_read(REGISTER_MAP[i]);
    axi_wait();
  endtask

  // core reset alone, then the sweep
  task automatic reset_core();
    bench.drive.core_rst_n = 1'b0;
    run(6);
    bench.drive.core_rst_n = 1'b1;
    run(2);
    bench.require(bench.now == bench.model.reset_exit_cycle, "core reset exit");
    while (bench.model.sweep_active()) next_cycle();
  endtask

  //------------------------------------------------------------------
  // Bank probes
  //------------------------------------------------------------------

  typedef struct {
    int unsigned presented;
    int          bit_index;
    logic        value;
    string       what;
  } probe_t;

  probe_t      probes [$];
  logic [47:0] probe_pcs [4];

  task automatic choose_probes();
    for (int b = 0; b < 4; b++) probe_pcs[b] = bench.make_pc(KIND_STRIDE, b);
  endtask

  // A request of slot 0 on the given bank, presented now, whose context bit
  // 42 or 47 must show the given outcome for that bank.
  function automatic void probe(logic [1:0] bank, int bit_index, logic value, string what);
    if (!bench.drive.req[0].valid) bench.request(0, probe_pcs[bank], 0);
    else if (spec_bank(bench.drive.req[0].pc) != bank) bench.fail("two probes on two banks in one cycle");
    probes.push_back('{bench.now, bit_index, value, what});
  endfunction

  task automatic check_probes();
    probe_t    p;
    response_t r;
    while (probes.size() != 0 && bench.now < probes[$].presented + 6) next_cycle();
    while (probes.size() != 0) begin
      p = probes.pop_front();
      r = bench.response_of(p.presented, 0);
      bench.require(r.valid && r.context_word[p.bit_index] == p.value,
                    $sformatf("%s: request of cycle %0d has %s %0d, not %0d", p.what, p.presented,
                              (p.bit_index == 42) ? "l1_read" : "l2_read", r.context_word[p.bit_index],
                              p.value));
    end
  endtask

  // The probe keeps its L1 bank exactly when the set of pc is held.
  function automatic void train_beside_probe(int slot, logic [47:0] pc, logic held, string what);
    bench.train(slot, pc, bench.random64(), 52'b0, 64'h0);
    probe(spec_bank(pc), 42, held, what);
  endfunction

  // The probe keeps its L2 bank exactly when the write is skipped.
  function automatic void write_beside_probe(int slot, logic [47:0] pc, logic [51:0] context_word,
                                             logic [63:0] result, logic [63:0] predicted, logic skipped,
                                             string what);
    bench.train(slot, pc, result, context_word, predicted);
    probe(spec_bank(pc), 47, skipped, what);
  endfunction

  // an untrained set of the bank, trained from slot 0 in a cycle of its own
  task automatic enter_set(int bank, output logic [47:0] pc);
    pc = bench.untrained_pc(KIND_STRIDE, bank);
    bench.train(0, pc, bench.random64(), 52'b0, 64'h0);
    next_cycle();
  endtask

  // A set trained in cycle m enters its ring at edge m+4, and a training
  // presented in cycle p matches the ring as it stands after edge p+2. Two
  // idle cycles after the last set leave a spare edge before a probe.
  task automatic enter_sets(int bank, int count);
    logic [47:0] pc;
    repeat (count) enter_set(bank, pc);
    run(2);
  endtask

  //------------------------------------------------------------------
  // Workload
  //------------------------------------------------------------------

  task automatic test_workload();
    logic [47:0] trained [$];
    logic [47:0] others  [$];
    int          first;
    int          cycles;

    power_up(0);
    configure(1'b1, 3'd3);

    for (int i = 0; i < 64; i++) trained.push_back(bench.make_pc(bench.below(3), bench.below(4)));
    for (int i = 0; i < 192; i++) others.push_back(bench.make_pc(bench.below(4), bench.below(4)));
    bench.train_lag = 4;
    cycles    = 2000;

    for (int t = 0; t < cycles + 5 + bench.train_lag + 1; t++) begin
      if (t == 5 + bench.train_lag + 1) bench.measuring = 1'b1;
      first = bench.below(4);
      for (int s = 0; s < 4; s++) begin
        if (s == first || s == (first + 2) % 4) bench.request(s, trained[bench.below(trained.size())], 1);
        else bench.request(s, others[bench.below(others.size())], 0);
      end
      if (t == cycles / 2) bench.axi_read(ADDR_REQUESTS);
      next_cycle();
    end
    bench.measuring = 1'b0;

    read_all_registers();
    bench.require(bench.window_responses == 4 * bench.window_cycles, "responses per cycle");
    $display("FIGURE responses_per_cycle %0.3f", real'(bench.window_responses) / real'(bench.window_cycles));
    $display("FIGURE lost_bank_share %0.4f", real'(bench.window_lost) / real'(bench.window_responses));
    $display("FIGURE confident_share %0.4f", real'(bench.window_confident) / real'(bench.window_responses));
    $display("FIGURE cycles %0d", bench.window_cycles);
  endtask

  //------------------------------------------------------------------
  // Fetch-group workload
  //------------------------------------------------------------------

  typedef struct {
    logic [47:0] start;
    int          body;
    int          trips;
    int          skip_at;
    int          skip_length;
    int          tail;
  } loop_t;

  // Instruction classes follow a hash of the address, so that every
  // instance of one instruction behaves alike.
  function automatic logic [63:0] pc_hash(logic [47:0] pc);
    logic [63:0] x;
    x = {16'b0, pc} * 64'h9E37_79B9_7F4A_7C15;
    return x ^ (x >> 31);
  endfunction

  function automatic logic produces_value(logic [47:0] pc);
    logic [63:0] h;
    h = pc_hash(pc);
    return h[47];
  endfunction

  // address whose pc[15:14] picks the value pattern of pc
  function automatic logic [47:0] pattern_pc(logic [47:0] pc);
    logic [63:0] h;
    logic [1:0]  kind;
    h = pc_hash(pc);
    case (h[42:40])
      3'd0, 3'd1, 3'd2: kind = 2'(KIND_CONSTANT);
      3'd3:             kind = 2'(KIND_PERIOD2);
      3'd4:             kind = 2'(KIND_PERIOD4);
      default:          kind = 2'(KIND_STRIDE);
    endcase
    return {pc[47:16], kind, pc[13:0]};
  endfunction

  task automatic test_fetchgroup();
    loop_t       loops [$];
    loop_t       loop;
    logic [63:0] r;
    logic [63:0] value;
    logic [47:0] cursor;
    logic [47:0] pc;
    logic [1:0]  bank;
    logic        jump;
    int unsigned presented;
    int unsigned groups;
    int unsigned taken;
    int          current;
    int          group;
    int          trips_left;
    int          warmup;
    int          cycles;
    int          k;

    power_up(0);
    configure(1'b1, 3'd3);

    // program of eight loops in ascending addresses
    r      = bench.random64();
    cursor = {r[47:16], 16'b0};
    for (int i = 0; i < 8; i++) begin
      loop.start       = cursor + 48'(4 * bench.below(4));
      loop.body        = 2 + bench.below(5);
      loop.trips       = 4 + bench.below(12);
      loop.skip_length = 1 + bench.below(2);
      loop.skip_at     = (loop.body - loop.skip_length >= 2) ?
                         bench.below(loop.body - loop.skip_length - 1) : -1;
      loop.tail        = 1 + bench.below(3);
      loops.push_back(loop);
      cursor = loop.start + 48'(16 * (loop.body + loop.tail));
      if (bench.chance(50)) cursor = cursor + 48'(16 * (1 + bench.below(6)));
    end

    bench.train_lag = 4;
    warmup          = 1000;
    cycles          = 2000;
    current         = 0;
    group           = 0;
    trips_left      = loops[0].trips;
    groups          = 0;
    taken           = 0;

    for (int t = 0; t < warmup + cycles; t++) begin
      if (t == warmup) bench.measuring = 1'b1;

      // four consecutive instructions, slot 0 oldest
      for (int s = 0; s < 4; s++) begin
        pc    = loops[current].start + 48'(16 * group + 4 * s);
        k     = bench.instances.exists(pc) ? bench.instances[pc] : 0;
        value = bench.pattern(pattern_pc(pc), k);
        bench.request(s, pc, int'(produces_value(pc)), value, 1'b1);
      end
      if (t == warmup + cycles / 2) bench.axi_read(ADDR_REQUESTS);
      next_cycle();

      // The four slots of a group sit in four banks of either level, so a
      // request can lose its L1 bank only to a training read of its S1 cycle
      // and its L2 bank only to a training write of its S3 cycle. The bench
      // follows both from the interface, apart from the model.
      if (t >= 4) begin
        presented = bench.now - 5;
        for (int s = 0; s < 4; s++) begin
          bank = spec_bank(bench.issued_pc(presented, s));
          bench.require(bench.seen.rsp[s].valid, "fetch-group response missing");
          if (bench.seen.rsp[s].context_word[42] !==
              (bench.model.ideal_l1_banks || !bench.spec_reads[(presented + 1) % LOG][bank]))
            bench.fail($sformatf("L1 bank of cycle %0d slot %0d not decided by training reads alone",
                                 presented, s));
          if (bench.seen.rsp[s].context_word[47] !==
              (bench.model.ideal_l2_banks || !bench.spec_writes[(presented + 3) % LOG][bank]))
            bench.fail($sformatf("L2 bank of cycle %0d slot %0d not decided by training writes alone",
                                 presented, s));
        end
      end

      // next group
      if (bench.measuring) groups++;
      jump = 1'b0;
      if (group < loops[current].body) begin
        if (group == loops[current].skip_at && bench.chance(50)) begin
          group += 1 + loops[current].skip_length;
          jump   = 1'b1;
        end else if (group == loops[current].body - 1 && trips_left > 1) begin
          trips_left--;
          group = 0;
          jump  = 1'b1;
        end else begin
          group++;
        end
      end else if (group < loops[current].body + loops[current].tail - 1) begin
        group++;
      end else begin
        pc         = loops[current].start + 48'(16 * (group + 1));
        current    = (current + 1) % loops.size();
        group      = 0;
        trips_left = loops[current].trips - 1 + bench.below(3);
        jump       = loops[current].start != pc;
      end
      if (bench.measuring && jump) taken++;
    end
    bench.measuring = 1'b0;

    read_all_registers();
    bench.require(bench.window_responses == 4 * bench.window_cycles, "responses per cycle");
    $display("fetchgroup taken branches %0d in %0d groups", taken, groups);
    $display("FIGURE group_responses_per_cycle %0.3f",
             real'(bench.window_responses) / real'(bench.window_cycles));
    $display("FIGURE group_lost_bank_share %0.4f", real'(bench.window_lost) / real'(bench.window_responses));
    $display("FIGURE group_confident_share %0.4f",
             real'(bench.window_confident) / real'(bench.window_responses));
    $display("FIGURE group_cycles %0d", bench.window_cycles);
  endtask

  //------------------------------------------------------------------
  // L2 banks of one fetch group
  //------------------------------------------------------------------

  // Slots 0 and 1 are trained together, then 2 and 3, each with its own four
  // values. The empty context leaves L2 alone, so only the L1 histories move.
  task automatic train_group_l1(logic [47:0] pcs [4], logic [63:0] values [4][4]);
    for (int k = 0; k < 4; k++) begin
      for (int pair = 0; pair < 2; pair++) begin
        bench.train(0, pcs[2 * pair], values[2 * pair][k], 52'b0, 64'b0);
        bench.train(1, pcs[2 * pair + 1], values[2 * pair + 1][k], 52'b0, 64'b0);
        next_cycle();
      end
    end
    run(3);
  endtask

  // one request per slot, answered five cycles later
  task automatic request_group(logic [47:0] pcs [4], output int unsigned presented);
    presented = bench.now;
    for (int s = 0; s < 4; s++) bench.request(s, pcs[s], 0);
    next_cycle();
    run(5);
  endtask

  // The L2 bank of each request is its own L1 bank, so no request of the
  // group takes another's L2 bank, whatever the histories.
  task automatic check_group(int group, string step, int unsigned presented, logic [47:0] pcs [4],
                             logic [41:0] histories [4], logic [3:0] expect_hit, logic [63:0] results [4]);
    response_t r;
    for (int s = 0; s < 4; s++) begin
      r = bench.response_of(presented, s);
      bench.require(r.valid && r.context_word[42],
                    $sformatf("group %0d %s slot %0d: no response or L1 bank lost", group, step, s));
      bench.require(r.context_word[41:0] == histories[s],
                    $sformatf("group %0d %s slot %0d: history %h, not %h", group, step, s,
                              r.context_word[41:0], histories[s]));
      bench.require(r.context_word[47],
                    $sformatf("group %0d %s slot %0d at pc %h lost L2 bank %0d", group, step, s, pcs[s],
                              spec_bank(pcs[s])));
      if (expect_hit[s])
        bench.require(r.context_word[48] && r.value == results[s],
                      $sformatf("group %0d %s slot %0d: entry written by training not hit", group, step, s));
    end
  endtask

  // Groups of four 4-byte instructions, aligned, unaligned within 4 KiB and
  // across a 4 KiB boundary, with one history for the four or one each. Each
  // group is asked for cold, after L1 training, and again after its own L2
  // training.
  task automatic test_groupbanks();
    logic [47:0] pcs [4];
    logic [63:0] values [4][4];
    logic [63:0] results [4];
    logic [41:0] histories [4];
    logic [41:0] cold [4];
    logic [63:0] r;
    logic [47:0] start;
    logic        shared;
    response_t   trained [4];
    int unsigned presented;
    int          groups;
    int          found;
    int          kind;

    power_up(0);
    configure(1'b1, 3'd3);
    groups = 96;
    found  = 0;
    foreach (cold[s]) cold[s] = '0;

    for (int g = 0; g < groups; g++) begin
      // aligned, unaligned within 4 KiB, or across 4 KiB
      r     = bench.random64();
      start = {r[47:2], 2'b00};
      kind  = g % 4;
      case (kind)
        0, 1: start[3:2] = 2'b00;
        2: begin
          start[3:2] = 2'(1 + (g / 4) % 3);
          if (start[11:4] == 8'hFF) start[11:4] = 8'h00;
        end
        default: start[11:2] = 10'h3FC + 10'(1 + (g / 4) % 3);
      endcase
      for (int s = 0; s < 4; s++) pcs[s] = start + 48'(4 * s);
      bench.require((pcs[0][47:12] == pcs[3][47:12]) == (kind != 3), "group placement");
      shared = (g / 4) % 2 == 0;

      // every L1 read misses when cold, so the history is 0
      request_group(pcs, presented);
      check_group(g, "cold", presented, pcs, cold, 4'b0, results);

      // four values per slot, the same for the four when shared
      for (int s = 0; s < 4; s++) begin
        histories[s] = '0;
        for (int k = 0; k < 4; k++) begin
          values[s][k] = (shared && s > 0) ? values[0][k] : bench.random64();
          histories[s] = shift_history(histories[s], values[s][k]);
        end
      end
      train_group_l1(pcs, values);
      request_group(pcs, presented);
      check_group(g, "trained", presented, pcs, histories, 4'b0, results);

      // Train L2 from the responses, then replay the values. Four shifts
      // leave nothing of an older history, so L1 returns to the trained one.
      for (int s = 0; s < 4; s++) begin
        trained[s] = bench.response_of(presented, s);
        results[s] = bench.random64();
        if (results[s] == trained[s].value) results[s] = ~results[s];
      end
      for (int pair = 0; pair < 2; pair++) begin
        for (int i = 0; i < 2; i++)
          bench.train(i, pcs[2 * pair + i], results[2 * pair + i], trained[2 * pair + i].context_word,
                      trained[2 * pair + i].value);
        next_cycle();
      end
      run(2);
      train_group_l1(pcs, values);
      request_group(pcs, presented);
      check_group(g, "retrained", presented, pcs, histories, 4'hF, results);
      found += 4;
    end

    $display("groupbanks groups %0d, %0d across 4 KiB, %0d with one history, %0d trained entries found",
             groups, groups / 4, groups / 2, found);
  endtask

  //------------------------------------------------------------------
  // Same address at every distance
  //------------------------------------------------------------------

  task automatic test_distance();
    logic [47:0] pcs [$];
    logic [47:0] pc;
    int unsigned first;
    int unsigned second;
    int          slot_a;
    int          slot_b;
    response_t   older;
    response_t   younger;

    power_up(1);
    configure(1'b1, 3'd0);
    for (int i = 0; i < 16; i++) pcs.push_back(bench.make_pc(KIND_PERIOD2, i % 4));
    warm(pcs, 12);

    bench.traffic    = TRAFFIC_FILL;
    bench.auto_train = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int d = 0; d <= REACH + 4; d++) begin
        pc     = pcs[(d + pass * 5) % 16];
        slot_a = (d + pass * 5) % 4;
        slot_b = (d == 0) ? 3 : slot_a;
        if (d == 0 && slot_a == 3) slot_a = 1;
        first = bench.now;
        bench.request(slot_a, pc);
        if (d == 0) bench.request(slot_b, pc);
        else begin
          next_cycle();
          run(d - 1);
          bench.request(slot_b, pc);
        end
        second = bench.now;
        next_cycle();
        run(12);
        older   = bench.response_of(first, slot_a);
        younger = bench.response_of(second, slot_b);
        if (d <= 1) bench.require(!younger.confident, $sformatf("distance %0d repeat confident", d));
        if (d >= 2 && d <= REACH && older.confident)
          bench.require(younger.context_word[41:0] == shift_history(older.context_word[41:0], older.value),
                  $sformatf("distance %0d history not built from the predecessor", d));
        if (d > REACH && older.context_word[43] && younger.context_word[43])
          bench.require(younger.context_word[41:0] == older.context_word[41:0],
                  $sformatf("distance %0d history not from L1", d));
      end
    end

    // youngest of two candidates at one distance, then a nearer one
    pc    = pcs[3];
    first = bench.now;
    bench.request(0, pc);
    bench.request(3, pc);
    next_cycle();
    next_cycle();
    second = bench.now;
    bench.request(3, pc);
    next_cycle();
    bench.request(2, pc);
    next_cycle();
    run(10);
    bench.require(!bench.response_of(second, 3).confident, "repeat of an incomplete predecessor confident");

    // cycles 0, 1 and 3
    for (int i = 0; i < 4; i++) begin
      pc    = pcs[4 + i];
      first = bench.now;
      bench.request(i, pc);
      next_cycle();
      bench.request(i, pc);
      next_cycle();
      next_cycle();
      second = bench.now;
      bench.request(i, pc);
      next_cycle();
      run(8);
      bench.require(!bench.response_of(second, i).confident, "repeat after a distance-1 pair confident");
    end

    // one address in every slot of every cycle
    pc = pcs[9];
    for (int t = 0; t < 12; t++) begin
      for (int s = 0; s < 4; s++) if (t % 3 != 1 || s != 2) bench.request(s, pc);
      next_cycle();
    end
    for (int t = 0; t < 40; t++) begin
      if (t % 2 == 0) bench.request(t % 4, pcs[10]);
      if (t % 3 == 0) bench.request((t + 1) % 4, pcs[11]);
      if (t % 5 == 0) bench.request(3, pcs[12]);
      if (t % 7 == 0) bench.request(2, pcs[13]);
      next_cycle();
    end
    run(12);
  endtask

  //------------------------------------------------------------------
  // Squash
  //------------------------------------------------------------------

  typedef struct {
    int unsigned pred;
    int unsigned succ;
    int          pred_slot;
    int          succ_slot;
    int          kind;
  } s2_case_t;

  // Even kinds kill the predecessor and odd kinds keep it. Kinds 0 and 1 put
  // the kill boundary just below the predecessor's tag and kinds 2 and 3 just
  // above it, so that any one tag bit read wrongly flips the outcome.
  localparam logic [7:0] S2_PREDECESSOR_TAG [4] = '{8'hFF, 8'h00, 8'h00, 8'hFF};
  localparam logic [7:0] S2_SQUASH_TAG      [4] = '{8'hFF, 8'h01, 8'h81, 8'h7F};

  task automatic check_s2_case(s2_case_t scenario, inout int usable);
    response_t older;
    response_t younger;
    older   = bench.response_of(scenario.pred, scenario.pred_slot);
    younger = bench.response_of(scenario.succ, scenario.succ_slot);
    if (older.context_word[42] && older.context_word[48:47] == 2'b11) begin
      usable++;
      if (scenario.kind % 2 == 0) begin
        bench.require(younger.context_word[41:0] == shift_history(older.context_word[41:0], 64'b0),
                      $sformatf("predecessor of cycle %0d killed in the successor's S2 still usable", scenario.pred));
        bench.require(!younger.confident,
                      $sformatf("successor of cycle %0d confident after its predecessor was killed", scenario.succ));
      end else begin
        bench.require(younger.context_word[41:0] == shift_history(older.context_word[41:0], older.value),
                      $sformatf("predecessor of cycle %0d spared by the squash not used", scenario.pred));
      end
    end
  endtask

  // Bypass at distance 2, newest group at distance 3 and window entries at 4 to 6,
  // for every slot pair and window phase
  task automatic squash_in_successor_s2(logic [47:0] pcs [$]);
    s2_case_t    pending [$];
    s2_case_t    scenario;
    logic [47:0] hitting [$];
    logic [47:0] pc;
    response_t   lone;
    int unsigned probe;
    int          saved;
    int          distance;
    int          usable;
    int          total;

    saved         = bench.traffic;
    bench.traffic = TRAFFIC_NONE;
    usable        = 0;
    total         = 0;

    // addresses whose lone request reads both levels and hits in L2
    foreach (pcs[i]) begin
      probe = bench.now;
      bench.request(0, pcs[i], 0);
      next_cycle();
      run(5);
      lone = bench.response_of(probe, 0);
      if (lone.context_word[42] && lone.context_word[48:47] == 2'b11) hitting.push_back(pcs[i]);
    end
    bench.require(hitting.size() >= 8, $sformatf("only %0d warmed addresses hit in L2", hitting.size()));

    for (int reach = 2; reach <= 4; reach++) begin
      for (int pred_slot = 0; pred_slot < 4; pred_slot++) begin
        for (int succ_slot = 0; succ_slot < 4; succ_slot++) begin
          for (int phase = 0; phase < 4; phase++) begin
            for (int kind = 0; kind < 4; kind++) begin
              distance           = (reach < 4) ? reach : 4 + (pred_slot + succ_slot + phase + kind) % 3;
              pc                 = hitting[total % hitting.size()];
              scenario.pred_slot = pred_slot;
              scenario.succ_slot = succ_slot;
              scenario.kind      = kind;
              while ((bench.now + 3) % 4 != phase) next_cycle();

              // The entries of the older groups in this slot hold tags that the
              // squash kills, so a group other than the newest must not count.
              for (int i = 1; i <= 3; i++) begin
                bench.next_seq = S2_SQUASH_TAG[kind] + 8'(i);
                bench.request(pred_slot, bench.make_pc(KIND_STRIDE, pred_slot), 0);
                next_cycle();
              end

              scenario.pred  = bench.now;
              bench.next_seq = S2_PREDECESSOR_TAG[kind];
              bench.request(pred_slot, pc, 0);
              next_cycle();
              run(distance - 1);
              scenario.succ = bench.now;
              bench.request(succ_slot, pc, 0);
              next_cycle();
              bench.squash(S2_SQUASH_TAG[kind], 1'b0);
              next_cycle();
              pending.push_back(scenario);
              total++;

              while (pending.size() != 0 && bench.now >= pending[0].succ + 6)
                check_s2_case(pending.pop_front(), usable);
            end
          end
        end
      end
    end
    run(8);
    while (pending.size() != 0) check_s2_case(pending.pop_front(), usable);
    bench.require(usable == total,
                  $sformatf("only %0d of %0d predecessors usable before the squash", usable, total));
    bench.traffic = saved;
  endtask

  task automatic test_squash();
    logic [47:0] pcs [$];
    logic [47:0] pc;
    int unsigned base;
    int unsigned s_cycle;
    int unsigned pred;
    int unsigned succ;
    logic [7:0]  tag;
    int          pred_slot;
    int          succ_slot;
    int          delta;
    response_t   older;
    response_t   younger;

    power_up(0, 1, 1);
    configure(1'b1, 3'd0);
    for (int i = 0; i < 12; i++) pcs.push_back(bench.make_pc(KIND_PERIOD2, i % 4));
    warm(pcs, 12);

    bench.traffic    = TRAFFIC_FILL;
    bench.auto_train = 1'b0;
    bench.next_seq   = 8'hE0;

    // One address is requested every cycle. The squash kills its newest one to
    // four instances (S2, S3, S4, window), and a repeat follows 0 to 3 cycles later.
    for (int k = 0; k < 4; k++) begin
      for (int victims = 1; victims <= 4; victims++) begin
        pc   = pcs[(k * 4 + victims) % 12];
        base = bench.now;
        for (int t = 0; t < 7; t++) begin
          bench.request((t + victims + 2) % 4, pc);
          next_cycle();
        end
        // the oldest instance to kill sits in slot 1 of its cycle
        s_cycle = bench.now;
        tag     = bench.issued_seq[(s_cycle - victims) % LOG][1];
        bench.squash(tag);
        if (k == 0) bench.request(victims % 4, pc);
        next_cycle();
        for (int t = 1; t <= 3; t++) begin
          if (t == k) bench.request((victims + 1) % 4, pc);
          next_cycle();
        end
        run(8);
        bench.expect_killed(s_cycle, tag, base);
      end
    end

    // Predecessor at distances 2 to 6 killed in the successor's S1, S2 or S3.
    // Later rounds move the squash tag just past the predecessor's, and
    // shift the tags by one so that both parities meet the boundary.
    for (int round = 0; round < 4; round++) begin
      for (int stage = 1; stage <= 3; stage++) begin
        for (int d = 2; d <= REACH; d++) begin
          pred_slot = (d + stage + round) % 4;
          succ_slot = (d + 2 * stage + round) % 4;
          delta     = (round % 2 == 0) ? 0 : (round == 1) ? 1 + (d + stage) % 4 : 1;
          pc        = pcs[(stage * 5 + d + round) % 12];
          if (round >= 2 && d % 2 == 0) bench.next_seq++;
          pred      = bench.now;
          bench.request(pred_slot, pc);
          tag = bench.next_seq - 8'd1 + 8'(delta);
          next_cycle();
          run(d - 1);
          succ = bench.now;
          bench.request(succ_slot, pc);
          if (stage == 1) bench.squash(tag, 1'b0);
          next_cycle();
          if (stage > 1) begin
            run(stage - 2);
            bench.squash(tag, 1'b0);
            next_cycle();
          end
          run(10);
          older   = bench.response_of(pred, pred_slot);
          younger = bench.response_of(succ, succ_slot);
          if (delta == 0 && older.context_word[42] && older.context_word[48:47] == 2'b11) begin
            if (stage == 1 && younger.context_word[43])
              bench.require(younger.context_word[41:0] == older.context_word[41:0],
                            "killed predecessor found by the search");
            if (stage == 2)
              bench.require(younger.context_word[41:0] == shift_history(older.context_word[41:0], 64'b0),
                            "predecessor killed in S2 still usable");
            if (stage == 3)
              bench.require(younger.context_word[41:0] == shift_history(older.context_word[41:0], older.value),
                            "predecessor killed after S2 not used");
            if (stage > 1) bench.require(!younger.confident, "killed successor confident");
          end
        end
      end
    end

    // window entry killed, repeat presented with the squash, from every slot
    for (int d = 4; d <= REACH + 1; d++) begin
      for (int slot = 0; slot < 4; slot++) begin
        pc   = pcs[(d + slot) % 12];
        pred = bench.now;
        bench.request((slot + 2) % 4, pc);
        tag = bench.next_seq - 8'd1;
        next_cycle();
        run(d - 1);
        succ = bench.now;
        bench.squash(tag);
        bench.request(slot, pc);
        next_cycle();
        run(10);
        older   = bench.response_of(pred, (slot + 2) % 4);
        younger = bench.response_of(succ, slot);
        if (older.context_word[43] && younger.context_word[43])
          bench.require(younger.context_word[41:0] == older.context_word[41:0], "killed window entry found");
      end
    end

    // instance killed in its S4 cycle, repeats at distances 4 and 5, every window phase
    for (int phase = 0; phase < 8; phase++) begin
      pc   = pcs[phase % 12];
      pred = bench.now;
      bench.request(phase % 4, pc);
      tag = bench.next_seq - 8'd1;
      next_cycle();
      run(2);
      bench.squash(tag);
      next_cycle();
      succ = bench.now;
      bench.request((phase + 1) % 4, pc);
      next_cycle();
      bench.request((phase + 3) % 4, pc);
      next_cycle();
      run(10 + phase % 4);
      older   = bench.response_of(pred, phase % 4);
      younger = bench.response_of(succ, (phase + 1) % 4);
      bench.require(!older.confident, "instance killed in S4 confident");
      if (older.context_word[43] && younger.context_word[43])
        bench.require(younger.context_word[41:0] == older.context_word[41:0], "instance killed in S4 found");
    end

    squash_in_successor_s2(pcs);

    // consecutive squashes and tags wrapping through 255
    bench.next_seq = 8'hF6;
    for (int t = 0; t < 60; t++) begin
      for (int s = 0; s < 4; s++) if (bench.chance(50)) bench.request(s, pcs[bench.below(12)]);
      if (t % 5 == 3) bench.squash(bench.next_seq - 8'(bench.below(10)));
      if (t % 5 == 4) bench.squash(bench.next_seq - 8'(bench.below(10)), 1'b0);
      next_cycle();
    end
    run(10);

    // mixed traffic with frequent squashes
    bench.traffic         = TRAFFIC_RANDOM;
    bench.pool            = pcs;
    bench.request_percent = 70;
    bench.squash_percent  = 20;
    run(600);
    bench.traffic = TRAFFIC_NONE;
    run(12);
  endtask

  //------------------------------------------------------------------
  // Resets
  //------------------------------------------------------------------

  task automatic start_transfers();
    bench.axi_write(ADDR_THRESHOLD, 32'h2, 4'hF, 0, 1, 2);
    bench.axi_read(ADDR_REQUESTS, 0, 3);
    bench.axi_write(ADDR_CONTROL, 32'h1);
    bench.axi_read(ADDR_CONTROL);
  endtask

  // Every other cycle before the reset is idle, so that stale state in a
  // stage whose predecessor stage was empty would show after the reset.
  task automatic staggered_entry(int shape, logic axi_too);
    for (int t = 0; t < 4; t++) begin
      if ((t + shape) % 2 == 0)
        for (int slot = 0; slot < 4; slot++) bench.request(slot, bench.pool[(t + slot) % bench.pool.size()]);
      if (t == 3) begin
        bench.drive.core_rst_n = 1'b0;
        if (axi_too) bench.drive.axi_rst_n = 1'b0;
      end
      next_cycle();
    end
  endtask

  task automatic core_reset(int hold, int delay, int shape);
    int unsigned exit_cycle;
    int          saved;
    start_transfers();
    run(delay);
    saved         = bench.traffic;
    bench.traffic = TRAFFIC_NONE;
    staggered_entry(shape, 1'b0);
    run(hold - 1);
    bench.drive.core_rst_n = 1'b1;
    run(2);
    exit_cycle = bench.model.reset_exit_cycle;
    bench.require(bench.now == exit_cycle, "core reset exit");

    // first cycle out of reset
    bench.request(0, bench.pool[0]);
    bench.request(3, bench.pool[1]);
    bench.train(0, bench.pool[0], 64'h1, 52'h0_8000_0000_0000, 64'h1);
    bench.squash(bench.next_seq);
    bench.axi_write(ADDR_CONTROL, 32'h1);
    bench.axi_read(ADDR_STATUS);
    next_cycle();
    axi_wait();
    run(20);
    bench.traffic = saved;
    while (bench.now < exit_cycle + 252) next_cycle();

    // end of the sweep
    for (int t = 0; t < 6; t++) begin
      bench.request(t % 4, bench.pool[t % 3]);
      bench.request((t + 1) % 4, bench.pool[t % 3]);
      bench.train(t % 2, bench.pool[t % 3], bench.pattern(bench.pool[t % 3], t), {5'b00011, 47'(t)}, 64'h0);
      if (t == 1) bench.axi_read(ADDR_STATUS);
      next_cycle();
    end
    run(8);
    read_all_registers();
  endtask

  task automatic axi_reset(int hold, int delay);
    start_transfers();
    run(delay);
    bench.drive.axi_rst_n = 1'b0;
    run(hold);
    bench.drive.axi_rst_n = 1'b1;
    bench.axi_write(ADDR_CONTROL, 32'h1);
    bench.axi_read(ADDR_CONTROL);
    bench.axi_read(ADDR_THRESHOLD);
    axi_wait();
    bench.axi_write(ADDR_THRESHOLD, 32'h0);
    axi_wait();
  endtask

  task automatic test_resets(int axi_first);
    logic [47:0] pcs [$];

    power_up(axi_first);
    configure(1'b1, 3'd0);
    for (int i = 0; i < 8; i++) pcs.push_back(bench.make_pc(KIND_CONSTANT, i % 4));
    warm(pcs, 8);
    bench.pool            = pcs;
    bench.traffic         = TRAFFIC_RANDOM;
    bench.request_percent = 80;
    bench.squash_percent  = 5;
    bench.junk_percent    = 10;
    bench.train_lag       = 1;
    run(30);

    // AXI reset alone with transfers in flight, on both phases
    axi_reset(6, 1 + axi_first);
    run(20);
    axi_reset(9, 4 + axi_first);
    run(20);

    // core reset alone with transfers in flight
    core_reset(5 + axi_first, 2, axi_first);
    configure(1'b1, 3'd0);
    warm(pcs, 6);
    bench.traffic = TRAFFIC_RANDOM;
    run(20);

    // both resets, released in the other order than at power-up
    start_transfers();
    run(1);
    bench.traffic = TRAFFIC_NONE;
    staggered_entry(1 - axi_first, 1'b1);
    run(5);
    if (!axi_first) bench.drive.axi_rst_n = 1'b1;
    run(3);
    bench.drive.core_rst_n = 1'b1;
    run(10);
    bench.drive.axi_rst_n = 1'b1;
    while (bench.model.sweep_active()) next_cycle();
    configure(1'b1, 3'd0);
    run(40);
    bench.traffic = TRAFFIC_NONE;
    run(12);
    read_all_registers();
  endtask

  //------------------------------------------------------------------
  // Bank losses and conflicts
  //------------------------------------------------------------------

  task automatic test_banks();
    logic [47:0] steady [$];
    logic [47:0] pc;
    logic [47:0] other;
    logic [47:0] writers [3];
    logic [51:0] contexts [3];
    logic [63:0] values [3];
    logic [47:0] junk [4];
    logic [63:0] draw;
    logic [63:0] value;
    logic [41:0] history;
    logic [41:0] changed;
    logic [51:0] context_word;
    logic [2:0]  conf;
    int unsigned t;
    int unsigned lost;
    int          gap;
    string       label;
    response_t   r;
    response_t   before_loss;

    power_up(0);
    configure(1'b1, 3'd5);
    for (int i = 0; i < 8; i++) steady.push_back(bench.make_pc(KIND_CONSTANT, i % 4));
    warm(steady, 13);

    // L2 bank taken by two training writes in the request's S3, then trained.
    // The writers share the request's L1 bank, so their sets are trained
    // first and held, and the request keeps its L1 bank.
    for (int i = 0; i < 4; i++) begin
      pc = steady[i];
      t  = bench.now;
      bench.request(i, pc, 1);
      next_cycle();
      run(8);
      drain_training();
      before_loss = bench.response_of(t, i);
      for (int j = 0; j < 2; j++) begin
        writers[j] = bench.untrained_pc(KIND_STRIDE, int'(spec_bank(pc)));
        bench.train(0, writers[j], 64'(j), 52'b0, 64'h0);
        next_cycle();
      end
      run(2);
      lost = bench.now;
      bench.request(0, pc, 1);
      for (int j = 0; j < 2; j++) begin
        do begin
          draw    = bench.random64();
          history = draw[41:0];
        end while (spec_l2_index(writers[j], history) == spec_l2_index(pc, before_loss.context_word[41:0]));
        bench.train(j, writers[j], 64'(j), {5'b00001, 5'b0, history}, 64'h0);
      end
      next_cycle();
      run(8);
      drain_training();
      r = bench.response_of(lost, 0);
      bench.require(!r.context_word[47] && r.value == 0 && !r.confident, "L2 bank not lost to training");
      bench.require(r.context_word[42], "L1 bank lost to the training of held sets");
      t = bench.now;
      bench.request(0, pc, 0);
      next_cycle();
      run(8);
      r    = bench.response_of(t, 0);
      conf = before_loss.context_word[51:49];
      if (before_loss.context_word[48:47] == 2'b11 && before_loss.value == bench.pattern(pc, 0))
        bench.require(r.context_word[51:49] == ((conf == 3'd7) ? conf : conf + 3'd1),
                "training of a lost L2 read changed L2");
    end

    // L1 bank lost to an older slot and to training, then trained
    for (int i = 0; i < 4; i++) begin
      pc    = steady[4 + i];
      other = bench.make_pc(KIND_STRIDE, l1_bank(pc));
      t     = bench.now;
      bench.request(0, other, 0);
      bench.request(1 + i % 3, pc, 1);
      if (i >= 2) bench.train(0, bench.untrained_pc(KIND_STRIDE, int'(spec_bank(pc))), 64'h5, 52'b0, 64'h5);
      next_cycle();
      run(8);
      r = bench.response_of(t, 1 + i % 3);
      bench.require(r.context_word[46:42] == 5'b0, "L1 bank not lost");
      drain_training();
      bench.request(0, pc, 0);
      next_cycle();
      run(8);
    end

    // every request and both trainings on one L1 bank
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 4; s++) junk[s] = bench.make_pc(KIND_STRIDE, i);
      t = bench.now;
      for (int s = 0; s < 4; s++) bench.request(s, junk[s], 1);
      next_cycle();
      bench.train(0, bench.untrained_pc(KIND_STRIDE, i), 64'h11, 52'b0, 64'h0);
      bench.train(1, bench.make_pc(KIND_STRIDE, i), 64'h12, 52'b0, 64'h0);
      for (int s = 0; s < 4; s++) bench.request(s, junk[s], 1);
      next_cycle();
      run(8);
      for (int s = 1; s < 4; s++) bench.require(!bench.response_of(t, s).context_word[42], "second read of one L1 bank");
      for (int s = 0; s < 4; s++) bench.require(!bench.response_of(t + 1, s).context_word[42], "L1 bank not lost to training");
    end
    drain_training();

    // every request on one L2 bank, which is also their L1 bank, then with
    // both training writes there
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 4; s++) junk[s] = bench.make_pc(KIND_STRIDE, i);
      t = bench.now;
      for (int s = 0; s < 4; s++) bench.request(s, junk[s], 0);
      if (i % 2 == 1) begin
        for (int j = 0; j < 2; j++) begin
          draw = bench.random64();
          bench.train(j, bench.make_pc(KIND_STRIDE, i), 64'h7, {5'b00001, 5'b0, draw[41:0]}, 64'h7);
        end
      end
      next_cycle();
      run(8);
      for (int s = (i % 2 == 1) ? 0 : 1; s < 4; s++)
        bench.require(!bench.response_of(t, s).context_word[47], "second read of one L2 bank");
    end

    // two trainings on one L1 bank, in one set, two sets and one way
    for (int i = 0; i < 3; i++) begin
      pc    = bench.make_pc(KIND_CONSTANT, i);
      other = (i == 0) ? bench.same_set_pc(pc) : (i == 1) ? bench.make_pc(KIND_CONSTANT, i) : pc;
      if (i == 1) other[10:4] = pc[10:4] + 7'd1;
      bench.train(0, pc, 64'h100 + 64'(i), 52'b0, 64'h0);
      bench.train(1, other, 64'h200 + 64'(i), 52'b0, 64'h0);
      next_cycle();
      run(4);
      t = bench.now;
      bench.request(0, pc, 0);
      next_cycle();
      bench.request(1, other, 0);
      next_cycle();
      run(8);
      r = bench.response_of(t, 0);
      if (i == 2)
        bench.require(r.context_word[41:0] == shift_history(shift_history(42'b0, 64'h102), 64'h202),
                "two trainings of one way");
      else bench.require(r.context_word[43], "slot 0 training lost");
      if (i == 0) bench.require(bench.response_of(t + 1, 1).context_word[43], "same-set slot 1 training lost");
      if (i == 1) bench.require(!bench.response_of(t + 1, 1).context_word[43], "other-set slot 1 training written");
    end

    // Two training writes on one L2 bank, which is also their L1 bank. Slot 1
    // addresses another set, so it leaves L1 unchanged and drops its write.
    for (int i = 0; i < 4; i++) begin
      pc = bench.untrained_pc(KIND_STRIDE, i);
      do other = bench.untrained_pc(KIND_STRIDE, i);
      while (spec_set_key(other) == spec_set_key(pc));
      t = bench.now;
      bench.request(0, pc, 0);
      next_cycle();
      bench.request(1, other, 0);
      next_cycle();
      run(4);
      bench.train_response(0, t, 0, 64'h31);
      bench.train_response(1, t + 1, 1, 64'h32);
      next_cycle();
      run(5);

      // pc loses its L1 bank to the first training of a set, so that its
      // history is 0 again, and other still misses in L1
      t = bench.now;
      bench.train(0, bench.untrained_pc(KIND_STRIDE, i), 64'h33, 52'b0, 64'h0);
      bench.request(0, pc, 0);
      next_cycle();
      bench.request(0, other, 0);
      next_cycle();
      run(8);
      r = bench.response_of(t, 0);
      bench.require(!r.context_word[42], "L1 bank not lost to the first training of a set");
      bench.require(r.context_word[48:47] == 2'b11, "slot 0 L2 write lost");
      r = bench.response_of(t + 1, 0);
      bench.require(!r.context_word[43], "slot 1 training of another set in slot 0's bank written");
      bench.require(r.context_word[48:47] == 2'b01, "slot 1 L2 write on a taken bank");
    end

    // training write and request read of one L1 entry in one cycle
    pc = steady[0];
    for (int i = 0; i < 3; i++) begin
      t = bench.now;
      bench.train(0, pc, 64'h44 + 64'(i), 52'b0, 64'h0);
      next_cycle();
      bench.request(i, pc, 0);
      next_cycle();
      bench.request(i, pc, 0);
      next_cycle();
      run(8);
      bench.require(bench.response_of(t + 1, i).context_word[41:0] != bench.response_of(t + 2, i).context_word[41:0],
              "read saw the entry written at its own edge");
    end

    // L2 write skip. A write equal to a kept entry of its bank, counting the
    // one made at the edge that ends its T2 cycle, takes no bank. A write that
    // differs in index, tag word or value goes ahead. The first word stays
    // kept, as the older entry, after the write to another index, and leaves
    // once its own index is written with another tag. Flipping history bits
    // 0 and 28 changes the index and keeps the tag, bits 0 and 10 the reverse.
    drain_training();
    choose_probes();
    for (int i = 0; i < 4; i++) begin
      pc      = bench.untrained_pc(KIND_STRIDE, i);
      draw    = bench.random64();
      history = draw[41:0];
      value   = bench.random64();
      write_beside_probe(0, pc, {5'b00001, 5'b0, history}, value, 64'h0, 1'b0, "first write of a word");
      next_cycle();
      run(2);
      for (int variant = 0; variant < 5; variant++) begin
        gap     = 1 + 3 * ((variant + i) % 2);
        changed = history;
        draw    = value;
        case (variant)
          0: label = "same word";
          1: begin
            label   = "other index";
            changed = history ^ 42'h000_1000_0001;
            bench.require(spec_l2_index(pc, changed) != spec_l2_index(pc, history) &&
                          spec_l2_tag(pc, changed) == spec_l2_tag(pc, history), "index variant");
          end
          2: begin
            label   = "other tag";
            changed = history ^ 42'h000_0000_0401;
            bench.require(spec_l2_index(pc, changed) == spec_l2_index(pc, history) &&
                          spec_l2_tag(pc, changed) != spec_l2_tag(pc, history), "tag variant");
          end
          3: label = "other confidence";
          default: begin
            label = "other value";
            draw  = ~value;
          end
        endcase
        write_beside_probe(0, pc, {5'b00001, 5'b0, history}, value, 64'h0, variant <= 2,
                           $sformatf("first word of bank %0d again before the %s", i, label));
        next_cycle();
        run(gap - 1);
        context_word = (variant == 3) ? {5'b00011, 5'b0, history} : {5'b00001, 5'b0, changed};
        write_beside_probe((variant + i) % 2, pc, context_word, draw, draw, variant == 0,
                           $sformatf("%s %0d cycles after the first word of bank %0d", label, gap, i));
        next_cycle();
        check_probes();
      end

      // a write to another bank between two equal ones
      bench.train(0, pc, value, {5'b00001, 5'b0, history}, 64'h0);
      next_cycle();
      bench.train(0, bench.untrained_pc(KIND_STRIDE, (i + 1) % 4), value, {5'b00001, 5'b0, history}, 64'h0);
      next_cycle();
      write_beside_probe(0, pc, {5'b00001, 5'b0, history}, value, 64'h0, 1'b1,
                         "same word after a write to another bank");
      next_cycle();
      check_probes();
    end

    // Slot 1 dropping its write on slot 0's bank leaves slot 0's write as the
    // newer kept entry, and a skipped slot 0 leaves the bank to slot 1.
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 3; k++) begin
        writers[k]  = bench.untrained_pc(KIND_STRIDE, i);
        draw        = bench.random64();
        contexts[k] = {5'b00001, 5'b0, draw[41:0]};
        values[k]   = bench.random64();
      end
      bench.train(0, writers[0], values[0], contexts[0], 64'h0);
      bench.train(1, writers[1], values[1], contexts[1], 64'h0);
      next_cycle();
      write_beside_probe(0, writers[0], contexts[0], values[0], 64'h0, 1'b1,
                         "slot 0's word again after slot 1 dropped its write");
      next_cycle();
      write_beside_probe(0, writers[1], contexts[1], values[1], 64'h0, 1'b0,
                         "word that slot 1 dropped");
      next_cycle();
      bench.train(0, writers[1], values[1], contexts[1], 64'h0);
      write_beside_probe(1, writers[2], contexts[2], values[2], 64'h0, 1'b0,
                         "slot 1 beside a skipped slot 0");
      next_cycle();
      write_beside_probe(0, writers[2], contexts[2], values[2], 64'h0, 1'b1,
                         "word written by slot 1 beside a skipped slot 0");
      next_cycle();
      check_probes();
    end

    // the steady addresses once more, through a busy mix
    bench.pool            = steady;
    bench.traffic         = TRAFFIC_RANDOM;
    bench.request_percent = 90;
    bench.junk_percent    = 30;
    bench.squash_percent  = 0;
    bench.train_lag       = 0;
    run(300);
    bench.traffic = TRAFFIC_NONE;
    run(12);

    // after a core reset no entry is kept
    drain_training();
    pc           = bench.untrained_pc(KIND_STRIDE, 2);
    draw         = bench.random64();
    context_word = {5'b00001, 5'b0, draw[41:0]};
    value        = bench.random64();
    write_beside_probe(0, pc, context_word, value, 64'h0, 1'b0, "first write before a core reset");
    next_cycle();
    write_beside_probe(0, pc, context_word, value, 64'h0, 1'b1, "same word before a core reset");
    next_cycle();
    check_probes();
    reset_core();
    write_beside_probe(0, pc, context_word, value, 64'h0, 1'b0, "last word before a core reset, again after it");
    next_cycle();
    check_probes();
    configure(1'b1, 3'd5);
    read_all_registers();
  endtask

  //------------------------------------------------------------------
  // Kept L2 entries
  //------------------------------------------------------------------

  localparam logic [2:0] KEPT_THRESHOLD = 3'd5;

  // A lone request in slot 1. The idle cycles before it leave it without a
  // predecessor, whose value would move its history off the steady one.
  task automatic read_entry(logic [47:0] pc, output response_t r);
    int unsigned t;
    run(REACH);
    t = bench.now;
    bench.request(1, pc, 0);
    next_cycle();
    run(4);
    r = bench.response_of(t, 1);
  endtask

  function automatic void require_entry(response_t r, logic [41:0] history, logic [63:0] value,
                                        logic [2:0] conf, string what);
    bench.require(r.valid && r.context_word[41:0] == history,
                  $sformatf("%s: history %h, not %h", what, r.context_word[41:0], history));
    bench.require(r.context_word[48:47] == 2'b11 && r.context_word[51:49] == conf && r.value == value,
                  $sformatf("%s: l2 read %0d hit %0d conf %0d value %h, not a hit at %0d with %h", what,
                            r.context_word[47], r.context_word[48], r.context_word[51:49], r.value, conf, value));
  endfunction

  task automatic expect_entry(logic [47:0] pc, logic [41:0] history, logic [63:0] value, logic [2:0] conf,
                              string what);
    response_t r;
    read_entry(pc, r);
    require_entry(r, history, value, conf, what);
    bench.require(r.context_word[42] && r.confident == (conf > KEPT_THRESHOLD),
                  $sformatf("%s: l1 read %0d confident %0d at conf %0d", what, r.context_word[42], r.confident,
                            conf));
  endtask

  // stale contexts of one confidence
  task automatic read_stale(logic [47:0] pc, logic [41:0] history, logic [63:0] value, logic [2:0] conf,
                            int count, ref response_t stale [$]);
    int unsigned t;
    run(REACH);
    t = bench.now;
    repeat (count) begin
      bench.request(1, pc, 0);
      next_cycle();
    end
    run(5);
    stale.delete();
    for (int k = 0; k < count; k++) begin
      stale.push_back(bench.response_of(t + k, 1));
      require_entry(stale[k], history, value, conf, $sformatf("stale read %0d of %0d", k + 1, count));
    end
  endtask

  // lone increments
  task automatic raise_entry(logic [47:0] pc, logic [41:0] history, logic [63:0] value, logic [2:0] from,
                             int count);
    response_t r;
    for (int k = 0; k < count; k++) begin
      read_entry(pc, r);
      require_entry(r, history, value, from + 3'(k), $sformatf("lone increment %0d from %0d", k + 1, from));
      bench.train(0, pc, value, r.context_word, r.value);
      next_cycle();
    end
  endtask

  // miss beside a probe
  task automatic miss_beside_probe(logic [47:0] pc, logic [41:0] history, logic [63:0] value, logic skipped,
                                   string what);
    write_beside_probe(0, pc, {5'b00001, 5'b0, history}, value, 64'h0, skipped, what);
    next_cycle();
    next_cycle();
  endtask

  task automatic test_kept();
    logic [47:0] pcs [4];
    logic [47:0] warmed [$];
    logic [63:0] values [4];
    logic [41:0] steady [4];
    logic [41:0] histories [5];
    logic [63:0] words [7];
    logic [7:0]  index;
    logic        used [logic [7:0]];
    logic [63:0] draw;
    logic [47:0] pc;
    response_t   stale [$];

    configure(1'b1, KEPT_THRESHOLD);
    choose_probes();

    // one steady entry per bank, at 0
    for (int b = 0; b < 4; b++) begin
      pcs[b]    = loop_pc(b, values[b]);
      steady[b] = loop_history(values[b], 4'hF);
      warmed.push_back(pcs[b]);
    end
    warm(warmed, 5);

    // stale increments three cycles apart
    for (int round = 0; round < 2; round++) begin
      read_stale(pcs[0], steady[0], values[0], 3'(3 * round), 3, stale);
      foreach (stale[k]) begin
        write_beside_probe(0, pcs[0], stale[k].context_word, values[0], stale[k].value, 1'b0,
                           $sformatf("increment %0d of 3 from stale confidence %0d", k + 1, 3 * round));
        next_cycle();
        run(2);
      end
      check_probes();
      expect_entry(pcs[0], steady[0], values[0], 3'(3 * round + 3),
                   $sformatf("after three increments from stale confidence %0d", 3 * round));
    end

    // The same in consecutive cycles. Each T2 must see the write made at
    // the edge that ends it, or the entry ends a step lower.
    read_stale(pcs[2], steady[2], values[2], 3'd0, 3, stale);
    foreach (stale[k]) begin
      write_beside_probe(0, pcs[2], stale[k].context_word, values[2], stale[k].value, 1'b0,
                         $sformatf("increment %0d of 3 in consecutive cycles", k + 1));
      next_cycle();
    end
    check_probes();
    expect_entry(pcs[2], steady[2], values[2], 3'd3, "after three increments in consecutive cycles");

    // stale context against a kept 7
    read_stale(pcs[1], steady[1], values[1], 3'd0, 1, stale);
    raise_entry(pcs[1], steady[1], values[1], 3'd0, 7);
    expect_entry(pcs[1], steady[1], values[1], 3'd7, "after seven lone increments");
    write_beside_probe(0, pcs[1], stale[0].context_word, values[1], stale[0].value, 1'b1,
                       "increment from confidence 0 that finds its kept entry at 7");
    next_cycle();
    check_probes();
    expect_entry(pcs[1], steady[1], values[1], 3'd7, "after an increment skipped at 7");

    // kept entry of another value
    raise_entry(pcs[3], steady[3], values[3], 3'd0, 2);
    read_stale(pcs[3], steady[3], values[3], 3'd2, 2, stale);

    // The mispredicted write goes in slot 1 beside slot 0 on another set of
    // the bank, so that L1 keeps the steady history.
    bench.train(0, bench.untrained_pc(KIND_STRIDE, 3), bench.random64(), 52'b0, 64'h0);
    write_beside_probe(1, pcs[3], stale[0].context_word, ~values[3], values[3], 1'b0,
                       "mispredicted write of another value");
    next_cycle();
    check_probes();
    expect_entry(pcs[3], steady[3], ~values[3], 3'd0, "after a mispredicted write of another value");
    write_beside_probe(0, pcs[3], stale[0].context_word, values[3], values[3], 1'b0,
                       "increment whose kept entry holds another value");
    next_cycle();
    check_probes();
    expect_entry(pcs[3], steady[3], values[3], 3'd3, "after an increment beside a kept entry of another value");
    write_beside_probe(0, pcs[3], stale[1].context_word, values[3], values[3], 1'b0,
                       "second increment from confidence 2");
    next_cycle();
    check_probes();
    expect_entry(pcs[3], steady[3], values[3], 3'd4, "after a second increment from confidence 2");

    // five histories on five indices
    pc = bench.untrained_pc(KIND_STRIDE, 0);
    for (int k = 0; k < 5; k++) begin
      do begin
        draw  = bench.random64();
        index = spec_l2_index(pc, draw[41:0]);
      end while (used.exists(index));
      used[index]  = 1'b1;
      histories[k] = draw[41:0];
    end
    foreach (words[k]) words[k] = bench.random64();

    // X and Y kept, then Y and Z
    miss_beside_probe(pc, histories[0], words[0], 1'b0, "X");
    miss_beside_probe(pc, histories[1], words[1], 1'b0, "Y after X");
    miss_beside_probe(pc, histories[0], words[0], 1'b1, "X after X and Y");
    miss_beside_probe(pc, histories[1], words[1], 1'b1, "Y after X, Y and a skipped X");
    miss_beside_probe(pc, histories[2], words[2], 1'b0, "Z after X and Y");
    miss_beside_probe(pc, histories[0], words[0], 1'b0, "X after X, Y and Z");
    check_probes();

    // rewrites of either index
    miss_beside_probe(pc, histories[3], words[3], 1'b0, "U");
    miss_beside_probe(pc, histories[4], words[4], 1'b0, "V after U");
    miss_beside_probe(pc, histories[3], words[5], 1'b0, "U's index with another value after U and V");
    miss_beside_probe(pc, histories[4], words[4], 1'b1, "V after U, V and U's index again");
    miss_beside_probe(pc, histories[4], words[6], 1'b0, "V's index with another value");
    miss_beside_probe(pc, histories[4], ~words[6], 1'b0, "V's index with a third value");
    miss_beside_probe(pc, histories[3], words[5], 1'b1, "U's last word after two writes to V's index");
    check_probes();
  endtask

  //------------------------------------------------------------------
  // Unconfident misprediction in a chain
  //------------------------------------------------------------------

  task automatic test_chain();
    logic [47:0] pcs [$];
    logic [47:0] pc;
    logic [63:0] result;
    int unsigned times [$];
    int unsigned older;
    int unsigned younger;
    int          meetings;
    response_t   first;
    response_t   second;

    power_up(1);
    configure(1'b1, 3'd6);
    for (int i = 0; i < 4; i++) pcs.push_back(bench.make_pc(KIND_CONSTANT, i));
    warm(pcs, 8);

    // chains at distances 2 and 3 whose results are off the predictions
    bench.train_lag = 0;
    meetings        = 0;
    for (int i = 0; i < 4; i++) begin
      pc = pcs[i];
      times.delete();
      for (int n = 0; n < 10; n++) begin
        times.push_back(bench.now);
        bench.request(i, pc, 1, bench.pattern(pc, 0) + 64'(n % 3), 1'b1);
        next_cycle();
        run((n + i) % 2 == 0 ? 1 : 2);
      end
      run(8);
      first  = bench.response_of(times[0], i);
      second = bench.response_of(times[1], i);
      bench.require(!first.confident, "prediction above the threshold");
      if (first.context_word[48:47] == 2'b11 && first.context_word[42])
        bench.require(second.context_word[41:0] == shift_history(first.context_word[41:0], first.value),
                "chain history without the unconfident prediction");

      // pc is the only address trained in its bank, so warm-up left its set
      // in the bank's ring, and a request beside the training of an earlier
      // instance keeps its L1 bank. Training follows each response at once.
      foreach (times[n]) begin
        bench.require(bench.response_of(times[n], i).context_word[42],
                      $sformatf("chain request of cycle %0d lost its L1 bank to the training of a held set",
                                times[n]));
        foreach (times[k]) if (times[k] + 5 == times[n]) meetings++;
      end
      drain_training();
      for (int n = 0; n < 3; n++) begin
        bench.request(i, pc, 1, bench.pattern(pc, 0), 1'b1);
        next_cycle();
        run(9);
      end
    end
    $display("chain requests beside the training of their set %0d", meetings);
    bench.require(meetings > 0, "no chain request met the training of its set");

    // Two instances with no predecessor and no training between them read one
    // L1 history and one L2 entry. Trained with one result, they write one
    // word, so the second write is skipped and leaves the bank to a request.
    choose_probes();
    for (int i = 0; i < 4; i++) begin
      pc = pcs[i];
      run(REACH + 2);
      older = bench.now;
      bench.request(i, pc, 0);
      next_cycle();
      run(REACH + 2);
      younger = bench.now;
      bench.request(i, pc, 0);
      next_cycle();
      run(5);
      first  = bench.response_of(older, i);
      second = bench.response_of(younger, i);
      bench.require(first.context_word == second.context_word && first.value == second.value &&
                    first.context_word[47], "two instances without a predecessor read different entries");
      result = ~first.value;
      bench.train_response(0, older, i, result);
      probe(spec_bank(pc), 42, 1'b1, "training of a held set beside a chain request");
      probe(spec_bank(pc), 47, 1'b0, "first write from a stale context");
      next_cycle();
      bench.train_response(0, younger, i, result);
      probe(spec_bank(pc), 47, 1'b1, "second write from the same stale context");
      next_cycle();
      check_probes();
    end

    // longer chains with a lower threshold
    configure(1'b1, 3'd1);
    bench.pool            = pcs;
    bench.traffic         = TRAFFIC_RANDOM;
    bench.request_percent = 35;
    bench.junk_percent    = 0;
    bench.squash_percent  = 0;
    run(300);
    bench.traffic = TRAFFIC_NONE;
    run(12);
  endtask

  //------------------------------------------------------------------
  // Loops that lose a value
  //------------------------------------------------------------------

  localparam logic [2:0] LOOP_THRESHOLD = 3'd0;
  localparam int         LOOP_LOST      = 40;

  // four shifts of the value or of 0, the oldest in bit 3
  function automatic logic [41:0] loop_history(logic [63:0] value, logic [3:0] shifts);
    logic [41:0] history;
    history = '0;
    for (int k = 3; k >= 0; k--) history = spec_shift(history, shifts[k] ? value : 64'b0);
    return history;
  endfunction

  // A loop's histories hold only its value and the missing 0. The address
  // is chosen so that all sixteen fall on different L2 indices, and no entry
  // of the loop replaces another.
  function automatic logic [47:0] loop_pc(int bank, output logic [63:0] value);
    logic [47:0] pc;
    logic        used [logic [7:0]];
    for (int tries = 0; tries < 200; tries++) begin
      pc    = bench.untrained_pc(KIND_CONSTANT, bank);
      value = bench.pattern(pc, 0);
      used.delete();
      for (int shifts = 0; shifts < 16; shifts++) used[spec_l2_index(pc, loop_history(value, 4'(shifts)))] = 1'b1;
      if (used.size() == 16) return pc;
    end
    bench.fail($sformatf("no address of bank %0d with sixteen loop indices", bank));
    return pc;
  endfunction

  // History, gap and confidence of an instance, from the response of its
  // predecessor or, without one, from its L1 lookup
  function automatic void check_loop_instance(string name, logic has_predecessor, response_t r,
                                              response_t older, spec_lookup_t found, inout int gap);
    logic        usable;
    logic        confident;
    logic [41:0] history;
    if (!has_predecessor) begin
      history = (r.context_word[42] && found.hit) ? found.history : 42'b0;
      gap     = r.context_word[42] ? 0 : 4;
    end else begin
      usable  = older.context_word[47] && older.context_word[48];
      history = spec_shift(older.context_word[41:0], usable ? older.value : 64'b0);
      gap     = !usable ? 4 : (gap > 0) ? gap - 1 : 0;
    end
    bench.require(r.context_word[41:0] == history,
                  $sformatf("%s: history %h, not %h (predecessor %0d, l2 read %0d hit %0d value %h)",
                            name, r.context_word[41:0], history, has_predecessor, older.context_word[47],
                            older.context_word[48], older.value));
    confident = gap == 0 && r.context_word[42] && r.context_word[48:47] == 2'b11 &&
                r.context_word[51:49] > LOOP_THRESHOLD;
    bench.require(r.confident == confident,
                  $sformatf("%s: confident %0d with gap %0d, l1 read %0d, l2 read %0d hit %0d conf %0d",
                            name, r.confident, gap, r.context_word[42], r.context_word[47],
                            r.context_word[48], r.context_word[51:49]));
  endfunction

  // Lone requests far apart, each trained with the value, up to the first
  // confident one
  task automatic train_alone(string name, logic [47:0] pc, logic [63:0] value, output int count);
    int unsigned t;
    int          gap;
    response_t   r;
    count = 0;
    do begin
      t = bench.now;
      bench.request(1, pc, 0);
      next_cycle();
      run(4);
      r = bench.response_of(t, 1);
      check_loop_instance($sformatf("%s lone request %0d", name, count + 1), 1'b0, r, '0, bench.l1_found(t, 1), gap);
      bench.train(0, pc, value, r.context_word, r.value);
      next_cycle();
      run(REACH);
      count++;
    end while (!r.confident && count < 10);
  endtask

  // Instances in slot 1 every distance cycles from an even cycle. Beside
  // instance lost a request of another set of the bank in slot 0 takes both
  // banks, and beside instance l1_lost the first training of a set of the
  // bank takes the L1 bank only. In the other cycles the oldest instance
  // answered at least six cycles earlier is trained with its own context
  // and predicted value, so that training takes no bank from an instance.
  task automatic run_loop(string name, logic [47:0] pc, logic [63:0] value, int distance, int count,
                          int lost, int l1_lost, ref response_t responses [$]);
    int unsigned  times [$];
    int unsigned  start;
    logic [47:0]  other;
    response_t    r;
    int           presented;
    int           gap;

    responses.delete();
    do other = bench.make_pc(KIND_STRIDE, int'(spec_bank(pc)));
    while (other[10:4] == pc[10:4]);
    while (bench.now % 2 != 0) next_cycle();
    start     = bench.now;
    presented = 0;
    while (responses.size() < count) begin
      if ((bench.now - start) % distance == 0) begin
        if (presented < count) begin
          bench.request(1, pc, 0);
          if (presented == lost) bench.request(0, other, 0);
          if (presented == l1_lost)
            bench.train(0, bench.untrained_pc(KIND_STRIDE, int'(spec_bank(pc))), bench.random64(), 52'b0, 64'h0);
          times.push_back(bench.now);
          presented++;
        end
      end else if (responses.size() < presented && bench.now >= times[responses.size()] + 11) begin
        r = bench.response_of(times[responses.size()], 1);
        check_loop_instance($sformatf("%s instance %0d", name, responses.size()), responses.size() > 0, r,
                            (responses.size() > 0) ? responses[$] : '0,
                            bench.l1_found(times[responses.size()], 1), gap);
        bench.train(0, pc, value, r.context_word, r.value);
        responses.push_back(r);
      end
      next_cycle();
    end
    run(REACH + 2);
  endtask

  // A gap above 0 alone holds back an instance that hits an entry above
  // the threshold.
  function automatic void expect_gap(string name, int k, response_t r, int gap);
    if (gap > 0)
      bench.require(r.context_word[48:47] == 2'b11 && r.context_word[51:49] > LOOP_THRESHOLD && !r.confident,
                    $sformatf("%s instance %0d with gap %0d: l2 hit %0d conf %0d confident %0d, not a hit above the threshold and not confident",
                              name, k, gap, r.context_word[48], r.context_word[51:49], r.confident));
    else
      bench.require(r.confident, $sformatf("%s instance %0d with gap 0 not confident", name, k));
  endfunction

  // A warm loop loses one value to a lost bank. The next three histories
  // hold the missing 0 and miss in L2, the fourth is 0 and hits, and from
  // there the gap counts four usable instances down to 0. The entries they
  // hit were trained twice, so only the gap holds them back.
  task automatic lost_value_loop(int bank, int distance);
    logic [47:0] pc;
    logic [63:0] value;
    response_t   responses [$];
    response_t   r;
    string       name;
    int          count;

    name = $sformatf("loop of bank %0d at distance %0d", bank, distance);
    pc   = loop_pc(bank, value);

    // The first five lone requests miss in L2, with none to four shifts of
    // the value in their histories. The sixth finds the last entry at
    // confidence 0 and the seventh at 1.
    train_alone(name, pc, value, count);
    bench.require(count == 7, $sformatf("%s: first confident lone request %0d, not 7", name, count));

    // Two new entries of the set push the address out of L1, so that the
    // same five histories are trained once more and hit from the first.
    for (int i = 0; i < 2; i++) begin
      bench.train(0, bench.same_set_pc(pc), bench.random64(), 52'b0, 64'h0);
      next_cycle();
    end
    run(REACH);
    train_alone(name, pc, value, count);
    bench.require(count == 5, $sformatf("%s: first confident lone request after leaving L1 %0d, not 5", name, count));

    run_loop(name, pc, value, distance, 260, LOOP_LOST, -1, responses);
    foreach (responses[k]) begin
      r = responses[k];
      if (k != LOOP_LOST)
        bench.require(r.context_word[44:42] == 3'b111, $sformatf("%s instance %0d: not found in L1 way 1", name, k));
      if (k < LOOP_LOST)
        bench.require(r.confident, $sformatf("%s instance %0d before the lost bank not confident", name, k));
      else if (k == LOOP_LOST)
        bench.require(r.context_word[47:42] == 6'b0 && r.value == 0 && !r.confident,
                      $sformatf("%s instance %0d kept a bank beside an older slot", name, k));
      else if (k < LOOP_LOST + 4)
        bench.require(r.context_word[48:47] == 2'b01,
                      $sformatf("%s instance %0d: history with the missing value found in L2", name, k));
      else
        expect_gap(name, k, r, LOOP_LOST + 8 - k);
    end

    // The first instance loses only its L1 bank. It has no predecessor, so
    // its history is 0 with a gap of 4, and it hits the entry of that
    // history. Being usable, it starts the count of four.
    name = {name, " after a lost L1 bank"};
    run_loop(name, pc, value, distance, 20, -1, 0, responses);
    bench.require(!responses[0].context_word[42] && responses[0].context_word[47],
                  $sformatf("%s: first instance kept its L1 bank or lost its L2 bank", name));
    foreach (responses[k]) expect_gap(name, k, responses[k], 4 - k);
  endtask

  // A loop from a cold start, whose first instance misses in both levels
  task automatic cold_loop(int bank, int distance);
    logic [47:0] pc;
    logic [63:0] value;
    response_t   responses [$];
    string       name;
    int          first;

    name  = $sformatf("cold loop of bank %0d at distance %0d", bank, distance);
    pc    = loop_pc(bank, value);
    first = -1;
    run_loop(name, pc, value, distance, 200, -1, -1, responses);
    foreach (responses[k]) begin
      if (first < 0 && responses[k].confident) first = k;
      if (first >= 0)
        bench.require(responses[k].confident, $sformatf("%s instance %0d not confident after %0d", name, k, first));
    end
    bench.require(first >= 0, $sformatf("%s never confident in %0d instances", name, responses.size()));
    $display("%s first confident at instance %0d", name, first);
  endtask

  task automatic test_recovery();
    power_up(0);
    configure(1'b1, LOOP_THRESHOLD);
    lost_value_loop(0, 2);
    lost_value_loop(1, 2);
    lost_value_loop(2, 3);
    lost_value_loop(3, 5);
    cold_loop(2, 2);
    cold_loop(3, 3);
    run(8);
  endtask

  //------------------------------------------------------------------
  // Registers
  //------------------------------------------------------------------

  task automatic test_axi();
    logic [47:0] pcs [$];
    axi_op_t     op;

    power_up(0, 0, 0);
    axi_wait();
    bench.read_data.delete();

    // reset values and STATUS during the sweep
    read_all_registers();
    bench.require(bench.read_data[2] == {19'b0, 5'(WINDOW_ENTRIES), 7'b0, 1'b1}, "STATUS during the sweep");
    bench.require(bench.read_data[0] == 32'h0 && bench.read_data[1] == 32'h3, "CONTROL and THRESHOLD reset values");
    bench.read_data.delete();

    // every register, strobes, unmapped and read-only addresses
    bench.axi_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    bench.axi_write(ADDR_THRESHOLD, 32'hFFFF_FFF5);
    bench.axi_write(ADDR_THRESHOLD, 32'h0000_0002, 4'hE);
    bench.axi_write(ADDR_THRESHOLD + 12'h3, 32'h0000_0006, 4'h1);
    bench.axi_write(ADDR_STATUS, 32'h0);
    bench.axi_write(ADDR_REQUESTS, 32'hFFFF_FFFF);
    bench.axi_write(12'h400, 32'h0);
    bench.axi_write(12'h804, 32'h1);
    bench.axi_write(12'hFFC, 32'h0);
    bench.axi_write(12'h00C, 32'h0);
    axi_wait();
    read_all_registers();
    bench.require(bench.read_data[0] == 32'h1 && bench.read_data[1] == 32'h6,
                  $sformatf("register writes read back %h %h", bench.read_data[0], bench.read_data[1]));
    bench.require(bench.read_data[8] == 32'h0, "unmapped address read");
    bench.read_data.delete();
    foreach (REGISTER_MAP[i]) bench.axi_read(REGISTER_MAP[i] | 12'h3);
    bench.axi_read(12'h024);
    bench.axi_read(12'h100);
    bench.axi_read(12'h404);
    bench.axi_read(12'hFFF);
    axi_wait();

    // skewed address and data, late ready, reads beside writes
    bench.axi_write(ADDR_THRESHOLD, 32'h1, 4'hF, 2, 3, 0);
    bench.axi_write(ADDR_THRESHOLD, 32'h2, 4'hF, 0, 0, 4);
    bench.axi_read(ADDR_THRESHOLD, 0, 5);
    bench.axi_read(ADDR_THRESHOLD, 3, 0);
    bench.axi_write(ADDR_CONTROL, 32'h0, 4'h1, 1, 0, 1);
    bench.axi_read(ADDR_CONTROL, 1, 1);
    axi_wait();

    // master that drops its valids once the slave is accepting
    op            = bench.axi_op(ADDR_STATUS, 32'h1);
    op.abandon    = 1'b1;
    op.moved_addr = ADDR_CONTROL;
    op.moved_data = 32'h1;
    bench.write_ops.push_back(op);
    op            = bench.axi_op(ADDR_CONTROL);
    op.abandon    = 1'b1;
    op.moved_addr = ADDR_THRESHOLD;
    bench.read_ops.push_back(op);
    axi_wait();
    bench.read_data.delete();
    bench.axi_read(ADDR_CONTROL);
    axi_wait();
    bench.require(bench.read_data[0] == 32'h1, "write completed with the moved address");
    while (bench.model.sweep_active()) next_cycle();

    // enable and threshold changed under confident traffic
    bench.axi_write(ADDR_THRESHOLD, 32'h0);
    axi_wait();
    for (int i = 0; i < 8; i++) pcs.push_back(bench.make_pc(i % 2 ? KIND_CONSTANT : KIND_PERIOD2, i % 4));
    warm(pcs, 10);
    bench.pool            = pcs;
    bench.traffic         = TRAFFIC_RANDOM;
    bench.request_percent = 70;
    bench.squash_percent  = 0;
    bench.junk_percent    = 0;
    for (int i = 0; i < 40; i++) begin
      case (i % 5)
        0: bench.axi_write(ADDR_THRESHOLD, 32'(i % 8), 4'hF, i % 3);
        1: bench.axi_write(ADDR_CONTROL, 32'(i % 2), 4'hF, i % 2);
        2: bench.axi_read(ADDR_CONFIDENT, i % 4);
        3: bench.axi_read(ADDR_REQUESTS, 0, i % 3);
        default: begin
          bench.axi_write(ADDR_CONTROL, 32'h1);
          bench.axi_read(ADDR_L1_HITS);
          bench.axi_read(ADDR_L2_HITS);
          bench.axi_read(ADDR_LOST_BANKS);
        end
      endcase
      run(3 + i % 4);
    end
    axi_wait();
    bench.traffic = TRAFFIC_NONE;
    run(12);
    read_all_registers();
  endtask

  //------------------------------------------------------------------
  // First-level training
  //------------------------------------------------------------------

  task automatic test_l1train();
    logic [47:0] pc;
    logic [47:0] a;
    logic [47:0] b;
    logic [47:0] c;
    int unsigned times [$];
    int unsigned t;
    int unsigned a1;
    int unsigned a2;
    int unsigned tb;
    response_t   r;

    power_up(0);
    configure(1'b1, 3'd3);
    bench.traffic = TRAFFIC_FILL;

    // four far-apart requests, then results 1 to 4 in three arrangements
    for (int arrangement = 0; arrangement < 3; arrangement++) begin
      pc = bench.make_pc(KIND_STRIDE, arrangement);
      times.delete();
      for (int n = 0; n < 4; n++) begin
        times.push_back(bench.now);
        bench.request(arrangement, pc, 0);
        next_cycle();
        run(9);
      end
      for (int n = 0; n < 4; n++) begin
        case (arrangement)
          0: begin
            bench.train_response(n % 2, times[n], arrangement, 64'(n + 1));
            if (n % 2 == 1) next_cycle();
          end
          1: begin
            bench.train_response(0, times[n], arrangement, 64'(n + 1));
            next_cycle();
          end
          default: begin
            bench.train_response(1, times[n], arrangement, 64'(n + 1));
            next_cycle();
            next_cycle();
          end
        endcase
      end
      run(4);
      t = bench.now;
      bench.request(arrangement, pc, 0);
      next_cycle();
      run(8);
      r = bench.response_of(t, arrangement);
      bench.require(r.context_word[43] && r.context_word[41:0] == 42'h1000_C101,
              $sformatf("L1 history after results 1 to 4 is %h", r.context_word[41:0]));
    end

    // two addresses of one set trained in one cycle
    a = bench.make_pc(KIND_STRIDE, 1);
    b = bench.same_set_pc(a);
    bench.train(0, a, 64'h21, 52'b0, 64'h0);
    bench.train(1, b, 64'h22, 52'b0, 64'h0);
    next_cycle();
    run(4);
    t = bench.now;
    bench.request(1, a, 0);
    next_cycle();
    bench.request(1, b, 0);
    next_cycle();
    run(8);
    bench.require(bench.response_of(t, 1).context_word[44:43] == 2'b01, "slot 0 of a set trained twice");
    bench.require(bench.response_of(t + 1, 1).context_word[44:43] == 2'b11, "slot 1 of a set trained twice");

    // delayed training in both ways of a set, trained apart and together
    for (int together = 0; together < 2; together++) begin
      a = bench.make_pc(KIND_CONSTANT, 2 + together);
      b = bench.same_set_pc(a);
      c = bench.same_set_pc(a);
      bench.train(0, a, 64'h31, 52'b0, 64'h0);
      next_cycle();
      bench.train(0, c, 64'h33, 52'b0, 64'h0);
      next_cycle();
      run(4);
      tb = bench.now;
      bench.request(2 + together, b, 0);
      next_cycle();
      a1 = bench.now;
      bench.request(2 + together, a, 0);
      next_cycle();
      run(4);
      bench.train_response(0, tb, 2 + together, 64'h32);
      next_cycle();
      run(3);
      a2 = bench.now;
      bench.request(2 + together, a, 0);
      next_cycle();
      run(6);
      bench.require(bench.response_of(a1, 2 + together).context_word[44:43] == 2'b01, "first instance hits way 0");
      bench.require(!bench.response_of(a2, 2 + together).context_word[43], "second instance misses after eviction");
      bench.train_response(0, a1, 2 + together, 64'h31);
      if (!together) next_cycle();
      bench.train_response(1, a2, 2 + together, 64'h31);
      next_cycle();
      run(4);
      // The first update of a takes c's way, which b's entry had aged, and
      // ages b in turn. The second update hits a's entry and leaves b.
      t = bench.now;
      bench.request(2 + together, a, 0);
      next_cycle();
      bench.request(2 + together, b, 0);
      next_cycle();
      bench.request(2 + together, c, 0);
      next_cycle();
      run(8);
      r = bench.response_of(t, 2 + together);
      bench.require(r.context_word[44:43] == 2'b11 &&
                    r.context_word[41:0] == shift_history(shift_history(42'b0, 64'h31), 64'h31),
                    "address trained in both ways");
      bench.require(bench.response_of(t + 1, 2 + together).context_word[46:43] == 4'b0001,
                    "other way lost to a duplicate");
      bench.require(!bench.response_of(t + 2, 2 + together).context_word[43], "way of lower confidence kept");
    end

    // miss in a full set with unequal confidences, trained from either slot
    for (int slot = 0; slot < 2; slot++) begin
      for (int stronger = 0; stronger < 2; stronger++) begin
        a = bench.make_pc(KIND_CONSTANT, slot * 2 + stronger);
        b = bench.same_set_pc(a);
        c = bench.same_set_pc(a);
        bench.train(0, a, 64'h41, 52'b0, 64'h0);
        next_cycle();
        bench.train(0, c, 64'h43, 52'b0, 64'h0);
        next_cycle();
        repeat (2) begin
          bench.train(0, stronger ? c : a, stronger ? 64'h43 : 64'h41, 52'b0, stronger ? 64'h43 : 64'h41);
          next_cycle();
        end
        run(3);
        if (slot == 1) bench.train(0, bench.make_pc(KIND_STRIDE, (l1_bank(a) + 2'd1)), 64'h1, 52'b0, 64'h0);
        bench.train(slot, b, 64'h42, 52'b0, 64'h0);
        next_cycle();
        run(4);
        t = bench.now;
        bench.request(0, a, 0);
        next_cycle();
        bench.request(0, c, 0);
        next_cycle();
        bench.request(0, b, 0);
        next_cycle();
        run(8);
        bench.require(bench.response_of(t, 0).context_word[43] == (stronger == 0),
                      "way of higher confidence evicted");
        bench.require(bench.response_of(t + 1, 0).context_word[43] == (stronger == 1),
                      "way of lower confidence kept");
        bench.require(bench.response_of(t + 2, 0).context_word[43], "allocated entry missing");
      end
    end

    running_set();

    // confidence rises to 3 and falls on a wrong prediction
    pc = bench.make_pc(KIND_CONSTANT, 0);
    for (int n = 0; n < 6; n++) begin
      t = bench.now;
      bench.request(0, pc, 0);
      next_cycle();
      run(4);
      bench.train_response(0, t, 0, 64'h55);
      bench.drive.trn[0].predicted = (n == 4) ? 64'h0 : 64'h55;
      next_cycle();
      run(4);
    end
    run(8);

    test_ring();
  endtask

  // a request alone, trained with its own predicted value
  task automatic request_alone(int slot, logic [47:0] pc, output response_t r);
    int unsigned t;
    t = bench.now;
    bench.request(slot, pc, 0);
    next_cycle();
    run(4);
    r = bench.response_of(t, slot);
    bench.train(0, pc, r.value, r.context_word, r.value);
    next_cycle();
    run(4);
  endtask

  // Two addresses of one set stop running and two others keep missing in
  // it. A new entry starts at 1 and ages the way it keeps, so that from the
  // third round on c keeps way 0 and d way 1, both rising to confidence 3.
  task automatic running_set();
    logic [47:0] pcs [4];
    logic        tags [logic [18:0]];
    int unsigned tc;
    int unsigned td;
    response_t   r;
    response_t   rc;
    response_t   rd;
    logic [4:0]  expected_c;
    logic [4:0]  expected_d;

    pcs[0] = bench.untrained_pc(KIND_CONSTANT, 1);
    for (int i = 1; i < 4; i++) pcs[i] = bench.same_set_pc(pcs[0]);
    foreach (pcs[i]) tags[spec_l1_tag(pcs[i])] = 1'b1;
    bench.require(tags.size() == 4, "four tags of one set");

    // a and b at confidence 2 and 3, then no longer requested
    for (int i = 0; i < 2; i++) repeat (5) request_alone(1, pcs[i], r);

    for (int round = 0; round < 40; round++) begin
      tc = bench.now;
      bench.request(1, pcs[2], 0);
      next_cycle();
      td = bench.now;
      bench.request(1, pcs[3], 0);
      next_cycle();
      run(3);
      rc = bench.response_of(tc, 1);
      bench.train(0, pcs[2], rc.value, rc.context_word, rc.value);
      next_cycle();
      rd = bench.response_of(td, 1);
      bench.train(0, pcs[3], rd.value, rd.context_word, rd.value);
      next_cycle();
      run(6);
      expected_c = (round < 2) ? 5'b00001 : {2'(round >= 5 ? 3 : round - 2), 3'b011};
      expected_d = (round == 0) ? 5'b00001 : (round == 1) ? 5'b01011 : {2'(round >= 4 ? 3 : round - 1), 3'b111};
      bench.require(rc.context_word[46:42] == expected_c && rd.context_word[46:42] == expected_d,
                    $sformatf("running addresses of one set in round %0d: c l1 hit %b way %b conf %0d, d %b %b %0d",
                                round + 1, rc.context_word[43], rc.context_word[44], rc.context_word[46:45],
                                rd.context_word[43], rd.context_word[44], rd.context_word[46:45]));
    end

    // the stopped addresses have lost their ways
    for (int i = 0; i < 2; i++) begin
      tc = bench.now;
      bench.request(1, pcs[i], 0);
      next_cycle();
      run(5);
      bench.require(!bench.response_of(tc, 1).context_word[43], "address that stopped kept its way");
      run(4);
    end
  endtask

  // The training of a set beside a request on its L1 bank takes the bank
  // exactly when the set is not held.
  task automatic test_ring();
    logic [47:0] a;
    logic [47:0] b;
    logic [47:0] pc;
    logic [47:0] held [4];
    logic [63:0] values [3];
    logic [41:0] history;
    int unsigned t;
    int          same;
    int          placed;
    int          others;
    response_t   r;

    bench.traffic = TRAFFIC_NONE;
    drain_training();
    choose_probes();

    // first training of a set, then again from either slot
    a = bench.untrained_pc(KIND_STRIDE, 0);
    train_beside_probe(0, a, 1'b0, "first training of a set");
    next_cycle();
    run(3);
    train_beside_probe(0, a, 1'b1, "set trained again from the ring");
    next_cycle();
    train_beside_probe(1, a, 1'b1, "set trained again from slot 1");
    next_cycle();
    check_probes();

    // sets trained one, two and three cycles before
    for (int distance = 1; distance <= 3; distance++) begin
      a = bench.untrained_pc(KIND_STRIDE, distance);
      bench.train(0, a, bench.random64(), 52'b0, 64'h0);
      next_cycle();
      run(distance - 1);
      train_beside_probe(distance % 2, a, 1'b1, $sformatf("set first trained %0d cycles before", distance));
      next_cycle();
    end
    check_probes();

    // a slot 1 update of another set in slot 0's bank writes no set
    a = bench.untrained_pc(KIND_STRIDE, 2);
    do b = bench.untrained_pc(KIND_STRIDE, 2);
    while (spec_set_key(b) == spec_set_key(a));
    bench.train(0, a, bench.random64(), 52'b0, 64'h0);
    bench.train(1, b, bench.random64(), 52'b0, 64'h0);
    next_cycle();
    train_beside_probe(0, b, 1'b0, "set of a slot 1 update that left L1 unchanged");
    next_cycle();
    check_probes();

    // ring size, in every bank
    for (int bank = 0; bank < 4; bank++) begin
      for (int newer = BANK_RING_PLACES - 1; newer <= BANK_RING_PLACES; newer++) begin
        enter_set(bank, a);
        enter_sets(bank, newer);
        train_beside_probe(0, a, newer < BANK_RING_PLACES,
                           $sformatf("set with %0d newer sets of bank %0d", newer, bank));
        next_cycle();
        check_probes();
      end
    end

    // Sets of other banks, two a cycle, never displace a set. Its own bank's
    // sets come in slot 0 among them.
    for (int n = 0; n < 3; n++) begin
      same   = (n == 0) ? 0 : n + 1;
      placed = 0;
      others = 0;
      enter_set(n, a);
      for (int k = 0; k < 12; k++) begin
        if (k % 4 == 1 && placed < same) begin
          bench.train(0, bench.untrained_pc(KIND_STRIDE, n), bench.random64(), 52'b0, 64'h0);
          placed++;
        end else begin
          bench.train(0, bench.untrained_pc(KIND_STRIDE, (n + 1 + k % 3) % 4), bench.random64(), 52'b0, 64'h0);
          others++;
        end
        bench.train(1, bench.untrained_pc(KIND_STRIDE, (n + 1 + (k + 1) % 3) % 4), bench.random64(), 52'b0, 64'h0);
        others++;
        next_cycle();
      end
      run(2);
      train_beside_probe(0, a, same < BANK_RING_PLACES,
                         $sformatf("set with %0d newer sets of its bank among %0d of other banks", same, others));
      next_cycle();
      check_probes();
    end

    // Two sets of one edge, one from each slot, enter the rings of their own
    // banks. Only the bank that gets a third newer set loses its set.
    for (int n = 0; n < 2; n++) begin
      a = bench.untrained_pc(KIND_STRIDE, 2 * n);
      b = bench.untrained_pc(KIND_STRIDE, 2 * n + 1);
      bench.train(0, a, bench.random64(), 52'b0, 64'h0);
      bench.train(1, b, bench.random64(), 52'b0, 64'h0);
      next_cycle();
      repeat (2) begin
        bench.train(0, bench.untrained_pc(KIND_STRIDE, 2 * n), bench.random64(), 52'b0, 64'h0);
        bench.train(1, bench.untrained_pc(KIND_STRIDE, 2 * n + 1), bench.random64(), 52'b0, 64'h0);
        next_cycle();
      end
      enter_sets(n + 1, 1);
      train_beside_probe(0, a, n == 0, $sformatf("slot 0's set of one edge, with %0d newer sets of its bank", 2 + n));
      next_cycle();
      train_beside_probe(0, b, n == 1, $sformatf("slot 1's set of one edge, with %0d newer sets of its bank", 3 - n));
      next_cycle();
      check_probes();
    end

    // a set that both slots write at one edge takes one place
    enter_set(1, a);
    b = bench.untrained_pc(KIND_STRIDE, 1);
    bench.train(0, b, bench.random64(), 52'b0, 64'h0);
    bench.train(1, bench.same_set_pc(b), bench.random64(), 52'b0, 64'h0);
    next_cycle();
    enter_sets(1, 1);
    train_beside_probe(0, a, 1'b1, "set with two newer sets of its bank, one written by both slots at one edge");
    next_cycle();
    check_probes();

    // A set trained again takes the ring's next place, and its older copy
    // leaves, so its newer sets count from the second entry.
    for (int newer = BANK_RING_PLACES - 1; newer <= BANK_RING_PLACES; newer++) begin
      enter_set(3, a);
      enter_set(3, b);
      bench.train(0, a, bench.random64(), 52'b0, 64'h0);
      next_cycle();
      enter_sets(3, newer);
      train_beside_probe(0, a, newer < BANK_RING_PLACES,
                         $sformatf("set trained again, with %0d newer sets since", newer));
      next_cycle();
      if (newer < BANK_RING_PLACES) begin
        train_beside_probe(0, b, 1'b0, "set with three newer entries, one of them a set trained again");
        next_cycle();
      end
      check_probes();
    end

    // A set trained again stays held until its bank's next entry, while the
    // place of its older copy is still the next one. Its words must come
    // from the second entry.
    a = bench.untrained_pc(KIND_STRIDE, 0);
    history = '0;
    foreach (values[k]) begin
      values[k] = bench.random64();
      history   = shift_history(history, values[k]);
    end
    bench.train(0, a, values[0], 52'b0, 64'h0);
    next_cycle();
    enter_set(0, b);
    bench.train(0, a, values[1], 52'b0, 64'h0);
    next_cycle();
    run(2);
    bench.train(0, a, values[2], 52'b0, 64'h0);
    probe(0, 42, 1'b1, "set trained again before its bank's next entry");
    next_cycle();
    check_probes();
    t = bench.now;
    bench.request(1, a, 0);
    next_cycle();
    run(6);
    r = bench.response_of(t, 1);
    bench.require(r.context_word[43] && r.context_word[41:0] == history,
                  $sformatf("set trained three times around another: hit %0d history %h, not %h",
                            r.context_word[43], r.context_word[41:0], history));

    // A set displaced at the edge that ends the read cycle is gone, and one
    // displaced an edge later is still held.
    for (int gap = 1; gap <= 2; gap++) begin
      enter_set(2, a);
      repeat (BANK_RING_PLACES) enter_set(2, pc);
      run(gap - 1);
      train_beside_probe(0, a, gap == 1, (gap == 1) ? "set displaced at the edge after the read cycle"
                                                    : "set displaced at the edge that ends the read cycle");
      next_cycle();
      check_probes();
    end

    // A set that enters its ring at the edge that ends the read cycle is held,
    // also when it takes the place of its own older copy.
    enter_set(1, a);
    repeat (BANK_RING_PLACES - 1) enter_set(1, pc);
    bench.train(0, a, bench.random64(), 52'b0, 64'h0);
    next_cycle();
    run(1);
    train_beside_probe(0, a, 1'b1, "set entering at its own place at the edge that ends the read cycle");
    next_cycle();
    check_probes();

    // every ring is empty after a core reset
    for (int bank = 0; bank < 4; bank++) enter_set(bank, held[bank]);
    run(2);
    for (int bank = 0; bank < 4; bank++) begin
      train_beside_probe(0, held[bank], 1'b1, $sformatf("set of bank %0d held before a core reset", bank));
      next_cycle();
    end
    check_probes();
    reset_core();
    for (int bank = 0; bank < 4; bank++) begin
      train_beside_probe(0, held[bank], 1'b0, $sformatf("set of bank %0d trained first after a core reset", bank));
      next_cycle();
    end
    check_probes();
    run(8);
  endtask

  //------------------------------------------------------------------
  // Random mixed traffic
  //------------------------------------------------------------------

  task automatic test_random();
    logic [47:0] pcs [$];

    power_up(bench.below(2), 1);
    configure(1'b1, 3'(bench.below(3)));
    for (int i = 0; i < 24; i++) pcs.push_back(bench.make_pc(bench.below(4), bench.below(4)));
    warm(pcs, 4);
    bench.pool               = pcs;
    bench.traffic            = TRAFFIC_RANDOM;
    bench.request_percent    = 75;
    bench.squash_percent     = 4;
    bench.junk_percent       = 8;
    bench.train_lag          = 0;
    bench.train_delay_spread = 12;
    for (int t = 0; t < 2400; t++) begin
      if (t % 97 == 0) bench.axi_write(ADDR_THRESHOLD, 32'(bench.below(4)), bench.chance(80) ? 4'hF : 4'hE, bench.below(3));
      if (t % 389 == 200) bench.axi_write(ADDR_CONTROL, 32'(bench.below(2)));
      if (t % 389 == 300) bench.axi_write(ADDR_CONTROL, 32'h1);
      if (t % 53 == 0) bench.axi_read(REGISTER_MAP[bench.below(9)], bench.below(3), bench.below(3));
      if (t == 1500) begin
        bench.drive.axi_rst_n = 1'b0;
        next_cycle();
        run(4);
        bench.drive.axi_rst_n = 1'b1;
        bench.axi_write(ADDR_CONTROL, 32'h1);
      end
      if (t % 400 == 0) bench.request_percent = 40 + bench.below(60);
      next_cycle();
    end
    bench.traffic = TRAFFIC_NONE;
    run(12);
    read_all_registers();
  endtask

  //------------------------------------------------------------------
  // Run selection
  //------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    forever #(half_period) core_clk = ~core_clk;
  end

  initial begin
    string name;
    int    seed;
    int    order;

    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("order=%d", order)) order = 0;
    bench = new(name, seed);
    pins  = bench.drive;
`ifdef VIESTE_VP_MODEL_ONLY
    bench.model_only           = 1'b1;
    bench.model.ideal_l1_banks = $test$plusargs("ideal_banks") || $test$plusargs("ideal_l1_banks");
    bench.model.ideal_l2_banks = $test$plusargs("ideal_banks") || $test$plusargs("ideal_l2_banks");
    $display("model only, ideal L1 banks %0d, ideal L2 banks %0d", bench.model.ideal_l1_banks,
             bench.model.ideal_l2_banks);
`endif

    case (name)
      "workload":   test_workload();
      "fetchgroup": test_fetchgroup();
      "distance":   test_distance();
      "squash":     test_squash();
      "resets":     test_resets(order);
      "banks": begin
        test_banks();
        test_kept();
        test_groupbanks();
      end
      "chain": begin
        test_chain();
        test_recovery();
      end
      "axi":        test_axi();
      "l1train":    test_l1train();
      "random":     test_random();
      default:      bench.fail({"unknown test ", name});
    endcase

    $display("training updates %0d of held sets, %0d reading L1, L2 writes %0d skipped, %0d dropped, %0d raised from a kept entry",
             bench.held_updates, bench.training_reads, bench.skipped_writes, bench.dropped_writes,
             bench.raised_writes);
    $display("test=%s cycles %0d confident %0d checks %0d axi writes %0d reads %0d aborted %0d",
             name, bench.now, bench.confident_total, bench.checks, bench.writes_done,
             bench.reads_done, bench.axi_aborted);
    if (!bench.failed) begin
      if (bench.model_only) $display("MODEL RUN PASS");
      else $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #1;
    #(period_ns * real'(MAX_CYCLES + 1000));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

//------------------------------------------------------------------
// vieste_vp_bench.sv  Stimulus, bookkeeping and checks of the bench
//------------------------------------------------------------------

`timescale 1ns/1ps

package vieste_vp_bench_pkg;
  import vieste_vp_model_pkg::*;

  //------------------------------------------------------------------
  // Constants and types
  //------------------------------------------------------------------

  localparam int LOG        = 64;
  localparam int MAX_CYCLES = 40000;

  localparam int TRAFFIC_NONE   = 0;
  localparam int TRAFFIC_FILL   = 1;
  localparam int TRAFFIC_RANDOM = 2;

  localparam int KIND_CONSTANT = 0;
  localparam int KIND_PERIOD2  = 1;
  localparam int KIND_PERIOD4  = 2;
  localparam int KIND_STRIDE   = 3;

  localparam logic [11:0] REGISTER_MAP [9] = '{ADDR_CONTROL, ADDR_THRESHOLD, ADDR_STATUS,
                                               ADDR_REQUESTS, ADDR_L1_HITS, ADDR_L2_HITS,
                                               ADDR_CONFIDENT, ADDR_LOST_BANKS, 12'h00C};

  typedef struct packed {
    logic        used;
    logic [47:0] pc;
    logic        train;
    logic [63:0] result;
  } issue_t;

  localparam int M_IDLE    = 0;
  localparam int M_LEAD    = 1;
  localparam int M_ADDRESS = 2;
  localparam int M_MOVED   = 3;
  localparam int M_RESPOND = 4;

  //------------------------------------------------------------------
  // Functions and bank use as the interface states them
  //------------------------------------------------------------------

  // These are written apart from the model's functions, so that the direct
  // checks do not share a fault with it.
  localparam int BANK_RING_PLACES = 3;

  function automatic logic [1:0] spec_bank(logic [47:0] pc);
    return pc[1:0] ^ pc[3:2];
  endfunction

  function automatic logic [8:0] spec_set_key(logic [47:0] pc);
    return {pc[1:0] ^ pc[3:2], pc[10:4]};
  endfunction

  function automatic logic [7:0] spec_l2_index(logic [47:0] pc, logic [41:0] h);
    logic [9:0] hash;
    hash = pc[9:0] ^ pc[19:10] ^ pc[29:20] ^ pc[39:30] ^ {2'b0, pc[47:40]}
         ^ h[9:0] ^ h[19:10] ^ h[29:20] ^ h[39:30] ^ {8'b0, h[41:40]};
    return hash[9:2];
  endfunction

  function automatic logic [27:0] spec_l2_tag(logic [47:0] pc, logic [41:0] h);
    return pc[27:0] ^ {pc[47:28], 8'b0} ^ h[41:14] ^ {h[13:0], 14'b0};
  endfunction

  function automatic logic [18:0] spec_l1_tag(logic [47:0] pc);
    return pc[29:11] ^ {1'b0, pc[47:30]};
  endfunction

  function automatic logic [41:0] spec_shift(logic [41:0] h, logic [63:0] v);
    logic [15:0] folded;
    folded = v[15:0] ^ v[31:16] ^ v[47:32] ^ v[63:48];
    return {folded, h[37:26] ^ {8'b0, h[41:38]}, h[20:14] ^ {2'b0, h[25:21]}, h[13:7]};
  endfunction

  typedef struct packed {
    logic        valid;
    logic [47:0] pc;
    logic [63:0] result;
    logic [63:0] predicted;
    logic        l1_write;
    logic        l2_write;
    logic        increment;
    logic [7:0]  l2_index;
    logic [31:0] l2_word;
  } spec_update_t;

  typedef struct packed {
    logic        valid;
    logic [7:0]  index;
    logic [31:0] word;
    logic [63:0] value;
  } spec_write_t;

  typedef struct packed {
    logic        hit;
    logic        way;
    logic [1:0]  conf;
    logic [41:0] history;
  } spec_lookup_t;

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          delay;
    int          skew;
    int          hold;
    logic        abandon;
    logic [11:0] moved_addr;
    logic [31:0] moved_data;
  } axi_op_t;

  //------------------------------------------------------------------
  // Bench state and procedures
  //------------------------------------------------------------------

  class vieste_vp_bench;

    vieste_vp_model model;
    inputs_t        drive;
    outputs_t       seen;
    outputs_t       expected;
    string          test_name;
    int unsigned    now;
    logic           checking;
    logic [63:0]    rng_state;
    logic [7:0]     next_seq;
    int             traffic;
    logic           auto_train;
    int             train_lag;
    int             train_delay_spread;
    int             request_percent;
    int             squash_percent;
    int             junk_percent;
    logic [47:0]    pool [$];
    int             instances [logic [47:0]];
    issue_t         issued    [LOG][4];
    response_t      rsp_log   [LOG][4];
    int unsigned    rsp_stamp [LOG];
    logic [47:0]    pc_log     [LOG][4];
    logic [7:0]     issued_seq [LOG][4];
    training_t      train_queue [$];
    int unsigned    train_due   [$];
    logic           failed;
    logic           trace;
    int unsigned    checks;
    logic           model_only;

    // training and bank use followed from the interface, by cycle
    spec_update_t   spec_t1 [2];
    spec_update_t   spec_t2 [2];
    spec_update_t   spec_t3 [2];
    logic           ring_valid [4][BANK_RING_PLACES];
    logic [6:0]     ring_set   [4][BANK_RING_PLACES];
    int             ring_next  [4];
    logic           entering_valid [2];
    logic [8:0]     entering_key   [2];
    spec_write_t    kept_entries [4][2];
    request_t       spec_request [LOG][4];
    logic           spec_sweep   [LOG][4];
    logic           spec_l1_read [LOG][4];
    logic           spec_l2_read [LOG][4];
    int unsigned    spec_stamp   [LOG];
    logic [3:0]     spec_reads   [LOG];
    logic [3:0]     spec_writes  [LOG];
    logic           trained_sets [logic [8:0]];
    int unsigned    held_updates;
    int unsigned    training_reads;
    int unsigned    skipped_writes;
    int unsigned    dropped_writes;
    int unsigned    raised_writes;

    // table contents followed from the interface
    logic [63:0]    l1_table  [4][128][2];
    logic [31:0]    l2_words  [4][256];
    logic [63:0]    l2_values [4][256];
    spec_write_t    l2_replaced [LOG][4];
    int unsigned    l2_replaced_stamp [LOG];
    spec_lookup_t   l1_lookup [LOG][4];

    // window counts of the workload
    logic           measuring;
    int unsigned    window_cycles;
    int unsigned    window_responses;
    int unsigned    window_lost;
    int unsigned    window_confident;
    int unsigned    confident_total;

    function new(string name, int seed);
      test_name          = name;
      rng_state          = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
      model              = new();
      expected           = model.outputs();
      drive              = '0;
      seen               = '0;
      now                = 0;
      checking           = 1'b0;
      next_seq           = 8'h0;
      traffic            = TRAFFIC_NONE;
      auto_train         = 1'b1;
      train_lag          = 0;
      train_delay_spread = 0;
      request_percent    = 60;
      squash_percent     = 0;
      junk_percent       = 0;
      failed             = 1'b0;
      trace              = $test$plusargs("trace");
      checks             = 0;
      model_only         = 1'b0;
      measuring          = 1'b0;
      window_cycles      = 0;
      window_responses   = 0;
      window_lost        = 0;
      window_confident   = 0;
      confident_total    = 0;
      write_state        = M_IDLE;
      read_state         = M_IDLE;
      writes_done        = 0;
      reads_done         = 0;
      axi_aborted        = 0;
      foreach (issued[p, s]) begin
        issued[p][s]     = '0;
        rsp_log[p][s]    = '0;
        pc_log[p][s]     = '0;
        issued_seq[p][s] = '0;
      end
      foreach (rsp_stamp[p]) rsp_stamp[p] = '1;
      held_updates       = 0;
      training_reads     = 0;
      skipped_writes     = 0;
      dropped_writes     = 0;
      raised_writes      = 0;
      clear_banks();
    endfunction

    //------------------------------------------------------------------
    // Reporting
    //------------------------------------------------------------------

    function void fail(string what);
      $display("BENCH FAIL cycle %0d: %s", now, what);
      failed = 1'b1;
      $finish;
    endfunction

    function void require(logic condition, string what);
      checks++;
      if (condition !== 1'b1) fail(what);
    endfunction

    //------------------------------------------------------------------
    // Random numbers
    //------------------------------------------------------------------

    function logic [63:0] random64();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state;
    endfunction

    function int below(int n);
      logic [63:0] r;
      r = random64();
      return int'(r[31:0] % 32'(n));
    endfunction

    function logic chance(int percent);
      return below(100) < percent;
    endfunction

    //------------------------------------------------------------------
    // Instruction addresses and value patterns
    //------------------------------------------------------------------

    // pc[15:14] selects the value pattern, pc[3:0] the L1 bank
    function logic [47:0] make_pc(int kind, int bank);
      logic [63:0] r;
      logic [47:0] pc;
      r         = random64();
      pc        = r[47:0];
      pc[15:14] = 2'(kind);
      pc[1:0]   = 2'(bank) ^ pc[3:2];
      return pc;
    endfunction

    function logic [47:0] same_set_pc(logic [47:0] pc);
      logic [63:0] r;
      logic [47:0] other;
      r            = random64();
      other        = r[47:0];
      other[10:0]  = pc[10:0];
      other[15:14] = pc[15:14];
      return other;
    endfunction

    // No training has named the L1 set of such an address since the last core
    // reset, so the set is not held.
    function logic [47:0] untrained_pc(int kind, int bank);
      logic [47:0] pc;
      for (int tries = 0; tries < 2000; tries++) begin
        pc = make_pc(kind, bank);
        if (!trained_sets.exists(spec_set_key(pc))) return pc;
      end
      fail($sformatf("no untrained L1 set left in bank %0d", bank));
      return pc;
    endfunction

    function logic [63:0] pattern(logic [47:0] pc, int k);
      logic [63:0] base;
      logic [63:0] stride;
      base   = {pc[31:0], pc[47:16]} ^ 64'h9E37_79B9_7F4A_7C15;
      stride = {44'b0, pc[11:0], 8'h18};
      case (pc[15:14])
        2'd0:    return base;
        2'd1:    return (k % 2 == 1) ? base + stride : base;
        2'd2:    return base + 64'(k % 4) * stride;
        default: return base + 64'(k) * stride;
      endcase
    endfunction

    //------------------------------------------------------------------
    // Stimulus procedures
    //------------------------------------------------------------------

    // A train value of -1 takes the current default. A given result replaces the pattern.
    function void request(int slot, logic [47:0] pc, int train = -1,
                                    logic [63:0] result = 64'b0, logic given = 1'b0);
      int   k;
      logic learn;
      learn = (train < 0) ? auto_train : (train != 0);
      drive.req[slot].valid = 1'b1;
      drive.req[slot].pc    = pc;
      drive.req[slot].seq   = next_seq;
      issued_seq[now % LOG][slot] = next_seq;
      next_seq++;
      k = instances.exists(pc) ? instances[pc] : 0;
      instances[pc] = k + 1;
      issued[now % LOG][slot] = {1'b1, pc, learn, given ? result : pattern(pc, k)};
    endfunction

    function void train(int slot, logic [47:0] pc, logic [63:0] result,
                                  logic [51:0] context_word, logic [63:0] predicted);
      drive.trn[slot].valid        = 1'b1;
      drive.trn[slot].pc           = pc;
      drive.trn[slot].result       = result;
      drive.trn[slot].context_word = context_word;
      drive.trn[slot].predicted    = predicted;
    endfunction

    function void train_response(int slot, int unsigned presented, int request_slot,
                                           logic [63:0] result);
      response_t r;
      r = response_of(presented, request_slot);
      train(slot, issued_pc(presented, request_slot), result, r.context_word, r.value);
    endfunction

    function void squash(logic [7:0] tag, logic reuse = 1'b1);
      drive.squash_valid = 1'b1;
      drive.squash_seq   = tag;
      if (reuse) next_seq = tag;
    endfunction

    function response_t response_of(int unsigned presented, int slot);
      if (rsp_stamp[presented % LOG] != presented || now < presented + 5)
        fail($sformatf("no response logged for cycle %0d", presented));
      return rsp_log[presented % LOG][slot];
    endfunction

    function logic [47:0] issued_pc(int unsigned presented, int slot);
      return pc_log[presented % LOG][slot];
    endfunction

    function void fill_empty_slots();
      for (int s = 0; s < 4; s++)
        if (!drive.req[s].valid) request(s, make_pc(KIND_STRIDE, s), 0);
    endfunction

    function void random_traffic();
      logic [47:0] pc;
      logic [63:0] junk_context;
      logic [63:0] junk_value;
      for (int s = 0; s < 4; s++) begin
        if (!drive.req[s].valid && chance(request_percent)) begin
          pc = pool[below(pool.size())];
          request(s, pc, chance(50) ? 1 : 0);
        end
      end
      if (!drive.squash_valid && chance(squash_percent))
        squash(next_seq - 8'(below(24)), chance(60));
      for (int i = 0; i < 2; i++) begin
        if (!drive.trn[i].valid && chance(junk_percent)) begin
          junk_context = random64();
          junk_value   = random64();
          pc           = pool[below(pool.size())];
          train(i, pc, chance(50) ? pattern(pc, 0) : junk_value, junk_context[51:0],
                chance(50) ? pattern(pc, 0) : junk_value);
        end
      end
    endfunction

    //------------------------------------------------------------------
    // AXI4-Lite master
    //------------------------------------------------------------------

    axi_op_t     write_ops [$];
    axi_op_t     read_ops  [$];
    axi_op_t     write_op;
    axi_op_t     read_op;
    int          write_state;
    int          read_state;
    int          write_wait;
    int          read_wait;
    int          write_skew;
    int unsigned writes_done;
    int unsigned reads_done;
    int unsigned axi_aborted;
    logic [31:0] read_data [$];

    function axi_op_t axi_op(logic [11:0] addr, logic [31:0] data = 0, logic [3:0] strb = 4'hF,
                             int delay = 0, int skew = 0, int hold = 0);
      axi_op_t op;
      op.addr       = addr;
      op.data       = data;
      op.strb       = strb;
      op.delay      = delay;
      op.skew       = skew;
      op.hold       = hold;
      op.abandon    = 1'b0;
      op.moved_addr = addr;
      op.moved_data = data;
      return op;
    endfunction

    function void axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                            int delay = 0, int skew = 0, int hold = 0);
      write_ops.push_back(axi_op(addr, data, strb, delay, skew, hold));
    endfunction

    function void axi_read(logic [11:0] addr, int delay = 0, int hold = 0);
      read_ops.push_back(axi_op(addr, 0, 4'h0, delay, 0, hold));
    endfunction

    function logic axi_busy();
      return write_ops.size() != 0 || read_ops.size() != 0 ||
             write_state != M_IDLE || read_state != M_IDLE;
    endfunction

    function void master_reset();
      if (write_state != M_IDLE || read_state != M_IDLE) axi_aborted++;
      write_state        = M_IDLE;
      read_state         = M_IDLE;
      drive.axi          = '0;
    endfunction

    // one axi_clk edge as the master sees it
    function void master_edge(outputs_t ending);
      case (write_state)
        M_IDLE: begin
          if (write_ops.size() != 0) begin
            write_op    = write_ops.pop_front();
            write_wait  = write_op.delay;
            write_state = M_LEAD;
          end
        end
        M_ADDRESS: begin
          if (ending.axi.awready && drive.axi.awvalid && drive.axi.wvalid) begin
            drive.axi.awvalid = 1'b0;
            drive.axi.wvalid  = 1'b0;
            write_wait        = write_op.hold;
            write_state       = M_RESPOND;
          end else if (!drive.axi.wvalid) begin
            if (write_skew > 0) write_skew--;
            if (write_skew == 0) drive.axi.wvalid = 1'b1;
          end else if (write_op.abandon) begin
            drive.axi.awvalid = 1'b0;
            drive.axi.wvalid  = 1'b0;
            drive.axi.awaddr  = write_op.moved_addr;
            drive.axi.wdata   = write_op.moved_data;
            write_state       = M_MOVED;
          end
        end
        M_MOVED: begin
          write_wait  = write_op.hold;
          write_state = M_RESPOND;
        end
        M_RESPOND: begin
          if (drive.axi.bready && ending.axi.bvalid) begin
            drive.axi.bready = 1'b0;
            writes_done++;
            write_state = M_IDLE;
          end else if (!drive.axi.bready) begin
            if (write_wait > 0) write_wait--;
            else drive.axi.bready = 1'b1;
          end
        end
        default: ;
      endcase
      if (write_state == M_LEAD) begin
        if (write_wait > 0) write_wait--;
        else begin
          drive.axi.awvalid = 1'b1;
          drive.axi.awaddr  = write_op.addr;
          drive.axi.wdata   = write_op.data;
          drive.axi.wstrb   = write_op.strb;
          drive.axi.wvalid  = write_op.skew == 0;
          write_skew        = write_op.skew;
          write_state       = M_ADDRESS;
        end
      end

      case (read_state)
        M_IDLE: begin
          if (read_ops.size() != 0) begin
            read_op    = read_ops.pop_front();
            read_wait  = read_op.delay;
            read_state = M_LEAD;
          end
        end
        M_ADDRESS: begin
          if (ending.axi.arready && drive.axi.arvalid) begin
            drive.axi.arvalid = 1'b0;
            read_wait         = read_op.hold;
            read_state        = M_RESPOND;
          end else if (read_op.abandon) begin
            drive.axi.arvalid = 1'b0;
            drive.axi.araddr  = read_op.moved_addr;
            read_state        = M_MOVED;
          end
        end
        M_MOVED: begin
          read_wait  = read_op.hold;
          read_state = M_RESPOND;
        end
        M_RESPOND: begin
          if (drive.axi.rready && ending.axi.rvalid) begin
            drive.axi.rready = 1'b0;
            read_data.push_back(ending.axi.rdata);
            reads_done++;
            read_state = M_IDLE;
          end else if (!drive.axi.rready) begin
            if (read_wait > 0) read_wait--;
            else drive.axi.rready = 1'b1;
          end
        end
        default: ;
      endcase
      if (read_state == M_LEAD) begin
        if (read_wait > 0) read_wait--;
        else begin
          drive.axi.arvalid = 1'b1;
          drive.axi.araddr  = read_op.addr;
          read_state        = M_ADDRESS;
        end
      end
    endfunction

    //------------------------------------------------------------------
    // Comparison with the model
    //------------------------------------------------------------------

    function void mismatch(string field, logic [63:0] got, logic [63:0] want, int slot = -1);
      $display("BENCH MISMATCH test=%s cycle %0d %s: dut %h model %h", test_name, now, field, got, want);
      if (slot >= 0) begin
        $display("  request cycle %0d slot %0d: %s", now - 5, slot, model.describe(now - 5, slot));
        $display("  dut    valid=%0d confident=%0d value=%h context=%h", seen.rsp[slot].valid,
                 seen.rsp[slot].confident, seen.rsp[slot].value, seen.rsp[slot].context_word);
        $display("  model  valid=%0d confident=%0d value=%h context=%h", expected.rsp[slot].valid,
                 expected.rsp[slot].confident, expected.rsp[slot].value, expected.rsp[slot].context_word);
      end
      fail("output differs from the reference model");
    endfunction

    function void compare_outputs();
      if ($isunknown(seen)) fail($sformatf("unknown output %h", seen));
      for (int s = 0; s < 4; s++)
        if (seen.rsp[s] !== expected.rsp[s])
          mismatch($sformatf("rsp%0d valid", s), 64'(seen.rsp[s].valid), 64'(expected.rsp[s].valid), s);
      if (!model.phase_open && seen.axi_phase !== expected.axi_phase)
        mismatch("axi_phase", 64'(seen.axi_phase), 64'(expected.axi_phase));
      if (seen.axi.bresp !== 2'b00) mismatch("s_axi_bresp", 64'(seen.axi.bresp), 0);
      if (seen.axi.rresp !== 2'b00) mismatch("s_axi_rresp", 64'(seen.axi.rresp), 0);
      if (!model.slave_open) begin
        if (seen.axi_reset_out_n !== expected.axi_reset_out_n)
          mismatch("axi_reset_out_n", 64'(seen.axi_reset_out_n), 64'(expected.axi_reset_out_n));
        if (seen.axi.awready !== expected.axi.awready)
          mismatch("s_axi_awready", 64'(seen.axi.awready), 64'(expected.axi.awready));
        if (seen.axi.wready !== expected.axi.wready)
          mismatch("s_axi_wready", 64'(seen.axi.wready), 64'(expected.axi.wready));
        if (seen.axi.bvalid !== expected.axi.bvalid)
          mismatch("s_axi_bvalid", 64'(seen.axi.bvalid), 64'(expected.axi.bvalid));
        if (seen.axi.arready !== expected.axi.arready)
          mismatch("s_axi_arready", 64'(seen.axi.arready), 64'(expected.axi.arready));
        if (seen.axi.rvalid !== expected.axi.rvalid)
          mismatch("s_axi_rvalid", 64'(seen.axi.rvalid), 64'(expected.axi.rvalid));
        if ((expected.axi.rvalid || model.rdata_loaded) && seen.axi.rdata !== expected.axi.rdata)
          mismatch("s_axi_rdata", 64'(seen.axi.rdata), 64'(expected.axi.rdata));
      end
    endfunction

    //------------------------------------------------------------------
    // Scenario procedures
    //------------------------------------------------------------------

    // killed instances whose S4 comes after the squash acts are not confident
    function void expect_killed(int unsigned squash_cycle, logic [7:0] tag, int unsigned from);
      logic [7:0] distance;
      for (int unsigned p = from; p < squash_cycle; p++) begin
        if (p + 4 >= squash_cycle + 1) begin
          for (int s = 0; s < 4; s++) begin
            distance = issued_seq[p % LOG][s] - tag;
            if (distance < 8'd128 && response_of(p, s).valid)
              require(!response_of(p, s).confident,
                      $sformatf("killed instance of cycle %0d slot %0d confident", p, s));
          end
        end
      end
    endfunction

    //------------------------------------------------------------------
    // Bank use as the interface states it
    //------------------------------------------------------------------

    function void clear_banks();
      foreach (spec_t1[i]) begin
        spec_t1[i]        = '0;
        spec_t2[i]        = '0;
        spec_t3[i]        = '0;
        entering_valid[i] = 1'b0;
        entering_key[i]   = '0;
      end
      foreach (ring_valid[b, p]) begin
        ring_valid[b][p] = 1'b0;
        ring_set[b][p]   = '0;
      end
      foreach (ring_next[b]) ring_next[b] = 0;
      foreach (kept_entries[b, k]) kept_entries[b][k] = '0;
      foreach (spec_stamp[p]) begin
        spec_stamp[p]  = '1;
        spec_reads[p]  = '0;
        spec_writes[p] = '0;
        for (int s = 0; s < 4; s++) begin
          spec_request[p][s] = '0;
          spec_sweep[p][s]   = 1'b0;
          spec_l1_read[p][s] = 1'b0;
          spec_l2_read[p][s] = 1'b0;
        end
      end
      trained_sets.delete();
      foreach (l1_table[b, i, w]) l1_table[b][i][w] = '0;
      foreach (l2_words[b, i]) begin
        l2_words[b][i]  = '0;
        l2_values[b][i] = '0;
      end
      foreach (l2_replaced_stamp[p]) begin
        l2_replaced_stamp[p] = '1;
        for (int b = 0; b < 4; b++) l2_replaced[p][b] = '0;
      end
      foreach (l1_lookup[p, s]) l1_lookup[p][s] = '0;
    endfunction

    //------------------------------------------------------------------
    // Table contents as the interface states them
    //------------------------------------------------------------------

    // hit way, way 0 when both hit, else the victim and confidence 0
    function spec_lookup_t spec_l1_lookup(logic [47:0] pc);
      spec_lookup_t found;
      logic [63:0]  way [2];
      logic         hit [2];
      way[0] = l1_table[spec_bank(pc)][pc[10:4]][0];
      way[1] = l1_table[spec_bank(pc)][pc[10:4]][1];
      for (int w = 0; w < 2; w++) hit[w] = way[w][63] && way[w][62:44] == spec_l1_tag(pc);
      found = '0;
      if (hit[0] || hit[1]) begin
        found.hit     = 1'b1;
        found.way     = !hit[0];
        found.conf    = way[found.way][43:42];
        found.history = way[found.way][41:0];
      end else if (!way[0][63]) found.way = 1'b0;
      else if (!way[1][63]) found.way = 1'b1;
      else found.way = way[1][43:42] < way[0][43:42];
      return found;
    endfunction

    function void spec_l1_update(spec_update_t u);
      spec_lookup_t found;
      logic [63:0]  kept;
      logic [1:0]   conf;
      logic [1:0]   bank;
      bank  = spec_bank(u.pc);
      found = spec_l1_lookup(u.pc);
      if (found.hit) begin
        conf = (u.predicted != u.result) ? 2'd0 : (found.conf == 2'd3) ? 2'd3 : found.conf + 2'd1;
        l1_table[bank][u.pc[10:4]][found.way] = {1'b1, spec_l1_tag(u.pc), conf, spec_shift(found.history, u.result)};
      end else begin
        kept = l1_table[bank][u.pc[10:4]][!found.way];
        if (kept[43:42] != 2'd0) kept[43:42] = kept[43:42] - 2'd1;
        l1_table[bank][u.pc[10:4]][!found.way] = kept;
        l1_table[bank][u.pc[10:4]][found.way]  = {1'b1, spec_l1_tag(u.pc), 2'd1, spec_shift(42'b0, u.result)};
      end
    endfunction

    // L1 lookup of a request, made in its S1 cycle
    function spec_lookup_t l1_found(int unsigned presented, int slot);
      if (spec_stamp[presented % LOG] != presented) fail($sformatf("no L1 lookup kept for cycle %0d", presented));
      return l1_lookup[presented % LOG][slot];
    endfunction

    // An S3 read of cycle c sees the L2 writes of T3 cycles before c. The
    // writes of the later T3 cycles up to now are undone, newest first.
    function void l2_entry_before(logic [1:0] bank, logic [7:0] index, int unsigned read_cycle,
                                  output logic [31:0] word, output logic [63:0] value);
      int unsigned c;
      word  = l2_words[bank][index];
      value = l2_values[bank][index];
      for (c = now - 1; c >= read_cycle && c + LOG > now; c--) begin
        if (l2_replaced_stamp[c % LOG] == c && l2_replaced[c % LOG][bank].valid &&
            l2_replaced[c % LOG][bank].index == index) begin
          word  = l2_replaced[c % LOG][bank].word;
          value = l2_replaced[c % LOG][bank].value;
        end
        if (c == 0) break;
      end
    endfunction

    // L1 and L2 fields and the value of every response against the tables
    function void check_tables(int unsigned presented);
      int unsigned  p;
      logic [47:0]  pc;
      logic [51:0]  context_word;
      logic [41:0]  history;
      logic [31:0]  word;
      logic [63:0]  value;
      logic         hit;
      spec_lookup_t found;
      response_t    r;
      p = presented % LOG;
      if (spec_stamp[p] != presented) return;
      for (int s = 0; s < 4; s++) begin
        r = seen.rsp[s];
        if (!r.valid || !spec_request[p][s].valid) continue;
        checks++;
        if (spec_sweep[p][s]) begin
          if (r.context_word != '0 || r.value != '0 || r.confident)
            fail($sformatf("request of cycle %0d slot %0d formed during the sweep: value %h context %h",
                           presented, s, r.value, r.context_word));
          continue;
        end
        pc           = spec_request[p][s].pc;
        context_word = r.context_word;
        found        = context_word[42] ? l1_lookup[p][s] : '0;
        if (context_word[46:43] !== {found.conf, found.way, found.hit})
          fail($sformatf("request of cycle %0d slot %0d: l1 hit %b way %b conf %0d, the first-level table gives %b %b %0d",
                         presented, s, context_word[43], context_word[44], context_word[46:45],
                         found.hit, found.way, found.conf));
        history = context_word[41:0];
        l2_entry_before(spec_bank(pc), spec_l2_index(pc, history), presented + 3, word, value);
        hit = context_word[47] && word[31] && word[27:0] == spec_l2_tag(pc, history);
        if (context_word[51:48] !== (hit ? {word[30:28], 1'b1} : 4'b0) || r.value !== (hit ? value : 64'b0))
          fail($sformatf("request of cycle %0d slot %0d: l2 hit %b conf %0d value %h, the second-level table gives %b %0d %h",
                         presented, s, context_word[48], context_word[51:49], r.value,
                         hit, hit ? word[30:28] : 3'd0, hit ? value : 64'b0));
      end
    endfunction

    function logic in_ring(logic [8:0] key);
      for (int p = 0; p < BANK_RING_PLACES; p++)
        if (ring_valid[key[8:7]][p] && ring_set[key[8:7]][p] == key[6:0]) return 1'b1;
      return 1'b0;
    endfunction

    // The set takes the next place of its bank's ring and displaces the set
    // there, and an older copy of it leaves the ring.
    function void enter_ring(logic [8:0] key);
      logic [1:0] bank;
      bank = key[8:7];
      for (int p = 0; p < BANK_RING_PLACES; p++)
        if (ring_set[bank][p] == key[6:0]) ring_valid[bank][p] = 1'b0;
      ring_valid[bank][ring_next[bank]] = 1'b1;
      ring_set[bank][ring_next[bank]]   = key[6:0];
      ring_next[bank]                   = (ring_next[bank] + 1) % BANK_RING_PLACES;
    endfunction

    // held in T1: written at the next edge, or in the ring as it stands after it
    function logic spec_held(logic [8:0] key);
      for (int i = 0; i < 2; i++)
        if (spec_t2[i].valid && spec_t2[i].l1_write && spec_set_key(spec_t2[i].pc) == key) return 1'b1;
      return in_ring(key);
    endfunction

    // L2 write of an update, decided from its context
    function spec_update_t spec_update(training_t t);
      spec_update_t u;
      logic [41:0]  h;
      logic [2:0]   conf;
      h           = t.context_word[41:0];
      conf        = t.context_word[51:49];
      u           = '0;
      u.valid     = t.valid;
      u.pc        = t.pc;
      u.result    = t.result;
      u.predicted = t.predicted;
      u.l2_index  = spec_l2_index(t.pc, h);
      if (t.context_word[47]) begin
        if (!t.context_word[48] || t.predicted != t.result) begin
          u.l2_write = 1'b1;
          u.l2_word  = {1'b1, 3'd0, spec_l2_tag(t.pc, h)};
        end else if (conf != 3'd7) begin
          u.l2_write  = 1'b1;
          u.increment = 1'b1;
          u.l2_word   = {1'b1, conf + 3'd1, spec_l2_tag(t.pc, h)};
        end
      end
      return u;
    endfunction

    // The former newer entry becomes the older one unless the write has its
    // index, in which case the older one stays.
    function void keep_write(logic [1:0] bank, spec_write_t written);
      if (!kept_entries[bank][0].valid || kept_entries[bank][0].index != written.index)
        kept_entries[bank][1] = kept_entries[bank][0];
      kept_entries[bank][0] = written;
    endfunction

    // first row of the T2 table that applies
    function void compare_kept(inout spec_update_t u);
      spec_write_t kept;
      logic [1:0]  bank;
      bank = spec_bank(u.pc);
      kept = '0;
      for (int k = 0; k < 2; k++)
        if (kept_entries[bank][k].valid && kept_entries[bank][k].index == u.l2_index) kept = kept_entries[bank][k];
      if (!kept.valid) return;

      if (u.increment && kept.word[27:0] == u.l2_word[27:0] && kept.value == u.result) begin
        if (kept.word[30:28] == 3'd7) begin
          u.l2_write = 1'b0;
          skipped_writes++;
        end else begin
          if (kept.word[30:28] + 3'd1 != u.l2_word[30:28]) raised_writes++;
          u.l2_word[30:28] = kept.word[30:28] + 3'd1;
        end
      end else if (kept.word == u.l2_word && kept.value == u.result) begin
        u.l2_write = 1'b0;
        skipped_writes++;
      end
    endfunction

    // One cycle c of the training unit and the bank arbitration, with the
    // inputs presented in it. Reset and sweep timing come from the model,
    // whose own checks cover them.
    function void follow_banks(inputs_t in, int unsigned c, logic in_reset, logic sweep);
      logic [3:0]  l1_busy;
      logic [3:0]  l2_busy;
      logic [1:0]  bank;
      request_t    q;
      int unsigned p;

      if (in_reset) begin
        clear_banks();
        return;
      end

      // Sets written at edge c enter their rings at edge c+1, and T1 of
      // cycle c matches the rings as they stand after that edge. A set that
      // both slots wrote enters once.
      for (int i = 0; i < 2; i++)
        if (entering_valid[i] && !(i == 1 && entering_valid[0] && entering_key[0] == entering_key[1]))
          enter_ring(entering_key[i]);

      // L1 in cycle c, training reads of sets not held first
      if (sweep) begin
        spec_t1[0].valid = 1'b0;
        spec_t1[1].valid = 1'b0;
      end
      spec_t1[0].l1_write = spec_t1[0].valid;
      spec_t1[1].l1_write = spec_t1[1].valid &&
                            !(spec_t1[0].valid && spec_bank(spec_t1[1].pc) == spec_bank(spec_t1[0].pc) &&
                              spec_set_key(spec_t1[1].pc) != spec_set_key(spec_t1[0].pc));
      l1_busy = '0;
      for (int i = 0; i < 2; i++) begin
        if (spec_t1[i].l1_write && spec_held(spec_set_key(spec_t1[i].pc))) held_updates++;
        else if (spec_t1[i].l1_write) begin
          l1_busy[spec_bank(spec_t1[i].pc)] = 1'b1;
          training_reads++;
        end
      end
      spec_reads[c % LOG] = l1_busy;
      p = (c - 1) % LOG;
      for (int s = 0; s < 4; s++) begin
        q                  = spec_request[p][s];
        spec_sweep[p][s]   = sweep;
        spec_l1_read[p][s] = 1'b0;
        l1_lookup[p][s]    = spec_l1_lookup(q.pc);
        if (q.valid && !sweep) begin
          bank               = spec_bank(q.pc);
          spec_l1_read[p][s] = !l1_busy[bank];
          l1_busy[bank]      = 1'b1;
        end
      end

      // L1 words of T2, written at edge c+1 after the reads of cycle c
      for (int i = 0; i < 2; i++)
        if (spec_t2[i].valid && spec_t2[i].l1_write) spec_l1_update(spec_t2[i]);

      // L2 in cycle c, training writes first, slot 1 dropped on slot 0's bank
      l2_busy = '0;
      l2_replaced_stamp[c % LOG] = c;
      for (int b = 0; b < 4; b++) l2_replaced[c % LOG][b] = '0;
      for (int i = 0; i < 2; i++) begin
        if (spec_t3[i].valid && spec_t3[i].l2_write) begin
          bank = spec_bank(spec_t3[i].pc);
          if (!l2_busy[bank]) begin
            l2_busy[bank]    = 1'b1;
            keep_write(bank, {1'b1, spec_t3[i].l2_index, spec_t3[i].l2_word, spec_t3[i].result});
            l2_replaced[c % LOG][bank] = {1'b1, spec_t3[i].l2_index, l2_words[bank][spec_t3[i].l2_index],
                                          l2_values[bank][spec_t3[i].l2_index]};
            l2_words[bank][spec_t3[i].l2_index]  = spec_t3[i].l2_word;
            l2_values[bank][spec_t3[i].l2_index] = spec_t3[i].result;
          end else dropped_writes++;
        end
      end
      spec_writes[c % LOG] = l2_busy;
      p = (c - 3) % LOG;
      for (int s = 0; s < 4; s++) begin
        q                  = spec_request[p][s];
        spec_l2_read[p][s] = 1'b0;
        if (q.valid && !spec_sweep[p][s]) begin
          bank               = spec_bank(q.pc);
          spec_l2_read[p][s] = !l2_busy[bank];
          l2_busy[bank]      = 1'b1;
        end
      end

      // T2 against the kept entries, counting the writes just made
      for (int i = 0; i < 2; i++)
        if (spec_t2[i].valid && spec_t2[i].l2_write) compare_kept(spec_t2[i]);

      // sets of T2, written at edge c+1
      for (int i = 0; i < 2; i++) begin
        entering_valid[i] = spec_t2[i].valid && spec_t2[i].l1_write;
        entering_key[i]   = spec_set_key(spec_t2[i].pc);
      end

      // advance
      spec_t3 = spec_t2;
      spec_t2 = spec_t1;
      for (int i = 0; i < 2; i++) begin
        spec_t1[i] = spec_update(in.trn[i]);
        if (in.trn[i].valid) trained_sets[spec_set_key(in.trn[i].pc)] = 1'b1;
      end
      for (int s = 0; s < 4; s++) spec_request[c % LOG][s] = in.req[s];
      spec_stamp[c % LOG] = c;
    endfunction

    // l1_read and l2_read of every response against section 4.5
    function void check_banks(int unsigned presented);
      int unsigned p;
      logic        l1_read;
      logic        l2_read;
      p = presented % LOG;
      if (spec_stamp[p] != presented) return;
      for (int s = 0; s < 4; s++) begin
        if (seen.rsp[s].valid && spec_request[p][s].valid && !spec_sweep[p][s]) begin
          l1_read = model.ideal_l1_banks || spec_l1_read[p][s];
          l2_read = model.ideal_l2_banks || spec_l2_read[p][s];
          checks++;
          if (seen.rsp[s].context_word[42] !== l1_read)
            fail($sformatf("request of cycle %0d slot %0d: l1_read %b, bank arbitration gives %b",
                           presented, s, seen.rsp[s].context_word[42], l1_read));
          if (seen.rsp[s].context_word[47] !== l2_read)
            fail($sformatf("request of cycle %0d slot %0d: l2_read %b, bank arbitration gives %b",
                           presented, s, seen.rsp[s].context_word[47], l2_read));
        end
      end
    endfunction

    //------------------------------------------------------------------
    // Trace
    //------------------------------------------------------------------

    function void show_inputs();
      for (int s = 0; s < 4; s++)
        if (drive.req[s].valid)
          $display("%0d req%0d pc=%h seq=%02h", now, s, drive.req[s].pc, drive.req[s].seq);
      for (int i = 0; i < 2; i++)
        if (drive.trn[i].valid)
          $display("%0d trn%0d pc=%h result=%h context=%h predicted=%h", now, i, drive.trn[i].pc,
                   drive.trn[i].result, drive.trn[i].context_word, drive.trn[i].predicted);
      if (drive.squash_valid) $display("%0d squash seq=%02h", now, drive.squash_seq);
    endfunction

    function void show_responses();
      for (int s = 0; s < 4; s++)
        if (expected.rsp[s].valid)
          $display("%0d rsp%0d confident=%0d value=%h context=%h | %s", now, s, expected.rsp[s].confident,
                   expected.rsp[s].value, expected.rsp[s].context_word, model.describe(now - 5, s));
    endfunction

    //------------------------------------------------------------------
    // Cycle engine
    //------------------------------------------------------------------

    // inputs of the current cycle, completed before its closing edge
    function void prepare();
      case (traffic)
        TRAFFIC_FILL:   fill_empty_slots();
        TRAFFIC_RANDOM: random_traffic();
        default: ;
      endcase
      for (int i = 0; i < 2; i++) begin
        if (!drive.trn[i].valid && train_queue.size() != 0 && train_due[0] <= now) begin
          drive.trn[i] = train_queue.pop_front();
          void'(train_due.pop_front());
        end
      end
      for (int s = 0; s < 4; s++) pc_log[now % LOG][s] = drive.req[s].pc;
    endfunction

    // model step, comparison, master and responses after an edge
    function void after_edge(outputs_t observed);
      outputs_t    ending;
      int unsigned presented;

      seen = observed;
      if (trace) show_inputs();
      ending   = expected;
      follow_banks(drive, model.cycle, model.core_reset_asserted(), model.sweep_active());
      model.step(drive);
      expected = model.outputs();
      now      = model.cycle;
      if (model_only) seen = expected;
      if (now >= 6) checking = 1'b1;
      if (now > MAX_CYCLES) fail("cycle limit");
      if (trace) show_responses();
    if (checking) compare_outputs();

      // master, reset by axi_reset_out_n and acting on axi_clk edges
      if (!ending.axi_reset_out_n) master_reset();
      else if (ending.axi_phase) master_edge(ending);

      // responses of the requests presented five cycles ago
      presented = now - 5;
      check_banks(presented);
      check_tables(presented);
      rsp_stamp[presented % LOG] = presented;
      for (int s = 0; s < 4; s++) begin
        rsp_log[presented % LOG][s] = expected.rsp[s];
        if (expected.rsp[s].confident) confident_total++;
        if (expected.rsp[s].valid && issued[presented % LOG][s].used && issued[presented % LOG][s].train) begin
          train_queue.push_back({1'b1, issued[presented % LOG][s].pc, issued[presented % LOG][s].result,
                                 expected.rsp[s].context_word, expected.rsp[s].value});
          train_due.push_back(now + train_lag + (train_delay_spread > 0 ? below(train_delay_spread) : 0));
        end
        issued[presented % LOG][s] = '0;
      end
      if (measuring) begin
        window_cycles++;
        for (int s = 0; s < 4; s++) begin
          if (seen.rsp[s].valid) begin
            window_responses++;
            if (!seen.rsp[s].context_word[42] || !seen.rsp[s].context_word[47]) window_lost++;
            if (seen.rsp[s].confident) window_confident++;
          end
        end
      end

      for (int s = 0; s < 4; s++) issued[now % LOG][s] = '0;
      drive.req          = '0;
      drive.trn          = '0;
      drive.squash_valid = 1'b0;
      drive.squash_seq   = 8'b0;
    endfunction

  endclass

endpackage

//------------------------------------------------------------------
// vieste_vp_model.sv  Cycle-accurate reference model
//------------------------------------------------------------------

`timescale 1ns/1ps

package vieste_vp_model_pkg;

  //------------------------------------------------------------------
  // Geometry
  //------------------------------------------------------------------

  localparam int WINDOW_ENTRIES = 24;
  localparam int WINDOW_GROUPS  = WINDOW_ENTRIES / 4;
  localparam int REACH          = WINDOW_GROUPS + 2;
  localparam int RING           = 16;
  localparam int SWEEP_CYCLES   = 256;
  localparam int RING_PLACES    = 3;

  localparam logic [11:0] ADDR_CONTROL    = 12'h000;
  localparam logic [11:0] ADDR_THRESHOLD  = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_REQUESTS   = 12'h010;
  localparam logic [11:0] ADDR_L1_HITS    = 12'h014;
  localparam logic [11:0] ADDR_L2_HITS    = 12'h018;
  localparam logic [11:0] ADDR_CONFIDENT  = 12'h01C;
  localparam logic [11:0] ADDR_LOST_BANKS = 12'h020;

  //------------------------------------------------------------------
  // Port bundles
  //------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic [47:0] pc;
    logic [7:0]  seq;
  } request_t;

  typedef struct packed {
    logic        valid;
    logic [47:0] pc;
    logic [63:0] result;
    logic [51:0] context_word;
    logic [63:0] predicted;
  } training_t;

  typedef struct packed {
    logic        valid;
    logic        confident;
    logic [63:0] value;
    logic [51:0] context_word;
  } response_t;

  typedef struct packed {
    logic        awvalid;
    logic [11:0] awaddr;
    logic        wvalid;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        bready;
    logic        arvalid;
    logic [11:0] araddr;
    logic        rready;
  } axi_in_t;

  typedef struct packed {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
  } axi_out_t;

  typedef struct packed {
    logic                 core_rst_n;
    logic                 axi_rst_n;
    request_t  [3:0]      req;
    training_t [1:0]      trn;
    logic                 squash_valid;
    logic [7:0]           squash_seq;
    axi_in_t              axi;
  } inputs_t;

  typedef struct packed {
    response_t [3:0]      rsp;
    logic                 axi_phase;
    logic                 axi_reset_out_n;
    axi_out_t             axi;
  } outputs_t;

  //------------------------------------------------------------------
  // Internal records
  //------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic [47:0] pc;
    logic [7:0]  seq;
    logic        sweep;
    logic        killed;
    logic        l1_read;
    logic        l1_hit;
    logic        l1_way;
    logic [1:0]  l1_conf;
    logic [41:0] l1_history;
    logic        has_pred;
    logic [3:0]  pred_dist;
    logic [31:0] pred_cycle;
    logic [1:0]  pred_slot;
    logic        pred_usable;
    logic        complete;
    logic [1:0]  missing;
    logic [41:0] history;
    logic [1:0]  l2_bank;
    logic [7:0]  l2_index;
    logic [27:0] l2_tag;
    logic        l2_read;
    logic        l2_hit;
    logic [2:0]  l2_conf;
    logic [63:0] value;
  } instance_t;

  typedef struct packed {
    logic        valid;
    logic [47:0] pc;
    logic [63:0] result;
    logic [63:0] predicted;
    logic [51:0] context_word;
    logic        l1_update;
    logic        l2_write;
    logic [1:0]  l2_bank;
    logic [7:0]  l2_index;
    logic [31:0] l2_word;
  } update_t;

  typedef struct packed {
    logic        valid;
    logic [7:0]  index;
    logic [31:0] word;
    logic [63:0] value;
  } l2_kept_t;

  //------------------------------------------------------------------
  // Hashes and history
  //------------------------------------------------------------------

  function automatic logic [15:0] fold16(logic [63:0] v);
    return v[15:0] ^ v[31:16] ^ v[47:32] ^ v[63:48];
  endfunction

  function automatic logic [41:0] shift_history(logic [41:0] h, logic [63:0] v);
    logic [15:0] h0;
    logic [11:0] h1;
    logic [6:0]  h2;
    logic [6:0]  h3;
    h0 = fold16(v);
    h1 = h[37:26] ^ {8'b0, h[41:38]};
    h2 = h[20:14] ^ {2'b0, h[25:21]};
    h3 = h[13:7];
    return {h0, h1, h2, h3};
  endfunction

  function automatic logic [1:0] l1_bank(logic [47:0] pc);
    return pc[1:0] ^ pc[3:2];
  endfunction

  function automatic logic [6:0] l1_set(logic [47:0] pc);
    return pc[10:4];
  endfunction

  function automatic logic [8:0] l1_key(logic [47:0] pc);
    return {l1_bank(pc), l1_set(pc)};
  endfunction

  function automatic logic [18:0] l1_tag(logic [47:0] pc);
    return pc[29:11] ^ {1'b0, pc[47:30]};
  endfunction

  function automatic logic [9:0] pc_fold(logic [47:0] pc);
    return pc[9:0] ^ pc[19:10] ^ pc[29:20] ^ pc[39:30] ^ {2'b0, pc[47:40]};
  endfunction

  function automatic logic [9:0] h_fold(logic [41:0] h);
    return h[9:0] ^ h[19:10] ^ h[29:20] ^ h[39:30] ^ {8'b0, h[41:40]};
  endfunction

  function automatic logic [9:0] l2_hash(logic [47:0] pc, logic [41:0] h);
    return pc_fold(pc) ^ h_fold(h);
  endfunction

  // The L2 bank is the L1 bank of the address, so the four requests of a
  // fetch group meet four L2 banks whatever their histories.
  function automatic logic [1:0] l2_bank(logic [47:0] pc);
    return l1_bank(pc);
  endfunction

  function automatic logic [7:0] l2_index(logic [47:0] pc, logic [41:0] h);
    logic [9:0] hash;
    hash = l2_hash(pc, h);
    return hash[9:2];
  endfunction

  function automatic logic [27:0] l2_tag(logic [47:0] pc, logic [41:0] h);
    return pc[27:0] ^ {pc[47:28], 8'b0} ^ h[41:14] ^ {h[13:0], 14'b0};
  endfunction

  function automatic logic l1_victim(logic [63:0] way0, logic [63:0] way1);
    if (!way0[63]) return 1'b0;
    if (!way1[63]) return 1'b1;
    return (way1[43:42] < way0[43:42]) ? 1'b1 : 1'b0;
  endfunction

  //------------------------------------------------------------------
  // Model
  //------------------------------------------------------------------

  class vieste_vp_model;

    // state
    int unsigned cycle;
    logic [63:0] l1_table [4][2][128];
    logic [63:0] l2_value [4][256];
    logic [31:0] l2_word  [4][256];
    instance_t   records  [RING][4];
    update_t     stage_t1 [2];
    update_t     stage_t2 [2];
    update_t     stage_t3 [2];

    // Ring of the last sets written in each L1 bank, and the sets written
    // in the last cycle, which enter their ring at the end of this one
    logic        ring_valid [4][RING_PLACES];
    logic [6:0]  ring_set   [4][RING_PLACES];
    int          ring_next  [4];
    logic        pending_valid [2];
    logic [8:0]  pending_key   [2];
    logic [3:0]  training_reads;

    // two L2 entries of each bank last written, newer first
    l2_kept_t    l2_kept [4][2];
    logic        squash_valid_q;
    logic [7:0]  squash_seq_q;
    response_t   rsp_q    [4];
    logic [31:0] counter  [5];
    logic        enable;
    logic [2:0]  threshold;
    int          sweep_left;
    logic        phase;
    logic        core_sync1;
    logic        core_sync2;
    logic        axi_sync1;
    logic        axi_sync2;
    logic        axi_reset_out_n;
    logic        aw_accept;
    logic        bvalid;
    logic        ar_accept;
    logic        rvalid;
    logic [31:0] rdata;
    logic        rdata_loaded;
    logic        rsp_sweep [4];

    // outputs the bench does not compare at reset entry
    logic        phase_open;
    logic        slave_open;

    // last core reset, for the bench's timing checks
    int unsigned reset_entry_cycle;
    int unsigned reset_exit_cycle;

    // Set only in the bench's model-only runs. A request then never loses
    // its L1 or its L2 bank, which bounds what arbitration costs.
    logic        ideal_l1_banks = 1'b0;
    logic        ideal_l2_banks = 1'b0;

    function new();
      power_up();
    endfunction

    // The model starts as if both resets were asserted before the first edge.
    // The bench compares nothing until the design has reached this state.
    function void power_up();
      cycle             = 0;
      core_sync1        = 1'b0;
      core_sync2        = 1'b0;
      axi_sync1         = 1'b0;
      axi_sync2         = 1'b0;
      phase_open        = 1'b0;
      slave_open        = 1'b0;
      reset_entry_cycle = 0;
      reset_exit_cycle  = 0;
      rdata             = '0;
      rdata_loaded      = 1'b0;
      clear_core();
      clear_axi();
      axi_reset_out_n   = 1'b0;
    endfunction

    function void clear_core();
      foreach (records[p, s]) records[p][s] = '0;
      foreach (stage_t1[i]) begin
        stage_t1[i] = '0;
        stage_t2[i] = '0;
        stage_t3[i] = '0;
      end
      foreach (ring_valid[b, p]) begin
        ring_valid[b][p] = 1'b0;
        ring_set[b][p]   = '0;
      end
      foreach (ring_next[b]) ring_next[b] = 0;
      pending_valid  = '{2{1'b0}};
      pending_key    = '{2{9'b0}};
      training_reads = '0;
      foreach (l2_kept[b, k]) l2_kept[b][k] = '0;
      foreach (rsp_q[i]) begin
        rsp_q[i]     = '0;
        rsp_sweep[i] = 1'b0;
      end
      foreach (counter[i]) counter[i] = '0;
      squash_valid_q = 1'b0;
      squash_seq_q   = '0;
      sweep_left     = SWEEP_CYCLES;
      phase          = 1'b0;
      foreach (l1_table[b, w, s]) l1_table[b][w][s] = '0;
      foreach (l2_value[b, i]) begin
        l2_value[b][i] = '0;
        l2_word[b][i]  = '0;
      end
    endfunction

    function void clear_axi();
      enable    = 1'b0;
      threshold = 3'd3;
      aw_accept = 1'b0;
      bvalid    = 1'b0;
      ar_accept = 1'b0;
      rvalid    = 1'b0;

      // a reset may or may not clear the read data register
      rdata_loaded = 1'b0;
    endfunction

    function automatic int unsigned slot_of(int unsigned presented);
      return presented & (RING - 1);
    endfunction

    function logic sweep_active();
      return sweep_left > 0;
    endfunction

    function logic core_reset_asserted();
      return !core_sync2;
    endfunction

    //----------------------------------------------------------------
    // Outputs of the current cycle
    //----------------------------------------------------------------

    function outputs_t outputs();
      outputs_t o;
      o = '0;
      foreach (rsp_q[i]) o.rsp[i] = rsp_q[i];
      o.axi_phase       = phase;
      o.axi_reset_out_n = axi_reset_out_n;
      o.axi.awready     = aw_accept;
      o.axi.wready      = aw_accept;
      o.axi.bvalid      = bvalid;
      o.axi.bresp       = 2'b00;
      o.axi.arready     = ar_accept;
      o.axi.rvalid      = rvalid;
      o.axi.rdata       = rdata;
      o.axi.rresp       = 2'b00;
      return o;
    endfunction

    function logic [31:0] register_value(logic [11:0] addr);
      case ({addr[11:2], 2'b00})
        ADDR_CONTROL:    return {31'b0, enable};
        ADDR_THRESHOLD:  return {29'b0, threshold};
        ADDR_STATUS:     return {19'b0, 5'(WINDOW_ENTRIES), 7'b0, sweep_active()};
        ADDR_REQUESTS:   return counter[0];
        ADDR_L1_HITS:    return counter[1];
        ADDR_L2_HITS:    return counter[2];
        ADDR_CONFIDENT:  return counter[3];
        ADDR_LOST_BANKS: return counter[4];
        default:         return 32'b0;
      endcase
    endfunction

    //----------------------------------------------------------------
    // One core_clk edge: inputs of the current cycle in, next cycle out
    //----------------------------------------------------------------

    function void step(inputs_t in);
      logic in_reset;
      logic axi_edge;
      logic domain_reset;

      in_reset     = core_reset_asserted();
      axi_edge     = phase || in_reset;
      domain_reset = in_reset || !axi_sync2;

      // AXI outputs not compared in the first cycles of a reset
      phase_open = core_sync2 && !core_sync1;
      slave_open = in_reset && (reset_entry_cycle == cycle);
      if (core_sync2 && !core_sync1) reset_entry_cycle = cycle + 1;
      if (in_reset && core_sync1) reset_exit_cycle = cycle + 1;

      if (in_reset) begin
        clear_core();
      end else begin
        core_cycle(in);
      end

      if (axi_edge) begin
        if (domain_reset) begin
          clear_axi();
          axi_reset_out_n = 1'b0;
        end else begin
          axi_reset_out_n = 1'b1;
          slave_edge(in.axi);
        end
        axi_sync2 = axi_sync1;
        axi_sync1 = in.axi_rst_n;
      end

      if (!in_reset) begin
        count_responses();
        phase = !phase;
        if (sweep_left > 0) sweep_left--;
      end

      core_sync2 = core_sync1;
      core_sync1 = in.core_rst_n;
      cycle++;
    endfunction

    //----------------------------------------------------------------
    // AXI4-Lite slave at an axi_clk edge
    //----------------------------------------------------------------

    function void slave_edge(axi_in_t a);
      logic [11:0] waddr;

      // a read completing with a write returns the old value
      if (ar_accept) begin
        rdata        = register_value(a.araddr);
        rdata_loaded = 1'b1;
        ar_accept    = 1'b0;
        rvalid    = 1'b1;
      end else if (rvalid) begin
        if (a.rready) rvalid = 1'b0;
      end else if (a.arvalid) begin
        ar_accept = 1'b1;
      end

      if (aw_accept) begin
        waddr = {a.awaddr[11:2], 2'b00};
        if (a.wstrb[0] && waddr == ADDR_CONTROL)   enable    = a.wdata[0];
        if (a.wstrb[0] && waddr == ADDR_THRESHOLD) threshold = a.wdata[2:0];
        aw_accept = 1'b0;
        bvalid    = 1'b1;
      end else if (bvalid) begin
        if (a.bready) bvalid = 1'b0;
      end else if (a.awvalid && a.wvalid) begin
        aw_accept = 1'b1;
      end
    endfunction

    // counters see the responses registered at this edge
    function void count_responses();
      foreach (rsp_q[i]) begin
        if (rsp_q[i].valid) begin
          counter[0]++;
          if (!rsp_sweep[i]) begin
            if (rsp_q[i].context_word[43]) counter[1]++;
            if (rsp_q[i].context_word[48]) counter[2]++;
            if (rsp_q[i].confident)   counter[3]++;
            if (!rsp_q[i].context_word[42] || !rsp_q[i].context_word[47]) counter[4]++;
          end
        end
      end
    endfunction

    //----------------------------------------------------------------
    // Core pipeline for one cycle
    //----------------------------------------------------------------

    function void core_cycle(inputs_t in);
      int unsigned c;
      logic        sweep;
      logic [3:0]  l1_busy;
      logic [3:0]  l2_busy;
      logic [7:0]  distance;

      c     = cycle;
      sweep = sweep_active();

      // squash acting in this cycle
      if (squash_valid_q) begin
        for (int unsigned back = 2; back < RING; back++) begin
          for (int s = 0; s < 4; s++) begin
            distance = records[slot_of(c - back)][s].seq - squash_seq_q;
            if (distance < 8'd128) records[slot_of(c - back)][s].killed = 1'b1;
          end
        end
      end

      // L1 arbitration, training reads first
      l1_busy = '0;
      if (sweep) begin
        stage_t1[0].valid = 1'b0;
        stage_t1[1].valid = 1'b0;
      end
      if (stage_t1[0].valid) stage_t1[0].l1_update = 1'b1;
      if (stage_t1[1].valid) begin
        if (stage_t1[0].valid && l1_bank(stage_t1[1].pc) == l1_bank(stage_t1[0].pc))
          stage_t1[1].l1_update = (l1_set(stage_t1[1].pc) == l1_set(stage_t1[0].pc));
        else
          stage_t1[1].l1_update = 1'b1;
      end
      for (int i = 0; i < 2; i++)
        if (stage_t1[i].l1_update && !set_held(l1_key(stage_t1[i].pc)))
          l1_busy[l1_bank(stage_t1[i].pc)] = 1'b1;
      training_reads = l1_busy;

      for (int s = 0; s < 4; s++) begin
        instance_t r;
        r = records[slot_of(c - 1)][s];
        r.sweep = sweep;
        if (r.valid && !sweep && (ideal_l1_banks || !l1_busy[l1_bank(r.pc)])) begin
          l1_busy[l1_bank(r.pc)] = 1'b1;
          read_l1_set(r);
        end
        records[slot_of(c - 1)][s] = r;
      end

      // S1 predecessor search
      for (int s = 0; s < 4; s++) begin
        instance_t r;
        r = records[slot_of(c - 1)][s];
        if (r.valid && !r.sweep) search(r, c, s);
        records[slot_of(c - 1)][s] = r;
      end

      // S2 history
      for (int s = 0; s < 4; s++) begin
        instance_t r;
        r = records[slot_of(c - 2)][s];
        if (r.valid && !r.sweep) form_history(r);
        records[slot_of(c - 2)][s] = r;
      end

      // L2 arbitration, training writes first
      l2_busy = '0;
      if (stage_t3[0].valid && stage_t3[0].l2_write)
        l2_busy[stage_t3[0].l2_bank] = 1'b1;
      if (stage_t3[1].valid && stage_t3[1].l2_write) begin
        if (l2_busy[stage_t3[1].l2_bank]) stage_t3[1].l2_write = 1'b0;
        else l2_busy[stage_t3[1].l2_bank] = 1'b1;
      end

      for (int s = 0; s < 4; s++) begin
        instance_t r;
        r = records[slot_of(c - 3)][s];
        if (r.valid && !r.sweep && (ideal_l2_banks || !l2_busy[r.l2_bank])) begin
          l2_busy[r.l2_bank] = 1'b1;
          r.l2_read = 1'b1;
          r.l2_hit  = l2_word[r.l2_bank][r.l2_index][31] &&
                      l2_word[r.l2_bank][r.l2_index][27:0] == r.l2_tag;
          if (r.l2_hit) begin
            r.l2_conf = l2_word[r.l2_bank][r.l2_index][30:28];
            r.value   = l2_value[r.l2_bank][r.l2_index];
          end
        end
        records[slot_of(c - 3)][s] = r;
      end

      // S4 response
      for (int s = 0; s < 4; s++) begin
        instance_t r;
        response_t o;
        r = records[slot_of(c - 4)][s];
        o = '0;
        if (r.valid) begin
          o.valid = 1'b1;
          if (!r.sweep) begin
            o.value     = r.value;
            o.context_word = {r.l2_conf, r.l2_hit, r.l2_read, r.l1_conf, r.l1_way,
                           r.l1_hit, r.l1_read, r.history};
            o.confident = enable && r.complete && r.l1_read && r.l2_read && r.l2_hit &&
                          (r.l2_conf > threshold) && !r.killed;
          end
        end
        rsp_q[s]     = o;
        rsp_sweep[s] = r.sweep;
      end

      // T2 first-level update, slot 0 before slot 1
      for (int i = 0; i < 2; i++)
        if (stage_t2[i].valid && stage_t2[i].l1_update) train_l1(stage_t2[i]);

      // Last cycle's sets enter their rings, this cycle's become pending
      for (int i = 0; i < 2; i++)
        if (pending_valid[i] && !(i == 1 && pending_valid[0] && pending_key[0] == pending_key[1]))
          enter_ring(pending_key[i]);
      for (int i = 0; i < 2; i++) begin
        pending_valid[i] = stage_t2[i].valid && stage_t2[i].l1_update;
        pending_key[i]   = l1_key(stage_t2[i].pc);
      end

      // T3 second-level write
      for (int i = 0; i < 2; i++) begin
        if (stage_t3[i].valid && stage_t3[i].l2_write) begin
          l2_word[stage_t3[i].l2_bank][stage_t3[i].l2_index]  = stage_t3[i].l2_word;
          l2_value[stage_t3[i].l2_bank][stage_t3[i].l2_index] = stage_t3[i].result;
          keep_l2_write(stage_t3[i]);
        end
      end

      // T2 compares each write with the kept entry of its index
      for (int i = 0; i < 2; i++)
        if (stage_t2[i].valid && stage_t2[i].l2_write) follow_kept_entry(stage_t2[i]);

      // T1 second-level decision
      for (int i = 0; i < 2; i++)
        if (stage_t1[i].valid) decide_l2(stage_t1[i]);

      // pipeline advance
      stage_t3 = stage_t2;
      stage_t2 = stage_t1;
      for (int i = 0; i < 2; i++) begin
        stage_t1[i]           = '0;
        stage_t1[i].valid     = in.trn[i].valid;
        stage_t1[i].pc        = in.trn[i].pc;
        stage_t1[i].result    = in.trn[i].result;
        stage_t1[i].predicted = in.trn[i].predicted;
        stage_t1[i].context_word = in.trn[i].context_word;
      end
      squash_valid_q = in.squash_valid;
      squash_seq_q   = in.squash_seq;
      for (int s = 0; s < 4; s++) begin
        instance_t r;
        r       = '0;
        r.valid = in.req[s].valid;
        r.pc    = in.req[s].pc;
        r.seq   = in.req[s].seq;
        records[slot_of(c)][s] = r;
      end
    endfunction

    //----------------------------------------------------------------
    // Pipeline steps
    //----------------------------------------------------------------

    // The set takes the next place of its bank's ring, and an older copy
    // of it leaves the ring.
    function void enter_ring(logic [8:0] key);
      logic [1:0] bank;
      bank = key[8:7];
      for (int p = 0; p < RING_PLACES; p++)
        if (ring_set[bank][p] == key[6:0]) ring_valid[bank][p] = 1'b0;
      ring_valid[bank][ring_next[bank]] = 1'b1;
      ring_set[bank][ring_next[bank]]   = key[6:0];
      ring_next[bank]                   = (ring_next[bank] + 1) % RING_PLACES;
    endfunction

    // A set written by training at the end of this cycle, or held in its
    // ring as it will stand after that edge, needs no read of the bank.
    function logic set_held(logic [8:0] key);
      logic [1:0] bank;
      logic       entering;
      bank     = key[8:7];
      entering = 1'b0;
      for (int i = 0; i < 2; i++) begin
        if (stage_t2[i].valid && stage_t2[i].l1_update && l1_key(stage_t2[i].pc) == key) return 1'b1;
        if (pending_valid[i] && pending_key[i] == key) return 1'b1;
        if (pending_valid[i] && pending_key[i][8:7] == bank) entering = 1'b1;
      end
      for (int p = 0; p < RING_PLACES; p++)
        if (ring_valid[bank][p] && ring_set[bank][p] == key[6:0] && !(entering && p == ring_next[bank]))
          return 1'b1;
      return 1'b0;
    endfunction

    function void read_l1_set(ref instance_t r);
      logic [63:0] way0;
      logic [63:0] way1;
      logic        hit0;
      logic        hit1;
      way0 = l1_table[l1_bank(r.pc)][0][l1_set(r.pc)];
      way1 = l1_table[l1_bank(r.pc)][1][l1_set(r.pc)];
      hit0 = way0[63] && way0[62:44] == l1_tag(r.pc);
      hit1 = way1[63] && way1[62:44] == l1_tag(r.pc);
      r.l1_read = 1'b1;
      r.l1_hit  = hit0 || hit1;
      if (hit0) begin
        r.l1_way     = 1'b0;
        r.l1_conf    = way0[43:42];
        r.l1_history = way0[41:0];
      end else if (hit1) begin
        r.l1_way     = 1'b1;
        r.l1_conf    = way1[43:42];
        r.l1_history = way1[41:0];
      end else begin
        r.l1_way     = l1_victim(way0, way1);
      end
    endfunction

    function logic candidate(instance_t q, logic [47:0] pc);
      return q.valid && !q.sweep && !q.killed && q.pc == pc;
    endfunction

    function void search(ref instance_t r, input int unsigned c, input int slot);
      for (int s = slot - 1; s >= 0; s--) begin
        if (!r.has_pred && candidate(records[slot_of(c - 1)][s], r.pc)) begin
          r.has_pred   = 1'b1;
          r.pred_dist  = 0;
          r.pred_cycle = c - 1;
          r.pred_slot  = 2'(s);
        end
      end
      for (int d = 1; d <= REACH; d++) begin
        for (int s = 3; s >= 0; s--) begin
          if (!r.has_pred && candidate(records[slot_of(c - 1 - d)][s], r.pc)) begin
            r.has_pred   = 1'b1;
            r.pred_dist  = 4'(d);
            r.pred_cycle = c - 1 - d;
            r.pred_slot  = 2'(s);
          end
        end
      end
    endfunction

    function void form_history(ref instance_t r);
      instance_t p;
      if (!r.has_pred || r.pred_dist < 2) begin
        r.history  = r.l1_hit ? r.l1_history : 42'b0;
        r.complete = !r.has_pred && r.l1_read;
        r.missing  = r.complete ? 2'd0 : 2'd3;
      end else begin
        p = records[slot_of(r.pred_cycle)][r.pred_slot];
        r.pred_usable = p.l2_read && p.l2_hit && !p.sweep && !p.killed;
        r.history     = shift_history(p.history, r.pred_usable ? p.value : 64'b0);
        r.complete    = r.pred_usable && p.missing == 2'd0;
        r.missing     = !r.pred_usable ? 2'd3 : (p.missing == 2'd0) ? 2'd0 : p.missing - 2'd1;
      end
      r.l2_bank  = l2_bank(r.pc);
      r.l2_index = l2_index(r.pc, r.history);
      r.l2_tag   = l2_tag(r.pc, r.history);
    endfunction

    function void train_l1(update_t u);
      logic [1:0]  bank;
      logic [6:0]  set;
      logic [63:0] way0;
      logic [63:0] way1;
      logic        hit0;
      logic        hit1;
      logic [63:0] entry;
      logic [63:0] kept;
      logic [1:0]  conf;
      bank = l1_bank(u.pc);
      set  = l1_set(u.pc);
      way0 = l1_table[bank][0][set];
      way1 = l1_table[bank][1][set];
      hit0 = way0[63] && way0[62:44] == l1_tag(u.pc);
      hit1 = way1[63] && way1[62:44] == l1_tag(u.pc);
      if (hit0 || hit1) begin
        entry = hit0 ? way0 : way1;
        conf  = entry[43:42];
        if (u.predicted == u.result) conf = (conf == 2'd3) ? 2'd3 : conf + 2'd1;
        else conf = 2'd0;
        l1_table[bank][hit0 ? 0 : 1][set] =
          {1'b1, l1_tag(u.pc), conf, shift_history(entry[41:0], u.result)};
      end else begin
        kept = l1_victim(way0, way1) ? way0 : way1;
        if (kept[43:42] != 2'd0) kept[43:42] = kept[43:42] - 2'd1;
        l1_table[bank][l1_victim(way0, way1)][set] =
          {1'b1, l1_tag(u.pc), 2'd1, shift_history(42'b0, u.result)};
        l1_table[bank][!l1_victim(way0, way1)][set] = kept;
      end
    endfunction

    // The written entry becomes the newer one of its bank. The former newer
    // entry becomes the older, unless it had the same index.
    function void keep_l2_write(update_t u);
      logic [1:0] bank;
      bank = u.l2_bank;
      if (!(l2_kept[bank][0].valid && l2_kept[bank][0].index == u.l2_index))
        l2_kept[bank][1] = l2_kept[bank][0];
      l2_kept[bank][0] = {1'b1, u.l2_index, u.l2_word, u.result};
    endfunction

    // An increment of a kept entry with its tag and value counts from the
    // kept confidence. Any other write equal to the kept entry is skipped.
    function void follow_kept_entry(ref update_t u);
      logic     increment;
      l2_kept_t kept;
      increment = u.context_word[48] && u.predicted == u.result;
      for (int k = 0; k < 2; k++) begin
        kept = l2_kept[u.l2_bank][k];
        if (!kept.valid || kept.index != u.l2_index) continue;
        if (increment && kept.word[27:0] == u.l2_word[27:0] && kept.value == u.result) begin
          if (kept.word[30:28] == 3'd7) u.l2_write = 1'b0;
          else u.l2_word[30:28] = kept.word[30:28] + 3'd1;
        end else if (kept.word == u.l2_word && kept.value == u.result) begin
          u.l2_write = 1'b0;
        end
      end
    endfunction

    function void decide_l2(ref update_t u);
      logic [41:0] h;
      logic [2:0]  conf;
      h    = u.context_word[41:0];
      conf = u.context_word[51:49];
      u.l2_bank  = l2_bank(u.pc);
      u.l2_index = l2_index(u.pc, h);
      u.l2_write = 1'b0;
      if (u.context_word[47]) begin
        if (u.context_word[48] && u.predicted == u.result) begin
          if (conf != 3'd7) begin
            u.l2_write = 1'b1;
            u.l2_word  = {1'b1, conf + 3'd1, l2_tag(u.pc, h)};
          end
        end else begin
          u.l2_write = 1'b1;
          u.l2_word  = {1'b1, 3'd0, l2_tag(u.pc, h)};
        end
      end
    endfunction

    //----------------------------------------------------------------
    // Debug
    //----------------------------------------------------------------

    function string describe(int unsigned presented, int slot);
      instance_t r;
      string     text;
      r    = records[slot_of(presented)][slot];
      text = $sformatf("pc=%h seq=%02h sweep=%0d killed=%0d", r.pc, r.seq, r.sweep, r.killed);
      text = {text, $sformatf(" l1 read=%0d hit=%0d way=%0d conf=%0d", r.l1_read, r.l1_hit, r.l1_way, r.l1_conf)};
      text = {text, $sformatf(" pred=%0d d=%0d slot=%0d usable=%0d", r.has_pred, r.pred_dist, r.pred_slot,
                              r.pred_usable)};
      text = {text, $sformatf(" complete=%0d missing=%0d history=%h", r.complete, r.missing, r.history)};
      text = {text, $sformatf(" l2 bank=%0d index=%0d read=%0d hit=%0d conf=%0d value=%h", r.l2_bank,
                              r.l2_index, r.l2_read, r.l2_hit, r.l2_conf, r.value)};
      return text;
    endfunction

  endclass

endpackage

L2 bank from hash bits [3:2]: RTL, reference model and testbench of release 1.2,
for patch -p1 on a copy of release 1.1 (eco/eco.mk)

--- a/model/vieste_vp_model.sv
+++ b/model/vieste_vp_model.sv
@@ -178,6 +178,18 @@
     return pc_fold(pc) ^ h_fold(h);
   endfunction
 
+  function automatic logic [1:0] l2_bank(logic [47:0] pc, logic [41:0] h);
+    logic [9:0] hash;
+    hash = l2_hash(pc, h);
+    return hash[3:2];
+  endfunction
+
+  function automatic logic [7:0] l2_index(logic [47:0] pc, logic [41:0] h);
+    logic [9:0] hash;
+    hash = l2_hash(pc, h);
+    return {hash[9:4], hash[1:0]};
+  endfunction
+
   function automatic logic [27:0] l2_tag(logic [47:0] pc, logic [41:0] h);
     return pc[27:0] ^ {pc[47:28], 8'b0} ^ h[41:14] ^ {h[13:0], 14'b0};
   endfunction
@@ -232,6 +244,11 @@
     int unsigned reset_entry_cycle;
     int unsigned reset_exit_cycle;
 
+    // Set only in the bench's model-only runs. A request then never loses
+    // its L1 or its L2 bank, which bounds what arbitration costs.
+    logic        ideal_l1_banks = 1'b0;
+    logic        ideal_l2_banks = 1'b0;
+
     function new();
       power_up();
     endfunction
@@ -479,7 +496,7 @@
         instance_t r;
         r = records[slot_of(c - 1)][s];
         r.sweep = sweep;
-        if (r.valid && !sweep && !l1_busy[l1_bank(r.pc)]) begin
+        if (r.valid && !sweep && (ideal_l1_banks || !l1_busy[l1_bank(r.pc)])) begin
           l1_busy[l1_bank(r.pc)] = 1'b1;
           read_l1_set(r);
         end
@@ -514,7 +531,7 @@
       for (int s = 0; s < 4; s++) begin
         instance_t r;
         r = records[slot_of(c - 3)][s];
-        if (r.valid && !r.sweep && !l2_busy[r.l2_bank]) begin
+        if (r.valid && !r.sweep && (ideal_l2_banks || !l2_busy[r.l2_bank])) begin
           l2_busy[r.l2_bank] = 1'b1;
           r.l2_read = 1'b1;
           r.l2_hit  = l2_word[r.l2_bank][r.l2_index][31] &&
@@ -650,8 +667,8 @@
         r.history     = shift_history(p.history, r.pred_usable ? p.value : 64'b0);
         r.complete    = r.pred_usable;
       end
-      r.l2_bank  = l2_hash(r.pc, r.history)[1:0];
-      r.l2_index = l2_hash(r.pc, r.history)[9:2];
+      r.l2_bank  = l2_bank(r.pc, r.history);
+      r.l2_index = l2_index(r.pc, r.history);
       r.l2_tag   = l2_tag(r.pc, r.history);
     endfunction
 
@@ -686,12 +703,10 @@
     function void decide_l2(ref update_t u);
       logic [41:0] h;
       logic [2:0]  conf;
-      logic [9:0]  hash;
       h    = u.context_word[41:0];
       conf = u.context_word[51:49];
-      hash = l2_hash(u.pc, h);
-      u.l2_bank  = hash[1:0];
-      u.l2_index = hash[9:2];
+      u.l2_bank  = l2_bank(u.pc, h);
+      u.l2_index = l2_index(u.pc, h);
       u.l2_write = 1'b0;
       if (u.context_word[47]) begin
         if (u.context_word[48] && u.predicted == u.result) begin
--- a/model/vieste_vp_model_check.sv
+++ b/model/vieste_vp_model_check.sv
@@ -73,6 +73,14 @@
     expect_equal("pc fold", 64'(pc_fold(48'h401)), 64'd0);
     expect_equal("pc fold top", 64'(pc_fold(48'hFF00_0000_0000)), 64'hFF);
     expect_equal("h fold", 64'(h_fold(42'h300_0000_0001)), 64'd2);
+    expect_equal("l2 bank", 64'(l2_bank(48'h1238, 42'b0)), 64'd3);
+    expect_equal("l2 index", 64'(l2_index(48'h1238, 42'b0)), 64'h8C);
+    expect_equal("l2 bank history", 64'(l2_bank(48'h1238, 42'h300_0000_0001)), 64'd3);
+    expect_equal("l2 index history", 64'(l2_index(48'h1238, 42'h300_0000_0001)), 64'h8E);
+    for (int s = 0; s < 4; s++) begin
+      expect_equal($sformatf("group bank %0d", s), 64'(l2_bank(48'hA0 + 48'(4 * s), 42'b0)), 64'(s));
+      expect_equal($sformatf("group index %0d", s), 64'(l2_index(48'hA0 + 48'(4 * s), 42'b0)), 64'h28);
+    end
     expect_equal("l2 tag", 64'(l2_tag(48'h1000_0000, 42'b0)), 64'h100);
     expect_equal("l2 tag history", 64'(l2_tag(48'h0, 42'h3)), 64'hC000);
     expect_equal("victim empty", 64'(l1_victim(64'h0, 64'h0)), 64'd0);
@@ -167,6 +175,28 @@
     expect_equal("chain history", 64'(r.context_word[41:0]), 64'(shift_history(h, 64'd6)));
 
     //----------------------------------------------------------------
+    // Aligned group on four L2 banks
+    //----------------------------------------------------------------
+
+    for (int s = 0; s < 4; s++) request(s, 48'hA0 + 48'(4 * s), 8'(16 + s));
+    repeat (5) clock();
+    for (int s = 0; s < 4; s++) begin
+      r = out.rsp[s];
+      expect_equal($sformatf("group rsp %0d context", s), 64'(r.context_word), 64'h0_8400_0000_0000);
+    end
+
+    // both writes go ahead, since banks 1 and 2 differ
+    train(0, 48'hA4, 64'h77, 52'h0_8000_0000_0000, 64'd0);
+    train(1, 48'hA8, 64'h88, 52'h0_8000_0000_0000, 64'd0);
+    clock();
+    repeat (4) clock();
+    expect_equal("group write 0 tag", 64'(model.l2_word[1][8'h28]), 64'h8000_00A4);
+    expect_equal("group write 0 value", model.l2_value[1][8'h28], 64'h77);
+    expect_equal("group write 1 tag", 64'(model.l2_word[2][8'h28]), 64'h8000_00A8);
+    expect_equal("group write 1 value", model.l2_value[2][8'h28], 64'h88);
+    expect_equal("no write at 1.1 index", 64'(model.l2_word[0][8'h29]), 64'h0);
+
+    //----------------------------------------------------------------
     // Core reset timing
     //----------------------------------------------------------------
 
--- a/rtl/vp_l2_table.v
+++ b/rtl/vp_l2_table.v
@@ -52,7 +52,7 @@
             wire [3:0] grant;
 
             for (slot = 0; slot < 4; slot = slot + 1) begin : request_slot
-                assign want[slot]              = s3_active[slot] & (s3_hash[slot*10 +: 2] == bank);
+                assign want[slot]              = s3_active[slot] & (s3_hash[slot*10+2 +: 2] == bank);
                 assign grant[slot]             = want[slot] & ~train0 & ~train1 & ~|(want << (4 - slot));
                 assign s3_grant[slot*4 + bank] = grant[slot];
             end
@@ -62,10 +62,10 @@
             assign write_enable[bank]        = train0 | train1 | sweep_active;
             assign address[bank*8 +: 8]      = ({8{train0}} & t3_index[7:0])
                                              | ({8{train1}} & t3_index[15:8])
-                                             | ({8{grant[0]}} & s3_hash[9:2])
-                                             | ({8{grant[1]}} & s3_hash[19:12])
-                                             | ({8{grant[2]}} & s3_hash[29:22])
-                                             | ({8{grant[3]}} & s3_hash[39:32])
+                                             | ({8{grant[0]}} & {s3_hash[9:4], s3_hash[1:0]})
+                                             | ({8{grant[1]}} & {s3_hash[19:14], s3_hash[11:10]})
+                                             | ({8{grant[2]}} & {s3_hash[29:24], s3_hash[21:20]})
+                                             | ({8{grant[3]}} & {s3_hash[39:34], s3_hash[31:30]})
                                              | ({8{sweep_active}} & sweep_count);
             assign write_value[bank*64 +: 64] = ({64{train0}} & t3_value[63:0]) | ({64{train1}} & t3_value[127:64]);
             assign write_tag[bank*32 +: 32]   = ({32{train0}} & t3_tag[31:0]) | ({32{train1}} & t3_tag[63:32]);
--- a/rtl/vp_training.v
+++ b/rtl/vp_training.v
@@ -372,8 +372,8 @@
                 l2_value <= t2_value[slot*64 +: 64];
             end
 
-            assign t3_bank[slot*2 +: 2]    = l2_hash[1:0];
-            assign t3_index[slot*8 +: 8]   = l2_hash[9:2];
+            assign t3_bank[slot*2 +: 2]    = l2_hash[3:2];
+            assign t3_index[slot*8 +: 8]   = {l2_hash[9:4], l2_hash[1:0]};
             assign t3_tag[slot*32 +: 32]   = l2_tag;
             assign t3_value[slot*64 +: 64] = l2_value;
         end
--- a/tb/README.md
+++ b/tb/README.md
@@ -18,7 +18,7 @@
 | `+test=squash` | Killed instances in every stage and in the window, repeats 0 to 3 cycles after a squash, tags wrapping through 255, and squashes acting in the successor's S2 at distances 2 to 6 for every slot pair and window phase, with tags next to the kill boundary on both sides |
 | `+test=resets +order=0` | Core released first at power-up, each reset alone with transfers in flight, both resets together |
 | `+test=resets +order=1` | The same with the AXI reset released first at power-up |
-| `+test=banks` | Bank losses later trained, all requests and both trainings on one bank, training conflicts |
+| `+test=banks` | Bank losses later trained, all requests and both trainings on one bank, training conflicts, then groups of four 4-byte instructions with one shared history, aligned, unaligned and across a 4 KiB boundary, each requested cold, after L1 training and after L2 training from its own responses, with the L2 reads and hits checked directly |
 | `+test=chain` | Unconfident mispredictions inside chains at distances 2 and 3 |
 | `+test=axi` | Every register, write strobes, unmapped addresses, protocol variants, CONTROL and THRESHOLD changed under traffic |
 | `+test=l1train` | Results 1 to 4 trained after four far-apart requests, two updates of one set, training in both ways of a set |
@@ -27,6 +27,8 @@
 
 The interface does not fix an instruction size, so the fetchgroup run uses 4-byte instructions. The four slots of a group then fall in four different L1 banks, and a request can lose its L1 bank only to a training update of the same cycle, which the run checks directly. About half of the instructions are trained, and the values of about five in eight repeat (constant or with a period of 2 or 4).
 
+The second part of the banks run checks the bank selection of the second-level table (Vieste-VP interface and behaviour, section 4.4) without the model. The bench works the bank out from the stated hash and holds every L2 read bit to the arbitration order of section 4.5. A group that stays inside one 4 KiB page must win all four L2 banks. A group that crosses a 4 KiB boundary also changes pc[13:12], and the run expects exactly the losses that the arbitration then gives. Such a group nearly always loses a bank when it starts 4 or 12 bytes into a 16-byte block, and one that starts 8 bytes in loses a bank when pc[13:12] steps from 1 to 2 or from 3 to 0. L2 is then trained from the group's own responses, two updates per cycle, and the same addresses with the same history must hit the written entries and return the trained results. The shared history is restored before the last request by replaying the four L1 training values, because four shifts leave nothing of an older history.
+
 `+trace` prints every request, training update, squash and response with the model's view of it.
 
 ## Running
@@ -38,10 +40,26 @@
         $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
     build/tb/obj/Vvieste_vp_tb +test=distance +period_ns=1.25
 
+The bench can also run on the model alone, with no design under test, to predict figures before the RTL is at hand. The define VIESTE_VP_MODEL_ONLY selects this build, whose outputs are the model's, and a passing run ends with MODEL RUN PASS instead of BENCH PASS:
+
+    verilator --binary --timing -j 4 -Wno-fatal -DVIESTE_VP_MODEL_ONLY --top-module vieste_vp_tb \
+        -Mdir build/tb/model model/vieste_vp_model.sv tb/vieste_vp_bench.sv tb/vieste_vp_tb.sv
+    build/tb/model/Vvieste_vp_tb +test=fetchgroup
+
+In this build the plusargs below remove bank arbitration for requests, so that the workload and fetchgroup runs show how far the bank losses hold the confident share down. Training updates keep their arbitration. The banks run checks bank losses of its own and fails with these plusargs.
+
+| Plusarg | Effect in the model-only build |
+| --- | --- |
+| `+ideal_banks` | No request loses its L1 or its L2 bank |
+| `+ideal_l1_banks` | No request loses its L1 bank |
+| `+ideal_l2_banks` | No request loses its L2 bank |
+
 The model has its own check of hand-computed values, `vieste_vp_model_check` in model/vieste_vp_model_check.sv, which builds with the model file alone and prints MODEL CHECK PASS.
 
 ## Limits
 
 The counters are not run to their wrap at 2^32. Only the design's default of 24 window entries (WINDOW_ENTRIES) is checked, since the bench does not override parameters; other window sizes are not run.
 
+The group part of the banks run gives the four requests of a group one history. In the fetchgroup run each instruction has its own history, so its requests still meet on L2 banks, and the run reports that share without a check on it.
+
 A change that only adds work whose result no output uses cannot be seen at the ports, so no run can detect it. Examples are a memory read enable or a register clock enable held on, or the reset term of such an enable inverted. Each extra read or load is overwritten or ignored before any response depends on it, so only power differs.
--- a/tb/vieste_vp_bench.sv
+++ b/tb/vieste_vp_bench.sv
@@ -86,6 +86,7 @@
     logic           failed;
     logic           trace;
     int unsigned    checks;
+    logic           model_only;
 
     // window counts of the workload
     logic           measuring;
@@ -115,6 +116,7 @@
       failed             = 1'b0;
       trace              = $test$plusargs("trace");
       checks             = 0;
+      model_only         = 1'b0;
       measuring          = 1'b0;
       window_cycles      = 0;
       window_responses   = 0;
@@ -515,7 +517,7 @@
       r    = random64();
       h    = r[41:0];
       hash = l2_hash(pc, h);
-      h[1:0] = h[1:0] ^ hash[1:0] ^ bank;
+      h[3:2] = h[3:2] ^ hash[3:2] ^ bank;
       return h;
     endfunction
 
@@ -525,7 +527,7 @@
       do begin
         pc   = make_pc(KIND_STRIDE, l1);
         hash = l2_hash(pc, 42'b0);
-      end while (hash[1:0] != l2);
+      end while (hash[3:2] != l2);
       return pc;
     endfunction
 
@@ -582,6 +584,7 @@
       model.step(drive);
       expected = model.outputs();
       now      = model.cycle;
+      if (model_only) seen = expected;
       if (now >= 6) checking = 1'b1;
       if (now > MAX_CYCLES) fail("cycle limit");
       if (trace) show_responses();
--- a/tb/vieste_vp_tb.sv
+++ b/tb/vieste_vp_tb.sv
@@ -36,6 +36,9 @@
   wire  [31:0] s_axi_rdata;
   wire  [1:0]  s_axi_rresp;
 
+  // With VIESTE_VP_MODEL_ONLY defined the model's outputs stand in for the
+  // design's, so that figures can be had without the RTL.
+`ifndef VIESTE_VP_MODEL_ONLY
   vieste_vp dut (
     .core_clk        (core_clk),
     .core_rst_n      (pins.core_rst_n),
@@ -113,6 +116,9 @@
                  axi_phase, axi_reset_out_n,
                  s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                  s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp};
+`else
+  assign seen = '0;
+`endif
 
   //------------------------------------------------------------------
   // Cycle engine
@@ -354,7 +360,8 @@
         for (int s = 0; s < 4; s++) begin
           bank = l1_bank(bench.issued_pc(presented, s));
           bench.require(bench.seen.rsp[s].valid, "fetch-group response missing");
-          if (bench.seen.rsp[s].context_word[42] !== !training_banks[presented % LOG][bank])
+          if (bench.seen.rsp[s].context_word[42] !==
+              (bench.model.ideal_l1_banks || !training_banks[presented % LOG][bank]))
             bench.fail($sformatf("L1 bank of cycle %0d slot %0d not decided by training alone",
                                  presented, s));
         end
@@ -399,6 +406,154 @@
   endtask
 
   //------------------------------------------------------------------
+  // L2 banks of one fetch group
+  //------------------------------------------------------------------
+
+  // The bank is worked out here from the hash as the interface states it,
+  // apart from the model's functions.
+  function automatic logic [1:0] spec_l2_bank(logic [47:0] pc, logic [41:0] h);
+    logic [9:0] hash;
+    hash = pc[9:0] ^ pc[19:10] ^ pc[29:20] ^ pc[39:30] ^ {2'b0, pc[47:40]}
+         ^ h[9:0] ^ h[19:10] ^ h[29:20] ^ h[39:30] ^ {8'b0, h[41:40]};
+    return hash[3:2];
+  endfunction
+
+  // Each value goes to slots 0 and 1, then 2 and 3. The empty context
+  // leaves L2 alone, so only the L1 histories move.
+  task automatic train_group_l1(logic [47:0] pcs [4], logic [63:0] values [4]);
+    for (int k = 0; k < 4; k++) begin
+      for (int pair = 0; pair < 2; pair++) begin
+        bench.train(0, pcs[2 * pair], values[k], 52'b0, 64'b0);
+        bench.train(1, pcs[2 * pair + 1], values[k], 52'b0, 64'b0);
+        next_cycle();
+      end
+    end
+    run(3);
+  endtask
+
+  // one request per slot, answered five cycles later
+  task automatic request_group(logic [47:0] pcs [4], output int unsigned presented);
+    presented = bench.now;
+    for (int s = 0; s < 4; s++) bench.request(s, pcs[s], 0);
+    next_cycle();
+    run(5);
+  endtask
+
+  // L2 reads of one group against section 4.5, lower slot first
+  task automatic check_group(int group, string step, int unsigned presented, logic [47:0] pcs [4],
+                             logic [41:0] history, logic spread, logic [3:0] expect_hit,
+                             logic [63:0] results [4], output logic [3:0] won);
+    response_t  r;
+    logic [3:0] taken;
+    logic [1:0] bank;
+    taken = '0;
+    for (int s = 0; s < 4; s++) begin
+      r           = bench.response_of(presented, s);
+      bank        = spec_l2_bank(pcs[s], history);
+      won[s]      = !taken[bank];
+      taken[bank] = 1'b1;
+      bench.require(r.valid && r.context_word[42],
+                    $sformatf("group %0d %s slot %0d: no response or L1 bank lost", group, step, s));
+      bench.require(r.context_word[41:0] == history,
+                    $sformatf("group %0d %s slot %0d: history %h, not %h", group, step, s,
+                              r.context_word[41:0], history));
+      if (spread)
+        bench.require(r.context_word[47],
+                      $sformatf("group %0d %s slot %0d at pc %h lost its L2 bank", group, step, s, pcs[s]));
+      bench.require(r.context_word[47] == won[s],
+                    $sformatf("group %0d %s slot %0d: L2 read %0d, arbitration gives %0d", group, step, s,
+                              r.context_word[47], won[s]));
+      if (expect_hit[s])
+        bench.require(r.context_word[48] && r.value == results[s],
+                      $sformatf("group %0d %s slot %0d: entry written by training not hit", group, step, s));
+    end
+  endtask
+
+  // Groups of four 4-byte instructions with one history, aligned, unaligned
+  // within 4 KiB, and across a 4 KiB boundary, each asked for cold, after
+  // L1 training, and again after its own L2 training.
+  task automatic test_groupbanks();
+    logic [47:0] pcs [4];
+    logic [63:0] values [4];
+    logic [63:0] results [4];
+    logic [63:0] r;
+    logic [47:0] start;
+    logic [41:0] history;
+    logic [3:0]  won;
+    logic [3:0]  written;
+    logic        spread;
+    response_t   trained [4];
+    int unsigned presented;
+    int          groups;
+    int          conflicts;
+    int          found;
+    int          kind;
+
+    power_up(0);
+    configure(1'b1, 3'd3);
+    groups    = 96;
+    conflicts = 0;
+    found     = 0;
+
+    for (int g = 0; g < groups; g++) begin
+      // aligned, unaligned within 4 KiB, or across 4 KiB
+      r     = bench.random64();
+      start = {r[47:2], 2'b00};
+      kind  = g % 4;
+      case (kind)
+        0, 1: start[3:2] = 2'b00;
+        2: begin
+          start[3:2] = 2'(1 + (g / 4) % 3);
+          if (start[11:4] == 8'hFF) start[11:4] = 8'h00;
+        end
+        default: start[11:2] = 10'h3FC + 10'(1 + (g / 4) % 3);
+      endcase
+      for (int s = 0; s < 4; s++) pcs[s] = start + 48'(4 * s);
+      spread = pcs[0][47:12] == pcs[3][47:12];
+      bench.require(spread == (kind != 3), "group placement");
+
+      // every L1 read misses when cold, so the history is 0
+      request_group(pcs, presented);
+      check_group(g, "cold", presented, pcs, 42'b0, spread, 4'b0, results, won);
+
+      // one history for the four after four shared values
+      history = '0;
+      for (int k = 0; k < 4; k++) begin
+        values[k] = bench.random64();
+        history   = shift_history(history, values[k]);
+      end
+      train_group_l1(pcs, values);
+      request_group(pcs, presented);
+      check_group(g, "trained", presented, pcs, history, spread, 4'b0, results, won);
+      if (won != 4'hF) conflicts++;
+
+      // Train L2 from the responses, then replay the four values. Four shifts
+      // leave nothing of an older history, so L1 returns to the trained one.
+      written = won;
+      for (int s = 0; s < 4; s++) begin
+        trained[s] = bench.response_of(presented, s);
+        results[s] = bench.random64();
+        if (results[s] == trained[s].value) results[s] = ~results[s];
+      end
+      for (int pair = 0; pair < 2; pair++) begin
+        for (int i = 0; i < 2; i++)
+          bench.train(i, pcs[2 * pair + i], results[2 * pair + i], trained[2 * pair + i].context_word,
+                      trained[2 * pair + i].value);
+        next_cycle();
+      end
+      run(2);
+      train_group_l1(pcs, values);
+      request_group(pcs, presented);
+      check_group(g, "retrained", presented, pcs, history, spread, written, results, won);
+      for (int s = 0; s < 4; s++) if (written[s]) found++;
+    end
+
+    $display("groupbanks groups %0d, %0d across 4 KiB with %0d in conflict, %0d trained entries found",
+             groups, groups / 4, conflicts, found);
+    bench.require(found >= 4 * (groups - groups / 4), "too few trained entries checked");
+  endtask
+
+  //------------------------------------------------------------------
   // Same address at every distance
   //------------------------------------------------------------------
 
@@ -924,7 +1079,7 @@
       drain_training();
       before_loss = bench.response_of(t, i);
       hash = l2_hash(pc, before_loss.context_word[41:0]);
-      bank = hash[1:0];
+      bank = hash[3:2];
       lost = bench.now;
       bench.request(0, pc, 1);
       for (int j = 0; j < 2; j++) begin
@@ -1458,6 +1613,13 @@
     if (!$value$plusargs("order=%d", order)) order = 0;
     bench = new(name, seed);
     pins  = bench.drive;
+`ifdef VIESTE_VP_MODEL_ONLY
+    bench.model_only           = 1'b1;
+    bench.model.ideal_l1_banks = $test$plusargs("ideal_banks") || $test$plusargs("ideal_l1_banks");
+    bench.model.ideal_l2_banks = $test$plusargs("ideal_banks") || $test$plusargs("ideal_l2_banks");
+    $display("model only, ideal L1 banks %0d, ideal L2 banks %0d", bench.model.ideal_l1_banks,
+             bench.model.ideal_l2_banks);
+`endif
 
     case (name)
       "workload":   test_workload();
@@ -1465,7 +1627,10 @@
       "distance":   test_distance();
       "squash":     test_squash();
       "resets":     test_resets(order);
-      "banks":      test_banks();
+      "banks": begin
+        test_banks();
+        test_groupbanks();
+      end
       "chain":      test_chain();
       "axi":        test_axi();
       "l1train":    test_l1train();
@@ -1476,7 +1641,10 @@
     $display("test=%s cycles %0d confident %0d checks %0d axi writes %0d reads %0d aborted %0d",
              name, bench.now, bench.confident_total, bench.checks, bench.writes_done,
              bench.reads_done, bench.axi_aborted);
-    if (!bench.failed) $display("BENCH PASS");
+    if (!bench.failed) begin
+      if (bench.model_only) $display("MODEL RUN PASS");
+      else $display("BENCH PASS");
+    end
     $finish;
   end
 

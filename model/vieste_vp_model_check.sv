//------------------------------------------------------------------
// vieste_vp_model_check.sv  Hand-computed checks of the model
//------------------------------------------------------------------

`timescale 1ns/1ps

module vieste_vp_model_check;
  import vieste_vp_model_pkg::*;

  vieste_vp_model model;
  inputs_t        in;
  outputs_t       out;
  int             errors;

  function automatic void expect_equal(string what, logic [63:0] seen, logic [63:0] wanted);
    if (seen !== wanted) begin
      $display("MODEL CHECK %s: seen %h wanted %h", what, seen, wanted);
      errors++;
    end
  endfunction

  function automatic void idle();
    in.req          = '0;
    in.trn          = '0;
    in.squash_valid = 1'b0;
    in.axi          = '0;
  endfunction

  function automatic void clock();
    model.step(in);
    out = model.outputs();
    idle();
  endfunction

  function automatic void request(int slot, logic [47:0] pc, logic [7:0] seq);
    in.req[slot].valid = 1'b1;
    in.req[slot].pc    = pc;
    in.req[slot].seq   = seq;
  endfunction

  function automatic void train(int slot, logic [47:0] pc, logic [63:0] result,
                                logic [51:0] context_word, logic [63:0] predicted);
    in.trn[slot].valid     = 1'b1;
    in.trn[slot].pc        = pc;
    in.trn[slot].result    = result;
    in.trn[slot].context_word = context_word;
    in.trn[slot].predicted = predicted;
  endfunction

  initial begin
    response_t r;
    response_t trained [4];
    logic [41:0] h;
    int unsigned exit_cycle;

    errors = 0;
    model  = new();
    in     = '0;

    //----------------------------------------------------------------
    // History and hashes
    //----------------------------------------------------------------

    expect_equal("fold16", 64'(fold16(64'h0001_0002_0004_0008)), 64'hF);
    expect_equal("shift one", 64'(shift_history(42'b0, 64'd1)), 64'h400_0000);
    h = shift_history(shift_history(shift_history(shift_history(42'b0, 1), 2), 3), 4);
    expect_equal("shift four", 64'(h), 64'h1000_C101);
    expect_equal("shift fold", 64'(shift_history({16'hFFFF, 12'hABC, 7'h55, 7'h2A}, 64'h1234_0000_0000_0000)),
                 64'({16'h1234, 12'hFF0, 7'h29, 7'h55}));
    expect_equal("l1 bank", 64'(l1_bank(48'h6)), 64'd3);
    expect_equal("l1 set", 64'(l1_set(48'h7F0)), 64'h7F);
    expect_equal("l1 tag", 64'(l1_tag(48'hFFFF_C000_0800)), 64'h3FFFE);
    expect_equal("pc fold", 64'(pc_fold(48'h401)), 64'd0);
    expect_equal("pc fold top", 64'(pc_fold(48'hFF00_0000_0000)), 64'hFF);
    expect_equal("h fold", 64'(h_fold(42'h300_0000_0001)), 64'd2);
    expect_equal("l2 bank", 64'(l2_bank(48'h1238)), 64'd2);
    expect_equal("l2 bank low bits", 64'(l2_bank(48'h1239)), 64'd3);
    expect_equal("l2 index", 64'(l2_index(48'h1238, 42'b0)), 64'h8F);
    expect_equal("l2 index history", 64'(l2_index(48'h1238, 42'h300_0000_0001)), 64'h8F);
    expect_equal("l2 index history low", 64'(l2_index(48'h1238, 42'h300_0000_0004)), 64'h8E);
    for (int s = 0; s < 4; s++) begin
      expect_equal($sformatf("group bank %0d", s), 64'(l2_bank(48'hA4 + 48'(4 * s))), 64'((s + 1) % 4));
      expect_equal($sformatf("group index %0d", s), 64'(l2_index(48'hA4 + 48'(4 * s), 42'b0)), 64'(8'h29 + s));
    end
    expect_equal("l2 tag", 64'(l2_tag(48'h1000_0000, 42'b0)), 64'h100);
    expect_equal("l2 tag history", 64'(l2_tag(48'h0, 42'h3)), 64'hC000);
    expect_equal("victim empty", 64'(l1_victim(64'h0, 64'h0)), 64'd0);
    expect_equal("victim way1 free", 64'(l1_victim(64'h8000_0000_0000_0000, 64'h0)), 64'd1);
    expect_equal("victim lower conf", 64'(l1_victim(64'h8000_0C00_0000_0000, 64'h8000_0400_0000_0000)), 64'd1);
    expect_equal("victim equal conf", 64'(l1_victim(64'h8000_0400_0000_0000, 64'h8000_0400_0000_0000)), 64'd0);

    //----------------------------------------------------------------
    // Power-up and sweep
    //----------------------------------------------------------------

    in.core_rst_n = 1'b0;
    in.axi_rst_n  = 1'b0;
    idle();
    repeat (6) clock();
    in.core_rst_n = 1'b1;
    in.axi_rst_n  = 1'b1;
    exit_cycle    = model.cycle + 2;
    clock();
    clock();
    expect_equal("exit cycle", 64'(model.cycle), 64'(exit_cycle));
    expect_equal("phase at e", 64'(out.axi_phase), 64'd0);
    expect_equal("sweep at e", 64'(model.sweep_active()), 64'd1);
    clock();
    expect_equal("phase at e+1", 64'(out.axi_phase), 64'd1);
    expect_equal("out_n at e+1", 64'(out.axi_reset_out_n), 64'd0);
    clock();
    expect_equal("out_n at e+2", 64'(out.axi_reset_out_n), 64'd1);
    while (model.cycle < exit_cycle + 254) clock();

    // S1 in e+255 is in the sweep, in e+256 it is not
    request(0, 48'h1230, 8'd1);
    clock();
    request(0, 48'h1230, 8'd2);
    clock();
    repeat (3) clock();
    r = out.rsp[0];
    expect_equal("sweep rsp valid", 64'(r.valid), 64'd1);
    expect_equal("sweep rsp context", 64'(r.context_word), 64'd0);
    clock();
    r = out.rsp[0];
    expect_equal("first rsp valid", 64'(r.valid), 64'd1);
    expect_equal("first rsp context", 64'(r.context_word), 64'h0_8400_0000_0000);

    //----------------------------------------------------------------
    // L1 history after four trainings
    //----------------------------------------------------------------

    train(0, 48'h1230, 64'd1, r.context_word, 64'd0);
    train(1, 48'h1230, 64'd2, r.context_word, 64'd0);
    clock();
    train(0, 48'h1230, 64'd3, r.context_word, 64'd0);
    train(1, 48'h1230, 64'd4, r.context_word, 64'd0);
    clock();
    repeat (3) clock();
    request(0, 48'h1230, 8'd3);
    repeat (5) clock();
    r = out.rsp[0];
    expect_equal("trained history", 64'(r.context_word[41:0]), 64'h1000_C101);
    expect_equal("trained l1 hit", 64'(r.context_word[44:42]), 64'b011);

    //----------------------------------------------------------------
    // L2 allocation and a distance-2 chain
    //----------------------------------------------------------------

    train(0, 48'h1230, 64'd5, r.context_word, 64'd0);
    repeat (6) clock();
    request(0, 48'h1230, 8'd4);
    repeat (5) clock();
    r = out.rsp[0];
    expect_equal("l2 miss after l1 moved", 64'(r.context_word[48]), 64'd0);
    h = r.context_word[41:0];

    // slot 1 loses the L1 bank to slot 0, so only L2 changes
    train(0, 48'h1240, 64'd9, 52'b0, 64'd0);
    train(1, 48'h1230, 64'd6, {3'd5, 1'b1, 1'b1, r.context_word[46:0]}, 64'd6);
    clock();
    repeat (6) clock();
    request(0, 48'h1230, 8'd5);
    clock();
    clock();
    request(1, 48'h1230, 8'd6);
    repeat (3) clock();
    r = out.rsp[0];
    expect_equal("l2 hit", 64'(r.context_word[51:47]), 64'b110_11);
    expect_equal("same history", 64'(r.context_word[41:0]), 64'(h));
    expect_equal("l2 value", r.value, 64'd6);
    expect_equal("not enabled", 64'(r.confident), 64'd0);
    clock();
    clock();
    r = out.rsp[1];
    expect_equal("chain history", 64'(r.context_word[41:0]), 64'(shift_history(h, 64'd6)));

    //----------------------------------------------------------------
    // Aligned group on four L2 banks
    //----------------------------------------------------------------

    for (int s = 0; s < 4; s++) request(s, 48'hA0 + 48'(4 * s), 8'(16 + s));
    repeat (5) clock();
    for (int s = 0; s < 4; s++) begin
      r = out.rsp[s];
      expect_equal($sformatf("group rsp %0d context", s), 64'(r.context_word), 64'h0_8400_0000_0000);
    end

    // both writes go ahead, since banks 1 and 2 differ
    train(0, 48'hA4, 64'h77, 52'h0_8000_0000_0000, 64'd0);
    train(1, 48'hA8, 64'h88, 52'h0_8000_0000_0000, 64'd0);
    clock();
    repeat (4) clock();
    expect_equal("group write 0 tag", 64'(model.l2_word[1][8'h29]), 64'h8000_00A4);
    expect_equal("group write 0 value", model.l2_value[1][8'h29], 64'h77);
    expect_equal("group write 1 tag", 64'(model.l2_word[2][8'h2A]), 64'h8000_00A8);
    expect_equal("group write 1 value", model.l2_value[2][8'h2A], 64'h88);
    expect_equal("no write at 1.1 index", 64'(model.l2_word[0][8'h29]), 64'h0);

    //----------------------------------------------------------------
    // Core reset timing
    //----------------------------------------------------------------

    request(2, 48'h55, 8'd7);
    clock();
    request(2, 48'h55, 8'd8);
    clock();
    clock();
    in.core_rst_n = 1'b0;
    clock();
    clock();
    expect_equal("reset entry", 64'(model.reset_entry_cycle), 64'(model.cycle));
    r = out.rsp[2];
    expect_equal("response before a+1", 64'(r.valid), 64'd1);
    clock();
    r = out.rsp[2];
    expect_equal("response at a+1", 64'(r.valid), 64'd0);

    if (errors == 0) $display("MODEL CHECK PASS");
    else $display("MODEL CHECK FAIL %0d", errors);
    $finish;
  end

endmodule

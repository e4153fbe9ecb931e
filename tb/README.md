# Vieste-VP testbench

## Structure

The top module `vieste_vp_tb` (vieste_vp_tb.sv) generates core_clk from `+period_ns`, holds the design under test and runs one test, chosen with `+test=NAME`. The class `vieste_vp_bench` (vieste_vp_bench.sv) keeps the stimulus state, the AXI4-Lite master and the comparison. The reference model `vieste_vp_model` (model/vieste_vp_model.sv) is stepped once per core_clk edge with the inputs of the ending cycle and predicts every output of the next cycle.

Inputs change a quarter period after each rising edge, and outputs are sampled at the same moment. Every response output, axi_phase, axi_reset_out_n and every AXI4-Lite output is compared with the model in every cycle from cycle 6 on, and an unknown output fails the run. At the entry of a core reset, axi_phase is not compared in the first cycle of the reset, where it is as before the reset, and the AXI4-Lite outputs are not compared in the cycle after it, where they follow the registers cleared at the first edge in reset. The interface gives both. s_axi_rdata is compared whenever the model knows it, which is from the first read after a reset.

Besides the comparison, each test checks some outcomes directly against the interface specification, so that a fault common to the model and the design is still caught. The stimulus comes from a seeded generator inside the bench, and the runs read and write no files.

The bench also follows the training unit and the bank arbitration from the interface alone (Vieste-VP interface and behaviour, sections 4.5, 6.1 and 6.2), with its own ring of held sets for each L1 bank and its own two kept L2 entries of each bank, the newer and the older. In every run, l1_read and l2_read of every response must show the banks that this gives. Each run prints how many training updates found their set held or read L1, how many L2 writes were skipped or dropped, and how many were raised from a kept entry, that is, written with a confidence one above the kept entry's instead of the one that their context gives.

The bench follows the contents of both tables in the same way (sections 4.3, 4.4, 6.1 and 6.2). It makes every L1 update at its edge from the update's own fields and keeps every L2 write that takes its bank with the cycle in which it was made. The L1 fields of every response must equal the lookup of the request's S1 cycle, and its L2 fields and value must equal the entry that its history finds in its S3 cycle. A level that was not read must leave its fields at 0, and a request formed during the sweep must be answered with value 0 and context 0, not confident.

## Runs

| Plusargs | Content |
| --- | --- |
| `+test=workload` | Four requests and two training updates in every cycle over 2,000 measured cycles, with the FIGURE lines |
| `+test=fetchgroup` | Four consecutive instructions of one fetch group in every cycle, walking eight loops with forward skips and jumps between them, trained as in the workload run and measured over 2,000 cycles after 1,000 cycles of warm-up, with the group FIGURE lines |
| `+test=distance` | One address repeated at every distance from 0 to 10 under full traffic, and requests in cycles 0, 1 and 3 |
| `+test=squash` | Killed instances in every stage and in the window, repeats 0 to 3 cycles after a squash, tags wrapping through 255, and squashes acting in the successor's S2 at distances 2 to 6 for every slot pair and window phase, with tags next to the kill boundary on both sides |
| `+test=resets +order=0` | Core released first at power-up, each reset alone with transfers in flight, both resets together |
| `+test=resets +order=1` | The same with the AXI reset released first at power-up |
| `+test=banks` | Bank losses later trained, all requests and both trainings on one bank, training conflicts, the L2 write skip for a repeat one or four cycles later, for a change of index, tag, confidence or value and for a word kept as the older entry, the skip beside training slot 1 and after a core reset, then increments from stale contexts three cycles apart and in consecutive cycles, an increment against a kept entry at 7 and against one of another value, and the order of the two kept entries, then groups of four 4-byte instructions, aligned, unaligned and across a 4 KiB boundary, with one history for the four or one each, requested cold, after L1 training and after L2 training from their own responses |
| `+test=chain` | Unconfident mispredictions inside chains at distances 2 and 3, chain requests beside the training of their own held set, and two instances trained from one stale context, then, after a core reset, warm loops at distances 2, 3 and 5 in all four banks that lose one value to a lost bank after 40 confident instances, the same loops after a lost L1 bank only, and two loops from a cold start |
| `+test=axi` | Every register, write strobes, unmapped addresses, protocol variants, CONTROL and THRESHOLD changed under traffic |
| `+test=l1train` | Results 1 to 4 trained after four far-apart requests, two updates of one set, training in both ways of a set, then the rings of held sets: first and repeated training, sets trained one to three cycles before, a slot 1 update that leaves L1 unchanged, a set with two or three newer sets of its bank in every bank, alone and among 21 to 24 sets of other banks, two sets of one edge in two banks, a set written by both slots at one edge, a set trained again inside its ring, also with its L1 history, sets displaced or entering at the edge that ends the read cycle, a core reset in every bank, and two addresses that stopped running beside two that keep missing in their set |
| `+test=random +seed=1` | Mixed random traffic with squashes, odd contexts, register traffic and an AXI reset |
| `+test=random +seed=2` | The same with another seed |

The interface does not fix an instruction size, so the fetchgroup run uses 4-byte instructions. The four slots of a group then fall in four different L1 banks, and in four different L2 banks because the L2 bank is the L1 bank of the address. A request can therefore lose its L1 bank only to a training read of its S1 cycle and its L2 bank only to a training write of its S3 cycle, which the run checks directly. About half of the instructions are trained, and the values of about five in eight repeat (constant or with a period of 2 or 4).

The ring and skip checks use a probe, which is a request presented in the same cycle as a training update and on the update's bank. In the l1train run the update reads L1 exactly when its set is not held, so the probe's l1_read shows whether the set was held. In the banks run the update writes L2, and the probe's l2_read shows whether the write took the bank. A set trained in cycle m enters its bank's ring at edge m+4, and the training of a probe presented in cycle p matches the ring as it stands after edge p+2. The run therefore leaves two idle cycles after the sets that must be in a ring before a probe, and probes the edge p+2 itself with a set displaced there and with a set that enters there at the place of its own older copy. The chain run checks the same two rules where they arise in practice. A request beside the training of an earlier instance of its address keeps its L1 bank, and of two instances that read one history and one L2 entry and are trained with one result, only the first write takes the bank.

The second part of the banks run checks the kept L2 entries (section 6.2) through probes and later reads of one entry. Four addresses, one per bank, are first trained alone until L1 holds four shifts of their constant value, so that a lone request of each reads one L2 entry, written at confidence 0. Requests of one address in consecutive cycles, with no training between them, carry the same l2_conf. Trained with the correct value, each of them must take the bank and raise the entry one step: three trainings three cycles apart take it from 0 to 3 and from 3 to 6, where the response becomes confident above THRESHOLD 5, and three in consecutive cycles take it from 0 to 3, which needs the write made at the edge that ends each T2 cycle. A context read at 0 and trained after lone increments have taken the entry to 7 must be skipped and leave the entry at 7. After a mispredicted write of another value under the same tag, an increment from a context read at 2 must write 3, the confidence of its own context, and a second one from the same context then writes 4.

Misses of one address at five histories on five indices check the order of the kept entries. After writes X and Y, a repeat of X and then one of Y are skipped, and after a write Z, X is made again. After U, V and a write of another value to U's index, V is skipped, so V became the older entry. Two further writes to V's index then leave U's last word kept as the older entry, and it is skipped.

The third part of the banks run checks the bank selection of the second-level table (Vieste-VP interface and behaviour, section 4.4) without the model. Each request of a group of four 4-byte instructions must win its L2 bank, whether the group is aligned, unaligned or across a 4 KiB boundary and whether the four share one history or have one each. L2 is then trained from the group's own responses, two updates per cycle, and the same addresses with the same histories must hit the written entries and return the trained results. The histories are restored before the last request by replaying the L1 training values, because four shifts leave nothing of an older history.

The l1train run checks the aging of section 4.3 in one set. Two addresses are trained five times and then no longer requested, and two others are requested and trained in 40 rounds. The L1 fields of every round must be those that the rule gives, so that from the third round on the two running addresses hit, in way 0 and way 1.

The second part of the chain run checks how a chain of instances of one address becomes confident again (section 4.6). Each loop presents its address in slot 1 every two, three or five cycles and trains each instance in a cycle without a request, so that training takes no bank from the loop. The address is chosen so that the sixteen histories made of its constant value and the missing 0 fall on sixteen different L2 indices, and no entry of the loop replaces another. For every instance the bench computes the history from the response of the instance before it, as shift(Hp, Vp) when that instance won its L2 bank and hit and as shift(Hp, 0) otherwise, and counts the gap down from 4. The response must be confident exactly when the gap is 0, both banks were won and the L2 entry hit above THRESHOLD.

A warm loop is first trained by lone requests, which must be confident from the seventh on. Two new entries then push it out of L1 and the lone requests train the same histories again, so that their entries hold a confidence above THRESHOLD. In the loop a request of another set in slot 0 takes both banks from instance 40. Instances 41 to 43 must miss in L2, instances 44 to 47 must hit above THRESHOLD and stay not confident, and every instance from 48 on must be confident. A second loop, whose first instance loses only its L1 bank, must be confident from its fifth instance. The cold loops must become confident within 200 instances and stay so, and the run prints the first confident instance of each.

`+trace` prints every request, training update, squash and response with the model's view of it.

## Running

From the project's root:

    verilator --binary --timing -j 4 -Wno-fatal --top-module vieste_vp_tb -Mdir build/tb/obj \
        model/vieste_vp_model.sv tb/vieste_vp_bench.sv tb/vieste_vp_tb.sv rtl/*.v macros/*.v \
        $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
    build/tb/obj/Vvieste_vp_tb +test=distance +period_ns=1.25

The bench can also run on the model alone, with no design under test, to predict figures before the RTL is at hand. The define VIESTE_VP_MODEL_ONLY selects this build, whose outputs are the model's, and a passing run ends with MODEL RUN PASS instead of BENCH PASS:

    verilator --binary --timing -j 4 -Wno-fatal -DVIESTE_VP_MODEL_ONLY --top-module vieste_vp_tb \
        -Mdir build/tb/model model/vieste_vp_model.sv tb/vieste_vp_bench.sv tb/vieste_vp_tb.sv
    build/tb/model/Vvieste_vp_tb +test=fetchgroup

In this build the plusargs below remove bank arbitration for requests, so that the workload and fetchgroup runs show how far the bank losses hold the confident share down. Training updates keep their arbitration. The banks, chain and l1train runs check bank losses of their own and fail with these plusargs.

| Plusarg | Effect in the model-only build |
| --- | --- |
| `+ideal_banks` | No request loses its L1 or its L2 bank |
| `+ideal_l1_banks` | No request loses its L1 bank |
| `+ideal_l2_banks` | No request loses its L2 bank |

The model has its own check of hand-computed values, `vieste_vp_model_check` in model/vieste_vp_model_check.sv, which builds with the model file alone and prints MODEL CHECK PASS.

## Limits

The counters are not run to their wrap at 2^32. Only the design's default of 24 window entries (WINDOW_ENTRIES) is checked, since the bench does not override parameters; other window sizes are not run.

The bench takes the cycles of a core reset and of the sweep from the model when it follows the banks, since the model's own checks cover them. The rings are checked at their stated size of three places only. The place numbers cannot be seen at the ports, so the order of the places is checked but not that every ring starts again at place 0 after a core reset. An older copy of a set that stayed in its ring would change no held set, because it always leaves before the newer copy, so it is checked only through the L1 history of a set trained while that copy would still be there. A held set changes which requests lose the L1 bank, which the bench checks directly. The tag and confidence of the entry written from it are checked through the L1 fields of every later response, but its history only by the L1 history checks of the l1train run and elsewhere by the comparison with the model.

The kept L2 entries cannot be seen at the ports, only the skips and confidences that they give. An increment that counts from a kept entry is checked directly only in training slot 0. In slot 1, also beside a skipped slot 0 write, it is checked only by the follower and the table check, in the workload, fetchgroup, resets, random and banks runs, where it arises. A correct prediction from a context with l2_conf 7 writes nothing in T1. The follower keeps it so whatever the kept entry of its index holds, which section 6.2 does not state in so many words, and no directed check covers that case.

The table check takes the history of each response from its context, so it checks the L2 fields against that history but not the history itself. Histories are checked directly only in the distance, squash, chain, l1train and banks runs. The gap cannot be seen at the ports and is checked only through rspN_confident, so it goes unseen wherever another condition already makes a response not confident. The loops of the chain run use one constant value, THRESHOLD 0 and slot 1, and lose a value only to a lost bank, never to a squash or to the sweep. They run at distances 2, 3 and 5, so a gap carried through the window at other distances is checked only by the comparison with the model.

A change that only adds work whose result no output uses cannot be seen at the ports, so no run can detect it. Examples are a memory read enable or a register clock enable held on, or the reset term of such an enable inverted. Each extra read or load is overwritten or ignored before any response depends on it, so only power differs.

# Vieste-VP testbench

## Structure

The top module `vieste_vp_tb` (vieste_vp_tb.sv) generates core_clk from `+period_ns`, holds the design under test and runs one test, chosen with `+test=NAME`. The class `vieste_vp_bench` (vieste_vp_bench.sv) keeps the stimulus state, the AXI4-Lite master and the comparison. The reference model `vieste_vp_model` (model/vieste_vp_model.sv) is stepped once per core_clk edge with the inputs of the ending cycle and predicts every output of the next cycle.

Inputs change a quarter period after each rising edge, and outputs are sampled at the same moment. Every response output, axi_phase, axi_reset_out_n and every AXI4-Lite output is compared with the model in every cycle from cycle 6 on, and an unknown output fails the run. The interface leaves two things open at the entry of a core reset. axi_phase is not compared in the first cycle of the reset, and the AXI4-Lite outputs are not compared in the cycle after it. s_axi_rdata is compared whenever the model knows it, which is from the first read after a reset.

Besides the comparison, each test checks some outcomes directly against the interface specification, so that a fault common to the model and the design is still caught. The stimulus comes from a seeded generator inside the bench, and the runs read and write no files.

## Runs

| Plusargs | Content |
| --- | --- |
| `+test=workload` | Four requests and two training updates in every cycle over 2,000 measured cycles, with the FIGURE lines |
| `+test=fetchgroup` | Four consecutive instructions of one fetch group in every cycle, walking eight loops with forward skips and jumps between them, trained as in the workload run and measured over 2,000 cycles after 1,000 cycles of warm-up, with the group FIGURE lines |
| `+test=distance` | One address repeated at every distance from 0 to 10 under full traffic, and requests in cycles 0, 1 and 3 |
| `+test=squash` | Killed instances in every stage and in the window, repeats 0 to 3 cycles after a squash, tags wrapping through 255, and squashes acting in the successor's S2 at distances 2 to 6 for every slot pair and window phase, with tags next to the kill boundary on both sides |
| `+test=resets +order=0` | Core released first at power-up, each reset alone with transfers in flight, both resets together |
| `+test=resets +order=1` | The same with the AXI reset released first at power-up |
| `+test=banks` | Bank losses later trained, all requests and both trainings on one bank, training conflicts, then groups of four 4-byte instructions with one shared history, aligned, unaligned and across a 4 KiB boundary, each requested cold, after L1 training and after L2 training from its own responses, with the L2 reads and hits checked directly |
| `+test=chain` | Unconfident mispredictions inside chains at distances 2 and 3 |
| `+test=axi` | Every register, write strobes, unmapped addresses, protocol variants, CONTROL and THRESHOLD changed under traffic |
| `+test=l1train` | Results 1 to 4 trained after four far-apart requests, two updates of one set, training in both ways of a set |
| `+test=random +seed=1` | Mixed random traffic with squashes, odd contexts, register traffic and an AXI reset |
| `+test=random +seed=2` | The same with another seed |

The interface does not fix an instruction size, so the fetchgroup run uses 4-byte instructions. The four slots of a group then fall in four different L1 banks, and a request can lose its L1 bank only to a training update of the same cycle, which the run checks directly. About half of the instructions are trained, and the values of about five in eight repeat (constant or with a period of 2 or 4).

The second part of the banks run checks the bank selection of the second-level table (Vieste-VP interface and behaviour, section 4.4) without the model. The bench works the bank out from the stated hash and holds every L2 read bit to the arbitration order of section 4.5. A group that stays inside one 4 KiB page must win all four L2 banks. A group that crosses a 4 KiB boundary also changes pc[13:12], and the run expects exactly the losses that the arbitration then gives. Such a group nearly always loses a bank when it starts 4 or 12 bytes into a 16-byte block, and one that starts 8 bytes in loses a bank when pc[13:12] steps from 1 to 2 or from 3 to 0. L2 is then trained from the group's own responses, two updates per cycle, and the same addresses with the same history must hit the written entries and return the trained results. The shared history is restored before the last request by replaying the four L1 training values, because four shifts leave nothing of an older history.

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

In this build the plusargs below remove bank arbitration for requests, so that the workload and fetchgroup runs show how far the bank losses hold the confident share down. Training updates keep their arbitration. The banks run checks bank losses of its own and fails with these plusargs.

| Plusarg | Effect in the model-only build |
| --- | --- |
| `+ideal_banks` | No request loses its L1 or its L2 bank |
| `+ideal_l1_banks` | No request loses its L1 bank |
| `+ideal_l2_banks` | No request loses its L2 bank |

The model has its own check of hand-computed values, `vieste_vp_model_check` in model/vieste_vp_model_check.sv, which builds with the model file alone and prints MODEL CHECK PASS.

## Limits

The counters are not run to their wrap at 2^32. Only the design's default of 24 window entries (WINDOW_ENTRIES) is checked, since the bench does not override parameters; other window sizes are not run.

The group part of the banks run gives the four requests of a group one history. In the fetchgroup run each instruction has its own history, so its requests still meet on L2 banks, and the run reports that share without a check on it.

A change that only adds work whose result no output uses cannot be seen at the ports, so no run can detect it. Examples are a memory read enable or a register clock enable held on, or the reset term of such an enable inverted. Each extra read or load is overwritten or ignored before any response depends on it, so only power differs.

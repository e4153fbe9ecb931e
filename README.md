# Vieste-VP

Vieste-VP is the value predictor of one core of a 96-core server chip. It
answers four prediction requests and takes two training updates in every
cycle, without backpressure, and returns each response five cycles after
its request. A first-level table of 1,024 folded value histories in eight
register-file macros and a second-level table of 1,024 values in eight
SRAM macros are indexed per slot, and a 24-entry speculative window in
flip-flops supplies the history of instances still in flight. The block
is one flat level, `vieste_vp`, in ASAP7 at 800 MHz at the slow corner.

![Placed block, macro row on the south edge (run r08)](doc/images/vieste_vp_placed.png)

The block is **not signed off**. The table below gives each target of the
specification against the latest measured figure, with the run that gave
it (see runs/) and the commit it was built from.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Rate | 4 requests and 2 updates per cycle | 4.0 responses per cycle | bench workload, 87f384d |
| Latency | at most 6 cycles | 5 cycles | bench, 87f384d |
| Clock at SS, placed | 1.250 ns | WNS +1.7 ps in a clean build, +3.7 ps with no setup repair (estimates, placement parasitics) | r09, r08, 87f384d |
| Clock at SS, after the tree | 1.250 ns | setup -1.5 ps, hold +1.9 ps (miss by 1.5 ps, estimate) | r10, 87f384d |
| Placed cells | about 48,000 | 45,360 after the clock tree, 41,968 after placement, taps aside | r10, 87f384d |
| Macros | 16 | 16 | r08, 87f384d |
| Starting utilization | 52% | 52.0% (core 200.0 x 118.8 um) | r03, 7c943d4 |
| Aspect ratio | about 1.7 | 1.68 | r03, 7c943d4 |
| Routing congestion | routable on M1 to M7 | 123 global-route overflows after placement, not yet routed | r10, 87f384d |
| core_clk insertion | at most 350 ps | 394.2 ps latest, 360.5 ps mean (miss) | r10, 87f384d |
| core_clk skew, flops and 24 macro pins | at most 80 ps | 71.1 ps | r10, 87f384d |
| axi_clk insertion | at most 420 ps | 345.9 ps | r10, 87f384d |
| Hold buffers | under 10% of cell area | 2.7% | r10, 87f384d |
| SLVT cells | at most 35% | 2.6% | r10, 87f384d |
| Scan | eight chains | 8 chains of 801 or 802 flops, shift simulation passes | r07, 7c943d4 |
| Static IR drop | at most 2% per rail | not measured, no routed database | |
| Sign-off at both corners | SIGNOFF PASS | not run, no routed database | |
| Bench, coverage, mutants | pass | pass: 100% of lines and branches, 29 of 30 and 20 of 20 mutants | signoff, 87f384d |

## Documents

| Document | Content |
| --- | --- |
| doc/specification.rst | The plan as the block's specification: pipeline, memories, floorplan, clocking, budgets |
| doc/interface.rst | Ports, registers and the behaviour seen at them, cycle by cycle |
| doc/design_review.rst | Faults found in the plan, their fixes and the runs that cover them |
| doc/integration.rst | Notes for chip integration |
| runs/ | Table of runs and a record of each run that decided something |
| tb/README.md | Testbench runs |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout, with the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. Nothing is
fetched at build time.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It takes about 14 minutes at 4 threads (run r09). It runs the sign-off
command's lock, design, bench, coverage and mutants checks on the RTL,
builds the flow through global and detailed placement,
holds the placed design to the floorplan and scan targets
(`scripts/check_floorplan.tcl`, which is also shown failing on a rotated
macro), runs `signoff run --early` on the placed database, and runs the
four-state simulation in both reset release orders (also shown failing
without a reset).

`make signoff` is meant to rebuild every stage from a clean checkout to
GDS and run the full sign-off. It has not yet run to completion, because
no database has been routed. The project's own checks of targets that the
sign-off command does not measure are `make scan-shift`, `check-clocks`
(which also writes the per-sink clock arrival report), `check-cells` and
`fourstate`, each with a `-bad` target that shows it failing on a bad
input. Single stages are `make synth`, `floorplan`, `place`,
`cts`, `route`, `finish` and `gds`. A stage is redone when the content of
its inputs changes. build/ must be a link to a folder outside the
checkout, for example under /var/cache.

## Open items

Each miss stands in signoff/pending with its figure and cause. The main
ones are the core_clk insertion (latest arrival 394.2 ps against 350 ps),
1.5 ps of setup after the clock tree, and the missing routed database,
without which IR drop, DRC, LVS and the full sign-off have not been run. The locked
`cells = 96000` is twice the specification's planned size and is listed
as well.

Weaknesses found so far are listed where they apply: the mutants that
survive only add idle macro reads or register loads (tb/README.md), and
at the full rate 78% of responses lose a bank, so only 1.4% of the
workload's responses are confident (doc/design_review.rst, R6 and C1).

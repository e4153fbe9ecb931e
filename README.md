# Vieste-VP

Vieste-VP is the value predictor of one core of a 96-core server chip. It
answers four prediction requests and takes two training updates in every
cycle, without backpressure, and returns each response five cycles after
its request. A first-level table of 1,024 folded value histories in eight
register-file macros and a second-level table of 1,024 values in eight
SRAM macros are indexed per slot, and a 24-entry speculative window in
flip-flops supplies the history of instances still in flight. The block
is one flat level, `vieste_vp`, in ASAP7 at 800 MHz at the slow corner.

![Routed block, macro row on the south edge (run r13)](doc/images/vieste_vp_routed.png)

The block is **not signed off**. The first full pass (run r13, RTL of
87f384d, flow of a636fac and 6df619b) reached GDS and ran the whole
sign-off, which ends in SIGNOFF FAIL with 24 checks passed and ir, drc,
slack and electrical failed. The table below gives each target of the
specification against the latest measured figure, with the run that gave
it (see runs/) and the commit it was built from.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Rate | 4 requests and 2 updates per cycle | 4.0 responses per cycle | r13 sign-off bench, 87f384d |
| Latency | at most 6 cycles | 5 cycles | bench, 87f384d |
| Setup at SS, 1.250 ns | slack at least 0 | +12.6 ps (extracted, after the ECO) | r13, 6df619b |
| Hold at SS and FF | slack at least 0 | -4.5 ps at FF in func, -6.6 ps in shift (miss) | r13, 6df619b |
| Slew | at most 320 ps | 179 pins over, worst 916 ps (miss) | r13, 6df619b |
| Placed cells | about 48,000 | 45,987, taps aside | r13, 6df619b |
| Macros | 16 | 16 | r13 |
| Starting utilization | 52% | 52.0% (core 201.744 x 118.8 um) | r10, 87f384d |
| Final utilization | | 56.8% | r13 |
| Aspect ratio | about 1.7 | 1.70 | r10, 87f384d |
| Routing | M1 to M7, no violation | no router marker, 704,918 um of wire | r13, 6df619b |
| DRC | no class beyond a stock block's | 201 markers in 55 of 273 windows, power via stacks (miss) | r13, 6df619b |
| LVS | pass | pass | r13, 6df619b |
| core_clk insertion | at most 350 ps | 437.8 ps latest, extracted (miss) | r13, 6df619b |
| core_clk skew, flops and 24 macro pins | at most 80 ps | 172.5 ps (miss) | r13, 6df619b |
| axi_clk insertion | at most 420 ps | 405.5 ps | r13, 6df619b |
| Hold buffers | under 10% of cell area | 3.03% | r13, 6df619b |
| SLVT cells | at most 35% | 8.07% | r13, 6df619b |
| Scan | eight chains | 8 chains of 800 or 801 flops, shift simulation passes on the final netlist | r13, 6df619b |
| Static IR drop | at most 2% per rail | 3.06% VDD, 2.56% VSS at 40 um bumps (miss) | r13, 6df619b |
| Sign-off at both corners | SIGNOFF PASS | SIGNOFF FAIL: ir, drc, slack, electrical | r13, 6df619b |
| Bench, coverage, mutants | pass | pass: 100% of lines and branches, 29 of 30 and 20 of 20 mutants | r13 sign-off, 87f384d |

The RTL is frozen at 87f384d, and so is the outline: core 201.744 x
118.8 um, die 206.064 x 123.12 um (25,370.6 um2), recorded in
flow/outline.tcl. A change to the RTL now needs a reason from a report,
a review or a failing test.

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

It takes about 15 minutes at 4 threads (a clean clone of ffd5c3e). It runs the sign-off
command's lock, design, bench, coverage and mutants checks on the RTL,
builds the flow through global and detailed placement,
holds the placed design to the floorplan and scan targets
(`scripts/check_floorplan.tcl`, which is also shown failing on a rotated
macro), runs `signoff run --early` on the placed database, and runs the
four-state simulation in both reset release orders (also shown failing
without a reset).

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views (`make views`: LEF, Liberty per corner, netlists, SPEF and
SDC), runs the full sign-off command and then the project's own checks
of targets that the command does not measure: `make scan-shift`,
`check-clocks` (which also writes the per-sink clock arrival report),
`check-cells` and `fourstate`, each with a `-bad` target that shows it
failing on a bad input. It has not yet been run from a clean checkout;
the stages of run r13 were run one by one in one build folder. Single
stages are `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`,
`eco`, `finish`, `gds` and `views`, and `make picture` draws the routed
block. A stage is redone when the content of its inputs or the thread
count changes, so one build folder must always be made with the same
THREADS. build/ must be a link to a folder outside the checkout, for
example under /var/cache.

## Open items

Each miss stands in signoff/pending with its figure and cause. The main
ones, all from run r13, are the 179 pins over the slew limit on long nets
rewired after the last repair, hold misses of 4.5 and 6.6 ps at the fast
corner, 201 DRC markers in the M6 pads and V7 cuts of the M5 to M8 power
via stacks, a static drop of 3.06% at the L1 register files, and the
core_clk insertion (437.8 ps) and skew (172.5 ps, from early macro clock
taps). The locked `cells = 96000` is twice the specification's planned
size, and the locked macro power is added to the macros' own Liberty
power; both are listed as well.

Run r14 (f0f916a) adds delay stages to early macro clock taps, a larger
hold margin and a slew repair after the last incremental route. Its
sign-off met setup (+11.0 ps) and hold (+3.9 ps) in every mode and corner
and cut the slew misses to 149 pins (worst 403 ps), and check_clocks gave
a skew of 103.7 ps. The checks that read its final netlist could not run,
because each new delay buffer had the name of its output net, which
0c911ee corrects (runs/r14_clock_taps_slew.rst). r13 stays the full pass
of record.

Weaknesses found so far are listed where they apply: the mutants that
survive only add idle macro reads or register loads (tb/README.md), and
at the full rate 78% of responses lose a bank, so only 1.4% of the
workload's responses are confident (doc/design_review.rst, R6 and C1).

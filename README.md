# Vieste-VP

Vieste-VP is the value predictor of one core of a 96-core server chip. It
answers four prediction requests and takes two training updates in every
cycle, without backpressure, and returns each response five cycles after
its request. A first-level table of 1,024 folded value histories in eight
register-file macros and a second-level table of 1,024 values in eight
SRAM macros are indexed per slot, and a 24-entry speculative window in
flip-flops supplies the history of instances still in flight. The block
is one flat level, `vieste_vp`, in ASAP7 at 800 MHz at the slow corner.

![Routed block, macro row on the south edge (run r15)](doc/images/vieste_vp_routed.png)

The closing run is r15: one `make signoff` from a clean checkout of
da5bf7c into an empty build folder, at 8 threads, which took 111 minutes
from synthesis to the end of the own checks. The sign-off command passes
every check on its database (SIGNOFF PASS with `--release`, once its
figures were recorded, see below). One target of the specification is still missed:
the core_clk insertion delay, 440.8 ps against 350 ps. So the block is
**not signed off** against its specification, although the sign-off
command passes. Release 1.0 (doc/release.rst) delivers it with that miss
stated.

The table below gives each target against run r15, on the commit it was
built from; runs/ holds the record of each run.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Rate | 4 requests and 2 updates per cycle | 4.0 responses per cycle | r15 sign-off bench, 87f384d |
| Latency | at most 6 cycles | 5 cycles | bench, 87f384d |
| Setup at SS, 1.250 ns | slack at least 0 | +12.8 ps extracted (-16.7 ps before the ECO's 362 SLVT swaps) | r15, da5bf7c |
| Hold at SS, TT and FF, both modes | slack at least 0 | +3.1 ps at FF | r15, da5bf7c |
| Slew and capacitance | at most 320 ps, Liberty limits | 0 pins over, worst 310.8 ps | r15, da5bf7c |
| Placed cells | about 48,000 | 48,164 | r15, da5bf7c |
| Macros | 16 | 16 | r15 |
| Starting utilization | 52% | 52.0% (core 201.744 x 118.8 um) | r10, 87f384d |
| Final utilization | | 57.9% | r15, da5bf7c |
| Die area | at most 25,371 um2 | 25,370.6 um2 (206.064 x 123.12 um) | r15 |
| Routing | M1 to M7, no violation | no router marker, 706,483 um of wire, 804,970 vias | r15, da5bf7c |
| DRC | no class beyond a stock block's | none in the 55 of 273 windows the deck ran on | r15, da5bf7c |
| LVS | pass | pass | r15, da5bf7c |
| core_clk insertion | at most 350 ps | 440.8 ps latest, 408.0 ps mean, extracted (miss) | r15, da5bf7c |
| core_clk skew, flops and 24 macro pins | at most 80 ps | 73.0 ps | r15, da5bf7c |
| axi_clk insertion | at most 420 ps | 398.9 ps | r15, da5bf7c |
| Port skew (sign-off) | at most 62.5 ps | 29.6 ps | r15, da5bf7c |
| Hold buffers | under 10% of cell area | 4.51% | r15, da5bf7c |
| SLVT cells | at most 35% | 5.25% | r15, da5bf7c |
| Scan | eight chains | 8 chains of 800 or 801 flops, shift simulation passes on the final netlist | r15, da5bf7c |
| Static IR drop | at most 2% per rail | 1.263% VDD, 1.245% VSS at 103.1 mW, 40 um bumps | r15, da5bf7c |
| Views | LEF, Liberty per corner, netlist, SPEF, SDC | built and checked from the r15 database | r15, c28df14 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks passed (runs/r15_signoff.txt); the run inside `make signoff` failed only `record`, which still held r13's figures | r15, f59b650 |
| Bench, coverage, mutants | pass | pass: 100% of lines and branches, 29 of 30 and 20 of 20 mutants | r15 sign-off, 87f384d |

The RTL is frozen at 87f384d, and so is the outline, recorded in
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

It takes about 12 to 15 minutes at 4 threads (737 s on a clean clone of
e605816). It runs the sign-off
command's lock, design, bench, coverage and mutants checks on the RTL,
builds the flow through global and detailed placement,
holds the placed design to the floorplan and scan targets
(`scripts/check_floorplan.tcl`, which is also shown failing on a rotated
macro), runs `signoff run --early` on the placed database, and runs the
four-state simulation in both reset release orders (also shown failing
without a reset).

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views (`make views`: LEF, Liberty per corner, netlists, SPEF and
resolved SDC, with their check), runs the full sign-off command and then
the project's own checks of targets that the command does not measure:
`make scan-shift`, `check-clocks` (which also writes the per-sink clock
arrival report), `check-cells`, `fourstate` and the views check, each
with a `-bad` target that shows it failing on a bad input. It fails while
check-clocks fails on the core_clk insertion. Run r15 is one such run
from a clean checkout at 8 threads (111 minutes). Single stages are
`make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco`,
`finish`, `gds` and `views`, and `make picture` draws the routed block.
A stage is redone when the content of its inputs or the thread count
changes, so one build folder must always be made with the same THREADS.
build/ must be a link to a folder outside the checkout, for example
under /var/cache.

## Open items

The core_clk insertion delay is the one target still missed, and it
stands in signoff/pending with its figure and cause. The latest sinks
arrive at 440.8 ps at SS on the extracted database, and the mean is
408.0 ps. The clock enters on the south edge, and its trunk to the first
tree level takes about 190 ps; below it, the builder matches the ungated
registers to the gated branches with eight delay buffers. Runs r10, r14,
r15 and r16 tried SLVT tree buffers, delay stages on the macro taps, a
trim of the ungated branch and clock wire values fitted to extraction
(runs/r16_clock_wire_fit.rst, which made it worse and was reverted). A
wider or upper-layer trunk and a shallower tree below the clock gates
are not yet tried.

The sign-off command's DRC runs its deck on 55 of the die's 273 windows;
the rest were not checked. The SRAMs have typical-only views, so every
figure that rests on them (macro paths, macro power, IR drop) is an
estimate.

Weaknesses found so far are listed where they apply: the mutants that
survive only add idle macro reads or register loads (tb/README.md); at
the full rate 78% of the workload's responses lose a bank, so only 1.4%
are confident; and when the four requests of a cycle are one fetch
group, the L2 hash puts them in one bank, so 84.6% lose a bank and 0.2%
are confident (doc/design_review.rst, section 2).

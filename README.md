# Vieste-VP

Vieste-VP is the value predictor of one core of a 96-core server chip. It
answers four prediction requests and takes two training updates in every
cycle, without backpressure, and returns each response five cycles after
its request. A first-level table of 1,024 folded value histories in eight
register-file macros and a second-level table of 1,024 values in eight
SRAM macros are indexed per slot, and a 24-entry speculative window in
flip-flops supplies the history of instances still in flight. The block
is one flat level, `vieste_vp`, in ASAP7 at 800 MHz at the slow corner.

![Floorplan of run r31: cells, the macro row on the south edge, M8 and M9 straps and the pins by bus](doc/images/vieste_vp_routed.png)

Three releases are kept, each rebuilt from its own commit
(doc/release.rst, section 4.3). **Release 2.0 is signed off.** It changes
how training shares the banks with the requests (Vieste-VP block
specification, section 10): training keeps the sets of its last three L1
writes in a ring for each L1 bank and reads a bank only for a set not
held there, the L2 bank is the L1 bank of the address, and an L2 write
equal to the last write of its bank is skipped. It is built from its RTL
through sign-off in release 1.1's outline, with its pins, pin order,
macro placement and port budgets, so it replaces 1.1 at the chip without
change to the LEF. Run r31, one `make signoff THREADS=10 CORES=10` from a clean
checkout of c03acd8, built it; with its views committed, `signoff run
--release` on that build gave SIGNOFF PASS with 30 checks
(runs/r31_signoff.txt), and every own check passed
(runs/r31_release20.rst).

Release 1.1 (run r24, 1ca70cc) is signed off: SIGNOFF PASS with
`--release` (30 checks, runs/r24_signoff.txt). Release 1.2, an
engineering change on 1.1's database that changed the L2 bank selection
(run r28, 08fa994), is not signed off: its grouped confident share was
0.0015 against 0.014, which release 2.0 now meets.

The table below gives each target against run r31 (release 2.0), from its `--release` sign-off run and the own checks on its final database.

| Target | Specification | Measured (run r31, release 2.0) |
| --- | --- | --- |
| Rate | 4 requests and 2 updates per cycle | 4.0 responses per cycle (sign-off bench) |
| Latency | at most 6 cycles | 5 cycles |
| Setup at SS, 1.250 ns | slack at least 0 | +12.9 ps extracted |
| Hold at SS, TT and FF, both modes | slack at least 0 | +9.2 ps at FF |
| Slew and capacitance | at most 320 ps, Liberty limits | 0 pins over, worst 306.1 ps |
| Placed cells | about 48,000 | 60,016 logic cells (59,137 at synthesis) |
| Macros | 16 | 16 |
| Die area | at most 25,371 um2 | 25,370.6 um2 (206.064 x 123.12 um), frozen |
| Starting utilization | 52% | **57.5%, open** (release 1.1's outline kept; signoff/pending) |
| Final utilization | | 66.0% |
| Routing | M1 to M7, no violation | sign-off: 0 violations, 0 shorts (808,980 um of wire); the router's own report keeps 1 marker (open items) |
| DRC, LVS | pass | pass (DRC on windows of the die) |
| core_clk insertion | at most 350 ps | 341.9 ps latest (a macro clock pin) |
| core_clk skew, flops and 24 macro pins | at most 80 ps | 62.1 ps |
| axi_clk insertion | at most 420 ps | 360.8 ps |
| Clock slew at TT (sign-off) | at most 60 ps | 52.7 ps |
| Port skew (sign-off) | at most 62.5 ps (core_clk), 125 ps (axi_clk) | 16.6 ps core_clk, 37.9 ps axi_clk |
| Hold buffers | under 10% of cell area | 7.20% |
| SLVT cells | at most 35% | 2.99% |
| Scan | eight chains | 8 chains of 1,059 or 1,060 flops, shift simulation passes on the final netlist |
| Static IR drop | at most 2% per rail | 1.186% at 105.4 mW |
| Views | LEF, Liberty per corner, netlist, SPEF, SDC | LEF byte-equal to release 1.1's; models within 1.86 ps (SS) and 2.63 ps (FF) of the block |
| Grouped confident share (2.0 goal) | at least 0.014 | 0.0150 (1.2: 0.0015) |
| Workload confident share (2.0 goal) | at least 0.014 | 0.0478 (1.2: 0.0135) |
| Grouped lost-bank share (2.0 goal) | at most 0.5706 | 0.3474 |
| Workload lost-bank share (2.0 goal) | at most 0.7764 | 0.5847 |
| Sign-off command | SIGNOFF PASS | **SIGNOFF PASS** with `--release`, 30 checks |

The RTL of release 2.0 is that of fd536c5. The outline is frozen since
release 1.0 and recorded in flow/outline.tcl.

## Documents

| Document | Content |
| --- | --- |
| doc/specification.rst | The plan as the block's specification: pipeline, memories, floorplan, clocking, budgets |
| doc/interface.rst | Ports, registers and the behaviour seen at them, cycle by cycle |
| doc/design_review.rst | Faults found in the plan, their fixes and the runs that cover them |
| doc/integration.rst | Datasheet for chip integration: outline, pins, clocks, budgets, power, scan |
| doc/release.rst | Release notes: releases 1.0, 1.1, 1.2 and 2.0, their views, the command that rebuilds each, and what is open |
| views/ | LEF abstract and derated SS and FF timing models of release 2.0 (`make views`); the LEF is that of release 1.1 |
| doc/images/ | Floorplan, routed crops at the core_clk entry and slot 0, global-route congestion by direction, clock tree and placement by unit (runs r31 and r24; `make picture`, `make pictures`) |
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

It takes about 9 minutes at 4 threads (539 s on a clean clone of c03acd8, with an empty HOME). It runs the sign-off command's lock, design, bench, coverage
and mutants checks on the RTL, builds the flow through global and
detailed placement, holds the placed design to the floorplan and scan
targets (`scripts/check_floorplan.tcl`, which is also shown failing on a
rotated macro and on a stale row of signoff/pending), runs `signoff run
--early` on the placed database, runs the four-state simulation in both
reset release orders (also shown failing without a reset), and times
the SRAM setup and hold checks of both SDCs on a small netlist
(`scripts/check_sdc_derate.tcl`, also shown failing when the SRAM
derates cover the cell delays only).

`make signoff` builds the release of the checkout from a clean checkout
to GDS and the hand-off views (`make views`: LEF, Liberty per corner,
netlists, SPEF and resolved SDC, with their check), runs the full
sign-off command and then the project's own checks of targets that the
command does not measure: `make scan-shift`, `check-clocks` (which also
writes the per-sink clock arrival report), `check-cells`, `fourstate`
and the views check, each with a `-bad` target that shows it failing on
a bad input. It fails while the sign-off run finds views or figures
other than the committed ones. Run r31 is one such run from a clean checkout at 10 threads (about 125 minutes). Single stages are `make
synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco`, `finish`,
`gds` and `views`; `make picture` draws the routed block and `make
pictures` the clock tree, the placement by unit and the congestion maps.
`scripts/report_ports.tcl` gives the worst setup slack of each group of
ports for the integration notes. A stage is redone when the content of
its inputs or the thread count changes, so one build folder must always
be made with the same THREADS. build/ must be a link to a folder outside
the checkout, for example under /var/cache.

## Open items

Release 2.0 keeps release 1.1's outline, so that it drops into 1.1's
place, and starts at 57.5% utilization (61.5% after placement) against
the 52% of the requirements and the floorplan check's 60%; the item
stands in signoff/pending (Vieste-VP block specification, section 10).

The finish stage's router keeps one M2 spacing marker of its own between
slew_net_0, the net of its one slew buffer, and the obstruction of an
L2 value macro, after three rounds of routing that net again.
Sign-off's routing check reads 0 violations on the same layout. The
ECO's 0.072 um spacing rule sent that net on a detour past the macro;
routed again without the rule, in a separate session on r31's database,
it left no marker. The flow is unchanged, so that release 2.0 rebuilds
as it was built (runs/r31_release20.rst).

The trunk rule's nets run on M4 and M5, as in release 1.1: the global
router gives every clock net that drives no register clock pin the clock
layer range of flow/setup.tcl (M4 to M7) and chose the lower pair (run
r25 tried M6 to M7 at global route only).

The sign-off command's DRC runs its deck on windows of the die; the rest
were not checked. The SRAMs have typical-only views, so every figure
that rests on them (macro paths, macro power, IR drop) is an estimate.

Weaknesses found so far are listed where they apply: one mutant, the L2
tag macro enable held at 1, survives, since an extra idle read is not
seen at the ports (tb/README.md); at the full rate 58% of the workload's
responses and 35% of a fetch group's still lose a bank; and the group
check of the banks run covers the cases listed in tb/README.md only.

# Vieste-VP

Vieste-VP is the value predictor of one core of a 96-core server chip. It
answers four prediction requests and takes two training updates in every
cycle, without backpressure, and returns each response five cycles after
its request. A first-level table of 1,024 folded value histories in eight
register-file macros and a second-level table of 1,024 values in eight
SRAM macros are indexed per slot, and a 24-entry speculative window in
flip-flops supplies the history of instances still in flight. The block
is one flat level, `vieste_vp`, in ASAP7 at 800 MHz at the slow corner.

![Floorplan of run r33 (release 2.1; release 2.2 was not drawn): cells, the macro row on the south edge, M8 and M9 straps and the pins by bus](doc/images/vieste_vp_routed.png)

Five releases are kept, each rebuilt from its own commit
(doc/release.rst, section 5.3). **Release 2.2 is signed off**: on run r39, with its views committed, `signoff run --record` gave SIGNOFF PASS with 29 checks (runs/r39_signoff.txt), `--release` gave SIGNOFF PASS with 30 (runs/r39_release_signoff.txt), and every own check passed. Release 2.2 changes how
training raises an L2 confidence (Vieste-VP block specification,
section 12): training keeps the two L2 entries of each bank that it
wrote last, and an increment of a kept entry with the same tag and value
counts from the kept confidence, so instances that read an entry before
training wrote it each raise it by one step. The grouped confident share
is 0.0155 against the goal of 0.014, which release 2.1 missed with
0.0079. It is built from its RTL through sign-off in release 1.1's
outline, with its pins, pin order, macro placement and port budgets, and
its LEF is byte-equal to 1.1's. Run r38, one `make gds views
THREADS=10` from a clean checkout of c3ada51 up to the detailed route
and with the flow of 7e9cfb5 from the ECO stage on, built it; run r39
redid its finish stage onward with the flow of f18201a
(runs/r39_release22.rst).

Release 2.1 (runs r32 and r33, 846ba8c) is not signed off: its grouped
confident share was 0.0079. Release 2.0 (run r31, c03acd8) is signed off with SIGNOFF PASS under
`--release` (runs/r31_signoff.txt), but carries the three faults that
2.1 repairs. Release 1.1 (run r24, 1ca70cc) is signed off. Release 1.2,
an engineering change on 1.1's database (run r28, 08fa994), is not. Its
ECO scripts, patch and sign-off configuration stay in eco/, outside the
build and CI, and run at commit 08fa994, where the configuration sits in
signoff/.

The table below gives each target against run r39 (release 2.2), from its sign-off run and the own checks on its final database.

| Target | Specification | Measured (run r39, release 2.2) |
| --- | --- | --- |
| Rate | 4 requests and 2 updates per cycle | 4.0 responses per cycle (sign-off bench) |
| Latency | at most 6 cycles | 5 cycles |
| Setup at SS, 1.250 ns | slack at least 0 | +10.7 ps extracted |
| Hold at SS, TT and FF, both modes | slack at least 0 | +3.7 ps |
| SRAM setup and hold checks | derated by 10% | 55 ps in both modes (`make check-sdc-derate`) |
| Slew and capacitance | at most 320 ps, Liberty limits | 0 pins over (sign-off); worst 318.3 ps in the flow's final report |
| Placed cells | about 48,000 | 60,994 logic cells (60,637 at synthesis), 9,753 um2 |
| Macros | 16 | 16 |
| Die area | at most 25,371 um2 | 25,370.6 um2 (206.064 x 123.12 um), frozen |
| Starting utilization | 52% | **58.7%, open** (release 1.1's outline kept; signoff/pending) |
| Final utilization | | 67.9% |
| Routing | M1 to M7, no violation | sign-off: 0 violations (836,621 um of wire) |
| DRC, LVS | pass | pass (DRC on 55 of 273 windows of the die) |
| core_clk insertion | at most 350 ps | 338.8 ps latest |
| core_clk skew, flops and 24 macro pins | at most 80 ps | 60.8 ps |
| axi_clk insertion | at most 420 ps | 404.6 ps |
| Clock slew at TT (sign-off) | at most 60 ps | pass |
| Hold buffers | under 10% of cell area | 7.19% |
| SLVT cells | at most 35% | 6.95% |
| Scan | eight chains | 8 chains, shift simulation passes on the final netlist (1,377 cycles) |
| Static IR drop | at most 2% per rail | pass (sign-off ir) at 106.4 mW |
| Views | LEF, Liberty per corner, netlist, SPEF, SDC | LEF byte-equal to release 1.1's; models within 1.85 ps (SS) and 1.53 ps (FF) of the block |
| Grouped confident share (goal) | at least 0.014 | 0.0155 (2.1: 0.0079) |
| Workload confident share (goal) | at least 0.014 | 0.0478 (2.1: 0.0470) |
| Grouped lost-bank share (goal) | at most 0.5706 | 0.3646 |
| Workload lost-bank share (goal) | at most 0.7764 | 0.5867 |
| Sign-off command | SIGNOFF PASS | **SIGNOFF PASS** (`--release`, 30 checks) |

The RTL of release 2.2 is that of fba1864. The outline is frozen since
release 1.0 and recorded in flow/outline.tcl.

## Documents

| Document | Content |
| --- | --- |
| doc/specification.rst | The plan as the block's specification: pipeline, memories, floorplan, clocking, budgets |
| doc/interface.rst | Ports, registers and the behaviour seen at them, cycle by cycle |
| doc/design_review.rst | Faults found in the plan and in releases, their fixes and the runs that cover them |
| doc/integration.rst | Datasheet for chip integration: outline, pins, clocks, budgets, power, scan |
| doc/release.rst | Release notes: releases 1.0, 1.1, 1.2, 2.0, 2.1 and 2.2, their views, the command that rebuilds each, and what is open |
| views/ | LEF abstract and derated SS and FF timing models of release 2.2 (`make views`); the LEF is that of release 1.1 |
| doc/images/ | Floorplan, routed crops at the core_clk entry and slot 0, global-route congestion by direction, clock tree and placement by unit (runs r33, r31 and r24; `make picture`, `make pictures`) |
| runs/ | Table of runs and a record of each run that decided something |
| eco/ | Release 1.2's ECO, kept outside the build and CI; it runs at commit 08fa994 |
| tb/README.md | Testbench runs |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout, with the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. Nothing is
fetched at build time.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It takes about 15 minutes (874 s at 4 threads on a clean clone of f18201a, with an empty HOME, beside a layout run). It runs the sign-off command's lock, design, bench, coverage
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
other than the committed ones. Run r31 was one such run from a clean checkout at 10 threads (about 125 minutes). Single stages are `make
synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco`, `finish`,
`final`, `gds` and `views`; `make picture` draws the routed block and `make
pictures` the clock tree, the placement by unit and the congestion maps.
`scripts/report_ports.tcl` gives the worst setup slack of each group of
ports for the integration notes. A stage is redone when the content of
its inputs or the thread count changes, so one build folder must always
be made with the same THREADS. build/ must be a link to a folder outside
the checkout, for example under /var/cache.

## Open items

Releases 2.0 to 2.2 keep release 1.1's outline, so that they drop into
1.1's place. Release 2.2 starts at 58.7% utilization (62.2% after
placement) against the 52% of the requirements and the floorplan
check's 60%. The item stands in signoff/pending.

Release 2.2 was not built by one clean `make signoff`: run r38 built it
from a clean checkout of c3ada51 to the detailed route and took the ECO
stage onward from the flow of 7e9cfb5, and run r39 redid the finish
stage onward with the flow of f18201a, each on a copy of the build
folder (runs/r39_release22.rst). The flow inputs up
to the route are equal in c3ada51 and f18201a. The integration notes
and the pictures in doc/images still give release 2.1's run r33.

The trunk rule's nets run on M4 and M5, as in release 1.1: the global
router gives every clock net that drives no register clock pin the clock
layer range of flow/setup.tcl (M4 to M7) and chose the lower pair (run
r25 tried M6 to M7 at global route only).

The sign-off command's DRC runs its deck on windows of the die; the rest
were not checked. The SRAMs have typical-only views, so every figure
that rests on them (macro paths, macro power, IR drop) is an estimate.

Weaknesses found so far are listed where they apply: one mutant, the L2
tag macro enable held at 1, survives, since an extra idle read is not
seen at the ports (tb/README.md); at the full rate 59% of the workload's
responses and 37% of a fetch group's still lose a bank; and the group
check of the banks run covers the cases listed in tb/README.md only.

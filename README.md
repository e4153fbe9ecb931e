# Vieste-VP

Vieste-VP is the value predictor of one core of a 96-core server chip. It
answers four prediction requests and takes two training updates in every
cycle, without backpressure, and returns each response five cycles after
its request. A first-level table of 1,024 folded value histories in eight
register-file macros and a second-level table of 1,024 values in eight
SRAM macros are indexed per slot, and a 24-entry speculative window in
flip-flops supplies the history of instances still in flight. The block
is one flat level, `vieste_vp`, in ASAP7 at 800 MHz at the slow corner.

![Floorplan of run r24: cells, the macro row on the south edge, M8 and M9 straps and the pins by bus](doc/images/vieste_vp_routed.png)

Two releases are kept. Release 1.1 is the block as built by run r24,
one `make signoff` from a clean checkout of 1ca70cc at 12 threads, and is
signed off: SIGNOFF PASS with `--release` (30 checks, runs/r24_signoff.txt),
every own check passing, every target of the specification met. Release
1.2 is an engineering change on 1.1's routed database that takes the L2
bank from the hash bits carrying pc[3:2], so that the four requests of a
fetch group meet four banks (Vieste-VP block specification, section 9).
It moves no cell. Run r28, one `make signoff` from a clean checkout at 12
threads, rebuilt release 1.1 equal to r24 (SIGNOFF PASS, 30 checks) and
built release 1.2 on it. Every own check passes on 1.2's database, and
every check of its sign-off configuration but the goals passes, routing,
DRC, LVS, timing and frozen layout included, but **release 1.2 is not
signed off**: one goal of the change stays open. Grouped requests are confident
on 0.0015 of responses against 0.014, because about half of them lose
their L1 bank to training, which no bank selection can change, so its
sign-off verdict is SIGNOFF OPEN with that goal in signoff/pending.

The table below gives each target against run r28 (release 1.2, built
on release 1.1's rebuilt database at 12 threads).

| Target | Specification | Measured (run r28, release 1.2) |
| --- | --- | --- |
| Rate | 4 requests and 2 updates per cycle | 4.0 responses per cycle (sign-off bench) |
| Latency | at most 6 cycles | 5 cycles |
| Setup at SS, 1.250 ns | slack at least 0 | +14.0 ps extracted |
| Hold at SS, TT and FF, both modes | slack at least 0 | +5.7 ps at FF |
| Slew and capacitance | at most 320 ps, Liberty limits | 0 pins over, worst 315.7 ps |
| Placed cells | about 48,000 | 49,158 (no cell added, removed or moved by the ECO) |
| Macros | 16 | 16 |
| Die area | at most 25,371 um2 | 25,370.6 um2 (206.064 x 123.12 um), frozen |
| Final utilization | | 58.5% |
| Routing | M1 to M7, no violation | no marker (727,317 um of wire, 839,117 vias) |
| DRC, LVS | pass | pass |
| core_clk insertion | at most 350 ps | 325.2 ps latest |
| core_clk skew, flops and 24 macro pins | at most 80 ps | 63.4 ps |
| axi_clk insertion | at most 420 ps | 321.3 ps |
| Port skew (sign-off) | at most 62.5 ps | 36.4 ps |
| Hold buffers | under 10% of cell area | 6.44% |
| SLVT cells | at most 35% | 3.33% |
| Scan | eight chains | 8 chains, shift simulation passes on the final netlist |
| Static IR drop | at most 2% per rail | 1.206% at 101.6 mW |
| Views | LEF, Liberty per corner, netlist, SPEF, SDC | LEF of 1.1; models of 1.2 from run r28 in views/eco1/, within 2.19 ps (SS) and 2.09 ps (FF) of the block |
| Grouped lost-bank share (1.2 goal) | at most 0.778 | 0.5706 (1.1: 0.846) |
| Grouped confident share (1.2 goal) | at least 0.014 | **0.0015, open** (1.1: 0.002) |
| Workload lost-bank share (1.2 goal) | at most 0.788 | 0.7764 |
| Workload confident share (1.2 goal) | at least 0.013 | 0.0135 |
| Sign-off command | SIGNOFF PASS | **SIGNOFF OPEN** with `--record`: 29 checks pass and one goal is open, in signoff/pending; `--release` fails on that goal (runs/r28_signoff.txt) |

The RTL of release 1.1 is frozen at 87f384d, and so is the outline,
recorded in flow/outline.tcl. Release 1.2's RTL is that RTL with
eco/l2_bank_select.patch applied.

## Documents

| Document | Content |
| --- | --- |
| doc/specification.rst | The plan as the block's specification: pipeline, memories, floorplan, clocking, budgets |
| doc/interface.rst | Ports, registers and the behaviour seen at them, cycle by cycle |
| doc/design_review.rst | Faults found in the plan, their fixes and the runs that cover them |
| doc/integration.rst | Datasheet for chip integration: outline, pins, clocks, budgets, power, scan |
| doc/release.rst | Release notes: releases 1.0, 1.1 and 1.2, their views and what is open |
| views/ | LEF abstract and derated SS and FF timing models of release 1.1 (`make views`), and release 1.2's models in views/eco1/ (`make eco-views`) |
| eco/ | Release 1.2: the RTL, model and testbench patch, the ECO script on the routed database and its make targets |
| doc/images/ | Floorplan, routed crops at the core_clk entry and slot 0, global-route congestion by direction, clock tree and placement by unit (run r24; `make picture`, `make pictures`) |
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

It takes about 11 minutes at the default 8 threads (629 s on a clean
clone of 82ba4e9, with an empty HOME). It runs the sign-off
command's lock, design, bench, coverage and mutants checks on the RTL
and, through the ECO's configuration, on the patched copy of release 1.2
(`make eco-function`),
builds the flow through global and detailed placement,
holds the placed design to the floorplan and scan targets
(`scripts/check_floorplan.tcl`, which is also shown failing on a rotated
macro), runs `signoff run --early` on the placed database, and runs the
four-state simulation in both reset release orders (also shown failing
without a reset).

`make signoff` rebuilds release 1.1 from a clean checkout to GDS and the
hand-off views, then release 1.2 (`make eco-gds eco-views`: the patched
copy of the sources in build/eco1/src, its synthesis, eco/bank_select.tcl
on 1.1's final database, GDS and views), and runs both sign-off
configurations and the own checks on both databases. For 1.1 it builds the
hand-off views (`make views`: LEF, Liberty per corner, netlists, SPEF and
resolved SDC, with their check), runs the full sign-off command and then
the project's own checks of targets that the command does not measure:
`make scan-shift`, `check-clocks` (which also writes the per-sink clock
arrival report), `check-cells`, `fourstate` and the views check, each
with a `-bad` target that shows it failing on a bad input. It fails while
the sign-off run finds views or figures other than the committed
ones. Run r24 is one such run from a clean checkout at 12 threads (105
minutes). Single stages are
`make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco`,
`finish`, `gds` and `views`, `make picture` draws the routed block and `make pictures` the clock tree and the placement by unit.
A stage is redone when the content of its inputs or the thread count
changes, so one build folder must always be made with the same THREADS.
build/ must be a link to a folder outside the checkout, for example
under /var/cache.

## Open items

Release 1.1 misses no target of the specification. Release 1.2 has one
open item in signoff/pending, the grouped confident share (0.0015
against 0.014), which needs a change of the training's L1 read or of
the arbitration, with more L1 read ports, not a bank selection
(specification, section 9.1). Run r26's two M4 spacing markers came from the detailed
router reading the trunk's routed wide wires at default width; the ECO
now patches those wires at their drawn size before it routes, and r28
routes clean (runs/r28_release12.rst). Release 1.1's finish stage has the
same blind spot, which its r24 database did not meet; a release that
rebuilds the block should patch there too.

The trunk rule's nets run on M4 and M5: the global router
gives every clock net that drives no register clock pin the clock layer
range of flow/setup.tcl (M4 to M7) and chose the lower pair. A range of
M6 to M7 (run r25, global route only) moved the root and first-level
nets up and the first level 11.8 ps earlier, but the entry net stayed on
M5 and the hold estimate got 19.9 ps worse, so it is left for a release
that rebuilds the block.

The sign-off command's DRC runs its deck on windows of the die;
the rest were not checked. The SRAMs have typical-only views, so every
figure that rests on them (macro paths, macro power, IR drop) is an
estimate.

Weaknesses found so far are listed where they apply: the mutants that
survive only add idle macro reads or register loads (tb/README.md); at
the full rate 78% of the workload's responses lose a bank, so only 1.4%
are confident; with one fetch group a cycle, 57% of the responses still
lose a bank in release 1.2 (85% in 1.1), mostly their L1 bank to
training; and the group check of the banks run covers groups of one
history only (tb/README.md).

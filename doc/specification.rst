..  ------------------------------------------------------------------
..  specification.rst  Vieste-VP block specification
..  ------------------------------------------------------------------

=============================
Vieste-VP block specification
=============================

1 Design
========

Vieste-VP is the value predictor of one core of a 96-core server chip. It
takes four prediction requests and two training updates in every cycle,
without backpressure, and answers each request five cycles after it is
presented. It is implemented flat as one level, ``vieste_vp``, in ASAP7
at 800 MHz at the slow corner (SS, 0.63 V, 100 C). It holds 16 SRAM
macros. The behaviour at its ports and registers is given in the
Vieste-VP interface document, and this document gives the structure, the
floorplan, the clocking and the budgets behind it.

A prediction has two levels. The first-level (L1) table keeps, for each
instruction address, a history of its last four values folded to 42
bits. The second-level (L2) table is indexed by a hash of the address and
that history, and holds the value that followed the history last time,
with a confidence. Instances still in flight have not retired, so a
request takes its history from the newest older instance of the same
address in the pipeline or in the speculative window whenever one is
close enough.

2 Parameters and names
======================

The fixed names and values are listed in the table below.

=============================  ===============================================
Item                           Value
=============================  ===============================================
Level and top module           vieste_vp
Module prefix                  vp\_
Clocks                         core_clk (port, 1.250 ns), axi_clk (2.500 ns)
Modes                          func, shift (core_clk at 10.0 ns)
Resets                         core_rst_n, axi_rst_n, active low
WINDOW_ENTRIES                 24 (8 to 24, a multiple of 4)
Latency                        5 cycles from request to response
=============================  ===============================================

3 Pipeline
==========

A request presented in cycle ``n`` passes the stages below. The same
numbering is used for training, whose stages are T1 to T3.

=====  =====================================================================
Stage  Work
=====  =====================================================================
S0     Port registers for requests, training and squash
S1     L1 bank select, crossbar and arbitration, L1 read. Predecessor
       search against S2, S3, S4 and the window. Window data of a match
       and the address folds are registered
S2     L1 tag compare at the bank and return. Predecessor select (L1,
       S4 bypass, newest window group, registered window data), history
       shift, L2 bank, index and tag hash
S3     L2 crossbar and arbitration, training first. L2 read or write
S4     L2 data return, tag and confidence compare, response formed. The
       group is written to the window at the end of the cycle and
       bypassed to S2
S5     Response port registers drive the pins
=====  =====================================================================

The loop from L2 read data, through the shift and hash, back to the L2
address is two cycles long. S4 data reaches the S2/S3 register in the
same cycle, and the S3 crossbar reaches the macro in the next. A
predecessor at distance 2 is therefore served by the bypass, and a repeat
one cycle later finds its predecessor in the newest window group. One
stage of the six-cycle bound is spare. It is reserved for S2, between the
L1 return and the shift, should that path not fit.

3.1 Loop budget
---------------

The loop is budgeted below at the slow corner with 5% derate and 40 ps
of setup uncertainty. The macro figures come from the kit's typical-only
views derated by 10%, so they are estimates.

================================  ====  ================================  ====
S4 part of the loop               ps    S3 part of the loop               ps
================================  ====  ================================  ====
L2 clock to output (218 + 10%)    240   Address register clock to Q       110
Bank-to-slot return, 160 um       150   Arbitration and 6:1 crossbar      140
Usable decision and shift         200   Wire to the bank, 120 um          120
Select and hash                   150   Macro setup (50 + 10%)            55
Setup, uncertainty, derate        130   Uncertainty and derate            100
Total of 1,250                    870   Total of 1,250                    525
================================  ====  ================================  ====

4 Units
=======

The units are listed in the table below. Each is one or more ``vp_``
modules. Macros, clock gates and synchronizers are reached only through
the wrappers ``vp_sram_l1``, ``vp_sram_l2_value``, ``vp_sram_l2_tag``,
``vp_clock_gate`` and ``vp_reset_sync``.

==========================  ==========================================================
Unit                        Content
==========================  ==========================================================
L1 history table            Four banks interleaved by address bits, two ways each, one
                            fakeregfile_128x64 (1R1W) per way, tag compare at the bank
L2 value table              Four banks, each one fakeram_256x64 (value) and one
                            fakeram7_256x32 (valid, confidence, tag), single port
Speculative window          WINDOW_ENTRIES entries in flip-flops, written a group of
                            four per cycle, searched by all four slots in S1
History shift and hash      One per slot, folds the predecessor's value into its
                            history and hashes it with the address
Bank crossbars              Slot to bank and back for both levels
Training unit               Two updates per cycle. Reads and rewrites L1, writes L2
Response stage              Confident decision, context, response registers
AXI4-Lite registers         CONTROL, THRESHOLD, STATUS and five counters
Clock divider               Toggle register and clock gate that make axi_clk
Sweep                       Writes zero words into all 16 macros after a core reset
==========================  ==========================================================

4.1 Memories
------------

The macros are listed in the table below. There are 24 macro clock pins.

===================  =====  ==============  =============  ==========================
Macro                Count  Size (um)       Clock pins     Use
===================  =====  ==============  =============  ==========================
fakeregfile_128x64   8      8.36 x 33.60    rclk, wclk     L1 way, one per bank and way
fakeram_256x64       4      16.72 x 42.00   clk            L2 value, one per bank
fakeram7_256x32      4      8.36 x 42.00    clk            L2 tag word, one per bank
===================  =====  ==============  =============  ==========================

Macro contents are not reset. The sweep writes whole zero words into all
of them after each core reset, so that no unknown word is ever used. The
kit's simulation models merge a write into the old word and give the
register file a single port, so the project has its own models in which
a write replaces the word and read data holds until the next read.

4.2 Training and the L1 read
----------------------------

Training shifts the actual result into the matching way's history of
the current L1 set and writes the set back. It keeps the words of the
sets of its last three writes in each bank in a ring of registers, and
reads the bank only for a set that is not in its ring. Such a read takes
the port ahead of the requests, and a request that loses the port is
answered not confident. Writes made at the edge on which a read is
sampled are forwarded to the update, and training slot 1 follows slot 0
when both touch one set. The way is
chosen from the current tags, so one address never occupies both ways
of a set.

The L2 write is decided from the context alone, so the L2 read port is
never used by training. Training keeps the two entries of each bank that
it wrote last. A write that confirms a saturated entry is skipped, and
so is a write equal to a kept entry, so that neither takes a bank from a
request. An increment of a kept entry counts from the kept confidence
rather than the context's (section 12). The L2 bank is the L1 bank of the
address, so four consecutive 4-byte instructions never meet on an L2
bank.

5 Clocks, resets and modes
==========================

core_clk enters at the south edge. axi_clk is made inside the block by a
toggle register on core_clk that drives the enable of a clock gate, so
both domains share one root and every path between them is timed as
synchronous in both directions. The SDC defines axi_clk as a generated
clock on the gate's output, with edges 1, 2 and 5 of core_clk. The toggle
is the ``axi_phase`` output, which tells the master which core_clk edges
are axi_clk edges.

Each reset input enters a two-flip-flop synchronizer in its own domain,
and the logic behind it uses synchronous reset, since no ASAP7 scan
flip-flop has an asynchronous reset. Every clock gate but the divider's is
held open while the logic behind it is in reset, so that the synchronous
reset reaches it. While the core reset is asserted, the divider's gate
is held open as well, so axi_clk runs at the core rate and the AXI4-Lite
domain is reset with the core.

Full scan is inserted after synthesis in eight balanced chains. Flops are
mapped to DFFHQN types, swapped to SDFH by script and stitched in
placement order. Every clock gate's test enable is driven by ``scan_en``,
so in shift mode every register, the AXI4-Lite domain included, is
clocked by core_clk. The ``shift`` mode sets scan_en to 1 by case
analysis, and ``func`` sets it to 0.

5.1 Clock targets
-----------------

The clock targets are given in the table below.

=============================================  ================
Target                                         Limit
=============================================  ================
core_clk insertion delay                       350 ps
core_clk skew, flops and 24 macro clock pins   80 ps
axi_clk insertion delay through the divider    420 ps
Hold buffers                                   10% of cell area
SLVT cells                                     35% of cells
=============================================  ================

The macro clock pins are taken off the clock net before the tree is
built, and each is hung on the register tree afterwards with its own
driver, at an arrival chosen from the setup and hold of its paths. A
macro clock pin does not load the tree like a flop, so moving its arrival
moves setup and hold of the macro paths together.

6 I/O budgets
=============

The port budgets count from the mean clock arrival at the registers.

=====================  ===========  =========  ============================
Interface              Clock        Delay      Remaining for the block
=====================  ===========  =========  ============================
Request inputs         core_clk     500 ps     750 ps to the port register
Training inputs        core_clk     560 ps     690 ps
Squash inputs          core_clk     500 ps     750 ps
Response outputs       core_clk     625 ps     625 ps from the register
AXI4-Lite in and out   axi_clk      1,000 ps   1,500 ps
=====================  ===========  =========  ============================

7 Floorplan
===========

The planned size of the block is about 48,000 placed cells and 16 SRAM
macros. The sign-off size bar is set from a ceiling of 96,000 cells,
twice the planned size, so that a change of synthesis settings cannot
fail it; the planned size is the one that sizes the outline.

The block is a rectangle about 1.7 times as wide as it is tall, sized
for 52% starting utilization. Utilization is counted as standard-cell
area plus macro area over core area. The outline is fixed at RTL freeze
from the first synthesis of the full design. The RTL was frozen at
commit 87f384d, and a later change to it needs a reason from a report, a
review or a failing test.

7.1 Outline
-----------

The outline was derived from the synthesis of the RTL at 24 window
entries and fixed at RTL freeze (RTL of 87f384d, run r10), and
flow/outline.tcl holds it for every later floorplan. The table below
gives the derivation. The die adds a margin of 2.16 um on
every side of the core.

==============================  ===================
Item                            Value
==============================  ===================
Standard cells after synthesis  6,010.9 um2
Macros                          6,460.6 um2
Core at 52.0%                   201.744 x 118.8 um
Core area                       23,967 um2
Die                             206.064 x 123.12 um
Die area                        25,370.6 um2
Aspect ratio                    1.70
==============================  ===================

7.2 Pins
--------

The north edge carries every wide interface, 1,167 pins, in the order of
the neighbour's pins. From the west corner they run slot 0 (request,
response, training), slot 1 (request, response, training), slot 2
(request, response), slot 3 (request, response) and the squash at the
east end. Within an interface the fields follow the port table, each bus
LSB first. Pins alternate between M5 and M7 and are spread evenly, 0.171
um apart on average, so each layer carries a pin every 0.34 um against
track pitches of 0.048 and 0.064 um. The south edge carries the clock,
resets, scan, AXI4-Lite, axi_phase and axi_reset_out_n.

7.3 Macros and logic
--------------------

The 16 macros stand in one row along the south edge of the core, bank 0
in the west. Every macro has its pins on one side edge, so the macros are
placed in mirrored pairs (MY and R0) facing a pin channel, and
neighbouring pairs stand back to back. Banks 0 and 1 place their L2 pair
west of their L1 pair, and banks 2 and 3 the other way round, so that the
four L1 pairs, which the training read-modify-write path joins, sit
toward the middle of the row.

The first proposal put the banks in four clusters in two rows across the
middle, L2 north and L1 south. The macros block M1 to M4, so that
arrangement left M6 as the only horizontal layer across a cluster, and
global routing after placement overflowed 13,362 times (run r03). With
one row on the south edge, every horizontal layer is free over the logic,
and the overflow fell to 63 (run r07).

The logic fills one region north of the row. Each slot's port registers
sit under that slot's pins, the window and the shift logic in the middle,
and the training unit under the training pins. Macros are placed in R0
or MY, on the manufacturing grid, with halos.

7.4 Placement
-------------

The placer aims at a density of 0.60 and keeps one site free on each
side of every cell, which spreads the M1 pins for access from M2. At a
density of 0.72 the logic packed into the middle above the macro row and
global routing kept 392 overflows there (run r11). At 0.60 with the
padding, global routing ends with no overflow (run r12).

8 Power
=======

Signals route on M1 to M7, and M8 and M9 carry power. The static IR drop
is at most 2% per rail with the estimated macro powers (2.0 mW per
fakeram_256x64, 1.2 mW per fakeram7_256x32 and 1.5 mW per
fakeregfile_128x64, 24.8 mW in all) added to the workload's power. The
macro clusters draw more than the block average, so the grid and the bump
pitch are sized for them.

The macro power estimates are added to the power of each macro's own
Liberty view, whose clock pins draw 54.5 mW at 800 MHz (run r13); they
do not replace it. This is the more severe of the two readings, and the
2% limit holds at that sum (102.8 mW for the whole block in run r13).

8.1 Bumps and feed points
-------------------------

The block is fed from micro-bumps through its M9 straps. The bumps of
each rail stand on a square lattice of 40 um pitch, and the VSS lattice
is offset from the VDD lattice by half a pitch in both axes. Each bump is
a 16 um pad and feeds the M9 straps of its rail under the pad, at their
crossings with the M8 straps of the same rail. The place of the block on
the chip's lattice is not fixed yet, so sign-off uses the phase that gave
the largest drop at the macro row. The pattern is given in the table
below, and scripts/power_sources.tcl writes its feed points for sign-off.

======================  ==========================
Item                    Value
======================  ==========================
Bump pitch, each rail   40 um
VSS lattice offset      20 um in x and in y
Pad                     16 x 16 um
First VDD bump          (10.0, 0.0) um on the die
Bumps on the die        20 VDD, 15 VSS
Feed points             135 VDD, 135 VSS, on M9
======================  ==========================

The pitch is set by the macro row, which draws 3.2 W/mm2 with the macro
powers above, against 2.6 W/mm2 for the block as a whole. Half of the 2%
limit is left for the chip levels above the bumps, and 40 um is the
widest pitch that keeps the row near that half. The estimate for each
pitch is given in the table below, as the worst of eight lattice phases.
It was computed with analyze_power_grid on the clock-tree database of
run r10, with sign-off's sheet resistance of 0.401 ohm per square on M8
and M9, a supply of 0.7 V, the typical-corner cell power at the default
activity (38.5 mW) and the macro powers above, 63.3 mW in all.

===============  ===================  ====================
Feed             Macro row, VDD/VSS   Whole block, VDD/VSS
===============  ===================  ====================
Every M9 strap   0.54% / 0.66%        0.78% / 0.87%
30 um pitch      0.97% / 1.00%        1.22% / 1.18%
40 um pitch      1.00% / 1.11%        1.70% / 1.90%
50 um pitch      1.59% / 1.67%        1.91% / 2.77%
60 um pitch      2.05% / 2.53%        2.37% / 2.53%
===============  ===================  ====================

Note that sign-off adds the macro powers to the power that the macros'
Liberty views give, whose clock pins draw 53.9 mW at 800 MHz. With that
total (117.2 mW) the L1 register files drop 1.50% on VDD with every
strap fed, and the 40 um pattern gives an estimated 3.09% on VDD and
2.60% on VSS. Meeting the limit on that count needs a denser grid over
the macro row, not a finer bump pitch.

8.2 Grid
--------

The grid carries straps on every layer from M5 up, and each via joins
two neighbouring layers where their straps cross. No via stack needs an
intermediate pad, which on M6 and M7 may be at most 0.544 um wide. The
straps are given in the table below.

=====  ===========  ========  =============  ==============
Layer  Direction    Width     Pitch, core    Pitch, macros
=====  ===========  ========  =============  ==============
M1     horizontal   0.018 um  0.54 um        rails only
M2     horizontal   0.018 um  0.54 um        rails only
M5     vertical     0.12 um   5.4 um         2.16 um
M6     horizontal   0.288 um  10.8 um        4.32 um
M7     vertical     0.544 um  10.8 um        5.4 um
M8     horizontal   1.6 um    5.4 um         5.4 um
M9     vertical     1.6 um    5.4 um         5.4 um
=====  ===========  ========  =============  ==============

The macro pitches follow from the current of one L1 register file, the
densest load of the block. It draws 8.6 mA from each rail (6.0 mW, run
r13) through M4 supply stripes 0.768 um apart across its 8.36 um width.
At the core pitch one or two M5 straps of 0.12 um (3.9 ohm per um) cross
it, each fed only where an upper strap crosses, so a strap carried about
a milliampere over up to 5 um, and the worst register file dropped
21.4 mV on VDD (3.06%, run r13). With M5 at 2.16 um and M6 at 4.32 um
over the macros, about eight M5 straps and eight M6 straps share that
current, and each M5 segment carries about 0.1 mA over 2 um. M8 and M9
carry power only, so their pitch is set by the bumps: at 5.4 um each
16 um pad covers two or three straps of its rail in each direction, and
feeds the mesh at four to nine points instead of one or two.

The grid was first judged on the routed database of run r13 with the new
straps laid over its wiring. Sign-off's drop check then read 1.25% on
VDD and 1.23% on VSS (3.06% and 2.56% with the old grid), the worst
macro dropping 5.9 mV on VDD and 7.8 mV on VSS and the worst cells
8.8 mV at the north edge, and its design rule check found no judged
rule broken in the 55 windows it ran.

9 Release 1.2 engineering change
================================

Release 1.2 changes the L2 bank selection for grouped requests. In
release 1.1 the bank is ``l2_hash[1:0]``, whose address part folds
pc[1:0] with pc[11:10] and the bits above. For 4-byte instructions
pc[1:0] is 0, so the four requests of one fetch group with equal
histories meet in one L2 bank. Release 1.2 takes the bank from
``l2_hash[3:2]``, which carry pc[3:2], and the index from
``{l2_hash[9:4], l2_hash[1:0]}`` (Vieste-VP interface and behaviour,
section 4.4). The hash, the tag, the L1 selection and the arbitration are
unchanged. The L1 bank already uses pc[3:2], so the L1 side needs no
change.

The change is a permutation of bits that are already registered, so it
is made on the routed 1.1 database without new cells. In each request
slot the functional loads of ``s3_l2_hash`` bits 0 and 1 trade places with
those of bits 2 and 3. The T3 training registers are named after the bank
and index they drive, so there the data inputs trade places, and every
register keeps the name that synthesis of the patched RTL gives it. Scan
inputs and scan outputs stay on their nets, so the chains are unchanged.
The RTL, reference model and testbench change was eco/l2_bank_select.patch,
and eco/bank_select.tcl made the change on the database (both at
08fa994; release 2.0 takes a different selection into its RTL, section 10).

9.1 Predicted figures
---------------------

The reference model alone (the testbench's model-only build, seed 1,
2,000 measured cycles) predicted the figures in the table below before
the patched RTL was run. The patched RTL then gave the same figures in
every run of the testbench.

================================  ========  ===========  ============
Figure                            1.1       1.2 model    Goal of 1.2
================================  ========  ===========  ============
Workload, lost a bank             0.778     0.7764       at most 0.788
Workload, confident               0.014     0.0135       at least 0.013
Fetch group, lost a bank          0.846     0.5706       at most 0.778
Fetch group, confident            0.002     0.0015       at least 0.014
================================  ========  ===========  ============

The grouped confident share is held down by bank losses, not by the
workload's values. With no request losing a bank the model reaches
0.0683 on the fetch-group run, but with only the L2 losses removed it
reaches 0.0067, and with only the L1 losses removed 0.0049. About half of
the grouped responses lose their L1 bank to training, which reads the
L1 bank of its own address in every cycle. No L1 or L2 selection can
change that, because the four requests of a group cover all four L1
banks and each training read takes one of them. Training's L2 writes
also rise from 0.64 to 1.11 a cycle, since a trained pair at pc and
pc+4 now meets two banks and slot 1 no longer drops its write. A
request whose predecessor lost a bank was incomplete in release 1.2, and
so was every later instance of its chain (section 11 repairs this).

The goal of 0.014 confident grouped responses therefore needs a change
of the training's L1 read or of the arbitration, with more read ports,
which an engineering change on the 1.1 layout cannot make. It stays
open in release 1.2 with the predicted figure.

10 Release 2.0
==============

Release 2.0 changes how training shares the banks with the requests, so
that grouped requests keep the banks they need. It is a new base release,
built from its RTL through sign-off, and stays a drop-in replacement for
release 1.1 with the same outline, pins, pin order, macro placement and
port budgets. The outline was sized for a starting utilization of 52%.
Release 2.0 starts at 57.5% in it (59,153 cells at synthesis against
49,148, run r29), so that requirement is not met, and the flow's
placement density of 0.60 and the floorplan check's ceiling of 60% after
placement are kept.

Three changes are made together. The rings and the L2 bank leave every
entry that training writes as in release 1.2, so they act only through
the banks that requests win. A skipped L2 write leaves its entry as it
was, but it also leaves the bank free, so training slot 1 can then write
an entry of that bank where release 1.2 would have dropped its write
(interface specification, section 6.2).

- L1 rings. The training unit keeps the words of the sets of its last
  three writes in each L1 bank, in a ring of three places a bank. A set
  written again moves to the newest place, so a bank written three times
  in a row for one set holds that set alone. An update
  of a set in its ring, or of a set that training writes at the edge that
  ends its read cycle, takes its words from there and reads no bank. Most
  updates of a running loop find their set. In the whole fetch-group run
  (3,378 cycles, warm-up included) 4,428 of 6,016 updates found their set
  held, and grouped responses lose their L1 bank 0.13 of the time in the
  measured cycles.
- L2 bank by address. The L2 bank is ``pc[1:0] ^ pc[3:2]``, the L1 bank,
  and the index is ``l2_hash[9:2]``. The four requests of a group then
  cover the four L2 banks whatever their histories, when they are four
  consecutive 4-byte instructions. With release 1.2's hash bits about 8%
  of the grouped responses met a bank taken by another request.
- L2 write skip. The unit keeps the last L2 write of each bank, and skips
  a write equal to it in index, tag word and value. Instances of one loop
  that are trained from the same stale context write the same word, and
  252 writes were skipped in the whole fetch-group run.

The cost is about 2,070 registers: 1,620 for the words and sets of the
rings, 420 for the last L2 writes, and valid bits, pointers and the ring
place carried from T1 to T2. A ring has one write port, since two
training slots never write one bank at one edge, and one read port in T2
for the same reason, so its entries load from a decoded pointer.

10.1 Predicted figures
----------------------

The reference model alone (the testbench's model-only build, seed 1,
2,000 measured cycles) predicted the figures in the table below before
the RTL of release 2.0 was written. The workload and fetch-group runs
are those of releases 1.1 and 1.2, unchanged.

================================  ======  ======  ============  =============
Figure                            1.1     1.2     2.0 model     Goal of 2.0
================================  ======  ======  ============  =============
Fetch group, confident            0.002   0.0015  0.0150        at least 0.014
Fetch group, lost a bank          0.846   0.5706  0.3474        at most 0.5706
Workload, confident               0.014   0.0135  0.0478        at least 0.014
Workload, lost a bank             0.778   0.7764  0.5847        at most 0.7764
Responses per cycle               4.0     4.0     4.0           4.0
================================  ======  ======  ============  =============

In the measured cycles of the fetch-group run no grouped request loses a
bank to another request. 0.125 of the responses lose the L1 bank to a
training read of a set not in its ring, and 0.305 lose the L2 bank to a
training write. 0.490 of the responses win both banks but have a
predecessor that is not usable, so the confident share stays low in
absolute terms. In release 2.0 an incomplete instance made every later
instance of its chain incomplete. Section 11 gives the figures of release
2.1, which repairs this.

10.2 Alternatives
-----------------

The alternatives below were run in the same model, on the same runs.
Each figure is the fetch-group confident share. The first four were
measured with the first form of the ring, one ring of 16 sets for all
banks, which gave the same 0.0154 as rings of four places a bank.

- L1 update formed from the context, with an L1 read only where the
  request had lost its L1 bank: 0.0006. No request lost its L1 bank, but
  the context holds the speculative history, which carries a zero for
  every predecessor that was not usable. Written back to L1 it spoiled the
  histories of later requests, and L2 hits fell from 0.21 to 0.18 of the
  responses (whole run, warm-up included) against the ring. It was left
  for the ring, which writes exactly the entry of release 1.1.
- A request served from a training write to its own L2 entry in the same
  cycle: no gain. Such a meeting served 0.4% of the responses.
- Each of the three changes of release 2.0 alone, or two of them: the
  ring alone gives 0.0047, the ring and the skip 0.0053, the ring and the
  L2 bank by address 0.0085, and the bank and the skip without the ring
  0.0034. With no request losing an L1 bank at all, release 1.2's L2
  selection gives 0.0049, so no change of the L1 side alone can reach the
  goal. All three are needed.
- Ring sizes, with the other two changes: rings of two, three, four and
  eight places a bank gave 0.0124, 0.0150, 0.0154 and 0.0154. Three
  places meet the goal with a quarter fewer ring registers than four,
  and were taken for area, since the outline is release 1.1's.
- One ring of 16 sets for all banks, in which a set kept its place when
  written again: the same figures, but 68,883 cells at synthesis against
  49,148 for release 1.1, since each place could take either slot's words
  and either slot could read any place. Its clock-gate enables waited for
  the match of the pending sets against every place and missed by 330 ps
  after the clock tree in a trial build. The rings per bank fill in order
  of writing, so an enable decodes a pointer alone.

10.3 Loop budget
----------------

The L2 bank now comes from ``pc`` bits that are registered at S1, so the
S3 arbitration no longer waits for the hash. The loop of section 3.1
keeps its path from the L2 read data through the shift and hash to the
index, which is unchanged, and its arbitration term of 140 ps shrinks to
the crossbar select of the index. The ring lookup adds 7-bit compares
against the 12 places and 9-bit compares against the two pending and the
two T2 sets to the T1 path, all from registers, from the
training port registers to the L1 read address, which had 215 ps of
slack in run r28 at the slow corner with ideal clocks.

11 Release 2.1
==============

Release 2.1 repairs three faults of release 2.0 and is built from its RTL
through sign-off on the outline, pins and macro placement of release 2.0.

- Predecessor value. A repeat at distance 2 or more shifts in its
  predecessor's predicted value whenever the predecessor won its L2 bank
  and hit, complete or not. Each instance carries a gap of 0 to 4 shifts
  until its history holds no missing value (interface specification,
  section 4.6), so a chain is complete again after four usable instances.
  In release 2.0 the value was shifted in only from a complete
  predecessor, so one lost bank or L2 miss left every later instance of a
  loop incomplete and zero-filled for as long as the address recurred.
  The gap costs 2 bits in each window entry and in S2 to S4 of each slot,
  72 registers.
- L1 ageing. A new L1 entry starts at confidence 1, and the way that it
  does not replace loses one step of confidence (interface specification,
  sections 4.3 and 6.1). In release 2.0 a confidence changed only when its
  own address trained, so a set whose two ways reached 3 kept a dead way
  until a core reset. The change is in the T2 update logic alone.
- Macro check derate. The setup and hold times of the SRAM pins are
  derated by 10% in both modes (55 ps against the views' 50 ps), as the
  loop budget of section 3.1 counts. The SDC of release 2.0 derated only
  the macro cell delays, which leaves OpenSTA's timing checks at 1.0.

11.1 Predicted figures
----------------------

The reference model alone (the testbench's model-only build, seed 1,
2,000 measured cycles) gives the figures in the table below, and the RTL
of release 2.1 gives the same figures in every run of the testbench.

================================  ======  ======  =============  =============
Figure                            1.1     2.0     2.1            Goal
================================  ======  ======  =============  =============
Fetch group, confident            0.002   0.0150  0.0079         at least 0.014
Fetch group, lost a bank          0.846   0.3474  0.3666         at most 0.5706
Workload, confident               0.014   0.0478  0.0470         at least 0.014
Workload, lost a bank             0.778   0.5847  0.5856         at most 0.7764
Responses per cycle               4.0     4.0     4.0            4.0
================================  ======  ======  =============  =============

The grouped confident share misses its goal. The repair shifts real
values into histories that release 2.0 filled with zeros, so the grouped
instances spread over more L2 entries. L2 hits fall from 0.233 to 0.141
of the grouped responses (trace of the model-only run, measured cycles),
and 105 L2 writes are skipped in the whole run against 252, so training
takes more L2 banks. The share of responses that win both banks but are
incomplete stays at 0.485 against 0.489, because in this run few chains
see four usable instances in a row. The L1 ageing changes none of the
four figures. With no request losing a bank the model reaches 0.0551
against 0.0751 for release 2.0.


12 Release 2.2
==============

Release 2.2 changes how training raises an L2 confidence, so that grouped
requests reach the confident share of section 10.1 again. It is built
from its RTL through sign-off on the outline, pins and macro placement of
release 2.0.

In the fetch-group run an instruction of a loop body of 2 to 6 groups
comes back every 2 to 6 cycles. The update of an instance presented in
cycle ``n`` is presented four cycles after its response and writes L2 at
edge ``n+13``, so one to four later instances of the same instruction
read the entry before that write. Each of them carries the same l2_conf
in its context and writes the same confidence, so the confidence rises
by one step only once in every two to five correct instances. In
release 2.1, 356 of the grouped responses of trained instructions with
repeating values were complete, won both banks and hit in L2, but stayed
at or below the threshold, against 63 confident ones (model-only run
with counters added for the purpose, which are not kept).

The training unit already kept the last L2 write of each bank to skip a
repeated one. Release 2.2 keeps the last two written entries of each bank,
and an increment of a kept entry with the same tag and value counts from
the kept confidence (interface specification, section 6.2). A skip is
then made against either kept entry. The second entry costs 420
registers, 105 bits in each bank.

12.1 Predicted figures
----------------------

The reference model alone (the testbench's model-only build, seed 1,
2,000 measured cycles) gives the figures in the table below.

================================  ======  ======  =============  =============
Figure                            2.0     2.1     2.2            Goal
================================  ======  ======  =============  =============
Fetch group, confident            0.0150  0.0079  0.0155         at least 0.014
Fetch group, lost a bank          0.3474  0.3666  0.3646         at most 0.5706
Workload, confident               0.0478  0.0470  0.0478         at least 0.014
Workload, lost a bank             0.5847  0.5856  0.5867         at most 0.7764
Responses per cycle               4.0     4.0     4.0            4.0
================================  ======  ======  =============  =============

12.2 Alternatives
-----------------

The alternatives below were run in the same model on the fetch-group run,
with the model changed for each and the change not kept. Each figure is
the grouped confident share.

- Kept entries with the increment rule: one entry, which is release 2.1's
  storage, gives 0.0095, and two, three and four give 0.0155, 0.0194 and
  0.0211. Two entries meet the goal for 420 registers, and each further
  entry costs as many again in an outline that already starts above its
  utilization target (section 10).
- Two kept entries that only skip equal writes: 0.0083.
- The increment rule applied also to a write after an L2 miss whose kept
  entry already holds its tag and result: 0.0155 with two entries, no
  gain.
- No increment above the threshold, with release 2.1's single entry:
  0.0071. Few entries reach the threshold, so few writes are saved.
- No L2 write after a miss from an instance whose L1 entry is at
  confidence 0: 0.0059. The lost-bank share falls to 0.2467, but
  instructions with repeating values lose their L1 confidence to every
  lost bank and are then not written either.

..  ------------------------------------------------------------------
..  r25_trunk_layers.rst  Trunk on M6 and M7 by the clock layer range
..  ------------------------------------------------------------------

==================================================
r25 Trunk on M6 and M7 by the clock layer range
==================================================

In run r24 the nets of the trunk rule (flow/cts.tcl, Trunk wiring) run
on M4 and M5, although the rule gives them wider wires on M6 and M7. The
global router applies the range of ``set_routing_layers -clock`` to
clock nets, and flow/setup.tcl sets it to M4 to M7. Run r25 narrows the
range to M6 and M7 and repeats the global-route stage alone:

::

    set_routing_layers -signal M2-M7 -clock M6-M7

The stage (flow/groute.tcl, unchanged) ran at 4 threads from r24's
clock-tree database, rebuilt from f2f979a at 12 threads, and each clock
net's layers were read from the guides in the saved database. As the
baseline, the unchanged stage ran at 4 threads from the same database.
It gave r24's global-route reports exactly (groute_timing.txt and
clock_trunk_groute.txt), so the comparison below holds at either thread
count. Release 1.1's flow is not changed.

1 Nets that take the range
==========================

The router gives the clock range to the clock nets that drive no
register clock pin (OpenSTA's is_register_clock). These are the trunk,
the upper tree levels, the nets that feed only clock-gate copies, and
the taps of the eight L1 write clocks (wclk), which the regfile's
Liberty does not mark as register clocks. Nets that drive a flop or
another macro clock pin keep M2 to M7. The counts after the first
global route and after the whole stage are listed below.

=========================================  ===========  ===========
Clock nets (823)                           First route  End of stage
=========================================  ===========  ===========
Drive no register clock pin                198          198
Of these, wholly on M6 and M7              162          156
Drive a register clock pin, on M6 and M7   1            1
=========================================  ===========  ===========

The 36 nets of the first route that kept some wire below M6 are 24
nets to clock-gate copies, 9 of the 16 fourth-level nets, two taps and
one delay net, with 0.6 to 88 um each below M6. The net that drives a
register clock pin and still ran on M6 and M7 alone is the tap of the
L2 bank 0 tag macro (clock_tap_17). Six nets left the range during
the stage's incremental routes, the entry net (clock_entry) among them.
It drives ``delaybuf_0_``, the head of the register branch that
flow/clock_trim.tcl rebuilds inside an incremental route, and it ended
on M5. All clock
nets together had 573 um of their 18,049 um of guides on M6 and M7 in
r24, and 4,069 of 18,066 um in r25.

2 Trunk layers
==============

Each trunk net's wire by layer, from the global-route guides (um), is
given in the table below.

=======================  ===================================  ==================================
Net                      r24 (-clock M4-M7)                   r25 (-clock M6-M7)
=======================  ===================================  ==================================
core_clk (port)          M4 2.3, M5 10.8, M6 14.8, M7 26.2    M6 5.7, M7 37.0
clock_entry              M4 12.0, M5 45.6                     M2 3.4, M3 0.6, M4 8.6, M5 44.5,
                                                              M7 1.1
clknet_0_core_clk        M4 70.1, M5 0.6                      M6 70.1, M7 0.6
clknet_1_0_0_core_clk    M4 21.1, M5 22.2                     M6 21.7, M7 22.2
clknet_1_1_0_core_clk    M4 19.4, M5 32.5                     M6 19.4, M7 32.5
=======================  ===================================  ==================================

3 Results at global route
=========================

The figures of both runs at the end of the stage are compared below.
Stage delays come from flow/clock_report.tcl on global-route
parasitics at SS with the SDC's derate. Hold is the flow's figure with
both corners loaded, where the AXI4-Lite read data registers show misses
that the fast corner alone does not have (runs.rst).

=====================================  ====================  ====================
Figure                                 r24                   r25
=====================================  ====================  ====================
Port net, length (on M6 and M7)        58.1 um (42.8 um)     46.7 um (46.7 um)
Entry buffer out                       83.6 ps               70.9 ps
Entry net, length (on M6 and M7)       60.4 um (0.0 um)      61.6 um (1.7 um)
Root stage                             35.2 ps               37.1 ps
Root net, length (on M6 and M7)        73.0 um (0.0 um)      73.0 um (73.0 um)
First-level stage                      34.2 ps               33.2 ps
First tree level out                   153.0 ps              141.2 ps
Setup, worst                           \-195.8 ps            \-139.5 ps
Setup, TNS                             \-19.0 ns             \-15.5 ns
Hold, worst (s_axi_rdata[27])          \-60.5 ps             \-80.3 ps
Hold, worst of core_clk                +7.6 ps               +7.6 ps
Hold buffers of the stage              6                     28
Setup repair                           538 Vt swaps, 100 up  642 Vt swaps, 121 up
Overflow, first route                  0 (11 extra rounds)   0 (10 extra rounds)
Gcells over capacity, end of stage     0                     0
Mean usage outside the macros, H / V   68.3% / 55.9%         68.3% / 56.2%
Worst slew                             512.1 ps              489.0 ps
Design area                            14,032 um2            14,036 um2
=====================================  ====================  ====================

The port net took a shorter path, wholly on M6 and M7, which brings the
entry buffer's output 12.7 ps earlier. The root and first-level stages
changed by 1 to 2 ps each way, and the first tree level's output came
11.8 ps earlier. The worst setup path moved from request_slot[3] to
request_slot[2]. The 56 ps that setup gained is more than the earlier
clock explains and comes with a different repair, so it is not counted
as a gain of the trunk.
The two-corner hold estimate on the AXI4-Lite read data registers got
worse by 19.9 ps, and the hold repair added 22 more buffers.

4 Not checked
=============

Detailed route, the ECO, extraction and sign-off were not run, so the
insertion delay, the skew and hold at FF with one corner loaded are not
known for r25. The trunk rule's 0.16 um wires on M6 and M7 have not been
through the detailed router or the DRC deck. The loss of the range in
incremental routes was seen on six nets and its cause was not traced.
No other range (M5 to M7, for example) was tried. The setting is noted
for the next release that rebuilds the block, to be judged on a full
run, since the entry net stays on M5 and the hold estimate got worse.

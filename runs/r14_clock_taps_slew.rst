..  ------------------------------------------------------------------
..  r14_clock_taps_slew.rst  Macro clock taps, slew and hold margins
..  ------------------------------------------------------------------

==========================================
r14 Macro clock taps, slew and hold margin
==========================================

Run r13 missed the core_clk skew by 92 ps, because the macro clock pins of
L1 bank 2 were clocked at 265 ps against a register mean of 347 ps. Near
those banks the trunk had no net within 40 ps of the target, and the
taps aimed at a mean that left out the SDC's late derate. r13 also ended
with 179 pins over the slew limit on long nets that the incremental route
after repair had rewired, and with hold misses of 4.5 and 6.6 ps at the
fast corner.

r14 starts from r13's placement (RTL of 87f384d, 8 threads) with three
changes. A macro tap whose trunk net arrives early gets one BUFx4 delay
stage for each 20 ps it is short, and the taps aim at the registers'
mean with the derate and without the AXI4-Lite registers. Repair after
global routing keeps 10 ps of setup margin and 20 ps of hold margin, and
slew and capacitance are repaired once more after the last incremental
route.

The figures after the tree and after global routing are compared with
r13 in the table below, both with estimated parasitics.

=============================  ===========  ===========
Figure                         r13          r14
=============================  ===========  ===========
Skew over every sink           117.6 ps     66.8 ps
Latest sink                    381.5 ps     376.9 ps
Earliest macro clock pin       263.9 ps     328.7 ps
Macro taps with delay stages   0            6 of 25
Global-route overflow          0            0
Setup before repair            \-183.2 ps   \-263.7 ps
Setup after repair             \-94.5 ps    \-116.8 ps
Hold after repair              \-39.3 ps    +2.4 ps
Worst slew after repair        916 ps       414 ps
=============================  ===========  ===========

The skew target of 80 ps is met after the tree, and global routing left
no hold miss, but the latest sink is still 27 ps over 350 ps and setup
after global routing is 22 ps worse than in r13. Detailed routing
converged to no violation (40,747 after its first pass), and the ECO
stage took extracted setup from -190.3 ps to +11.0 ps with 2,549 SLVT
swaps.

The whole sign-off ran on the result and ended in SIGNOFF FAIL with 16
checks passed. Setup and hold passed in every mode at every corner
(+11.0 ps and +3.9 ps), routing passed with no marker, and the slew
misses fell to 149 pins at SS with a worst of 403 ps (r13: 179 pins,
916 ps). The DRC markers of the power via stacks are as in r13 (199).
Three port registers of slot 0 missed the clock check's port skew (67.9
ps against 62.5 ps). Every check that reads the final netlist (gatesim,
equiv, rtl, structure, crossings, power and ir) could not run, because
each delay stage buffer had the same name as its output net, so the
netlist could not be read (yosys: cannot add cell clock_tap_11_delay_0),
and the eight stage nets had no parasitics. The buffers are renamed in
0c911ee, which has not been run yet.

scripts/check_clocks.tcl on the extracted database gives a core_clk
latest arrival of 426.2 ps (r13 437.8) and a skew of 103.7 ps over flops
and macro pins (r13 172.5), both still over their targets, and axi_clk
341.4 ps. Hold cells are 4.31% of cell area and SLVT cells 8.50%.

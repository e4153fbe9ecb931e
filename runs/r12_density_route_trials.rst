..  ------------------------------------------------------------------
..  r12_density_route_trials.rst  Placement density and global route
..  ------------------------------------------------------------------

========================================
r12 Placement density and global routing
========================================

The r11 route kept 392 global-route overflows in the centre, where the
placer had packed the logic at a density of 0.72, and its detailed route
stopped at 16,636 violations, most of them end-of-line keep-outs and
shorts on M2 beside the pins. Four settings were tried from the r10 power
grid database, each to global route with the new repair step. All four
used the RTL of 87f384d and ran on 4 threads (d on 8 from a's tree).

===  =======  =======  ======================  =========  ========  =========  ========
Run  Density  Padding  Global-route reduction  Place WNS  CTS WNS   CTS hold   Overflow
===  =======  =======  ======================  =========  ========  =========  ========
a    0.60     1 site   M2 0.50, M3 0.35, 0.20  +4.2 ps    +0.5 ps   +12.7 ps   129
b    0.60     none     M2 0.50, M3 0.35, 0.20  +3.7 ps    +0.1 ps   +8.3 ps    stopped
c    0.66     1 site   M2 0.50, M3 0.35, 0.20  +2.3 ps    \-9.0 ps  \-37.5 ps  stopped
d    0.60     1 site   0.25 on M2 to M7        as a       as a      as a       0
===  =======  =======  ======================  =========  ========  =========  ========

The larger reductions on M2 and M3 made the router spend its 30 rounds
on the last overflows (about 20 minutes) and pushed the wiring upwards
and around, to 873,139 um against 814,344 um with the flat reduction.
Before repair, a read -418.3 ps of setup slack at global route and d
-183.2 ps. b and c were stopped once a had shown this, and c had already
missed hold after the tree.

.. code-block:: text

   a  Total  2984407  1270298  42.56%  5 / 2 / 129
   d  Total  3112331  1191918  38.30%  0 / 0 / 0

The repair after global route in d brought setup to +0.03 ps at 272
resized cells (209 of them to a faster threshold voltage). After the
hold repair and the incremental global route the estimate read -94.5 ps
setup and -39.3 ps hold. The setup misses are a slot's s2 window history
registers and the L2 write data, whose nets were rerouted after the
repair (one BUFx2 over 70 um read an 864 ps slew). The hold misses are
s_axi_rdata registers fed from core_clk, which the flow times with both
corners in one session, where the divided clock takes the slow corner's
latency at the fast corner as well. Both are judged again from extracted
parasitics after the detailed route.

The tree of a, with the padding, had 117.6 ps between its earliest and
latest sink (263.9 to 381.5 ps, mean 347.0 ps), against 71.1 ps in r10.

Density 0.60, one site of padding and the flat 0.25 reduction went into
the flow for run r13.

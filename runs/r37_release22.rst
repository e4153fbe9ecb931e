..  ------------------------------------------------------------------
..  r37_release22.rst  Release 2.2 built
..  ------------------------------------------------------------------

============================================
r36 and r37 Release 2.2: built, SIGNOFF FAIL
============================================

Run r36 is one ``make signoff THREADS=10 CORES=10`` of fba1864, the
first build of release 2.2 (two kept L2 entries per bank), from a clean
checkout into an empty build folder. It was stopped in the placement
stage. Run r37 continued in the same folder from global placement on
with the flow of d81cbc4, which stops global placement at an overflow of
0.2, and its synthesis, floorplan and grid were kept, since their inputs
are unchanged.

1 Placement of r36
==================

With the stock overflow target of 0.1, the placement stage of r36
started its repair at -956 ps (release 2.1, run r35: -133 ps), on
window search paths of the slots. A picture of r36's global placement,
coloured by unit, showed every unit spread over the whole core, where
r35's window, slots and training unit lay in bands. The global placement
logs tell why. r36 took its second timing pass at iteration 768, at an
overflow of 0.194, and ended at iteration 865. A trial that stopped at
0.18 with the same inputs and threads repeated r36 to that pass (the
same wirelength, 571,391,793 database units) and shows what followed:
the wirelength grew from 569,000 to 829,000 um in the next 33
iterations. In r35 the same growth set off the placer's divergence
check, which went back to iteration 765 at an overflow of 0.179:

.. code-block:: text

   r35:    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
           [WARNING GPL-0999] Revert to iter:  765 overflow: 0.179 HPWL: 594711495
   trial:        800 |   0.1903 |  8.061738e+05 |  +13.40% |  2.38e-05 |
                 801 |   0.1797 |  8.286987e+05 |          |  2.56e-05 |

Releases 2.0 and 2.1 therefore owed their placement to that revert.
Trials of global placement on r36's grid, at 3 threads, gave the
figures below.

==========================================  ==========  ==========  ===================
Trial                                       Iterations  Overflow    Wirelength (um)
==========================================  ==========  ==========  ===================
Stop at 0.18 (10 threads)                   801         0.180       828,699   
Timing passes virtual                       954         0.099       1,005,616   
Second timing pass at 0.30                  851         0.100       887,939   
One timing pass                             747         0.249       567,487   
Stop at 0.2                                 765         0.199       570,768   
==========================================  ==========  ==========  ===================

The single pass ended only because the divergence check fired, and the
0.18 stop started its placement repair at -450 ps. The stop at 0.2 ends
before the growth whatever the timing passes do, and was taken
(d81cbc4).

2 Figures of r37
================

Run r37 placed at -15.4 ps (r35: -3.9 ps), left the clock tree stage at
-4.4 ps (r35: -14.1 ps) and global route at -142.3 ps with a TNS of
-23.2 ns and no overflow (r35: -208.6 ps, -61.4 ns). The detailed route
ended with no violation. The ECO took extracted setup from -124.5 ps to
+10.5 ps with 1,516 SLVT swaps and one macro clock tap, and left 27 pins
over the slew limit, of which the finish stage buffered 8 nets. After
the finish stage's route the flow read -8.7 ps.

``signoff run --record`` on r37, with its views in place, gave SIGNOFF
FAIL on two checks (runs/r37_signoff.txt):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 5 pins over; worst _085034_/B2 0.3566 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.008699 ns, u_l2_table.u_l2_bank0.u_value.u_macro/rd_out[51]
           to request_slot[0].u_slot.s3_l2_tag[15]$_DFF_P_/D; 1 of 19973 endpoints miss
   PASS  goals        6 of 6 items passed

Every other check passed, the goals among them, and so did every own
check (scan shift, clocks, cell shares, four-state, views and their bad
cases). The table below gives r37 beside r35, which rebuilt release 2.1.

===========================  ===================  =====================
Figure                       r35 (2.1)            r37 (2.2)
===========================  ===================  =====================
Cells at synthesis           59,684               60,637
Utilization at floorplan     57.9%                58.7%
Utilization after placement  62.0%                62.2%
Global route WNS, TNS        -208.6 ps, -61.4 ns  -142.3 ps, -23.2 ns
Setup at SS (sign-off)       +7.6 ps              -8.7 ps, 1 endpoint
Hold (sign-off)              +11.0 ps             +4.4 ps
Slew at SS (sign-off)        319.7 ps             356.6 ps, 5 pins over
core_clk insertion, skew     332.4 ps, 58.5 ps    338.8 ps, 60.8 ps
axi_clk insertion            385.4 ps             404.6 ps
Logic cells                  61,187               60,994
Final utilization            66.7%                67.9%
Hold cells, SLVT cells       7.58%, 5.76%         7.19%, 6.95%
Power, static drop           105.7 mW, 1.187%     106.4 mW, 1.386%
Wire                         820,664 um           836,944 um
Grouped confident share      0.0079               0.0155
Grouped lost-bank share      0.3666               0.3646
Workload confident share     0.0470               0.0478
Workload lost-bank share     0.5856               0.5867
===========================  ===================  =====================

3 Not repaired in r37
=====================

The setup miss is one L2 value read into the S3 tag register of slot 0,
and the slew misses are on five pins, among them the input of one of the
finish stage's slew buffers. r37's build folder was not kept, so no
further ECO round ran on its database, and no picture of r37 was drawn.

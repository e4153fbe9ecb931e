..  ------------------------------------------------------------------
..  runs.rst  Table of implementation runs
..  ------------------------------------------------------------------

==============
Vieste-VP runs
==============

Every run that decided something is listed below, failed ones too, with
a record of its own in this folder. Slacks are at the slow corner with 5%
derate and 40 ps setup uncertainty. Figures before the clock tree use
ideal clocks and placement parasitics, so they are estimates. Overflow is
the global router's total after placement or at global route. Cell counts
leave out the tap cells. The RTL column gives the commit of the RTL
that was synthesized, and the record names the flow's state. The r13
row gives sign-off's figures on the extracted layout, with hold at the
fast corner, and its DRC column counts the router's markers; so do the
final rows of r14 to r17. The global-route hold of r15 to r17 comes
from the flow's session with both corners loaded, where the AXI4-Lite
read data registers show hold misses that the fast corner alone does
not have. The r22 final row gives the flow's finish report, since its
sign-off run was cut off before its figures were read. The r26 to r28
rows are release 1.2, whose RTL is that of a780b25's patch applied to
87f384d, with sign-off's figures and its routing markers; r27 is the
ECO's route alone at 3 threads, judged by sign-off's routing and frozen
checks only. From r29 on the rows are release 2.0, built from its own
RTL, with sign-off's figures, except r30's final row, which gives the
ECO's extracted setup and sign-off's routing markers; r29 and later ran
at 10 threads. From r32 on the rows are release 2.1; r33 is r32's
database from the ECO stage on, and the global-route hold of r32 is the
flow's figure with both corners loaded, as for r15 to r17. From r36 on
the rows are release 2.2; r36 was stopped in placement, and r37
continued in its build folder from global placement on. r38 rebuilt
r37 in a clean folder and continued from the ECO stage on with the final
stage, and its final row gives the flow's figures, with the hold of both
corners loaded; r39 is r38's build from the finish stage on.

====  =======  ======  ========  ========  =========  ========  ======  ======  ========  =========================
Run   RTL      Stage   WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC     Cells   Area um2  Record
====  =======  ======  ========  ========  =========  ========  ======  ======  ========  =========================
r01   955eca8  place   \-352.7   \-147.7   \-3.6      \-        \-      36,362  5,692     r01_trial_place.rst
r02   ad37f89  cts     \-209.2   \-63.9    \-         \-        \-      37,764  5,934     r02_trial_cts.rst
r03   7c943d4  place   \-232     \-87.9    0.7        13,362    \-      42,311  6,628     r03_window24_place.rst
r04   7c943d4  cts     \-11.4    \-0.04    13.7       \-        \-      46,239  7,145     r04_window24_cts.rst
r05   7c943d4  groute  \-        \-        \-         no end    \-      46,239  7,145     r05_window24_route.rst
r06   7c943d4  groute  \-241.7   \-84.9    0.4        138       \-      \-      6,598     r06_south_row_place.rst
r07   7c943d4  cts     \-3.0     \-0.004   \-100.0    63        \-      \-      7,078     r07_south_row_cts.rst
r08   87f384d  place   3.7       0.0       \-         \-        \-      41,806  6,560     r08_t2_path_place.rst
r08   87f384d  cts     \-0.5     \-0.001   \-35.6     \-        \-      45,314  7,016     r08_t2_path_place.rst
r09   87f384d  place   1.7       \-        \-         \-        \-      \-      6,629     r09_clean_build_place.rst
r10   87f384d  place   1.7       0.0       0.5        123       \-      41,968  6,628     r10_entry_buffer_cts.rst
r10   87f384d  cts     \-1.5     \-0.002   1.9        \-        \-      45,360  7,080     r10_entry_buffer_cts.rst
r11   87f384d  droute  \-92.6    \-        \-9.5      392       16,636  45,360  7,080     r11_route_attempt.rst
r12   87f384d  groute  \-94.5    \-4.0     \-39.3     0         \-      45,577  \-        r12_density_route_trials.rst
r13   87f384d  final   12.6      0.0       \-6.6      0         0       45,987  7,099     r13_full_pass.rst
r14   87f384d  groute  \-116.8   \-9.3     2.4        0         \-      \-      \-        r14_clock_taps_slew.rst
r14   87f384d  final   11.0      0.0       3.9        0         0       47,014  7,213     r14_clock_taps_slew.rst
r15   87f384d  groute  \-93.6    \-4.8     \-66.3     0         \-      \-      \-        r15_grid_parasitics.rst
r15   87f384d  final   12.8      0.0       3.1        0         0       48,164  7,352     r15_grid_parasitics.rst
r16   87f384d  groute  \-66.5    \-6.2     \-30.5     0         \-      \-      \-        r16_clock_wire_fit.rst
r16   87f384d  final   17.3      0.0       \-11.3     0         0       \-      \-        r16_clock_wire_fit.rst
r17   87f384d  groute  \-107.0   \-4.3     \-109.8    0         \-      \-      \-        r17_gate_copies.rst
r17c  87f384d  groute  \-123.7   \-11.2    \-36.7     0         \-      \-      \-        r17_gate_copies.rst
r17   87f384d  final   15.9      0.0       \-3.7      0         3       46,587  \-        r17_gate_copies.rst
r18   87f384d  groute  \-205.5   \-17.5    \-92.7     0         \-      \-      \-        r18_closing_attempt.rst
r18   87f384d  final   10.8      0.0       \-4.0      0         0       49,229  7,520     r18_closing_attempt.rst
r22   87f384d  groute  \-195.8   \-19.0    \-60.5     0         \-      \-      \-        r22_insertion_met.rst
r22   87f384d  final   14.1      0.0       \-         0         0       49,156  \-        r22_insertion_met.rst
r24   87f384d  groute  \-195.8   \-19.0    \-60.5     0         \-      \-      \-        r24_closing_run.rst
r24   87f384d  final   14.0      0.0       5.7        0         0       49,158  7,516     r24_closing_run.rst
r25   87f384d  groute  \-139.5   \-15.5    \-80.3     0         \-      \-      \-        r25_trunk_layers.rst
r26   a780b25  final   14.0      0.0       5.7        0         2       49,158  7,516     r26_release12.rst
r27   a780b25  route   \-        \-        \-         0         0       49,158  \-        r28_release12.rst
r28   a780b25  final   14.0      0.0       5.7        0         0       49,158  7,516     r28_release12.rst
r29   fd536c5  groute  \-114.0   \-10.7    0.4        0         \-      \-      \-        r29_release20_first.rst
r29   fd536c5  final   14.5      0.0       12.6       0         0       59,858  9,293     r29_release20_first.rst
r30   fd536c5  groute  \-83.0    \-5.0     \-39.4     0         \-      \-      \-        r30_route_clock_slew.rst
r30   fd536c5  final   12.9      0.0       \-         0         1       \-      \-        r30_route_clock_slew.rst
r31   fd536c5  groute  \-83.0    \-5.0     \-39.4     0         \-      \-      \-        r31_release20.rst
r31   fd536c5  final   12.9      0.0       9.2        0         0       60,016  9,309     r31_release20.rst
r32   d07c833  groute  \-208.6   \-61.4    \-122.4    0         \-      \-      \-        r33_release21.rst
r32   d07c833  final   \-1.3     \-0.0015  11.0       0         0       61,187  9,462     r33_release21.rst
r33   d07c833  final   7.6       0.0       11.0       0         0       61,187  9,462     r33_release21.rst
r34   d07c833  groute  \-208.6   \-61.4    \-122.4    0         \-      \-      \-        r33_release21.rst
r35   d07c833  groute  \-208.6   \-61.4    \-122.4    0         \-      \-      \-        r33_release21.rst
r35   d07c833  final   7.6       0.0       11.0       0         0       61,187  9,462     r33_release21.rst
r36   fba1864  place   \-        \-        \-         \-        \-      \-      \-        r37_release22.rst
r37   fba1864  place   \-15.4    \-0.08    \-         \-        \-      \-      \-        r37_release22.rst
r37   fba1864  groute  \-142.3   \-23.2    \-151.3    0         \-      \-      \-        r37_release22.rst
r37   fba1864  final   \-8.7     \-0.0087  4.4        0         0       60,994  9,753     r37_release22.rst
r38   fba1864  place   \-15.4    \-0.08    \-         \-        \-      \-      \-        r39_release22.rst
r38   fba1864  groute  \-142.3   \-23.2    \-151.3    0         \-      \-      \-        r39_release22.rst
r38   fba1864  final   10.6      0.0       \-78.9     0         0       \-      \-        r39_release22.rst
r39   fba1864  final   10.7      0.0       3.7        0         0       60,994  9,753     r39_release22.rst
====  =======  ======  ========  ========  =========  ========  ======  ======  ========  =========================

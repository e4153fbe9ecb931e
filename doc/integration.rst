..  ------------------------------------------------------------------
..  integration.rst  Notes for chip integration of the block
..  ------------------------------------------------------------------

===========================
Vieste-VP integration notes
===========================

1 Views
=======

The block is delivered as the views in the table below. ``make views``
writes them to views/ in the build folder (build/flow by default) from the
final database 6_final.odb and its extraction 6_final.spef, and fails if
the extraction is missing or older than the database. The views of run
r13 were built from its routed database, which has not passed sign-off
(runs/r13_full_pass.rst), and their check passed.

=====================  ========================  ================================================  ===============================================
View                   File in the build folder  Content                                           State
=====================  ========================  ================================================  ===============================================
GDS                    6_final.gds               Layout with the kit's cells, macros as abstracts  ``make gds``, run r13
LEF                    views/vieste_vp.lef       Abstract, pins on M5 and M7, supplies on M9       ``make views``, run r13
Liberty, slow          views/vieste_vp_slow.lib  Timing model at SS, 0.63 V, 100 C                 ``make views``, run r13
Liberty, fast          views/vieste_vp_fast.lib  Timing model at FF, 0.77 V, 0 C                   ``make views``, run r13
Netlist                views/vieste_vp.v         Final Verilog netlist with scan, taps left out    ``make views``, run r13
Netlist with supplies  views/vieste_vp_pg.v      Final netlist with VDD, VSS and taps, for LVS     ``make views``, run r13
SPEF                   views/vieste_vp.spef      Extracted parasitics, for both corners            ``make views``, run r13
SDC, functional        views/func.sdc            constraints/func.sdc for the built clock tree     ``make views``, run r13
SDC, scan shift        views/shift.sdc           constraints/shift.sdc for the built clock tree    ``make views``, run r13
Arrival report         reports/clock_sinks.txt   Clock arrival at every sink, macro pins marked    ``make check-clocks``
=====================  ========================  ================================================  ===============================================

The LEF obstructs every layer that the block uses, M9 included, over the
whole outline, so the top reaches the block only through its pins. The
SPEF comes from the kit's extraction rules, which have one corner, and
serves both timing corners. The SDC files are the repository's
constraints with ``set ::clock_tree_built 1`` put before them, so their
port budgets follow the built tree as in sign-off. They source the
sign-off tool's port budget procedures (/opt/signoff/sdc.tcl), which
must be present where they are read.

The SRAM macros carry typical-only timing views, derated by 10% in the
SDC, so every figure that rests on them is an estimate.

1.1 Timing models
-----------------

Each model is written by write_timing_model in an OpenROAD session that
holds only the libraries of its own corner, because with both corners
loaded the fast model takes the slow clock-to-output and hides hold
misses at the top. The session reads the extracted SPEF and func.sdc with
propagated clocks, less the input driving cells, which
write_timing_model would add to every arc.

All arcs are related to core_clk. axi_clk is removed while a model is
written, since write_timing_model gives no arcs to a clock generated
inside the block, and the AXI4-Lite ports are then timed against every
core_clk edge through the divider's clock gate. The top must time them as
two-cycle paths (``set_multicycle_path 2 -setup`` and ``1 -hold``), in
line with the sampling rule of section 3. scan_en is left free, so that
it has setup and hold arcs, and must be held at 0 by case analysis in the
top's functional mode.

The core_clk pin carries the block's clock insertion delay as minimum and
maximum clock tree path arcs, which the top's clock tree must allow for.
Clock-to-output arcs are tables over the output load from 1.44 to
92.16 fF. Setup and hold values are single figures at an ideal input
transition. VDD and VSS are power and ground pins (pg_pin), so the signal
pins of the models equal the ports of the RTL.

The models contain neither the SDC's derates nor its clock uncertainty.
The top's own derates apply to the block as to one cell, so paths from
the SRAMs get the top's derate in place of the block's 10%. Pins that the
block does not read or drives with a constant carry no arcs. These are
56 pins in all, namely the AXI4-Lite protection inputs, the two low
address bits of each channel, s_axi_wdata[31:3], s_axi_wstrb[3:1],
s_axi_bresp, s_axi_rresp and bits 42 to 46 of trn0_context and
trn1_context.

1.2 Checks of the views
-----------------------

``make views`` ends with a check of the views, which fails the target
when

- a view is missing or empty,
- a LEF signal pin lies off M5 and M7 or a supply pin off M9,
- the pins of the LEF, both netlists and both models differ,
- OpenSTA cannot read a model,
- a clock-to-output or clock tree arc of the fast model exceeds 0.85 of
  the slow one (the kit's fast cells give about 0.65),
- the SPEF names another design, or an SDC copy does not begin with
  ``set ::clock_tree_built 1``.

2 Placement at the chip
=======================

The block abuts rename/dispatch and retire on its north edge, where all
1,167 wide pins sit in the neighbour's order, slot 0 at the west corner.
The pin order is generated by flow/pin_order.tcl, which the floorplan and
the floorplan check both read. The south edge carries the clock, the
resets, scan, AXI4-Lite, axi_phase and axi_reset_out_n. Pins are on M5 and
M7. Signal routing inside the block uses M1 to M7, and the block's power
grid uses M8 and M9.

3 Clocks and resets
===================

core_clk is the only clock input. axi_clk is made inside the block and is
not a port. The AXI4-Lite master must sample and drive the port only at
the core_clk edges that end a cycle in which axi_phase is high.

The master must be reset by axi_reset_out_n, not by axi_rst_n alone,
since a core reset also resets the AXI4-Lite domain and abandons any
accepted transfer. No order between core_rst_n and axi_rst_n is required,
and both are expected low at power-up for at least four core_clk cycles.

4 Core rules
============

The squash compares sequence tags modulo 256, so the core must keep the
tags of all instances in the predictor within a span of 128. Training
updates must return the context and the predicted value of the response
unchanged.

5 Budgets shared with the chip
==============================

The static IR drop limit of 2% per rail is the chip's, and the drops of
the levels add. The block's own share is given with the measured figure
in runs/, and the chip's grid must stay within the rest at the block's
M9 straps.

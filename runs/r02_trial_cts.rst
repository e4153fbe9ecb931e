..  ------------------------------------------------------------------
..  r02_trial_cts.rst  First clock tree at 16 window entries
..  ------------------------------------------------------------------

=======================================
r02 First clock tree, 16 window entries
=======================================

The r01 netlist with the pipelined counters (committed later in
ad37f89) went through the first clock tree and timing repair. After
repair the flow read a WNS of -209.2 ps and a TNS of -63.9 ns, with the L1
training writes still worst:

.. code-block:: text

   0* | ... | -177.233 | -92388.1 | -92936.4 | 791 | u_l1_table.u_l1_bank3.u_way1.u_macro/waddr_in[0]

The tree builder treated the clock gates like macros and put a chain of
15 delay buffers in front of the divider's gate, so axi_clk arrived at
about 740 ps. The clock script now removes that chain and moves the
divider's gate onto the trunk. Hold repair with plain buffers stopped at
4,385 buffers (RSZ-0060), so the hold-buffer cells are allowed.

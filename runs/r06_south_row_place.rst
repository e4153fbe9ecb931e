..  ------------------------------------------------------------------
..  r06_south_row_place.rst  Macros in one row on the south edge
..  ------------------------------------------------------------------

=======================================
r06 Placement with one macro row, south
=======================================

The r03 netlist was placed on a new floorplan at the same outline. All 16
macros stand in one row flush with the south core edge, bank 0 in the
west, each bank's L2 pair then its L1 pair, in mirrored pairs around pin
channels of 3.456 um, with neighbouring pairs back to back. Rows in the
channels were dropped from tap insertion (404 of 440 rows kept).

.. code-block:: text

   M6      449115   133428   29.71%   2 / 0 / 92
   Total  3078862  1076540   34.97%   8 / 1 / 138

Global route after placement found 138 overflows against 13,362 in r03,
75 of them over the macro row. Placement without setup repair read a WNS
of -241.7 ps and a TNS of -84.9 ns. All 636 failing endpoints were L1
write data and the training forwarding record, every one starting at L1
read data, and the training path spanned all four L1 pairs from x = 31 to
200 um:

.. code-block:: text

   u_l1_table.u_l1_bank0.u_way1.u_macro/wdata_in[50] 1160.00 1401.73 -241.73 (VIOLATED)

The next run keeps the L1 pairs toward the middle of the row and repairs
setup at placement.

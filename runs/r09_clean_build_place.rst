..  ------------------------------------------------------------------
..  r09_clean_build_place.rst  Placement of a clean checkout by make ci
..  ------------------------------------------------------------------

==========================================
r09 Placement of a clean checkout, make ci
==========================================

A fresh clone of commit b1445b1 (RTL of 87f384d, flow with the macro row)
ran ``bash .ci/run`` with an empty HOME, 4 threads and 4 sign-off cores.
The whole run took 14 minutes and exited 0.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 190 s
   worst slack max 1.66
   PASS aspect: core 201.744 x 118.800 um, ratio 1.698
   PASS utilization: 54.6% (cells 6629 um2, macros 6461 um2), at most 60%
   check_floorplan: 0 failures in build/flow/place.odb
   check_floorplan failed as it must
   PASS  sdc          22 of 22 items passed, 102 s
   fourstate: failed without a reset, as it must

The placement met setup at +1.7 ps. The outline follows the synthesized
area of the new RTL, 201.7 x 118.8 um against 200.0 x 118.8 um in r03,
since it is not yet recorded in flow/outline.tcl. The lock check was not
applicable in the clone, which had no lock folder beside it.

The same check on a fresh clone of 0af13a0, the flow of r10, passed in
13 minutes 46 seconds and placed at +1.7 ps with a TNS of 0.

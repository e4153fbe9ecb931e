..  ------------------------------------------------------------------
..  r11_route_attempt.rst  First routing of the r10 database
..  ------------------------------------------------------------------

=====================================
r11 First routing of the r10 database
=====================================

Global routing of the r10 database converged with 392 overflows left
after the tree, all in the centre of the block, where the placer packs
the logic at a density of 0.72 and leaves the north corners empty. With
global-route parasitics the setup slack read -92.6 ps and the hold slack
-9.5 ps, since the route script has no repair after global routing yet.

Detailed routing was stopped in its second iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16636.

It had 45,882 violations after the first iteration and 16,636 after the
second. No routed database, GDS or sign-off run came of it. The next run
adds timing repair after global routing and lowers the placement density.

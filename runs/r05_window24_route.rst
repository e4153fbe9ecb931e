..  ------------------------------------------------------------------
..  r05_window24_route.rst  Global route of the r04 database
..  ------------------------------------------------------------------

===================================
r05 Global route, 24 window entries
===================================

Global routing of the r04 database was stopped after 20 minutes without
converging. The router kept dropping the clock nets' non-default rules to
relieve congestion:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_regs
   [INFO GRT-0101] Running extra iterations to remove overflow.

No detailed route, GDS or sign-off run was made on this database. The
overflow of r03 showed that the macro arrangement, not the router's
settings, is the cause, so the next runs change the floorplan.

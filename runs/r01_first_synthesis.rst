..
   ----------------------------------------------------------------------------
   r01_first_synthesis.rst : first synthesis and the window size
   ----------------------------------------------------------------------------

===================================
r01 First synthesis and window size
===================================

The whole RTL was synthesized at the slow corner for the first time with
``WINDOW`` at its planned 48 and at the lowest accepted value of 32.

.. table:: Table 1. Synthesis against the planned 50,000 cells

   ======  =======  =========  ==================  =========================
   WINDOW  Cells    Registers  Area um2 (macros)   Estimated setup slack ps
   ======  =======  =========  ==================  =========================
   48      67,718   21,348     28,439 (17,726)     +7
   32      64,601   20,596     27,992 (17,726)     +5
   ======  =======  =========  ==================  =========================

The synthesis log gives the slack as an estimate of the layout. Both sizes are
far above 50,000 cells, so ``WINDOW`` was set to 32, the value nearest the
plan. The excess sits in queues that hold whole records (key checks,
commands, insert contexts and the banks' macro data registers). The
specification gives the registers by unit. Nothing was padded or cut.

..
   ----------------------------------------------------------------------------
   r04_first_route.rst : first clock tree and routing attempts
   ----------------------------------------------------------------------------

========================================
r04 First clock tree and routing (B1-B2)
========================================

The layout of r03 was taken through the clock tree, repair at both corners
and routing for the first time, on the tree of commit 6a4c46f with the
back-end hooks that commit b0c538b and 4f07cae hold.

The clock tree itself was sound. ``core_clk`` reached 22,977 sinks through
975 buffers with 405.7 to 426.7 ps of latency and 21.0 ps of skew, and
``ref_clk`` its 12 sinks through 2 buffers. The 16 macro clock pins were
taken off the clock before the tree and hung on the nearest register leaf
after it. Repair then added about 17,900 hold buffers.

Global routing stopped at once:

.. code-block:: text

   [ERROR DRT-0073] ... 1996 pins have none ...
   1996 pins of blocks lie on no track of their layer

The macros' M4 pins sit at the origin plus 0.060 um plus multiples of 0.144
um, and the M4 tracks at 0.012 um plus multiples of 0.048 um, so a macro's
bottom edge must lie on a 0.048 um grid. The north row (at 159.81 um) and two
register files were off it. The floorplan script now moves each macro to the
nearest such position inside the core.

The second attempt routed with three violations left after eight rounds.
Snapping had left the register files 0.032 um apart, and their M4
obstructions count as wide metal, which needs 0.072 um. The key-store column
now steps by the macro height plus 0.072 um.

..
   ----------------------------------------------------------------------------
   r03_outline_45.rst : placement on the 45% outline
   ----------------------------------------------------------------------------

==============================
r03 Placement on a 45% outline
==============================

The tree of commit 1881bce (``WINDOW`` 32, 40 scan chains, 32-row hit
filters) was placed on a 296 x 246 um die, which puts the netlist with its
scan flops and taps at 45.5% of the 70,478 um2 core. The run used
``make place NUM_CORES=8`` and took 1 min 35 s.

.. table:: Table 1. Slack by stage (SS, OCV, uncertainty, ideal clocks)

   ========================  ========  ==========  ========
   Stage                     WNS ps    TNS ps      Hold ps
   ========================  ========  ==========  ========
   floorplan                 0.0       0.0         -13.3
   global placement          -167.4    -21,868     -10.8
   repair after placement    -12.0     -19.9       -6.4
   detailed placement        +7.3      0.0         -6.4
   ========================  ========  ==========  ========

Global placement ends before any repair and with unbuffered fan-outs, so its
slack is not a verdict. After repair and legalisation every path meets the
clock. The worst path runs from the epoch register into the banks' age
compare. Hold is repaired after the clock tree, not here. The floorplan check
passed every item: utilisation 45.5%, keep-out empty with its blockage and
M1 to M4 obstructions, pins on their edges, macros in their rows with 20.03
um channels, 22,985 scan flops in 40 chains (39 of 589 or 590 flops on
``core_clk``, one of 10 on ``ref_clk``) and 4.5% SLVT cells.

Compared with r02 the outline grew from 57,116 to 72,816 um2 of die, and the
slack moved from -19.7 ps to +7.3 ps. The picture is doc/images/placed_r03.png,
drawn by ``make picture`` from this run's placed DEF.

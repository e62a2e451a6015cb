..
   ----------------------------------------------------------------------------
   r05_first_gds.rst : first complete layout and its clock slew
   ----------------------------------------------------------------------------

=====================================
r05 First complete layout (B3 and B4)
=====================================

The third attempt (B3) reached GDS, 4 min 20 s from floorplan to GDS at 8
threads, with 0 router violations and no global-route overflow. A timing
sign-off of it (``--only slack,electrical,clocks``) failed the clock slew:

.. code-block:: text

   FAIL clocks  slew/func/TT: 101.58 ps (at most 60),
        g_bank[3].u_bank.capture_stamp[2]$_DFF_P_/CLK; 163 of 22989 pins over

Every register over the limit was on a leaf that also drove a macro clock
pin. A macro clock pin is 25 fF, about fifty register clock pins, so those
leaves went from the tree builder's 37.5 ps aim to 147 ps at SS. In B4 each
macro gets a leaf of its own, a copy of the nearest register leaf's driver
fed from the same net, so it stays at the registers' tree level.

.. table:: Table 1. B3 against B4 (flow figures, SS, extracted)

   ==============================  ==============  ==============
   Figure                          B3              B4
   ==============================  ==============  ==============
   hold buffers                    19,331          16,086
   router violations               0               0
   setup, core_clk                 +31.7 ps        +60.9 ps
   setup, reset to handshake out   -83.3 ps        -86.0 ps
   hold SS / FF                    +13.2 / +4.4    +18.7 / +2.9
   worst register clock slew       147.0 ps        52.9 ps
   cells without fill and taps     105,171         101,949
   SLVT share                      2.7%            3.0%
   ==============================  ==============  ==============

The full sign-off of B4 is r06.

..
   ----------------------------------------------------------------------------
   r08_power_grid.rst : power grid rework for static drop and DRC
   ----------------------------------------------------------------------------

==========================
r08 Power grid rework
==========================

The first full sign-off (r06) failed the static IR drop and the DRC deck on
the power grid:

.. code-block:: text

   FAIL ir   drop/VDD: 8.5002 % (at most 3), 53.6 mV at
             u_coalesce.u_key_store.g_slice[1].u_rf.u_macro (64.18, 72)
             drop/VSS: 5.5583 % (at most 3), 35 mV at g_slice[0] (64.18, 43.92)
   FAIL drc  rule/M6.W.2: 214 of 'Max. vertical width of M6 : 640nm'
             rule/V6.S.1-2-3: 12680 of 'Min. spacing between V6 : 45nm'

Two faults caused the drop. Where an M6 strap of one net lay under an M8 strap
of the other, the grid tool silently left out the M5 to M8 stack, so the VDD
M8 straps at y 68, 88, 208 and 228 um and the VSS straps at y 45 and 185 um
reached no cell; that gave a 20 to 35 mV dip across x 0 to 150, y 50 to 100.
On top of it each register file, which draws 6.72 mW at SS on 8.36 x 28 um
(4.72 mW of Liberty power plus the specification's 2 mW), met only one or two
0.12 um M5 straps per net. The DRC markers sat on the same stacks, whose M6
pads were 1.6 um tall and whose V6 cuts stood 34 nm apart.

The grid of commit df8fc56 (``flow/scripts/pdn.tcl``) drops the M6 straps,
runs the M8 and M9 straps at a 10.8 um pitch (27 M9 pins a net), builds each
stack from seven rows of cuts at 0.08 um (M6 pads 0.534 um, V6 and V7 cuts
48 nm apart), and gives the register files a grid of their own: six pairs of
0.312 um M5 straps over each, tied to every M8 strap above. A layout of the
same netlist with that grid was checked with ``--only drc``, ``--only ir`` and
``--only slack``.

.. table:: Table 1. Old grid against new grid, same netlist

   ====================================  =====================  ====================
   Figure                                Old grid (r06)         New grid (r08)
   ====================================  =====================  ====================
   Sign-off ir, VDD / VSS                8.50% / 5.56%          1.05% / 1.15%
   Sign-off drc, judged markers          12,894                 0
   Router violations                     0                      0
   Utilisation                           49.5%                  49.5%
   Sign-off slack                        --                     42 of 42 pass
   Setup SS / hold FF (sign-off)         --                     +85.4 / +3.8 ps
   ====================================  =====================  ====================

The DRC deck ran on 150 of the die's 750 windows and none of them covered the
register-file column. The flow's KLayout deck on a clip of the whole column
(x 57 to 71, y 28 to 145) found no marker beyond artefacts at the clip's
edges; a sign-off run with another ``--seed`` would close the gap. LVS, the
routing check and the rest of a whole run were not repeated on this layout.
Hold at the fast corner into the SRAM address pins is thin at +3.8 ps.

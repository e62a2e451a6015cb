..
   ----------------------------------------------------------------------------
   r22_drc_draws.rst : further DRC draws over the revisions' edits
   ----------------------------------------------------------------------------

============================================
Run r22: DRC Draws over the Revisions' Edits
============================================

1 Purpose
=========

The DRC deck of the sign-off command checks 162 of the die's 806 windows in a
run, and ``--seed N`` draws other windows. After run r21 and its further draws
(seeds 11 and 12), one of eco1's 45 added instances and 17 of eco2's 78 added
and 50 resized instances had lain in no checked window. Run r22 drew further
windows on the same layouts until every edited instance of both revisions had
lain in a checked window.

The layouts were those of run r21 (final DEFs with MD5 9e424f94 for eco1 and
1f2ef945 for eco2, bit for bit those of runs r20 and r21), in a working tree
whose build folder held them, between commits 57f6128 and 373857e, which
change neither the sign-off configuration nor the layout. Each draw was one
``signoff run signoff/balkhash_fle.toml -D variant=eco1 --only drc --seed N
--out build/signoff/drc_eco1_seedN -j 2`` (``eco2`` likewise), on signoff
1.6d.

2 Draws
=======

Seeds 12 (eco1) and 13 to 15 (eco2) ran first, side by side. They left 14 of
eco2's instances unchecked, all in bank 2's channel at x 250.7 to 253.8 um,
y 21.3 to 36.5 um, whose two windows none of the six eco2 draws had taken.
Further eco2 seeds were then started one at a time and read once the deck had
cut its windows, which takes about three minutes. A draw whose windows held
none of the unchecked instances was stopped there (seeds 16, 17 and 18, and
seed 20 before its cut), and seed 19, whose windows held all 14, ran to the
end. The stopped draws gave no verdict and count for nothing below. Table 1
gives the draws that ran.

.. table:: Table 1. DRC draws of run r22

   ========  ====  =======  ===============  =============  =======
   Revision  Seed  Verdict  Judged markers   Stock markers  Time (s)
   ========  ====  =======  ===============  =============  =======
   eco1      12    pass     0                69,813         5,971
   eco2      13    pass     0                68,571         6,009
   eco2      14    pass     0                72,878         6,064
   eco2      15    pass     0                69,245         5,977
   eco2      19    pass     0                68,108         3,777
   ========  ====  =======  ===============  =============  =======

Each draw printed ``PASS  drc  3 of 3 items passed`` and the notes of r21
(black boxes for the SRAM macros, 162 of 806 windows, markers in rules that
stock blocks break too). The times are long because five draws ran at 2
threads each beside other work.

3 Cover of the edits
====================

``flow/drc_cover.py`` over the draws of r21 (the revision's sign-off run and
seeds 11 and 12) and of r22, which is ``make eco1_drc_cover`` with
``DRC_RUNS`` naming the further folders:

.. code-block:: text

   eco1, r21, seed 11, seed 12:              486 windows drawn in 3 run(s); 45 of 45 added or resized instances lie in 8 of them
   eco2, r21, seeds 11 to 15 and seed 19:    1134 windows drawn in 7 run(s); 128 of 128 added or resized instances lie in 72 of them

Every added and resized instance of both revisions has lain in a window that
the kit's deck checked, with 0 judged markers in each draw. The base's
layout, which the revisions edit, is not part of this count. The draws are
on the layouts of r21; a later layout that differs from them needs its own.

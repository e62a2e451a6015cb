..
   ----------------------------------------------------------------------------
   r19_eco_revisions.rst : layout of revisions eco1 and eco2 on the base
   ----------------------------------------------------------------------------

=====================================
r19 Layout of revisions eco1 and eco2
=====================================

Both revisions were laid out by ``make eco2_layout`` and ``make eco1_layout``
on the routed base of run r15, each from the base's final database on its
own. A run reads ``6_final.odb``, makes its edit, legalises only the new and
changed cells, routes the touched nets again in the router's incremental
mode, refills round the edit and hands ``6_1_fill.odb`` to the flow's final
report and GDS merge. eco2 ran at 4 threads and eco1 at 1 thread, each in
about two minutes. The edits are logged in ``eco_edits.txt`` and the timing
before and after in ``eco_timing.rpt`` under each revision's reports.

Revision eco2
=============

The 64 expiry registers (``merge_expired``) take the pinned bit of their
lane from the shadow macro. Where the gate before D has a complement in the
cells in use (AOI21 to AO21, OA21 to OAI21), it was swapped and a NOR2 adds
the pinned bit. The 14 others (AO32, OA331) got an inverter and an AND2. The
router closed the 356 touched nets with 0 violations in three iterations.

The sign-off command (``--only frozen,goals,equiv,slack,routing,drc,placement``,
``-D variant=eco2``) gave these lines before this record was written:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed

Routing and DRC had not ended. Table 1 gives the size of the edit.

.. table:: Table 1. Size of each edit against the base

   ========  =====  =======  =======  =====  ==========================
   Revision  Added  Removed  Resized  Moved  Source
   ========  =====  =======  =======  =====  ==========================
   eco2      78     0        50       25     frozen figures, edit log
   eco1      41     5        0        --     edit log (frozen not run)
   Limit     150    --       --       1,171  1% of 117,187 base cells
   ========  =====  =======  =======  =====  ==========================

The 25 moved cells of eco2 are swapped gates. A swap keeps the origin, so a
mirrored cell of another width moves, and one more was moved by
legalisation.

Revision eco1
=============

Four threshold flops (``u_csr.cfg_threshold``) were added as scan flops on
the LEARN_CTRL clock leaf nearest to each, and each was stitched into chain
37 just ahead of its nearest chain flop, which makes that chain 619 flops
long. The chain list of the revision is rewritten with them. Each read data
bit [12:8] lost its last inverter to one OAI21 that also passes the field
while LEARN_CTRL is selected. The class mask reaches the lookup of M1
through a class filter of 26 cells, synthesised alone from
``eco/eco1/class_filter.sv``, while the read path and the chain keep the
bare mask bit.

Timing
======

Table 2 gives the slack of the layout session, on extracted wires at both
corners, before and after each edit.

.. table:: Table 2. Timing before and after

   ========  =============  ============  ===========  ==========
   Revision  Setup before   Setup after   Hold before  Hold after
   ========  =============  ============  ===========  ==========
   eco2      +30.71 ps      +30.71 ps     +12.98 ps    +12.98 ps
   eco1      +30.71 ps      -32.55 ps     +12.98 ps    +12.98 ps
   ========  =============  ============  ===========  ==========

The eco2 expiry registers went from +124.46 to +87.85 ps of setup. eco1
misses setup by 32.55 ps (TNS -472.21 ps) on the paths from the class mask
through the filter into the M1 lookup (``u_coalesce.entry_waiting_q``).
The filter stood first by the mask registers (-40.19 ps) and then by the
lookup. No timing repair has been run on it yet.

Open
====

- eco1 setup on the class filter path, which needs repair of the touched
  paths.
- The sign-off run of eco1 (frozen, goals, equiv, slack, placement) had not
  ended, so its equivalence with the patched RTL is not shown.
- Routing and DRC of eco2, the own checks (scan shift, four-state reset,
  layout checks) of both revisions, and ``make signoff`` of all three.

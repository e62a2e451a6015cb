..
   ----------------------------------------------------------------------------
   runs.rst : table of layout runs
   ----------------------------------------------------------------------------

=================
Balkhash-FLE Runs
=================

Each row is one layout run that decided something. Slack is at the SS corner
with 5% OCV, the 35 ps setup and 8 ps hold uncertainty and ideal clocks until
a clock tree exists. Overflow is global placement's density overflow until
global routing has run. A dash marks a figure that the run did not reach.

.. table:: Table 1. Runs

   ===  =======  ==============  ======  ======  =======  ========  ======  ======  ====================
   Run  Commit   Stage reached   WNS ps  TNS ps  Hold ps  Overflow  DRC     Cells   Core area um2 (util)
   ===  =======  ==============  ======  ======  =======  ========  ======  ======  ====================
   r01  4231f0b  synthesis       +5      0       --       --        --      64,601  --
   r02  4231f0b  detailed place  -19.7   -19.7   --       0.0998    --      63,913  55,061 (54.5%)
   r03  1881bce  detailed place  +7.3    0       -6.4     0.0984    --      75,928  70,478 (45.5%)
   r04  6a4c46f  global route    -178.0  -693    +8.9     --        --      75,928  70,478 (45.5%)
   r05  6a4c46f  GDS (B4)        -86.0   --      +2.9     0.0%      --      75,916  70,478 (48.6%)
   r06  6a4c46f  sign-off (B4)   -79.6   -252    +1.8     0.0%      12,894  75,916  70,478 (48.6%)
   r07  4f07cae  sign-off        +139.1  0       +11.7    0.0%      13,381  83,692  70,478 (49.5%)
   r08  df8fc56  sign-off, part  +85.4   0       +3.8     --        0       83,692  70,478 (49.5%)
   r09  a21373a  sign-off        +85.4   0       +3.8     0.0%      0       83,680  70,478 (49.5%)
   r10  869bf20  sign-off        +62.0   0       -4.1     4 tracks  0       86,391  70,478 (50.6%)
   r11  d796868  sign-off, part  +68.6   0       +11.9    0 tracks  --      86,403  73,373 (45.3%)
   r12  0d7fb00  detailed route  +50.7   0       +5.7     2 tracks  --      86,715  73,373 (45.3%)
   r13  --       detailed route  +104.3  0       +6.9     2 tracks  --      86,715  73,373 (45.3%)
   r14  --       detailed route  +37.7   0       +9.5     6 tracks  --      86,715  73,373 (45.3%)
   r15  0f2e772  sign-off, part  +30.8   0       +12.9    1 track   --      86,715  73,373 (45.3%)
   r16  65820c1  sign-off, stop  --      --      --       1 track   0       86,715  73,373 (45.3%)
   r17  3c16673  GDS             +62.9   0       +12.8    4 tracks  --      86,715  73,373 (45.3%)
   r18  4bf22c2  sign-off, PASS  +75.8   0       +11.0    4 tracks  0       86,703  73,373 (45.3%)
   r19  --       revision GDS    +62.2   0       +12.8    --        0       --      73,373 (45.3%)
   r20  4ba368e  revisions PASS  +73.3   0       +11.0    --        0       --      73,373 (45.3%)
   r21  2204540  release, PASS   +73.3   0       +11.0    --        0       --      73,373 (45.3%)
   r22  57f6128  DRC draws       --      --      --       --        0       --      73,373 (45.3%)
   r23  c6b79e6  sign-off, PASS  +73.3   0       +11.0    --        0       --      73,373 (45.3%)
   r24  83c0ade  eco3 sign-off   +37.3   0       +11.0    --        0       87,446  73,373 (45.3%)
   r25  e575a7b  release, PASS   +37.3   0       +11.0    --        0       --      73,373 (45.3%)
   r26  b7d7730  release, PASS   +37.3   0       +11.0    --        0       --      73,373 (45.3%)
   r27  e4b6781  sign-off, FAIL  +61.9   0       +12.8    7 tracks  0       90,095  73,373 (45.7%)
   r28  --       eco1 sign-off   --      --      --       --        --      --      73,373 (45.7%)
   r29  --       eco1, stop      --      --      --       --        --      --      73,373 (45.7%)
   r30  fb518f0  sign-off, OPEN  +60.5   0       +11.7    2 tracks  0       93,873  73,373 (46.5%)
   r31  52f9fba  sign-off, OPEN  +60.2   0       +11.7    2 tracks  0       93,873  73,373 (46.5%)
   r32  3fd42cb  sign-off, OPEN  +105.5  0       +9.2     0 tracks  0       94,751  73,373 (46.7%)
   r33  dd46e9a  sign-off, OPEN  +103.9  0       +9.2     0 tracks  0       94,751  73,373 (46.7%)
   ===  =======  ==============  ======  ======  =======  ========  ======  ======  ====================

Cells are those of the synthesized netlist; taps, tie cells and repair
buffers come on top (93,715 standard cells placed in r03). The records of
the runs are r01_first_synthesis.rst, r02_first_placement.rst
r03_outline_45.rst, r04_first_route.rst, r05_first_gds.rst and
r06_first_signoff.rst, r07_frozen_signoff.rst, r08_power_grid.rst,
r09_whole_signoff.rst, r10_review_fixes.rst, r11_frozen_outline.rst (r11
to r17) and r18_closure.rst; r19_eco_revisions.rst holds the layouts of the
two revisions on a rebuild of the base, r20_eco_signoff.rst their layouts
on the base of r18 and their whole sign-off runs, and r21_release.rst the
release run of the base and both revisions from one clean checkout.
r22_drc_draws.rst holds further DRC draws over the revisions' edits,
r23_record.rst the whole sign-off of the three released revisions with the
testbench of the verification work, and r24_eco3.rst the layout and sign-off
of revision eco3, r25_release.rst a release run of the base and the three
revisions from one clean checkout, which ended with exit status 2 at the
views comparison, and r26_release.rst the release run of release 1.1, with
mutant 0's proofs beside it. r30_mends.rst holds runs r27 to r30, the
layouts of the RTL with the six port mends (r27 the first four mends, r28
and r29 eco1's edit script at work, r30 the six mends), and
r31_signoff.rst the sign-off of the base, eco1 and eco2 of r30's layout
with the bench that catches control mutant 95, and r32_release.rst the
layouts of the chain-hit mends and the sign-off of release 1.3 from one
clean checkout, and r33_release.rst the sign-off of release 1.4, with the
macros' clock pins given both uncertainties, on layouts bit for bit those
of r32. Rows r19 to r21, r23, r25,
r26, r31 to r33 give the worst figure over the revisions (r21, r23 and r31
to r33 over all three, r25 and r26 over all four); r27's slack is the flow's, its hold
eco2's at FF, and r30's the base's sign-off;
r19's slack is the layout session's, its DRC eco2's alone, and each
revision's synthesized cells are in its record. r08 ran only drc, ir and slack. r13 and r14 were trials in
the working tree: r13 at the state of commit 0f2e772 without its via change,
r14 the same with wider bank channels. From r12 to r17 the slack columns are the
flow's own, on the extracted route after its repair stage, and hold is at FF. From r04 on, slack is with propagated clocks and
extracted parasitics, the worst path being the reset to the handshake
outputs; the core_clk register paths had +60.9 ps in r05. Overflow from r05
on is the share of the die over global-route capacity. From r11 to r32 the
constraints gave the macros' clock pins a hold uncertainty alone, and the
sign-off command's timer then took no setup uncertainty at them, so the
sign-off slack of those rows lacks the 35 ps on paths into the macros
(record of run r33).

..
   ----------------------------------------------------------------------------
   r20_eco_signoff.rst : revisions eco1 and eco2 on the base of run r18
   ----------------------------------------------------------------------------

==============================================
r20 Revisions eco1 and eco2 on the base of r18
==============================================

The layouts of run r19 were made on a rebuild of the base at 3 threads. Here
the base is the build of run r18 itself (commit 4bf22c2, 8 threads), whose
layout the committed scripts still rebuild: no file that the base's layout
reads has changed since. On it, ``make eco2_layout`` and ``make
eco1_layout`` each ran in about a minute at 8 threads. Then each revision
had one whole sign-off run with ``--record`` in the working tree, the
revision names and limits being those of commit 4ba368e: eco1 at 7 threads
(65 minutes), then eco2 at 8 (55 minutes), one after the other,
since two runs side by side had reached 45 GB of the machine's 47 and the
first eco2 run was stopped for that. Each run wrote its revision's rows of
``runs/signoff.csv``. The own scripts, the edit report and the views
followed each run.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS balkhash_fle-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS balkhash_fle-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Record is not applicable in a run that writes the record. In each run every
item of frozen passed (ports, pins, pin order, outline and clock tree
unchanged against the base's final DEF; eco1's four threshold flops on the
clock leaf of ``LEARN_CTRL`` are the changes that its ``except`` allows),
and goals passed all 9 items, the bench figures included, which run r19
could not judge.

2 Edits
=======

The edits are those of run r19, instance for instance. ``make eco1_report``
and ``make eco2_report`` print them beside the frozen check's figures:

.. code-block:: text

   Layout edit of revision eco1 against the base
   Instances   Edit log  Sign-off   Limit  Verdict
   added             45        45     150  within
   moved              0         0    1174  within
   removed            5         5      --
   resized            0         0      --
   rewired           24        --      --
   chained            4        --      --

   Timing (ps)                           Setup WNS  Setup TNS  Hold WNS  Hold TNS
   base, extracted                          +62.18       0.00    +12.81      0.00
   eco1, routed and extracted               +62.18       0.00    +12.81      0.00

.. code-block:: text

   Layout edit of revision eco2 against the base
   Instances   Edit log  Sign-off   Limit  Verdict
   added             78        78     150  within
   moved             26        26    1174  within
   removed            0         0      --
   resized           50        50      --
   rewired           64        --      --
   chained            0        --      --

   Timing (ps)                           Setup WNS  Setup TNS  Hold WNS  Hold TNS
   base, extracted                          +62.18       0.00    +12.81      0.00
   eco2, routed and extracted               +62.18       0.00    +12.81      0.00

The timing rows are the layout session's, on extracted wires at SS and FF,
before and after the edit; its worst paths are the base's own
(``u_inserter.context_lead[20]`` for setup). The moved limit is 1% of the
117,493 standard cells of run r18.

3 Figures
=========

.. table:: Table 1. Sign-off figures of the base and the revisions

   =================================  =======================  =======================  =======================
   Figure                             base (r18)               eco1                     eco2
   =================================  =======================  =======================  =======================
   Setup, func, SS / TT / FF (ps)     +75.8 / +197.5 / +260.4  +73.8 / +199.1 / +259.0  +73.3 / +198.8 / +259.8
   Setup, shift, SS (ps)              +6,511.1                 +6,509.1                 +6,508.7
   Hold, SS / TT / FF (ps)            +31.4 / +24.5 / +11.0    +31.4 / +24.5 / +11.0    +31.4 / +24.5 / +11.0
   Clock slew, port skew (ps)         32.4, 13.9               32.4, 13.9               32.4, 13.9
   Cells synthesized                  86,703                   85,748                   85,461
   Registers proved                   23,971                   23,975                   23,971
   Standard cells placed              117,493                  117,533                  117,571
   Added / removed / resized / moved  --                       45 / 5 / 0 / 0           78 / 0 / 50 / 26
   Nets rerouted                      --                       82                       357
   Static drop, VDD / VSS             1.01% / 0.89%            1.01% / 0.89%            1.01% / 0.89%
   DRC judged markers                 0                        0                        0
   Gate-level runs                    24 of 24                 24 of 24                 24 of 24
   Mutants, all / control             26 of 30 / 19 of 20      26 of 30 / 19 of 20      26 of 30 / 19 of 20
   Coverage, lines / branches         99.6% / 98.5%            99.6% / 98.5%            99.6% / 98.5%
   Power at SS (workload)             105.1 mW                 105.1 mW                 105.1 mW
   Utilisation, final                 49.0%                    49.0%                    49.0%
   Scan shift (own check)             40 chains, 23,967        40 chains, 23,971        40 chains, 23,967
   =================================  =======================  =======================  =======================

The base column is run r18. Each revision's worst setup path at SS is the
base's (``cmd_ready`` to ``u_cmd_out.chain_count[4]``), with 2.0 ps (eco1)
and 2.5 ps (eco2) less slack than in the base. No edit touched that path,
and what moved it (a rerouted neighbour or the refill) was not traced. The
worst hold path at FF is the base's too (``u_coalesce.record_data[188]`` to
``u_inserter.context_record[1388]``).

The DRC deck ran on 162 of the die's 806 windows in each run. ``make
eco1_drc_cover`` and ``eco2_drc_cover`` look up the added and resized
instances in those windows: in eco1, 44 of the 45 added instances lie in 4
of the 162 windows drawn, and in eco2, 99 of its 78 added and 50 resized
instances lie in 11 of them.
The deck found nothing in those windows. The other 29 edited instances of
eco2 and one of eco1 lie in windows that the deck did not check, which
``signoff run --only drc --seed N`` would draw.

4 Views
=======

``make views`` built each revision's views, and each passed its check.
``make eco1_views_compare`` and ``eco2_views_compare`` against the views of
run r18:

.. code-block:: text

   views of build/eco1/views against the base (r18)
   lef       730 pins, 0 in one abstract only, 0 changed; 809 obstruction lines in one abstract only
   netlist   117545 instances, 45 added, 5 removed, 0 of another cell
   liberty   ss: largest difference 1.44 ps at scan_in[38], 474 of 174222 values differ by over 0.5 ps
   liberty   tt: largest difference 1.27 ps at scan_in[38], 256 of 172869 values differ by over 0.5 ps
   liberty   ff: largest difference 1.07 ps at scan_in[38], 256 of 179540 values differ by over 0.5 ps
   views of build/eco2/views against the base (r18)
   lef       730 pins, 0 in one abstract only, 0 changed; 1246 obstruction lines in one abstract only
   netlist   117583 instances, 78 added, 0 removed, 50 of another cell
   liberty   ss: largest difference 0.03 ps at scan_in[1], 0 of 174222 values differ by over 0.5 ps
   liberty   tt: largest difference 0.02 ps at scan_in[1], 0 of 172869 values differ by over 0.5 ps
   liberty   ff: largest difference 0.03 ps at core_clk, 0 of 179540 values differ by over 0.5 ps

5 Open
======

- Mutants 0, 11, 14 and 28 and control mutant 107 survive in both
  revisions, as in the base, with no test.
- The equivalence with the RTL rests on random simulation for 5 compare
  points in each revision, as in the base (``u_scanner.deferred_events``).

Both levels: the release run of make signoff, and its post-route stage
===================================================================

``make signoff`` from a clean clone of commit a1becf0 (build/ empty, CI's trial of the same commit passed in 1,117 s
beside it), started at 16:48 UTC. It rebuilt both levels, signed the partition off under ``--release`` and built,
repaired and checked the top. The top's sign-off then failed on four slew pins, and was stopped after 44 minutes to
free memory for a post-route stage. Commit d941feb adds that stage to ``make signoff`` (``make top-eco-final``); it
ran on a copy of the release run's build folder, with the round's layout as variant ``eco``, followed by step 4 of
``make signoff`` (the top's sign-off beside the hand-off, the own checks and flat timing). A clean run of d941feb
from an empty build/ has not been made.

Stage times
-----------

Threads as pinned in the flow (8 for each level's build, 12 for the top's ECO, 4 jobs for the partition's
sign-off, 8 for the top's). Stages on one line ran side by side.

.. list-table::
   :header-rows: 1

   * - Step
     - Stages and wall times
   * - 1
     - partition synthesis to GDS, variant ``base``: 3,789 s; its views: 125 s
   * - 2
     - partition extraction by sign-off 80 s, ECO round ``final`` 2,394 s (detailed routing about 25 min), views 126 s |
       top placement 774 s, tree 135 s, global route 319 s, detailed route 2,222 s, final report and GDS 241 s
   * - 3
     - partition sign-off ``--release`` 1,291 s, scan shift 99 s, reset simulation 4 s |
       top ECO round (trunk balance, repair, every signal net routed again) 2,076 s
   * - 3, post-route (d941feb)
     - top repair on the round's extraction, changed nets routed again: 1,738 s (after a first try was killed for
       memory beside the stopped sign-off)
   * - 4
     - top sign-off ``--release``: 4,377 s |
       hand-off 390 s, top scan shift 115 s, check-levels 93 s, flat timing 1,393 s, budget record 0 s (release
       run's figures; step 4 after the post-route stage: 501, 161, 103 and 1,341 s)

The critical path is the top's: 2 h 41 min from the start to the end of the ECO round, then 29 minutes for the
post-route stage and 73 minutes for the top's sign-off, 4 h 24 min in all.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Clock balance at the tree step (placement estimate)
     - registers 227.1 to 352.9 ps at SS (125.7 ps) before, 291.6 to 352.9 ps (61.3 ps) after, 124 delay buffers
   * - Clock check (``make check-partition-clock``), routed ``base``
     - insertion 303.1 ps, skew 61.2 ps at SS (limits 350 and 80, aim 60)
   * - ECO round ``final`` from ``base``, on sign-off's extraction
     - before: setup -10.3 ps, hold +2.1 ps; after, before routing: +12.5 ps and +8.2 ps; flow's report after
       routing: setup +12.1 ps at SS, hold +5.9 ps at FF
   * - Clock check, ``final``
     - insertion 304.6 ps, skew 62.1 ps at SS (above the 60 ps aim)
   * - Sign-off ``--release`` of ``final``
     - SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, levels and faults not applicable); setup +12.1 ps
       at SS, hold +6.7 ps at FF; IR drop 0.62% (VDD) and 0.57% (VSS); 0 DRC; mutants 29 of 30 and 20 of 20;
       register clock mean 273.6 ps at SS, 204.2 ps at TT, 164.7 ps at FF, port registers within 16.7 ps of it;
       die 22,748 um2; 44,299 placed cells
   * - Scan shift, ``final``
     - pass, 8 chains of 844 and 845 flops
   * - SLVT share
     - 0.6% of 44,299 cells

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Tree, on the views of ``base``
     - partition clock pins 366.9 to 369.6 ps at SS on the estimate (spread 2.7)
   * - Global route
     - no overflow; partition clock pins 243.1 to 248.9 ps at SS (spread 5.8)
   * - ECO round: trunk balance on the routed layout's extraction, on the views of ``final``
     - before: pins 260.6 to 280.1 ps at SS (spread 19.5), 164.7 to 179.5 ps at FF (14.8); after three passes
       259.2 to 266.3 ps (7.1) and 161.4 to 166.3 ps (4.8): ``clktrunk_east`` and ``clktrunk_col2`` BUFx24 to
       BUFx12f, ``clktrunk_col3`` BUFx24 to BUFx8
   * - ECO round: repair
     - before: 77 pins over the slew limit at SS and 41 at FF, setup +11.3 ps, hold +3.8 ps at FF; 644 buffers in
       524 nets, 3 hold buffers; every signal net routed again, 0 violations
   * - Sign-off of the round's layout (``--release``, stopped after 44 min)
     - FAIL on ``electrical``: four pins over 320 ps at SS, ``wire21492/Y`` 357.8 ps, ``wire19144/A`` 325.6 ps,
       ``wire21491/Y`` 323.2 ps, ``wire19154/A`` 323.1 ps, all on nets of repair buffers that the round had timed
       without wire; lock, design, bench, size, equiv, structure, coverage, rtl, gatesim, mutants, placement,
       crossings, parasitics, slack, corners, grid, power and lvs passed before it was stopped
   * - Flat timing of the round's layout (both modes, SS and FF, eight instances)
     - PASS: setup +0.5 ps at SS (``u_partition2``, across the levels), hold +4.6 ps at FF (top), +4.9 ps or more in
       the partitions; partition pins 252.5 to 261.1 ps at SS, 182.9 to 189.4 ps at FF; 558.0 ps insertion and
       73.6 ps skew through the hierarchy at SS
   * - Post-route stage (d941feb)
     - before: 4 pins over the slew limit at SS, setup +5.2 ps, hold +4.6 ps at FF on the flow's extraction; 2 cells
       resized and 13 buffers in 14 nets, 17 nets routed again, 0 violations; flow's report: no slew, fanout or
       capacitance violation, setup +5.1 ps
   * - Channels, SLVT share (round's layout)
     - 9.948 to 9.996 um; 24.7% of 27,587 cells

Top after the post-route stage (variant ``final``, d941feb)
-----------------------------------------------------------

Step 4 of ``make signoff`` at d941feb on the post-route layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Top sign-off ``--release``
     - SIGNOFF FAIL on ``record`` alone: 29 checks passed (frozen, antenna, rebuilt and faults not applicable). The
       top's wire length, 915,940 um, lay 3% under the 944,711 um that ``runs/signoff.csv`` held for the earlier
       layout ``eco5`` (2% allowed). Setup +5.0 ps at SS (``rp4_cpl_ready`` to ``u_partition4/rp_cpl_ready``),
       hold +4.7 ps at FF, no pin over the slew limit (worst 250.9 ps at SS), IR drop 1.07% (VDD) and 0.87% (VSS)
       against 2%, 0 DRC, lines 98.9%, branches 97.8%, mutants 100% and 20 of 20, 27,600 placed cells, 580.9 mW
   * - ``signoff run --only routing,record --record`` (16 min)
     - renewed the wire length in ``runs/signoff.csv``; the full sign-off was not run again
   * - Flat timing
     - PASS in both modes at SS and FF in all eight instances: setup +0.5 ps at SS (``rp4_cpl_ready`` into the
       completion FIFO's clock gate of ``u_partition4``; +0.6 ps in ``u_partition2``), hold +4.7 ps at FF in the
       top and 4.9 to 5.5 ps in the partitions; partition pins 252.5 to 261.2 ps at SS (8.7 ps), 183.0 to 189.4 ps
       at FF (6.4 ps); 558.1 ps insertion and 73.7 ps skew through the hierarchy at SS, 379.9 and 56.5 ps at FF
   * - Own checks
     - hand-off views built and both levels' resolved SDCs load in plain sta; top scan shift passes (chains 64 and 65
       of 1,694 flops, 66 of 91); channels 9.948 to 9.996 um; SLVT 0.6% and 24.7% of 27,600 cells; partition clock
       304.6 ps and 62.1 ps; budget record written

Worst flat slack per instance, functional mode (ps):

.. list-table::
   :header-rows: 1

   * - Instance
     - Setup at SS
     - Hold at FF
   * - ``u_partition0``
     - 3.5
     - 4.9
   * - ``u_partition1``
     - 8.4
     - 5.0
   * - ``u_partition2``
     - 0.6
     - 5.5
   * - ``u_partition3``
     - 12.0
     - 5.5
   * - ``u_partition4``
     - 0.5
     - 5.0
   * - ``u_partition5``
     - 7.9
     - 5.1
   * - ``u_partition6``
     - 7.8
     - 4.9
   * - ``u_partition7``
     - 11.9
     - 5.4
   * - top
     - 71.6
     - 4.7
   * - across the levels
     - 0.5
     - 9.9

So Release 1.0 is not made: the release run's top failed on slew, and the run with the post-route stage was not
a clean one and failed on the record. Both levels' layouts, flat timing and own checks otherwise pass.


Top ECO round eco5, flat timing and the top's sign-off
======================================================

``make top-eco5`` on round ``eco4``, timed on sign-off's extraction of ``eco4`` (run 032): the wires of
``clktap_branch1_net``, ``clktap_3_chain1_net`` and ``clktap_7_chain2_net`` were removed, the three nets were given
the rule ``TOP_TAP_3S`` (96 nm spacing on M6 and M7), and the router took them again. The repair found nothing to do
at a hold margin of 0, so no cell changed (34 minutes, 12 threads).

::

   [INFO FLW-1111] Before the repair, slow corner: 0 pins over the slew limit, setup +8.8 ps, hold +17.8 ps
   [INFO FLW-1111] Before the repair, fast corner: 0 pins over the slew limit, setup +156.5 ps, hold +1.6 ps
   [INFO FLW-1112] ECO cells added or resized: 0
   [INFO DRT-0199]   Number of violations = 0.

Flat timing
-----------

``make flat-timing FLAT_ARGS="--top-variant eco5 --part-variant eco2"``: ``RESULT: PASS``. The budget record after
the rebudget is ``runs/034_budget_record.csv`` and ``doc/budget_record.rst``.

::

   worst slack, ps         p0    p1    p2    p3    p4    p5    p6    p7    top   cross
   setup SS func          2.8   2.8   2.8   2.8   2.8   2.8   2.8   2.8   49.3    3.0
   setup SS shift        7875  7585  7471  7196  7928  7673  7416  7264  135.1   7196
   hold FF func           3.7   4.0   3.9   4.5   3.7   3.9   3.7   4.3    2.1    3.9
   hold FF shift          3.7   4.0   3.9   4.5   3.7   3.9   3.7   4.3    2.1    3.9
   hold SS (both)        20.8  20.8  20.8  20.8  20.8  20.8  20.8  20.8   18.9   35.9

   rp_ inputs             p0    p1    p2    p3    p4    p5    p6    p7
   setup SS func        11.8   6.1   3.0  14.5  12.3   8.9   9.7  13.2
   hold FF func          8.7   4.9   9.0   9.2   8.4   3.9   4.7   9.2

Clock: partition clock pins at 247.0 to 255.4 ps at SS (spread 8.3 ps) and 178.3 to 183.1 ps at FF (4.7 ps);
insertion through the hierarchy 523.3 ps and skew 80.6 ps at SS (348.6 and 51.3 ps at FF). The top's own registers
have a mean clock arrival of 487.2 ps at SS and 320.0 ps at FF, against 488.9 and 323.4 ps over all 57,540 sinks.

Sign-off
--------

``signoff run signoff/timmins_iotlb.toml -j 8`` on ``eco5`` with an empty ``signoff/pending`` (about 100 minutes,
beside flat timing and the hand-off):

::

   PASS  bench        16 of 16 items passed, 89 s
   PASS  mutants      2 of 2 items passed, 927 s
   PASS  slack        30 of 30 items passed, 3190 s
   PASS  electrical   13 of 13 items passed, 3190 s
   PASS  clocks       16 of 16 items passed, 4353 s
   PASS  drc          3 of 3 items passed, 5339 s
   PASS  routing      6 of 6 items passed, 5908 s
   SIGNOFF PASS timmins_iotlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Top sign-off, eco4 (run 032) and eco5
   :header-rows: 1

   * - Figure
     - eco4
     - eco5
   * - Verdict
     - SIGNOFF FAIL (routing: 4 M6 spacing markers)
     - SIGNOFF PASS
   * - Worst setup, SS (ps)
     - +9.7
     - +10.6 (``rp2_cpl_ready``)
   * - Worst hold, FF (ps)
     - +2.0
     - +1.4 (``rp5_cpl_ready``), then +2.1 on arbiter scan inputs
   * - Static IR drop, VDD and VSS
     - 0.95% and 0.98%
     - 0.95% and 0.98%
   * - Mutants, all and control draws
     - 29 of 30 and 19 of 20
     - 30 of 30 (2 equivalent) and 20 of 20, with the tests of run 033

The mutant check noted that a proof of survivors' equivalence was killed (yosys exited with -9, out of memory beside
flat timing); no mutant survived, so no proof was needed for the verdict. Worst hold on the views is 0.6 ps lower
than on ``eco4`` after the three nets were routed again; that shift was not traced further.

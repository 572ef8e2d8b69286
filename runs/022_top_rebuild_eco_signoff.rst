Top: rebuilt on the new partition views, ECO and full sign-off
==============================================================

The top was built again from its floorplan (variant ``base``) with three changes: the partition views of run 020
(``eco2``, after the rebudget), whose LEF gives the supply straps whole and in pieces (run 021); the clock trunk's
rule at three times the minimum width (96 nm) and double spacing on M6 and M7, in place of double width, which the
kit's rules M6.W.3 and M7.W.3 forbid (run 018); and, in the ECO stage, a slew margin of 25% in place of 15%.
Floorplan and placement read the ``eco`` views with the new LEF, whose pins are the same as ``eco2``'s (the two
LEFs are identical), and every stage from the clock tree on read ``eco2``'s; each stage's record of the views it
read is in ``build/timmins_iotlb/views/``. The top's grid came out identical to the one before the LEF change
(173,303 supply shapes).

.. list-table::
   :header-rows: 1

   * - Stage (run 022)
     - Result
   * - Clock tree (M5 estimate at SS)
     - partition clock pins 367.4 to 370.1 ps late, as in run 014; rule ``TOP_TRUNK_3W2S`` on the 9 trunk nets
   * - Global route
     - no overflow (M2 28.4%, M7 0.2%); setup met, hold +10.1 ps; partition clock pins 246.2 to 249.5 ps
   * - Detailed route (8 threads)
     - 43 minutes, 16 iterations, 0 violations, 945,460 um
   * - ECO, before (flow's SPEF)
     - 109 pins over the slew limit at SS and 84 at FF, setup +13.1 ps, hold -16.2 ps at FF
   * - ECO, after legalizing
     - 0 pins over the slew limit, setup +13.1 ps, hold +25.7 ps at SS and +6.0 ps at FF; 363 cells added or
       resized, 4 moved
   * - ECO, routing
     - the first try (only the 342 changed nets) stopped after 40 minutes on ``u_arbiter/u_out_stage/
       skid_data[59]``'s SE pin without an access point (DRT-1231), a cell that it had not changed; the second
       destroyed all 31,111 signal wires and routed them in 30.7 minutes on 12 threads, 0 violations

``signoff run signoff/timmins_iotlb.toml -j 8 --record`` on the ECO layout (``eco`` on ``eco2``'s views), 115
minutes, figures in ``runs/signoff.csv``::

   SIGNOFF FAIL timmins_iotlb (not signed off): 26 passed; failed: ir, drc; open: electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Run 018
     - Run 022
   * - ir
     - 4.86% on VDD, 4.66% on VSS, at the partitions' middle (limit 2%)
     - 0.87% on VDD, 0.90% on VSS, at clock leaf buffers in the spine; the check failed only on its pending row,
       which no longer matched a miss
   * - drc
     - 20 markers each of M6.W.3 and M7.W.3 on the trunk
     - none of either (the deck ran on 583 of 2,914 windows, as the check draws them); failed only on the two
       pending rows, which no longer matched
   * - electrical
     - 3 pins over at SS, worst 356 ps
     - 3 pins over at SS, worst 352.6 ps on ``wire19105/A`` (329.9 ps on ``place14887/A``), 1 at TT (322.7 ps),
       open under its pending row
   * - slack (partition views)
     - setup +10.7 ps, hold +1.9 ps
     - setup +10.6 ps, hold +6.4 ps
   * - power
     - 577.0 mW
     - 577.0 mW
   * - cells, cell area, wire
     - 28,837
     - 28,024 (taps and fill aside), 3,610.1 um2, 945,100 um

The three stale rows (IR drop, M6.W.3, M7.W.3) were removed from ``signoff/pending`` after the run; the run was not
repeated, so the verdict with the remaining list (electrical open) is not shown by a run yet. The own checks on
these layouts passed: ``make check-levels`` (channels 9.948 to 9.996 um, SLVT 0.6% and 21.6%, partition clock
278.3 ps and 71.2 ps, utilization 54.9% and 66.5%), ``make top-scan-check`` (3 chains, 1,694 flops the longest),
``make scan-shift`` on ``eco2`` (8 chains) and ``make reset-x``.

Partition: the rebudget and its ECO round
=========================================

The one rebudget, made from the budget record of flat timing run 019. Reading that run's paths showed that the
root-port input group's hold misses (-2.0 ps at FF, on ``rp_req_header`` bits into the L0 registers of
``u_partition1``, ``u_partition4`` and ``u_partition5``) and its setup limit (+2.6 ps at SS, ``rp_cpl_ready``
through the completion FIFO's logic) are different pins. So the rebudget moves only the hold side: the
partition's ``rp_`` input hold budget goes from 16 to 6 ps (``constraints/iotlb_partition.sdc``, and ``rp_*``
under ``[[timing.port]]`` in ``signoff/iotlb_partition.toml``), and the partition pads the header bits itself.
Setup budgets, output budgets and the other groups stay. Run 019 had judged that lowering this budget would cost
setup; that was read from the group's summary, before the two kinds of path were seen to be apart.

The ECO stage now sources the project's SDC on the extracted layout instead of the constraints stored with the
database, and writes them out with its result. The round ran as the variant ``eco2`` from the ECO layout of
run 017 (``make partition-eco PARTITION_VARIANT=eco2 PARTITION_ECO_FROM=eco``), timed with sign-off's extraction
of run 017, on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017 (eco)
     - Run 020 (eco2)
   * - Hold at FF before the round, new budget
     - 
     - -5.0 ps (flow's timing with sign-off's SPEF)
   * - Cells added or resized
     - 83 and 22
     - 120 hold buffers, 1 resized, 2 swapped in Vt (121 legalized, at most 8.2 um)
   * - Detailed route of the round
     - 31 minutes, 7 iterations
     - 37 minutes
   * - Cells (taps and fill aside), cell area
     - 42,994, 5,879.6 um2
     - 43,114, 5,888.4 um2
   * - Sign-off setup at SS
     - +4.1 ps
     - +2.8 ps (``u_lookup/l2_set[1]`` to ``l3_data[35]``, inside the partition)
   * - Sign-off hold, worst corner
     - +2.9 ps at TT (16 ps budget)
     - +3.2 ps at FF on ``rp_req_header[79]``, against the 6 ps budget; +8.0 ps at TT
   * - Slew, worst
     - 319.3 ps
     - 256.4 ps at SS (``u_inv_unit/_5015_/B``), no pin over
   * - Static IR drop
     - 0.66%
     - 0.66% on VDD, 0.58% on VSS
   * - Clock at SS (flow report)
     - 278.4 ps insertion, 71.6 ps skew
     - 278.3 ps insertion, 71.2 ps skew, port registers within 34.2 ps of the mean

``signoff run signoff/iotlb_partition.toml -j 4 --record`` gave SIGNOFF PASS with 28 checks passed (run 020,
about 23 minutes); its figures are in ``runs/signoff.csv``. The views written from this layout (one corner a
session) carry the abstract's new supply pins of run 021, and the LEF is otherwise unchanged.

Left open: setup at SS is 2.8 ps, inside the 4 to 6 ps by which flat timing reads a block worse than alone, and
the new setup limit lies inside the lookup unit, which the round did not aim at.

Both levels: a sixth release run of make signoff, broken in step 2 by the kernel's out-of-memory killer
=====================================================================================================

``make signoff`` from a clean clone of commit 76894a5 (build/ an empty folder under /var/cache), started at 05:26:37
UTC on 2026-12-27. It is the first clean run with 14 threads for the partition's build in step 1
(``PARTITION_FLOW_THREADS``), 13 for the top's ECO stages and 12 jobs for the top's sign-off. **It is not a clean
run, and not a release:** at 07:19:08 UTC the kernel's out-of-memory killer ended the partition's ECO round (exit
137; its detailed router held 18.4 GB), because a CI trial of the next commit had been started beside step 2's two
detailed routers at 07:16, and its partition synthesis grew to 16.6 GB while the top's router held 15.6 GB of the
machine's 48 GB. ``make`` then stopped step 2's partition side. The top's side ran on to its end.

The partition's side of step 2 was then run again by hand in the same clone, from its first stage, with the
Makefile's own target and stage timer (``make signoff-step2-partition``, from 07:36:33), and step 3 was started by
hand at 08:48:50 (``make -j2 signoff-step3-partition signoff-step3-top``). The machine was shut down during step 3,
and its results were lost with the build folder; nothing of step 3 or step 4 was recorded.

Step 2's two detailed routers take about 34 GB together, so nothing that
synthesizes the partition may run beside step 2; a CI run fits beside a step with one detailed router.

Stage times
-----------

Threads as pinned in the flow (14 for the partition's build in step 1, 8 for the later builds). Stages on one line
ran side by side (``build/stage_times.csv``).

.. list-table::
   :header-rows: 1

   * - Step
     - Stages and wall times
   * - 1
     - partition synthesis to GDS, variant ``base``, 14 threads: 4,479 s (detailed routing 35 min 15 s, against 47
       min 37 s at 8 threads in run 043); its views: 204 s
   * - 2, first attempt
     - partition extraction by sign-off 124 s, ECO round ``final`` killed after 1,946 s |
       top placement 1,059 s, tree 182 s, global route 385 s, detailed route 3,373 s (8 threads), final report and
       GDS 363 s (ended 08:14:02)
   * - 2, partition side again by hand
     - partition extraction 134 s, ECO round ``final`` 3,347 s, extraction of the round 113 s, post-route stage 371
       s, views 196 s (07:36:33 to 08:45:54)

Step 1 took 78 minutes against 84 in run 043 (4,888 s of build at 8 threads and 165 s of views). The top's build
took 91 minutes against 98.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - ECO round ``final`` from ``base``, on sign-off's extraction (the run by hand)
     - before: setup -9.2 ps, hold +1.0 ps, 38 pins over the slew limit; 57 buffers in 36 nets and 5 cells
       resized for slew, 6 cells resized for setup (5 endpoints), 24 hold buffers (22 endpoints); after, before
       routing: setup +13.5 ps, hold +8.1 ps
   * - Post-route stage, on sign-off's extraction of the routed round
     - before: setup +5.89 ps at SS, hold +7.79 ps at FF, 2 endpoints under the margins; two passes, 3 cells
       swapped from LVT to SLVT (``input585``, ``u_rp_interface/u_cpl_fifo/_1469_`` and ``hold7690``, as in run
       043); after: setup +5.89 ps, hold +7.79 ps, no endpoint under the margins; no wire changed

The partition's sign-off, the top's ECO stages and sign-off, flat timing and the own checks of step 4 have no result
from this run.

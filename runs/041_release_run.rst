Both levels: a fourth release run of make signoff; the top misses one trunk corner spacing
=========================================================================================

``make signoff`` from a clean clone of commit 864a41b (build/ an empty folder under /var/cache), started at 11:04
UTC and ended at 16:04 (4 h 59 min 39 s, ``/usr/bin/time``). It is the first clean run with the top's post-route
stage in two passes (f65bba7) and with the tree builder's rule nets routed again at 96 nm spacing on M6 and M7 in
the top's ECOs (864a41b). Every stage ran to its end: the partition gives SIGNOFF PASS under ``--release``, flat
timing passes in both modes at SS and FF in all eight instances, and every check of the project's own passes; the
top's ``signoff run --release`` gives SIGNOFF FAIL on ``routing`` alone (one M6 spacing marker between two of the
clock trunk's own nets, at the root buffer); its other 29 checks pass, ``electrical`` among them. Release 1.0 is
therefore not made.

Stage times
-----------

Threads as pinned in the flow (8 for each level's build, 12 for the top's ECO, 4 jobs for the partition's
sign-off, 8 for the top's). Stages on one line ran side by side. A CI run (``.ci/run``, niced, 19 minutes) and a
trial of the top's post-route stage ran beside the first 20 minutes of step 1, and a trial of the top's ECO round
(6 threads, niced) from 11:43 to 12:36 beside the rest of step 1 and the top's placement; step 1 took 462 s more
than in run 040 and the top's placement 169 s more.

.. list-table::
   :header-rows: 1

   * - Step
     - Stages and wall times
   * - 1
     - partition synthesis to GDS, variant ``base``: 4,111 s; its views: 147 s
   * - 2
     - partition extraction by sign-off 107 s, ECO round ``final`` 2,864 s, extraction of the round 102 s,
       post-route stage 291 s, views 170 s |
       top placement 955 s, tree 132 s, global route 313 s, detailed route 2,525 s, final report and GDS 264 s
   * - 3
     - partition sign-off ``--release`` 1,500 s (PASS), scan shift 138 s, reset simulation 6 s |
       top ECO round 2,466 s, post-route stage 1,842 s (one pass)
   * - 4
     - top sign-off ``--release`` 5,225 s (FAIL) |
       hand-off 497 s, top scan shift 154 s, check-levels 122 s, flat timing 1,623 s (PASS), budget record 0 s

The critical path is the top's: 71 min of partition build and views, 70 min of top build to GDS, 72 min of ECO
round and post-route stage, and 87 min of top sign-off, 4 h 59 min from 11:04 to 16:04 UTC.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - ECO round ``final`` from ``base``, on sign-off's extraction
     - before: setup -1.4 ps, hold +1.4 ps, 39 pins over the slew limit; 60 buffers in 38 nets and 5 cells
       resized for slew, 5 cells resized for setup, 24 hold buffers; after, before routing: setup +13.2 ps, hold
       +8.0 ps, no slew or capacitance violation
   * - Post-route stage, on sign-off's extraction of the routed round
     - before: setup +3.11 ps at SS, hold +7.63 ps at FF, 3 endpoints under the margins; two passes, 5 cells
       swapped from LVT to SLVT (``u_lookup/_13466_`` and ``u_lookup/_13565_`` under 5 ps; ``input585``,
       ``hold7690`` and ``u_rp_interface/u_cpl_fifo/_1469_`` on ``rp_cpl_ready`` under the 20 ps port margin);
       after: setup +11.56 ps, hold +7.63 ps; no wire changed
   * - Sign-off ``--release``
     - **SIGNOFF PASS**, 29 checks passed (frozen, antenna, rebuilt, levels and faults not applicable); setup
       +11.6 ps at SS, hold +7.6 ps at FF, IR drop 0.62%, 0 DRC, 44,300 placed cells, utilization 55.2%, wire
       length 311,098 um, 71.2 mW; lines 99.7%, branches 99.0%, mutants 29 of 30 and control mutants 100%;
       bench: hit latency 4 cycles, 1.0 request per cycle per port
   * - Scan shift and reset simulation
     - pass, 8 chains, the longest 845 flops; reset pass at both levels
   * - Clock check (``make check-levels``)
     - insertion 303.7 ps, skew 60.9 ps at SS (limits 350 and 80; the 60 ps aim is missed by 0.9 ps)
   * - Utilization, SLVT share
     - 55.2% of the core at the end (38.0% standard cells outside macros); SLVT 0.6% of 44,300 cells

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - ECO round: trunk balance on the routed base layout's extraction
     - partition clock pins 256.2 to 269.9 ps at SS (spread 13.7) and 160.7 to 171.6 ps at FF (11.0) before;
       257.9 to 264.2 ps (6.3) and 161.5 to 165.5 ps (4.0) after the second pass (a third changed nothing):
       ``clktrunk_col0`` and ``clktrunk_col3`` BUFx24 to BUFx8, ``clktrunk_col1`` to BUFx16f, ``clktrunk_col2`` to
       BUFx12f
   * - ECO round: repair and routing
     - before: 75 pins over the slew limit at SS and 49 at FF, setup +17.6 ps, hold -0.5 ps at FF; 623 buffers in
       516 nets and 38 cells resized, 3 hold buffers; every signal net routed again (30,596 wires destroyed), the
       22 nets under the tree builder's rules (``pclk``, ``clktap_<n>_net``, ``clknet_0_clktap_<n>_net``) under
       copies of their rules with 96 nm spacing on M6 and M7; the flow's final report of the round: 2 pins over
       the slew limit, setup +17.29 ps
   * - Post-route stage
     - first pass: 2 pins over the slew limit at SS, setup +13.0 ps, hold +5.4 ps at FF; 11 buffers in 12 nets and
       1 cell resized, 13 nets routed again; the flow's final report of the pass shows no slew, capacitance,
       fanout, setup or hold violation (worst setup +12.27 ps), so no second pass ran and ``post`` became
       ``final``
   * - Sign-off ``--release``
     - **SIGNOFF FAIL** on ``routing`` alone, 29 checks passed (frozen, antenna, rebuilt and faults not
       applicable); ``electrical``, ``levels``, ``goals``, ``record``, ``lvs``, ``drc``, ``slack`` and ``ir``
       pass. ``routing``: one M6 spacing marker between ``clktrunk_entry_net`` and ``clktrunk_root_net`` at
       (444.660, 150.288) um. Setup +13.7 ps at SS, hold +5.3 ps at FF, IR drop 1.01%, 0 DRC, 27,792 placed
       cells, utilization 66.5%, wire length 916,409 um, power 580.5 mW with the partitions; lines 98.9%, branches
       97.8%, mutants 100% and control mutants 100%
   * - Scan shift
     - pass, 3 chains (3,479 scan flops), the longest 1,694 flops
   * - Channels, SLVT share, utilization
     - 9.948 to 9.996 um; 24.3% of 27,792 cells; 66.5% of the core (4.1% standard cells outside macros)
   * - Hand-off views
     - built; both levels' resolved SDCs load in plain sta in both modes

Flat timing
-----------

``make flat-timing`` in step 4: **PASS** (``RESULT: PASS``) in both modes at SS and FF in all eight instances,
with the partition's netlist and extraction in all eight and the top's own. The budget record ran on it
(``runs/041_budget_record.csv`` and ``.txt``, copied from the build).

.. list-table:: Worst flat slack, functional mode (ps)
   :header-rows: 1

   * - Instance
     - Setup at SS
     - Hold at FF
   * - ``u_partition0``
     - 11.6
     - 5.6
   * - ``u_partition1``
     - 11.6
     - 5.2
   * - ``u_partition2``
     - 8.9
     - 6.0
   * - ``u_partition3``
     - 9.0
     - 6.5
   * - ``u_partition4``
     - 11.6
     - 5.8
   * - ``u_partition5``
     - 11.6
     - 5.1
   * - ``u_partition6``
     - 4.3
     - 6.7
   * - ``u_partition7``
     - 11.3
     - 6.5
   * - top
     - 74.1
     - 5.3
   * - across the levels
     - 4.3
     - 5.1

Shift mode: setup +223.8 ps at SS, hold +23.6 ps at SS and +5.1 ps at FF. Clock through the hierarchy at SS: 553.3
ps insertion and 80.7 ps skew (limits 595 and 100); at FF 373.0 and 59.8 ps. Partition clock pins 240.8 to 256.1
ps at SS (spread 15.3 ps: within the 20 ps limit, the 10 ps aim missed; the round's balance gave 6.3 before its
reroute) and 172.8 to 183.1 ps at FF (10.3 ps). Mean clock arrival at the top's registers 510.7 ps at SS and
340.1 ps at FF.

The spacing marker between two trunk nets
-----------------------------------------

The marker lies at the trunk's root buffer ``clktrunk_root``, on the spine's middle line. Its input pin A (at x =
444.717 um) and output pin Y (445.077 um) are 0.36 um apart. In the routed layouts (``6_final.def`` of each
variant), ``clktrunk_entry_net`` comes down to pin A on M7 and ends in a short 96 nm M6 stub from (444.732,
150.352) to (444.752, 150.352), the same in ``base``, ``eco`` and ``final``. The west branch of
``clktrunk_root_net`` leaves pin Y on M4 and runs west on M6 at y = 150.224. In ``base`` that M6 wire ended at x =
444.540 (its rectangle 96 nm from the stub's in x, 101 nm corner to corner). In the ECO round the detailed router
rerouted the root net's west branch, although the round keeps the trunk's wires and destroyed none of them: it
rips up nets beside the ones that it routes while it repairs violations, as run 040's post-route stage did to a
tap net. The new wire ends at x = 444.588, so that the two 96 nm rectangles stand 48 nm apart in x and 32 nm in y,
57.7 nm corner to corner; the post-route stage kept it. The kit's M6 table asks 72 nm beside a wire over 33 nm wide
from a parallel run length of 0, which sign-off applies at corners too; the router reported no violation there, so
at corners it does not hold the trunk's wires to the table. Runs 038 to 040 had no marker there. Nothing in the
flow prevents this yet: the ECOs give the trunk's nets no protection against the router's rip-up.

The tap net that failed run 040 (``clknet_0_clktap_1_net``, 64 nm from the root wire) did not recur: in this run the
ECO round gave all 22 of the tree builder's rule nets 96 nm spacing on M6 and M7 and routed them again, and the
post-route stage inherited the rules (it routed none of them again itself). A scan of the round's and the
final layout's DEF (a one-off script, not part of the flow, which measures only straight wire segments on M6 and
M7 along parallel runs) found no wire of any other net within 72 nm of a trunk wire; it does not measure corners,
so it missed this marker.

Trials before the run
---------------------

On run 040's build, with 864a41b: the post-route stage from run 040's round ``eco`` (6 threads) rerouted 15 nets and
none of the rule nets (their wires were kept), and was stopped by the kernel for memory 20 minutes in, when a CI
run's formal jobs (14 and 13 GB) ran beside it. The ECO round from run 040's ``base`` (``TOP_VARIANT=ecot``, 6
threads, niced, 53 minutes) gave the 22 rule nets the wider rules, routed with 0 violations, and its final report
read setup +17.67 ps and 4 slew pins open (run 040's round: +17.92 ps and 4); the same one-off scan found no wire
within 72 nm of the trunk along a parallel run. Sign-off was not run on it.

The log of both ECOs names the new message about the rule nets FLW-1130, a number that the trunk balance's messages
already use; it is a message number only.

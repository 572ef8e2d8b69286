Both levels: a fifth release run of make signoff, stopped in the top's sign-off
===============================================================================

``make signoff`` from a clean clone of commit fc9ee7e (build/ an empty folder under /var/cache), started at 22:59:55
UTC on 2026-12-26 with nothing else running beside it. It is the first clean run with the trunk's kept nets held as
special nets through the top's detailed router in both of the top's ECOs (6238ea9). Steps 1 to 3 and the own-check
side of step 4 ran to their ends; the top's ``signoff run --release`` was still running at 04:34 UTC, when the run
was stopped, because it could not end and be recorded in the time left for it. **The top has no verdict from
this run, so Release 1.0 is not made.** The partition gives SIGNOFF PASS under ``--release``; flat timing passes in
both modes at SS and FF in all eight instances, and every check of the project's own passes.

Every stage took longer than in run 041 on this machine: 19% for the partition's build, 35% for its ECO round, 47%
for the top's detailed routing and 45% for its post-route stage, with nothing beside the run (run 041 had a CI run
and two trials beside its first two hours). At that pace the top's sign-off, 87 minutes in run 041, would have
ended near 05:30 UTC, six and a half hours after the start, past the point at which the session's work must land.

Stage times
-----------

Threads as pinned in the flow (8 for each level's build, 12 for the top's ECO, 4 jobs for the partition's
sign-off, 8 for the top's). Stages on one line ran side by side (``build/stage_times.csv``).

.. list-table::
   :header-rows: 1

   * - Step
     - Stages and wall times
   * - 1
     - partition synthesis to GDS, variant ``base``: 4,888 s (detailed routing 2,859 s of it); its views: 165 s
   * - 2
     - partition extraction by sign-off 117 s, ECO round ``final`` 3,863 s, extraction of the round 155 s,
       post-route stage 492 s, views 233 s |
       top placement 1,112 s, tree 236 s, global route 442 s, detailed route 3,712 s, final report and GDS 380 s
   * - 3
     - partition sign-off ``--release`` 2,024 s (PASS), scan shift 241 s, reset simulation 8 s |
       top ECO round 3,168 s, post-route stage 2,676 s (one pass)
   * - 4
     - top sign-off ``--release`` from 03:39:34, stopped at 04:34 after 3,296 s without a verdict |
       hand-off 597 s, top scan shift 293 s, check-levels 156 s, flat timing 2,188 s (PASS), budget
       record 0 s

Steps 1 to 3 took 4 h 40 min (run 041: 3 h 32 min). The critical path is the top's: 84 min of partition build and
views, 98 min of top build to GDS, 97 min of ECO round and post-route stage, then the top's sign-off.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - ECO round ``final`` from ``base``, on sign-off's extraction
     - before: setup -0.3 ps, hold +1.4 ps, 46 pins over the slew limit; 57 buffers in 37 nets for slew, 26
       setup endpoints repaired, 25 hold buffers (95 cells added or resized, 5 swapped in place); after, before
       routing: setup +10.1 ps, hold +8.0 ps, no slew or capacitance violation
   * - Post-route stage, on sign-off's extraction of the routed round
     - before: setup +9.74 ps at SS, hold +7.48 ps at FF, 2 endpoints under the margins; two passes, 3 cells
       swapped from LVT to SLVT (``input585``, ``hold7690`` and ``u_rp_interface/u_cpl_fifo/_1469_``, on paths
       from the ``rp_`` ports under their 20 ps margin); after: setup +9.74 ps, hold +7.48 ps, no endpoint under
       the margins; no wire changed
   * - Sign-off ``--release``
     - **SIGNOFF PASS**, 29 checks passed (frozen, antenna, rebuilt, levels and faults not applicable); setup
       +9.7 ps at SS, hold +7.5 ps at FF, IR drop 0.62%, 0 DRC, 0 router violations, 44,298 placed cells,
       utilization 55.2%, wire length 311,026 um, 71.2 mW; lines 99.7%, branches 99.0%, mutants 29 of 30 and
       control mutants 100%; bench: hit latency 4 cycles, 1.0 request per cycle per port
   * - Scan shift and reset simulation
     - pass, 8 chains, the longest 845 flops (6,759 scan flops); reset pass at both levels
   * - Clock check (``make check-levels``)
     - insertion 303.6 ps, skew 61.4 ps at SS (limits 350 and 80; the 60 ps aim is missed by 1.4 ps)
   * - Utilization, SLVT share
     - 55.2% of the core at the end (38.0% standard cells outside macros); SLVT 0.6% of 44,298 cells

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - ECO round: trunk balance on the routed base layout's extraction
     - partition clock pins 258.8 to 284.6 ps at SS (spread 25.7) and 162.3 to 183.2 ps at FF (20.9) before;
       257.8 to 266.5 ps (8.7) and 156.1 to 169.7 ps (13.6) after the second pass (a third changed nothing):
       ``clktrunk_east`` and ``clktrunk_col2`` BUFx24 to BUFx12f, ``clktrunk_col3`` BUFx24 to BUFx8
   * - ECO round: repair and routing
     - before: 32 pins over the slew limit at SS and 2 at FF, setup +26.9 ps, hold +1.2 ps at FF; 716 buffers in
       613 nets, 1 hold buffer (775 cells added or resized); every signal net routed again (30,973 wires
       destroyed), the 22 tree-builder rule nets at 96 nm spacing on M6 and M7, and the 5 kept trunk nets held as
       special nets: all 5 unchanged through the router; 0 router violations; the flow's final report of the
       round: 2 pins over the slew limit, setup +20.08 ps
   * - Post-route stage
     - first pass: 2 pins over the slew limit at SS, setup +19.9 ps, hold +5.4 ps at FF; 14 buffers in 15 nets;
       every signal net routed again (31,690 wires destroyed) with the 9 kept trunk nets held: all 9 unchanged;
       the flow's final report of the pass shows no slew, capacitance, fanout, setup or hold violation (worst
       setup +16.74 ps), so no second pass ran and ``post`` became ``final``
   * - Sign-off ``--release``
     - stopped after 3,296 s (8 jobs) without a verdict: 16 checks had passed (lock, design, size, structure, bench, equiv, coverage, rtl, gatesim, grid, crossings, placement, mutants, macros, lvs, power; frozen, rebuilt and antenna not applicable), and routing, parasitics, slack, electrical, ir, drc and the other checks had not ended
   * - Scan shift
     - pass, 3 chains (3,479 scan flops), the longest 1,694 flops
   * - Channels, SLVT share, utilization
     - 9.948 to 9.996 um; 24.3% of 28,282 cells; 66.5% of the core (4.2% standard cells outside macros)
   * - Hand-off views
     - built; both levels' resolved SDCs load in plain sta in both modes

Flat timing
-----------

``make flat-timing`` in step 4: **PASS** (``RESULT: PASS``) in 2,188 s, in both modes at SS and FF in all eight
instances, with the partition's netlist and extraction in all eight and the top's own. The budget record ran on it
(``runs/043_budget_record.csv`` and ``.txt``, copied from the build; ``doc/budget_record.rst`` is written from them).

.. list-table:: Worst flat slack, functional mode (ps); the shift mode's hold at FF is the same in every group
   :header-rows: 1

   * - Instance
     - Setup at SS
     - Hold at FF
   * - ``u_partition0``
     - 9.3
     - 5.8
   * - ``u_partition1``
     - 9.3
     - 5.9
   * - ``u_partition2``
     - 8.7
     - 2.8
   * - ``u_partition3``
     - 9.3
     - 6.3
   * - ``u_partition4``
     - 9.3
     - 5.8
   * - ``u_partition5``
     - 9.4
     - 5.9
   * - ``u_partition6``
     - 9.0
     - 5.1
   * - ``u_partition7``
     - 9.3
     - 6.3
   * - top
     - 72.1
     - 5.7
   * - across the levels
     - 11.5
     - 2.8

Shift mode: setup +208.1 ps at SS, hold +22.0 ps at SS and +2.8 ps at FF. Clock through the hierarchy at SS: 554.4
ps insertion and 76.0 ps skew (limits 595 and 100); at FF 379.6 and 64.7 ps. Partition clock pins 246.9 to 259.0 ps
at SS (spread 12.0 ps: within the 20 ps limit, the 10 ps aim missed; the round's balance gave 8.7 before its
reroute) and 174.9 to 189.4 ps at FF (14.5 ps). Mean clock arrival at the top's registers 514.6 ps at SS and 344.2
ps at FF. The worst clock slew, reported only because the SDC sets no clock-path limit, is 149.2 ps at SS.

The hold slack of 2.8 ps at FF across the levels, thinner than run 041's 5.1 ps, is on ``rp2_cpl_ready`` into
``u_partition2/u_rp_interface/u_cpl_fifo/read_pointer[2]`` (``build/flat/func_FF/hold.rpt``; the same in the shift
mode). Its data path runs through ``hold10147``, ``hold7690`` and ``input585``, two of which the partition's
post-route stage had swapped to SLVT for setup on the same ``rp_cpl_ready`` input; that stage keeps a 20 ps hold
floor in the partition's own timing, against the 6 ps port budget. ``u_partition2``'s clock pin is the one that the
trunk reaches last at FF (189.4 ps against 174.9 ps for the first), which costs its inputs hold margin as the
integration notes describe.


Top clock report on the final layout
------------------------------------

After the run, ``flow/scripts/top_clock_report.tcl`` (with the rising clock slew at the partition clock pins added
after fc9ee7e) was run on the top's ``6_final`` database and its extraction, one corner a session: partition clock
pins 260.9 to 273.7 ps at SS (spread 12.7) and 183.4 to 198.7 ps at FF (15.3), late with the 5% derate; their rising
slew 46.7 to 59.3 ps at SS and 38.9 to 48.5 ps at FF; ``pclk`` registers 79.6 to 83.3 ps at SS (skew 3.7 ps). These
late arrivals carry the derate, so they stand above the flat run's figures.

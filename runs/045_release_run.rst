Both levels: release 1.0, the seventh release run of make signoff
=================================================================

``make signoff`` from a clean clone of commit 3e07f1f (build/ an empty folder under /var/cache), started at 09:29:39
UTC on 2026-12-27 on a machine of this kind that was new that morning, with nothing else running beside steps 1 and 2.
``make`` ended at 15:12:18 UTC with status 0 (``signoff: every stage passed``), 5 h 42 min 39 s after the start.
**Both levels give SIGNOFF PASS under ``signoff run --release``**: the partition with 29 checks passed (frozen,
antenna, rebuilt, levels and faults not applicable) and the top with 30 (frozen, antenna, rebuilt and faults not
applicable). Flat timing passes in both modes at SS and FF in all eight instances, the budget record ran, and every
check of the project's own passed. This is the first clean run in which the top passes its sign-off.

One change came into the clone during the run. A trial of the hand-off views check, made beside step 3 on a copy of
this run's ``base`` databases in a folder of its own, showed that the check, which had run on the partition's views
only, failed on the top's: sta warned that clk and pclk have no common period, because the check gave ``scan_en``
(with arcs on both clocks) a zero delay on each and timed launches on one into the other's checks. Commit fa36359
puts each clock in a group of its own there, and nothing else of the design, the flow or the constraints changed
(``git diff 3e07f1f fa36359`` touches ``tests/handoff/check_views.py``, the README and ``runs/`` only). The clone
was moved to fa36359 at 12:50 UTC, during step 3 and before step 4 read the Makefile, so steps 1 to 3 ran the
inputs of 3e07f1f, which are those of fa36359, and step 4 ran fa36359's check. The run is recorded as the run of
fa36359.

Stage times
-----------

Threads as pinned in the flow: 14 for the partition's build in step 1, 8 for the later builds, 13 for the top's ECO
stages, 4 jobs for the partition's sign-off and 12 for the top's. Stages on one line ran side by side
(``build/stage_times.csv``).

.. list-table::
   :header-rows: 1

   * - Step
     - Stages and wall times
   * - 1
     - partition synthesis to GDS, variant ``base``: 3,482 s; its views: 197 s
   * - 2
     - partition extraction by sign-off 121 s, ECO round ``final`` 3,649 s, extraction of the round 138 s,
       post-route stage 446 s, views 219 s |
       top placement 1,088 s, tree 198 s, global route 477 s, detailed route 3,498 s, final report and GDS 372 s
   * - 3
     - partition sign-off ``--release`` 2,058 s (PASS), scan shift 184 s, reset simulation 5 s |
       top ECO round 3,143 s, post-route stage 2,729 s (one pass)
   * - 4
     - top sign-off ``--release`` (12 jobs) 5,375 s (PASS) |
       hand-off 632 s (views check included), top scan shift 265 s, check-levels 151 s, flat timing 2,032 s (PASS),
       budget record 0 s

Steps 1 to 3 took 4 h 13 min (09:29:39 to 13:42:43; run 043: 4 h 40 min).
The whole run took 5 h 43 min, against the aim of five hours. The critical path is the top's: 61 minutes of partition
build and views, 94 of top build to GDS, 98 of ECO round and post-route stage, and 90 of sign-off, whose routing
check ended last.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - ECO round ``final`` from ``base``, on sign-off's extraction
     - before: setup -16.5 ps, hold +1.3 ps, 40 pins over the slew limit; 51 buffers in 31 nets and 7 cells
       resized for slew, 3 cells swapped in Vt for setup (15 endpoints), 25 hold buffers (23 endpoints); 91 cells
       added or resized, 3 swapped in place; after, before routing: setup +10.3 ps, hold +8.0 ps, no slew or
       capacitance violation
   * - Post-route stage, on sign-off's extraction of the routed round
     - before: setup +3.89 ps at SS, hold +7.02 ps at FF, 3 endpoints under the margins; two passes, 4 cells
       swapped from LVT to SLVT (``u_inv_unit/_5505_`` under 5 ps, and ``input585``,
       ``u_rp_interface/u_cpl_fifo/_1469_`` and ``hold7690`` on ``rp_`` paths under their 20 ps margin); after:
       setup +8.79 ps, hold +7.02 ps, no endpoint under the margins; no wire changed
   * - Sign-off ``--release``
     - **SIGNOFF PASS**, 29 checks passed (frozen, antenna, rebuilt, levels and faults not applicable); setup
       +8.8 ps at SS, hold +7.0 ps at FF, IR drop 0.62%, 0 DRC, 0 router violations, 44,292 placed cells,
       utilization 55.2%, wire length 311,107 um, 71.2 mW; lines 99.7%, branches 99.0%, mutants 29 of 30 and
       control mutants 100%; bench: hit latency 4 cycles, 1.0 request per cycle per port
   * - Scan shift and reset simulation
     - pass, 8 chains, the longest 845 flops; reset pass at both levels
   * - Clock check (``make check-levels``)
     - insertion 303.0 ps, skew 60.7 ps at SS (limits 350 and 80; the 60 ps aim is missed by 0.7 ps)
   * - Utilization, SLVT share
     - 55.2% of the core at the end (38.0% standard cells outside macros); SLVT 0.6% of 44,292 cells

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - ECO round: trunk balance on the routed base layout's extraction
     - partition clock pins 253.7 to 267.8 ps at SS (spread 14.1) and 158.4 to 170.4 ps at FF (12.0) before;
       252.2 to 253.8 ps (1.6) and 158.4 to 159.2 ps (0.9) after the first pass (the second changed nothing):
       ``clktrunk_west`` BUFx24 to BUFx12f, ``clktrunk_col1`` and ``clktrunk_col2`` BUFx24 to BUFx16f
   * - ECO round: repair and routing
     - before: 25 pins over the slew limit at SS and 4 at FF, setup +22.3 ps, hold +4.1 ps at FF; 685 buffers in
       562 nets, 1 hold buffer; every signal net routed again (30,483 wires destroyed), the 22 tree-builder rule
       nets at 96 nm spacing on M6 and M7, and the 4 kept trunk nets held as special nets: all 4 unchanged through
       the router; 0 router violations; the flow's final report of the round: 2 pins over the slew limit, setup
       +23.65 ps
   * - Post-route stage
     - first pass: 2 pins over the slew limit at SS, setup +23.1 ps, hold +5.8 ps at FF; 17 buffers in 15 nets;
       every signal net routed again (31,169 wires destroyed) with the 9 kept trunk nets held: all 9 unchanged;
       0 router violations; the flow's final report of the pass shows no slew, capacitance, fanout, setup or hold
       violation (worst setup +22.31 ps), so no second pass ran and ``post`` became ``final``
   * - Sign-off ``--release``
     - **SIGNOFF PASS**, 30 checks passed; setup +22.3 ps at SS, hold +5.1 ps at FF (shift: setup +174.7 ps at
       SS, hold +5.1 ps at FF), IR drop 1.10% (7.7 mV), 0 DRC on 583 of 2,914 windows, 0 router violations in the
       routing check, 27,771 placed cells, 280,160 um2, utilization 66.5%, wire length 920,379 um, 580.8 mW;
       lines 98.9%, branches 97.8%, mutants 100%, control mutants 100%; bench: hit latency 4 cycles, 1.0 request
       per cycle per port; clock latency 503.1 ps and skew 26.5 ps at the top's registers
   * - Scan shift
     - pass, 3 chains, the longest 1,694 flops (6,824 cycles)
   * - Channels, SLVT share, utilization
     - 9.948 to 9.996 um; 24.7% of 27,771 cells; 66.5% of the core (4.1% standard cells outside macros)
   * - Hand-off views and their check
     - built from both levels' ``final`` databases; both levels' resolved SDCs load in plain sta in both modes;
       ``make handoff-views-check`` PASS on both levels: partition 702 port bits, 299 delay arcs, fast over slow
       at most 0.62, timed from each Liberty with zero port delays (setup 255.1, 463.3, 576.4 ps and hold 74.6,
       58.6, 51.2 ps at SS, TT, FF); top 2,571 port bits (540 outputs tied), 735 delay arcs, fast over slow at
       most 0.73, setup -443.4, -119.7, +71.9 ps and hold -183.9, -141.9, -115.4 ps. The top's negative figures
       are on ``scan_en`` and the ``scan_in`` ports, whose constraints set delays against the clock inside the
       block (``-reference_pin``), not at its clock port: they say only that the top is timed from its views.

Flat timing
-----------

``make flat-timing`` in step 4: **PASS** (``RESULT: PASS``) in 2,032 s, in both modes at SS and FF in all eight
instances, with the partition's netlist and extraction in all eight and the top's own. The budget record ran on it
(``runs/045_budget_record.csv`` and ``.txt``, copied from the build; ``doc/budget_record.rst`` is written from them).

.. list-table:: Worst flat slack, functional mode (ps)
   :header-rows: 1

   * - Instance
     - Setup at SS
     - Hold at FF
   * - ``u_partition0``
     - 8.7
     - 5.5
   * - ``u_partition1``
     - 8.7
     - 5.8
   * - ``u_partition2``
     - 8.7
     - 5.7
   * - ``u_partition3``
     - 8.8
     - 6.5
   * - ``u_partition4``
     - 8.7
     - 5.5
   * - ``u_partition5``
     - 8.7
     - 5.8
   * - ``u_partition6``
     - 8.7
     - 5.7
   * - ``u_partition7``
     - 8.8
     - 6.5
   * - top
     - 38.6
     - 5.1
   * - across the levels
     - 13.0
     - 10.4

Shift mode: setup +174.7 ps at SS, hold +23.8 ps at SS and +5.1 ps at FF. Clock through the hierarchy at SS: 536.6
ps insertion and 65.2 ps skew (limits 595 and 100); at FF 364.6 and 52.5 ps. Partition clock pins 241.0 to 242.5 ps
at SS (spread 1.5 ps, within the 10 ps aim for the first time in a clean run; the round's balance gave 1.6 before
its reroute) and 172.8 to 175.3 ps at FF (2.5 ps). Mean clock arrival at the top's registers 502.3 ps at SS and
334.4 ps at FF. The worst clock slew, reported only because the SDC sets no clock-path limit, is 142.6 ps at SS.

Across the levels, the ``rp_`` inputs keep 12.97 ps of setup at SS and 10.36 ps of hold at FF at worst (run 043:
11.52 and 2.75), with the trunk's pins within 1.5 ps of each other.

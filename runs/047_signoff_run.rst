Both levels: make signoff on the changes since release 1.0
==========================================================

``make signoff`` from a clean clone of 45f6266 (build/ an empty folder under /var/cache), started at 05:38:55 UTC on
2026-12-28 on this machine; the clone was moved by fast-forward to b3be08b at 06:31:47 UTC, during step 1's views
(b3be08b changes only documents, the top's bench, its run list and ``runs/``, so every layout was built from inputs
identical to b3be08b's, and the top's sign-off ran b3be08b's bench with ``walk_backlog``). ``make`` ended at
11:00:53 UTC with status 2. **Not signed off**: the partition gives SIGNOFF PASS, the top SIGNOFF FAIL, and flat
timing FAIL.

Stage times (``build/stage_times.csv``, seconds): partition to GDS 3,113 (14 threads), views 163; step 2: partition
extraction 97, ECO round 2,971, extraction 100, post-route stage 377, views 197, beside top placement 730, tree 179,
global route 326, detailed route 3,216, final 296; step 3: partition sign-off 1,903, scan shift 195, reset 6,
beside top ECO round 3,072 and post-route stage 2,751 (one pass); step 4: hand-off 531, top scan shift 179,
check-levels 162, flat timing 1,775 (FAIL, so the budget record and the macro path check did not run), beside top
sign-off 5,472 (FAIL).

Partition
---------

- ECO round: before, setup +2.2 ps, hold +2.4 ps, 52 pins over the slew limit; 6 nets of 69 to 101 loads split,
  45 buffers in 26 nets, 6 cells resized for setup, 28 hold buffers; after, before routing, setup +10.6 ps, hold
  +8.1 ps, no slew or capacitance violation; routed with 0 violations.
- Post-route stage: setup +7.87 ps at SS, hold +7.35 ps at FF before; 6 cells swapped to SLVT; no slew swap.
- ``signoff run --release``: **SIGNOFF PASS**, 29 checks passed (frozen, antenna, rebuilt, levels, faults not
  applicable): setup +7.9 ps at SS, hold +7.3 ps at FF, IR drop 0.60%, 0 DRC, 0 router violations, 43,145 placed
  cells, utilization 54.8%, 70.8 mW, clock skew 59.4 ps; lines 99.7%, branches 99.1%, mutants 29 of 30 (survivor 8,
  ``l0_header[108]``), control mutants 20 of 20.
- Scan shift and reset simulation pass; check-levels: insertion 301.2 ps, skew 59.4 ps; SLVT 0.6%; channels 9.948
  to 9.996 um; utilization 54.8%.

Top
---

- Base: setup -0.40 ps at global route, +12.14 ps in the flow's final report; 48 clock gates.
- ECO round: partition clock pins 249.5 to 261.1 ps at SS (spread 11.6) before the balance, 247.5 to 254.7 ps (7.2)
  after (``clktrunk_west`` BUFx24 to BUFx16f); 22 pins over the slew limit at SS before; 873 cells added or resized;
  legalized setup +15.0 ps at SS, hold -1.0 ps at FF; every signal net routed again, 7 kept trunk nets held and
  unchanged, 0 router violations.
- Post-route stage: setup +3.0 ps at SS, hold -5.2 ps at FF before; 18 cells; hold +1.8 ps at FF legalized; 9 kept
  trunk nets unchanged; final report clean (setup +3.17 ps), one pass.
- ``signoff run --release``: **SIGNOFF FAIL**, 28 checks passed, ``slack`` and ``record`` failed. ``slack``: in the
  shift mode only, setup -1.5767 ns at SS (-1.24 at TT, -1.0417 at FF) from ``scan_en`` to the SE pins of the two
  clock gates of ``u_apb_slave`` (clocked by ``pclk``), 2 endpoints. The SDC bounds every clk to pclk path by one clk
  period (1,111 ps) with ``-ignore_clock_latency``, but a path from ``scan_en`` starts at its input delay (1,000 ps)
  on the budget reference register's latency (531 ps), which alone exceed the bound. These gates are new with the
  top's clock gating. ``record`` failed on figures that moved from run 045 (the top's cell area 3,232.9 against
  3,615.8 um2, 11,571 against 18,606 of one count, the shift setup slack, 828 against 812 of one count). Functional
  mode: setup +3.9 ps at SS, hold +3.2 ps at FF. IR drop 1.10%, 0 DRC, 0 router violations, 23,292 placed cells,
  66.4% utilization, 574.9 mW; lines 98.9%, branches 97.9%; mutants 30 of 30 (top mutant 17 is caught by the new
  ``walk_backlog``), control mutants 19 of 20 (survivor 95, unreachable at the top).
- Scan shift pass (6,856 cycles); SLVT 11.3% of 23,292 cells.

Flat timing
-----------

**FAIL.** Functional mode, SS: setup -6.7 ps on three endpoints, ``rpN_cpl_ready`` into the completion FIFO's clock
gate (``u_rp_interface/u_cpl_fifo/_1485_/ENA``) of ``u_partition1`` (-6.7), ``u_partition5`` (-6.5) and
``u_partition3`` (-0.3); the path carries a top hold buffer (``hold23858``, 21 ps) and is captured at a partition
whose clock pin the trunk reaches early (234.4 ps against up to 246.3; the pins spread 14.3 ps at SS, against 1.5 ps
in run 045). The top's own timing on the partition's views read +3.9 ps for it, so the top's repair needs a
setup margin on paths into the partitions. Hold: +10.3 ps at SS, +1.1 ps at FF (top, ``iommu_rsp_data`` into
``u_rsp_midway``), +3.6 ps across the levels. Shift mode: setup -1,583.6 ps at SS and -1,043.8 ps at FF on the two
``scan_en`` paths above. Clock through the hierarchy: insertion 536.6 ps, skew 84.3 ps at SS.

Trial of a constraint mend
--------------------------

On a copy of the tree with this addition to the top's SDC (shift mode only), flat timing of run 047's layouts in
the shift mode at SS passed (``RESULT: PASS``, setup +275.2 ps, hold +10.3 ps); it is not committed, since no
sign-off of the top has run on it::

   if {$::timmins_mode eq "shift"} {
     set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk] [expr {0.9 * 10000}]
   }

Both levels: run 047's layouts, a new top post-route stage and step 4 of make signoff
==================================================================================

Run 049 took run 047's build (``runs/047_signoff_run.rst``), copied whole to build/ on this machine, and ran the
stages of ``make signoff`` that the changes since then touch, from 18:09 UTC on 2026-12-28: the top's post-route
stage (``make top-eco-final``) at 3d91fb3, then step 4 (the top's sign-off, hand-off, top scan shift,
``check-levels``, flat timing, budget record and macro path check). The partition's layouts, its sign-off and the
top's base and ECO round are run 047's, unchanged: none of their inputs changed in effect. af76acb adds to the top's
SDC a bound that applies only in the shift mode on a scan-inserted netlist, while the flow reads the SDC in its own
mode; 3d91fb3 changes only the settings of the top's post-route stage and a part of ``top_eco.tcl`` that the round
does not use. No ``make signoff`` has run from a clean clone of these commits.

Changes since run 047
---------------------

- Top SDC (af76acb): in the shift mode, ``scan_en`` into the test enables of the APB slave's ``pclk`` clock gates is
  bounded by 9,000 ps (the rest of the 10 ns shift period after the tester's tenth), in place of the clk to pclk
  crossing bound of 1,111 ps, which the port's input delay and its reference register's latency exceeded alone.
- Top post-route stage (3d91fb3): the round's hold buffers between ``rp1_cpl_ready`` and ``rp5_cpl_ready`` and their
  partitions are removed, and the one on ``rp3_cpl_ready`` takes its SLVT flavor. Flat timing of run 047 read these
  inputs at -6.7, -6.5 and -0.3 ps of setup at SS with 16.6, 16.6 and 12.0 ps of hold at FF (a session of its own on
  run 047's hand-off, reporting each ``rp*_cpl_ready``), behind BUFx2 hold buffers of 21 ps at SS and 10 ps at FF.

Trials before the stage, not committed: a trunk balance by the nodes' flavors alone (``clktrunk_east`` and
``clktrunk_col2`` to SLVT, which the search picked) took the round's partition pins from 15.0 to 10.1 ps of spread at
SS; in a flat session on run 047's hand-off with those two swaps, the flat reference register moved into
``u_partition7`` and ``rp3_cpl_ready`` and ``rp6_cpl_ready`` read -2.2 and -1.3 ps of setup at SS, so the balance
was left out.

Results
-------

- Top post-route stage: 2,367 s, one pass; hold buffers ``hold23858`` and ``hold23859`` removed, ``hold23862`` to
  BUFx2 SLVT; before the repair setup +12.7 ps at SS and hold -5.2 ps at FF on the views; 18 cells added or resized,
  hold +1.8 ps legalized; 26,686 wires routed again, 9 of 9 kept trunk nets unchanged; the flow's final report has
  no violation, worst setup +12.99 ps.
- Top, ``signoff run --release``: **SIGNOFF PASS**, 30 checks passed (frozen, antenna, rebuilt and
  faults not applicable): functional setup +13.7 ps at SS and hold +2.9 ps at FF, shift-mode setup +277.5 ps at SS
  and hold +2.9 ps at FF, IR drop 1.10%, 0 DRC, 0 router violations, 23,290 placed cells, 66.4% utilization,
  574.9 mW, clock skew 57.5 ps; lines 98.9%, branches 97.9%; mutants 28 of 30 and control mutants 19 of 20, both
  above their bars. The two surviving mutants of the main draw (18, ``iotlb_lowest_first.sv:28``, and 19,
  ``iotlb_spine_stage.sv:40``) were proved equivalent in run 047's sign-off; here their proofs did not run, since
  the kernel's out-of-memory killer stopped Yosys (exit -9), with flat timing and the record run beside the sign-off,
  so they count as survivors. Control survivor 95 (``iotlb_inv_unit.sv:84``) is unreachable at the top, as in run
  047. ``record`` passed, 19 of 19 figures within 2% of ``runs/signoff.csv``.
- The top's record (``runs/signoff.csv``) was written by two runs of their own, ``--only
  size,sdc,constrained,exceptions,slack,power --record`` and ``--only placement --record``, on this layout: cell
  area 3,232.7 um2 (was 3,615.8), synthesized cells 11,571 (18,606), 830 excepted endpoints (812) and 11 exceptions
  (10), longest max delay 10.111 ns (1.111), setup +13.7 ps, hold +2.9 ps, 574.9 mW.
- Flat timing (``make flat-timing``, 1,500 s): **PASS**. Functional mode, setup at SS: inside the partitions +4.2 to
  +7.9 ps by instance, top +66.5 ps, across the levels +4.2 ps (``rp3_cpl_ready``; ``rp7`` +6.5, ``rp6`` +7.6).
  Hold at FF: inside the partitions +3.6 to +7.3 ps, top +1.1 ps, across the levels +3.6 ps. Shift mode: setup
  +277.5 ps at SS, hold +1.1 ps at FF. Clock through the hierarchy: insertion 536.5 ps and skew 84.2 ps at SS, 355.1
  and 55.8 ps at FF; partition clock pins 232.0 to 246.2 ps at SS (spread 14.2 ps) and 165.4 to 178.3 ps at FF
  (12.8 ps).
- Budget record (``runs/049_budget_record.csv``, ``doc/budget_record.rst``): one rebudget (run 019); this build
  meets setup at SS and hold at FF in every group and instance, in both modes.
- Hand-off and its views check: pass. Top scan shift: pass (6,856 cycles). ``check-levels``: channels 9.948 to
  9.996 um, SLVT 0.6% (partition) and 11.3% (top), partition insertion 301.2 ps.
- Macro path check (``make check-macro-timing``): **FAIL** at SS. Estimates from the typical-only views with the
  kit's spread (delay arcs x1.178 early and x1.493 late, setup checks x1.493): setup from macros +33.2 ps, to macros
  **-6.4 ps** (``u_lookup/l2_set[0]`` to ``u_lookup/g_way[3].u_tag/u_macro/ce_in``, a setup check of 74.65 ps);
  under the SDC's own 0.90 and 1.10 derate the same path has +18.3 ps. Hold at FF: from macros +105.0 ps, to macros
  +13.8 ps. ``make signoff`` therefore ends with status 2 at its last stage.

Stage times (``build/stage_times.csv``, seconds): post-route stage 2,367; step 4: top sign-off 5,215 (12
jobs), beside hand-off 449, top scan shift 127, check-levels 112, flat timing 1,500, budget record 0, macro path
check 140. A first start of the top's sign-off with ``--record`` beside ``--release`` was refused by the command
(2 s), and it was started again 27 minutes later, beside the first record run.

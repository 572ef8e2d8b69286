# Timmins-IOTLB

Timmins-IOTLB is the ATS translation agent for the eight x16 root ports of a server I/O die. Each root port has
its own partition, `iotlb_partition`, with a 4-way, 1,024-entry translation cache in eight 256x64 SRAMs, a context
table, per-function miss queues with a walk engine, a page-request buffer and an invalidation unit that counts
outstanding reads by epoch. The top level, `timmins_iotlb`, places the partition eight times (the south row
mirrored) around a spine that holds the walk arbiter, the in-order IOMMU response router, the invalidation
gatherer and the APB4 register block. It is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts.

![Floorplan of both levels after run 049 (run 047's layouts with the top's new post-route stage): the eight partitions with their SRAM rows and root-port bands, the spine's units, the clock trunk and the east column (make floorplan-picture)](runs/floorplan.png)

`make signoff` builds both levels from a clean checkout: each level to GDS in the variant `base`, then one ECO
round into the variant `final`, each round followed by a post-route stage on its own extraction (the top's repairs
and routes every signal net again, in a second pass when the first leaves a violation; the partition's swaps LVT cells
to SLVT on the thinnest setup paths, with no wire changed). **Release 1.0 is commit fa36359** (run 045): its clean
`make signoff` gave SIGNOFF PASS under `signoff run --release` at both levels, flat timing of both levels passed in
both modes at SS and FF in all eight instances, and every own check passed, in 5 h 43 min (see "Release 1.0"
below). The partition is 213.30 x 106.65 um (22,748 um2, 44,292 placed cells) and the top 933.12 x 300.24 um
(280,160 um2, 27,771 placed cells).

**Status: both levels give SIGNOFF PASS under `--release` (the partition in run 047, the top in run 049) and flat
timing passes; the macro path check fails.** Run 049 (`runs/049_signoff_stages.rst`) took run 047's build of the
changes since release 1.0 (`runs/047_signoff_run.rst`: partition SIGNOFF PASS under `--release`, setup +7.9 ps at SS,
hold +7.3 ps at FF) and ran again the stages that the two later mends touch: the top's SDC bounds `scan_en` into the
APB slave's `pclk` clock gates by the rest of the shift period in the shift mode, and the top's post-route stage
takes the round's hold buffers off `rp1_cpl_ready` and `rp5_cpl_ready` and gives `rp3_cpl_ready`'s its SLVT flavor
(design plan, Root-port hold at the top). The top then gave SIGNOFF PASS under `--release` (30 checks passed: setup
+13.7 ps at SS, hold +2.9 ps at FF, shift-mode setup +277.5 ps at SS, IR drop 1.10%, 0 DRC, 0 routing violations);
flat timing passed in both modes at SS and FF in all eight instances (setup +4.2 ps at SS, hold +1.1 ps at FF), with
the budget record of the one rebudget. The macro path check fails: its estimate of setup into the SRAMs at SS, with
the kit's spread in place of the SDC's 10%, is -6.4 ps (see "Open items"). No `make signoff` has run from a clean
clone of the current commit; run 049's inputs are the same in effect (the new SDC bound applies only in the shift
mode, on a scan-inserted netlist). Every figure in the tables below is run 049's or, for the partition, run 047's
where its row says so, or release 1.0's (run 045) where its row names that run.

## Changes since release 1.0

| Change | Where | Test or check (seen failing before the change) |
|---|---|---|
| A waiting invalidation, once it can be taken (no context scan or earlier invalidation running), lets walk responses in for at most 15 cycles and then holds `walk_rsp_ready` low until it is taken; `inv_req_ready` rises only while an invalidation is offered and `walk_rsp_ready` is low, so a steady response stream can no longer hold an invalidation off without bound, and a walk response and an invalidation never transfer at one edge | `iotlb_inv_unit`, `iotlb_miss_queue` | partition `inv_starvation` (walk answers 1 to 2, 8 to 16 and 20 to 40 cycles after each request; taken within 38 cycles), partition `inv_same_edge` |
| The router counts, for each port, the walk responses ahead of the last INVALIDATE, and the gatherer waits for those alone, so later responses no longer hold the offer back | `iotlb_rsp_router` | top `inv_starvation` (INVALIDATION_COMPLETE 39 to 75 cycles after the INVALIDATE) |
| Every ready register is cleared from the reset one stage ahead of the logic behind it, so no transfer is taken at an edge at which that logic samples reset (`rpN_req_ready` and `iommu_rsp_ready` at the top, every ready at a partition's pins, `apb_pready` on the `pclk` side) | `iotlb_skid`, `iotlb_rp_interface`, `iotlb_inv_unit`, `iotlb_miss_queue`, `iotlb_apb_slave`, `iotlb_reset_sync` | partition `reset_ready`, top `reset_ready` |
| The assertion `a_queued_range` allows PRQ_DEPTH + 1, since a context's count falls two cycles after the forward grant | `iotlb_prq_buffer` | partition `prq_credit_meet` (the assertion fired before) |
| The top gates its registers in synthesis: 48 ICGs over 3,248 of its 3,479 flops, test enables on `scan_en`, synchronizers and partition clock pins ungated, registers behind the gates balanced below each tap in the tree step | `flow/scripts/top_synth.tcl`, `top_clock_balance.tcl`, `top_scan_swap.tcl`, `top_cts.tcl` | `make top-scan-check-bad` fails on a gate whose test enable is not on `scan_en` |
| The tree step's chain trim keeps every load of a chain's end, and stops on a cell input without a net | `flow/scripts/top_post_cts.tcl` | run 046: 1 open input before, 0 after, on the same placement |
| The partition's ECO round splits the loads of nets of 64 loads or more whose slew is above its repair margin between two new buffers before the slew repair, and its post-route stage gives an SLVT driver to nets within 3% of the slew limit | `flow/scripts/partition_eco.tcl`, `partition_vt_swap.tcl` | run 046: sign-off's `electrical` failed on such nets before (344 ps, then 321.4 ps) and passes after |
| Macro paths timed at SS and FF with a derate from the kit's own spread, figures marked as estimates | `make check-macro-timing` (last stage of `make signoff`) | `make check-macro-timing-bad` fails on four damaged inputs |
| In the shift mode, `scan_en` into the APB slave's `pclk` clock gates is bounded by the rest of the 10 ns shift period, not by the clk to pclk crossing bound of one functional period | `constraints/timmins_iotlb.sdc` | run 047: the top's sign-off `slack` failed at -1.58 ns at SS in the shift mode; passes in run 049 |
| The top's post-route stage removes the round's hold buffers on `rp1_cpl_ready` and `rp5_cpl_ready` and gives `rp3_cpl_ready`'s its SLVT flavor (`TOP_ECO_UNHOLD_PORTS`, `TOP_ECO_SLVT_HOLD_PORTS`) | `flow/scripts/top_eco.tcl`, `Makefile` | run 047: flat setup -6.7 ps at SS on `rp1_cpl_ready`; run 049: flat timing passes (+4.2 ps) |

## Targets and results

Figures from run 049 (the top's post-route stage and step 4 of `make signoff` on run 047's build), with the
partition's own sign-off from run 047; a row that names another run gives that run's figure.

| Target (specification) | Result | Run |
|---|---|---|
| Hit latency at most 5 cycles | 4 cycles (both benches) | 047 (partition), 049 (top) |
| At least 1.0 request per cycle per port | 1.0 (both benches) | 047 (partition), 049 (top) |
| 900 MHz, setup at SS with 5% OCV and 33 ps | partition +7.9 ps (sign-off); top +13.7 ps (sign-off on the partition's views); flat +4.2 ps (worst, `rp3_cpl_ready` across the levels; the eight instances +4.2 to +7.9 ps, the lower ones on `rp_cpl_ready` paths), top +66.5 ps, all instances and modes | 047 (partition), 049 |
| Hold at every corner | partition +7.3 ps at FF against the rebudgeted 6 ps (sign-off); top +2.9 ps at FF (sign-off on the views); flat +1.1 ps at FF (top), +3.6 ps across the levels, all instances and modes | 047 (partition), 049 |
| Macro paths (typical-only SRAM and register-file views) at SS and FF | Estimates only, and setup into the SRAMs misses. Sign-off derates the views 0.90 and 1.10 on their delay arcs alone; `make check-macro-timing` times every path from or to a macro with the kit's own buffer and inverter spread (delays 1.178 to 1.493 at SS and 0.676 to 0.870 at FF, setup checks x1.493, hold checks x0.870): setup at SS **-6.4 ps** into the SRAMs and +33.2 ps out of them (+18.3 and +118.8 ps under the SDC's 10%), hold at FF +13.8 ps into and +105.0 ps out of them; the check fails | 049 (on run 047's partition) |
| Slew at most 320 ps | no pin over at either level (sign-off `electrical`) | 047 (partition), 049 (top) |
| Routing clean under the kit's rules | both levels: 0 violations in sign-off's `routing`, 0 DRC markers (`drc`; at the top the deck runs on a sample of the die's windows, and markers in rules that stock blocks break too are not judged by sign-off) | 047 (partition), 049 (top) |
| Partition start utilization 53% | 52.8% at placement (floorplan check, run 045), 54.8% after its ECO round | 047 |
| Plain channels at most 12 um | 9.948 to 9.996 um (`make check-channels`) | 049 |
| SLVT at most 28% of cells at each level | partition 0.6%, top 11.3% (`make check-slvt`) | 049 |
| Partition clock insertion 350 ps and skew 80 ps (aims 320 and 60) | 301.2 ps and 59.4 ps at SS (`make check-levels`) | 049 (on run 047's partition) |
| 595 ps insertion and 100 ps skew through the hierarchy | 536.5 ps and 84.2 ps at SS, flat (`make flat-timing`); 355.1 and 55.8 ps at FF | 049 |
| Top trunk: partition clock pins within 20 ps (aim 10), at most 275 ps | 232.0 to 246.2 ps at SS (spread 14.2 ps, the aim missed), 165.4 to 178.3 ps at FF (12.8 ps), flat | 049 |
| Static IR drop: 1% in the partition, 2% in the top's grid | partition 0.60%; top 1.10% | 047 (partition), 049 |
| Partition outline at most 22,750 um2, top at most 280,200 um2 | 22,748 um2 and 280,160 um2 (sign-off goals) | 047, 049 |
| Flat timing in both modes for all eight instances after one rebudget | PASS (`RESULT: PASS`), setup +4.2 ps at SS, hold +1.1 ps at FF; budget record `doc/budget_record.rst` | 019 (before) and 049 (after) |

The specification estimates the partition at about 25,000 placed cells and the top at about 13,000. The measured
sizes are 43,145 placed cells for the partition at `CONTEXTS` = 16 (run 047) and 23,290 placed cells for the top
(run 049; 27,771 in run 045, before the top's synthesis gated its registers). The plan gives the measured sizes. `CONTEXTS` is 16, the smallest value the specification allows;
the partition synthesizes to 40,793 cells at 16, 49,656 at 32 and 70,431 at 64 (run 001), and about 32,000 cells
do not depend on it.

Verification results:

| Check | Partition | Top |
|---|---|---|
| `signoff run --only lock,design,bench,coverage,mutants` (CI) | PASS on cc2b5fd: lines 99.7%, branches 99.1%, mutants 29 of 30 (96.7%), control mutants 20 of 20 | PASS on cc2b5fd: lines 98.9%, branches 97.9%, mutants 29 of 30 (96.7%), control mutants 19 of 20 (see "Open items"); release 1.0: mutants and control mutants 100% (run 045) |
| Full `signoff run --release` | SIGNOFF PASS, 29 checks passed (run 047) | SIGNOFF PASS, 30 checks passed (run 049) |
| `signoff run --early` (CI) | PARTIAL with nothing failed, at global placement | PARTIAL with nothing failed, on the synthesized top |
| Murphi models (`make model`) | message and pipeline models pass, five negative copies fail | |
| Four-state reset simulation (`make reset-x`) | pass (run 047) | pass (run 047) |
| Scan shift through every chain (`make scan-shift`, `make top-scan-check`) | pass (run 047) | pass, 3 chains, 6,856 shift cycles (run 049) |
| Flat timing (`make flat-timing`) | PASS in both modes at SS and FF, all eight instances (run 049) | |
| Hand-off views (`make handoff handoff-check`) | built on `final`, both resolved SDCs load in plain sta (run 049) | built on `final`, both resolved SDCs load in plain sta (run 049) |
| Hand-off LEF and Liberty (`make handoff-views-check`, `-bad`) | PASS on `final` (run 049): 702 port bits, 299 delay arcs, fast over slow at most 0.60, timed from each Liberty with zero port delays (setup 305.8, 527.4, 634.3 ps at SS, TT, FF); five damaged copies fail (run 045) | PASS on `final` (run 049): 2,571 port bits, 735 delay arcs, fast over slow at most 0.73; with zero port delays setup -528.7 ps and hold -194.7 ps at SS, figures that only show the block timed, since the SDC's budgets give those ports delays against the clock inside the block |

## Release 1.0

**Release 1.0 is commit fa36359.** Run 045 ran `make signoff` from a fresh clone with build/ an empty folder under
/var/cache, on a machine of this kind that was new that day, from 09:29:39 to 15:12:18 UTC on 2026-12-27; `make`
ended with status 0 (`runs/045_release_run.rst`). The clone was made at 3e07f1f and moved to fa36359 at 12:50 UTC,
during step 3: a trial of the hand-off views check on a copy of the run's `base` databases showed it failing on the
top's views on a warning of its own making (zero delays on a port with arcs on two clocks with no common period),
and fa36359 changes that check alone (with the README and `runs/`). Steps 1 to 3 therefore ran inputs identical
to fa36359's, and step 4 ran fa36359's check.

| Item | Result |
|---|---|
| Partition, `signoff run --release` | **SIGNOFF PASS**, 29 checks passed: setup +8.8 ps at SS, hold +7.0 ps at FF, IR drop 0.62%, 0 DRC; its post-route stage swapped 4 cells to SLVT (+3.89 to +8.79 ps) |
| Top, `signoff run --release` | **SIGNOFF PASS**, 30 checks passed: setup +22.3 ps at SS, hold +5.1 ps at FF, IR drop 1.10%, 0 DRC, 0 routing violations; the 4 and then 9 kept trunk nets held and unchanged through both ECOs; the post-route stage needed one pass |
| Flat timing, both modes, SS and FF, eight instances | **PASS**: setup +8.7 ps at SS, hold +5.1 ps at FF; the budget record ran |
| Own checks: scan shift of both levels, reset, channels, SLVT, partition clock, utilization, hand-off views and their check | pass |

Worst flat slack per instance, functional mode, setup at SS / hold at FF (ps): `u_partition0` 8.7 / 5.5,
`u_partition1` 8.7 / 5.8, `u_partition2` 8.7 / 5.7, `u_partition3` 8.8 / 6.5, `u_partition4` 8.7 / 5.5,
`u_partition5` 8.7 / 5.8, `u_partition6` 8.7 / 5.7, `u_partition7` 8.8 / 6.5, top 38.6 / 5.1, across the levels
13.0 / 10.4; shift mode setup +174.7 ps at SS and hold +5.1 ps at FF.

| Step | Stages (threads) and wall times, run 045 |
|---|---|
| 1 | partition to GDS, `base` (14): 58 min; its views: 3 min |
| 2 | partition extraction 2 min, ECO round `final` (8) 61 min, extraction 2 min, post-route stage 7 min, views 4 min, beside top placement 18 min, tree 3 min, global route 8 min, detailed route (8) 58 min, final report and GDS 6 min |
| 3 | partition sign-off `--release` (4 jobs) 34 min, scan shift 3 min, reset 0.1 min, beside the top's ECO round (13) 52 min and its post-route stage 45 min (one pass) |
| 4 | top sign-off `--release` (12 jobs) 90 min, beside hand-off 11 min, top scan shift 4 min, own checks 3 min, flat timing 34 min, budget record |

The run took 5 h 43 min against the aim of five hours. The critical path is the top's: 61 minutes of partition
build and views, 94 of top build, 98 of ECO round and post-route stage and 90 of sign-off. Nothing ran beside steps
1 and 2; the views-check trial (2 threads at low priority, about 35 minutes) ran beside step 3.

Earlier release runs, none of which gave SIGNOFF PASS at both levels: run 044 (76894a5) was broken in step 2 by the
kernel's out-of-memory killer, with a CI trial beside its two detailed routers (`runs/044_release_run.rst`); run 043
(fc9ee7e) was stopped in the top's sign-off without a verdict (`runs/043_release_run.rst`); run 041 (864a41b) ran
every stage and the top failed `routing` on one M6 spacing marker between two trunk nets at the root buffer, which
led to holding the trunk's kept nets as special nets through the top's router (runs 041 and 042); runs 040, 039 and
038 are in their records.

## Run 046

Run 046 tried the changes since release 1.0 with `make signoff` from a clone of cfe358e (moved to 82c3f42, which adds
the top's clock gates, before step 2), on this machine from 23:43 UTC on 2026-12-27 (`runs/046_trial_run.rst`). It
did not reach its end and signed off neither level.

| Item | Result |
|---|---|
| Partition `base`, ECO round and post-route stage | routed round -60.5 ps at SS on sign-off's extraction, +8.86 ps after 453 LVT cells swapped to SLVT |
| Partition, `signoff run --release` | SIGNOFF FAIL. 24 checks passed, among them `equiv`, `rtl`, `lvs`, `drc` (0), `ir` (0.60%), `slack` (setup +8.9 ps at SS, hold +6.5 ps at FF), 43,141 placed cells. `electrical` failed on one net of 85 loads that the ECO round's slew repair had timed without wire (344 ps at SS against 320); `bench`, `coverage`, `mutants` and `gatesim` failed on a test that c073442 corrected |
| Top `base` with clock gates | routed, setup +17.5 ps (flow's report); a trial sign-off failed `structure`, `equiv` and `rtl` on a tap buffer that the tree builder had cloned and the chain trim cut off from its driver (the synchronizer flop behind it lost its clock); with the mended trim the tree step's netlist passes all three |
| Top ECO round, sign-off, hand-off, flat timing | not run |

Both faults of the flow are mended. The partition's ECO round splits the loads of crowded nets near the slew limit
before its slew repair (578998e), and its post-route stage gives an SLVT driver to nets within 3% of the limit
(0804d68): on run 046's `base` the mended round routed to +13.84 ps of setup at SS (against -60.5 ps) and, after 4
swaps, sign-off's `electrical`, `slack` (setup +20.2 ps, hold +5.9 ps), `equiv`, `lvs`, `drc`, `routing` and
`clocks` passed, with the rest of sign-off not run. The top's chain trim moves every load of a chain's end and stops on a
cell input without a net (412b8da); on the tree step's netlist `structure`, `equiv` and `rtl` pass, and no top has
been routed with it (see "Open items").

## RTL freeze

The RTL was frozen at commit b4f4675. A later change to `rtl/` needs a reason from a report, a review finding or a
failing test, named in its commit message; the changes since release 1.0 each have a failing test (see "Changes since
release 1.0").

## Using the repository

The tools that the project needs are OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang),
Verilator, Icarus Verilog, rumur for `make model`, KLayout, and the `signoff` command, which is the project's
sign-off. Only a SIGNOFF PASS from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the benches, line and branch coverage and mutants of both levels under `signoff`, takes the partition
through global placement and synthesizes the top, runs `signoff run --early` on both, and runs the floorplan,
scan-shift and four-state reset checks, and the top post-route stage's report reader on stand-in reports
(`make top-eco-open-check`). On clean checkouts of commits cc2b5fd, 6af594e and ba62e59 it passed in 22, 23 and
19 minutes (1,309 s, 1,371 s and 1,143 s) with an empty HOME and nothing else running (23 minutes for 3e07f1f beside the end of run 044's step 2). CI's partition synthesis
takes up to 16.6 GB and the top's coverage and mutants two Yosys processes of 13 GB each, and a detailed router of
either level's ECO round about 18 GB, so CI and any sign-off of the top must not run beside the detailed routers of
`make signoff` (runs 044 and 046 lost routers to the kernel's out-of-memory killer that way).

| Command | What it does |
|---|---|
| `make partition-final` | Synthesis to GDS of the partition, with a report after each stage and the floorplan check |
| `make partition-abstract` | The partition's LEF and one Liberty file a corner, each written in a session of its own, with the check arcs timed again with the derates on the clock pin's slew |
| `make handoff`, `make handoff-check` | The hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty a corner, netlist, SPEF, one resolved SDC a mode), and each SDC loaded in a plain sta session |
| `make handoff-views-check` | Each level's LEF abstract read in OpenROAD and its Liberty of each corner in sta: outline, class, pins and directions against the netlist, supply pins, clock-to-output arcs on every output not driven by a tie cell, setup and hold arcs, each corner at least 5% faster than the next slower on every delay arc, and the level timed as a block from each corner's Liberty alone (`tests/handoff/check_views.py`) |
| `make budget-record` | `doc/budget_record.rst` from the flat runs' records (runs 019 and 049) |
| `make floorplan-picture` | `runs/floorplan.png` from both levels' final databases |
| `make partition-eco` | The ECO round on the routed partition, in a flow variant of its own (`make signoff` runs `PARTITION_VARIANT=final PARTITION_ECO_FROM=base`), against the project's SDC, with sign-off's extraction of the layout before when given (`PARTITION_ECO_PARASITICS`) |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | The top's stages, each from the database of the stage before, on the views of the partition's variant `TOP_PARTITION_VARIANT` (`make signoff` passes `base`) |
| `make top-eco` | An ECO round on the routed top in a variant of its own: the trunk's node drives balanced on the extraction (`TOP_ECO_TRUNK_BALANCE`), flavor swaps that keep wires (`TOP_ECO_CLOCK_FLAVOR`, `TOP_ECO_FLAVOR_SWAPS`), named cell swaps (`TOP_ECO_SWAPS`), hold buffers between named ports and their loads removed or swapped to SLVT (`TOP_ECO_UNHOLD_PORTS`, `TOP_ECO_SLVT_HOLD_PORTS`), nets routed again under a wider spacing (`TOP_ECO_REROUTE_NETS`), slew and hold repair, then routing of every signal net or of the changed nets only (`TOP_ECO_REROUTE_ALL`), with the trunk's kept nets held as special nets through the detailed router (`TOP_ECO_TRUNK_HOLD`, `flow/scripts/net_hold.tcl`); `make top-eco-round` is the round of `make signoff` |
| `make top-eco-final` | The top's post-route stage of `make signoff`: a pass of `make top-eco` from `eco` into `post` with every signal net routed again, the round's hold buffers on `rp1_cpl_ready` and `rp5_cpl_ready` removed and `rp3_cpl_ready`'s swapped to SLVT; when the flow's final report of `post` shows a violation or negative setup slack (`scripts/top_eco_open.py`), a second pass from `post` into `final`, otherwise `post` copied to `final` (`scripts/top_post_route.sh`) |
| `make partition-eco-final` | The partition's post-route stage: on sign-off's extraction of the routed round (`PARTITION_ECO_PARASITICS`), LVT cells on each setup path under `PARTITION_VT_SETUP_MARGIN` (5 ps), or under `PARTITION_VT_PORT_MARGIN` (20 ps) for a path from an input or to an output port, swapped to their SLVT twins, which have the same pins and obstructions, where the cell's hold slack is at least `PARTITION_VT_HOLD_FLOOR` (20 ps), and the driver of every net within `PARTITION_VT_SLEW_MARGIN` (3%) of the slew limit swapped the same way; no wire changes, and with nothing to swap nothing is written |
| `make signoff` | Both levels from a clean checkout: each level to GDS in the variant `base` and one ECO round into the variant `final` (the top's round writes `eco` and its post-route stage `final`; the partition's post-route stage rewrites `final` only when it swaps a cell), the top built on the partition's `base` views and repaired on its `final` views, both sign-off runs with `--release`, the hand-off views, the own checks, flat timing and the budget record, in four steps with independent stages side by side; each stage's wall time goes to `build/stage_times.csv` |
| `make check-levels` | Channel widths, SLVT share at each level, partition clock insertion and skew, utilization |
| `make check-macro-timing` | Every path from or to the partition's macros on its final database and SPEF, at SS (setup) and FF (hold), each corner in a session of its own, with the macro views derated by the kit's buffer and inverter spread (`scripts/macro_derate.py`); prints the worst slack under that derate, as an estimate, and under the SDC's own derate, and fails when an estimate is negative. `CHECK_MACRO_ESTIMATE=1` allows a placement estimate where there is no SPEF. `make signoff` runs it last |
| `make flat-timing` | Flat timing of both final netlists with their SPEF (one per instance), SS and FF, both modes, and the budget record |
| `make reset-x`, `make scan-shift`, `make top-scan-check` | Four-state reset simulation, and scan shift through every chain of the partition and the top |
| `make model` | Both Murphi models, outside CI (about five minutes) |

Each own check has a `-bad` target that damages a copy of its input and passes only when the check fails.
`signoff` checks everything else, and its configurations are in `signoff/`, with the open misses in
`signoff/pending`.

The specification is in `doc/plan.rst` (design plan, floorplan, clocking, sizes and margins) and
`doc/interface.rst` (ports, messages, registers and ordering rules). `doc/design_review.rst` holds the review
table, and `doc/protocol_models.rst` the models. The run records are in `runs/`, with their table in
`runs/runs.csv`.

## Open items

- Release 1.0 (run 045) began at 3e07f1f and was moved to fa36359 during step 3; the two commits differ only in the
  hand-off views check, the README and `runs/`, so steps 1 to 3 ran fa36359's inputs, but no run has gone from a
  clone of fa36359 itself.
- The run took 5 h 43 min against the aim of five hours, and at that length it finishes within one session only
  when started in its first half hour. Its critical path is the top's: partition build and views (61 min), top
  build (94), ECO round and post-route stage (98) and sign-off (90, 12 jobs). The top's post-route stage adds about
  30 minutes when it needs its second pass. The length depends on the machine: run 043 ran every stage 19 to 47%
  slower than run 041 on another machine of this kind.
- The trunk's kept nets are held as special nets through the top's detailed router (since 6238ea9), because the
  router rips up and reroutes nets beside those that it routes, and at the corners of the trunk's 96 nm wires it
  does not hold the kit's 72 nm (run 041's marker). In run 045 the held nets came through both ECOs unchanged and
  sign-off's `routing` passed. It rests on the router treating special wires as fixed and leaving special nets
  alone, and on the wire being captured and written again, which the ECO checks by comparing each held net's DEF
  before and after.
- A tree-builder rule net that an ECO of the top routes again beside the trunk's 96 nm wires could land at 64 nm
  instead of the kit's 72 nm (`clknet_0_clktap_1_net` in run 040, three tap nets in run 032). Since 864a41b the
  ECO round gives those 22 nets 96 nm of spacing on M6 and M7 as it routes them again, and the post-route stage
  inherits the rules; run 041 had no such marker.
- The top's post-route stage times its new buffers without wire until they are routed. Its second pass (since run
  040) repairs what the first left, on the first pass's extraction; a pin left over by the second pass would go to
  sign-off unrepaired (the stage reports it).
- Detailed routing does not repeat at a fixed thread count on this machine: runs 038 and 039 routed the same
  placement and guides differently (20,749 of 45,202 partition nets), and the partition's round moved 12 ps. The
  post-route stages of both levels take up such spread; how wide it can be is known from these two runs only.
- The layouts that `signoff` passed before, the partition's `eco2` (runs 020 and 035) and the top's `eco5` (run
  034), came from a synthesized partition netlist that a clean rebuild no longer gives: the same 6,790 flops and 82
  clock gates, grouped differently (run 037); why was not isolated. Two clean rebuilds (runs 038 and 039) give the same
  netlist byte for byte. Their rounds are no longer in the Makefile,
  and the sign-off configuration now reads the variants `final`.
- The partition's clock skew is 60.7 ps at SS against the plan's aim of 60 ps (limit 80) in run 045 (61.4 ps in run
  043, 60.9 ps in run 041).
- Flat setup across the levels on `rp_cpl_ready` into the completion FIFO's clock gate has been the thinnest path:
  -1.8 ps in run 039 at 38dbf74, +4.3 ps in run 041, +13.0 ps in run 045, -6.7 ps in run 047 and +4.2 ps in run
  049 (`rp3_cpl_ready`, with the post-route stage's hold-buffer change). Flat hold at FF across the levels was 2.8
  ps in run 043, on `rp2_cpl_ready` into `u_partition2`'s completion FIFO, whose clock pin the trunk reached last,
  and is 10.4 ps in run 045 with the trunk's pins within 1.5 ps. Two buffers on that path are cells that the
  partition's post-route stage swaps to SLVT for setup; its 20 ps hold floor is measured in the partition's own
  timing, not across the levels, so the margin rests on the trunk's balance.
- The top's round balances the trunk's node drives before it reroutes every signal net, and the reroute has undone
  part of it (6.3 ps of pin spread at SS before and 15.3 ps in flat timing after in run 041, 8.7 and 12.0 ps in run
  043); in run 045 it held (1.6 and 1.5 ps). The post-route stage does not balance again, so the spread depends on
  the reroute.
- The trunk's long nets along the spine's middle line are routed as staircases of M5 to M7 jogs where the root,
  half and column nets share one line; the ECO round's balance on the routed extraction corrects the pins' spread
  (19.5 to 7.1 ps at SS, run 038), but the cause is in the tree step's geometry and is not removed.
- The views' check arcs are timed from an input arriving at 0 ps and an ideal source; their table on the clock
  pin's slew is linear between 10 and 85 ps.
- The project's SDC sets no clock-path slew limit, so the flat run's clock-slew check only reports (170.1 ps
  worst, run 038).
- The new walk-latency rule holds with the partition otherwise idle and is checked in a directed test, not on every
  walk response of the random runs; the rule for walk responses around an invalidation covers one case at the top
  (run 033). The partition's draw leaves one mutant, which is argued equivalent at the ports; sign-off's proof of it
  did not finish.
- The IOMMU flag policy of the reference model (W only without no-write, X only with execute) is the model's own
  choice, and the walk issue order between contexts is not checked.
- The integration notes give run 045's clock arrival, insertion, trunk and flat-slack figures and the budget record
  of run 045; their other figures (resolved SDC slacks, reference registers, power straps, `pclk` spread and the
  trunk's slew at the partition pins) are from runs 041 and 043, each named with its run, and were not measured
  again on run 045's layouts.
- Run 049 is not a clean run: it ran the top's post-route stage and step 4 on a copy of run 047's build. The top's
  post-route stage names the `rp*_cpl_ready` ports whose hold buffers it removes or swaps from run 047's flat
  timing; a round that places its hold buffers elsewhere, as a reroute that does not repeat could, needs the list
  read again from flat timing. The top reads these inputs' setup about 10 ps better than flat timing does, because
  its registers sit 10 ps before the mean over all registers at SS (2 ps at FF), and it repairs on that view.
- In run 049's top sign-off, mutants 18 and 19, which run 047's sign-off proved equivalent, count as survivors (28 of
  30 caught): the kernel's out-of-memory killer stopped their proofs, with flat timing and a record run beside the
  sign-off.
- The trunk's partition pins spread 14.2 ps at SS and 12.8 ps at FF in run 049's flat timing (aim 10, limit 20): the
  round's drive balance chose a spread of 7.2 ps on the extraction before its reroute. A balance by the nodes'
  flavors alone, which keeps their wires, was tried on run 047's layouts and left out, since it moved the flat
  reference register and cost the east ports' setup (see run 049's record).
- The macro path check fails: with the kit's spread on the typical-only views (setup checks x1.493), setup into the
  SRAMs at SS is estimated at -6.4 ps (`u_lookup/l2_set[0]` into a tag SRAM's `ce_in`, run 049 on run 047's
  partition), against +18.3 ps under the SDC's 10%; from the SRAMs +33.2 ps; hold at FF +13.8 ps into and +105.0 ps
  out of them. These are estimates; `make signoff` ends with status 2 at this, its last stage.
- Top mutant 17 (`iotlb_skid.sv:25`) is caught by the new `walk_backlog` test (run 048, and the top sign-off of
  run 047: mutants 30 of 30); control mutant 95 still survives at the top.
- No `make signoff` from a clean clone has run to its end on the changes since release 1.0 (run 047 ran its end on
  an earlier commit, run 049 its later stages). At 5 h 43 min, such a run fits in one session only when it starts in the session's first half hour, and nothing
  heavy may run beside it (CI, a top sign-off or a bench with mutants beside a detailed router ran the machine out
  of memory in runs 044 and 046).
- The gated top's tree step was tried with the mended chain trim on the tree step only before run 047: on that
  tree's netlist sign-off's `structure`, `equiv` and `rtl` passed, `rtl` with two compare points
  (`u_arbiter.u_out_stage.skid_data[2]`, `u_req_midway.skid_data[2]`) resting on 20,000 random cycles rather than a
  proof. Run 049's top sign-off judges the routed gated top itself (see "Status").
- The partition ECO round's load split and the post-route stage's slew swaps were tried on run 046's `base` only,
  and that round was not signed off in full (no bench, coverage, mutants, gate simulation, crossings, IR or power
  on it).
- A partition that holds `walk_rsp_ready` low to take an invalidation holds the in-order router, and with it the
  walk responses, credits and INVALIDATEs of every port behind the head, for up to 16 cycles plus the time to write
  the responses that it has accepted, once the invalidation can be taken (no context scan or earlier invalidation
  running) (38 cycles at most in the partition's `inv_starvation`).
- Mutants that survive the current benches: at the top, `iotlb_skid.sv:25` in partition 7's walk-request stage
  (`main_free` with `!main_valid` inverted, which makes the stage hold a request back while the arbiter's ready is
  low) and the control mutant `iotlb_inv_unit.sv:84` (the invalidation request register loaded while ready is low),
  which the top cannot reach because the gatherer holds `inv_req_data` steady until every partition is done; the
  partition's `inv_same_edge` kills it there. In the partition, survivor 8 (`l0_header[108]` inverted while the
  request register is not loaded) is argued equivalent at the ports. No better top test has been written yet.
- The partition's reference model sees a page request before a credit taken at the same edge and would count the
  stored request as a sure drop; `prq_credit_meet` tells the model of the credit one edge early
  (`credit_unused_max`), and the model itself is not mended.
- With `apb_pready` cleared one stage early, an access that would have completed at the fourth `pclk` edge after
  `presetn` falls gets no PREADY. A requester that is not reset with `presetn` and holds the access through it can
  see it performed twice, as one still crossing at `presetn` already could (Timmins-IOTLB interface, Resets).
- The macro path check's FF hold check factor (0.870) makes the macros' hold requirement smaller than the typical
  view's, and only its delay factor (0.676) makes it harsher.
- The top's Liberty carries setup arcs on `scan_en` that were written at the functional clock (about 1.5 ns at SS);
  in the functional mode the SDC holds `scan_en` by case analysis, and in the shift mode it is timed at the shift
  period, so an integrator must not time it at the functional clock.

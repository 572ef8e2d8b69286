# Timmins-IOTLB

Timmins-IOTLB is the ATS translation agent for the eight x16 root ports of a server I/O die. Each root port has
its own partition, `iotlb_partition`, with a 4-way, 1,024-entry translation cache in eight 256x64 SRAMs, a context
table, per-function miss queues with a walk engine, a page-request buffer and an invalidation unit that counts
outstanding reads by epoch. The top level, `timmins_iotlb`, places the partition eight times (the south row
mirrored) around a spine that holds the walk arbiter, the in-order IOMMU response router, the invalidation
gatherer and the APB4 register block. It is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts.

![Floorplan of both levels after make signoff (run 041): the eight partitions with their SRAM rows and root-port bands, the spine's units, the clock trunk and the east column (make floorplan-picture)](runs/floorplan.png)

`make signoff` builds both levels from a clean checkout: each level to GDS in the variant `base`, then one ECO
round into the variant `final`, each round followed by a post-route stage on its own extraction (the top's repairs
and routes every signal net again, in a second pass when the first leaves a violation; the partition's swaps LVT cells
to SLVT on the thinnest setup paths, with no wire changed). The partition (213.30 x 106.65 um, 22,748 um2, about
44,300 placed cells) has given SIGNOFF PASS under `signoff run --release` (runs 038 to 041 and 043), and flat timing of
both levels has passed in both modes at SS and FF in all eight instances (runs 038 to 041, 043). **The top is not
signed off, and neither is the design; Release 1.0 has not been made** (see below). In run 041 (commit 864a41b) every
stage ran and every own check passed, and the top's sign-off failed on one item only: one M6 spacing marker between
two of the clock trunk's own nets at its root buffer, where the ECO round's router had rerouted one of them. Since
6238ea9 both of the top's ECOs hold the trunk's kept nets through the router. Run 043, the first clean `make signoff`
with that hold (commit fc9ee7e), left the trunk unchanged through both ECOs with 0 router violations, and the
partition passed its sign-off, but every stage ran 19 to 47% slower than in run 041 on this machine and the run was
stopped in the top's sign-off, which gave no verdict. The RTL is frozen.

## Targets and results

Figures from run 041, the clean `make signoff` of commit 864a41b (both levels' `final` layouts), the last clean run
that ran every stage. Run 043 (fc9ee7e) was stopped in the top's sign-off; its figures up to there are in
`runs/043_release_run.rst`.

| Target (specification) | Result | Run |
|---|---|---|
| Hit latency at most 5 cycles | 4 cycles (both benches) | 041 (sign-off `bench`) |
| At least 1.0 request per cycle per port | 1.0 (both benches) | 041 (sign-off `bench`) |
| 900 MHz, setup at SS with 5% OCV and 33 ps | partition +11.6 ps (sign-off); top +13.7 ps (sign-off on the partition's views); flat +4.3 ps across the levels (the `rp_` inputs of `u_partition6`), all instances and modes | 041 |
| Hold at every corner | partition +7.6 ps at FF against the rebudgeted 6 ps (sign-off); top +5.3 ps at FF (sign-off on the views); flat +5.1 ps at FF, all instances and modes | 041 |
| Slew at most 320 ps | no pin over at either level (sign-off `electrical`) | 041 |
| Routing clean under the kit's rules | partition clean; **top: one M6 spacing marker** between `clktrunk_entry_net` and `clktrunk_root_net`, 57.7 nm corner to corner against 72 nm (sign-off `routing` FAIL); with the trunk held, the round and post-route stage on run 041's layouts pass `routing` (trials, run 042) | 041, 042 |
| Partition start utilization 53% | 52.8% at placement (floorplan check), 55.2% after its ECO round | 041 |
| Plain channels at most 12 um | 9.948 to 9.996 um (`make check-channels`) | 041 |
| SLVT at most 28% of cells at each level | partition 0.6%, top 24.3% (`make check-slvt`) | 041 |
| Partition clock insertion 350 ps and skew 80 ps (aims 320 and 60) | 303.7 ps and 60.9 ps at SS (`make check-levels`); the 60 ps aim is missed by 0.9 ps | 041 |
| 595 ps insertion and 100 ps skew through the hierarchy | 553.3 ps and 80.7 ps at SS, flat (`make flat-timing`); 373.0 and 59.8 ps at FF | 041 |
| Top trunk: partition clock pins within 20 ps (aim 10), at most 275 ps | 240.8 to 256.1 ps at SS (spread 15.3 ps, aim missed), 172.8 to 183.1 ps at FF (10.3 ps), flat | 041 |
| Static IR drop: 1% in the partition, 2% in the top's grid | partition 0.62%; top 1.01% | 041 |
| Partition outline at most 22,750 um2, top at most 280,200 um2 | 22,748 um2 and 280,160 um2 (sign-off goals) | 041 |
| Flat timing in both modes for all eight instances after one rebudget | PASS (`RESULT: PASS`), setup +4.3 ps at SS, hold +5.1 ps at FF | 019 (before) and 041 (after) |

The specification estimates the partition at about 25,000 placed cells and the top at about 13,000. The measured
sizes are 44,300 placed cells for the partition at `CONTEXTS` = 16 (40,157 synthesized) and 27,792 placed cells for the
top (run 041). The plan gives the measured sizes. `CONTEXTS` is 16, the smallest value the specification allows;
the partition synthesizes to 40,793 cells at 16, 49,656 at 32 and 70,431 at 64 (run 001), and about 32,000 cells
do not depend on it.

Verification results:

| Check | Partition | Top |
|---|---|---|
| `signoff run --only lock,design,bench,coverage,mutants` (CI) | PASS: lines 99.7%, branches 99.0%, mutants 29 of 30 (96.7%), control mutants 100% | PASS in the full run: lines 98.9%, branches 97.8%, mutants 100%, control mutants 100% (run 041) |
| Full `signoff run --release` | SIGNOFF PASS, 29 checks passed (run 041) | SIGNOFF FAIL on `routing` (one M6 spacing marker between two trunk nets), 29 checks passed (run 041) |
| `signoff run --early` (CI) | PARTIAL with nothing failed, at global placement | PARTIAL with nothing failed, on the synthesized top |
| Murphi models (`make model`) | message and pipeline models pass, five negative copies fail | |
| Four-state reset simulation (`make reset-x`) | pass (run 041) | pass (run 041) |
| Scan shift through every chain (`make scan-shift`, `make top-scan-check`) | pass, 8 chains of 844 and 845 flops (run 041) | pass, 3 chains, 3,479 scan flops, the longest 1,694 (run 041) |
| Flat timing (`make flat-timing`) | PASS in both modes at SS and FF, all eight instances (run 041) | |
| Hand-off views (`make handoff handoff-check`) | built on `final`, both resolved SDCs load in plain sta (run 041) | built on `final`, both resolved SDCs load in plain sta (run 041) |
| Hand-off LEF and Liberty (`make handoff-views-check`, `-bad`) | PASS on run 045's `base` views: 702 port bits, 299 delay arcs, fast over slow at most 0.62, timed from each Liberty with zero port delays (setup 251.7, 457.7, 570.6 ps at SS, TT, FF); five damaged copies fail | PASS on run 045's `base` views (since fa36359, which puts each clock in a group of its own): 2,571 port bits, 735 delay arcs, fast over slow at most 0.74; with zero port delays setup -435.1 ps at SS on `scan_en` and hold -179.7 ps on `scan_in[34]`, figures that only show the block timed, since the SDC's budgets give those ports delays against the clock inside the block |

## Release 1.0

Release 1.0 has not been made: no clean-checkout `make signoff` at one commit has given SIGNOFF PASS at both levels,
so the design is not signed off as a release. Five clean runs have been made (runs 038 to 041 and 043).

Run 043 ran `make signoff` from a fresh clone of commit fc9ee7e with build/ empty and nothing beside it, from 22:59
UTC. It was stopped at 04:34 UTC in the top's `signoff run --release`, 55 minutes into it, because at this
machine's pace the sign-off would have ended near 05:30 UTC, six and a half hours after the start, later than the
run's results could be recorded in the time available (`runs/043_release_run.rst`):

| Item | Result |
|---|---|
| Partition, `signoff run --release` | **SIGNOFF PASS**, 29 checks passed: setup +9.7 ps at SS, hold +7.5 ps at FF, IR drop 0.62%, 0 DRC; its post-route stage swapped 3 cells on `rp_` paths to SLVT |
| Top's ECO round and post-route stage | the 5 and then 9 kept trunk nets held as special nets and unchanged through the router, 0 router violations; the post-route stage's first pass left no violation in the flow's report (setup +16.74 ps), so no second pass ran |
| Top, `signoff run --release` | **no verdict**: stopped; 16 checks had passed after 55 minutes (lock, design, size, structure, bench, equiv, coverage, rtl, gatesim, grid, crossings, placement, mutants, macros, lvs, power); routing, parasitics, slack, electrical, ir, drc and the other checks had not ended |
| Flat timing, both modes, SS and FF, eight instances | **PASS**: setup +8.7 ps at SS (inside `u_partition2`), hold +2.8 ps at FF (`u_partition2`, across the levels); the budget record ran |
| Own checks: scan shift of both levels, reset, channels, SLVT, partition clock, utilization, hand-off views | pass |

| Step | Stages (threads) and wall times, run 043 |
|---|---|
| 1 | partition to GDS, `base` (8): 81 min; its views: 3 min |
| 2 | partition extraction 2 min, ECO round `final` (8) 64 min, extraction 3 min, post-route stage 8 min, views 4 min, beside top placement 19 min, tree 4 min, global route 7 min, detailed route (8) 62 min, final report and GDS 6 min |
| 3 | partition sign-off `--release` (4 jobs) 34 min, scan shift 4 min, reset 0.1 min, beside the top's ECO round (12) 53 min and its post-route stage 45 min (one pass) |
| 4 | top sign-off `--release` (8 jobs) stopped after 55 min, beside hand-off 10 min, top scan shift 5 min, own checks 3 min, flat timing 36 min, budget record |

Steps 1 to 3 took 4 h 40 min against 3 h 32 min in run 041. Since this run, step 1 gives the partition's build 14
threads (`PARTITION_FLOW_THREADS`), because nothing runs beside it; its detailed routing took 2,859 s of the step
at 8 threads. That change has not yet run in a clean `make signoff`.

Run 042 (`runs/042_trunk_hold.rst`) took up run 041's one miss on run 041's own build. Marking the trunk's kept wires
FIXED did not keep the router off them (it rerouted the root net exactly as in run 041), so a clean run of that
commit (6476225) was stopped after 64 minutes. Holding the kept trunk nets as special nets through the router did:
the ECO round from run 041's base left the trunk unchanged and passed sign-off's `routing` check (0 violations).
A post-route stage that routed only the changed nets then stopped on a pin without an access point (DRT-1231), with
the trunk held or not, so the stage now routes every signal net again; that trial routed clean with the trunk
unchanged, setup +14.07 ps and no slew pin in the flow's report, and needed no second pass. Sign-off's `routing`, `slack` and `electrical` checks pass on that trial's final layout: 0 routing violations,
setup +14.4 ps at SS and hold +2.6 ps at FF (run 041: +13.7 and +5.3), no slew pin over; its other checks were not
run.
Run 043 is the first clean `make signoff` at 6238ea9 or later; it gave no verdict for the top.

Run 041 ran `make signoff` from a fresh clone of commit 864a41b with build/ empty, started at 11:04 UTC and ended
at 16:04 (`runs/041_release_run.rst`). Every stage ran; `make` ended with status 2 on the top's sign-off:

| Item | Result |
|---|---|
| Partition, `signoff run --release` | **SIGNOFF PASS**, 29 checks passed: setup +11.6 ps at SS, hold +7.6 ps at FF, IR drop 0.62%, 0 DRC (its post-route stage swapped 5 cells to SLVT: +3.11 to +11.56 ps) |
| Top, `signoff run --release` | **SIGNOFF FAIL** on `routing` alone, 29 checks passed (`electrical`, `levels`, `goals`, `record`, `lvs`, `drc`, `slack`, `ir` among them). `routing`: one M6 spacing marker, `clktrunk_entry_net` and `clktrunk_root_net` at (444.660, 150.288) um, 57.7 nm corner to corner against the kit's 72 nm beside a 96 nm wire; the ECO round's router rerouted the root net's west end next to the entry net's stub at the root buffer. Setup +13.7 ps at SS, hold +5.3 ps at FF, IR drop 1.01%, 0 DRC |
| Flat timing, both modes, SS and FF, eight instances | **PASS**: setup +4.3 ps at SS (`rp_` inputs of `u_partition6`), hold +5.1 ps at FF; the budget record ran |
| Own checks: scan shift of both levels, reset, channels, SLVT, partition clock, utilization, hand-off views | pass |

Stage times of run 041 (stages on one line side by side):

| Step | Stages (threads) and wall times |
|---|---|
| 1 | partition to GDS, `base` (8): 69 min; its views: 2 min |
| 2 | partition extraction 2 min, ECO round `final` (8) 48 min, extraction 2 min, post-route stage 5 min, views 3 min, beside top placement 16 min, tree 2 min, global route 5 min, detailed route (8) 42 min, final report and GDS 4 min |
| 3 | partition sign-off `--release` (4 jobs) 25 min, scan shift 2 min, reset 0.1 min, beside the top's ECO round (12) 41 min and its post-route stage 31 min (one pass) |
| 4 | top sign-off `--release` (8 jobs) 87 min, beside hand-off 8 min, top scan shift 3 min, own checks 2 min, flat timing 27 min, budget record |

The critical path is the top's, 4 h 59 min: 71 minutes of partition build and views, 70 of top build, 72 of ECO round
and post-route stage and 87 of sign-off. A CI run and two trials of the top's ECOs ran beside step 1 and the top's
placement, which took 462 s and 169 s more than in run 040.

Run 041 shows both fixes made after run 040 at work: the post-route stage left no pin over the slew limit
(`electrical` passes), and no tap net came near the trunk (the round gave the tree builder's 22 rule nets 96 nm of
spacing on M6 and M7). Runs 040 (979b30f), 039 (c65e250 and the stages of 38dbf74 and 935e3b4 on its build) and 038
(a1becf0) are recorded in `runs/040_release_run.rst`, `runs/039_release_run.rst` and `runs/038_release_run.rst`.

## RTL freeze

The RTL is frozen at commit b4f4675. A later change to `rtl/` needs a reason from a report, a review finding or a
failing test, named in its commit message.

## Using the repository

The tools that the project needs are OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang),
Verilator, Icarus Verilog, rumur for `make model`, KLayout, and the `signoff` command, which is the project's
sign-off. Only a SIGNOFF PASS from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the benches, line and branch coverage and mutants of both levels under `signoff`, takes the partition
through global placement and synthesizes the top, runs `signoff run --early` on both, and runs the floorplan,
scan-shift and four-state reset checks, and the top post-route stage's report reader on stand-in reports
(`make top-eco-open-check`). On a clean checkout of commit 3e07f1f it passed in 23 minutes (1,351 s) with an empty
HOME, beside the end of run 044's step 2 (25 minutes for de1716a with nothing else running; 16 minutes for 1595dee on
the machine of runs 038 to 042). CI's partition synthesis takes up to 16.6 GB: it must not run beside step 2 of
`make signoff`, whose two detailed routers take about 34 GB of the machine's 48 GB (run 044).

| Command | What it does |
|---|---|
| `make partition-final` | Synthesis to GDS of the partition, with a report after each stage and the floorplan check |
| `make partition-abstract` | The partition's LEF and one Liberty file a corner, each written in a session of its own, with the check arcs timed again with the derates on the clock pin's slew |
| `make handoff`, `make handoff-check` | The hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty a corner, netlist, SPEF, one resolved SDC a mode), and each SDC loaded in a plain sta session |
| `make handoff-views-check` | Each level's LEF abstract read in OpenROAD and its Liberty of each corner in sta: outline, class, pins and directions against the netlist, supply pins, clock-to-output arcs on every output not driven by a tie cell, setup and hold arcs, each corner at least 5% faster than the next slower on every delay arc, and the level timed as a block from each corner's Liberty alone (`tests/handoff/check_views.py`) |
| `make budget-record` | `doc/budget_record.rst` from the flat runs' records (runs 019 and 043) |
| `make floorplan-picture` | `runs/floorplan.png` from both levels' final databases |
| `make partition-eco` | The ECO round on the routed partition, in a flow variant of its own (`make signoff` runs `PARTITION_VARIANT=final PARTITION_ECO_FROM=base`), against the project's SDC, with sign-off's extraction of the layout before when given (`PARTITION_ECO_PARASITICS`) |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | The top's stages, each from the database of the stage before, on the views of the partition's variant `TOP_PARTITION_VARIANT` (`make signoff` passes `base`) |
| `make top-eco` | An ECO round on the routed top in a variant of its own: the trunk's node drives balanced on the extraction (`TOP_ECO_TRUNK_BALANCE`), flavor swaps that keep wires (`TOP_ECO_CLOCK_FLAVOR`, `TOP_ECO_FLAVOR_SWAPS`), named cell swaps (`TOP_ECO_SWAPS`), nets routed again under a wider spacing (`TOP_ECO_REROUTE_NETS`), slew and hold repair, then routing of every signal net or of the changed nets only (`TOP_ECO_REROUTE_ALL`), with the trunk's kept nets held as special nets through the detailed router (`TOP_ECO_TRUNK_HOLD`, `flow/scripts/net_hold.tcl`); `make top-eco-round` is the round of `make signoff` |
| `make top-eco-final` | The top's post-route stage of `make signoff`: a pass of `make top-eco` from `eco` into `post` with every signal net routed again; when the flow's final report of `post` shows a violation or negative setup slack (`scripts/top_eco_open.py`), a second pass from `post` into `final`, otherwise `post` copied to `final` (`scripts/top_post_route.sh`) |
| `make partition-eco-final` | The partition's post-route stage: on sign-off's extraction of the routed round (`PARTITION_ECO_PARASITICS`), LVT cells on each setup path under `PARTITION_VT_SETUP_MARGIN` (5 ps), or under `PARTITION_VT_PORT_MARGIN` (20 ps) for a path from an input or to an output port, swapped to their SLVT twins, which have the same pins and obstructions, where the cell's hold slack is at least `PARTITION_VT_HOLD_FLOOR` (20 ps); no wire changes, and with nothing to swap nothing is written |
| `make signoff` | Both levels from a clean checkout: each level to GDS in the variant `base` and one ECO round into the variant `final` (the top's round writes `eco` and its post-route stage `final`; the partition's post-route stage rewrites `final` only when it swaps a cell), the top built on the partition's `base` views and repaired on its `final` views, both sign-off runs with `--release`, the hand-off views, the own checks, flat timing and the budget record, in four steps with independent stages side by side; each stage's wall time goes to `build/stage_times.csv` |
| `make check-levels` | Channel widths, SLVT share at each level, partition clock insertion and skew, utilization |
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

- Release 1.0: no clean-checkout `make signoff` at one commit has given SIGNOFF PASS at both levels. Run 041 at
  864a41b ran every stage: the partition passed, flat timing passed, every own check passed, and the top failed
  `routing` on one marker between two trunk nets (next item). Run 043 at fc9ee7e was stopped in the top's sign-off
  without a verdict (the item after next). The next release run is a clean run at the latest commit.
- The trunk's kept nets are now held as special nets through the top's detailed router (6238ea9), because the
  router rips up and reroutes nets beside those that it routes, and at the corners of the trunk's 96 nm wires it
  does not hold the kit's 72 nm (run 041's marker). In the clean run 043 the held nets came through both ECOs
  unchanged with 0 router violations, but its sign-off was stopped before its routing check ended; sign-off has passed
  `routing` on a held layout only in run 042's trial on run 041's build. It rests on the router treating special wires as fixed and leaving special nets alone,
  and on the wire being captured and written again, which the ECO checks by comparing each held net's DEF before
  and after. Both top ECOs now route every signal net again, so the post-route stage's wires may differ from the
  round's more than when it routed the changed nets only; its second pass covers slew pins that this leaves.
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
- The critical path of `make signoff` was 4 h 18 to 4 h 24 min (runs 038 and 039; 4 h 50 min in run 040 and 4 h 59
  min in run 041 with other work beside them). In run 043 every stage ran 19 to 47% slower with nothing beside it:
  steps 1 to 3 took 4 h 40 min, and with the top's sign-off at the same pace the run would have taken about 6 h 30
  min, over the aim of five hours and too long to finish and be recorded within one session. The 14 threads of
  step 1 (since run 043) shorten the partition's detailed routing only; the top's sign-off (87 minutes at 8 jobs in
  run 041) and the top's build and ECOs (8 and 12 threads) remain on the critical path. The top's post-route stage
  adds about 30 minutes when it needs its second pass.
- The layouts that `signoff` passed before, the partition's `eco2` (runs 020 and 035) and the top's `eco5` (run
  034), came from a synthesized partition netlist that a clean rebuild no longer gives: the same 6,790 flops and 82
  clock gates, grouped differently (run 037); why was not isolated. Two clean rebuilds (runs 038 and 039) give the same
  netlist byte for byte. Their rounds are no longer in the Makefile,
  and the sign-off configuration now reads the variants `final`.
- The partition's clock skew is 61.4 ps at SS against the plan's aim of 60 ps (limit 80) in run 043 (60.9 ps in run
  041, 62.1 ps in run 038, after the clock balance step moved 124 register groups later).
- Flat setup across the levels on `rp_cpl_ready` into the completion FIFO's clock gate is the thinnest path: +0.5 ps
  in run 038, -1.8 ps in run 039 at 38dbf74 (instances 3 and 7, whose clock pins the routed trunk reaches 11 ps
  before the budgets' assumption), +8.5 ps once the partition's stage keeps 20 ps at its ports (935e3b4, on a copy
  of run 039's build), +7.1 ps in run 040 (`u_partition2`), +4.3 ps in run 041 (`u_partition6`, through
  `hold10147/A`).
- Flat hold at FF across the levels is 2.8 ps in run 043, on `rp2_cpl_ready` into the completion FIFO's read
  pointer of `u_partition2`, whose clock pin the trunk reaches last (5.1 ps in run 041). Two buffers on that path are
  cells that the partition's post-route stage swaps to SLVT for setup on the same input; the stage's 20 ps hold floor
  is measured in the partition's own timing, not across the levels.
- The top's round balances the trunk's node drives before it reroutes every signal net, and the reroute undoes
  part of it (4.1 ps of pin spread at SS before, 10.6 ps in flat timing after, run 039; 8.0 and 13.1 ps in run
  040, 6.3 and 15.3 ps in run 041, against the 10 ps aim); the post-route stage does not balance again.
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
- The integration notes give run 041's figures, except the budget record's flat slacks, the spread of `pclk`
  arrival and the trunk's slew at the partition clock pins, which come from run 043, whose top was not signed off;
  the last two from the top's clock report run by hand on that run's final layout, each with its run.

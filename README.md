# Timmins-IOTLB

Timmins-IOTLB is the ATS translation agent for the eight x16 root ports of a server I/O die. Each root port has
its own partition, `iotlb_partition`, with a 4-way, 1,024-entry translation cache in eight 256x64 SRAMs, a context
table, per-function miss queues with a walk engine, a page-request buffer and an invalidation unit that counts
outstanding reads by epoch. The top level, `timmins_iotlb`, places the partition eight times (the south row
mirrored) around a spine that holds the walk arbiter, the in-order IOMMU response router, the invalidation
gatherer and the APB4 register block. It is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts.

![Floorplan of both levels after make signoff (run 038): the eight partitions with their SRAM rows and root-port bands, the spine's units, the clock trunk and the east column (make floorplan-picture)](runs/floorplan.png)

`make signoff` builds both levels from a clean checkout: each level to GDS in the variant `base`, then one ECO
round into the variant `final`, each round followed by a post-route stage on its own extraction (the top's repairs
and reroutes the changed nets; the partition's swaps LVT cells to SLVT on the thinnest setup paths, with no wire
changed). The partition (213.30 x 106.65 um, 22,748 um2, about 44,300 placed cells) has given SIGNOFF PASS under
`signoff run --release` (runs 038 and 039), and flat timing of both levels has passed in both modes at SS and FF in
all eight instances (runs 038 and 039). **The top is not signed off, and neither is the design; Release 1.0 has not
been made** (see below): no clean-checkout `make signoff` at one commit has given SIGNOFF PASS at both levels. In
the latest clean run (run 039, commit c65e250) the partition's routed round missed setup by 0.17 ps; the stages
added since (commits 38dbf74 and 935e3b4) were run on that run's build, not from an empty build/. The RTL is
frozen.

## Targets and results

Figures from run 038: the partition and the release run's stages from the clean clone of a1becf0, the top's
`final` layout from the post-route stage of d941feb on that run's round (variant `eco`).

| Target (specification) | Result | Run |
|---|---|---|
| Hit latency at most 5 cycles | 4 cycles (both benches) | 038 (sign-off `bench`) |
| At least 1.0 request per cycle per port | 1.0 (both benches) | 038 (sign-off `bench`) |
| 900 MHz, setup at SS with 5% OCV and 33 ps | partition +12.1 ps (sign-off); top +5.0 ps (`rp4_cpl_ready`) (sign-off on the partition's views); flat +0.5 ps across the levels, all instances and modes | 038 |
| Hold at every corner | partition +6.7 ps at FF against the rebudgeted 6 ps (sign-off); top +4.7 ps at FF (sign-off on the views); flat +4.7 ps at FF in the top, +4.9 ps or more in the partitions, all instances and modes | 038 |
| Slew at most 320 ps | partition: no pin over; top: no pin over (worst 250.9 ps at SS) | 038 |
| Partition start utilization 53% | 52.8% at placement, 55.2% after its ECO round | 038 |
| Plain channels at most 12 um | 9.948 to 9.996 um (`make check-channels`) | 038 |
| SLVT at most 28% of cells at each level | partition 0.6%, top 24.7% (`make check-slvt`) | 038 |
| Partition clock insertion 350 ps and skew 80 ps (aims 320 and 60) | 304.6 ps and 62.1 ps at SS (`make check-levels`); the 60 ps aim is missed | 038 |
| 595 ps insertion and 100 ps skew through the hierarchy | 558.1 ps and 73.7 ps at SS, flat (`make flat-timing`); 379.9 and 56.5 ps at FF | 038 |
| Top trunk: partition clock pins within 20 ps (aim 10), at most 275 ps | 252.5 to 261.2 ps at SS (spread 8.7 ps), 183.0 to 189.4 ps at FF (6.4 ps), flat | 038 |
| Static IR drop: 1% in the partition, 2% in the top's grid | partition 0.62% (VDD), 0.57% (VSS); top 1.07% (VDD) and 0.87% (VSS) | 038 |
| Partition outline at most 22,750 um2, top at most 280,200 um2 | 22,748 um2 and 280,160 um2 (sign-off goals) | 038 |
| Flat timing in both modes for all eight instances after one rebudget | PASS (`RESULT: PASS`), setup +0.5 ps at SS (`rp4_cpl_ready` into `u_partition4`), hold +4.7 ps at FF (+4.9 ps in the partitions) | 019 (before) and 038 (after) |

The specification estimates the partition at about 25,000 placed cells and the top at about 13,000. The measured
sizes are 44,299 placed cells for the partition at `CONTEXTS` = 16 (40,157 synthesized) and 27,600 placed cells for the
top (run 038). The plan gives the measured sizes. `CONTEXTS` is 16, the smallest value the specification allows;
the partition synthesizes to 40,793 cells at 16, 49,656 at 32 and 70,431 at 64 (run 001), and about 32,000 cells
do not depend on it.

Verification results:

| Check | Partition | Top |
|---|---|---|
| `signoff run --only lock,design,bench,coverage,mutants` (CI) | PASS: lines 99.7%, branches 99.0%, mutants 29 of 30 and 20 of 20 | PASS in the full run: lines 98.9%, branches 97.8%, mutants 100% and 20 of 20 (run 038) |
| Full `signoff run --release` | SIGNOFF PASS, 29 checks passed (run 038) | SIGNOFF FAIL on `record` alone, 29 checks passed (run 038); the recorded wire length was renewed after it, and the full run was not repeated |
| `signoff run --early` (CI) | PARTIAL with nothing failed, at global placement | PARTIAL with nothing failed, on the synthesized top |
| Murphi models (`make model`) | message and pipeline models pass, five negative copies fail | |
| Four-state reset simulation (`make reset-x`) | pass (run 038) | pass (run 038) |
| Scan shift through every chain (`make scan-shift`, `make top-scan-check`) | pass, 8 chains of 844 and 845 flops (run 038) | pass, chains 64 and 65 of 1,694 flops and 66 of 91 (run 038) |
| Flat timing (`make flat-timing`) | PASS in both modes at SS and FF, all eight instances (run 038) | |
| Hand-off views (`make handoff handoff-check`) | built on `final`, both resolved SDCs load in plain sta (run 038) | built on `final`, both resolved SDCs load in plain sta; its LEF and Liberty are written but not loaded by any check |

## Release 1.0

Release 1.0 has not been made: no clean-checkout `make signoff` at one commit has given SIGNOFF PASS at both levels,
so the design is not signed off as a release. Two clean runs have been made.

Run 039 ran `make signoff` from a fresh clone of commit c65e250 with build/ empty, started at 22:56 UTC
(`runs/039_release_run.rst`):

| Item | Result |
|---|---|
| Partition, `signoff run --release` (c65e250) | **FAIL** on `slack` alone: setup -0.17 ps at SS; 28 checks passed. The round routed every signal net again and came out at -0.17 ps, where run 038's same round (same placement and guides) came out at +12.1 ps: detailed routing does not repeat at a fixed thread count here |
| Partition after the post-route stage of 38dbf74 (16 SLVT swaps, no wire changed) | SIGNOFF PASS under `--release`, 29 checks; setup +12.4 ps at SS, hold +7.2 ps at FF (run on a copy with the same layout) |
| Top, `signoff run --release` (step 4 at 38dbf74) | **FAIL** on `levels` and `record`, 28 checks passed: in that build folder no partition run had judged the partition's GDS after the swaps, and so the partitions' power was not counted (11.2 mW against 577.6 recorded). Setup +4.5 ps at SS, hold +5.0 ps at FF, no slew pin over (262.2 ps worst), IR drop 0.96%, 0 DRC |
| Flat timing, both modes, SS and FF, eight instances (38dbf74) | **FAIL**: setup -1.8 ps at SS on `rp7_cpl_ready` and -1.5 ps on `rp3_cpl_ready` into the completion FIFO's clock gate; those instances' clock pins are reached 11 ps before the budgets' assumption. Hold +5.0 ps |
| The same with the stage's 20 ps margin at the partition's ports (935e3b4, on a copy) | Flat timing PASS: setup +8.5 ps at SS, hold +5.0 ps at FF; partition `signoff run --release` SIGNOFF PASS (setup +17.4 ps, hold +7.2 ps); the top's `--release` run on it passed 25 checks and failed `lvs`, since the top's GDS copied from run 039 holds the partition drawn before these swaps; it was stopped unfinished, so it has no verdict |
| Own checks: scan shift of both levels, reset, channels, SLVT, partition clock, hand-off views | pass |

Stage times of run 039 (stages on one line side by side; the partition's post-route stage ran later, beside the
top's, and sits inside step 2 in `make signoff`):

| Step | Stages (threads) and wall times |
|---|---|
| 1 | partition to GDS, `base` (8): 55 min; its views: 2 min |
| 2 | partition extraction 1 min, ECO round `final` (8) 39 min, extraction 1 min, post-route stage 5 min, views 2 min, beside top placement 13 min, tree 2 min, global route 4 min, detailed route (8) 39 min, final report and GDS 4 min |
| 3 | partition sign-off `--release` (4 jobs) 23 min, scan shift 1 min, reset 0.1 min, beside the top's ECO round (12) 37 min and its post-route stage 29 min |
| 4 | top sign-off `--release` (8 jobs) 74 min, beside hand-off 7 min, top scan shift 2 min, own checks 2 min, flat timing 22 min, budget record |

The critical path is the top's, about 4 h 18 min: 57 minutes of partition build, 62 of top build, 65 of ECO round
and post-route stage and 74 of sign-off, under the aim of five hours.

Run 038, at a1becf0, gave the partition SIGNOFF PASS and flat timing PASS (setup +0.5 ps, hold +4.7 ps); the top's
sign-off failed on slew, and after the top's post-route stage (d941feb, on a copy of the build) passed 29 checks and
failed only `record`, since renewed (`runs/038_release_run.rst`).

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
scan-shift and four-state reset checks. On a clean checkout of commit 959c219 it passed in 15 minutes (893 s)
on this machine, with an empty HOME.

| Command | What it does |
|---|---|
| `make partition-final` | Synthesis to GDS of the partition, with a report after each stage and the floorplan check |
| `make partition-abstract` | The partition's LEF and one Liberty file a corner, each written in a session of its own, with the check arcs timed again with the derates on the clock pin's slew |
| `make handoff`, `make handoff-check` | The hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty a corner, netlist, SPEF, one resolved SDC a mode), and each SDC loaded in a plain sta session |
| `make budget-record` | `doc/budget_record.rst` from the flat runs' records (runs 019 and 038) |
| `make floorplan-picture` | `runs/floorplan.png` from both levels' final databases |
| `make partition-eco` | The ECO round on the routed partition, in a flow variant of its own (`make signoff` runs `PARTITION_VARIANT=final PARTITION_ECO_FROM=base`), against the project's SDC, with sign-off's extraction of the layout before when given (`PARTITION_ECO_PARASITICS`) |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | The top's stages, each from the database of the stage before, on the views of the partition's variant `TOP_PARTITION_VARIANT` (`make signoff` passes `base`) |
| `make top-eco` | An ECO round on the routed top in a variant of its own: the trunk's node drives balanced on the extraction (`TOP_ECO_TRUNK_BALANCE`), flavor swaps that keep wires (`TOP_ECO_CLOCK_FLAVOR`, `TOP_ECO_FLAVOR_SWAPS`), named cell swaps (`TOP_ECO_SWAPS`), nets routed again under a wider spacing (`TOP_ECO_REROUTE_NETS`), slew and hold repair, then routing of every signal net or of the changed nets only (`TOP_ECO_REROUTE_ALL`); `make top-eco-final` is the round of `make signoff` |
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

- Release 1.0: no clean-checkout `make signoff` at one commit has given SIGNOFF PASS at both levels. Run 039 at
  c65e250 failed the partition's sign-off by 0.17 ps; the partition's post-route stage (38dbf74, with the port
  margin of 935e3b4) was run on that run's build, not from an empty build/, and the top's full sign-off has not
  been run on a partition that its own sign-off judged in the same build folder (Release 1.0 above). A clean run
  of 935e3b4 or later, started early in a session, should give both levels' verdicts and the release.
- Detailed routing does not repeat at a fixed thread count on this machine: runs 038 and 039 routed the same
  placement and guides differently (20,749 of 45,202 partition nets), and the partition's round moved 12 ps. The
  post-route stages of both levels take up such spread; how wide it can be is known from these two runs only.
- The critical path of `make signoff` is about 4 h 18 to 4 h 24 min on this machine (runs 038 and 039), under the
  aim of five hours but with no room for a second round.
- The layouts that `signoff` passed before, the partition's `eco2` (runs 020 and 035) and the top's `eco5` (run
  034), came from a synthesized partition netlist that a clean rebuild no longer gives: the same 6,790 flops and 82
  clock gates, grouped differently (run 037); why was not isolated. Two clean rebuilds (runs 038 and 039) give the same
  netlist byte for byte. Their rounds are no longer in the Makefile,
  and the sign-off configuration now reads the variants `final`.
- The partition's clock skew is 62.1 ps at SS against the plan's aim of 60 ps (limit 80), after the clock balance
  step moved 124 register groups later (run 038).
- Flat setup across the levels on `rp_cpl_ready` into the completion FIFO's clock gate is the thinnest path: +0.5 ps
  in run 038, -1.8 ps in run 039 at 38dbf74 (instances 3 and 7, whose clock pins the routed trunk reaches 11 ps
  before the budgets' assumption), +8.5 ps once the partition's stage keeps 20 ps at its ports (935e3b4, on a copy
  of run 039's build).
- The top's round balances the trunk's node drives before it reroutes every signal net, and the reroute undoes
  part of it (4.1 ps of pin spread at SS before, 10.6 ps in flat timing after, run 039); the post-route stage does
  not balance again.
- The trunk's long nets along the spine's middle line are routed as staircases of M5 to M7 jogs where the root,
  half and column nets share one line; the ECO round's balance on the routed extraction corrects the pins' spread
  (19.5 to 7.1 ps at SS, run 038), but the cause is in the tree step's geometry and is not removed.
- The trunk's rule (`TOP_TRUNK_3W2S`) asks 64 nm of spacing on M6 and M7, below the 72 nm that the kit's spacing
  table asks beside a 96 nm wire; routing from scratch keeps clear of it, but a rerouted net near the trunk must use
  `TOP_ECO_REROUTE_NETS` (run 032). Triple spacing overflowed global routing (run 036).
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
- The integration notes give some figures from earlier layouts (runs 020 to 034), each with its run, where run 038
  did not measure them again.

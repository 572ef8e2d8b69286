# Timmins-IOTLB

Timmins-IOTLB is the ATS translation agent for the eight x16 root ports of a server I/O die. Each root port has
its own partition, `iotlb_partition`, with a 4-way, 1,024-entry translation cache in eight 256x64 SRAMs, a context
table, per-function miss queues with a walk engine, a page-request buffer and an invalidation unit that counts
outstanding reads by epoch. The top level, `timmins_iotlb`, places the partition eight times (the south row
mirrored) around a spine that holds the walk arbiter, the in-order IOMMU response router, the invalidation
gatherer and the APB4 register block. It is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts.

![Routed top after its ECO stage, run 022](runs/022_top_eco_routed.png)

The design is not signed off as a whole. The partition (213.30 x 106.65 um, 22,748 um2) is routed, repaired by
two ECO rounds, the second after the one rebudget, and signed off: `signoff` gives SIGNOFF PASS on it (run 020).
The top (933.12 x 300.24 um, 280,160 um2) was rebuilt from its floorplan on the new partition views, with the
clock trunk's width rule and the abstract's supply pins corrected, and repaired by its ECO stage (run 022); its
sign-off (run 022) finds its static drop (0.87% and 0.90%) and the DRC rules clean, passes 26 checks, routing,
LVS and timing on the partition's views among them, and leaves three slew pins open; it ended SIGNOFF FAIL only
because three pending rows of run 018 no longer matched a miss, and those rows are now removed. The RTL is frozen. Flat timing after the rebudget meets setup in both modes and
misses hold at FF by up to 4.8 ps on `rp_cpl_ready` in four instances (run 023).

## Targets and results

| Target (specification) | Result | Run, commit |
|---|---|---|
| Hit latency at most 5 cycles | 4 cycles (both benches) | `+test=workload` of both benches |
| At least 1.0 request per cycle per port | 1.0 (both benches) | `+test=workload` of both benches |
| 900 MHz, setup at SS with 5% OCV and 33 ps | partition +2.8 ps (sign-off); top +10.6 ps (sign-off on the partition's views); flat +2.8 ps | runs 020, 022 and 023 |
| Hold at every corner | partition +3.2 ps at FF against the rebudgeted 6 ps (sign-off); top +6.4 ps worst over the corners (sign-off on the partition's views); flat at FF -4.8 ps on `rp_cpl_ready` of four instances (missed) | runs 020, 022 and 023 |
| Slew at most 320 ps | partition: no pin over (worst 256.4 ps); top: 3 pins over at SS and 1 at TT, worst 352.6 ps (missed) | runs 020 and 022 |
| Partition start utilization 53% | 52.8% at placement, 54.9% after the second ECO round | runs 012 and 020 |
| Plain channels at most 12 um | 9.948 to 9.996 um (`make check-channels`) | run 022 |
| SLVT at most 28% of cells at each level | partition 0.6%, top 21.6% (`make check-slvt`) | runs 020 and 022 |
| Partition clock insertion 350 ps and skew 80 ps (aims 320 and 60) | 278.3 ps and 71.2 ps at SS (`make check-levels`); the 60 ps aim is missed | run 020 |
| 595 ps insertion and 100 ps skew through the hierarchy | 531.8 ps and 92.9 ps at SS, flat (`make flat-timing`) | run 023 |
| Top trunk: partition clock pins within 20 ps, at most 275 ps | 244.7 to 265.4 ps at SS, spread 20.7 ps, flat (spread missed by 0.7 ps since the trunk's width changed) | run 023 |
| Static IR drop: 1% in the partition, 2% in the top's grid | partition 0.66% (VDD); top 0.87% on VDD and 0.90% on VSS (sign-off, with the abstract's supply pins cut at the partition's M5 straps; 4.86% with whole straps) | runs 020 and 022 |
| Partition of about 25,000 placed cells (ceiling 50,000) | 39,767 synthesized, 43,114 after the second ECO round (missed) | run 020 |
| Top of about 13,000 placed cells (ceiling 26,000) | 28,024 after its ECO, taps and fill aside (missed, above the ceiling) | run 022 |
| Flat timing in both modes for all eight instances after one rebudget | not met: after the rebudget, hold at FF -4.8 ps on `rp_cpl_ready` of `u_partition6` and -0.6 to -0.9 ps in `u_partition2`, `u_partition3`, `u_partition7` (11 endpoints, both modes); setup met | runs 019 (before) and 023 (after) |

Verification results at this release:

| Check | Partition | Top |
|---|---|---|
| `signoff run --only lock,design,bench,coverage,mutants` (CI) | PASS: 12 runs, lines 99.7%, branches 99.0%, mutants 29 of 30 and 20 of 20 | PASS: 12 runs, lines 98.9%, branches 97.8%, mutants 28 of 30 and 18 of 20 |
| Full `signoff run` | SIGNOFF PASS (run 020) | SIGNOFF FAIL as run: 26 checks pass, electrical open (3 slew pins); ir and drc failed only because their pending rows (run 018's IR drop and trunk width) no longer matched any miss, and the rows are removed (run 022) |
| `signoff run --early` (CI) | PARTIAL with nothing failed, at global placement | PARTIAL with nothing failed, on the synthesized top |
| Murphi models (`make model`) | message and pipeline models pass, five negative copies fail | |
| Four-state reset simulation (`make reset-x`) | pass | pass |
| Scan shift through every chain (`make scan-shift`, `make top-scan-check`) | pass on the partition of run 020, 8 chains of 844 and 845 flops | pass on the top of run 022, chains 64 and 65 of 1,694 flops and 66 of 91 |
| Flat timing (`make flat-timing`) | FAIL: hold at FF on `rp_cpl_ready`, -4.8 ps (run 023, after the rebudget) | |

`CONTEXTS` is 16, the smallest value the specification allows. The partition synthesizes to 40,793 cells at 16,
49,656 at 32 and 70,431 at 64 (run 001), so no value in the range comes near the planned 25,000 cells. About
32,000 cells do not depend on `CONTEXTS`, most of them in the lookup unit's valid and PLRU arrays and the miss
queue's per-context lists.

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
scan-shift and four-state reset checks. On a clean checkout of commit f766ffc it passed in 20 minutes (1,207 s)
on this machine, with an empty HOME.

| Command | What it does |
|---|---|
| `make partition-final` | Synthesis to GDS of the partition, with a report after each stage and the floorplan check |
| `make partition-abstract`, `make partition-handoff` | The partition's LEF and one Liberty file a corner, each written in a session of its own, then the hand-off views (GDS, LEF, Liberty, netlist, SPEF, one resolved SDC a mode) in `build/handoff/` |
| `make partition-eco` | The ECO stage on the routed partition, in a flow variant of its own (`PARTITION_VARIANT=eco PARTITION_ECO_FROM=base`, then `eco2` from `eco`), against the project's SDC, with sign-off's extraction of the layout before when given (`PARTITION_ECO_PARASITICS`) |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | The top's stages, each from the database of the stage before, on the views of the partition's variant `eco2` |
| `make top-eco` | The ECO stage on the routed top (`TOP_VARIANT=eco TOP_ECO_FROM=base`): slew and hold at FF, then every signal net routed again |
| `make signoff` | Both levels from a clean checkout to GDS in the variant `base`, the partition's two ECO rounds (`eco`, `eco2`) and the top's (`eco`), the hand-off views, both sign-off runs and the own checks on those |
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

Each level is routed in the flow variant `base` and repaired by its ECO stage: the partition in two rounds,
`eco` and `eco2` (the round after the rebudget), the top in `eco`. The sign-off configurations, the hand-off and
the own checks read `eco2` and the top's `eco`. `make signoff` rebuilds them.

- Flat timing after the one rebudget misses hold at FF by 4.8 ps on `rp_cpl_ready` into `u_partition6`'s
  completion FIFO, and by 0.6 to 0.9 ps in `u_partition2`, `u_partition3` and `u_partition7`, in both modes
  (run 023). The east half of the rebuilt trunk reaches its partition pins up to 20.7 ps after the west half at
  SS, over the plan's 20 ps, since the trunk's width changed; the instances with the latest pins are the ones that
  miss. Balancing the trunk again and padding the `rp_cpl_ready` nets at the top are the next steps; no second
  rebudget is planned.
- Top: 3 pins exceed the 320 ps slew limit at SS and 1 at TT after its ECO, worst 352.6 ps on `wire19105/A`
  (run 022), after the ECO had repaired every pin to 75% of the limit on the flow's own extraction and then routed
  every net again. Why sign-off's extraction reads these nets so much slower was not traced.
- Top: the full sign-off of run 022 ended SIGNOFF FAIL only on three stale pending rows, for the IR drop (now
  0.87% and 0.90%) and the trunk's M6.W.3 and M7.W.3 (now clean), which were then removed; it was not run again
  after their removal, so the verdict with the current pending list is not yet shown by a run.
- The partition keeps 2.8 ps of setup at SS, inside the lookup unit, below the 4 to 6 ps by which flat timing reads
  a block worse than alone; flat timing read the same 2.8 ps (run 023). Its clock skew is 71.2 ps against the
  plan's aim of 60 ps (limit 80).
- The top's IR result depends on how the partition's abstract cuts its supply pins: the grid solver joins a
  block's current to the middle of each pin rectangle, and with whole straps it read 4.86% (runs 018 and 021).
  The pieces are centred on the partition's M5 straps, where its grid takes the current; the partition's own drop
  is measured separately by its sign-off.
- The partition's ECO reroutes every signal net on the old guides, and which of its changes removed DRT-1231 was
  not isolated (run 017).
- The last 40 um of trunk to each partition pin is routed below M6, and the top flops' skew grew after routing
  because their chains are trimmed on placement estimates (run 014).
- The cell counts of both levels are well above the plan's estimates, and the top's is above its ceiling.
- The project's SDC sets no clock-path slew limit, so the flat run's clock-slew check only reports.
- The top's mutants: 28 of 30 and 18 of 20 with the context sweep. Two survivors of each draw remain: the
  per-tag walk term of context-busy tracking (the sweep covers 8 of the 128 tag and context pairs of a
  partition), the invalidation unit's walk-response accept, which no outcome of the specification shows, and an
  arbitration preference that changes only latency. The partition's draw leaves one survivor, which changes
  nothing at the ports.
- The IOMMU flag policy of the reference model (W only without no-write, X only with execute) is the model's
  own choice, and the walk issue order between contexts is not checked.
- Which testbench variable gave a page request a non-canonical key under random initialization, which the top's
  gate-level runs exposed (run 016), was not traced.

# Timmins-IOTLB

Timmins-IOTLB is the ATS translation agent for the eight x16 root ports of a server I/O die. Each root port has
its own partition, `iotlb_partition`, with a 4-way, 1,024-entry translation cache in eight 256x64 SRAMs, a context
table, per-function miss queues with a walk engine, a page-request buffer and an invalidation unit that counts
outstanding reads by epoch. The top level, `timmins_iotlb`, places the partition eight times (the south row
mirrored) around a spine that holds the walk arbiter, the in-order IOMMU response router, the invalidation
gatherer and the APB4 register block. It is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts.

![Floorplan of the top after its fifth ECO round (run 034) on the partition of run 020 (make floorplan-picture)](runs/floorplan.png)

The partition (213.30 x 106.65 um, 22,748 um2) is routed, repaired by two ECO rounds, the second after the one
rebudget, and `signoff` gives SIGNOFF PASS on it (run 020, and again against the present limits with the
die-area goal in run 035). The top (933.12 x 300.24 um, 280,160 um2) was rebuilt on
the partition's views and repaired by five ECO rounds. The fourth, `eco4`, made the top's register trees track the
partitions' registers at FF as well as at SS, which closed the top's hold on its views (run 032), and the fifth,
`eco5`, routed again three tap nets that `eco4` had left 64 nm from the trunk. `eco5` is the top's final layout.
Flat timing of both levels after the one rebudget passes in both modes, at SS and FF, in all eight instances on one
partition netlist (runs 031 and 034). `signoff` gives SIGNOFF PASS on the top's `eco5` with `signoff/pending` empty
(run 034), so both levels are signed off on their final databases. Release 1.0, one clean-checkout `make signoff`,
has not been made (see below), and the RTL is frozen.

## Targets and results

| Target (specification) | Result | Run, commit |
|---|---|---|
| Hit latency at most 5 cycles | 4 cycles (both benches) | `+test=workload` of both benches |
| At least 1.0 request per cycle per port | 1.0 (both benches) | `+test=workload` of both benches |
| 900 MHz, setup at SS with 5% OCV and 33 ps | partition +2.8 ps (sign-off); top +10.6 ps (sign-off on the partition's views); flat +2.8 ps, +3.0 ps across the levels, all instances and modes | runs 020 (f766ffc) and 034 (658c376) |
| Hold at every corner | partition +3.2 ps at FF against the rebudgeted 6 ps (sign-off); top +1.4 ps at FF (sign-off on the views, `rp5_cpl_ready`); flat +3.7 ps at FF in the partitions, +2.1 ps in the top, all instances and modes | runs 020 (f766ffc) and 034 (658c376) |
| Slew at most 320 ps | partition: no pin over (worst 256.4 ps); top: no pin over | runs 020 (f766ffc) and 034 (658c376) |
| Partition start utilization 53% | 52.8% at placement, 54.9% after the second ECO round | runs 012 and 020 |
| Plain channels at most 12 um | 9.948 to 9.996 um (`make check-channels`) | run 034 (658c376) |
| SLVT at most 28% of cells at each level | partition 0.6%, top 23.2% (`make check-slvt`) | run 034 (658c376) |
| Partition clock insertion 350 ps and skew 80 ps (aims 320 and 60) | 278.3 ps and 71.2 ps at SS (`make check-levels`); the 60 ps aim is missed | run 020 (f766ffc) |
| 595 ps insertion and 100 ps skew through the hierarchy | 523.3 ps and 80.6 ps at SS, flat (`make flat-timing`); 348.6 and 51.3 ps at FF | run 034 (658c376) |
| Top trunk: partition clock pins within 20 ps (aim 10), at most 275 ps | 247.0 to 255.4 ps at SS (spread 8.3 ps), 178.3 to 183.1 ps at FF (4.7 ps), flat | run 034 (658c376) |
| Static IR drop: 1% in the partition, 2% in the top's grid | partition 0.66% (VDD); top 0.95% on VDD and 0.98% on VSS | runs 020 (f766ffc) and 034 (658c376) |
| Partition outline at most 22,750 um2, top at most 280,200 um2 | 22,748 um2 and 280,160 um2 (sign-off goals pass) | runs 035 and 034 |
| Flat timing in both modes for all eight instances after one rebudget | PASS (`RESULT: PASS`), setup +2.8 ps at SS, hold +2.1 ps at FF (+3.7 ps in the partitions) | runs 019 (before) and 034 (after), 658c376 |

The specification estimates the partition at about 25,000 placed cells and the top at about 13,000. The measured
sizes are about 43,000 for the partition at `CONTEXTS` = 16 (39,767 synthesized, 43,114 after its second ECO
round, run 020) and about 28,000 for the top (28,104 after its fifth ECO round, taps and fill aside, run 034). The
plan gives the measured sizes. `CONTEXTS` is 16, the smallest value the specification allows; the partition
synthesizes to 40,793 cells at 16, 49,656 at 32 and 70,431 at 64 (run 001), and about 32,000 cells do not depend
on it.

Verification results at this commit:

| Check | Partition | Top |
|---|---|---|
| `signoff run --only lock,design,bench,coverage,mutants` (CI) | PASS: 12 runs, lines 99.7%, branches 99.0%, mutants 29 of 30 and 20 of 20 | PASS in the full run: 12 runs, lines 98.9%, branches 97.8%, mutants 30 of 30 (2 equivalent) and 20 of 20 (run 034) |
| Full `signoff run` | SIGNOFF PASS (runs 020 and 035) | SIGNOFF PASS on `eco5`, 30 checks passed, `signoff/pending` empty (run 034); on `eco4` every check but routing passed (run 032) |
| `signoff run --early` (CI) | PARTIAL with nothing failed, at global placement | PARTIAL with nothing failed, on the synthesized top |
| Murphi models (`make model`) | message and pipeline models pass, five negative copies fail | |
| Four-state reset simulation (`make reset-x`) | pass | pass |
| Scan shift through every chain (`make scan-shift`, `make top-scan-check`) | pass on the partition of run 020, 8 chains of 844 and 845 flops | pass on `eco5`, chains 64 and 65 of 1,694 flops and 66 of 91 |
| Flat timing (`make flat-timing`) | PASS in both modes at SS and FF, all eight instances (run 034) | |
| Hand-off views (`make handoff handoff-check`) | built on `eco2`, both resolved SDCs load in plain sta | built on `eco5`, both resolved SDCs load in plain sta; its LEF and Liberty are written but not loaded by any check |

## Release 1.0

Release 1.0 has not been made, so the design as a whole is not released. It needs one `make signoff` from a clean
checkout (build/ empty) at the released commit that gives SIGNOFF PASS at both levels and passes every own check,
and then `signoff run --release` at both levels. That run has not been started, because on this machine it does not
fit in one working session. `make signoff` runs its stages in three steps and writes each stage's wall time to
`build/stage_times.csv`: the partition's build, then the partition's sign-off beside the top's build on its views,
then the top's sign-off beside the hand-off, the own checks and flat timing. From the stage times of the runs that
made the present layouts, the critical path is about 10 hours:

| Stage (threads) | Wall time | Source |
|---|---|---|
| Partition, synthesis to GDS (8) | about 68 min, 42 min of it detailed routing | base logs |
| Partition, two ECO rounds and their extractions | about 100 min (detailed routing 31 and 37 min) | runs 017 and 020 |
| Partition, three timing views | about 6 min | |
| Top, placement to GDS (8) | about 75 min, 45 min of it detailed routing | base logs |
| Top, five ECO rounds (12) and four extractions | about 270 min (rounds of 35 to 45 min, extractions of 17 min) | runs 022, 026, 032 and 034 |
| Top sign-off (8 jobs) | 96 min | run 032 |
| Beside those: partition sign-off, hand-off, own checks, flat timing | 25, 15, 10 and 24 min | runs 020, 031 and 032 |

Reaching the aim of five hours needs fewer rounds. A rebuild of the top that takes in what the ECO rounds added (the
trunk's cells, the register trees' flavor and delay cells, a trunk rule with 72 nm of spacing) would need one
repair round, and the partition's two rounds could become one. That is a new layout, so it needs a new closure and
is left open.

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
scan-shift and four-state reset checks. On a clean checkout of commit 208c3f2 it passed in 21 minutes (1,259 s)
on this machine, with an empty HOME.

| Command | What it does |
|---|---|
| `make partition-final` | Synthesis to GDS of the partition, with a report after each stage and the floorplan check |
| `make partition-abstract` | The partition's LEF and one Liberty file a corner, each written in a session of its own, with the check arcs timed again with the derates on the clock pin's slew |
| `make handoff`, `make handoff-check` | The hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty a corner, netlist, SPEF, one resolved SDC a mode), and each SDC loaded in a plain sta session |
| `make budget-record` | `doc/budget_record.rst` from the flat runs' records (runs 019 and 034) |
| `make floorplan-picture` | `runs/floorplan.png` from both levels' final databases |
| `make partition-eco` | The ECO stage on the routed partition, in a flow variant of its own (`PARTITION_VARIANT=eco PARTITION_ECO_FROM=base`, then `eco2` from `eco`), against the project's SDC, with sign-off's extraction of the layout before when given (`PARTITION_ECO_PARASITICS`) |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | The top's stages, each from the database of the stage before, on the views of the partition's variant `eco2` |
| `make top-eco` | An ECO round on the routed top in a variant of its own: flavor swaps that keep wires (`TOP_ECO_CLOCK_FLAVOR`, `TOP_ECO_FLAVOR_SWAPS`), named cell swaps (`TOP_ECO_SWAPS`), nets routed again under a wider spacing (`TOP_ECO_REROUTE_NETS`), slew and hold repair on the given extraction, then routing of every signal net or of the changed nets only (`TOP_ECO_REROUTE_ALL`); `make top-eco4` and `top-eco5` are the last two rounds |
| `make signoff` | Both levels from a clean checkout to GDS in the variant `base`, the partition's two ECO rounds (`eco`, `eco2`) and the top's five (`eco` to `eco5`), the hand-off views, both sign-off runs and the own checks, in three steps with independent stages side by side; each stage's wall time goes to `build/stage_times.csv` |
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

The partition is signed off in the variant `eco2`. The top's final layout is `eco5`; the sign-off configuration,
the hand-off and the own checks read it, and `make signoff` rebuilds it.

- Release 1.0, one clean-checkout `make signoff` at a released commit, has not been run; at about ten hours it does
  not fit in one working session (Release 1.0 above).
- The trunk's rule (`TOP_TRUNK_3W2S`) asks 64 nm of spacing on M6 and M7, below the 72 nm that the kit's spacing
  table asks beside a 96 nm wire, and the detailed router keeps neighbours at the rule's spacing. Routing from
  scratch kept clear of it on the present layout, but round `eco4`'s rerouted nets did not (run 032). A rebuild
  should give the trunk 96 nm of spacing; until then any ECO that reroutes a net near the trunk must use
  `TOP_ECO_REROUTE_NETS`.
- The partition keeps 2.8 ps of setup at SS inside the lookup unit (`u_lookup/l2_set[1]` to `l3_data[35]`), below
  the 4 to 6 ps by which flat timing reads a block worse than alone; flat timing reads the same 2.8 ps (run 034).
  Its clock skew is 71.2 ps against the plan's aim of 60 ps (limit 80).
- Root-port setup at SS is +3.0 ps in `u_partition2` flat, with the completion FIFO's ICG enable behind an OR2
  of fanout 8 inside the partition (98 ps of slew at SS); a partition round could widen that window.
- Hold on the top's views is met by 1.4 ps at FF (`rp5_cpl_ready`), and the top's own hold in flat timing by 2.1 ps,
  on arbiter scan inputs whose taps moved apart in round `eco4` (run 034).
- Why run 022's first round stopped on `u_arbiter/u_out_stage/skid_data[59]` (DRT-1231) was not isolated. The
  later rounds reroute only their changed nets and did not stop.
- The views' check arcs are timed from an input arriving at 0 ps and an ideal source; their table on the clock
  pin's slew is linear between 10 and 85 ps, and the pins see 34 to 54 ps.
- The project's SDC sets no clock-path slew limit, so the flat run's clock-slew check only reports (133.9 ps worst,
  run 034).
- The new walk-latency rule holds with the partition otherwise idle and is checked in a directed test, not on every
  walk response of the random runs; the rule for walk responses around an invalidation covers one case at the top
  (run 033). The partition's draw leaves one mutant, which is argued equivalent at the ports; sign-off's proof of it
  did not finish.
- The IOMMU flag policy of the reference model (W only without no-write, X only with execute) is the model's own
  choice, and the walk issue order between contexts is not checked.

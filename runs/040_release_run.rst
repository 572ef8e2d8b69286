Both levels: a third release run of make signoff; the top misses one slew pin
=============================================================================

``make signoff`` from a clean clone of commit 979b30f (build/ empty, an empty build folder under /var/cache),
started at 05:06 UTC. It is the first clean run with the partition's post-route stage (commits 38dbf74 and
935e3b4). Every stage ran to its end: the partition gives SIGNOFF PASS under ``--release``, flat timing passes in
both modes at SS and FF in all eight instances, and every check of the project's own passes; the top's
``signoff run --release`` gives SIGNOFF FAIL on ``electrical`` (one pin 33 ps over the slew limit at SS) and on
``routing`` (one M6 spacing marker between a tap net and the trunk's root wire); 28 of its checks pass. Release 1.0 is therefore not made. Commit f65bba7 gives the top's post-route stage a second pass when
the first leaves a violation; it is described at the end with what was run of it. The spacing marker has no fix yet.

Stage times
-----------

Threads as pinned in the flow (8 for each level's build, 12 for the top's ECO, 4 jobs for the partition's
sign-off, 8 for the top's). Stages on one line ran side by side. A CI run (``.ci/run``, niced) ran beside the first
17 minutes of step 1, which took 348 s more than in run 039.

.. list-table::
   :header-rows: 1

   * - Step
     - Stages and wall times
   * - 1
     - partition synthesis to GDS, variant ``base``: 3,649 s; its views: 140 s
   * - 2
     - partition extraction by sign-off 84 s, ECO round ``final`` 2,352 s, extraction of the round 89 s,
       post-route stage 270 s, views 130 s |
       top placement 786 s, tree 125 s, global route 271 s, detailed route 2,165 s, final report and GDS 254 s
   * - 3
     - partition sign-off ``--release`` 1,405 s (PASS), scan shift 121 s, reset simulation 5 s |
       top ECO round 2,292 s, post-route stage 1,711 s
   * - 4
     - top sign-off ``--release`` 6,035 s (FAIL) |
       hand-off 440 s, top scan shift 143 s, check-levels 107 s, flat timing 1,508 s (PASS), budget record 0 s

The critical path is the top's: 63 min of partition build and views, 60 min of top build to GDS, 67 min of ECO
round and post-route stage, and 101 min of top sign-off, 4 h 50 min from 05:06 to 09:56 UTC. The top's sign-off took
27 minutes longer than in run 039 (74 min): two trials of the post-route stage (12 threads, 20 to 23 GB) ran beside
it, from 08:42 to 09:08 and from 09:39 to 09:54, and were stopped by the kernel for want of memory; sign-off's
results do not depend on them.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - ECO round ``final`` from ``base``, on sign-off's extraction
     - before: setup -7.4 ps, hold +1.1 ps; after, before routing: +10.6 ps and +8.1 ps
   * - Post-route stage, on sign-off's extraction of the routed round
     - before: setup -0.63 ps at SS, hold +7.90 ps at FF, 4 endpoints under the margins; two passes, 5 cells
       swapped from LVT to SLVT (``u_lookup/_13466_`` and ``u_lookup/place5585`` under 5 ps; ``input585``,
       ``hold7690`` and ``u_rp_interface/u_cpl_fifo/_1469_`` on ``rp_cpl_ready`` under the 20 ps port margin);
       after: setup +18.11 ps, hold +7.90 ps; no wire changed
   * - Sign-off ``--release``
     - **SIGNOFF PASS**, 29 checks passed (frozen, antenna, rebuilt, levels and faults not applicable); setup
       +18.1 ps at SS, hold +7.9 ps at FF, IR drop 0.62%, 0 DRC, 44,305 placed cells, utilization 55.2%, wire
       length 311,166 um, 71.2 mW; lines 99.7%, branches 99.0%, mutants 29 of 30 and control mutants 100%;
       bench: hit latency 4 cycles, 1.0 request per cycle per port
   * - Scan shift and reset simulation
     - pass, 8 chains of 844 and 845 flops (6,759 scan flops); reset pass at both levels
   * - Clock check (``make check-levels``)
     - insertion 303.5 ps, skew 61.1 ps at SS (limits 350 and 80; the 60 ps aim is missed)
   * - Utilization at placement, SLVT share
     - 52.8% (start 53%); 0.6% of 44,305 cells

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - ECO round: trunk balance on the routed base layout's extraction
     - partition clock pins 259.0 to 267.0 ps at SS (spread 8.0) and 162.5 to 169.8 ps at FF (7.3) before;
       260.3 to 268.3 ps (8.0) and 164.1 to 165.9 ps (1.7) after the second pass (a third changed nothing):
       ``clktrunk_col0`` and ``clktrunk_col3`` BUFx24 to BUFx8, ``clktrunk_col1`` BUFx24 to BUFx16f
   * - ECO round: repair
     - before: 63 pins over the slew limit at SS and 41 at FF, setup +16.8 ps, hold +2.0 ps at FF; 715 buffers in
       585 nets and 41 cells resized, no hold buffer; every signal net routed again (30,282 wires destroyed)
   * - Post-route stage
     - before: 4 pins over the slew limit at SS (worst ``wire19108/A``, 360.4 ps), setup +16.9 ps, hold +2.0 ps at
       FF; 13 buffers in 13 nets and 1 cell resized, 15 nets routed again; flow's final report: **one pin over
       the slew limit**, ``wire19131/A`` at 353.0 ps (limit 320), which no pin was before the stage
   * - Sign-off ``--release``
     - **SIGNOFF FAIL** on ``electrical`` and ``routing``, 28 checks passed (frozen, antenna, rebuilt and faults
       not applicable); ``levels``, ``goals`` and ``record`` pass. ``electrical``: ``wire19131/A`` at 353 ps against
       320 ps at SS, in both modes, the only pin over. ``routing``: one M6 spacing marker between
       ``clknet_0_clktap_1_net`` and ``clktrunk_root_net`` at (417.432, 150.144) um. Setup +16.4 ps at SS, hold
       +2.2 ps at FF, IR drop 1.01%, 0 DRC, 27,583 placed cells, wire length 915,935 um (recorded 915,936), power
       580.7 mW with the partitions; lines 98.9%, branches 97.8%, mutants 100% and control mutants 100%
   * - Scan shift
     - pass, chains 64 and 65 of 1,694 flops and 66 of 91
   * - Channels, SLVT share, utilization
     - 9.948 to 9.996 um; 24.9% of 27,583 cells; 66.5% of the core (4.1% standard cells outside macros)
   * - Hand-off views
     - built; both levels' resolved SDCs load in plain sta in both modes

Why the pin is over the limit: the post-route stage repairs on the round's extraction, and the 13 buffers that it
inserts are timed without wire until they are routed (the resizer refuses placement estimates mixed with a SPEF).
To bring ``wire19132/Y`` (at 895.0, 230.3 um) to ``wire19131/A`` (at 762.3, 189.5 um), 307.6 ps at SS before the
stage and so inside the 20% margin, the resizer put a BUFx2 (``wire21846``) beside the driver, at 894.0, 223.3
um. Routed, that BUFx2 drives about 170 um of wire, and its load pin reaches 353.0 ps. The flow's report read the
same 352.97 ps as sign-off, since both extract with the same rules.

Flat timing
-----------

``make flat-timing`` in step 4: **PASS** (``RESULT: PASS``) in both modes at SS and FF in all eight instances,
with the partition's netlist and extraction in all eight and the top's own. The budget record ran on it (2 budget
changes against run 019: the ``rp_in`` outside minimum delay, 16.0 to 6.0 ps, in each mode).

.. list-table:: Worst flat slack, functional mode (ps)
   :header-rows: 1

   * - Instance
     - Setup at SS
     - Hold at FF
   * - ``u_partition0``
     - 18.0
     - 6.1
   * - ``u_partition1``
     - 15.3
     - 5.2
   * - ``u_partition2``
     - 7.1
     - 6.4
   * - ``u_partition3``
     - 14.1
     - 6.9
   * - ``u_partition4``
     - 18.0
     - 6.2
   * - ``u_partition5``
     - 10.8
     - 6.4
   * - ``u_partition6``
     - 8.2
     - 6.4
   * - ``u_partition7``
     - 16.1
     - 6.9
   * - top
     - 53.4
     - 2.2
   * - across the levels
     - 7.1
     - 5.2

Shift mode: setup +167.0 ps at SS, hold +20.0 ps at SS and +2.2 ps at FF. Clock through the hierarchy at SS: 556.5
ps insertion and 77.7 ps skew (limits 595 and 100); at FF 375.5 and 57.9 ps. Partition clock pins 246.6 to 259.7
ps at SS (spread 13.1 ps: within the 20 ps limit, the 10 ps aim missed; the round's balance gave 8.0 before its
reroute) and 177.4 to 186.3 ps at FF (8.9 ps).

Why the spacing marker
----------------------

The top's ECO round routes every signal net again, keeping only the trunk's wires, and the detailed router keeps a
neighbour of a trunk wire at the trunk rule's 64 nm (``TOP_TRUNK_3W2S``), where the kit's spacing table asks 72 nm
beside a wire wider than 33 nm (the trunk's are 96 nm). Sign-off holds every net to the table. In this run the
round put ``clknet_0_clktap_1_net``, the first net of tap 1's register tree, 64 nm from ``clktrunk_root_net`` on
M6 at y = 150.1 um, the spine's middle line, as round ``eco4`` did to three tap nets in run 032. The same round in
runs 038 and 039 came out clean; detailed routing differs from run to run at the same thread count. Nothing in
``make signoff`` prevents it yet: the round could give the nets beside the trunk the rule ``TOP_TAP_3S`` (96 nm on
M6 and M7, as ``TOP_ECO_REROUTE_NETS`` does for named nets) before it routes them, or the post-route stage could
find the pairs closer than 72 nm on the routed layout and route those nets again under it. Neither has been built
or tried.

The post-route stage's second pass (f65bba7)
--------------------------------------------

``make top-eco-final`` now runs ``scripts/top_post_route.sh``: a first pass of the stage from ``eco`` into the
variant ``post``; then ``scripts/top_eco_open.py`` reads the flow's final report of ``post`` (``6_finish.rpt``,
extracted with the rules that sign-off uses, which read the same 352.97 ps on this pin); when it shows a slew,
capacitance, fanout, setup or hold violation or negative worst setup slack, a second pass from ``post`` into
``final`` repairs on ``post``'s own extraction, in which the first pass's buffers have their wire; otherwise
``post``'s folders are copied to ``final``. A report that can't be read stops the stage. ``make
top-eco-open-check`` (in ``make ci``) shows the reader deciding clean, open and malformed stand-in reports.

What was run of it: on run 040's build, the second pass alone, ``make top-eco TOP_VARIANT=final3
TOP_ECO_FROM=final`` with the stage's settings and 8 threads (the stage pins 12): on the flow's extraction of ``final`` it found 3 pins over its 20% slew margin (``wire19131/A`` at 353.0 ps
among them), inserted 3 buffers in 3 nets, and routed the 3 changed nets with 0 violations (38 minutes in all). The
flow's final report of the result (``final3``) shows no slew, capacitance, fanout, setup or hold violation, the
worst slew pin 38.7 ps under the limit, setup +16.84 ps and hold +0.76 ps (the same report read +0.77 ps on
``final``, where sign-off read +2.2 ps at FF), and ``scripts/top_eco_open.py`` finds nothing open in it. Sign-off
has not been run on ``final3``. The first pass in the stage is the stage of run 040 as it ran. The
whole of ``make top-eco-final`` has run only with a stand-in for ``make``, through both branches.


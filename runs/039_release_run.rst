Both levels: a second release run of make signoff, and the partition's post-route stage
====================================================================================

``make signoff`` from a clean clone of commit c65e250 (build/ empty), started at 22:56 UTC. It is the first clean
run with the top's post-route stage. The partition's sign-off failed on ``slack`` by 0.17 ps, so ``make`` stopped
after step 3 and step 4 did not start. Commit 38dbf74 adds a post-route stage for the partition; its stages were run
on the same build folder, followed by step 4 of ``make signoff`` at 38dbf74. Flat timing then failed by 1.8 ps.
Commit 935e3b4 gives the stage a wider margin at the partition's ports; it ran on a copy of that build, followed by
the partition's sign-off and flat timing only. No clean-checkout run of 935e3b4 has been made, so Release 1.0 is not
made.

Repeatability
-------------

Synthesis, placement and the clock tree of the partition's ``base`` came out the same as in run 038: the netlist
``1_2_yosys.v`` is byte for byte the same, and ``3_place.def`` and ``4_cts.def`` differ only in their header lines.
The global-route guides (``route.guide``) are also the same. Detailed routing at the same 8 threads and seed is not:
20,749 of 45,202 nets of ``5_route.def`` are routed differently, and the placement is the same. The runs therefore
differ from the routed ``base`` layout on, at both levels. The partition's ECO round routes every signal net again,
and its routed setup slack at SS was +12.1 ps in run 038 and -0.17 ps here, from the same placement and repair
(+12.0 ps before routing in both runs).

Stage times
-----------

Threads as pinned in the flow (8 for each level's build, 12 for the top's ECO, 4 jobs for the partition's
sign-off, 8 for the top's). Stages on one line ran side by side.

.. list-table::
   :header-rows: 1

   * - Step
     - Stages and wall times
   * - 1
     - partition synthesis to GDS, variant ``base``: 3,301 s; its views: 123 s
   * - 2
     - partition extraction by sign-off 80 s, ECO round ``final`` 2,352 s, views 136 s |
       top placement 767 s, tree 116 s, global route 263 s, detailed route 2,335 s, final report and GDS 254 s
   * - 3
     - partition sign-off ``--release`` 1,407 s (FAIL) | top ECO round 2,195 s, post-route stage 1,726 s
   * - 2, tail (38dbf74)
     - partition extraction of the round 78 s, post-route stage 292 s, views 135 s (run beside the top's
       post-route stage)
   * - 3, tail (38dbf74)
     - partition scan shift 79 s, reset simulation 3 s
   * - 4 (38dbf74)
     - top sign-off ``--release`` 4,426 s (FAIL) |
       hand-off 410 s, top scan shift 114 s, check-levels 95 s, flat timing 1,298 s (FAIL, so the budget record
       did not run)

Run in order, with the partition's post-route stage inside step 2 where ``make signoff`` puts it, the critical path
is the top's: 57 min of partition build and views, 62 min of top build to GDS, 65 min of ECO round and post-route
stage, and 74 min of top sign-off, about 4 h 18 min.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - ECO round ``final`` from ``base``, on sign-off's extraction
     - before: setup -8.9 ps, hold +0.8 ps; after, before routing: +12.0 ps and +8.0 ps; flow's report after
       routing: setup -0.17 ps at SS (``u_lookup/l2_set[1]`` to ``u_lookup/plru_bits[84][1]``, a net of 85 ps
       of wire delay on the ``l2_set`` fanout tree), hold +4.1 ps
   * - Sign-off ``--release`` of the round (c65e250)
     - SIGNOFF FAIL on ``slack`` alone: setup -0.17 ps at SS; 28 checks passed; hold +7.2 ps at FF, IR drop 0.62%,
       0 DRC
   * - Post-route stage (38dbf74), on sign-off's extraction of the round
     - 16 endpoints under 5 ps; 16 cells swapped from LVT to SLVT in one pass, all in ``u_lookup``; setup -0.17
       to +12.94 ps, hold +7.15 ps before and after; no wire changed (the twins differ only in the
       threshold-voltage layer). The same stage in a copy of the build gave the same 16 swaps and a
       ``6_final.def`` equal to this one but for its header lines; its partition views equal the round's
       (the swaps lie off the ports' paths)
   * - Sign-off ``--release`` after the stage (38dbf74, on that copy)
     - SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, levels and faults not applicable); setup +12.4 ps
       at SS, hold +7.2 ps at FF, IR drop 0.62%, 0 DRC, 44,307 placed cells, wire length 310,881 um, 71.2 mW;
       lines 99.7%, branches 99.0%, mutants 29 of 30 and 20 of 20
   * - Scan shift and reset simulation
     - pass, 8 chains of 844 and 845 flops; reset pass at both levels
   * - Clock check (``make check-levels``)
     - insertion 303.1 ps, skew 62.4 ps at SS (limits 350 and 80, aim 60 missed)
   * - SLVT share
     - 0.7% of 44,307 cells

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - ECO round: trunk balance on the routed base layout's extraction
     - partition clock pins 264.7 to 277.5 ps at SS (spread 12.8) before, 255.9 to 260.0 ps (4.1) after the second pass (a third changed nothing):
       ``clktrunk_west`` and ``clktrunk_col1`` BUFx24 to BUFx16f, ``clktrunk_east`` and ``clktrunk_col2`` to
       BUFx12f
   * - ECO round: repair
     - before: 26 pins over the slew limit at SS and 6 at FF, setup +10.9 ps, hold +3.1 ps at FF; 634 buffers in
       529 nets, 1 hold buffer; every signal net (30,693) routed again
   * - Post-route stage
     - before: 2 pins over the slew limit at SS, setup +2.8 ps; 16 buffers in 16 nets and 2 cells resized, 19 nets
       routed again; flow's report: no slew violation, setup +2.7 ps, hold +4.0 ps
   * - Sign-off ``--release`` (38dbf74, on the partition after its stage)
     - SIGNOFF FAIL on ``levels`` and ``record``, 28 checks passed. ``levels``: no run of the partition's own had
       judged its GDS in this build folder (the sign-off of the round had, before the swaps changed the GDS; the
       passing sign-off after them ran in the copy). ``record``: power 11.2 mW against 577.6 mW recorded; run 038
       read 580.9 mW, the top's 11.2 mW and eight times the partition's 71.2 mW, so the partitions' power was
       not counted, which follows from the same missing run. Setup +4.5 ps at SS (``rp7_cpl_ready`` to
       ``u_partition7/rp_cpl_ready``), hold +5.0 ps at FF, no pin over the slew limit (worst 262.2 ps), IR drop
       0.96%, 0 DRC, 27,923 placed cells, wire length 915,664 um (recorded 915,936)
   * - Scan shift
     - pass, chains 64 and 65 of 1,694 flops and 66 of 91
   * - Channels, SLVT share
     - 9.948 to 9.996 um; 24.4% of 27,923 cells
   * - Hand-off views
     - built; both levels' resolved SDCs load in plain sta

Flat timing
-----------

At 38dbf74 (``make flat-timing`` in step 4): **FAIL** at SS in the functional mode, setup -1.8 ps on
``rp7_cpl_ready`` into ``u_partition7/u_rp_interface/u_cpl_fifo/_1485_`` (the completion FIFO's clock gate, 48.8 ps
of setup time) and -1.5 ps on ``rp3_cpl_ready`` into the same gate of ``u_partition3``. The routed trunk reaches
the partitions' clock pins at 235.1 to 245.6 ps at SS (spread 10.6 ps, against 4.1 ps in the round's balance
before its reroute), and ``u_partition3`` and ``u_partition7`` at 235.1 ps, the earliest, about 11 ps before the
246.5 ps that the budgets assume: their capturing gate is clocked that much earlier. The partition alone keeps
12.9 ps on this path. Hold passes (+5.0 ps at FF).

At 935e3b4 the stage also swaps paths at the partition's ports under 20 ps. On a copy of the round it swapped 19
cells (the 16 above, ``input585`` and ``hold7690`` on ``rp_cpl_ready``, and ``u_rp_interface/u_cpl_fifo/_1469_``),
setup +17.35 ps and hold +7.15 ps in the partition alone, and its views changed in 16 lines a corner. Flat timing
of that partition with the top of this run: **PASS** in both modes at SS and FF in all eight instances. The
partition's ``signoff run --release`` of that layout: SIGNOFF PASS, 29 checks passed, setup +17.4 ps at SS, hold
+7.2 ps at FF, record within its bars. The top's ``signoff run --release`` on its views, in the same build folder,
had passed 25 checks (slack, electrical, ir, power and routing among them) and failed ``lvs`` when the session
ended after 77 minutes: the top's GDS, copied from run 039, holds the partition as drawn before these 19 swaps
(``iotlb_partition is not drawn as in its library``). In ``make signoff`` the top's post-route stage writes its GDS
after the partition's stage, as it did at 38dbf74, where ``lvs`` passed. drc, levels, goals and record had not
reported, so the top has no verdict on this layout.

.. list-table:: Worst flat slack, functional mode (ps)
   :header-rows: 1

   * - Instance
     - Setup at SS, 38dbf74
     - Setup at SS, 935e3b4
     - Hold at FF (both)
   * - ``u_partition0``
     - 6.1
     - 16.4
     - 5.5
   * - ``u_partition1``
     - 8.7
     - 17.4
     - 5.6
   * - ``u_partition2``
     - 10.0
     - 17.4
     - 5.0
   * - ``u_partition3``
     - -1.5
     - 8.8
     - 6.2
   * - ``u_partition4``
     - 6.7
     - 17.0
     - 5.5
   * - ``u_partition5``
     - 9.5
     - 17.4
     - 5.5
   * - ``u_partition6``
     - 4.1
     - 14.4
     - 5.4
   * - ``u_partition7``
     - -1.8
     - 8.5
     - 6.2
   * - top
     - 63.8
     - 63.8
     - 5.0
   * - across the levels
     - -1.8
     - 8.5
     - 9.9 and 6.9

Clock through the hierarchy at SS: 538.4 ps insertion and 74.9 ps skew; at FF 368.3 and 62.4 ps; partition pins
167.6 to 179.3 ps at FF (spread 11.7 ps).

What this leaves
----------------

- Release 1.0 needs one clean-checkout ``make signoff`` of 935e3b4 or later; none has been run.
- The trunk balance of the top's round is undone in part by the round's own reroute (4.1 ps of spread before it,
  10.6 ps in flat timing after it); the post-route stage does not balance again.
- Detailed routing does not repeat at a fixed thread count on this machine, so a release run's figures can differ
  from the run before by some picoseconds; the post-route stages of both levels are there to take that up.

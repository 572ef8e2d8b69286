Walk latency and order tests for two top mutants
================================================

Two top mutants survived the function checks of the last sign-off (run 024). This run settles a timing rule at the
top's pins for each and adds a top test for each. No RTL and no stimulus draw was changed. The
mutations were applied by hand in the scratch copy of run 024, in which ``+mutant=N`` switches one on in the instance
that the sign-off named, and the scratch builds are in ``build/h4_latency/``.

Arbitration of the miss queue's read port (top #101)
----------------------------------------------------

The mutant holds ``prefer_response`` of partition 4 at 0, so every conflict between a walk issue and a walk response
at the miss queue's register-file read port goes to the issue. In the design the two take turns. Run 024 left it
alive because no latency or turn order at that port was stated.

The interface specification now states the walk latency at the top's pins (Timmins-IOTLB interface, Walk latency).
With the partition otherwise idle, a missing TRANSLATE gives its WALK_REQUEST on ``iommu_req`` 10 edges after it is
accepted, and a successful WALK_RESPONSE gives its TRANSLATION on ``rpN_cpl`` 12 edges after it is accepted on
``iommu_rsp``. A WALK_RESPONSE accepted two edges after a missing TRANSLATE meets that TRANSLATE's walk issue at the
read port, and one of the two is then a cycle late, the issue and the response in turn. These figures were measured
on the unmutated design with the sweep below.

The new test ``walk_latency`` (``tests/cases/top_walk_latency.svh``, chained as
``+test=stress+walk_latency+walk_order +seed=5``) runs on every port in turn. It holds one walk, then sends a missing TRANSLATE and answers the held walk
so that the WALK_RESPONSE is accepted from 4 edges before to 8 edges after the TRANSLATE, and five more times at the
meeting offset. Both are started at a falling edge, so the offset is exact, and the test fails if the offset seen
at the pins differs from the planned one. Away from the meeting every TRANSLATION must take 12 edges and every
WALK_REQUEST 10. At each of the six meetings exactly one of them must take one edge more, and the side that waits
must change from one meeting to the next. The bench records the edge of every WALK_REQUEST, WALK_RESPONSE and
TRANSLATION for this (``walk_request_cycle``, ``walk_response_cycle`` and ``last_translation_cycle``). The run prints
each port's sweep as offset:TRANSLATION/WALK_REQUEST::

   walk latency, port 4: offset:TRANSLATION/WALK_REQUEST -4:12/10 -3:12/10 -2:12/10 -1:12/10 0:12/10 1:12/10 2:13/10 3:12/10 4:12/10 5:12/10 6:12/10 7:12/10 8:12/10 2:12/11 2:13/10 2:12/11 2:13/10 2:12/11

With the mutant the response waits at every meeting::

   build/h4_latency/top_mut2/obj/bench +test=stress+walk_latency+walk_order +seed=5 +mutant=101 +period_ns=1.111
   BENCH FAIL cycle 17172: walk latency, port 4, meeting 2: the TRANSLATION waited at two meetings in a row (TRANSLATION 13, WALK_REQUEST 10 edges)
   walk latency, port 4: offset:TRANSLATION/WALK_REQUEST -4:12/10 -3:12/10 -2:12/10 -1:12/10 0:12/10 1:12/10 2:13/10 3:12/10 4:12/10 5:12/10 6:12/10 7:12/10 8:12/10 2:13/10 2:13/10 2:13/10 2:13/10 2:13/10

Walk-response accept of the invalidation unit (top #20)
-------------------------------------------------------

The mutant inverts ``walk_rsp_ready`` in the ``walk_rsp_accept`` input of partition 7's invalidation unit, so
``inv_req_ready`` no longer drops in the cycle after a walk response is transferred. Run 024 left the top-level order
free for a WALK_RESPONSE that the IOMMU sends after an INVALIDATE. A scratch sweep on port 7 showed that the mutant
is seen at the top when a walk response reaches the partition at the edge at which its ready would rise after an
earlier response. With WALK_RESPONSE A accepted at edge j, a global INVALIDATE at j+1 or j+2 and WALK_RESPONSE B
after that, the design writes B before the invalidation when B is accepted on ``iommu_rsp`` by edge j+9. B's
TRANSLATION then leaves 7 edges ahead of the FLUSH marker and the clear removes B's line. From j+10 on, the FLUSH
marker leaves first and B's line stays. The mutant moves that limit one edge earlier. A first version of the test
took the limit as the smaller of the INVALIDATE's edge plus 8 and j+10, read from the scratch sweep with the
INVALIDATE's edge miscounted. It failed on the unmutated design (INVALIDATE at j+2, B at j+10)::

   BENCH FAIL cycle 21299: walk order, port 7 lead 2 spacing 8: WALK_RESPONSE B accepted 8 edges after the INVALIDATE and 10 after A, written after the invalidation, expected before

and the rule was corrected to j+9 from the measured edges. The interface
specification now states this case (Timmins-IOTLB interface, Walk responses around an invalidation) and keeps the
order free otherwise.

The new test ``walk_order`` (``tests/cases/top_walk_order.svh``, chained behind ``walk_latency``) sweeps B over five
edges across the limit, with the INVALIDATE one and two edges behind A, and reads page B again afterwards to
see whether its line was cleared. It fails when the order of the TRANSLATION and the FLUSH marker disagrees with the
line's fate or with the rule. The bench records the edge of every FLUSH marker and INVALIDATE for this
(``last_flush_cycle`` and ``invalidate_cycle``).

With the mutant, B at j+9 is written after the invalidation at both spacings::

   build/h4_latency/top_mut2/obj/bench +test=stress+walk_latency+walk_order +seed=5 +mutant=20 +period_ns=1.111
   BENCH FAIL cycle 20536: walk order, port 7 lead 0 spacing 9: WALK_RESPONSE B accepted 8 edges after the INVALIDATE and 9 after A, written after the invalidation, expected before
   BENCH FAIL cycle 21127: walk order, port 7 lead 2 spacing 7: WALK_RESPONSE B accepted 7 edges after the INVALIDATE and 9 after A, written after the invalidation, expected before

Bench runs
----------

The scratch copy of ``rtl/`` switches a mutant on with ``+mutant=N``, and the twelve runs are those of the bench
section, with ``stress`` chained with both new tests.

.. list-table::
   :header-rows: 1

   * - Bench
     - Result
   * - ``rtl/`` as it stands, twelve runs
     - 12 pass
   * - Scratch copy, ``stress+walk_latency+walk_order``, ``+mutant=0``
     - pass
   * - Scratch copy, ``stress+walk_latency+walk_order``, ``+mutant=101``
     - fail, 5 errors, all on port 4 in ``walk_latency``
   * - Scratch copy, ``stress+walk_latency+walk_order``, ``+mutant=20``
     - fail, 2 errors, both in ``walk_order``
   * - Scratch copy with ``walk_latency`` alone, ``+mutant=0``, twelve runs and three random starts
       (``+verilator+rand+reset+2``, seeds 1 to 3) of ``stress+walk_latency``
     - all pass
   * - Scratch copy with ``walk_latency`` alone, ``+mutant=101``, twelve runs
     - 11 pass, ``stress+walk_latency`` fails with 5 errors

The two tests add 1.3 s to the ``stress`` run (1.53 s alone, 2.82 s chained, one thread), well inside its 25 s
budget.

Open points
-----------

The latency rule holds only with the partition otherwise idle, so the test checks it in a directed scenario and not
for the walk responses of the random runs. The phase of the turns after a reset (the first meeting delays the
TRANSLATION) is not stated, because the test only checks that the turns alternate. The order rule for a walk response
behind an invalidation covers one earlier response and an INVALIDATE one or two edges behind it, on port 7 only.
Other spacings were not measured, so the order stays free there. The sign-off was not run for this change, so the mutant
figures of run 024 stand until it is. Gate-level runs of the new tests were not made.

Walk backlog test for a top mutant
==================================

The top's function checks (CI on 6af594e, draw "all") left mutant 17 alive: ``rtl/iotlb_skid.sv:25``,
``!main_valid`` inverted in ``main_free = !main_valid || out_ready``, in partition 7's walk-request pin stage
(``u_partition7.u_miss_queue.u_walk_req_stage``). This record adds a top test that catches it. No RTL and no
stimulus draw was changed.

What the mutant does
--------------------

The miss queue offers a walk to its pin stage at most every other cycle, and only while the stage's ready is high,
so the stage never loses a request under the mutant. What changes is where a request goes while the port's arbiter
stage (``iotlb_hold_stage``, one entry, one transfer every other cycle) is full: the stage keeps it in its skid
register instead of its output register, so the request reaches the arbiter one cycle later. A port that has
several walks to issue then sends one WALK_REQUEST every three edges instead of every two. No earlier top test had
one port issue walks back to back, and no rate was stated for it.

The rule
--------

The interface specification now states it (Timmins-IOTLB interface, Walk latency): a port's walk requests that wait
behind a low ``iommu_req_ready`` fill five stages (two in the partition's walk-request pin stage, one in the port's
arbiter stage, two in the arbiter's output stage). When ``iommu_req_ready`` rises while no other port uses the
channel, those five leave one an edge, and every later WALK_REQUEST of that port follows the one before by two
edges. These figures were measured on the unmutated design with the test below.

The test
--------

``walk_backlog`` (``tests/cases/top_walk_backlog.svh``, chained as ``+test=dr12+walk_backlog``) first holds
``iommu_req_ready`` low for 200 cycles while every port sends eight TRANSLATEs that miss, one for each walk tag of
its partition, and checks that no WALK_REQUEST is taken meanwhile, that all 64 are sent once it rises, and that every
TRANSLATE completes. It then does the same for each port alone, with the hold at 100 cycles, records the edge of
each of the port's eight WALK_REQUESTs, and fails when any gap after the first five differs from two edges.

Runs
----

A private build of the top bench on the mutated netlist of the CI function check (``+signoff_mutant=N`` switches
mutant N on; the build is outside the repository and is not kept), with this test, from ``+verilator+seed+1
+verilator+rand+reset+1 +test=dr12+walk_backlog +period_ns=1.111``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Result
   * - none
     - BENCH PASS; ``walk backlog: 64 WALK_REQUESTs held behind iommu_req_ready sent within 65 cycles of its rise``;
       every port alone: gaps ``0 1 1 1 1 2 2 2``
   * - 17
     - BENCH FAIL, 1 error: ``walk backlog, port 7 alone: WALK_REQUEST 5 came 3 edges after the one before,
       expected 2 (gaps: 0 1 1 1 1 3 3 3)``; ports 0 to 6 pass

A first version of the test checked the gaps from the fourth WALK_REQUEST on and failed on the unmutated design
(gaps ``0 1 1 1 1 2 2 2`` on every port), since five requests, not three, wait in stages; the check starts after
the fifth, as the rule above says.

Not settled here
----------------

Control mutant 95 (``rtl/iotlb_inv_unit.sv:84`` in partition 1, the invalidation request register loaded while
ready is low) still survives at the top. It changes the register only when ``inv_req_data`` moves between the cycle
before the partition takes an invalidation and the end of its clear sequence, and the top's gatherer holds
``inv_req_data`` steady from its offer until every partition has given ``inv_done``; the partition's
``inv_same_edge`` test catches it at the partition's own pins. No top test can reach it.

Flat timing after the top's fourth ECO round
============================================

``make flat-timing FLAT_ARGS="--top-variant eco4 --part-variant eco2"``: both final netlists (the partition's round
``eco2``, the top's round ``eco4``) with their extracted SPEF, one sta session for each corner and mode, on one
partition netlist in all eight instances (about 24 minutes). The full summary is in ``build/flat/summary.txt``; the
budget record is ``runs/031_budget_record.csv`` and ``doc/budget_record.rst`` (``make budget-record``).

Result: ``RESULT: PASS``.

::

   worst slack, ps         p0    p1    p2    p3    p4    p5    p6    p7    top   cross
   setup SS func          2.8   2.8   2.2   2.8   2.8   2.8   2.8   2.8   50.1    2.2
   setup SS shift        7875  7585  7470  7195  7928  7672  7415  7264  135.1   7195
   hold FF func           3.7   4.0   3.9   4.5   3.7   4.0   3.7   4.3    2.2    4.3
   hold FF shift          3.7   4.0   3.9   4.5   3.7   4.0   3.7   4.3    2.2    4.3
   hold SS (both)        20.8  20.8  20.8  20.8  20.8  20.8  20.8  20.8   17.8   35.1

Against run 028 (round ``eco3``): the partitions' own figures are unchanged; the worst cross-level setup moved from
2.3 to 2.2 ps (``rp_cpl_ready`` of ``u_partition2``), and the top's own hold at FF from 6.2 to 2.2 ps, on scan
inputs in the arbiter whose launching and capturing taps moved apart.

Clock: the eight partition clock pins at 246.8 to 255.1 ps at SS (spread 8.3 ps) and 178.4 to 183.2 ps at FF
(4.8 ps); insertion through the hierarchy 523.1 ps and skew 80.6 ps at SS. The mean clock arrival of the top's own
registers, from which the top's sign-off counts its port budgets, is 487.5 ps at SS and 320.1 ps at FF, against
488.9 and 323.4 ps over all 57,540 sinks (run 028: 485.2 against 488.8, and 310.4 against 322.8).

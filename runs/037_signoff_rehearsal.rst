Both levels: a rehearsal of make signoff from a clean checkout
============================================================

A clean clone of commit b5b4ea7, with build/ empty, ran the stages of ``make signoff`` one step at a time, to time
them and to see the one-round flow of both levels on a fresh build before the release. The top's ECO round was
started again on commit a1becf0. The machine was restarted during that round and during two side trials, so their
results, and the rehearsal's databases and logs, were lost; the figures below were read off the logs while the
stages ran. Nothing of this run was signed off.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage (threads)
     - Wall time
   * - Partition, synthesis to GDS in the variant ``base`` (8)
     - 4,013 s (67 min)
   * - Partition views of ``base``
     - 169 s
   * - Partition extraction of ``base`` by sign-off (``--only parasitics``)
     - 124 s
   * - Partition ECO round ``final`` from ``base`` (8), detailed routing 37.7 min
     - 2,790 s
   * - Partition views of ``final``
     - 169 s
   * - Top placement, on the views of ``base``
     - 1,078 s
   * - Top tree
     - 158 s
   * - Top global route (no overflow, setup met, hold +5.55 ps)
     - 366 s
   * - Top detailed route
     - 2,586 s
   * - Top final report and GDS
     - 291 s

With the partition's sign-off beside the top's build and flat timing beside the top's sign-off, these times put
the critical path of ``make signoff`` at about 4.9 hours, with the top's ECO round and sign-off estimated from
earlier rounds (35 to 45 minutes, and 96 minutes).

Partition
---------

The clean rebuild synthesized a netlist that differs from the one of runs 012 to 020: the same 6,790 flops and 82
clock gates, but grouped differently. Its tree put the registers 118.4 ps apart at SS on the tree step's report,
110.6 ps on the routed ``base`` and 111.7 ps after the ECO round, against the plan's limit of 80 ps (aim 60). That
is the cause of the partition clock balance (design plan, Partition clock balance), which this rehearsal's commit
did not yet have. The final variant's flow report gave setup +9.4 ps at SS and hold +6.0 ps at FF; the ECO round
went from -13.0 ps of setup and -5.5 ps of hold to +10.7 ps and +8.0 ps after legalization.

A side trial of the balance on this run's placement (window 55 ps) put the registers 291.6 to 352.9 ps after the
``clk`` port at SS (61.3 ps, from 125.7 ps), with 124 delay buffers, and the tree's repair ended with setup met and
hold +9.38 ps. Its routed check was lost with the restart.

Top
---

The base layout's trunk reached the partition clock pins 256.3 to 295.6 ps after ``clk`` at SS (column 0 256 ps,
column 1 264 ps, column 3 281.8 ps, column 2 295.6 ps). The trunk's long nets were again routed as staircases of
M5 to M7 jogs (359 vias on the root net, about 110 on the west and east halves). The first ECO round, on commit
b5b4ea7, changed no trunk node: its balance refused every trial because one pin was already over 270 ps. It then
stopped repair at -21.0 ps of setup at SS and -11.0 ps of hold at FF and was stopped. Commit a1becf0 counts the
latest pin's excess over 270 ps in the cost in place of that refusal; the round started again on it was lost with
the restart, so the balance on such a trunk has not been seen to work.

Two columns beyond 275 ps would break the trunk's budget and the 595 ps through the hierarchy unless the balance
speeds them; the release run (``make signoff``) is the first build that shows it.

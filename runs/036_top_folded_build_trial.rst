Top: the ECO rounds' changes in the build, and the trunk balance in the round
===========================================================================

Trial stages of the top's build with what rounds ``eco3`` to ``eco5`` added taken into the flow settings (commit
b3ee17c), in the variant ``try`` on the partition's ``eco2`` views, and a judge-only ECO round with the new trunk
balance on the routed base layout of run 022. None of these layouts was routed in detail or signed off; they decided
the settings of the one-round flow that ``make signoff`` now runs.

Build settings tried
--------------------

- The register trees in SLVT from the start: tap branches, chains, taps and the tree builder's leaf buffers
  (``TOP_TAP_*_BUFFER``, ``TOP_LEAF_TREE_BUFFERS``), trimmed at SS as before.
- SLVT port buffers (``BUFx4f``) on the eight ``rp*_cpl_ready`` inputs, swapped after the tree (``TOP_FAST_PORTS``).
- The trunk's node sizes of round ``eco2`` (east half and column 2 BUFx12f, columns 0 and 3 BUFx8) set at the tree,
  and the trunk's rule at triple spacing (``TOP_TRUNK_3W3S``, 96 nm on M6 and M7).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tree, trunk sizes of ``eco2`` and triple spacing (placement estimate, clock wires as M5)
     - partition clock pins 350.0 to 379.5 ps at SS (spread 29.5; 18.6 at FF): the sizes balance the routed trunk
       of run 023, not the estimate; tap chains trimmed to 4 to 8 SLVT stages (12 LVT before); 8 port buffers
       swapped; after repair setup -5.5 ps, hold -7.3 ps
   * - Global route, triple spacing
     - stopped with overflow (GRT-0116): 2 edges on M6 and 1 on M7, on the spine's middle line at x 271 to 278 um,
       where the root and west trunk nets run beside tap 0 and its tree's first buffer
   * - Tree, no sizes, double spacing
     - partition clock pins 367.4 to 370.1 ps at SS (spread 2.7), as in run 022; the top's registers 161.4 ps after
       the pins' mean at FF against 148.1 ps with LVT trees (263.3 and 265.4 ps at SS); after the tree's repair
       setup met, hold -8.5 ps
   * - Global route, double spacing
     - no overflow; setup met, hold +10.0 ps; partition clock pins 245.7 to 249.2 ps at SS

So the build keeps double spacing and the stock trunk sizes, and the ECO round balances the trunk on the routed
parasitics (``TOP_ECO_TRUNK_BALANCE``). The detailed route of ``try`` was stopped after 25 minutes to free memory
for run 037.

Trunk balance, judged on run 022's layout
-----------------------------------------

``make top-eco TOP_VARIANT=trybal TOP_ECO_FROM=base TOP_ECO_JUDGE_ONLY=1 TOP_ECO_TRUNK_BALANCE=1`` on the routed
base layout of run 022 (BUFx24 at every trunk node, the layout on which column 2 was 20.7 ps late), with its own
extraction and the ``eco2`` views::

   [INFO FLW-1130] Trunk before the balance: partition clock pins 256.6 to 278.6 ps at SS late (spread 22.0), 161.9 to 178.8 ps at FF early (spread 16.9)
   [INFO FLW-1130] Trunk balance pass 1: partition clock pins 258.7 to 263.8 ps at SS late (spread 5.1), 162.2 to 165.5 ps at FF early (spread 3.2)
   [INFO FLW-1130] Trunk balance pass 2: partition clock pins 256.6 to 260.8 ps at SS late (spread 4.2), 161.9 to 165.5 ps at FF early (spread 3.5)
   [INFO FLW-1134] Trunk balance: clktrunk_east from BUFx24_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
   [INFO FLW-1134] Trunk balance: clktrunk_col2 from BUFx24_ASAP7_75t_L to BUFx12f_ASAP7_75t_L

It chose round ``eco2``'s sizes for the east half and column 2 and kept columns 0 and 3, which round ``eco2`` had
slowed for the root-port window of their instances rather than for the spread. The same round then repaired 588
slew misses with a 35% margin (687 buffers) and stopped hold repair at -9.7 ps on ``u_partition6/rp_cpl_ready``
(RSZ-0064, 368 hold buffers): on this layout the top's registers still had LVT trees, which is the offset that
round ``eco4`` removed.

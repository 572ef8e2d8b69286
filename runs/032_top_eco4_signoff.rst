Top ECO round eco4 and its sign-off
===================================

``make top-eco4`` (12 threads, 44 minutes, detailed route 20 minutes) on round ``eco3``, timed on sign-off's
extraction of ``eco3``: 369 register-tree buffers swapped to SLVT in place (wires kept), 14 tap-chain cells
replaced by SLVT delay cells as chosen in run 030, then slew and hold repair at a hold margin of 1.5 ps, which added
1 slew buffer and 2 hold buffers on arbiter scan inputs. The router reported no violation.

::

   [INFO FLW-1111] Before the repair, slow corner: 0 pins over the slew limit, setup +8.6 ps, hold +16.3 ps
   [INFO FLW-1111] Before the repair, fast corner: 0 pins over the slew limit, setup +156.3 ps, hold +0.8 ps
   [INFO FLW-1111] Legalized, fast corner: 0 pins over the slew limit, setup +156.3 ps, hold +1.7 ps

The full sign-off, ``signoff run signoff/timmins_iotlb.toml -j 8`` with an empty ``signoff/pending`` (96 minutes):

::

   PASS  slack        30 of 30 items passed, 1636 s
   PASS  electrical   13 of 13 items passed, 1636 s
   PASS  clocks       16 of 16 items passed, 4295 s
   PASS  ir           2 of 2 items passed, 3867 s
   FAIL  routing      5 of 6 items passed, 5604 s
           fail rules/Metal_Spacing/M6: 4 in .../routing/violations.txt: clktap_3_chain1_net and clktrunk_root_net
           at 348.724 150.272 um, clktap_7_chain2_net and clktrunk_root_net at 549.177 149.984 um, ... and 1 more
   PASS  drc          3 of 3 items passed, 5742 s
   SIGNOFF FAIL timmins_iotlb (not signed off): 29 passed; failed: routing

.. list-table:: Top sign-off, eco3 (run 029) and eco4
   :header-rows: 1

   * - Figure
     - eco3
     - eco4
   * - Worst setup, SS (ps)
     - +11.1
     - +9.7
   * - Worst hold, FF (ps)
     - -7.5 (46 endpoints)
     - +2.0 (``rp5_cpl_ready``)
   * - Top registers' mean clock arrival, SS and FF (ps)
     - 485.2 and 310.4
     - 488.7 and 320.8
   * - Static IR drop, VDD and VSS
     - 0.87% and 0.89%
     - 0.95% and 0.98%, at SLVT leaf buffers of tap 6
   * - SLVT share of the top's cells
     - 21.8%
     - 23.2%

Every check but routing passes, the bench, gate-level runs, equivalence, crossings and DRC among them. The four
routing markers are M6 spacing between the trunk's root wire at y = 150 um and three nets that the round routed
again, because their cells changed (``clktap_3_chain1_net``, ``clktap_7_chain2_net``) or fed a changed cell
(``clktap_branch1_net``). The gap is 64 nm. The trunk's rule (``TOP_TRUNK_3W2S``) asks 64 nm of spacing, but the
kit's spacing table asks 72 nm beside a wire wider than 33 nm, and the trunk is 96 nm wide. The detailed router
keeps a neighbour at the rule's spacing, and sign-off holds it to the table. Round ``eco5`` routes the three nets
again under a rule of 96 nm spacing on M6 and M7.

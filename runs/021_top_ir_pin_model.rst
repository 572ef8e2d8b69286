Top IR drop: where the solver takes a partition's current
=========================================================

Run 018 failed the top's ``ir`` check at 4.86% on VDD and 4.66% on VSS against 2%, with the worst drop at the
partitions' own supply nodes. This run found why, with ``scripts/ir_what_if.tcl`` (OpenROAD's grid solver on a
top floorplan database, each partition drawing its 70.8 mW of run 017 and nothing else, fed at the bumps that
``flow/scripts/top_bumps.tcl`` places, with the layer resistances of sign-off's ``ir`` check). Each case took
about two minutes and 3.6 GB on one thread.

Reading the solver's current file of run 018 showed the partition currents running along the partition's M6 pin
straps towards the middle of each strap: in OpenROAD's grid solver an instance's current enters at one node per
supply pin, joined to the middle of every rectangle of that pin. The abstract's VDD and VSS pins were each twenty
whole M6 straps across the partition, so 101 mA a partition entered the top's grid at twenty points on one
vertical line, and reached them through 1.5 to 5.8 um of 0.288 um wide M6 from the nearest M7 strap of the top.
The partition itself takes its current from those straps through the M5 straps that cross them every 5.4 um.

.. list-table::
   :header-rows: 1

   * - Case (run 021)
     - VDD, worst partition node
     - VSS, worst partition node
   * - Whole M6 straps as pin rectangles (the abstract of run 017)
     - 4.86% (34.0 mV, ``u_partition5``)
     - 4.66% (32.6 mV, ``u_partition4``)
   * - The same, with abutting 5.4 um pieces laid over each strap
     - 0.46%
     - 0.51%
   * - Whole straps and pieces cut midway between the partition's M5 straps (``flow/scripts/partition_lef_supply.tcl``)
     - 0.37% (2.6 mV)
     - 0.40% (2.8 mV)

The first case repeats run 018's figures to the last digit without any standard cell drawing current, so the
failure came from where the partitions' current entered the grid, not from the top's straps or the bump plan
(114 VDD and 90 VSS bumps at 50 um). The abstract now keeps each strap whole, so that the top's grid builder
still lands full V6 arrays on it (a top floorplan with only the pieces got 1,800 narrowed V6 arrays where a piece
ended under an M7 strap, which the deck's V6.M7.AUX.2 forbids; with the whole strap kept, the top's grid was
identical to the one before, 173,303 shapes), and adds the pieces, each centred on the M5 crossing through which
the partition takes its current there. The pin's area is unchanged.

The figure that counts is sign-off's ``ir`` check on the routed top with this abstract (run 022). The partition's
own drop, 0.66% in run 017 against its 1%, is measured by its own sign-off from its own M6 straps.

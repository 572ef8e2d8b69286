Timmins-IOTLB integration notes
===============================

``timmins_iotlb`` is a hard block of 933.12 x 300.24 um in ASAP7, clocked at 900 MHz. It holds eight placements
of one hardened partition, ``iotlb_partition`` (213.30 x 106.65 um), in two rows of four around a spine with the
shared logic: the north row (``u_partition0`` to ``u_partition3``) is placed R0 and the south row
(``u_partition4`` to ``u_partition7``) MX, west to east. These notes are for placing and timing the block, or the
partition alone, from the hand-off views. The ports and messages are specified in the Timmins-IOTLB interface
document, and the sizes and budgets are derived in the Timmins-IOTLB design plan.

The views are those of run 045, release 1.0: ``make signoff`` from a clean checkout, recorded as the run of commit
fa36359. Both levels' variants ``final`` give SIGNOFF PASS under ``signoff run --release``: the partition with 29
checks passed and the top with 30, timing, slew, routing, IR drop, DRC and LVS among them. Flat timing of both
levels after the rebudget passes in both modes at SS and FF in all eight instances, and every check of the
project's own passes (run 045). The clock arrival, insertion and trunk figures, the port budgets' flat slacks and
the budget record are run 045's. Each figure that names another run (041 or 043) was measured on that run's
layout and was not measured again on run 045's.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/iotlb_partition/`` and ``build/handoff/timmins_iotlb/`` from
the final databases of the flow variants given by ``PARTITION_VARIANT`` and ``TOP_VARIANT``. ``make signoff`` passes
``final`` for both and builds the views beside the top's sign-off, so the views of run 045 hold the signed-off
layouts described above. It checks every input of both levels before it clears either
folder, and it stops with a message that names the file when a database, its SPEF, GDS or netlist is missing or
empty, when the partition's LEF or Liberty is older than the partition's final database, or when the partition's LEF
is not the one that the top's last stage read (the top's flow records the views of every stage). A partition Liberty
file that differs from the one the top read is noted, because the top's own Liberty is then written with the newer
one.
``make partition-handoff`` and ``make top-handoff`` write one level each.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - View
     - Files
     - Written by
   * - Partition layout and netlist
     - ``iotlb_partition.gds``, ``iotlb_partition.v``, ``iotlb_partition.spef``
     - the partition's flow, ECO round and post-route stage (``make partition-final``, ``make partition-eco``,
       ``make partition-eco-final``), copied by ``make partition-handoff``
   * - Partition abstract
     - ``iotlb_partition.lef``, ``iotlb_partition_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``make partition-abstract``, copied by ``make partition-handoff``
   * - Partition constraints
     - ``iotlb_partition_func.sdc``, ``iotlb_partition_shift.sdc``
     - ``make partition-handoff``
   * - Top layout and netlist
     - ``timmins_iotlb.gds``, ``timmins_iotlb.v``, ``timmins_iotlb.spef``
     - the top's flow, ECO round and post-route stage (``make top-final``, ``make top-eco``,
       ``make top-eco-final``), copied by ``make top-handoff``
   * - Top abstract
     - ``timmins_iotlb.lef``, ``timmins_iotlb_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``make top-handoff``
   * - Top constraints
     - ``timmins_iotlb_func.sdc``, ``timmins_iotlb_shift.sdc``
     - ``make top-handoff``
   * - Budget record
     - the Timmins-IOTLB budget record
     - ``make budget-record``, from the budget records of flat timing runs 019 and 045

Each SDC is the level's single constraint set for one mode, resolved: it is read on the final database with its SPEF
and written out again, so the port delays carry their reference registers and the file needs none of the project's
Tcl and no script of the sign-off tool. Load it with the level's netlist and SPEF in a plain ``sta`` session.
``make handoff-check`` does that for all four files with the kit's slow Liberty (and the partition's slow view for
the top), and it fails on any message of ``sta`` outside its list of understood ones. ``make handoff-check-bad``
shows it failing on four damaged copies. In run 041 all four files loaded, and the functional SDCs read a worst
setup slack of +11.6 ps in the partition and +12.5 ps in the top.

The port budgets count from the mean clock arrival at the level's registers. The constraint set picks the
register nearest that mean, so the SDC was resolved with the slow, typical and fast corners loaded, and the
register that it names is the one nearest the mean at every corner. In run 041 these are
``u_lookup/valid_bits[168][0]`` in the partition, and ``u_router/gen_side[1].u_walk_rsp_stage/out_data[43]`` for
``clk`` and ``u_apb_slave/cross_addr[9]`` for ``pclk`` in the top. Sign-off resolves the same constraints one
corner at a time, so at a given corner it may count from another register near that corner's mean.

The Liberty views are written one corner a session, because with several corners loaded the fast view takes the
slow delays. They are written from the constraints without ``set_driving_cell``, because the timing model
counts an input's driving cell into every arc from it, and with ``scan_en`` left free, so that the scan arcs are
kept. Their arcs therefore assume an ideal edge at every input, clocks included, so drive the ports and give the
clocks their slew in your own constraints. Every arc of the top's view counts from its ``clk`` or ``pclk`` pin
and so takes in the clock insertion to the top's registers and to the partitions.

Placing the partition
---------------------

The partition's 702 signal pins are all on M5, on the 48 nm M5 track grid. The north edge carries every ``rp_``
pin and must face the die edge, where the root port is. The south edge carries ``walk_``, ``inv_``, ``prq_``,
``cfg_``, ``clk``, ``rst_n`` and the scan pins. The east and west edges have none. The partition uses M1 to M6,
and the top routes over it on M7.

Place the north row R0 and the south row MX, each with ``place_macro``, which moves the block onto the routing
tracks so that a mirrored copy keeps its pins on tracks too. Cut the top's standard-cell rows 0.54 um to either
side of each partition and 0.27 um above and below it, so that no cell sits against its edge. The top of run 041
places them as follows, with plain channels of 9.948 to 9.996 um between them (``make check-levels``).

.. list-table:: Partition placements in the top (um)
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left corner
   * - ``u_partition0`` to ``u_partition3``
     - R0
     - x = 10.032, 233.280, 456.576, 679.872; y = 190.620
   * - ``u_partition4`` to ``u_partition7``
     - MX
     - the same x; y = 2.970

A band of 2.97 um between each partition's root-port edge and the die edge holds the top's port buffers, whose
delay the partition's ``rp_`` budgets include.

The top as a block
------------------

.. list-table:: Top pins
   :header-rows: 1
   :widths: 30 20 50

   * - Pins
     - Edge, layer
     - Place
   * - ``rp0_`` to ``rp3_`` (260 each)
     - north, M5
     - each over the partition pin that it drives or is driven by
   * - ``rp4_`` to ``rp7_`` (260 each)
     - south, M5
     - the same, for the mirrored row
   * - ``clk``, ``rst_n``
     - north, M5
     - in the channel between ``u_partition1`` and ``u_partition2`` (x = 451.6 and 450.6 um)
   * - ``iommu_req``, ``iommu_rsp`` (260)
     - east, M4
     - along the spine, requests in its upper half
   * - ``pclk``, ``presetn``, ``apb_`` (94)
     - east, M4
     - above the IOMMU pins
   * - ``scan_en``, ``scan_in``, ``scan_out`` (135)
     - west, M4
     - along the spine, each chain's input and output together

Signals use M1 to M7, and the power mesh is on M8 and M9. The LEF blocks every layer from M1 to M9 over the whole
outline, so route nothing of your own over the block.

Clocks
------

The partition's budgets count from the mean clock arrival at its registers. In run 045 that mean is 273.4 ps after
its ``clk`` pin at SS, 204.0 ps at TT and 164.6 ps at FF, and every port register lies within 15.5 ps of it
(sign-off). The project's clock check (``make check-levels``) measures 303.0 ps of insertion and 60.7 ps of skew at
SS over the registers and macro clock pins (run 045).

The top's budgets count from the mean arrival at the top's own registers. Flat timing of run 045 puts that mean
502.3 ps after the top's ``clk`` pin at SS and 334.4 ps at FF, and the mean of all registers at 504.7 and 334.5 ps.
The top's register trees are built to track the partitions' registers at both corners (design plan, Top register
clock across corners). ``pclk`` reaches its registers 73.5 ps after its pin at SS on average (sign-off's mean,
run 045). The spread over those registers is 79.6 to 83.3 ps at SS with the 5% late derate on run 043's final layout
and its extraction, by the top's clock report (``flow/scripts/top_clock_report.tcl``); that run's top was not
signed off.

The partition's budgets therefore assume that its ``clk`` pin is reached as long after the top's ``clk`` pin as
the top's registers are, less the partition's own insertion. At SS in run 045 that is 502.3 less 273.4 ps, or
228.9 ps. With the specification's 20 ps of spread between the eight pins, within the top's 275 ps, the window runs
from 228.9 to 248.9 ps at SS. A pin reached later costs that instance's inputs about as much hold margin, and one
reached earlier as much setup margin. In run 045 the eight pins are reached 241.0 to 242.5 ps after the top's
``clk`` pin at SS, inside that window, with a spread of 1.5 ps against the specification's aim of 10 ps. The
``rp_`` inputs keep 12.97 ps or more of setup at SS and 10.36 ps of hold at FF in flat timing.

.. list-table:: Clock arrival (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run
   * - Partition ``clk`` pins after the top's ``clk`` pin
     - 241.0 to 242.5 (spread 1.5)
     - 172.8 to 175.3 (spread 2.5)
     - 045
   * - Insertion through the hierarchy, late
     - 536.6 (limit 595)
     - 364.6
     - 045
   * - Skew through the hierarchy
     - 65.2 (limit 100)
     - 52.5
     - 045

The partition's views assume a clock slew at the ``clk`` pin: their clock-to-output arcs are written at 48 ps (SS),
43 ps (TT) and 41 ps (FF), and their setup and hold checks are tables on the pin's slew from 10 to 85 ps, timed with
the partition's derates. On run 043's final layout the trunk gives the pins 46.7 to 59.3 ps at SS and 38.9 to 48.5 ps at FF, rising,
within the tables (the top's clock report on that layout's extraction). The top's timing on the views counts the
root-port inputs' budgets from the top's own registers. These sit within 2.4 ps (SS) and 1.2 ps (FF) of the mean of
all registers (run 041). With LVT register trees they were 12.4 ps early at FF, and the views read those inputs'
hold about 12 ps worse than flat timing (runs 029 and 030).

Resets
------

``rst_n`` (``clk`` domain) and ``presetn`` (``pclk`` domain) are active low and asynchronous at the top's pins,
each with a two-stage synchronizer. Hold ``rst_n`` low for at least 48 ``clk`` cycles and ``presetn`` for at
least 4 ``pclk`` cycles, the minimum lengths that the design plan derives in its section on clocks, resets and
test. The four-state reset simulation of run 041 holds the resets for these lengths and passes at both levels.
Reset the root ports and the IOMMU's interface logic with ``rst_n``, because they must drop their outstanding
transactions with it. In the top's constraints each reset only names its clock (an input delay of 0),
and its path to the first synchronizer stage is bounded at 1,111 ps without clock latency and has no hold check.

Inside the top, the synchronized ``clk`` reset reaches every partition's ``rst_n`` pin as a timed spine signal,
which the partition registers at the pin.

Power
-----

The partition's supply pins are its M6 straps, VDD and VSS, each given twice in the LEF: whole, so that the top's
grid builder lands full via arrays on it, and as abutting pieces cut midway between the partition's M5 straps, each
centred on the M5 crossing where the partition takes its current. In run 041's LEF each net has 20 straps, each cut
into 112 pieces. OpenROAD's grid solver joins a block's current to the middle of each pin rectangle, so with whole
straps alone all of a partition's current entered the top's grid on one line down its middle and read 4.86% (runs
018 and 021). Join the pins with straps on M7 over each partition, as
the top does, because M6 and M8 both run horizontally and the mirrored row puts the pins at other heights.

The static IR-drop limit of 3% per rail is split between the levels, 1% inside the partition and 2% in the top's
grid.

.. list-table:: Static IR drop and power
   :header-rows: 1

   * - Level
     - Drop, VDD / VSS
     - Share
     - Power
     - Run
   * - ``iotlb_partition``
     - 0.62% / 0.57%
     - 1%
     - 71.2 mW
     - 041
   * - ``timmins_iotlb`` with its partitions
     - 1.01% / 0.94%
     - 2%
     - 580.5 mW
     - 041

The top's grid is fed from bump sites on M9 on a square grid of 50 um for each rail, the VSS grid offset by half
a pitch both ways from the VDD grid. Run 041's grid has 114 VDD bumps with 630 feed points and 90 VSS bumps with
495, as in run 022. Each bump feeds the M9 straps of its net that lie under its 16 um pad at three points each.
``flow/scripts/top_bumps.tcl`` writes the feed points from the top's grid, and sign-off reads them from
``signoff/timmins_iotlb.bumps.toml``. Your package must supply the block at these sites, or the 2% share must be
checked again.

Port budgets
------------

All budgets are in ps, as the outside delay of each port, counted from the mean clock arrival at the level's
registers. The partition's after the one rebudget are:

.. list-table:: Partition port budgets
   :header-rows: 1
   :widths: 24 14 14 48

   * - Ports
     - Max
     - Min
     - What they assume
   * - ``rp_`` inputs
     - 762
     - 6
     - the top's 722 ps plus its BUFx4 port buffer and band wire (40 ps at SS); for hold, at least 6 ps of that
       buffer at FF (it gives 16.8 ps with the early derate), the rest left to clock spread
   * - ``rp_`` outputs
     - 762
     - 16
     - the same buffer on the way out, at least 16 ps at FF
   * - ``walk_``, ``inv_``, ``prq_``, ``cfg_`` inputs and ``rst_n``
     - 778
     - 25
     - registers on both sides, 30% of the period to the partition, sized for the end instances; for hold, the
       arbiter register of a centre instance about 30 um away (24 ps clock to output at FF plus 2 ps of wire)
   * - ``walk_``, ``inv_``, ``prq_``, ``cfg_`` outputs
     - 778
     - -7
     - the same registers; for hold, 2 ps of wire less the arbiter register's 9 ps hold time
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 778 (shift 7,000)
     - 25 and -7
     - 30% of the mode's period to the partition; the hold budgets of the spine

Every input is driven by a BUFx4 and every output loads 1.5 fF. The rebudget moved the ``rp_`` input hold budget
from 16 to 6 ps, so the partition pads its header bits itself. The Timmins-IOTLB budget record gives each group's
worst flat slack in every instance before and after it. After it, flat timing meets every group in both modes
(run 045): setup at SS holds by 8.7 ps at worst, inside the partitions, and by 13.0 ps across the levels; hold at
FF holds by 5.1 ps, in the top, and by 10.4 ps across the levels. In run 043 these were 8.7, 11.5, 5.7 and 2.8 ps.

The top's own budgets, against which you drive and load its pins:

.. list-table:: Top port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Max
     - Min
   * - ``rp0_`` to ``rp7_``, both directions
     - ``clk``
     - 722
     - 0
   * - ``iommu_``, both directions
     - ``clk``
     - 445
     - 0
   * - ``apb_``, both directions
     - ``pclk``
     - 5,000
     - 0
   * - ``scan_in``, ``scan_out``, ``scan_en`` (chain 66 on ``pclk``)
     - ``clk``
     - 111.1 (shift 1,000)
     - 0

Every input is driven by a BUFx2 and every output loads 3 fF. The root port drives and captures its interface
without boundary flops, so its clock must reach its flops when the top's mean register arrival does.

Scan
----

Each partition has eight chains, which go straight to the top's ``scan_in`` and ``scan_out`` bits 8N to 8N+7 for
``u_partitionN``. The top adds chains 64 and 65 on ``clk`` and chain 66 on ``pclk``. ``scan_en`` drives the scan
flops and the clock-gate test enables directly, with no register at the pin. Shift every clock at 10 ns.

.. list-table:: Chain lengths (flops)
   :header-rows: 1

   * - Chains
     - Length
     - Run
   * - Chain 0 of each partition
     - 844
     - 041 (``make scan-shift``)
   * - Chains 1 to 7 of each partition
     - 845
     - 041
   * - 64 and 65 (top, ``clk``)
     - 1,694 each
     - 041 (``make top-scan-check``)
   * - 66 (top, ``pclk``)
     - 91
     - 041

ASAP7's scan flops have only an inverted output, so a chain of odd length inverts its data: chains 1 to 7 of each
partition and chain 66 do.

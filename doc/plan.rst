Timmins-IOTLB design plan
=========================

Timmins-IOTLB is the ATS translation agent for the eight x16 root ports of a server I/O die. Each root port has
its own partition, ``iotlb_partition``, which caches translations in a 4-way, 1,024-entry IOTLB and answers the
port's translation requests. The top level, ``timmins_iotlb``, shares one IOMMU interface between the eight
partitions, broadcasts invalidations and gathers their completions, and holds the APB4 register block. The design
is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts. The partition is hardened once and placed eight times, and
the south row is mirrored.

This plan is the specification of the design. What is seen at the ports and registers, with every message layout,
is given in the Timmins-IOTLB interface document, and this plan does not repeat it.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top module
     - ``timmins_iotlb``
   * - Partition module
     - ``iotlb_partition``, parameter ``CONTEXTS`` (16 to 64, set as its default and never overridden)
   * - Partition instances
     - ``u_partition0`` to ``u_partition7``. 0 to 3 form the north row and 4 to 7 the south row, west to east.
       Instance N serves root port N.
   * - Clocks
     - ``clk`` (1.111 ns, both levels), ``pclk`` (10 ns, asynchronous, top only)
   * - Resets
     - ``rst_n`` (``clk`` domain), ``presetn`` (``pclk`` domain), both active low
   * - Modes
     - ``func`` (``scan_en`` = 0) and ``shift`` (scan flops' SE = 1, every clock at 10 ns)
   * - Port prefixes
     - Partition: ``rp_``, ``walk_``, ``inv_``, ``prq_``, ``cfg_``. Top: ``rp0_`` to ``rp7_``, ``iommu_``, ``apb_``.

The testbenches print two figures, ``FIGURE hit_latency_cycles`` (the longest hit latency without contention, in
clock edges from the request's transfer to its completion's transfer) and ``FIGURE port_requests_per_cycle`` (the
lowest rate over ports at which requests are accepted in a hit-only stream). The specification holds them to at most
5 and at least 1.0.

Partition
---------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Unit
     - Function
     - Storage
   * - Root-port interface
     - Request register at the ``rp_req`` pins, registered ready, completion FIFO of six entries whose head register
       drives the ``rp_cpl`` pins
     - flops
   * - Context table
     - ``CONTEXTS`` entries that map {RID, PASID valid, PASID} to a context index, with the function's enable and
       permissions and its busy state. The lookup is a CAM compare in one cycle.
     - flops
   * - Lookup unit
     - 256 sets of 4 ways. Each way has one tag macro and one data macro. Valid bits (1,024) and tree-PLRU state
       (3 bits a set) are in flops.
     - 8 x ``fakeram_256x64``
   * - Miss queue and walk engine
     - Per-context linked lists of missed requests. The entry word is in the register file, and the links
       (128 x 7 bits) and free list are in flops, so that an enqueue is one write. Up to 8 outstanding walks, issued
       from the list heads in round-robin order over contexts.
     - ``fakeregfile_128x64``
   * - Page-request buffer
     - FIFO of page requests, forwarded on ``prq_req`` one for each credit
     - ``fakeregfile_64x64``
   * - Invalidation unit
     - Epoch bit, epoch table (an outstanding bit and an epoch bit for each of 256 read tags), two outstanding-read
       counters, flush-marker state, clear sequencer with the large-page flag
     - flops
   * - Configuration port
     - Register map on the ``cfg_`` port
     - flops

Word layouts
~~~~~~~~~~~~

Addresses are 57 bits (five-level paging), so the VPN is bits 56:12 (45 bits) and the set index is VPN[19:12].

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Word
     - Contents
   * - Tag (64 bits)
     - VPN bits 56:20 (37), context index (6), page size (2), privileged (1)
   * - Data (64 bits)
     - PPN bits 51:12 (40), R, W, X, privileged, global, page size
   * - Miss entry (64 bits)
     - VPN (45), request tag (7), no-write, privileged, execute, context index (6)
   * - Page-request entry (64 bits)
     - Context index (6), VPN (45), PRG index (9), last, R, W

The privileged flag is part of the tag, because the IOMMU answers a privileged and an unprivileged walk of one page
with different permissions. A line that matches but lacks the write or execute permission that the request asks for
is treated as a miss, and its fill overwrites the line.

Hit pipeline
~~~~~~~~~~~~

A request accepted at clock edge k is written to the completion register at edge k+3 and leaves at edge k+4 when
``rp_cpl_ready`` is high. The five-cycle bound therefore keeps one cycle in reserve.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Stage
     - Work
     - Registered at its end
   * - L0
     - Header arrives with 722 ps of input delay
     - Request register at the ``rp_req`` pins
   * - L1
     - Context CAM on the key. Set index through the slot mux (lookup, fill, clear) to the eight macros. Address and
       context checks.
     - Context index and request fields. The macros read at this edge.
   * - L2
     - Tag and data read (218 ps, plus the 10% derate of a typical-only view). Valid bits and PLRU from flops. Four
       tag compares, hit way, data select.
     - Hit, way, data, PLRU update
   * - L3
     - Completion built and written to the completion FIFO
     - Completion register at the ``rp_cpl`` pins

Every accepted message occupies one pipeline slot and may write one completion at L3, and so does every fill, fault
and clear slot. The completion FIFO therefore has one write port and is never written twice in a cycle.
``rp_req_ready`` is low in reset, in every slot that a fill, a fault or a clear uses, and when the FIFO could not
take the completions of the slots already in flight. With a registered ready, up to five completions can be in
flight when ready is decided, so six entries sustain one request per cycle.

The slot rule is that valid bits and PLRU state are read in L2 of a slot, and every write to them or to a macro
takes effect at the end of that cycle or of a write slot. There is no other bypass. Each macro is read or written at
most once a cycle.

Misses and fills
~~~~~~~~~~~~~~~~

A miss in L2 appends the request to its context's list. The walk engine sends list heads as walk requests with a
3-bit walk tag. A walk is outstanding from its issue until the lookup unit takes its fill into the slot schedule, which then writes the fill before any later clear slot. A successful walk response fills the
cache in two consecutive slots. F1 reads the set and picks the way (a valid line with the same tag, else an invalid
way, else the PLRU victim), and F2 writes the tag and data macros and carries the completion. A fault takes one slot
for its completion and does not fill. The root port keeps at most 128 TRANSLATE requests outstanding, so the
128-entry miss queue always has room and never holds ``rp_req_ready`` low.

Disabling a context entry
~~~~~~~~~~~~~~~~~~~~~~~~~

An entry can be rewritten only while it is disabled and idle. After a disable, new requests that match it complete as
unsupported. The entry stays busy until three things have happened in order: every slot that was in the pipeline at
the disable has passed L3, so that its miss is queued; the entry has no queued miss, no outstanding walk and no queued
page request; and a context scan of 256 slots has cleared its lines. A page request is stored with the context index
alone, because the RID and PASID do not fit in the entry word, so the entry must not be reused while one is queued.

Invalidation
~~~~~~~~~~~~

The top broadcasts each invalidation on ``inv_req``. A global invalidation takes one slot, a context invalidation
256 slots, and a page range of 2^n pages min(2^n, 256) slots. A sticky flag is set by every fill of a page above
4 KB and cleared by a global invalidation. While it is set, a page-range invalidation scans all 256 sets and matches
each line under its own page-size mask, because a large page can sit in any set. An invalidation starts only after
every walk response accepted before it has been written, and only one clear sequence runs at a time. A waiting
invalidation, once it can be taken (no context scan or earlier invalidation running), lets walk responses in for at
most 15 cycles and then holds ``walk_rsp_ready`` low until it is taken, and ``inv_req_ready`` rises only while
``walk_rsp_ready`` is low, so that the two never transfer at one edge.

The last clear slot writes a FLUSH marker to the completion FIFO behind the completion of every earlier slot.
READ_ISSUED counts a read in the current epoch. The epoch flips when FLUSH_DONE for the marker is accepted, and the
partition then waits until the old epoch's counter is zero and pulses ``inv_done``. A hit just before a clear is
therefore safe: its completion precedes the marker, so the root port reports its read before FLUSH_DONE and the read
counts in the old epoch.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - Walk arbiter
     - Round robin over the eight ``walk_req`` and eight ``prq_req`` inputs and the invalidation completion. It adds
       the port number and sends requests on ``iommu_req``.
   * - Response router
     - Takes ``iommu_rsp`` in order. It sends walk responses and page-request credit to the port named, and puts
       INVALIDATE into the gatherer's queue of four. It counts, for each port, the walk responses that have left
       the router but are not yet accepted at the partition's pins, and loads that count into a second one when it
       takes an INVALIDATE, so that the second counts only the responses ahead of the last INVALIDATE.
   * - Invalidation gatherer
     - One invalidation at a time, in order. It offers ``inv_req`` to a partition only when that port's count of
       responses ahead of the INVALIDATE is zero, so that no invalidation overtakes an older walk response in a
       spine stage, while later responses cannot hold the offer back. It collects eight
       ``inv_done`` and then sends INVALIDATION_COMPLETE with the id.
   * - APB4 register block
     - APB4 slave on ``pclk`` and a four-phase request and acknowledge crossing to ``clk`` with held data. The
       ``clk`` side forwards accesses to a partition's ``cfg_`` port or to the top's registers.
   * - Spine stages
     - Stages with registered ready, one at the arbiter for each partition port and one midway on each IOMMU
       channel. The midway stages and the shared buses are two-entry skid buffers. The stages that take
       ``walk_req``, ``prq_req`` and the ``cfg_`` response from each partition hold one entry and pass at most one
       transfer every two cycles, which saves about 7,600 cells. The cost is small, because the walk engine issues
       at most one walk every two cycles, a page request needs a credit, and only one APB access is outstanding.
       The data of ``walk_rsp``, ``prq_credit``, ``inv_req`` and the ``cfg_`` request is one shared bus on each
       side of the arbiter, with a valid and a ready for each partition.
   * - Reset and scan
     - ``rst_n`` and ``presetn`` synchronizers. The partitions' chains go straight to top ports, and the top has
       chains of its own for ``clk`` and for ``pclk``.

Clocks, resets and test
-----------------------

Every flop uses a synchronous reset, because ASAP7's scan flops (SDFH, QN output only) have no asynchronous reset.
``rst_n`` and ``presetn`` are synchronized at the top in two stages each. The synchronized ``clk`` reset goes to
every partition's ``rst_n`` pin as a timed signal and is registered there, so every partition leaves reset in the
same cycle.

``rst_n`` resets the whole ``clk``-domain translation path. The root ports and the IOMMU's interface logic are reset
with it and drop their outstanding transactions, so no response or READ_DONE from before the reset can match a tag
issued after it. A reset of one domain alone leaves the other running. While the ``clk`` domain is in reset, every
``clk``-side port holds its ready low and an APB access completes with PSLVERR. The ``clk``-side read-data register
of the APB block has no reset and is loaded only when an access completes, so a ``clk`` reset cannot change read
data that the ``pclk`` side is about to capture.

The minimum reset lengths follow from the stages that each reset must pass:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Path to clear
     - Minimum
   * - ``rst_n``
     - Two synchronizer stages, an output register and the partition pin register (4 ``clk`` cycles). The reset
       state must then reach the ``pclk`` side through two ``pclk`` stages (up to 3 ``pclk`` cycles), which ends
       any transfer in flight with PSLVERR and drops its request. The ``clk`` side serves no request after its
       reset until it has seen the request low, so it need not wait for the drop.
     - About 35 ns, so 48 ``clk`` cycles (53.3 ns) are specified
   * - ``presetn``
     - Two synchronizer stages in ``pclk``. A request that falls before its access has been answered is finished on
       the ``clk`` side without an acknowledge, so the reset need not outlast a partition's ``cfg_`` access.
     - 2 ``pclk`` cycles, so 4 ``pclk`` cycles (40 ns) are specified

Clock gates are ICGs, inserted in synthesis from register enables at both levels, one for every eight or more
registers that share an enable, with their test enable on ``scan_en``. At the top each domain's registers are gated
from their own clock, the synchronizers and the partitions' clock pins stay ungated, and the tree step delays every
register group that starts more than 15 ps (``TOP_CLOCK_WINDOW_PS``) before its tap's latest register, so that the
ungated registers meet those behind the gates. Scan is full scan: flops are swapped to SDFH by script and stitched
by placement into 8 chains in each partition. The top adds two chains for ``clk`` and one for ``pclk``. Shift runs
every clock at 10 ns. In the flow's SDC ``scan_en`` is left free, because OpenSTA passes no clock edge through an
ICG whose test enable is held at 1. The ``shift`` mode sets the case value 1 on the scan flops' SE pins only, so
that every gated flop keeps its clock and its shift paths are timed.

Clock budget
------------

The specification allows a partition insertion delay of 350 ps with 80 ps of skew, and 595 ps with 100 ps through the
hierarchy. Skew is the spread of clock arrival over registers at the slow corner. The partition tree aims at 320 ps
and 60 ps, which leaves the top 275 ps from its ``clk`` pin to every partition clock pin, with the eight pins within
20 ps of each other and 40 ps of skew including OCV between instances. The trunk to an end partition is about 480 um,
so clock buffers and flops are LVT (named first in the Vt list) and the trunk is routed on M6 and M7 at three
times the minimum width and double spacing: the plan's double width (64 nm) is an even multiple of the 32 nm minimum,
which the kit's rules M6.W.3 and M7.W.3 forbid, so the trunk takes the next odd multiple, 96 nm. Every register on a port path must lie within 55 ps (5% of the period) of the mean arrival, so the
partition tree balances the root-port band and the spine-pin registers to the mean. The macros' clock pins may be
scheduled early to save hold buffers on their inputs.

Partition clock balance
~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances the ungated tree and the clock gates' subtrees coarsely. The layouts signed off in runs 020
and 035 had 71.2 ps of skew at SS, but a clean rebuild of the frozen RTL (run 037) synthesized a netlist with the same
6,790 flops and 82 clock gates grouped differently, and its tree put the registers 227 to 353 ps after the ``clk``
port at SS on the placement estimate (125.7 ps) and 110.6 ps apart once routed: the gates' small groups in the miss
queue, configuration port and invalidation unit came out early, and one branch of the ungated tree, whose level-5
buffer stood 47 um from its leaves beyond the SRAM row, late. The partition's tree step therefore moves every
register group that starts more than 55 ps (``PARTITION_CLOCK_WINDOW_PS``) before the latest register later by
BUFx2 delay buffers in front of its driver: whole clock gates at their clock input where all their registers can
move together, then single leaf groups (``partition_clock_balance.tcl``). Nothing moves earlier, so the insertion
delay stays that of the latest register. On the same placement the registers then span 291.6 to 352.9 ps (61.3 ps,
124 delay buffers), and timing repair after the tree ends with setup and hold met, as without the balance. Routed,
the same layout's registers and macro clock pins span 241.8 to 303.1 ps at SS, 61.2 ps of skew by the project's clock
check (run 038, variant ``base``).

Partition timing views
~~~~~~~~~~~~~~~~~~~~~~

The top is timed on the partition's Liberty views, one per corner, each written in a session of its own. OpenSTA's
``write_timing_model`` leaves the SDC's derates out of every arc. The top derates the views' clock-to-output arcs as
cell delays, but no derate reaches a setup or hold check, so a check arc misses 5% of the partition's own clock
path and of the input's logic. It also assumes an ideal edge at the ``clk`` pin, where the top's trunk delivers 34 to
54 ps of slew. On ``rp_cpl_ready`` at FF this made the view's hold check 100.9 ps, against 111.5 ps with the derates
and 119.1 ps with the derates and 47.5 ps of slew at the pin (run 025). The views' check arcs are therefore timed
again with the derates, from an input arriving at 0 ps, in a table on the clock pin's slew (10, 35, 60 and 85 ps),
and the clock-to-output arcs are written at the mean slew of the eight pins at that corner (48 ps at SS, 43 at TT
and 41 at FF).

Clock trunk balance
~~~~~~~~~~~~~~~~~~~

The router laid the east half of the trunk (``clktrunk_root`` to ``clktrunk_east`` and on to columns 2 and 3) as a
staircase of M5, M6 and M7 jogs beside the root net on the same line: 175 vias and 5,233 ohm against 12 vias and
2,938 ohm for the west half. Column 2 (``u_partition2`` and ``u_partition6``) then reached its pins up to 20.7 ps
after column 0 at SS (run 023). The trunk buffers are BUFx24, which is slower than BUFx12f into these loads, so the
ECO of run 026 swaps the east half and column 2 nodes to BUFx12f. Columns 0 and 3 get BUFx8, which delays their
pins about 7 ps at SS and under 1 ps at FF, and widens the root-port window of their instances (run 025). Flat
timing of the routed result puts the eight pins at 246.9 to 255.3 ps at SS and 178.3 to 183.1 ps at FF (run 028).

The trunk's rule gives its 96 nm wires 64 nm of spacing, while the kit's spacing table asks 72 nm beside any wire
wider than 33 nm. The detailed router keeps a neighbour at the rule's spacing, and sign-off holds it to the table.
Routing from scratch kept clear of the trunk, but three tap nets that round ``eco4`` routed again ran 64 nm from the
root wire on M6 (run 032). Round ``eco5`` routes them again under a rule of 96 nm spacing on M6 and M7. A build with
96 nm of spacing on the trunk itself overflowed global routing on three edges of the spine's middle line, where the
root and west trunk nets run beside tap 0's tree (run 036), so the trunk keeps double spacing, and the one ECO round
of ``make signoff`` routes every other signal net from scratch, as rounds ``eco`` and ``eco2`` did before sign-off
found the spacing clean (runs 022 and 029).

The nets that came out 64 nm from the trunk are the tree builder's root nets, which carry its own rule of double
spacing (``CTS_NDR_*``, 64 nm on M6 and M7): between two rule nets the detailed router keeps the rules' spacing and
not the table's. In run 040 the post-route stage left ``clknet_0_clktap_1_net`` (``CTS_NDR_8``) 64 nm from the root
wire on M6, and sign-off's routing check failed on it. The stage had not destroyed that net's wires: the detailed
router rerouted it while it repaired its neighbours. In that run's base, round and post-route layouts every other M6
or M7 wire within 200 nm of the trunk belonged to a net without a rule, and none was nearer than 72 nm. So each top
ECO gives every rule net whose wires it destroys a copy of its rule with 96 nm of spacing on M6 and M7
(``TOP_CTS_NDR_<n>_3S``) before routing. The ECO round of ``make signoff`` routes all of them again, so they all
carry the wider rule into the post-route stage, whose router keeps it when it reroutes one. Global routing counts
such a net as two M6 or M7 tracks under either rule, so the wider rule takes no capacity there. The trunk keeps its
rule and its wires.

The trunk's own wires need the same care. The round keeps them, but the detailed router rips up and reroutes
nets beside those that it routes while it repairs violations, and at the corners of 96 nm wires it does not hold
the kit's 72 nm. In run 041 the round rerouted the west end of ``clktrunk_root_net`` so that it ends 57.7 nm corner
to corner from the M6 stub of ``clktrunk_entry_net`` at the root buffer's input pin (101 nm in the base layout),
and sign-off's routing check failed on it. Marking the kept trunk wires FIXED did not stop this: in a trial of the
round on run 041's base the router rerouted the root net exactly as in run 041, because it rips up every net near
a violation whatever its wire type (run 042). So both top ECOs now hold each trunk net whose wire they keep as a
special net while the detailed router runs (``flow/scripts/net_hold.tcl``). The net gets special wires of exactly
its own shapes, which the router treats as fixed and routes around, and it reads none of the net's regular wire.
The global router's guides of the held nets are removed, because the router stops on a special net's guides that
reach none of its pins (DRT-0218 on ``clk``). The router does not give a special net its regular wire back, so the
wire is captured before and written again afterwards, when the special wires are removed, and the DEF of every held
net must then be unchanged. After a round that held the trunk, a post-route stage that routed only the changed
nets stopped on a scan-enable pin in the arbiter, 30 um from the trunk, without an access point (DRT-1231, run
042), with the trunk held or not, as run 022's second round had. So the post-route stage, like the round, routes
every signal net again and holds the trunk.

Since the estimate that the tree step balances on does not see how the router lays the trunk, the trunk's nodes are
balanced in the ECO round, on the routed layout's extraction (``TOP_ECO_TRUNK_BALANCE``): the round times the eight
partition clock pins and picks, one node at a time over up to three passes, the drive (BUFx8, BUFx12f, BUFx16f or
BUFx24) of the two half nodes and the four column nodes that gives the smallest sum of the pins' spread at SS (late)
and at FF (early) and twice the latest pin's excess over 270 ps at SS (``TOP_ECO_TRUNK_MAX_PS``), so that a late
column is sped up rather than the others slowed down to meet it. A first form that refused every trial leaving a pin
over 270 ps changed nothing on a layout whose column 2 already stood at 295.6 ps (run 037). The nets of a node whose drive changed are routed again under
the trunk's rule. On run 022's layout it chose BUFx12f for the east half and column 2, as round ``eco2`` had, and
took the pins from 22.0 to 4.2 ps apart at SS and from 16.9 to 3.5 ps at FF (run 036). In the release run it chose
BUFx12f for the east half and column 2 and BUFx8 for column 3, and took the pins from 260.6 to 280.1 ps at SS
(spread 19.5) to 259.2 to 266.3 ps (7.1), and from 14.8 to 4.8 ps of spread at FF (run 038).

Root-port hold at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

Root-port inputs are timed against a reference register at the mean clock arrival of the registers in view. At the
top that mean is over the top's own registers, whose tap chains are trimmed at SS to sit as late as the partitions'
registers; at FF they are earlier than the partitions' mean, so the top reads these inputs' hold from an earlier
launch than flat timing does. On the same layout, with the corrected views, flat timing reads ``rp_cpl_ready`` hold
6.7 to 7.4 ps better than the top before the trunk balance (run 025) and 10.8 to 11.6 ps better after it (run 027).
OpenSTA gives an input's reference pin no reconvergence credit against the capture clock, so the 8.5 ps of derate on
the shared trunk (entry and root buffers at FF) counts in both analyses and is not part of that difference. The
top's ECO therefore repairs hold on the views only to -11 ps (``TOP_ECO_HOLD_MARGIN``), which leaves flat timing
about 0.5 ps on these inputs before routing, and flat timing judges them. Each ps of hold buffer costs about 2.4 ps
of setup at SS on this path, and a clock shift about 1.4 ps, while an SLVT port buffer in place of an LVT one gains
3 to 6 ps of setup for 1 to 2 ps of hold (run 026). The trunk is balanced first, and the last round swaps the port
and hold buffers of the ``rp*_cpl_ready`` paths to SLVT rather than removing hold buffers.

In the gated top the top's registers sit 10 ps before the mean over all registers at SS and 2 ps before it at FF
(flat timing of run 047), so the top reads these inputs' setup about 10 ps better than flat timing does, and its
hold about as flat timing does. The round's hold repair on the views put a BUFx2 (21 ps at SS, 10 ps at FF) on six
of the eight ``rp*_cpl_ready`` inputs, and flat timing read ``rp1_cpl_ready`` and ``rp5_cpl_ready`` at -6.7 and
-6.5 ps of setup at SS with 16.6 ps of hold at FF, and ``rp3_cpl_ready`` at -0.3 and 12.0 ps (run 047). The
post-route stage therefore removes the round's hold buffers on ``rp1_cpl_ready`` and ``rp5_cpl_ready``
(``TOP_ECO_UNHOLD_PORTS``) and gives the one on ``rp3_cpl_ready`` its SLVT flavor (``TOP_ECO_SLVT_HOLD_PORTS``). The
ports are named from run 047's flat timing: the choice holds for a round that puts its hold buffers where that one
did, and flat timing judges it.

Top register clock across corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top reads the root-port inputs against the register nearest the mean arrival of its own 3,388 ``clk`` registers,
while flat timing counts from all registers, most of them inside the partitions. After the third ECO round the top's
mean was 486.5 ps at SS and 311.2 ps at FF, against 488.8 and 322.8 ps over all registers (runs 029 and 030). The
partitions' clock reaches its registers over the long trunk wires to the eight ``clk`` pins, whose delay is the same
at both corners, while the top's registers are reached through LVT buffer chains, whose delay shrinks to about 0.61 of
itself at FF. Trimmed at SS, the top's registers were therefore 12 ps early at FF, and the top read the root-port
inputs' hold 12 ps worse than flat timing, and their setup about 9 ps better.

Buffers of another delay alone cannot close that: every cell's FF delay is 0.5 to 0.67 of its SS delay. A flavor swap
moves SS far more than FF, though (LVT to SLVT removes about 39 ps at SS and 11 ps at FF over a register's tree path),
so the fourth round swaps every buffer of the top's register trees (369, from the tap branches to the leaves) to
SLVT, which keeps their outlines and wires, and puts back the SS delay with one or two SLVT delay cells
(``HB1xp67`` to ``HB4xp67``) in each tap chain, chosen tap by tap from measured deltas (run 030). On sign-off's
extraction of round 3, before routing, the top's mean moves to 489.2 ps at SS and 321.1 ps at FF, the root-port
completion-ready inputs read hold of 2.7 ps or more at FF and setup of 9.3 ps or more at SS, and the worst hold at
FF is 0.8 ps, on scan paths inside the arbiter whose taps moved apart by up to 3 ps. Flat timing counts from all
registers, so it moves by the top's share only. The SLVT cells add about 1.3 points to the top's SLVT share. After routing, sign-off
reads the top's registers at 488.7 ps at SS and 320.8 ps at FF, worst hold at FF +2.0 ps (``rp5_cpl_ready``) and
worst setup at SS +9.7 ps (run 032).

The build now gives the register trees SLVT cells from the start (``TOP_TAP_CHAIN_BUFFER``, ``TOP_TAP_BUFFER``,
``TOP_TAP_BRANCH_BUFFER`` and ``TOP_LEAF_TREE_BUFFERS``), and the chain trim at SS sets their delay with SLVT chain
buffers, 4 to 8 stages where the LVT chains had 12, so no delay cells are needed. On the tree step's estimate the
top's registers then sit 161.4 ps after the partition clock pins' mean at FF, against 148.1 ps with LVT trees, for
263.3 against 265.4 ps at SS (run 036). The ``rp*_cpl_ready`` port buffers are BUFx4f in SLVT from the tree step on
(``TOP_FAST_PORTS``), as round ``eco3`` made them.

Floorplan
---------

Partition
~~~~~~~~~

The first estimate was 25,000 cells of about 4,400 um2 and 6,133 um2 of macros (eight of 702.2 um2, one of 280.9 and
one of 234.1). At 53% utilization of cells and macros over the core, the core is about 19,900 um2, or 200 x 100 um at
2:1. The outline is corrected to 53% after the first synthesis, and the run records give the figures.

In its own coordinates (north row R0, south row MX):

- North edge (long edge): every ``rp_`` pin, with the request register and completion FIFO in a band of standard-cell
  rows about 8 um deep.
- Behind the band, the macro row of four pairs, one per way. In each pair the tag macro (MY) and the data macro (R0)
  face each other across a channel of at least 14 um, so that its rows get taps, and the channel holds the way's
  compare and data select. The macros block M1 to M4 only, so M5 and M6 cross them. Every macro pin is a small
  M4 square at the macro's edge, so each macro's origin stands on a multiple of the 48 nm M4 pitch, which puts
  its pins on the M4 tracks. Global placement keeps other logic out of the band, which the root-port interface
  then takes.
- South of the macro row: context table, valid and PLRU arrays, miss queue and walk engine, invalidation unit and
  configuration port. The two register files sit near the south edge.
- South edge (spine edge): ``walk_``, ``inv_``, ``prq_``, ``cfg_``, ``clk``, ``rst_n`` and scan pins. No pins lie on
  the east or west edges.
- Power: rails on M1 and M2, straps on M5 and M6, pins on M6.

Top
~~~

Two rows of four partitions with 10 um channels put the root-port edges on the die's north and south edges. A band of
about 3 um between each partition and the die edge holds the top's port buffers. The spine between the rows carries
the shared logic, and its height comes from the wires that cross the cut beside the central arbiter:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Wires on one side of the arbiter
     - Each
     - Total
   * - Four partitions: ``walk_req`` (90), ``prq_req`` (96), ``inv_done`` (1), ``cfg_`` response (35) and the valid and
       ready of the four shared buses (8)
     - 230
     - 920
   * - Shared buses: ``walk_rsp`` (52), ``prq_credit`` (8), ``inv_req`` (90), ``cfg_`` request (43)
     - 193
     - 193
   * - IOMMU channels (2 x 130)
     - 260
     - 260
   * - Sum
     -
     - 1,373

At half use of M4 (20.8 tracks per um) and M6 (15.6 tracks per um), 18.2 wires fit in each um, so the spine needs
about 76 um and is planned at 80 um. The arbiter, router and gatherer sit at the die centre. A column of about 40 um
on the east edge holds the IOMMU and APB pins, their port registers and the APB block. ``clk`` and ``rst_n`` enter
on the north edge in the channel between partitions 1 and 2, so that the clock root is at the spine centre. Scan pins
are on the west edge. Signals use M1 to M7. The power mesh is on M8 and M9, and M7 straps over each partition join the
mesh to the partition's M6 pins, because M6 and M8 both run horizontally and the mirrored row puts the pins at other
heights.

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels: 1% inside the partition and 2% in the top's
grid, which is fed at bump sites on M9 about 50 um apart. Each 256x64 macro draws 3 mW and each register file 2 mW.
The top's analysis joins a partition's current to the middle of each rectangle of its supply pins, so the
partition's abstract gives each M6 supply strap twice: whole, for the top's grid builder, and as abutting pieces
cut midway between the partition's M5 straps, each centred where the partition takes its current from the strap.
With whole straps alone, all of a partition's current entered the top's grid on one line down its middle (runs 018
and 021).

Budgets
-------

Root-port ports carry 722 ps of input and output delay at the top. The partition's ``rp_`` budget is that plus the
top's port buffer and its wire in the 3 um band. Spine ports are registered on both sides, so the first partition
budget gives the partition 30% of the period from pin to register (input and output delay of 778 ps) and the top the
rest, sized for the end instances, whose wires to the central arbiter are about one partition width longer than the
centre ones'. The hold side is the reverse: the centre instances' arbiter registers sit about 30 um from their pins,
so the minimum budgets are sized for them. Flat timing of both levels with extracted parasitics sets the one
rebudget, and the budget record lists each port group's budget and its worst flat slack in each instance, before and
after.

The rebudget (from flat timing run 019) moved 10 ps of the root-port inputs' hold budget into the partition: the
top's port buffer was first given 16 ps of minimum delay, and the partition now assumes 6 ps. Flat timing had read
those inputs up to 2.0 ps short of hold at FF in the instances whose registers are clocked latest after the top's
reference register, and hold inside a block reads 4 to 6 ps worse flat than alone. The group's setup limit is
``rp_cpl_ready``'s logic into the completion FIFO, which the new hold padding on the header bits does not touch,
so its setup budget and every other budget stay.

Partition setup margin
~~~~~~~~~~~~~~~~~~~~~~

The partition's worst setup path at SS keeps 2.8 ps (run 020) against the 4 to 6 ps by which flat timing can read
a block worse than alone; flat timing read the same 2.8 ps (run 028), so that allowance was not needed on this path.
It runs from the set index register ``u_lookup/l2_set[1]`` (clocked at 285.9 ps) to ``u_lookup/l3_data[35]``
(1,347.8 ps): 77.4 ps from clock to output into nine loads, 111.2, 33.3 and 81.6 ps through three buffers that fan the
index out to 61 set-decode loads, 367.0 ps through six decode levels (OA211, two OA21, two OR5, OR3), then an AND4 and
an SLVT BUFx3 into 43 loads (103.1 ps), and 243.0 ps through the AO22, AO221 and AO21 of the result mux. The path was
not repaired again, since no partition round followed the second: a third round would size up the BUFx3 after the
AND4 and the first buffer after the register.

Macro derate
~~~~~~~~~~~~

The SRAM and register-file models (``fakeram_256x64``, ``fakeregfile_128x64`` and ``fakeregfile_64x64``) have a
typical view only, which the flow and sign-off load at every corner. The partition's constraints derate these views
by 0.90 early and 1.10 late as cell delays, so their setup and hold checks stay at the typical 50 ps. The kit's own
buffers and inverters spread wider. Over the LVT and SLVT cells, at input slews of 10 to 80 ps and the second to
fourth load points of each table (2 to 8 times the first load, which the kit scales to each cell's drive), a delay
at SS is 1.178 to 1.493 times its TT value, and at FF 0.676 to 0.870 times. The small inverters (INVxp33, INVx3)
set the outer end of each band and CKINVDCx20 the inner end.

The macro timing check (``make check-macro-timing``) times every path that starts or ends at a macro again with
factors from that spread, at SS for setup and at FF for hold, each corner in a session of its own. It reads the
final database and its SPEF. On an earlier database without a SPEF, you ask for a placement estimate with
``CHECK_MACRO_ESTIMATE=1``, and the output says that the parasitics are estimated.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 24 20

   * - Corner
     - Check
     - Delay arcs, early
     - Delay arcs, late
     - Check arcs
   * - SS
     - Setup
     - 1.178
     - 1.493
     - 1.493
   * - FF
     - Hold
     - 0.676
     - 0.870
     - 0.870

A check arc takes the end of the band that makes its requirement larger. The models' setup and hold values are
positive, so both take the upper end, which puts the setup requirement at SS at 74.7 ps and the hold requirement at
FF at 43.5 ps. At FF the hold requirement is thus below the 50 ps that the sign-off derate keeps, although the
macros' clock-to-output delay falls from 196 ps to 147 ps. The check therefore prints the figures under both derates.
The check derives the factors from the kit's Liberty at each run (``scripts/macro_derate.py``) and prints them.

Every figure of the macro paths at SS or FF, under either derate, is an estimate from a typical-only view.

Cell count
----------

The specification estimates the partition at about 25,000 placed cells and the top at about 13,000. Measured at
``CONTEXTS`` = 16, the smallest value allowed, the partition is about 43,000 placed cells (43,114 after its second
ECO round, run 020) and the top about 28,000 (28,024 after its ECO, run 022). The synthesized partition has 39,767
cells, of which about 32,000 do not depend on ``CONTEXTS`` (run 001), so the estimate is corrected to the measured
size rather than met by changing the design. The SRAM inputs need about 50 ps of hold at every corner, which costs
several buffers for each of the partition's 890 macro inputs.

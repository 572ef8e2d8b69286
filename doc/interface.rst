Timmins-IOTLB interface
=======================

Timmins-IOTLB is the ATS translation agent for the eight x16 root ports of a server I/O die. This document gives
what is seen at its ports and registers: the partition ``iotlb_partition``, which serves one root port, and the top
level ``timmins_iotlb``, which holds eight partitions, the shared IOMMU interface and the APB4 register block. The
field layouts are also defined in the RTL package ``iotlb_pkg``, and the two must agree.

Every valid/ready channel transfers on a rising edge of its clock at which both valid and ready are high. A sender
never drops valid or changes data while valid is high and ready is low. Bit fields not listed are reserved: they
must be written as zero and are ignored on input.

Partition ports
---------------

All ports are in the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Main clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered at the pin
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan enable and eight scan chains, stitched by the flow
   * - ``rp_req_valid``, ``rp_req_ready``, ``rp_req_header``
     - in, out, in
     - 1, 1, 128
     - Root-port request channel
   * - ``rp_cpl_valid``, ``rp_cpl_ready``, ``rp_cpl_data``
     - out, in, out
     - 1, 1, 128
     - Root-port completion channel
   * - ``walk_req_valid``, ``walk_req_ready``, ``walk_req_data``
     - out, in, out
     - 1, 1, 88
     - Walk requests to the top
   * - ``walk_rsp_valid``, ``walk_rsp_ready``, ``walk_rsp_data``
     - in, out, in
     - 1, 1, 52
     - Walk responses from the top
   * - ``prq_req_valid``, ``prq_req_ready``, ``prq_req_data``
     - out, in, out
     - 1, 1, 94
     - Page requests to the top
   * - ``prq_credit_valid``, ``prq_credit_ready``, ``prq_credit_count``
     - in, out, in
     - 1, 1, 8
     - Page-request credit
   * - ``inv_req_valid``, ``inv_req_ready``, ``inv_req_data``
     - in, out, in
     - 1, 1, 90
     - Invalidation requests
   * - ``inv_done``
     - out
     - 1
     - One-cycle pulse when the accepted invalidation has completed
   * - ``cfg_req_valid``, ``cfg_req_ready``, ``cfg_req_write``, ``cfg_req_addr``, ``cfg_req_wdata``
     - in, out, in, in, in
     - 1, 1, 1, 10, 32
     - Configuration requests (word address)
   * - ``cfg_rsp_valid``, ``cfg_rsp_ready``, ``cfg_rsp_rdata``, ``cfg_rsp_error``
     - out, in, out, out
     - 1, 1, 32, 1
     - Configuration responses, one per request, in order

Every ``walk_``, ``inv_``, ``prq_``, ``cfg_`` and ``rst_n`` pin is registered at the pin. The root port drives and
captures ``rp_`` without boundary flops, so the request register and the head register of the completion FIFO sit at
those pins. ``rp_req_ready`` is a register output with no path from ``rp_cpl_ready``.

Message layouts
---------------

The data ports of ``walk_req``, ``walk_rsp``, ``prq_req`` and ``inv_req`` carry these layouts. The IOMMU messages
carry them from bit 6, except the invalidation request, which follows the invalidation id at bit 14.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Message
     - Width
     - Fields
   * - Walk request
     - 88
     - [2:0] walk tag, [18:3] RID, [19] PASID valid, [39:20] PASID, [84:40] VPN, [85] no-write, [86] privileged,
       [87] execute
   * - Walk response
     - 52
     - [2:0] walk tag, [4:3] status, [5] R, [6] W, [7] X, [8] privileged, [9] global, [11:10] page size,
       [51:12] PPN
   * - Page request
     - 94
     - [15:0] RID, [16] PASID valid, [36:17] PASID, [81:37] VPN, [90:82] PRG index, [91] last, [92] R, [93] W
   * - Invalidation request
     - 90
     - [1:0] scope, [17:2] RID, [18] PASID valid, [38:19] PASID, [83:39] VPN, [89:84] n (the range is 2^n pages)

Root-port requests
------------------

The opcode is in ``rp_req_header[2:0]``. The virtual page number (VPN) is address bits 56:12. When PASID valid is 0
the PASID field is ignored and taken as zero.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Message
     - Opcode
     - Fields
   * - TRANSLATE
     - 0
     - [9:3] request tag, [10] no-write, [11] privileged, [12] execute, [31:16] RID, [32] PASID valid,
       [52:33] PASID, [115:64] address bits 63:12
   * - PAGE_REQUEST
     - 1
     - [11:3] PRG index, [12] last, [13] R, [14] W, [31:16] RID, [32] PASID valid, [52:33] PASID,
       [115:64] address bits 63:12
   * - READ_ISSUED
     - 2
     - [10:3] read tag. A translated non-posted read has left the root port.
   * - READ_DONE
     - 3
     - [10:3] read tag. The completion of that read has returned.
   * - FLUSH_DONE
     - 4
     - [10:3] marker id. The flush marker has left the posted queue.
   * - reserved
     - 5 to 7
     - Dropped and counted in BAD_OPCODE, with no completion

The root port keeps at most 128 TRANSLATE requests outstanding, one for each request tag.

Root-port completions
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Message
     - Opcode
     - Fields
   * - TRANSLATION
     - 0
     - [9:3] request tag, [11:10] status, [12] R, [13] W, [14] X, [15] privileged, [16] global, [18:17] page size,
       [63:24] PPN (physical address bits 51:12)
   * - FLUSH
     - 1
     - [10:3] marker id
   * - PAGE_GROUP_FAILURE
     - 2
     - [11:3] PRG index, [31:16] RID, [32] PASID valid, [52:33] PASID

Status is 0 for success, 1 for fault and 2 for unsupported. Page size is 0 for 4 KB, 1 for 2 MB and 2 for 1 GB. A
completion with status fault or unsupported has every permission, size and PPN bit at zero. For a 2 MB or 1 GB page,
the PPN bits inside the page are copied from the walk response and carry no meaning. The root port takes those
address bits from its request.

Translation
-----------

A TRANSLATE is looked up by its context key {RID, PASID valid, PASID} among the enabled context entries. Its outcome
is decided in this order:

1. Address bits 63:57 are not all zero: status fault. No lookup or walk is made.
2. No enabled entry matches the key: status unsupported.
3. The request is privileged and the entry lacks priv_allowed, or it asks for execute and the entry lacks
   exe_allowed: status unsupported.
4. A valid line in set VPN[19:12] matches and grants the access: success, with the line's translation.
5. Otherwise the request misses, is walked and completes from the walk response.

A line matches when its context index and privileged flag equal the request's and its VPN equals the request's in
the bits outside the line's page (bits 56:20 for 4 KB, with bit 20 ignored for 2 MB and bits 29:20 for 1 GB). It
grants the access when no-write is set or W is set, and when execute is clear or X is set. A line that matches but
does not grant the access gives a miss, and the fill that follows overwrites that line. Each request therefore gets
the answer for its own flags.

A walk response with status success fills the set of the address that missed, whatever the page size, and
completes the request. It replaces a valid line with the same tag, else an invalid way, else the tree-PLRU victim.
A walk response with status fault completes the request with status fault and does not fill. The reserved walk
statuses 2 and 3 complete the request as unsupported and as fault, without a fill. A miss that finds the miss queue
full, which a root port within its 128 outstanding requests cannot cause, completes as unsupported. If two requests miss
on one page, both are walked, and the second fill overwrites the first line, so the set holds one line for the page.

A request accepted at clock edge k is written to the completion register at edge k+3 on a hit and leaves at edge k+4
when ``rp_cpl_ready`` is high. Completions of hits and of walked requests can leave in any order relative to each
other. The partition accepts one request per cycle when no fill or clear slot is scheduled and the completion FIFO
can take the completions already in flight.

Page requests
-------------

A PAGE_REQUEST is stored in a 64-entry buffer and forwarded on ``prq_req``, one for each credit. Credit is zero after
reset and grows by ``prq_credit_count`` on each credit transfer, up to 255. A page request whose key matches no
enabled entry with prq_allowed, or that finds the buffer full, is accepted and dropped, and counted in
DROP_PAGE_REQUEST. If such a request has last set, its page request group is answered with PAGE_GROUP_FAILURE on
``rp_cpl``. The request channel therefore never waits on IOMMU credit. A forwarded request carries the RID and PASID
of the entry that it was stored under, and an entry is not released for reuse while it has queued page requests.

A page request is judged against the buffer in its own slot. A request leaves the buffer, frees its entry and takes
its credit in one cycle, and STATUS [17:10] falls with it. It enters the two-entry ``prq_req`` pin stage in the next
cycle, so 64 requests can be buffered with two more in that stage. When a credit would take the count past 255 in
the cycle in which a request takes its credit, that credit is taken before the count saturates.

Invalidation and flush markers
------------------------------

An invalidation request has one of three scopes:

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Scope
     - Code
     - Lines cleared
   * - Global
     - 0
     - Every line, in one clear slot. The large-page flag is cleared.
   * - Context
     - 1
     - Every line of the entry whose key matches, in 256 clear slots
   * - Page range
     - 2
     - Lines of the matching entry whose page overlaps the 2^n pages from the VPN (aligned down to 2^n pages),
       in min(2^n, 256) slots from set VPN[19:12], or in 256 slots when the large-page flag is set

For the context and page-range scopes the key is matched against the enabled entries, and against busy entries only
when no enabled entry matches. If none matches, the clear slots still run and clear nothing. The large-page flag is
set by every fill of a page above 4 KB.

The partition accepts an invalidation only after the previous one's ``inv_done``, when no clear sequence or context
scan is running and every walk response that it has accepted has been written. Once an invalidation waiting on
``inv_req`` can be taken by this rule, the partition goes on taking walk responses for at most 15 cycles, and then
holds ``walk_rsp_ready`` low until it has taken the invalidation, so a steady stream of responses cannot hold it off.
A context scan that starts during the wait runs first, and walk responses are taken while it runs; while the
previous invalidation has not given ``inv_done``, walk responses are taken too. ``inv_req_ready`` is high only while
an invalidation is offered, for one cycle, and only in a cycle in which ``walk_rsp_ready`` is low, so a walk response
and an invalidation never transfer at the same edge. An invalidation offered to a partition that has finished the
previous one and runs no context scan is taken within 16 cycles plus the time to write the responses already
accepted, as long as ``rp_cpl_ready`` lets their completions leave.
The last clear slot writes a FLUSH
completion with the next marker id, behind the completion of every earlier slot. The first marker after reset is 1,
so a FLUSH_DONE from before a reset could match it. The root port is reset with ``rst_n`` and must drop its markers,
as it drops its other outstanding transactions. READ_ISSUED counts the read in the current epoch, and READ_DONE
removes it from the epoch it was counted in. When FLUSH_DONE with the outstanding marker id is accepted, the epoch
flips. Once the old epoch has no outstanding read, ``inv_done`` pulses. Only the clear slots hold ``rp_req_ready``
low, so reads and FLUSH_DONE are accepted throughout the wait.

The root port must keep this rule: on accepting a FLUSH marker it stops using every translation received before the
marker, puts the marker behind every posted write that used such a translation, and sends READ_ISSUED for every read
that used one before it sends FLUSH_DONE. It accepts completions without waiting for its own requests to be accepted.

Messages that are not expected are dropped and counted, and no counter wraps:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Message
     - Counter
   * - Walk response whose walk tag is not outstanding
     - DROP_WALK_RSP
   * - READ_DONE for a tag that is not outstanding, READ_ISSUED for one that is
     - DROP_READ
   * - FLUSH_DONE with no marker outstanding or another marker id
     - DROP_FLUSH

A walk tag takes one response. A copy transferred after it, before the tag is issued again, is dropped and counted
in DROP_WALK_RSP.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - A hit and a fill on one set
     - Whichever slot reaches L2 first reads the set first. A hit that reads the set before the fill's write slot
       returns the old line. Both complete.
   * - A fill and a clear of one set
     - Slots are taken in order. A fill written before the clear slot is cleared by it. A fill written after it
       stays, which is correct because the gatherer sends the invalidation only after every older walk response has
       been accepted, so a later response reflects the page tables after the invalidation.
   * - A miss and an invalidation of its page
     - The miss is walked and filled normally. If its response was accepted before the invalidation, the fill is
       written before the clear begins. If not, the response reflects the tables after the invalidation.
   * - READ_DONE and FLUSH_DONE around an epoch flip
     - READ_DONE always decrements the epoch recorded for its tag. The order of a READ_DONE and FLUSH_DONE is free.
   * - Two functions on one context index
     - Not possible at the same time. An entry is rewritten only while disabled and idle, after its lines have been
       cleared and its misses, walks and page requests have left.
   * - An APB access and a ``clk`` reset
     - The access completes with PSLVERR, or, if it completed before the reset was seen, with its true data. A write
       that overlaps a reset may or may not have been performed.

Walk responses around an invalidation
-------------------------------------

A walk response counts as accepted from the clock edge at which it is transferred on ``walk_rsp``. Because
``inv_req_ready`` rises only in a cycle in which ``walk_rsp_ready`` is low and every accepted response has been
written, each response transferred before the invalidation is written first. At the top level, the gatherer covers
every response that the IOMMU sent before the INVALIDATE, but a WALK_RESPONSE sent after it can reach the partition
before the invalidation.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Walk response
     - Outcome
   * - Transferred on ``walk_rsp`` at or before the edge at which the partition could first take the invalidation
     - Written before the invalidation is taken. Its TRANSLATION leaves ``rp_cpl`` ahead of the invalidation's
       FLUSH marker.
   * - Transferred on ``walk_rsp`` after the partition has taken the invalidation
     - Filled in slot order with the clear slots. Its line is cleared if its set's clear slot comes later and the
       invalidation covers the line, and kept otherwise. Its TRANSLATION may leave before or after the FLUSH
       marker. Either outcome is correct, because the IOMMU sent the response after the INVALIDATE.
   * - At the top level, a WALK_RESPONSE that the IOMMU sends after an INVALIDATE
     - Either of the two rows above, depending on when it reaches the partition. The order of its TRANSLATION and
       the FLUSH marker on ``rpN_cpl`` is free, and so is whether its line survives the clear, apart from the case
       below. Later lookups are correct either way, because the response reflects the page tables after the
       invalidation.

The top-level outcome is fixed in one case. Port N's partition has nothing else in flight and the IOMMU channels
carry nothing else. Port N's previous WALK_RESPONSE is accepted on ``iommu_rsp`` at clock edge j and the INVALIDATE
at edge j+1 or j+2. A WALK_RESPONSE for port N accepted at edge k after that is written before the invalidation when
k is at most j+9. Its TRANSLATION leaves ahead of the FLUSH marker, and the clear removes its line if the
invalidation covers it. A WALK_RESPONSE accepted later is written after the partition has taken the invalidation.
For a global invalidation its TRANSLATION then leaves behind the FLUSH marker and its line stays (run 033).

Disabling a context entry
-------------------------

A configuration write that clears enable on an enabled entry disables it from the next request slot. New requests
that match it complete as unsupported, and page requests are dropped. The entry reads busy until every slot that was
in the pipeline has finished, the entry has no queued miss, no outstanding walk and no queued page request, and a
context scan of 256 slots has cleared its lines. A CTX_CTRL write with enable clear to an enabled entry disables it,
changes no other field and returns no error. Any other write to an enabled or busy entry returns an error and changes
nothing.

Partition registers
-------------------

Words are addressed by ``cfg_req_addr``. Counters saturate at their maximum, and only a reset clears them.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 58

   * - Word
     - Name
     - Access
     - Bits
   * - 0x000
     - STATUS
     - RO
     - [0] invalidation in progress, [1] epoch, [9:2] marker id of the running or last invalidation, from the
       start of its clear sequence, [17:10] page-request credit,
       [24:18] page-request buffer occupancy, [25] large-page flag, [26] clear sequence in progress
   * - 0x001
     - DROP_WALK_RSP
     - RO
     - [15:0] count
   * - 0x002
     - DROP_READ
     - RO
     - [15:0] count
   * - 0x003
     - DROP_FLUSH
     - RO
     - [15:0] count
   * - 0x004
     - DROP_PAGE_REQUEST
     - RO
     - [15:0] count
   * - 0x005
     - BAD_OPCODE
     - RO
     - [15:0] count
   * - 0x006
     - PARAMS
     - RO
     - [6:0] number of context entries
   * - 0x100 + 2i
     - CTX_CTRL(i)
     - RW
     - [15:0] RID, [16] enable, [17] priv_allowed, [18] exe_allowed, [19] prq_allowed, [30] busy (RO), set by the
       write that disables the entry until its context scan ends, and 0 while the entry is enabled
   * - 0x101 + 2i
     - CTX_PASID(i)
     - RW
     - [19:0] PASID, [20] PASID valid. When PASID valid is 0 the PASID field is ignored in the match.

CTX_CTRL and CTX_PASID reset to zero. A write to a disabled, idle entry writes every field, so an entry is enabled by
writing CTX_PASID and then CTX_CTRL with enable set. Writes to read-only or unmapped words, reads of unmapped words
and entries past the table return an error with read data zero. Software must not enable two entries with the same
key. If it does, the lowest index matches.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Main clock and its reset, asynchronous, synchronized in two stages
   * - ``pclk``, ``presetn``
     - in
     - 1, 1
     - APB clock (10 ns, asynchronous to ``clk``) and its reset, synchronized in two stages
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 67, 67
     - Bit 8N+c is chain c of partition N. Bits 64 and 65 are the top's ``clk`` chains and bit 66 its ``pclk``
       chain.
   * - ``rpN_req_*``, ``rpN_cpl_*`` (N = 0 to 7)
     - 
     - 
     - Root-port channels of partition N, as the partition's ``rp_`` ports
   * - ``iommu_req_valid``, ``iommu_req_ready``, ``iommu_req_data``
     - out, in, out
     - 1, 1, 128
     - Requests to the IOMMU
   * - ``iommu_rsp_valid``, ``iommu_rsp_ready``, ``iommu_rsp_data``
     - in, out, in
     - 1, 1, 128
     - Responses from the IOMMU
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 1, 1, 1, 16, 32, 4, 3
     - APB4 request
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB4 response

IOMMU messages
--------------

Both IOMMU channels carry the opcode in bits 2:0 and a port number in bits 5:3. The body starts at bit 6 and uses
the layout of the partition port that it comes from or goes to, as given in Message layouts.

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 50

   * - Channel
     - Message
     - Opcode
     - Body
   * - ``iommu_req``
     - WALK_REQUEST
     - 0
     - [93:6] walk request of the port
   * - 
     - PAGE_REQUEST
     - 1
     - [99:6] page request of the port
   * - 
     - INVALIDATION_COMPLETE
     - 2
     - [13:6] invalidation id, port field zero
   * - ``iommu_rsp``
     - WALK_RESPONSE
     - 0
     - [57:6] walk response for the port
   * - 
     - PAGE_REQUEST_CREDIT
     - 1
     - [13:6] credit count for the port
   * - 
     - INVALIDATE
     - 2
     - [13:6] invalidation id, [103:14] invalidation request (port field ignored)

A response with a reserved opcode is dropped and counted in TOP_DROP_RSP. Responses are taken in order. A root port
that holds ``rpN_cpl_ready`` low can therefore hold the walk responses of every port. Walk responses and credits go
to the port that they name. An INVALIDATE goes into a queue of four, so walk responses never wait behind an
invalidation in the router. While a partition holds ``walk_rsp_ready`` low to take an invalidation (see Invalidation
and flush markers), a walk response for its port waits at the head, and the responses behind it wait too. The IOMMU keeps at most four invalidations outstanding, and a walk response that it sends after an
INVALIDATE reflects the page tables after it. It accepts requests without waiting for ``iommu_rsp`` to move.

The gatherer runs one invalidation at a time, in order. It offers the invalidation to partition N only when every
walk response for port N that came before it has been accepted at the partition's pins, collects ``inv_done`` from
all eight partitions, and then sends INVALIDATION_COMPLETE with the invalidation's id.

Walk latency
------------

A partition reads the entry word of a miss from one register-file port, once to issue its walk and once more to join
the walk response. Apart from that port the walk path has a fixed latency. While the partition has nothing else in
flight, no other port uses the IOMMU channels, and ``rpN_cpl_ready`` and ``iommu_req_ready`` are high, you see these
latencies at the top's pins, counted in clock edges from one transfer to the other (run 033):

.. list-table::
   :header-rows: 1
   :widths: 42 42 16

   * - From
     - To
     - Edges
   * - TRANSLATE on ``rpN_req`` that misses
     - Its WALK_REQUEST on ``iommu_req``
     - 10
   * - WALK_RESPONSE with status success on ``iommu_rsp``
     - Its TRANSLATION on ``rpN_cpl``
     - 12

A WALK_RESPONSE for port N that is accepted two edges after a missing TRANSLATE on ``rpN_req`` needs the read port
in the same cycle as the walk issue of that TRANSLATE. One of the two then waits one cycle, so either the WALK_REQUEST
leaves after 11 edges or the TRANSLATION after 13. The wait falls on the issue and on the response in turn, so two
successive meetings at one partition's read port never delay the same side, and neither side waits more than one
cycle there.

A port's walk requests that wait behind a low ``iommu_req_ready`` fill five stages: two in the partition's
walk-request pin stage, one in the port's stage of the arbiter and two in the arbiter's output stage; further walks
wait in the miss queue. When ``iommu_req_ready`` rises while no other port uses the channel, those five WALK_REQUESTs
leave one an edge, and every later one of that port follows the one before by two edges, since each port's stage of
the arbiter takes one transfer every other cycle.

APB registers
-------------

``apb_paddr[15:12]`` selects the target. Values 0 to 7 address partition N, whose word ``apb_paddr[11:2]`` is the
partition register above. Value 8 addresses the top's registers. Other values, accesses to unmapped top words (0x8010
to 0x8FFC), writes with ``apb_pstrb`` other than all ones, writes to read-only top registers and errors from a
partition complete with PSLVERR. Accesses to unmapped top words read zero. ``apb_pprot`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 58

   * - Address
     - Name
     - Access
     - Bits
   * - 0x8000
     - TOP_ID
     - RO
     - 0x494F544C
   * - 0x8004
     - TOP_STATUS
     - RO
     - [2:0] invalidations received and not yet completed, the running one included, [3] gatherer busy, [11:4]
       current or last invalidation id, [19:12] partitions whose ``inv_done`` has been seen for it. Every field
       reads 0 after a reset. After an invalidation completes, [11:4] keeps its id and [19:12] reads 0xFF until the
       next one starts.
   * - 0x8008
     - TOP_DROP_RSP
     - RO
     - [15:0] count, saturating at 0xFFFF
   * - 0x800C
     - TOP_SCRATCH
     - RW
     - [31:0], reset to 0 by ``rst_n`` and kept through ``presetn`` alone

Each access crosses to ``clk`` by a four-phase request and acknowledge with held address and data. Read data is
captured in the ``pclk`` domain when the acknowledge is seen.

Resets
------

The reset synchronizer of ``rst_n`` has two stages and an output register, and each partition registers its
``rst_n`` pin, so a partition's logic enters and leaves reset on the fourth ``clk`` edge after ``rst_n`` changes, and
takes its reset values at the fifth. Until then its ports behave as before, except the readies. Every ready register
is cleared from the reset one stage ahead of the logic behind it, so each ready is already low when the first edge
at which that logic samples reset samples it, and stays low through the last edge in reset. When ``rst_n`` falls
between ``clk`` edges 0 and 1, ``rp0_req_ready`` to ``rp7_req_ready`` and ``iommu_rsp_ready`` are low from edge 5.
At a partition's own pins, ``rp_req_ready``, ``walk_rsp_ready``, ``prq_credit_ready``, ``inv_req_ready`` and
``cfg_req_ready`` are low from edge k+1, where k is the edge at which the pin register samples ``rst_n`` low. A
transfer taken before that is dropped by the reset like any outstanding transaction. On the ``pclk`` side,
``apb_pready`` is low from the fourth ``pclk`` edge after ``presetn`` falls until that side leaves reset, so an
access that would have completed at that edge gets no PREADY. The ``pclk`` side learns of a ``clk`` reset through two more stages, so APB
accesses complete with PSLVERR from about three ``pclk`` cycles after the ``clk`` domain enters reset until about
three ``pclk`` cycles after it leaves. After a ``clk`` reset the ``clk`` side serves no APB request until it has seen
the request low, so a request from before the reset is never performed twice.

``rst_n`` resets the whole ``clk``-domain translation path, and the root ports and the IOMMU's interface logic are
reset with it and drop their outstanding transactions. ``presetn`` resets the ``pclk`` side of the APB block. A reset
of one domain alone leaves the other running. No port accepts a transfer while the logic behind it is in reset. Every
valid output is low from the edge at which its logic takes its reset values until that logic leaves reset. An APB
access while the ``clk`` domain is in reset completes with PSLVERR. A write that overlaps a ``presetn`` may or may not
have been performed.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - What it must clear
   * - ``rst_n`` of the top
     - 48 ``clk`` cycles (53.3 ns)
     - Two synchronizer stages, the partition pin register, and the crossing handshake, which needs the reset state
       to reach the ``pclk`` side in two ``pclk`` stages and the request to fall again in two ``clk`` stages
   * - ``rst_n`` of the partition
     - 2 ``clk`` cycles (2.2 ns)
     - The pin register takes the reset at the first edge, and every register behind it, pin stages and handshakes
       included, takes its reset value at the second, because no table or FIFO is cleared over several cycles. The
       top holds it low for as long as its own ``rst_n``, at least 48 cycles.
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - Two synchronizer stages and the ``pclk`` side of the handshake

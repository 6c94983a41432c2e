Beaver-DCOH specification
=========================

Beaver-DCOH is the CXL.cache write-request agent of one x16 port. It takes full-line AXI4 writes from the accelerator fabric
on clk_fab, keeps their data and commands in two-clock SRAMs, and sends each line to the host as ItoMWr or WrCur on clk_cxl.
Requests leave in any order. A commit pointer per stream lets D2H Data and AXI write responses leave in stream order.

The block is implemented flat as one level, top module ``dcoh``. At about 48,000 cells a hierarchy would buy nothing, and the
flat timing is then the sign-off timing. What the ports and registers show is specified in the Beaver-DCOH interface, which
is the reference for the testbench.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - unit
     - instance
     - clock
     - job
   * - axi_write_slave
     - u_axi
     - clk_fab
     - AXI4 write slave, queue write side, B responses, fabric side of the link handshake
   * - request_tracker
     - u_tracker
     - clk_cxl
     - 48 trackers, allocation, same-line order, stream position, snoop compare
   * - issue_arbiter
     - u_issue
     - clk_cxl
     - one D2H Req per cycle, out of order, D2H Req credits
   * - go_unit
     - u_go
     - clk_cxl
     - two H2D Rsp slots per cycle, stream heads, release of the oldest eligible head
   * - snoop_unit
     - u_snoop
     - clk_cxl
     - one H2D Req per cycle, D2H Rsp, H2D Req credits, replay marks
   * - d2h_data_path
     - u_d2h
     - clk_cxl
     - SRAM read, one D2H Data message per cycle, bogus answers
   * - event_counters
     - u_counters
     - clk_cxl
     - event counters and their snapshot for the ring
   * - register_ring_node
     - u_ring
     - clk_ring
     - ring node, STREAM_EN, counter registers
   * - clock_controller
     - u_occ_cxl, u_occ_fab
     - PLL, clk_scan
     - functional clock, shift clock, two capture pulses
   * - sram_2clk_128x64
     - u_data_ram[0..7], u_cmd_ram[0..1]
     - both
     - line data and command queue

The queue's read side and the link handshake sit on the link clock beside the tracker. The number of trackers is the
parameter ``TRACKERS``, which is 48. Trial synthesis at 48, 56 and 64 put 48 nearest the planned 48,000 cells, and once a
lone stream head could be released in its GO cycle and a new command issued in its allocation cycle, 48 trackers kept up
with the fabric at a GO latency of 48 (run record Trial synthesis and the tracker count). CQID carries the tracker index
in its low six bits.

Fabric side
-----------

AXI inputs are registered at the west edge. AWREADY and WREADY come from flops, so each channel has a two-entry skid buffer.
Each AW takes W beats up to and including the next beat with WLAST, so a burst of any length consumes its own beats and the
next write pairs with the right beat. One write is accepted per fabric cycle when both channels keep up.

A write's first beat is written into slot ``wr_ptr`` of the data buffer (eight SRAMs of 64 bits) and of the command queue
(two SRAMs, one 128-bit entry). The write enters the queue, and ``wr_ptr`` advances, with the beat that carries WLAST, so a
burst is never answered before its last beat. Later beats of a burst are dropped. The line is written for every accepted
write, legal or not. The fabric side does not judge legality. It records each condition as a bit of the command word, and
the link side combines them. This keeps the 64-input strobe AND off the one-cycle accept path.

``axi_awready`` is asserted only when the fabric side is running (see `Link handshake`_), fewer than 128 writes are
unanswered, and the queue has a free slot (``wr_ptr`` minus the synchronised ``free_ptr`` is below 128). Both limits count
a burst that is still taking beats.

B responses come from the completion FIFO (see `Completion FIFO`_). BREADY is the one input that reaches logic before a flop.
It drives the load enable of the B output register directly, because a registered BREADY cannot tell whether the response
was taken at the last edge.

Queue and command word
----------------------

The queue has 128 slots. Both pointers are eight bits, a 7-bit slot number and a wrap bit, and cross in Gray code.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - 45:0
     - line address (``axi_awaddr`` bits 51 to 6)
   * - 49:46
     - stream (``axi_awid``)
   * - 50
     - opcode (``axi_awuser``: 0 ItoMWr, 1 WrCur)
   * - 51
     - poison (``axi_wuser`` of the first beat)
   * - 52
     - stream disabled at acceptance
   * - 53
     - ``axi_awlen`` is 0
   * - 54
     - ``axi_awsize`` is 6
   * - 55
     - ``axi_awburst`` is INCR
   * - 56
     - ``axi_awaddr`` bits 5 to 0 are zero
   * - 57
     - WLAST set on the first beat
   * - 63:58
     - zero
   * - 127:64
     - ``axi_wstrb`` of the first beat

A command is legal when bit 52 is clear, bits 53 to 57 are set and all 64 strobes are set. Any other command is an error
entry. It takes a slot and a tracker like a legal write, is never issued, and completes with SLVERR when it reaches the head
of its stream.

Link side
---------

Cycle numbers below count clk_cxl edges as the interface's latencies do. An input sampled at edge *e* is in its input
register after *e*. A value loaded into an output register at edge *e* is sampled by the host at *e* + 1.

Queue read and allocation
~~~~~~~~~~~~~~~~~~~~~~~~~

The queue is read only while ``link_up`` is set. One command per cycle moves through this pipeline. The read is decided in
the cycle before edge q, when the synchronised ``wr_ptr`` shows an unread slot, and the address comes straight from the
``rd_ptr`` flop.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - step
   * - q
     - command SRAM samples the read of slot ``rd_ptr``, command word valid one read access later (see `Memories`_)
   * - q+1
     - command register loaded, with legality judged on the way in
   * - q+2
     - tracker written (allocation, same-line compare, stream position), and the issue pick registered when the
       command is issued in its allocation cycle
   * - q+3
     - D2H Req output register loaded
   * - q+4
     - host samples D2H Req

A command is issued in its allocation cycle when it is legal, matches no flagged tracker of its line (a flagged tracker
that retires in that cycle still counts), no older tracker is ready, and two D2H Req credits are held. Otherwise it
becomes ready at q+2, and the pick is registered at q+3 at the earliest, with the host sampling the request at q+5.

The command register holds its entry while no tracker is free. The next command then waits in the SRAM's own output
register, which holds while no read is issued, and no further read is made.

Same-line order
~~~~~~~~~~~~~~~

The newest tracker of each line carries a *last* flag. A new legal command compares its address with the flagged trackers,
so it matches at most one. On a match it waits on that tracker and takes the flag over. Otherwise it takes the flag and is
ready at once. A tracker drops its flag with its free, at the edge after its release. A command that matches a tracker
released in the same cycle still waits on it, and is woken by the registered release at the next edge, so no waiter is
left without a wake.

Error entries take no part in the compare. They neither take the flag nor wait, because an error entry that held the flag
would free at its stream head with no regard to the line, and release a later write to that line while an older one is
still outstanding.

A tracker released at edge *r* (the edge at which the data SRAMs sample its read) has its line loaded into the D2H Data
output register at *r* + 1, and the host samples it at *r* + 2. Its waiter is woken at *r* + 1, its pick is registered at
*r* + 2, and the host samples its request at *r* + 4 at the earliest, two edges after the data. A new command to that line
arriving around the release is held to the same edges. It either waits on the released tracker or, seeing the retiring
flag, is kept off the allocation-cycle issue. At most one request per line is outstanding, and writes to one line reach
the host in acceptance order.

Stream order
~~~~~~~~~~~~

Each tracker keeps its *distance*, the number of older live trackers of its stream, and the tracker at distance 0 is the
stream head. A count per stream gives a new tracker its distance, and every release in the stream lowers the distance of the
others by one, so the successor becomes head at the edge of its predecessor's release. Error entries count like any other.
When a tracker of the stream is released in the cycle in which a new tracker joins it, the new tracker takes the count less
one. A stream's only tracker released in that cycle therefore leaves the new one as head.

Issue and credits
~~~~~~~~~~~~~~~~~

The issue arbiter picks one ready tracker per cycle, round robin over the ready vector without regard to stream, when a D2H
Req credit is held. The pick is registered, and the D2H Req output register is loaded from it at the next edge. The last
credit is kept for a tracker that is the head of its stream. A stream head can then always be sent, even with a host that
returns credits only when data arrives. A command in its allocation cycle has no head flag yet, so the arbiter picks it
there only while two credits are held, and only when no older tracker is ready. Every D2H channel has its own credit counter
(eight bits), and the snoop unit returns H2D Req credits as its response queue drains.

GO and release
~~~~~~~~~~~~~~

GO_WritePull and GO_ERR_WritePull arrive on two H2D Rsp slots per cycle. A GO whose CQID names a tracker that has sent its
request and has no GO stores its UQID there. A tracker that holds a GO and is the head of its stream is *eligible*. An error
entry is eligible as soon as it is the head of its stream.

Eligible heads wait in an age-ordered list, at most one per stream, entered in the order in which they became eligible.
Within one cycle a head with a GO on slot 0 enters first, then one with a GO on slot 1, then a successor whose predecessor
left, and a new error head last. The release candidate is the oldest entry of the list, else the first waiting entrant,
else the GO on slot 0 of the direct path below.

One D2H Data message is sent per cycle, and each needs a D2H Data credit. With a credit, the message is chosen in this
order:

1. an answer to an unexpected GO, from its 8-entry queue,
2. otherwise the release candidate, if it is a line that is not snooped,
3. otherwise a snooped tracker's bogus answer, but only in a cycle in which no GO_WritePull or GO_ERR_WritePull was
   sampled on either slot at the edge that starts the cycle, and the release candidate, if any, is an error entry.
   A hit entry, which has its last cycle at the front of the list before it leaves, counts as a line here, so the
   line behind it keeps the credit. Snooped trackers take turns in index order from the one after the tracker
   answered last (``bogus_after``), so trackers kept in snoop and replay loops cannot hold a higher one back.

An error entry at the front of the list completes in its turn, needs no credit and reads no data, and a bogus answer may
take the credit in that cycle. The test of case 3 reads only registers (the H2D Rsp input registers, the list and the
entrants), which keeps the release decision out of the trackers' state logic. Bogus answers therefore wait behind lines,
and in the cycle after a GO is sampled they leave the credit to that GO's line. A bogus answer, and so the replay of its
tracker, waits for as long as lines are released or a GO is sampled in every cycle, and is sent in the first cycle with a
credit in which neither holds.

A GO normally takes the staged path. It is taken at g+1, when the head enters the list, and released at g+2. A lone stream
head is released directly, in the cycle in which its GO is taken, when all of these hold:

* the GO is on slot 0 and names a stream head that is not snooped,
* the age list is empty and no entrant waits to join it,
* no snoop hit is registered in that cycle,
* no answer to an unexpected GO waits, and a D2H Data credit is held.

Bogus answers of snooped trackers do not hold back the direct path.

The direct path takes its slot and stream by the CQID alone, without the tracker states, so that the read address and the
successor compare can follow in the same cycle. The GO still moves its tracker to HELD at *g* + 1 and the release is
registered like one from the list, so the tracker frees at *g* + 2 and a later snoop or a repeated GO meets the same
states on both paths. A registered hit blocks the direct path, so only the compare in the cycle of a release from the
list needs to see that release.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - edge
     - direct path
     - staged path
   * - g
     - GO sampled into the H2D Rsp input register
     - GO sampled into the H2D Rsp input register
   * - g+1
     - release: UQID stored, the SRAMs sample the read (line valid one read access later), the stream head advances
     - GO taken by its tracker (UQID stored), the head enters the age list
   * - g+2
     - D2H Data output register loaded, completion pushed, tracker freed
     - release from the list's oldest entry, the SRAMs sample the read, the stream head advances
   * - g+3
     - host samples D2H Data
     - D2H Data output register loaded, completion pushed, tracker freed
   * - g+4
     -
     - host samples D2H Data

Latency bound. Let *g* be the latest of these edges: the edge at which the GO is sampled, the edge at which the line's
predecessor in its stream is released (so that the line becomes head), the edge at which the last older eligible write
(line or error entry) is released, the edge *s* + 2 at which the hit of a snoop sampled at *s* on an older eligible line
is marked, and the edge at which the last waiting answer to an unexpected GO is sent. If a D2H Data credit is held from
*g* on, the host samples the line's data at *g* + 4 at the latest, whatever bogus answers of snooped trackers arise
before or after *g*, since none of them takes the credit in the cycle after a GO is sampled or while a line is the
release candidate. A line that became head, or waited behind an older write or an answer to an unexpected GO, already
holds its place in the list and is released at *g* + 1, or at *g* + 2 when a hit entry ahead of it still has its cycle
at the front, so its data is sampled by *g* + 4. A line whose GO is the last event is released at *g* + 1 on the direct
path and at *g* + 2 on the staged path. This meets the bound stated in the Beaver-DCOH interface (Link side, GO and
data). A burst of GOs for several heads is served one per cycle in GO order when they come on one slot. With both slots
in use, a GO on slot 1 that follows a direct release leaves one idle cycle, because the direct path releases at *g* + 1
and the staged path at *g* + 2. Every line still meets its bound.

Snoops and replays
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - step
   * - s
     - snoop sampled into the H2D Req input register
   * - s+1
     - 46-bit compare with every tracker against its state at *s*, hit registered, response queued
   * - s+2
     - hit tracker marked and its age-list entry marked dead, unless it was released at *s* + 1 or *s* + 2. D2H Rsp
       output register loaded (RspIHitI, with a D2H Rsp credit and no older response waiting)
   * - s+3
     - host samples D2H Rsp

The agent holds no cached lines, so every snoop gets RspIHitI. A snoop hits a tracker when its request had been loaded into
the D2H Req output register by edge *s* (so the host sampled it by *s* + 1) and its line is not released by edge *s* + 2
(so the host does not sample its data by *s* + 4). These are the edges that the Beaver-DCOH interface (Link side, Snoops)
states at the pins. A tracker that is waiting to send (new, behind the same line or already replaying) is not hit, and a
second snoop to a replaying tracker changes nothing.

The release is the block's ordering point. A line released at edge *s* + 2 or earlier was released in or before the cycle
in which the hit is marked. Its D2H Data could not be recalled without breaking stream order, so the snoop is ordered
after it, and its data reaches the host at *s* + 4 at the latest. A release at *s* + 1 is seen through the registered
release, and a release at *s* + 2, which can only come from the list, is compared with the mark in the same cycle. A hit
tracker that would have been released at *s* + 3 or later is held back and replayed.

An entry of the list or an entrant is marked when its tracker index equals the registered hit's and the hit tracker's
own view still holds the hit, that is, the tracker is still ISSUED or HELD and is not retiring. A tracker that was freed
and taken by another write after the hit was registered, such as an error entry, is therefore not marked, and that write
completes in its turn. The registered hit alone holds back the direct path.

A hit tracker keeps its first UQID. Its GO, held or still to come, is answered with one D2H Data carrying that UQID with Bogus
set, and the tracker becomes ready again when that answer is sent. The answer takes the credit only as `GO and release`_
allows, behind lines. The tracker then sends its request again with the same CQID.
Exactly one D2H Data message follows every GO_WritePull and GO_ERR_WritePull.

Unexpected GOs (a CQID that names no tracker waiting for one) are answered the same way from an 8-entry queue of UQIDs. The
Beaver-DCOH interface (Link side, GO and data) lists the cases.

Tracker states
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - state
     - meaning
     - leaves when
   * - FREE
     - no write
     - allocated
   * - WAIT
     - behind an older write to the same line
     - woken by that write's registered release
   * - READY
     - may be issued
     - its request is loaded into the D2H Req output register
   * - ISSUED
     - request sent, no GO
     - a GO arrives (HELD), or a snoop hits (SNOOPED, or BOGUS with a GO in the same cycle)
   * - HELD
     - GO held, waiting to be released
     - released (FREE), or a snoop hits (BOGUS)
   * - SNOOPED
     - snoop hit, GO still to come
     - its GO arrives (BOGUS)
   * - BOGUS
     - GO to be answered with bogus data
     - its bogus answer is sent (READY)
   * - ERROR
     - error entry
     - completed at its stream head (FREE)

Completion FIFO
---------------

Every release pushes one entry ``{slverr, stream}`` into a 128-entry FIFO held in link-side flops, in release order, which is
stream order within each stream. The push is registered, one cycle after the release, and each entry has its own write
enable decoded from the write pointer. The fabric side reads the FIFO through a Gray write pointer and answers on B. The
fabric never holds more than 128 writes unanswered, so the FIFO cannot overflow and has no full check. Back-pressure on B
therefore never holds back a release, and the GO to D2H Data bound holds with BREADY low for any time. The testbench's
reference model fails a run in which more than 128 writes are accepted and unanswered. No assertion watches the FIFO's
own fill level.

After a fabric reset alone the fabric side tells the completions of older writes from new ones with two counts per stream.
``outstanding`` counts writes accepted and not yet answered or dropped, and survives the reset. ``live`` counts those accepted
since the last fabric reset, and is cleared by it. A completion for a stream whose ``outstanding`` exceeds its ``live``
belongs to a write from before the reset and is dropped.

Throughput
----------

One line per clk_fab cycle is 1.0 / 1.125 = 0.889 lines per clk_cxl cycle (64 GB/s). Let L be the GO latency in clk_cxl
cycles, from the host's sampling of D2H Req to the block's sampling of the GO. A tracker allocated and picked at edge *a*
is sampled by the host at *a* + 2 and gets its GO at *a* + 2 + L. On the direct path it is released at *a* + 3 + L, and
the next command, allocated into the tracker while it retires, takes it at *a* + 4 + L. Each tracker is therefore busy for
L + 4 cycles per line, or L + 5 when the release takes the staged path. When the trackers limit the rate, each command is
allocated as a tracker frees, no older tracker is ready, and the command is issued in its allocation cycle.

The rate is the smaller of the fabric rate and TRACKERS / (L + 4) for GOs on slot 0, or TRACKERS / (L + 5) for GOs on
slot 1, which take the staged path. The fabric rate of 0.889 therefore holds up to L = 1.125 TRACKERS - 4 = 50 on slot 0
and up to L = 49 on slot 1, at 48 trackers. A mix of slots lies between.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - L (cycles)
     - slot 0, lines per clk_cxl cycle
     - slot 1, lines per clk_cxl cycle
     - GB/s, slot 0 / slot 1
   * - 48
     - 0.889 (fabric limited)
     - 0.889 (fabric limited)
     - 64.0 / 64.0
   * - 72
     - 48 / 76 = 0.632
     - 48 / 77 = 0.623
     - 45.5 / 44.9
   * - 96
     - 48 / 100 = 0.480
     - 48 / 101 = 0.475
     - 34.6 / 34.2
   * - 128
     - 48 / 132 = 0.364
     - 48 / 133 = 0.361
     - 26.2 / 26.0

The other resources do not bind first. A slot is busy from its write until ``free_ptr`` passes it back to the fabric, about
L + 20 cycles, so while the fabric rate holds the slots in use are about 0.889 (L + 20) = 60 at L = 48. When the trackers
limit the rate, the writes they cannot take wait in the queue, which fills and holds AWREADY low. A write is unanswered
for about L + 25 cycles, about 65 writes at L = 48, so the limit of 128 unanswered writes binds only while B is held back.

Writes to one line are serialised. The host samples the next request to the line four edges after the previous line's
release, and that request is issued through the ready pick, so one write per line leaves every L + 5 cycles, or L + 6 on
the staged path.

The workload run (test=workload, L = 48) measures the main case, and test=rate checks the law at L = 72, 96 and 128 and
the interval of writes to one line. Their figures are in the run records.

Memories
--------

All ten memories are ``fakeregfile_128x64`` macros (8.36 x 33.6 um), each behind the wrapper ``sram_2clk_128x64``. The write
port is on clk_fab and the read port on clk_cxl. The write mask is tied high, because only full lines are written. Read data
comes from the macro's own output register after the read clock edge that samples the read enable.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - instances
     - content
   * - u_data_ram[k], k = 0 to 7
     - line bits 64k + 63 down to 64k, 128 slots
   * - u_cmd_ram[0]
     - command word bits 63 to 0
   * - u_cmd_ram[1]
     - command word bits 127 to 64 (strobes)

Every signal pin sits on one long edge in M4, at a pitch of 0.144 um. From one end of that edge the pins run read data,
write data, read and write address, write mask, then the enables and both clocks.

The kit's Liberty for the macro is typical only (0.7 V, 25 C). It gives 218 ps from the read clock to data at every load,
with an output transition from 9 ps at 5 fF to 227 ps at 500 fF, and 50 ps setup and hold on every input. We budget 227 ps
for the read access. The same view is used at the slow and fast corners, so every timing figure through these macros is an
estimate. The kit's simulation model does not have the LEF's ports, so the project keeps its own model with the LEF's pins
for simulation and sign-off. The requirements take 3 mW per SRAM for the IR drop, but the typical view itself charges
about twice that on the workload, and sign-off can only add to a view's power, not lower it. The drop is therefore judged
at the view's own SRAM power (see `Power grid`_), which is above the required figure. Every SRAM power figure rests on
the typical-only view and is an estimate.

Crossings
---------

Fabric to link paths pass only through the SRAMs and Gray-coded values. Every crossing signal leaves a flop of its source
domain and enters a two-flop synchroniser (``sync_bit``) or, for held data, a register that loads it only after a
synchronised handshake has shown it stable. Every crossing is bounded by ``set_max_delay`` of one link period (0.8889 ns) with
``set_false_path -hold``. The bound keeps the skew between the bits of one Gray value below one source period, so a sample
sees at most one bit in transition and reads either the old or the new value.

.. list-table::
   :header-rows: 1
   :widths: 20 13 22 45

   * - signal
     - direction
     - scheme
     - reason it is safe
   * - line and command data
     - fab to cxl
     - SRAM, two ports
     - A slot is written at or before the edge that advances ``wr_ptr``. The link side reads it only after the pointer has
       passed its synchroniser, at least two link cycles later.
   * - ``q_wr_ptr_gray[7:0]``
     - fab to cxl
     - Gray, two flops per bit
     - It advances by one per write and at most once per fabric cycle.
   * - ``fab_ready``
     - fab to cxl
     - level, two flops
     - A single bit, a one-bit Gray value. It changes only during the link handshake.
   * - ``q_free_ptr_gray[7:0]``
     - cxl to fab
     - Gray, two flops per bit
     - ``free_ptr`` walks the read-done vector one slot per link cycle, so the code changes one bit at a time even when slots
       are read out of order. It may move two steps between fabric samples, and each sample is still a valid value. It jumps
       only in the link handshake, while the fabric side accepts nothing.
   * - ``cpl_wr_ptr_gray[7:0]``
     - cxl to fab
     - Gray, two flops per bit
     - One push per release, one step per link cycle at most.
   * - ``cpl_entries[639:0]``
     - cxl to fab
     - held data
     - An entry is written at or before the edge that advances ``cpl_wr_ptr``. The fabric side reads it at least two fabric
       cycles after the pointer's change reaches its synchroniser, more than one link period later.
   * - ``link_up``
     - cxl to fab
     - level, two flops
     - A single bit. It rises one link cycle after ``free_ptr`` is set in the handshake. Every slot is free at that point
       and the fabric side enters RUN one cycle after it sees ``link_up``, so a pointer sample that still mixes old and new
       bits can only hold acceptance back.
   * - ``stream_en[15:0]``
     - ring to fab
     - one two-flop synchroniser per bit
     - Each bit stands alone. A write seen one cycle later on one bit than another is harmless.
   * - ``snap_req``, ``snap_ack``
     - ring and cxl
     - toggle, two flops
     - Toggle handshake for the counter snapshot, one bit each way.
   * - ``snap_data[223:0]``
     - cxl to ring
     - held data
     - Loaded at or before the edge at which ``snap_ack`` toggles, and held until the next request. The ring copies it
       once the toggle has passed its two-flop synchroniser, at least one ring cycle later.
   * - rst_fab_n, rst_cxl_n
     - pin to other domain
     - reset synchroniser and register
     - Each domain that reacts to the other's reset synchronises that pin itself.
   * - rst_cxl_n
     - pin to ring
     - reset synchroniser and register
     - Since release 1.1 (ECO 1). The ring node holds STATUS bit 0 at 0 while it sees the link reset, and until its
       first snapshot after it.

The completion FIFO's read pointer stays in the fabric domain, since the link side needs no full check.

Resets
------

rst_cxl_n, rst_fab_n and rst_ring_n are asynchronous and active low. Each pin passes a ``reset_sync`` in its own domain
(asynchronous assertion, synchronous release, unscanned DFFASRHQNx1 cells) and then one more plain flop. That registered
signal (``cxl_rst_n``, ``fab_rst_n``, ``ring_rst_n``) is the domain's reset for all its logic, used as a synchronous reset. The
link and fabric domains also synchronise each other's reset pin the same way.

Reset assertion
~~~~~~~~~~~~~~~

Because all logic sees a reset only through that register, every flop enters and leaves reset at a clock edge. State that a
reset keeps therefore never sees a reset edge between two clock edges, which could otherwise split one update (a ``wr_ptr``
advance without its SRAM write, or a count change without its write). Every write that enters the queue reaches all the
kept state that tracks it. ``wr_ptr`` advances on the queue decision, and the per-stream counts take the same decision one
edge later from ``queue_event``, a flop that only the kept reset clears, as it clears ``wr_ptr``. A burst's last beat that
is still queued in the first cycle of a fabric reset therefore moves ``wr_ptr`` and is counted, goes to the link side, and
has its response dropped like every write accepted before the reset. Synchronous resets also let every flop be a scan
flop, since the kit's scan flops have no asynchronous reset.

Kept state
~~~~~~~~~~

Some state must survive a reset of its own domain alone, because it describes writes that the other domain still holds. It is
cleared only when both domains are in reset (keep reset asserted when the own reset and the synchronised copy of the other's
are both asserted).

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - domain
     - kept state
     - why
   * - fabric
     - ``wr_ptr``
     - The link side goes on reading the queue up to it. A pointer reset to 0 would show the link side a queue full of
       stale slots.
   * - fabric
     - completion read pointer
     - The link side goes on pushing completions of queued writes, and the fabric side must read and drop them in order.
   * - fabric
     - ``outstanding`` per stream
     - Tells the completions of older writes from new ones, and keeps the limit of 128 unanswered writes, which protects
       the completion FIFO.
   * - fabric
     - ``queue_event``
     - Carries the queue decision from ``wr_ptr`` to ``outstanding`` one edge later. A write queued in the first cycle of
       a fabric reset is kept by ``wr_ptr``, so it must be counted too.
   * - fabric
     - state of the link handshake
     - A fabric reset alone must not start a flush, which would clear ``outstanding`` while old completions are still on
       their way.
   * - link
     - ``cpl_wr_ptr``
     - The fabric side discards the FIFO by copying this pointer after a link reset. A pointer reset to 0 would jump
       several Gray bits at once.

Since release 1.1 an assertion in the RTL's top holds each Gray pointer that crosses to at most one changed bit at each
edge of its own clock while its reader is out of reset, outside the test modes. The free pointer is held to it only
while ``link_up`` is set, since the handshake reloads it. Sign-off does not judge Gray coding, so the testbench's runs
carry the check.

Each reset alone
~~~~~~~~~~~~~~~~

* Fabric. The AXI logic resets and ``live`` clears. The kept state stays, and the link side completes every write already in
  the queue. The fabric side drops those completions. AWREADY and WREADY stay low until three fabric cycles after the reset
  ends, so that the enable synchronisers have settled.
* Link. This is a link reset, after which the host sends nothing for earlier requests. Trackers, credits and counters clear
  and D2H outputs and ``h2d_req_crd`` go low. The link handshake below then flushes both sides. No write accepted before
  the reset is issued after it. The fabric side takes the reset from its own synchroniser of rst_cxl_n and one register, so
  it sees it at the first clk_fab edge after the pin falls, inside the eight edges that the interface allows. Responses
  already taken from the completion FIFO into the B buffer keep their status, so a write whose D2H Data the host sampled
  before the reset, or which was in flight then (its GO_WritePull sampled before the pin fell), may still be answered
  OKAY. The flush answers every other open write with SLVERR.
* Ring. Ring registers return to their reset values (every stream enabled), and the enable synchronisers follow within three
  fabric cycles.

Since release 1.1 the ring node also watches the link reset, through its own synchroniser of rst_cxl_n and one register on
clk_ring. From the second clk_ring edge after the pin falls, STATUS bit 0 reads 0, and a flag that the node sets at its
first snapshot after the reset ends keeps it at 0 until then. The snapshot from before the reset can otherwise still show
the link up. The two registers of the synchroniser are not scanned, like every reset synchroniser, since their set and
clear come from the pin. The register and the flag join chain 7 with the other clk_ring registers, since chains never mix
domains. The interface (Register ring) gives the bounds.

No port accepts a transfer while the logic behind it is in reset. The Beaver-DCOH interface (Resets) gives what each reset
shows at the ports.

Link handshake
~~~~~~~~~~~~~~

After a link reset the link side must not read the queue until the fabric side has flushed, and the fabric side must not
accept until the link side is up.

Link side, after its reset:

1. ``link_up`` is low. Wait until the synchronised ``fab_ready`` is low, then until it is high.
2. Set ``rd_ptr`` and ``free_ptr`` to the synchronised ``wr_ptr``, which drops every queued write, and clear the read-done
   vector.
3. At the next edge, set ``link_up``. The queue is read only while ``link_up`` is set.

Fabric side, with states RUN, FLUSH and READY:

1. In RUN, a low synchronised ``link_up`` moves it to FLUSH, and so does the link reset as seen in the fabric domain.
   ``fab_ready`` falls and nothing is accepted.
2. In FLUSH, it drains the writes already in its skid buffers and answers them and each stream's other ``live`` writes with
   SLVERR in stream order, through the response buffer to B. Once the link reset has ended and every answer is in the
   buffer, it sets the completion read pointer to the synchronised ``cpl_wr_ptr``, which discards the FIFO, and clears
   ``outstanding`` and ``live``.
3. In READY, ``fab_ready`` is high and nothing is accepted yet. A high synchronised ``link_up`` moves it to RUN.

Power-up, with both resets, starts in FLUSH with nothing to answer. The flush ends once its answers are in the fabric
side's response buffer, which holds five responses (four entries and the B output register), so the link side can come up
with up to five of them still waiting on B. Later responses queue behind them, and the limit of 128 unanswered writes
counts them. With BREADY low and more to answer than the buffer holds, the flush, and with it the link side, waits until
the fabric takes responses.

Pulse width
~~~~~~~~~~~

Each reset pin must be held low for at least 16 cycles of the slowest clock that watches it. The Beaver-DCOH interface
(Resets) gives the figures. The asynchronous assertion makes a short pulse reach every domain that watches the pin, so the
rule is not there to catch the pulse. It gives the synchronous logic of the slowest domain a reset that lasts many edges and
gives the testbench one width to apply at every phase. A glitch shorter than the synchroniser cell's own minimum pulse width
(about 50 ps at the slow corner) is outside the specification.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 13 23 14 20 30

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - path inside the block
   * - clk_cxl
     - link PLL
     - 0.8889 ns
     - 25 / 8 ps
     - u_occ_cxl, then the tree
   * - clk_fab
     - fabric PLL
     - 1.0 ns
     - 30 / 8 ps
     - u_occ_fab, then the tree
   * - clk_ring
     - chip ring clock
     - 5.0 ns
     - 150 / 8 ps
     - u_ring_clk_mux, then the tree
   * - clk_scan
     - tester, shift only
     - 10.0 ns
     - 300 / 8 ps
     - the three clock muxes

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - each domain on its own pin
   * - shift
     - 1
     - 1
     - every domain on clk_scan
   * - capture
     - 1
     - 0
     - two pulses at the PLL period on clk_cxl and clk_fab, clk_ring from its pin

The 1.25 GHz grade runs clk_cxl at 0.8 ns from the same link PLL, through the same controller, with every other clock,
uncertainty, mode and port delay unchanged and every crossing bounded to 0.8 ns. It is built from release 1.1's sources
without change (release 1.5 adds ECO 3), in the same outline, pins, grid and bumps, so that it fits the same slot. Its constraints are the files
of ``constraints/grade_1250``, and its budgets and plan are under `1.25 GHz grade`_.

Clock controllers
~~~~~~~~~~~~~~~~~

Each controller passes its PLL clock through one clock gate (an SLVT ICG) and then a NAND-NAND clock mux to clk_scan, with the
mux select ``test_mode & scan_en``. The functional and capture clocks take the same cells, so insertion and skew are the same
in both modes. The gate enable is ``!test_mode`` or the capture window.

In capture, the fall of ``scan_en`` is synchronised to the PLL clock, and a small counter then opens the gate for exactly two
PLL cycles, which gives a launch and a capture pulse at the PLL period. The counter is loaded while ``scan_en`` is high, so it
needs no reset. The gate's own test-enable pin is tied low, because tying it to ``scan_en`` would add a third pulse. The ring
domain has only the mux and runs from its own pin in capture.

The flow's constraints leave ``test_mode`` and ``scan_en`` free, so every clock reaches its registers through the gate in the
flow's timer. The sign-off modes fix them by case analysis.

Scan chains
~~~~~~~~~~~

Chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` and shift on clk_scan. Each chain holds flops of one domain, five for
the link domain, two for the fabric domain and one for the ring, since the link side holds about 70% of the flops.
No chain ends on the first stage of a synchroniser. The controllers' flops and the reset synchronisers are not scanned.
``scan_en`` has its own buffer tree. The chain lengths come from scan insertion and are recorded in the run records.

Protocol models
---------------

The snoop, GO and replay rules were model-checked in Murphi before the tracker, GO and snoop RTL was written. Both models
have three trackers, two streams and two line addresses. The message model has a host with a bounded pool of pulls that may
hold D2H Req credits until data arrives, and unordered H2D Req and H2D Rsp channels. The pipeline model follows the
planned staged pipeline cycle by cycle: allocation with the same-line compare, issue with the kept credit, two GO slots,
stream heads, the oldest-first release, the release pipeline, and the snoop compare and mark.

Both check that every accepted line reaches the host once with real data and in stream order, that one D2H Data follows each
GO_WritePull, that no CQID and no line has two requests outstanding, that nothing deadlocks, and that every write completes
once the host stops snooping its line.

The pipeline model also has the two shortcuts that were added to the RTL later, to reach the fabric rate with 48
trackers: the direct release of a lone stream head in its GO cycle, and the issue of a new command in its allocation cycle.
It has ECO 3's order of D2H Data messages, lines ahead of bogus answers, with two differences: it takes bogus answers
lowest index first, and it removes a hit entry from the order at once. The message model has no time, so the two paths
are one step there. The models' results, their writer's decisions and what each model leaves out are in the notes beside
them (Protocol models).

Host assumptions
----------------

The design relies on three host behaviours. The Beaver-DCOH interface (Link side, Host assumptions) states them for the
testbench.

* The host returns D2H Req credits and sends GOs without waiting for other requests' data, with up to TRACKERS pulls open.
  A host that returned credits only when data arrived could otherwise leave a stream head with no credit while a later write
  of its stream holds the last one.
* A host that snoops a line in every window between request and GO replays that write for as long as it does so. The models
  check that every write completes once the snoops stop.
* The host drops the payload of a D2H Data with Bogus set. CXL defines Bogus for evict data only, so its use on ItoMWr and
  WrCur pulls after a snoop is an assumption.

Floorplan
---------

Die size
~~~~~~~~

The outline is W by 2W. The core keeps a margin m = 1.08 um (four rows) inside the die on every side. The synthesised
netlist of run 04 (48 trackers) has 6,951 um2 of standard cells, and 7,751 um2 once every scanned flop takes its scan
twin, which is the figure the floorplan uses. The ten macros take 10 x 8.36 x 33.6 = 2,809 um2. At 52% starting
utilisation, counted over the core less the keep-out, the core needs (7,751 + 2,809) / 0.52 = 20,308 um2 outside the
keep-out, whose share of the core is (24 - m)\ :sup:`2` = 525 um2. Then

   (W - 2m) (2W - 2m) = 20,308 + 525 = 20,833 um2, W = 103.684 um.

W is rounded to the nearest whole number of 1.08 um steps, which keeps rows and sites whole and the starting utilisation
within half a step of the target. The die is then 103.68 x 207.36 um (96 steps) and the core 101.52 x 205.20 um. The
utilisation is 10,560 / (20,832 - 525) = 52.0%. The floorplan script repeats this calculation from the synthesised
netlist, and the die was fixed from it at RTL freeze. The figures here are derived from the synthesised netlist and the
cells' LEF sizes. The placed and routed outlines are in the run records, and the first placement there was made at 64
trackers.

Regions
~~~~~~~

Two columns of five macros stand back to back 0.19 um (four M4 tracks) above the keep-out's top edge, as far west as the
fabric logic allows. The gap is there because the memories' lowest pins lie too near the keep-out's M4 blockage for the
router to reach them. A column is 5 x 33.6 = 168 um tall, from y = 24.19 um to 192.19 um, 14.09 um below the core's top.
Each column has a pin channel of 7 um at its pin face for escape routing and hold cells, kept free for the global placer
by a soft blockage.

The floorplan script sizes the fabric strip for a density of 55% from the cells of the clk_fab domain. It finds them
through the clock network, not by name: the registers that clk_fab reaches through its controller, and the logic in
front of their inputs back to other registers, macros or ports. In run 05 these are 7,551 cells of 1,644 um2 after scan,
and the other 6,094 um2 count as link logic. Run 04 counted only the cells named under u_axi (1,094 um2, registers only,
since the flat netlist keeps the hierarchy in register names alone), which left the strip too narrow. The region
densities are measured at placement:

.. list-table::
   :header-rows: 1
   :widths: 22 38 16 24

   * - region
     - extent (x, y in um)
     - area um2
     - density at placement, run 04 / run 05
   * - fabric logic
     - 1.08 to 17.79, 24.19 to 206.28
     - 3,036
     - 57% / 47%
   * - west pin channel
     - 17.79 to 24.79, 24.19 to 192.19
     - 1,181
     - 7% / 10% (hold cells, buffers)
   * - macro columns
     - 24.79 to 41.51, 24.19 to 192.19
     - 2,809
     - macros
   * - east pin channel
     - 41.51 to 48.51, 24.19 to 192.19
     - 1,342
     - 11% / 15% (hold cells, buffers)
   * - link logic
     - 48.51 to 102.60 at full height, and 24 to 48.51 below the columns
     - 11,100
     - 54% / 56%
   * - keep-out
     - 0 to 24, 0 to 24
     - 525 in the core
     - none

Run 04's extents were narrower in the fabric strip (1.08 to 12.17 um), so its figures are of regions 5.6 um further west.
The strip of 14.09 um above the columns (about 430 um2) joins the rows on both sides and takes cells of either region.
With the columns placed east of the keep-out instead (the west channel starting at x = 24), the link logic would get about
49.0 x 207.4 = 10,150 um2 and reach 66%. That is the imbalance that this placement avoids.

Rows that reach the keep-out start again at its east edge, so every row is at least 24 um long. Rows shorter than 14 um
beside a macro or the keep-out are removed when the rows are cut around them, because they would get no tap. Density is
checked at placement and overflow at the first global route.

Macros
~~~~~~

The western column holds u_data_ram[0..3] and u_cmd_ram[0] and faces west (orientation R0). The eastern column holds
u_data_ram[4..7] and u_cmd_ram[1] and faces east (MY). Data macros k and k + 4 share a row, with data 0 and 4 at the top, and
the command macros share the bottom row just above the keep-out. Each macro then has one port near the logic that drives or
reads it and one port that crosses the columns once on M6. The macros block M1 to M4 only, so M5 to M7 pass over them. The
columns' bottom edge is on the M4 pitch, so every macro pin sits on a track.

Per 33.6 um row, M6 offers 33.6 / 0.064 = 525 tracks across the columns. The crossing signals are 64 read data bits of the
western macro, 64 write data bits of the eastern one and about 20 address and enable bits, 148 in all, 28% of the tracks
before the power straps take their share.

Pins
~~~~

Pins on the west and east edges are on M4 and pins on the north edge on M5, both at a 48 nm track pitch, with at least two
tracks (0.096 um) between pins. M6 and M7 stay free for the nets that leave the pins. The line data pins of both long edges
are placed beside the macro row that holds their bits, 128 bits per 33.6 um row, which takes 12.3 um of each row.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 18 22

   * - edge
     - signals
     - pins
     - usable length
     - length taken at 0.096 um
   * - west
     - AXI, clk_fab, rst_fab_n
     - 662
     - 183.4 um above the keep-out
     - 63.6 um, 35%
   * - east
     - D2H Req, Rsp, Data, H2D Req, Rsp, clk_cxl, rst_cxl_n
     - 735
     - 207.4 um
     - 70.6 um, 34%
   * - north
     - ring, test, clk_ring, rst_ring_n
     - 109
     - 103.7 um
     - 10.5 um, 10%

On the west edge, clk_fab and rst_fab_n sit just above the keep-out, near the fabric PLL, and the other AXI pins beside the
command row. On the east edge, clk_cxl and rst_cxl_n sit at mid height and the other CXL pins below the data rows. On the
north edge, the fabric chains sit over the fabric strip, the test controls over the columns and the ring pins at the west end
of the link region.

Timing budgets
--------------

The budgets below are at the slow corner, with about 90 ps from clock to output and 40 ps setup for a scan flop, read from
the kit's slow Liberty at a moderate load. Figures through the SRAMs rest on the typical-only view and are estimates. The
input and output delays left to the chip are 400 ps on the AXI pins, 440 ps on the CXL pins and 2.0 ns on the ring. They are
counted from the mean clock arrival at the registers, so the insertion delay does not come out of them. Every port but
BREADY, the static test controls and the clocks has a flop next to it. Drivers are BUFx2_ASAP7_75t_R and loads 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - path
     - derivation (ps)
     - left for logic and wire (ps)
   * - AXI input to its register
     - 1000 - 400 - 30 - 40
     - 530
   * - AXI output from its register
     - 1000 - 400 - 30 - 90
     - 480
   * - BREADY to the B register enable
     - 1000 - 400 - 30 - 40
     - 530
   * - CXL input to its register
     - 889 - 440 - 25 - 40
     - 384
   * - CXL output from its register
     - 889 - 440 - 25 - 90
     - 334
   * - ring input and output
     - 5000 - 2000 - 150 - 90
     - 2,760
   * - fabric register to SRAM write pins
     - 1000 - 30 - 90 - 50 (SRAM setup)
     - 830 less the macro clock lead
   * - link register to SRAM read address
     - 889 - 25 - 90 - 50
     - 724 less the lead
   * - SRAM read data to D2H Data register
     - 889 - 25 - 227 - 40 (estimate)
     - 597 plus the lead
   * - snoop compare and mark
     - 889 - 25 - 90 - 40
     - 734
   * - GO match and age list entry
     - 889 - 25 - 90 - 40
     - 734

The requirements name the snoop fanout and the 512-bit line as risks. These and the other tight paths are worked through
below, and every figure in this list is an estimate.

* SRAM read data to the east edge. In the run 05 floorplan the line from the western column travels about 79 um (from its
  pin face at x = 24.8 to the east edge), from the eastern column about 62 um. On M5 to M7 with repeaters this costs a few
  tens of picoseconds for every 20 um at the slow corner, far inside 597 ps.
* Snoop compare. Each of the 46 address bits fans out to 48 comparators spread over the link region. We expect about 150 ps
  for the fanout tree and its wire, 30 ps for the XNOR, about 100 ps for the 46-input reduction in three levels and about
  60 ps for the qualification and the next state, about 340 ps against 734 ps. The same compare in allocation starts from
  the command register and has the same budget.
* GO match. The CQID decode of both slots, the match against the trackers that wait for a GO and the entry into the age
  list take about ten levels, well inside 734 ps. A release from the list takes the oldest entry from a register, and the
  SRAM read address comes straight from it. A direct release selects the read address from the GO slot's registered CQID
  through the slot decode, which we estimate at 350 to 450 ps of the 724 ps to the SRAM's address pins.
* Macro hold. The SRAM needs 50 ps hold at every corner, since its view is typical only. A fast-corner flop gives about 40 to
  47 ps from clock to output. A modest lead of the macro clocks, within the 80 ps skew target, covers part of it, and hold
  cells placed in the pin channels cover the rest. Each macro has 80 data, address and enable inputs that need hold (the
  mask is tied). At two hold buffers on each of these 800 pins the cells take about 130 um2, about 6% of the two channels.

Synthesis and placement results for these paths are recorded in the run records.

Power grid
----------

The grid is sized from the power of the workload on the run 04 layout, 85.6 mW at the typical corner, of which 58.7 mW
is in the ten SRAMs (5.9 mW each, 8.4 mA at 0.7 V) and 27 mW in the logic. Each rail carries 123 mA. The SRAMs put 84 mA
into the 16.7 x 168 um of the macro pair, about 30 uA/um2, while the logic draws about 2 uA/um2. The macro pair is
therefore the grid's main load.

Sign-off feeds each rail at bumps on a fixed 40 um array, each joining 16 um of an M9 strap of its rail, and judges the
drop at the typical corner with the kit's resistances. These are high on every layer, 0.4 ohm per square on M7 to M9,
6.3 ohm for one V8 cut and 8.2 ohm for one V6 or V7 cut. The budget is 3% of 0.7 V, 21 mV per rail, which we split in
three equal parts:

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - part
     - budget
     - sized by
   * - M9 and M8 mesh, bumps to M7
     - 7 mV
     - strap width and pitch, V8 arrays
   * - M7 to M5 straps and their vias
     - 7 mV
     - M7 pitch over the macros, V6 and V7 arrays
   * - macro feeds and cell rails
     - 7 mV
     - M5 straps over the macros' M4 bars, M1 and M2 followpins

Bumps. The VDD array starts at (31.5, 14) um and the VSS array at (34, 34) um, so each rail has one bump column over the
macro pair and one 40 um east of it, five bumps a column. Ten bumps feed each rail, 12 mA each on average and about 17 mA
for a bump over the macros. The array is fixed before the grid, and the M9 straps are laid under it. ``make bumps`` places
the bumps and fails when one lies on no M9 strap of its rail. A bump over the keep-out would feed the PLL and is left out.

M9 and M8. The kit allows 2 um at most on these layers, with 1 um spacing beside wide wires. Straps of 1.5 um on a 5 um
pitch for each rail, VDD and VSS alternating 2.5 um apart, give 1.3 ohm per square for each rail and layer, against
10 ohm per square for the earlier 1.6 um straps on a 40 um pitch. A bump's 17 mA spreading from its 16 um of strap into
that mesh out to the 20 um between bump columns drops about (1.3 / 2 pi) x 17 mA x ln(20 / 4), or 6 mV. Each M8 and M9
crossing holds about 170 V8 cuts on a 0.114 um pitch, so the three crossings under a bump add under 0.3 mV. M8 and M9
carry no signals, so their density costs no routing.

M7 to M5. With an M8 strap every 5 um, no M7 strap carries current further than 2.5 um. Over the macros the M7 straps
stand on a 4.18 um pitch, so the 84 mA of the macro pair passes about 140 crossings of M7 and M8 for each rail, 0.6 mA a
crossing, under 0.3 mV through the V7 arrays. M6 (0.288 um on 5.4 um) and the macro grid's M5 (0.12 um on 1.08 um) take
it to the macros' M4 bars, which M5 meets every 0.77 um. We estimate 2 to 3 mV for these levels. Over the logic the
earlier M5, M6 and M7 straps stay as they were, since the router needs their tracks.

Cell rails. The M1 and M2 followpins reach a via stack to M5 every 5.4 um, and at 2 uA/um2 their drop is under 0.5 mV.

Before routing, ``make grid-drop`` solves the grid of the clock-tree stage's layout with OpenROAD at the same resistances
and bumps as sign-off, with each cell's power from a vectorless estimate at the typical corner, and fails above the limit.
At 0.1 toggles per clock the estimate gave 84 mW on run 04's routed layout, where the workload gave 85.6 mW. Its figure only guides the design, and the drop is judged by
sign-off. In the grid study of the run 05 record, on run 04's database and power, the new grid gave 0.88% on VDD and
0.83% on VSS, where the old grid gave 16.1% and 10.7% with 3 mW added to each SRAM.

The block is implemented as one level, so the whole 3% is spent inside it, measured from the bumps. In a hierarchy the
chip's budget must be shared between the levels, since their drops add, and the drop in the chip's own grid up to the
bumps is outside this budget.

Clock trees
-----------

Each controller sits at its domain's sink centroid, and each clock pin has a repeater. Trees are built from SLVT buffers on
M5 to M7. Skew must stay within 80 ps in each domain, with the macro clock lead inside that figure. Insertion from the pin must
stay within 350 ps in functional and capture modes, which take the same cells. The parts below are budgets, estimated from
the kit's slow Liberty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - part (ps)
     - clk_cxl
     - clk_fab
     - clk_ring
   * - pin wire with its repeater
     - 45
     - 45
     - 45
   * - controller (SLVT gate and mux)
     - 100
     - 100
     - 40 (mux only)
   * - tree
     - 200
     - 170
     - 100
   * - total
     - 345
     - 315
     - 185
   * - margin to 350
     - 5
     - 35
     - 165

The SRAM clock pins are taken off their nets before the trees are built, so that the tree builder balances the registers
alone, and each pin is then hung on its domain's tree through a repeater of its own (BUFx12f). The repeater stands at the
tree net whose arrival, with the repeater and its wire to the macro pin, comes nearest to 5 ps ahead of the registers'
mean at the slow corner, among the nets that pass within 120 um. The wire is priced at 0.7 ps/um. Once the repeaters
stand, the stage reads each pin's arrival and the registers' mean again. For two rounds a pin more than 12 ps off its aim
moves to another net, and for up to four more a pin more than 6 ps off takes the next smaller or larger repeater. The
lead keeps the macros inside the 80 ps skew window with the derates, while hold cells give the SRAM inputs their 50 ps
of hold. Runs 05 and 06 aimed at 20 and 15 ps. The lead was cut to 5 ps when the clock check, timing the routed layout
with its extraction, found too little of the 80 ps window left at 15 ps. At 5 ps clk_cxl spreads over 75.3 ps with the
macro pins on the routed layout of runs 07 and 08.

In run 04 the repeaters were priced at half their real wire delay (0.5 against 0.9 ps/um after a BUFx8) and only nets
within 45 um were tried. The western column's read clocks face away from the link tree, so only late leaf nets lay
within reach, and they arrived up to 24 ps after the registers' mean, where the plan gave them a lead. clk_cxl then spread
over 93 ps. ``make cts`` and ``make clock-check`` report the skew and insertion of each domain with the macro pins
included, at the slow and the fast corner, in functional and capture mode, and the latter fails above the targets.

The longest pin wire is clk_fab's, from the pin just above the keep-out to the fabric centroid at about (6, 116), which
is about 98 um long. On M7 (12.5 ohm and 0.147 fF per um) that is 1.2 kohm and 14 fF, about 7 ps of wire delay, plus
about 35 ps for an SLVT BUFx4 driving it at the slow corner, 42 ps in all. The link tree has the most sinks and the
thinnest margin, so its insertion was measured at the clock-tree trial on the first placement (run 02), from each pin at
the slow corner with derates, in functional and capture modes. In shift, clk_scan reaches all three trees through the
muxes from the north edge. Shift runs at 100 MHz, so its insertion matters only for hold, which sign-off checks in that
mode.

Cells
-----

Logic uses RVT and LVT cells. SLVT cells are used for the clock trees, the controllers and where timing repair needs them,
and must stay at or below 32% of all cells. Every flop is a scan flop except the reset synchronisers and the controllers'
flops. The SLVT share is measured after routing and recorded in the run records.

1.25 GHz grade
--------------

The grade keeps the floorplan, macros, pins, power grid, bumps, clock structure and flow settings of release 1.1, and the
floorplan script builds the same die from the grade's netlist. Only the link period changes, from 888.9 to 800 ps, so
each budget on clk_cxl loses 88.9 ps. Budgets that do not touch clk_cxl are as in `Timing budgets`_. The figures of the
trial are from run 10, at the slow corner with scan flops, clock gates, 5% derates and the locked uncertainty.

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

The budgets are derived as in `Timing budgets`_, with about 90 ps from clock to output and 40 ps setup for a scan flop.
The read access budgeted there (227 ps, where the typical view gives 218 ps) carries the 10% derate that the
constraints give the macro, 250 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - path
     - derivation at 800 ps (ps)
     - left at 800 ps (ps)
     - left at 888.9 ps (ps)
   * - CXL input to its register
     - 800 - 440 - 25 - 40
     - 295
     - 384
   * - CXL output from its register
     - 800 - 440 - 25 - 90
     - 245
     - 334
   * - link register to SRAM read address
     - 800 - 25 - 90 - 50
     - 635 less the lead
     - 724 less the lead
   * - SRAM read data to D2H Data register
     - 800 - 25 - 250 - 40
     - 485 plus the lead
     - 574 plus the lead
   * - snoop compare and mark, GO match
     - 800 - 25 - 90 - 40
     - 645
     - 734
   * - crossing, flop to synchroniser
     - 800 - 90 - 40, latency ignored
     - 670
     - 759
   * - reset pin to each synchroniser
     - 800
     - 800
     - 889

The CXL pins lose the most, since the 440 ps outside the block stays fixed while the period shrinks. The link inputs
keep 77% of their budget and the outputs 73%, where the internal paths keep 88%.

The bound of one link period does not by itself keep a Gray pointer that is written on clk_cxl safe, and this holds at
888.9 ps as well. Two bits that change at successive link edges, the first on a path near the bound and the second on a
short one (hold is not checked), reach the reading synchronisers only about the difference of the two paths apart, and
launch and capture skew can close that gap, so one sample could read both changes at once. The changes stay apart when
the bound is below 800 + 40 (fastest clock to output) - 80 - 80 (skew in each domain) - 50 (sampling window), about
630 ps. The grade's constraints therefore bound each bit of ``cpl_wr_ptr_gray`` and ``q_free_ptr_gray`` to 600 ps
into clk_fab (``constraints/grade_1250/crossings.sdc``), inside the specification's 800 ps (review row G1). On the
grade's routed layout each bound matches the eight paths of its pointer, and their data arrives by 179.7 and 183.1 ps
at the slow corner, latency ignored (``make grade-gray-bound``, run 13); under the 800 ps bound alone the same paths
arrived by 176.7 and 177.8 ps, and on release 1.0's layout by 173.2 and 158.0 ps, which ECO 1 leaves as they were.
Neither release nor the grade comes near the case. The plan had first given 415 ps and 418 ps here; those were the
pointer registers' slowest paths of any kind, which are scan links to other clk_cxl registers counted with their clock
latency, not the crossing. The fabric's ``q_wr_ptr_gray`` changes at most once per 1,000 ps, and its bound of 800 ps
leaves the gap wide enough (205.7 ps of arrival on the grade).

A synchroniser on clk_cxl has 645 ps to settle in place of 734 ps, so its mean time between failures falls by a
factor of about e^(88.9/tau) x 1.11 for a settling constant tau. The kit gives no tau for its flops, so no figure is
derived here, for 1.1 or for the grade.

Clock trees and hold
~~~~~~~~~~~~~~~~~~~~

The skew limit of 80 ps is a tenth of the grade's period, and the trees do not depend on the period. On 1.1's routed
layout clk_cxl spread over 75.3 ps with the macro pins, 4.7 ps inside the limit, and the grade's first routed layouts
gave 74.4 and 74.9 ps (run 13). The early end of that window was memory read clocks, the latest pin a tracker
register, and the registers alone spread over about 57 ps. Each early read clock hangs on a repeater 44 to 69 um away,
and the placement estimate that places the repeaters prices such a wire about 0.4 ps per um above its routed delay:
on the first layout the three such pins came out 19 to 29 ps earlier once routed than the clock-tree stage had them,
and the seven within 15 um of their repeaters 1 to 6 ps earlier. The grade therefore trims on the routed layout: its ECO stage gives each memory clock pin that arrives
before every register of its domain a buffer beside it, sized so that the pin comes nearest the registers' mean, and
only where that is nearer and no later than the latest register (``memory_clock_trim`` in ``flow/grade_1250.tcl``).
On the grade's layout five read clocks were 15 to 26 ps early and took a buffer; five write clocks were 1 to 4 ps
early, and a buffer would have taken four of them past the latest register, so only one took one. clk_cxl then spreads
over 56.6 ps at the slow corner (23.4 ps inside the limit) and clk_fab over 52.8 ps as before, and every memory input
keeps at least 24.5 ps of hold at the fast corner (read addresses 56.0 ps and more), against the 10 ps asked. The lever
that the plan held back, a memory clock lead of 0 ps in place of 5 ps, was tried first together with a correction of
the estimate in the clock-tree stage, and moved other repeaters onto late tree nets (run 13).

Insertion stays about 297 ps at the slow corner, 53 ps inside the 350 ps limit, since the controller and the tree are
the same cells. Port budgets count from the mean arrival, so insertion does not come out of them.

Hold is checked at the fast corner and does not depend on the period. The trial's routed layout had 17.0 ps at the
fast corner on the router's extraction (1.1's sign-off: 16.0 ps), and every SRAM input had 19.5 ps at the clock-tree
stage. Hold cells are therefore placed as in 1.1.

Cells and power
~~~~~~~~~~~~~~~

SLVT cells stay at or below 32% of all cells. The trial used 3.68% of 57,221 cells, against 3.96% in 1.1, so repair has
about 15,000 cells of room before the limit. In 1.1's sign-off power run the SLVT cells leaked about 3 nW each at the
typical corner, so even a full use of the limit adds well under 0.1 mW there, and under 1 mW at the slow corner, against
85 mW of total power. The leakage of the SRAMs (1.3 mW) stays the largest part.

Dynamic power on clk_cxl rises with its rate, since every clk_cxl register and the read ports of the SRAMs are clocked
11% more often while the workload moves the same lines. The grid-drop estimate (0.1 toggles per clock) gave 90.0 mW on
the trial's clock-tree layout, against 84.2 mW on 1.1's, and a static drop of 0.79% on VDD and 0.94% on VSS on the same
grid and bumps. The limit is 3%, so the grid stays as it is. Sign-off judges the drop at the workload's activity.

Test modes
~~~~~~~~~~

Shift runs on clk_scan at 100 MHz as before. In capture, controller A passes its launch and capture pulses at the PLL's
800 ps, so capture paths have the functional budgets above, and both modes take the same clock cells. The
capture-pulse simulation takes the link period from the design description of the configuration it checks
(``make grade-capture-pulses``). At 800 ps the free-running scan clock of its functional window meets link edges in the
same time step, so a rise that meets both sources counts as the one the mode selects. The capture power of the worst
pulse pair is expected to rise by about 11% over 1.1's 86.4 mW, to about 96 mW, which moves the drop from 0.87% to
about 1%.

Trial and levers
~~~~~~~~~~~~~~~~

The trial synthesised 1.1's sources at 800 ps and placed them with 1.1's settings. Every path class met, at placement
with ideal clocks and after the clock-tree stage. The same flow was run on through the routing and ECO stages for
information, and every class still met on the router's extraction:

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 16 22

   * - class
     - placed (ps)
     - clock trees (ps)
     - routed (ps)
     - lever held back
   * - arbiter (tracker distance and command to issue select)
     - +50.9
     - +48.3
     - +36.5
     - SLVT on the select cone
   * - snoop address compare
     - +58.1
     - +46.2
     - +43.5
     - SLVT on the compare reduction
   * - SRAM reads to the east edge
     - +136.6
     - +138.6
     - +167.4
     - none needed
   * - GO and commit
     - +52.2
     - +35.0
     - +24.1
     - buffering of the u_tracker.bogus_pending net
   * - link ports
     - +125.4
     - +29.2
     - +16.5
     - input buffers placed at the four snoop address copies
   * - AXI ports
     - +190.5
     - +160.0
     - +204.4
     - none needed
   * - crossings at 800 ps
     - +274.2
     - +268.0
     - +275.1
     - none needed
   * - controllers
     - above +300
     - above +300
     - above +300
     - none needed

No endpoint failed in any class, in functional or capture mode, so the total negative slack is zero. The thinnest
class is the link ports, where each h2d_req_address pin feeds its bit in all four copies of the snoop address register,
which the placer spread over about 43 um along the south of the link region. The sign-off command's timing groups,
run once on that routed layout, passed with +20.9 ps on the same path and +11.7 ps of hold at the fast corner (the
ring inputs in shift). No class needs a change of the RTL, so the grade goes ahead on 1.1's RTL, and the next job runs the grade's layout to sign-off
with the levers above held for what sign-off finds.


Compact derivative
------------------

The derivative is release 1.1 (1.0's RTL with ECO 1, clk_cxl at 888.9 ps) in an outline of at most 18,000 um2, 16%
below 1.0's 21,499 um2, with the same keep-out, pin edges and pin order along each edge, modes, clocks and limits. It is
also the production base for later metal-only changes, so it carries spare cells. It is built from 1.1's patched
sources in ``build/compact`` by the stages of 1.0, with 1.0's constraints and the spare flip-flops' clock pins held by
``constraints/compact/spares.sdc``. Every setting that differs from 1.1's stands in ``flow/compact.tcl`` with its cause,
and its sign-off configuration is ``signoff/dcoh_compact.toml``. The figures below are from run 15, whose record gives
the floorplans tried, unless another run is named.

Outline
~~~~~~~

The die stays W by 2W with the core 1.08 um inside it. Rows and sites stay whole when W is a multiple of 0.27 um (five
sites, and 2W a whole number of rows). The largest such W within 18,000 um2 is 351 x 0.27 = 94.77 um, so the die is
94.77 x 189.54 um (17,962.7 um2) and the core 92.61 x 187.38 um. The core less the keep-out's share (22.92\ :sup:`2` =
525.3 um2) is 16,828 um2. The synthesised netlist after scan has 7,748 um2 of cells, and the ten macros 2,809 um2, so

   starting utilisation = (7,748 + 2,809) / 16,828 = 62.7%.

The requirements' 52% would need 20,827 um2 of core against the 17,353 um2 that the outline gives, so the derivative
does not keep it. Its goal is the outline, and the floorplan check holds it to 62.7%. Release 1.1's routed layout held
8,540 um2 of cells and taps, and the spares add about 100 um2, so the derivative is expected near (8,640 + 2,809) /
16,828 = 68% once routed. It measures 67.3% (8,508 um2 of cells and taps).

Macros and regions
~~~~~~~~~~~~~~~~~~

A column of five macros is 168 um tall. Standing 0.19 um above the keep-out as in 1.0, it would end at 192.2 um, past
the core's top at 188.46 um, so some macro must stand beside the keep-out, and its pin channel must then stay east of
x = 24 um, since no wire may cross the keep-out. The macros keep 1.0's rows and orientations: the western column faces
west (R0) with data 0 to 3 and command 0, the eastern one faces east (MY) with data 4 to 7 and command 1.

The macros block M1 to M4, so over them only M6 runs east to west. About 1,260 nets cross the columns, 150 to 200 for
every 20 um of height, against about 210 free M6 tracks once the router's reserve and the grid's straps are taken. In
1.0 the 14 um of rows above the columns, and the rows below them east of the keep-out, took part of that traffic.
Three floorplans were tried:

* A: one stack of five rows hung from the core's top edge, east of the keep-out. It left no rows above the columns,
  and below them the keep-out closes the fabric strip's way round. Global routing overflowed on 184 gcell edges, most
  at the western pin channel between y = 20 and 70 um.
* B: the data rows hang from the core's top edge (y = 54.05 to 188.45 um) and the command row stands on its bottom
  edge (1.10 to 34.70 um), which opens 19.4 um of rows across the columns at the height of the fabric's controls and
  the command memories' ports. Global routing left 2 edges of one track, and detailed routing none. All rows stood
  east of the keep-out (x = 29.11 um), so the strip west of them held about 1,000 link registers and both clock
  controllers, and the fabric strip reached 0.705 against the density check's 0.70.
* C: B's rows, with only the command row east of the keep-out (x = 28.24 um, the first place on 1.0's step of
  0.432 um that leaves its channel clear) and the data rows where the fabric logic sets them (x = 23.49 um, for a
  fabric strip at 55% from y = 24 um to the top), with 4 um pin channels.

C is taken. Release 1.1's density report found its pin channels at 0.136 and 0.169 of their rows' area, and B's 5 um
channels held 0.117 and 0.096 once routed, so 4 um serves. The memories' hold cells, which run 04 sized at about 130 um2
for both channels, take about 10% of C's 1,273 um2 of channel rows. Global placement aims at a density of 0.66, because the cells
take about 61% of the rows that it may use (the channels' soft blockages aside). At 0.70 the rows between the split
columns reached 0.706 on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 14

   * - region
     - extent (x, y in um)
     - rows um2
     - density, final layout
   * - fabric strip
     - 1.08 to 19.49, 24.54 to 188.46
     - 3,017
     - 0.686
   * - data rows' pin channels
     - 19.49 to 23.49 and 40.21 to 44.21, 54.05 to 188.45
     - 583, 537
     - 0.226, 0.190
   * - data rows
     - 23.49 to 40.21, 54.05 to 188.45
     - 2,247 (macros)
     -
   * - rows between the blocks
     - 23.49 to 40.21, 34.70 to 54.05
     - 305
     - 0.678
   * - command row and its channels
     - 24.24 to 48.96, 1.10 to 34.70
     - 153 (channels), 562 (macros)
     - 0.183 (channels)
   * - link region
     - 44.21 to 93.69, full height
     - 9,227
     - 0.648

Pins
~~~~

Each edge keeps 1.0's signals in 1.0's order, at the same 0.096 um minimum pitch on M4 (west, east) and M5 (north), and
the LEF comparison holds every signal pin to its released edge and place in the order. The pins follow the new macro
rows by the same rules: AXI controls beside the command row but never below 24.19 um, where the keep-out ends, so
that they run up to 38.51 um (109 of the 150 fit beside the command row), write data beside the data rows, line data on
the east edge beside the data rows that hold their bits, CXL controls below the data rows, clk_cxl and rst_cxl_n at mid
height, and on the north edge the fabric chains over the fabric strip, the test controls over the columns and the ring
at the west end of the link region. The lower data rows would put 155 line pins below clk_cxl, where 1.0 has 175, so
the data row at mid height spreads its first 47 pins below the clock and the other 81 above it.

.. list-table::
   :header-rows: 1
   :widths: 10 12 34 22 22

   * - edge
     - pins
     - usable length
     - length at 0.096 um
     - share
   * - west
     - 662
     - 165.5 um above the keep-out
     - 63.6 um
     - 38%
   * - east
     - 735
     - 189.5 um
     - 70.6 um
     - 37%
   * - north
     - 109
     - 94.8 um
     - 10.5 um
     - 11%

Timing paths
~~~~~~~~~~~~

The budgets of `Timing budgets`_ hold at 888.9 ps, and with the memory's 10% derate the read data to the D2H Data
register has 889 - 25 - 250 - 40 = 574 ps plus the lead. The floorplan shortens the long paths:

* The 512-bit line runs from the western data column's pin face (x = 23.5 um) about 71 um to the east edge, and from
  the eastern one's (x = 40.2 um) about 55 um, against 79 and 62 um in 1.0.
* Each snoop address bit feeds the four copies of the snoop address register, which the placer spreads over the link
  region, 49.5 um wide in place of 54.1 um.
* The command row stands at the bottom, 20 um below its place in 1.0, beside the keep-out on the west and the CXL
  control pins on the east.

Placement with ideal clocks met clk_cxl with +39.6 ps, and the ECO stage, on the router's extraction, with setup
+35.5 ps and hold +17.3 ps at the fast corner. Sign-off figures are in run 15's record.

Clock trees
~~~~~~~~~~~

The trees are built as in 1.0, from clk_cxl's pin at mid height on the east edge and clk_fab's just above the keep-out
on the west edge. The memory clock pins lie at 32.8 to 186.7 um. Floorplan B's clock-tree stage spread clk_cxl over
64.7 ps with two read clocks on 55 and 60 um repeater wires, which the 1.25 GHz grade found about 0.4 ps per um earlier
once routed, so the derivative takes the grade's trim of memory clock pins on the routed layout. On the final layout
clk_cxl spreads over 61.4 ps, clk_fab over 47.5 ps and clk_ring over 25.2 ps at the slow corner, with
insertion 292.0, 229.9 and 139.7 ps, memory clock pins included, and every memory input keeps 21.1 ps of hold at the fast corner.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is 1.0's, laid over the smaller core, and the bump arrays keep their origins and 40 um pitch, so each rail
still has one bump column over the macro pair. In the shorter die the VDD array keeps five rows (y = 14 to 174 um)
and the VSS array four (y = 34 to 154 um; a fifth row at 194 um would leave the die), so VDD has 10 bumps and VSS 8,
against 10 and 10. The VSS array's top row then stands 27 um below the core's top, and a resistor model of the M8 and
M9 mesh gives about 10.7 mV there against 5.3 mV in 1.0, so the drop of VSS is expected near 1.7% of the 3% limit.
Sign-off measured 0.93% on VDD and 1.54% (10.8 mV) on VSS at 85.06 mW.

Spare cells
~~~~~~~~~~~

Groups of spare cells are made after the chains are stitched and before detailed placement, so none joins a chain or
the clock tree, and detailed placement legalises them with the rest. A group holds one each of NAND2x1, NOR2x1, OR2x2,
INVx1, AOI21x1, OAI21x1, AO22x1, BUFx2 and DFFASRHQNx1 (a flip-flop with asynchronous set and reset), two AND2x2, and
a TIELO and a TIEHI cell. The kit has no multiplexer cell, so the AO22 with the group's inverter serves as one. Every
input is on the group's low tie but the flip-flop's set and reset, which are on its high tie, and every output is open.
The cells are named ``spare_<group>_<role>``, and the combinational ones and the tie nets are kept from repair. The
flip-flops are not, because the clock tree builder stops at a register it may not touch. The spare flip-flops are the
only unscanned flops besides the reset synchronisers and the controllers' flops, and they hold no state.

The groups stand on a 17 um lattice over the rows, clear of the macro columns' span, their pin channels and the
keep-out, which reaches every point of a free square within 12.0 um. A register left more than 12 um from every group
at global placement gets a group beside it. One more group stands beside each clock controller's two-bit pulse counter
(``pulses_left``), whose two AND gates can clear it while ``test_mode`` is low. The counter has no reset, so it starts
unknown in a four-state simulation of test mode. On the final layout there are 73 groups of 13 cells, 949 cells or 1.66% of 57,305, every register within 12.8 um of a group, and the controllers' groups 1.4 and 1.3 um from their counters. The spare check (``make
compact-checks``) lists the groups and fails when one lacks a cell, when a spare is moved into a chain or onto a clock
or signal net, when a register is farther than 15 um from every group, or when a controller's group is farther than
10 um from its counter.

Each spare flip-flop's clock pin is on its tie, so the timer lists it as unclocked. The derivative's constraints hold
those pins at the tie's value by case analysis, with the reason beside it, and the flow's own constraint check, the
hand-off readback and the timing model comparison leave them out for that reason. Sign-off's structure, equivalence,
crossings, clocks and constrained checks need no entry for the spares.

ECO 2: pulse counters cleared outside test mode
-----------------------------------------------

Release 1.4 is release 1.3, the compact derivative, with one metal-only change. Each clock controller's two-bit pulse
counter (``pulses_left``) is cleared on every PLL edge while ``test_mode`` is low, and behaves as before while it is
high. The change re-cuts only masks above the base layers: it uses spare cells that release 1.3 already holds beside
the two counters, and adds, removes, moves and resizes no cell. The RTL change is ``eco/eco2.patch``, applied after
``eco/eco1.patch`` to a copy of the sources, as ECO 1 is. ``rtl/`` stays release 1.0's, and release 1.3's layout
stays as make builds it. The change has its own configuration, ``signoff/dcoh_compact_eco2.toml``, and is built in
``build/compact_eco2``.

Counter states
~~~~~~~~~~~~~~

The counter has no reset. In release 1.3 it is loaded with 2 while the synchronised ``scan_en`` is high and counts down
to 0 otherwise, whatever ``test_mode`` is. It therefore starts unknown, reaches 0 within three PLL edges once
``scan_en`` is low, and is reloaded whenever ``scan_en`` is high, also in functional mode. Its next state, with
``scan_en_sync`` the second synchroniser flop:

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22

   * - test_mode
     - scan_en_sync
     - release 1.3
     - release 1.4
   * - 0
     - 0
     - count - 1, held at 0
     - 0
   * - 0
     - 1
     - 2
     - 0
   * - 1
     - 1
     - 2
     - 2
   * - 1
     - 0
     - count - 1, held at 0
     - count - 1, held at 0

The gate enable is still ``!test_mode | (!scan_en_sync & count != 0)``, so the counter has no effect while
``test_mode`` is low, and the functional clocks are unchanged.

At the block's clocks
~~~~~~~~~~~~~~~~~~~~~

* Functional mode, shift and capture: no change. The capture window still opens for exactly two PLL edges after the
  second PLL edge that sees ``scan_en`` low.
* Test-mode entry with ``scan_en`` low, k PLL edges after a fall of ``scan_en`` in functional mode (edges counted from
  the first that sees it low, clocks high at the fall). The counts below are from the scratch models of the design
  review (ECO 2) and from the bench ``tb/dcoh_occ_tb.sv``:

  .. list-table::
     :header-rows: 1
     :widths: 30 10 10 10 10 10

     * - pulses before the first shift
       - k = 0
       - k = 1
       - k = 2
       - k = 3
       - k >= 4
     * - release 1.3
       - 2
       - 2
       - 2
       - 1
       - 0
     * - release 1.4
       - 2
       - 2
       - 0
       - 0
       - 0

  In release 1.3 the counter holds at entry whatever functional mode left. In release 1.4 it is 0 at entry, but at
  k = 0 and 1 the synchroniser still holds the high ``scan_en`` at the first edge in test mode, so the counter loads 2
  there and the synchroniser's fall then opens a normal capture window. That is a capture triggered by the late
  synchroniser, exactly as the table of counter states gives it, and the change does not remove it.
* Entry after ``test_mode`` and ``scan_en`` have been low for at least three edges of each PLL gives no pulse before
  the first capture in release 1.4, and a four-state simulation of test mode knows the gate enable from entry on. Two
  edges clear the synchroniser when ``scan_en`` has been low since power-up, and the third covers a first stage that
  takes the fall late. One edge is not enough: a synchroniser that powers up holding 1 loads the counter with 2 at the
  first edge in test mode, which gives two pulses. The integration notes ask for ``test_mode`` and ``scan_en`` low from
  power-up through the reset, which covers this.
* Power-up straight into test mode leaves the counter unknown until the first shift, as in release 1.3.

``test_mode`` is static within each mode and changes asynchronously to both PLL clocks. A change inside a PLL edge's
setup and hold window can leave the counter metastable or at either value only when its two candidate next states
differ, that is when ``scan_en_sync`` is high or the counter is not 0:

* Entry with ``scan_en`` low for three PLL edges or more: both next states are 0.
* Entry together with the rise of ``scan_en``, as a tester does before the first shift: ``scan_en_sync`` is still low
  at the entry edge and the counter is 0, so both next states are 0. The counter loads 2 two edges later, while the mux
  already selects clk_scan.
* Entry with ``scan_en`` high for a long time: the gate enable is 0 and the mux selects clk_scan whatever the counter
  holds, and the next edge loads 2.
* Exit from shift or from capture: the gate enable becomes ``!test_mode`` = 1 and the mux selects the PLL clock at the
  same moment, whatever the counter holds. The next edge or the one after clears it.
* Entry at k = 0 or 1 above: only counter bit 1 differs between the two candidates (0 against 2), so the domain sees no
  pulse, two pulses, or a short first pulse if the flop resolves late.

The clock gate itself sees ``test_mode`` through its enable as before. A rise of ``test_mode`` near a PLL rising edge
can cut the last functional pulse short, and this is not changed by ECO 2. The capture-pulse simulation changes
``test_mode`` only while both PLL clocks are low, so this case is not simulated.

Gate-level plan
~~~~~~~~~~~~~~~

Release 1.3 synthesised each counter bit as a ``DFFHQNx1`` flop (``u_occ_cxl.pulses_left[0]$_DFFE_PP_`` and
``[1]``, and the same under ``u_occ_fab``) whose D pin takes the true next state from the controller's logic. The spare
groups ``spare_occ_cxl`` and ``spare_occ_fab`` stand beside them, each with two ``AND2x2`` cells (roles ``and2a`` and
``and2b``) whose inputs are on the group's low tie and whose outputs are open. For each counter bit:

* The next-state net is cut at the flop's D pin and joined to input A of the group's AND gate (``and2a`` for bit 0,
  ``and2b`` for bit 1). Other loads of that net keep it.
* Input B leaves the low tie and joins the ``test_mode`` net that reaches the controller's gate enable in its true
  polarity. The port's net is buffered and inverted twice on its way south, so the stage follows it from the port
  through buffers and inverters, keeps the nets of true polarity, and takes the one with a load nearest the AND gate.
  In release 1.3 that is the net behind the second inverter, which feeds both controllers' gate-enable gates beside
  the groups.
* The AND output drives a new net to the flop's D pin.

The next state of bit i is then ``test_mode & next_i``, which equals the patched RTL for every counter value,
counter value 3 included. Each group's low tie keeps its TIELO cell and the inputs of the group's other cells, so the
other spares stay as they were, and the tie cell drives 20 inputs instead of 24. In all, four next-state nets, the
``test_mode`` net and the two low-tie nets change their pins, and four nets are new.

Layout plan
~~~~~~~~~~~

The ECO stage works on release 1.3's final DEF in three sessions of the router and two steps on the DEF between them:

* Edits: the objects are found by query from the flop and group names, the pins are moved as above, and the M1
  shapes of every pin that a changed net keeps, loses or gains are written out.
* Cut: from each changed net the wire that served only the pins it lost is removed, branch by branch from the lost
  pin's via back to the first point that still leads to a kept pin. The rest of its wire stays as released.
* Route: every other net becomes a special net with its wire shapes, so the router cannot move it, and the router
  joins each gained pin to what is left of its net, on M2 and M3 alone (``eco2_layers`` in
  ``flow/compact_eco2.tcl``).
* Splice: the changed nets' wires go into the edited DEF, and the result is held to the release's DEF. Every
  component must keep its master, place and orientation, pins and grid must stay, and every net but the changed
  ones must keep its wire element for element.
* Checks: the spliced layout is read back, extracted and timed on the counters' paths at each corner in a session of
  its own, and its database, netlist and DEF are written.

The new wires then lie on M2 and M3 with vias V1 and V2, and the cut removes wire on the same layers, so the masks
of V1, M2, V2 and M3 change and every other layer stays as released. The run record and the README give the list
that a layer-by-layer comparison of the two GDS files found. The configuration's ``[frozen]`` table holds ports, pins,
pin order, outline, placement, base layers, clock trees and every layer from V3 up to release 1.3's final DEF. It
leaves out M1 because the check counts each V1 via with its lower metal, although the M1 mask does not change.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

* func: ``test_mode`` is held at 0 by case analysis, so each AND output is the constant 0 and no path reaches the
  counter through it.
* shift and capture: ``test_mode`` is held at 1 and each AND passes the next state. The path from the synchroniser and
  the counter to the counter gains one AND2x2 and a few micrometres of wire on its PLL clock. It is a short path with
  most of the 888.9 ps and 1,000 ps periods to spare, and the added delay only adds to its hold margin at the fast
  corner.
* The flow's constraints time ``test_mode`` against every clock with a zero input delay and no hold check, so the
  layout also times the new path from the pin, as it does the controller's gate enable and mux select.

ECO 3: release order, fabric reset count and D2H Data order
------------------------------------------------------------

Release 1.5 repairs three faults of the sources that every configuration shares, in each configuration that ships:
the 1.125 GHz block (release 1.1), the 1.25 GHz grade and the compact derivative with ECO 2. Each fault comes from
legal input at the ports:

* An error write that takes the tracker of a line released in the cycle in which a snoop to that line is compared was
  marked dead by the registered hit and left the age list without a release. Its stream then stopped. The list and
  its entrants are now marked only while the tracker's own view still holds the hit (Snoops and replays).
* A burst's last beat queued in the first cycle of a fabric reset moved the kept ``wr_ptr``, but its count was lost
  with ``queue_event``. Its completion was then delivered with no write open, and the counts wrapped, which held
  AWREADY low. ``queue_event`` is now kept state (Reset assertion, Kept state).
* Bogus answers of snooped trackers went ahead of every line, so snoops to held lines after a line's GO pushed its
  data past *g* + 4. Lines now go first, and snooped trackers take turns for the cycles that lines leave free (GO and
  release).

The RTL change is ``eco/eco3.patch``, applied after ``eco/eco1.patch``, and after ``eco/eco2.patch`` for the
derivative, to a copy of the sources. It also adds the bench's three directed tests. ``rtl/`` and ``tb/`` stay
release 1.0's, and every earlier release's layout stays as make builds it.

Layout plan
~~~~~~~~~~~

Each configuration is laid out anew by the stages, settings and constraints of the layout that it replaces, in a
folder of its own. The first repair adds a 48-input OR of the trackers' hit views and an AND into each of the 20 marks
of the list and its entrants, the third changes the release and bogus-answer selection and adds a 48-bit turn mask,
and both sit in the GO unit,
whose paths from the H2D Rsp registers are the link side's longest. Releases 1.1 and 1.2 hold no spare cells, and a
change of this size placed by hand among the release logic would cost the margin that the flow's timing repair keeps.
A new run by the committed stages takes minutes, keeps the floorplan, macros, pins, grid, bumps and constraints of
the layout that it replaces, and meets the same limits.

.. list-table::
   :header-rows: 1
   :widths: 22 22 26 30

   * - configuration
     - build folder, make
     - patches
     - frozen start
   * - ``signoff/dcoh_eco3.toml``
     - ``build/eco3``, ``eco3-gds``
     - ECO 1, ECO 3
     - release 1.0's final layout, whose ports, pins and outline ECO 1 kept
   * - ``signoff/dcoh_1250_eco3.toml``
     - ``build/eco3_1250``, ``eco3-1250-gds``
     - ECO 1, ECO 3, clk_cxl at 800 ps
     - the 1.25 GHz grade's final layout
   * - ``signoff/dcoh_compact_eco3.toml``
     - ``build/eco3_compact``, ``eco3-compact-gds``
     - ECO 1, ECO 2, ECO 3
     - release 1.3's final layout, whose ports, pins and outline ECO 2 kept

Each configuration includes the limits of the configuration that it replaces, except the derivative's, which includes
the derivative's own limits: those of ECO 2 add goals of a metal-only change (no cell added, removed, moved or
resized), and the specification's limits in the two files are the same. Each ``[frozen]`` table holds ports, pins, pin
order and outline to its start, so every new layout drops into the slot of the one that it replaces. Cells, placement,
clock trees and every routing layer are new, and so are the derivative's spare cells, which hold the same lattice.
ECO 1's and ECO 2's layout stages stay in the tree with their make targets (``eco1``, ``compact-eco2``), outside ``make
signoff`` and CI.

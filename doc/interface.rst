Beaver-DCOH interface
=====================

The block takes full-line writes from the accelerator fabric on an AXI4 write slave and sends each one to the host as a CXL.cache
ItoMWr or WrCur request, with its data on D2H Data after the host's GO_WritePull. This note states what is seen at the ports and
in the registers. It is the reference for the testbench and the reference model.

Conventions
-----------

* Cycle numbers on the link side count rising edges of clk_cxl. An input is *sampled* at an edge. An output changes just after
  an edge and is *sampled by the host* at the next edge. A latency "pin to pin" is the host's sampling edge minus the block's
  sampling edge.
* Every input except ``axi_bready`` is registered before any logic, and every output comes from a flop.
* Line addresses are 46 bits: byte address bits 51 to 6.
* ``TRACKERS`` is 48. CQID is 12 bits and carries the tracker index in bits 5 to 0, with bits 11 to 6 zero.
* "Reset" of a domain means its pin is low. A domain is *in reset* from the falling edge of its pin until its synchronised
  reset has been released. A reset *ends* at the third rising edge of the domain's clock after its pin rises. With the
  rules under Resets, an access after a fabric reset alone is first taken at the seventh clk_fab edge after the rise of
  rst_fab_n, and the host first samples ``h2d_req_crd`` high at the fifth clk_cxl edge after the rise of rst_cxl_n.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =========  ======================================================================
port               dir  width      meaning
=================  ===  =========  ======================================================================
clk_cxl            in   1          link clock, 1.125 GHz, from the link PLL
rst_cxl_n          in   1          link reset, asynchronous, active low
clk_fab            in   1          fabric clock, 1.0 GHz, from the fabric PLL, asynchronous to clk_cxl
rst_fab_n          in   1          fabric reset, asynchronous, active low
clk_ring           in   1          register ring clock, 200 MHz, asynchronous
rst_ring_n         in   1          ring reset, asynchronous, active low
clk_scan           in   1          scan shift clock, 100 MHz
test_mode          in   1          0 in functional mode, 1 in scan shift and capture
scan_en            in   1          1 in shift, 0 in capture; 0 in functional mode
scan_in            in   8          chain inputs
scan_out           out  8          chain outputs
=================  ===  =========  ======================================================================

AXI4 write slave (clk_fab)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ==============================================================
port               dir  width  meaning
=================  ===  =====  ==============================================================
axi_awvalid        in   1      write address valid
axi_awready        out  1      write address ready
axi_awid           in   4      stream number (0 to 15)
axi_awaddr         in   52     byte address
axi_awlen          in   8      beats minus one
axi_awsize         in   3      beat size code
axi_awburst        in   2      burst type
axi_awuser         in   1      request opcode: 0 ItoMWr, 1 WrCur
axi_wvalid         in   1      write data valid
axi_wready         out  1      write data ready
axi_wdata          in   512    line data, byte k in bits 8k+7 to 8k
axi_wstrb          in   64     byte strobes
axi_wlast          in   1      last beat of the burst
axi_wuser          in   1      the line is poisoned
axi_bvalid         out  1      write response valid
axi_bready         in   1      write response ready
axi_bid            out  4      stream number of the response
axi_bresp          out  2      OKAY (00) or SLVERR (10)
=================  ===  =====  ==============================================================

CXL.cache channels (clk_cxl)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  ===============================================================
port                dir  width  meaning
==================  ===  =====  ===============================================================
d2h_req_valid       out  1      D2H request
d2h_req_opcode      out  5      ItoMWr (00110) or WrCur (00111)
d2h_req_cqid        out  12     tracker index
d2h_req_address     out  46     line address
d2h_req_crd         in   1      one D2H Req credit returned in each cycle it is high
d2h_rsp_valid       out  1      D2H response
d2h_rsp_opcode      out  5      always RspIHitI (00100)
d2h_rsp_uqid        out  12     UQID of the snoop answered
d2h_rsp_crd         in   1      one D2H Rsp credit returned in each cycle it is high
d2h_data_valid      out  1      one 64-byte line
d2h_data_uqid       out  12     UQID of the GO_WritePull answered
d2h_data_bogus      out  1      the payload must be dropped
d2h_data_poison     out  1      the line was written with ``axi_wuser`` set
d2h_data_data       out  512    line data, byte k in bits 8k+7 to 8k
d2h_data_crd        in   1      one D2H Data credit returned in each cycle it is high
h2d_req_valid       in   1      snoop
h2d_req_opcode      in   3      SnpData (001), SnpInv (010) or SnpCur (011)
h2d_req_address     in   46     line address
h2d_req_uqid        in   12     UQID to return in the response
h2d_req_crd         out  1      one H2D Req credit returned to the host in each cycle it is high
h2d_rsp0_valid      in   1      response slot 0
h2d_rsp0_opcode     in   4      GO_WritePull (0101) or GO_ERR_WritePull (1111); others are unexpected
h2d_rsp0_rsp_data   in   12     UQID for the D2H Data
h2d_rsp0_cqid       in   12     tracker addressed
h2d_rsp1_*          in          response slot 1, same fields as slot 0
==================  ===  =====  ===============================================================

Register ring (clk_ring)
~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ==============================================================
port               dir  width  meaning
=================  ===  =====  ==============================================================
ring_in_valid      in   1      a frame is present
ring_in_write      in   1      1 for a write, 0 for a read
ring_in_hop        in   4      nodes still to pass before the target; 0 addresses this node
ring_in_addr       in   6      register address
ring_in_data       in   32     write data, or read data of an earlier node
ring_out_*         out         the frame passed on, same fields
=================  ===  =====  ==============================================================

Fabric side
-----------

Accepting a write
~~~~~~~~~~~~~~~~~

A write is one AW transfer and the W beats up to and including the next beat with ``axi_wlast`` set. It counts as
accepted when both its AW and its last beat have been taken. AW and W are independent
channels, each with a two-entry buffer behind a registered ready, and W beats may lead or lag their AW by any number of cycles.
The slave accepts one write per clk_fab cycle when both channels keep up.

A write is *legal* when ``axi_awlen`` is 0, ``axi_awsize`` is 6, ``axi_awburst`` is INCR (01), ``axi_awaddr`` bits 5 to 0 are
zero, its single beat has ``axi_wlast`` set and all 64 strobes are set, and its stream is enabled in STREAM_EN. Every accepted
write takes one slot of the 128-entry queue and, on the link side, one tracker. A legal write stores its line and is sent to the
host. Any other write is never sent, and completes with SLVERR in its stream's order. Where AWLEN is not 0 the
write still consumes its beats up to WLAST, so the next write pairs with the right beat.

A write takes its stream's enable when both its AW and its first W beat have been taken. It sees a new STREAM_EN value
when that happens 20 ns or more after the ring node samples the frame that writes it, and the old value when it happens
before that sample. In between it may see either value.

``axi_wready`` is low while the fabric side is in reset or within three clk_fab cycles of leaving it, and while the W buffer
is full. ``axi_awready`` is low while any of these holds: the fabric side is in reset or within three clk_fab cycles of leaving it; the
link side is not up (see Resets); 128 writes are accepted and not yet answered on B; the queue has no free slot.

Write responses
~~~~~~~~~~~~~~~

Every accepted write gets exactly one B response, with ``axi_bid`` equal to its AWID. Within one stream, responses come in the
order in which the AW transfers were accepted. Between streams the order is free. BRESP is OKAY for a line answered with
GO_WritePull, and SLVERR for an illegal write, a write to a disabled stream, a line answered with GO_ERR_WritePull, and every
write answered during a link reset.

``axi_bready`` may be held low for any time. The block never drops a response for this, and back-pressure on B never delays
D2H Data (the completion buffer holds 128 entries and at most 128 writes are unanswered).

Link side
---------

Requests
~~~~~~~~

Each legal write is sent as one D2H Req with its opcode, its line address and the CQID of its tracker. Requests leave in any
order, within and across streams, with these rules:

* Same line. Writes to one line reach the host in acceptance order. The host samples a request for line X no earlier than the edge at
  which it samples the D2H Data of the previous accepted legal write to X, so at most one request per line is outstanding. Error writes take no part
  in this rule: they neither wait for nor hold back any write.
* Same CQID. A tracker has at most one request outstanding. The host samples a request on a CQID no earlier than the edge at
  which it samples the D2H Data (real or bogus) that answered that CQID's previous request.
* Credits. The block holds one credit counter per D2H channel, 0 after reset, incremented by each cycle of the channel's
  ``*_crd`` input and decremented by each message sent. The host gives at most 255 credits per channel. The last D2H Req credit
  is kept for a request whose tracker is the head of its stream, so a stream head can always be sent.

GO and data
~~~~~~~~~~~

Both H2D Rsp slots are accepted in every cycle. A GO_WritePull or GO_ERR_WritePull whose CQID names a tracker that has sent its
request and has no GO yet stores the UQID in that tracker. A tracker with a GO is *eligible* when it is the oldest unreleased
write of its stream (the stream head). Error writes are eligible as soon as they are stream heads, take their turn in the
release order like lines, and complete without D2H Data, so they need no D2H Data credit.

One line is released per cycle, and only with a D2H Data credit. Among eligible trackers the one that became eligible first is
released. A GO sampled at edge g makes its tracker eligible at g+1 if the tracker is then its stream head, and a line whose
D2H Data the host samples at edge d makes its successor eligible at d-2 if the successor holds a GO or is an error write.
Trackers that become eligible at one edge go in this order: a GO on slot 0, a GO on slot 1, a line made head by its
predecessor's release, then an error write. The released line is read from the data buffer and sent on D2H Data with the
stored UQID, ``bogus`` 0 and ``poison`` as written. A GO_ERR_WritePull line is sent the same way and then completes with
SLVERR. Exactly one D2H Data message answers every GO_WritePull and GO_ERR_WritePull.

Bogus answers. A GO_WritePull or GO_ERR_WritePull that names no tracker waiting for one is unexpected: a CQID with nonzero upper
bits, an index of 48 or more, a free tracker, a tracker that has not sent its request, or a tracker that already has a GO. It is
answered with one D2H Data carrying its UQID and ``bogus`` 1, and counted in UNEXPECTED_RSP. When both slots of one cycle name
the same tracker, slot 0 is the GO and slot 1 is unexpected. Other opcodes are ignored and counted. Up to 8 unexpected GOs wait
for their answers; more are counted and dropped. The GO of a tracker that a snoop has hit is answered with bogus data too
(see Snoops).

Order of D2H Data. One D2H Data message leaves per cycle, and each needs a D2H Data credit. With a credit, the block sends
in this order of preference:

1. the oldest answer to an unexpected GO,
2. otherwise the eligible line whose turn it is, if no snoop has hit it,
3. otherwise the bogus answer of a snooped tracker. Snooped trackers take turns in index order, starting after the
   tracker answered last.

The host samples a snooped tracker's bogus answer at edge h only if no GO_WritePull or GO_ERR_WritePull was sampled on
either slot at edge h-3, and no line was first in the release order then, one that a snoop had just hit included. An
error write whose turn it is completes without a credit and without data, and a bogus answer may take the credit in
that same cycle. Bogus answers of snooped trackers therefore wait behind lines, and in the
cycle after a GO is sampled they leave the credit to that GO's line. Such an answer, and so the replay of its tracker,
waits for as long as lines are released or a GO is sampled in every cycle. It is sent in the first cycle with a credit in
which neither holds.

Latency bound. Let edge g be the first edge at which all of these hold: the GO has been sampled, the tracker is its stream head
(its predecessor has been released), no older eligible write (line or error write) waits ahead of it (an older eligible line
that a snoop sampled at edge s hits waits ahead of it until edge s+2), and no answer to an unexpected GO waits. If a D2H Data
credit is held from edge g on, the host samples the line's D2H Data at edge g+4 at the latest, 4 cycles pin to pin, inside the
architecture's bound of 5. Bogus answers of snooped trackers do not change this, whether they arise before or after g.

Snoops
~~~~~~

The block starts with no H2D Req credits at the host. After the link side leaves reset it returns 8 credits, one per cycle, and
then one for each D2H Rsp sent. Every snoop is answered with one D2H Rsp RspIHitI carrying its UQID, in snoop order. With a
D2H Rsp credit and no older response waiting, a snoop sampled at edge s is answered at host edge s+3, 3 cycles pin to pin,
inside the architecture's bound of 4. A response that waits for a credit is sampled by the host three edges after the block
samples the credit that it uses. Responses leave one per cycle.

A snoop sampled at edge s *hits* a tracker when the line addresses are equal, the tracker's D2H Req was sampled by the host at an
edge up to s+1, and its line's D2H Data was not sampled by the host at an edge up to s+4. The release is the ordering point: a
line whose release is decided before the hit is marked is ordered before the snoop and is not affected. A hit tracker is
replayed. Its GO, held or still to come, is answered with one bogus D2H Data carrying that GO's UQID, in the order given under
GO and data, and the tracker then sends its request again with the same CQID. A tracker that is waiting to send (new, behind
the same line, or already replaying) is not hit. A second snoop to a replaying tracker changes nothing.

Throughput
~~~~~~~~~~

With the GO latency L (D2H Req sampled by the host to GO_WritePull sampled by the block) and credits always present, the block
sustains one line per clk_fab cycle (64 GB/s) for L up to 50 cycles with GOs on slot 0 and up to 49 with GOs on slot 1.
Beyond that, it sustains 48 / (L + 4) lines per clk_cxl cycle with GOs on slot 0 and 48 / (L + 5) with GOs on slot 1, and
a mix of slots lies between. Writes to one line are serialised: one per about L + 5 cycles.

Host assumptions
~~~~~~~~~~~~~~~~

* The host returns D2H Req credits and sends GOs without waiting for the data of other requests, with up to 48 pulls open.
* The host drops the payload of a D2H Data with ``bogus`` set. The block uses Bogus on ItoMWr and WrCur pulls after a snoop.
* A write completes once the host stops snooping its line. A host that snoops a line in every window between request and GO
  replays that write for as long as it does so. A snooped write's bogus answer, and so its replay, also waits while lines
  are released or a GO is sampled in every cycle (see Order of D2H Data).
* The host sends no H2D Rsp for requests made before a link reset.
* The host sends GO_WritePull and GO_ERR_WritePull only for requests that it has sampled and not yet pulled. Any other is
  unexpected (see Bogus answers), and its answer goes ahead of every line. While an unexpected GO waits in every cycle, no
  line is released and the latency bound's edge g never comes. The lines keep their GOs and their order, and releases
  resume once no unexpected GO waits. Unexpected GOs beyond the 8 that can wait are dropped, and the host gets no D2H Data
  for their UQIDs.
* The host sends a snoop only with an H2D Req credit. The response queue holds 8 entries, one per credit, and a snoop that
  arrives with 8 responses waiting overwrites the oldest of them. That older UQID is never answered and the new one is
  answered twice, so only the number of responses stays right. With 16 waiting the queue reads as empty and none of them
  is answered. Hits and replays are not affected, and the queue is back in order once it has drained.

Resets
------

Each reset pin must be held low for at least 16 cycles of the slowest clock that uses it: 16 ns for rst_fab_n and rst_cxl_n,
80 ns for rst_ring_n. The ring node's synchroniser of rst_cxl_n asserts asynchronously, so 16 ns stays enough for
rst_cxl_n although clk_ring now watches it. At power-up all three are held low together for at least 80 ns while the clocks
run. When rst_cxl_n and rst_fab_n are both applied, the fall of each is at least four cycles of the slower of clk_cxl and
clk_fab (4 ns at the rated clocks) away from the rise of the other, before or after it. The link and fabric domains each
decide from their own copies of both pins whether both resets are asserted, and a fall closer to the other's rise can
make them decide differently. No port accepts a transfer while the logic behind it is in reset. As AXI requires, the
fabric holds its valid signals low while rst_fab_n is low. Inside, every reset pin passes a synchroniser that asserts
asynchronously, so a short pulse is caught, and logic sees the reset only through one more register, so it asserts and
releases at a clock edge.

=========  =====================================================================================================================
reset      what happens when it alone is applied
=========  =====================================================================================================================
fabric     The AXI logic resets. AWREADY, WREADY and BVALID are low from the second clk_fab edge after the pin falls, and
           AWREADY and WREADY stay low until three clk_fab cycles after the reset ends. A fall exactly on a clk_fab edge
           counts as after that edge, and the fabric's valids sampled at that edge still count.
           The queue's write pointer, the completion buffer's read pointer and the per-stream counts of
           unanswered writes are kept. The link side finishes every write already in the queue, and the fabric side drops the
           responses of writes accepted before the reset. This includes a burst whose last beat enters the queue in the
           cycle that ends at the second clk_fab edge after the pin falls. An access in the first cycle after the three
           cycles is accepted.
link       Trackers, credits, counters and the link side of the queue clear. D2H outputs and h2d_req_crd go low from the
           second clk_cxl edge after the pin falls, so the host samples them low from the third edge on. A fall exactly
           on a clk_cxl edge counts as after that edge, so that edge is not counted. The fabric side stops
           accepting, answers every write accepted since the last fabric reset and not yet answered with SLVERR
           in stream order, and empties its crossing state. It sees the link reset by the eighth rising clk_fab
           edge after the pin's fall. Until then it keeps accepting writes (which are then answered with SLVERR)
           and may present responses with their normal status. A write whose D2H Data the host sampled before the
           pin fell, or which was in flight then (its GO_WritePull sampled before the pin fell), may be answered with
           either status, since the host drops all state of a link reset.
           The link side then drops every queued write, so no write accepted before the reset is sent after it, and comes up.
           The fabric side accepts again once it sees the link side up. The block accepts D2H credits from the first
           cycle after the reset ends and returns H2D Req credits from the cycle after that. A D2H credit that the block
           samples at the edge just before the one at which h2d_req_crd is first sampled high counts, and so does every
           later one. An earlier one does not.
ring       Ring registers return to their reset values (every stream enabled). The fabric side follows within three clk_fab
           cycles. ``ring_out_valid`` is sampled low from the third clk_ring edge after the pin falls. Frames sampled on
           ``ring_in`` before the reset ends are dropped, and every later frame passes.
=========  =====================================================================================================================

Register ring
-------------

Frames move through the ring's nodes in a daisy chain, one per clk_ring cycle. A node registers each frame and passes it on two
cycles later with ``hop`` decreased by one (modulo 16): a frame sampled on ``ring_in`` at edge e is sampled from ``ring_out``
at edge e+2. A valid frame that arrives with ``hop`` 0 addresses this node: a write loads the register and is passed on
unchanged apart from ``hop``, and a read is passed on with the register's value in ``data``.
Writes to read-only or unused addresses are ignored, and reads of unused addresses return zero.

Link-side counters reach the ring as snapshots, taken again every few clk_ring cycles, so while the link side runs a read
returns a value at most 16 clk_ring cycles old. Counters are 32 bits, clear on a link reset and wrap.

=======  ==============  ====  ==========  ======================================================================
address  name            type  reset       content
=======  ==============  ====  ==========  ======================================================================
0x00     ID              RO    0xDC010030  bits 31 to 16 block code, 15 to 8 version, 7 to 0 TRACKERS
0x01     STREAM_EN       RW    0x0000FFFF  bit k enables stream k; bits 31 to 16 read 0
0x02     STATUS          RO    0           bit 0 link side up; bits 15 to 8 trackers in use
0x03     LINES_SENT      RO    0           D2H Data messages with real data
0x04     ERROR_WRITES    RO    0           writes completed with SLVERR as illegal or disabled
0x05     GO_ERR          RO    0           GO_ERR_WritePull taken by a waiting tracker
0x06     SNOOPS          RO    0           H2D Req received
0x07     SNOOP_REPLAYS   RO    0           snoops that caused a replay
0x08     UNEXPECTED_RSP  RO    0           H2D Rsp that matched no waiting tracker, or had another opcode
=======  ==============  ====  ==========  ======================================================================

The link side takes no snapshot while it is in reset, but the node can still load one as the reset begins, either the
last capture from before it or zeros, or a mix of the two bit by bit. Since release 1.1 the node watches rst_cxl_n
through a synchroniser of its own on clk_ring and holds STATUS bit 0 (link side up) at 0 from the link reset until its
first snapshot after it:

* A STATUS read whose frame is sampled on ring_in at the second rising clk_ring edge after rst_cxl_n falls, or at any
  later edge while rst_cxl_n is low, returns bit 0 as 0. A read sampled at the first edge can still return 1.
* After rst_cxl_n rises, bit 0 stays 0 until the node has taken its first snapshot after it sees the reset end. That
  snapshot comes by the eighth rising clk_ring edge after the later of the rises of rst_cxl_n and rst_ring_n, with
  clk_cxl at 1.125 GHz and clk_ring at 200 MHz. From then on bit 0 follows the link side, and it rises once the link side
  is up.
* Bits 15 to 8 of STATUS and the six counters are not held. From the fall of rst_cxl_n until that first snapshot each of
  their bits reads 0 or its value in the last snapshot before the reset. Nothing is lost, because the counters restart
  from zero at the link reset and every snapshot after the window is current.

After a ring reset alone, a read sampled in the first eight clk_ring cycles after rst_ring_n rises can return the
snapshot that the node loaded as the ring reset began. Software that reads the counters after a ring reset waits for
those eight cycles. STATUS bit 0 is not affected, because a link reset that meets the ring reset clears the link side's
capture, and one that follows it is held by the synchroniser.

Test modes
----------

=========  =========  =======  ===================================================================================
mode       test_mode  scan_en  clocks
=========  =========  =======  ===================================================================================
func       0          0        each domain on its own clock pin
shift      1          1        every domain on clk_scan; chains shift
capture    1          0        clk_cxl and clk_fab give exactly two pulses at their PLL period after scan_en falls;
                               clk_ring runs from its pin
=========  =========  =======  ===================================================================================

Functional mode after a test begins with the power-up reset, since the registers hold scan or capture data until then.
Each chain holds flops of one domain: chains 0 to 4 clk_cxl, 5 and 6 clk_fab, 7 clk_ring. A chain shifts on the rising edge of
clk_scan and its output changes after that edge.

Beaver-DCOH integration notes
=============================

Beaver-DCOH is a hard block of about 105 x 210 um in ASAP7, one per x16 CXL port. It sits between the accelerator fabric on
its west edge and the CXL link layer on its east edge, with the register ring and the test controls on its north edge. The
fabric clock PLL sits in a 24 x 24 um keep-out at the block's southwest corner. The Beaver-DCOH interface specifies what is
seen at the ports and registers, and these notes cover what the chip needs to place, clock, power and test the block.

The outline is derived from the synthesised netlist at 48 trackers, 104.76 x 209.52 um (Beaver-DCOH specification,
Floorplan), and is fixed at RTL freeze. The outline of each placed and routed run is in the run records.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 20 20

   * - edge
     - signals
     - pins
     - layers
     - clock
   * - west
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``, clk_fab, rst_fab_n
     - 662
     - M4, M6
     - clk_fab
   * - east
     - ``d2h_req_*``, ``d2h_rsp_*``, ``d2h_data_*``, ``h2d_req_*``, ``h2d_rsp0_*``, ``h2d_rsp1_*``, clk_cxl, rst_cxl_n
     - 735
     - M4, M6
     - clk_cxl
   * - north
     - ``ring_in_*``, ``ring_out_*``, clk_ring, rst_ring_n, clk_scan, test_mode, scan_en, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 109
     - M5, M7
     - clk_ring, clk_scan

* West pins stay above the keep-out. clk_fab and rst_fab_n sit next to it, close to the PLL.
* clk_cxl and rst_cxl_n sit at mid height on the east edge.
* The line data pins (``axi_wdata`` on the west, ``d2h_data_data`` on the east) are grouped by the SRAM row that holds their
  bits, so bit order along each edge follows the rows. The LEF gives each pin's place.
* Every input except ``axi_bready`` and the static test controls is registered next to its pin, and every output comes from
  a flop.

The input and output delays that the block leaves to the chip, and the assumed drivers and loads, are in the Beaver-DCOH
specification (Timing budgets). They are counted from the mean clock arrival at the block's registers, which is up to
350 ps after the clock pin. The chip's launching and capturing flops must be clocked to match, or the chip must budget the
difference.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - pin
     - source
     - frequency
     - inside the block
   * - clk_cxl
     - link PLL
     - 1.125 GHz
     - clock controller A, then the link tree
   * - clk_fab
     - fabric PLL in the keep-out
     - 1.0 GHz
     - clock controller B, then the fabric tree
   * - clk_ring
     - chip ring clock
     - 200 MHz
     - scan mux, then the ring tree
   * - clk_scan
     - tester
     - 100 MHz, shift only
     - the three scan muxes

The three functional clocks are asynchronous to each other. Every path between them inside the block goes through the SRAMs,
Gray-coded pointers or two-flop synchronisers, so the chip needs no relation between them. Inside the block, insertion from
each pin is at most 350 ps in functional and capture modes, with at most 80 ps skew in each domain.

Resets
------

rst_cxl_n, rst_fab_n and rst_ring_n are asynchronous and active low, and each may be applied alone. Minimum pulse widths and
what each reset shows at the ports are in the Beaver-DCOH interface (Resets).

* At power-up, hold all three low together, with the clocks running, for the longest of the minimum widths. State that one
  domain keeps through the other's reset is cleared only then.
* A fabric reset alone leaves the link side working. Writes already accepted still go to the host, and their responses are
  dropped. The fabric master must be reset with the block, as AXI requires.
* A link reset alone is answered on B with SLVERR for every write still open. The fabric side sees the reset within eight
  clk_fab edges of the pin's fall, so a write whose data the host already had, or which was in flight, may still be
  answered OKAY. The block accepts writes again only after the fabric has taken the SLVERR responses and both sides have
  gone through the link handshake. If the fabric holds BREADY low, the link side stays down until it releases it.
* The link layer must send no H2D Rsp for requests made before a link reset.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - test_mode
     - scan_en
     - what the tester does
   * - func
     - 0
     - 0
     - nothing, the PLLs and clk_ring run
   * - shift
     - 1
     - 1
     - shifts on clk_scan at up to 100 MHz
   * - capture
     - 1
     - 0
     - keeps both PLLs running, the block makes two pulses at each PLL period, clk_ring pulses from its pin

* Chains 0 to 4 hold link flops, 5 and 6 fabric flops and 7 ring flops. No chain mixes domains.
* Hold clk_scan low while scan_en changes. The scan mux switches at that moment, and a high clk_scan would give the core an
  extra edge.
* Hold the three reset pins high during shift and capture. The reset synchronisers and the clock controllers' flops are not
  in the chains.
* The SRAMs are not in the chains.

Capture sequence
~~~~~~~~~~~~~~~~

Each clock controller takes scan_en through two flops on its own PLL clock and has no register on clk_scan. The fall of
scan_en is the capture trigger, and the block has no other. The tester drives one step per clk_scan cycle (10 ns at
100 MHz).

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 10 20

   * - step
     - clk_scan cycles
     - clk_scan
     - scan_en
     - next step
   * - load
     - one per bit of the longest chain
     - one pulse per cycle
     - 1
     - capture
   * - capture
     - at least 1
     - low
     - 0
     - unload, or another capture
   * - unload, with the next load
     - one per bit of the longest chain
     - one pulse per cycle
     - 1
     - capture
   * - between two captures
     - at least 1
     - low, or one pulse
     - 1
     - capture

The controller needs these PLL edges after each change of scan_en, and no clk_scan edge.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - after scan_en changes
     - clk_cxl
     - clk_fab
   * - fall seen by the synchroniser
     - 2nd edge
     - 2nd edge
   * - capture pulses
     - 3rd and 4th edge
     - 3rd and 4th edge
   * - second pulse over and gate closed, at most
     - 4.5 periods, 4.0 ns
     - 4.5 periods, 4.5 ns
   * - the same when the first stage takes the fall one edge late
     - 5.5 periods, 4.9 ns
     - 5.5 periods, 5.5 ns
   * - counter loaded with two again after a rise, at most, late first stage included
     - 4 periods, 3.6 ns
     - 4 periods, 4.0 ns

* scan_en may fall as soon as clk_scan is low after the last load pulse. No idle clk_scan cycle is needed before it.
* Keep scan_en low, with clk_scan low, for at least one whole clk_scan cycle, which covers the 5.5 ns of clk_fab. Raising it
  before the second pulse is over cuts that pulse, because the mux then selects clk_scan.
* Between two captures, keep scan_en high for at least one clk_scan cycle, with or without a shift pulse, so that both
  counters are loaded again. A shorter high time can give fewer than two pulses.
* Keep both PLLs at their functional frequency through load, capture and unload. The capture pulses are cut from them.
* Hold clk_ring low while scan_en changes, as for clk_scan. The ring mux has no gate, so a fall of scan_en in the high phase
  of clk_ring gives the ring tree an extra rising edge at the moment its scan enables change. During capture the ring flops
  take every edge of clk_ring.
* The path from scan_en to the scan enables and to the controllers' first flops is timed against one PLL period by the
  flow's constraints only. Sign-off holds scan_en constant in every mode.

The capture-pulse simulation of the routed netlist (``make capture-pulses``) runs these steps on both controllers, with the
shortest times above at several phases of each PLL clock, with longer ones, and with back-to-back captures.

Register ring
-------------

The block holds one node of the chip's daisy-chained register ring on clk_ring. ``ring_in_*`` comes from the previous node
and ``ring_out_*`` goes to the next, both on the north edge. A frame takes two clk_ring cycles through the node. Frames,
addressing by hop count and the register map are in the Beaver-DCOH interface (Register ring).

Keep-out
--------

The 24 x 24 um square at the southwest corner is free of cells, signal routing and power grid on every layer from M1 to M9.
Inside the block, blockages on every layer keep the block's own cells and wires out of it. The hand-off LEF must leave the
square without obstructions, so that the chip can place the fabric PLL in it and route to it. The clock pin next to it is
clk_fab.

Power
-----

* Supplies are VDD and VSS. The block's grid runs from M1 to M9, M8 and M9 carry power only, and the chip connects to the
  block's M9 straps.
* The chip must feed each rail on M9 at points on a 40 um pitch, each point joining about 16 um of strap, with one column of
  points over the SRAM columns (which span about 19 to 36 um from the block's west edge in the derived floorplan). Sign-off of the block's IR
  drop assumes these feed points.
* The whole drop limit of 3% per rail is spent inside the block, measured from the feed points. Drop in the chip's grid up to
  those points must be budgeted by the chip.
* Each SRAM is taken as 3 mW. The power of the block at the workload's activity is recorded in the run records.

Memories
--------

The ten SRAMs are ``fakeregfile_128x64`` macros from the kit, each behind the wrapper ``sram_2clk_128x64``. Their Liberty is
typical only, so timing through them in the hand-off views is an estimate. The kit has no layout for this macro, so the GDS
carries it as an empty reference under that name. A chip that uses a real memory replaces the macro behind the wrapper and
checks its timing again.

Hand-off views
--------------

The Makefile builds these views from the final routed database.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - content
   * - GDS
     - the block merged with the kit's standard-cell layouts, SRAM macros as references
   * - LEF
     - abstract with the outline, pins by edge and layer, obstructions on the signal layers, M9 power pins, and the keep-out
       left open
   * - Liberty
     - timing model of the block at the slow and fast corners, functional mode
   * - netlist
     - routed gate-level Verilog, with the SRAM instances
   * - SPEF
     - extracted parasitics of the routed block, at each extraction corner
   * - SDC
     - one file per mode (func, shift, capture), with clocks, port delays, the crossing bounds and their reasons

Beaver-DCOH integration notes
=============================

Beaver-DCOH is a hard block of 103.68 x 207.36 um in ASAP7, one per x16 CXL port. It sits between the accelerator fabric on
its west edge and the CXL link layer on its east edge, with the register ring and the test controls on its north edge. The
fabric clock PLL sits in a 24 x 24 um keep-out at the block's southwest corner. The Beaver-DCOH interface specifies what is
seen at the ports and registers, and these notes cover what the chip needs to place, clock, power and test the block.

Release 1.1 is release 1.0 with one functional ECO: STATUS bit 0 reads 0 through a link reset (Register ring below).
The ECO added eight cells in free sites of the released layout and moved none, so the outline, the pins, the keep-out,
the grid and the bumps are those of 1.0, and the 1.1 abstract's outline and every pin shape equal 1.0's
(``make eco1-handoff`` compares them). The views below are 1.1's unless a figure says otherwise. The compact derivative,
a smaller outline of 1.1 with spare cells, has a section of its own at the end.

Release 1.5 carries ECO 3, a repair of three functional faults, in all three configurations (1.125 GHz, the 1.25 GHz
grade and the compact derivative with ECO 2), and the Beaver-DCOH interface describes it. Releases 1.0 to 1.4 lack the
repair, and a chip with one of them sees three differences at the ports:

* A snooped tracker's bogus answer goes ahead of lines, and the latency bound's edge g also waits for the last waiting
  bogus answer. With the repair, bogus answers wait behind lines.
* An error write that takes a tracker just after a snoop matched that tracker's previous write can be taken out of the
  release order. It is then never answered, and its stream stops until a link reset.
* A burst whose last beat enters the queue in the first cycle of a fabric reset is sent to the host without being
  counted. Its SLVERR then reaches the fabric after the reset, with no write open on its stream, and the fabric side
  accepts no write until a link reset.

The outline was derived from the synthesised netlist at 48 trackers and 52% starting utilisation (Beaver-DCOH
specification, Floorplan) and is fixed at RTL freeze. Two instances, one for each port, may be placed mirrored about the
y axis, which puts the keep-out in the south-east corner and swaps the west and east pin edges.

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
     - M4
     - clk_fab
   * - east
     - ``d2h_req_*``, ``d2h_rsp_*``, ``d2h_data_*``, ``h2d_req_*``, ``h2d_rsp0_*``, ``h2d_rsp1_*``, clk_cxl, rst_cxl_n
     - 735
     - M4
     - clk_cxl
   * - north
     - ``ring_in_*``, ``ring_out_*``, clk_ring, rst_ring_n, clk_scan, test_mode, scan_en, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 109
     - M5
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
Gray-coded pointers or two-flop synchronisers, so the chip needs no phase relation between them. It needs one relation of
frequency: the period of clk_cxl must not exceed that of clk_fab. After a link reset the link side comes up only once it
has seen the fabric side's ready signal low and then high, and with nothing to flush that low lasts only a few clk_fab
cycles, which a slower clk_cxl can miss. The link side then stays down for good. The rated clocks meet the rule
(clk_cxl at 0.889 ns, or 0.8 ns in the 1.25 GHz grade, against 1.0 ns), and any clock may run below its rated frequency
within it. Reset widths, which are counted
in cycles of the slowest clock that uses each pin, grow with the periods. Inside the block, insertion from each pin is at
most 350 ps in functional and capture modes, with at most 80 ps skew in each domain.

Resets
------

rst_cxl_n, rst_fab_n and rst_ring_n are asynchronous and active low, and each may be applied alone. What each reset shows
at the ports is in the Beaver-DCOH interface (Resets).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - pin
     - minimum low time
     - synchronised to
   * - rst_cxl_n
     - 16 ns (16 clk_cxl cycles rounded up)
     - clk_cxl, and clk_fab
   * - rst_fab_n
     - 16 ns
     - clk_fab, and clk_cxl
   * - rst_ring_n
     - 80 ns
     - clk_ring

* At power-up, hold all three low together, with the clocks running, for the longest of the minimum widths. State that one
  domain keeps through the other's reset is cleared only then.
* A fabric reset alone leaves the link side working. Writes already accepted still go to the host, and their responses are
  dropped. The fabric master must be reset with the block, as AXI requires.
* A link reset alone is answered on B with SLVERR for every write still open. The fabric side sees the reset within eight
  clk_fab edges of the pin's fall, so a write whose data the host already had, or whose GO_WritePull the block had
  sampled, may still be answered OKAY. The link side comes up, and the block accepts writes again, once the SLVERR
  responses are in the fabric side's response buffer and both sides have gone through the link handshake. The buffer
  holds five responses, so up to five can still wait on B when AWREADY and STATUS bit 0 rise. They keep their place
  ahead of later responses. If the fabric holds BREADY low with more than that to answer, the link side stays down
  until it takes them.
* When rst_cxl_n and rst_fab_n are both applied, the fall of each must be at least four cycles of the slower of clk_cxl
  and clk_fab (4 ns at the rated clocks) away from the rise of the other, before or after it. Each of the two domains
  decides from its own copies of both pins whether both resets are asserted. With closer edges one domain can clear its
  kept pointers while the other keeps them.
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
* Drive test_mode and scan_en low from power-up through the power-up reset, with both PLLs running, and keep scan_en
  low in functional mode. From release 1.4 (ECO 2) that clears each controller's pulse counter before test-mode
  entry, so no PLL pulse reaches a domain between entry and the first capture. An entry less than two PLL edges after
  a fall of scan_en in functional mode still gives two pulses, and release 1.3 gives up to two for entries up to
  three edges after it.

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

Since release 1.1 the node watches rst_cxl_n through a synchroniser of its own and reads STATUS bit 0 as 0 from the
second clk_ring edge after the pin falls until its first snapshot after the reset, at most eight clk_ring edges after
the later of the rises of rst_cxl_n and rst_ring_n at the rated clocks. Software can therefore poll STATUS for the link
state. The counters are not held, and software still reads them only after that window. rst_cxl_n keeps its 16 ns
minimum width.

Host and integration rules
--------------------------

The block relies on these rules of its neighbours, which the Beaver-DCOH interface states (Host assumptions, Resets and
Register ring). The testbench has a monitor for the first two, and fails every run that breaks one. Release 1.0's
testbench also had one for the ring rule, which release 1.1's replaces with a check of STATUS bit 0 in every run.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - neighbour
     - rule
     - when broken
   * - host
     - GO_WritePull and GO_ERR_WritePull only for requests sampled and not yet pulled
     - no line is released while an unexpected GO waits in every cycle; more than 8 waiting are dropped
   * - host
     - a snoop only with an H2D Req credit
     - a ninth waiting snoop overwrites the oldest response, one UQID unanswered and one answered twice
   * - host
     - no H2D Rsp for requests made before a link reset
     - a GO that names no waiting tracker is answered as unexpected, and one whose tracker already holds a later
       request is taken as that request's GO
   * - software
     - the counters and STATUS bits 15 to 8 read only from 8 clk_ring cycles after the later rise of rst_cxl_n and
       rst_ring_n (1.0: STATUS bit 0 too)
     - the read returns zero or the snapshot from before the reset; since 1.1 STATUS bit 0 reads 0 through a link
       reset
   * - fabric
     - valid signals low while rst_fab_n is low, and the AXI master reset with the block
     - writes of the reset master may be answered after its own reset
   * - tester
     - the capture sequence and clock rules of Test
     - extra or missing capture pulses

Keep-out
--------

The 24 x 24 um square at the southwest corner is free of cells, signal routing and power grid on every layer from M1 to M9.
Inside the block, blockages on every layer keep the block's own cells and wires out of it. The hand-off LEF must leave the
square without obstructions, so that the chip can place the fabric PLL in it and route to it. The clock pin next to it is
clk_fab.

Power
-----

The supplies are VDD and VSS, 0.7 V at the typical corner. The block's grid runs from M1 to M9. M8 (horizontal) and M9
(vertical) carry power only, as 1.5 um straps on a 5 um pitch for each rail with VDD and VSS alternating, and the
abstract gives both rails as pins on every M8 and M9 strap.

The chip feeds each rail at bumps on a fixed 40 um array, each bump joining 16 um of the M9 strap of its rail below it:

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - rail
     - first bump (x, y from the block's origin)
     - bumps
   * - VDD
     - 31.5, 14 um
     - columns at x = 31.5 and 71.5 um, rows at y = 14 to 174 um, ten in all
   * - VSS
     - 34, 34 um
     - columns at x = 34 and 74 um, rows at y = 34 to 194 um, ten in all

One column of each rail lies over the SRAM columns, which span 24.8 to 41.5 um from the west edge. The block's drop was
signed off with these bumps as its only sources (``signoff/dcoh.bumps.toml``, written by ``make bumps``). A chip whose
bump array lies elsewhere must bring its feed to these points or judge the block's drop again.

The block's own drop at the workload's power, from the bumps, is 0.75% on VDD (5.3 mV) and 0.88% on VSS (6.2 mV)
against its limit of 3% (run 07, sign-off). Drops of the levels of a hierarchy add, so the chip must share its own
budget between its grid up to the bumps and the block, and give the block at least these figures.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - mode
     - power
     - source
   * - func
     - 85.3 mW
     - sign-off, run 07: the workload at 1.125 GHz and 1.0 GHz, typical corner, 58.8 mW of it in the ten SRAMs, 6.7 mW
       in the clock trees and 1.3 mW leakage
   * - shift
     - 11.3 mW
     - estimate, ``make test-mode-power`` on release 1.0's and 1.1's layouts: the scan-shift simulation's activity
   * - capture
     - 12.6 mW, 86.4 mW peak
     - estimate, as for shift: the capture-pulse simulation's activity, averaged over test mode and over the worst
       pulse pair

The SRAMs' power is what their typical view charges, about 5.9 mW each on the workload, above the 3 mW per SRAM that
the specification assumes, and it is an estimate.

Test-mode power
~~~~~~~~~~~~~~~

Sign-off judges power and drop in functional mode only. We estimated both for scan shift and for capture on release
1.0's routed layout (run 08) and again on release 1.1's (run 09), which gave the same figures to 0.01 mW and 0.01%,
with ``make test-mode-power``, at sign-off's power corner (typical libraries, 0.7 V) with
the extracted parasitics of the final layout. The activity of each mode comes from a simulation of the routed netlist,
the scan-shift simulation for shift and the capture-pulse simulation for capture. The static drop is solved with the
resistances, bumps and solver of the grid-drop estimate on the final layout. Every figure here is an estimate, and
none is a sign-off result.

.. list-table::
   :header-rows: 1
   :widths: 10 36 14 16 24

   * - mode
     - window measured
     - average power
     - peak over the pulse pair
     - drop VDD / VSS
   * - shift
     - the whole shift run after start-up, 16.88 us with 1,688 clk_scan cycles at 100 MHz
     - 11.3 mW
     - no pulse pair
     - 0.26% / 0.24% (1.8 / 1.7 mV)
   * - capture
     - all test-mode time of the capture simulation after start-up, 0.90 us with 20 captures
     - 12.6 mW
     - 86.4 mW, over 2.05 ns
     - 0.78% / 0.87% (5.5 / 6.1 mV) at the peak, 0.27% / 0.25% (1.9 / 1.8 mV) at the average

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - window (mW)
     - total
     - internal
     - switching
     - leakage
     - sequential
     - combinational
     - clock
     - macro
   * - shift
     - 11.33
     - 8.17
     - 1.84
     - 1.33
     - 2.41
     - 1.43
     - 0.82
     - 6.68
   * - capture, test-mode average
     - 12.64
     - 8.99
     - 2.31
     - 1.33
     - 2.79
     - 1.85
     - 0.87
     - 7.12
   * - capture, peak pulse pair
     - 86.41
     - 72.41
     - 12.67
     - 1.34
     - 18.19
     - 8.10
     - 6.14
     - 53.97

The peak over a pulse pair is within 2% of the functional power (85.3 mW, run 07, sign-off), and its static drop is
close to the functional drop (0.75% and 0.88%), so the static drop in capture stays within what sign-off judged in
functional mode. Shift draws about a seventh of the functional power. The ten SRAMs take 54 mW of the peak. Their
typical view charges every clock edge whatever the enables, so that share is as uncertain as the SRAMs' functional
power. The 20 pulse pairs range from 57.2 to 86.4 mW. A pair whose two domains pulse further apart spreads the same
edges over a longer window, and the state left by the preceding shift sets the register and logic toggles.

Activity used
^^^^^^^^^^^^^

* Both simulations start their flip-flops from random values and the SRAMs and other variables from 0, and both
  still pass their checks. In a run of the capture simulation from the simulator's usual unknown start, made for this
  comparison, the nets stayed unknown for 60% of their time, and an unknown net counts no toggles.
* Shift. Every clock mux passes clk_scan at 100 MHz to the registers and the SRAMs. The simulation's pattern, pairs of
  ones and zeros, toggles every scanned register on every second cycle. The PLL clocks run at their pins (clk_cxl at
  1.125 GHz, clk_fab at 1.0 GHz, clk_ring at 200 MHz) and reach only the clock controllers.
* Capture. The simulation runs 20 captures at several phases of the PLL clocks, most after three shift cycles with
  scan_in held at 0, with the resets held low. Each capture gives two pulses of clk_cxl at 1.125 GHz and two of
  clk_fab at 1.0 GHz, and clk_ring runs from its pin at 200 MHz while scan_en is low. The average covers all
  test-mode time after 20 ns, with 57 clk_scan pulses and 40 capture pulses of each PLL clock. Each pulse pair is
  averaged from the first capture pulse of either domain to one period after the second pulse of the later domain
  (2.0 to 3.2 ns), and the peak is the highest of the 20 pairs. Its drop is the static drop at that average.

Not measured
^^^^^^^^^^^^

* The dynamic drop. Within a pulse pair the current comes at the clock edges, above the pair's average, and neither
  the transient drop nor the effect of decoupling capacitance was estimated.
* Production patterns. The activity is that of the two simulations' own patterns. The capture simulation holds the
  resets low, which the Test section above rules out for a tester, so from the second pulse of a capture at the
  latest the registers behind the registered resets load their reset values. Other patterns change the register and
  logic power, 26 mW of the peak.
* Glitches, which the zero-delay simulations do not make, as in the sign-off power check.
* Any corner other than typical at 0.7 V.
* The toggles of scan_en's own buffer tree in the capture average, which the capture constraints hold constant. We did
  not check whether the timer charges them.
* The sign-off drop check, which was not run in either test mode.

Memories
--------

The ten SRAMs are ``fakeregfile_128x64`` macros from the kit, each behind the wrapper ``sram_2clk_128x64``. Their Liberty is
typical only, so timing through them in the hand-off views is an estimate. The kit has no layout for this macro, so the GDS
carries it as an empty reference under that name. A chip that uses a real memory replaces the macro behind the wrapper and
checks its timing again.

Hand-off views
--------------

``make handoff`` writes the views from the final routed database into ``build/handoff`` and then reads each of them
with the tool that takes it. ``build/handoff/readback.rpt`` holds one line for each reading. The GDS is the one that
``make gds`` writes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``build/gds/dcoh.gds``
     - the block merged with the kit's standard-cell layouts, each SRAM as an empty cell
   * - ``dcoh.lef``
     - abstract with the outline, the signal pins, VDD and VSS on their M8 and M9 straps, and obstructions on M1 to M7
   * - ``dcoh_func_slow.lib``, ``dcoh_func_fast.lib``, ``dcoh_shift_slow.lib``, ``dcoh_shift_fast.lib``,
       ``dcoh_capture_slow.lib``, ``dcoh_capture_fast.lib``
     - timing model of each mode at the slow and the fast corner
   * - ``dcoh.v``
     - routed netlist with the SRAM instances, without fill and tap cells
   * - ``dcoh_physical.v``
     - the same netlist with fill and tap cells and the supply connections of every cell
   * - ``dcoh_slow.spef``, ``dcoh_fast.spef``
     - extracted parasitics of the routed block
   * - ``dcoh_func.sdc``, ``dcoh_shift.sdc``, ``dcoh_capture.sdc``
     - constraints of each mode, standing alone

Memories in the GDS
~~~~~~~~~~~~~~~~~~~

The kit has no layout for ``fakeregfile_128x64``, so the GDS holds an empty cell of that name, placed as the DEF places
the macro: five instances at x = 24.786 um without rotation and five at x = 41.506 um mirrored about the y axis, with
their lower edges from y = 24.192 um on a 33.6 um pitch. The integrator must supply a cell of the same name, drawn to the
kit's LEF of the macro (8.36 x 33.6 um, origin at its lower left corner and pins on its west edge), and merge it so that
it takes the place of the empty cell. A chip that uses another memory behind ``sram_2clk_128x64`` needs a new layout of
the block.

Abstract
~~~~~~~~

The router's abstract obstructs the whole outline on every layer in use, the keep-out included, and gives the supplies
as pins on their M9 straps only. ``scripts/handoff_lef.tcl`` rewrites both parts. The obstructions cover the outline
less the 24 x 24 um keep-out on each of M1 to M7, and VDD and VSS are pins on every M8 and M9 strap. M8 and M9 carry
nothing else of the block, so the chip may route across it on those layers between the straps. The kit's technology
LEF has no overlap layer, so the outline is a plain rectangle that includes the keep-out, and the chip's placer must be
allowed to put the PLL inside the block's outline there.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - edge
     - layer
     - signal pins
   * - west
     - M4
     - 662
   * - east
     - M4
     - 735
   * - north
     - M5
     - 109

VDD has pins on 41 M8 and 21 M9 straps, and VSS on 41 M8 and 20 M9 straps (run 08).

Timing models
~~~~~~~~~~~~~

Each model is written in a session that has only its own corner's libraries, because a session with both corners gives
the fast view the slow clock-to-output delays. The session reads the hand-off SDC of its mode without the driver and
load lines, so that no driver delay is counted into the arcs. With the router used here the models came out the same
with and without those lines, but the copy is kept so that the views do not depend on it.

* Setup and hold at the inputs and the delays to the outputs count from the clock pins, with the block's insertion
  delay included, so the chip's timer needs no latency of its own for the block.
* Clock pins carry the insertion delay from the pin to the registers as clock tree path arcs. At the slow corner and
  with a sharp edge at the pin it is 265 ps for clk_cxl and 215 ps for clk_fab in func and capture (run 08).
* Each arc has its early delays in a second timing group, marked by an ``sdf_cond`` of ``1'b1``. A timer that reads only
  one group of a pair takes the late delays for hold too.
* The model leaves out exceptions with ``-through`` or ``-to``, so it may be tighter than the block. Every crossing
  between clocks lies inside the block and has no arc in the model.
* The reset pins have setup arcs against the clocks of the domains that synchronise them, which is how the model keeps
  the bound from the pin. They have no hold arc, as in the SDC.
* test_mode and scan_en have no arcs in any model, since each mode holds them by case analysis. The chip must keep them
  static within a mode.
* ``h2d_req_opcode`` meets no cell and has no arcs.

Constraints
~~~~~~~~~~~

``scripts/handoff_sdc.tcl`` runs ``constraints/MODE.sdc`` in a session of the final layout with both corners loaded.
Every constraint that a file under ``constraints/`` applies is written out with its words evaluated and its objects
named, under the comments that stand above it in that file. The files hold the clocks, the mode's case analysis, the
port budgets as numbers, the crossing and reset bounds with their reasons, and the derates, and they source nothing.
Because they are generated from the constraints that the layout is timed with, they follow every change to them. They
are not committed.

Each port delay counts from the clock pin of one named register, the one nearest the mean clock arrival of its clock
at both corners, as in the flow. That register can change with each layout. The driver (BUFx2_ASAP7_75t_R on every
input) and the 4 fF load on every output are the block's budgets from the specification, as a comment in each file
says. The chip replaces them with its own drivers and loads when it times the block in place.

The two SPEF files hold the same extraction, because the kit has one set of extraction rules. They differ only in the
last digit of a few values.

What was read back
~~~~~~~~~~~~~~~~~~

The readings below were made by ``make handoff`` on release 1.0's layout (run 08) and by ``make eco1-handoff`` on
release 1.1's (run 09), and every one passed on both.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - view
     - read by
     - checked
   * - each SDC with ``dcoh.v`` and each SPEF
     - OpenSTA, every mode at both corners
     - no message while the SPEF and SDC are read (an object that matches nothing, a net that the netlist lacks), no
       ``source`` and no absolute path in the SDC, no unconstrained endpoint, unclocked register, loop or generated
       clock without a path, and parasitics on every driver that has a load
   * - ``dcoh.lef``
     - OpenROAD
     - every port of the netlist is a pin with its direction on an edge, no pin or obstruction lies in the keep-out,
       the obstructions cover the outline less the keep-out on each of M1 to M7 and on no other layer, and VDD and VSS
       have pins on M8 and M9
   * - the six models
     - OpenROAD
     - every port is a pin with its direction, every clock that reaches a register has its insertion arcs, and each
       port has the setup, hold and output arcs for which OpenSTA found a slack with that mode and corner; a port held
       constant or meeting no cell has none; the fast model's insertion is below the slow model's
   * - ``dcoh_physical.v``
     - OpenROAD, with the kit's LEF
     - it links, holds the same cells as ``dcoh.v`` besides 3,624 tap cells and the fill (1.0: 57,258 cells and
       308,451 fill cells; 1.1: 57,266 and 308,387), and every supply pin is connected
   * - GDS
     - KLayout
     - one top cell ``dcoh`` within the outline, ``fakeregfile_128x64`` the only empty cell with one instance for each
       in the netlist, and no shape of a kit layer in the keep-out

The checks were seen to fail on planted faults, one at a time: a constraint on a missing port, the output delays left
out, a ``source`` line, a net taken out of the SPEF, the router's own abstract, a fast model that is the slow one, a
missing setup arc, a metal box in the keep-out, and a constraint command that the generator of the SDC does not know.
The check of ``dcoh_physical.v`` has not been tried on a fault.

OpenSTA needs a mended copy of the kit's sequential libraries to time the netlist. The clock gate's falling arc from CLK
to GCLK has a condition that, with the enable held open, disables the default arc, so the gate passes no rising edge
and every register behind the two clock controllers goes unclocked (22,679 unconstrained endpoints in func). The
reading uses a copy without that condition, and the chip must do the same.

A few findings of the readings are listed in their logs rather than failed.

* The reset pins have no input delay, since their bound is a maximum delay from the pin, and clk_scan has none in func
  and capture.
* In shift, OpenSTA's check counts 10,996 registers with several clocks. Behind each clock mux the PLL clock reaches only
  the controllers' own registers (four endpoints each), and clk_scan times all the others.
* 32 drivers have no parasitics: 26 adder carries and six SRAM read bits that drive nothing and have no wire.

With the hand-off SDC and SPEF in OpenSTA, the worst slack is as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - mode
     - setup, slow (ps)
     - hold, slow (ps)
     - hold, fast (ps)
   * - func
     - +27.6
     - +44.6
     - +17.1
   * - shift
     - +424.1
     - +43.2
     - +17.0
   * - capture
     - +27.6
     - +44.6
     - +17.1

Sign-off, with its own extraction, read +38.6 ps of setup and +16.3 ps of hold on the same layout (run 07, whose layout
run 08 repeats).

Not read back: no top level has been built with the views, no router has tried the pins of the abstract, and the GDS
has not been merged with a memory layout. The models' delays are compared with flat timing below.

Timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-compare`` times the block's ports twice for each mode at each corner, once through the timing model
and once through the netlist, and compares the two port by port. Both sessions run in OpenSTA under the same
boundary: the hand-off constraints of the mode, BUFx2_ASAP7_75t_R driving every input, 4 fF on every output and each
clock at the block's clock pin. The model is timed as the only instance of a netlist with the block's ports. The
netlist is timed with the corner's SPEF and the kit's libraries, mended as for the readings above. Each session writes
its full comparison to ``build/handoff/work/compare_MODE_CORNER.rpt``, and ``build/handoff/compare.rpt`` holds the
summary line of each. ``HANDOFF=DIR`` on the command line runs it on another folder of views.

We compare four classes of times.

* Input setup and hold. The window of an input is counted where its edge enters the input's driving cell: the latest
  arrival that meets setup and the earliest that meets hold, the worse of rise and fall. The driver's delay into the
  pin is part of the window, as it is for the chip's timer.
* Clock to output. The latest and the earliest arrival at each output of any constrained path.
* Insertion. The earliest and the latest latency of each clock from its source, through the driver at the clock pin,
  to the registers, for both edges.
* Every time counts from the clock's edge at the input of the clock pin's driving cell.

The port delays of the hand-off constraints count from a named register's clock pin, which the model does not have. In
the model's session each such delay counts from the clock's source instead, plus that register's clock arrival in the
netlist's session (late for a maximum delay, early for a minimum), so both sessions put the same edge at each port.

Both sessions apply the derates of the constraints. The model's setup and hold arcs already hold the block's ±5%, and
the timer's cell delay derate does not touch check arcs. Its clock to output arcs hold nominal delays and take the
derate from the timer, as the netlist's cells do. Its clock tree path arcs hold nominal delays too, and the timer does
not derate them, so the netlist's insertion is compared with the derates removed. OpenSTA reports a model's internal
latency only for a clock that clocks one of its ports, which leaves out clk_cxl and clk_fab in shift. The script
therefore reads the clock tree path tables at the pin's slew itself, and holds them equal to OpenSTA's figure wherever
OpenSTA gives one.

The reset pins are bounded by a maximum delay of 888.9 ps from the pin that ignores the clock latency. The model turns
that bound into setup arcs against the clocks, which count the clock tree, so it cannot hold the bound, and its reset
windows come out later by about the insertion. The three reset pins are reported and not judged.

A port timed on one side only fails the comparison, and so does a port timed on neither side unless it is held
constant, meets no cell or has no port delay (test_mode, scan_en, h2d_req_opcode and clk_scan outside shift). A missing
view, a report that can't be parsed or any message while the constraints and parasitics are read fails it as well.

Tolerance
^^^^^^^^^

A model holds tables of delays and constraints at its pins, and the tolerance follows from what those tables leave out.

* Interpolation. The timer interpolates linearly between table points. Where the boundary puts the pins, the setup and
  hold tables are spaced 5 to 40 ps in slew, and their second differences bound the error at about 1.5 ps. The clock to
  output tables have coarse load axes around the budget's 4 fF (from 2.88 to 23.04 fF on many data outputs), where the
  same estimate reaches 6.8 ps at slow and 3.5 ps at fast. The estimate overstates a table that is nearly straight in
  load. Values are printed to 0.01 ps.
* Lumped pins. A Liberty pin is one capacitance, while the wire behind it also has resistance, which the netlist's
  delay calculation sees. The budget driver then has another delay and slew, and the first cell another input slew.
  The effect grows with the wire. On h2d_rsp0_cqid[11], whose pin has 12.5 fF, OpenSTA's delay calculators put the
  driver's delay between 25% below and 40% above its delay into the same capacitance lumped, so we allow half
  of the driver's delay into each of the model's pins that a time passes through.
* Derates and the clock's on-chip variation need no allowance. Both sessions apply the same derates, and the insertion
  is compared without them. The timer removes no common clock pessimism on a port path in either session, so the
  variation along a shared clock tree plays no part.

Each time may therefore differ from flat timing by 1 ps, plus half the driver's delay into the model's clock pin (the
largest of the mode's clocks), plus, for input setup and hold, half the driver's delay into the model's data pin. The
clock pin's share is 6.1 ps at slow and 3.0 ps at fast, which gives outputs and insertion a tolerance of 7.07 and
4.03 ps. That is well above the clock pins' own effect, which the insertion shows below 1.3 ps, and it holds the output
tables' interpolation estimate at both corners. Inputs get 7.93 to 41.71 ps at slow and 4.43 to 18.58 ps at fast, the
most at h2d_rsp0_cqid[10]. The data pin's share was added after the first comparison of the release views showed the
input differences growing with the pin's capacitance, so that part was not set blind.

Results
^^^^^^^

The comparison ran on the hand-off views of release 1.0 (run 08's layout) and again on those of release 1.1 (run 09's),
every mode at both corners, and passed in all six both times. The table gives 1.0's differences. 1.1's are the same to
0.01 ps but for the insertion in func and capture at slow, +0.69 ps. It compared 823 input windows, 671 outputs at their latest and earliest arrival, and the insertion of three
clocks in each mode (clk_ring reaches no register in shift).

.. list-table:: Largest difference, model less netlist, and the tolerance at that port, in ps
   :header-rows: 1
   :widths: 10 8 17 17 17 17 14

   * - mode
     - corner
     - input setup
     - input hold
     - clock to output
     - insertion
     - resets, not judged
   * - func
     - slow
     - −7.14 of 29.48
     - −8.95 of 29.48
     - −1.79 of 7.07
     - +0.70 of 7.07
     - +102 to +236
   * - func
     - fast
     - −6.94 of 13.55
     - −6.75 of 13.55
     - −0.67 of 4.03
     - +0.34 of 4.03
     - +65 to +160
   * - shift
     - slow
     - −8.23 of 29.48
     - −10.14 of 29.48
     - −2.99 of 7.07
     - −1.21 of 7.07
     - +206 to +210
   * - shift
     - fast
     - −7.41 of 13.55
     - −7.22 of 13.55
     - −1.18 of 4.03
     - +0.45 of 4.03
     - +132 to +141
   * - capture
     - slow
     - −7.14 of 29.48
     - −8.95 of 29.48
     - −1.79 of 7.07
     - +0.70 of 7.07
     - +102 to +236
   * - capture
     - fast
     - −6.94 of 13.55
     - −6.75 of 13.55
     - −0.67 of 4.03
     - +0.34 of 4.03
     - +65 to +160

The largest input differences are at h2d_rsp0_cqid[11] in every mode and corner, and the largest output difference at
d2h_data_data[187]. The six sessions took 9.6 minutes on four threads.

What the chip must allow for:

* The model is optimistic for hold at every input. Its earliest allowed arrival lies 0.1 to 2.1 ps before flat timing's
  where the pin has less than 2 fF, and up to 10.1 ps before it behind long wires (h2d_rsp0_cqid[11], shift, slow).
  69 inputs have more than 6 fF at the pin. A top timed with the models needs that much hold margin at those pins, or
  must time them flat.
* The model is optimistic at the reset pins by 65 to 236 ps. The chip must keep the 888.9 ps bound from each reset pin
  with a constraint of its own.
* The model's clock to output and clock tree arcs hold no derate, and its check arcs hold the block's. A top must apply
  at least the block's cell and net derates (±5%) to the model's delay arcs and no check derate to it. A top that
  balances its clocks to the clock tree arcs must add the block's variation itself: clk_cxl reaches its latest
  register 283.5 ps after the source at slow without derates and 297.7 ps with them.

The comparison was seen to fail on a model whose delay tables into axi_awready were scaled by 1.5 (clock to output
247.7 ps late, ``tests/cases/handoff_model_bad.sh``) and on a folder without the slow SPEF.

Not run or not checked: output slews, minimum pulse widths and periods, and the pins' capacitances on their own were
not compared. The exceptions that the model leaves out were not looked at port by port. A model error below the
tolerance goes unseen, which is 7.07 ps on an output at slow and up to 41.71 ps at the input with the most capacitance,
and only the one bad model above was tried. No top level has been timed with the models. Besides 1.0's and 1.1's,
only the 1.25 GHz grade's and the compact derivative's views have been compared (below).

1.25 GHz grade
--------------

The grade (``signoff/dcoh_1250.toml``, built by ``make grade-gds`` in ``build/g1250``) runs clk_cxl at 800 ps and
is release 1.1's logic. Release 1.5's grade (``signoff/dcoh_1250_eco3.toml``, ``make eco3-1250-gds``) adds ECO 3 and
is laid out anew in the same slot. It drops into the same slot: ``make grade-views`` holds its LEF's outline, all 1,508 pins and
the 14 obstruction shapes equal to release 1.0's, and its GDS passes the same reading (outline, keep-out, ten empty
memory cells at the same places). What differs for the chip:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.1, 1.125 GHz
     - grade, 1.25 GHz
   * - clk_cxl at the pin
     - 888.9 ps, 25 ps setup uncertainty
     - 800 ps, 25 ps setup uncertainty; clk_fab, clk_ring and clk_scan as in 1.1
   * - port budgets outside the block
     - 440 ps on the CXL pins, 400 ps on AXI, 2.0 ns on the ring and scan pins
     - the same; the block's share of each CXL period falls from 449 to 360 ps
   * - reset pins and crossings
     - bounded to 888.9 ps from the pin
     - bounded to 800 ps from the pin; the chip must keep that bound itself, as in 1.1
   * - timing models and constraints
     - six models, three SDC files at 888.9 ps
     - six models, three SDC files at 800 ps, written and read back the same way (``make grade-views``); the SDC
       also bounds the link-side Gray pointers to 600 ps inside the block, which the models leave out
   * - insertion, clk_cxl at SS
     - 297 ps from the pin to the latest register
     - 297 ps; skew 56.6 ps with the memory pins, where 1.1 has 75.3 ps
   * - power on the workload, TT
     - 85.3 mW (sign-off)
     - 91.1 mW (sign-off); static drop 0.92% on VDD, 0.93% on VSS on the same grid and bumps
   * - netlist
     - 57,256 cells
     - 57,634 cells, of them six memory clock trim buffers beside the memory clock pins

Test-mode power of the grade, estimated as for 1.1 above with ``make grade-checks`` on the grade's routed layout
(run 14, second call), with the link PLL at 800 ps in both simulations. It is not a sign-off result.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 22 22

   * - window
     - release 1.1
     - grade
     - drop VDD / VSS, grade
     - largest share, grade
   * - shift, whole run
     - 11.33 mW
     - 11.42 mW
     - 0.27% / 0.29%
     - SRAMs 6.68 mW
   * - capture, test-mode average
     - 12.64 mW
     - 12.63 mW
     - 0.28% / 0.30%
     - SRAMs 7.12 mW
   * - capture, peak pulse pair
     - 86.41 mW over 2.05 ns
     - 89.44 mW over 2.0 ns (pair 10)
     - 0.92% / 0.91%
     - SRAMs 55.17 mW, registers 18.29 mW

Shift and the test-mode average hardly move: clk_scan clocks the registers and SRAMs in both grades, and the faster
link PLL reaches only the clock controllers. A pulse pair is shorter at 800 ps, so the same edges fall in less time and
the peak rises by 3.5%; its drop (0.92% and 0.91%) is no higher than the grade's functional drop (0.92% and 0.93%,
sign-off). The 20 pairs range from 55.9 to 89.4 mW. The same limits of the estimate apply as above.

The grade's timing models differ from flat timing by about as much as 1.1's do: over every mode and corner the largest
differences are setup -7.30 ps, hold -9.31 ps (both at h2d_rsp0_opcode[3], shift, slow), clock to output -2.93 ps
and insertion -1.22 ps, all within the comparison's tolerance (runs 13 and 14, the same figures). The same allowances as for 1.1 apply: hold
margin at inputs behind long wires, a reset bound of the chip's own, and the block's derates on the model's delay arcs.

Compact derivative
------------------

The derivative (``signoff/dcoh_compact.toml``, built by ``make compact-gds`` in ``build/compact``) is release 1.1's
logic at 1.125 GHz in a smaller outline, with spare cells for later metal-only changes. Release 1.4 adds ECO 2 to it,
and release 1.5 (``signoff/dcoh_compact_eco3.toml``, ``make eco3-compact-gds``) adds ECO 3 after ECO 2 and lays it out
anew in the same slot. Its signals, modes, clocks,
port budgets and pin edges are 1.1's, and ``make compact-views`` holds every signal pin of its LEF to the edge and the
place in the order along that edge that release 1.0's LEF gives it. What a chip must change for the derivative:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.1
     - compact derivative
   * - outline
     - 103.68 x 207.36 um, 21,499 um2
     - 94.77 x 189.54 um, 17,962.7 um2, the same W by 2W
   * - keep-out for the fabric PLL
     - 24 x 24 um at the south-west corner
     - the same
   * - pin places
     - as the 1.0 LEF gives them
     - every pin on the same edge and in the same order, at new places (``build/compact/handoff/dcoh.lef``): AXI
       controls from 24.20 to 38.51 um on the west edge, write data beside the data rows above 54.05 um, clk_cxl and
       rst_cxl_n at 94.76 and 94.86 um on the east edge, line data beside the data rows, CXL controls below 54 um
   * - bumps
     - VDD 10 and VSS 10 on the 40 um array from (31.5, 14) and (34, 34) um
     - the same arrays cut by the smaller die: VDD 10, VSS 8 (``signoff/dcoh_compact.bumps.toml``); the chip must
       bring its feed to these points
   * - power on the workload, TT
     - 85.3 mW (sign-off)
     - 85.06 mW (sign-off); static drop 0.93% on VDD, 1.54% on VSS
   * - netlist
     - 57,256 cells
     - 57,305 cells, of them 949 spare cells in groups named ``spare_<group>_<role>``
   * - timing models and constraints
     - six models, three SDC files
     - the same, written and read back the same way; the SDC also holds the spare flip-flops' clock pins at 0, which
       the models leave out

Spare groups for a metal-only change. Each group holds two-input NAND, NOR, OR and two AND gates, an inverter, an
AOI21, an OAI21, an AO22 (with the inverter, the kit's stand-in for a multiplexer), a buffer and a flip-flop with
asynchronous set and reset, with every input on the group's tie cells and every output open. Every register has a
group within 15 um, and the groups ``spare_occ_cxl`` and ``spare_occ_fab`` stand beside the clock controllers' pulse
counters, whose two AND gates can clear a counter outside test mode. A change that uses a spare must take its inputs
off the tie nets, and a spare flip-flop that is used must join a clock tree and drop the case analysis that holds
its clock pin.

Test-mode power of the derivative, estimated as for 1.1 above with ``make compact-checks`` on its routed layout (run
15). It is not a sign-off result.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 22 22

   * - window
     - release 1.1
     - derivative
     - drop VDD / VSS, derivative
     - largest share, derivative
   * - shift, whole run
     - 11.33 mW
     - 11.34 mW
     - 0.28% / 0.33%
     - SRAMs 6.68 mW
   * - capture, test-mode average
     - 12.64 mW
     - 12.70 mW
     - 0.29% / 0.34%
     - SRAMs 7.13 mW
   * - capture, peak pulse pair
     - 86.41 mW over 2.05 ns
     - 88.74 mW over 2.16 ns (pair 4)
     - 0.93% / 1.46%
     - SRAMs 51.09 mW, registers 18.55 mW

The power hardly moves, since the logic and its activity are 1.1's. The VSS drop rises with the two VSS bumps that
the shorter die loses, in capture as on the workload (1.54% at sign-off). The derivative's timing models differ from
flat timing by at most setup -12.08 ps (axi_bready) and hold -12.96 ps (h2d_rsp0_cqid[8]), both in shift at the slow
corner, within the comparison's tolerance (run 15). Its hold margin at the fast corner is 5.6 ps at scan_in[0] in
shift and 6.4 ps in functional mode, where 1.1 has 16.0 ps, so a chip must leave the scan inputs at least the
input delay that the block was signed off with.


ECO 2
-----

Release 1.4 is the compact derivative with ECO 2 (``signoff/dcoh_compact_eco2.toml``, built by ``make compact-eco2``
in ``build/compact_eco2``): each clock controller's pulse counter is cleared on every PLL edge while ``test_mode`` is
low. The outline, pins, bumps, cells and their places, clock trees and every layer but four are release 1.3's. What
a chip changes for it:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.3
     - release 1.4
   * - masks
     - as released
     - V1, M2, V2 and M3 re-cut; every other layer, M1 and the base layers included, unchanged (run 17)
   * - GDS
     - ``build/compact/gds/dcoh.gds``
     - ``build/compact_eco2/gds/dcoh.gds``
   * - abstract (LEF)
     - ``build/compact/handoff/dcoh.lef``
     - equal to 1.3's: outline, 1,508 pins and 14 obstruction shapes (``make compact-eco2-views``)
   * - netlist
     - 57,305 cells, spares with inputs on their ties
     - the same cells; the AND gates ``spare_occ_cxl_and2a``, ``_and2b``, ``spare_occ_fab_and2a`` and ``_and2b``
       drive the counters' D pins from their next state and ``test_mode``
   * - timing models, SPEF, constraints
     - six models, three SDC files
     - written again from ECO 2's layout and read back the same way; the models differ from flat timing by at most
       setup -12.08 ps and hold -13.05 ps (shift, slow corner); the SDC files are unchanged
   * - power, drop
     - 85.06 mW; 0.93% / 1.54%
     - the same (sign-off, run 17)
   * - test-mode entry
     - the counter may hold 1 or 2 at entry, or be unknown in a four-state simulation, so up to two pulses can
       reach a domain before the first shift
     - the counter is 0 at entry once ``test_mode`` and ``scan_en`` were low for three PLL edges, so no pulse
       reaches a domain before the first capture, and a four-state simulation of test mode knows the controllers'
       gate enables

A chip's test program needs no change if it holds ``test_mode`` and ``scan_en`` low from power-up through the reset,
as the Test section asks. Its four-state simulation of test mode, which stopped at unknown controller clocks with
release 1.3, runs with release 1.4's netlist. Both controllers still stand in the fabric strip near (18, 121) um,
about 76 um from clk_cxl's pin, which a metal-only change cannot move.

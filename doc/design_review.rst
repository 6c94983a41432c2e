Beaver-DCOH design review
=========================

The first plan was reviewed before any design work, against the requirements alone. It was read three times, each read
hunting one kind of failure across the whole design: ordinary operation, then limits, errors and mode changes, then the
budgets. Every finding was worked through as a concrete case and checked against the plan and the kit's files. The plan was
then revised, and the Beaver-DCOH specification is the revised plan.

A second read of the revised plan found R24 to R27. Working the reset cases through for the specification found R28. Its
fix is written there, and has not yet had a read of its own.

After trial synthesis the link pipeline was changed: 48 trackers, the release of a lone stream head in the cycle its GO is
taken, and the issue of a new command in its allocation cycle. That change was read on its own against the requirements
and the specification, and gave S1 to S7. Each case was then worked on the RTL with a directed run at the pins and with a
copy of the RTL carrying the fault, which that run failed. S1 to S3 turned out to be faults of the specification's text,
not of the design, and S4 one of the interface's tie rule.

After the RTL freeze the interface was read for hosts and software that break its rules, and gave H1 to H3. The RTL was
not changed for them. Each is stated in the interface as a host or integration rule, with what the block does when it is
broken, and a testbench monitor fails every run in which the bench breaks it. The one exception is the directed cases of
test=go and test=snoop, which send unexpected GOs on purpose. Each monitor was seen to fail a run made to break its rule.

Release 1.1 changes the RTL once, as ECO 1: STATUS bit 0 now reads 0 through a link reset, which closes H3. The
change was read on its own by one reader with the requirements, the interface's reset table, register ring and test
modes, the new interface text and the patch, hunting failing cases at reset edges and mode changes. That read gave E1
to E5, and the new testbench run gave E6. It worked the cases by hand, edge by edge, and ran the link and ring reset cases in a scratch RTL simulation that
models no metastability, so the setup and recovery windows and the scan modes rest on reasoning. None of the five
makes bit 0 read 1 wrongly. The cases that did not fail are listed after the table.

The closure runs on the frozen design gave C1 to C3. They were found by sign-off and the project's own checks on
layouts, not by reading, and each was fixed at the stage that caused it.

The 1.25 GHz grade was read by one reader with the requirements, the grade's limits, the trial's record (run 10) and
the specification, hunting failing cases in the budgets at 800 ps across boundaries, corners and modes, scan shift and
capture at the grade's PLL rate included. It worked the cases with the plan's and the trial's figures and ran no tool,
and gave G1 and G2 and one weakness, G3. No budget fails on the plan's own figures. Both faults are in how the plan
argues or checks. The plan's text was corrected, and the check of G2 was fixed. The cases that did not fail are listed after the table.

The last column names what covers each row: a testbench run (``+test=NAME``), a protocol model with its fault run, a
script of the flow or a sign-off check. Results are in the run records, not here. Where no test covers a case, the row
says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Slots are read out of order. When slot 5 is read last, the oldest unread slot jumps from 5 to 66 and several Gray
       bits change at once. The fabric side can sample a wrong pointer such as 122 and overwrite unread lines.
     - serious
     - ``free_ptr`` walks a read-done vector one slot per link cycle, so its Gray code changes one bit at a time.
     - test=order reads slots out of order, with GOs returned newest first and the queue filled to at least 120
       writes. No test covers the one-bit change of the Gray code itself: no testbench assertion watches it, and a
       zero-delay simulation cannot show the hazard
   * - R2
     - A stream's only tracker is released in the cycle in which a new tracker joins the stream. The head becomes empty,
       the new tracker never becomes head, and the block hangs within 128 writes.
     - serious
     - The joining tracker becomes head in that case.
     - pipeline model, every allocated tracker released (fault run pipeline-1); test=rate with one stream's write spacing
       swept from 6 to 30 fabric cycles
   * - R3
     - Three writes to one line. The third matches two trackers, waits on the older only, and can be issued ahead of the
       second. A write allocated in the cycle in which its predecessor frees waits for ever.
     - serious
     - A "last" flag per line, so a new write matches and waits on at most one tracker. A write that matches a tracker
       released in the same cycle is woken by the registered release one edge later.
     - pipeline model with three trackers on one line (fault run pipeline-2); test=order with three and four writes to
       one line and GOs reversed, and a second write at every offset around the first one's GO; the reference model's
       check of one outstanding request per line in every run
   * - R4
     - BREADY low for 300 writes of one stream wraps an 8-bit completion counter and loses 256 responses. SLVERR writes
       had no place in stream order.
     - serious
     - Error entries pass through the queue and complete in stream order. Completions return through a two-clock FIFO of
       ``{stream, status}`` (its size was revised by R27).
     - test=bresp, 300 writes on one stream with BREADY low and one in ten illegal, then random BREADY
   * - R5
     - GOs for four stream heads within two cycles, or a round-robin release, push a head's data to six or more cycles
       after its GO.
     - serious
     - Release the eligible head whose GO came first. The specification states the exact condition of the bound.
     - the reference model's latency check in every run; test=go with the four-head burst
   * - R6
     - An AW with AWLEN 1, then a legal write. Pairing one AW with one W beat gives the legal write the burst's second
       beat, and every later write is one beat off.
     - serious
     - Each AW takes beats up to WLAST. A legal write needs WLAST on its single beat.
     - test=axi with AWLEN 1 and 255 and two-beat writes between legal writes, W leading and lagging AW
   * - R7
     - With BREADY registered, the slave cannot tell whether B was taken at the last edge, so a response is sent twice or
       lost.
     - serious
     - BREADY drives the load enable of the B output register directly. It is the one input without a register.
     - test=axi with random BREADY; the reference model's AXI handshake checks in every run
   * - R8
     - Stream head T1 waits for a D2H Req credit while T2 of the same stream holds the last one. A host that returns
       credits only when data arrives deadlocks, because T2's data waits for T1.
     - serious
     - The last D2H Req credit is kept for a stream head. The interface states the host assumption.
     - message model with a host that returns credits only on data (fault runs message-1 and pipeline-5);
       test=credits with one D2H Req credit returned only with data
   * - R9
     - At L = 72 the first throughput law (TRACKERS / L) promised 0.889 lines per cycle, while the pipeline gives about
       64 / 77 = 0.83.
     - serious
     - The law counts the tracker's whole busy time, TRACKERS / (L + 4) as built, with L in link cycles pin to pin.
     - test=workload at L = 48; test=rate at L = 72, 96 and 128
   * - R10
     - A 0.7 ns pulse on rst_cxl_n is caught by the link side and missed by the fabric side, which keeps ``wr_ptr`` while
       the link side reads old slots again.
     - serious
     - Reset synchronisers assert asynchronously. The specification gives a minimum pulse width.
     - test=reset_link with 16 ns pulses at six phases in mid-traffic, then one 0.7 ns pulse
   * - R11
     - Two ring writes to STREAM_EN, then rst_fab_n alone. The fabric's copy resets to all enabled with no new toggle, and
       a write to a disabled stream reaches the host.
     - serious
     - One synchroniser per enable bit. State that describes writes in flight survives a fabric reset. AWREADY stays low
       for three cycles after the reset.
     - test=reset_fab with two STREAM_EN writes, a fabric reset and writes to the disabled streams at once; test=ring
       with a ring reset in mid-traffic and frames and writes just after it
   * - R12
     - A snoop hits a tracker released one cycle earlier whose data is still in the pipeline. Read literally, "before its
       data has left" would replay it.
     - serious as written
     - No design change. The release cycle is the ordering point, because a released line cannot be recalled without
       breaking stream order. A snoop whose hit is marked after the release is ordered after the line, and one whose hit
       is marked before it replays the tracker, whose GO is answered with bogus data. Every snoop therefore has an
       outcome that the interface defines at the pins, whenever the host sends it. The specification and the interface
       define "left" this way.
     - test=snoop with snoops from six edges before to eight after a lone write's GO, and up to one edge before the GO
   * - R13
     - A host that snoops a line in every window between issue and GO replays that tracker for ever and stalls its
       stream.
     - minor
     - The host assumption is stated. The model checks that the write completes once snoops to the line stop.
     - message and pipeline model liveness property
   * - R14
     - With test_mode fixed by case analysis, the controller's clock gate passes no edge in the flow's timer. A gate test
       enable tied to scan_en would add a third capture pulse.
     - minor
     - The flow's constraints leave test_mode and scan_en free. Gate test enables are tied low.
     - constraint check of the CI layout run, which fails on an unconstrained endpoint; capture-pulse simulation of the
       netlist (``make capture-pulses``)
   * - R15
     - One scan_in and scan_out pair cannot carry chains of three domains without mixing them.
     - minor
     - ``scan_in[N-1:0]`` and ``scan_out[N-1:0]``, at least one chain per domain.
     - CI floorplan and scan check (``make checks``); shift simulation through every chain (``make scan-shift``)
   * - R16
     - With no D2H Data or D2H Rsp credit for 20 cycles, the release and snoop pipelines have nowhere to put their
       messages.
     - serious
     - Credits on every D2H channel. Releases and responses wait for a credit. The block returns H2D Req credits.
     - test=credits with random credits on all three channels, then each channel withheld for 100 cycles
   * - R17
     - GO_ERR_WritePull, which CXL allows for both opcodes, would hang the stream or answer OKAY for a write that the host
       dropped.
     - minor
     - Send the data and complete with SLVERR.
     - test=go with GO_ERR_WritePull on directed writes and on a quarter of random GOs
   * - R18
     - One write in four to the same line cuts throughput to a small fraction, and the interface did not say so.
     - minor
     - The interface states the condition and the rate for one line.
     - test=rate with 24 writes to one line
   * - R19
     - The link region starts near 60% while the die averages 52%, and rows shorter than 14 um beside a macro get no taps.
     - minor
     - Macros as far west as the fabric logic allows, region densities derived, short rows blocked.
     - region density report (``make checks``); run record First placement at full size
   * - R20
     - A 40 ps macro clock lead shrinks to about 8 ps at the fast corner after OCV, against the SRAM's 50 ps hold at every
       corner.
     - serious
     - A modest lead, and hold cells in the pin channels with room reserved for them.
     - memory input hold reports after the clock trees in all three modes (``make cts``); sign-off hold at the fast
       corner
   * - R21
     - 30 mW of SRAM in 2,810 um2, fed at single points on a 40 um pitch, gives 3.1 to 6.2% static drop.
     - serious
     - Each feed joins 16 um of the M9 strap below it, one column of feeds over the macros, denser M5 and M7 straps there.
     - sign-off IR check with the feed points of the final layout (``make bumps``)
   * - R22
     - The controller's gate and mux take about 100 to 130 ps, not the 60 ps budgeted, so LVT trees reach about 405 ps
       against 350.
     - serious
     - SLVT gate and NAND-NAND mux, a repeater at each clock pin, tree caps of 200 ps (clk_cxl) and 170 ps (clk_fab) on
       M5 to M7.
     - clock-tree trial in the run record First placement at full size; clock reports after the trees in func and
       capture (``make cts``)
   * - R23
     - CXL defines Bogus for evict data only, so a host's treatment of a bogus answer to an ItoMWr or WrCur pull is
       undefined.
     - minor
     - The assumption is stated. The tracker keeps its first UQID until the bogus answer has left.
     - message model; test=snoop, whose bogus answers the reference model checks
   * - R24
     - After a link reset alone, the link side restarts with cleared pointers against the ``wr_ptr`` that the fabric kept,
       and issues writes accepted before the reset again, which the host no longer expects.
     - serious
     - Link handshake. The link side waits for the fabric side's flush, takes ``wr_ptr`` as its read and free pointers,
       which drops the old entries, and only then reads the queue. The fabric side accepts only after the link side is
       up.
     - test=reset_link, a link reset with 100 writes unanswered, GOs withheld and BREADY low
   * - R25
     - A legal write to line X, an error write to X, then a legal write to X. If the error entry takes the "last" flag,
       the third write waits on it, the error entry frees at its stream head without regard to the first write, and the
       third write is issued while the first is still outstanding.
     - serious
     - Error entries take no part in the same-line compare.
     - test=order with an illegal write to a line between two legal writes to it, for three kinds of illegal write;
       message model (fault run message-2)
   * - R26
     - rst_fab_n falls between two clock edges. With asynchronous assertion the accept logic clears in mid-cycle while
       ``wr_ptr``, which the fabric reset keeps, still takes the update computed before. The pointer then passes a slot
       that was not written, or a count changes without its write.
     - serious
     - All logic sees each reset through one more register and uses it synchronously. A write that enters the queue
       moves ``wr_ptr`` and, one edge later through ``queue_event``, the kept counts. Only the kept reset clears
       ``wr_ptr`` and ``queue_event``.
     - test=reset_fab with the fabric reset falling at 21 phases of clk_fab while writes stream in; test=reset_link at
       six phases of clk_cxl
   * - R27
     - BREADY held low. A 16-entry completion FIFO either loses responses or, if a full FIFO stalls release, holds a stream
       head's data beyond the 5-cycle bound.
     - serious
     - 128 entries and at most 128 unanswered writes, so the FIFO cannot fill and never holds back a release.
     - test=bresp with 128 writes in flight on all streams and BREADY low, every line sent before BREADY rises. No
       assertion watches the FIFO's fill level, but the reference model fails a run with more than 128 writes
       unanswered
   * - R28
     - A fabric reset alone that put the fabric side of the link handshake back into its flush state would clear the
       outstanding counts and discard the FIFO while completions of queued writes are still on their way. Those would then
       be given to new writes.
     - serious
     - The handshake state is kept through a fabric reset alone and cleared only when both domains are in reset.
     - test=reset_fab, a fabric reset with 100 writes unsent and their completions still to come, then new writes
   * - S1
     - A snoop sampled at the edge of a GO, or one edge later, to a stream head that is then released directly. The
       specification said that only releases from the list reach the snoop logic, so the mark could land at *g* + 2 on a
       tracker already released and reused.
     - serious as written
     - None in the design: the GO still moves the tracker to HELD, and the direct release is registered like one from the
       list, so the mark is dropped or never matches. The specification's text is corrected.
     - test=snoop, snoops at the GO edge and one after with the direct path's conditions met
   * - S2
     - An unexpected GO on slot 0 to a stream head that has not sent its request, or with a CQID out of range, takes the
       direct path: real data, OKAY, and a bogus answer as well.
     - minor as written
     - None in the design: the direct path takes only a GO that matches a tracker waiting for one. Stated in the
       specification.
     - test=go, unexpected GOs of each kind on slot 0 with D2H Req credits held at zero
   * - S3
     - A write to a line allocated the cycle after its predecessor's direct release either waits for a wake that already
       happened or is issued one cycle early.
     - minor as written
     - None in the design: the flag clears with the free at the edge after the release, and a retiring flag keeps a
       command off the allocation-cycle issue. The specification states both.
     - test=order, the second write swept over 25 offsets around the release of the first
   * - S4
     - A direct-release candidate whose successor already holds a GO, and a slot 1 GO for another stream at the same edge:
       the interface's "then the lower tracker index" and the design's order differ.
     - minor
     - The interface now states the design's order at one edge: slot 0, slot 1, a line made head by its predecessor's
       release, then an error write.
     - test=go, two heads with GOs at one edge in both slot orders
   * - S5
     - The law 48 / (L + 4) holds only where GOs come alone on slot 0. A host that uses slot 1 gives L + 5.
     - minor
     - The specification gives both figures. The 64 GB/s requirement at L = 48 holds on either path.
     - test=rate against the law at L = 72, 96 and 128
   * - S6
     - The timing budget did not list the direct path's SRAM read address, which now comes through the slot decode.
     - minor
     - Budget row added, estimated at 350 to 450 ps of 724.
     - setup slack in every mode at sign-off
   * - S7
     - The pipeline model has neither shortcut, although the plan states both.
     - serious
     - Both shortcuts go into the pipeline model, with fault runs for S1 and S3.
     - make model, as the protocol model notes record
   * - H1
     - A host sends GO_WritePull for CQIDs that wait for no GO, one in every cycle. Answers to unexpected GOs go ahead of
       releases, so no line leaves while it does so.
     - minor
     - None in the design, since a host that keeps the CXL rules pulls only requests it has received. The interface
       states the rule and the outcome: lines wait with their order kept, more than 8 waiting unexpected GOs are dropped
       unanswered, and releases resume when the flood stops.
     - host rule monitor in every run, with test=go and test=snoop marking their deliberate unexpected GOs; fault run
       test=host_go_flood
   * - H2
     - A host snoops without H2D Req credit. The ninth waiting snoop overwrites the oldest entry of the 8-entry response
       queue, so one UQID is never answered and another is answered twice. At 16 waiting the count wraps and none is
       answered.
     - minor
     - None in the design, since the credits bound the queue. The interface states the rule and the outcome.
     - host rule monitor in every run, besides the reference model's credit count; fault run test=host_snoop_credit
   * - H3
     - Software reads STATUS or a counter during a long link reset. No snapshot is taken then, so it reads zero or the
       last values from before the reset, STATUS bit 0 included, where the interface promised values at most 16 clk_ring
       cycles old.
     - minor
     - Release 1.0: none in the design, with an integration rule. Release 1.1 (ECO 1): a synchroniser of rst_cxl_n
       on clk_ring and a flag set at the node's first snapshot after the reset hold bit 0 at 0 from the second
       clk_ring edge after the fall until that snapshot. The counters keep the rule.
     - STATUS check in every run; test=reset_link_status; test=host_ring_in_reset;
       tests/cases/eco1_status_in_link_reset.sh (1.1 bench against 1.0 RTL)
   * - E1
     - After a ring reset alone, the node loads the capture that the link side made as the ring reset began, so reads
       sampled at the fourth to sixth clk_ring edge after rst_ring_n rises return counters 18 to 23 cycles old (80 ns
       reset), where the new text said they read 0. Bit 0 is right.
     - minor
     - Text: such reads can return the snapshot from the start of the ring reset for eight cycles, and software waits
       for them. The RTL was not changed, since the values are earlier true counts and release 1.0 behaves the same.
     - the interface's Register ring section; no bench run reads counters in those cycles
   * - E2
     - The eight-edge window was counted from the rise of rst_cxl_n. With rst_ring_n rising 150 ns later, bit 0 stays 0
       until eight edges after the ring's rise, 37 edges after the link's.
     - note
     - Text: the window ends eight edges after the later of the two rises. The value read is 0, so nothing wrong reaches
       software.
     - the interface's Register ring section
   * - E3
     - "No snapshot is taken while the link side is in reset" is false for the node, which can load zeros or the last
       capture, bit by bit mixed, as the reset begins. The RTL comment on the held data missed the same case.
     - note
     - Text and the RTL comment reworded. Bit 0 is held by the new flag in that case.
     - the interface's Register ring section
   * - E4
     - The reset rule (16 cycles of the slowest clock that uses the pin) now gives 80 ns for rst_cxl_n, since clk_ring
       watches it, against the stated 16 ns.
     - note
     - Text: 16 ns stays, because the ring's synchroniser asserts asynchronously. Pulses of 2 and 16 ns at 25 ring and
       4 link phases gave no stale bit 0 in the scratch simulation.
     - the interface's Resets section
   * - E5
     - After shift or capture the new registers hold scan data, and with the reset pins high bit 0 can read 1 for up to
       three clk_ring edges after test_mode falls. Release 1.0 has the same gap for every register.
     - note
     - Text: functional mode after a test begins with the power-up reset.
     - the interface's Test modes section
   * - E6
     - Found by release 1.1's link reset run, not by the read. A host that holds d2h_req_crd high from the rise of
       rst_cxl_n until it samples the first H2D Req credit gets two D2H Reqs for what the interface counted as one
       credit: the block counts the credit sampled one edge before the host first samples h2d_req_crd high. Release
       1.0 does the same.
     - minor
     - The interface was off by one cycle: the block accepts D2H credits from the first cycle after its reset ends and
       returns H2D Req credits from the cycle after. The text and the testbench's credit model now say so. The RTL
       was not changed, since it accepts no transfer while in reset.
     - test=reset_link (its merged run holds the credit high through the boundary); the failing run is in the run record
   * - C1
     - The grid of 1.6 um M8 and M9 straps on a 40 um pitch, at sign-off's 0.4 ohm per square, dropped 16.1% on VDD and
       10.7% on VSS at the workload's power, most of the SRAM pair's 84 mA crossing 40 um of M7 between M8 straps.
     - serious
     - M8 and M9 straps of 1.5 um on a 5 um pitch for each rail under a fixed 40 um bump array, sized in the
       specification (Power grid); the bumps script fails on a bump that lies on no strap of its rail.
     - ``make grid-drop`` before routing; sign-off ir; tests/cases/bumps_off_strap.sh
   * - C2
     - The western column's read clocks face away from the link tree. Their repeaters, priced at half their wire delay
       and limited to nets within 45 um, reached only late leaf nets, so clk_cxl spread over 93 ps with the macro pins.
     - serious
     - Every net within 120 um tried with the wire priced as measured, then each repeater moved or resized until its
       pin meets its aim; a lead of 5 ps.
     - ``make clock-check`` on the routed layout, both modes and corners; memory input hold reports (``make cts``)
   * - C3
     - The fabric strip was sized from the cells named under u_axi, which in the flat netlist are registers only, so
       the strip stood at 57% where 55% was planned.
     - minor
     - The strip is sized from the clk_fab domain found through the clock network (7,551 cells, 1,644 um2).
     - region density report (``make checks``)
   * - G1
     - The crossing bound of one link period does not keep a Gray pointer written on clk_cxl safe, at 800 ps or at
       888.9 ps. cpl_wr_ptr_gray steps 1, 2, 3 at link edges k and k + 1: bit 1 sets at k on a 790 ps path, which
       passes the bound, and bit 0 clears at k + 1 on a 100 ps path, since no minimum is set. The two changes reach
       the fabric synchronisers about 110 ps apart, and launch skew (74.4 ps) with capture skew (48.7 ps) can close
       the gap, so one sample could read 0 and the fabric side would count 255 entries. q_free_ptr_gray has the same
       case. The plan claimed the bound kept the bits' skew below the source period.
     - serious
     - The plan's claim is corrected (1.25 GHz grade, Budgets at 800 ps). The grade's constraints bound each
       link-side Gray pointer bit to 600 ps into clk_fab, below the derived 630 ps. Each bound matches its pointer's
       eight paths; their data arrives by 179.7 and 183.1 ps at the slow corner on the grade (176.7 and 177.8 ps
       under the 800 ps bound alone) and by 173.2 and 158.0 ps on 1.0's layout, so no layout meets the case. The
       plan's first figures, 415 and 418 ps, were the registers' slowest paths of any kind (scan links within
       clk_cxl, with latency), not the crossing.
     - ``make grade-gray-bound`` (fails unless eight paths of each pointer reach clk_fab within 600 ps;
       tests/cases/grade_gray_bound_missing.sh); sign-off sdc and exceptions of dcoh_1250; for 1.0 and 1.1 the
       measured arrivals in the specification
   * - G2
     - The acceptance check of the capture pulses has 1.1's link period built in. On the grade's routed netlist it
       would drive and expect pulses 888.9 ps apart and pass without showing two pulses at the grade's 800 ps.
     - serious
     - The simulation takes clk_cxl's period from the design description of the configuration it checks. At 800 ps
       its scan clock then met link edges in the functional window, and a rise meeting both sources was taken as a
       scan pulse, so a rule now takes it as the source that the mode selects. On the trial's routed netlist it
       passes 86 of 86 windows at 800 ps, and it fails both bad netlists of tests/cases derived from that layout;
       1.0's results are unchanged.
     - ``make grade-capture-pulses`` on the grade's routed netlist; tests/cases/capture_*.sh with the grade's design
       description. The scan-shift simulation kept its own 888.9 ps link clock until run 14 found it in the grade's
       shift power window (clk_cxl at 1124.88 MHz); it now takes the same period (commit e1541ff,
       tests/cases/scan_shift_no_period.sh)
   * - G3
     - A synchroniser on clk_cxl has 645 ps to settle in place of 734 ps, so its mean time between failures falls by
       about e^(88.9/tau) x 1.11, 95 times at tau = 20 ps. The kit gives no settling constant, so neither 1.1 nor the
       grade has a figure.
     - weakness
     - None, since the figure needs a settling constant that the kit does not give. The specification lists it.
     - none
   * - G4
     - Found in the grade's closure (run 13), not by the review. The plan kept 1.1's memory clock repeaters, placed on
       the clock-tree stage's placement estimate, which prices a long repeater wire about 0.4 ps per um above its
       routed delay. Read clocks whose repeaters stand 44 to 69 um away came out up to 26 ps ahead of every register
       once routed, and clk_cxl spread over 74.9 ps of the 80 ps limit.
     - serious
     - The grade's ECO stage buffers each memory clock pin that arrives before every register of its domain, sized
       on the extracted layout towards the registers' mean: clk_cxl 56.6 ps, memory input hold 24.5 ps or more at
       the fast corner. 1.0 and 1.1 keep their layouts (75.3 ps in 1.1).
     - ``make grade-checks`` (clock check in both modes and corners, memory input hold of at least 10 ps)

Cases of the 1.25 GHz grade that did not fail
---------------------------------------------

* The CXL port budgets (295 ps in, 245 ps out), counted from the mean clock arrival as sign-off counts them. At 888.9 ps
  the output budget less the whole insertion (334 - 297 = 37 ps) is below 1.1's sign-off slack of 38.6 ps, which
  confirms that insertion does not come out of the port budgets.
* The AXI and ring budgets, unchanged, and the internal budgets at 800 ps (635 less the lead, 485 plus the lead, 645 ps),
  against the trial's routed classes.
* The SRAM read path with the derate, and with a slow corner up to 1.8 times the typical view, which still leaves about
  25 ps. These rest on the typical-only view and are estimates.
* The crossing budget of 670 ps against the trial's worst crossing path of 525 ps, and the write-to-read margin of the
  data SRAMs, the completion entries and the snapshot words.
* Skew (74.4 ps), insertion (297 ps, 312 ps with a 5% late derate) and hold at the fast corner (17.0 ps, SRAM inputs
  19.5 ps).
* The SLVT share (3.68% used) with its leakage at the limit, 0.06 mW at the typical corner, and the static drop (0.79%
  and 0.94%, about 1% for the capture pulse pair).
* Throughput: 48 trackers, each busy for a GO latency of 48 link cycles plus 4, give 0.92 lines a link cycle, above
  the 0.8 lines a link cycle that the fabric delivers at 1.0 GHz.
* The die from the grade's netlist, the reset pulse widths and the eight-edge STATUS bound, scan shift at 100 MHz, and
  the time from the fall of scan_en to the launch pulse.


Cases of ECO 1 that did not fail
--------------------------------

* A fall of rst_cxl_n ahead of the setup window of the first clk_ring edge E1, at every phase: bit 0 reads 0 from E1 and
  the flag clears at E2. A fall inside the window: the E1 read may return 1, as the interface allows, and E2 reads 0.
* A fall in every state of the snapshot handshake: the node ends up waiting with its request at 1, holding the old
  capture, zeros or a mix, and a mix only while bit 0 is already held.
* A rise of rst_cxl_n at every phase: the flag sets at the fourth, sixth or seventh edge, and bit 0 follows the link
  side by the seventh, one edge inside the stated eight. No bit 0 of 1 from data captured before or during a link
  reset in 396 scratch runs while clk_cxl runs.
* A ring reset before, during or after a link reset, power-up with all three resets together (the flag's unknown
  value clears at E2), and a fabric reset alone, which the new logic does not see.
* clk_ring or clk_cxl stopped during a link reset, which the reset rules exclude: bit 0 stays 0 longer, never 1.
* Other clock ratios: the stated edge counts hold while clk_cxl stays above about 0.85 GHz, and bit 0 is right at
  any ratio.
* Scan shift and capture: the two new scan registers belong to chain 7 with the rest of clk_ring, and the handshake
  recovers from any loaded state, so bit 0 cannot stay 0 for good.


Compact derivative
------------------

The plan of the compact derivative (specification, Compact derivative) was read by one reader who had no part in it,
with the requirements and the plan. The reader worked the cases that the plan's risks name with the plan's figures
and with floorplan B's layouts in the build folder, recomputed with python3, and ran no layout tool. It gave C1 to C9.
Floorplan C answers C1 to C3, and the plan's text was corrected for the rest. C10 was found by global routing before
the review. The cases that did not fail are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - Global placement aims at a density of 0.70, the density check's own limit, and spares, clock buffers, hold
       cells and the ECO's cells all come later. On floorplan B's final layout the fabric strip reached 0.705 and
       the rows between the split columns 0.702, so the project's density check would fail. The spares alone held
       27.8 um2 of the strip.
     - serious
     - The pin channels narrow from 5 to 4 um, since floorplan B's held cells at 0.117 and 0.096 of their rows. The
       spare lattice leaves out the macro columns' span and the rows between the split columns, where only the
       cover adds a group, and its pitch grows from 16 to 17 um (87 groups became 75). With C3 the regions' highest
       density on floorplan C's final layout is 0.686, in the fabric strip, with a placement target of 0.66 in place of 0.70 (at 0.70 the rows between the split columns reached 0.706).
     - ``make compact-checks`` (report_density on the final DEF)
   * - C2
     - clk_cxl spread over 64.7 ps with the memory pins at floorplan B's clock-tree stage, with two read clocks on
       55 and 60 um repeater wires. The grade's layouts grew 15 to 16 ps from that stage to routing, which would
       leave 80 to 81 ps against the 80 ps limit.
     - serious (estimate)
     - The derivative takes the grade's trim of memory clock pins on the routed layout (``memory_clock_trim``). On
       floorplan C it buffered one write clock; clk_cxl spreads over 61.4 ps at the slow corner on the final layout.
     - clock check of ``make compact-checks``, both modes and corners
   * - C3
     - The keep-out, not the fabric logic, set floorplan B's column position, so the strip west of the columns held
       1,164 um2 more than its logic needed, and placement filled it with about 1,000 link registers, 199 D2H Data
       bits, two snoop address copies and both clock controllers.
     - medium
     - Floorplan C keeps only the command row east of the keep-out (x = 28.24 um) and puts the data rows where the
       fabric logic sets them (x = 23.49 um), which gives the link region 9,227 um2 of rows above the command row
       in place of 8,032. Setup on the router's extraction rose from +11.8 to +54.2 ps (+35.5 ps in the final
       build, +50.8 ps at sign-off). The placer still puts both clock controllers in the fabric strip, at about
       (18, 121) um, and the insertion of 292 ps on clk_cxl meets its limit with them there.
     - sign-off slack; the layout picture
   * - C4
     - The 87 spare flip-flops' clock pins are unclocked, and only the flow's own check allowed for them. Sign-off's
       configuration had no entry for them, and the specification let only synchronisers and controller flops stay
       out of the chains.
     - medium (not run when found)
     - The derivative's constraints hold the spare clock pins at the tie's value by case analysis, with the reason in
       ``constraints/compact/spares.sdc``. Sign-off's structure, equivalence, crossings, clocks and constrained
       checks then passed the final layout with no entry for the spares (run 15). The specification now names the spare
       flip-flops with the unscanned cells, and the hand-off readback and the timing model comparison leave the
       spares' clock pins out, each for that stated reason.
     - sign-off of dcoh_compact; ``make compact-views``
   * - C5
     - The requirements' starting utilisation of 52% cannot be met within 18,000 um2: at 52% the core needs
       20,827 um2, and the outline gives 17,353 um2. The floorplan check held the derivative to its own 62.7%
       without recording the miss.
     - medium
     - None in the layout, since the outline is the derivative's goal and its limits hold no utilisation. The
       specification and the README state that the derivative does not keep 52% and give its 62.7%. It is not a row
       of ``signoff/pending``, because the derivative's release run passes every configuration with the release
       bars, and no check of the project or of sign-off judges 52% for the derivative. The floorplan check holds the
       derivative to its plan's 62.7% and its outline to the goal.
     - ``make compact-checks`` (check_floorplan, tests/cases/compact_outline_over_goal.sh)
   * - C6
     - The plan put the eight VSS bumps' cost at 1.3 mV. A resistor mesh of M8 and M9 gives 10.7 mV at the top of
       the command and data rows, against 5.3 mV in 1.0, because the VSS straps' last bump row is 27 um below the
       core's top.
     - low (estimate)
     - The plan's figure is corrected. The total stays about 1.7% of 3%, and sign-off measured 0.93% on VDD and 1.54% (10.8 mV) on VSS.
     - sign-off ir; ``make compact-checks`` (grid drop)
   * - C7
     - The read path's budget was given as 597 ps, without the memory's 10% derate (574 ps), and one read clock
       arrives 31 ps after the registers' mean, not 5 ps before it.
     - low
     - The plan's text is corrected. The path met on floorplan B and C at sign-off and on the router's extraction.
     - sign-off slack
   * - C8
     - The plan's area leaves out the spares (floorplan B: 87 groups, 1,131 cells, 120.5 um2), so its 67% final
       utilisation was 68.0% on the layout.
     - low
     - The plan now counts the spares and gives the measured figure.
     - ``make compact-checks`` (spare check, density)
   * - C9
     - The plan gave the hold cells' share of the channels as 15% (it is 7.7%), the memory clock pins' span as the
       rows' (the pins lie at 32.8 to 186.7 um), and did not say that only 109 of the 150 AXI control pins fit beside
       the command row above the keep-out.
     - low
     - Corrected in the plan.
     - none needed
   * - C10
     - Found by global routing of floorplan A, before the review. One stack of five rows hung from the core's top
       edge left no rows above it, and the keep-out closed the way round below it, so every wire between the fabric
       strip and the link region crossed on M6 over the macros. About 1,260 nets cross, 150 to 200 for every 20 um
       of height against about 210 free M6 tracks, and global routing overflowed on 184 gcell edges, most at the
       western pin channel between 20 and 70 um.
     - serious
     - The columns are split: the data rows hang from the core's top edge and the command row stands on its bottom
       edge, with 19.4 um of rows between at the height of the fabric's controls. Floorplan B then overflowed on 2
       edges after repair and C on 9, one track each, and both routed with no violation.
     - global route of ``make compact-global-route``; sign-off routing and drc

Cases of the compact derivative that did not fail
---------------------------------------------------

* Pins: 662, 735 and 109 pins at 0.096 um take 38%, 37% and 11% of the west edge above the keep-out, the east edge
  and the north edge. The AXI controls run from 24.20 to 38.51 um, clk_fab at 24.20 um, clk_cxl at mid height.
* The outline: 351 x 0.27 = 94.77 um, 17,962.7 um2, 16,827.9 um2 of core less the keep-out, 62.74% at the start.
* The 5 um channels against the memories' pins and hold cells (hold 18.3 ps at the fast corner, of 10 ps asked), and
  the command memory's 142 signal pins below y = 24.6 um, beside the keep-out, with about 220 vertical tracks.
* M6 over the columns: 870 nets with pins on both sides, at most 172 in one band of 20 um, 84% of the free tracks.
* The snoop compare (+30.2 ps at the clock-tree stage) and the h2d_req_address inputs (+248 ps at placement).
* Insertion: 296.5 ps on clk_cxl and 248.4 ps on clk_fab at floorplan B's clock-tree stage, of 350 ps.
* The spares: every register within 12.1 um of a group on floorplan B (15 um allowed), the controller groups 1.3
  and 2.1 um from their counters (10 um allowed), no spare on a chain or clock net, and 24 pins on each low tie, the
  flow's fanout limit.

ECO 2: pulse counters cleared outside test mode
-----------------------------------------------

Release 1.4 clears each clock controller's pulse counter outside test mode with spare AND gates, as a metal-only
change on release 1.3. The plan (the specification's section on ECO 2 as first written, the patch and the layout
facts beside the controllers) was read by one reader who had no part in it, with the requirements, the controller's
RTL before and after the patch, the clock gate and mux, the constraints and the integration notes' test section. The
reader worked the cases edge by edge and ran scratch simulations in Icarus of four models side by side (1.3 and 1.4
RTL, and 1.3's gate cone of the link controller with and without the planned AND, copied by hand from the routed
netlist with simple cell models), a truth table of the RTL against the planned gates for every 0, 1 and X input, and
one timing check of the AND at the fast corner with ideal clocks and no wires. Nothing was run on the layout, the
router or sign-off in that read, and routability was not judged. The read gave T1 to T6. The change's own bench
(``tb/dcoh_occ_tb.sv``), written afterwards from the corrected specification, gave the pulse counts of T2 in both
simulators.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - The plan promised no pulse before the first capture once the PLL gave one edge with ``test_mode`` low. With
       the first synchroniser flop powered up at 1 and ``scan_en`` low, that edge moves the 1 into the second flop,
       the first edge in test mode loads the counter with 2, and two pulses follow before any shift. In four states
       the same case leaves the gate enable unknown for two edges on the netlist, which the RTL hides by its own X
       optimism.
     - serious (text)
     - The rule is three edges of each PLL with ``test_mode`` and ``scan_en`` low before entry, which holding both low
       from power-up through the reset gives. The specification and the integration notes say so. The patch is
       unchanged.
     - ``make compact-eco2-scan-xstate`` (the bench's scan run, which keeps both low through its reset, on the
       patched RTL and ECO 2's routed netlist, with a monitor of the gate enables); not simulated with one edge
   * - T2
     - The plan said entry within three edges of a fall of ``scan_en`` in functional mode could still give pulses in
       1.4 and counted 1.3's window as less than three edges. Simulated: 1.3 gives 2, 2, 2, 1, 0 pulses for entry
       0, 1, 2, 3, 4 edges after the fall; 1.4 gives 2, 2, 0, 0, 0, because at 0 and 1 the synchroniser still holds
       the high ``scan_en`` at the first edge in test mode.
     - text
     - The specification gives both rows as a table and names the 1.4 pulses at 0 and 1 a capture started by the late
       synchroniser, which the change does not remove.
     - ``tb/dcoh_occ_tb.sv`` runs entry_link and entry_fab (entries at 0 to 4 edges, at two phases each)
   * - T3
     - The specification referred to integration rules (entry after PLL edges with ``test_mode`` low, ``scan_en``
       still in functional mode) that the integration notes did not hold.
     - minor
     - The integration notes' test section states both rules and what the chip sees when they are broken.
     - document only
   * - T4
     - The plan found the ``test_mode`` net by query from the flop and group names, but the counter's cone holds no
       ``test_mode``, and the port's net reaches the controllers through two inverters. Joining the AND to the net
       between them would clear the counter in test mode and remove every capture pulse. The flops' names also carry
       the suffix that synthesis gave them.
     - minor
     - The ECO stage follows the port through buffers and inverters, keeps only the nets of true polarity, and takes
       the one with a load nearest each AND gate (``net44``, which feeds both controllers' gate-enable gates). The
       flops are found by their RTL names whatever the suffix.
     - sign-off equiv and rtl against the patched sources; capture pulses and scan shift on ECO 2's netlist
   * - T5
     - No check named in the plan could fail on release 1.3. The capture-pulse simulation enters test mode only
       together with the rise of ``scan_en``, and the four-state reset check keeps ``test_mode`` at 0, so both pass on
       1.3 and 1.4 alike.
     - serious
     - Two checks that fail on 1.3: the change's bench, and the four-state scan run with a monitor of the
       controllers' gate enables and clocks. On 1.3's routed netlist the bench's own scan run passes in four states,
       because an unknown clock moves no flop, so the monitor is what fails it there.
     - ``make eco2-bench`` (fails on 1.3's sources, passes on 1.4's);
       tests/cases/eco2_scan_xstate_release13.sh
   * - T6
     - A rise of ``test_mode`` near a PLL rising edge can cut the last functional pulse short through the clock gate's
       enable. This is the same in 1.3 and is not caused by ECO 2.
     - text (1.3 as well)
     - The specification states it. The capture-pulse simulation changes ``test_mode`` only while both PLL clocks are
       low, so the case is not simulated.
     - none

Cases of ECO 2 that did not fail
--------------------------------

* The next states of the patched RTL and of the AND of the old next state with ``test_mode`` are equal for all 16
  known combinations, counter value 3 included. The 30 cases that differ all hold an X input and come from the
  RTL's X optimism.
* Entry with ``scan_en`` low for two or more edges (three with a late first flop), entry together with the rise of
  ``scan_en`` followed by shift and capture, entry with ``scan_en`` high for long, and exit from shift or capture:
  no hazard, since either both candidate next states are 0 or the gate enable and mux select do not depend on the
  counter.
* Functional mode with ``scan_en`` toggling: the counter stays 0 and the clocks are unchanged.
* The three resets do not reach the controllers.
* Power-up straight into test mode: unknown until the first shift, as in 1.3; the shift loads 2 and the capture gives
  two pulses.
* Hold at the fast corner: the AND2x2 adds about 14 ps to the counters' paths (ideal clocks, no wires); ECO 2's stage
  measured 41.9 ps of hold slack on them with extracted wires.
* The case analysis of each sign-off mode: in func the AND outputs are constant 0, in shift and capture they pass the
  next state; no new crossing.
* The ties: each TIELOx1 drops from 24 loads to 20, and its M4 trunk still serves the other spares.
* ``net44`` grows from 6 to 10 pins on its INVx1 driver.

ECO 3: release order, fabric reset count and D2H Data order
------------------------------------------------------------

Release 1.5 repairs three faults in the GO unit and the fabric side (the specification's section on ECO 3). The
repair as first written (marks gated by the trackers' own hit views, ``queue_event`` kept, and lines ahead of
snooped trackers' bogus answers, lowest index first) was read by one reader who had no part in it, with the
requirements, the specification's sections on GO and release, snoops, reset assertion, kept state and the link
handshake, the interface's GO, snoop and reset sections, the patch and the RTL before and after it. The reader worked
cases edge by edge and ran a scratch harness in Verilator of the tracker, issue arbiter, GO unit, D2H data path and
snoop unit, driven by a host model. The fabric-reset cases and the timing, scan and crossing points rest on reading
alone; nothing was run on the top level, the gate level or the protocol models in that read. The read gave E1 to E3.
It found no wrong or missed mark in the first repair, and no split decision of kept state in the second.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - Trackers T0, T1 and T2 wait in the list in that order with no D2H Data credit. A snoop to T1's line is sampled
       at edge 43, and credits are sampled at 43 and 44 only. T0 is released at 45 and T1 is hit in that cycle. T1's
       dead entry then has one cycle at the front of the list, where it did not count as a line, so T1's bogus answer
       took the one credit and T2's data waited for the host's next credit, far past *g* + 4 at *g* = 45.
     - serious
     - A hit entry at the front counts as a line for the bogus answers' test (``line_candidate``), so the line behind
       it keeps the credit and is released at *g* + 2. The specification's bound text says *g* + 2 in that case.
     - the review's harness (T2 at edge 49 with one credit); bench ``+test=snoop`` and ``+test=credits`` with the
       bench's latency assertion
   * - E2
     - Trackers 0 to 5 are kept in snoop and replay loops by a host that keeps every credit rule: each request is
       snooped and then pulled. Tracker 6 is snooped once. Its bogus answer never goes in 20,000 cycles, because a GO
       is sampled in half of the cycles and a lower-index bogus answer takes every other one. Its stream stops.
     - serious
     - Snooped trackers take turns in index order from the one after the tracker answered last (``bogus_after``, 48
       flops on clk_cxl, read only from registers). In the harness the once-snooped tracker's answer then left within
       5 to 15 cycles with 4 to 16 trackers in loops.
     - the review's harness; not in the bench, whose host does not loop snoops on chosen trackers
   * - E3
     - The specification said that ``eco/eco3.patch`` adds the bench's three tests, and the patch as read held only
       RTL.
     - minor
     - The patch carries the tests (``error_at_snoop_release``, ``reset_fab_burst``, ``bogus_after_go``) and the
       bench's restated latency assertion.
     - ``+test=go``, ``+test=reset_fab`` and ``+test=snoop`` entries of the patched bench

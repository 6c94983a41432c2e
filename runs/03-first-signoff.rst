First routed database and whole sign-off runs
=============================================

The first routed database came from the 64-tracker netlist (commit 058bf9f and its fabric fix): clock trees below both
controllers, timing and hold repair at the slow and fast corners, global and detailed routing on M1 to M7 with the power
grid on M8 and M9, an ECO stage with little to do, and a GDS from KLayout. Detailed routing ended with no violation in
46 s on eight threads. Two whole sign-off runs followed, the second after the bench and the flow had changed.

Results
-------

=================  ==========================================  ==========================================
check              first run                                   second run
=================  ==========================================  ==========================================
slack              63 of 63, setup +80.2 ps, hold +7.1 ps      63 of 63, setup +43.7 ps, hold +12.2 ps
clocks, sdc        pass                                        pass
constrained,       pass                                        pass
exceptions
drc, lvs, routing  pass                                        pass
equiv, rtl         pass                                        pass
crossings          pass                                        pass
bench              axi fails (B before WLAST)                  18 of 18
coverage           error (the failing run)                     pass
gatesim            axi, and reset_link on the synthesised      24 of 24
                   netlist
mutants            error: the bench fails on the RTL as Yosys  error (same)
                   reads it
electrical         14 ports with no buffer                     7 ports with no buffer (rst_ring_n,
                                                               scan_out)
ir                 VDD 14.8%, VSS 10.0% (limit 3%)             VDD 14.8%, VSS 10.1%
power              119.8 mW (workload, typical corner)         119.7 mW
=================  ==========================================  ==========================================

Causes and fixes
----------------

- The AWLEN 255 write was queued with its first beat and answered before WLAST. The write now enters the queue with its
  last beat (commit 2868d57).
- The mutant check builds the RTL through Yosys and simulates it in Verilator. The completion entries were written
  through a variable part-select, which Yosys turned into a shift that Verilator read as a 640-bit select of a 5-bit value,
  so every B carried stream 0 there. The entries are now written with one enable per entry (commit 964f474). With that,
  ``--only mutants`` passes: 29 of 30 and 18 of 20 caught once five survivors had better tests. Three survivors change
  nothing the interface fixes: an inverted copy of the fabric reset in the link domain (it only changes when a kept Gray
  pointer clears, which the fabric side ignores during its flush), the UQID field of D2H Data while valid is low, and the
  flush's wait of 7 cycles shortened to 5, which no interface time fixes.
- The bench drove inputs with non-blocking assignments at its own edge; inputs now change 50 ps after it.
- The ports without a buffer were fixed in the flow by buffering every switching port.
- The drop is the open item. The worst VDD point lies at an SRAM of the western column and the worst VSS point at a clock
  buffer just north of the keep-out, where the grid has no straps. The measured power (about 120 mW, or 4.9 W/mm2 over the
  die) is three times the density for which the closing notes report a drop under 3%, so the grid and its feed points must
  be sized from this power.

What was not checked: the project's own capture-pulse and scan-shift simulations on the routed netlist (they ran on the
placed one), and the fast-corner hold at the SRAM inputs as a separate report.

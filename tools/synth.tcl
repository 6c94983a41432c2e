set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# The first file sets the units (ps, fF), so the SRAM's own view comes last.
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_VT_SS_nldm_220122 AO_VT_SS_nldm_211120 OA_VT_SS_nldm_211120 SIMPLE_VT_SS_nldm_211120} {
    lappend libraries $lib_dir/asap7sc7p5t_[string map [list VT $vt] $group].lib.gz
  }
}
lappend libraries $lib_dir/fakeregfile_128x64.lib
read_liberty $libraries
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
set_thread_count $::env(SYNTH_THREADS)

# CELLS
# SLVT is kept for the clock cells that the wrappers place and for repair in the layout. Flip-flops without a scan
# twin, latches and the stock clock gates stay out, as do the narrow cells that crowd the pins.
set_dont_use {*_ASAP7_75t_SL DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# REGISTERS
# Registers keep their names and are never joined or dropped for being equal or constant, so that the netlist can
# be compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top dcoh {*}$sources
set constraint_dir [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "constraints"}]
read_sdc -read_dir constraints -read_dir $constraint_dir -read_dir /opt/signoff $constraint_dir/dcoh.sdc

# KEPT CELLS
# The cells that the wrappers place (clock gates, clock muxes, reset synchronisers, memories) stay as written, as do
# the clock controllers' registers.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set_dont_touch [get_cells -hierarchical {u_occ_*}]

# NETLIST
synthesize -effort medium -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/dcoh.v

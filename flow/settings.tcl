# KIT
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef }]
set macro_master fakeregfile_128x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# Slow corner of all three thresholds. The first file gives the units.
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_VT_SS_nldm_220122 AO_VT_SS_nldm_211120 OA_VT_SS_nldm_211120 SIMPLE_VT_SS_nldm_211120} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[string map [list VT $vt] $group].lib.gz
  }
}
lappend slow_libs $macro_lib

# Fast corner, for hold. The memories' typical view serves both corners.
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  foreach group {INVBUF_VT_FF_nldm_220122 AO_VT_FF_nldm_211120 OA_VT_FF_nldm_211120 SIMPLE_VT_FF_nldm_211120} {
    lappend fast_libs $lib_dir/asap7sc7p5t_[string map [list VT $vt] $group].lib.gz
  }
}
lappend fast_libs $macro_lib
set corners slow                     ;# stages that repair hold load slow and fast

# Flip-flops without a scan twin, latches, stock clock gates and the narrow cells that crowd the pins.
set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# BUILD
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set synth_netlist $build_dir/synth/dcoh.v
# A speed grade keeps its own constraints in a folder of its own.
set constraint_dir [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "constraints"}]
set flow_sdc $constraint_dir/dcoh.sdc
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# FLOORPLAN
set utilisation 0.52
set die_width 103.68                 ;# fixed at RTL freeze; empty sizes the die from the netlist
set core_margin 1.08                 ;# four rows, twenty sites
set die_step 1.08                    ;# W snaps to whole rows and sites
set keepout {0 0 24 24}              ;# fabric PLL, south-west corner of the die
set keepout_rows 0.54                ;# rows west of the keep-out start this far above it
set keepout_gap 0.192                ;# macro columns stand this far above the keep-out, four M4 tracks
set column_anchor keepout            ;# or split: data rows hang from the core's top, commands on its bottom
set macro_pitch_y 0.048              ;# M4 pitch, so every macro pin sits on a track
set macro_pitch_x 0.432              ;# eight sites and nine M5 pitches
set macro_offset_x 0.162             ;# three sites on that step
set pin_channel 7.0                  ;# free width at each macro pin face
set fabric_density 0.55              ;# planned density west of the macro columns
set row_min_width 14.0               ;# shorter rows beside a macro or the keep-out get no tap
set macro_halo 0.54                  ;# rows stay this far from a macro, clear of its grid
set tap_distance 25
set edge_pin_layer M4
set north_pin_layer M5
set pin_pitch 0.096                  ;# two M4 tracks between edge pins
set line_pins_below_clock {}         ;# a derivative's count of east line pins below clk_cxl, from the release

# SCAN
# Chains 0 to 4 take clk_cxl, 5 and 6 clk_fab, 7 clk_ring. The controllers' own registers stay out of the chains.
set chain_domains {clk_cxl {0 1 2 3 4} clk_fab {5 6} clk_ring {7}}
set domain_roots {clk_cxl u_occ_cxl clk_fab u_occ_fab clk_ring u_ring_clk_mux}
set unscanned_prefixes {u_occ_cxl. u_occ_fab.}
set scan_twins {DFFHQN SDFH DFFLQN SDFL}

# POWER GRID
# Bumps of each rail stand on a 40 um array from these points, each on 16 um of an M9 strap of its rail. The VSS
# array is offset half a strap pitch in x and half a bump pitch in y, so that one bump column of each rail lies over
# the macro columns.
set bump_pitch 40.0
set bump_length 16.0
set bump_origin {VDD {31.5 14.0} VSS {34.0 34.0}}
set top_strap_width 1.5              ;# M8 and M9, under the kit's 2 um maximum with 1 um spacing
set top_strap_pitch 5.0              ;# each rail, VDD and VSS straps alternating
set layer_rc_m8 {-resistance 8.4e-3}
set layer_rc_m9 {-resistance 8.9e-3}

# PLACEMENT
set signal_layers M2-M7
set clock_layers M5-M7
set place_density 0.62
set max_fanout 24

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_max_skew 80
set cts_extra_args {}
set memory_clock_repeater BUFx12f_ASAP7_75t_SL
set memory_clock_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set memory_clock_lead 5              ;# memories clocked ahead of the registers' mean, ps at the slow corner
set memory_repeater_delay 30         ;# repeater at the tree net with the memory's pin, ps
set memory_wire_ps_per_um 0.7        ;# its wire to the memory, against 0.9 in run 04 after a BUFx8
set memory_clock_reach 120           ;# farthest tree pin from a memory's clock pin, um
set memory_clock_tolerance 6         ;# ps from the aim that changes a repeater
set memory_clock_trim 0              ;# 1: the ECO stage trims memory clock pins ahead of every register
set memory_trim_cells {BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}   ;# the first is tried first
set memory_trim_offset 3.0           ;# um west of the memory's clock pin, outside its halo
set hold_margin 15                   ;# ps at every corner
# The kit's delay cells, barred with the other narrow cells everywhere but in hold repair.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set port_buffer BUFx2_ASAP7_75t_R    ;# at each port that meets logic

# ROUTING
set route_adjustment 0.25            ;# global routing capacity held back on every signal layer
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
set signoff_corners {slow {SS WC} fast {FF BC}}   ;# names of sign-off's parasitics files by corner

# SPARE CELLS
# None in the releases built so far. A derivative that sets spare_pitch gets groups of spare_cells on that lattice.
set spare_pitch {}

# VARIANTS
# A speed grade's or a derivative's own settings, read after the values above, which they override.
if {[info exists ::env(FLOW_VARIANT_SETTINGS)] && $::env(FLOW_VARIANT_SETTINGS) ne ""} {
  source $::env(FLOW_VARIANT_SETTINGS)
}

# HOOKS
# The tools' own settings and checks for a stage, from FLOW_HOOKS/STAGE.tcl where that file exists.
proc stage_hook {stage} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$stage.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$stage.tcl]
  }
}
stage_hook settings

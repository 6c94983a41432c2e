source flow/settings.tcl
set mode $::env(CLOCK_MODE)
set corners $::env(HANDOFF_CORNER)
set handoff_dir $build_dir/handoff

# The hand-off constraints without their driver and load, which the timing model would count into every arc.
set flow_sdc $handoff_dir/work/model_$mode.sdc
set input_db $build_dir/eco/final.odb
source flow/load.tcl
stage_hook handoff

# TIMING MODEL
# One session for each mode and corner, so that no view takes another corner's delays.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_model -library_name dcoh_${mode}_$corners $handoff_dir/dcoh_${mode}_$corners.lib

# PARASITICS
# The kit has one set of extraction rules, so the two corners' files hold the same values.
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $handoff_dir/dcoh_$corners.spef
}

# ABSTRACT AND NETLISTS
if {$mode eq "func" && $corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/work/abstract.lef
  source scripts/handoff_lef.tcl
  write_verilog -remove_cells [concat $fill_cells $tap_master] $handoff_dir/dcoh.v
  write_verilog -include_pwr_gnd $handoff_dir/dcoh_physical.v
}

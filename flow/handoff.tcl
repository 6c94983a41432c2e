source flow/settings.tcl
set mode $::env(CLOCK_MODE)
set corners $::env(HANDOFF_CORNER)
set flow_sdc constraints/$mode.sdc
set ::clock_tree_built 1
set input_db $build_dir/eco/final.odb
source flow/load.tcl
stage_hook handoff
file mkdir $build_dir/handoff

# VIEWS OF THE BLOCK
# One session for each mode and corner, so that no view takes another corner's delays.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_model -library_name dcoh_${mode}_$corners $build_dir/handoff/dcoh_${mode}_$corners.lib
write_sdc $build_dir/handoff/dcoh_$mode.sdc
if {$mode eq "func" && $corners eq "slow"} {
  write_abstract_lef $build_dir/handoff/dcoh.lef
  write_verilog -remove_cells $fill_cells $build_dir/handoff/dcoh.v
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/handoff/dcoh.spef
}

source flow/settings.tcl
set input_db $build_dir/place/placed.odb
source flow/load.tcl
stage_hook cts_trial
file mkdir $build_dir/cts

# CLOCK TREES
# SLVT buffers, and clock wires estimated on M5 to M7, which the trees use.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers {M5 M6}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$cts_extra_args
detailed_placement
check_placement -verbose

# The reports read the constraints again in sessions of their own, where port budgets count from the registers'
# mean clock arrival behind the trees.
write_db $build_dir/cts/cts.odb

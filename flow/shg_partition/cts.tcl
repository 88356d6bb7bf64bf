source [file dirname [info script]]/setup.tcl

set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set root_buffer sg13g2_buf_8
set cluster_size 8
set cluster_diameter 60
set buffer_distance 600
set trunk_buffer sg13g2_buf_16
set trunk_slew 0.16
set leaf_buffer sg13g2_buf_4
set branch_buffer sg13g2_buf_8
set gated_span 80
set gate_reach 30
set hold_margin 0.10

file mkdir $build/cts
read_corners {slow fast}
read_db $build/place/place.odb
set block [ord::get_db_block]
set macro_groups [channel_macro_groups $block $bank_master]
read_sdc $::env(PARTITION_SDC)
setup_wires
unset_case_analysis [get_ports {scan_en test_mode}]

# gated branches
# The tree builder balanced every sink behind a gate on its own, with leaves far
# from their sinks, so these branches are built here from the sinks' places and
# the builder takes the root net alone.
puts "clock gates moved into the channels: [channel_gates_inside $block $macro_groups]"
build_gated_branches $block $leaf_buffer $branch_buffer $cluster_size $gated_span $gate_reach
report_clock_tree $build/cts/gated_branches.rpt

# clock tree
# The kit's fanout limit of 8 binds the leaves too, so clusters hold at most 8 sinks.
# Unbounded, the builder ran a buf_8 into 980 um of trunk, whose edge broke the
# clock-path transition limit at the slow corner. At 300 um the trunk took two more
# levels, and their derated delay cost 0.33 ns of setup slack at sign-off.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer -clk_nets [[[$block findBTerm clk_core] getNet] getName] -apply_ndr none \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance
channel_regroup $block $macro_groups
detailed_placement

# scan chains again, flops of one clock net next to each other
scan_restitch_by_clock $block $build/cts/chains.rpt

# port budgets count from the mean clock arrival once the tree is built, so the
# constraints are read again over the tree's wires
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints {estimate_parasitics -placement}

# the tree's slowest trunk nets get a stronger driver
puts "clock buffers sized up: [size_clock_trunk $trunk_buffer $trunk_slew]"
estimate_parasitics -placement

# timing repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
channel_regroup $block $macro_groups
detailed_placement
check_placement

# double spacing on the trunk nets, those of the gated branches too
puts "clock nets with the spacing rule: [assign_clock_spacing $block clock_double_spacing {}]"

estimate_parasitics -placement
write_stage cts
report_stage cts $build/cts/cts.rpt
report_clock_tree $build/cts/clock_tree.rpt
report_clock_skew > $build/cts/clock_skew.rpt
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded -fields {slew cap fanout} > $build/cts/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded > $build/cts/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts/electrical.rpt

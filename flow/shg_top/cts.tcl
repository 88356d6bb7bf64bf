source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(STAGE_IN) 0
set out $::env(STAGE_OUT)
file mkdir $out

# gated branches, built from the sinks' places, so that the tree builder takes
# the root nets alone
set block [ord::get_db_block]
puts "clock gates moved to their sinks: [place_gates_at_sinks $block $clock_gate_pull]"
detailed_placement
build_gated_branches $block $clock_leaf_buffer $clock_branch_buffer $clock_cluster_size $clock_gated_span $clock_gate_reach
report_clock_tree $out/gated_branches.rpt
set root_nets {}
foreach port {clk_core clk_rdo} {
  lappend root_nets [[[$block findBTerm $port] getNet] getName]
}

# clock trees
# The kit's fanout limit of 8 holds on clock nets too, hence the cluster size. The
# rows under the carry queue have no room for double-spaced clock wires: with the
# builder's rule on its upper levels, the router took a gated branch of the output
# register 4.8 mm round them and hold failed by 0.34 ns, so no net gets the rule.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets $root_nets -apply_ndr none \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# scan chains again, flops of one clock net next to each other
scan_restitch_by_clock $block $out/chains.rpt

# the port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again over the built tree's wires
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints {estimate_parasitics -placement}

# timing repair over the tree
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# double spacing on the trunk nets, those of the gated branches too
puts "clock nets with the spacing rule: [assign_clock_spacing $block clock_double_spacing $clock_spacing_exceptions]"

# reports
estimate_parasitics -placement
report_clock_skew > $out/clock_skew.rpt
report_clock_latency > $out/clock_latency.rpt
report_checks -corner slow -path_delay max -group_path_count 50 -format summary > $out/setup_summary.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 50 -format summary > $out/hold_summary.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold_paths.rpt
report_stage cts $out/cts.rpt
report_clock_tree $out/clock_tree.rpt

write_stage $out

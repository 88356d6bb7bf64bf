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

# clk_rdo's buffer at its pin
# The readout registers lie up to 1 mm west of the east pin, and the tree builder put
# its root among them, so the pin's own driver ran 690 um of wire; a buf_16 beside
# the pin drives that run and the builder starts from its output.
set rdo_port [$block findBTerm clk_rdo]
set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_port_buffer -net [[$rdo_port getNet] getName] \
  -buffer_name clk_rdo_port_buffer -net_name clk_rdo_port_net]]
[$rdo_port getNet] setSigType CLOCK
set pin_box [[lindex [$rdo_port getBPins] 0] getBBox]
set core [$block getCoreArea]
$buffer setLocation [expr {[$core xMax] - [[$buffer getMaster] getWidth]}] [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
$buffer setPlacementStatus PLACED
detailed_placement
foreach pin [$buffer getITerms] {
  if {[$pin isOutputSignal]} {
    [$pin getNet] setSigType CLOCK
    set rdo_root [[$pin getNet] getName]
  }
}
set root_nets [list [[[$block findBTerm clk_core] getNet] getName] $rdo_root]

# clock trees
# The kit's fanout limit of 8 holds on clock nets too, hence the cluster size. The
# builder's own rule stays off, because every trunk net gets the spacing rule once
# the tree is built.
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

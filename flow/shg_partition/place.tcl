source [file dirname [info script]]/setup.tcl

set place_density 0.70
set scan_chains 6
set scan_band 30.0

file mkdir $build/place
read_stage pdn
set block [ord::get_db_block]
read_sdc $::env(PARTITION_SDC)
setup_wires

# the flow leaves the test controls free, so that the scan enable gets its buffer tree
# and the shift paths are timed with the functional ones
unset_case_analysis [get_ports {scan_en test_mode}]

# no taps, since the kit's cells carry their own well ties

# scan order from a first placement
global_placement -density $place_density
scan_stitch $block $scan_chains scan_in scan_out $scan_band $build/place/chains.rpt

# port buffers
# after the stitching, which moves the scan ports onto their chains
buffer_ports -inputs -outputs

# a tie cell beside each of its loads
# Sign-off times the transitions of constant nets, which the flow's timer leaves
# out, and repairs had grown one tie cell's net into a tree of inverters whose
# slow edges broke the transition limit at the registers' reset pins.
repair_tie_fanout -separation 1.0

# timing-driven placement
# cells that the repairs add join the channel region of their loads before legalizing
set macro_groups [channel_macro_groups $block $bank_master]
global_placement -timing_driven -density $place_density
channel_regroup $block $macro_groups
estimate_parasitics -placement
repair_design
channel_regroup $block $macro_groups
detailed_placement

# legalizing into the channel regions moves some cells far enough to break a slew
# limit that the first repair met, so the limits are repaired once more
estimate_parasitics -placement
repair_design
channel_regroup $block $macro_groups
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
write_stage place
report_stage place $build/place/place.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $build/place/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $build/place/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place/electrical.rpt

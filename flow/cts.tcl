source flow/open.tcl
load_stage place {SS FF}
estimate_parasitics -placement

source flow/$level/clock.tcl

# constraints again on the built tree: port budgets now count from its mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures cts_tree
report_stage tree

# setup at SS first, then hold with the fast corner loaded, with margin for the routed parasitics.
# The kit's hold delay cells are freed for this repair only: each gives about 40 ps at FF against
# 12 for a BUFx2, and the receive inputs, which wait out the whole rx tree, crowded the lane's
# south edge with buffers until global routing overflowed.
repair_timing -setup -setup_margin $timing_repair_margin -repair_tns 100
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_hold cts_hold -hold_margin $hold_repair_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $delay_cells
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_clock_figures cts
report_stage cts
report_hold cts
write_db $build/cts.odb

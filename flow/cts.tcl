# Port budgets after the tree
# The constraints are read again so that at_mean_arrival takes its reference pins from
# the built tree. Sourcing them makes the clocks ideal, so they are propagated again.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] report_clock.tcl]

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Leaf buffers moved to their registers, clock trees joined and balanced,
# then constraints again and repair
source $::env(FLOW_DIR)/cts_leaves.tcl
source $::env(FLOW_DIR)/cts_balance.tcl

# Constraints again once the tree is built
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
source $::env(FLOW_DIR)/vt_share.tcl
global_connect

# port budgets count from the clock arrival at the registers, so the
# constraints are read again now that the tree is built
set ::clock_tree_built 1
source $::env(GREIP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

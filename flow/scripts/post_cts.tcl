# PORT BUDGETS ON THE BUILT TREE
# The flow's SDC lost its sourced procedures when it was written out, so
# the project's SDC is read again. With the tree built, at_mean_arrival
# gives each port budget the register nearest the mean clock arrival as its
# reference pin.
set ::clock_tree_built 1
read_sdc $::env(SLICE_FLOW_SDC)
estimate_parasitics -placement

# REPAIR AND LEGALIZE
repair_timing_helper
detailed_placement
check_placement -verbose

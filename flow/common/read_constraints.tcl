# The constraints again, with the port budgets at the tree's present mean arrival
set ::clock_tree_built 1
read_sdc $::env(PRS_SDC_FILE)
set_propagated_clock [all_clocks]

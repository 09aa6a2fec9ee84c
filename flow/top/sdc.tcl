set input 6_final.odb
source [file dirname [info script]]/load.tcl
read_spef $build/6_final_slow.spef

# the mode's constraints with the port budgets resolved against the routed tree, so that the
# file stands without the sign-off command's helpers
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
write_sdc -no_timestamp $::env(TOP_SDC_OUT)

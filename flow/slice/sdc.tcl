source flow/slice/read_libs.tcl
read_db $::env(SLICE_BUILD)/6_final.odb
read_spef $::env(SLICE_BUILD)/6_final.spef

# the mode's constraints with the port budgets resolved against the routed tree, so that the
# file stands without the sign-off command's helpers
set ::clock_tree_built 1
source flow/slice/read_sdc.tcl
write_sdc -no_timestamp $::env(SLICE_SDC_OUT)

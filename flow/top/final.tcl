set input 6_3_patch.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/htree.tcl
source [file dirname [info script]]/report.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
check_endpoints
set block [ord::get_db_block]

# filler in every gap of the spine rows
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_supplies
check_placement -verbose

# the rows are full when the cells on them cover their area
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {abs($row_area - $cell_area) > 0.5 * $row_area * 1e-6} {
  error "cells cover [format %.4f [expr {100 * $cell_area / $row_area}]] % of the rows"
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v

# extracted parasitics; the kit has one rule set, so every corner reads the same extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_RC_RULES)
foreach corner {slow fast typical} {
  write_spef $build/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
report_stage final

# H-tree trunk wires by layer
set htree_nets [lmap net [get_nets {core_clk htree_*}] {get_full_name $net}]
report_wire_length -net $htree_nets -detailed_route -verbose -file $reports/final_htree_wires.csv

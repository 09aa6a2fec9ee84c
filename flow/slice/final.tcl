source flow/slice/read_corners.tcl
read_db $::env(SLICE_BUILD)/6_3_patch.odb
set ::clock_tree_built 1
source flow/slice/read_sdc.tcl
source flow/slice/report_slack.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]

# filler in every gap of every row, taps kept
# The filler takes the threshold voltage of its neighbours, so each flavour is given.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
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

set build $::env(SLICE_BUILD)
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v

# extracted timing, each corner with its own annotation
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SLICE_RC_RULES)
write_spef $build/6_final.spef
# one copy a corner for the hand-off; the kit has one set of extraction rules
foreach corner {slow typical fast} {
  file copy -force $build/6_final.spef $build/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
report_stage final

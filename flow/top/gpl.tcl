set input 3_pdn.odb
source [file dirname [info script]]/load.tcl

read_checked_sdc $::env(TOP_SDC)

# cells the optimizer may not use; DFFHQx4 has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement, timing driven; the spine is sized for wiring, so cells are kept spread
global_placement -timing_driven -routability_driven -density 0.45 -pad_left 1 -pad_right 1

write_db $build/4_1_gpl.odb

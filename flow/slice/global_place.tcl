source flow/slice/read_libs.tcl
read_db $::env(SLICE_BUILD)/4_pdn.odb
source flow/slice/read_sdc.tcl

# parasitics and layers
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
set_dont_use $::env(SLICE_DONT_USE)

global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

write_db $::env(SLICE_BUILD)/5_1_gpl.odb

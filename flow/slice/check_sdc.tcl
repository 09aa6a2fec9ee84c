source flow/slice/read_libs.tcl
read_db $::env(SLICE_BUILD)/4_pdn.odb
source flow/slice/read_sdc.tcl

source flow/slice/read_libs.tcl
read_db $::env(SLICE_BUILD)/[expr {[info exists ::env(SLICE_CHECK_DB)] ? $::env(SLICE_CHECK_DB) : "4_pdn.odb"}]
source flow/slice/read_sdc.tcl

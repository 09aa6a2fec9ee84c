create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ddf_slice_io.sdc]

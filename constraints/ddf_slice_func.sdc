create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan shift and its test clocking are timed in the shift mode
set_case_analysis 0 [get_ports scan_en]
# functional clocking leaves the clock gates to their own enables
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ddf_slice_io.sdc]

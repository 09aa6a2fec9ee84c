# units: ps, fF

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift selects the scan inputs of every flop
set_case_analysis 1 [get_ports scan_en]

# test_mode is left free: a constant 1 on the clock gates' SE would stop the clock in the timer

# the slices are built with TRACKER_DEPTH 22, so the top bit of the entry number that a slice
# sends on vq_entry is always 0
set_case_analysis 0 [get_pins {gen_slice*/vq_entry[5]}]

# drivers and loads; a timing view is written without the clock ports' driver, which the
# view would otherwise count into every arc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::top_views_without_clock_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories inside the slices have a typical view only; they are present only when the
# slices are read flat, so the wider derate is applied only where such cells are loaded
set fakeram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $fakeram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $fakeram_cells
  set_timing_derate -late 1.10 -cell_delay $fakeram_cells
}

# every port at 40% of the shift period from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# core_clk
set core_inputs [get_ports {wr_valid wr_line[*] wr_lpa[*] wr_old_ppa[*] wr_old_sig[*] wr_old_valid
  vreq_ready vrsp_valid vrsp_line[*] vrsp_tag[*] vrsp_status[*] dec_ready fp_valid fp_ppa[*]
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
  scan_en test_mode core_rst_n}]
set core_outputs [get_ports {wr_ready vreq_valid vreq_ppa[*] vreq_tag[*] vrsp_credit
  dec_valid dec_lpa[*] dec_ppa[*] dec_kind[*] dec_free_valid dec_free_ppa[*] dec_flags[*] fp_ready
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# fabric_clk
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
  ahb_hwdata[*] ahb_hready scan_in[11] fabric_rst_n}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[11]}]
set_input_delay {*}$fabric_outside -max 4000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# the resets are asynchronous at the pins and enter two-flop synchronizers, so a hold check
# against the clock means nothing there. in shift they arrive at 40% of the shift period like
# every other input, so they are bounded to one shift period, and the functional mode keeps
# the wire to the first stage short. the bound keeps the clock latency, because the input delay
# already starts at the registers' mean clock arrival.
set_max_delay 10000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# the two clocks stay asynchronous in shift, and every chain keeps to one clock, so the
# functional crossings are bounded to one shift period and have no hold check
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

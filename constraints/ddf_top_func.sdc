# units: ps, fF

# clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds scan shift and test clocking off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# core_clk: write requests, north edge
set write_inputs [get_ports {wr_valid wr_line[*] wr_lpa[*] wr_old_ppa[*] wr_old_sig[*] wr_old_valid}]
set_input_delay {*}$core_outside -max 410 $write_inputs
set_input_delay {*}$core_outside -min 0 $write_inputs
set_output_delay {*}$core_outside -max 410 [get_ports wr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports wr_ready]

# core_clk: verify requests and responses, south edge
set verify_inputs [get_ports {vreq_ready vrsp_valid vrsp_line[*] vrsp_tag[*] vrsp_status[*]}]
set verify_outputs [get_ports {vreq_valid vreq_ppa[*] vreq_tag[*] vrsp_credit}]
set_input_delay {*}$core_outside -max 365 $verify_inputs
set_input_delay {*}$core_outside -min 0 $verify_inputs
set_output_delay {*}$core_outside -max 365 $verify_outputs
set_output_delay {*}$core_outside -min 0 $verify_outputs

# core_clk: decisions and free pointers, east edge
set engine_inputs [get_ports {dec_ready fp_valid fp_ppa[*]}]
set engine_outputs [get_ports {dec_valid dec_lpa[*] dec_ppa[*] dec_kind[*] dec_free_valid dec_free_ppa[*] dec_flags[*] fp_ready}]
set_input_delay {*}$core_outside -max 455 $engine_inputs
set_input_delay {*}$core_outside -min 0 $engine_inputs
set_output_delay {*}$core_outside -max 455 $engine_outputs
set_output_delay {*}$core_outside -min 0 $engine_outputs

# core_clk: test and reset, west edge
set core_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_en test_mode core_rst_n}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 364 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 364 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs

# fabric_clk: AHB-Lite, west edge
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -max 1250 $bus_inputs
set_input_delay {*}$fabric_outside -min 0 $bus_inputs
set_output_delay {*}$fabric_outside -max 1250 $bus_outputs
set_output_delay {*}$fabric_outside -min 0 $bus_outputs

# fabric_clk: test and reset, west edge
set_input_delay {*}$fabric_outside -max 1000 [get_ports {scan_in[11] fabric_rst_n}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[11] fabric_rst_n}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {scan_out[11]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[11]}]

# the scan ports carry data only while scan_en is high; in functional mode the setup paths
# through them (the pass-through wires between the slices and the west edge) have no
# function, and their hold checks are kept
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# the resets are asynchronous at the pins and enter two-flop synchronizers, so a hold check
# against the clock means nothing there; the setup bound keeps the wire to the first stage short.
# the bound keeps the clock latency: the input delay above already starts at the registers' mean
# clock arrival, so ignoring latency would drop it at the synchronizer but keep it at the port
set_max_delay 909 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2500 -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# core_clk to fabric_clk: counter values and acknowledges cross through a handshake whose
# control bits are synchronized, so the data is bounded to one core period to settle well
# before the acknowledge is seen two fabric cycles later
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# fabric_clk to core_clk: register requests and the error injection request are synchronized
# in the core domain, so only their skew is bounded, to one core period
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

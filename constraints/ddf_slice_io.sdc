# design rules
set_max_transition 320 [current_design]
set_max_capacitance 64 [current_design]
set_max_fanout 24 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# port environment
set slice_inputs [all_inputs -no_clocks]
set slice_outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $slice_inputs
# The timing views are written without a driver on the clock, because the model
# would add its delay to every arc.
if {![info exists ::slice_views_without_clock_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 4 $slice_outputs

# spine interface, from the mean clock arrival of the slice registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 545 $slice_inputs
set_input_delay {*}$outside -min 20 $slice_inputs
set_output_delay {*}$outside -max 545 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

yosys -import

set build $::env(SLICE_BUILD)
set dont_use {}
foreach pattern $::env(SLICE_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# kit cells and macros as black boxes
foreach lib [concat $::env(SLICE_SYNTH_LIBS) $::env(SLICE_MACRO_LIBS)] {
  read_liberty -lib $lib
}

read_slang -D SYNTHESIS --top ddf_slice {*}$::env(SLICE_RTL)
hierarchy -check -top ddf_slice

# generic synthesis, flat
synth -top ddf_slice -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# registers keep their RTL names
yosys rename -wire
opt_clean -purge

# flops on the first Vt only
dfflibmap -liberty $::env(SLICE_DFF_LIB) {*}$dont_use
opt
setundef -zero

# delay mapping, no adder cells
set liberty {}
foreach lib $::env(SLICE_SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
set constr [open $build/synth/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
abc -D $::env(SLICE_PERIOD_PS) -constr $build/synth/abc.constr {*}$liberty {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

check -assert -mapped
foreach lib $::env(SLICE_MACRO_LIBS) {
  lappend liberty -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

yosys -import

set build $::env(TOP_BUILD)
file mkdir $build/synth $build/reports

set cell_libs $::env(CELL_LIBS)
set flop_lib [lsearch -inline $cell_libs *SEQ_LVT_SS*]

# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# read
foreach lib $cell_libs {
  read_liberty -lib $lib
}
read_liberty -lib $::env(SLICE_LIB)
read_slang --threads 4 --no-implicit-memories -D SYNTHESIS --compat=vcs --ignore-assertions --top ddf_top {*}$::env(TOP_RTL)
setattr -unset init
hierarchy -check -top ddf_top

# the reset and ready distribution registers are equal copies, one for each unit and slice, and
# are kept apart so that each one is placed near its own loads
yosys proc
setattr -set keep 1 {t:$dff} w:u_reset.gen_*.copy* %ci1 %i

# generic synthesis
synth -flatten -top ddf_top -run :fine
synth -top ddf_top -run fine:check
yosys rename -wire
opt -purge

# flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic, mapped for delay at the core clock period
set constr $build/synth/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -D 909 -constr $constr {*}$liberty_args {*}$dont_use_args

# clean up and write
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args -liberty $::env(SLICE_LIB)
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

yosys -import

set design $::env(SLICE_DESIGN)
set build $::env(SLICE_BUILD)
set period_ps 909
set sram $::env(SLICE_SRAM)
set clock_gate ICGx1_ASAP7_75t_L
set buffer {BUFx2_ASAP7_75t_L A Y}

# scan flops and clock gates come only from the flow and the RTL
set dont_use {}
foreach pattern [concat $::env(SLICE_DONT_USE) SDF* ICG*] {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(SLICE_LVT_SLOW) {
  lappend liberty -liberty $lib
}

# kit cells and the SRAM as black boxes
foreach lib [concat $::env(SLICE_LVT_SLOW) $::env(SLICE_SRAM_LIB)] {
  read_liberty -lib -overwrite $lib
}
read_slang --top $design --blackboxed-module $sram --blackboxed-module $clock_gate {*}$::env(SLICE_RTL)
hierarchy -check -top $design

# generic synthesis; adders stay in plain gates, since the kit's full adder is slow
synth -flatten -top $design -noabc
chformal -remove
opt -purge

# flops keep their register names for equivalence
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty [lindex $::env(SLICE_LVT_SLOW) end] {*}$dont_use
opt

setundef -zero
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $buffer 0]"
puts $file "set_load 3.9"
close $file
abc -D $period_ps -constr $constraints {*}$liberty {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf {*}$buffer

tee -o $build/1_synth_check.txt check
check -assert -mapped
tee -o $build/1_synth_stat.txt stat {*}$liberty -liberty $::env(SLICE_SRAM_LIB)
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

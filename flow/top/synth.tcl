yosys -import

set design $::env(TOP_DESIGN)
set build $::env(TOP_BUILD)
set period_ps 909
set slice $::env(TOP_SLICE)
set buffer {BUFx2_ASAP7_75t_L A Y}

# delay cells are kept for hold repair
set dont_use {}
foreach pattern [concat $::env(TOP_DONT_USE) HB*] {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(TOP_LVT_SLOW) {
  lappend liberty -liberty $lib
}

# The slice is a hardened block: it and everything below it stay a black box here.
foreach lib [concat $::env(TOP_LVT_SLOW) $::env(TOP_SRAM_LIB)] {
  read_liberty -lib -overwrite $lib
}
read_slang --top $design --blackboxed-module $slice --blackboxed-module fakeram7_128x64 \
  --blackboxed-module ICGx1_ASAP7_75t_L {*}$::env(TOP_RTL)
hierarchy -check -top $design
select -assert-count 8 $design/t:$slice

# The slices are instantiated without overrides; the front end still records their defaults,
# genvars included, which the netlist must not carry.
tee -q -o $build/slice_cells.txt dump $design/t:$slice
set file [open $build/slice_cells.txt]
set parameters {}
foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} [read $file]] {
  lappend parameters $name
}
close $file
foreach name [lsort -unique $parameters] {
  setparam -unset $name $design/t:$slice
}

# generic synthesis; adders stay in plain gates, since the kit's full adder is slow
synth -flatten -top $design -noabc
chformal -remove
opt -purge

# flops keep their register names for equivalence and the scan swap
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty [lindex $::env(TOP_LVT_SLOW) end] {*}$dont_use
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
tee -o $build/1_synth_stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

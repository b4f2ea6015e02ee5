# Hebe-RCU synthesis
yosys -import

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out

# Read cells and macros as black boxes
puts "synth: reading Liberty"
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# Read the RTL in design order
puts "synth: reading [llength $::env(RTL_FILES)] RTL files for $top"
read_slang --threads 8 --top $top --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Elaborate and flatten
# The generic ABC pass is skipped because the Liberty mapping below does the whole job.
puts "synth: generic synthesis"
synth -top $top -flatten -noabc

# Name registers after their RTL signals
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map registers to the non-scan flop
# Clock gates come from the RTL alone. Yosys clockgate would tie the SE pin of every gate
# it adds low, and the registers behind those gates would then stop in scan shift.
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
set seq_lib [lsearch -inline -glob $::env(SYNTH_LIBS) *_SEQ_*]
puts "synth: mapping registers with $seq_lib"
dfflibmap -liberty $seq_lib {*}$dont_use
opt -purge
setundef -zero

# Map logic for delay at the core period
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $::env(SYNTH_BUFFER) 0]"
puts $file "set_load $::env(SYNTH_ABC_LOAD_FF)"
close $file
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
puts "synth: ABC at $::env(SYNTH_CLOCK_PS) ps"
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$liberty {*}$dont_use -D $::env(SYNTH_CLOCK_PS) -constr $constraints

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(SYNTH_BUFFER)
opt_clean -purge
check -assert -mapped

# Report cells by type
set report $out/$top.stat.txt
set stat_libs {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  lappend stat_libs -liberty $lib
}
tee -q -o $report stat {*}$stat_libs

# Count registers, gates, macros and flavours
proc count {selection} {
  set listed [string trim [tee -q -s result.string select -list $::top/$selection]]
  if {$listed eq ""} {
    return 0
  }
  return [llength [split $listed "\n"]]
}
set cells [count t:*]
set summary [list \
  "cells $cells" \
  "flops [count t:DFF*]" \
  "clock_gates [count t:ICG*]" \
  "macros [count t:fakeregfile_*]" \
  "slvt [count t:*_ASAP7_75t_SL]" \
  "buffers [count t:BUF*]"]
set file [open $report a]
puts $file "\nSummary"
foreach line $summary {
  puts $file "  $line"
  puts "synth: $line"
}
close $file

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/$top.synth.v
puts "synth: wrote $out/$top.synth.v"

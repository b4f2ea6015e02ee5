# SINGLE_COMMIT patch logic synthesis
yosys -import

set top single_commit_logic
set out $::env(ECO_LOGIC_DIR)
file mkdir $out

# Read cells and the patch logic
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib $lib
}
read_slang --top $top $::env(ECO_LOGIC)
hierarchy -check -top $top
synth -top $top -noabc

# Map with the script that the ECO gives
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $::env(SYNTH_BUFFER) 0]"
puts $file "set_load $::env(SYNTH_ABC_LOAD_FF)"
close $file
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
abc -script $::env(ECO_ABC_SCRIPT) {*}$liberty {*}$dont_use -D $::env(SYNTH_CLOCK_PS) -constr $constraints

# Flatten once mapped, so that the two sides share no gate
flatten
opt_clean -purge
check -assert -mapped

# Write the cells for the database edit
tee -q -o $out/$top.stat.txt stat {*}$liberty
write_json $out/$top.json
write_verilog -noattr $out/$top.v
puts "eco-logic: [llength [split [string trim [tee -q -s result.string select -list $top/t:*]] \n]] cells in $out/$top.json"

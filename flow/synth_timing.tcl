# Synthesized netlist timing
suppress_msg 1212

set mode $::env(MODE)
set report $::env(REPORT)

# Read the netlist at one corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Count what check_setup finds
proc check {label} {
  set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
  foreach problem $problems {
    puts "sta: $label [lindex $problem 0]"
  }
  if {![llength $problems]} {
    puts "sta: $label check_setup clean"
  }
  return [llength $problems]
}

# Check shift mode again with scan_en free
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so it leaves the
# registers behind the clock gates unclocked in this mode. Sign-off times them.
proc check_mode {mode label} {
  set problems [check $label]
  if {$problems && $mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set problems [check "$label, scan_en free"]
    set_case_analysis 1 [get_ports scan_en]
  }
  return $problems
}

# Read the constraints as before the clock tree
puts "sta: $mode reading $::env(SDC)"
read_sdc $::env(SDC)
set problems [check_mode $mode $mode]

# Report the worst paths
set setup [sta::format_time [sta::worst_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]
puts "sta: $mode worst setup slack $setup ps, worst hold slack $hold ps"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -from [all_inputs -no_clocks] -digits 1 >> $report
report_checks -path_delay max -to [all_outputs] -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_tns -digits 1 >> $report
puts "sta: wrote $report"

# Read the constraints again as the flow does after the clock tree
# With ideal wires the latency comes from the clock gates alone, which is enough to give every port budget a reference pin.
set ::clock_tree_built 1
read_sdc $::env(SDC)
incr problems [check_mode $mode "$mode after the tree"]
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  puts "sta: $mode after the tree, $clock port budgets count from $pin"
}

exit [expr {$problems != 0}]

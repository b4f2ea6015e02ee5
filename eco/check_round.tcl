# Hebe-RCU ECO: time a routed repair round's database at one corner in one mode
#
# The routed repair's own test of whether a round has anything left to repair
# loads SS and FF in one session, with scan_en left free in the functional
# constraints. There each port budget counts from the reference register of
# every loaded corner, and each corner is timed against the worse of them.
# Sign-off reads one corner and one mode a session, each with its own
# reference register. This session does the same for ECO_CHECK_CORNER and
# ECO_CHECK_MODE, on the database and extraction of ECO_INPUT, and prints one
# line that ends in "met" or "missed": setup, hold and slew.

set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] .. flow stage.tcl]
set corner $::env(ECO_CHECK_CORNER)
set mode $::env(ECO_CHECK_MODE)
set input $::env(PNR_DIR)/$::env(ECO_INPUT)
set reports $::env(PNR_DIR)/reports
file mkdir $reports

foreach lib $::env(ECO_CHECK_LIBS) {
  read_liberty $lib
}
read_db $input.odb
set_wire_models
read_spef $input.spef

# The mode's own constraints, as sign-off reads them once the tree is built
set ::clock_tree_built 1
set sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
utl::teeStringBegin
set failed [catch {read_sdc $sdc} result]
set messages [utl::teeStringEnd]
if {$failed} {
  puts $messages
  utl::error FLW 30 "Reading $sdc failed: $result"
}
set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
if {[llength $unmatched] > 0} {
  puts [join $unmatched "\n"]
  utl::error FLW 31 "[llength $unmatched] constraints in $sdc match nothing"
}

set report $reports/5_3_eco_check_${corner}_${mode}_timing.rpt
tee -file $report -quiet {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
}
tee -file $report -append -quiet {
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
}
tee -file $report -append -quiet {report_check_types -max_slew -violators}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
set met [expr {$setup >= 0 && $hold >= 0 && $slews == 0}]
puts [format "ECO: check of %s at %s in %s: setup %.1f ps, hold %.1f ps, %d slew violations, %s" \
  $::env(ECO_INPUT) [string toupper $corner] $mode $setup $hold $slews [expr {$met ? "met" : "missed"}]]

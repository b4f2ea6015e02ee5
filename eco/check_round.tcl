# Hebe-RCU ECO: time a routed repair round's database at one corner
#
# The routed repair's own test of whether a round has anything left to repair
# loads SS and FF in one session, where each port budget counts from the
# reference register of every corner and each corner is timed against the
# worse of them. Sign-off reads one corner a session, with one reference
# register each. This session does the same for the corner in
# ECO_CHECK_CORNER, on the database and extraction of ECO_INPUT, and prints one
# line that ends in "met" or "missed": setup, hold and slew at SS, and hold and
# slew at FF.

set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] .. flow stage.tcl]
set corner $::env(ECO_CHECK_CORNER)
set input $::env(PNR_DIR)/$::env(ECO_INPUT)
set reports $::env(PNR_DIR)/reports
file mkdir $reports

foreach lib $::env(ECO_CHECK_LIBS) {
  read_liberty $lib
}
read_db $input.odb
set_wire_models
read_spef $input.spef
read_constraints 1

set report $reports/5_3_eco_check_${corner}_timing.rpt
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
set met [expr {$hold >= 0 && $slews == 0}]
if {$corner eq "ss" && $setup < 0} {
  set met 0
}
puts [format "ECO: check of %s at %s alone: setup %.1f ps, hold %.1f ps, %d slew violations, %s" \
  $::env(ECO_INPUT) [string toupper $corner] $setup $hold $slews [expr {$met ? "met" : "missed"}]]

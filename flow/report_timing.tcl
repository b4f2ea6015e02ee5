# Hebe-RCU placed timing

set_thread_count $::env(THREADS)
read_db $::env(PNR_DIR)/3_place.odb
foreach lib $::env(PNR_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 0
set ::scan_en_free 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set reports $::env(PNR_DIR)/reports
file mkdir $reports
set report $reports/3_place_timing.rpt

# Check the constraints
set setup_report $reports/3_place_check_setup.rpt
tee -file $setup_report {
  check_setup -verbose
}

# Report setup at the slow corner with ideal clocks
tee -file $report -quiet {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1
}
tee -file $report -append -quiet {
  report_checks -path_delay min -group_path_count 2 -digits 1
}
tee -file $report -append {
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_design_area
}
puts [format "Timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at SS with ideal clocks" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Save a picture of the placed layout
# The picture is drawn without a display, so Qt needs its offscreen platform.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PNR_DIR)/place.png

if {[file size $setup_report] > 0} {
  utl::error FLW 2 "check_setup reports unconstrained or unclocked paths, see $setup_report"
}

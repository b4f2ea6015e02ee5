# Hebe-RCU global routing

set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] stage.tcl]
read_design $::env(PNR_DIR)/$::env(GRT_INPUT).odb
set_wire_models

set reports $::env(PNR_DIR)/reports
file mkdir $reports

# Route globally
# The database is the clock tree stage's after the port-register balance of
# flow/balance.tcl.
route_globally $reports/5_1_grt_congestion.rpt 1
read_constraints 1
report_tree 5_1_grt_balanced
report_stage 5_1_grt_before_repair "global route estimate before repair"

# Repair timing on the global routes
# The routes add about 45 ps to the worst setup path and take 30 ps of hold at
# FF against the placement estimate, so both are repaired again here.
# In R08 the extracted wires gave slews up to 17% above this estimate (373 ps
# against Liberty's 320 ps) and setup 5.2 ps worse, so slew and setup are
# repaired with the margins GRT_SLEW_MARGIN (percent) and GRT_SETUP_MARGIN (ps).
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(GRT_SETUP_MARGIN) -max_buffer_percent 20

# Take back the hold buffers that setup needs
# Hold repair leaves buffers on paths that later resizing has made slow enough,
# and some sit on setup paths: in the clock tree stage of R10, hold11611 cost
# the ren_ready capture u_rename.skid_group[17] 24.5 ps of setup at SS, while
# the hold path through it had 21.8 ps to spare at FF. A hold buffer whose
# output has less than GRT_SETUP_MARGIN of setup slack and more than
# HOLD_RECOVER_PS of hold slack is removed, and its loads go back on its input
# net. Slacks are read again after each removal.
proc remove_spare_hold_buffers {setup_ps hold_ps} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$inst findITerm A] eq "NULL"} {
      continue
    }
    set setup [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$setup ne "" && $setup ne "INF" && $setup < $setup_ps} {
      lappend candidates [list [$inst getName] $setup]
    }
  }
  set removed 0
  foreach entry [lsort -real -index 1 $candidates] {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    set pin [get_pins $name/Y]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "INF" || $hold eq "" || $hold eq "INF" || $setup >= $setup_ps || $hold <= $hold_ps} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
  puts "Timing: [llength $candidates] hold buffers on paths under $setup_ps ps of setup slack, $removed removed"
}
remove_spare_hold_buffers $::env(GRT_SETUP_MARGIN) $::env(HOLD_RECOVER_PS)
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/5_1_grt_incremental_congestion.rpt

# Repair again on the rerouted nets
# The hold repair ends at its margin in its own view, yet once the changed nets
# are routed again the same estimate shows new misses: -17.7 ps at FF on 378
# endpoints in R11, where a second round of hold repair on the rerouted design
# left +4.1 ps. Up to GRT_REPAIR_ROUNDS further rounds run while setup or hold
# misses remain at SS or FF.
estimate_parasitics -global_routing
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
for {set round 1} {$round <= $::env(GRT_REPAIR_ROUNDS)} {incr round} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene $ss max]]
  set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene $ss min]], [sta::time_sta_ui [sta::worst_slack_scene $ff min]])}]
  puts [format "Timing: repair round %d starts at setup %.1f ps and hold %.1f ps" $round $setup $hold]
  if {$setup >= 0 && $hold >= 0} {
    break
  }
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -max_passes 10
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(GRT_SETUP_MARGIN) -max_buffer_percent 20
  remove_spare_hold_buffers $::env(GRT_SETUP_MARGIN) $::env(HOLD_RECOVER_PS)
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $reports/5_1_grt_incremental_congestion.rpt
  estimate_parasitics -global_routing
}

# Report timing on the global routes
report_stage 5_1_grt "global route estimate"
report_tree 5_1_grt
write_db $::env(PNR_DIR)/5_1_grt.odb


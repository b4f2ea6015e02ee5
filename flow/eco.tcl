# Hebe-RCU routed repair

set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] stage.tcl]
read_design $::env(PNR_DIR)/5_route.odb
read_constraints 1
set_wire_models
set block [ord::get_db_block]

# Time the routed wires
# The SPEF of the routing stage is read back, because extracting here would drop
# the router's patches from the wires that are kept.
read_spef -corner ss $::env(PNR_DIR)/5_route.spef
read_spef -corner ff $::env(PNR_DIR)/5_route.spef
report_stage 5_3_eco_before_repair "extracted before repair"

# Record every net's pins and every cell's master
# Only the nets whose pins change lose their wires below, and only new and
# resized cells may move in legalization.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, setup and hold on the extracted wires
# Routing adds slew on long nets that the global-route estimate did not show,
# so repair_design runs with a margin.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5 -allow_setup_violations

# Legalize the new and resized cells alone
set moved 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr moved
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "ECO: $moved new or resized cells"

# Remove the wires of every net whose pins changed
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: wires of $rerouted changed nets removed"
global_route -end_incremental

# Route the changed nets
# The router can stop with DRT-1231 on a pin that it had left alone before, on
# a net whose wires were kept. In R11 it stopped so on two scan-enable pins in
# turn, after the wires around each had been removed, and in R08 that retry
# left 163 shorts. So on the first such stop every signal wire is removed, and
# the whole design is routed again from the global routes. In R11 that full
# route still kept 181 markers, 99 of them shorts with the new nets, so the
# fault lies in the repaired placement rather than in the incremental route,
# and the stage is off by default (ROUTED_REPAIR).
proc route_eco {report} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
    error $message
  }
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "Routing: stopped at $pin without an access point, the wires of all $count routed nets removed"
  detailed_route -output_drc $report -verbose 1
}
set reports $::env(PNR_DIR)/reports
set drc_report $reports/5_3_eco_drc.rpt
route_eco $drc_report
set violations [reroute_violations $drc_report]
global_connect
write_db $::env(PNR_DIR)/5_eco.odb

# Time the repaired wires
extract_routed 5_eco
report_stage 5_3_eco "extracted"
report_tree 5_3_eco
if {$violations > 0} {
  utl::warn FLW 22 "The ECO route left $violations DRC violations, see $drc_report"
}

# Hebe-RCU routed repair

set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] stage.tcl]
set round $::env(ECO_ROUND)
set session $::env(ECO_SESSION)
set input $::env(PNR_DIR)/$::env(ECO_INPUT)
set output $::env(PNR_DIR)/$::env(ECO_OUTPUT)
set reports $::env(PNR_DIR)/reports

# Route the changed nets
# The router can stop with DRT-1231 on a pin of a kept cell whose net it had to
# take up again: on the scan-enable pin of u_scoreboard.cause[543]_reg in R11,
# and on the scan-in pin of u_free_list.entry_bank[3].entries[208]_reg in R16,
# with no new or resized cell within 8 um. The nets of that cell and of its
# neighbours then lose their wires, the database is written, and the session
# ends with status 3, so that the router runs again in a new session. In R16 it
# ran again in the same session instead: the 165 markers of the stopped run
# stayed through every later pass, where a new session on the same database
# routed clean.
proc route_eco {report placed session} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
    error $message
  }
  if {$session >= 3} {
    error "detailed_route stopped with DRT-1231 in three sessions, last at $pin"
  }
  set cell [get_cells [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$cell eq ""} {
    error "DRT-1231 names $pin, which is not in the design"
  }
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  set margin [expr {2 * $units}]
  set count 0
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {[$near xMax] < [$box xMin] - $margin || [$near xMin] > [$box xMax] + $margin ||
        [$near yMax] < [$box yMin] - $margin || [$near yMin] > [$box yMax] + $margin} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  write_db $placed
  puts "Routing: session $session stopped at $pin without an access point, the wires of $count nets around it removed, routing again in a new session"
  exit 3
}

# A later session takes up the database that the one before wrote
if {$session > 1} {
  read_design ${output}_placed.odb
  set_wire_models
  set block [ord::get_db_block]
  puts "ECO: round $round, session $session routes ${output}_placed.odb"
} else {
  # The first session repairs and places
  read_design $input.odb
  set_wire_models
  set block [ord::get_db_block]

  # Time the routed wires
  # The SPEF of the input database is read back, because extracting here would
  # drop the router's patches from the wires that are kept. The constraints are
  # read after it, so that the budgets count from the registers that sign-off
  # picks on its own extraction of the same wires.
  read_spef -corner ss $input.spef
  read_spef -corner ff $input.spef
  read_constraints 1
  report_stage 5_3_eco_${round}_before_repair "extracted before repair round $round"

  # Pass the database on if nothing is left to repair
  # Repair in the first round sees the changed nets with the parasitics of
  # their old wires. In a trial on R11's database its slew repair took load off
  # an inverter on a hold path into a register file, which was 22.9 ps clear and
  # missed by 9.7 ps once extracted, where a second round on the extraction of
  # the first closed it.
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $ss max]]
  set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene $ss min]], [sta::time_sta_ui [sta::worst_slack_scene $ff min]])}]
  set slews [sta::max_slew_violation_count]
  puts [format "ECO: round %d starts at setup %.1f ps, hold %.1f ps and %d slew violations" $round $setup $hold $slews]
  if {$round > 1 && $setup >= 0 && $hold >= 0 && $slews == 0} {
    write_db $output.odb
    file copy -force $input.spef $output.spef
    puts "ECO: round $round has nothing to repair"
    exit
  }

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
  # Setup is repaired without pin swaps: in R14 a swap moved one pin of a
  # 76-load net, which then lost all its wires and came back from the router with
  # 26 slew misses and setup 30 ps worse. A net whose pins change is routed
  # again whole. On R14's routed database this repair closed setup with 8
  # buffers (5 rebuffered nets, 3 load splits) and 13 resized cells, whose nets
  # routed to 0 markers. Hold buffers keep the setup margin of every path that
  # they are put on. Buffer removal is left out: in R18's round 2 the tool
  # crashed (signal 11) while it weighed taking out a buffer on the routed
  # database, after makeBufferedNet had failed for eight drivers (RSZ-0075).
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -max_passes 10
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5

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
  # Some of them have lost their wires in repair already.
  set changed 0
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net])} {
      continue
    }
    incr changed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "ECO: $changed nets changed, $rerouted of them still had wires, which are removed"

  # Route the scan-enable nets afresh
  # The router could not take up a kept net again at the scan-enable pin of a
  # scan flop, whose pin is on M2. On R11's database it stopped with DRT-1231 on
  # u_scoreboard.cause[543]_reg/SE, and after the nets around it were rerouted,
  # on the SE pin of another flop. Every net on a scan-enable pin loses its
  # wires, so that the router takes it as a new net.
  set scan_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbWire_destroy [$net getWire]
        incr scan_nets
        break
      }
    }
  }
  puts "ECO: wires of $scan_nets scan-enable nets removed"
  global_route -end_incremental
  write_db ${output}_placed.odb
}

set drc_report $reports/5_3_eco_${round}_drc.rpt
route_eco $drc_report ${output}_placed.odb $session
set violations [reroute_violations $drc_report]
global_connect
write_db $output.odb

# Time the repaired wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output.spef
read_spef -corner ss $output.spef
read_spef -corner ff $output.spef
if {$session > 1} {
  read_constraints 1
}
report_stage 5_3_eco_$round "extracted after repair round $round"
report_tree 5_3_eco_$round
if {$violations > 0} {
  utl::warn FLW 22 "The ECO route left $violations DRC violations, see $drc_report"
}

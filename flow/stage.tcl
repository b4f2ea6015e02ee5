# Hebe-RCU stage setup

# Load both corners and the database
# Setup is closed at SS and hold at SS and FF. The register files have one view,
# which both corners read.
proc read_design {database} {
  define_corners ss ff
  foreach lib $::env(PNR_LIBS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(PNR_LIBS_FF) {
    read_liberty -corner ff $lib
  }
  read_db $database
  set_dont_use $::env(DONT_USE_CELLS)
}

# Read the functional constraints with scan_en free
# OpenSTA only warns about a constraint that matches nothing, so the warnings
# are collected and turned into an error.
proc read_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  set ::scan_en_free 1
  utl::teeStringBegin
  set failed [catch {read_sdc $::env(FUNC_SDC)} result]
  set messages [utl::teeStringEnd]
  if {$failed} {
    puts $messages
    utl::error FLW 3 "Reading $::env(FUNC_SDC) failed: $result"
  }
  set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
  if {[llength $unmatched] > 0} {
    utl::error FLW 1 "[llength $unmatched] constraints in $::env(FUNC_SDC) match nothing"
  }
}

# Set the wire models and routing layers
# The tree is built for M5's resistance (19 ohm/um), and clock nets that the
# global router took down to M2 (46 ohm/um) in R08 made a leaf stage 83 ps
# slow at FF, so clock nets are routed from MIN_CLOCK_ROUTING_LAYER up.
proc set_wire_models {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Find the clock pins of the registers on port paths
# Returns a dict from clock name to a list of {pin arrival}, with the latest
# rise arrival of the pin in ps. scan_en is left out, since it reaches every
# scan flop and its budget is in the shift mode.
proc port_register_clocks {} {
  sta::worst_slack -max
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set cells [concat \
    [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]]
  set arrivals [dict create]
  foreach cell [lsort -unique $cells] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path ne "NULL"} {
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        dict lappend arrivals $clock [list $pin [sta::time_sta_ui [$path arrival]]]
      }
    }
  }
  return $arrivals
}

# Report clock arrival at the registers on port paths
# Sign-off holds those registers within 30 ps of their clock's mean arrival, so
# the spread of each clock is printed against that aim.
proc report_tree {name} {
  set reports $::env(PNR_DIR)/reports
  file mkdir $reports
  set arrivals [port_register_clocks]
  tee -file $reports/${name}_clock.rpt -quiet {report_clock_skew -digits 1}
  tee -file $reports/${name}_clock.rpt -append -quiet {report_clock_latency -digits 1}
  dict for {clock entries} $arrivals {
    set times {}
    foreach entry $entries {
      lappend times [lindex $entry 1]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set spread [expr {max($late - $mean, $mean - $early)}]
    puts [format "Clock: %s, %d port registers, insertion %.1f to %.1f ps (mean %.1f), %.1f ps from the mean against an aim of 30 ps" \
      $clock [llength $times] $early $late $mean $spread]
  }
}

# Report timing at both corners
proc report_stage {name parasitics} {
  set reports $::env(PNR_DIR)/reports
  file mkdir $reports
  set report $reports/${name}_timing.rpt
  tee -file $report -quiet {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1
  }
  tee -file $report -append -quiet {
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
  }
  tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $report -append {report_design_area}
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  puts [format "Timing: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at SS and %.1f ps at FF, %s" \
    [sta::time_sta_ui [sta::worst_slack_scene $ss max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $ss min]] \
    [sta::time_sta_ui [sta::worst_slack_scene $ff min]] \
    $parasitics]
}

# Extract the routed wires for both corners
# The platform has one set of extraction rules. Its SPEF is read back into each
# corner, because extraction alone annotates only the first.
proc extract_routed {name} {
  set spef $::env(PNR_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

# Count the router's violations, their nets and their boxes
proc read_violations {report} {
  set violations 0
  set nets {}
  set boxes {}
  if {[file exists $report]} {
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^\s*violation type} $line]} {
        incr violations
      }
      if {[regexp {^\s*srcs:} $line]} {
        foreach token [regexp -all -inline {net:\S+} $line] {
          lappend nets [string range $token 4 end]
        }
      }
      if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
        lappend boxes [list $x1 $y1 $x2 $y2]
      }
    }
    close $stream
  }
  return [list $violations [lsort -unique $nets] $boxes]
}

# Reroute around the last violations
# The router can keep a violation through all its passes, and routing the nets
# in it again alone gives the same wires. The signal wires of every cell within
# 3 um of each marker are removed, so the router has room to take another way.
proc reroute_violations {report} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set margin [expr {3 * $units}]
  lassign [read_violations $report] violations nets boxes
  puts "Routing: detailed route left $violations DRC violations"
  for {set round 1} {$round <= 2 && $violations > 0} {incr round} {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set x1 [expr {round($x1 * $units) - $margin}]
      set y1 [expr {round($y1 * $units) - $margin}]
      set x2 [expr {round($x2 * $units) + $margin}]
      set y2 [expr {round($y2 * $units) + $margin}]
      foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst_box xMax] < $x1 || [$inst_box xMin] > $x2 || [$inst_box yMax] < $y1 || [$inst_box yMin] > $y2} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets [$net getName]
          }
        }
      }
    }
    set nets [lsort -unique $nets]
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "Routing: round $round reroutes [llength $nets] nets near [llength $boxes] markers"
    detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
    lassign [read_violations $report] violations nets boxes
    puts "Routing: round $round left $violations DRC violations"
  }
  return $violations
}

# Remove the signal wires of every cell near a point
proc destroy_wires_near {x y margin} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x - $margin || [$box xMin] > $x + $margin || [$box yMax] < $y - $margin || [$box yMin] > $y + $margin} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend names [$net getName]
      }
    }
  }
  set names [lsort -unique $names]
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [llength $names]
}

# Route in detail on a routed design
# After an ECO the router can stop with DRT-1231 on a pin that it had left alone
# before. The wires of the nets around that pin are removed and the router runs
# again, up to four times.
proc route_changed_nets {report} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error $message
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, which is not in the database"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set count [destroy_wires_near $x $y [expr {3 * $units}]]
    puts "Routing: attempt $attempt stopped at $pin without an access point, $count nets around it rerouted"
  }
  error "detailed_route stopped with DRT-1231 four times"
}

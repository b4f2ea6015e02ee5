# Hebe-RCU stage setup

set ::flow_dir [file dirname [file normalize [info script]]]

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

# Pick the reference register of the port budgets at each corner
# Sign-off reads the constraints in one session per corner, where
# at_mean_arrival takes the register nearest that corner's mean clock arrival.
# The same rule is applied here to each loaded corner: registers ranked by
# distance from the mean, ties broken by name. Returns the distinct picks.
proc corner_references {clock} {
  if {[dict exists $::corner_references $clock]} {
    return [dict get $::corner_references $clock]
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set picks {}
  dict for {corner mean} $means {
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $rising $name $corner]} {
        set offset [expr {abs([dict get $rising $name $corner] - $mean)}]
        lappend ranked [list $offset [get_full_name $pin] $pin]
      }
    }
    set pick [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    puts [format "Timing: %s budgets at %s against %s, %.1f ps from the mean" \
      $name $corner [lindex $pick 1] [sta::time_sta_ui [lindex $pick 0]]]
    if {[lindex $pick 2] ni $picks} {
      lappend picks [lindex $pick 2]
    }
  }
  dict set ::corner_references $clock $picks
  return $picks
}

# Set a port delay once for each corner's reference register
# OpenSTA holds one reference pin for each port delay in a session that loads
# both corners, so a delay with a reference pin is set again with -add_delay for
# every distinct pick, and each corner is timed against the worse of them.
proc set_port_delay_per_corner {command args} {
  set index [lsearch -exact $args -reference_pin]
  if {$index < 0} {
    return [uplevel 1 [list ::flow_single_$command {*}$args]]
  }
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  set first 1
  foreach pin [corner_references $clock] {
    set words [lreplace $args [expr {$index + 1}] [expr {$index + 1}] $pin]
    if {!$first && "-add_delay" ni $words} {
      set words [linsert $words 0 -add_delay]
    }
    uplevel 1 [list ::flow_single_$command {*}$words]
    set first 0
  }
}

# Read the functional constraints with scan_en free
# OpenSTA only warns about a constraint that matches nothing, so the warnings
# are collected and turned into an error. Once the tree is built, read them
# after the parasitics, since the budgets' reference registers are picked from
# the clock arrivals at that moment, as sign-off picks them on its extraction.
proc read_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  set ::scan_en_free 1
  set ::corner_references [dict create]
  set commands {set_input_delay set_output_delay}
  if {$tree_built} {
    foreach command $commands {
      rename ::$command ::flow_single_$command
      proc ::$command {args} "uplevel 1 \[list set_port_delay_per_corner $command {*}\$args\]"
    }
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $::env(FUNC_SDC)} result]
  set messages [utl::teeStringEnd]
  if {$tree_built} {
    foreach command $commands {
      rename ::$command {}
      rename ::flow_single_$command ::$command
    }
  }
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
# The layer values of flow/layer_rc.tcl replace the platform's, so that the
# global-route estimate agrees with the extraction of the routed wires.
# The tree is built for M5's resistance (19 ohm/um), and clock nets that the
# global router took down to M2 (46 ohm/um) in R08 made a leaf stage 83 ps
# slow at FF, so clock nets are routed from MIN_CLOCK_ROUTING_LAYER up.
proc set_wire_models {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::flow_dir/layer_rc.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Route globally with the layer reserves of ROUTE_LAYER_ADJUSTMENT
# Congestion is allowed so that its report is written; with strict set, the
# stage then stops on any overflow itself. Each session routes once: a second
# full global route in one session aborted the tool (R15 record).
proc route_globally {report strict} {
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  utl::teeStringBegin
  global_route \
    -congestion_iterations 50 \
    -congestion_report_file $report \
    -allow_congestion \
    -verbose
  set messages [utl::teeStringEnd]
  set overflow -1
  foreach line [split $messages "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  puts "Routing: global route overflow $overflow"
  if {$strict && $overflow != 0} {
    write_db $::env(PNR_DIR)/5_1_grt_failed.odb
    utl::error FLW 20 "Global routing left an overflow of $overflow, see $report"
  }
  estimate_parasitics -global_routing
}

# Find the clock pins of the registers on port paths
# scan_en is left out, since it reaches every scan flop and its budget is in
# the shift mode. The pins come in the order of their cells' names, so that
# the order of the entries, and the names of cells that are made from them,
# do not follow the addresses of the handles.
proc port_register_pins {} {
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
  set by_name [dict create]
  foreach cell $cells {
    dict set by_name [get_full_name $cell] $cell
  }
  set pins {}
  foreach name [lsort [dict keys $by_name]] {
    lappend pins {*}[get_pins -quiet -of_objects [dict get $by_name $name] -filter "is_register_clock"]
  }
  return $pins
}

# Returns a dict from clock name to a list of {pin arrival}, with the latest
# rise arrival of each port register's clock pin over all corners, in ps.
proc port_register_clocks {} {
  set arrivals [dict create]
  foreach pin [port_register_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      dict lappend arrivals $clock [list $pin [sta::time_sta_ui [$path arrival]]]
    }
  }
  return $arrivals
}

# Returns a dict from clock name to a list of {pin {corner arrival ...}}, with
# the latest rise arrival of each port register's clock pin in each corner, in
# ps. A path's tag names its corner.
proc port_register_corners {} {
  set arrivals [dict create]
  foreach pin [port_register_pins] {
    set latest [dict create]
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ (\S+) } [$path tag] -> corner]} {
        error "port_register_corners: no corner in the tag [$path tag] at [get_full_name $pin]"
      }
      set arrival [sta::time_sta_ui [$path arrival]]
      if {![dict exists $latest $corner] || $arrival > [dict get $latest $corner]} {
        dict set latest $corner $arrival
      }
    }
    $paths finish
    if {[dict size $latest] > 0} {
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      dict lappend arrivals $clock [list $pin $latest]
    }
  }
  return $arrivals
}

# Report clock arrival at the registers on port paths
# The project's clock tree check holds those registers within 30 ps of their
# clock's mean arrival at SS and at FF, so the spread of each clock is printed
# in each corner against that aim.
proc report_tree {name} {
  set reports $::env(PNR_DIR)/reports
  file mkdir $reports
  set arrivals [port_register_corners]
  tee -file $reports/${name}_clock.rpt -quiet {report_clock_skew -digits 1}
  tee -file $reports/${name}_clock.rpt -append -quiet {report_clock_latency -digits 1}
  dict for {clock entries} $arrivals {
    foreach corner {ss ff} {
      set times {}
      foreach entry $entries {
        lappend times [dict get [lindex $entry 1] $corner]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set early [tcl::mathfunc::min {*}$times]
      set late [tcl::mathfunc::max {*}$times]
      set spread [expr {max($late - $mean, $mean - $early)}]
      puts [format "Clock: %s at %s, %d port registers, insertion %.1f to %.1f ps (mean %.1f), %.1f ps from the mean against an aim of 30 ps" \
        $clock [string toupper $corner] [llength $times] $early $late $mean $spread]
    }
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

# Hebe-RCU clock tree

set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] stage.tcl]
read_design $::env(PNR_DIR)/3_place.odb
read_constraints 0

# Set the wire models
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 and above at about 19, so the clock wires take M5's values.
set_wire_models
set_wire_rc -clock -layer M5

# Take the register files off the clock net
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. They go back on a leaf of the register tree below.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend macro_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Clock: [llength $macro_pins] register file clock pins taken off the tree"

# Build the tree
# The tree gets no non-default rule, because timing repair after a tree with
# one can stop with ODB-0445.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets

# Hang each register file on the nearest leaf buffer of its own clock
# A leaf is a tree buffer that drives a register, found by walking down from
# the net that the macro was on, so a gated branch is never chosen.
proc leaf_buffers {net_name} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [$block findNet $net_name]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL"} {
        continue
      }
      set drives_register 0
      foreach load [$next getITerms] {
        if {[$load isInputSignal] && [[$load getInst] isPlaced] && [[[$load getInst] getMaster] isSequential]} {
          set drives_register 1
          break
        }
      }
      if {$drives_register} {
        lappend leaves $inst
      }
      lappend nets $next
    }
  }
  return $leaves
}

# Give each register file clock pin a buffer of its own
# The buffer is driven from the input net of the nearest leaf, so the macro is
# clocked with the registers that launch into it. Hung on the leaf itself, the
# long wire to the pin made that leaf and its registers the latest of the tree.
set leaves_by_net [dict create]
set macro_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set count 0
foreach entry $macro_pins {
  lassign $entry iterm net_name
  if {![dict exists $leaves_by_net $net_name]} {
    dict set leaves_by_net $net_name [leaf_buffers $net_name]
  }
  set leaves [dict get $leaves_by_net $net_name]
  if {[llength $leaves] == 0} {
    utl::error FLW 10 "No leaf buffer of the tree on $net_name for [[$iterm getInst] getName]"
  }
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set leaf_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set leaf_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # Place the buffer beside the driver of the leaf's input net
  # The buffer then drives the long wire to the pin alone, and the branch net
  # that also feeds the leaves gets no more wire.
  set driver ""
  foreach net_iterm [[[$best findITerm A] getNet] getITerms] {
    if {[$net_iterm isOutputSignal]} {
      set driver [$net_iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 11 "No driver on the input net of [$best getName]"
  }
  set driver_box [$driver getBBox]
  set name clkbuf_macro_$count
  incr count
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $output_net
  $iterm connect $output_net
  $buffer setLocation [$driver_box xMax] [$driver_box yMin]
  $buffer setPlacementStatus PLACED
}
puts "Clock: $count register file clock pins on buffers of their own"

# Move far leaves onto a nearer branch buffer
# The tree builder can hang a leaf far from the buffer that drives it: in R11
# six leaves over the map table sat about 50 um north of their branch buffer,
# whose wire made their 79 registers the latest port registers, 53 ps after
# the mean at SS. A leaf farther than LEAF_REACH_UM from its driver is moved
# onto the nearest buffer of the same tree and depth that drives other leaves,
# if that one is at most half as far.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc tree_position {inst} {
  set depth 0
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [list [$net getName] $depth]
    }
    incr depth
    set net [[$driver findITerm A] getNet]
  }
}
set leaves {}
set branches [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves [list $inst $driver]
    dict lappend branches [tree_position $driver] $driver
  }
}
set reach [expr {$::env(LEAF_REACH_UM) * [$block getDbUnitsPerMicron]}]
set moved 0
foreach entry $leaves {
  lassign $entry leaf driver
  set far [distance $leaf $driver]
  if {$far <= $reach} {
    continue
  }
  set best $driver
  set best_distance $far
  # Branches are taken in the order of their names, so that a tie in
  # distance does not follow the addresses of the handles.
  set names {}
  foreach branch [dict get $branches [tree_position $driver]] {
    lappend names [$branch getName]
  }
  foreach name [lsort -unique $names] {
    set branch [$block findInst $name]
    set near [distance $leaf $branch]
    if {$near < $best_distance} {
      set best $branch
      set best_distance $near
    }
  }
  if {$best_distance <= $far / 2} {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect [[$best findITerm Y] getNet]
    incr moved
    puts [format "Clock: %s moved from %s (%.1f um) to %s (%.1f um)" [$leaf getName] [$driver getName] \
      [expr {$far / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
  }
}
puts "Clock: $moved of [llength $leaves] leaves moved onto a nearer branch buffer"

# Legalize the tree buffers
detailed_placement

# Read the constraints again with propagated clocks
# The port budgets count from the mean register arrival, which exists only now.
estimate_parasitics -placement
read_constraints 1
estimate_parasitics -placement
report_tree 4_cts_pre_repair

# Delay the clock gates whose port registers are early
# Gated branches are balanced against the free ones only coarsely. In R11 the
# registers behind the APB access and counter gates and some checkpoint entry
# gates reached their clock up to 47 ps ahead of the port registers' mean. A
# buffer is put ahead of the clock pin of each gate whose port registers all
# arrive more than GATE_EARLY_PS before that mean.
set arrivals [port_register_clocks]
set times {}
set arrival_of [dict create]
foreach entry [dict get $arrivals clk] {
  lassign $entry pin time
  lappend times $time
  dict set arrival_of [[sta::sta_to_db_inst [$pin instance]] getName] $time
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
proc gated_registers {net} {
  set names {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend names [$inst getName]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $names
}
set delayed 0
set delay_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set late ""
  foreach name [gated_registers [[$inst findITerm GCLK] getNet]] {
    if {[dict exists $arrival_of $name]} {
      set time [dict get $arrival_of $name]
      if {$late eq "" || $time > $late} {
        set late $time
      }
    }
  }
  if {$late ne "" && $late < $mean - $::env(GATE_EARLY_PS)} {
    set clock_pin [$inst findITerm CLK]
    set input_net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $delay_master clkdelay_$delayed]
    set output_net [odb::dbNet_create $block clkdelay_${delayed}_clk]
    $output_net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $clock_pin connect $output_net
    set box [$inst getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr delayed
    puts [format "Clock: %s delayed, its latest port register %.1f ps against a mean of %.1f ps" [$inst getName] $late $mean]
  }
}
if {$delayed > 0} {
  detailed_placement
  estimate_parasitics -placement
  report_tree 4_cts_gates
}

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tree 4_cts
report_stage 4_cts "placement estimate"

write_db $::env(PNR_DIR)/4_cts.odb

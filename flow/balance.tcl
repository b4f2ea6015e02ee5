# Hebe-RCU port-register balance on the global routes
#
# The placement estimate of the clock tree stage reads the port-register
# spread about 7 ps short of the extracted wires (R14: 31.1 ps at the tree,
# 36.9 ps on the global routes, 37.4 ps routed), so the tree is balanced again
# on the global-route estimate, which came within 1 ps of the extraction. On
# R15's routed database the port registers of clk fell into two groups: the
# 279 under clkbuf_2_2_0, the branch nearest the root buffer, arrived 16 to
# 34 ps before the mean, and the 232 under clkbuf_4_7_0, whose two branch
# buffers stand among the register files and drive leaves up to 78 um north of
# them, 6 to 37 ps after it. The own clock-tree check measures the spread as
# max(late - mean, mean - early) at SS and at FF. R16, balanced against the
# mean at SS alone, ended 27.9 ps from the mean at SS but 33.3 ps at FF: its
# latest port registers, on the north leaves of clkbuf_5_14 and clkbuf_5_15,
# were 25 to 28 ps after the mean at SS and 31 to 33 ps at FF, where wire
# delay weighs more against the faster cells. Each pass therefore judges the
# port registers at both corners on the global routes:
# - Tree cells whose port registers all arrive before the mean at both
#   corners are delayed, each by a buffer ahead of its clock input, one at a
#   time: the cell whose delay lowers the larger of the two spreads most is
#   taken first, with the delay of a tree buffer that drives one load as
#   measured at each corner, and no cell above or below one already taken,
#   until no cell lowers it by 0.1 ps.
# - A buffer that drives one or two tree cells, and whose port registers all
#   arrive over BALANCE_LATE_PS after the mean at both corners, is taken out
#   and its loads hang on its driver's net. That saves one buffer stage
#   (11 ps at the north leaves for clkbuf_4_7_0 on the placement estimate of
#   R15's database). A buffer with more loads is kept: taking out clkbuf_5_15,
#   with eight leaves 44 to 78 um apart, made its driver's other branch 20 ps
#   later.
# Each pass runs in a session of its own (BALANCE_PASS, BALANCE_INPUT,
# BALANCE_OUTPUT), since the repair after an edit of the tree in the same
# session stopped with EST-0104 and a second global route aborted the tool.

set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] stage.tcl]
read_design $::env(PNR_DIR)/$::env(BALANCE_INPUT).odb
set_wire_models
set pass $::env(BALANCE_PASS)
set reports $::env(PNR_DIR)/reports
file mkdir $reports

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        return $inst
      }
      return ""
    }
  }
  return ""
}
# Latest rise arrival of a pin in each corner, in ps
proc pin_corner_arrivals {pin} {
  set latest [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\d+ (\S+) } [$path tag] -> corner]} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {![dict exists $latest $corner] || $arrival > [dict get $latest $corner]} {
        dict set latest $corner $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# Delay of one tree buffer that drives a single tree cell, in each corner
# The median over the tree stands for the buffer that a delay puts in.
proc buffer_delays {corners} {
  set block [ord::get_db_block]
  set delays [dict create]
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 2} {
      continue
    }
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        set load [[$iterm getInst] getMaster]
      }
    }
    if {![string match BUF* [$load getName]] && ![string match ICG* [$load getName]]} {
      continue
    }
    set in [pin_corner_arrivals [get_pins [$inst getName]/A]]
    set out [pin_corner_arrivals [get_pins [$inst getName]/Y]]
    foreach corner $corners {
      if {[dict exists $in $corner] && [dict exists $out $corner]} {
        dict lappend delays $corner [expr {[dict get $out $corner] - [dict get $in $corner]}]
      }
    }
  }
  set medians [dict create]
  foreach corner $corners {
    if {![dict exists $delays $corner]} {
      error "no tree buffer with a single load to measure a delay at $corner"
    }
    set list [lsort -real [dict get $delays $corner]]
    dict set medians $corner [lindex $list [expr {[llength $list] / 2}]]
  }
  return $medians
}

# Spread from the mean in each corner, with the registers in shifted moved
# later by the buffer delay, as max(late - mean, mean - early)
proc predicted_spread {corners order at shifted delays count} {
  set spreads {}
  foreach corner $corners {
    set d [dict get $delays $corner]
    set sum 0.0
    set early ""
    set late ""
    foreach index [dict get $order $corner] {
      set t [lindex $at $index [lsearch -exact $corners $corner]]
      if {[dict exists $shifted $index]} {
        set t [expr {$t + $d}]
      }
      set sum [expr {$sum + $t}]
      if {$early eq "" || $t < $early} {
        set early $t
      }
      if {$late eq "" || $t > $late} {
        set late $t
      }
    }
    set mean [expr {$sum / $count}]
    lappend spreads [expr {max($late - $mean, $mean - $early)}]
  }
  return $spreads
}

proc balance_port_registers {clock late_ps} {
  set block [ord::get_db_block]
  set corners {ss ff}
  set at {}
  set below [dict create]
  set parent [dict create]
  foreach entry [dict get [port_register_corners] $clock] {
    lassign $entry pin arrivals
    set index [llength $at]
    set row {}
    foreach corner $corners {
      lappend row [dict get $arrivals $corner]
    }
    lappend at $row
    set net [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    set net [$net getNet]
    set child ""
    while {[set driver [clock_driver $net]] ne ""} {
      set name [$driver getName]
      dict lappend below $name $index
      if {$child ne ""} {
        dict set parent $child $name
      }
      set child $name
      set net [[clock_input $driver] getNet]
    }
  }
  set count [llength $at]
  set mean [dict create]
  set order [dict create]
  foreach corner $corners {
    set column [lsearch -exact $corners $corner]
    set sum 0.0
    set pairs {}
    for {set index 0} {$index < $count} {incr index} {
      set t [lindex $at $index $column]
      set sum [expr {$sum + $t}]
      lappend pairs [list $index $t]
    }
    dict set mean $corner [expr {$sum / $count}]
    set sorted {}
    foreach pair [lsort -real -index 1 $pairs] {
      lappend sorted [lindex $pair 0]
    }
    dict set order $corner $sorted
  }
  set delays [buffer_delays $corners]
  puts [format "Clock: a tree buffer with one load takes %.1f ps at SS and %.1f ps at FF" \
    [dict get $delays ss] [dict get $delays ff]]

  # Choose the tree cells to delay
  # A candidate is a tree cell whose port registers all arrive before the
  # mean at both corners, so that a delay never makes the latest later. The
  # candidate that lowers the larger of the two corners' spreads most is
  # taken, again and again, with no cell taken above or below one already
  # taken, until no candidate lowers it by 0.1 ps or more.
  set candidates {}
  dict for {name list} $below {
    if {[clock_input [$block findInst $name]] eq "NULL"} {
      continue
    }
    set before 1
    foreach index $list {
      foreach corner $corners column {0 1} {
        if {[lindex $at $index $column] >= [dict get $mean $corner]} {
          set before 0
        }
      }
    }
    if {$before} {
      lappend candidates $name
    }
  }
  set shifted [dict create]
  set chosen {}
  set spreads [predicted_spread $corners $order $at $shifted $delays $count]
  puts [format "Clock: %s before the balance, %.1f ps from the mean at SS and %.1f ps at FF" $clock {*}$spreads]
  while {1} {
    set best ""
    set best_spreads ""
    foreach name $candidates {
      if {[lsearch -exact $chosen $name] >= 0} {
        continue
      }
      set overlap 0
      set up $name
      while {[dict exists $parent $up]} {
        set up [dict get $parent $up]
        if {[lsearch -exact $chosen $up] >= 0} {
          set overlap 1
        }
      }
      foreach other $chosen {
        set up $other
        while {[dict exists $parent $up]} {
          set up [dict get $parent $up]
          if {$up eq $name} {
            set overlap 1
          }
        }
      }
      if {$overlap} {
        continue
      }
      set trial $shifted
      foreach index [dict get $below $name] {
        dict set trial $index 1
      }
      set trial_spreads [predicted_spread $corners $order $at $trial $delays $count]
      if {$best eq "" || [tcl::mathfunc::max {*}$trial_spreads] < [tcl::mathfunc::max {*}$best_spreads]} {
        set best $name
        set best_spreads $trial_spreads
      }
    }
    if {$best eq "" || [tcl::mathfunc::max {*}$best_spreads] > [tcl::mathfunc::max {*}$spreads] - 0.1} {
      break
    }
    lappend chosen $best
    foreach index [dict get $below $best] {
      dict set shifted $index 1
    }
    set spreads $best_spreads
  }
  puts [format "Clock: %s predicted after %d delays, %.1f ps from the mean at SS and %.1f ps at FF" \
    $clock [llength $chosen] {*}$spreads]
  set kind [dict create]
  foreach name $chosen {
    dict set kind $name early
  }

  # Choose the buffers to take out
  dict for {name list} $below {
    set inst [$block findInst $name]
    set late 1
    foreach index $list {
      foreach corner $corners column {0 1} {
        if {[lindex $at $index $column] <= [dict get $mean $corner] + $late_ps} {
          set late 0
        }
      }
    }
    if {$late && [dict exists $parent $name] && [string match BUF* [[$inst getMaster] getName]]} {
      set loads 0
      set inner 1
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} {
          continue
        }
        incr loads
        set master [[$load getMaster] getName]
        if {![string match BUF* $master] && ![string match ICG* $master]} {
          set inner 0
        }
      }
      if {$inner && $loads <= 2} {
        dict set kind $name late
      }
    }
  }
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
  set delayed 0
  set removed 0
  dict for {name what} $kind {
    set up $name
    set shallowest 1
    while {[dict exists $parent $up]} {
      set up [dict get $parent $up]
      if {[dict exists $kind $up]} {
        set shallowest 0
      }
    }
    if {!$shallowest} {
      continue
    }
    set inst [$block findInst $name]
    set times {}
    foreach index [dict get $below $name] {
      lappend times [lindex $at $index 0]
    }
    set range [format "%d port registers at %.1f to %.1f ps at SS against a mean of %.1f ps" [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict get $mean ss]]
    set input [clock_input $inst]
    set input_net [$input getNet]
    if {$what eq "early"} {
      set buffer [odb::dbInst_create $block $master clkbalance_${::pass}_$delayed]
      set net [odb::dbNet_create $block clkbalance_${::pass}_${delayed}_clk]
      $net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $net
      $input connect $net
      set box [$inst getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      incr delayed
      puts "Clock: $name delayed, $range"
    } else {
      set output_net [[$inst findITerm Y] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      incr removed
      puts "Clock: $name taken out, $range"
    }
  }
  puts "Clock: $clock balanced on the global routes, $delayed cells delayed and $removed buffers taken out"
  return [expr {$delayed + $removed}]
}

# Route, measure and balance
route_globally $reports/5_0_balance_${pass}_congestion.rpt 0
read_constraints 1
report_tree 5_0_balance_$pass
if {[balance_port_registers clk $::env(BALANCE_LATE_PS)] > 0} {
  detailed_placement
  check_placement -verbose
}
write_db $::env(PNR_DIR)/$::env(BALANCE_OUTPUT).odb

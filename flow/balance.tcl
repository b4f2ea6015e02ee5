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
# them, 6 to 37 ps after it. Each tree cell is judged by the port registers
# below it, shallowest first:
# - one whose port registers all arrive over BALANCE_EARLY_PS before the mean
#   gets a buffer ahead of its clock input;
# - a buffer that drives one or two tree cells, and whose port registers all
#   arrive over BALANCE_LATE_PS after the mean, is taken out and its loads
#   hang on its driver's net. That saves one buffer stage (11 ps at the north
#   leaves for clkbuf_4_7_0 on the placement estimate of R15's database). A
#   buffer with more loads is kept: taking out clkbuf_5_15, with eight leaves
#   44 to 78 um apart, made its driver's other branch 20 ps later.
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
proc balance_port_registers {clock early_ps late_ps} {
  set block [ord::get_db_block]
  set times {}
  set below [dict create]
  set parent [dict create]
  foreach entry [dict get [port_register_clocks] $clock] {
    lassign $entry pin time
    lappend times $time
    set net [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    set net [$net getNet]
    set child ""
    while {[set driver [clock_driver $net]] ne ""} {
      set name [$driver getName]
      dict lappend below $name $time
      if {$child ne ""} {
        dict set parent $child $name
      }
      set child $name
      set net [[clock_input $driver] getNet]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set kind [dict create]
  dict for {name list} $below {
    set inst [$block findInst $name]
    if {[tcl::mathfunc::max {*}$list] < $mean - $early_ps} {
      dict set kind $name early
    } elseif {[tcl::mathfunc::min {*}$list] > $mean + $late_ps && [dict exists $parent $name] \
        && [string match BUF* [[$inst getMaster] getName]]} {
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
    set list [dict get $below $name]
    set range [format "%d port registers at %.1f to %.1f ps against a mean of %.1f ps" [llength $list] \
      [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] $mean]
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
if {[balance_port_registers clk $::env(BALANCE_EARLY_PS) $::env(BALANCE_LATE_PS)] > 0} {
  detailed_placement
  check_placement -verbose
}
write_db $::env(PNR_DIR)/$::env(BALANCE_OUTPUT).odb

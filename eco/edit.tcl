# SINGLE_COMMIT edit of the routed database

package require json
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] .. flow stage.tcl]
set start $::env(ECO_START)
set output $::env(PNR_DIR)/$::env(ECO_OUTPUT)
set reports $::env(PNR_DIR)/reports
file mkdir $reports

read_design $start/$::env(ECO_START_DB).odb
set_wire_models
global_route -start_incremental
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find registers and pins by name
# The database escapes the brackets of bus bits in instance names.
proc find_register {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "ECO: no instance $name in the database"
}

proc pin_of {name pin} {
  set iterm [[find_register $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $name has no pin $pin"
  }
  return $iterm
}

proc net_of {name pin} {
  set net [[pin_of $name $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $name/$pin is not connected"
  }
  return $net
}

proc location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Record every net's pins
# Only nets whose pins change lose their wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
set cells_before [llength [$block getInsts]]

# Map the patch logic's ports onto the database
# Each input is a register's QN or the net now on a D or macro pin. Each
# output bit names the pin that it takes over.
set inputs [dict create]
set takeovers [dict create]
proc bind_input {port index net} {
  dict set ::inputs "$port $index" $net
}
proc bind_output {port index iterm} {
  dict set ::takeovers "$port $index" $iterm
}

bind_input core_reset_qn 0 [net_of {reset_pipe[1]_reg} QN]
bind_input presetn_core_qn 0 [net_of u_apb.u_presetn_sync.sync_out_reg QN]
bind_input pending_qn 0 [net_of u_apb.pending_reg QN]
bind_input write_core_qn 0 [net_of u_apb.write_core_reg QN]
bind_input write_data_2_qn 0 [net_of {u_apb.write_data_core[2]_reg} QN]
bind_input walking_qn 0 [net_of u_recovery.walking_reg QN]
bind_input read_data_2_d 0 [net_of {u_apb.read_data_core[2]_reg} D]
bind_output read_data_2_next 0 [pin_of {u_apb.read_data_core[2]_reg} D]
for {set bit 0} {$bit < 12} {incr bit} {
  bind_input address_core_qn $bit [net_of "u_apb.address_core\[$bit\]_reg" QN]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set register "u_commit.commit_pointer\[$bit\]_reg"
  bind_input commit_pointer_qn $bit [net_of $register QN]
  bind_input commit_pointer_d $bit [net_of $register D]
  bind_output commit_pointer_next $bit [pin_of $register D]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set register "u_commit.retire_mask\[$bit\]_reg"
  bind_input retire_mask_d $bit [net_of $register D]
  if {$bit > 0} {
    bind_output retire_mask_next $bit [pin_of $register D]
  }
}
for {set bit 0} {$bit < 2} {incr bit} {
  set register "u_commit.commit_count\[$bit\]_reg"
  bind_input commit_count_d $bit [net_of $register D]
  bind_output commit_count_next $bit [pin_of $register D]
}
for {set bank 0} {$bank < 4} {incr bank} {
  set macro "u_op_store.bank_macros\[$bank\].u_record.u_macro"
  bind_input record_read_enable $bank [net_of $macro ren_in]
  bind_output record_read_next $bank [pin_of $macro ren_in]
}

# Add the CTRL flop beside HOLD
# It takes HOLD's master, a scan flop whose only output is QN.
set hold [find_register u_apb.hold_reg]
set flop [odb::dbInst_create $block [$hold getMaster] u_apb.single_commit_reg]
set flop_qn [odb::dbNet_create $block u_apb.single_commit_qn]
[$flop findITerm QN] connect $flop_qn
bind_input single_commit_qn 0 $flop_qn
bind_output single_commit_d 0 [$flop findITerm D]
set new_insts [list $flop]

# Instantiate the patch logic
# Its bits become new nets, except where a bit is an input port.
set logic [dict get [json::json2dict [read [open $::env(ECO_LOGIC_JSON)]]] modules single_commit_logic]
set bit_nets [dict create]
dict for {port info} [dict get $logic ports] {
  if {[dict get $info direction] ne "input"} {
    continue
  }
  set index 0
  foreach bit [dict get $info bits] {
    dict set bit_nets $bit [dict get $inputs "$port $index"]
    incr index
  }
}
proc bit_net {bit} {
  if {![string is integer -strict $bit]} {
    error "ECO: the patch logic has a constant bit ($bit)"
  }
  if {![dict exists $::bit_nets $bit]} {
    dict set ::bit_nets $bit [odb::dbNet_create [ord::get_db_block] eco_single_commit_net_$bit]
  }
  return [dict get $::bit_nets $bit]
}
set count 0
set cell_names [dict create u_apb.single_commit_reg u_apb.single_commit_reg]
dict for {name cell} [dict get $logic cells] {
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    error "ECO: no master [dict get $cell type]"
  }
  set inst [odb::dbInst_create $block $master eco_single_commit_[incr count]]
  dict set cell_names [$inst getName] $name
  dict for {pin bits} [dict get $cell connections] {
    [$inst findITerm $pin] connect [bit_net [lindex $bits 0]]
  }
  lappend new_insts $inst
}

# Hand each taken-over pin to its output
dict for {port info} [dict get $logic ports] {
  if {[dict get $info direction] ne "output"} {
    continue
  }
  set bits [dict get $info bits]
  set indices [expr {$port in {retire_mask_next} ? [list 1 2 3] : [lsort -integer [lmap key [dict keys $takeovers "$port *"] {lindex $key 1}]]}]
  foreach bit $bits index $indices {
    set iterm [dict get $takeovers "$port $index"]
    $iterm disconnect
    $iterm connect [bit_net $bit]
  }
}
puts "ECO: [llength $new_insts] cells added, [expr {$count}] of them patch logic"

# Place each new cell next to its loads
# A cell goes to the centre of the pins that its output drives, so that the
# pin that it takes over keeps a short wire. Loads that are new cells count
# once they have a place, and later passes refine the places. The flop goes
# beside HOLD, with the decode that feeds it, and a tap buffer beside the
# register that drives it.
set placed [dict create]
lassign [location $hold] x y
$flop setLocation $x $y
$flop setPlacementStatus PLACED
dict set placed [$flop getName] 1
foreach inst $new_insts {
  if {[string match *tap* [dict get $cell_names [$inst getName]]]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    lassign [location $driver] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach pass {1 2 3 4 5} {
  foreach inst $new_insts {
    if {$inst eq $flop || [string match *tap* [dict get $cell_names [$inst getName]]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {$load eq $inst || ![$other isInputSignal]} {
          continue
        }
        if {[lsearch -exact $new_insts $load] >= 0 && ![dict exists $placed [$load getName]]} {
          continue
        }
        lassign [location $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $new_insts]} {
  error "ECO: [expr {[llength $new_insts] - [dict size $placed]}] new cells found no place"
}

# Clock the flop from the leaf nearest to it that carries HOLD's clock
# A leaf's root is the clock port or the first clock gate above it.
proc clock_root {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "ECO: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      error "ECO: clock cell [$inst getName] has no input"
    }
    set net $input
  }
}
set hold_clock [[$hold findITerm CLK] getNet]
set root [clock_root $hold_clock]
lassign [location $flop] flop_x flop_y
set best ""
set best_distance 0
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst eq $flop} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  dict set leaves [$net getName] 1
  if {[clock_root $net] ne $root} {
    continue
  }
  lassign [location [[$net getFirstOutput] getInst]] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $net
    set best_distance $distance
  }
}
[$flop findITerm CLK] connect $best
puts [format "ECO: flop clocked from %s (root %s), %.1f um from its leaf buffer; HOLD is on %s" \
  [$best getName] $root [expr {double($best_distance) / $units}] [$hold_clock getName]]

# Stitch the flop into the nearest core chain, just ahead of its nearest flop
set chains {}
set chain_file [open $start/reports/scan_chains.txt]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) (.*)$} $line -> number clock length rest]} {
    lappend chains [dict create number $number clock $clock rest $rest flops {}]
  } elseif {[string match "  *" $line]} {
    set last [lindex $chains end]
    dict lappend last flops [string trim $line]
    lset chains end $last
  } elseif {[string trim $line] ne ""} {
    error "ECO: unexpected line in the chain file: $line"
  }
}
close $chain_file
set best ""
foreach chain $chains {
  if {[dict get $chain clock] ne "clk"} {
    continue
  }
  set position 0
  foreach name [dict get $chain flops] {
    lassign [location [$block findInst $name]] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list [dict get $chain number] $position $name]
      set best_distance $distance
    }
    incr position
  }
}
lassign $best chain_number position next_name
set next [$block findInst $next_name]
set scan_in [[$next findITerm SI] getNet]
[$flop findITerm SI] connect $scan_in
[$flop findITerm SE] connect [[$next findITerm SE] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $flop_qn
set chain [lindex $chains $chain_number]
dict set chain flops [linsert [dict get $chain flops] $position [$flop getName]]
lset chains $chain_number $chain
puts [format "ECO: flop stitched into chain %d ahead of %s, %.1f um away" $chain_number $next_name \
  [expr {double($best_distance) / $units}]]
set chain_file [open $reports/scan_chains.txt w]
foreach chain $chains {
  puts $chain_file "chain [dict get $chain number] clock [dict get $chain clock] length [llength [dict get $chain flops]] [dict get $chain rest]"
  foreach name [dict get $chain flops] {
    puts $chain_file "  $name"
  }
}
close $chain_file

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Remove the wires of every net whose pins changed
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
global_route -end_incremental
puts "ECO: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $changed nets changed, $rerouted of them lose their wires"
write_db ${output}_placed.odb

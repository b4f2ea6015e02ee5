# Hebe-RCU hand-off view check

# The settings come from the environment, since neither sta nor openroad passes
# arguments to a script. VIEW_ROLE is flat (the netlist and SPEF views), sdc
# (the netlist view and one SDC alone) or model (the Liberty view and the
# abstract in a parent).
proc setting {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  puts "FAIL setting $name is missing"
  exit 1
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "FAIL $path does not exist"
    exit 1
  }
  return $path
}

set role [setting VIEW_ROLE]
set corner [setting VIEW_CORNER]
set sdc [need_file [setting VIEW_SDC]]
set flat_dir [setting VIEW_FLAT]
set started [clock milliseconds]

proc elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Read the standalone SDC as lines
# write_sdc breaks long commands with a backslash, so continued lines are joined.
proc sdc_lines {path} {
  set stream [open $path]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set lines {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  return $lines
}

proc reference_pins {lines} {
  set pins {}
  foreach line $lines {
    if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Ports that carry no timing in this mode
# Clock ports are the model's clock pins, and a port held by set_case_analysis
# has no arcs in the model, so both are left out of the port figures.
proc skipped_ports {lines} {
  set ports {}
  foreach line $lines {
    if {[regexp {^(create_clock|set_case_analysis) .*\[get_ports \{([^\}]+)\}\]} $line -> command port]} {
      lappend ports $port
    }
  }
  return [lsort -unique $ports]
}

# Collect the figures of every port
# Each row holds the port, its direction, its setup and hold slack, and for an
# output the latest and earliest arrival, which is the clock-to-output.
proc port_figures {skip} {
  sta::worst_slack -max
  set rows {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $skip} {
      continue
    }
    set direction [get_property $port direction]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    set late NaN
    set early NaN
    if {$direction eq "output"} {
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      set lates {}
      set earlies {}
      foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
        if {$path ne "NULL"} {
          lappend lates [sta::time_sta_ui [$path arrival]]
        }
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge min]
        if {$path ne "NULL"} {
          lappend earlies [sta::time_sta_ui [$path arrival]]
        }
      }
      if {[llength $lates]} {
        set late [tcl::mathfunc::max {*}$lates]
      }
      if {[llength $earlies]} {
        set early [tcl::mathfunc::min {*}$earlies]
      }
    }
    lappend rows [list $name $direction $setup $hold $late $early]
  }
  return $rows
}

proc write_rows {path rows} {
  set stream [open $path w]
  foreach row $rows {
    puts $stream [join $row "\t"]
  }
  close $stream
}

proc read_rows {path} {
  set rows [dict create]
  set stream [open [need_file $path]]
  foreach line [split [string trim [read $stream]] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      close $stream
      puts "FAIL $path has an unparsed line: $line"
      exit 1
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $stream
  return $rows
}

# Read the SDC and fail on any message
# OpenSTA only warns about a name that matches nothing, so every warning or
# error printed while the file is read fails the check.
proc read_checked {path} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $path} message]
  set output [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^.*(Warning|Error|WARNING|ERROR).*$} $output]
  if {$failed || [llength $warnings]} {
    puts $output
    puts "FAIL $path: [llength $warnings] warnings while reading[expr {$failed ? ", $message" : ""}]"
    exit 1
  }
  puts "Check: $path read with no warning"
}

set lines [sdc_lines $sdc]
set skip [skipped_ports $lines]

if {$role in {flat sdc}} {
  # Load the netlist view and read the SDC back
  set netlist [need_file [setting VIEW_NETLIST]]
  foreach lib [setting VIEW_LIBS] {
    read_liberty [need_file $lib]
  }
  read_verilog $netlist
  link_design hebe_rcu
  read_checked $sdc
  if {$role eq "sdc"} {
    exit 0
  }

  # Annotate the SPEF view
  set spef [need_file [setting VIEW_SPEF]]
  read_spef $spef
  puts "Check: flat $corner from $netlist and $spef, loaded in [elapsed]"

  # Resolve the reference pins
  # The parent has no register inside the block, so it takes each reference
  # pin's latest and earliest rising clock arrival at this corner as a number.
  proc reference_arrivals {pins} {
    sta::worst_slack -max
    set arrivals {}
    foreach name $pins {
      set vertex [lindex [[get_pins $name] vertices] 0]
      foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
          puts "FAIL reference pin $name has no clock arrival"
          exit 1
        }
        dict set arrivals $name $side [sta::time_sta_ui [$path arrival]]
      }
      puts [format "Check: reference pin %s at %.1f ps (late) and %.1f ps (early)" \
        $name [dict get $arrivals $name max] [dict get $arrivals $name min]]
    }
    return $arrivals
  }

  # Find the latest clock at a register that an input reaches
  # A setup or hold arc of the Liberty view folds this clock insertion into
  # one number, which bounds the derated comparison of the input figures. Both
  # clocks rise at 0, so the rising arrival is the insertion.
  proc port_register_insertion {skip} {
    sta::worst_slack -max
    set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $skip ? [continue] : $port}}]
    set reached [dict create]
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
      dict set reached [get_full_name $cell] 1
    }
    set latest {}
    set count 0
    foreach pin [all_registers -clock_pins] {
      if {![dict exists $reached [get_full_name [get_cells -of_objects $pin]]]} {
        continue
      }
      incr count
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path eq "NULL"} {
        continue
      }
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
      }
    }
    if {$latest eq ""} {
      puts "FAIL no register that an input reaches has a clock arrival"
      exit 1
    }
    puts [format "Check: latest clock at the %d registers that the inputs reach, %.1f ps at %s" \
      $count {*}$latest]
    return $latest
  }

  # Write the figures with the SDC's derates and with none
  file mkdir $flat_dir
  foreach derates {sdc unset} {
    if {$derates eq "unset"} {
      unset_timing_derate
      set stream [open $flat_dir/flat_unset.insertion w]
      puts $stream [port_register_insertion $skip]
      close $stream
    }
    set stream [open $flat_dir/flat_$derates.arrivals w]
    puts $stream [reference_arrivals [reference_pins $lines]]
    close $stream
    write_rows $flat_dir/flat_$derates.tsv [port_figures $skip]
    puts "Check: flat figures of $corner with derates $derates written to $flat_dir/flat_$derates.tsv in [elapsed]"
  }
  exit 0
}

if {$role ne "model"} {
  puts "FAIL VIEW_ROLE is $role, not flat or model"
  exit 1
}

# Load the abstract and the Liberty view
set model [need_file [setting VIEW_MODEL]]
set derates [setting VIEW_DERATES]
if {$derates ni {sdc unset}} {
  puts "FAIL VIEW_DERATES is $derates, not sdc or unset"
  exit 1
}
set work [setting VIEW_WORK]
file mkdir $work
foreach lef [setting VIEW_LEFS] {
  read_lef [need_file $lef]
}
foreach lib [setting VIEW_LIBS] {
  read_liberty [need_file $lib]
}
read_liberty $model
set master [[ord::get_db] findMaster hebe_rcu]
if {$master eq "NULL"} {
  puts "FAIL the abstract has no macro hebe_rcu"
  exit 1
}

# Compare the abstract's pins with the Liberty view's
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set lib_names [lmap pin [get_lib_pins -quiet */hebe_rcu/*] {get_name $pin}]
set buses [lsort -unique [lmap name $lib_names {regsub {\[\d+\]$} $name ""}]]
set lib_pins {}
foreach name $lib_names {
  set bus_head [expr {![string match {*\[*\]} $name] && [lsearch -glob $lib_names "$name\\\[*"] >= 0}]
  if {!$bus_head && $name ni {VDD VSS}} {
    lappend lib_pins $name
  }
}
set lef_only [lmap name $lef_pins {expr {$name in $lib_pins ? [continue] : $name}}]
set lib_only [lmap name $lib_pins {expr {$name in $lef_pins ? [continue] : $name}}]
if {[llength $lef_only] || [llength $lib_only]} {
  puts "FAIL pins differ: [llength $lef_only] only in the abstract ([lrange $lef_only 0 4]), [llength $lib_only] only in the Liberty view ([lrange $lib_only 0 4])"
  exit 1
}
puts "Check: the abstract and $model agree on [llength $lef_pins] signal pins"

# Check that every clock port is a clock pin of the view
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $line -> port]} {
    set pin [get_lib_pins -quiet */hebe_rcu/$port]
    if {[llength $pin] != 1 || ![get_property $pin is_clock]} {
      puts "FAIL $port is no clock pin in $model"
      exit 1
    }
    puts "Check: $port is a clock pin of the view"
  }
}

# Write a parent that holds one instance of the block
set widths [dict create]
foreach name [lsort -dictionary $lef_pins] {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict set widths $base [expr {max($index + 1, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
  } else {
    dict set widths $name 0
  }
}
set directions [dict create]
foreach mterm [$master getMTerms] {
  dict set directions [regsub {\[\d+\]$} [$mterm getName] ""] [string tolower [$mterm getIoType]]
}
set wrapper $work/parent_$derates.v
set stream [open $wrapper w]
puts $stream "module parent ([join [dict keys $widths] ", "]);"
dict for {name width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $stream "  [dict get $directions $name] $range$name;"
}
puts $stream "  hebe_rcu block ([join [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}] ", "]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design parent

# Resolve the reference pins into the parent's constraints
# Each delay measured from a register's clock pin becomes a plain number: the
# pin's late arrival for -max and its early arrival for -min, added to an input
# delay and taken from an output delay. Derates on the register files' Liberty
# cells have nothing to match in the parent and are left out.
set arrivals [read [set stream [open [need_file $flat_dir/flat_$derates.arrivals]]]]
close $stream
set parent_sdc $work/parent_$derates.sdc
set stream [open $parent_sdc w]
set resolved 0
set dropped 0
set factors [dict create]
foreach line $lines {
  if {[string match "current_design *" $line]} {
    continue
  }
  if {[string match "*get_lib_cells*fakeregfile*" $line]} {
    incr dropped
    continue
  }
  if {[regexp {^set_timing_derate(?: (-cell_delay|-net_delay))? -(early|late) (\S+)$} $line -> type side value]
      && $type ne "-net_delay"} {
    dict set factors $side $value
  }
  if {[regexp -- {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command value options pin ports]} {
    set side [expr {[string match "*-max*" $options] ? "max" : [string match "*-min*" $options] ? "min" : ""}]
    if {$side eq "" || ![dict exists $arrivals $pin $side]} {
      puts "FAIL unparsed reference delay: $line"
      exit 1
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set value [expr {$value + $sign * [dict get $arrivals $pin $side]}]
    set line [format "%s %.4f %s%s" $command $value $options $ports]
    incr resolved
  }
  puts $stream $line
}

# Derate the Liberty view as the integration notes ask
# The view carries no derate, because write_timing_model sets the derates aside
# while it writes. The SDC's global derates reach the view's delay arcs and the
# parent's nets, but not its setup and hold arcs, so the view's cell is given
# the SDC's cell derates on both kinds of arc. VIEW_MODEL_DERATES=none sets
# them to 1 instead, as in a parent that leaves the view without derates.
set model_derates [expr {[info exists ::env(VIEW_MODEL_DERATES)] ? $::env(VIEW_MODEL_DERATES) : "sdc"}]
if {$model_derates ni {sdc none}} {
  puts "FAIL VIEW_MODEL_DERATES is $model_derates, not sdc or none"
  exit 1
}
if {$derates eq "sdc"} {
  if {![dict exists $factors early] || ![dict exists $factors late]} {
    puts "FAIL $sdc gives no global early and late cell derate"
    exit 1
  }
  foreach type {cell_delay cell_check} {
    foreach side {early late} {
      set value [expr {$model_derates eq "none" ? 1.0 : [dict get $factors $side]}]
      puts $stream "set_timing_derate -$type -$side $value \[get_lib_cells {*/hebe_rcu}\]"
    }
  }
}
close $stream
puts "Check: $resolved reference delays resolved, $dropped register-file derates left out, in $parent_sdc"
if {$derates eq "sdc"} {
  puts [format "Check: the view's delay, setup and hold arcs derated by %s early and %s late in %s" \
    {*}[expr {$model_derates eq "none" ? {1.0 1.0} : [list [dict get $factors early] [dict get $factors late]]}] $parent_sdc]
}
read_checked $parent_sdc

# Compare the parent's figures with the flat block's
# Figures past 1e20 ps are unconstrained. A port that the flat block times and
# the parent does not has lost its arcs in the Liberty view.
set tolerance [setting VIEW_TOLERANCE_PS]
set named [setting VIEW_PORTS]
set failures 0

proc finite {value} {
  if {![string is double -strict $value] || [regexp -nocase {nan|inf} $value]} {
    return 0
  }
  return [expr {abs($value) < 1e20}]
}

proc worst {rows direction column pick} {
  set found {}
  dict for {name row} $rows {
    set value [lindex $row $column]
    if {[lindex $row 0] eq $direction && [finite $value]} {
      if {$found eq "" || ($pick eq "min" ? $value < [lindex $found 1] : $value > [lindex $found 1])} {
        set found [list $name $value]
      }
    }
  }
  return $found
}

# Print one figure of both sides
# limits is the lowest and highest difference that passes, or empty for a
# figure that is shown and not held. A figure that cannot be computed fails.
proc compare_row {label flat parent limits} {
  lassign $flat flat_port flat_value
  lassign $parent parent_port parent_value
  if {![finite $flat_value] || ![finite $parent_value]} {
    puts [format "  %-28s %10s %10s %8s  %s" $label $flat_value $parent_value - FAIL]
    incr ::failures
    return NaN
  }
  set difference [expr {$parent_value - $flat_value}]
  set verdict -
  if {[llength $limits]} {
    lassign $limits low high
    set verdict [expr {$difference >= $low && $difference <= $high ? "ok" : "FAIL"}]
  }
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  puts [format "  %-28s %10.1f %10.1f %8.1f  %-4s %s" $label $flat_value $parent_value $difference $verdict \
    [expr {$flat_port eq $parent_port ? $flat_port : "$flat_port / $parent_port"}]]
  return $difference
}

# Hold every port of one direction against its flat figure
proc compare_ports {flat_rows parent_rows direction columns limits} {
  lassign $limits low high
  set largest {0 -}
  set ports 0
  set outside 0
  set lost {}
  dict for {port flat} $flat_rows {
    if {[lindex $flat 0] ne $direction} {
      continue
    }
    incr ports
    set parent [expr {[dict exists $parent_rows $port] ? [dict get $parent_rows $port] : {- NaN NaN NaN NaN}}]
    foreach column $columns {
      set flat_value [lindex $flat $column]
      set parent_value [lindex $parent $column]
      if {![finite $flat_value]} {
        continue
      }
      if {![finite $parent_value]} {
        lappend lost $port
        continue
      }
      set difference [expr {$parent_value - $flat_value}]
      if {$difference < $low || $difference > $high} {
        incr outside
      }
      if {abs($difference) > abs([lindex $largest 0])} {
        set largest [list $difference $port]
      }
    }
  }
  set lost [lsort -unique $lost]
  set verdict [expr {!$outside && ![llength $lost] ? "ok" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  puts [format "  largest difference over %d %ss: %.1f ps at %s, %d outside, %d untimed in the parent  %s" \
    $ports $direction {*}$largest $outside [llength $lost] $verdict]
}

proc compare_set {flat_rows parent_rows delay_limits check_limits} {
  upvar #0 named named
  puts [format "  %-28s %10s %10s %8s  %-4s %s" figure flat model diff "" port]

  # Worst figures of the ports
  # Input slacks come from the view's setup and hold arcs, and the output
  # figures from its clock-to-output arcs.
  compare_row "input setup slack" [worst $flat_rows input 1 min] [worst $parent_rows input 1 min] $check_limits
  compare_row "input hold slack" [worst $flat_rows input 2 min] [worst $parent_rows input 2 min] $check_limits
  compare_row "clock-to-output, late" [worst $flat_rows output 3 max] [worst $parent_rows output 3 max] $delay_limits
  compare_row "output setup slack" [worst $flat_rows output 1 min] [worst $parent_rows output 1 min] $delay_limits

  # Named port paths
  foreach port $named {
    if {![dict exists $flat_rows $port] || ![dict exists $parent_rows $port]} {
      puts "  $port: FAIL, not among the timed ports"
      incr ::failures
      continue
    }
    set flat [dict get $flat_rows $port]
    set parent [dict get $parent_rows $port]
    if {[lindex $flat 0] eq "input"} {
      compare_row "$port setup" [list $port [lindex $flat 1]] [list $port [lindex $parent 1]] $check_limits
      compare_row "$port hold" [list $port [lindex $flat 2]] [list $port [lindex $parent 2]] $check_limits
    } else {
      compare_row "$port clock-to-output" [list $port [lindex $flat 3]] [list $port [lindex $parent 3]] $delay_limits
    }
  }

  # Every port against its flat figure
  compare_ports $flat_rows $parent_rows input {1 2} $check_limits
  compare_ports $flat_rows $parent_rows output {3} $delay_limits
}

# Show what the missing early clock-to-output costs output hold
# The view holds one clock-to-output table, the late one, so the parent times
# output hold with it. A positive difference is hold that the parent reports
# and the block does not have.
proc compare_hold {flat_rows parent_rows} {
  upvar #0 corner corner derates derates
  puts [format "  %-28s %10s %10s %8s  %-4s %s" figure flat model diff "" port]
  set early [compare_row "clock-to-output, early" [worst $flat_rows output 4 min] [worst $parent_rows output 4 min] {}]
  set hold [compare_row "output hold slack" [worst $flat_rows output 2 min] [worst $parent_rows output 2 min] {}]
  set largest {}
  set ports 0
  dict for {port flat} $flat_rows {
    if {[lindex $flat 0] ne "output" || ![finite [lindex $flat 2]] || ![dict exists $parent_rows $port]} {
      continue
    }
    set parent_value [lindex [dict get $parent_rows $port] 2]
    if {![finite $parent_value]} {
      continue
    }
    incr ports
    set difference [expr {$parent_value - [lindex $flat 2]}]
    if {$largest eq "" || $difference > [lindex $largest 0]} {
      set largest [list $difference $port]
    }
  }
  if {$largest eq ""} {
    puts "  output hold: FAIL, no output has a hold slack on both sides"
    incr ::failures
    return
  }
  if {![finite $early] || ![finite $hold]} {
    return
  }
  puts [format "  largest output hold optimism over %d outputs: %.1f ps at %s" $ports {*}$largest]
  puts [format "Hold error: %s %s, early clock-to-output %.1f ps, output hold slack %.1f ps, largest at one output %.1f ps at %s" \
    $corner $derates $early $hold {*}$largest]
}

# Limits of the comparison
# Without derates every figure is held to the tolerance. With them, a delay arc
# scales with the late derate, and a setup or hold arc also folds the clock
# insertion of its register, which the flat block derates the other way.
if {$derates eq "unset"} {
  set delay_limits [list -$tolerance $tolerance]
  set check_limits $delay_limits
  set title "Corner $corner, derates unset, tolerance $tolerance ps"
} else {
  set stream [open [need_file $flat_dir/flat_unset.insertion]]
  lassign [read $stream] insertion register
  close $stream
  set late [dict get $factors late]
  set early [dict get $factors early]
  set delay_limit [expr {$late * $tolerance}]
  set check_limit [expr {$delay_limit + ($late - $early) * $insertion}]
  set delay_limits [list -$delay_limit $delay_limit]
  set check_limits [list -$delay_limit $check_limit]
  set title [format "Corner %s, derates of the SDC, delay arcs within %.1f ps, setup and hold arcs within -%.1f to +%.1f ps" \
    $corner $delay_limit $delay_limit $check_limit]
  append title [format "\n  (%s x %g ps, and %.2f x %.1f ps of clock insertion at %s)" \
    $late $tolerance [expr {$late - $early}] $insertion $register]
}

# Time the parent
if {$derates eq "unset"} {
  unset_timing_derate
}
set parent_rows [dict create]
foreach row [port_figures $skip] {
  dict set parent_rows [lindex $row 0] [lrange $row 1 end]
}
write_rows $work/model_$derates.tsv [dict values [dict map {name row} $parent_rows {list $name {*}$row}]]
puts "Check: parent timed in [elapsed]"
set flat_rows [read_rows $flat_dir/flat_$derates.tsv]
puts ""
puts $title
compare_set $flat_rows $parent_rows $delay_limits $check_limits
puts ""
puts "Output hold from the late clock-to-output arc, shown and not held"
compare_hold $flat_rows $parent_rows

if {$failures} {
  puts "Check: FAIL, $failures figures of $model at $corner outside their limits or not computed"
  exit 1
}
if {$derates eq "unset"} {
  puts "Check: PASS, $model at $corner within $tolerance ps of the flat block"
} else {
  puts "Check: PASS, $model at $corner with the SDC's derates within the limits above"
}

# Hebe-RCU floorplan

set_thread_count $::env(THREADS)

# Read the netlist
foreach lef $::env(PNR_LEFS) {
  read_lef $lef
}
foreach lib $::env(PNR_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design hebe_rcu

# Sum the cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set total_area [expr {$cell_area + $macro_area}]
puts [format "Floorplan: %d instances, cells %.1f um2, %d macros %.1f um2, total %.1f um2" \
  [llength [$block getInsts]] $cell_area $macros $macro_area $total_area]

# Size the bounding box
# The L is the square of side S less the northeast notch (x above S/2, y above S/3),
# and the core sits CORE_MARGIN inside it, so the core L has (S - 2m)^2 - S^2/3 of area.
# S steps by 1.62 um so that S/3 and S/2 land on the row and site grids.
set target $::env(FLOORPLAN_UTILIZATION)
set margin $::env(CORE_MARGIN)
set step 1.62
set needed [expr {$total_area / $target}]
proc core_l_area {side margin} {
  expr {($side - 2 * $margin) ** 2 - $side ** 2 / 3.0}
}
set side [expr {$step * floor(sqrt(1.5 * $needed) / $step)}]
while {[core_l_area [expr {$side + $step}] $margin] < $needed} {
  set side [expr {$side + $step}]
}

# Take whichever neighbouring step lands nearer the target
set larger [expr {$side + $step}]
if {abs($total_area / [core_l_area $side $margin] - $target) > abs($total_area / [core_l_area $larger $margin] - $target)} {
  set side $larger
}
set core_area [core_l_area $side $margin]
set utilization [expr {$total_area / $core_area}]
puts [format "Floorplan: box %.2f x %.2f um, core L %.1f um2, utilization %.3f (target %.2f)" \
  $side $side $core_area $utilization $target]

# Draw the L
set half [expr {$side / 2}]
set third [expr {$side / 3}]
set die_l [list 0 0 $side 0 $side $third $half $third $half $side 0 $side]
set low [expr {$margin}]
set right [expr {$side - $margin}]
set notch_x [expr {$half - $margin}]
set notch_y [expr {$third - $margin}]
set core_l [list $low $low $right $low $right $notch_y $notch_x $notch_y $notch_x $right $low $right]
initialize_floorplan -die_area $die_l -core_area $core_l -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Record the sizing for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area $macro_area
odb::dbDoubleProperty_create $block floorplan_utilization $utilization

write_db $::env(PNR_DIR)/1_1_init.odb

# Hebe-RCU placement

set_thread_count $::env(THREADS)
set step $::env(PLACE_STEP)
if {$step eq "global"} {
  read_db $::env(PNR_DIR)/3_1_scan_swap.odb
} else {
  read_db $::env(PNR_DIR)/3_3_scan_stitch.odb
}
foreach lib $::env(PNR_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Read the functional constraints with ideal clocks and scan_en free
# OpenSTA only warns about a constraint that matches nothing, so the warnings
# are collected and turned into an error.
set ::clock_tree_built 0
set ::scan_en_free 1
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*not found.*$} $sdc_messages]
if {[llength $unmatched] > 0} {
  utl::error FLW 1 "[llength $unmatched] constraints in $::env(FUNC_SDC) match nothing"
}

# Set the wire models
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers 0.25
global_connect

# Spread the cells
# Routability mode stays off. Its estimate flags about 37% of the tiles on this L,
# whose notch is a third of the box, and it ran 14 rounds for little gain, while
# global routing of the placed block shows no overflow.
if {$step eq "global"} {
  global_placement \
    -timing_driven \
    -density $::env(PLACE_DENSITY)
  write_db $::env(PNR_DIR)/3_2_global.odb
  exit
}

# Buffer the ports
buffer_ports -buffer_cell $::env(BUFFER_CELL)

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Release the channel blockages for legalization
# The detailed placer takes a partial blockage for a full one, which would empty
# the macro pin channels, so they turn soft once global placement has used them.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    $blockage setSoft
  }
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Check that every placed cell reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(PNR_DIR)/3_place.odb

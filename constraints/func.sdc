# Hebe-RCU functional mode

set constraints [file dirname [info script]]

# Clocks
set core_period 1176
set apb_period 10000
source $constraints/clocks.sdc

# Scan enable
# Sign-off holds scan_en low in this mode. The flow sets ::scan_en_free before reading this file,
# so that repair also sees the shift paths and the clock gates' test pins.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

source $constraints/environment.sdc

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# Decoded ops, west edge
set dec_in [get_ports -filter "direction == input" dec_*]
set dec_out [get_ports -filter "direction == output" dec_*]
set_input_delay {*}$core -max 470 $dec_in
set_input_delay {*}$core -min 0 $dec_in
set_output_delay {*}$core -max 470 $dec_out
set_output_delay {*}$core -min 0 $dec_out

# Renamed ops, south edge
set ren_out [get_ports -filter "direction == output" ren_*]
set_input_delay {*}$core -max 530 [get_ports ren_ready]
set_input_delay {*}$core -min 0 [get_ports ren_ready]
set_output_delay {*}$core -max 530 $ren_out
set_output_delay {*}$core -min 0 $ren_out

# Squash and trap report, south edge
set_output_delay {*}$core -max 620 [get_ports sq_*]
set_output_delay {*}$core -min 0 [get_ports sq_*]

# Completion ports, east edge
set_input_delay {*}$core -max 620 [get_ports cmp_*]
set_input_delay {*}$core -min 0 [get_ports cmp_*]

# Store commit, inner edge of the notch
set_output_delay {*}$core -max 470 [get_ports stc_*]
set_output_delay {*}$core -min 0 [get_ports stc_*]

# APB, north edge
set apb_in [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Core reset
set_input_delay {*}$core -max 470 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan chains 0 to 15 on clk, chain 16 on apb_pclk
set core_scan_in [get_ports {scan_in[15:0]}]
set core_scan_out [get_ports {scan_out[15:0]}]
set_input_delay {*}$core -max 470 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 470 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 470 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 470 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# Scan enable reaches registers of both clocks
set_input_delay {*}$core -max 470 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$apb -max 470 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]

# Scan enable in the flow
# With scan_en free, its setup paths would be timed at the core period, but it only ever
# changes between shift and capture at the 10 ns test clock. Bound them at the shift
# mode's budget instead, so repair buffers its fan-out for slew, not for speed.
if {[info exists ::scan_en_free] && $::scan_en_free} {
  set_max_delay 6000 -from [get_ports scan_en]
}

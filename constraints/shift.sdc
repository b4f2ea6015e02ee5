# Hebe-RCU scan shift mode

set constraints [file dirname [info script]]

# Clocks
# The tester shifts every chain at 100 MHz, on both clock ports.
set core_period 10000
set apb_period 10000
source $constraints/clocks.sdc

# Scan enable
# Hold scan_en high, so that every register takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

source $constraints/environment.sdc

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# Core clock ports, chains 0 to 15
set core_in [get_ports -filter "direction == input" {dec_* ren_* cmp_* rst_n scan_in[15:0] scan_en}]
set core_out [get_ports -filter "direction == output" {dec_* ren_* sq_* stc_* scan_out[15:0]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# APB clock ports, chain 16
set apb_in [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata scan_in[16]}]
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr scan_out[16]}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan enable reaches registers of both clocks
set_input_delay {*}$apb -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]

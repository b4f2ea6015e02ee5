# Hebe-RCU clocks

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Crossings between clk and apb_pclk
# The clocks are asynchronous, and every crossing is a handshake through rcu_sync or data held stable behind it.
# Bound each path to one core period in both directions, and drop hold, which has no meaning between unrelated edges.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

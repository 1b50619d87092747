# Top level in scan shift

# Both clocks at the tester's rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Scan enable
# Shift holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Core reset bound: the ports' 3,000 ps in this mode and the same 1,110 ps in the top and lanes
set reset_bound 4110

source constraints/vlsu.common.sdc

# Port budgets count from the registers' mean clock arrival
set at_clk [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

# Ports of the core clock
set_input_delay {*}$at_clk -max 3000 [concat $memory_inputs $chaining_inputs $core_scan_inputs]
set_input_delay {*}$at_clk -min 0 [concat $memory_inputs $chaining_inputs $core_scan_inputs]
set_output_delay {*}$at_clk -max 3000 [concat $memory_outputs $chaining_outputs $core_scan_outputs]
set_output_delay {*}$at_clk -min 0 [concat $memory_outputs $chaining_outputs $core_scan_outputs]

# Ports of the AHB clock
set_input_delay {*}$at_hclk -max 3000 [concat $ahb_inputs $ahb_scan_inputs]
set_input_delay {*}$at_hclk -min 0 [concat $ahb_inputs $ahb_scan_inputs]
set_output_delay {*}$at_hclk -max 3000 [concat $ahb_outputs $ahb_scan_outputs]
set_output_delay {*}$at_hclk -min 0 [concat $ahb_outputs $ahb_scan_outputs]

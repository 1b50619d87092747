# Lane partition in scan shift

# Core clock at the tester's rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Shift holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Core reset bound: the ports' 3,700 ps in this mode and 250 ps in the lane
set reset_bound 3950

source constraints/vlsu_lane.common.sdc

# Port budgets count from the registers' mean clock arrival
set at_clk [at_mean_arrival clk]

# Every port
# The top gives its ports 3.0 ns in this mode, and its wires to the farthest lane add up to about 0.7 ns.
set_input_delay {*}$at_clk -max 3700 [concat $strip_inputs $release_inputs $chaining_inputs [get_ports scan_in*]]
set_input_delay {*}$at_clk -min 0 [concat $strip_inputs $release_inputs $chaining_inputs [get_ports scan_in*]]
set_output_delay {*}$at_clk -max 3700 [all_outputs]
set_output_delay {*}$at_clk -min 0 [all_outputs]

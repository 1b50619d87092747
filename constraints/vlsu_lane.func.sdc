# Lane partition in functional mode

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Sign-off holds scan_en low in this mode. The flow leaves it free, so that the shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Core reset bound: the chaining ports' 410 ps and 250 ps in the lane
set reset_bound 660

source constraints/vlsu_lane.common.sdc

# Chaining ports drive 5 fF in this mode
set_load 5 $chaining_outputs

# Port budgets count from the registers' mean clock arrival
set at_clk [at_mean_arrival clk]

# Strip interface
# The top's strip registers sit up to about 400 um from the farthest lane's north-edge pins. A register pair
# laid 400 um apart and repaired at the placement estimate took 344 ps at SS in LVT (50 ps clock to output,
# 300 ps of wire repeated every 100 um). Inputs therefore arrive 400 ps after the clock. An output crosses
# the same wire and then the top's slot decode and lane AND, or its running OR (about 130 ps), and its setup
# (about 30 ps), so it must leave the lane within 1,111 - 30 - 500 ps of the clock.
set_input_delay {*}$at_clk -max 400 $strip_inputs
set_input_delay {*}$at_clk -min 0 $strip_inputs
set_output_delay {*}$at_clk -max 500 $strip_outputs
set_output_delay {*}$at_clk -min 0 $strip_outputs

# The release comes from one register that drives all eight lanes, and reached the farthest one 497 ps after
# the clock in the top's first placement. It goes straight to the load buffer's address, so the lane keeps
# the rest of the cycle for that path.
set_input_delay {*}$at_clk -max 500 $release_inputs
set_input_delay {*}$at_clk -min 0 $release_inputs

# Chaining ports
# The lanes sit on the south edge, so the top adds only its port buffer and a few microns (20 ps) to the
# specification's 390 ps.
set_input_delay {*}$at_clk -max 410 $chaining_inputs

# Chaining inputs may arrive 20 ps before the mean clock
# Routed, the top's port buffer and wire bring them to the lane pins up to 7 ps short of the hold that the
# lane asks at FF, and the top's own timing reads hold there up to 8 ps better than sign-off. The lane pads
# its short branches for the rest, so that the top needs no hold buffer in front of a pin's whole fanout.
set_input_delay {*}$at_clk -min -20 $chaining_inputs
set_output_delay {*}$at_clk -max 410 $chaining_outputs
set_output_delay {*}$at_clk -min 0 $chaining_outputs

# Scan ports
# scan_en and scan_in come from the top's west edge, up to 800 um away (100 ps at the top's port, then
# about 600 ps of wire).
set_input_delay {*}$at_clk -max 700 $scan_inputs
set_input_delay {*}$at_clk -min 0 $scan_inputs
set_output_delay {*}$at_clk -max 700 $scan_outputs
set_output_delay {*}$at_clk -min 0 $scan_outputs

# Scan data is captured only while scan_en is high, which never happens in this mode, so the scan ports
# have no setup check here. Their hold check stays, and the shift mode times them in full.
set_false_path -setup -from [get_ports scan_in*]

# The scan outputs feed only the next segment of their chain, which captures only while scan_en is high, so
# they get no setup check in this mode either.
set_false_path -setup -to $scan_outputs

# Top level in functional mode

# Core and AHB clocks, asynchronous to each other
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Scan enable
# Sign-off holds scan_en low in this mode. The flow leaves it free, so that the shift paths get hold repair.
# scan_en then carries a delay on each clock, and the crossing bounds would time its clk delay into the hclk
# registers and its hclk delay into the clk registers. Those two pairings are cut, so that every register
# takes scan_en against its own clock.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
    set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
}

# Core reset bound: the memory and chaining ports' budgets and 1,110 ps in the top and lanes
set reset_bound 1500

source constraints/vlsu.common.sdc

# Chaining ports drive 5 fF in this mode
set_load 5 $chaining_outputs

# Port budgets count from the registers' mean clock arrival
set at_clk [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

# Memory ports
set_input_delay {*}$at_clk -max 450 $memory_inputs
set_input_delay {*}$at_clk -min 0 $memory_inputs
set_output_delay {*}$at_clk -max 450 $memory_outputs
set_output_delay {*}$at_clk -min 0 $memory_outputs

# Chaining ports
set_input_delay {*}$at_clk -max 390 $chaining_inputs
set_input_delay {*}$at_clk -min 0 $chaining_inputs
set_output_delay {*}$at_clk -max 390 $chaining_outputs
set_output_delay {*}$at_clk -min 0 $chaining_outputs

# AHB-Lite slave
set_input_delay {*}$at_hclk -max 1250 $ahb_inputs
set_input_delay {*}$at_hclk -min 0 $ahb_inputs
set_output_delay {*}$at_hclk -max 1250 $ahb_outputs
set_output_delay {*}$at_hclk -min 0 $ahb_outputs

# Scan ports
# The specification gives them no budget in this mode; 100 ps leaves the wires to the farthest lane most
# of the cycle. scan_en reaches the registers of both clocks.
set_input_delay {*}$at_clk -max 100 [get_ports scan_en]
set_input_delay {*}$at_clk -min 0 [get_ports scan_en]
set_input_delay {*}$at_hclk -max 100 [get_ports scan_en] -add_delay
set_input_delay {*}$at_hclk -min 0 [get_ports scan_en] -add_delay
set_input_delay {*}$at_clk -max 100 $core_scan_inputs
set_input_delay {*}$at_clk -min 0 $core_scan_inputs
set_output_delay {*}$at_clk -max 100 $core_scan_outputs
set_output_delay {*}$at_clk -min 0 $core_scan_outputs
set_input_delay {*}$at_hclk -max 100 $ahb_scan_inputs
set_input_delay {*}$at_hclk -min 0 $ahb_scan_inputs
set_output_delay {*}$at_hclk -max 100 $ahb_scan_outputs
set_output_delay {*}$at_hclk -min 0 $ahb_scan_outputs

# Scan data is captured only while scan_en is high, which never happens in this mode, so the scan ports
# have no setup check here. Their hold check stays, and the shift mode times them in full.
set_false_path -setup -from [get_ports scan_in*]

# The scan outputs feed only the next segment of their chain, which captures only while scan_en is high, so
# they get no setup check in this mode either.
set_false_path -setup -to [get_ports scan_out*]

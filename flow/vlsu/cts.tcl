# Top clock tree

source flow/vlsu/setup.tcl
open_stage $build place $sdc $top_layer $lane_libraries {SS FF}
set reports $build/reports
file mkdir $reports

# Read the router's own repair settings
source $::env(PNR_SETTINGS)

# Give every local group of a wide clock gate's registers a gate of its own, then legalize the copies
copy_clock_gates 32 40
detailed_placement

# Estimate clock wires on M5, where the trunk along the strip is routed
set_wire_rc -clock -layer M5

# Build the clk tree from the west edge along the strip to the lanes' clock pins and the top's registers,
# and the hclk tree at the west end
# The lanes' views carry their own tree's latency, against which the builder balances the lane pins. The
# tree is built of SLVT buffers because the chaining ports leave 20 ps between the top's 390 ps and the
# lane's 410 ps, and the 5% derates on the clock paths of both ends take more than that from a slower tree.
# An LVT tree with 570 ps of mean latency missed setup into chn_ld_ready by up to 19 ps at SS while
# hold there had 2 ps at FF. Its 780 buffers add about one point to the SLVT share.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -max_skew 25
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Bring every lane's clock to the latest lane's arrival, within 4 ps
# The chaining inputs' setup at a lane grows with its clock arrival and their hold shrinks. The tree reached
# the lanes 304 to 338 ps after the root at SS in T23, and the early lanes missed setup on chn_ld_ready by up
# to 1.9 ps while they kept 35 ps and more of hold at FF. The lanes' outputs had 63 ps of setup to give.
align_lane_clocks [get_pins u_lane*/clk] 4.0 BUFx2_ASAP7_75t_SL
detailed_placement
estimate_parasitics -placement
report_clock_skew > $reports/cts_tree_skew.txt
report_clock_latency > $reports/cts_latency.txt

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew and load, then setup and hold at both corners
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

# Report timing at both corners
report_stage_timing $reports cts
report_checks -path_delay min -scenes ff -to [get_pins u_lane*/*] > $reports/cts_lane_hold.txt
report_checks -path_delay max -scenes ss -to [get_pins u_lane*/*] > $reports/cts_lane_setup.txt

# Stop on unconstrained endpoints, but for inputs that the design never reads
# AHB-Lite's burst, protection and sequential-transfer bits and the low read tag bits are unused by design.
# Once the port delays name a reference pin, the timer lists such unread ports as unconstrained ends.
set unread {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT"} continue
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend unread [string map {[ \\[ ] \\]} [$bterm getName]]
    }
}
puts "constraints: [llength $unread] inputs are unread"
check_constraints $reports/cts_unconstrained.txt [concat {u_lane*/rst_n} $unread]

save_stage $build cts

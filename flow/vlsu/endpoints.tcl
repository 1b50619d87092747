# Top endpoints as the router reads them

source flow/vlsu/setup.tcl
set ::clock_tree_built 1
set database $::env(ENDPOINTS_DB)
set spef $::env(ENDPOINTS_SPEF)
set out $::env(ENDPOINTS_OUT)

# Open the routed top at SS and FF, with the parasitics before or after the constraints
# The repair stages of release 1.0 read the constraints first and kept the router's forecast of sign-off
# that their database held. The flow now reads the parasitics first and its own repair settings.
read_kit_liberty {SS FF}
foreach corner {SS FF} {
    read_liberty -corner [string tolower $corner] [dict get $lane_libraries $corner]
}
read_db $database
if {$::env(ENDPOINTS_ORDER) eq "parasitics-first"} {
    read_spef $spef
    read_sdc $sdc
    set_kit_rules $top_layer
    set_propagated_clock [all_clocks]
    source $::env(PNR_SETTINGS)
} else {
    read_sdc $sdc
    set_kit_rules $top_layer
    set_propagated_clock [all_clocks]
    read_spef $spef
}

# Write every endpoint's worst setup at SS and hold at FF
report_checks -path_delay max -scenes ss -group_path_count 3000 -endpoint_path_count 1 -format summary > $out.setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 3000 -endpoint_path_count 1 -format summary > $out.hold_ff.txt
puts "endpoints: wrote $out.setup_ss.txt and $out.hold_ff.txt"

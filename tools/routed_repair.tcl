# Repair of a routed level by the router's own commands

# Repair setup and hold on extracted wires, then route and extract again, up to four rounds
# Slew and load are repaired before, by the flow. A round that leaves timing worse is taken back.
proc repair_routed_setup_hold {kit setup_margin hold_margin} {
    repair_routed_timing -rounds 4 -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
        -extract_args [list -ext_model_file $kit/rcx_patterns.rules]
}

# Repair of a routed level by the router's own commands

# Time and repair without crosstalk, as sign-off does
# With crosstalk counted, the routed repair put 10,000 repeaters on nets over the lanes, and its rounds
# were undone for the setup they lost.
proc repair_aim_plain {} {
    set_signoff_aim -coupling 1
}

# Repair setup and hold on extracted wires, then route and extract again, up to four rounds
# Slew and load are repaired before, by the flow. A round that leaves timing worse is taken back. The
# setup margin of 25 ps is aimed at what sign-off's own extraction read worse than the router's: the first
# repaired top met at +6.2 ps here and missed by 11.6 ps at sign-off. The top's cursor logic stops the
# repair at about +11 ps; the options -level and -all_gains gained nothing more.
proc repair_routed_setup_hold {kit} {
    repair_routed_timing -rounds 4 -setup_margin 25 -hold_margin 5 -skip_design \
        -extract_args [list -ext_model_file $kit/rcx_patterns.rules]
}

# Synthesis of one level

# Take the top, constraints, output folder, black box and sources from the command line
set top [lindex $argv 0]
set sdc [lindex $argv 1]
set out [lindex $argv 2]
set sources [lrange $argv 3 end]
set boxes {}
if {[lindex $sources 0] eq "-blackbox"} {
    lappend boxes [lindex $sources 1]
    set sources [lrange $sources 2 end]
}
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, every Vt, macros last
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $kit/$macro.lib
}

# Keep out cells without a scan twin and those the kit bars for congestion
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Steer the Vt mix towards RVT and LVT
set_layout_estimate -figures {leak_price 0.10}

# Read the design, with any parameters of the top given in SYNTH_PARAMETERS (NAME=VALUE ...)
set read_options {}
foreach box $boxes { lappend read_options -blackbox $box }
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) { lappend read_options -parameter $parameter }
}

# Name each cell after its unit where asked, for the placement guides of the top
# Logic is still optimized across the units' borders, and the netlist stays flat.
set unit_names [expr {[info exists ::env(SYNTH_UNIT_NAMES)] && $::env(SYNTH_UNIT_NAMES)}]
if {$unit_names} {
    set_keep_hierarchy -all -across
}
read_rtl -top $top {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist {*}[expr {$unit_names ? {-flat -paths} : {}}] $out/synth.v

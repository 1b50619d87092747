# ASAP7 views and rules

set kit $::env(FLOW_HOME)/platforms/asap7
set kit_sram_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28}
set_thread_count $::env(FLOW_THREADS)

# Read the technology, the cells of every Vt and the SRAMs
proc read_kit_lef {} {
    global kit kit_sram_masters
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $kit_sram_masters {
        read_lef $kit/lef/$master.lef
    }
}

# Read one corner, the slow one unless told, or several as named timing corners
# The SRAMs have one typical view only, which every corner takes.
proc read_kit_liberty {{corners SS}} {
    global kit kit_sram_masters
    set options {}
    if {[llength $corners] > 1} {
        define_corners {*}[lmap corner $corners { string tolower $corner }]
    }
    foreach corner $corners {
        if {[llength $corners] > 1} { set options [list -corner [string tolower $corner]] }
        foreach vt {RVT LVT SLVT} {
            foreach group {INVBUF SIMPLE AO OA SEQ} {
                read_liberty {*}$options [lindex [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] 0]
            }
        }
        foreach master $kit_sram_masters {
            read_liberty {*}$options $kit/lib/NLDM/$master.lib
        }
    }
}

# Set wire parasitics, routing layers and the cells that repair may use
proc set_kit_rules {top_layer} {
    global kit
    source $kit/setRC.tcl
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}
}

# Open the database of an earlier stage with its constraints, at one corner or several
# Libraries of hardened blocks come as a dictionary from corner to file.
proc open_stage {build stage sdc top_layer {libraries {}} {corners SS}} {
    read_kit_liberty $corners
    foreach corner $corners {
        if {![dict exists $libraries $corner]} continue
        set options [expr {[llength $corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
        read_liberty {*}$options [dict get $libraries $corner]
    }
    read_db $build/$stage.odb
    read_sdc $sdc
    set_kit_rules $top_layer
}

# Read the constraints again on the parasitics now loaded
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks as it is read.
# Picked on a database without parasitics, it put the top's port paths 6.7 ps off sign-off at SS and 9.4 ps
# at FF.
proc read_constraints_again {sdc} {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Save a stage as a database and as DEF
proc save_stage {build stage} {
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

# Stop on unclocked registers, loops and unconstrained endpoints
# check_setup counts an end that only a set_max_delay bounds as unconstrained, so those named are let pass.
proc check_constraints {report {bounded {}}} {
    if {![check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]} {
        error "the constraints leave registers unclocked or loops open"
    }
    check_setup -verbose -unconstrained_endpoints > $report
    set open {}
    foreach line [split [read [set file [open $report]]] "\n"] {
        if {![regexp {^  (\S+)$} $line -> pin]} continue
        set known 0
        foreach pattern $bounded {
            if {[string match $pattern $pin]} { set known 1 }
        }
        if {!$known} { lappend open $pin }
    }
    close $file
    if {[llength $open] > 0} {
        error "[llength $open] unconstrained endpoints, such as [lindex $open 0] (see $report)"
    }
}

# Stop when a global route left gcell edges over their capacity
# The router accepts a few edges over the adjusted capacity where real tracks are free, so its congestion
# report is read instead, which it writes only when some edge is over. A stage may let some edges pass that
# are one track over, and a few that are two or three over, which detailed routing then has to clear.
proc stop_on_overflow {report {allowed 0} {deep_allowed 0}} {
    set markers 0
    set deep 0
    set over 0
    if {[file exists $report]} {
        set file [open $report]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^violation type:} $line]} { incr markers }
            if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
                if {$usage > $capacity + 3} { incr over }
                if {$usage > $capacity + 1} { incr deep }
            }
        }
        close $file
    }
    puts "global route: $markers gcell edges over capacity, $deep of them by more than one track"
    if {$markers > $allowed || $deep > $deep_allowed || $over > 0} {
        error "global route overflows on $markers gcell edges (see $report)"
    }
}

# Report a stage's timing, worst over the loaded corners and then at each
proc report_stage_timing {reports stage} {
    set file $reports/${stage}_wns.txt
    report_worst_slack -max > $file
    report_tns -max >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
    report_design_area >> $file
    foreach corner {ss ff} {
        report_checks -path_delay max -scenes $corner > $reports/${stage}_setup_$corner.txt
        report_checks -path_delay min -scenes $corner > $reports/${stage}_hold_$corner.txt
    }
    report_checks -path_delay max -scenes ss -group_path_count 5 > $reports/${stage}_paths.txt
    report_clock_skew > $reports/${stage}_skew.txt
    report_clock_skew -hold >> $reports/${stage}_skew.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}

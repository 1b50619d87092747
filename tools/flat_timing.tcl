# Flat timing of the top and its lanes

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set path_count $::env(FLAT_PATHS)
set top_spef $::env(FLAT_TOP_SPEF)
file mkdir $out
set summary [open $out/summary.txt w]

proc record {key value} {
    global summary
    puts $summary "$key $value"
    flush $summary
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc elapsed {} {
    format %.1f [expr {[clock milliseconds] / 1000.0 - $::start}]
}

set start [expr {[clock milliseconds] / 1000.0}]
record corner $corner
record mode $mode
record top_netlist $::env(FLAT_TOP_NETLIST)
record top_parasitics [expr {$top_spef eq "" ? "none" : $top_spef}]
record lane_netlist $::env(FLAT_LANE_NETLIST)
record lane_parasitics $::env(FLAT_LANE_SPEF)

# Read one corner's cells and SRAMs
# Only one corner is loaded, because with several in a session a block's clock latencies mix corners.
foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}

# Link the top over the lane netlist
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design vlsu
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == vlsu_lane" *] { get_full_name $cell }]]
record lanes [llength $lanes]
if {[llength $lanes] != 8} {
    error "the top holds [llength $lanes] lanes, not 8"
}
puts "flat: linked vlsu with [llength $lanes] lanes after [elapsed] s"

# Time the inputs of a gate one by one, as sign-off does
# By default the router times inputs that carry one signal as switching together, which the sign-off timer
# does not model. Left on, it alone put the cursor logic's setup several ps below sign-off's figure.
set_joint_inputs 0
record gate_inputs one_by_one

# Read the top's parasitics, then the lane's once for each copy
if {$top_spef ne ""} {
    read_spef $top_spef
}
foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
puts "flat: parasitics read after [elapsed] s"

# Count the port budgets from the top's own registers
# The constraints take their reference from the sign-off helper's at_mean_arrival, the register nearest the mean
# clock arrival. Here it would find the lanes' registers too, while the top's sign-off sees the lanes as blocks
# and averages over the top's registers alone. So each reference that the constraints store (at_clk, at_hclk)
# is replaced by the top register nearest that mean, measured with the helper's own arrivals (in ps).
proc top_reference {clock} {
    global lanes
    set arrivals [::clock_arrival::sinks $clock]
    if {[dict size $arrivals] == 0} {
        error "no clock arrival at the registers of $clock"
    }
    set offsets {}
    dict for {corner pins} $arrivals {
        set top {}
        set all {}
        dict for {pin time} $pins {
            lappend all $time
            set name [get_full_name $pin]
            if {[lindex [split $name /] 0] ni $lanes} {
                dict set top $pin $time
            }
        }
        if {[dict size $top] == 0} {
            error "no register of the top on $clock"
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $top]] / [dict size $top]}]
        dict for {pin time} $top {
            dict lappend offsets $pin [expr {abs($time - $mean)}]
        }
        record ${clock}_top_registers [dict size $top]
        record ${clock}_lane_registers [expr {[llength $all] - [dict size $top]}]
        record ${clock}_top_mean_ps [format %.1f $mean]
        record ${clock}_all_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
    }
    set ranked [lmap {pin gaps} $offsets { list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin
    record ${clock}_reference $name
    record ${clock}_reference_ps [format %.1f [dict get $arrivals [lindex [dict keys $arrivals] 0] $pin]]
    return $pin
}

proc replace_reference {variable unused operation} {
    upvar #0 $variable words
    set at [lsearch -exact $words -clock]
    if {$at < 0} {
        error "$variable holds no clock: $words"
    }
    set clock [lindex $words $at+1]
    set at [lsearch -exact $words -reference_pin]
    record ${clock}_helper_reference [expr {$at < 0 ? "none" : [get_full_name [lindex $words $at+1]]}]
    set words [list -clock $clock -reference_pin [top_reference $clock]]
    dict set ::referenced $clock 1
}

set referenced {}
foreach variable {at_clk at_hclk} {
    trace add variable ::$variable write replace_reference
}

# Read the mode's constraints as sign-off does, after the tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/vlsu.$mode.sdc
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    if {![dict exists $referenced [get_full_name $clock]]} {
        error "the constraints took no port reference for [get_full_name $clock]"
    }
}

# Derate the SRAMs by 10%, as the lane's constraints do
# The top's constraints carry the 5% of every cell and net, but the SRAMs sit inside the lanes, whose own
# constraints are not read here. Their Liberty is a typical view at every corner.
set srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
puts "flat: constraints read after [elapsed] s"

# Count loaded drivers without parasitics and nets whose loads are not joined to their driver
# Outputs and input ports that drive nothing (unused SRAM read bits, adder carries, inputs that the top never
# reads) have no wire, so they are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $annotation] || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    error "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation] 1] "\n"] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set loaded [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1}]
    } else {
        set port [get_ports -quiet $name]
        set loaded [expr {$port eq "" || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] > 0}]
    }
    if {$loaded} {
        lappend unannotated $name
    }
}
set listing [open $out/unannotated.txt w]
puts $listing [join $unannotated \n]
close $listing
record unannotated_drivers [llength $unannotated]
record partial_drivers $partial

# Stop on unclocked registers, loops and unconstrained endpoints
# Inputs that the top never reads are listed as unconstrained ends, and are let pass.
if {![check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]} {
    error "the constraints leave registers unclocked or loops open"
}
set unread {}
foreach port [all_inputs] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
        lappend unread [get_full_name $port]
    }
}
record unread_inputs [llength $unread]
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.txt
set open {}
set file [open $out/unconstrained.txt]
foreach line [split [read $file] "\n"] {
    if {[regexp {^  (\S+)$} $line -> pin] && $pin ni $unread} {
        lappend open $pin
    }
}
close $file
record unconstrained_endpoints [llength $open]
if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints, such as [lindex $open 0] (see $out/unconstrained.txt)"
}

# Sort a path by where its data runs: in the top alone, inside one lane, across a lane's edge, or from or to a port
proc path_kind {end} {
    global lanes
    set start [get_property $end startpoint]
    if {[$start is_top_level_port] || [[$end pin] is_top_level_port]} { return ports }
    set start [get_full_name $start]
    set touched {}
    set top 0
    foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        set lane [lindex [split $name /] 0]
        if {[string first / $name] > 0 && $lane in $lanes} {
            dict set touched $lane 1
        } else {
            set top 1
        }
        if {$name eq $start} break
    }
    if {[dict size $touched] == 0} { return top }
    if {[dict size $touched] == 1 && !$top} { return inside }
    return across
}

# Report each side, with the worst paths of every kind
set kinds {across inside top ports}
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        error "no $check check is timed"
    }
    record ${check}_endpoints [llength $ends]
    record ${check}_wns_ps [ps $worst]
    record ${check}_tns_ps [ps $total]
    record ${check}_worst_endpoint [get_full_name [[lindex $ends 0] pin]]

    foreach kind $kinds {
        set picked($kind) {}
        set failing($kind) 0
        set count($kind) 0
    }
    set listing [open $out/${check}_endpoints.tsv w]
    foreach end $ends {
        set kind [path_kind $end]
        puts $listing [join [list $kind [ps [$end slack]] [get_full_name [$end pin]] \
            [get_full_name [get_property $end startpoint]]] \t]
        incr count($kind)
        if {[$end slack] < 0} { incr failing($kind) }
        if {[llength $picked($kind)] < $path_count} { lappend picked($kind) $end }
    }
    close $listing

    set report [open $out/${check}_paths.txt w]
    foreach kind $kinds {
        record ${check}_${kind}_endpoints $count($kind)
        record ${check}_${kind}_failing $failing($kind)
        if {$count($kind) == 0} {
            record ${check}_${kind}_wns_ps none
            continue
        }
        record ${check}_${kind}_wns_ps [ps [[lindex $picked($kind) 0] slack]]
        puts $report "$check, $kind: $count($kind) endpoints, $failing($kind) failing"
        foreach end $picked($kind) {
            puts $report [format "  %9s ps  %s  from %s" [ps [$end slack]] [get_full_name [$end pin]] \
                [get_full_name [get_property $end startpoint]]]
        }
        puts $report ""
    }
    close $report

    # Write the worst paths of each kind in full
    foreach kind $kinds {
        foreach end $picked($kind) {
            report_checks -path_delay $side -through [get_property $end startpoint] -to [$end pin] \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out/${check}_paths.txt
        }
    }
    puts "flat: $check reported after [elapsed] s"
}

record seconds [elapsed]
record complete yes
close $summary

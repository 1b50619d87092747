# Kit update ECO

# Read the banned cells that the kit update listed
proc read_banned {kit_copy} {
    set file [open $kit_copy/dont_use.txt]
    set banned [split [string trim [read $file]] "\n"]
    close $file
    if {[llength $banned] == 0} {
        error "no banned cells listed in $kit_copy/dont_use.txt"
    }
    return $banned
}

# Count the instances of banned masters, each master on its own line
proc count_banned {banned label} {
    set count 0
    set by_master [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $banned} {
            dict incr by_master $master
            incr count
        }
    }
    dict for {master number} $by_master {
        puts "eco: $label $number x $master"
    }
    puts "eco: $label $count banned cells"
    return $count
}

# Write every placed cell but fill and taps, with master, place and orientation
proc record_cells {path} {
    set file [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        lassign [$inst getLocation] x y
        puts $file [join [list [$inst getName] [$master getName] $x $y [$inst getOrient]] "\t"]
    }
    close $file
}

# Compare the cells with a record of the frozen database, and print the changes
proc compare_cells {path} {
    set frozen [dict create]
    set file [open $path]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line "\t"] name master x y orient
        dict set frozen $name [list $master $x $y $orient]
    }
    close $file
    set added 0
    set resized 0
    set moved 0
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set name [$inst getName]
        if {![dict exists $frozen $name]} {
            incr added
            continue
        }
        incr kept
        lassign [dict get $frozen $name] old_master x y orient
        if {[$master getName] ne $old_master} { incr resized }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
    }
    set removed [expr {[dict size $frozen] - $kept}]
    puts "eco: cells added $added, removed $removed, resized $resized, moved $moved (fill and taps aside)"
    return [list $added $removed $resized $moved]
}

# Place a new instance at a point, to be legalized later
proc place_at {inst x y} {
    set db_inst [sta::sta_to_db_inst $inst]
    $db_inst setLocation $x $y
    $db_inst setPlacementStatus PLACED
}

# Replace an AO333 or OA333 by a 33 cell and a 31 cell of the same Vt
# AO333 = AO31(C, AO33(A, B)) and OA333 = OA31(C, OA33(A, B)). The 31 cell's fourth input is B on the AO
# and B1 on the OA.
proc split_three_way {inst} {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    regexp {^(AO|OA)333x[12]_ASAP7_75t_(\w+)$} $master -> kind vt
    set nets [dict create]
    foreach port {A1 A2 A3 B1 B2 B3 C1 C2 C3 Y} {
        dict set nets $port [get_full_name [get_nets -of_objects [get_pins $name/$port]]]
    }
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y

    delete_instance $inst
    set first [make_instance ${name}_eco_first [lindex [get_lib_cells ${kind}33x2_ASAP7_75t_$vt] 0]]
    set second [make_instance ${name}_eco_second [lindex [get_lib_cells ${kind}31x2_ASAP7_75t_$vt] 0]]
    set half [make_net ${name}_eco_half]
    foreach port {A1 A2 A3 B1 B2 B3} {
        connect_pin [dict get $nets $port] ${name}_eco_first/$port
    }
    connect_pin ${name}_eco_half ${name}_eco_first/Y
    foreach {port from} {A1 C1 A2 C2 A3 C3} {
        connect_pin [dict get $nets $from] ${name}_eco_second/$port
    }
    connect_pin ${name}_eco_half ${name}_eco_second/[expr {$kind eq "AO" ? "B" : "B1"}]
    connect_pin [dict get $nets Y] ${name}_eco_second/Y
    place_at $first $x $y
    place_at $second [expr {$x + [[[sta::sta_to_db_inst $first] getMaster] getWidth]}] $y
}

# Replace every banned instance by allowed cells of the same function
# An XOR2 or XNOR2 with at least the margin of setup slack at its output takes the LVT cell of the same
# footprint, so that nothing moves; a tighter one takes the SLVT x2. AO333 and OA333 become two cells.
proc swap_banned {banned margin} {
    set same_footprint 0
    set stronger 0
    set split 0
    foreach name $banned {
        foreach inst [get_cells -quiet -filter "ref_name==$name"] {
            if {[regexp {^(XOR2|XNOR2)xp5_ASAP7_75t_SL$} $name -> function]} {
                set slack [get_property [get_pins [get_full_name $inst]/Y] slack_max]
                if {[string is double -strict $slack] && $slack < $margin} {
                    replace_cell $inst [lindex [get_lib_cells ${function}x2_ASAP7_75t_SL] 0]
                    incr stronger
                } else {
                    replace_cell $inst [lindex [get_lib_cells ${function}xp5_ASAP7_75t_L] 0]
                    incr same_footprint
                }
            } else {
                split_three_way $inst
                incr split
            }
        }
    }
    puts "eco: swapped $same_footprint to the LVT xp5, $stronger to the SLVT x2, split $split three-way cells"
}

# Lock the cells that are as frozen, so that legalization moves only new and resized ones
proc hold_unchanged {path} {
    set frozen [dict create]
    set file [open $path]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line "\t"] name master
        dict set frozen $name $master
    }
    close $file
    set ::eco_held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $frozen $name] && [dict get $frozen $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend ::eco_held $inst
        }
    }
    puts "eco: [llength $::eco_held] unchanged cells held for legalization"
}

proc release_unchanged {} {
    foreach inst $::eco_held {
        $inst setPlacementStatus PLACED
    }
}

# Count the markers in a routing violation report
proc count_markers {report} {
    set count 0
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^violation type:} $line]} { incr count }
    }
    close $file
    return $count
}

# Drop the congestion markers that an earlier global route left in the database
# An incremental route that overflows nowhere stores none, and its report then repeats the old markers.
proc drop_route_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        puts "eco: dropped [$category getMarkerCount] congestion markers of an earlier global route"
        odb::dbMarkerCategory_destroy $category
    }
}

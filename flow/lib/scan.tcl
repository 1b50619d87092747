# Scan insertion by odb

set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_band_um 5.0

# Replace every plain flop by its scan twin, with SE on scan_en
# An SDFH has the pins of its DFFHQN plus SE and SI, which swapMaster refuses, so each flop is made anew in
# place, takes over the nets and the name, and the old one is removed.
proc scan_swap_flops {} {
    global scan_twins
    set db [ord::get_db]
    set block [[$db getChip] getBlock]
    set scan_en [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFFHQNx[123])(_ASAP7_75t_\w+)$} $master -> plain vt]} continue
        set name [$inst getName]
        set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]$vt] $name.scan]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
        }
        [$twin findITerm SE] connect $scan_en
        odb::dbInst_destroy $inst
        $twin rename $name
        incr swapped
    }
    puts "scan: $swapped flops replaced by scan flops"
}

# Order the scan flops of one clock port into chains by location and stitch them between the given ports
proc scan_stitch {clock inputs outputs max_length} {
    global scan_band_um
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round($scan_band_um * $dbu)}]

    # Find the scan flops of this clock
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_port [$inst findITerm CLK]] ne $clock} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set count [llength $flops]
    set chains [llength $inputs]
    puts "scan: $count flops on $clock in $chains chains"

    # Cut the die into upright stripes of equal flop count, one a chain
    set flops [lsort -integer -index 1 $flops]
    set per_chain [expr {($count + $chains - 1) / $chains}]
    # Stitch chains that are too long all the same, so that placement goes on. The layout check fails them.
    if {$per_chain > $max_length} {
        puts "scan: WARNING chains of $clock hold up to $per_chain flops, over $max_length"
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

        # Run down the stripe in bands, turning at each band
        set order {}
        foreach item $stripe {
            lassign $item inst x y
            set row [expr {-($y / $band)}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend order [list $inst $row $along]
        }
        set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $order]] { lindex $item 0 }]

        # Keep the chain from ending on a synchronizer's first stage
        set last [expr {[llength $order] - 1}]
        for {set i $last} {$i >= 0 && [string match *sync_stage1* [[lindex $order $i] getName]]} {incr i -1} {}
        if {$i < 0} { error "scan: every flop of chain $chain on $clock is a synchronizer's first stage" }
        if {$i != $last} {
            set keep [lindex $order $i]
            set order [linsert [lreplace $order $i $i] end $keep]
        }

        # Stitch scan_in, the flops and scan_out
        set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $block [$inst findITerm QN]]
        }
        drive_port $block [lindex $outputs $chain] $previous
        puts "scan: chain [lindex $inputs $chain] -> [lindex $outputs $chain] holds [llength $order] flops"
    }
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set iterm ""
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            foreach pin {CLK A} {
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL"} break
            }
        }
        if {$iterm eq "" || $iterm eq "NULL"} { return "" }
    }
}

# The net on a flop's output, made if the output is unread
proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [[$iterm getInst] getName]_scan_qn]
        $iterm connect $net
    }
    return $net
}

# Move an output port, or the buffer in front of it, from its tie cell onto a net
proc drive_port {block port net} {
    set old [[$block findBTerm $port] getNet]
    set driver ""
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set tie [$input getNet]
        $input connect $net
        remove_unread_tie $tie
    } else {
        [$block findBTerm $port] connect $net
        remove_unread_tie $old
    }
}

# Remove a tie net and its cell once nothing reads it
proc remove_unread_tie {net} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}

# Bring the scan outputs of a partition's chains out to the top's scan_out ports from the given index on
proc scan_join_partition {instance chains first} {
    set block [ord::get_db_block]
    set inst [$block findInst $instance]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [output_net $block [$inst findITerm "scan_out\[$chain\]"]]
        drive_port $block "scan_out\[[expr {$first + $chain}]\]" $net
    }
    puts "scan: $instance brings $chains chains to scan_out\[$first\] onwards"
}

# Lane floorplan

source flow/vlsu_lane/setup.tcl

read_kit_lef
read_kit_liberty
read_verilog $build/synth/synth.v
link_design $block
read_sdc $sdc
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

# Sum the cells at their scan twins' size, and the SRAMs
set cell_area 0.0
set sram_area 0.0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])(_ASAP7_75t_\w+)$} $name -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx$drive$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size a square core at 54% starting utilization
set utilization 0.54
set site_um 0.054
set row_um 0.270
set side [expr {sqrt(($cell_area + $sram_area) / $utilization)}]
set core_width [expr {ceil($side / $site_um) * $site_um}]
set core_height [expr {ceil($side / $row_um) * $row_um}]
puts "floorplan: cells after scan replacement [format %.0f $cell_area] um2, SRAMs [format %.0f $sram_area] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um"

# Leave a margin of eight rows round the core for pin access
set margin [expr {8 * $row_um}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl
set_kit_rules $top_layer

# Find the SRAMs by master
proc srams {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    lsort $found
}
lassign [srams fakeram_256x64] bank_west bank_east
set store [srams fakeregfile_128x64]
set scoreboard [srams fakeram7_64x28]

# Place the SRAMs on the west and east edges, pins facing the centre
# Their pins sit on the left edge with read data at the bottom, so the west ones are mirrored (MY) and none is
# turned: writes then face the line coming from the north and reads the chaining ports in the south.
proc place_sram {name side end} {
    global margin core_width core_height dbu site_um row_um
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set x [expr {$side eq "west" ? $margin : $margin + $core_width - $width}]
    set y [expr {$end eq "south" ? $margin : $margin + $core_height - $height}]
    set x [expr {floor($x / $site_um + 1e-6) * $site_um}]
    set y [expr {floor($y / $row_um + 1e-6) * $row_um}]
    place_macro -macro_name $name -location [list $x $y] -orientation [expr {$side eq "west" ? "MY" : "R0"}]
}
place_sram $bank_west west south
place_sram $store west north
place_sram $bank_east east south
place_sram $scoreboard east north

# Pin groups
set line_in [port_names {ln_*}]
set control [port_names {clk rst_n lane_rst_n lane_id* scan_* wk_* st_*}]
set drain [port_names {dr_*}]
set chaining_load [port_names {chn_ld_*}]
set chaining_store [port_names {chn_st_*}]

# Spread each interface evenly along its stretch of edge, on M3 and M5 in turn
# Packed pins leave the top's router no room to reach them, so each one keeps its own tracks.
set tracks {M3 {0.009 0.036 0.018 0.038} M5 {0.012 0.048 0.024 0.084}}
proc spread_pins {names side from to} {
    global die_width die_height tracks
    set step [expr {($to - $from) * $die_width / [llength $names]}]
    set y [expr {$side eq "north" ? $die_height : 0.0}]
    set index 0
    foreach name $names {
        set layer [lindex {M3 M5} [expr {$index % 2}]]
        lassign [dict get $tracks $layer] offset pitch width length
        set x [expr {$from * $die_width + ($index + 0.5) * $step}]
        set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $length] -force_to_die_boundary
        incr index
    }
}

# Put the line, the control and wakeup, and the drain on the north edge, the chaining ports on the south edge
spread_pins $line_in north 0.02 0.45
spread_pins $control north 0.45 0.55
spread_pins $drain north 0.55 0.98
spread_pins $chaining_load south 0.02 0.49
spread_pins $chaining_store south 0.51 0.98

# Insert taps, clear of the SRAMs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.0 -halo_width_y 2.0

# Replace the flops by scan flops
scan_swap_flops

save_stage $build floorplan

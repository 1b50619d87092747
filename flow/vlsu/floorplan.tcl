# Top floorplan

source flow/vlsu/setup.tcl

read_kit_lef
read_lef $lane_views/vlsu_lane.lef
read_kit_liberty
read_liberty [dict get $lane_libraries SS]
read_verilog $build/synth/synth.v
link_design $block
read_sdc $sdc
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

# Lane outline
set lane [[ord::get_db] findMaster vlsu_lane]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]

# Size the strip from the wires along it
# The busiest cut lies just west of the middle. It carries the buses that every lane shares (the line and its
# sideband, the drain control and its running OR, the release and the store allocation), the own wires of the
# four lanes to its west (wakeup, free, reset and scan), and about 120 bits of the command crossing from the
# west end. M4 and M6 give 1/0.048 + 1/0.064 = 36.5 tracks a micron, of which 60% are taken for these wires.
proc count_lane_pins {patterns} {
    global lane
    set count 0
    foreach mterm [$lane getMTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$mterm getName]]} { incr count; break }
        }
    }
    return $count
}
set shared [count_lane_pins {ln_* dr_* wk_ld_rel* st_alloc*}]
set own [count_lane_pins {wk_ld_done* wk_ld_free* wk_st_done* st_last_err* lane_rst_n scan_in* scan_out*}]
set wires [expr {$shared + 4 * $own + 120}]
set row_um 0.270
set site_um 0.054
set strip [expr {ceil($wires / (36.5 * 0.6) / $row_um) * $row_um}]
puts "floorplan: $wires wires along the strip ($shared shared, $own for each lane), strip $strip um"

# Lay the lanes in one row along the south, with channels of about 10 um and eight rows for port buffers below
# Lanes start on a grid of 0.432 um, the least common multiple of the site (0.054) and the M3 and M5 pitches
# (0.036, 0.048), so that their pins fall on the top's tracks.
set margin [expr {8 * $row_um}]
set lane_grid 0.432
set lane_pitch [expr {ceil(($lane_width + 10.0) / $lane_grid) * $lane_grid}]
set channel [expr {$lane_pitch - $lane_width}]
set lane_start [expr {ceil(($margin + $channel) / $lane_grid) * $lane_grid}]
set south [expr {24 * $row_um}]
set die_width [expr {ceil(($lane_start + 7 * $lane_pitch + $lane_width + $channel + $margin) / $site_um) * $site_um}]
set die_height [expr {2 * $margin + $south + $lane_height + $strip}]
puts "floorplan: lanes every [format %.3f $lane_pitch] um, channels [format %.3f $channel] um"
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $kit/openRoad/make_tracks.tcl
set_kit_rules $top_layer
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.2f [expr {$die_width / $die_height}]]"

# Place the lanes from west to east
set lane_left {}
for {set index 0} {$index < 8} {incr index} {
    set x [expr {$lane_start + $index * $lane_pitch}]
    lappend lane_left $x
    place_macro -macro_name u_lane$index -location [list $x [expr {$margin + $south}]] -orientation R0
}

# Keep the top's logic out of the channels and from beside the outer lanes
# The placer otherwise spilled the read path's registers from the crowded middle of the strip down the
# channels, and their wires overflowed the channel between u_lane3 and u_lane4 in global routing (992 nets on
# 936 tracks). Widening the channels to 11.6 um only drew more cells into them. The blockages are soft, so that
# buffers can still be legalized there. The band under the lanes stays open for the chaining ports' logic.
set lane_top [expr {$margin + $south + $lane_height}]
set edges [list $margin]
foreach x $lane_left {
    lappend edges $x [expr {$x + $lane_width}]
}
lappend edges [expr {$die_width - $margin}]
foreach {left right} $edges {
    lassign [lmap value [list $left $margin $right $lane_top] { expr {round($value * $dbu)} }] x1 y1 x2 y2
    [odb::dbBlockage_create $db_block $x1 $y1 $x2 $y2] setSoft
}

# Put the memory ports in the middle of the north edge
set_io_pin_constraint -region top:[expr {0.3 * $die_width}]-[expr {0.7 * $die_width}] -pin_names [port_names {mem_*}]

# Put each lane's chaining ports on the south edge under that lane
set lane_bits {
    chn_ld_data 64 chn_ld_stream 2 chn_ld_valid 1 chn_ld_last 1 chn_ld_ready 4
    chn_st_data 64 chn_st_stream 2 chn_st_valid 1 chn_st_last 1 chn_st_ready 4
}
for {set index 0} {$index < 8} {incr index} {
    set names {}
    dict for {bus width} $lane_bits {
        for {set bit [expr {$width * $index}]} {$bit < $width * ($index + 1)} {incr bit} {
            lappend names "$bus\[$bit\]"
        }
    }
    set left [lindex $lane_left $index]
    set_io_pin_constraint -region bottom:$left-[expr {$left + $lane_width}] -pin_names $names
}

# Put the AHB-Lite slave, clocks, resets and scan on the west edge
set_io_pin_constraint -region left:* -pin_names [port_names {ahb_* clk hclk rst_n hresetn scan_*}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# Insert taps, clear of the lanes
# The rows stop 4.3 um short of the lanes' north and south edges, so that each lane's 1,300 wires from the
# strip and its chaining wires have room to reach its pins.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 4.32

# Replace the flops by scan flops
scan_swap_flops

save_stage $build floorplan

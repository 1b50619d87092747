# Top kit ECO, banned cells

source flow/vlsu/setup.tcl
source flow/lib/eco.tcl
source eco/kit.tcl
set frozen $::env(FROZEN_BUILD)
set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports

# Open the frozen top with the kit and the lane views it was built with
set lane_views $::env(LANE_FROZEN_VIEWS)
set lane_libraries [dict create SS $lane_views/vlsu_lane_slow.lib]
set ::clock_tree_built 1
open_stage $frozen final $sdc $top_layer $lane_libraries
set_propagated_clock [all_clocks]
read_spef $frozen/final.spef

# Record the frozen cells
record_cells $build/frozen_cells.tsv
set banned [read_banned $::env(KIT_COPY)]

# Swap them by the slack at their output, and legalize and route the changed cells
# The swap runs on a top without banned cells too, so that its count stands in the log.
set found [count_banned $banned "frozen top:"]
if {$found > 0} {
    remove_fillers
    drop_route_markers
    route_changes $reports kit_swap {
        swap_banned $banned 20
        hold_unchanged $build/frozen_cells.tsv
    }
    release_unchanged
    global_connect
} else {
    swap_banned $banned 20
}
if {[count_banned $banned "after the swap:"] > 0} {
    error "banned cells are left after the swap"
}

write_db $build/swap.odb

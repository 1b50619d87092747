# Lane kit ECO, banned cells

source flow/vlsu_lane/setup.tcl
source flow/lib/eco.tcl
source eco/kit.tcl
set frozen $::env(FROZEN_BUILD)
set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports

# Open the frozen lane with the kit it was built with
set ::clock_tree_built 1
open_stage $frozen final $sdc $top_layer
set_propagated_clock [all_clocks]
read_spef $frozen/final.spef

# Record the frozen cells
record_cells $build/frozen_cells.tsv
set banned [read_banned $::env(KIT_COPY)]

# Swap them by the slack at their output, and legalize and route the changed cells
# The wider and the split cells overlap their neighbours until legalized, and their old wires reach pins
# that have moved, so the extraction that follows would refuse the layout.
if {[count_banned $banned "frozen lane:"] > 0} {
    remove_fillers
    route_changes $reports kit_swap {
        swap_banned $banned 20
        hold_unchanged $build/frozen_cells.tsv
    }
    release_unchanged
    global_connect
}
if {[count_banned $banned "after the swap:"] > 0} {
    error "banned cells are left after the swap"
}

write_db $build/swap.odb

# Lane kit ECO, banned cells

source flow/vlsu_lane/setup.tcl
source eco/kit.tcl
set frozen $build
set build $::env(ECO_BUILD)
file mkdir $build/reports

# Open the frozen lane with the kit it was built with
set ::clock_tree_built 1
open_stage $frozen final $sdc $top_layer
set_propagated_clock [all_clocks]
read_spef $frozen/final.spef

# Record the frozen cells and count the banned ones
record_cells $build/frozen_cells.tsv
set banned [read_banned $::env(KIT_COPY)]
count_banned $banned "frozen lane:"

# Swap them by the slack at their output
swap_banned $banned 20
global_connect
if {[count_banned $banned "after the swap:"] > 0} {
    error "banned cells are left after the swap"
}

write_db $build/swap.odb

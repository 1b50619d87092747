# Picture of a routed level

set block $::env(BLOCK)
set kit $::env(FLOW_HOME)/platforms/asap7

# Read the views and the routed layout
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_lef $kit/lef/$master.lef
}
if {$block eq "vlsu"} {
    read_lef build/vlsu_lane/views/vlsu_lane.lef
} elseif {$block eq "vlsu_eco"} {
    read_lef build/vlsu_lane_eco/views/vlsu_lane.lef
}
read_def build/$block/final.def

# Draw cells and macros without the wires, fine enough that each row of cells is drawn
save_image -resolution 0.2 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Misc/Instances/names false} -display_option {Misc/Instances/Pins false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    build/pictures/$block.png

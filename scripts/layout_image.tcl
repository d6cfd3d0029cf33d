source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(IMAGE_DEF)

# With IMAGE_CONGESTION set, the design is routed globally here with the flow's layers, and the
# routing congestion map is drawn over the cells.
set congestion [expr {[info exists ::env(IMAGE_CONGESTION)] && $::env(IMAGE_CONGESTION)}]
if {$congestion} {
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers
    global_route -allow_congestion
}

set image [file normalize $::env(IMAGE_PNG)]
set controls [list \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    {gui::set_display_controls "Misc/Instances/Names" visible false} \
    {gui::set_display_controls "Misc/Scale bar" visible true}]
# Single cells are below a pixel at this size, so a placed design is shown by the placement
# density map. With IMAGE_ROUTED set, the routed wires are drawn instead, with the clock nets on
# top, and the standard cells are left out.
set routed [expr {[info exists ::env(IMAGE_ROUTED)] && $::env(IMAGE_ROUTED)}]
if {$congestion} {
    lappend controls {gui::set_display_controls "Heat Maps/Routing Congestion" visible true}
} elseif {$routed} {
    lappend controls {gui::set_display_controls "Instances/StdCells/*" visible false}
    lappend controls {gui::set_display_controls "Layers/li1" visible false}
} else {
    lappend controls {gui::set_display_controls "Heat Maps/Placement Density" visible true}
}
lappend controls "save_image -width $::env(IMAGE_WIDTH) $image"
gui::show [join $controls "\n"] false

# The density map leaves the PNG nearly incompressible, so its colours are reduced to a palette.
if {[info exists ::env(IMAGE_COLOURS)]} {
    exec convert $image -colors $::env(IMAGE_COLOURS) PNG8:$image
}

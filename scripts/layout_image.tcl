source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(IMAGE_DEF)

set image [file normalize $::env(IMAGE_PNG)]
gui::show [join [list \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    {gui::set_display_controls "Misc/Instances/Names" visible false} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    "save_image -width 1600 $image"] "\n"] false

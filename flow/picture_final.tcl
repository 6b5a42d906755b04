# ----------------------------------------------------------------
# picture_final.tcl    Layout picture of the routed design
# ----------------------------------------------------------------

source flow/settings.tcl
read_db $build/final/$design.odb
gui::fit

# Cells, macros and signal wires, without the power grid and fill
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set side [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -area [list 0 0 $side $side] -resolution [expr {$side / 800.0}] $build/final/$design.png

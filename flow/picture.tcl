# ----------------------------------------------------------------
# picture.tcl    Layout picture of the placed design
# ----------------------------------------------------------------

source flow/settings.tcl
read_db $build/place/$design.odb
gui::fit

# Cells, macros, pins and blockages, without the power grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set side [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -area [list 0 0 $side $side] -resolution [expr {$side / 1200.0}] $build/place/$design.png

# Routing congestion of a global route, over the macros
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area [list 0 0 $side $side] -resolution [expr {$side / 1200.0}] $build/place/${design}_congestion.png

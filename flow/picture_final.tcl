# ----------------------------------------------------------------
# picture_final.tcl    Layout picture of the routed design
# ----------------------------------------------------------------

source flow/settings.tcl
read_db [expr {[info exists ::env(HOR_ODB)] ? $::env(HOR_ODB) : "$build/final/$design.odb"}]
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

# Spare groups in one colour, spares that a metal change uses in another
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_g* [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_g* [$net getName]]} { set used 1 }
    }
    if {[string match *_dff_* [$inst getName]]} { set used 0 }
    gui::highlight_inst [$inst getName] [expr {$used ? 1 : 0}]
}

set side [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set picture [expr {[info exists ::env(HOR_PICTURE)] ? $::env(HOR_PICTURE) : "$build/final/$design.png"}]
save_image -area [list 0 0 $side $side] -resolution [expr {$side / 800.0}] $picture

# The wires hide the spare groups, so a second picture leaves them out.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
save_image -area [list 0 0 $side $side] -resolution [expr {$side / 800.0}] [file rootname $picture]_spares.png

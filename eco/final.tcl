# ----------------------------------------------------------------
# final.tcl    Final database, netlist and parasitics of the late change
# ----------------------------------------------------------------

source flow/settings.tcl
source flow/rvt.tcl
source eco/reports.tcl
set threads [expr {[info exists ::env(HOR_THREADS)] ? $::env(HOR_THREADS) : 4}]
load_kit
read_rvt_libraries

set out $build/final
file mkdir $out

# The late change finishes its hold step here, and the metal change its route.
set input [expr {[info exists ::env(HOR_FINAL_INPUT)] ? $::env(HOR_FINAL_INPUT) : "$build/hold"}]
read_db $input/$design.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Fill and taps
# ----------------------------------------------------------------

# Plain fill, which has no metal above the rails, closes the gaps that the
# moved cells left, and the taps stay where the floorplan put them. The
# gaps are filled here and not by filler_placement: a database written
# after filler_placement has placed cells cannot be read back (an MTerm
# index assertion in read_db).
set fill_masters [lmap name [list FILLER_ASAP7_75t_$vt_main FILLERxp5_ASAP7_75t_$vt_main] { [ord::get_db] findMaster $name }]
set filled [fill_row_gaps ECO_FILL_ $fill_masters]
puts "fill cells placed: $filled"
check_placement -verbose

set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} { incr taps }
}
if {!$taps} {
    error "no tap cell left in the design"
}

global_connect
check_supplies

# ----------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------

# Both are written ahead of extraction, which drops the router's patches.
write_db $out/$design.odb
write_def $out/$design.def

# The netlist leaves out the cells that have no logic: fill, decap and taps.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells [lsort -unique $physical] $out/$design.v

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef

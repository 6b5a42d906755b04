# ----------------------------------------------------------------
# final.tcl    Final database, parasitics and sign-off timing
# ----------------------------------------------------------------

source flow/settings.tcl
source flow/reports.tcl
source flow/rvt.tcl
load_kit
read_rvt_libraries

set out $build/final
file mkdir $out
file delete $out/summary.txt

read_db $build/swap/$design.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Fill and taps
# ----------------------------------------------------------------

# The rows were filled with decap ahead of detailed routing. Plain fill, which
# has no metal above the rails, closes any gap left since, and the taps stay
# where the floorplan put them.
set fill_masters {}
foreach vt [list $vt_main $vt_fast $vt_gate] {
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILL_ $fill_masters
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

# The kit has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef

proc read_parasitics {} {
    global corners out design
    foreach corner $corners {
        read_spef -corner $corner $out/$design.spef
    }
}

# ----------------------------------------------------------------
# Sign-off timing in each mode
# ----------------------------------------------------------------

# The modes are timed as sign-off times them, with scan_en and test_mode held
# by case analysis. The SPEF is read again after each SDC, since a load that
# an SDC sets after the parasitics is timed wrongly until then.
unset ::hor_flow
set ::clock_tree_built 1

proc report_mode {mode} {
    global out
    timing_summary $out/summary.txt "$mode mode"
    port_register_skew $out/summary.txt "$mode mode, port registers" 30
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -corner slow \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup_$mode.txt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -corner fast \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/hold_$mode.txt
    report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/electrical_$mode.txt
    report_clock_skew -setup > $out/clock_$mode.txt
    report_clock_latency >> $out/clock_$mode.txt
}

read_parasitics
read_constraints $sdc_func
read_parasitics
report_mode func

# The shift SDC sets every clock, case analysis, budget and exception that
# the functional one does, so it is read over it.
set sdc_shift constraints/hor_shift.sdc
read_constraints $sdc_shift
read_parasitics
report_mode shift

report_cell_usage -verbose -file $out/cells.txt
tee -file $out/summary.txt -append report_design_area

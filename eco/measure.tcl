# ----------------------------------------------------------------
# measure.tcl    Extracted timing of one late-change step
# ----------------------------------------------------------------

source flow/settings.tcl
source flow/reports.tcl
source flow/rvt.tcl
source eco/reports.tcl
set threads [expr {[info exists ::env(HOR_THREADS)] ? $::env(HOR_THREADS) : 4}]

# The typical corner is read for the figures only. Every step repairs at
# the slow and fast corners, as the flow does.
lappend corners typical
dict set corner_tag typical TT
load_kit
read_rvt_libraries

# Each step is measured from its own database and the SPEF that it
# extracted. The start is the base's final database and SPEF.
set stage $::env(HOR_ECO_STAGE)
set out   $build/$stage
file mkdir $out
file delete $out/measure.txt

read_db $out/$design.odb
set spef $out/$design.spef

# The clock network is read before any extraction, which rewrites wires.
write_clock_network $out/clock_network.txt
if {$stage ne "start"} {
    compare_clock_network $build/start/clock_network.txt $out/clock_network.txt $out/measure.txt "clock network"
}

# The pins step routes nothing, so its database is extracted here. Its moved
# nets have no wire yet and are timed with their pin loads alone.
if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $out/$design.spef
    write_spef $spef
}

proc read_parasitics {} {
    global corners spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# ----------------------------------------------------------------
# Timing in each mode
# ----------------------------------------------------------------

unset ::hor_flow
set ::clock_tree_built 1

proc report_mode {mode} {
    global out
    set summary $out/measure.txt
    timing_summary $summary "$mode mode"
    port_slacks $summary "$mode mode, paths through the changed ports"
    port_register_skew $summary "$mode mode, port registers" 30
    electrical_summary $summary "$mode mode" $out/electrical_$mode.txt
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -corner slow \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup_$mode.txt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -corner fast \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/hold_$mode.txt
    report_checks -path_delay max -to [get_ports {hit_valid hit_data*}] -corner slow \
        -format full_clock_expanded -fields {slew cap} -digits 1 > $out/hit_out_$mode.txt
    report_checks -path_delay max -from [get_ports {desc_valid desc_data*}] -corner slow \
        -format full_clock_expanded -fields {slew cap} -digits 1 > $out/descriptor_in_$mode.txt
}

read_parasitics
read_constraints eco/hor_eco_func.sdc
read_parasitics
report_mode func

read_constraints eco/hor_eco_shift.sdc
read_parasitics
report_mode shift

# ----------------------------------------------------------------
# Instances against the base
# ----------------------------------------------------------------

write_inventory $out/instances.txt
if {$stage ne "start"} {
    set names [compare_inventory $build/start/instances.txt $out/instances.txt $out/measure.txt "instances against the start"]
    set channel [open $out/changed.txt w]
    dict for {change list} $names {
        foreach name $list { puts $channel "$change $name" }
    }
    close $channel
}

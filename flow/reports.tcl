# ----------------------------------------------------------------
# reports.tcl    Timing and clock summaries of the back-end stages
# ----------------------------------------------------------------

# Worst setup and hold slack and their TNS at each corner, in ps.
proc timing_summary {file title} {
    global corners
    set report [open $file a]
    puts $report $title
    puts $report [format "  %-8s %12s %14s %12s %14s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner $corners {
        puts $report [format "  %-8s %12.1f %14.1f %12.1f %14.1f" $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
    close $report
}

# Clock arrival of a rising edge at a pin, midway between early and late, as
# {corner ps}.
proc pin_arrival {pin clock} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $times $clock]} {
        return {}
    }
    return [dict map {corner time} [dict get $times $clock] { sta::time_sta_ui $time }]
}

# Clock arrival at every register of a clock, macros left out, as
# {instance {corner ps}} by database name, and its mean at each corner in means.
proc register_latencies {clock means_name} {
    upvar $means_name means
    set latencies {}
    set sums {}
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {pin times} [dict get $all $clock] {
        set times [dict map {corner time} $times { sta::time_sta_ui $time }]
        dict set latencies [[sta::sta_to_db_inst [$pin instance]] getName] $times
        dict for {corner time} $times { dict lappend sums $corner $time }
    }
    set means [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    return $latencies
}

# Registers behind the data ports and ahead of them, by instance name. Sign-off
# holds scan_en and test_mode by case analysis in both modes, so either one
# that the flow leaves free is held off here while the fanout is traced, and
# neither makes a port register.
proc port_registers {} {
    set controls {}
    foreach port [get_ports {scan_en test_mode}] {
        if {[sta::pin_case_logic_value [sta::get_port_pin $port]] eq "X"} { lappend controls $port }
    }
    if {[llength $controls]} { set_case_analysis 0 $controls }
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ni {scan_en test_mode}} { lappend inputs $port }
    }
    set names {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        set instance [$pin instance]
        if {$instance eq "NULL"} continue
        set inst [sta::sta_to_db_inst $instance]
        if {$inst ne "NULL"} { dict set names [$inst getName] 1 }
    }
    if {[llength $controls]} { unset_case_analysis $controls }
    return [dict keys $names]
}

# Clock arrival at the port registers against the mean over every register of
# their clock, at each corner, in ps. Returns the number outside the limit.
proc port_register_skew {file title limit} {
    set ports [port_registers]
    set report [open $file a]
    puts $report $title
    puts $report [format "  %-9s %-6s %9s %9s %9s %6s %11s %11s" clock corner mean min max ports "port early" "port late"]
    set outside {}
    foreach clock {core_clk hclk} {
        set latencies [register_latencies $clock means]
        dict for {corner mean} $means {
            set all {}
            set offsets {}
            dict for {name times} $latencies {
                lappend all [dict get $times $corner]
            }
            foreach name $ports {
                if {![dict exists $latencies $name $corner]} continue
                set offset [expr {[dict get $latencies $name $corner] - $mean}]
                lappend offsets $offset
                if {abs($offset) > $limit} { dict set outside $name 1 }
            }
            if {![llength $offsets]} { set offsets 0 }
            puts $report [format "  %-9s %-6s %9.1f %9.1f %9.1f %6d %11.1f %11.1f" $clock $corner $mean \
                [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $offsets] \
                [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        }
    }
    puts $report "  port registers more than $limit ps from the mean: [dict size $outside]"
    close $report
    return [dict size $outside]
}

# Clock arrival at each SRAM clock pin against the mean of the registers that
# write or read it, at each corner, in ps. srams maps each macro to its clock
# pins.
proc sram_clock_report {file srams} {
    set latencies [register_latencies core_clk means]
    set report [open $file a]
    puts $report "SRAM clock arrival against the registers that talk to it"
    puts $report [format "  %-36s %-5s %-6s %9s %9s %9s" macro pin corner sram registers difference]
    dict for {sram pins} $srams {
        set talkers [sram_registers $sram $pins $latencies]
        foreach pin $pins {
            dict for {corner time} [pin_arrival "$sram/$pin" core_clk] {
                set values [lmap name $talkers { dict get $latencies $name $corner }]
                set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                puts $report [format "  %-36s %-5s %-6s %9.1f %9.1f %9.1f" $sram $pin $corner $time $mean [expr {$time - $mean}]]
            }
        }
    }
    close $report
}

# Registers that drive an SRAM's inputs or take its outputs, by instance name,
# among those with a latency.
proc sram_registers {sram clock_pins latencies} {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $sram]] {
        if {[get_property $pin lib_pin_name] in $clock_pins} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    set names {}
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && [dict exists $latencies [$inst getName]]} { dict set names [$inst getName] 1 }
    }
    return [dict keys $names]
}

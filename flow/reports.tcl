# ----------------------------------------------------------------
# reports.tcl    Timing and clock summaries of the back-end stages
# ----------------------------------------------------------------

# Worst setup and hold slack and setup TNS at each corner, in ps.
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

# Clock pins of the registers behind the data ports and ahead of them.
# scan_en and test_mode reach every flop and are held by case analysis at
# sign-off, so they make no port register.
proc port_register_clock_pins {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ni {scan_en test_mode}} { lappend inputs $port }
    }
    set names {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        dict set names [get_full_name [$pin instance]] 1
    }
    set found {}
    foreach pin [all_registers -clock_pins] {
        if {[dict exists $names [get_full_name [$pin instance]]]} { lappend found $pin }
    }
    return $found
}

# Clock arrival at the port registers against the mean over every register of
# their clock, at each corner, in ps. Latencies are taken midway between early
# and late, as the port budgets count them.
proc port_register_skew {file title limit} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set port_pins [port_register_clock_pins]
    set report [open $file a]
    puts $report $title
    puts $report [format "  %-9s %-6s %9s %9s %9s %6s %11s %11s" clock corner mean min max ports "port early" "port late"]
    set outside 0
    dict for {clock pins} $latencies {
        set times {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners { dict lappend times $corner [sta::time_sta_ui $time] }
        }
        dict for {corner values} $times {
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set offsets {}
            foreach pin $port_pins {
                if {![dict exists $pins $pin $corner]} continue
                set offset [expr {[sta::time_sta_ui [dict get $pins $pin $corner]] - $mean}]
                lappend offsets $offset
                if {abs($offset) > $limit} { incr outside }
            }
            if {![llength $offsets]} { set offsets 0 }
            puts $report [format "  %-9s %-6s %9.1f %9.1f %9.1f %6d %11.1f %11.1f" $clock $corner $mean \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $offsets] \
                [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        }
    }
    puts $report "  port registers more than $limit ps from the mean: $outside"
    close $report
    return $outside
}

# ----------------------------------------------------------------
# compare_clock_wires.tcl    Clock net wires of two databases compared
# ----------------------------------------------------------------

# Usage: HOR_BASE_ODB=FILE HOR_ECO_ODB=FILE openroad -exit scripts/compare_clock_wires.tcl
# Run from the repository root, which holds flow/settings.tcl.

set clocks   {core_clk hclk}
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL clock_wires: $message"
}

source scripts/wire_entries.tcl

# ----------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------

# A cell passes the clock on unless one of its Liberty pins is a register
# clock, as in static timing. Buffers, inverters and clock gates pass it, and
# registers and macros end it. A cell without Liberty stops the check.
proc passes_clock {master} {
    global passes
    set name [$master getName]
    if {![dict exists $passes $name]} {
        if {![llength [get_lib_cells -quiet */$name]]} {
            error "no Liberty cell for $name"
        }
        set through 1
        foreach pin [get_lib_pins -quiet */$name/*] {
            if {[get_property $pin is_register_clock]} { set through 0 }
        }
        dict set passes $name $through
    }
    return [dict get $passes $name]
}

# Nets from a clock port down to the register and macro pins, and the sink count
proc clock_network {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on the port $port"
    }
    set nets  [dict create]
    set sinks 0
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ![passes_clock [$inst getMaster]]} {
                incr sinks
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [list $nets $sinks]
}

# ----------------------------------------------------------------
# Both databases
# ----------------------------------------------------------------

if {[catch {
    source flow/settings.tcl
    suppress_message STA 1212
    suppress_message STA 1140
    foreach lib [corner_libraries slow] {
        read_liberty $lib
    }
    set passes [dict create]

    set base_path $::env(HOR_BASE_ODB)
    set eco_path  $::env(HOR_ECO_ODB)
    foreach side {base eco} path [list $base_path $eco_path] {
        set block [open_block $path]
        set names [object_names $block]
        foreach clock $clocks {
            lassign [clock_network $block $clock] nets sinks
            dict set sinks_of $side $clock $sinks
            dict for {name net} $nets {
                dict set wires $side $clock $name [wire_entries $block $names $net]
            }
        }
    }
} message]} {
    puts "FAIL clock_wires: $message"
    exit 2
}

# ----------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------

set changes {}
set row "%-10s %8s %8s %10s %10s %8s %8s %8s"
puts [format $row clock nets sinks entries "eco sinks" changed "base only" "eco only"]
foreach clock $clocks {
    set base [dict get $wires base $clock]
    set eco  [dict get $wires eco $clock]
    set changed 0
    set base_only 0
    set eco_only 0
    set entries 0
    dict for {name entries_of_net} $base {
        incr entries [llength $entries_of_net]
        if {![dict exists $eco $name]} {
            incr base_only
            lappend changes "$clock net $name is not in the ECO clock network"
            continue
        }
        set other [dict get $eco $name]
        if {$other ne $entries_of_net} {
            incr changed
            set index 0
            while {[lindex $entries_of_net $index] eq [lindex $other $index]} { incr index }
            lappend changes [format "%s net %s: %d entries against %d, first change at entry %d (%s / %s)" \
                $clock $name [llength $entries_of_net] [llength $other] $index \
                [lindex $entries_of_net $index] [lindex $other $index]]
        }
    }
    dict for {name entries_of_net} $eco {
        if {![dict exists $base $name]} {
            incr eco_only
            lappend changes "$clock net $name is new in the ECO clock network"
        }
    }
    puts [format $row $clock [dict size $base] [dict get $sinks_of base $clock] $entries \
        [dict get $sinks_of eco $clock] $changed $base_only $eco_only]
    if {[dict size $base] < 2} {
        fail "the base $clock network has [dict size $base] nets, so no tree was found"
    }
    if {[dict get $sinks_of base $clock] != [dict get $sinks_of eco $clock]} {
        fail "$clock reaches [dict get $sinks_of base $clock] sinks in the base and [dict get $sinks_of eco $clock] in the ECO"
    }
}

foreach change [lrange $changes 0 19] {
    fail $change
}
if {[llength $changes] > 20} {
    fail "[expr {[llength $changes] - 20}] more nets differ"
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------

if {$failures} {
    puts "compare_clock_wires: [llength $changes] clock nets differ between $base_path and $eco_path"
    exit 1
}
puts "PASS clock_wires: every clock net wire of $base_path is unchanged in $eco_path"

# ----------------------------------------------------------------
# change.tcl    Metal-only change of function with spare cells
# ----------------------------------------------------------------

package require json

source flow/settings.tcl
source eco/reports.tcl
load_kit

set out $build/change
file mkdir $out
file delete $out/summary.txt

read_db $build/start/$design.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set channel [open $out/change.json]
set plan [json::json2dict [read $channel]]
close $channel
if {![dict get $plan verified]} {
    error "the change in $out/change.json is not verified"
}

# ----------------------------------------------------------------
# Changes
# ----------------------------------------------------------------

# Each change as {label spares reconnects}, spares in the order in which
# they feed each other.
set changes {}
foreach counter {offset_errors short_blocks} {
    set change [dict get $plan counters $counter change]
    lappend changes [list $counter [dict get $change spares] [dict get $change reconnect]]
}
dict for {bit change} [dict get $plan id changes] {
    lappend changes [list id_bit_$bit [dict get $change spares] [dict get $change reconnect]]
}

# ----------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------

# Free spares by group and kind, and each group's centre
set free [dict create]
set extent [dict create]
set tie_nets [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} continue
    lassign [$inst getLocation] x y
    dict lappend extent $group [list $x $y]
    if {$kind in {tiehi tielo}} {
        dict set tie_nets $group $kind [$block findNet spare_g${group}_$kind]
    } elseif {$kind ne "dff"} {
        dict lappend free $group $kind $inst
    }
}
if {![dict size $free]} {
    error "the start database holds no spare cells"
}
set centre [dict create]
dict for {group points} $extent {
    set sx 0
    set sy 0
    foreach point $points {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
    }
    dict set centre $group [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc location_of_iterm {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# The driver's pin of a net, or its port
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [location_of_iterm $iterm] }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { return [list $x $y] }
    }
    error "net [$net getName] has no driver"
}

proc nearest_group {x y {kind ""}} {
    global free centre
    set best ""
    dict for {group place} $centre {
        if {$kind ne "" && (![dict exists $free $group $kind] || ![llength [dict get $free $group $kind]])} continue
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $group $distance] }
    }
    if {$best eq ""} {
        error "no spare $kind left"
    }
    return [lindex $best 0]
}

# ----------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------

# Ties and logic spares are dont_touch, which odb honours on every connect,
# so the flag is lifted around each edit and put back.
proc with_touch {objects script} {
    foreach object $objects { $object setDoNotTouch 0 }
    uplevel 1 $script
    foreach object $objects { $object setDoNotTouch 1 }
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the start database"
    }
    return $net
}

set changed_nets [dict create]
proc mark_changed {net} {
    dict set ::changed_nets [$net getName] $net
}

set created [dict create]
set used {}
set report [open $out/spares.txt w]
puts $report [format "%-14s %-22s %-8s %9s %9s  %s" change spare kind x y inputs]
global_route -start_incremental
foreach change $changes {
    lassign $change label spares reconnects

    # Receivers of each spare output, for its place
    set receivers [dict create]
    foreach reconnect $reconnects {
        set inst [$block findInst [dict get $reconnect instance]]
        if {$inst eq "NULL"} {
            error "no instance [dict get $reconnect instance]"
        }
        dict lappend receivers [dict get $reconnect to] [location_of_iterm [$inst findITerm [dict get $reconnect pin]]]
    }

    foreach spare $spares {
        set kind [string tolower [lindex [split [dict get $spare kind] x] 0]]
        set points {}
        dict for {pin name} [dict get $spare inputs] {
            if {[dict exists $created $name]} {
                lappend points [dict get $created $name place]
            } else {
                lappend points [driver_location [find_net $name]]
            }
        }
        if {[dict exists $receivers [dict get $spare output]]} {
            lappend points {*}[dict get $receivers [dict get $spare output]]
        }
        set sx 0
        set sy 0
        foreach point $points {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        set group [nearest_group [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}] $kind]
        set cells [dict get $free $group $kind]
        set inst [lindex $cells 0]
        dict set free $group $kind [lrange $cells 1 end]
        if {[[$inst getMaster] getName] ne [dict get $spare cell]} {
            error "[$inst getName] is a [[$inst getMaster] getName], the change needs a [dict get $spare cell]"
        }

        set output_net [odb::dbNet_create $block [dict get $spare output]]
        set inputs {}
        with_touch [concat [list $inst] [dict values [dict get $tie_nets $group]]] {
            dict for {pin name} [dict get $spare inputs] {
                set iterm [$inst findITerm $pin]
                set old [$iterm getNet]
                if {$old eq "NULL" || ![string match spare_g${group}_tie* [$old getName]]} {
                    error "[$inst getName]/$pin is not on its group's tie"
                }
                mark_changed $old
                $iterm disconnect
                set net [expr {[dict exists $created $name] ? [dict get $created $name net] : [find_net $name]}]
                $iterm connect $net
                mark_changed $net
                lappend inputs "$pin=$name"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $output_net }
            }
        }
        mark_changed $output_net
        lassign [$inst getLocation] x y
        dict set created [dict get $spare output] [dict create net $output_net place [list $x $y]]
        lappend used $inst
        puts $report [format "%-14s %-22s %-8s %9.2f %9.2f  %s" $label [$inst getName] $kind [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] [join $inputs " "]]
    }

    # Changed pins, moved from their net to a spare output or a group's tie
    foreach reconnect $reconnects {
        set inst  [$block findInst [dict get $reconnect instance]]
        set iterm [$inst findITerm [dict get $reconnect pin]]
        set old   [$iterm getNet]
        if {$old eq "NULL" || [$old getName] ne [dict get $reconnect from]} {
            error "[dict get $reconnect instance]/[dict get $reconnect pin] is not on [dict get $reconnect from]"
        }
        set to [dict get $reconnect to]
        set touched {}
        if {[dict exists $created $to]} {
            set net [dict get $created $to net]
        } elseif {$to in {tie_low tie_high}} {
            lassign [location_of_iterm $iterm] x y
            set group [nearest_group $x $y]
            set net [dict get $tie_nets $group [expr {$to eq "tie_low" ? "tielo" : "tiehi"}]]
            set touched [list $net]
        } else {
            set net [find_net $to]
        }
        with_touch $touched {
            $iterm disconnect
            $iterm connect $net
        }
        mark_changed $old
        mark_changed $net
        puts $report [format "%-14s %-22s %-8s %9s %9s  %s" $label "[dict get $reconnect instance]/[dict get $reconnect pin]" pin - - \
            "[dict get $reconnect from] -> [$net getName]"]
    }
}
close $report

# ----------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------

# The changed nets lose their wires and get new guides. Every other net
# keeps its wire, and the route step holds it fixed.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer $block_layers {
    set_global_routing_layer_adjustment $layer $layer_adjustment
}
set rerouted {}
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        set touched [expr {[$net isDoNotTouch] ? [list $net] : {}}]
        with_touch $touched { odb::dbWire_destroy [$net getWire] }
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend rerouted $name }
}
global_route -end_incremental

set channel [open $out/rerouted.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel

# ----------------------------------------------------------------
# Timing of the changed paths on global-route parasitics
# ----------------------------------------------------------------

unset ::hor_flow
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_parasitics
estimate_parasitics -global_routing

set summary [open $out/summary.txt w]
puts $summary [format "%-32s %10d" "spare cells used" [llength $used]]
puts $summary [format "%-32s %10d" "nets changed" [dict size $changed_nets]]
puts $summary [format "%-32s %10d" "nets to route" [llength $rerouted]]
puts $summary "changed paths, global-route parasitics (ps)"
puts $summary [format "  %-24s %-8s %12s %12s" spare corner "setup WNS" "hold WNS"]
foreach inst $used {
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    foreach corner $corners {
        set slacks {}
        foreach delay {max min} {
            set ends [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
            lappend slacks [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
        }
        puts $summary [format "  %-24s %-8s %12s %12s" [$inst getName] $corner {*}$slacks]
    }
}
close $summary

global_connect
check_supplies
write_db $out/$design.odb

# ----------------------------------------------------------------
# reports.tcl    Figures and checks of the late-change steps
# ----------------------------------------------------------------

# Ports whose budgets the late change tightens or whose pins it moves
set eco_port_groups {
    "descriptor in"  {-from {desc_valid desc_data*}}
    "descriptor out" {-to   {desc_ready}}
    "hit in"         {-from {hit_ready}}
    "hit out"        {-to   {hit_valid hit_data*}}
}

# Worst setup and hold slack of the paths through each port group, in ps.
proc port_slacks {file title} {
    global corners eco_port_groups
    set report [open $file a]
    puts $report $title
    puts $report [format "  %-16s %-8s %12s %12s" ports corner "setup WNS" "hold WNS"]
    foreach {name selection} $eco_port_groups {
        lassign $selection side ports
        foreach corner $corners {
            set slacks {}
            foreach delay {max min} {
                set ends [find_timing_paths $side [get_ports $ports] -path_delay $delay -corner $corner \
                              -group_path_count 1 -endpoint_path_count 1]
                lappend slacks [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
            }
            puts $report [format "  %-16s %-8s %12s %12s" $name $corner {*}$slacks]
        }
    }
    close $report
}

# Slew, load and fanout limits missed, counted from the violator report.
proc electrical_summary {file title detail} {
    report_check_types -violators -max_slew -max_capacitance -max_fanout > $detail
    set text [read [set channel [open $detail]]]
    close $channel
    set report [open $file a]
    puts $report [format "%s: %d slew, load or fanout limits missed" $title [regexp -all -line {VIOLATED} $text]]
    close $report
}

# ----------------------------------------------------------------
# Instance inventory
# ----------------------------------------------------------------

# One line for each instance: name, master, kind, x, y, orientation.
proc write_inventory {file} {
    set channel [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        puts $channel [list [$inst getName] [$master getName] [instance_kind $master] $x $y [$inst getOrient]]
    }
    close $channel
}

proc instance_kind {master} {
    set type [$master getType]
    if {[$master isBlock]} { return macro }
    if {$type eq "CORE_SPACER"} { return [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}] }
    if {$type eq "CORE_WELLTAP"} { return tap }
    return logic
}

proc read_inventory {file} {
    set channel [open $file]
    set found {}
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        dict set found [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    return $found
}

# Instances added, removed, resized and moved against the base, by kind.
# The percentage is of the base's placed logic cells and macros, fill,
# decap and taps left out, since they carry no function.
proc compare_inventory {base_file current_file file title} {
    set base    [read_inventory $base_file]
    set current [read_inventory $current_file]
    set counts  {}
    set names   {}
    foreach kind {logic macro tap decap fill} {
        foreach change {added removed resized moved} { dict set counts $kind $change 0 }
    }
    dict for {name entry} $current {
        lassign $entry master kind x y orient
        if {![dict exists $base $name]} {
            dict set counts $kind added [expr {[dict get $counts $kind added] + 1}]
            dict lappend names added $name
            continue
        }
        lassign [dict get $base $name] base_master base_kind base_x base_y base_orient
        if {$master ne $base_master} {
            dict set counts $kind resized [expr {[dict get $counts $kind resized] + 1}]
            dict lappend names resized $name
        }
        if {$x != $base_x || $y != $base_y || $orient ne $base_orient} {
            dict set counts $kind moved [expr {[dict get $counts $kind moved] + 1}]
            dict lappend names moved $name
        }
    }
    set placed 0
    dict for {name entry} $base {
        lassign $entry master kind
        if {$kind in {logic macro}} { incr placed }
        if {![dict exists $current $name]} {
            dict set counts $kind removed [expr {[dict get $counts $kind removed] + 1}]
            if {$kind in {logic macro}} { dict lappend names removed $name }
        }
    }

    set report [open $file a]
    puts $report $title
    puts $report [format "  %-8s %8s %8s %8s %8s" kind added removed resized moved]
    set changed 0
    dict for {kind row} $counts {
        puts $report [format "  %-8s %8d %8d %8d %8d" $kind {*}[dict values $row]]
        if {$kind in {logic macro}} { set changed [expr {$changed + [tcl::mathop::+ {*}[dict values $row]]}] }
    }
    puts $report [format "  logic cells and macros changed: %d of %d placed, %.2f%%" $changed $placed [expr {100.0 * $changed / $placed}]]
    close $report
    return $names
}

# ----------------------------------------------------------------
# Wires
# ----------------------------------------------------------------

# Shapes of a wire, without its rule references and width flags
proc wire_geometry {wire} {
    if {$wire eq "NULL"} {
        return {}
    }
    set geometry {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        set opcode [expr {[$wire getOpcode $index] & 0x1f}]
        if {$opcode == 3} continue
        lappend geometry $opcode [$wire getData $index]
    }
    return $geometry
}

# Geometry of every routed net, by name
proc wire_snapshot {} {
    set snapshot {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set snapshot [$net getName] [wire_geometry [$net getWire]]
    }
    return $snapshot
}

# Nets whose wire differs from the snapshot, as {clock signal} name lists
proc changed_wires {snapshot} {
    set clock {}
    set signal {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [wire_geometry [$net getWire]]} continue
        if {[$net getSigType] eq "CLOCK"} { lappend clock $name } else { lappend signal $name }
    }
    return [list $clock $signal]
}

# A detailed route of this design takes about 20 GB. The step waits while
# less than the given free memory is available, since another flow run
# may hold the rest.
proc wait_for_memory {gigabytes {minutes 60}} {
    for {set waited 0} {$waited <= $minutes} {incr waited} {
        set channel [open /proc/meminfo]
        regexp {MemAvailable:\s+(\d+)} [read $channel] -> available
        close $channel
        set available [expr {$available / 1048576.0}]
        if {$available >= $gigabytes} {
            puts [format "memory available: %.1f GB" $available]
            return
        }
        puts [format "memory available: %.1f GB, below %d GB, waiting" $available $gigabytes]
        after 60000
    }
    error "less than $gigabytes GB of memory came free in $minutes minutes"
}

# ----------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------

# One line for each clock net: its name, its pins, and the wire's shapes,
# and one for each cell that drives a clock net: name, master, place.
proc write_clock_network {file} {
    set channel [open $file w]
    foreach net [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [[ord::get_db_block] getNets]] {
        if {[$net getSigType] ne "CLOCK"} continue
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        puts $channel [list net [$net getName] [lsort $pins] [wire_geometry [$net getWire]]]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            puts $channel [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    close $channel
}

# Clock nets and cells that differ between two such files
proc compare_clock_network {base_file current_file file title} {
    foreach which {base current} {
        set channel [open [set ${which}_file]]
        set $which {}
        foreach line [split [read $channel] \n] {
            if {$line ne ""} { dict set $which [lrange $line 0 1] $line }
        }
        close $channel
    }
    set differ {net 0 cell 0}
    dict for {key line} $base {
        if {![dict exists $current $key] || [dict get $current $key] ne $line} { dict incr differ [lindex $key 0] }
    }
    dict for {key line} $current {
        if {![dict exists $base $key]} { dict incr differ [lindex $key 0] }
    }
    set counts {net 0 cell 0}
    dict for {key line} $base { dict incr counts [lindex $key 0] }
    set report [open $file a]
    puts $report [format "%s: %d of %d clock nets and %d of %d clock cells differ from the base" $title \
        [dict get $differ net] [dict get $counts net] [dict get $differ cell] [dict get $counts cell]]
    close $report
    return [expr {[dict get $differ net] + [dict get $differ cell]}]
}

# ----------------------------------------------------------------
# Placement in the filled rows
# ----------------------------------------------------------------

# Each cell goes to the free place nearest its target within reach rows,
# where free means covered by nothing but decap and fill, and the spacers
# under it are removed. This stands in for detailed_placement, which in
# this OpenROAD leaves the instance table's free list broken once spacers
# have been destroyed: a database written after it gives later cells the
# ids of live ones, and cannot be read back.
proc place_in_rows {cells reach} {
    set block [ord::get_db_block]
    set placing {}
    foreach inst $cells { dict set placing $inst 1 }

    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site   [[[lindex [$block getRows] 0] getSite] getWidth]
    set used {}
    set spacers {}
    foreach inst [$block getInsts] {
        if {[dict exists $placing $inst] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            dict lappend spacers [$box yMin] $inst
        } else {
            for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
                dict lappend used $y [list [$box xMin] [$box xMax]]
            }
        }
    }

    set removed 0
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set best {}
        dict for {row_y parts} $segments {
            if {abs($row_y - $y) > $reach * $height} continue
            set taken [expr {[dict exists $used $row_y] ? [lsort -integer -index 0 [dict get $used $row_y]] : {}}]
            foreach part $parts {
                lassign $part left right orient
                set start $left
                foreach span [concat $taken [list [list $right $right]]] {
                    lassign $span span_left span_right
                    if {$span_right <= $left} continue
                    set gap_right [expr {min($span_left, $right)}]
                    if {$gap_right - $start >= $width} {
                        set snapped [expr {$left + round(($x - $left) / double($site)) * $site}]
                        set cx [expr {min(max($snapped, $start), $gap_right - $width)}]
                        set cost [expr {abs($cx - $x) + abs($row_y - $y)}]
                        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $cx $row_y $orient] }
                    }
                    set start [expr {max($start, $span_right)}]
                    if {$start >= $right} break
                }
            }
        }
        if {$best eq ""} {
            error "no room for [$inst getName] within $reach rows"
        }
        lassign $best cost cx row_y orient
        set keep {}
        foreach spacer [expr {[dict exists $spacers $row_y] ? [dict get $spacers $row_y] : {}}] {
            set box [$spacer getBBox]
            if {[$box xMin] < $cx + $width && $cx < [$box xMax]} {
                odb::dbInst_destroy $spacer
                incr removed
            } else {
                lappend keep $spacer
            }
        }
        dict set spacers $row_y $keep
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $cx $row_y
        dict lappend used $row_y [list $cx [expr {$cx + $width}]]
    }
    return $removed
}

# Plain fill in every gap of the rows, with new cells named PREFIX and a
# number; returns how many were placed. This stands in for
# filler_placement, since a database written after filler_placement has
# placed cells where spacers were destroyed cannot be read back (an MTerm
# index assertion in read_db) or loses instances from its name table.
proc fill_row_gaps {prefix fill_masters} {
    set block [ord::get_db_block]
    set row_cells {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set filled 0
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set used [expr {[dict exists $row_cells [$box yMin]] ? [lsort -integer -index 0 [dict get $row_cells [$box yMin]]] : {}}]
        set x [$box xMin]
        foreach span [concat $used [list [list [$box xMax] [$box xMax]]]] {
            lassign $span left right
            if {$right <= [$box xMin] || $left > [$box xMax]} continue
            set left [expr {min($left, [$box xMax])}]
            while {$x < $left} {
                foreach master $fill_masters {
                    if {$x + [$master getWidth] <= $left} break
                }
                if {$x + [$master getWidth] > $left} {
                    error "gap of [expr {$left - $x}] in row [$row getName] is off the site grid"
                }
                set inst [odb::dbInst_create $block $master $prefix[incr filled]]
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$box yMin]
                $inst setPlacementStatus PLACED
                set x [expr {$x + [$master getWidth]}]
            }
            set x [expr {max($x, $right)}]
        }
    }
    return $filled
}

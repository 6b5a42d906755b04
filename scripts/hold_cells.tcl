# ----------------------------------------------------------------
# hold_cells.tcl    Hold delay cells counted by end-point kind
# ----------------------------------------------------------------

# Usage: HOR_ODB=FILE openroad -exit scripts/hold_cells.tcl
# A hold cell is named hold<N> by the resizer's hold repair or has an HB* master.
# Each is traced through cells of one input and one output to its end points, and
# counted once, under the kinds it reaches joined by "+" when there are several.

source flow/settings.tcl

set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL hold_cells: $message"
}

set odb $::env(HOR_ODB)
if {![file readable $odb]} {
    fail "cannot read $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb holds no design"
    exit 1
}

# ----------------------------------------------------------------
# Masters
# ----------------------------------------------------------------

set kinds {scan_input flop_data flop_other sram clock_gate output_port other}

proc signal_pins {master direction} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} { lappend pins [$mterm getName] }
    }
    return $pins
}

# Role of each master: pass (one input, one output, traced through), or the
# group whose input pins are end points.
proc master_role {master} {
    global macro_masters
    set name [$master getName]
    if {[$master isBlock]} {
        return [expr {$name in $macro_masters ? "sram" : "cell"}]
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} { return flop }
    if {[regexp {^ICG} $name]} { return clock_gate }
    if {[llength [signal_pins $master INPUT]] == 1 && [llength [signal_pins $master OUTPUT]] == 1} {
        return pass
    }
    return cell
}

set roles   {}
set outputs {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set roles   [$master getName] [master_role $master]
        dict set outputs [$master getName] [signal_pins $master OUTPUT]
    }
}

proc pin_kind {iterm} {
    global roles
    set master [[$iterm getInst] getMaster]
    set pin    [[$iterm getMTerm] getName]
    switch [dict get $roles [$master getName]] {
        sram       { return sram }
        clock_gate { return [expr {$pin in {ENA SE} ? "clock_gate" : "other"}] }
        flop {
            if {$pin eq "SI"} { return scan_input }
            if {$pin eq "D"}  { return flop_data }
            return flop_other
        }
        default { return other }
    }
}

# ----------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------

set by_name   0
set by_master 0
set by_both   0
set hold      {}
set cells     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    set named  [regexp {^hold[0-9]+$} [$inst getName]]
    set delay  [string match HB*_ASAP7_75t_* [$master getName]]
    incr by_name   $named
    incr by_master $delay
    incr by_both   [expr {$named && $delay}]
    if {$named || $delay} { lappend hold $inst }
}

# ----------------------------------------------------------------
# Trace to end points
# ----------------------------------------------------------------

# Returns the kinds reached, or an error text for an open output, a net
# without loads or a cell that cannot be traced.
proc trace_cell {inst} {
    global roles outputs
    set reached {}
    set visited [dict create [$inst getName] 1]
    set front   [list $inst]
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            set pins [dict get $outputs [[$cell getMaster] getName]]
            if {[llength $pins] != 1} {
                return -code error "[$cell getName] has [llength $pins] outputs"
            }
            set net [[$cell findITerm [lindex $pins 0]] getNet]
            if {$net eq "NULL"} {
                return -code error "[$cell getName] output is open"
            }
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set load [$iterm getInst]
                if {[dict get $roles [[$load getMaster] getName]] eq "pass"} {
                    if {![dict exists $visited [$load getName]]} {
                        dict set visited [$load getName] 1
                        lappend next $load
                    }
                } else {
                    dict set reached [pin_kind $iterm] 1
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} continue
                incr loads
                dict set reached output_port 1
            }
            if {!$loads} {
                return -code error "[$cell getName] drives net [$net getName] with no load"
            }
        }
        set front $next
    }
    return [dict keys $reached]
}

set rows         {}
set unclassified 0
set masters      {}
set dbu          [$block getDbUnitsPerMicron]
foreach inst $hold {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name   [$master getName]
    if {![dict exists $masters $name]} { dict set masters $name {0 0.0} }
    lassign [dict get $masters $name] number sum
    dict set masters $name [list [incr number] [expr {$sum + $area}]]
    if {[catch {trace_cell $inst} reached]} {
        incr unclassified
        if {$unclassified <= 10} { puts "unclassified [$inst getName]: $reached" }
        continue
    }
    set row [join [lmap kind $kinds { if {$kind ni $reached} continue; set kind }] +]
    dict incr rows $row
}

# ----------------------------------------------------------------
# Tables
# ----------------------------------------------------------------

set total [llength $hold]
puts "database  $odb"
puts "rule      name hold<N> or master HB*"
puts [format "%-30s %8d" "by name" $by_name]
puts [format "%-30s %8d" "by master" $by_master]
puts [format "%-30s %8d" "by both" $by_both]
puts [format "%-30s %8d" "hold cells" $total]
puts [format "%-30s %8d" "cells without taps and fill" $cells]
puts ""

puts [format "%-30s %8s %8s" "end points" cells share]
set order {}
dict for {row number} $rows {
    lappend order [list [lmap kind [split $row +] { lsearch $kinds $kind }] $row $number]
}
foreach entry [lsort -index 0 $order] {
    lassign $entry rank row number
    puts [format "%-30s %8d %7.2f%%" $row $number [expr {100.0 * $number / max($total, 1)}]]
}
if {$unclassified} {
    puts [format "%-30s %8d %7.2f%%" unclassified $unclassified [expr {100.0 * $unclassified / $total}]]
}
puts [format "%-30s %8d" total $total]
puts ""

puts [format "%-30s %8s %10s" master cells "area um2"]
set area_total 0.0
foreach name [lsort [dict keys $masters]] {
    lassign [dict get $masters $name] number area
    puts [format "%-30s %8d %10.2f" $name $number $area]
    set area_total [expr {$area_total + $area}]
}
puts [format "%-30s %8d %10.2f" total $total $area_total]
puts ""

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------

# A database without a single hold cell points to a renamed or missing
# delay cell rather than to clean hold, so it fails too.
if {$total == 0} {
    fail "no hold cells in $odb"
}
if {$unclassified} {
    fail "$unclassified of $total hold cells unclassified"
}
if {$failures} {
    exit 1
}
puts [format "PASS hold_cells: %d hold cells, %.2f um2, every one traced" $total $area_total]

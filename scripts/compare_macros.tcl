# ----------------------------------------------------------------
# compare_macros.tcl    Macro places of two databases compared
# ----------------------------------------------------------------

# Usage: HOR_BASE_ODB=FILE HOR_ECO_ODB=FILE openroad -exit scripts/compare_macros.tcl
# HOR_MACRO_COUNT sets the number of macros expected (19 by default).

set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL macros: $message"
}

# Each database is read into a session of its own, apart from the tool's.
proc open_block {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "$path holds no design"
    }
    return [$chip getBlock]
}

proc macro_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

if {[catch {
    set expected [expr {[info exists ::env(HOR_MACRO_COUNT)] ? $::env(HOR_MACRO_COUNT) : 19}]
    set base_path $::env(HOR_BASE_ODB)
    set eco_path  $::env(HOR_ECO_ODB)
    set base_block [open_block $base_path]
    set base [macro_places $base_block]
    set eco  [macro_places [open_block $eco_path]]
    set dbu  [expr {double([$base_block getDbUnitsPerMicron])}]
} message]} {
    puts "FAIL macros: $message"
    exit 2
}

# ----------------------------------------------------------------
# Table
# ----------------------------------------------------------------

set row "%-42s %-18s %9s %9s %-4s %9s %9s %-4s %s"
puts [format $row macro master "base x" "base y" "" "eco x" "eco y" "" result]
dict for {name place} $base {
    lassign $place master x y orient status
    if {![dict exists $eco $name]} {
        puts [format $row $name $master [expr {$x / $dbu}] [expr {$y / $dbu}] $orient - - - missing]
        fail "$name is missing from $eco_path"
        continue
    }
    lassign [dict get $eco $name] eco_master eco_x eco_y eco_orient eco_status
    set faults {}
    if {$eco_master ne $master} { lappend faults "master $eco_master" }
    if {$eco_x != $x || $eco_y != $y} { lappend faults "moved" }
    if {$eco_orient ne $orient} { lappend faults "turned" }
    if {$eco_status ne $status} { lappend faults "$status -> $eco_status" }
    puts [format $row $name $master [expr {$x / $dbu}] [expr {$y / $dbu}] $orient \
        [expr {$eco_x / $dbu}] [expr {$eco_y / $dbu}] $eco_orient [expr {[llength $faults] ? [join $faults ", "] : "same"}]]
    foreach fault $faults {
        fail "$name $fault"
    }
}
dict for {name place} $eco {
    if {![dict exists $base $name]} {
        lassign $place master x y orient
        puts [format $row $name $master - - - [expr {$x / $dbu}] [expr {$y / $dbu}] $orient added]
        fail "$name is new in $eco_path"
    }
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------

if {[dict size $base] != $expected} {
    fail "the base holds [dict size $base] macros, $expected expected"
}
if {$failures} {
    puts "compare_macros: $failures differences between $base_path and $eco_path"
    exit 1
}
puts "PASS macros: [dict size $base] macros in the same place and orientation in $base_path and $eco_path"

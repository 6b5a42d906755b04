# ----------------------------------------------------------------
# compare_wires.tcl    Every net's wire against the start database
# ----------------------------------------------------------------

# Usage: HOR_BASE_ODB=FILE HOR_ECO_ODB=FILE HOR_CHANGED=FILE openroad -exit scripts/compare_wires.tcl
# HOR_CHANGED lists the nets that the change may reroute, one a line. Every
# other net, clock or signal, must keep its wire entry for entry.

set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL wires: $message"
}

source scripts/wire_entries.tcl

if {[catch {
    set base_path $::env(HOR_BASE_ODB)
    set eco_path  $::env(HOR_ECO_ODB)
    set channel [open $::env(HOR_CHANGED)]
    set changed [dict create]
    foreach name [split [read $channel] \n] {
        if {$name ne ""} { dict set changed $name 1 }
    }
    close $channel
    if {![dict size $changed]} {
        error "the list of changed nets is empty"
    }

    foreach side {base eco} path [list $base_path $eco_path] {
        set block [open_block $path]
        set names [object_names $block]
        set nets [dict create]
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            dict set nets [$net getName] [wire_entries $block $names $net]
        }
        dict set wires $side $nets
    }
} message]} {
    puts "FAIL wires: $message"
    exit 2
}

# ----------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------

set base [dict get $wires base]
set eco  [dict get $wires eco]
set differ {}
set compared 0
dict for {name entries} $base {
    if {[dict exists $changed $name]} continue
    if {![dict exists $eco $name]} {
        lappend differ "net $name is not in $eco_path"
        continue
    }
    incr compared
    set other [dict get $eco $name]
    if {$other ne $entries} {
        set index 0
        while {[lindex $entries $index] eq [lindex $other $index]} { incr index }
        lappend differ [format "net %s: %d entries against %d, first change at entry %d (%s / %s)" \
            $name [llength $entries] [llength $other] $index [lindex $entries $index] [lindex $other $index]]
    }
}
dict for {name entries} $eco {
    if {![dict exists $base $name] && ![dict exists $changed $name]} {
        lappend differ "net $name is new and not on the list of changed nets"
    }
}
dict for {name flag} $changed {
    if {![dict exists $eco $name]} {
        lappend differ "changed net $name is not in $eco_path"
    }
}

foreach line [lrange $differ 0 19] {
    fail $line
}
if {[llength $differ] > 20} {
    fail "[expr {[llength $differ] - 20}] more nets differ"
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------

if {$failures} {
    puts "compare_wires: [llength $differ] nets outside the change differ between $base_path and $eco_path"
    exit 1
}
puts "PASS wires: $compared net wires of $base_path are unchanged in $eco_path; [dict size $changed] changed nets left out"

# ----------------------------------------------------------------
# scan_restitch.tcl    Scan chains again in clock tree order
# ----------------------------------------------------------------

# Chains stitched by place before the tree cross clock leaves at random, and
# each such shift path needs hold cells. Once the tree is built, the flops are
# taken in the order of a depth-first walk of the tree: the flops of one leaf
# follow each other by place, and leaves that share a buffer follow each
# other. Chains 0 to 14 share the core_clk order in equal parts, and chain 15
# takes the hclk flops. Sourced by cts.tcl before hold repair.

# Flops of one net by nearest neighbour from a point, and their last place.
proc nearest_order {insts x y} {
    set order {}
    while {[llength $insts]} {
        set best 0
        set best_distance -1
        set index 0
        foreach inst $insts {
            lassign [$inst getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $insts $best]
        set insts [lreplace $insts $best $best]
        lappend order $inst
        lassign [$inst getLocation] x y
    }
    return [list $order $x $y]
}

# Depth-first walk below a clock net: the flops on the net first, then the
# buffers and clock gates below it, nearest first.
proc tree_order {net x y} {
    set flops {}
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|ICG|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend children $inst [$output getNet] }
            }
        }
    }
    lassign [nearest_order $flops $x $y] order x y
    while {[llength $children]} {
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $children]} {incr index 2} {
            lassign [[lindex $children $index] getLocation] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set child [lindex $children [expr {$best + 1}]]
        set children [lreplace $children $best [expr {$best + 1}]]
        lassign [tree_order $child $x $y] below x y
        lappend order {*}$below
    }
    return [list $order $x $y]
}

# A net left without a load goes, with the buffer, inverter or tie cell that
# drives it and then with their inputs alike. Nets of ports and flop outputs
# stay. cts.tcl removes the nets listed in unloaded after its last timing
# report, since the timer of this session failed on cells removed under it
# (signal 11 in the repair that follows).
proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} return
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        incr ::restitch_removed
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unloaded $input
    }
}

# ----------------------------------------------------------------
# Order
# ----------------------------------------------------------------

set restitch_block  [ord::get_db_block]
set restitch_chains 15
set orders {}
foreach clock {core_clk hclk} {
    set port [$restitch_block findBTerm $clock]
    lassign [$port getFirstPinLocation] found x y
    dict set orders $clock [lindex [tree_order [$port getNet] $x $y] 0]
}

set scan_flops 0
foreach inst [$restitch_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set ordered [expr {[llength [dict get $orders core_clk]] + [llength [dict get $orders hclk]]}]
if {$ordered != $scan_flops} {
    error "the clock trees reach $ordered of $scan_flops scan flops"
}

set chains {}
set core  [dict get $orders core_clk]
set first 0
for {set chain 0} {$chain < $restitch_chains} {incr chain} {
    set next [expr {($chain + 1) * [llength $core] / $restitch_chains}]
    lappend chains [lrange $core $first [expr {$next - 1}]]
    set first $next
}
lappend chains [dict get $orders hclk]

# ----------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------

set restitch_removed 0
foreach inst [concat {*}$chains] {
    set input [$inst findITerm SI]
    lappend unloaded [[$input getNet] getName]
    $input disconnect
}

# The port buffers stay: a chain starts behind the buffer of its scan_in port
# and ends at the buffer of its scan_out port, where there is one.
proc port_buffer {net direction} {
    if {$direction eq "input"} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            return [[lindex $loads 0] getInst]
        }
    } else {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return [$driver getInst]
        }
    }
    return ""
}

set chain_ends {}
for {set chain 0} {$chain <= $restitch_chains} {incr chain} {
    set port   [$restitch_block findBTerm "scan_out\[$chain\]"]
    set buffer [port_buffer [$port getNet] output]
    if {$buffer ne ""} {
        set input [$buffer findITerm A]
        lappend unloaded [[$input getNet] getName]
        $input disconnect
        lappend chain_ends $input
    } else {
        lappend unloaded [[$port getNet] getName]
        $port disconnect
        lappend chain_ends $port
    }
}

set report [open $out/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "first, last"]
set chain 0
foreach members $chains {
    if {![llength $members]} {
        error "scan chain $chain has no flop"
    }
    set net [[$restitch_block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [port_buffer $net input]
    if {$buffer ne ""} {
        set net [[$buffer findITerm Y] getNet]
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $restitch_block "[$inst getName]_scan"]
            $output connect $net
        }
    }
    [lindex $chain_ends $chain] connect $net
    if {[regexp {first_stage} [[lindex $members end] getName]]} {
        error "scan chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
    }

    set clock [expr {$chain < $restitch_chains ? "core_clk" : "hclk"}]
    puts $report [format "%-6d %-9s %7d  %s, %s" $chain $clock [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain
}
close $report
puts "scan chains stitched again in tree order"

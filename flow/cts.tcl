# ----------------------------------------------------------------
# cts.tcl    Clock trees and post-tree timing repair
# ----------------------------------------------------------------

source flow/settings.tcl
source flow/reports.tcl
load_kit

set out $build/cts
file mkdir $out
file delete $out/summary.txt

read_db $build/place/$design.odb
read_constraints $sdc_func
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use $dont_use
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------
# SRAM clock gates off the tree
# ----------------------------------------------------------------

# The tree builder would put the SRAMs on a tree of their own and clock them
# early. Each SRAM clock pin has a clock gate of its own, whose clock input
# leaves the core_clk net here and joins the register tree once it is built.
set clock_net [[$block findBTerm core_clk] getNet]
set unloaded   {}
set sram_pins  {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        set gate [$driver getInst]
        if {[[$gate findITerm CLK] getNet] ne $clock_net} {
            error "the clock gate [$gate getName] of [$inst getName]/[[$iterm getMTerm] getName] is not on core_clk"
        }
        dict lappend sram_pins [$inst getName] [[$iterm getMTerm] getName]
        dict set sram_gates [$inst getName] [[$iterm getMTerm] getName] $gate
    }
}
set gate_count [llength [concat {*}[dict values $sram_pins]]]
if {$gate_count != 35} {
    error "$gate_count gated SRAM clock pins found, 35 expected"
}
dict for {sram gates} $sram_gates {
    dict for {pin gate} $gates {
        [$gate findITerm CLK] disconnect
    }
}

# ----------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------

# BUFx12 throughout, with trunks estimated on M5, whose resistance is a third
# of the platform's default clock wire. The clock gates go on a tree of their
# own, ahead of the registers, by the insertion delay of their branches. They
# are clustered in pairs at most 20 um apart: the default of four across 94 um
# left the lane port registers 60 ps early or late.
set clock_buffer BUFx12_ASAP7_75t_$vt_main
clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list [list $clock_buffer] \
    -sink_clustering_enable \
    -macro_clustering_size 2 \
    -macro_clustering_max_diameter 20 \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $out/cts.txt

# ----------------------------------------------------------------
# Clock slew at the sinks
# ----------------------------------------------------------------

# Each net whose sinks see more than the target slew at the slow corner is
# split: the half of its sinks farther from its driver gets a buffer of
# its own at their centre, fed beside the driver. The later steps balance
# the arrivals again.
proc sink_slews {} {
    set slews {}
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF"} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {![dict exists $slews $net] || $slew > [dict get $slews $net]} {
            dict set slews $net $slew
        }
    }
    return $slews
}

set slew_report [open $out/clock_slew.txt w]
set split_index 0
foreach round {1 2} {
    set splits 0
    dict for {net slew} [sink_slews] {
        if {$slew <= $clock_slew_target} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $clock_buffer} continue
        set driver [$driver getInst]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend sinks $iterm }
        }
        if {[llength $sinks] < 2} continue

        lassign [$driver getLocation] x0 y0
        set distances {}
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            lappend distances [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm]
        }
        set sinks [lmap pair [lsort -integer -decreasing -index 0 $distances] { lindex $pair 1 }]
        set far [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
        set xs 0
        set ys 0
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] x y
            incr xs $x
            incr ys $y
        }

        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "sink_slew_buffer_$split_index"]
        set output [odb::dbNet_create $block "sink_slew_clock_$split_index"]
        incr split_index
        $output setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $output
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation [expr {$xs / [llength $far]}] [expr {$ys / [llength $far]}]
        $buffer setPlacementStatus PLACED
        puts $slew_report [format "round %d  %-50s %6.1f ps  %3d sinks  %3d moved to %s" $round [$net getName] $slew \
            [llength $sinks] [llength $far] [$buffer getName]]
        incr splits
    }
    if {!$splits} break
    detailed_placement
    estimate_parasitics -placement
}
set worst 0
dict for {net slew} [sink_slews] { set worst [expr {max($worst, $slew)}] }
puts $slew_report [format "worst sink slew %.1f ps against %.1f ps" $worst $clock_slew_target]
close $slew_report

# ----------------------------------------------------------------
# Register tree against the clock gates
# ----------------------------------------------------------------

# The tree builder drives the registers without a clock gate from a tree of
# their own, which it delays to meet the gated branches, but only roughly: it
# left them 25 to 35 ps late against the mean. Most of the record and
# boundary port registers sit there. While their mean lies more than 15 ps
# from the mean of all registers, the root of that tree takes its clock one
# buffer earlier, or gets one more buffer in front.
proc clock_driver {iterm} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

set register_net  [$block findNet "[$clock_net getName]_regs"]
set register_root [[$register_net getFirstOutput] getInst]
set tree_report [open $out/register_tree.txt w]

# The tree builder hangs the register tree's delay buffers on the port net
# beside the gated tree's root buffer. Paths between the two trees then share
# no clock cell, and the derates take the whole spread of both clock paths
# from their hold and setup slack. The delay chain is fed from the root
# buffer's output instead, and the steps below take the added delay back.
set head $register_root
while {[[$head findITerm A] getNet] ne $clock_net} {
    set driver [clock_driver [$head findITerm A]]
    if {$driver eq "" || [[$driver getMaster] getName] ne $clock_buffer} {
        error "no chain of clock buffers from [$register_root getName] to the clock port"
    }
    set head $driver
}
set gated_root ""
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && $inst ne $head && [[$inst getMaster] getName] eq $clock_buffer} {
        lappend gated_root $inst
    }
}
if {[llength $gated_root] != 1} {
    error "[llength $gated_root] gated tree roots beside the register tree on [$clock_net getName]"
}
[$head findITerm A] disconnect
[$head findITerm A] connect [[$gated_root findITerm Y] getNet]
estimate_parasitics -placement
puts $tree_report "[$head getName] fed from [[[$gated_root findITerm Y] getNet] getName]"
foreach step {1 2 3 4 5 6 7 8} {
    set latencies [register_latencies core_clk means]
    set free {}
    dict for {name times} $latencies {
        set node [$block findInst $name]
        set pin  CLK
        while {1} {
            set driver [clock_driver [$node findITerm $pin]]
            if {$driver eq "" || [[$driver getMaster] getName] ne $clock_buffer} break
            if {$driver eq $register_root} {
                lappend free $name
                break
            }
            set node $driver
            set pin  A
        }
    }
    set bias [expr {[tcl::mathop::+ {*}[lmap name $free { dict get $latencies $name slow }]] / [llength $free] - [dict get $means slow]}]
    puts $tree_report [format "step %d  %5d registers on %s  %6.1f ps from the mean at the slow corner" $step [llength $free] [$register_root getName] $bias]
    if {abs($bias) <= 15} break

    set input  [$register_root findITerm A]
    set driver [clock_driver $input]
    if {$bias > 0} {
        if {$driver eq "" || [[$driver getMaster] getName] ne $clock_buffer} break
        $input disconnect
        $input connect [[$driver findITerm A] getNet]
        lappend unloaded [[[$driver findITerm Y] getNet] getName]
    } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "register_tree_buffer_$step"]
        set net    [odb::dbNet_create $block "register_tree_clock_$step"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $net
        $input disconnect
        $input connect $net
        $buffer setLocation {*}[$register_root getLocation]
        $buffer setPlacementStatus PLACED
    }
    estimate_parasitics -placement
}
close $tree_report

# ----------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------

# Buffers of the ungated core_clk tree, found from the port down to the clock
# gates and registers, with the clock arrival at their outputs and whether
# they drive registers. Dummy loads drive nothing and are left out.
proc tree_arrivals {} {
    global clock_net clock_buffer
    set arrivals {}
    set nets [list $clock_net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne $clock_buffer} continue
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                set leaf 0
                foreach load [$output getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$load isInputSignal] && [$master getName] ne $clock_buffer && ![string match ICG* [$master getName]]} { set leaf 1 }
                }
                dict set arrivals $inst [dict merge [pin_arrival "[$inst getName]/Y" core_clk] [dict create leaf $leaf]]
                lappend next $output
            }
        }
        set nets $next
    }
    return $arrivals
}

proc distance_um {inst x y} {
    global dbu
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
    return [expr {(abs($dx) + abs($dy)) / double($dbu)}]
}

# Each SRAM clock pin is driven by a BUFx12 2 um outside the macro, behind its
# clock gate, since the gate alone gives the pin's 25 fF over 300 ps of slew
# at the slow corner. The gate takes its clock from the input of the tree
# buffer whose output arrival, plus the delay of the gate and buffer, is
# nearest the mean arrival at the registers that write and read the SRAM, at
# both corners. A far tap costs 0.5 ps for each um of wire added to the tree.
# The first pass does not know the gate's delay, so three more passes correct
# each choice that missed by more than 10 ps by the error seen, and each pin
# keeps the best tap found. Gate and buffer are legalized at once, since a
# cell moved later drags the tap's wire and delays every other branch.
set arrivals [tree_arrivals]
set latencies [register_latencies core_clk means]
set targets {}
dict for {sram pins} $sram_pins {
    set talkers [sram_registers $sram $pins $latencies]
    foreach corner $corners {
        set values [lmap name $talkers { dict get $latencies $name $corner }]
        dict set targets $sram $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
}

proc join_sram {sram pin tap} {
    global block sram_gates
    set inst   [$block findInst $sram]
    set gate   [dict get $sram_gates $sram $pin]
    set name   "${sram}_${pin}_buffer"
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
        set iterm  [$inst findITerm $pin]
        set box    [$iterm getBBox]
        set gated  [$iterm getNet]
        set buffer [odb::dbInst_create $block [$tap getMaster] $name]
        set net    [odb::dbNet_create $block "${sram}_${pin}_clock"]
        $net setSigType CLOCK
        $gated setSigType CLOCK
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $gated

        set macro [$inst getBBox]
        set width [[$tap getMaster] getWidth]
        set gap   [expr {2 * [$block getDbUnitsPerMicron]}]
        set gate_width [[$gate getMaster] getWidth]
        if {[$box xCenter] - [$macro xMin] < [$macro xMax] - [$box xCenter]} {
            set x [expr {[$macro xMin] - $gap - $width}]
            set gate_x [expr {$x - $gate_width}]
        } else {
            set x [expr {[$macro xMax] + $gap}]
            set gate_x [expr {$x + $width}]
        }
        $buffer setLocation $x [$box yCenter]
        $buffer setPlacementStatus PLACED
        $gate setLocation $gate_x [$box yCenter]
        $gate setPlacementStatus PLACED
    } else {
        [$gate findITerm CLK] disconnect
    }
    [$gate findITerm CLK] connect [[$tap findITerm A] getNet]
}

set corrections {}
set best_taps {}
set report [open $out/sram_clocks.txt w]
foreach pass {1 2 3 4} {
    dict for {sram pins} $sram_pins {
        foreach pin $pins {
            set key [list $sram $pin]
            if {[dict exists $best_taps $key] && [lindex [dict get $best_taps $key] 1] <= 10} continue
            set box [[[$block findInst $sram] findITerm $pin] getBBox]
            set best ""
            dict for {buffer times} $arrivals {
                set cost [expr {0.5 * [distance_um $buffer [$box xCenter] [$box yCenter]]}]
                foreach corner $corners {
                    set predicted [dict get $arrivals $buffer $corner]
                    if {[dict exists $corrections $key]} {
                        set predicted [expr {$predicted + [dict get $corrections $key $corner]}]
                    }
                    set cost [expr {$cost + abs($predicted - [dict get $targets $sram $corner])}]
                }
                if {$best eq "" || $cost < $best_cost} {
                    set best $buffer
                    set best_cost $cost
                }
            }
            dict set taps $key $best
            join_sram $sram $pin $best
        }
    }
    detailed_placement
    estimate_parasitics -placement

    puts $report "pass $pass"
    dict for {key tap} $taps {
        lassign $key sram pin
        set arrival [pin_arrival "$sram/$pin" core_clk]
        set miss 0
        foreach corner $corners {
            dict set corrections $key $corner [expr {[dict get $arrival $corner] - [dict get $arrivals $tap $corner]}]
            set miss [expr {max($miss, abs([dict get $arrival $corner] - [dict get $targets $sram $corner]))}]
        }
        if {![dict exists $best_taps $key] || $miss < [lindex [dict get $best_taps $key] 1]} {
            dict set best_taps $key [list $tap $miss]
        }
        puts $report [format "  %-36s %-4s from %-34s slow %6.1f for %6.1f  fast %6.1f for %6.1f" $sram $pin [$tap getName] \
            [dict get $arrival slow] [dict get $targets $sram slow] [dict get $arrival fast] [dict get $targets $sram fast]]
    }
}
close $report

dict for {key best} $best_taps {
    if {[lindex $best 0] ne [dict get $taps $key]} {
        join_sram {*}$key [lindex $best 0]
    }
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------
# Port registers at the mean arrival
# ----------------------------------------------------------------

# Sign-off holds the port registers within 30 ps of the mean arrival of their
# clock on ASAP7. Each group of port registers on one clock gate or one leaf
# net that lies more than 20 ps from the mean is moved as a whole, leaving
# 10 ps for routing. An early group gets a buffer in front of its gate or its
# registers. A late group is fed from an earlier branch net of the ungated
# tree, the one whose arrival best removes its offset at both corners, at
# 0.5 ps for each um of wire: its gate, or the leaf buffer of a large group, is moved
# there, and a small group gets a buffer of its own beside it fed from there,
# since a register wired straight to an upper net sees a slow edge (over
# 90 ps at the slow corner). A late move that leaves its group further from
# the mean is taken back in the next round. A group moves at most three times
# early or twice late, and never back.
set balance_limit 20
set ports [port_registers]

# Clock buffers below a net, and flip-flops clocked below it
proc buffers_below {net} {
    global clock_buffer
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne $clock_buffer} continue
            dict set found $inst 1
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend nets $output }
        }
    }
    return $found
}

proc flops_below {net} {
    global clock_buffer
    set count 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            if {[[$inst getMaster] getName] eq $clock_buffer} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                incr count
            }
        }
    }
    return $count
}

# A late group takes its new tap from its own tree, the register tree or the
# gated one, so that its paths to its neighbours keep their common clock path.
set register_buffers [dict merge [dict create $head 1] [buffers_below [[$head findITerm Y] getNet]]]

proc group_offset {members latencies means corner} {
    set values [lmap member $members { expr {[dict get $latencies $member $corner] - [dict get $means $corner]} }]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set balance_index 0
set moved {}
set trials {}
set balance_report [open $out/port_balance.txt w]
foreach round {1 2 3 4 5 6} {
    set latencies [register_latencies core_clk means]
    set arrivals  [tree_arrivals]

    # Groups by clock gate, or by leaf net for registers without one
    set groups {}
    foreach name $ports {
        if {![dict exists $latencies $name]} continue
        set inst  [$block findInst $name]
        set clock [$inst findITerm CLK]
        set gate  ""
        set node  $inst
        while {1} {
            set driver [clock_driver [$node findITerm [expr {$node eq $inst ? "CLK" : "A"}]]]
            if {$driver eq "" || [[$driver getMaster] getName] ne $clock_buffer} {
                if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} { set gate $driver }
                break
            }
            set node $driver
        }
        set key [expr {$gate ne "" ? [list gate [$gate getName]] : [list leaf [[$clock getNet] getName]]}]
        dict lappend groups $key $name
    }

    # Late moves that left their group further from the mean go back
    set moves 0
    dict for {key trial} $trials {
        lassign $trial iterm net before members
        set after [group_offset $members $latencies $means slow]
        if {abs($after) > abs($before)} {
            $iterm disconnect
            $iterm connect $net
            dict set moved $key {1 1}
            incr moves
            puts $balance_report [format "round %d  %-60s back to %s, it had moved from %6.1f to %6.1f" \
                $round [lindex $key 1] [$net getName] $before $after]
        }
    }
    set trials {}
    if {$moves} {
        detailed_placement
        estimate_parasitics -placement
        continue
    }

    dict for {key members} $groups {
        lassign $key kind owner
        set slow [group_offset $members $latencies $means slow]
        set fast [group_offset $members $latencies $means fast]
        if {abs($slow) <= $balance_limit && abs($fast) <= $balance_limit} continue
        set late [expr {abs($slow) > $balance_limit ? $slow > 0 : $fast > 0}]
        set before [expr {[dict exists $moved $key] ? [dict get $moved $key] : {}}]
        if {[llength $before] && ([lindex $before 0] != $late || [llength $before] >= 2 + !$late)} continue

        # An early gate whose port registers are a small part of its load gets
        # the buffer behind it, for those registers alone, since a buffer in
        # front would delay all its other registers against their neighbours.
        set behind_gate 0
        if {$kind eq "gate" && !$late} {
            set gate_net [[[$block findInst $owner] findITerm GCLK] getNet]
            set behind_gate [expr {2 * [llength $members] < [flops_below $gate_net]}]
        }
        if {$kind eq "gate" && !$behind_gate} {
            set loads [list [[$block findInst $owner] findITerm CLK]]
        } else {
            set loads [lmap member $members { [$block findInst $member] findITerm CLK }]
        }

        set points [lmap iterm $loads { [$iterm getInst] getLocation }]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        set source [[lindex $loads 0] getNet]
        set rewire 0
        if {$late} {
            set driver [clock_driver [lindex $loads 0]]
            if {$driver eq "" || [[$driver getMaster] getName] ne $clock_buffer} continue
            if {$kind eq "gate"} {
                set rewire 1
            } else {
                set pin    [$driver findITerm A]
                set revert [$pin getNet]
                set driver [clock_driver $pin]
                if {[llength $loads] > 4} {
                    set loads  [list $pin]
                    set rewire 1
                }
            }
            if {$driver eq "" || ![dict exists $arrivals $driver]} continue

            # The tap whose arrival lies earlier by the group's offset
            set wanted [dict create slow [expr {[dict get $arrivals $driver slow] - $slow}] fast [expr {[dict get $arrivals $driver fast] - $fast}]]
            set best ""
            dict for {buffer times} $arrivals {
                if {[dict get $times leaf] || [dict get $times slow] >= [dict get $arrivals $driver slow]} continue
                if {[dict exists $register_buffers $buffer] != [dict exists $register_buffers $driver]} continue
                set cost [expr {0.5 * [distance_um $buffer $x $y]}]
                set miss 0
                foreach corner $corners {
                    set error [expr {abs([dict get $times $corner] - [dict get $wanted $corner])}]
                    set cost  [expr {$cost + $error}]
                    set miss  [expr {max($miss, $error)}]
                }
                if {$best eq "" || $cost < $best_cost} {
                    set best $buffer
                    set best_cost $cost
                    set best_miss $miss
                }
            }
            if {$best eq "" || $best_miss >= max(abs($slow), abs($fast))} continue
            set source [[$best findITerm Y] getNet]
        }

        if {$rewire} {
            set iterm [lindex $loads 0]
            dict set trials $key [list $iterm [$iterm getNet] $slow $members]
            $iterm disconnect
            $iterm connect $source
            set action "[[$iterm getInst] getName] from [$source getName]"
        } else {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "port_balance_buffer_$balance_index"]
            set output [odb::dbNet_create $block "port_balance_clock_$balance_index"]
            incr balance_index
            $output setSigType CLOCK
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $output
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            if {$late} {
                dict set trials $key [list [$buffer findITerm A] $revert $slow $members]
            }
            set action "behind a new buffer from [$source getName]"
        }
        dict lappend moved $key $late
        incr moves
        puts $balance_report [format "round %d  %-60s %4d registers  slow %6.1f  fast %6.1f  %s" \
            $round $owner [llength $members] $slow $fast $action]
    }
    if {!$moves} break
    detailed_placement
    estimate_parasitics -placement
}
close $balance_report


# ----------------------------------------------------------------
# Scan chains in tree order
# ----------------------------------------------------------------

source flow/scan_restitch.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------

# The budgets count from the mean clock arrival at the registers, which the
# SDC finds once the tree exists.
set ::clock_tree_built 1
read_constraints $sdc_func

report_clock_skew -setup > $out/clock_skew.txt
report_clock_latency >> $out/clock_skew.txt
timing_summary $out/summary.txt "after the tree, before repair"
set port_skew_limit 30
port_register_skew $out/summary.txt "port registers, before repair" $port_skew_limit
sram_clock_report $out/summary.txt $sram_pins

# ----------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------

repair_design
repair_timing -setup -repair_tns 100

# The SRAM inputs need 50 ps of hold at every corner, and fast-corner hold is
# checked with the same 8 ps uncertainty, so hold is repaired with a margin.
# The kit's delay cells, which the general don't-use list bars with the other
# weak cells, are let in for this: one of them replaces a chain of buffers.
# A delay cell may not take a load's setup slack below 40 ps, so that hold
# delay goes on the short branches at the end points rather than into a cone
# shared with the worst setup paths.
set delay_cells [get_lib_cells */HB*_ASAP7_75t_$vt_main]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -setup_margin 40
set_dont_use $delay_cells

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement

# ----------------------------------------------------------------
# Single port registers
# ----------------------------------------------------------------

# Clock buffers below a net, through clock buffers only, with their output
# arrivals. A register fed from one of them keeps its clock gate.
proc branch_arrivals {net} {
    global clock_buffer
    set arrivals {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne $clock_buffer} continue
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                dict set arrivals $inst [pin_arrival "[$inst getName]/Y" core_clk]
                lappend next $output
            }
        }
        set nets $next
    }
    return $arrivals
}

# The groups move by their mean, and repair moves cells after them, so a
# register at the edge of its group can still lie late. Such a register gets
# a buffer of its own beside it, in place of its leaf buffer, fed from the
# buffer behind the same gate whose arrival brings it nearest the mean at
# both corners, at 0.5 ps for each um of wire, if that gains at least 5 ps.
# The wire to that buffer is not foreseen, so two more rounds feed each new
# buffer again from the arrival that it actually saw. A leaf with more than
# two late port registers is a late group, not a straggler: buffers of their
# own for a whole group (173 on one run) loaded the tree and left the group
# later still, so such a leaf is left as it is.
set single_report [open $out/port_singles.txt w]
set single_index 0
set single_group_max 2
foreach round {1 2 3} {
    set latencies [register_latencies core_clk means]
    set late {}
    set late_on_leaf {}
    foreach name $ports {
        if {![dict exists $latencies $name]} continue
        set offset [dict create]
        foreach corner $corners {
            dict set offset $corner [expr {[dict get $latencies $name $corner] - [dict get $means $corner]}]
        }
        set worst [tcl::mathfunc::max {*}[dict values $offset]]
        if {$worst <= $balance_limit} continue
        set leaf [clock_driver [[$block findInst $name] findITerm CLK]]
        dict set late $name [list $offset $worst $leaf]
        dict incr late_on_leaf $leaf
    }

    set moves 0
    dict for {name entry} $late {
        lassign $entry offset worst leaf
        if {[dict get $late_on_leaf $leaf] > $single_group_max} {
            if {$round == 1} {
                puts $single_report [format "round %d  %-60s late with %d others on %s, left to the group" \
                    $round $name [expr {[dict get $late_on_leaf $leaf] - 1}] [expr {$leaf eq "" ? "no buffer" : [$leaf getName]}]]
            }
            continue
        }
        set inst  [$block findInst $name]
        set clock [$inst findITerm CLK]
        if {$leaf eq "" || [[$leaf getMaster] getName] ne $clock_buffer} continue
        set node $leaf
        while {1} {
            set driver [clock_driver [$node findITerm A]]
            if {$driver eq "" || [[$driver getMaster] getName] ne $clock_buffer} break
            set node $driver
        }
        set own  [string match port_single_buffer_* [$leaf getName]]
        set feed [pin_arrival "[$leaf getName]/A" core_clk]
        lassign [$inst getLocation] x y

        set best ""
        dict for {buffer times} [branch_arrivals [[$node findITerm A] getNet]] {
            if {$buffer eq $leaf} continue
            set cost [expr {0.5 * [distance_um $buffer $x $y]}]
            set miss 0
            foreach corner $corners {
                set error [expr {abs([dict get $offset $corner] + [dict get $times $corner] - [dict get $feed $corner])}]
                set cost  [expr {$cost + $error}]
                set miss  [expr {max($miss, $error)}]
            }
            if {$best eq "" || $cost < $best_cost} {
                set best $buffer
                set best_cost $cost
                set best_miss $miss
            }
        }
        if {$best eq "" || $best_miss > $worst - 5} continue
        if {$own && [clock_driver [$leaf findITerm A]] eq $best} continue

        if {$own} {
            set buffer $leaf
            [$buffer findITerm A] disconnect
        } else {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] "port_single_buffer_$single_index"]
            set output [odb::dbNet_create $block "port_single_clock_$single_index"]
            incr single_index
            $output setSigType CLOCK
            [$buffer findITerm Y] connect $output
            $clock disconnect
            $clock connect $output
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        [$buffer findITerm A] connect [[$best findITerm Y] getNet]
        incr moves
        puts $single_report [format "round %d  %-60s slow %6.1f  fast %6.1f  %s fed from %s, expected within %.1f" \
            $round $name [dict get $offset slow] [dict get $offset fast] [$buffer getName] [$best getName] $best_miss]
    }
    if {!$moves} break
    detailed_placement
    estimate_parasitics -placement
}
close $single_report
check_placement -verbose
global_connect
check_supplies

check_constraints

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

timing_summary $out/summary.txt "after repair"
port_register_skew $out/summary.txt "port registers, after repair" $port_skew_limit
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -corner slow \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/timing.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -corner fast \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/hold.txt
tee -quiet -file $out/cells.txt {report_cell_usage -verbose}

# Cells left without a load by the register tree and the new chains
foreach name [lsort -unique $unloaded] {
    remove_unloaded [$block findNet $name]
}
set summary [open $out/summary.txt a]
puts $summary [format "%-44s %6d" "cells without a load removed" $restitch_removed]
close $summary

write_db $out/$design.odb

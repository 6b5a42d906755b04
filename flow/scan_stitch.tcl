# ----------------------------------------------------------------
# scan_stitch.tcl    Stitch the scan chains by location
# ----------------------------------------------------------------

# Chains 0 to 14 share the core_clk flops in equal parts and chain 15 takes the
# hclk flops. Flops are ordered along horizontal bands, west to east and back,
# and each chain takes one run of that order. SDFH has QN only, so every chain
# inverts at each flop.

set block       [ord::get_db_block]
set core_chains 15
set band        [expr {[$block getDbUnitsPerMicron] * 6}]

# The clock port behind a flop, through clock gates and buffers.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            error "no clock port behind [$inst getName]"
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
}

proc path_key {inst} {
    global band
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc by_path {first second} {
    foreach a [path_key $first] b [path_key $second] {
        if {$a != $b} { return [expr {$a < $b ? -1 : 1}] }
    }
    return 0
}

# ----------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------

set flops [dict create core_clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend flops [clock_port $inst] $inst
}
if {[dict size $flops] != 2} {
    error "scan flops on clocks other than core_clk and hclk: [dict keys $flops]"
}

set chains {}
set core [lsort -command by_path [dict get $flops core_clk]]
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set next [expr {($chain + 1) * [llength $core] / $core_chains}]
    lappend chains [lrange $core $first [expr {$next - 1}]]
    set first $next
}
lappend chains [lsort -command by_path [dict get $flops hclk]]

# ----------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------

# Removes a net with no load, its drivers, and then their inputs alike.
proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unloaded $input
    }
}

set report [open $build/place/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "first, last"]
set chain 0
foreach members $chains {
    if {![llength $members]} {
        error "scan chain $chain has no flop"
    }
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }

    # The RTL ties scan_out low until this stitch. The buffer and tie cell
    # that held it low are left without a load, and would keep a net of the
    # port's name, so they are removed.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $net
    remove_unloaded $tie_net

    set clock [expr {$chain < $core_chains ? "core_clk" : "hclk"}]
    puts $report [format "%-6d %-9s %7d  %s, %s" $chain $clock [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain
}
close $report

# Remove the tie cells that drove the scan outputs.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

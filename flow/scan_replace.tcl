# ----------------------------------------------------------------
# scan_replace.tcl    Swap flops for their scan twins
# ----------------------------------------------------------------

# Every DFFHQN becomes the SDFH of its drive and flavour, with its scan enable
# on scan_en and its scan input left open for the stitch. The first stage of
# each synchronizer stays a plain flop. The reset synchronizers' flops keep
# their asynchronous reset, which no scan flop has.

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped   0
set unscanned {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    if {[regexp {\.first_stage(\\\[\d+\\\])?_reg$} $name]} {
        lappend unscanned $name
        continue
    }

    # odb cannot swap masters whose pins differ, so the flop is made again under its name.
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

set report [open $build/floorplan/scan_replace.txt w]
puts $report "scan flops   $swapped"
puts $report "unscanned    [llength $unscanned]"
foreach name [lsort $unscanned] {
    puts $report "  $name"
}
foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
        puts $report "  [$inst getName] (asynchronous reset)"
    }
}
close $report

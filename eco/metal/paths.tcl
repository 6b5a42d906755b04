# ----------------------------------------------------------------
# paths.tcl    Extracted timing of the metal change's paths
# ----------------------------------------------------------------

package require json

source flow/settings.tcl
load_kit

set out $build/paths
file mkdir $out

read_db $build/final/$design.odb
foreach corner $corners {
    read_spef -corner $corner $build/final/$design.spef
}
unset ::hor_flow
set ::clock_tree_built 1
read_constraints $sdc_func
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Changed pins
# ----------------------------------------------------------------

# The outputs of the spares in use and the pins that the change moved
set pins {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] || $kind in {dff tiehi tielo}} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_g* [[$iterm getNet] getName]]} { set used 1 }
    }
    if {!$used} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend pins "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
set channel [open $build/change/change.json]
set plan [json::json2dict [read $channel]]
close $channel
set reconnects {}
foreach counter {offset_errors short_blocks} {
    lappend reconnects {*}[dict get $plan counters $counter change reconnect]
}
dict for {bit change} [dict get $plan id changes] {
    lappend reconnects {*}[dict get $change reconnect]
}
foreach reconnect $reconnects {
    lappend pins "[dict get $reconnect instance]/[dict get $reconnect pin]"
}
if {[llength $pins] < 2} {
    error "found [llength $pins] changed pins"
}

# ----------------------------------------------------------------
# Slack through each pin
# ----------------------------------------------------------------

set report [open $out/paths.txt w]
puts $report "func mode, extracted parasitics, slack in ps"
puts $report [format "  %-52s %10s %10s %10s %10s" pin "setup SS" "hold SS" "setup FF" "hold FF"]
set worst [dict create]
foreach name $pins {
    set pin [get_pins $name]
    set row {}
    foreach corner $corners {
        foreach delay {max min} {
            set ends [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                lappend row none
                continue
            }
            set slack [get_property [lindex $ends 0] slack]
            lappend row [format %.1f $slack]
            if {![dict exists $worst $corner $delay] || $slack < [lindex [dict get $worst $corner $delay] 0]} {
                dict set worst $corner $delay [list $slack $name]
            }
        }
    }
    puts $report [format "  %-52s %10s %10s %10s %10s" $name {*}$row]
}
dict for {corner delays} $worst {
    dict for {delay entry} $delays {
        puts $report [format "worst %-5s %-4s %8.1f through %s" [expr {$delay eq "max" ? "setup" : "hold"}] $corner {*}$entry]
    }
}
puts $report [format "design setup WNS SS %.1f, hold WNS FF %.1f" [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min]]
close $report

# Worst setup path at SS and worst hold path at FF through the change
set detail [open $out/worst_paths.txt w]
close $detail
foreach {corner delay} {slow max fast min} {
    lassign [dict get $worst $corner $delay] slack name
    report_checks -through [get_pins $name] -path_delay $delay -corner $corner -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $out/worst_paths.txt
}

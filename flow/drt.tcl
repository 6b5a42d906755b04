# ----------------------------------------------------------------
# drt.tcl    Decap and fill, then detailed route
# ----------------------------------------------------------------

source flow/settings.tcl
load_kit

set out $build/drt
file mkdir $out

read_db $build/grt/$design.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Decap and fill
# ----------------------------------------------------------------

# Decap cells placed after routing break spacing to the wires, so every gap
# in the rows is filled here, largest cells first, and the router sees them.
# Each gap takes fill of its neighbours' threshold voltage, so every flavour
# in the design gets its own set.
set fill_masters {}
foreach vt [list $vt_main $vt_fast $vt_gate] {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${size}_ASAP7_75t_$vt
    }
}
filler_placement -prefix FILL_ $fill_masters
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------

set_thread_count 12
set_routing_layers -signal $signal_layers -clock $clock_layers
tee -variable route_log [list detailed_route \
    -output_drc           $out/drc.rpt \
    -output_maze          $out/maze.log \
    -drc_report_iter_step 10 \
    -verbose 1]

# The kit's technology LEF has no antenna rules, so a violation here means
# that the rules were changed.
if {[check_antennas -report_file $out/antennas.txt]} {
    error "antenna violations after detailed route"
}

write_db $out/$design.odb

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

# Markers left after the last iteration, from the router's report, which
# holds one "violation type" line for each, and the router's totals
set markers 0
if {[file exists $out/drc.rpt]} {
    set report [open $out/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
set wire_length [lindex [regexp -all -nocase -inline {Total wire length = ([0-9.]+) um} $route_log] end]
set vias        [lindex [regexp -all -nocase -inline {Total number of vias = (\d+)} $route_log] end]
if {$wire_length eq "" || $vias eq ""} {
    error "no wire length or via count in the router's log"
}
set summary [open $out/summary.txt w]
puts $summary [format "%-28s %10d" "DRC markers"             $markers]
puts $summary [format "%-28s %10.0f" "signal wire length (um)" $wire_length]
puts $summary [format "%-28s %10d" "vias"                    $vias]
close $summary

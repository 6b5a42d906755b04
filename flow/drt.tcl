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

set_thread_count 8
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
    -output_drc           $out/drc.rpt \
    -output_maze          $out/maze.log \
    -drc_report_iter_step 10 \
    -verbose 1

# The kit's technology LEF has no antenna rules, so a violation here means
# that the rules were changed.
if {[check_antennas -report_file $out/antennas.txt]} {
    error "antenna violations after detailed route"
}

write_db $out/$design.odb

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

# The router's report holds one "violation type" line for each marker left.
set markers 0
if {[file exists $out/drc.rpt]} {
    set report [open $out/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
set summary [open $out/summary.txt w]
puts $summary [format "%-28s %10d" "DRC markers"           $markers]
close $summary

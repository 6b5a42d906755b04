# ----------------------------------------------------------------
# gds.tcl    GDS of the final layout, streamed by KLayout
# ----------------------------------------------------------------

# Run with tclsh from the repository root.

source flow/settings.tcl

set out $build/final
file mkdir $build/gds

# ----------------------------------------------------------------
# Technology file
# ----------------------------------------------------------------

# The platform's technology file keeps its layer map. Its LEF list is replaced
# by the kit's LEFs with absolute paths, SRAM abstracts included: KLayout takes
# relative paths from the DEF's folder, and a DEF streamed from elsewhere
# loses its vias with only a warning.
set template [open $platform/KLayout/asap7.lyt]
set text [read $template]
close $template

set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set entries [join [lmap lef $lefs { string cat "<lef-files>[file normalize $lef]</lef-files>" }] ""]
if {![regsub {<lef-files>.*?</lef-files>} $text $entries text]} {
    error "no LEF list in $platform/KLayout/asap7.lyt"
}
regsub {<base-path>.*?</base-path>} $text "<base-path>$platform/KLayout/</base-path>" text

set lyt $build/gds/$design.lyt
set file [open $lyt w]
puts -nonewline $file $text
close $file

# ----------------------------------------------------------------
# Stream
# ----------------------------------------------------------------

# The SRAM masters have no layout in the kit, so their cells stay empty and
# sign-off takes them as black boxes.
set cell_gds [lmap vt [list $vt_main $vt_fast $vt_gate] { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fake.*}

set log $build/gds/stream.log
exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=[file normalize $out/$design.def] \
    -rd in_files=[join [lmap gds $cell_gds { file normalize $gds }] " "] \
    -rd seal_file= \
    -rd out_file=[file normalize $out/$design.gds] \
    -rd tech_file=[file normalize $lyt] \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py > $log 2>@1

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

# KLayout reports a missing LEF or via only as a warning, so any warning of
# the DEF reader stops the stage, except three that every run gives: the DEF's
# units against the layout's finer grid, the notch's routing blockages, which
# have no layer in the map and belong in no GDS, and the empty SRAM cells.
set file [open $log]
set text [read $file]
close $file
set expected {
    {*DEF UNITS does not match reader DBU*}
    {*purpose 'BLK' - layer is ignored*}
    {*Matches GDS_ALLOW_EMPTY*}
}
set warnings [regexp -all -line -inline {^.*(?:[Ww]arning|ERROR).*$} $text]
foreach pattern $expected {
    set warnings [lsearch -all -inline -not $warnings $pattern]
}
if {[llength $warnings]} {
    error "streaming $design.gds: [join $warnings \n]"
}

# ----------------------------------------------------------------
# synth.tcl    Yosys synthesis of the hor level
# ----------------------------------------------------------------

source flow/settings.tcl
yosys -import
package require json

set out $build/synth
file mkdir $out

# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------

set main_libs  [kit_libraries SS $vt_main]
set flop_lib   [lindex $main_libs end]
set gate_lib   [lindex [kit_libraries SS $vt_gate] end]

foreach lib [concat $main_libs [list $gate_lib] $macro_libs] {
    read_liberty -lib $lib
}

# ----------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------

set rtl_files $::env(HOR_RTL)
set parameters {}
if {[info exists ::env(PATTERNS)] && $::env(PATTERNS) ne ""} {
    lappend parameters -G PATTERNS=$::env(PATTERNS)
}
read_slang {*}$rtl_files --top $design --keep-hierarchy --threads 4 {*}$parameters
hierarchy -check -top $design

# The reset synchronizer's port stage equals its core stage, so synthesis would
# merge the two and hang the port gates on the core reset tree. Its flops are kept.
yosys proc
setattr -set keep 1 {hor_reset_sync*/t:$*dff*}

# ----------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------

# The hierarchy stays, so that equal registers of the lanes are not merged and
# cells can be counted by unit. ABC runs once, on the kit's cells, below.
# The coarse steps of synth, but memories are not widened: merging two words
# of a small register array into one wide word renames its flops, which then
# no longer match the RTL's registers.
synth -top $design -noabc -run begin:coarse
foreach command {
    proc check opt_expr opt_clean check {opt -nodffe -nosdff} fsm opt wreduce peepopt opt_clean
    alumacc share opt {memory -nomap -nowiden} opt_clean
} {
    yosys {*}$command
}
opt -purge
synth -top $design -noabc -run fine:check

# Each flop takes the name of the RTL register bit that it drives.
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_DLATCH*}
opt -purge

# ----------------------------------------------------------------
# Flops
# ----------------------------------------------------------------

set avoid [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
dfflibmap -liberty $flop_lib {*}$avoid
opt

# ----------------------------------------------------------------
# Logic
# ----------------------------------------------------------------

# No adder map: ABC maps the generic adders, for delay, against a target of
# one core_clk period (ps).
setundef -zero
set abc_libs  [concat {*}[lmap lib [lrange $main_libs 0 end-1] { list -liberty $lib }]]
set abc_flow  "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -D 1176 -script $abc_flow {*}$abc_libs {*}$avoid

# ----------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------

# Each instance has its own module, named TYPE$hor.PATH. A unit is a module
# whose path lies inside no other module's path.
set modules {}
foreach name [split [string trim [tee -q -s result.string select -list-mod *]] \n] {
    if {[regexp {^\\?([^$]+)\$[^.]+\.(.+)$} $name -> type path]} {
        dict set modules $path $type
    }
}
set units {}
dict for {path type} $modules {
    set nested 0
    foreach other [dict keys $modules] {
        if {[string first "$other." $path] == 0} { set nested 1 }
    }
    if {!$nested} { dict set units $path $type }
}

flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer A Y

# ----------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------

# Flattening prefixes each cell with the path of its instance, after $flatten\\ for
# the cells that have no RTL name.
set stat_libs [concat {*}[lmap lib [concat $main_libs [list $gate_lib] $macro_libs] { list -liberty $lib }]]
set text [tee -q -s result.string stat -hierarchy -json {*}$stat_libs]
set stat [json::json2dict [string range $text [string first "\n\{" $text] end]]
set types [dict get $stat design num_cells_by_type]

set tally {}
dict for {type figures} $types {
    set each [expr {[dict get $figures area] / [dict get $figures count]}]
    foreach cell [split [string trim [tee -q -s result.string select -list $design/t:$type]] \n] {
        regsub {^[^/]+/(\$flatten\\)?} $cell {} name
        set unit "$design (own cells)"
        dict for {path unit_type} $units {
            if {[string first "$path." $name] == 0} { set unit $unit_type }
        }
        dict lappend tally $unit $each
    }
}

set report [open $out/cells_by_unit.txt w]
puts $report [format "%-20s %9s %9s %12s" unit instances cells area_um2]
foreach unit [lsort [dict keys $tally]] {
    set instances [llength [lsearch -all [dict values $units] $unit]]
    set areas [dict get $tally $unit]
    puts $report [format "%-20s %9d %9d %12.1f" $unit [expr {max($instances, 1)}] [llength $areas] [tcl::mathop::+ {*}$areas]]
}
puts $report [format "%-20s %9s %9d %12.1f" total "" [dict get $stat design num_cells count] [dict get $stat design num_cells area]]
close $report

tee -o $out/check.txt check -assert -mapped
tee -q -o $out/stat.txt stat {*}$stat_libs
write_verilog -noexpr -nohex -nodec $out/$design.v

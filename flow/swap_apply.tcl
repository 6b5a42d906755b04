# ----------------------------------------------------------------
# swap_apply.tcl    Threshold swaps on a fresh routed database
# ----------------------------------------------------------------

source flow/settings.tcl
source flow/rvt.tcl
load_kit
read_rvt_libraries

set out $build/swap
read_db $build/fix/$design.odb
set block [ord::get_db_block]

set file [open $out/swaps.txt]
set swapped 0
foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line name twin
    set inst [$block findInst $name]

    # The list holds the timer's names, in which the database escapes brackets
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ {\[} ] {\]}} $name]]
    }
    if {$inst eq "NULL"} {
        error "swap of $name: no such instance"
    }
    if {![$inst swapMaster [[ord::get_db] findMaster $twin]]} {
        error "swap of $name to $twin failed"
    }
    incr swapped
}
close $file

write_db $out/$design.odb
puts "swapped $swapped cells"

# ----------------------------------------------------------------
# check_vt_mix.tcl    Threshold-voltage mix of the standard cells
# ----------------------------------------------------------------

# Usage: HOR_ODB=FILE openroad -exit scripts/check_vt_mix.tcl

set odb $::env(HOR_ODB)
read_db $odb
set block [ord::get_db_block]

set slvt_limit 0.28            ;# the specification's SLVT limit
set flavours   [dict create R RVT L LVT SL SLVT]
set counts     [dict create RVT 0 LVT 0 SLVT 0]
set unknown    {}
set failures   0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL vt_mix: $message"
}

# ----------------------------------------------------------------
# Cells by flavour
# ----------------------------------------------------------------

# Taps (CORE WELLTAP), decaps and fillers (CORE SPACER) are left out. They
# hold no logic, the taps follow the row layout, and the fill stage gives each
# gap the flavour of its neighbours, so counting them would move the share
# with the layout and not with the netlist.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> suffix]} {
        dict incr counts [dict get $flavours $suffix]
    } else {
        dict incr unknown [$master getName]
    }
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {master number} $unknown {
    fail "$number cells of $master, whose name gives no flavour"
}
if {$cells == 0} {
    fail "no standard cells in $odb"
    exit 1
}

# ----------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------

puts [format "%-8s %8s %8s" flavour cells share]
dict for {flavour number} $counts {
    puts [format "%-8s %8d %7.2f%%" $flavour $number [expr {100.0 * $number / $cells}]]
}
puts [format "%-8s %8d" total $cells]

set share [expr {double([dict get $counts SLVT]) / $cells}]
if {$share > $slvt_limit} {
    fail [format "SLVT is %.2f%% of %d cells, above %.0f%%" [expr {100 * $share}] $cells [expr {100 * $slvt_limit}]]
}
if {$failures} {
    exit 1
}
puts [format "PASS vt_mix: SLVT is %.2f%% of %d cells, at most %.0f%%" [expr {100 * $share}] $cells [expr {100 * $slvt_limit}]]

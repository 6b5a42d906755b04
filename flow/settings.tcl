# ----------------------------------------------------------------
# settings.tcl    Kit paths, corners and layers of the flow
# ----------------------------------------------------------------

# The Yosys and OpenROAD stages both source this file from the repository root.

# ----------------------------------------------------------------
# Design and build folders
# ----------------------------------------------------------------

set design     hor
set build      [expr {[info exists ::env(HOR_BUILD)] ? $::env(HOR_BUILD) : "build/flow"}]
set sdc_func   [expr {[info exists ::env(HOR_SDC)] ? $::env(HOR_SDC) : "constraints/hor_func.sdc"}]
set threads    8

# The functional SDC reads this to leave scan_en free, so that shift paths get
# hold repair, and to bound scan_en by the shift period instead.
set ::hor_flow 1

# ----------------------------------------------------------------
# Kit
# ----------------------------------------------------------------

set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef

set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs  [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]

set macro_masters {fakeregfile_128x64 fakeram7_64x256 fakeram_32x46}
set macro_lefs    [lmap master $macro_masters { string cat $lef_dir/$master.lef }]
set macro_libs    [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

# ----------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------

# LVT is the main flavour and SLVT serves repair only. The RVT library is read for
# the clock gate that the wrapper instantiates by name (ICGx1_ASAP7_75t_R).
set vt_main    L
set vt_fast    SL
set vt_gate    R
set slvt_max_fraction 0.28

# ----------------------------------------------------------------
# Corners
# ----------------------------------------------------------------

# Corner tags are the kit's: SS 0.63 V 100 C for setup, FF 0.77 V 25 C for hold.
# The SRAM masters have one typical view, which serves both corners.
set corners    {slow fast}
set corner_tag [dict create slow SS fast FF]

proc kit_libraries {tag vt} {
    global lib_dir
    set libs {}
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib.gz]
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    return $libs
}

# Only the newest release of a group is read where the kit ships two.
proc corner_libraries {corner} {
    global corner_tag vt_main vt_fast vt_gate lib_dir macro_libs
    set tag  [dict get $corner_tag $corner]
    set libs {}
    foreach vt [list $vt_main $vt_fast] {
        foreach file [kit_libraries $tag $vt] {
            set group [lindex [split [file tail $file] _] 1]
            dict set libs $vt,$group $file
        }
    }
    dict set libs gate [lindex [kit_libraries $tag $vt_gate] end]
    return [concat [dict values $libs] $macro_libs]
}

# ----------------------------------------------------------------
# Cells
# ----------------------------------------------------------------

# DFFHQx4 has no scan twin, so flops are mapped to DFFHQN and swapped for SDFH.
set dont_use   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_R}
set tie_high   {TIEHIx1_ASAP7_75t_L H}
set tie_low    {TIELOx1_ASAP7_75t_L L}
set port_buffer     BUFx2_ASAP7_75t_L
set tap_master      TAPCELL_ASAP7_75t_L
set scan_flop       SDFHx1_ASAP7_75t_L
set tap_distance    25

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------

# Starting utilization of the L-shaped core by cells and macros, and the notch
# at the northeast corner as fractions of the side of the bounding square. The
# placed design must stay below utilization_max to route.
set utilization     0.52
set die_side        177.12
set notch_width     0.40
set notch_depth     0.35
set core_margin     1.08
set utilization_max 0.70

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------

# Sink slew target on the placement estimate. Sign-off allows 60 ps of
# clock slew at TT, and the last routed run read it 6% higher at SS and 28%
# higher extracted than estimated (62.5 against 48.7 ps on the worst leaf),
# so 54 ps at TT, 10% inside the limit, is 45 ps here.
set clock_slew_target 45.0

# ----------------------------------------------------------------
# Layers
# ----------------------------------------------------------------

set signal_layers   M2-M7
set clock_layers    M4-M7
set top_layer       M7
set block_layers    {M1 M2 M3 M4 M5 M6 M7}
set layer_adjustment 0.25

# ----------------------------------------------------------------
# OpenROAD session
# ----------------------------------------------------------------

# Reading a standard-cell Liberty first keeps the session's units in ps and fF.
proc load_kit {} {
    global tech_lef cell_lefs macro_lefs corners threads
    set_thread_count $threads
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Each warning while the SDC is read is taken as a constraint that matches nothing.
proc read_constraints {file} {
    tee -variable text [list source $file]
    set warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $text]
    if {$warnings} {
        error "$file: $warnings warnings while reading constraints"
    }
}

# The flow stops on an endpoint without a constraint, an unclocked register or a loop.
proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "check_setup found unconstrained or unclocked logic"
    }
}

# Every supply pin of every instance must be on a supply net.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                incr open
                if {$open <= 10} { puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} {
        error "$open supply pins are not on a supply net"
    }
}

# Every macro must be fixed, on the manufacturing grid, inside the core, out of
# the notch and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set grid  [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core  [$block getCoreArea]
    set notch {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { lappend notch [$blockage getBBox] }
    }

    set illegal 0
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set faults {}
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "is not fixed"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "lies outside the core"
        }
        foreach other [concat $notch $placed] {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                lappend faults "overlaps the notch or another macro"
            }
        }
        foreach fault $faults {
            incr illegal
            puts "illegal macro [$inst getName]: $fault"
        }
        lappend placed $box
    }
    if {$illegal} {
        error "$illegal macro placement faults"
    }
}

proc set_wire_parasitics {} {
    global platform
    source $platform/setRC.tcl
    # M5 carries the clock trunks, at 19 ohm/um against the platform's 51.
    set_wire_rc -clock -layer M5
}

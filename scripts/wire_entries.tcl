# ----------------------------------------------------------------
# wire_entries.tcl    Wires of two databases in comparable form
# ----------------------------------------------------------------

proc open_block {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "$path holds no design"
    }
    return [$chip getBlock]
}

# ----------------------------------------------------------------
# Wire encoding by name
# ----------------------------------------------------------------

# Every entry of a wire, with layers, vias, rules and pins by name in place
# of the database's object numbers, so that two databases can be compared.
proc object_names {block} {
    set tech  [[$block getDataBase] getTech]
    set names [dict create]
    foreach layer [$tech getLayers] {
        dict set names layer [$layer getId] [$layer getName]
    }
    foreach via [$tech getVias] {
        dict set names tech_via [$via getId] [$via getName]
    }
    foreach via [$block getVias] {
        dict set names block_via [$via getId] [$via getName]
    }
    foreach {kind rules} [list tech_rule [$tech getNonDefaultRules] block_rule [$block getNonDefaultRules]] {
        foreach rule $rules {
            foreach layer [$tech getLayers] {
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule ne "NULL"} {
                    dict set names $kind [$layer_rule getId] "[$rule getName]/[$layer getName]"
                }
            }
        }
    }
    return $names
}

proc named {names kind id} {
    if {![dict exists $names $kind $id]} {
        error "no $kind numbered $id"
    }
    return [dict get $names $kind $id]
}

proc wire_entries {block names net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set entries {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        set opcode [$wire getOpcode $index]
        set data   [$wire getData $index]
        switch [expr {$opcode & 0x1f}] {
            0       { set data [named $names layer $data] }
            3       { set data [named $names [expr {$opcode & 0x80 ? "block_rule" : "tech_rule"}] $data] }
            7       { set data [named $names block_via $data] }
            8       { set data [named $names tech_via $data] }
            9       { set data [[odb::dbITerm_getITerm $block $data] getName] }
            10      { set data [[odb::dbBTerm_getBTerm $block $data] getName] }
        }
        lappend entries "$opcode $data"
    }
    return $entries
}

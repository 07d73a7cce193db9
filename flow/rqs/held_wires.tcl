# ============================================================================
# held_wires.tcl: clock wires kept through a route
# ============================================================================

# The routers move every wire that they can reach, the clock trunks and
# leaves too, whatever their wire type or dont_touch. A held net is made
# special for the route, with its wires copied as special shapes, which both
# routers keep as they keep the grid. Its own wires are detached meanwhile
# and attached again afterwards. Its guides from an earlier global route
# are cleared, since the detailed router rejects guides of a special net
# (DRT-0218). Its pins are made special too, as a DEF would give them, and
# lose the access points of the earlier route, which crashed the router
# when it wrote the new ones back.
proc hold_wires {nets} {
    set held {}
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [odb::dbWirePathShape_shape_get $shape]
                if {[$box isVia]} {
                    lassign [$box getViaXY] x y
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getVia]
                    }
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$box getTechLayer] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
            }
        }
        $wire detach
        $net clearGuides
        $net setSpecial
        foreach iterm [$net getITerms] {
            $iterm setSpecial
            $iterm clearPrefAccessPoints
        }
        lappend held [list $net $wire $swire [$wire length]]
    }
    return $held
}

proc release_wires {held} {
    set moved 0
    foreach entry $held {
        lassign $entry net wire swire length
        if {[$net getWire] ne "NULL"} {
            error "held_wires: [$net getName] was routed while held"
        }
        odb::dbSWire_destroy $swire
        $net clearSpecial
        foreach iterm [$net getITerms] {
            $iterm clearSpecial
        }
        $wire attach $net
        if {[$wire length] != $length} {
            incr moved
        }
    }
    if {$moved > 0} {
        error "held_wires: $moved held nets changed length"
    }
    puts "held nets released: [llength $held]"
}

# Clock nets with a wire and no pin on a cell in the changed dict
proc clock_nets_to_hold {block changed} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        set kept 1
        foreach iterm [$net getITerms] {
            if {[dict exists $changed [[$iterm getInst] getName]]} {
                set kept 0
                break
            }
        }
        if {$kept} {
            lappend nets $net
        }
    }
    return $nets
}

# ============================================================================
# scan.tcl: scan flop swap and chain stitching by placement
# ============================================================================

# ============================================================================
# Netlist helpers
# ============================================================================

proc scan_is_buffer {inst} {
    string match BUFx* [[$inst getMaster] getName]
}

# Net that a scan input port reaches, past its port buffer if it has one
proc scan_input_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan: no net on port $port"
    }
    set net   [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# Pin that a scan output port is driven from: its port buffer's input, or
# the port itself
proc scan_output_sink {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan: no net on port $port"
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [scan_is_buffer [$driver getInst]]} {
        return [[$driver getInst] findITerm A]
    }
    return $bterm
}

# Remove the buffers and ties that drive nothing any more
proc scan_sweep {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set driver [$net getFirstOutput]
    set inputs {}
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {![string match BUFx* $name] && ![string match TIE* $name]} return
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        scan_sweep $input
    }
}

# Port name of the clock that reaches a pin through buffers, inverters and
# clock gates
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $name] || [string match INV* $name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan: no clock port behind [[$iterm getInst] getName]"
}

# Flop that a synchroniser's first stage feeds, directly or through
# buffers and inverters
proc scan_next_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set name [[$load getMaster] getName]
            if {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $load
            } elseif {[string match BUF* $name] || [string match INV* $name]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan: first stage [$inst getName] feeds [llength $found] flops"
    }
    return [lindex $found 0]
}

# ============================================================================
# Flop swap
# ============================================================================

# Every DFFHQN becomes the SDFH of the same drive and threshold flavour,
# with SE on scan_en. SI stays open until the chains are stitched.
proc scan_swap_flops {} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [scan_input_net $block scan_en]

    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regsub {^DFFHQN(x[0-9]+_)} $master_name {SDFH\1} twin_name]} continue
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "scan: no master $twin_name"
        }

        set name     [$inst getName]
        set location [$inst getLocation]
        set orient   [$inst getOrient]
        set status   [$inst getPlacementStatus]
        set nets     {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $twin $name]
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped to SDFH, SE on [$enable getName]"
    return $count
}

# ============================================================================
# Chain stitching
# ============================================================================

# Stitches the chains of each clock domain along a serpentine over the
# placed flops. domains maps a clock port to its chain numbers, for example
# {clk {0 1 2 3} ring_clk {4}}. A synchroniser's first stage is always
# followed by its own second stage, so that it feeds nothing else.
proc scan_stitch_chains {domains chain_file {first_stage *.stage1*}} {
    set block [ord::get_db_block]

    # Flops by clock domain
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [scan_clock_root [$inst findITerm CLK]]
        if {![dict exists $domains $clock]} {
            error "scan: [$inst getName] is clocked by $clock, which has no chain"
        }
        dict lappend flops $clock $inst
    }

    # Band height for the serpentine, about sqrt(2 A / N)
    set core      [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    set chains {}
    dict for {clock numbers} $domains {
        if {![dict exists $flops $clock]} {
            error "scan: no flops in domain $clock"
        }

        # Units of one flop, or a first stage with its second stage
        set members [dict get $flops $clock]
        set second_stages {}
        set pairs {}
        foreach inst $members {
            if {[string match $first_stage [$inst getName]]} {
                set next [scan_next_stage $inst]
                dict set pairs $inst $next
                lappend second_stages $next
            }
        }
        puts "scan: $clock domain, [llength $members] flops, [dict size $pairs] synchronisers"
        set band [expr {max(1, round(sqrt(2 * $core_area / [llength $members]) / $row_height)) * $row_height}]
        # Flops behind one clock gate stay together, so that a shift path
        # rarely joins two branches of the tree, whose skew would need hold
        # buffers. Gates follow the serpentine by their centroids.
        set units {}
        set centroids {}
        foreach inst $members {
            if {$inst in $second_stages} continue
            lassign [$inst getLocation] x y
            set row [expr {int($y / $band)}]
            set key [expr {$row % 2 ? -$x : $x}]
            set unit [list $inst]
            if {[dict exists $pairs $inst]} {
                lappend unit [dict get $pairs $inst]
            }
            set branch [[[$inst findITerm CLK] getNet] getName]
            lappend units [list $row $key $unit $branch]
            dict lappend centroids $branch [list $x $y]
        }
        set ranked {}
        dict for {branch points} $centroids {
            set sum_x 0.0
            set sum_y 0.0
            foreach point $points {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
            }
            set x   [expr {$sum_x / [llength $points]}]
            set row [expr {int($sum_y / [llength $points] / $band)}]
            lappend ranked [list $branch $row [expr {$row % 2 ? -$x : $x}]]
        }
        set rank [scan_rank $ranked]
        set ordered {}
        foreach entry $units {
            lappend ordered [linsert $entry end [dict get $rank [lindex $entry 3]]]
        }
        set units [lsort -integer -index 1 $ordered]
        # lsort is stable, so this keeps the order along each band and gate
        set units [lsort -integer -index 0 $units]
        set units [lsort -integer -index 4 $units]

        # Contiguous cuts of near equal length
        set left [llength $members]
        set chains_left [llength $numbers]
        set chain {}
        foreach entry $units {
            set unit [lindex $entry 2]
            lappend chain {*}$unit
            set target [expr {($left + $chains_left - 1) / $chains_left}]
            if {[llength $chain] >= $target && $chains_left > 1} {
                lappend chains [lindex $numbers end-[expr {$chains_left - 1}]] $clock $chain
                set left [expr {$left - [llength $chain]}]
                incr chains_left -1
                set chain {}
            }
        }
        lappend chains [lindex $numbers end] $clock $chain
    }

    scan_connect $block $chains $chain_file
}

# Connects each chain from scan_in through SI and QN to scan_out and lists
# it in the chain file. chains is a flat list of number, clock and flops.
proc scan_connect {block chains chain_file} {
    set report [open $chain_file w]
    foreach {number clock chain} $chains {
        set previous [scan_input_net $block scan_in\[$number\]]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block [$inst getName]_scan]
            }
            set previous [$output getNet]
        }

        set sink [scan_output_sink $block scan_out\[$number\]]
        set tie  [$sink getNet]
        $sink disconnect
        $sink connect $previous
        if {$tie ne "NULL"} {
            scan_sweep $tie
        }

        puts "scan: chain $number on $clock, [llength $chain] flops"
        puts $report "chain $number $clock [llength $chain]"
        foreach inst $chain {
            puts $report "    [string map [list \\ {}] [$inst getName]]"
        }
    }
    close $report
}

# Ranks of entries {name band position}: by band, then by position along it
proc scan_rank {entries} {
    set entries [lsort -real -index 2 $entries]
    set entries [lsort -integer -index 1 $entries]
    set rank {}
    foreach entry $entries {
        dict set rank [lindex $entry 0] [dict size $rank]
    }
    return $rank
}

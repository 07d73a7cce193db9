# ============================================================================
# scan_loops.tcl: top scan chains that start and end at one hub
# ============================================================================

# The top's chain pins stand in one channel, so each chain leaves from the
# hub at the channel's mouth, runs out through its wedge of the spine and
# comes back beside itself. Needs the helpers of flow/common/scan.tcl.

# Units of one flop, or a synchroniser's first stage with its second stage
proc scan_loop_units {members first_stage} {
    set second_stages {}
    set pairs {}
    foreach inst $members {
        if {[string match $first_stage [$inst getName]]} {
            set next [scan_next_stage $inst]
            dict set pairs $inst $next
            lappend second_stages $next
        }
    }
    set units {}
    foreach inst $members {
        if {$inst in $second_stages} continue
        set unit [list $inst]
        if {[dict exists $pairs $inst]} {
            lappend unit [dict get $pairs $inst]
        }
        lappend units $unit
    }
    puts "scan: [llength $members] flops, [dict size $pairs] synchronisers"
    return $units
}

# Orders one wedge: rings of equal distance from the hub, each crossed in
# alternate directions, and flops behind one clock gate kept together. The
# chain then takes every second unit on the way out and the others on the
# way back, so both of its ends lie next to the hub.
proc scan_loop_order {units hub_x hub_y band} {
    set entries {}
    set centroids {}
    foreach unit $units {
        set inst [lindex $unit 0]
        lassign [$inst getLocation] x y
        set dx [expr {$x - $hub_x}]
        set dy [expr {$y - $hub_y}]
        set ring  [expr {int(hypot($dx, $dy) / $band)}]
        set angle [expr {atan2($dy, $dx)}]
        set branch [[[$inst findITerm CLK] getNet] getName]
        lappend entries [list $ring [expr {$ring % 2 ? -$angle : $angle}] $unit $branch]
        dict lappend centroids $branch [list $dx $dy]
    }

    set ranked {}
    dict for {branch points} $centroids {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set dx    [expr {$sum_x / [llength $points]}]
        set dy    [expr {$sum_y / [llength $points]}]
        set ring  [expr {int(hypot($dx, $dy) / $band)}]
        set angle [expr {atan2($dy, $dx)}]
        lappend ranked [list $branch $ring [expr {$ring % 2 ? -$angle : $angle}]]
    }
    set rank [scan_rank $ranked]

    set keyed {}
    foreach entry $entries {
        lappend keyed [linsert $entry end [dict get $rank [lindex $entry 3]]]
    }
    # lsort is stable, so each key keeps the order of the ones before it
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set keyed [lsort -integer -index 4 $keyed]

    set out  {}
    set back {}
    set index 0
    foreach entry $keyed {
        if {$index % 2} {
            set back [linsert $back 0 [lindex $entry 2]]
        } else {
            lappend out [lindex $entry 2]
        }
        incr index
    }
    set chain {}
    foreach unit [concat $out $back] {
        lappend chain {*}$unit
    }
    return $chain
}

# domains maps a clock port to its chain numbers, for example
# {clk {0 1 2 3} ring_clk {4}}. Each domain's flops are cut into wedges of
# near equal count by their angle seen from the hub.
proc scan_stitch_loops {domains chain_file first_stage hub_x hub_y} {
    set block [ord::get_db_block]
    set hub_x [ord::microns_to_dbu $hub_x]
    set hub_y [ord::microns_to_dbu $hub_y]
    set band  [ord::microns_to_dbu 6.0]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [scan_clock_root [$inst findITerm CLK]]
        if {![dict exists $domains $clock]} {
            error "scan: [$inst getName] is clocked by $clock, which has no chain"
        }
        dict lappend flops $clock $inst
    }

    set chains {}
    dict for {clock numbers} $domains {
        if {![dict exists $flops $clock]} {
            error "scan: no flops in domain $clock"
        }
        puts -nonewline "scan: $clock domain, "
        set units [scan_loop_units [dict get $flops $clock] $first_stage]

        set by_angle {}
        foreach unit $units {
            lassign [[lindex $unit 0] getLocation] x y
            lappend by_angle [list [expr {atan2($y - $hub_y, $x - $hub_x)}] $unit]
        }
        set by_angle [lsort -real -index 0 $by_angle]

        set left [llength [dict get $flops $clock]]
        set chains_left [llength $numbers]
        set wedge {}
        set size 0
        foreach entry $by_angle {
            set unit [lindex $entry 1]
            lappend wedge $unit
            incr size [llength $unit]
            set target [expr {($left + $chains_left - 1) / $chains_left}]
            if {$size >= $target && $chains_left > 1} {
                lappend chains [lindex $numbers end-[expr {$chains_left - 1}]] $clock \
                    [scan_loop_order $wedge $hub_x $hub_y $band]
                set left [expr {$left - $size}]
                incr chains_left -1
                set wedge {}
                set size 0
            }
        }
        lappend chains [lindex $numbers end] $clock [scan_loop_order $wedge $hub_x $hub_y $band]
    }

    scan_connect $block $chains $chain_file

    # A chain's last flop may drive functional loads too, whose buffering
    # then carries the scan_out branch: chain 1's end reached its pin through
    # nine wire buffers and missed by 63.8 ps. Its own buffer beside the flop
    # splits the branch off.
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
    foreach {number clock chain} $chains {
        set sink [scan_output_sink $block scan_out\[$number\]]
        set net  [$sink getNet]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 1 && [llength [$net getBTerms]] == 0} continue
        set buffer [odb::dbInst_create $block $master scanbuf_out_$number]
        set branch [odb::dbNet_create $block scan_out_branch_$number]
        $sink disconnect
        $sink connect $branch
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setLocation {*}[[lindex $chain end] getLocation]
        $buffer setPlacementStatus PLACED
        puts "scan: chain $number ends on a net of $loads loads, buffered for scan_out\[$number\]"
    }

    # The buffer that drives a scan_out pin came from the RTL's tie-off, not
    # from buffer_ports, so it was not held at its pin and global placement
    # left it anywhere: chain 1's ran through it far from both ends. It
    # moves to its pin, as the port buffers do.
    foreach {number clock chain} $chains {
        set sink [scan_output_sink $block scan_out\[$number\]]
        # A port with no buffer needs no move
        if {[catch {$sink getInst} port_buffer]} continue
        place_at_pin $port_buffer [$block findBTerm scan_out\[$number\]]
        $port_buffer setPlacementStatus PLACED
    }

    # How far each chain's ends lie from the hub
    foreach {number clock chain} $chains {
        lassign [[lindex $chain 0] getLocation] first_x first_y
        lassign [[lindex $chain end] getLocation] last_x last_y
        puts [format "scan: chain %d ends %.1f and %.1f um from the hub" $number \
            [ord::dbu_to_microns [expr {abs($first_x - $hub_x) + abs($first_y - $hub_y)}]] \
            [ord::dbu_to_microns [expr {abs($last_x - $hub_x) + abs($last_y - $hub_y)}]]]
    }
}

# Puts an instance on its port's pin, kept inside the core
proc place_at_pin {inst bterm} {
    set core   [[ord::get_db_block] getCoreArea]
    set pin    [[lindex [$bterm getBPins] 0] getBBox]
    set master [$inst getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2, [$core xMin]), \
                     [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2, [$core yMin]), \
                     [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
}

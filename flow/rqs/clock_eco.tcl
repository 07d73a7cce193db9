# ============================================================================
# clock_eco.tcl: clock tree corrections on the routed top
# ============================================================================
# Sourced by eco.tcl after the extracted parasitics are read. Each procedure
# prints what it changed and returns the clock nets whose pins it moved.

# Clock arrival at a pin at one corner in ps: the mean of its early and
# late arrival, as the port budgets and the sign-off's port skew count it
proc eco_clock_arrival {iterm corner} {
    # Database names keep the netlist's escapes, so they match as patterns
    set pin    [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set vertex [lindex [$pin vertices] 0]
    set times  [dict get [::clock_arrival::at_vertex $vertex rise 1] clk]
    return [expr {[dict get $times $corner] * 1e12}]
}

proc eco_distance {inst_a inst_b} {
    lassign [$inst_a getLocation] ax ay
    lassign [$inst_b getLocation] bx by
    return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc eco_is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# Takes a buffer out of its net: its loads move to its input net, which is
# returned. Deleting buffers one by one avoids remove_buffers, which took
# out every buffer of the design when given a list.
proc eco_take_out_buffer {buffer} {
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
        error "[$buffer getName] drives a port and stays"
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    return $input
}

# ============================================================================
# Far leaves of the register tree
# ============================================================================

# The tree builder's clustering hung some leaf buffers of the register tree
# on a branch buffer over 100 um away: the leaves of u_push/occupancy and
# u_push/ready, at x 160 to 170 um north of the spine, on a branch at the
# west edge of the spine (62, 153 um). Their registers were clocked 80 ps
# after the registers' mean at SS, against a port skew limit of 55.6 ps,
# and the long branch wire slowed every other leaf of that branch too
# (rqs-route-10 sign-off, clocks). Such a leaf moves to a new branch
# buffer of its own near it, fed from the net that feeds its old branch
# buffer, so that it keeps the same number of buffers from the root. Leaves
# near each other under the same feed share one new buffer. Only leaves
# clocked later than the mean by late_mark and farther than far_span from
# their branch buffer move, and only where buffers alone stand between the
# feed and the leaf, so that no clock gate is bypassed.
proc regroup_far_leaves {late_mark far_span group_span} {
    set block [ord::get_db_block]
    set mean  [mean_clock_arrival clk slow]
    set moves {}
    foreach leaf [$block getInsts] {
        if {![string match clkbuf_leaf_* [$leaf getName]] || ![eco_is_buffer $leaf]} continue
        set leaf_input [[$leaf findITerm A] getNet]
        set branch [[$leaf_input getFirstOutput] getInst]
        if {![eco_is_buffer $branch]} continue
        set feed [[$branch findITerm A] getNet]
        set feeder [$feed getFirstOutput]
        if {$feeder eq "NULL" || ![eco_is_buffer [$feeder getInst]]} continue
        set span [eco_distance $leaf $branch]
        if {$span <= $far_span} continue
        set latest -1e9
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"} continue
            set latest [expr {max($latest, [eco_clock_arrival $iterm slow])}]
        }
        if {$latest - $mean <= $late_mark} continue
        puts [format "far leaf %s: %.1f um from %s, registers up to %.1f ps after the mean" \
            [$leaf getName] $span [$branch getName] [expr {$latest - $mean}]]
        lappend moves [list $leaf $feed]
    }

    # Leaves under the same feed and within group_span of a group's first
    # leaf share its buffer
    set groups {}
    foreach move $moves {
        lassign $move leaf feed
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] group_feed members
            if {$group_feed eq $feed && [eco_distance $leaf [lindex $members 0]] <= $group_span} {
                lset groups $index [list $group_feed [concat $members [list $leaf]]]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend groups [list $feed [list $leaf]] }
    }

    set master   [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set changed  {}
    set old_nets {}
    set index 0
    foreach group $groups {
        lassign $group feed members
        set sum_x 0
        set sum_y 0
        foreach leaf $members {
            lassign [$leaf getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count  [llength $members]
        set buffer [odb::dbInst_create $block $master clkbuf_regroup_$index]
        set output [odb::dbNet_create $block clknet_regroup_$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        foreach leaf $members {
            set iterm [$leaf findITerm A]
            set old_net [$iterm getNet]
            $iterm disconnect
            $iterm connect $output
            if {$old_net ni $old_nets} { lappend old_nets $old_net }
        }
        lappend changed $feed $output
        puts [format "clkbuf_regroup_%d on %s feeds %s" $index [$feed getName] \
            [join [lmap leaf $members {$leaf getName}] " "]]
        incr index
    }

    # A branch buffer whose leaves all moved drives nothing, and the detailed
    # router finds no guide to the pin of a net with a driver alone
    foreach net $old_nets {
        set driver [$net getFirstOutput]
        if {[load_count $net] || [llength [$net getBTerms]] || $driver eq "NULL"
            || ![eco_is_buffer [$driver getInst]]} {
            lappend changed $net
            continue
        }
        puts "branch buffer [[$driver getInst] getName] left without a load, taken out"
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
    puts "far leaves moved: [llength $moves] under [llength $groups] new branch buffers"
    return $changed
}

# ============================================================================
# Clock slew
# ============================================================================

# Two ring clock leaves reach the ring output frame registers at the east
# edge with a slew of up to 82.6 ps at SS and 76.9 ps at TT, against 60 ps
# at TT (rqs-route-10 sign-off, clocks). A clock net whose register pins see
# more than slew_mark at SS gets its driver sized up, with the same
# footprint family, so that its wires stay.
proc upsize_slow_clock_drivers {slew_mark} {
    set block  [ord::get_db_block]
    set ladder {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set done {}
    set changed {}
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $slew_mark} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $net in $done} continue
        lappend done $net
        set driver [$driver getInst]
        set step [lsearch $ladder [[$driver getMaster] getName]]
        if {$step < 0 || $step == [llength $ladder] - 1} {
            puts [format "clock net %s: %.1f ps at SS, driver %s (%s) not sized" \
                [$net getName] $slew [$driver getName] [[$driver getMaster] getName]]
            continue
        }
        set larger [lindex $ladder [expr {$step + 1}]]
        $driver swapMaster [[ord::get_db] findMaster $larger]
        lappend changed $net
        puts [format "clock net %s: %.1f ps at SS, %s sized to %s" \
            [$net getName] $slew [$driver getName] $larger]
    }
    return $changed
}

# ============================================================================
# Delay chain of the ungated registers
# ============================================================================

# Buffers, inverters and clock gates between a register's clock pin and the
# clock port, nearest the register first, and whether a gate is among them
proc clock_ancestors {iterm} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend found $inst
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            lappend found $inst
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return $found
}

proc clock_gated {ancestors} {
    foreach inst $ancestors {
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    }
    return 0
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Mean clock arrival of the registers without a clock gate, after the mean
# of all registers on clk, in ps at the slow and fast corners. The measure
# asks for the mean first, which brings the timing up to date after a
# netlist change; the arrivals read before it lag one change behind.
proc ungated_clock_arrival {ungated} {
    lassign [::clock_arrival::measure clk] name pins means
    set sums {slow 0.0 fast 0.0}
    set count 0
    dict for {pin corners} $pins {
        if {![dict exists $ungated [sta::get_full_name $pin]]} continue
        incr count
        foreach corner {slow fast} {
            dict set sums $corner [expr {[dict get $sums $corner] + [dict get $corners $corner]}]
        }
    }
    if {$count == 0} { error "no register without a clock gate is timed on clk" }
    return [list $count \
        [expr {([dict get $sums slow] / $count - [dict get $means slow]) * 1e12}] \
        [expr {([dict get $sums fast] / $count - [dict get $means fast]) * 1e12}]]
}

# The registers on clk without a clock gate hang below a chain of delay
# buffers that the tree builder added to balance them against the gated
# trees. On the clean route they were clocked 34.1 ps after the mean of
# all registers at SS and 28.8 ps at FF, while the 9,288 gated registers
# sat 2.5 ps before it, so the allocator's inputs from refill_req_mask
# missed hold at FF and took hold buffers that cost the long branches
# their setup (rqs-eco-7). The buffer of that chain nearest the registers
# is taken out while their mean at FF is later than the mean of all
# registers by more than late_mark. Only a buffer whose input net feeds it
# alone, and whose registers are all ungated and hold at least half of the
# ungated registers, is taken out, so no gated register moves. Returns the
# clock nets whose pins moved.
proc advance_ungated_registers {late_mark} {
    lassign [::clock_arrival::measure clk] name pins means
    set ungated [dict create]
    set reach [dict create]
    dict for {pin corners} $pins {
        set ancestors [clock_ancestors [sta::sta_to_db_pin $pin]]
        set gated [clock_gated $ancestors]
        if {!$gated} { dict set ungated [sta::get_full_name $pin] 1 }
        foreach inst $ancestors {
            set key [$inst getName]
            if {![dict exists $reach $key]} { dict set reach $key {0 0} }
            lassign [dict get $reach $key] gated_count ungated_count
            dict set reach $key [list [expr {$gated_count + $gated}] [expr {$ungated_count + !$gated}]]
        }
    }

    set changed {}
    while 1 {
        lassign [ungated_clock_arrival $ungated] count slow fast
        puts [format "ungated registers (%d) %.1f ps after the mean at SS, %.1f ps at FF" \
            $count $slow $fast]
        if {$fast <= $late_mark} break

        # The shared buffers form one chain, so the deepest is nearest the
        # registers
        set chosen ""
        set chosen_depth -1
        dict for {key counts} $reach {
            lassign $counts gated_count ungated_count
            if {$gated_count > 0 || 2 * $ungated_count < [dict size $ungated]} continue
            set inst [[ord::get_db_block] findInst $key]
            if {![eco_is_buffer $inst]} continue
            set input [$inst findITerm A]
            if {[load_count [$input getNet]] != 1} continue
            set depth [llength [clock_ancestors $input]]
            if {$depth > $chosen_depth} {
                set chosen $inst
                set chosen_depth $depth
            }
        }
        if {$chosen eq ""} {
            puts "no plain buffer left on the ungated registers' shared clock path"
            break
        }
        set chosen_name [$chosen getName]
        set net [eco_take_out_buffer $chosen]
        dict unset reach $chosen_name
        lappend changed $net
        puts "removed $chosen_name"
    }
    return $changed
}

# ============================================================================
# cts.tcl: qbank clock trees, timing repair at both corners
# ============================================================================

source flow/common/platform.tcl
read_db build/qbank/4_place.odb
setup_linked_design
read_flow_constraints

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

set block [ord::get_db_block]

# ============================================================================
# Clock wires
# ============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5,
# which has 19.
set_wire_rc -clock -layer M5

# ============================================================================
# Register file clocks
# ============================================================================

# The tree builder would put the register files on a macro tree of their
# own, clocked well before the flops. Their clock pins leave the net for
# the build, and each register file then gets a leaf buffer of its own
# beside its pins, fed from the root of the register tree. That clocks
# them a little ahead of the gated flops, which eases hold at their inputs.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins [list [$inst findITerm wclk] [$inst findITerm rclk]]
    foreach iterm $pins {
        $iterm disconnect
    }
    lappend macro_clocks $inst $pins
}

# ============================================================================
# Clock tree
# ============================================================================

clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets

set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set root_net    [$block findNet clk_regs]
if {$root_net eq "NULL"} {
    error "no register tree root clk_regs"
}
set index 0
foreach {inst pins} $macro_clocks {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_regfile_$index]
    set net    [odb::dbNet_create $block clknet_regfile_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}

# The drain stage's clock gates take drain_ready within a cycle, so their
# enables miss setup when the gates are clocked a whole gated subtree ahead
# of the flops. Three buffers ahead of each gate give the enables that time,
# and the drain registers capture correspondingly later. A fourth put the
# drain's output registers 70 ps from the mean arrival, over the port skew
# limit.
set drain_gates [get_cells {u_hit_queue.u_drain.g_entry*.u_gate.u_icg}]
if {[llength $drain_gates] != 4} {
    error "expected four drain clock gates, found [llength $drain_gates]"
}
set index 0
foreach gate $drain_gates {
    set pin [get_pins -of_objects $gate -filter "name == CLK"]
    foreach step {0 1 2} {
        set net [get_nets -of_objects $pin]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins $pin \
            -buffer_name clkbuf_drain_skew_${index}_$step -net_name clknet_drain_skew_${index}_$step
    }
    incr index
}

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets count from the registers' mean clock arrival, which the
# built tree now sets.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_corner_slack "clock tree"

# The register files need about 50 ps of hold at each input, which the
# hold repair meets with buffers beside their pin edge.
repair_after_clock_tree

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_corner_slack repair
report_clock_skew
report_clock_arrival
report_worst_paths build/qbank/5_cts
report_design_area

# Buffers added by repair reach the grid only through the stored rules
global_connect

write_db build/qbank/5_cts.odb

# ============================================================================
# cts.tcl  Clock trees, then setup and hold repair at SS and FF
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 6_stitch.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# Left to itself, the tree builder gives macros a tree of their own that is
# balanced only coarsely against the registers. Each macro's clock pins are
# driven instead by an AND gate beside them, with its other input tied
# high. The builder takes the gate as a sink of the register tree, as it
# takes the clock gates, and skips a net that already holds a buffer.
set db [ord::get_db]
set tap_master [$db findMaster $::env(CLOCK_TAP_CELL)]
set tie_master [$db findMaster TIEHIx1_ASAP7_75t_[lindex [vt_tags] 0]]
set taps 0
foreach inst [block_macros] {
    set pins [dict create]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $::env(MACRO_CLOCK_PINS)} {
            dict lappend pins [[$iterm getNet] getName] $iterm
        }
    }
    dict for {net iterms} $pins {
        set box [[lindex $iterms 0] getBBox]
        set x [expr {[$box xMin] - [um $::env(CLOCK_TAP_OFFSET)]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        set tap [odb::dbInst_create $block $tap_master macro_clock_tap_$taps]
        set tie [odb::dbInst_create $block $tie_master macro_clock_tie_$taps]
        $tap setLocation [expr {$x - [$tap_master getWidth]}] $y
        $tie setLocation [expr {$x - [$tap_master getWidth] - [$tie_master getWidth]}] $y
        $tap setPlacementStatus PLACED
        $tie setPlacementStatus PLACED

        set clock [odb::dbNet_create $block macro_clock_$taps]
        set high  [odb::dbNet_create $block macro_clock_high_$taps]
        $clock setSigType CLOCK
        [$tie findITerm H] connect $high
        [$tap findITerm B] connect $high
        [$tap findITerm A] connect [$block findNet $net]
        [$tap findITerm Y] connect $clock
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $clock
        }
        incr taps
    }
}
global_connect
set_placement_padding -global -left $::env(DETAIL_PAD) -right $::env(DETAIL_PAD)
detailed_placement
puts "cts: $taps clock taps beside the macros"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The platform's clock wire estimate (51 ohm/mm) is for M2 and M3. The tree
# is routed on M4 and above, so its own layer's figures are used.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# clk_core: the designed tree
source [file join [file dirname [info script]] core_tree.tcl]

# clk_fabric: the stock builder on the port's net and the nets behind its
# clock gates, which it builds only when listed
set fabric_net [[$block findBTerm clk_fabric] getNet]
set fabric_nets [list [$fabric_net getName]]
foreach iterm [$fabric_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend fabric_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis \
    -clk_nets [join $fabric_nets " "] \
    -root_buf $::env(CTS_ROOT_BUF) \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -dont_use_dummy_load \
    -repair_clock_nets

set_placement_padding -global -left $::env(DETAIL_PAD) -right $::env(DETAIL_PAD)
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------

read_constraints_propagated
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf split for clock pin slew
# ----------------------------------------------------------------------------

# The builder sizes leaves by sink count and diameter, not by slew, and a
# few leaves of gated subtrees span over 100 um of wire behind one BUFx12.
# Their slew is set by the wire, so it is nearly the same at SS and TT.
# Each leaf whose sinks see more than CLOCK_LEAF_SLEW at the slow corner
# gets a second buffer of the same kind on the same parent net, and the
# sinks are halved across the wider axis, each buffer at its half's centre.
proc slow_clock_leaves {limit} {
    set leaves [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $limit} {
            dict set leaves [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
        }
    }
    return [dict keys $leaves]
}

proc centre_of {iterms} {
    set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc place_near {inst place} {
    lassign $place x y
    lassign [box_of [[ord::get_db_block] getCoreArea]] x0 y0 x1 y1
    set master [$inst getMaster]
    $inst setLocation [expr {min(max($x, $x0), $x1 - [$master getWidth])}] \
                      [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
    $inst setPlacementStatus PLACED
}

proc split_leaf {net number} {
    set block [ord::get_db_block]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
        return 0
    }
    set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
    set half [expr {[llength $sorted] / 2}]
    set kept  [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
    set moved [lmap entry [lrange $sorted $half end] {lindex $entry 1}]

    set buffer [odb::dbInst_create $block [$driver getMaster] clock_leaf_split_$number]
    set leaf [odb::dbNet_create $block clock_leaf_split_net_$number]
    $leaf setSigType CLOCK
    foreach iterm [$driver getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            [$buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    [$buffer findITerm Y] connect $leaf
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $leaf
    }
    place_near $driver [centre_of $kept]
    place_near $buffer [centre_of $moved]
    return 1
}

set split 0
set leaf_slews {}
for {set round 1} {$round <= $::env(CLOCK_SPLIT_ROUNDS)} {incr round} {
    set leaves [slow_clock_leaves $::env(CLOCK_LEAF_SLEW)]
    lappend leaf_slews [llength $leaves]
    if {![llength $leaves]} {
        break
    }
    foreach net $leaves {
        incr split [split_leaf $net $split]
    }
    set_placement_padding -global -left $::env(DETAIL_PAD) -right $::env(DETAIL_PAD)
    detailed_placement
    global_connect
    estimate_parasitics -placement
}
puts "cts: $split leaves split, leaves over $::env(CLOCK_LEAF_SLEW) ps before each round: $leaf_slews"

set report [open $report_dir/cts.rpt w]
puts $report "Clock tree of $::env(RUN_NAME)"
puts $report ""
puts $report "After the tree, before repair (placement parasitics)"
report_slack_by_corner $report

set held [free_ports]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_connect
estimate_parasitics -placement
hold_ports $held

puts $report ""
puts $report "After repair"
report_slack_by_corner $report
puts $report ""
puts $report [format "%-44s %12d" "clock leaves split for slew" $split]
puts $report [format "%-44s %12d" "leaves over $::env(CLOCK_LEAF_SLEW) ps at SS (placement)" \
                  [llength [slow_clock_leaves $::env(CLOCK_LEAF_SLEW)]]]

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_placement -verbose -report_file_name $report_dir/cts_violations.rpt
check_supply_connections
check_constrained

puts $report ""
tee -quiet -variable skew [list report_clock_skew -setup -digits 1]
puts $report [string trim $skew]
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $report_dir/cts_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $report_dir/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

puts [exec cat $report_dir/cts.rpt]

save_stage 7_cts_repair.odb

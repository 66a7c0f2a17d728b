# ============================================================================
# core_tree.tcl  The designed clk_core tree
# ============================================================================

# Sourced by cts.tcl once the SRAM clock taps stand. The levels, from the
# pin down, are root, trunk centre, two, four and sixteen trunk buffers,
# the gate level (clock gates, free-register stand-ins, SRAM taps), middle
# buffers and leaves. Early branches then take delay buffers.

set core_block [ord::get_db_block]
set core_db    [ord::get_db]

proc tree_master {name} {
    set master [$::core_db findMaster $name]
    if {$master eq "NULL"} {
        error "core tree: no master $name"
    }
    return $master
}

proc tree_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

proc centre_of_points {points} {
    set n [llength $points]
    set sx 0
    set sy 0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {round(double($sx) / $n)}] [expr {round(double($sy) / $n)}]]
}

# Places an instance with its centre at a point, inside the core
proc place_centred {inst point} {
    lassign $point x y
    lassign [box_of [$::core_block getCoreArea]] x0 y0 x1 y1
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    $inst setLocation [expr {min(max($x - $w / 2, $x0), $x1 - $w)}] \
                      [expr {min(max($y - $h / 2, $y0), $y1 - $h)}]
    $inst setPlacementStatus PLACED
}

proc clock_net {name} {
    set net [odb::dbNet_create $::core_block $name]
    $net setSigType CLOCK
    return $net
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A buffer driving a new net, its input on $from
proc tree_buffer {master name from point} {
    set inst [odb::dbInst_create $::core_block [tree_master $master] $name]
    [input_iterm $inst] connect $from
    set net [clock_net ${name}_net]
    [output_iterm $inst] connect $net
    place_centred $inst $point
    return $inst
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc nearest {point points} {
    lassign $point x y
    set best 0
    set distance ""
    set index 0
    foreach other $points {
        lassign $other ox oy
        set d [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance eq "" || $d < $distance} {
            set distance $d
            set best $index
        }
        incr index
    }
    return $best
}

# Splits sinks at the median of the wider axis until each group has at most
# $size sinks and spans at most $span on both axes.
proc sink_groups {sinks size span} {
    set xs [lmap iterm $sinks {lindex [tree_xy $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [tree_xy $iterm] 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && max($wide, $tall) <= $span} {
        return [list $sinks]
    }
    if {[llength $sinks] < 2} {
        return [list $sinks]
    }
    set axis [expr {$wide >= $tall ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [tree_xy $iterm] $axis] $iterm}]]
    # Halves of equal size, rounded to whole groups, keep the groups full
    set groups [expr {max(2, int(ceil(double([llength $sinks]) / $size)))}]
    set cut [expr {int(round(double($groups / 2) * [llength $sinks] / $groups))}]
    set cut [expr {max(1, min([llength $sinks] - 1, $cut))}]
    set low  [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 1}]
    set high [lmap entry [lrange $sorted $cut end] {lindex $entry 1}]
    return [concat [sink_groups $low $size $span] [sink_groups $high $size $span]]
}

# ----------------------------------------------------------------------------
# Objects by query
# ----------------------------------------------------------------------------

set core_port [$core_block findBTerm $::env(CORE_TREE_CLOCK)]
if {$core_port eq "NULL"} {
    error "core tree: no port $::env(CORE_TREE_CLOCK)"
}
set port_net [$core_port getNet]

# Loads of the port net: clock gates, SRAM taps and free register pins
set gates {}
set taps {}
set free {}
foreach iterm [signal_loads $port_net] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
        lappend gates $inst
    } elseif {[string match $::env(CLOCK_TAP_CELL) $name]} {
        lappend taps $inst
    } else {
        lappend free $iterm
    }
}

# Sinks under each gate; a gate's output net holds only register pins here
set all_points {}
foreach iterm $free {
    lappend all_points [tree_xy $iterm]
}
foreach gate $gates {
    foreach iterm [signal_loads [[output_iterm $gate] getNet]] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            error "core tree: clock gate [[$iterm getInst] getName] behind another gate"
        }
        lappend all_points [tree_xy $iterm]
    }
}
foreach tap $taps {
    foreach iterm [signal_loads [[output_iterm $tap] getNet]] {
        lappend all_points [tree_xy $iterm]
    }
}
set sink_centre [centre_of_points $all_points]
puts [format "core tree: %d clock gates, %d SRAM taps, %d free register pins, %d sinks, centre %.1f %.1f um" \
    [llength $gates] [llength $taps] [llength $free] [llength $all_points] \
    [microns [lindex $sink_centre 0]] [microns [lindex $sink_centre 1]]]

# ----------------------------------------------------------------------------
# Root and trunk
# ----------------------------------------------------------------------------

lassign [box_of $core_port] px0 py0 px1 py1
lassign [box_of [$core_block getCoreArea]] cx0 cy0 cx1 cy1
set pin_point [list [expr {($px0 + $px1) / 2}] $cy0]

foreach iterm [signal_loads $port_net] {
    $iterm disconnect
}
set root [tree_buffer $::env(CORE_ROOT_BUF) clkbuf_core_root $port_net $pin_point]

# The trunk branches in two across the core, in two up and down, then in
# four: every path from the root to a trunk end has the same three
# buffers and the same wire lengths, a quarter of the core's width, a
# quarter of its height, then an eighth of each.
set ax [expr {($cx1 - $cx0) / 4}]
set ay [expr {($cy1 - $cy0) / 4}]
lassign $sink_centre x y

# The east-west arm would cross the monitor's keep-out, which the router
# must then go round on one side only. The arm moves north of the
# keep-out and its ring instead, with both halves kept equal.
foreach obstruction [$core_block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] ne $::env(CTS_WIRE_LAYER)} {
        continue
    }
    lassign [box_of [$obstruction getBBox]] bx0 by0 bx1 by1
    if {$y > $by0 - [um $::env(CORE_KEEPOUT_CLEARANCE)] && $y < $by1 + [um $::env(CORE_KEEPOUT_CLEARANCE)]
        && $bx1 > $x - $ax && $bx0 < $x + $ax} {
        set y [expr {$by1 + [um $::env(CORE_KEEPOUT_CLEARANCE)]}]
        set sink_centre [list $x $y]
        puts [format "core tree: trunk row moved to %.1f um, clear of the keep-out" [microns $y]]
    }
}
set centre_buf [tree_buffer $::env(CORE_TRUNK_BUF) clkbuf_core_trunk_0 [[output_iterm $root] getNet] $sink_centre]
set ends {}
set end_bufs {}
set level_2 0
foreach sx {-1 1} {
    set side [list [expr {$x + $sx * $ax}] $y]
    set side_buf [tree_buffer $::env(CORE_TRUNK_BUF) clkbuf_core_trunk_1_[expr {($sx + 1) / 2}] \
                      [[output_iterm $centre_buf] getNet] $side]
    foreach sy {-1 1} {
        set quarter [list [lindex $side 0] [expr {$y + $sy * $ay}]]
        set quarter_buf [tree_buffer $::env(CORE_TRUNK_BUF) clkbuf_core_trunk_2_$level_2 \
                             [[output_iterm $side_buf] getNet] $quarter]
        set sub 0
        foreach tx {-1 1} {
            foreach ty {-1 1} {
                set end [list [expr {[lindex $quarter 0] + $tx * $ax / 2}] [expr {[lindex $quarter 1] + $ty * $ay / 2}]]
                lappend ends $end
                lappend end_bufs [tree_buffer $::env(CORE_END_BUF) clkbuf_core_trunk_3_${level_2}_$sub \
                                      [[output_iterm $quarter_buf] getNet] $end]
                incr sub
            }
        }
        incr level_2
    }
}

# ----------------------------------------------------------------------------
# Gate level
# ----------------------------------------------------------------------------

# Free register pins go to the stand-in of their nearest trunk end
set free_by_end [dict create]
foreach iterm $free {
    dict lappend free_by_end [nearest [tree_xy $iterm] $ends] $iterm
}
set standins {}
dict for {end iterms} $free_by_end {
    set point [centre_of_points [lmap iterm $iterms {tree_xy $iterm}]]
    set standin [tree_buffer $::env(CORE_STANDIN_BUF) clkbuf_core_free_$end \
                     [[output_iterm [lindex $end_bufs $end]] getNet] $point]
    set net [[output_iterm $standin] getNet]
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend standins $standin
}

# Each clock gate to the centre of its sinks, then to its nearest trunk end
foreach gate $gates {
    set points [lmap iterm [signal_loads [[output_iterm $gate] getNet]] {tree_xy $iterm}]
    place_centred $gate [centre_of_points $points]
}
foreach inst [concat $gates $taps] {
    set clock_pin [expr {[lsearch $gates $inst] >= 0 ? [$inst findITerm CLK] : [$inst findITerm A]}]
    set end [nearest [tree_xy $clock_pin] $ends]
    $clock_pin connect [[output_iterm [lindex $end_bufs $end]] getNet]
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

set leaf_count 0
set mid_count 0
set gate_mids [dict create]
foreach inst [concat $gates $standins] {
    set net [[output_iterm $inst] getNet]
    set leaves {}
    foreach group [sink_groups [signal_loads $net] $::env(CORE_LEAF_SINKS) [um $::env(CORE_LEAF_SPAN)]] {
        set leaf [tree_buffer $::env(CORE_LEAF_BUF) clkbuf_core_leaf_$leaf_count $net \
                      [centre_of_points [lmap iterm $group {tree_xy $iterm}]]]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect [[output_iterm $leaf] getNet]
        }
        lappend leaves [input_iterm $leaf]
        incr leaf_count
    }
    set groups [sink_groups $leaves $::env(CORE_MID_LEAVES) [um $::env(CORE_MID_SPAN)]]
    foreach group $groups {
        set mid [tree_buffer $::env(CORE_MID_BUF) clkbuf_core_mid_$mid_count $net \
                     [centre_of_points [lmap iterm $group {tree_xy $iterm}]]]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect [[output_iterm $mid] getNet]
        }
        incr mid_count
    }
    dict set gate_mids [$inst getName] [llength $groups]
}

# Clock gates sized by their middle buffers: CORE_GATE_SIZES lists the
# most of them for each master, smallest first
foreach gate $gates {
    set leaves [dict get $gate_mids [$gate getName]]
    set chosen ""
    foreach {most master} $::env(CORE_GATE_SIZES) {
        if {$leaves <= $most} {
            set chosen $master
            break
        }
    }
    if {$chosen eq ""} {
        set chosen [lindex $::env(CORE_GATE_SIZES) end]
    }
    if {[[$gate getMaster] getName] ne $chosen} {
        $gate swapMaster [tree_master $chosen]
    }
}

puts [format "core tree: root, %d trunk buffers, %d stand-ins, %d middle buffers, %d leaves" \
    [expr {3 + 4 + [llength $end_bufs]}] [llength $standins] $mid_count $leaf_count]

set_placement_padding -global -left $::env(DETAIL_PAD) -right $::env(DETAIL_PAD)
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Latency balance
# ----------------------------------------------------------------------------

# Arrival of every register and SRAM clock pin at SS on placement
# parasitics, by gate-level cell: three levels up for gates and stand-ins
# and one for taps, with any delay buffers between.
proc gate_level_arrivals {level_cells} {
    set arrivals [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set net [$iterm getNet]
        set owner ""
        for {set depth 0} {$depth < 4 + $::env(CORE_PAD_ROUNDS) && $owner eq ""} {incr depth} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            if {[dict exists $level_cells [$driver getName]]} {
                set owner [$driver getName]
            } else {
                set net [[input_iterm $driver] getNet]
            }
        }
        if {$owner ne ""} {
            dict lappend arrivals $owner [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

read_constraints_propagated
set level_cells [dict create]
foreach inst [concat $gates $standins] {
    dict set level_cells [$inst getName] register
}
foreach tap $taps {
    dict set level_cells [$tap getName] sram
}

set pads 0

# Gates whose enables come from a port with little setup to spare take one
# delay buffer in front of the clock pin, which moves the enable's check
# later by the same amount
foreach name [regexp -all -inline {\S+} $::env(CORE_PAD_AHEAD)] {
    set inst [$core_block findInst $name]
    if {$inst eq "NULL"} {
        error "core tree: no clock gate $name for CORE_PAD_AHEAD"
    }
    set clock_pin [$inst findITerm CLK]
    set parent [$clock_pin getNet]
    $clock_pin disconnect
    set pad [tree_buffer $::env(CORE_PAD_BUF) clkbuf_core_pad_$pads $parent [tree_xy $clock_pin]]
    $clock_pin connect [[output_iterm $pad] getNet]
    incr pads
}
set pad_rounds {}
for {set round 1} {$round <= $::env(CORE_PAD_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set arrivals [gate_level_arrivals $level_cells]
    # The latest mean of a register branch in the first round sets the aim
    if {$round == 1} {
        set latest 0.0
        dict for {name values} $arrivals {
            if {[dict get $level_cells $name] eq "register"} {
                set latest [expr {max($latest, [tcl::mathop::+ {*}$values] / [llength $values])}]
            }
        }
    }
    set early {}
    dict for {name values} $arrivals {
        set aim [expr {[dict get $level_cells $name] eq "sram" ? $latest - $::env(CORE_SRAM_OFFSET) : $latest}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$aim - $mean > $::env(CORE_PAD_TOLERANCE)} {
            lappend early $name
        }
    }
    lappend pad_rounds [format "%d early of %d, latest %.1f ps" [llength $early] [dict size $arrivals] $latest]
    if {![llength $early]} {
        break
    }
    foreach name $early {
        set inst [$core_block findInst $name]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            # Behind a clock gate the delay buffers toggle only while the
            # gate is open, so they go in front of each load of its output
            set pins [signal_loads [[output_iterm $inst] getNet]]
        } else {
            set pins [list [$inst findITerm A]]
        }
        foreach clock_pin $pins {
            set parent [$clock_pin getNet]
            $clock_pin disconnect
            set pad [tree_buffer $::env(CORE_PAD_BUF) clkbuf_core_pad_$pads $parent [tree_xy $clock_pin]]
            $clock_pin connect [[output_iterm $pad] getNet]
            incr pads
        }
    }
    detailed_placement
    global_connect
}
estimate_parasitics -placement
puts "core tree: $pads delay buffers; rounds: [join $pad_rounds {; }]"

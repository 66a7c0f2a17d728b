# ============================================================================
# stitch.tcl  Scan chains stitched by clock domain and location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_place.odb
source [file join [file dirname [info script]] clone_gates.tcl]

set block         [ord::get_db_block]
set chain_count   $::env(SCAN_CHAINS)
set balance_limit 0.10
if {$::env(SCAN_ORDER) ni {grouped location}} {
    fail "SCAN_ORDER is $::env(SCAN_ORDER), not grouped or location"
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc inversion_of {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}

proc signal_iterms {net io_type} {
    return [lmap iterm [$net getITerms] {
        expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq $io_type ? $iterm : [continue]}
    }]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc scan_input_loads {net} {
    return [lmap iterm [signal_iterms $net INPUT] {
        expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]
}

proc sta_name {name} {
    return [get_full_name [[sta::find_pin $name/CLK] instance]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# ----------------------------------------------------------------------------
# Clocks and synchronizers
# ----------------------------------------------------------------------------

proc is_spare {name} {
    return [string match spare_* $name]
}

# STA traces each clock through the buffers and clock gates to the flops.
# Spare flops are left out: they stay in no chain.
proc scan_flop_clocks {} {
    set clock_of [dict create]
    set unclocked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare [$inst getName]]} {
            continue
        }
        set name [$inst getName]
        set clocks [lsort -unique [lmap clock [get_property [sta::find_pin $name/CLK] clocks] {get_name $clock}]]
        if {[llength $clocks] != 1} {
            lappend unclocked "$name ([llength $clocks] clocks: $clocks)"
        }
        dict set clock_of $name [lindex $clocks 0]
    }
    if {[llength $unclocked]} {
        puts [join [lrange $unclocked 0 19] \n]
        fail "[llength $unclocked] scan flops without exactly one clock"
    }
    if {![dict size $clock_of]} {
        fail "no scan flops in the block"
    }
    return $clock_of
}

# The flops of rce_sync and rce_reset_sync sit directly under an instance
# whose flattened name ends in _sync. The first stage is the one whose D
# has a port or a flop of another clock in its fan-in.
proc synchronizer_first_stages {clock_of} {
    set synchronizers [dict create]
    set first_stages {}
    dict for {name own} $clock_of {
        if {![regexp {^(.*_sync)\.[^.]+$} $name -> instance]} {
            continue
        }
        dict lappend synchronizers $instance $name
        foreach start [get_fanin -to [sta::find_pin $name/D] -startpoints_only -flat] {
            set clocks [lsort -unique [lmap clock [get_property $start clocks] {get_name $clock}]]
            if {[$start is_top_level_port] || $clocks ne [list $own]} {
                lappend first_stages $name
                break
            }
        }
    }
    if {![dict size $synchronizers]} {
        fail "no synchronizer flops under an instance named *_sync"
    }
    dict for {instance stages} $synchronizers {
        if {![llength [lmap name $stages {expr {$name in $first_stages ? $name : [continue]}}]]} {
            fail "synchronizer $instance has no flop that samples another domain or a port"
        }
    }
    puts "synchronizers: [dict size $synchronizers] instances, [llength $first_stages] first-stage flops"
    return $first_stages
}

set clock_of [scan_flop_clocks]
set first_stages [synchronizer_first_stages $clock_of]

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

set members [dict create]
set place_of [dict create]
dict for {name clock} $clock_of {
    dict lappend members $clock $name
    lassign [box_of [$block findInst $name]] x0 y0 x1 y1
    dict set place_of $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set domains [lsort [dict keys $members]]
if {[llength $domains] > $chain_count} {
    fail "[llength $domains] clock domains for $chain_count chains"
}
# One chain per domain, then each further chain goes to the domain whose
# chains are longest, which keeps the shares proportional.
set chains_of [dict create]
foreach domain $domains {
    dict set chains_of $domain 1
}
for {set given [llength $domains]} {$given < $chain_count} {incr given} {
    set longest ""
    foreach domain $domains {
        set length [expr {double([llength [dict get $members $domain]]) / [dict get $chains_of $domain]}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr chains_of $longest
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Boustrophedon over bands of height sqrt(3 A / n) for n flops on an area
# A, which gives the shortest path when the flops are evenly spread.
proc serpentine {items upward} {
    if {[llength $items] < 2} {
        return $items
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set y_low [tcl::mathfunc::min {*}$ys]
    set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $y_low)}]
    set band [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $items]))}]
    set bands [dict create]
    foreach item $items {
        dict lappend bands [expr {int(([lindex $item 2] - $y_low) / $band)}] $item
    }
    set order {}
    set rising 1
    foreach row [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
        lappend order {*}[lsort -integer -index 1 [expr {$rising ? "-increasing" : "-decreasing"}] [dict get $bands $row]]
        set rising [expr {!$rising}]
    }
    return $order
}

# Flops on one clock net (one clock gate's output) share a subtree of the
# tree to come, and their shift paths need little hold repair. Each net's
# flops are therefore kept together, in the order of their mean place
# along the serpentine. After the tree, at FF, mixed nets left 2,497 shift
# paths short of hold (worst -80 ps) and grouped nets 124 (worst -50 ps),
# for 2.5 times the scan wire.
proc group_by_clock_net {order} {
    set block [ord::get_db_block]
    set groups [dict create]
    set rank 0
    foreach item $order {
        set net [[[$block findInst [lindex $item 0]] findITerm CLK] getNet]
        dict lappend groups [$net getName] [list $rank $item]
        incr rank
    }
    set ranked {}
    dict for {net members} $groups {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
        lappend ranked [list $mean [lmap member $members {lindex $member 1}]]
    }
    set grouped {}
    foreach entry [lsort -real -index 0 $ranked] {
        lappend grouped {*}[lindex $entry 1]
    }
    return $grouped
}

# Each chain takes a vertical stripe of its domain's flops, climbs the left
# half and comes down the right half, so both ends lie at the south edge
# with the scan ports.
proc stripe_chains {names place_of count} {
    set items [lsort -integer -index 1 [lmap name $names {list $name {*}[dict get $place_of $name]}]]
    set chains {}
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set size [expr {[llength $items] / $count + ($index < [llength $items] % $count)}]
        set stripe [lrange $items $start [expr {$start + $size - 1}]]
        incr start $size
        set half [expr {($size + 1) / 2}]
        set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1] \
                          [serpentine [lrange $stripe $half end] 0]]
        if {$::env(SCAN_ORDER) eq "grouped"} {
            set order [group_by_clock_net $order]
        }
        lappend chains [lmap item $order {lindex $item 0}]
    }
    return $chains
}

# A synchronizer first stage must not end a chain. The nearest flop that
# is not one is moved to that end, which shifts the end by a flop or two.
proc clear_ends {chain first_stages} {
    for {set position [expr {[llength $chain] - 1}]} {$position > 0} {incr position -1} {
        if {[lindex $chain $position] ni $first_stages} {
            break
        }
    }
    set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]
    for {set position 0} {$position < [llength $chain] - 1} {incr position} {
        if {[lindex $chain $position] ni $first_stages} {
            break
        }
    }
    return [concat [list [lindex $chain $position]] [lreplace $chain $position $position]]
}

set planned {}
foreach domain $domains {
    foreach chain [stripe_chains [dict get $members $domain] $place_of [dict get $chains_of $domain]] {
        lappend planned [list $domain [clear_ends $chain $first_stages]]
    }
}

# Port pairs go to the domains in name order (clk_core from scan_in[0]
# up), so the shift constraints can name each domain's pairs. Inside a
# domain, chains and pins are matched from west to east.
for {set index 0} {$index < $chain_count} {incr index} {
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
        if {[$block findBTerm $port] eq "NULL"} {
            fail "no port $port"
        }
    }
}
set chains [dict create]
set next 0
foreach domain $domains {
    set count [dict get $chains_of $domain]
    set ports {}
    for {set index $next} {$index < $next + $count} {incr index} {
        lappend ports [list $index [lindex [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] 1]]
    }
    set own {}
    foreach entry $planned {
        lassign $entry chain_domain chain
        if {$chain_domain eq $domain} {
            lappend own [list $chain [lindex [dict get $place_of [lindex $chain 0]] 0]]
        }
    }
    foreach port [lsort -integer -index 1 $ports] entry [lsort -integer -index 1 $own] {
        dict set chains [lindex $port 0] [list $domain [lindex $entry 0]]
    }
    incr next $count
}
set chains [dict create {*}[lsort -integer -stride 2 -index 0 $chains]]

# ----------------------------------------------------------------------------
# Chain ends at their ports
# ----------------------------------------------------------------------------

# A chain head 100 um from its scan_in pin left a long wire along the die
# edge, which the placement and global-route estimates put at three times
# its extracted capacitance. Hold repair then saw 35 ps of slack on a path
# that missed by 6 ps once routed. The clock-net group holding the flop
# nearest each pin therefore goes to that end of the chain, entered or
# left at that flop.
proc port_place {name} {
    lassign [box_of [[ord::get_db_block] findBTerm $name]] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc clock_net_runs {chain} {
    set block [ord::get_db_block]
    set runs {}
    set run {}
    set last ""
    foreach name $chain {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        if {$net ne $last && [llength $run]} {
            lappend runs $run
            set run {}
        }
        lappend run $name
        set last $net
    }
    lappend runs $run
    return $runs
}

proc nearest_in_runs {runs place place_of} {
    set best {}
    set run_index 0
    foreach run $runs {
        set position 0
        foreach name $run {
            set gap [distance $place [dict get $place_of $name]]
            if {![llength $best] || $gap < [lindex $best 0]} {
                set best [list $gap $run_index $position]
            }
            incr position
        }
        incr run_index
    }
    return [lrange $best 1 2]
}

# From the flop at position to the run's far end, then back over the rest
proc run_from {run position} {
    if {$position > [llength $run] / 2} {
        set run [lreverse $run]
        set position [expr {[llength $run] - 1 - $position}]
    }
    return [concat [lrange $run $position end] [lreverse [lrange $run 0 [expr {$position - 1}]]]]
}

proc ends_at_ports {chain index place_of} {
    set runs [clock_net_runs $chain]

    lassign [nearest_in_runs $runs [port_place "scan_in\[$index\]"] $place_of] head position
    set first [run_from [lindex $runs $head] $position]
    set runs [lreplace $runs $head $head]
    if {![llength $runs]} {
        return $first
    }

    lassign [nearest_in_runs $runs [port_place "scan_out\[$index\]"] $place_of] tail position
    set last [lreverse [run_from [lindex $runs $tail] $position]]
    set runs [lreplace $runs $tail $tail]
    return [concat $first {*}$runs $last]
}

dict for {index entry} $chains {
    lassign $entry domain chain
    set head_before [distance [port_place "scan_in\[$index\]"] [dict get $place_of [lindex $chain 0]]]
    set chain [clear_ends [ends_at_ports $chain $index $place_of] $first_stages]
    set head_after [distance [port_place "scan_in\[$index\]"] [dict get $place_of [lindex $chain 0]]]
    puts [format "chain %2d: head %6.1f um from scan_in, was %6.1f um" $index [microns $head_after] [microns $head_before]]
    dict set chains $index [list $domain $chain]
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chain starts past the input buffer that placement gave the port, or
# past one of its own beside an unbuffered port.
proc chain_input {index} {
    set port [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    set buffered 0
    while {[llength [set loads [signal_iterms $net INPUT]]]} {
        set inst [[lindex $loads 0] getInst]
        if {[llength $loads] > 1 || ![is_repeater $inst] || [output_net $inst] eq "NULL"} {
            fail "[$port getName] already drives [llength $loads] pins, one of them on [$inst getName]"
        }
        set net [output_net $inst]
        set buffered 1
    }
    if {!$buffered} {
        set inner [odb::dbNet_create [ord::get_db_block] scan_in_net_$index]
        port_buffer scan_in_buffer_$index $port $net $inner
        set net $inner
    }
    return $net
}

# scan_out is tied low until now. The pin nearest the tie cell (the port,
# or the input of its output buffer) moves to the last flop's QN.
proc chain_output {port} {
    set sink [[ord::get_db_block] findBTerm $port]
    set net [$sink getNet]
    while 1 {
        set drivers [signal_iterms $net OUTPUT]
        if {[llength $drivers] != 1} {
            fail "$port is reached by a net with [llength $drivers] drivers"
        }
        set inst [[lindex $drivers 0] getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            return [list $sink $net]
        }
        if {![is_repeater $inst] || [llength [signal_iterms $net INPUT]] + [llength [$net getBTerms]] != 1} {
            fail "$port is driven by [$inst getName] ([[$inst getMaster] getName]), not by a tie cell"
        }
        set sink [input_iterm $inst]
        set net [$sink getNet]
    }
}

# A port that placement left unbuffered gets a buffer of its own beside
# it, so that no pin meets logic directly.
proc port_buffer {name port from to} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    lassign [box_of [$port getBBox]] x0 y0 x1 y1
    lassign [box_of [$block getCoreArea]] cx0 cy0 cx1 cy1
    set x [expr {min(max(($x0 + $x1) / 2, $cx0), $cx1 - [$master getWidth])}]
    set y [expr {min(max(($y0 + $y1) / 2, $cy0), $cy1 - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set old_nets [dict create]
set created 0
dict for {index entry} $chains {
    lassign $entry domain chain
    set previous [chain_input $index]
    lassign [chain_output "scan_out\[$index\]"] sink tie_net

    foreach name $chain {
        set inst [$block findInst $name]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            dict set old_nets [[$scan_input getNet] getName] 1
            $scan_input disconnect
        }
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_link_$created]
            $output connect $previous
            incr created
        }
    }

    dict set old_nets [$tie_net getName] 1
    $sink disconnect
    if {[string match *dbBTerm* $sink]} {
        set port_net [odb::dbNet_create $block scan_out_net_$index]
        $sink connect $port_net
        port_buffer scan_out_buffer_$index $sink $previous $port_net
    } else {
        $sink connect $previous
    }
}

# The scan ties and the scan_out ties are left without loads
set removed 0
foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    if {[llength [signal_iterms $net INPUT]] || [llength [$net getBTerms]]} {
        continue
    }
    foreach driver [signal_iterms $net OUTPUT] {
        if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
            incr removed
        }
    }
    if {![llength [signal_iterms $net OUTPUT]]} {
        odb::dbNet_destroy $net
    }
}

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

# The chains are read back from the netlist, port to port, and the
# checks are made on what was traced.
proc trace_chain {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set inverters 0
    while {![llength [scan_input_loads $net]]} {
        set loads [signal_iterms $net INPUT]
        if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]
                || [output_net [[lindex $loads 0] getInst]] eq "NULL"} {
            return [list {} -1 "scan_in\[$index\] reaches no scan input"]
        }
        incr inverters [inversion_of [[lindex $loads 0] getInst]]
        set net [output_net [[lindex $loads 0] getInst]]
    }
    set chain {}
    set seen [dict create]
    while {[llength [set loads [scan_input_loads $net]]]} {
        if {[llength $loads] > 1} {
            return [list $chain -1 "[$net getName] drives [llength $loads] scan inputs"]
        }
        set inst [[lindex $loads 0] getInst]
        if {[dict exists $seen [$inst getName]]} {
            return [list $chain -1 "loops back to [$inst getName]"]
        }
        dict set seen [$inst getName] 1
        lappend chain [$inst getName]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            return [list $chain -1 "[$inst getName] has no QN net"]
        }
    }
    set port_inverters [reach_port $net "scan_out\[$index\]" 0]
    if {$port_inverters < 0} {
        return [list $chain -1 "the last flop's QN does not reach scan_out\[$index\]"]
    }
    return [list $chain [expr {$inverters + $port_inverters}] ""]
}

proc reach_port {net port depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 0
        }
    }
    if {$depth > 4} {
        return -1
    }
    foreach load [signal_iterms $net INPUT] {
        set inst [$load getInst]
        if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
            set found [reach_port [output_net $inst] $port [expr {$depth + 1}]]
            if {$found >= 0} {
                return [expr {$found + [inversion_of $inst]}]
            }
        }
    }
    return -1
}

# Every SDFH but the spares in exactly one chain, no spare in any, one
# clock per chain, no synchronizer first stage at a chain end, chains of a
# domain within the limit.
proc check_chains {chain_count clock_of first_stages limit} {
    set problems {}
    set traced [dict create]
    set stitched [dict create]
    for {set index 0} {$index < $chain_count} {incr index} {
        lassign [trace_chain $index] chain inverters problem
        if {$problem ne ""} {
            lappend problems "chain $index: $problem"
        }
        foreach name $chain {
            if {[is_spare $name]} {
                lappend problems "chain $index holds the spare flop $name"
            }
        }
        set chain [lmap name $chain {expr {[is_spare $name] ? [continue] : $name}}]
        set clocks [lsort -unique [lmap name $chain {dict get $clock_of $name}]]
        if {[llength $clocks] != 1} {
            lappend problems "chain $index: [llength $chain] flops on [llength $clocks] clocks ($clocks)"
        }
        foreach end {0 end} {
            if {[llength $chain] && [lindex $chain $end] in $first_stages} {
                lappend problems "chain $index has the synchronizer first stage [lindex $chain $end] at an end"
            }
        }
        foreach name $chain {
            if {[dict exists $stitched $name]} {
                lappend problems "$name is in chains [dict get $stitched $name] and $index"
            }
            dict set stitched $name $index
        }
        dict set traced $index [list [lindex $clocks 0] $chain $inverters]
    }

    set unstitched [lmap name [dict keys $clock_of] {expr {[dict exists $stitched $name] ? [continue] : $name}}]
    if {[llength $unstitched]} {
        lappend problems "[llength $unstitched] scan flops in no chain, first [lindex $unstitched 0]"
    }

    set balance [dict create]
    foreach domain [lsort -unique [dict values $clock_of]] {
        set lengths {}
        dict for {index entry} $traced {
            if {[lindex $entry 0] eq $domain} {
                lappend lengths [llength [lindex $entry 1]]
            }
        }
        if {![llength $lengths]} {
            lappend problems "no chain for $domain"
            continue
        }
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest  [tcl::mathfunc::max {*}$lengths]
        set spread [expr {$shortest ? double($longest - $shortest) / $shortest : 1.0}]
        dict set balance $domain [list [llength $lengths] $shortest $longest $spread]
        if {$spread > $limit} {
            lappend problems [format "%s chains from %d to %d flops, %.1f %% apart" \
                $domain $shortest $longest [expr {100 * $spread}]]
        }
    }

    if {[llength $problems]} {
        puts [join [lrange $problems 0 19] \n]
        fail "[llength $problems] scan chain problems, the first: [lindex $problems 0]"
    }
    return [list $traced $balance]
}

lassign [check_chains $chain_count $clock_of $first_stages $balance_limit] traced balance
set stitched [tcl::mathop::+ {*}[lmap {index entry} $traced {llength [lindex $entry 1]}]]
set spare_flops [llength [lmap inst [$block getInsts] {
    expr {[is_spare [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Wire length from pin to flop to flop to pin, centre to centre, and the
# part of it between the pins and the end flops
proc chain_wire {chain place_of index} {
    set block [ord::get_db_block]
    set scan_in  [lrange [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] 1 2]
    set scan_out [lrange [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] 1 2]
    set ports [expr {[distance $scan_in [dict get $place_of [lindex $chain 0]]]
                     + [distance [dict get $place_of [lindex $chain end]] $scan_out]}]
    set total $ports
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        incr total [distance [dict get $place_of $from] [dict get $place_of $to]]
    }
    return [list $total $ports]
}

set report [open $report_dir/scan_chains.rpt w]
puts $report "Scan chains of $::env(RUN_NAME), written by flow/stitch.tcl"
puts $report ""
puts $report "Parity counts the inverting stages from scan_in to scan_out (every SDFH inverts)."
puts $report ""
puts $report [format "%-5s %-10s %6s %-6s %9s  %-44s %s" chain clock length parity "wire um" "first flop" "last flop"]
set wire_total 0
set port_wire 0
dict for {index entry} $traced {
    lassign $entry clock chain inverters
    set parity [expr {([llength $chain] + $inverters) % 2 ? "odd" : "even"}]
    lassign [chain_wire $chain $place_of $index] wire ports
    set wire [microns $wire]
    set wire_total [expr {$wire_total + $wire}]
    set port_wire [expr {$port_wire + [microns $ports]}]
    puts $report [format "%-5d %-10s %6d %-6s %9.1f  %-44s %s" $index $clock [llength $chain] $parity $wire \
        [sta_name [lindex $chain 0]] [sta_name [lindex $chain end]]]
}

# The same flops chained in name order, cut as above, show what the
# placement-aware order saves.
set reference 0
foreach domain $domains {
    set names [lsort -dictionary [dict get $members $domain]]
    set count [dict get $chains_of $domain]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set size [expr {[llength $names] / $count + ($index < [llength $names] % $count)}]
        set slice [lrange $names $start [expr {$start + $size - 1}]]
        incr start $size
        foreach from [lrange $slice 0 end-1] to [lrange $slice 1 end] {
            incr reference [distance [dict get $place_of $from] [dict get $place_of $to]]
        }
    }
}

puts $report ""
puts $report [format "%-10s %7s %7s %9s %9s %8s" clock flops chains shortest longest spread]
foreach domain $domains {
    lassign [dict get $balance $domain] count shortest longest spread
    puts $report [format "%-10s %7d %7d %9d %9d %7.1f%%" $domain [llength [dict get $members $domain]] \
        $count $shortest $longest [expr {100 * $spread}]]
}
puts $report ""
puts $report [format "%-48s %10d" "scan flops stitched" $stitched]
puts $report [format "%-48s %10d" "spare flops, in no chain" $spare_flops]
puts $report [format "%-48s %10d" "synchronizer first stages, none at a chain end" [llength $first_stages]]
puts $report [format "%-48s %10d" "tie cells removed" $removed]
puts $report [format "%-48s %10.1f um" "scan wire, pins and flop centres" $wire_total]
puts $report [format "%-48s %10.1f um" "of which between the pins and the end flops" $port_wire]
puts $report [format "%-48s %10.1f um" "flop to flop in name order, for reference" [microns $reference]]
close $report

# Machine-readable chains for the shift simulation
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set entries {}
dict for {index entry} $traced {
    lassign $entry clock chain inverters
    set names [join [lmap name $chain {json_string [sta_name $name]}] ",\n        "]
    lappend entries [join [list \
        "    \{\"index\": $index" \
        "     \"scan_in\": [json_string "scan_in\[$index\]"]" \
        "     \"scan_out\": [json_string "scan_out\[$index\]"]" \
        "     \"clock\": [json_string $clock]" \
        "     \"length\": [llength $chain]" \
        "     \"port_inverters\": $inverters" \
        "     \"flops\": \[\n        $names\n     \]\}"] ",\n"]
}
set json [open $run_dir/scan_chains.json w]
puts $json "\{\"generator\": \"flow/stitch.tcl\","
puts $json " \"design\": [json_string [$block getName]],"
puts $json " \"chains\": \[\n[join $entries ",\n"]\n \]\}"
close $json

puts [exec cat $report_dir/scan_chains.rpt]
set lengths [lmap {index entry} $traced {llength [lindex $entry 1]}]
puts [format "scan chains: %d (%s), %d flops, %d to %d long, %.0f um of scan wire, %d spare flops in no chain" \
    $chain_count [join [lmap domain $domains {format "%d %s" [lindex [dict get $balance $domain] 0] $domain}] ", "] \
    $stitched [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $wire_total $spare_flops]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose -report_file_name $report_dir/stitch_violations.rpt
puts "placement: legal after stitching"
check_supply_connections

save_stage 6_stitch.odb

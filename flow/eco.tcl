# ============================================================================
# eco.tcl  Hold repair on the routed block by swaps and buffers
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 9_balance.odb
read_constraints_propagated

set block [ord::get_db_block]

# Parasitics come from a session of their own (extract.tcl), since
# extraction drops the router's patches from the database in memory.
read_spef -corner slow $run_dir/9_balance.spef
read_spef -corner fast $run_dir/9_balance.spef

set report [open $report_dir/eco.rpt w]
puts $report "Routed ECO of $::env(RUN_NAME) on extracted parasitics"
puts $report ""
puts $report "Before"
report_slack_by_corner $report

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# An LVT cell and its RVT twin share one layout outline and pin shapes, so
# a swap needs no new wire. On each path short of hold, the cell nearest
# its end whose setup paths keep ECO_SETUP_RESERVE at SS becomes RVT.
proc setup_slack_through {pin} {
    set paths [find_timing_paths -through $pin -corner slow -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

set held [free_ports]
set swapped 0
for {set round 1} {$round <= $::env(ECO_SWAP_ROUNDS)} {incr round} {
    set paths [find_timing_paths -corner fast -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        break
    }
    # Path objects do not survive a swap, so their pins are read first
    set candidates {}
    foreach path $paths {
        lappend candidates [lreverse [lmap point [get_property $path points] {
            get_full_name [get_property $point pin]}]]
    }
    set changed 0
    foreach names $candidates {
        foreach name $names {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq "" || [get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property [get_property $cell liberty_cell] name]
            if {![string match *_ASAP7_75t_L $master]} {
                continue
            }
            set twin [get_lib_cells -quiet */[string range $master 0 end-1]R]
            if {![llength $twin] || [setup_slack_through $pin] < $::env(ECO_SETUP_RESERVE)} {
                continue
            }
            replace_cell [get_full_name $cell] [lindex $twin 0]
            incr swapped
            incr changed
            break
        }
    }
    if {!$changed} {
        break
    }
}

puts $report ""
puts $report [format "%-44s %12d" "cells swapped to RVT" $swapped]

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Endpoints still short of ECO_HOLD_MARGIN at FF after the swaps, or of
# ECO_SLOW_HOLD_MARGIN at SS, take buffers in front of the pin until they
# hold by ECO_BUFFER_MARGIN at FF and ECO_SLOW_HOLD_MARGIN at SS. Each pin
# of ECO_TRIAL_PINS takes one buffer whatever its slack, to prove the route.
proc slack_at {pin corner side} {
    set paths [find_timing_paths -to $pin -corner $corner -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

proc hold_short {pin} {
    return [expr {[slack_at $pin fast min] < $::env(ECO_BUFFER_MARGIN)
                  || [slack_at $pin slow min] < $::env(ECO_SLOW_HOLD_MARGIN)}]
}

proc insert_hold_buffer {name} {
    set pin [get_pins $name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set buffer [insert_buffer -buffer_cell $::env(ECO_BUFFER_CELL) -load_pins $pin \
        -location [list $x $y] -buffer_name eco_hold]
    return [get_full_name $buffer]
}

set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

set short {}
foreach {corner margin} [list fast $::env(ECO_HOLD_MARGIN) slow $::env(ECO_SLOW_HOLD_MARGIN)] {
    foreach path [find_timing_paths -corner $corner -path_delay min -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        set name [get_full_name [get_property $path endpoint]]
        if {$name ni $short} {
            lappend short $name
        }
    }
}

global_route -start_incremental

set buffers {}
foreach name $short {
    set before [list [slack_at $name fast min] [slack_at $name slow min]]
    set added 0
    while {$added < $::env(ECO_BUFFER_LIMIT) && [hold_short $name]
           && [slack_at $name slow max] >= $::env(ECO_SETUP_RESERVE)} {
        insert_hold_buffer $name
        incr added
    }
    lappend buffers [list $name hold $added {*}$before [slack_at $name fast min] [slack_at $name slow min]]
}
foreach name $::env(ECO_TRIAL_PINS) {
    set before [list [slack_at $name fast min] [slack_at $name slow min]]
    insert_hold_buffer $name
    lappend buffers [list $name trial 1 {*}$before [slack_at $name fast min] [slack_at $name slow min]]
}
hold_ports $held

set inserted {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        lappend inserted $inst
    }
}

puts $report [format "%-44s %12d" "buffers inserted ($::env(ECO_BUFFER_CELL))" [llength $inserted]]
puts $report [format "  %-56s %-5s %5s   %-15s %-15s" pin reason added "FF before/after" "SS before/after"]
foreach entry $buffers {
    lassign $entry name reason added fast_before slow_before fast_after slow_after
    puts $report [format "  %-56s %-5s %5d   %6.1f %6.1f   %6.1f %6.1f" \
        $name $reason $added $fast_before $fast_after $slow_before $slow_after]
}

# ----------------------------------------------------------------------------
# Legalization and global route
# ----------------------------------------------------------------------------

# Only the new buffers may move, so that no wire is left on a pin that has
# moved. Their nets lose their wires.
set rerouted [dict create]
if {[llength $inserted]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect

    foreach inst $inserted {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set rerouted [$net getName] $net
            }
        }
    }
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Swaps alone leave every wire in place, so the router runs for new cells only
if {[llength $inserted]} {
    set split_nets [nets_split_on_pins]
    dict for {name where} $split_nets {
        puts "eco: routing $name again, its wire is split on $where"
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    puts $report [format "%-44s %12d" "nets of new buffers rerouted" [dict size $rerouted]]
    puts $report [format "%-44s %12d" "nets split on a pin shape, rerouted" [dict size $split_nets]]

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                       -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

    set drc_report $report_dir/eco_drc.rpt
    file delete $drc_report
    set start [clock seconds]
    if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(DROUTE_END_ITER) \
                    -drc_report_iter_step 10 -verbose 1} message]} {
        fail "detailed route of the ECO stopped: $message"
    }
    set route_seconds [expr {[clock seconds] - $start}]
    if {![file exists $drc_report]} {
        fail "the router wrote no violation report"
    }
    set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
    puts $report [format "%-44s %12d" "router violations" $markers]
    puts $report [format "%-44s %12d" "detailed route time (s)" $route_seconds]
    if {$markers} {
        fail "the ECO route left $markers violations, see $drc_report"
    }

    tee -variable antennas [list check_antennas -report_file $report_dir/eco_antennas.rpt]
    if {![regexp {Found (\d+) net violations} $antennas -> antenna_nets]} {
        fail "no count in the antenna check's report"
    }
    puts $report [format "%-44s %12d" "antenna violations (nets)" $antenna_nets]
    global_connect
}

check_placement -verbose -report_file_name $report_dir/eco_violations.rpt
check_supply_connections

# Nets that the ECO changed carry no parasitics until the final stage extracts
puts $report ""
puts $report "After"
report_slack_by_corner $report
close $report

puts [exec cat $report_dir/eco.rpt]

save_stage 9_eco.odb

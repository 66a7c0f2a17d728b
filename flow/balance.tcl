# ============================================================================
# balance.tcl  clk_core branches balanced again on extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

load_stage_corners 9_route.odb
read_constraints_propagated

set block [ord::get_db_block]

# Parasitics come from a session of their own (extract.tcl), since
# extraction drops the router's patches from the database in memory.
read_spef -corner slow $run_dir/9_route.spef
read_spef -corner fast $run_dir/9_route.spef

# Hold as the ECO that follows sees it, with scan_en free
proc hold_endpoints_under {corner margin} {
    set held [free_ports]
    set paths [find_timing_paths -corner $corner -path_delay min -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1]
    hold_ports $held
    return [llength $paths]
}

set report [open $report_dir/balance.rpt w]
puts $report "Tree balance of $::env(RUN_NAME) on extracted parasitics"
puts $report ""
puts $report "Before (9_route.spef)"
report_slack_by_corner $report
foreach {corner label} {fast FF slow SS} {
    puts $report [format "  %s hold endpoints under %s ps, scan_en free %8d" $label $::env(HOLD_MARGIN) \
        [hold_endpoints_under $corner $::env(HOLD_MARGIN)]]
}

# ----------------------------------------------------------------------------
# Hold room
# ----------------------------------------------------------------------------

# Worst hold slack of each instance's capture pins by corner, and of the paths
# it launches, with scan_en free and the constraints' derates, as the ECO sees
# them. A pin missing from the lists holds by more than the query's limit.
set hold_query_limit 100.0
set capture_slack [dict create]
set held [free_ports]
foreach corner {slow fast} {
    dict set capture_slack $corner [dict create]
    foreach path [find_timing_paths -corner $corner -path_delay min -slack_max $hold_query_limit \
                      -group_path_count 200000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slash [string last / $name]
        if {$slash < 0} {
            continue
        }
        set inst [string range $name 0 [expr {$slash - 1}]]
        set slack [get_property $path slack]
        set slacks [dict get $capture_slack $corner]
        if {![dict exists $slacks $inst] || $slack < [dict get $slacks $inst]} {
            dict set capture_slack $corner $inst $slack
        }
    }
}

# Pin slack on a register's outputs is the worst hold over both corners of
# every path it launches
set launch_slack [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    set worst $hold_query_limit
    foreach iterm [[[sta::sta_to_db_pin $pin] getInst] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set slack [get_property [sta::find_pin $inst/[[$iterm getMTerm] getName]] slack_min]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    dict set launch_slack $inst $worst
}

# Setup slack of each register's data inputs (capture) and outputs (launch),
# worst over the corners; a later clock costs setup on the paths it
# launches, an earlier one on the paths it captures
set setup_capture [dict create]
set setup_launch [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    set worst_in $hold_query_limit
    set worst_out $hold_query_limit
    foreach iterm [[[sta::sta_to_db_pin $pin] getInst] getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set slack [get_property [sta::find_pin $inst/[[$iterm getMTerm] getName]] slack_max]
        if {![string is double -strict $slack]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set worst_out [expr {min($worst_out, $slack)}]
        } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
            set worst_in [expr {min($worst_in, $slack)}]
        }
    }
    dict set setup_capture $inst $worst_in
    dict set setup_launch $inst $worst_out
}
hold_ports $held

# Arrivals are read as the layout report reads them: SS, rising edge, late,
# without the constraints' derates. They come back for the slack reports.
unset_timing_derate

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return ""
}

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

# Each register and SRAM clock pin belongs to the gate-level cell above it
# (clock gate, stand-in or SRAM tap), through its leaf and middle buffer
set branch_pins [dict create]
set branch_kind [dict create]
set cell_branch [dict create]
set mid_pins    [dict create]
set leaf_pins   [dict create]
set leaf_mid    [dict create]
foreach pin [sta::all_registers -clock_pins] {
    if {$::env(CORE_TREE_CLOCK) ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set leaf ""
    set mid ""
    set branch ""
    set inst [driver_of $iterm]
    while {$inst ne "" && $branch eq ""} {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [string match clkbuf_core_free_* $name]
            || $master eq $::env(CLOCK_TAP_CELL)} {
            set branch $name
        } elseif {[string match clkbuf_core_leaf_* $name]} {
            set leaf $name
        } elseif {[string match clkbuf_core_mid_* $name]} {
            set mid $name
        }
        set input [clock_input $inst]
        if {$input eq ""} {
            break
        }
        set inst [driver_of $input]
    }
    if {$branch eq ""} {
        fail "no gate-level cell above [get_full_name $pin]"
    }
    dict lappend branch_pins $branch $pin
    dict set branch_kind $branch [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "register"}]
    if {$leaf ne ""} {
        dict lappend leaf_pins $leaf $pin
        dict set leaf_mid $leaf $mid
        dict set cell_branch $leaf $branch
    }
    if {$mid ne ""} {
        dict lappend mid_pins $mid $pin
        dict set cell_branch $mid $branch
    }
}
set mid_leaves [dict create]
foreach leaf [lsort -dictionary [dict keys $leaf_mid]] {
    dict lappend mid_leaves [dict get $leaf_mid $leaf] $leaf
}
set branches [lsort -dictionary [dict keys $branch_pins]]

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc worst_slew {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
}

proc branch_means {} {
    set means [dict create]
    foreach branch $::branches {
        dict set means $branch [mean_arrival [dict get $::branch_pins $branch]]
    }
    return $means
}

proc latest_register_mean {means} {
    set latest 0.0
    dict for {branch mean} $means {
        if {[dict get $::branch_kind $branch] eq "register"} {
            set latest [expr {max($latest, $mean)}]
        }
    }
    return $latest
}

# Earliest and latest register, and the registers' mean less the SRAMs'
proc tree_figures {} {
    set registers {}
    set srams {}
    dict for {branch pins} $::branch_pins {
        foreach pin $pins {
            if {[dict get $::branch_kind $branch] eq "register"} {
                lappend registers [get_property $pin arrival_max_rise]
            } else {
                lappend srams [get_property $pin arrival_max_rise]
            }
        }
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set offset [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - [tcl::mathop::+ {*}$srams] / [llength $srams]}]
    return [list $low $high [expr {$high - $low}] $offset]
}

set means_before [branch_means]
set figures_before [tree_figures]
set aim_before [latest_register_mean $means_before]

set tree_aim ""
if {[file exists $run_dir/logs/7_cts.log]} {
    regexp {core tree: \d+ delay buffers; rounds: [^\n]*?latest ([0-9.]+) ps} [exec cat $run_dir/logs/7_cts.log] -> tree_aim
}

# ----------------------------------------------------------------------------
# Limits of a change
# ----------------------------------------------------------------------------

# No register may be planned later than BALANCE_LATEST less
# BALANCE_INSERTION_MARGIN. The margin covers the rerouted nets: in the first
# run on release 1.1 a branch mean came out 4.9 ps later than planned.
set insertion [lindex $figures_before 1]
set latest_allowed [expr {$::env(BALANCE_LATEST) - $::env(BALANCE_INSERTION_MARGIN)}]
set hold_reserve [expr {$::env(HOLD_MARGIN) + $::env(BALANCE_HOLD_MARGIN)}]

proc owner {pin} {
    set name [get_full_name $pin]
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc arrival_pair {pin} {
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc capture_room {corner inst} {
    set slacks [dict get $::capture_slack $corner]
    set slack [expr {[dict exists $slacks $inst] ? [dict get $slacks $inst] : $::hold_query_limit}]
    return [expr {$slack - $::hold_reserve}]
}

proc launch_room {inst} {
    set slack [expr {[dict exists $::launch_slack $inst] ? [dict get $::launch_slack $inst] : $::hold_query_limit}]
    return [expr {$slack - $::hold_reserve}]
}

# Setup that a clock may spend, keeping BALANCE_SETUP_FLOOR at SS
proc setup_room {table inst} {
    set slack [expr {[dict exists [set ::$table] $inst] ? [dict get [set ::$table] $inst] : $::hold_query_limit}]
    return [expr {$slack - $::env(BALANCE_SETUP_FLOOR)}]
}

set register_pin [dict create]
set start_arrival [dict create]
dict for {branch pins} $branch_pins {
    foreach pin $pins {
        dict set start_arrival $pin [arrival_pair $pin]
        if {[dict get $branch_kind $branch] eq "register"} {
            dict set register_pin $pin 1
        }
    }
}

# A later clock at a register lowers hold at its own capture pins, an earlier
# one lowers hold on the paths it launches. Each may move, summed over all
# changes from the start, only by what leaves HOLD_MARGIN plus
# BALANCE_HOLD_MARGIN at the corner. Gains on the other side are not counted.
# Returns the first rule that the trial state breaks, or nothing.
proc broken_rule {pins before} {
    foreach pin $pins pair $before {
        set after [arrival_pair $pin]
        if {[dict exists $::register_pin $pin] && [lindex $after 0] > $::latest_allowed
            && [lindex $after 0] > [lindex $pair 0]} {
            return insertion
        }
        set inst [owner $pin]
        foreach corner {slow fast} now $after was $pair start [dict get $::start_arrival $pin] {
            if {$now > $was} {
                if {$now - $start > max(0.0, [capture_room $corner $inst])} {
                    return "hold at capture"
                }
                if {$corner eq "slow" && $now - $start > max(0.0, [setup_room setup_launch $inst])} {
                    return "setup at launch"
                }
            } elseif {$now < $was} {
                if {$start - $now > max(0.0, [launch_room $inst])} {
                    return "hold at launch"
                }
                if {$corner eq "slow" && $start - $now > max(0.0, [setup_room setup_capture $inst])} {
                    return "setup at capture"
                }
            }
        }
    }
    return ""
}

set refusals [dict create insertion 0 "hold at capture" 0 "hold at launch" 0 "setup at launch" 0 \
                  "setup at capture" 0 overshoot 0]

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# A middle buffer or leaf more than BALANCE_TOLERANCE from the aim takes the
# size of BALANCE_SIZES that brings the mean of its pins nearest the aim; one
# within it but with a register past the allowed latest takes the size that
# brings that register earliest. Both are timed on the extracted wires. The
# list is tried whole, because ASAP7's BUFx6f and BUFx4f drive faster than
# its BUFx8. A size may raise the worst slew only up to CLOCK_LEAF_SLEW, and
# is checked on every pin of the branch, since it loads the cell above.
proc size_score {pins aim far} {
    set miss [expr {abs([mean_arrival $pins] - $aim)}]
    if {!$far} {
        set miss [expr {max(0.0, $miss - $::tolerance)}]
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    return [list $miss [expr {max(0.0, $latest - $::latest_allowed)}]]
}

proc score_below {score best} {
    lassign $score miss late
    lassign $best best_miss best_late
    return [expr {$miss < $best_miss - 0.05 || (abs($miss - $best_miss) <= 0.05 && $late < $best_late - 0.05)}]
}

proc resize_best {name pins aim} {
    set inst [$::block findInst $name]
    set start [[$inst getMaster] getName]
    if {$start ni $::env(BALANCE_SIZES)} {
        return 0
    }
    set far [expr {abs([mean_arrival $pins] - $aim) > $::tolerance}]
    set checked [dict get $::branch_pins [dict get $::cell_branch $name]]
    set before [lmap pin $checked {arrival_pair $pin}]
    set best $start
    set best_score [size_score $pins $aim $far]
    set slew_limit [expr {max($::env(CLOCK_LEAF_SLEW), [worst_slew $pins])}]
    foreach size $::env(BALANCE_SIZES) {
        if {$size eq $start} {
            continue
        }
        replace_cell $name [lindex [get_lib_cells */$size] 0]
        set score [size_score $pins $aim $far]
        if {![score_below $score $best_score] || [worst_slew $pins] > $slew_limit} {
            continue
        }
        set rule [broken_rule $checked $before]
        if {$rule ne ""} {
            dict incr ::refusals $rule
            continue
        }
        set best $size
        set best_score $score
    }
    replace_cell $name [lindex [get_lib_cells */$best] 0]
    return [expr {$best ne $start}]
}

set original [dict create]
foreach name [lsort -dictionary [concat [dict keys $mid_pins] [dict keys $leaf_pins]]] {
    dict set original $name [[[$block findInst $name] getMaster] getName]
}

# Wires on pins that move or change are routed again at the end
global_route -start_incremental

# The aim is the latest register branch mean of each round
set tolerance $::env(BALANCE_TOLERANCE)
set size_rounds {}
for {set round 1} {$round <= $::env(BALANCE_ROUNDS)} {incr round} {
    set aim [latest_register_mean [branch_means]]
    set moved 0
    foreach group [list $mid_pins $leaf_pins] {
        foreach name [lsort -dictionary [dict keys $group]] {
            set pins [dict get $group $name]
            set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
            if {abs([mean_arrival $pins] - $aim) > $tolerance || $latest > $latest_allowed} {
                incr moved [resize_best $name $pins $aim]
            }
        }
    }
    lappend size_rounds [format "%.1f ps, %d resized" $aim $moved]
    if {!$moved} {
        break
    }
}

set resized {}
set grown 0
dict for {name master} $original {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $master} {
        lappend resized $name
        if {[lsearch -exact $::env(BALANCE_SIZES) $now] > [lsearch -exact $::env(BALANCE_SIZES) $master]} {
            incr grown
        }
    }
}
set resized [lsort -dictionary $resized]

# ----------------------------------------------------------------------------
# Delay buffers
# ----------------------------------------------------------------------------

# A new delay buffer is taken to add the median of what the tree's own ones
# add now, on the same parasitics, to a branch mean. The limits take the 90th
# percentile, since the buffer's delay varies with its wire.
set pad_slow {}
set pad_fast {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_core_pad_* [$inst getName]]} {
        set name [$inst getName]
        lassign [arrival_pair [sta::find_pin $name/A]] slow_in fast_in
        lassign [arrival_pair [sta::find_pin $name/Y]] slow_out fast_out
        lappend pad_slow [expr {$slow_out - $slow_in}]
        lappend pad_fast [expr {$fast_out - $fast_in}]
    }
}
if {![llength $pad_slow]} {
    fail "no delay buffers in the tree to measure"
}
set pad_slow [lsort -real $pad_slow]
set pad_fast [lsort -real $pad_fast]
set pad_step [lindex $pad_slow [expr {[llength $pad_slow] / 2}]]
set pad_high [expr {[llength $pad_slow] * 9 / 10}]
set pad_late [dict create slow [lindex $pad_slow $pad_high] fast [lindex $pad_fast $pad_high]]

# Pins by their state after the sizes plus count delay buffers
proc pads_rule {pins count gate} {
    foreach pin $pins {
        set now [arrival_pair $pin]
        set inst [owner $pin]
        if {[dict exists $::register_pin $pin]
            && [lindex $now 0] + $count * [dict get $::pad_late slow] > $::latest_allowed} {
            return insertion
        }
        foreach corner {slow fast} arrival $now start [dict get $::start_arrival $pin] {
            set room [capture_room $corner $inst]
            if {$gate ne ""} {
                set room [expr {min($room, [capture_room $corner $gate])}]
            }
            if {$arrival + $count * [dict get $::pad_late $corner] - $start > $room} {
                return "hold at capture"
            }
            if {$corner eq "slow" && $arrival + $count * [dict get $::pad_late slow] - $start
                    > max(0.0, [setup_room setup_launch $inst])} {
                return "setup at launch"
            }
        }
    }
    return ""
}

# The count that brings the mean nearest the aim within the limits. A count
# that passes the aim by more than it closes is not taken.
proc pads_for {pins aim {gate ""}} {
    set mean [mean_arrival $pins]
    if {$aim - $mean <= $::tolerance} {
        return 0
    }
    for {set count $::env(BALANCE_PAD_LIMIT)} {$count > 0} {incr count -1} {
        if {abs($mean + $count * $::pad_step - $aim) >= $aim - $mean} {
            dict incr ::refusals overshoot
            continue
        }
        set rule [pads_rule $pins $count $gate]
        if {$rule eq ""} {
            return $count
        }
        dict incr ::refusals $rule
    }
    return 0
}

# Leaves of one middle buffer that all fall short share delay buffers at its
# input. SRAM taps take theirs at the tap's clock input, within the hold of
# the tap's own gating check.
set aim [latest_register_mean [branch_means]]
set pad_plan {}
set pads_above [dict create]
foreach mid [lsort -dictionary [dict keys $mid_leaves]] {
    set branch [dict get $cell_branch [lindex [dict get $mid_leaves $mid] 0]]
    set counts [dict create]
    foreach leaf [dict get $mid_leaves $mid] {
        dict set counts $leaf [pads_for [dict get $leaf_pins $leaf] $aim]
    }
    set shared [tcl::mathfunc::min {*}[dict values $counts]]
    if {$shared} {
        lappend pad_plan $mid/A $shared $branch
    }
    foreach leaf [lsort -dictionary [dict keys $counts]] {
        set count [expr {[dict get $counts $leaf] - $shared}]
        if {$count} {
            lappend pad_plan $leaf/A $count $branch
        }
        foreach pin [dict get $leaf_pins $leaf] {
            dict set pads_above $pin [expr {$count + $shared}]
        }
    }
}
foreach branch $branches {
    if {[dict get $branch_kind $branch] eq "sram"} {
        set pins [dict get $branch_pins $branch]
        set count [pads_for $pins [expr {$aim - $::env(CORE_SRAM_OFFSET)}] $branch]
        if {$count} {
            lappend pad_plan $branch/A $count $branch
            foreach pin $pins {
                dict set pads_above $pin $count
            }
        }
    }
}

# Expected branch means and insertion: arrivals after the sizes, plus the
# delay buffers
set means_planned [dict create]
set insertion_planned 0.0
foreach branch $branches {
    set sum 0.0
    foreach pin [dict get $branch_pins $branch] {
        set above [expr {[dict exists $pads_above $pin] ? [dict get $pads_above $pin] : 0}]
        set arrival [expr {[get_property $pin arrival_max_rise] + $above * $pad_step}]
        set sum [expr {$sum + $arrival}]
        if {[dict exists $register_pin $pin]} {
            set insertion_planned [expr {max($insertion_planned, $arrival)}]
        }
    }
    dict set means_planned $branch [expr {$sum / [llength [dict get $branch_pins $branch]]}]
}

set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

set branch_pads [dict create]
foreach {pin_name count branch} $pad_plan {
    for {set i 0} {$i < $count} {incr i} {
        set pin [sta::find_pin $pin_name]
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set buffer [insert_buffer -buffer_cell $::env(CORE_PAD_BUF) -load_pins $pin \
            -location [list $x $y] -buffer_name clkbuf_core_pad_balance]
        [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
        dict incr branch_pads $branch
    }
}

set inserted {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        lappend inserted $inst
    }
}

# ----------------------------------------------------------------------------
# Legalization and global route
# ----------------------------------------------------------------------------

# Only new and resized cells may move. Their nets lose their wires.
set changed [concat $inserted [lmap name $resized {$block findInst $name}]]
set rerouted [dict create]
if {[llength $changed]} {
    set movable [dict create]
    foreach inst $changed {
        $inst setPlacementStatus PLACED
        dict set movable [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect

    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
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

set split_nets [dict create]
set route_seconds 0
set markers 0
set antenna_nets 0
if {[llength $changed]} {
    set split_nets [nets_split_on_pins]
    dict for {name where} $split_nets {
        puts "balance: routing $name again, its wire is split on $where"
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                       -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

    set drc_report $report_dir/balance_drc.rpt
    file delete $drc_report
    set start [clock seconds]
    if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(DROUTE_END_ITER) \
                    -drc_report_iter_step 10 -verbose 1} message]} {
        fail "detailed route of the balance stopped: $message"
    }
    set route_seconds [expr {[clock seconds] - $start}]
    if {![file exists $drc_report]} {
        fail "the router wrote no violation report"
    }
    set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
    if {$markers} {
        fail "the balance route left $markers violations, see $drc_report"
    }

    tee -variable antennas [list check_antennas -report_file $report_dir/balance_antennas.rpt]
    if {![regexp {Found (\d+) net violations} $antennas -> antenna_nets]} {
        fail "no count in the antenna check's report"
    }
    global_connect
}

check_placement -verbose -report_file_name $report_dir/balance_violations.rpt
check_supply_connections

save_stage 9_balance.odb

# ----------------------------------------------------------------------------
# After the route
# ----------------------------------------------------------------------------

# The database is saved, so this session may extract. The file is only for
# this report: the flow extracts 9_balance in a session of its own. With no
# change the route's own parasitics stand.
if {[llength $changed]} {
    extract_routed
    set check_spef $run_dir/9_balance_check.spef
    write_spef $check_spef
    read_spef -corner slow $check_spef
    read_spef -corner fast $check_spef
    file delete $check_spef
}

set means_after [branch_means]
set figures_after [tree_figures]
set aim_after [latest_register_mean $means_after]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts $report ""
puts $report "clk_core at SS, rising edge, late, no derate (ps)"
if {$tree_aim ne ""} {
    puts $report [format "  %-46s %8.1f" "tree stage's aim (placement, 5% late derate)" $tree_aim]
} else {
    puts $report [format "  %-46s %8s" "tree stage's aim" "not in logs/7_cts.log"]
}
puts $report [format "  %-46s %8.1f" "aim before, latest register branch mean" $aim_before]
puts $report [format "  %-46s %8s" "aim by round of sizes" [join $size_rounds {; }]]
puts $report [format "  %-46s %8.1f" "aim of the delay buffers" $aim]
puts $report [format "  %-46s %8.1f" "aim after, re-extracted" $aim_after]
puts $report [format "  %-46s %8.1f" "tolerance" $tolerance]
puts $report [format "  %-46s %8.1f" "delay buffer step (median of the tree's)" $pad_step]
puts $report [format "  %-46s %8.1f" "  at SS, 90th percentile" [dict get $pad_late slow]]
puts $report [format "  %-46s %8.1f" "  at FF, 90th percentile" [dict get $pad_late fast]]
puts $report [format "  %-46s %8.1f" "latest register allowed" $latest_allowed]
puts $report [format "  %-46s %8.1f" "hold kept at each corner" $hold_reserve]
puts $report [format "  %-46s %8.1f" "insertion planned" $insertion_planned]
puts $report [format "  %-30s %12s %12s" "" before after]
foreach {label index} {"earliest register" 0 "latest register (insertion)" 1 "register skew" 2 "registers' mean less SRAMs'" 3} {
    puts $report [format "  %-30s %12.1f %12.1f" $label [lindex $figures_before $index] [lindex $figures_after $index]]
}
puts $report ""
puts $report [format "%-44s %12d" "middle buffers and leaves resized" [llength $resized]]
puts $report [format "%-44s %12d" "  of which larger" $grown]
puts $report [format "%-44s %12d" "delay buffers inserted ($::env(CORE_PAD_BUF))" [llength $inserted]]
puts $report [format "%-44s %12d" "nets of changed cells rerouted" [dict size $rerouted]]
puts $report [format "%-44s %12d" "nets split on a pin shape, rerouted" [dict size $split_nets]]
puts $report [format "%-44s %12d" "router violations" $markers]
puts $report [format "%-44s %12d" "antenna violations (nets)" $antenna_nets]
puts $report [format "%-44s %12d" "detailed route time (s)" $route_seconds]
puts $report "Changes refused"
dict for {rule count} $refusals {
    puts $report [format "  %-42s %12d" $rule $count]
}

puts $report ""
puts $report "Branch means (ps); planned is the sized tree plus the delay buffers' step"
puts $report [format "  %-56s %-8s %5s %8s %8s %8s %7s %4s" branch kind pins before planned after resized pads]
foreach branch $branches {
    set count [llength [lmap name $resized {expr {[dict get $cell_branch $name] eq $branch ? 1 : [continue]}}]]
    puts $report [format "  %-56s %-8s %5d %8.1f %8.1f %8.1f %7d %4d" $branch [dict get $branch_kind $branch] \
        [llength [dict get $branch_pins $branch]] [dict get $means_before $branch] [dict get $means_planned $branch] \
        [dict get $means_after $branch] $count [expr {[dict exists $branch_pads $branch] ? [dict get $branch_pads $branch] : 0}]]
}

read_constraints_propagated
puts $report ""
puts $report "After (extracted in this session)"
report_slack_by_corner $report
foreach {corner label} {fast FF slow SS} {
    puts $report [format "  %s hold endpoints under %s ps, scan_en free %8d" $label $::env(HOLD_MARGIN) \
        [hold_endpoints_under $corner $::env(HOLD_MARGIN)]]
}

# A later tree is never handed on: the database is set aside and the stage
# fails, so that make does not take it as built. Re-extraction moves
# branches that the stage did not touch by up to BALANCE_DRIFT.
set insertion_after [lindex $figures_after 1]
set insertion_rose [expr {$insertion_after > max($insertion, $latest_allowed) + $::env(BALANCE_DRIFT)}]
if {$insertion_rose} {
    puts $report ""
    puts $report [format "FAIL insertion rose from %.1f to %.1f ps, 9_balance.odb kept as 9_balance_rejected.odb" \
        $insertion $insertion_after]
}
close $report

puts [exec cat $report_dir/balance.rpt]
if {$insertion_rose} {
    file rename -force $run_dir/9_balance.odb $run_dir/9_balance_rejected.odb
    fail [format "the balance raised the insertion from %.1f to %.1f ps" $insertion $insertion_after]
}

# ============================================================================
# place.tcl  Global and detailed placement with electrical repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist preparation
# ----------------------------------------------------------------------------

# The SDC holds the scan enable by case analysis, and neither port
# buffering nor repair touches a constant net. It is left free until the
# cells are placed, and held again for the checks and reports.
set held {}
foreach port $::env(FLOW_FREE_PORTS) {
    set value [sta::pin_case_logic_value [sta::find_pin $port]]
    if {$value in {0 1}} {
        lappend held $port $value
        unset_case_analysis [get_ports $port]
    }
}

# ABC's buffers go before timing-driven placement, which sizes its own.
# Every switching port then gets a buffer of its own.
remove_buffers
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : "-disable_routability_driven"}]
global_placement -timing_driven $routability \
    -density   $::env(PLACE_DENSITY) \
    -pad_left  $::env(PLACE_PAD) \
    -pad_right $::env(PLACE_PAD)

source [file join [file dirname [info script]] spares.tcl]

estimate_parasitics -placement
repair_design

set_placement_padding -global -left $::env(DETAIL_PAD) -right $::env(DETAIL_PAD)
detailed_placement
estimate_parasitics -placement

# Buffers from the placer and from repair join the supplies here
global_connect

foreach {port value} $held {
    set_case_analysis $value [get_ports $port]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose -report_file_name $report_dir/place_violations.rpt
check_macro_legality
check_constrained
check_supply_connections
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/place_grid_$net.rpt
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match spare_* [$inst getName]]} {
            incr spare_count
            set spare_area [expr {$spare_area + $area}]
        }
    }
}

set report [open $report_dir/place.rpt w]
puts $report "Placement of $::env(RUN_NAME)"
puts $report ""
puts $report [format "%-44s %12d" "cells as placed (no taps, fill, decap)" $cells]
puts $report [format "%-44s %12.1f um2" "cell area" $cell_area]
puts $report [format "%-44s %12d" "of which spare cells" $spare_count]
puts $report [format "%-44s %12.1f um2" "spare cell area" $spare_area]
puts $report [format "%-44s %12.1f um2" "tap area" $tap_area]
puts $report [format "%-44s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-44s %12.1f um2" "core area" $core_area]
puts $report [format "%-44s %12.1f %%" "utilization (cells, taps, macros)" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "%-44s %12.1f %%" "cell density outside the macros" \
    [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]]
puts $report ""
puts $report "Worst setup slack by path group, slow corner, placement parasitics (ps)"
puts $report "with the SDC's derates, uncertainty and case analysis"
foreach group [sta::path_group_names] {
    set paths [find_timing_paths -path_group [list $group] -group_path_count 1 -sort_by_slack -path_delay max]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        puts $report [format "  %-20s %10.1f   %s" $group [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
puts $report ""
puts $report [format "%-44s %12.1f ps" "total negative slack" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
close $report

# ----------------------------------------------------------------------------
# Static drop at the planned density
# ----------------------------------------------------------------------------

# Every cell draws POWER_DENSITY (W/mm2) over the core outside the macros,
# shared by cell area; the macros draw their estimated full-activity power.
set cell_power [expr {$::env(POWER_DENSITY) * 1e-6 * ($core_area - $macro_area)}]
set macro_power [dict create {*}$::env(MACRO_POWER)]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $name]
    } elseif {![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match DECAP* $name]} {
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_power * $area / $cell_area}]
    }
}
set total_power [expr {$cell_power + [tcl::mathop::+ 0 {*}[lmap inst [block_macros] {
    dict get $macro_power [[$inst getMaster] getName]}]]}]

set report [open $report_dir/place.rpt a]
puts $report ""
puts $report [format "Static drop, %.1f mW at %.2f V, fed at the M7 feed points" [expr {1e3 * $total_power}] $::env(SUPPLY_VOLTAGE)]
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(SUPPLY_VOLTAGE) : 0.0}]
    tee -quiet -variable analysis [list analyze_power_grid -net $net -error_file $report_dir/place_ir_$net.rpt \
        -voltage_file $report_dir/place_ir_$net.csv]
    if {![regexp {Worstcase IR drop:\s+([-0-9.e]+)\s*V} $analysis -> drop]} {
        puts $analysis
        fail "no worst-case drop in the analysis of $net"
    }
    puts $report [format "  %-4s worst drop %6.2f mV (%.2f %% of %.2f V, limit %.1f %%)" $net [expr {1e3 * $drop}] \
        [expr {100.0 * $drop / $::env(SUPPLY_VOLTAGE)}] $::env(SUPPLY_VOLTAGE) $::env(IR_LIMIT_PCT)]
}
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $report_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_design_area

puts [exec cat $report_dir/place.rpt]

save_stage 5_place_legal.odb

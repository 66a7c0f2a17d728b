# ============================================================================
# layout_report.tcl  Cell counts, utilization, SLVT share and clock trees
# ============================================================================

proc fail {message} {
    puts "layout report: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

foreach name {ODB OUT} {
    if {[setting $name ""] eq ""} {
        fail "$name is not set"
    }
}
set database     $::env(ODB)
set figures_file $::env(OUT)
set platform_dir [setting PLATFORM_DIR build/platform/asap7_m7]
set sdc_file     [setting SDC constraints/kirton_rce_func.sdc]
set corner       [setting LAYOUT_CORNER SS]
set clock_names  [setting CLOCKS "clk_core clk_fabric"]
set ideal_ok     [setting IDEAL_CLOCKS 0]

# The specification caps SLVT at 32% of instances (Kirton-RCE implementation
# specification, section 10).
set slvt_limit_pct 32.0

# Prefixes that OpenROAD gives to the cells it inserts
set clock_prefixes  {clkbuf_ clkload delaybuf_}
set hold_prefixes   {hold eco_hold eco1_hold}
set port_prefixes   {input output}
set repair_prefixes {place wire rebuffer split fanout load_slew max_cap max_length repeater gain}

# Releases that the platform names where the kit holds more than one
set library_release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

file delete $figures_file
if {![file exists $database]} {
    fail "no database $database"
}
set report_lines {}
set figures {}

proc add_line {text} {
    lappend ::report_lines $text
}

proc add_figure {key value} {
    lappend ::figures "$key=$value"
}

proc has_prefix {name prefixes} {
    foreach prefix $prefixes {
        if {[string match $prefix* $name]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}

set vt_of_suffix {R RVT L LVT SL SLVT}
set vts {}
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macro_masters [$master getName] 1
    } elseif {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix]} {
        if {![dict exists $vt_of_suffix $suffix]} {
            fail "[$master getName] is of no threshold voltage that the report knows"
        }
        dict set vts [dict get $vt_of_suffix $suffix] 1
    }
}

source $platform_dir/liberty_suppressions.tcl
foreach vt [dict keys $vts] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain \
            $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $library_release $group]*]
        if {[llength $found] != 1} {
            fail "expected one $group $vt $corner library, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}
foreach macro [dict keys $macro_masters] {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------

set counts [dict create cells 0 slvt 0 taps 0 macros 0 fill 0 spares 0]
set areas  [dict create cells 0.0 slvt 0.0 taps 0.0 macros 0.0 spares 0.0]
set cell_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set type   [$master getType]
    if {[$master isBlock]} {
        set kind macros
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {$type eq "CORE_SPACER" || [string match ENDCAP* $type] \
              || [string match DECAP* $name] || [string match FILLER* $name]} {
        set kind fill
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spares
    } else {
        set kind cells
        lappend cell_insts $inst
        if {[string match *_SL $name]} {
            dict incr counts slvt
            dict set areas slvt [expr {[dict get $areas slvt] + $area}]
        }
    }
    dict incr counts $kind
    if {[dict exists $areas $kind]} {
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
}
if {[dict get $counts cells] == 0} {
    fail "$database holds no standard cells"
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas spares] + [dict get $areas taps] \
                            + [dict get $areas macros]) / $core_area}]
set slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
set slvt_area_pct [expr {100.0 * [dict get $areas slvt] / [dict get $areas cells]}]

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

if {[catch {read_sdc $sdc_file} message]} {
    fail "reading $sdc_file: $message"
}
set_cmd_units -time ps

# Clock figures are those of the tree alone: the SDC's derates come off
unset_timing_derate
set_propagated_clock [all_clocks]

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef_given [setting SPEF ""]
if {$spef_given ne ""} {
    if {![file exists $spef_given]} {
        fail "no parasitics $spef_given"
    }
    read_spef $spef_given
    set parasitics "sign-off extraction ([file tail $spef_given])"
} elseif {$routed} {
    set spef_path [file rootname $figures_file].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_path
    read_spef $spef_path
    file delete $spef_path
    set parasitics "extracted"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------

# Each clock is traced from its port through buffers, inverters and clock
# gates. Buffers and inverters met on the way belong to the tree, whatever
# their names, so a repair buffer on a clock net counts as a tree cell.
set liberty_kind {}
proc cell_kind {master_name} {
    if {![dict exists $::liberty_kind $master_name]} {
        set cell [lindex [get_lib_cells -quiet */$master_name] 0]
        if {$cell eq ""} {
            set kind none
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set kind repeater
        } elseif {[string match ICG* $master_name]} {
            set kind gate
        } else {
            set kind other
        }
        dict set ::liberty_kind $master_name $kind
    }
    return [dict get $::liberty_kind $master_name]
}

set tree_cells {}
set clock_of_cell {}
set clock_rows {}
set spare_ranges [dict create]
foreach clock_name $clock_names {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        fail "the SDC defines no clock $clock_name"
    }
    set sources [get_property $clock sources]
    if {![llength $sources]} {
        fail "clock $clock_name has no source in $database"
    }

    set repeaters 0
    set named 0
    set gates 0
    set visited {}
    set nets {}
    foreach source $sources {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "clock $clock_name: port [get_full_name $source] drives no net"
        }
        lappend nets [$bterm getNet]
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $visited $name]} {
                continue
            }
            dict set visited $name 1
            dict set clock_of_cell $name $clock_name
            set kind [cell_kind [[$inst getMaster] getName]]
            if {$kind eq "repeater"} {
                incr repeaters
                dict set tree_cells $name 1
                if {[has_prefix $name $clock_prefixes]} {
                    incr named
                }
            } elseif {$kind eq "gate"} {
                incr gates
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }

    # Register and macro clock pins that this clock reaches
    set latencies {}
    set spare_latencies {}
    foreach pin [all_registers -clock_pins] {
        set pin_clocks [lmap item [get_property $pin clocks] {get_name $item}]
        if {$clock_name ni $pin_clocks} {
            continue
        }
        if {[string match spare_* [get_full_name $pin]]} {
            lappend spare_latencies [get_property $pin arrival_max_rise]
        } else {
            lappend latencies [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $spare_latencies]} {
        dict set spare_ranges $clock_name [list [llength $spare_latencies] \
            [tcl::mathfunc::min {*}$spare_latencies] [tcl::mathfunc::max {*}$spare_latencies]]
    }
    if {![llength $latencies]} {
        fail "clock $clock_name reaches no register or macro clock pin"
    }

    if {$named == 0} {
        if {!$ideal_ok} {
            fail "clock $clock_name has no clock tree in $database (IDEAL_CLOCKS=1 accepts that before CTS)"
        }
        lappend clock_rows [list $clock_name ideal [llength $latencies] $repeaters $gates]
        continue
    }
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lappend clock_rows [list $clock_name propagated [llength $latencies] $repeaters $gates $low $high $mean]
}

# ----------------------------------------------------------------------------
# Levels of the designed tree
# ----------------------------------------------------------------------------

# Cells of the designed clk_core tree by name, in path order
set tree_levels {
    root    clkbuf_core_root
    trunk   clkbuf_core_trunk_*
    delay   clkbuf_core_pad_*
    gate    {ICG* clkbuf_core_free_* macro_clock_tap_*}
    middle  clkbuf_core_mid_*
    leaf    clkbuf_core_leaf_*
}
set tree_clock [setting TREE_CLOCK clk_core]

proc tree_level {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    foreach {level patterns} $::tree_levels {
        foreach pattern $patterns {
            if {[string match $pattern $name] || [string match $pattern $master]} {
                return $level
            }
        }
    }
    return other
}

# Arrival at each cell input from the port down to a clock pin
proc clock_path {pin} {
    set steps {}
    set arrival [get_property $pin arrival_max_rise]
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set inst [$driver instance]
        set input ""
        foreach candidate [get_pins -of_objects [get_cells [get_full_name $inst]] -filter "direction == input"] {
            if {[get_name $candidate] in {A CLK}} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            break
        }
        set steps [linsert $steps 0 [list [tree_level [sta::sta_to_db_inst $inst]] [get_property $input arrival_max_rise]]]
        set pin $input
    }
    return [list $steps $arrival]
}

proc latency_split {pin} {
    lassign [clock_path $pin] steps arrival
    set parts [dict create pin 0.0 trunk 0.0 delay 0.0 gate 0.0 middle 0.0 leaf 0.0 other 0.0]
    set part pin
    set previous 0.0
    foreach step $steps {
        lassign $step level at
        dict set parts $part [expr {[dict get $parts $part] + $at - $previous}]
        set previous $at
        set part [dict get {root trunk trunk trunk delay delay gate gate middle middle leaf leaf other other} $level]
    }
    dict set parts $part [expr {[dict get $parts $part] + $arrival - $previous}]
    return [list $parts [lmap step $steps {lindex $step 0}] $arrival]
}

# A cell counts at its level only where the designed tree's clock reaches it:
# clock gates of the other clocks match the gate level's names too.
set tree_cells_by_level [dict create]
foreach inst [$block getInsts] {
    set level [tree_level $inst]
    set name [$inst getName]
    if {$level ne "other" && [dict exists $clock_of_cell $name]
        && [dict get $clock_of_cell $name] eq $tree_clock} {
        dict incr tree_cells_by_level $level
    }
}
set tree_lines {}
set register_arrivals {}
set macro_arrivals {}
if {[dict exists $tree_cells_by_level root]} {
    foreach pin [all_registers -clock_pins] {
        if {$tree_clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string match spare_* [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
            continue
        }
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend macro_arrivals $arrival
        } else {
            lappend register_arrivals [list $arrival $pin]
        }
    }
    if {![llength $register_arrivals] || ![llength $macro_arrivals]} {
        fail "$tree_clock reaches no register or no SRAM clock pin"
    }
    set register_arrivals [lsort -real -index 0 $register_arrivals]
    set register_low  [lindex $register_arrivals 0 0]
    set register_high [lindex $register_arrivals end 0]
    set register_mean [expr {[tcl::mathop::+ {*}[lmap item $register_arrivals {lindex $item 0}]] / [llength $register_arrivals]}]
    set macro_mean [expr {[tcl::mathop::+ {*}$macro_arrivals] / [llength $macro_arrivals]}]
    lappend tree_lines "Designed $tree_clock tree, cells by level"
    foreach level {root trunk delay gate middle leaf} {
        lappend tree_lines [format "  %-8s %6d" $level [expr {[dict exists $tree_cells_by_level $level] ? [dict get $tree_cells_by_level $level] : 0}]]
        add_figure ${tree_clock}_tree_${level}_cells [expr {[dict exists $tree_cells_by_level $level] ? [dict get $tree_cells_by_level $level] : 0}]
    }
    lappend tree_lines ""
    lappend tree_lines "Where the latency goes, rising edge, late, no derate (ps)"
    lappend tree_lines [format "  %-9s %7s %7s %7s %7s %7s %7s %7s %8s  %s" register pin trunk delay gate middle leaf other total levels]
    foreach {label entry} [list earliest [lindex $register_arrivals 0] latest [lindex $register_arrivals end]] {
        lassign [latency_split [lindex $entry 1]] parts levels arrival
        lappend tree_lines [format "  %-9s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %8.1f  %s" $label \
            [dict get $parts pin] [dict get $parts trunk] [dict get $parts delay] [dict get $parts gate] [dict get $parts middle] \
            [dict get $parts leaf] [dict get $parts other] $arrival [join $levels " "]]
        foreach part {pin trunk delay gate middle leaf other} {
            add_figure ${tree_clock}_${label}_${part}_ps [format %.1f [dict get $parts $part]]
        }
    }
    lappend tree_lines ""
    lappend tree_lines [format "  register pins %d: %.1f to %.1f ps, mean %.1f, skew %.1f ps" [llength $register_arrivals] \
        $register_low $register_high $register_mean [expr {$register_high - $register_low}]]
    lappend tree_lines [format "  SRAM clock pins %d: %.1f to %.1f ps, mean %.1f, %.1f ps before the registers' mean" \
        [llength $macro_arrivals] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] \
        $macro_mean [expr {$register_mean - $macro_mean}]]
    add_figure ${tree_clock}_register_skew_ps [format %.1f [expr {$register_high - $register_low}]]
    add_figure ${tree_clock}_register_latency_max_ps [format %.1f $register_high]
    add_figure ${tree_clock}_sram_offset_ps [format %.1f [expr {$register_mean - $macro_mean}]]
}

# report_clock_skew fails with -clocks in this OpenROAD, so every clock is
# reported at once and the lines are split by clock.
tee -quiet -variable skew_text {report_clock_skew -setup}
set tool_skew {}
set current ""
foreach text_line [split $skew_text \n] {
    if {[regexp {^Clock (\S+)} $text_line -> current]} {
        continue
    }
    if {$current ne "" && [regexp {^\s*(-?[0-9.]+)\s+setup skew} $text_line -> value]} {
        dict set tool_skew $current $value
    }
}

# ----------------------------------------------------------------------------
# Inserted cells
# ----------------------------------------------------------------------------

set inserted [dict create clock 0 hold 0 port 0 repair 0]
foreach inst $cell_insts {
    set name [$inst getName]
    if {[dict exists $tree_cells $name]} {
        dict incr inserted clock
    } elseif {[has_prefix $name $hold_prefixes]} {
        dict incr inserted hold
    } elseif {[has_prefix $name $port_prefixes]} {
        dict incr inserted port
    } elseif {[has_prefix $name $repair_prefixes]} {
        dict incr inserted repair
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

add_line "Layout report of $database, $corner corner, $parasitics parasitics"
add_line ""
add_line [format "%-46s %8d %12.1f um2" "standard cells (no taps, fill, decap)" [dict get $counts cells] [dict get $areas cells]]
add_line [format "%-46s %8d" "  clock-tree buffers and inverters" [dict get $inserted clock]]
add_line [format "%-46s %8d" "  hold buffers (hold*, eco_hold*, eco1_hold*)" [dict get $inserted hold]]
add_line [format "%-46s %8d" "  port buffers (input*, output*)" [dict get $inserted port]]
add_line [format "%-46s %8d" "  other repair buffers" [dict get $inserted repair]]
add_line [format "%-46s %8d %12.1f um2" "spare cells (spare_*), apart from the above" [dict get $counts spares] [dict get $areas spares]]
add_line [format "%-46s %8d %12.1f um2" "macros" [dict get $counts macros] [dict get $areas macros]]
add_line [format "%-46s %8d %12.1f um2" "taps" [dict get $counts taps] [dict get $areas taps]]
add_line [format "%-46s %8d" "fill and decap" [dict get $counts fill]]
add_line [format "%-46s %8s %12.1f um2" "core" "" $core_area]
add_line [format "%-46s %8.1f %%" "utilization (cells, spares, taps, macros over core)" $utilization]
add_line [format "%-46s %8.1f %%   %d of %d standard cells, limit %.0f %%" "SLVT share of instances" \
    $slvt_pct [dict get $counts slvt] [dict get $counts cells] $slvt_limit_pct]
add_line [format "%-46s %8.1f %%" "SLVT share of cell area" $slvt_area_pct]
add_line ""
add_line "Clock arrivals at register and macro clock pins, rising edge, late, no derate (ps)"
add_line [format "%-11s %-11s %6s %6s %6s %8s %8s %8s %8s %10s" \
    clock state sinks tree gates min max mean skew tool_skew]

add_figure database $database
add_figure corner $corner
add_figure parasitics [string map {" " _} $parasitics]
add_figure cells [dict get $counts cells]
add_figure cell_area_um2 [format %.1f [dict get $areas cells]]
add_figure spare_cells [dict get $counts spares]
add_figure spare_area_um2 [format %.1f [dict get $areas spares]]
add_figure clock_tree_cells [dict get $inserted clock]
add_figure hold_buffers [dict get $inserted hold]
add_figure port_buffers [dict get $inserted port]
add_figure repair_buffers [dict get $inserted repair]
add_figure macros [dict get $counts macros]
add_figure macro_area_um2 [format %.1f [dict get $areas macros]]
add_figure tap_cells [dict get $counts taps]
add_figure core_area_um2 [format %.1f $core_area]
add_figure utilization_pct [format %.2f $utilization]
add_figure slvt_instances [dict get $counts slvt]
add_figure slvt_share_pct [format %.2f $slvt_pct]
add_figure slvt_area_pct [format %.2f $slvt_area_pct]
add_figure slvt_limit_pct [format %.0f $slvt_limit_pct]

foreach row $clock_rows {
    lassign $row name state sinks repeaters gates low high mean
    add_figure ${name}_state $state
    add_figure ${name}_sinks $sinks
    add_figure ${name}_tree_cells $repeaters
    if {$state eq "ideal"} {
        add_line [format "%-11s %-11s %6d %6d %6d   no clock tree: latency and skew not measured" \
            $name $state $sinks $repeaters $gates]
        continue
    }
    if {![dict exists $tool_skew $name]} {
        fail "report_clock_skew gave no setup skew for $name"
    }
    set skew [expr {$high - $low}]
    add_line [format "%-11s %-11s %6d %6d %6d %8.1f %8.1f %8.1f %8.1f %10.1f" \
        $name $state $sinks $repeaters $gates $low $high $mean $skew [dict get $tool_skew $name]]
    add_figure ${name}_latency_min_ps [format %.1f $low]
    add_figure ${name}_latency_max_ps [format %.1f $high]
    add_figure ${name}_latency_mean_ps [format %.1f $mean]
    add_figure ${name}_skew_ps [format %.1f $skew]
    add_figure ${name}_report_clock_skew_ps [dict get $tool_skew $name]
}
dict for {name range} $spare_ranges {
    lassign $range count low high
    add_line [format "%-11s spare flops %d, %.1f to %.1f ps, apart from the sinks above" $name $count $low $high]
    add_figure ${name}_spare_flops $count
    add_figure ${name}_spare_latency_min_ps [format %.1f $low]
    add_figure ${name}_spare_latency_max_ps [format %.1f $high]
}
if {[llength $tree_lines]} {
    add_line ""
    foreach text_line $tree_lines {
        add_line $text_line
    }
}
add_line ""
add_line "Repair buffers are named [join [lmap prefix $repair_prefixes {string cat $prefix *}] {, }]."
add_line "tool_skew is report_clock_skew's setup skew, which adds the clock uncertainty."

puts [join $report_lines \n]

file mkdir [file dirname $figures_file]
set channel [open $figures_file w]
puts $channel "# written by scripts/layout_report.tcl"
puts $channel [join $figures \n]
close $channel

if {$slvt_pct > $slvt_limit_pct} {
    fail [format "SLVT share %.1f %% is over the limit of %.0f %%" $slvt_pct $slvt_limit_pct]
}
puts "layout report: PASS"
